#!/bin/bash
# Scan shift simulation in Icarus: check_scan.sh DATABASE_OR_NETLIST CHAINS OUT
set -uo pipefail

design=$1
chains=$2
out=$3

fail() {
  echo "FAIL scan: $*"
  exit 1
}

# Tools and inputs
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
[ -s "$design" ] || fail "no design $design"
[ -s "$chains" ] || fail "no chains file $chains"
mkdir -p "$out" || fail "cannot make $out"

# Netlist
case $design in
  *.odb)
    netlist=$out/netlist.v
    rm -f "$netlist"
    DATABASE=$design NETLIST=$netlist openroad -no_init -no_splash -exit scripts/write_netlist.tcl > "$out/netlist.log" 2>&1
    [ -s "$netlist" ] || fail "no netlist from $design, see $out/netlist.log"
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

# Cell models, testbench and the cells that shift can see
python3 scripts/cell_models.py "$PLATFORM_DIR" "$out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "no cell models, see $out/cells.log"
python3 scripts/scan_bench.py "$chains" "$netlist" "$out/scan_shift_tb.sv" > "$out/bench.log" 2>&1 \
  || fail "$(grep -m1 error "$out/bench.log"), see $out/bench.log"
python3 scripts/shift_cone.py "$netlist" "$out/shift_cone.v" "$out/cells.v" sim/macros/*.sv > "$out/cone.log" 2>&1 \
  || fail "$(grep -m1 error "$out/cone.log"), see $out/cone.log"

# Compile and run
iverilog -g2012 -s scan_shift_tb -o "$out/scan.vvp" \
  "$out/shift_cone.v" "$out/cells.v" "$out/scan_shift_tb.sv" > "$out/compile.log" 2>&1 \
  || fail "compilation failed, see $out/compile.log"
timeout 900 vvp -n "$out/scan.vvp" > "$out/scan.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $out/scan.log"

# Verdict
verdicts=$(grep -cE "^(PASS|FAIL) scan" "$out/scan.log")
[ "$verdicts" -eq 1 ] || fail "$verdicts verdict lines in $out/scan.log"
verdict=$(grep -E "^(PASS|FAIL) scan" "$out/scan.log")
cone=$(grep -oE "[0-9]+ of [0-9]+ cells" "$out/cone.log")
echo "$verdict; run on the $cone that shift can see"
[[ $verdict == PASS* ]]
