#!/bin/sh
# Unit bench of srsce_weight_engine at one, two and three lanes: every weight beat must match the model,
# and a corrupted expectation must be reported as a failure.
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/weights}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LANES=${LANES:-"1 2 3"}

if [ ! -f "$CELLS" ]; then
  echo "FAIL: clock-gate cell model $CELLS not found"
  exit 1
fi

# name, ready percentage, vector options
CASES="ue1_ant4           100 --ues 1 --antennas 4 --prb 12 --power 32767
ue2_ant32          100 --ues 2 --antennas 32 --prb 16 --power 20000
ue3_ant4_small     100 --ues 3 --antennas 4 --prb 12 --power 3 --noise 1
ue4_ant4_small     100 --ues 4 --antennas 4 --prb 12 --power 2 --noise 0
ue4_ant32_large    100 --ues 4 --antennas 32 --prb 12 --power 32767 --noise 4294967295
ue4_ant32_prb64    100 --ues 4 --antennas 32 --prb 64 --power 32767,8000,300
noise0_absent      100 --ues 3 --antennas 8 --prb 12 --noise 0 --absent 1
ue2_ant13_inactive  40 --ues 2 --antennas 13 --prb 24 --power 5000 --garbage
ue4_ant1            70 --ues 4 --antennas 1 --prb 12 --power 32767
ue4_ant7_pressure   25 --ues 4 --antennas 7 --prb 16 --power 1000,30000
ue4_ant8_fullscale 100 --ues 4 --antennas 8 --prb 16 --power 32768 --noise 0"

mkdir -p "$BUILD"
echo "$CASES" | while read -r name ready options; do
  mkdir -p "$BUILD/$name"
  python3 "$ROOT/tests/unit/weights/gen_vectors.py" "$BUILD/$name" $options > "$BUILD/$name/args" || exit 1
done || exit 1

status=0
for lanes in $LANES; do
  iverilog -g2005 -o "$BUILD/tb_$lanes" -s tb_weight_engine -P tb_weight_engine.MAC_LANES=$lanes \
    "$ROOT"/tests/unit/weights/tb_weight_engine.v \
    "$ROOT"/rtl/srsce_weight_engine.v \
    "$ROOT"/rtl/srsce_weight_control.v \
    "$ROOT"/rtl/srsce_mac_lane.v \
    "$ROOT"/rtl/srsce_lane_multiplier.v \
    "$ROOT"/rtl/srsce_scale_multiplier.v \
    "$ROOT"/rtl/srsce_gram_reduce.v \
    "$ROOT"/rtl/srsce_solver.v \
    "$ROOT"/rtl/srsce_solver_program.v \
    "$ROOT"/rtl/srsce_reciprocal.v \
    "$ROOT"/rtl/srsce_weight_out.v \
    "$ROOT"/rtl/srsce_clock_gate.v \
    "$ROOT"/rtl/srsce_bank_ram.v \
    "$ROOT"/rtl/models/fakeram_256x128.v \
    "$CELLS" 2>"$BUILD/compile_$lanes.log" || { cat "$BUILD/compile_$lanes.log"; exit 1; }

  while read -r name ready options; do
    result=$(vvp -n "$BUILD/tb_$lanes" +words="$BUILD/$name/words.hex" +weights="$BUILD/$name/weights.hex" \
      +ready=$ready +seed=$lanes $(cat "$BUILD/$name/args") | grep -v WARNING)
    case "$result" in
      *PASS*) echo "lanes $lanes $name: $(echo "$result" | grep PASS)" ;;
      *) echo "lanes $lanes $name: FAIL"; echo "$result"; status=1 ;;
    esac
  done <<EOF
$CASES
EOF
done

# negative control: one flipped bit in one expected beat must fail
name=ue3_ant4_small
mkdir -p "$BUILD/corrupt"
cp "$BUILD/$name/words.hex" "$BUILD/corrupt/words.hex"
awk 'NR == 5 { c = substr($0, 36, 1); $0 = substr($0, 1, 35) (c == "0" ? "1" : "0") } { print }' \
  "$BUILD/$name/weights.hex" > "$BUILD/corrupt/weights.hex"
lanes=$(echo $LANES | cut -d' ' -f1)
result=$(vvp -n "$BUILD/tb_$lanes" +words="$BUILD/corrupt/words.hex" +weights="$BUILD/corrupt/weights.hex" \
  $(cat "$BUILD/$name/args") | grep -v WARNING)
case "$result" in
  *FAIL*) echo "negative control: corrupted beat reported" ;;
  *) echo "negative control: FAIL, corrupted beat not reported"; status=1 ;;
esac

[ $status -eq 0 ] && echo "weight engine unit bench: PASS" || echo "weight engine unit bench: FAIL"
exit $status
