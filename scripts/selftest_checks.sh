#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
cases=tests/cases/checks
flow_cases=tests/cases/flow
work=${SELFTEST_WORK:-build/checks/selftest}
# An argument runs only the cases whose names start with it (flat_tiny, for example).
only=${1:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
passed=0
failed=0
mkdir -p "$work"

# Each bad input must make its check exit 1, and the log must show every one of the patterns
# set just before the call, so that the check is seen to fail for the planted reason.
patterns=()
expect_failure() {
  local name=$1
  shift
  [[ -n $only && $name != "$only"* ]] && return
  local log=$work/$name.log
  timeout 3600 "$@" > "$log" 2>&1
  local status=$?
  local missing=()
  for pattern in "${patterns[@]}"; do
    grep -qF -- "$pattern" "$log" || missing+=("$pattern")
  done
  if [[ $status -eq 1 && ${#missing[@]} -eq 0 ]]; then
    echo "ok    $name fails as planted"
    passed=$((passed + 1))
  else
    echo "MISS  $name: exit $status, ${#missing[@]} expected lines missing${missing:+ (first: ${missing[0]})} ($log)"
    failed=$((failed + 1))
  fi
}

# SCAN SHIFT
# The chain traces whole, and only the shift shows the flop whose scan enable is tied low.
patterns=("pass  chain 3: scan_out[3] is fed from scan_in[3] through 2 flops"
          "FAIL  chain 3: 64 shifted bits leave scan_out[3] after 2 cycles"
          "pass  chain 0: 64 shifted bits leave scan_out[0] after 2 cycles")
expect_failure scan_enable_tied_low python3 scripts/scan_shift_sim.py --level rf_partition \
  --netlist $cases/scan_enable_tied_low.v --work $work/scan_shift

# FOUR-STATE SIMULATION
patterns=("FAIL  rf_partition: dispatch_ready unknown" "FAIL  cedaredge_rf: subcore0_dispatch_ready unknown")
expect_failure xcheck_unreset_valid python3 scripts/xcheck_sim.py --patch $cases/xcheck_unreset_valid.patch \
  --work $work/xcheck

# FLAT TIMING
# Two copies of a tiny partition; each case adds the partition's SPEF.
flat_tiny=(python3 scripts/flat_timing.py --top tiny_top
           --top-netlist $cases/flat_tiny_top.v --partition-netlist $cases/flat_tiny_partition.v
           --instances u_partition0 u_partition1 --port-group data=data_*
           --top-spef SS=$cases/flat_tiny_top.spef FF=$cases/flat_tiny_top.spef
           --mode func=$cases/flat_tiny_fast.sdc --partition-exceptions $cases/flat_tiny_exceptions.tcl)

patterns=("FAIL  func_SS: setup WNS -" "FAIL  func_FF: setup WNS -"
          "pass  func_SS: constraints read with 0 warnings"
          "pass  func_SS: 0 unannotated drivers with a load")
expect_failure flat_tiny_fast_clock "${flat_tiny[@]}" \
  --partition-spef SS=$cases/flat_tiny_partition.spef FF=$cases/flat_tiny_partition.spef --work $work/flat_timing

# The partition's SPEF lacks the net between its inverter and second flop in both copies.
patterns=("FAIL  func_SS: 2 unannotated drivers with a load")
expect_failure flat_tiny_missing_net "${flat_tiny[@]}" \
  --partition-spef SS=$cases/flat_tiny_partition_no_inverted.spef FF=$cases/flat_tiny_partition_no_inverted.spef \
  --work $work/flat_timing_missing_net

# Four copies of a partition whose second flop sits behind a clock gate, timed in both modes. Every
# session must find the flop at the top that the constraints leave without a clock, and that flop
# alone, so the gated flops count as clocked in scan shift too. The buffer with an open output is
# the one endpoint left out.
flat_gated=(python3 scripts/flat_timing.py --top tiny_gated_top --jobs 4
            --top-netlist $cases/flat_tiny_gated_top.v --partition-netlist $cases/flat_tiny_gated_partition.v
            --port-group data=data_*
            --top-spef SS=$cases/flat_tiny_gated_top.spef FF=$cases/flat_tiny_gated_top.spef
            --partition-spef SS=$cases/flat_tiny_gated_partition.spef FF=$cases/flat_tiny_gated_partition.spef
            --mode func=$cases/flat_tiny_gated_func.sdc shift=$cases/flat_tiny_gated_shift.sdc)

patterns=("pass  SS: ICG clock arc condition removed from 30 cells in 3 Liberty copies"
          "pass  FF: ICG clock arc condition removed from 30 cells in 3 Liberty copies")
for session in func_SS func_FF shift_SS shift_FF; do
  patterns+=("FAIL  $session: 1 of 9 register clock pins without both edges of a clock (stray_flop/CLK)"
             "FAIL  $session: check_setup lists 1 unclocked register pins (stray_flop/CLK) and 2 unconstrained endpoints (stray_out stray_flop/D)"
             "FAIL  $session: 2 endpoints reached without a setup check (stray_flop/D stray_out), not counting 0 register clock pins and 1 unloaded cell outputs"
             "pass  $session: setup WNS" "pass  $session: worst hold")
done
expect_failure flat_tiny_gated_unclocked "${flat_gated[@]}" --work $work/flat_timing_gated

# A kit whose ICG cells no longer carry the condition on their clock arc stops the run. The kit is
# linked file by file, and its sequential files are written anew so that the kit itself is untouched.
kit=$work/kit_without_icg_condition
rm -rf "$kit"
mkdir -p "$kit/platforms/asap7/lib/NLDM"
for file in "$platform"/lib/NLDM/*; do
  case $file in
    */asap7sc7p5t_SEQ_*.lib)
      sed '/^ *when : "(ENA) + (!ENA \* SE)";$/d' "$file" > "$kit/platforms/asap7/lib/NLDM/${file##*/}" ;;
    *)
      ln -s "$file" "$kit/platforms/asap7/lib/NLDM/${file##*/}" ;;
  esac
done
patterns=('FAIL  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: ICG cell ICGx1_ASAP7_75t_R has 0 clock arcs with when "(ENA) + (!ENA * SE)", expected exactly 1'
          "flat_timing: 0 passed, 1 failed")
expect_failure flat_tiny_kit_changed env FLOW_HOME="$kit" "${flat_gated[@]}" --work $work/flat_timing_kit_changed

# BOTH LEVELS
patterns=("FAIL  IR drop on VDD: partition 0.95% + top 2.3% = 3.25%" "pass  IR drop on VSS"
          "FAIL  macros: 4 partitions" "35 SRAMs (expected 36)"
          "FAIL  SLVT share of rf_partition" "FAIL  SLVT share of cedaredge_rf")
expect_failure levels_over python3 scripts/check_levels.py \
  --partition-report $cases/levels_partition_report.json --top-report $cases/levels_top_report.json \
  --partition-db $cases/levels_partition.def --top-db $cases/levels_top_missing_sram.def \
  --partition-netlist $cases/slvt_heavy.v --top-netlist $cases/slvt_heavy.v

# SLVT SHARE
patterns=("SLVT 2 (66.7%)" "FAIL")
expect_failure slvt_heavy python3 scripts/check_slvt_share.py $cases/slvt_heavy.v

# TOP FLOORPLAN
top_floorplan=(--lef $flow_cases/top_macros.lef --lef $platform/lef/fakeram_256x128.lef
               --partition-netlist $flow_cases/top_partition_srams.v)
patterns=("FAIL: u_partition1 is N, expected FN")
expect_failure top_unmirrored python3 scripts/check_top_floorplan.py --def $flow_cases/top_unmirrored.def \
  "${top_floorplan[@]}"
patterns=("FAIL: channel east of u_partition2 to u_partition3 is 12.096 um")
expect_failure top_wide_channel python3 scripts/check_top_floorplan.py --def $flow_cases/top_wide_channel.def \
  "${top_floorplan[@]}"

# ABSTRACT AGAINST THE ROUTED DESIGN
handoff_cases=tests/cases/handoff
abstract=(openroad -python -exit -threads 2 scripts/check_abstract.py -- --def $handoff_cases/abstract_tiny.def)
patterns=("FAIL  pin shapes within 1 nm: 3 of 4 pins agree"
          "data_out: design M5 (5.388 8.556 5.412 8.64), LEF M5 (5.484 8.556 5.508 8.64)"
          "pass  pin names: 4 of 4" "pass  obstruction M2: 1 rectangles cover 3 of 3" "CHECK FAIL")
expect_failure abstract_pin_moved "${abstract[@]}" --lef $handoff_cases/abstract_tiny_pin_moved.lef
# Only the patch rectangle at the end of data_in sticks out of the shortened M2 obstruction.
patterns=("FAIL  obstruction M2: 1 rectangles cover 2 of 3 routed shapes" "net data_in (6 1.991 6.023 2.009)"
          "pass  pin shapes within 1 nm: 4 of 4" "CHECK FAIL")
expect_failure abstract_obstruction_short "${abstract[@]}" --lef $handoff_cases/abstract_tiny_obstruction_short.lef

# WHOLE-DIE RULE CHECK
# The GDS is written at test time: a short M3 piece 10 nm beside a long wire and an M2 pair 8 nm apart,
# which no spacing rule of the flow's deck judges, and an M5 bend, which the deck judges. The pair 18 nm
# apart breaks nothing.
patterns=("FAIL  M3.GAP: 1 markers; first at (0.023, 0.915) um" "FAIL  M2.GAP: 1 markers; first at (41.000, 0.022) um"
          "FAIL  M5.AUX.3: 1 markers" "FAIL  whole die: 5 markers in 4 judged rules")
expect_failure drc_short_edge_gap bash -c "python3 tests/cases/checks/drc_cases.py $work/drc \
  && python3 scripts/full_drc.py --gds $work/drc/drc_bad.gds --work $work/drc/run"

# PARTITION FLOW AND FLOORPLAN
# scripts/test_flow_checks.sh runs those checks on their bad inputs and on the placed partition.
# Only its bad inputs count here; a miss on the placed partition is shown as a note.
if [[ -n $only ]]; then
  echo "selftest_checks: $passed passed, $failed failed (cases $only* only)"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
fi
log=$work/test_flow_checks.log
timeout 7200 scripts/test_flow_checks.sh > "$log" 2>&1
bad_inputs=0
while read -r line; do
  case $line in
    "ok   "*"(fail)")
      echo "ok    flow check ${line#ok   }"
      passed=$((passed + 1))
      bad_inputs=$((bad_inputs + 1))
      ;;
    "MISS "*"expected fail"*)
      echo "MISS  flow check ${line#MISS }"
      failed=$((failed + 1))
      bad_inputs=$((bad_inputs + 1))
      ;;
    "MISS "*)
      echo "note: flow check on the placed partition ${line#MISS }"
      ;;
  esac
done < "$log"
if [[ $bad_inputs -eq 0 ]]; then
  echo "MISS  scripts/test_flow_checks.sh ran no bad input ($log)"
  failed=$((failed + 1))
fi

echo "selftest_checks: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
