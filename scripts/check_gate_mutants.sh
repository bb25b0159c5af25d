#!/bin/bash
# Two mutants of a slice-table bank's clock enable, each run on the bench:
# check_gate_mutants.sh OUT. The released enable must pass, and a mutant that
# drops the training-write term or the sweep term must stop on the wrapper's
# assertion. Each mutant is also run with the assertion removed, to show
# whether the bench's own checks see it; that result is printed, not judged.
set -uo pipefail

out=$1

fail() {
  echo "FAIL gate mutants: $*"
  exit 1
}

# Tools and inputs
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
mkdir -p "$out" || fail "cannot make $out"
python3 scripts/cell_models.py "$PLATFORM_DIR" "$out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "no cell models, see $out/cells.log"
sed -n '/^module ICGx1_ASAP7_75t_L /,/^endmodule/p' "$out/cells.v" > "$out/clock_gate_cell.v"
grep -q "^endmodule" "$out/clock_gate_cell.v" || fail "no ICGx1_ASAP7_75t_L model in $out/cells.v"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
enable_line='  assign clock_enable = sweep_active | (|write_here) | (|candidate_here);'
grep -qxF "$enable_line" rtl/slice_bank.sv || fail "rtl/slice_bank.sv has no line '$enable_line'"
assertion_count=$(grep -cE "^ +assert \(" rtl/sram_64x28.sv)
[ "$assertion_count" -eq 1 ] || fail "rtl/sram_64x28.sv holds $assertion_count assertions, not 1"

# Variant: NAME, enable line, whether the assertion stays
run_variant() {
  local name=$1
  local enable=$2
  local assertion=$3
  local test=$4
  local folder="$out/$name"
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp $sources "$folder/rtl/"
  python3 - "$folder/rtl/slice_bank.sv" "$enable_line" "$enable" <<'PYTHON' || fail "$name: mutation not applied"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old + "\n") != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old + "\n", new + "\n"))
PYTHON
  if [ "$assertion" = without ]; then
    python3 - "$folder/rtl/sram_64x28.sv" <<'PYTHON' || fail "$name: assertion not removed"
import re
import sys
path = sys.argv[1]
text = open(path).read()
new, count = re.subn(r"  always_ff @\(posedge clock\) begin\n    assert .*?\n    else .*?\n  end\n", "", text)
if count != 1:
    sys.exit(1)
open(path, "w").write(new)
PYTHON
  fi
  local files=""
  for source in $sources; do
    files="$files $folder/rtl/$(basename "$source")"
  done
  verilator --timing --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module wattrelos_tb \
    --Mdir "$folder/obj" -o bench -Itb -I"$folder/rtl" \
    sim/macros/*.sv "$out/clock_gate_cell.v" $files tb/*.sv > "$folder/build.log" 2>&1 \
    || fail "$name: build failed, see $folder/build.log"
  timeout 600 "$folder/obj/bench" +verilator+seed+1 +test="$test" +period_ns=1.25 > "$folder/run.log" 2>&1
  echo $? > "$folder/status"
}

# Released enable, then the two mutants, each judged as soon as it has run
run_variant released "$enable_line" with pointer_chase
[ "$(cat "$out/released/status")" -eq 0 ] && grep -q "^BENCH PASS" "$out/released/run.log" \
  || fail "the released enable did not pass, see $out/released/run.log"
echo "released enable: BENCH PASS"

run_variant no_write '  assign clock_enable = sweep_active | (|candidate_here);' with pointer_chase
run_variant no_sweep '  assign clock_enable = (|write_here) | (|candidate_here);' with pointer_chase
for name in no_write no_sweep; do
  [ "$(cat "$out/$name/status")" -ne 0 ] || fail "mutant $name ran to the end, see $out/$name/run.log"
  grep -m1 "access without a clock edge" "$out/$name/run.log" \
    || fail "mutant $name stopped, but not on the assertion, see $out/$name/run.log"
done

# Bench alone, printed and not judged
run_variant no_write_bench '  assign clock_enable = sweep_active | (|candidate_here);' without pointer_chase
run_variant no_sweep_bench '  assign clock_enable = (|write_here) | (|candidate_here);' without pointer_chase
for name in no_write_bench no_sweep_bench; do
  if [ "$(cat "$out/$name/status")" -eq 0 ] && grep -q "^BENCH PASS" "$out/$name/run.log"; then
    echo "$name: the bench alone passes this mutant"
  else
    echo "$name: the bench alone fails it: $(grep -m1 -iE "error|fail" "$out/$name/run.log")"
  fi
done
echo "PASS gate mutants: both enable mutants stop on the assertion"
