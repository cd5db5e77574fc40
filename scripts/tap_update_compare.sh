#!/usr/bin/env bash
# Bethel-DFE tap update comparison
#
# Simulates the tap update of the working tree against the version of a
# given commit (the one before the one-hot step select) with the same random
# inputs, and fails on the first output that differs.
# Usage: scripts/tap_update_compare.sh [reference commit] [seed]
set -euo pipefail
cd "$(dirname "$0")/.."

reference=${1:-25e8700}
seed=${2:-1}
out=${TAP_COMPARE_DIR:-build/tap_update_compare}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
mkdir -p "$out"

git show "$reference:rtl/tap_update.sv" | sed 's/^module tap_update$/module tap_update_reference/' > "$out/tap_update_reference.sv"
grep -q "^module tap_update_reference$" "$out/tap_update_reference.sv"

for top in tap_update tap_update_reference; do
    file=rtl/tap_update.sv
    [ "$top" = tap_update_reference ] && file=$out/tap_update_reference.sv
    yosys -q -p "
        read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
        read_slang --top $top --ignore-assertions rtl/bethel_pkg.sv rtl/clock_gate.sv $file;
        hierarchy -check -top $top;
        proc;
        opt_clean;
        select $top;
        write_verilog -noattr -selected $out/$top.v"
done

# The clock gate comes from the RTL's clock_gate and the kit's cell model
yosys -q -p "
    read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
    read_slang --top clock_gate rtl/clock_gate.sv;
    write_verilog -noattr $out/clock_gate.v"

iverilog -g2012 -o "$out/compare.vvp" -s tap_update_compare_tb \
    tests/tap_update_compare/tap_update_compare_tb.v "$out/tap_update.v" "$out/tap_update_reference.v" \
    "$out/clock_gate.v" "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v" 2>&1 | { grep -v "sorry: ifnone" || true; }
vvp -n "$out/compare.vvp" "+seed=$seed" | tee "$out/compare.log"
! grep -q "TAP UPDATE COMPARE FAIL" "$out/compare.log"
grep -q "^TAP UPDATE COMPARE PASS$" "$out/compare.log"
