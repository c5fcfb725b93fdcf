#!/usr/bin/env bash
# The flow must have run through detailed placement first (flow/run_flow.sh rf_partition place).
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
results=build/flow/results/asap7/rf_partition/${FLOW_VARIANT:-base}
cases=tests/cases/flow
global=$results/3_3_place_gp.odb
placed=$results/3_place.odb
modes=(--mode func=flow/rf_partition/func.sdc --mode shift=flow/rf_partition/shift.sdc)
func=(--mode func=flow/rf_partition/func.sdc)
passed=0
failed=0

# expect pass NAME COMMAND..., or expect fail NAME PATTERN COMMAND..., where a failure counts
# only when the log shows PATTERN, so that a bad input fails for its own reason.
expect() {
  local outcome=$1 name=$2 pattern=""
  shift 2
  if [[ $outcome == fail ]]; then
    pattern=$1
    shift
  fi
  local log=build/flow/checks/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local met=0
  if [[ $outcome == pass ]]; then
    [[ $status -eq 0 ]] && met=1
  else
    [[ $status -eq 1 ]] && grep -q -- "$pattern" "$log" && met=1
  fi
  if [[ $met -eq 1 ]]; then
    echo "ok   $name ($outcome)"
    passed=$((passed + 1))
  else
    echo "MISS $name: expected $outcome${pattern:+ with '$pattern'}, exit $status ($log)"
    failed=$((failed + 1))
  fi
}

floorplan() {
  openroad -python -exit scripts/check_floorplan.py -- "$1"
}

mkdir -p build/flow/checks

# CONSTRAINTS, MACROS AND SUPPLIES
expect pass flow_placed python3 scripts/check_flow.py --odb "$global" "${modes[@]}"
expect fail flow_unmatched_name "operand2_valid' not found" python3 scripts/check_flow.py --odb "$global" --mode func=$cases/unmatched_name.sdc
expect fail flow_uncovered_port "unconstrained endpoint" python3 scripts/check_flow.py --odb "$global" "${func[@]}" --edit $cases/uncovered_port.tcl
expect fail flow_shift_uncovered_port "FAIL shift: check_setup: Warning: There is 1 unconstrained endpoint" \
  python3 scripts/check_flow.py --odb "$global" "${modes[@]}" --edit $cases/uncovered_port.tcl
expect fail flow_sram_overlap "overlap" python3 scripts/check_flow.py --odb "$global" "${func[@]}" --edit $cases/sram_overlap.tcl
expect fail flow_sram_outside_core "outside the core" python3 scripts/check_flow.py --odb "$global" "${func[@]}" --edit $cases/sram_outside_core.tcl
expect fail flow_open_supply "u_macro/VDD is not on a POWER net" python3 scripts/check_flow.py --odb "$global" "${func[@]}" --edit $cases/open_supply.tcl
expect fail flow_unfed_sram "has no VSS via" python3 scripts/check_flow.py --odb "$global" "${func[@]}" --edit $cases/unfed_sram.tcl
expect fail flow_missing_database "no database" python3 scripts/check_flow.py --odb "$results/no_such.odb" "${func[@]}"

# FLOORPLAN AND SCAN TARGETS
expect pass floorplan_placed floorplan "$placed"
while read -r edit pattern; do
  expect fail "floorplan_$edit" "$pattern" \
    env CHECK_FLOORPLAN_EDIT=$cases/$edit.py openroad -python -exit scripts/check_floorplan.py -- "$placed"
done <<'CASES'
sram_turned (0, 'low', 'R0')
pin_on_east_edge on east M5, not north M5
flop_on_other_clock not core_clk alone
cell_in_gap in the keep-out of gap
channel_row holds 1 rows
core_grown utilization
CASES
expect fail floorplan_settings_above_m5 "MAX_ROUTING_LAYER is 'M6'" env CHECK_FLOORPLAN_SETTINGS=$cases/settings_above_m5.txt openroad -python -exit scripts/check_floorplan.py -- "$placed"
expect fail floorplan_missing_database "no database" floorplan "$results/no_such.odb"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
