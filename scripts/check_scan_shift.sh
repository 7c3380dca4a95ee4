#!/bin/bash
# Scan shift through every chain of a netlist, with the lengths of the
# stitch's chain report
#
# usage: check_scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR
# The report has a line "CHAIN FLOP CLOCK" for every flip-flop.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
chains=${2:-}
work=${3:-build/own_checks/scan_shift}
fail() {
    echo "FAIL: $*"
    exit 1
}
[ -s "$netlist" ] || fail "no netlist '$netlist'"
[ -s "$chains" ] || fail "no chain report '$chains'"

lengths=$(awk '
    NF < 2 || $1 !~ /^[0-7]$/ { bad++ }
    { count[$1]++ }
    END {
        if (bad) exit 1
        for (chain = 0; chain < 8; chain++) printf "%d ", count[chain]
    }' "$chains") || fail "chain report $chains is not in the stitch's format"
read -r -a length <<<"$lengths"
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    [ "${length[$chain]}" -gt 0 ] || fail "chain $chain has no flip-flops in $chains"
    plusargs+=("+length$chain=${length[$chain]}")
done
figure="lengths $(IFS=/; echo "${length[*]}")"
echo "chain report: $figure"

result=$(bash scripts/run_bench.sh "$work/sim.log" top=scan_shift_tb cells=yes \
    tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv "$netlist" tests/scan_shift_tb.sv "${plusargs[@]}")
status=$?
echo "$result" | grep -v -E '^(PASS|FAIL): '
verdict=$(echo "$result" | tail -n 1)
if [ $status -ne 0 ] || [[ $verdict != PASS:* ]]; then
    fail "$figure, ${verdict#*: }"
fi
echo "PASS: $figure, ${verdict#PASS: }"
