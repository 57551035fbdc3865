#!/usr/bin/env bash
# Density trial dens-8 (run record Closure of the A-stepping, Density, eighth attempt), run by hand from
# the checkout's root, never by make. Kept as the record of that trial: the flow's own spreading step is
# flow/spread.tcl (release 1.2), and its trials ran with scripts/tree_trial.sh. This script
# copies the flow's results up to a stage from a routed build folder
# into a trial folder, and runs ORFS from there to the tree with the trial's settings. DENS8_GATED_BUFFER
# (environment) names the gated sub-trees' buffer master, DENS8_SPREAD_PCT with DENS8_SPREAD_SITES or
# DENS8_SPREAD_FRACTION the spreading (scripts/dens8_cts_post.tcl), and DENS8_TARGET the ORFS target at
# which the run stops (cts, or grt for global route; dens-8f, dens-8h and dens-8i ran grt after cts).
#   scripts/dens8_run.sh FROM_WORK TRIAL_WORK FIRST_STAGE THREADS [ORFS variables ...]
# FIRST_STAGE is place (from 3_2_place_iop.odb: global placement onwards) or cts (from 3_place.odb).
set -euo pipefail
from=$1 trial=$2 first=$3 threads=$4; shift 4
src=$from/results/asap7/cabac_top/base
dst=$trial/results/asap7/cabac_top/base
mkdir -p "$dst" "$trial/objects" "$trial/logs/asap7/cabac_top/base" "$trial/reports/asap7/cabac_top/base"
cp -r "$from/objects/." "$trial/objects/"
case $first in
  place) keep="clock_period.txt mem.json 1_ 2_ 3_1_ 3_2_" ;;
  cts) keep="clock_period.txt mem.json 1_ 2_ 3_" ;;
  *) echo "dens8_run: first stage place or cts" >&2; exit 2 ;;
esac
# Copied in stage order and dated now, so that ORFS starts at the first stage not copied.
for prefix in $keep; do
  for f in "$src"/$prefix*; do [ -e "$f" ] && cp "$f" "$dst/" && touch "$dst/$(basename "$f")" && sleep 0.01; done
done
exec make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk \
  WORK_HOME="$trial" NUM_CORES="$threads" \
  POST_CTS_TCL="$(pwd)/scripts/dens8_cts_post.tcl" \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_R -dont_use_dummy_load" \
  "$@" "${DENS8_TARGET:-cts}"
