#!/usr/bin/env bash
# Bethel-DFE BIST status crossing test
# Usage: scripts/status_crossing.sh [jtag_tap_link file]
set -euo pipefail

# Take another jtag_tap_link, for example an older release's, from the
# argument or from STATUS_CROSSING_LINK
link=${1:-${STATUS_CROSSING_LINK:-}}
[ -z "$link" ] || link=$(realpath -m "$link")
cd "$(dirname "$0")/.."
link=${link:-rtl/jtag_tap_link.sv}
out=${STATUS_CROSSING_DIR:-build/status_crossing}
mkdir -p "$out"

if [ ! -f "$link" ]; then
    echo "STATUS CROSSING FAIL: no file $link"
    exit 1
fi

echo "compiling the status crossing testbench with $link"
iverilog -g2012 -o "$out/status_crossing.vvp" -s status_crossing_tb \
    tests/status_crossing/status_crossing_tb.sv rtl/sync_cell.sv "$link" ||
    { echo "STATUS CROSSING FAIL: the testbench does not compile"; exit 1; }

# Stop a hung simulator, since the testbench watchdog counts simulated time only
seed=${STATUS_CROSSING_SEED:-1}
step=${STATUS_CROSSING_STEP:-100}
echo "running, seed $seed, phase step $step ps"
status=0
timeout 300 vvp -n "$out/status_crossing.vvp" "+seed=$seed" "+phase_step=$step" | tee "$out/status_crossing.log" || status=$?
if [ "$status" -ne 0 ]; then
    grep -q "^STATUS CROSSING FAIL" "$out/status_crossing.log" || echo "STATUS CROSSING FAIL: simulator exit status $status"
    exit 1
fi
grep -q "^STATUS CROSSING PASS$" "$out/status_crossing.log"
