#!/bin/bash
# Runs one of our own checks and writes its summary line
#
# usage: own_check.sh DIR NAME LIMIT COMMAND..
# The check passes only when COMMAND exits 0 and its verdict says so: a
# last "PASS: figure" line, or "N passed, 0 failed" with N above 0. A last
# "OPEN: figure" line with exit 0 means that every miss is a listed open
# item. The line "NAME | figure | limit | pass" (or open, or FAIL) goes to
# DIR/NAME.result.
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: own_check.sh DIR NAME LIMIT COMMAND.." >&2
    exit 2
fi
dir=$1
name=$2
limit=$3
shift 3
mkdir -p "$dir"
log=$dir/$name.log
rm -f "$dir/$name.result"

"$@" >"$log" 2>&1
status=$?

verdict=""
figure=""
line=$(grep -E '^(PASS|OPEN|FAIL): ' "$log" | tail -n 1)
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -n "$line" ]; then
    verdict=${line%%:*}
    figure=${line#*: }
elif [ -n "$count" ]; then
    read -r passed _ failed _ <<<"$count"
    figure=$count
    failing=$(grep -E '^FAIL +[a-z_]+:' "$log" | awk '{ sub(":", "", $2); print $2 }' | paste -s -d ' ')
    [ -n "$failing" ] && figure="$figure ($failing)"
    if [ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]; then
        verdict=PASS
    else
        verdict=FAIL
    fi
else
    verdict=FAIL
    figure="no verdict in the output, exit $status (see $log)"
fi
if [ $status -ne 0 ] && [ "$verdict" != FAIL ]; then
    verdict=FAIL
    figure="$figure, but exit $status"
fi

case $verdict in
    PASS) result=pass ;;
    OPEN) result=open ;;
    *) result=FAIL ;;
esac
echo "$name | $figure | $limit | $result" | tee "$dir/$name.result"
[ "$result" != FAIL ]
