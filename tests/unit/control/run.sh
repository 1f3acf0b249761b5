#!/bin/sh
# Control unit bench: the top with stand-ins for the processing units.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/control}
rtl=${RTL_DIR:-$root/rtl}
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build" || exit 1

iverilog -g2005 -o "$build/tb_control.vvp" -s tb_control \
  "$here/tb_control.v" \
  "$rtl/yawl_srsce.v" "$rtl/srsce_axil_regs.v" "$rtl/srsce_sequencer.v" "$rtl/srsce_power_ctrl.v" \
  "$rtl/srsce_srs_input.v" "$rtl/srsce_gated_register.v" "$rtl/srsce_clock_gate.v" "$rtl/srsce_reset_sync.v" \
  "$here"/standin/*.v "$cell_model" 2> "$build/compile.log" || { cat "$build/compile.log"; exit 1; }

vvp -n "$build/tb_control.vvp" > "$build/run.log" 2>&1
grep -E "^(ERROR|CONTROL|wake)" "$build/run.log"
grep -q "^CONTROL BENCH PASS" "$build/run.log" || exit 1

# The same bench with a symbol that has lost its start marker must fail
vvp -n "$build/tb_control.vvp" +lose_start > "$build/negative.log" 2>&1
if grep -q "^CONTROL BENCH PASS" "$build/negative.log" || ! grep -q "^ERROR" "$build/negative.log"; then
  echo "negative control passed: the bench misses a lost start marker"
  exit 1
fi
echo "negative control failed as it should: $(grep -c '^ERROR' "$build/negative.log") errors"
