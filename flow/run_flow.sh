#!/usr/bin/env bash
# flow/run_flow.sh LEVEL TARGET [VARIABLE=VALUE ...], where TARGET is an ORFS target, eco on the
# routed database, eco-finish (detailed route, routed ECO, then finish), or one of report, congestion
# and image on the placed database.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
level=$1
target=$2
shift 2
config=$root/flow/$level/config.mk
[[ -f $config ]] || { echo "run_flow: no configuration $config" >&2; exit 2; }
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts/flow}"

# The platform file overwrites DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

variant=${FLOW_VARIANT:-base}

orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" FLOW_VARIANT="$variant" \
    NUM_CORES="${NUM_CORES:-8}" DONT_USE_CELLS="$dont_use" "$@"
}

work=$root/build/flow
mkdir -p "$work"
results=$work/results/asap7/$level/$variant

# The routed ECO (target eco, and eco-finish before fill) runs once on each new detailed route and
# again when its script changes. Its marker holds the hash of the database that it wrote and of the
# script, and the database as routed is kept beside it. ROUTE_ECO_ARGS adds variables of its own.
route_eco() {
  local odb=$results/5_2_route.odb
  local routed=$results/5_2_route_routed.odb
  local marker=$results/5_2_route.eco
  local script
  script=$(sha256sum < "$root/flow/scripts/route_eco.tcl")
  if [[ -f $marker && $(sha256sum < "$odb") == "$(sed -n 1p "$marker")" ]]; then
    if [[ $script == "$(sed -n 2p "$marker")" ]]; then
      return
    fi
    cp "$routed" "$odb"
  fi
  cp "$odb" "$routed"
  local logs=$work/logs/asap7/$level/$variant
  # shellcheck disable=SC2086
  ROUTE_ECO_EXTRACT_ONLY=1 orfs run RUN_SCRIPT="$root/flow/scripts/route_eco.tcl" \
    RUN_LOG_NAME_STEM=5_2_route_eco_extract "$@" ${ROUTE_ECO_ARGS:-}
  grep -q '^ROUTE-ECO-EXTRACTED$' "$logs/5_2_route_eco_extract.log" || {
    echo "run_flow: the routed ECO's extraction did not finish" >&2
    exit 1
  }
  # shellcheck disable=SC2086
  orfs run RUN_SCRIPT="$root/flow/scripts/route_eco.tcl" RUN_LOG_NAME_STEM=5_2_route_eco "$@" ${ROUTE_ECO_ARGS:-}
  # The session's last line marks a finished ECO.
  grep -q '^ROUTE-ECO-DONE$' "$logs/5_2_route_eco.log" || {
    echo "run_flow: the routed ECO did not finish" >&2
    exit 1
  }
  { sha256sum < "$odb"; echo "$script"; } > "$marker"
}

# SETTINGS
# ORFS reruns a stage only when one of its input files is newer, and it watches neither the
# configuration nor most hooks, so a change to either cleans every stage of the level first. The
# routed ECO's script is left out, since the ECO keeps a marker of its own.
settings_hash() {
  (cd "$root" && find "flow/$level" flow/scripts -type f ! -name route_eco.tcl ! -name '*.py' -print0 \
    | sort -z | xargs -0 sha256sum | sha256sum)
}
check_settings() {
  local stamp=$results/settings.sha hash
  hash=$(settings_hash)
  if [[ ! -f $stamp || "$(cat "$stamp")" != "$hash" ]]; then
    orfs clean_all "$@"
    mkdir -p "$results"
    echo "$hash" > "$stamp"
  fi
}

# The floorplan is derived from the synthesized netlist, so a stage target first brings
# synthesis up to date, and a new outline from the generator invalidates the stages after it.
case $target in
  synth)
    check_settings "$@"
    orfs synth "$@"
    ;;
  floorplan|place|cts|route|grt|finish|eco-finish|[2-6]_*)
    check_settings "$@"
    orfs synth "$@"
    generator=$root/flow/$level/floorplan.py
    if [[ -f $generator ]]; then
      # The generator reads PARTITION_VIEWS from the environment, and make takes it from the command
      # line: without this, the top's generator read the placed views, which a clean build of the
      # final top does not write.
      status=0
      env "$@" python3 "$generator" --reports "$work/reports/asap7/$level/$variant" \
        --out "$work/floorplan/$level/$variant" --unchanged-exit 3 || status=$?
      case $status in
        0) orfs clean_floorplan clean_place clean_cts clean_route clean_finish "$@" ;;
        3) ;;
        *) exit "$status" ;;
      esac
    fi
    if [[ $target == eco-finish ]]; then
      orfs "$results/5_2_route.odb" "$@"
      route_eco "$@"
      orfs finish "$@"
    else
      orfs "$target" "$@"
    fi
    ;;
  eco)
    route_eco "$@"
    ;;
  report)
    orfs run RUN_SCRIPT="$root/flow/scripts/placed_report.tcl" RUN_LOG_NAME_STEM=placed_report "$@"
    ;;
  congestion)
    REPORT_ROUTE=1 orfs run RUN_SCRIPT="$root/flow/scripts/placed_report.tcl" RUN_LOG_NAME_STEM=placed_route "$@"
    python3 "$root/flow/scripts/congestion_summary.py" \
      "$work/reports/asap7/$level/$variant/placed/congestion.rpt" "$work/floorplan/$level/$variant/geometry.tcl" \
      | tee "$work/reports/asap7/$level/$variant/placed/congestion_summary.txt"
    ;;
  image)
    mkdir -p "$work/reports/asap7/$level/$variant/placed"
    LAYOUT_ODB="$work/results/asap7/$level/$variant/3_place.odb" \
    LAYOUT_PNG="$work/reports/asap7/$level/$variant/placed/layout.png" \
    QT_QPA_PLATFORM=offscreen openroad -exit -no_init "$root/flow/scripts/layout_image.tcl"
    ;;
  *)
    orfs "$target" "$@"
    ;;
esac
