#!/bin/sh
set -u
if [ $# -ne 1 ]; then
  echo "usage: $0 NETLIST.v|DATABASE.odb"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
input=$(realpath "$1")
name=$(basename "$input")
build=${BUILD_DIR:-$root/build/gates/${name%.*}}
threads=${THREADS:-4}
cd "$root"
mkdir -p "$build"
[ -f "$input" ] || { echo "SCAN FAIL no input $input"; exit 1; }
for tool in python3 verilator; do
  command -v $tool > /dev/null || { echo "SCAN FAIL missing tool $tool"; exit 1; }
done

step() {
  echo "--- $1 ($(date +%H:%M:%S))"
}

# NETLIST
step "netlist"
case "$input" in
  *.odb)
    command -v openroad > /dev/null || { echo "SCAN FAIL missing tool openroad"; exit 1; }
    DATABASE=$input NETLIST=$build/netlist.v openroad -exit -no_init -threads "$threads" \
      tests/gates/write_netlist.tcl > "$build/netlist.log" 2>&1 || { cat "$build/netlist.log"; echo "SCAN FAIL netlist"; exit 1; }
    ;;
  *)
    cp "$input" "$build/netlist.v"
    ;;
esac

# CELL MODELS
step "cell models"
python3 scripts/liberty_models.py --netlist "$build/netlist.v" --out "$build/cells.v" --cells "$build/cells.json" \
  --macro fakeram_256x128 --macro fakeram7_64x28 || { echo "SCAN FAIL cell models"; exit 1; }

# CHAINS
step "chains"
python3 tests/gates/scan_chains.py "$build/netlist.v" --cells "$build/cells.json" --json "$build/chains.json" \
  --plusargs "$build/chains.args" --break-copy "$build/broken.v" | tee "$build/chains.log"
grep -q "^CHAINS PASS" "$build/chains.log" || { echo "SCAN FAIL chain structure"; exit 1; }
python3 tests/gates/scan_chains.py "$build/broken.v" --cells "$build/cells.json" > "$build/broken_chains.log"
grep -q "^CHAINS FAIL" "$build/broken_chains.log" || { echo "SCAN FAIL the broken copy passed the chain trace"; exit 1; }
grep "^problem\|^CHAINS" "$build/broken_chains.log"

# SHIFT BENCHES
# The intact and the broken netlist are built side by side, two compile jobs each. SIMULATOR=icarus runs the
# four-state simulator instead, which needs no build but takes minutes to shift.
simulator=${SIMULATOR:-verilator}
case "$simulator" in
  verilator) ;;
  icarus) command -v iverilog > /dev/null || { echo "SCAN FAIL missing tool iverilog"; exit 1; } ;;
  *) echo "SCAN FAIL unknown simulator $simulator"; exit 1 ;;
esac
step "$simulator builds"
build_bench() {
  mkdir -p "$build/$1"
  if [ "$simulator" = "icarus" ]; then
    iverilog -g2005 -o "$build/$1/shift.vvp" -s tb_scan_shift tests/gates/tb_scan_shift.v "$2" "$build/cells.v" \
      rtl/models/fakeram_256x128.v rtl/models/fakeram7_64x28.v > "$build/$1.build.log" 2>&1
  else
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_scan_shift \
      --Mdir "$build/$1" -o shift tests/gates/tb_scan_shift.v "$2" "$build/cells.v" \
      rtl/models/fakeram_256x128.v rtl/models/fakeram7_64x28.v > "$build/$1.build.log" 2>&1
  fi
}
shift_bench() {
  if [ "$simulator" = "icarus" ]; then
    vvp -n "$build/$1/shift.vvp" $(cat "$build/chains.args") > "$2" 2>&1
  else
    "$build/$1/shift" $(cat "$build/chains.args") > "$2" 2>&1
  fi
}
rm -f "$build/shift.log" "$build/broken_shift.log"
build_bench intact "$build/netlist.v" &
intact_job=$!
build_bench broken "$build/broken.v" &
broken_job=$!
wait $intact_job || { tail -20 "$build/intact.build.log"; echo "SCAN FAIL build"; exit 1; }
wait $broken_job || { tail -20 "$build/broken.build.log"; echo "SCAN FAIL build of the broken copy"; exit 1; }

step "shift"
shift_bench intact "$build/shift.log" &
intact_job=$!
shift_bench broken "$build/broken_shift.log" &
broken_job=$!
wait $intact_job
wait $broken_job
grep -v "^- " "$build/shift.log"
echo "broken copy:"
grep "mismatch\|^SCAN" "$build/broken_shift.log"

if ! grep -q "^SCAN PASS" "$build/shift.log"; then
  echo "SCAN FAIL"
  exit 1
fi
if ! grep -q "^SCAN FAIL" "$build/broken_shift.log"; then
  echo "SCAN FAIL the broken copy passed the shift"
  exit 1
fi
echo "the broken copy failed as it should"
echo "SCAN PASS $(grep '^SCAN PASS' "$build/shift.log" | sed 's/^SCAN PASS //')"
