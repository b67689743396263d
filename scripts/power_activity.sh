#!/bin/sh
# Power activity run
#
# Usage: scripts/power_activity.sh [WORK_DIR]
# Writes WORK_DIR/sustained.saif and WORK_DIR/idle.saif (default build/power),
# read by scripts/power_ratio.tcl.

set -eu
project=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$project/build/power}
mkdir -p "$work"
work=$(cd "$work" && pwd)
log=$work/workload.log
if [ -z "${PDK_ROOT:-}" ]; then
  echo "power_activity: PDK_ROOT is not set"
  exit 1
fi

# Collect the sources named in design.json
rtl=$(sed -n '/"files"/,/\]/p' "$project/design.json" | grep -o 'rtl/[A-Za-z0-9_]*\.sv' | sed "s|^|$project/|")
bench=$(sed -n '/"bench"/,/\]/p' "$project/design.json" | grep -o 'tb/[A-Za-z0-9_]*\.sv' | sed "s|^|$project/|")
macros=$(sed -n '/"macros"/,/\]/p' "$project/design.json" | grep -o 'sky130_sram_[A-Za-z0-9_]*' |
  sed "s|^|$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/|; s|$|.v|")
helpers="$project/scripts/power_clock_gate.sv $project/scripts/power_read_port.sv $project/scripts/power_windows.sv"
for file in $rtl $bench $macros $helpers; do
  if [ ! -f "$file" ]; then
    echo "power_activity: missing $file"
    exit 1
  fi
done

# Build the testbench with activity tracing
# Verilator leaves out of the trace any array wider than the width limit in
# all, so the limit is set above the correlator's 2,880-bit slot array.
echo "power_activity: building the testbench in $work/obj"
rm -f "$work"/*.saif
verilator --cc --exe --build --timing -O1 -j 2 \
  --trace-saif --trace-max-width 4096 --trace-max-array 64 \
  --timescale 1ns/1ps -Wno-fatal -Wno-MULTITOP \
  --prefix Vpower_bench -CFLAGS -DVL_USER_FINISH \
  --Mdir "$work/obj" -o power_bench \
  $macros $helpers $rtl $bench "$project/scripts/power_bench.cpp" > "$work/build.log" 2>&1 || {
  grep -E '^%Error' "$work/build.log" | head -20
  echo "power_activity: build failed, see $work/build.log"
  exit 1
}

# Run the workload from the checkout, where the testbench finds its cases
echo "power_activity: running +test=workload"
status=0
(cd "$project" && "$work/obj/power_bench" +test=workload "+power_dir=$work") > "$log" 2>&1 || status=$?
grep -E '^power|FIGURE|BENCH' "$log" || true
if [ $status -ne 0 ] || [ ! -f "$work/sustained.saif" ] || [ ! -f "$work/idle.saif" ]; then
  echo "power_activity: no activity windows, see $log"
  exit 1
fi
rm -f "$work"/*.raw.saif "$work"/*.start.saif

# Record what the activity came from
verdict=$(grep -E -o 'BENCH (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2 || true)
commit=$(cd "$project" && git rev-parse --short HEAD 2>/dev/null || echo unknown)
changes=$(cd "$project" && git status --porcelain rtl tb 2>/dev/null | grep -q . && echo ", rtl or tb not as committed" || true)
{
  echo "workload run: bench ${verdict:-without a verdict}, $(grep -c '^ERROR' "$log" || true) errors ($log)"
  echo "testbench tb/dpr_tb.sv $(sha1sum "$project/tb/dpr_tb.sv" | cut -c1-12), checkout $commit$changes"
} > "$work/run.txt"
cat "$work/run.txt"
