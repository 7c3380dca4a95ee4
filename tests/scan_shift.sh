#!/bin/bash
# Scan shift check against an intact netlist and broken copies of it
#
# usage: scan_shift.sh [NETLIST CHAIN_REPORT], by default the small stand-in
set -u
cd "$(dirname "$0")/.."

netlist=${1:-tests/cases/own_checks/coreg_small.v}
chains=${2:-tests/cases/own_checks/chains.txt}
work=build/tests/scan_shift/$(basename "$(dirname "$netlist")")
source tests/expect.sh

# Broken copies, on chain 3
python3 tests/break_chain.py "$netlist" "$chains" cut "$work/cut.v" || exit 1
python3 tests/break_chain.py "$netlist" "$chains" swap "$work/swap.v" || exit 1

# A report that gives chain 5 one flip-flop too many
awk '{ print } $1 == 5 { last = $0 } END { print last }' "$chains" >"$work/long_chain.txt"

expect 0 intact '^PASS: ' bash scripts/check_scan_shift.sh "$netlist" "$chains" "$work/intact"
expect 1 cut '^chain 3: .* wrong' bash scripts/check_scan_shift.sh "$work/cut.v" "$chains" "$work/cut"
expect 1 swap '^chain 3: .* wrong' bash scripts/check_scan_shift.sh "$work/swap.v" "$chains" "$work/swap"
expect 1 long_chain '^chain 5: .* wrong' bash scripts/check_scan_shift.sh "$netlist" "$work/long_chain.txt" "$work/long_chain"
expect 1 no_netlist '^FAIL: no netlist' bash scripts/check_scan_shift.sh "$work/none.v" "$chains" "$work/none"

finish
