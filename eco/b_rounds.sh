#!/usr/bin/env bash
# B-stepping: the rounds of repair and route on the routed A database, run by make eco-b
#
# A round is: the keep-out under the clock wires on M2 (eco/clock_keepout.py), the repair session
# (eco/b_stepping.tcl, ends after global routing, new and moved cells off the keep-out), the clock hold
# (eco/clock_hold.py: every clock net a special net, stored access points removed), the routing
# session (eco/b_route.tcl, again with the net of each pin that stops the router, DRT-1231), the
# release of the clock nets with each wire compared with the hold, the router's rule check of the
# released database for the rules that the held route does not see between signal nets and clock
# wires (eco/b_drc.tcl), with up to B_DRC_PASSES repair sessions of the signal nets that it lists
# (eco/b_drc_repair.tcl, each followed by the release and the check again), the placement check,
# the final report, and the threshold-swap stage of the A-stepping's ECO (flow/eco.tcl, flow/eco_apply.py: transition and
# setup by swaps that move nothing and keep every wire), then its final report.
#
# The first round repairs with margins on A's extracted wires. Where its routed and extracted
# database still has pins over the transition limit after the swaps (a net that the reroute
# lengthened past the margin, eco-b-10: three nets), a second round repairs the routed database
# with its own extraction and no slew margin, so that only those nets change.
#
# The hold compares every clock wire with A's before each round's route, entry by entry, and the
# release lists the nets whose wires differ from the hold; make fails on any listed net.
#
# Environment (set by mk/eco_b.mk): B_RESULTS, B_LOGS, B_ORFS, B_ORFS_VT, CLOCK_HOLD, CLOCK_KEEPOUT, B_SDC,
# B_HOLD_MARGIN, B_SLEW_MARGIN, B_SLEW_MARGIN_2, B_REROUTE_SIGNALS, B_ROUTE_ATTEMPTS, B_ROUNDS,
# ECO_SETUP_MARGIN, B_DRC_PASSES, B_DRC_STRIPS, B_DRC_THREADS, B_DRC_MARGIN. The start database is
# $B_RESULTS/6_0_b_start.odb (A's final database) and its extraction $B_SPEF.
set -u -o pipefail

for name in B_RESULTS B_LOGS B_ORFS B_ORFS_VT CLOCK_HOLD CLOCK_KEEPOUT B_SDC B_SPEF B_HOLD_MARGIN B_SLEW_MARGIN \
  B_SLEW_MARGIN_2 B_REROUTE_SIGNALS B_ROUTE_ATTEMPTS B_ROUNDS ECO_SETUP_MARGIN B_DRC_PASSES B_DRC_STRIPS B_DRC_THREADS B_DRC_MARGIN; do
  if [ -z "${!name:-}" ]; then echo "eco-b: $name is not set"; exit 1; fi
done
here=$(cd "$(dirname "$0")/.." && pwd)
R=$B_RESULTS
mkdir -p "$B_LOGS"

fail() { echo "eco-b: $*"; exit 1; }

# Runs a command with its output in a log, and shows the log's last lines if it fails
logged() {
  local log=$1; shift
  if ! "$@" > "$log" 2>&1; then tail -n 3 "$log"; return 1; fi
}

# Routing attempts of one session (SCRIPT under eco/, from IN to OUT in the results folder, with
# more make variables after them): each pin that stops the router (DRT-1231) gives its net to
# the next attempt.
routing_attempts() {
  local script=$1 log_stem=$2 in=$3 out=$4
  shift 4
  : > "$R/retry_pins.txt"
  local attempt=1 pin
  while :; do
    if $B_ORFS run RUN_SCRIPT="$here/eco/$script" RUN_LOG_NAME_STEM=${log_stem}_$attempt \
         B_RETRY_PINS="$R/retry_pins.txt" B_ROUTE_IN="$in" B_ROUTE_OUT="$out" "$@"; then
      return 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
      "$B_LOGS/${log_stem}_$attempt.log" | head -n 1)
    [ -n "$pin" ] || fail "$log_stem: attempt $attempt failed (log $B_LOGS/${log_stem}_$attempt.log)"
    [ "$attempt" -lt "$B_ROUTE_ATTEMPTS" ] || fail "$log_stem: $attempt attempts stopped at pins without access point"
    echo "eco-b: $log_stem, attempt $attempt stopped at $pin, whose net is routed afresh in the next"
    printf '%s\n' "$pin" >> "$R/retry_pins.txt"
    attempt=$((attempt + 1))
  done
}

# The clock nets of the held, routed database made signal nets again with their own wires; fails
# on any wire that differs from the hold.
release_clocks() {
  local log_stem=$1
  logged "$B_LOGS/$log_stem.log" $CLOCK_HOLD release "$R/6_1_held_fill.odb" "$R/6_1_fill.odb" \
    "$R/6_0_b_held.txt" "$R/6_0_b_clock_nets_rerouted.txt" || fail "$log_stem: clock release failed"
  tail -n 1 "$B_LOGS/$log_stem.log"
  [ -s "$R/6_1_fill.odb" ] || fail "$log_stem: no routed database"
  [ ! -s "$R/6_0_b_clock_nets_rerouted.txt" ] || \
    fail "$log_stem: $(wc -l < "$R/6_0_b_clock_nets_rerouted.txt") clock nets were routed again ($R/6_0_b_clock_nets_rerouted.txt)"
}

route_round() {
  local round=$1 start=$2 spef=$3 slew_margin=$4
  local stem=6_0_eco_b
  [ "$round" = 1 ] || stem=6_0_eco_b_round$round
  echo "eco-b: round $round from $start, slew margin $slew_margin%, hold margin $B_HOLD_MARGIN ps"

  if [ "$round" = 1 ] && [ "${B_RESUME:-}" = repair ] && [ -s "$R/6_1_held_fill.odb" ] && [ -s "$R/6_0_b_held.txt" ]; then
    # A round 1 stopped in its rule check or repairs starts again from its held, routed database
    # (by hand only, as below).
    echo "eco-b: round 1 resumed at its rule check"
  elif [ "$round" = 1 ] && [ "${B_RESUME:-}" = route ] && [ -s "$R/6_0_b_held.odb" ] && [ -s "$R/6_0_b_held.txt" ]; then
    # A round 1 stopped in its routing session starts again from its held database (by hand only:
    # make eco-b starts from an empty results folder).
    echo "eco-b: round 1 resumed at its routing session"
  else
    rm -f "$R/6_0_b_grt.odb" "$R/6_0_b_held.odb" "$R/6_1_held_fill.odb" "$R/6_1_fill.odb"
    # New and moved cells are legalized off the sites under the clock wires on M2, whose pins the
    # held route could not reach (eco-b-12's third attempt: 4 M2 shorts, each at a new buffer's
    # output under a gated clock's leaf wire).
    logged "$B_LOGS/${stem}_keepout.log" $CLOCK_KEEPOUT add "$R/$start.odb" "$R/${start}_keepout.odb" \
      "$R/keepout_round$round.txt" || fail "round $round: keep-out not made"
    tail -n 1 "$B_LOGS/${stem}_keepout.log"
    cp "$R/$start.sdc" "$R/${start}_keepout.sdc"
    $B_ORFS run RUN_SCRIPT="$here/eco/b_stepping.tcl" RUN_LOG_NAME_STEM=$stem B_START="${start}_keepout" \
      B_SDC="$B_SDC" B_SPEF="$spef" B_HOLD_MARGIN="$B_HOLD_MARGIN" B_SLEW_MARGIN="$slew_margin" \
      B_REROUTE_SIGNALS="$B_REROUTE_SIGNALS" || fail "round $round: repair session failed"
    [ -s "$R/6_0_b_grt.odb" ] || fail "round $round: the repair session wrote no database"
    logged "$B_LOGS/${stem}_keepout_check.log" $CLOCK_KEEPOUT check "$R/6_0_b_grt.odb" "$R/$start.odb" \
      "$R/keepout_round$round.txt" || fail "round $round: keep-out check failed"
    tail -n 1 "$B_LOGS/${stem}_keepout_check.log"

    # Every clock wire must still be A's; the hold stops on any that is not.
    logged "$B_LOGS/${stem}_clock_hold.log" $CLOCK_HOLD hold "$R/6_0_b_grt.odb" "$R/6_0_b_held.odb" \
      "$R/6_0_b_held.txt" "$R/6_0_b_start.odb" || fail "round $round: clock hold failed"
    tail -n 1 "$B_LOGS/${stem}_clock_hold.log"
  fi

  if [ "$round" != 1 ] || [ "${B_RESUME:-}" != repair ]; then
    routing_attempts b_route.tcl "${stem}_route" 6_0_b_held.odb 6_1_held_fill.odb || exit 1
  fi
  release_clocks "${stem}_clock_release" || exit 1

  # The router's own check of the released database for the rules between signal nets and the
  # held clock wires, which the held route does not see (eco/b_drc.tcl); each violation's signal
  # net is routed again beside a blockage on the violation's place (eco/b_drc_repair.tcl), the
  # clock nets are released and compared again, and the check repeats.
  local pass=1 found
  while :; do
    logged "$B_LOGS/${stem}_drc_$pass.log" env CHECK_ODB="$R/6_1_fill.odb" CHECK_LIST="$R/drc_round${round}_$pass.txt" \
      CHECK_OTHER="$R/drc_round${round}_${pass}_other.txt" CHECK_STRIPS="$B_DRC_STRIPS" CHECK_THREADS="$B_DRC_THREADS" \
      openroad -no_init -no_splash -exit "$here/eco/b_drc.tcl" || fail "round $round: rule check $pass failed"
    grep '^b_drc: [0-9]' "$B_LOGS/${stem}_drc_$pass.log" || fail "round $round: rule check $pass gave no count"
    found=$(wc -l < "$R/drc_round${round}_$pass.txt")
    [ "$found" -gt 0 ] || break
    [ "$pass" -le "$B_DRC_PASSES" ] || fail "round $round: $found signal-clock violations left after $B_DRC_PASSES repairs"
    routing_attempts b_drc_repair.tcl "${stem}_repair$pass" 6_1_held_fill.odb 6_1_held_repair.odb \
      B_DRC_LIST="$R/drc_round${round}_$pass.txt" B_DRC_MARGIN="$B_DRC_MARGIN" || exit 1
    mv "$R/6_1_held_repair.odb" "$R/6_1_held_fill.odb"
    release_clocks "${stem}_repair${pass}_clock_release" || exit 1
    pass=$((pass + 1))
  done

  # The placement check, once the clock nets are signal nets again
  logged "$B_LOGS/${stem}_placement_check.log" env CHECK_ODB="$R/6_1_fill.odb" \
    openroad -no_init -no_splash -exit "$here/eco/check_placement.tcl" || fail "round $round: placement check failed"
  tail -n 1 "$B_LOGS/${stem}_placement_check.log"

  $B_ORFS do-6_final.sdc do-6_report || fail "round $round: final report failed"
  cp "$R/6_1_fill.odb" "$R/6_1_route_fill_round$round.odb"
  cp "$R/6_final.odb" "$R/6_0_eco_start.odb"

  # Threshold swaps for the last transition and setup misses, on this round's extraction
  $B_ORFS_VT run RUN_SCRIPT="$here/flow/eco.tcl" RUN_LOG_NAME_STEM=${stem}_vt ECO_SDC=constraints/b/func.sdc \
    ECO_SPEF="$R/6_final.spef" ECO_SETUP_MARGIN="$ECO_SETUP_MARGIN" ECO_SWAPS="$R/eco_b_swaps_round$round.txt" \
    || fail "round $round: threshold-swap stage failed"
  logged "$B_LOGS/${stem}_vt_apply.log" openroad -python -no_splash -exit "$here/flow/eco_apply.py" \
    "$R/6_0_eco_start.odb" "$R/eco_b_swaps_round$round.txt" "$R/6_1_fill.odb" || fail "round $round: swaps not applied"
  tail -n 1 "$B_LOGS/${stem}_vt_apply.log"
  $B_ORFS_VT do-6_final.sdc do-6_report || fail "round $round: final report after the swaps failed"

  left=$(sed -n 's/.*\[INFO FLW-0916\].* \([0-9][0-9]*\) pins still over the limit.*/\1/p' "$B_LOGS/${stem}_vt.log" | tail -n 1)
  [ -n "$left" ] || fail "round $round: the threshold-swap stage gave no count of pins over the transition limit"
  echo "eco-b: round $round leaves $left pins over the transition limit"
}

route_round 1 6_0_b_start "$B_SPEF" "$B_SLEW_MARGIN"
round=1
while [ "$left" -gt 0 ] && [ "$round" -lt "$B_ROUNDS" ]; do
  round=$((round + 1))
  cp "$R/6_final.odb" "$R/6_0_b_round$round.odb"
  cp "$R/6_final.sdc" "$R/6_0_b_round$round.sdc"
  cp "$R/6_final.spef" "$R/6_0_b_round$round.spef"
  route_round "$round" "6_0_b_round$round" "$R/6_0_b_round$round.spef" "$B_SLEW_MARGIN_2"
done
echo "$round" > "$R/eco_b_rounds.txt"
$B_ORFS_VT do-gds || fail "GDS merge failed"
echo "eco-b: $round rounds, $left pins over the transition limit at the end"
