#!/bin/bash
# Block report of a routed database

set -u -o pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
fail_label="block_report: FAIL"
fail_verdict="BLOCK REPORT FAIL"
. "$project/scripts/input_checks.sh"

need_arguments 3 "scripts/block_report.sh RESULTS_DIR SIGNOFF_DIR OUTPUT_DIR" "$@"
results=$(cd "$1" 2> /dev/null && pwd) || fail "no results folder $1"
signoff=$(cd "$2" 2> /dev/null && pwd) || fail "no sign-off folder $2"
mkdir -p "$3" || fail "cannot create $3"
out=$(cd "$3" && pwd)
logs=$out/logs
parts=$out/parts
rm -rf "$logs" "$parts"
mkdir -p "$logs" "$parts"
report=$out/block_report.txt
rm -f "$report"

# Check the inputs
odb=$results/6_final.odb
spef=$results/6_final.spef
json=$signoff/report.json
sdc=${DPR_SDC:-$project/constraints/dpr_func.sdc}
views=${DPR_VIEWS:-$project/build/views/flow}
threads=${DPR_THREADS:-2}
step_limit=${DPR_STEP_TIMEOUT:-3600}
for file in "$odb" "$spef" "$json" "$sdc" "$project/flow/schedule.tcl"; do
  [ -s "$file" ] || fail "no file at $file"
done
need_tools openroad tclsh python3 timeout sha256sum awk
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ "$(ls "$views"/sky130_sram_*.lib 2> /dev/null | wc -l)" -eq 3 ] || fail "expected three SRAM Liberty views in $views"
echo "block_report: database $odb"
echo "block_report: parasitics $spef"
echo "block_report: sign-off report $json"

# Check that the sign-off report judged this database
# The command records a checksum of every input it read, so a report of
# another run, or of this folder before a rerun, is refused here.
odb_sum=$(sha256sum "$odb" | cut -d' ' -f1)
python3 - "$json" "$odb_sum" > "$parts/signoff.tsv" << 'EOF' || fail "report.json: $(tail -n 1 "$parts/signoff.tsv")"
import json, re, sys

def stop(message):
    print(message)
    sys.exit(1)

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    stop(f"unreadable: {error}")
if report.get("name") != "dpr":
    stop(f"made for {report.get('name')!r}, not dpr")
databases = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith("6_final.odb")}
if len(databases) != 1:
    stop(f"names {len(databases)} routed databases among its inputs, not one")
(path, digest), = databases.items()
if digest != sys.argv[2]:
    stop(f"judged {path} with checksum {digest[:16]}, not this database ({sys.argv[2][:16]})")
print(f"source\t{path}\t{report.get('verdict', '?')}")

checks = report.get("checks", {})
figures = report.get("figures", {})

# IR drop per rail
rails = 0
for item in checks.get("ir", {}).get("items", []):
    found = re.match(r"drop/(\S+)$", item.get("name", ""))
    if not found:
        continue
    text = item.get("text", "")
    numbers = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.*)$", text)
    if not numbers:
        stop(f"IR item {item['name']} not understood: {text}")
    print("ir\t" + "\t".join([found.group(1), *numbers.groups()]))
    rails += 1
if rails < 2:
    stop(f"holds the IR drop of {rails} rails, not VDD and VSS")
for note in checks.get("ir", {}).get("notes", []):
    print(f"irnote\t{note}")

# Bench figures and their goals
limits = {}
for item in checks.get("goals", {}).get("items", []):
    found = re.search(r"\(at most ([0-9.e+]+)\)", item.get("text", ""))
    if found:
        limits[item["name"]] = float(found.group(1))
for name in ("bench_surface_cycles", "bench_lanes", "bench_correction_ns"):
    if name not in figures:
        stop(f"has no figure {name}")
for name in ("surface_lane_cycles", "bench_correction_ns"):
    if name not in limits:
        stop(f"has no goal for {name}")
print("bench\t" + "\t".join(str(value) for value in (
    int(figures["bench_surface_cycles"]), int(figures["bench_lanes"]), limits["surface_lane_cycles"],
    figures["bench_correction_ns"], limits["bench_correction_ns"])))
EOF
echo "block_report: report.json judged this database, sha256 ${odb_sum:0:16}"

# Read the schedule
tclsh > "$parts/schedule.tsv" << EOF || fail "flow/schedule.tcl cannot be read"
source {$project/flow/schedule.tcl}
foreach entry \$::dpr_schedule {
  lassign \$entry group clock query offset reason
  puts "\$group\t\$clock\t\$offset\t\$reason"
}
EOF

# Run one tool step in the background
# Every step leaves its exit status beside its log. Targets that a step finds
# missed give a nonzero status too, so the sections are judged from the logs.
step() {
  local name=$1
  shift
  echo "block_report: $name started, log $logs/$name.log"
  (
    start=$(date +%s)
    timeout "$step_limit" "$@" > "$logs/$name.log" 2>&1
    status=$?
    echo $status > "$logs/$name.status"
    echo "block_report: $name finished in $(($(date +%s) - start)) s with status $status"
  ) &
}

# Measure clocks and hold buffers
for corner in ss ff; do
  step clock_$corner env DPR_DB="$odb" DPR_CORNER=$corner DPR_SPEF="$spef" DPR_SDC="$sdc" DPR_VIEWS="$views" \
    DPR_THREADS="$threads" openroad -no_init -threads "$threads" -exit "$project/scripts/clock_report.tcl"
done
step hold_buffers env DPR_DB="$odb" openroad -no_init -threads "$threads" -exit "$project/scripts/hold_buffers.tcl"

# Find or make the power activity
if [ -n "${DPR_ACTIVITY:-}" ]; then
  activity=$DPR_ACTIVITY
  for window in sustained idle; do
    [ -s "$activity/$window.saif" ] || fail "no $window activity at $activity/$window.saif"
  done
  echo "block_report: activity from $activity"
else
  activity=$out/activity
  echo "block_report: running the workload for activity, log $logs/activity.log"
  timeout "$step_limit" "$project/scripts/power_activity.sh" "$activity" > "$logs/activity.log" 2>&1 ||
    echo "block_report: the activity run failed, see $logs/activity.log"
fi
for window in sustained idle; do
  [ -s "$activity/$window.saif" ] || echo "block_report: no $window activity in $activity"
done

# Measure power
step power_ratio env DPR_ODB="$odb" DPR_SPEF="$spef" DPR_SDC="$sdc" DPR_ACTIVITY="$activity" \
  openroad -no_init -threads "$threads" -exit "$project/scripts/power_ratio.tcl"
wait

# Return the first error of a step's log, or else its last message
last_message() {
  grep -m1 '^\[ERROR' "$logs/$1.log" 2> /dev/null || grep -E '^[a-z_]+: ' "$logs/$1.log" 2> /dev/null | tail -n 1
}

# Collect the clock sections
tab=$'\t'
missing=()
for corner in ss ff; do
  awk -v corner=$corner '
    /^clock +flops +insertion/ { section = "tree"; next }
    /^group +clock +pin +offset/ { section = "schedule"; next }
    /^macro +port +macro +capture/ { section = "window"; next }
    /^ *$/ { section = ""; next }
    # clock flops insertion limit first mean last skew limit result
    section == "tree" && NF == 10 { print "tree\t" $1 "\t" $2 "\t" $3 "\t" $4 "\t" $6 "\t" $8 "\t" $9; next }
    section == "schedule" && NF == 7 { print "schedule\t" $1 "\t" $2 "\t" $3 "\t" $4 "\t" $5 "\t" $6; next }
    section == "window" && NF == 9 { print "window\t" $1 "\t" $2 "\t" $3 "\t" $4 "\t" $7 "\t" $8; next }
    section != "" { print "bad\t" $0; next }
    /^Scheduled groups.*tolerance [0-9.]+ ns$/ { print "tolerance\t" $(NF-1) }
    $0 ~ "^clock_report: (all figures within their limits|[0-9]+ figures outside their limits) at " corner "$" { print "done" }
  ' "$logs/clock_$corner.log" > "$parts/clock_$corner.tsv"
  if ! grep -q "^done" "$parts/clock_$corner.tsv"; then
    missing+=("clock report at $corner did not finish: $(last_message clock_$corner)")
    continue
  fi
  if grep -q "^bad" "$parts/clock_$corner.tsv"; then
    missing+=("clock report at $corner has an unparsed line: $(grep -m1 '^bad' "$parts/clock_$corner.tsv" | cut -f2)")
  fi
  for clock in clk_dac clk_adc clk_pat clk_reg; do
    grep -q "^tree$tab$clock$tab" "$parts/clock_$corner.tsv" || missing+=("clock report at $corner has no tree figures of $clock")
  done
  for group in $(cut -f1 "$parts/schedule.tsv"); do
    grep -q "^schedule$tab$group$tab" "$parts/clock_$corner.tsv" || missing+=("clock report at $corner has no arrival for schedule group $group")
  done
  grep -q "^window$tab" "$parts/clock_$corner.tsv" || missing+=("clock report at $corner has no read-data hold window")
  grep -q "^tolerance$tab" "$parts/clock_$corner.tsv" || missing+=("clock report at $corner gives no schedule tolerance")
done
if [ ${#missing[@]} -eq 0 ]; then
  if ! diff <(grep "^window" "$parts/clock_ss.tsv" | cut -f2,3) <(grep "^window" "$parts/clock_ff.tsv" | cut -f2,3) > /dev/null; then
    missing+=("the read ports at ss and ff differ")
  fi
  for macro in $(grep "^schedule" "$parts/clock_ss.tsv" | cut -f4 | cut -d/ -f1 | sort -u); do
    grep -q "^window$tab$macro$tab" "$parts/clock_ss.tsv" || missing+=("no read-data hold window for $macro")
  done
fi

# Collect the hold buffers
awk '
  /^hold_buffers: [0-9]+ standard cells, [0-9]+ um2/ { cells = $2; area = $5 }
  /^hold_buffers: [0-9]+ hold\* cells and [0-9]+ other delay cells, [0-9]+ um2/ { named = $2; delay = $6; hold = $10 }
  /^hold_buffers: [0-9.]+% of standard-cell area, limit [0-9.]+%/ { share = $2; limit = $NF }
  END { if (cells != "" && hold != "" && share != "") print cells "\t" area "\t" named "\t" delay "\t" hold "\t" share "\t" limit }
' "$logs/hold_buffers.log" | tr -d '%' > "$parts/hold.tsv"
[ -s "$parts/hold.tsv" ] || missing+=("hold-buffer figures missing: $(last_message hold_buffers)")

# Collect the power figures
awk '
  function number(text) { gsub(/[%,]/, "", text); return text }
  /^power_ratio: (typical|slow) .*standard-cell power in mW/ { corner = ($2 == "typical") ? "tt" : "ss"; next }
  corner != "" && /^  standard cells / { print "cells\t" corner "\t" $3 "\t" $4 }
  corner != "" && /^  clock tree \(buffers/ { print "tree\t" corner "\t" $(NF-1) "\t" $NF }
  corner != "" && /^  clock tree share / { print "share\t" corner "\t" number($(NF-1)) "\t" number($NF) }
  /^power_ratio: (tt|ss) idle over sustained [0-9.]+%, limit [0-9.]+%/ { print "ratio\t" $2 "\t" number($6) "\t" number($8); corner = "" }
  /^power_ratio: activity from / { sub(/^power_ratio: activity from /, ""); print "activity\t" $0 }
  /^POWER RATIO (PASS|FAIL): idle over sustained/ { print "done" }
' "$logs/power_ratio.log" > "$parts/power.tsv" 2> /dev/null
if grep -q "^done" "$parts/power.tsv"; then
  for corner in tt ss; do
    for row in cells tree share ratio; do
      grep -q "^$row$tab$corner$tab" "$parts/power.tsv" || missing+=("power figures lack the $row row at $corner")
    done
  done
else
  missing+=("power ratio did not finish: $(last_message power_ratio)")
fi

if [ ${#missing[@]} -gt 0 ]; then
  for line in "${missing[@]}"; do
    echo "block_report: missing: $line"
  done
  fail "${#missing[@]} sections missing, no report written (logs in $logs)"
fi

# Write the report
echo "block_report: writing $report"
awk -F'\t' -v odb="$odb" -v spef="$spef" -v json="$json" -v sum="${odb_sum:0:16}" -v sdc="$sdc" \
  -v date="$(date -u '+%Y-%m-%d %H:%M UTC')" '
  FILENAME ~ /schedule.tsv$/ { order[++groups] = $1; reason[$1] = $4; next }
  FILENAME ~ /clock_ss.tsv$/ { corner = "ss" }
  FILENAME ~ /clock_ff.tsv$/ { corner = "ff" }
  FILENAME ~ /clock_..\.tsv$/ {
    if ($1 == "tree") { clocks[$2] = 1; flops[$2] = $3; insertion[corner, $2] = $4; insertion_limit = $5; mean[corner, $2] = $6; skew[corner, $2] = $7; skew_limit = $8 }
    if ($1 == "schedule") {
      if (corner == "ss") { pins[++pin_count] = $4; pin_group[$4] = $2; pin_clock[$4] = $3; pin_offset[$4] = $5 }
      arrival[corner, $4] = $6; error[corner, $4] = $7
    }
    if ($1 == "window") {
      if (corner == "ss") { ports[++port_count] = $2 " " $3 }
      window[corner, $2 " " $3] = $6; endpoint[corner, $2 " " $3] = $7
    }
    if ($1 == "tolerance") tolerance = $2
    next
  }
  FILENAME ~ /hold.tsv$/ { cells = $1; cell_area = $2; hold_named = $3; hold_delay = $4; hold_area = $5; hold_share = $6; hold_limit = $7; next }
  FILENAME ~ /power.tsv$/ {
    if ($1 == "cells") { sustained[$2] = $3; idle[$2] = $4 }
    if ($1 == "tree") { tree_sustained[$2] = $3; tree_idle[$2] = $4 }
    if ($1 == "share") { share_sustained[$2] = $3; share_idle[$2] = $4 }
    if ($1 == "ratio") { ratio[$2] = $3; ratio_limit = $4 }
    if ($1 == "activity") activity[++activity_lines] = $2
    next
  }
  FILENAME ~ /signoff.tsv$/ {
    if ($1 == "source") { signoff_path = $2; signoff_verdict = $3 }
    if ($1 == "ir") { rails[++rail_count] = $2; drop[$2] = $3; drop_limit = $4; drop_mv[$2] = $5; drop_at[$2] = $6 }
    if ($1 == "irnote") irnote = $2
    if ($1 == "bench") { surface = $2; lanes = $3; surface_limit = $4; correction = $5; correction_limit = $6 }
    next
  }
  function verdict(ok) { return ok ? "met" : "MISSED" }
  function target(name, limit, measured, ok) {
    printf "%-42s %-18s %-40s %s\n", name, limit, measured, verdict(ok)
    targets++
    if (ok) met++
  }
  END {
    print "Block report of dpr"
    print "Generated by scripts/block_report.sh, " date
    print ""
    print "database     " odb " (sha256 " sum ")"
    print "parasitics   " spef
    print "constraints  " sdc
    print "sign-off     " json " (verdict " signoff_verdict ", judged the same database)"
    print "The SRAM Liberty views are typical only, so every figure that rests on a macro is an estimate."
    print ""

    # Summary
    worst_insertion = -1; worst_skew = -1
    for (clock in clocks) {
      if (insertion["ss", clock] > worst_insertion) { worst_insertion = insertion["ss", clock]; insertion_clock = clock }
      if (skew["ss", clock] > worst_skew) { worst_skew = skew["ss", clock]; skew_clock = clock }
    }
    worst_error = 0; outside = 0
    for (i = 1; i <= pin_count; i++) {
      size = error["ss", pins[i]] < 0 ? -error["ss", pins[i]] : error["ss", pins[i]]
      if (size > worst_error) worst_error = size
      if (size > tolerance) outside++
    }
    worst_window = 1e9
    for (i = 1; i <= port_count; i++) {
      for (c = 1; c <= 2; c++) {
        corner = c == 1 ? "ss" : "ff"
        if (window[corner, ports[i]] < worst_window) { worst_window = window[corner, ports[i]]; window_port = ports[i] " at " corner }
      }
    }
    worst_drop = 0
    for (i = 1; i <= rail_count; i++) if (drop[rails[i]] > worst_drop) { worst_drop = drop[rails[i]]; drop_rail = rails[i] }
    print "Targets"
    printf "%-42s %-18s %-40s %s\n", "target", "limit", "measured", "result"
    target("insertion delay at ss", "at most " insertion_limit " ns", sprintf("%.2f ns (%s)", worst_insertion, insertion_clock), worst_insertion <= insertion_limit)
    target("skew among unscheduled flops at ss", "at most " skew_limit " ns", sprintf("%.2f ns (%s)", worst_skew, skew_clock), worst_skew <= skew_limit)
    target("scheduled arrivals at ss", "within " tolerance " ns", sprintf("%.2f ns worst, %d of %d pins outside", worst_error, outside, pin_count), outside == 0)
    target("read-data hold window, ss and ff", "at least 0 ns", sprintf("%.3f ns (%s)", worst_window, window_port), worst_window >= 0)
    target("hold buffers", "under " hold_limit "%", sprintf("%.2f%% of standard-cell area", hold_share), hold_share < hold_limit)
    target("idle over sustained power, tt and ss", "at most " ratio_limit "%", sprintf("%.1f%% tt, %.1f%% ss", ratio["tt"], ratio["ss"]), ratio["tt"] <= ratio_limit && ratio["ss"] <= ratio_limit)
    target("static IR drop per rail", "at most " drop_limit "%", sprintf("%.2f%% (%s)", worst_drop, drop_rail), worst_drop <= drop_limit)
    target("surface cycles x lanes", sprintf("at most %d", surface_limit), sprintf("%d x %d = %d", surface, lanes, surface * lanes), surface * lanes <= surface_limit)
    target("correction time", sprintf("at most %.0f us", correction_limit / 1000), sprintf("%.2f us", correction / 1000), correction <= correction_limit)
    print ""

    print "Clock trees (rising edge, ns; insertion is the latest arrival at any sink, skew the spread of the unscheduled flops)"
    printf "%-8s %6s %10s %10s %10s %10s %10s %10s\n", "clock", "flops", "insert ss", "insert ff", "mean ss", "mean ff", "skew ss", "skew ff"
    split("clk_dac clk_adc clk_pat clk_reg", names, " ")
    for (i = 1; i <= 4; i++) {
      clock = names[i]
      printf "%-8s %6d %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f\n", clock, flops[clock], insertion["ss", clock], insertion["ff", clock], \
        mean["ss", clock], mean["ff", clock], skew["ss", clock], skew["ff", clock]
    }
    print ""

    print "Skew schedule (offset and measured arrival from the mean of the clock'"'"'s unscheduled flops, ns; judged at ss)"
    printf "%-22s %-8s %-28s %7s %8s %8s %8s %8s %7s\n", "group", "clock", "pin", "offset", "ss", "error", "ff", "error", "result"
    for (i = 1; i <= pin_count; i++) {
      pin = pins[i]
      size = error["ss", pin] < 0 ? -error["ss", pin] : error["ss", pin]
      printf "%-22s %-8s %-28s %7.2f %8.3f %8.3f %8.3f %8.3f %7s\n", pin_group[pin], pin_clock[pin], pin, pin_offset[pin], \
        arrival["ss", pin], error["ss", pin], arrival["ff", pin], error["ff", pin], verdict(size <= tolerance)
    }
    for (i = 1; i <= groups; i++) printf "  %-22s %s\n", order[i], reason[order[i]]
    print ""

    print "Read-data hold window of each macro read port (ns; 1 ns of valid data after the macro clock, worst endpoint)"
    printf "%-22s %-6s %8s %8s %-44s %s\n", "macro", "port", "ss", "ff", "worst endpoint at ss", "result"
    for (i = 1; i <= port_count; i++) {
      split(ports[i], part, " ")
      printf "%-22s %-6s %8.3f %8.3f %-44s %s\n", part[1], part[2], window["ss", ports[i]], window["ff", ports[i]], endpoint["ss", ports[i]], \
        verdict(window["ss", ports[i]] >= 0 && window["ff", ports[i]] >= 0)
    }
    print ""

    print "Hold buffers"
    printf "%d standard cells of %d um2, %d hold cells and %d other delay cells of %d um2: %.2f%% (limit under %s%%)\n", \
      cells, cell_area, hold_named, hold_delay, hold_area, hold_share, hold_limit
    print ""

    print "Standard-cell power (mW, macros not counted)"
    printf "%-6s %10s %10s %8s %14s %14s %10s %10s\n", "corner", "sustained", "idle", "ratio", "tree sustained", "tree idle", "share sus", "share idle"
    for (c = 1; c <= 2; c++) {
      corner = c == 1 ? "tt" : "ss"
      printf "%-6s %10.3f %10.3f %7.1f%% %14.3f %14.3f %9.1f%% %9.1f%%\n", corner, sustained[corner], idle[corner], ratio[corner], \
        tree_sustained[corner], tree_idle[corner], share_sustained[corner], share_idle[corner]
    }
    for (i = 1; i <= activity_lines; i++) print "activity from " activity[i]
    print ""

    print "Static IR drop (from the sign-off report)"
    printf "%-6s %8s %8s  %s\n", "rail", "%", "mV", "worst at"
    for (i = 1; i <= rail_count; i++) printf "%-6s %8.3f %8.2f  %s\n", rails[i], drop[rails[i]], drop_mv[rails[i]], drop_at[rails[i]]
    if (irnote != "") print irnote
    print ""

    print "Surface time and correction (bench figures from the sign-off report)"
    printf "surface %d cycles at %d lanes, %d lane cycles (at most %d)\n", surface, lanes, surface * lanes, surface_limit
    printf "correction %.2f us after the last reference sample (at most %.0f us)\n", correction / 1000, correction_limit / 1000
    print ""
    printf "%d of %d targets met\n", met, targets
  }
' "$parts/schedule.tsv" "$parts/clock_ss.tsv" "$parts/clock_ff.tsv" "$parts/hold.tsv" "$parts/power.tsv" "$parts/signoff.tsv" > "$report" ||
  fail "the report could not be written"

summary=$(tail -n 1 "$report")
grep -q "targets met$" <<< "$summary" || fail "the report is incomplete"
sed -n '/^Targets/,/^$/p' "$report"
echo "block_report: $report written"
echo "BLOCK REPORT COMPLETE: $summary"
