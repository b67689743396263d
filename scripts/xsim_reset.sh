#!/bin/bash
# Four-state reset simulation

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$project/build/xsim}
SECONDS=0

fail() {
  echo "xsim: $1"
  echo "XSIM FAIL"
  exit 1
}

# Check the tools and the kit
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$work/macros" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -f "$work"/xsim.vvp "$work"/*.log "$work"/macros/*.v

# List the sources named in design.json
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$project/design.json") || fail "cannot read the RTL list from design.json"
macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' \
  "$project/design.json") || fail "cannot read the macro list from design.json"
sources=()
for file in $rtl; do
  [ -f "$project/$file" ] || fail "missing $project/$file"
  sources+=("$project/$file")
done
[ ${#sources[@]} -gt 0 ] || fail "design.json names no RTL"
for file in "$project/scripts/xsim_reset_tb.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing $file"
done
echo "xsim: ${#sources[@]} RTL files from design.json"

# Copy the macro models with the memory declared ahead of its first use
# The kit models print mem[addr] in a $display above the line that declares
# mem, and Icarus then takes mem[...] for a hierarchical scope with a variable
# index and stops. Only that one declaration line is moved, so the read data
# still turns unknown 1 ns after each clock edge as in the kit model.
models=()
for macro in $macros; do
  original=$macro_models/$macro.v
  patched=$work/macros/$macro.v
  [ -f "$original" ] || fail "missing $original"
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/^ *parameter T_HOLD/a reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];' \
      "$original" > "$patched" || fail "cannot copy $original"

  # Check that the copy differs only in the place of that line
  first_use=$(grep -n 'mem *\[' "$patched" | head -1)
  case "$first_use" in
    *"reg [DATA_WIDTH-1:0]"*) ;;
    *) fail "$macro: the memory declaration was not moved, see $patched" ;;
  esac
  if ! cmp -s <(sort "$original") <(sort "$patched"); then
    fail "$macro: the copy differs from the kit model in more than the moved line"
  fi
  models+=("$patched")
done
[ ${#models[@]} -gt 0 ] || fail "design.json names no macros"
echo "xsim: ${#models[@]} macro models copied to $work/macros with the memory declaration moved up"

# Compile with the kit clock gate and macro models
# The macro models and the RTL carry no timescale of their own and inherit
# 1ns/1ps from the files before them, which the macro delays assume.
echo "xsim: compiling with iverilog -g2012"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xsim_reset_tb -o "$work/xsim.vvp" \
  "$project/scripts/xsim_reset_tb.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "${models[@]}" "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/xsim.vvp" ]; then
  grep -E 'error|sorry' "$work/compile.log" | head -20
  fail "compile failed with status $status, see $work/compile.log"
fi

# Accept only the known sorry message
# Icarus makes an always_comb with a constant part select sensitive to the
# whole vector, which can only add evaluations. Any other sorry is a gap in
# the simulation and fails the run.
known="sorry: constant selects in always_\* processes are not fully supported"
others=$(grep 'sorry' "$work/compile.log" | grep -vc "$known")
if [ "$others" -ne 0 ]; then
  grep 'sorry' "$work/compile.log" | grep -v "$known" | head -10
  fail "$others unexpected sorry messages from iverilog, see $work/compile.log"
fi
echo "xsim: compiled, $(grep -c "$known" "$work/compile.log") known sorry messages on part-select sensitivity"

# Run the testbench
echo "xsim: running vvp"
timeout 300 vvp -n "$work/xsim.vvp" 2>&1 | tee "$work/xsim.log" | grep --line-buffered '^xsim:'
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the simulation timed out after 300 s"

# Judge the run
collisions=$(grep -c 'WARNING: Writing and reading' "$work/xsim.log")
[ "$collisions" -eq 0 ] || echo "xsim: $collisions macro read and write collisions reported by the kit model"
if ! grep -q '^xsim: testbench PASS' "$work/xsim.log"; then
  grep -q '^xsim: testbench FAIL' "$work/xsim.log" || fail "the testbench gave no verdict, see $work/xsim.log"
  fail "unknown outputs or a failed register read, see $work/xsim.log"
fi
[ $status -eq 0 ] || fail "vvp ended with status $status, see $work/xsim.log"
echo "xsim: finished in $SECONDS s"
echo "XSIM PASS"
