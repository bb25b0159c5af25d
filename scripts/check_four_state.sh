#!/bin/bash
# Four-state simulation in Icarus: check_four_state.sh rtl OUT, or check_four_state.sh NETLIST OUT
set -uo pipefail

design=$1
out=$2
if [ "$design" = rtl ]; then
  label=rtl
else
  label=$(basename "$design")
fi

fail() {
  echo "FAIL four-state $label: $*"
  exit 1
}

# Tools and inputs
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
mkdir -p "$out" || fail "cannot make $out"

# Cell models
python3 scripts/cell_models.py "$PLATFORM_DIR" "$out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "no cell models, see $out/cells.log"

# Sources
if [ "$design" = rtl ]; then
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json unreadable"
else
  [ -s "$design" ] || fail "no netlist $design"
  sources="rtl/wattrelos_pkg.sv $design"
fi

# Compile and run
iverilog -g2012 -s four_state_tb -o "$out/$label.vvp" \
  $sources sim/macros/*.sv "$out/cells.v" tests/four_state_tb.sv > "$out/$label.compile.log" 2>&1 \
  || fail "compilation failed, see $out/$label.compile.log"
timeout 600 vvp -n "$out/$label.vvp" +label="$label" > "$out/$label.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $out/$label.log"

# Verdict
verdicts=$(grep -cE "^(PASS|FAIL) four-state" "$out/$label.log")
[ "$verdicts" -eq 1 ] || fail "$verdicts verdict lines in $out/$label.log"
grep -E "^(PASS|FAIL) four-state" "$out/$label.log"
grep -q "^PASS four-state" "$out/$label.log"
