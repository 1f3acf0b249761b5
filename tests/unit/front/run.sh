#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/front}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CASES="prb12_single prb64_four prb52_three prb64_one prb256_nine prb24_gaps prb48_fullscale lengths prb64_full"

if [ ! -f "$CELLS" ]; then
  echo "FAIL: clock-gate cell model $CELLS not found"
  exit 1
fi

mkdir -p "$BUILD"
python3 "$ROOT/tests/unit/front/front_vectors.py" "$BUILD/vectors" $CASES || exit 1

iverilog -g2005 -o "$BUILD/tb_front" -s tb_front \
  "$ROOT"/rtl/srsce_front.v \
  "$ROOT"/rtl/srsce_correlator.v \
  "$ROOT"/rtl/srsce_segment_feed.v \
  "$ROOT"/rtl/srsce_transform.v \
  "$ROOT"/rtl/srsce_sdf_butterfly.v \
  "$ROOT"/rtl/srsce_butterfly_round.v \
  "$ROOT"/rtl/srsce_complex_multiply.v \
  "$ROOT"/rtl/srsce_subband_average.v \
  "$ROOT"/rtl/srsce_sine_rom.v \
  "$ROOT"/rtl/srsce_twiddle_rom.v \
  "$ROOT"/rtl/srsce_derotate.v \
  "$ROOT"/rtl/srsce_delay_ram.v \
  "$ROOT"/rtl/srsce_clock_gate.v \
  "$ROOT"/rtl/models/fakeram7_64x28.v \
  "$CELLS" \
  "$ROOT"/tests/unit/front/tb_front.v 2>"$BUILD/compile.log" || { cat "$BUILD/compile.log"; exit 1; }

status=0
for name in $CASES; do
  repeats=2
  [ "$name" = prb64_full ] && repeats=1
  vvp -n "$BUILD/tb_front" +vectors="$BUILD/vectors/$name" +repeats=$repeats >"$BUILD/$name.log" 2>&1
  if grep -q "^PASS" "$BUILD/$name.log"; then
    echo "PASS $name: $(grep '^job 0' "$BUILD/$name.log")"
  else
    echo "FAIL $name"
    grep -E "^(job|MISMATCH|FAIL|  )" "$BUILD/$name.log" | head -20
    status=1
  fi
done

# Negative control: one estimate bit flipped in the expected words
rm -rf "$BUILD/vectors/corrupted"
cp -r "$BUILD/vectors/prb12_single" "$BUILD/vectors/corrupted"
python3 - "$BUILD/vectors/corrupted/expect.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
lines[1] = "%035x" % (int(lines[1], 16) ^ (1 << 40))
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PYTHON
vvp -n "$BUILD/tb_front" +vectors="$BUILD/vectors/corrupted" +repeats=1 >"$BUILD/corrupted.log" 2>&1
if grep -q "^PASS" "$BUILD/corrupted.log" || ! grep -q "^MISMATCH" "$BUILD/corrupted.log"; then
  echo "FAIL negative control: a corrupted expectation was not reported"
  status=1
else
  echo "PASS negative control: corrupted expectation reported"
fi

exit $status
