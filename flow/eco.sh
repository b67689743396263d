#!/bin/bash
# Repair rounds on the routed database, each kept only if it improves it
#
# flow/eco.sh RESULTS_DIR COMMAND...
# COMMAND runs flow/eco_round.tcl in the flow's environment (the Makefile
# passes the flow's `run` target). The rounds start from the detailed route
# that flow/eco.tcl keeps as 5_2_route_drt.odb; each reads the best database
# so far, in a session of its own, and 5_2_route.odb becomes the best at the
# end. A round is kept only if its figures are better, since a round that
# routes its changes again can make them worse: final-5's first timing round
# took setup from -0.647 to -4.456 ns.

set -u -o pipefail
fail() { echo "eco: FAIL, $*"; exit 1; }
# Judge a round: 0 if the after figures are better than the best so far
# Setup and hold may not fall below zero, or below the best where that is
# already negative, by more than 5 ps. A timing round must also improve
# setup, hold or the rule misses and leave the rule misses no more; an
# antenna round must leave fewer faults and the rule misses no more, with
# setup and hold at most 50 ps worse and neither below zero if it was not;
# a full round (timing, then antenna) must leave the rule misses and faults
# no more, and improve one of the four; a clock round, whose gains are in
# the clock report, a reroute round, whose gain is a clean route, a detour
# round, whose gains are in the wire lengths and the clock slew, and an area
# round, whose gain is the cell area, must keep setup and hold as above and
# leave the rule misses and faults no more.
# Figures that are not four numbers, or another kind, give 2.
better() {
  awk -v kind="$1" -v best="$2" -v after="$3" 'BEGIN {
    number = "^-?[0-9]+([.][0-9]+)?$"
    if (split(best, b, " ") != 4 || split(after, a, " ") != 4 || (kind != "clock" && kind != "reroute" && kind != "detour" && kind != "area" && kind != "timing" && kind != "antenna" && kind != "full")) exit 2
    for (i = 1; i <= 4; i++) if (b[i] !~ number || a[i] !~ number) exit 2
    setup_floor = (b[1] < 0 ? b[1] : 0)
    hold_floor = (b[2] < 0 ? b[2] : 0)
    met = a[1] >= setup_floor - 0.005 && a[2] >= hold_floor - 0.005 && a[3] <= b[3]
    setup_up = a[1] > b[1] + 0.005
    hold_up = b[2] < 0 && a[2] > b[2] + 0.005
    if (kind == "clock" || kind == "reroute" || kind == "detour" || kind == "area") {
      ok = met && a[4] <= b[4]
    } else if (kind == "timing") {
      ok = met && (setup_up || a[3] < b[3] || hold_up)
    } else if (kind == "antenna") {
      ok = a[4] < b[4] && a[1] >= b[1] - 0.05 && a[1] >= setup_floor - 0.05 && (b[1] < 0 || a[1] >= -0.005) &&
        a[2] >= hold_floor - 0.05 && (b[2] < 0 || a[2] >= -0.005) && a[3] <= b[3]
    } else {
      ok = met && a[4] <= b[4] && (setup_up || hold_up || a[3] < b[3] || a[4] < b[4])
    }
    exit !ok
  }'
}

# flow/eco.sh --judge KIND BEST AFTER: the judgement alone, for tests/cases/eco_judge.txt
if [ "${1:-}" = --judge ]; then
  [ $# -eq 4 ] || fail "usage: flow/eco.sh --judge clock|reroute|detour|area|timing|antenna|full 'SETUP HOLD RULES ANTENNAS' 'SETUP HOLD RULES ANTENNAS'"
  better "$2" "$3" "$4"
  exit
fi
[ $# -ge 2 ] || fail "usage: flow/eco.sh RESULTS_DIR COMMAND..."
results=$(cd "$1" 2> /dev/null && pwd) || fail "no results folder $1"
shift
project=$(cd "$(dirname "$0")/.." && pwd)
# A setting from the environment, or else from flow/eco.mk
setting() {
  if [ -n "${!1+set}" ]; then
    echo "${!1}"
  else
    sed -n "s/^export $1 ?= *//p" "$project/flow/eco.mk"
  fi
}
# The rounds: a list of kinds, each one round
rounds=$(setting DPR_ROUTED_ROUNDS)
for kind in $rounds; do
  case $kind in clock|reroute|detour|area|timing|antenna|full) ;; *) fail "DPR_ROUTED_ROUNDS holds '$kind', not clock, reroute, detour, area, timing, antenna or full" ;; esac
done
# The nets that a reroute round routes again
nets=$(setting DPR_ECO_NETS)
cells=$(setting DPR_ECO_CELLS)
shift=$(setting DPR_ECO_SHIFT)
reset_stages=$(setting DPR_ECO_RESET_STAGES)
area=$(setting DPR_ECO_AREA)
case " $rounds " in *" reroute "*) [ -n "${nets// /}" ] || fail "a reroute round needs nets in DPR_ECO_NETS" ;; esac
case " $rounds " in *" area "*) awk -v a="$area" 'BEGIN { exit !(a ~ /^[0-9]+([.][0-9]+)?$/ && a > 0) }' ||
  fail "an area round needs an area in um2 in DPR_ECO_AREA, not '$area'" ;; esac
routed=$results/5_2_route.odb
drt=$results/5_2_route_drt.odb
mark=$results/eco.done
[ -s "$drt" ] || fail "no detailed route $drt (flow/eco.tcl writes it after detailed routing)"

# Start from the detailed route unless its rounds are already done
inputs=$( (cat "$project/flow/eco_round.tcl" "$project/flow/eco_procs.tcl" "$project/flow/eco_clock.tcl" \
  "$project/flow/schedule.tcl" "$project/flow/eco.sh"; echo "$rounds"; echo "$nets $cells $shift $reset_stages $area"; cat "$project/flow/reset_stages.tcl"; sha256sum < "$drt") | sha256sum | cut -c1-16)
if [ -f "$mark" ] && [ -s "$routed" ] && [ "$(cat "$mark")" = "$inputs $(sha256sum "$routed" | cut -c1-16)" ]; then
  echo "eco: up to date ($routed)"
  exit 0
fi
rm -f "$mark" "$results"/eco_*.odb "$results"/eco_*.spef "$results"/eco_*.access

# Read a figures line of a round's log: setup hold rules antennas
figures() {
  awk -v label="$2" '$1 == "eco:" && $2 == label && $3 == "setup" { print $4, $6, $8, $10; found = 1 }
    END { exit !found }' "$1"
}

# With no round asked for, 5_2_route.odb stands as it is
if [ -z "$rounds" ]; then
  [ -s "$routed" ] || fail "no routed database $routed"
  echo "$inputs $(sha256sum "$routed" | cut -c1-16)" > "$mark"
  echo "eco: no round asked for (DPR_ROUTED_ROUNDS), $routed stands as it is"
  exit 0
fi

# The figures and parasitics of the detailed route, in a session of its own
cp "$drt" "$results/eco_0.odb" || fail "cannot copy $drt"
"$@" RUN_LOG_NAME_STEM=eco_0 DPR_ECO_IN="$results/eco_0.odb" DPR_ECO_KIND=figures > "$results/eco_0.out" 2>&1
best_figures=$(figures "$results/eco_0.out" after) && [ -s "$results/eco_0.spef" ] ||
  fail "the detailed route's figures session gave no figures or parasitics, see $results/eco_0.out"
echo "eco: detailed route, setup hold rules antennas: $best_figures"
best=$results/eco_0.odb
# The database the next round reads: the best one, or a round carried on
input=$best
# The kind of a round carried into the next one, if any
carried=""
status=0
round=0
total=$(echo $rounds | wc -w)
# Nets whose pins a detailed route could not reach
unroute=""
for kind in $rounds; do
  if [ "$kind" != reroute ] && [ "$kind" != detour ] && [ "$kind" != area ] && [ "$(echo "$best_figures" | cut -d' ' -f3,4)" = "0 0" ] && [ "$(echo "$best_figures" | awk '{ print ($1 >= 0 && $2 >= 0) }')" = 1 ]; then
    echo "eco: nothing left to repair"
    break
  fi
  round=$((round + 1))
  out=$results/eco_$round.odb
  log=eco_$round
  echo "eco: round $round ($kind) from $(basename "$input"), log $log"
  # A detailed route that stops on pins it cannot reach (DRT-1231) or on a
  # broken net (DRT-0206) names
  # their nets in the round's .access file; the round then runs again in a
  # new session with those nets' wires off, and later rounds take them off
  # too, since they read a database routed from the same detailed route
  for try in 1 2 3 4 5 6; do
    rm -f "${out%.odb}.access"
    "$@" RUN_LOG_NAME_STEM=$log DPR_ECO_IN="$input" DPR_ECO_SPEF="${input%.odb}.spef" DPR_ECO_OUT="$out" \
      DPR_ECO_KIND=$kind DPR_ECO_UNROUTE="$unroute" DPR_ECO_NETS="$nets" DPR_ECO_CELLS="$cells" DPR_ECO_SHIFT="${shift:-0}" DPR_ECO_RESET_STAGES="${reset_stages:-0}" DPR_ECO_AREA="${area:-0}" > "$results/$log.out" 2>&1
    code=$?
    [ $code -ne 0 ] && [ -s "${out%.odb}.access" ] || break
    new=$(grep -vxF -f <(echo "$unroute" | tr ' ' '\n' | grep .) "${out%.odb}.access" | tr '\n' ' ')
    [ -n "${new// /}" ] || { echo "eco: round $round try $try stopped on DRT-1231 or DRT-0206 at nets already taken off"; break; }
    unroute="$unroute $new"
    cp "$results/$log.out" "$results/${log}_try$try.out"
    echo "eco: round $round try $try stopped on DRT-1231 or DRT-0206, again with the wires off$unroute"
  done
  after=$(figures "$results/$log.out" after)
  if [ $code -ne 0 ] || [ -z "$after" ] || [ ! -s "$out" ] || [ ! -s "${out%.odb}.spef" ]; then
    echo "eco: round $round failed (exit $code), see $results/$log.out"
    status=1
    break
  fi
  echo "eco: round $round setup hold rules antennas: $best_figures -> $after"
  violations=$(awk '$1 == "eco:" && $2 == "violations" { v = $3 } END { print v }' "$results/$log.out")
  if [ "$violations" != 0 ]; then
    echo "eco: round $round not kept, its detailed route left '$violations' violations"
    break
  fi
  # A round after a carried clock round is judged as a clock round, whose
  # gains are in the clock report
  judge=$kind
  [ "$carried" = clock ] && judge=clock
  better $judge "$best_figures" "$after"
  verdict=$?
  # A round that misses on hold alone is carried into the next round, once,
  # and the next round's figures judge both: the session that makes a round's
  # edits times them without parasitics on the nets they change, so that its
  # hold repair misses what a new clock buffer costs (0.1 ns on final-15),
  # while the next round reads the extraction of the routed edits
  if [ $verdict -eq 1 ] && [ -z "$carried" ] && [ $round -lt $total ] &&
    better $judge "$best_figures" "$(echo "$after" | awk -v best="$best_figures" '{ split(best, b, " "); print $1, b[2], $3, $4 }')"; then
    echo "eco: round $round misses on hold alone, carried into the next round, which must repair it"
    carried=$kind
    input=$out
    continue
  fi
  # A round that split a clock's drives repairs no timing in its session
  # (flow/eco_clock.tcl): on final-20 its route alone took setup from +0.060
  # to -0.417 ns, which the next round's clock repairs on the split's
  # extraction and its timing repair are there to mend. It is carried into
  # the next round, once, which is judged as a clock round against the best.
  if [ $verdict -eq 1 ] && [ -z "$carried" ] && [ $round -lt $total ] && grep -q "^eco_clock: drives split" "$results/$log.out"; then
    echo "eco: round $round split clock drives, carried into the next round, which must repair its timing"
    carried=clock
    input=$out
    continue
  fi
  case $verdict in
    0) echo "eco: round $round kept"; best=$out; best_figures=$after; input=$out; carried="" ;;
    1) echo "eco: round $round not kept, no further round"; break ;;
    *) echo "eco: round $round gave figures that cannot be judged: '$best_figures' and '$after'"; status=1; break ;;
  esac
done
[ $status -eq 0 ] || fail "a round did not finish; $routed is left as the detailed route"

# Write the best database only if it differs, since the flow's later stages
# go by the date of 5_2_route.odb
if ! cmp -s "$best" "$routed"; then
  cp "$best" "$routed" || fail "cannot write $routed"
fi
echo "$inputs $(sha256sum "$routed" | cut -c1-16)" > "$mark"
echo "eco: $routed is $(basename "$best"), setup hold rules antennas: $best_figures"
