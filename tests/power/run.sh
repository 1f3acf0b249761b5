#!/bin/sh
set -u
usage="usage: tests/power/run.sh DATABASE.odb [--pending FILE] [--cells-full-max-mw MW]"
if [ $# -lt 1 ]; then
  echo "$usage"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
given=$1
database=$(realpath "$1")
shift
pending=""
cells_full_max=""
while [ $# -ge 2 ]; do
  case "$1" in
    --pending) pending=$(realpath "$2") ;;
    --cells-full-max-mw)
      case "$2" in
        ''|*[!0-9.]*) echo "$usage"; exit 2 ;;
      esac
      cells_full_max=$2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift 2
done
if [ $# -ne 0 ]; then
  echo "$usage"
  exit 2
fi
name=$(basename "$database")
build=${BUILD_DIR:-$root/build/power/${name%.odb}}
threads=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
cd "$root"

fail() {
  echo "POWER FAIL $*"
  exit 1
}

step() {
  echo "--- $1 ($(date +%H:%M:%S))"
}

# INPUTS
[ -f "$database" ] || fail "no database $database"
for tool in python3 verilator openroad; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in tb/yawl_srsce_tb.sv tb/yawl_srsce_tests.svh tests/cases/workload_a/srs.hex tests/cases/partial/srs.hex \
            constraints/func.sdc constraints/scan.sdc flow/scripts/layer_rc.tcl "$platform/rcx_patterns.rules" \
            "$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram7_64x28.lib"; do
  [ -f "$file" ] || fail "missing input $file"
done
mkdir -p "$build"
for name in full partial idle unread sparse; do
  rm -rf "$build/$name"
done
rm -f "$build/design.spef" "$build/power_report.txt"

# NETLIST AND DATABASE STATE
# A routed database is extracted; a placed one only gets estimated parasitics. The constraints take
# propagated clocks once the tree exists.
step "netlist"
DATABASE=$database NETLIST=$build/netlist.v STATE=$build/state.txt INSTANCES=$build/instances.txt \
  openroad -exit -no_init -threads "$threads" tests/power/database_state.tcl > "$build/netlist.log" 2>&1 || { cat "$build/netlist.log"; fail "netlist"; }
cat "$build/state.txt"
routed=$(sed -n 's/^routed //p' "$build/state.txt")
clock_tree=$(sed -n 's/^clock_tree //p' "$build/state.txt")
if [ "$routed" = "1" ]; then
  parasitics=extract
else
  parasitics=estimate
fi

# CELL MODELS AND BENCH BUILD
step "cell models"
python3 scripts/liberty_models.py --netlist "$build/netlist.v" --out "$build/cells.v" --cells "$build/cells.json" \
  --macro fakeram_256x128 --macro fakeram7_64x28 || fail "cell models"
step "verilator build"
verilator --cc --exe --build -j "$threads" --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_top -Itb --Mdir "$build/obj" -o bench \
  tests/power/activity_main.cpp tests/power/power_top.sv tb/yawl_srsce_tb.sv "$build/netlist.v" "$build/cells.v" \
  rtl/models/fakeram_256x128.v rtl/models/fakeram7_64x28.v > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  fail "verilator build"
}

figure() {
  value=$(sed -n "s/^FIGURE $2 //p" "$1")
  [ -n "$value" ] || { echo "POWER FAIL $1 gives no figure $2" >&2; exit 1; }
  echo "$value"
}

bench_pass() {
  grep -q "^BENCH PASS" "$1" || { grep "ERROR\|BENCH" "$1" | head -5; fail "bench did not pass in $1"; }
}

# WINDOWS
# The runs without a SAIF give the window figures; the partial window is the full-load symbol's time.
step "bench runs for the windows"
"$build/obj/bench" +test=workload > "$build/workload.log" 2>&1
bench_pass "$build/workload.log"
symbol_cycles=$(figure "$build/workload.log" symbol_cycles) || exit 1
"$build/obj/bench" +test=partial +window=$symbol_cycles > "$build/partial.log" 2>&1
bench_pass "$build/partial.log"
full_start=$(figure "$build/workload.log" workload_start_ns) || exit 1
full_end=$(figure "$build/workload.log" workload_end_ns) || exit 1
partial_start=$(figure "$build/partial.log" partial_start_ns) || exit 1
partial_end=$(figure "$build/partial.log" partial_end_ns) || exit 1
idle_start=$(figure "$build/partial.log" idle_start_ns) || exit 1
idle_end=$(figure "$build/partial.log" idle_end_ns) || exit 1
echo "symbol $symbol_cycles cycles; full $full_start-$full_end ns, partial $partial_start-$partial_end ns, idle $idle_start-$idle_end ns"

# ACTIVITY
# The three traced runs go side by side, one thread each.
step "traced runs"
trace() {
  name=$1
  test=$2
  start=$3
  end=$4
  mkdir -p "$build/$name"
  echo "$start $end" > "$build/$name/window.txt"
  "$build/obj/bench" $test +saif_file="$build/$name/bench.saif" +saif_start_ns=$start +saif_end_ns=$end \
    > "$build/$name/bench.log" 2>&1
}
trace full "+test=workload" "$full_start" "$full_end" &
full_job=$!
trace partial "+test=partial +window=$symbol_cycles" "$partial_start" "$partial_end" &
partial_job=$!
trace idle "+test=partial +window=$symbol_cycles" "$idle_start" "$idle_end" &
idle_job=$!
wait $full_job
wait $partial_job
wait $idle_job
for name in full partial idle; do
  bench_pass "$build/$name/bench.log"
  grep "^FIGURE" "$build/$name/bench.log" > "$build/$name/figures.txt"
done
grep "^FIGURE" "$build/workload.log" | cmp -s - "$build/full/figures.txt" || fail "traced workload run differs"
grep "^FIGURE" "$build/partial.log" | cmp -s - "$build/partial/figures.txt" || fail "traced partial run differs"
grep "^FIGURE" "$build/partial.log" | cmp -s - "$build/idle/figures.txt" || fail "traced idle run differs"
for name in full partial idle; do
  read start end < "$build/$name/window.txt"
  python3 tests/power/saif_scope.py "$build/$name/bench.saif" "$build/$name/activity.saif" \
    --instances "$build/instances.txt" --scope power_top/tb/dut --design yawl_srsce \
    --start-ps "$(python3 -c "print(round($start * 1000))")" --end-ps "$(python3 -c "print(round($end * 1000))")" \
    || fail "SAIF of the $name run"
done

# POWER
# The first session extracts and writes the SPEF that the other two read.
step "power ($parasitics parasitics)"
power() {
  name=$1
  source=$2
  POWER_OUT=$build/$name DATABASE=$database SAIF=$build/$name/activity.saif SCOPE=yawl_srsce SPEF=$build/design.spef \
    PARASITICS=$source CLOCK_TREE=$clock_tree openroad -exit -no_init -threads "$3" tests/power/power.tcl \
    > "$build/$name/power.log" 2>&1
}
if [ "$parasitics" = "extract" ]; then
  power full extract "$threads" || { tail -20 "$build/full/power.log"; fail "power of the full run"; }
  later=spef
else
  power full estimate "$threads" || { tail -20 "$build/full/power.log"; fail "power of the full run"; }
  later=estimate
fi
power partial $later 2 &
partial_job=$!
power idle $later 2 &
idle_job=$!
wait $partial_job || { tail -20 "$build/partial/power.log"; fail "power of the partial run"; }
wait $idle_job || { tail -20 "$build/idle/power.log"; fail "power of the idle run"; }

# NEGATIVE RUNS
# An activity file read under the wrong scope annotates nothing, and the session must stop. One that keeps a
# third of the cell instances must fall under the coverage limit in the report.
mkdir -p "$build/unread" "$build/sparse/full" "$build/sparse/partial" "$build/sparse/idle"
awk '/^\(INSTANCE / && depth == 1 { count++; skip = (count % 3 != 0) }
     { if (!skip || depth < 1 || (depth == 1 && !/^\(INSTANCE /)) print }
     /^\(INSTANCE / || /^\(NET$/ { depth++ }
     /^\)$/ { depth--; if (depth == 1) skip = 0 }' "$build/idle/activity.saif" > "$build/sparse/idle/activity.saif"
negative() {
  POWER_OUT=$build/$1 DATABASE=$database SAIF=$2 SCOPE=$3 SPEF=$build/design.spef PARASITICS=$later \
    CLOCK_TREE=$clock_tree openroad -exit -no_init -threads 2 tests/power/power.tcl > "$build/$1/power.log" 2>&1
}
negative unread "$build/idle/activity.saif" not_the_design &
unread_job=$!
negative sparse/idle "$build/sparse/idle/activity.saif" yawl_srsce &
sparse_job=$!
if wait $unread_job; then
  fail "the session with an unread activity file did not stop"
fi
grep -q "no pin activity read" "$build/unread/power.log" || fail "the session with an unread activity file stopped elsewhere"
echo "the session with an unread activity file stopped as it should"
wait $sparse_job || { tail -20 "$build/sparse/idle/power.log"; fail "power of the sparse activity file"; }
for name in full partial; do
  cp "$build/$name/design.json" "$build/$name/macros.json" "$build/$name/annotation.txt" "$build/$name/window.txt" \
    "$build/sparse/$name/"
done
cp "$build/idle/window.txt" "$build/sparse/idle/"
if python3 tests/power/power_report.py "$build/sparse" --database "$database" --parasitics "$parasitics" \
   --symbol-cycles "$symbol_cycles" > "$build/sparse/report.log" 2>&1; then
  fail "the report passed an activity file that covers a third of the cells"
fi
grep "^problem" "$build/sparse/report.log"
grep -q "idle activity covers" "$build/sparse/report.log" || fail "the sparse activity file failed elsewhere"
echo "the sparse activity file failed the coverage limit as it should"

# REPORT
step "report"
set -- "$build" --database "$given" --parasitics "$parasitics" --symbol-cycles "$symbol_cycles"
[ -n "$pending" ] && set -- "$@" --pending "$pending"
[ -n "$cells_full_max" ] && set -- "$@" --cells-full-max-mw "$cells_full_max"
python3 tests/power/power_report.py "$@"
