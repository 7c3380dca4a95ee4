#!/bin/bash
# One of our own testbenches in the simulator, judged by its exit code and
# its last PASS or FAIL line
#
# usage: run_bench.sh LOG top=MODULE [cells=yes] FILE.. [+PLUSARG..]
# SIM is the simulator's command line from the tools' make include.
set -uo pipefail

log=${1:-}
shift
fail() {
    echo "FAIL: $*"
    exit 1
}
[ -n "$log" ] || fail "no log named"
[ -n "${SIM:-}" ] || fail "SIM is not set, run through make"
for word in "$@"; do
    if [[ $word != +* && $word != *=* && ! -s $word ]]; then
        fail "no file '$word'"
    fi
done
mkdir -p "$(dirname "$log")"

$SIM "$@" >"$log" 2>&1
status=$?
grep -v -i -E 'warning|^\s*Time: ' "$log" | grep -v -E '^(PASS|FAIL): ' | tail -n 12
result=$(grep -E '^(PASS|FAIL): ' "$log" | tail -n 1)
if [ -z "$result" ]; then
    fail "the bench gave no verdict, simulator exit $status (see $log)"
fi
if [ $status -ne 0 ] && [[ $result == PASS:* ]]; then
    fail "${result#PASS: }, but simulator exit $status"
fi
if [ $status -eq 0 ] && [[ $result == FAIL:* ]]; then
    fail "${result#FAIL: }, though the simulator exited 0"
fi
echo "$result"
[ $status -eq 0 ]
