#!/bin/bash
# Equivalence of one netlist with the RTL
set -euo pipefail

: "${EQUIV_TOP:?}" "${EQUIV_DIR:?}" "${EQUIV_NETLIST:?}" "${EQUIV_SOURCES:?}" "${EQUIV_LIBERTY:?}"
EQUIV_THREADS=${EQUIV_THREADS:-4}
EQUIV_BUDGET_S=${EQUIV_BUDGET_S:-900}
start=$(date +%s)

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real folder
# with its inputs one level below.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json"
mkdir -p "$work/in"

# Write the reference from the RTL, without the ports that the netlist side drops
libs=()
for library in $EQUIV_LIBERTY; do
    libs+=(--lib "$library")
done
removed=()
for port in ${EQUIV_REMOVED_PORTS:-}; do
    removed+=(--remove-port "$port")
done
echo "Reference of $EQUIV_TOP from $(echo $EQUIV_SOURCES | wc -w) RTL files"
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${removed[@]}" -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
cp "$EQUIV_NETLIST" "$work/in/net.v"

# An x that the RTL leaves (an index past an array's end) may take any value in the netlist. Registers without a
# reset that power up coupled (EQUIV_UNSET) need the x kept as it is.
golden_x=free
if [ -n "${EQUIV_UNSET:-}" ]; then
    echo "Registers without a reset power up $EQUIV_UNSET, and an x of the RTL stays an x"
elif grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "The RTL leaves x, so the netlist may take any value there:"
    grep -E '^(x|undriven|full_case|parallel_case) |^warning .* gives x' "$work/in/findings.txt" | sed 's/^/  /'
fi

# Write the job
quoted() {
    local first=1
    printf '['
    for word in "$@"; do
        [ $first = 1 ] || printf ', '
        printf "'%s'" "$word"
        first=0
    done
    printf ']'
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(quoted $EQUIV_LIBERTY)"
    echo "mode: ${EQUIV_MODE:-replace}"
    if [ -n "${EQUIV_RESET:-}" ]; then
        echo "reset: {${EQUIV_RESET%%=*}: ${EQUIV_RESET#*=}}"
        echo "reset_cycles: ${EQUIV_RESET_CYCLES:-3}"
    fi
    if [ -n "${EQUIV_UNSET:-}" ]; then
        echo "unset_registers: $EQUIV_UNSET"
    fi
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted ${EQUIV_CLOCKS:-clk})"
    # With more than one clock the checker's control rule does not apply, and crossings are left to sign-off
    if [ "$(echo ${EQUIV_CLOCKS:-clk} | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "${EQUIV_CONSTANTS:-}" ]; then
        pairs=()
        for constant in $EQUIV_CONSTANTS; do
            pairs+=("${constant%%=*}: ${constant#*=}")
        done
        echo "constants: {$(IFS=,; echo "${pairs[*]}" | sed 's/,/, /g')}"
    fi
    if [ -n "${EQUIV_HINTS:-}" ]; then
        echo "hints: ['$(realpath "$EQUIV_HINTS")']"
    fi
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run it. Only exit 0 is a proof; 2 is no answer, which can hide a real difference.
echo "Equivalence of $EQUIV_NETLIST with the RTL of $EQUIV_TOP"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -h "Verdict:" "$work/eqcheck.out" | sed 's/^.*\] //' || true
if [ "${EQUIV_EXPECT:-equal}" != different ]; then
    echo "Equivalence $([ $status = 0 ] && echo passed || echo "failed (exit $status)") in $(( $(date +%s) - start )) s, logs in $EQUIV_DIR"
    exit $status
fi

# A run that must show a difference passes only on exit 1 with a differing port in the report. No answer or a
# proof fails it.
differences=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
for difference in report["comparison"]["differences"]:
    print(difference["golden"], difference.get("frames", "?"))
' "$work/report.json" 2>/dev/null || true)
if [ $status = 1 ] && [ -n "$differences" ]; then
    echo "$differences" | while read -r port frames; do
        echo "  differs at $port after $frames ticks"
    done
    echo "Difference shown, as expected, in $(( $(date +%s) - start )) s, logs in $EQUIV_DIR"
    exit 0
fi
echo "A difference was expected, but the checker gave exit $status and reported none, logs in $EQUIV_DIR"
exit 1
