#!/bin/sh
# The project's own checks on the routed database. A measured miss becomes a row in tb/pending under the check's
# key, and a row whose check passes is removed. A check that cannot run, or whose negative run does not fail, stops
# the script with exit status 1. CHECK_STAGE names another routed database of the flow than 6_final.
set -u
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/yawl_srsce/base
reports=build/flow/reports/asap7/yawl_srsce/base
stage=${CHECK_STAGE:-6_final}
final_db=$results/$stage.odb
jobs=${JOBS:-4}
log_dir=build/own_checks
mkdir -p "$log_dir"
errors=0

error() {
  echo "ERROR  $*"
  errors=$((errors + 1))
}

passed() {
  echo "pass   $1: $2"
  python3 scripts/pending.py clear "$1" || error "$1: pending list not written"
}

missed() {
  echo "MISS   $1: $2"
  python3 scripts/pending.py set "$1" "$2" || error "$1: pending list not written"
}

[ -f "$final_db" ] || { echo "ERROR  no routed database $final_db"; exit 1; }

# CLOCK TREE AND UTILIZATION
# Insertion delay and port-register spread of each clock at both corners, and utilization.
export CHECK_STAGE=$stage
if make -C flow check-final NUM_CORES="$jobs" > "$log_dir/check_final.log" 2>&1; then
  for corner in slow fast; do
    report=$reports/6_check_$corner.rpt
    if grep -q '^FINAL CHECK PASS' "$report"; then
      passed "clock_targets_$corner" "$(grep -c '^pass' "$report") items"
    elif grep -q '^FINAL CHECK FAIL' "$report"; then
      missed "clock_targets_$corner" "$(grep '^FAIL' "$report" | sed 's/^FAIL  //' | paste -sd ';' -), run on $final_db"
    else
      error "clock_targets_$corner: no verdict in $report"
    fi
  done
else
  error "clock_targets: the check did not run (see $log_dir/check_final.log)"
fi
if make -C flow check-final NUM_CORES="$jobs" CHECK_CORNERS=slow PORT_SPREAD_PS=0 INSERTION_MAX_PS=0 UTILIZATION_MAX=0 \
     > "$log_dir/check_final_negative.log" 2>&1 && grep -q '^FINAL CHECK FAIL' "$reports/6_check_slow.rpt"; then
  echo "pass   clock_targets negative run: limits of zero fail"
else
  error "clock_targets: the run with limits of zero did not fail"
fi
# The negative run overwrote the slow report, so the real one is written again.
make -C flow check-final NUM_CORES="$jobs" CHECK_CORNERS=slow > /dev/null 2>&1 || error "clock_targets: slow rerun"

# CELL TARGETS
openroad -python -exit scripts/cell_targets.py "$final_db" > "$log_dir/cell_targets.log" 2>&1
if grep -q '^CELL TARGETS PASS' "$log_dir/cell_targets.log"; then
  passed cell_targets "$(grep '^pass' "$log_dir/cell_targets.log" | paste -sd ';' -)"
elif grep -q '^CELL TARGETS FAIL' "$log_dir/cell_targets.log"; then
  missed cell_targets "$(grep '^FAIL' "$log_dir/cell_targets.log" | paste -sd ';' -), run on $final_db"
else
  error "cell_targets: no verdict (see $log_dir/cell_targets.log)"
fi
if openroad -python -exit scripts/cell_targets.py "$final_db" --slvt-max 1 --gated-min 100 > /dev/null 2>&1; then
  error "cell_targets: the run with limits out of reach passed"
fi

# SIZE GOALS
# The hold-buffer bar is half of release 1.1's 12,242.
openroad -python -exit scripts/cell_breakdown.py "$final_db" --cells-max 100000 --hold-max 6121 \
  > "$log_dir/size_goals.log" 2>&1
if grep -q '^SIZE GOALS PASS' "$log_dir/size_goals.log"; then
  passed size_goals "$(grep '^pass' "$log_dir/size_goals.log" | paste -sd ';' -)"
elif grep -q '^SIZE GOALS FAIL' "$log_dir/size_goals.log"; then
  missed size_goals "$(grep '^FAIL' "$log_dir/size_goals.log" | paste -sd ';' -), run on $final_db"
else
  error "size_goals: no verdict (see $log_dir/size_goals.log)"
fi
if ! openroad -python -exit scripts/cell_breakdown.py "$final_db" --cells-max 1 --hold-max 6121 \
     > "$log_dir/size_goals_negative.log" 2>&1 && grep -q '^FAIL  placed cells' "$log_dir/size_goals_negative.log"; then
  echo "pass   size_goals negative run: a limit of one cell fails"
else
  error "size_goals: the run with a limit of one cell did not fail"
fi

# OUTPUT DRIVERS
# Every output port comes from a register through buffers and the register's own inverter, apart from the ports of
# signoff/ports_behind_logic.txt. The run with an empty list must fail.
openroad -python -exit scripts/port_drivers.py "$final_db" "$log_dir/port_drivers.csv" --require-registers \
  --allow=signoff/ports_behind_logic.txt > "$log_dir/port_drivers.log" 2>&1
if grep -q '^PORT DRIVERS PASS' "$log_dir/port_drivers.log"; then
  passed port_drivers "$(grep '^output ports' "$log_dir/port_drivers.log")"
elif grep -q '^PORT DRIVERS FAIL' "$log_dir/port_drivers.log"; then
  missed port_drivers "$(grep -E '^(LOGIC|PORT|UNDRIVEN|TIE) ' "$log_dir/port_drivers.log" | paste -sd ';' -), run on $final_db"
else
  error "port_drivers: no verdict (see $log_dir/port_drivers.log)"
fi
if openroad -python -exit scripts/port_drivers.py "$final_db" --require-registers --allow=/dev/null > /dev/null 2>&1; then
  error "port_drivers: the run with an empty list passed"
fi

# FOUR-STATE RESET RUN
if sh tests/fourstate/run.sh > "$log_dir/fourstate.log" 2>&1; then
  passed fourstate_reset "$(tail -1 "$log_dir/fourstate.log")"
elif grep -q 'FAIL' "$log_dir/fourstate.log"; then
  missed fourstate_reset "$(grep 'FAIL' "$log_dir/fourstate.log" | head -1)"
else
  error "fourstate_reset: no verdict (see $log_dir/fourstate.log)"
fi

# SCAN SHIFT THROUGH EVERY CHAIN
# The script's own negative run, on a copy with one chain broken, must fail inside it.
THREADS=$jobs sh tests/gates/run.sh "$final_db" > "$log_dir/scan_shift.log" 2>&1
verdict=$(grep '^SCAN PASS\|^SCAN FAIL' "$log_dir/scan_shift.log" | tail -1)
case "$verdict" in
  "SCAN PASS"*) passed scan_shift "${verdict#SCAN PASS }" ;;
  "SCAN FAIL"*) missed scan_shift "${verdict#SCAN FAIL }, run on $final_db" ;;
  *) error "scan_shift: no verdict (see $log_dir/scan_shift.log)" ;;
esac

# POWER AT TT
# Idle, partial and full load from the bench's activity on the routed netlist with extracted parasitics. The script
# writes its own rows (power_idle_ratio, power_partial_ratio, power_full_goal) when a ratio or the goal misses. The
# full-load bar is 10% under release 1.1's 26.495 mW of standard-cell power, clock tree included.
power_build=build/power/$stage
BUILD_DIR=$power_build THREADS=$jobs sh tests/power/run.sh "$final_db" --pending tb/pending --cells-full-max-mw 23.845 \
  > "$log_dir/power.log" 2>&1
verdict=$(grep '^POWER PASS\|^POWER OPEN\|^POWER FAIL' "$log_dir/power.log" | tail -1)
case "$verdict" in
  "POWER PASS"*|"POWER OPEN"*) echo "done   power: $verdict" ;;
  *) error "power: ${verdict:-no verdict} (see $log_dir/power.log)" ;;
esac
symbol_cycles=$(sed -n 's/^symbol \([0-9]*\) cycles.*/\1/p' "$log_dir/power.log")
if [ -n "$symbol_cycles" ] && ! python3 tests/power/power_report.py "$power_build" --database "$final_db" \
     --parasitics extract --symbol-cycles "$symbol_cycles" --cells-full-max-mw 0.001 \
     --report "$log_dir/power_goal_negative.txt" > "$log_dir/power_goal_negative.log" 2>&1 &&
   grep -q '^POWER FAIL.*full-load standard-cell power' "$log_dir/power_goal_negative.log"; then
  echo "pass   power_full_goal negative run: a bar of 0.001 mW fails"
else
  error "power_full_goal: the report with a bar of 0.001 mW did not fail"
fi

echo "own checks: $errors errors"
[ "$errors" -eq 0 ]
