#!/usr/bin/env bash
# flow/eco/run_eco.sh LEVEL [VARIABLE=VALUE ...] runs the final ECO of a level: timing and design-rule
# repair on the finished database of the flow (variant base) with its own extraction, an incremental
# route of the nets that the repair touches, then fill, the final report and the GDS, into the
# variant eco. The variables go to the flow's make, as in flow/run_flow.sh.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
level=$1
shift
work=$root/build/flow
base=$work/results/asap7/$level/base
eco=$work/results/asap7/$level/eco
logs=$work/logs/asap7/$level/eco
for file in 6_final.odb 6_final.spef 5_1_grt.sdc; do
  [[ -f $base/$file ]] || { echo "run_eco: $base/$file is missing" >&2; exit 2; }
done

# SETTINGS OF EACH LEVEL (final_eco.tcl reads them from the environment)
# Both levels route every signal net again after the repair: with every other wire kept, the top's route
# stopped on a kept flop's data pin without an access point (DRT-1231), and the partition's ended with more
# violations.
export ECO_KEEP_WIRES=${ECO_KEEP_WIRES:-0}
case $level in
  rf_partition)
    # The flow's route stops after its fourth pass with its violations beside the SRAM read pins;
    # the ECO's route goes on with them.
    export ECO_ROUTE_END_ITERATION=${ECO_ROUTE_END_ITERATION:-8}
    ;;
  cedaredge_rf)
    export ECO_ROUTE_END_ITERATION=${ECO_ROUTE_END_ITERATION:-10}
    # The partition's view reads the hold of its north inputs 21 to 23 ps more optimistically at FF
    # than flat timing of both levels (view_accuracy on the layout of fb8fab2), so the top's paths
    # into them are repaired with 12 ps beyond the hold margin of 10 ps, 22 ps in all.
    export ECO_PORT_HOLD_PORTS=${ECO_PORT_HOLD_PORTS:-subcore*_dispatch_* subcore*_writeback_* subcore*_call_*}
    export ECO_PORT_HOLD_EXTRA=${ECO_PORT_HOLD_EXTRA:-12}
    ;;
  *)
    echo "run_eco: no level $level" >&2
    exit 2
    ;;
esac

# Every run starts from the flow's database, so no result of an earlier ECO is kept.
rm -rf "$eco" "$logs" "$work/objects/asap7/$level/eco" "$work/reports/asap7/$level/eco"
mkdir -p "$eco" "$logs"

# The variant reads the base variant's floorplan settings.
flow() {
  FLOW_VARIANT=eco "$root/flow/run_flow.sh" "$level" "$@" FLOORPLAN_DIR="$work/floorplan/$level/base"
}

ECO_SOURCE="$base" flow run RUN_SCRIPT="$root/flow/eco/final_eco.tcl" RUN_LOG_NAME_STEM=5_4_final_eco "$@"
# The session's last line marks a finished ECO.
grep -q '^FINAL-ECO-DONE$' "$logs/5_4_final_eco.log" || {
  echo "run_eco: the final ECO did not finish" >&2
  exit 1
}
# The final SDC of the flow is the global route's, copied through every later stage.
cp "$base/5_1_grt.sdc" "$eco/5_route.sdc"
flow do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report "$@"
flow do-gds "$@"
for file in 6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.def; do
  [[ -s $eco/$file ]] || { echo "run_eco: the finish wrote no $eco/$file" >&2; exit 1; }
done
