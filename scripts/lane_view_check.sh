#!/usr/bin/env bash
# Bethel-DFE lane timing view check
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat >&2 <<'EOF'
usage: scripts/lane_view_check.sh RESULTS [--out DIR]
  RESULTS    lane results folder: 6_final.v (or 6_final.odb), 6_final.spef, dfe_lane_{slow,typ,fast}.lib
  --out DIR  reports and scaled parasitics (build/lane_views/NAME, NAME being the folder's name)
EOF
    exit 2
}

[ $# -ge 1 ] || usage
results=${1%/}
shift
out=build/lane_views/$(basename "$results")
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=${2:?}; shift 2 ;;
        *) usage ;;
    esac
done

# Wire capacitance of each corner at sign-off, as a multiple of the nominal
# extraction
declare -A scales=([slow]=1.12 [typ]=1.0 [fast]=0.88)
corners="slow typ fast"

# The views' writer comes within 0.9 ps and 0.05 fF (its last printed digit)
# of the lane's own timing at the same wire scale. The corner scales against
# nominal move the median arc by 37 ps at slow and 19 ps at fast, and the
# median input load by 0.37 fF.
export LANE_VIEW_TIME_TOLERANCE=0.003
export LANE_VIEW_CAP_TOLERANCE=0.0002
export LANE_VIEW_MIN_APART=10

failures=()
fail() {
    echo "FAIL: $*"
    failures+=("$*")
}

finish() {
    if [ ${#failures[@]} -eq 0 ]; then
        echo "LANE VIEW CHECK PASS"
        exit 0
    fi
    echo "LANE VIEW CHECK FAIL: ${failures[0]}$([ ${#failures[@]} -gt 1 ] && echo " (and $((${#failures[@]} - 1)) more)")"
    exit 1
}

# Take a setting from the environment, or else from the flow settings
setting() {
    if [ -n "${!1:-}" ]; then
        echo "${!1}"
    else
        printf 'show:\n\t@echo $(%s)\n' "$1" | make --no-print-directory -s -f flow/settings.mk -f - show
    fi
}

require() {
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            fail "missing input ${file:-(empty setting)}"
        fi
    done
}

# Check the inputs and tools
echo "lane view check: $results"
require "$results/6_final.spef"
for corner in $corners; do
    name=${corner^^}
    require "$results/dfe_lane_$corner.lib" "$(setting LIB_$name)" "$(setting SRAM_LIB_$name)"
done
period=$(setting CLOCK_PERIOD)
[ -n "$period" ] || fail "no CLOCK_PERIOD in the flow settings"
if [ -s "$results/6_final.v" ]; then
    tool=(sta -no_init -exit)
    echo "netlist $results/6_final.v"
elif [ -s "$results/6_final.odb" ]; then
    tool=(openroad -no_init -exit)
    lefs="$(setting TECH_LEF) $(setting CELL_LEF) $(setting SRAM_LEF)"
    require $lefs
    echo "database $results/6_final.odb"
else
    fail "missing input $results/6_final.v or $results/6_final.odb"
fi
for program in sta awk "${tool[0]:-sta}"; do
    command -v "$program" > /dev/null || fail "missing tool $program"
done
[ ${#failures[@]} -eq 0 ] || finish
mkdir -p "$out"
for corner in $corners; do
    rm -f "$out/${corner}"_{nominal,scaled}.{txt,log} "$out/${corner}"_{compare.log,table.txt} \
        "$out/6_final_x${scales[$corner]}.spef" "$out/scale_${scales[$corner]}".{txt,log}
done
rm -f "$out/lane_view_check.rpt"

# Refuse parasitics that carry a scale already
unit=$(awk '/^\*C_UNIT / { print $2; exit }' "$results/6_final.spef")
if [ "$unit" != 1 ]; then
    fail "$results/6_final.spef has C_UNIT '$unit', not a nominal extraction"
    finish
fi

# Copy the parasitics at each corner's scale. Every capacitance is multiplied
# in the copy, and the C_UNIT line is left as it is.
for corner in $corners; do
    scale=${scales[$corner]}
    spef=$out/6_final_x$scale.spef
    if [ "$scale" = 1.0 ]; then
        continue
    fi
    echo "scaling $results/6_final.spef by $scale into $spef"
    awk -v scale="$scale" -v summary="$out/scale_$scale.txt" '
        function bad() {
            printf "%s:%d: unparsed line: %s\n", FILENAME, FNR, $0 > "/dev/stderr"
            failed = 1
            exit 1
        }
        BEGIN {
            CONVFMT = "%.9g"
            number = "^-?[0-9]*[.]?[0-9]+([eE][-+]?[0-9]+)?$"
        }
        /^\*(R_NET|D_PNET|R_PNET)/ {
            bad()
        }
        /^\*D_NET / {
            if (NF != 3 || $3 !~ number) {
                bad()
            }
            nominal += $3
            $3 = $3 * scale
            scaled += $3
            nets++
            section = "net"
            print
            next
        }
        /^\*CAP$/ {
            section = "cap"
            print
            next
        }
        /^\*(CONN|RES)$/ {
            section = "net"
            print
            next
        }
        /^\*END$/ {
            section = ""
            print
            next
        }
        section == "cap" {
            if ((NF != 3 && NF != 4) || $NF !~ number) {
                bad()
            }
            $NF = $NF * scale
            capacitances++
            print
            next
        }
        section == "net" && / \*L / {
            bad()
        }
        {
            print
        }
        END {
            if (!failed && section != "") {
                printf "%s: ends inside a net\n", FILENAME > "/dev/stderr"
                exit 1
            }
            if (!failed) {
                printf "%d nets, %d capacitances, total %.6f scaled to %.6f\n", nets, capacitances, nominal, scaled > summary
            }
        }' "$results/6_final.spef" > "$spef" 2> "$out/scale_$scale.log"
    result=$?
    cat "$out/scale_$scale.txt" 2> /dev/null
    if [ "$result" != 0 ] || [ -s "$out/scale_$scale.log" ] || [ ! -s "$out/scale_$scale.txt" ]; then
        cat "$out/scale_$scale.log"
        fail "scaling $results/6_final.spef by $scale"
        finish
    fi
    read -r nets _ capacitances _ _ nominal _ _ scaled < "$out/scale_$scale.txt"
    if ! awk -v nets="$nets" -v capacitances="$capacitances" -v nominal="$nominal" -v scaled="$scaled" -v scale="$scale" \
        'BEGIN { exit !(nets > 0 && capacitances > 0 && nominal > 0 && (scaled / nominal - scale)^2 < 1e-12) }'; then
        fail "scaled copy $spef does not add up"
        finish
    fi
done

# Time the lane at each corner at nominal and at the corner's scale, one
# session each, all at once
sessions=()
pids=()
for corner in $corners; do
    name=${corner^^}
    scale=${scales[$corner]}
    labels="nominal"
    [ "$scale" = 1.0 ] || labels="nominal scaled"
    for label in $labels; do
        spef=$results/6_final.spef
        session_scale=1.0
        if [ "$label" = scaled ]; then
            spef=$out/6_final_x$scale.spef
            session_scale=$scale
        fi
        log=$out/${corner}_$label.log
        echo "timing $corner at $session_scale times nominal wire capacitance (log $log)"
        LANE_VIEW_STEP=time LANE_VIEW_CORNER=$corner LANE_VIEW_RESULTS=$results \
        LANE_VIEW_SCALE=$session_scale LANE_VIEW_SPEF=$spef LANE_VIEW_FIGURES=$out/${corner}_$label.txt \
        LANE_VIEW_LIBS="$(setting LIB_$name) $(setting SRAM_LIB_$name)" LANE_VIEW_LEFS="${lefs:-}" CLOCK_PERIOD=$period \
            timeout 900 "${tool[@]}" scripts/lane_view_check.tcl > "$log" 2>&1 &
        sessions+=("${corner}_$label")
        pids+=($!)
    done
done

# Wait for each session and check its log
for index in "${!sessions[@]}"; do
    key=${sessions[$index]}
    wait "${pids[$index]}"
    result=$?
    log=$out/$key.log
    grep -E '^(annotation|clock latency|wrote)' "$log" | sed "s/^/$key: /"
    if [ "$result" != 0 ]; then
        grep -E '^Error' "$log" | sed "s/^/$key: /"
        fail "timing session $key stopped with status $result (log $log)"
    fi
    if grep -qE '^(Error|Warning|\[ERROR|\[WARNING)' "$log"; then
        grep -E '^(Error|Warning|\[ERROR|\[WARNING)' "$log" | head -n 5 | sed "s/^/$key: /"
        fail "timing session $key reported errors or warnings (log $log)"
    fi
done
[ ${#failures[@]} -eq 0 ] || finish

# Compare each view with the lane's timing
report=$out/lane_view_check.rpt
{
    echo "Bethel-DFE lane timing views against the lane's own timing"
    echo
    echo "results   $results"
    echo "netlist   $([ "${tool[0]}" = sta ] && echo "$results/6_final.v" || echo "$results/6_final.odb")"
    echo "spef      $results/6_final.spef, scaled copies in $out"
    echo "scales    slow ${scales[slow]}, typ ${scales[typ]}, fast ${scales[fast]} times nominal wire capacitance"
    echo "tolerance $LANE_VIEW_TIME_TOLERANCE ns on delays and constraints, $LANE_VIEW_CAP_TOLERANCE pF on input loads"
    echo
    echo "Every arc of a view is compared with the lane timed at the corner's wire scale (scaled) and at"
    echo "nominal, and must lie within the tolerance of the scaled figure. Where the two figures are more"
    echo "than twice the tolerance apart, it must also lie outside the tolerance of the nominal one."
    echo "Clock-to-output delays are read at the view's load points above the lane's own output wire, with"
    echo "that load on the port. Setup is the period less the worst setup slack and hold the negated worst"
    echo "hold slack, both from an input delay of zero. Latency is the clock network delay to the registers"
    echo "and SRAMs, and input loads are the capacitance of each input's net."
} > "$report"
for corner in $corners; do
    scale=${scales[$corner]}
    scaled=$out/${corner}_scaled.txt
    [ "$scale" = 1.0 ] && scaled=$out/${corner}_nominal.txt
    log=$out/${corner}_compare.log
    LANE_VIEW_STEP=compare LANE_VIEW_CORNER=$corner LANE_VIEW_RESULTS=$results \
    LANE_VIEW_SCALE=$scale LANE_VIEW_SCALED=$scaled LANE_VIEW_NOMINAL=$out/${corner}_nominal.txt \
    LANE_VIEW_TABLE=$out/${corner}_table.txt \
        sta -no_init -exit scripts/lane_view_check.tcl > "$log" 2>&1
    result=$?
    grep -E "^($corner:|  FAIL|Error)" "$log"
    if [ "$result" = 1 ]; then
        fail "view dfe_lane_$corner.lib does not carry its corner's wire load (table $out/${corner}_table.txt)"
    elif [ "$result" != 0 ] || ! grep -q '^result ' "$out/${corner}_table.txt" 2>/dev/null; then
        fail "comparison at $corner stopped with status $result (log $log)"
    fi
    { echo; echo; cat "$out/${corner}_table.txt" 2> /dev/null; } >> "$report"
done
echo "report $report"
finish
