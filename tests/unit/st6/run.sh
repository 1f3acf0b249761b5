#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-${BUILD_DIR:-$root/build/unit/st6}}
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ ! -f "$cell_model" ]; then
  echo "FAIL clock-gate cell model not found: $cell_model"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"

python3 "$here/gen_st6.py" "$build/cases" > "$build/cases.log"

# The cell library's specify blocks give warnings that Icarus cannot act on
iverilog -g2005 -o "$build/tb_st6.vvp" -s tb_st6 \
  "$here/tb_st6.v" \
  "$root/rtl/srsce_st6.v" \
  "$root/rtl/srsce_bank_array.v" \
  "$root/rtl/srsce_bank_ram.v" \
  "$root/rtl/srsce_clock_gate.v" \
  "$root/rtl/models/fakeram_256x128.v" \
  "$cell_model" 2> "$build/compile.log" || { cat "$build/compile.log"; exit 1; }

status=0
cases=0
for directory in "$build"/cases/*/; do
  case_name=$(basename "$directory")
  vvp -n "$build/tb_st6.vvp" "+case=$directory" > "$build/$case_name.log" 2>&1 || true
  cases=$((cases + 1))
  if grep -q "^PASS" "$build/$case_name.log" && ! grep -q "ERROR" "$build/$case_name.log"; then
    grep "^PASS" "$build/$case_name.log" | sed "s|$build/cases/||"
  else
    status=1
    grep -E "ERROR|FAIL" "$build/$case_name.log" | head -20
    echo "FAIL $case_name"
  fi
done

if [ "$cases" -eq 0 ]; then
  echo "FAIL no cases generated"
  exit 1
fi
[ "$status" -eq 0 ] && echo "st6 unit bench: all $cases cases pass" || echo "st6 unit bench: FAILED"
exit "$status"
