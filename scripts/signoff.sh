#!/usr/bin/env bash
# Bethel-DFE sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

build=${SIGNOFF_BUILD:-build}
out=${SIGNOFF_OUT:-$build/signoff}
# SIGNOFF_RECORD=1 renews runs/signoff.csv with each level's figures
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
failed=()

# Run one check into its log, and note it if it fails
check() {
    local name=$1
    shift
    echo "== $name"
    if "$@" 2>&1 | tee "$out/$name.log"; then
        echo "== $name: passed"
    else
        echo "== $name: FAILED"
        failed+=("$name")
    fi
}

# Pass a sign-off run only on its verdict SIGNOFF PASS. The lane of release
# 1.3 is release 1.2's lane ECO database, which its configuration compares
# with release 1.1's final lane; the top is the status word ECO, which its
# configuration compares with release 1.2's top.
release12=$build/release12/build
signoff_level() {
    local level=$1
    local config vars
    if [ "$level" = bethel_dfe ]; then
        config=signoff/bethel_dfe_eco13.toml
        vars=(-D "build=$build/bethel_dfe13_bus" -D "lane=$build/dfe_lane13" -D "synth=$build/bethel_dfe/1_synth.v"
              -D "start=$release12/bethel_dfe_eco/6_final.odb")
    else
        config=signoff/dfe_lane_eco.toml
        vars=(-D "build=$build/dfe_lane13" -D "release=$release12/dfe_lane" -D "start=$release12/dfe_lane/6_final.odb")
    fi
    if [ -n "${SIGNOFF_RECORD:-}" ]; then
        vars+=(--record)
    fi
    signoff run "$config" "${vars[@]}" --out "$out/$level" | tee "$out/$level.verdict"
    tail -n 1 "$out/$level.verdict" | grep -q "^SIGNOFF PASS"
}

# Run a check in the background into its log; collect() waits for it and
# notes it if it failed
start() {
    local name=$1
    shift
    echo "== $name: started"
    "$@" > "$out/$name.log" 2>&1 &
    pids[$name]=$!
}

collect() {
    local name=$1
    if wait "${pids[$name]}"; then
        tail -n 1 "$out/$name.log"
        echo "== $name: passed"
    else
        tail -n 20 "$out/$name.log"
        echo "== $name: FAILED"
        failed+=("$name")
    fi
}
declare -A pids

# The lane's sign-off runs beside the top's ECO, when the caller gives the
# command that builds the top (SIGNOFF_TOP_BUILD), and must end before the
# top's sign-off starts, since the top's check of levels reads its run
start lane-signoff signoff_level dfe_lane
if [ -n "${SIGNOFF_TOP_BUILD:-}" ]; then
    echo "== top build: $SIGNOFF_TOP_BUILD"
    if ! bash -c "$SIGNOFF_TOP_BUILD"; then
        echo "signoff: the top's build failed"
        wait "${pids[lane-signoff]}"
        exit 1
    fi
fi
collect lane-signoff

# The top's sign-off beside the own checks
start top-signoff signoff_level bethel_dfe

# Floorplan, scan chains and reset
check lane-floorplan openroad -python -exit scripts/check_floorplan.py "$build/dfe_lane13/6_final.odb"
check top-floorplan openroad -python -exit scripts/check_floorplan.py "$build/bethel_dfe13_bus/6_final.odb"
check lane-scan scripts/scan_shift.sh lane "$build/dfe_lane13/6_final.v"
check top-scan scripts/scan_shift.sh top "$build/bethel_dfe13_bus/6_final.v" "$build/dfe_lane13/6_final.v"
check reset-x scripts/reset_x_check.sh
check lane-views scripts/lane_view_check.sh "$build/dfe_lane13" --out "$out/lane_views"

# Flat timing across both levels
check flat-timing scripts/flat_timing.sh --top-netlist "$build/bethel_dfe13_bus/6_final.v" --top-spef "$build/bethel_dfe13_bus/6_final.spef" \
    --lane-netlist "$build/dfe_lane13/6_final.v" --lane-spef "$build/dfe_lane13/6_final.spef" --out "$build/flat"

# IR drop maps of both levels, the top's once its sign-off has ended
check lane-ir "$python" scripts/ir_map.py "$out/dfe_lane" --out "$out/dfe_lane_ir.png"
collect top-signoff
check top-ir "$python" scripts/ir_map.py "$out/bethel_dfe" --out "$out/bethel_dfe_ir.png"

if [ ${#failed[@]} -gt 0 ]; then
    echo "signoff: ${#failed[@]} checks failed: ${failed[*]}"
    exit 1
fi
echo "signoff: every check passed"
