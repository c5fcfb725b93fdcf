#!/usr/bin/env bash
# flow/rf_partition/write_views.sh STAGE FOLDER writes the partition's abstract and its SS, TT and FF
# Liberty views from the database STAGE (3_place, 4_cts or 6_final) into FOLDER, and its GDS for 6_final.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
stage=$1
out=$2
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts/flow}"
results=$root/build/flow/results/asap7/rf_partition/${FLOW_VARIANT:-base}
config=$root/flow/rf_partition/config.mk
mkdir -p "$out"

variable() {
  make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$config" "print-$1" | sed -n "s/^$1: //p"
}
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
declare -A libs=(
  [slow]="$(variable WC_NLDM_LIB_FILES) $sram_lib"
  [typical]="$(variable TC_NLDM_LIB_FILES) $sram_lib"
  [fast]="$(variable BC_NLDM_LIB_FILES) $sram_lib"
)

export VIEW_DATABASE=$results/$stage.odb
export VIEW_SDC=$root/flow/rf_partition/views.sdc
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
case $stage in
  6_final)
    export VIEW_CLOCK_TREE=1 VIEW_SPEF=$results/6_final.spef
    ;;
  4_cts)
    export VIEW_CLOCK_TREE=1 VIEW_SPEF=
    ;;
  3_place)
    export VIEW_CLOCK_TREE=0 VIEW_SPEF=
    ;;
  *)
    echo "write_views: no views from stage $stage" >&2
    exit 2
    ;;
esac
for file in "$VIEW_DATABASE" ${VIEW_SPEF:+"$VIEW_SPEF"}; do
  [[ -f $file ]] || { echo "write_views: $file is missing" >&2; exit 2; }
done

# The views are written into a scratch folder, and a view replaces the one in FOLDER only when its
# content differs. The merged GDS carries its date, so the partition's views are written again on
# every run of the flow's finish; a view kept with its date leaves the top's flow, which watches
# dates, up to date.
final=$out
out=$(mktemp -d "${TMPDIR:-/tmp}/write_views.XXXXXX")
trap 'rm -rf "$out"' EXIT

# One session a corner: with several corners loaded, every view takes the slow clock-to-output.
run_view() {
  local kind=$1 output=$2
  VIEW_KIND=$kind VIEW_OUTPUT=$output VIEW_LIB_FILES="${libs[$kind]:-}" \
    openroad -exit -no_init -threads 2 "$root/flow/rf_partition/views.tcl" > "$out/$kind.log" 2>&1 \
    || { tail -20 "$out/$kind.log"; return 1; }
  [[ -s $output ]] || { echo "write_views: $output is empty" >&2; return 1; }
}
run_view lef "$out/rf_partition.lef" &
lef=$!
pids=()
for corner in slow typical fast; do
  run_view $corner "$out/rf_partition_$corner.lib" &
  pids+=($!)
done
status=0
for pid in $lef "${pids[@]}"; do
  wait "$pid" || status=1
done
if [[ $stage == 6_final ]]; then
  cp "$results/6_final.gds" "$out/rf_partition.gds"
fi
[[ $status == 0 ]] || exit 1
for file in "$out"/*; do
  name=$(basename "$file")
  if ! cmp -s "$file" "$final/$name"; then
    cp "$file" "$final/$name"
  fi
done
