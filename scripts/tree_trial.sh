#!/usr/bin/env bash
# Trial of the flow's tree stage (run record Release 1.2, Density), run by hand from a copy of the
# checkout's root, never by make: copies the flow's results up to placement from a build folder
# into a trial folder, dated in stage order, and runs ORFS's tree stage there with the flow's own
# configuration and the ORFS variables given (CABAC_SPREAD_WHERE and the rest of flow/spread.tcl's
# parameters). TARGET (environment) is cts, or grt to go on to global route; FROM_STAGE (environment)
# is place (the default: results up to placement are copied), global-place (up to the I/O placement,
# so that global placement runs again) or tree (up to the tree stage's).
#   scripts/tree_trial.sh FROM_WORK TRIAL_WORK THREADS [ORFS variables ...]
set -euo pipefail
from=$1 trial=$2 threads=$3; shift 3
src=$from/results/asap7/cabac_top/base
dst=$trial/results/asap7/cabac_top/base
mkdir -p "$dst" "$trial/objects" "$trial/logs/asap7/cabac_top/base" "$trial/reports/asap7/cabac_top/base"
cp -r "$from/objects/." "$trial/objects/"
case ${FROM_STAGE:-place} in
  place) prefixes="clock_period.txt mem.json 1_ 2_ 3_" ;;
  global-place) prefixes="clock_period.txt mem.json 1_ 2_ 3_1_ 3_2_" ;;
  tree) prefixes="clock_period.txt mem.json 1_ 2_ 3_ 4_" ;;
  *) echo "tree_trial: FROM_STAGE is place, global-place or tree" >&2; exit 2 ;;
esac
for prefix in $prefixes; do
  for f in "$src"/$prefix*; do [ -e "$f" ] && cp "$f" "$dst/" && touch "$dst/$(basename "$f")" && sleep 0.01; done
done
exec make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk \
  WORK_HOME="$trial" NUM_CORES="$threads" "$@" "${TARGET:-cts}"
