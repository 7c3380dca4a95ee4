#!/bin/bash
# Scan chain tracing on a routed database and on broken copies of it
#
# usage: scan_def.sh DATABASE CHAIN_ORDER [WORK_DIR]; PNR is the
# place-and-route command line from the tools' make include.
set -u
cd "$(dirname "$0")/.."

database=${1:-build/pnr/10_eco.odb}
order=${2:-build/pnr/scan_chains.txt}
work=${3:-build/tests/scan_def}
source tests/expect.sh
if [ -z "${PNR:-}" ] || [ ! -s "$database" ] || [ ! -s "$order" ]; then
    echo "FAIL: needs PNR from make, the database '$database' and the chain order '$order'"
    exit 1
fi

trace() {
    env DESIGN_DB="$1" SCAN_ORDER="$order" SCAN_DEF="$work/$2.scandef" SCAN_REPORT="$work/$2.txt" \
        $PNR flow/scan_def.tcl
}

for kind in open skip swap; do
    env DESIGN_DB="$database" SCAN_ORDER="$order" BREAK=$kind OUT_DB="$work/$kind.odb" \
        $PNR tests/break_scan_db.tcl >"$work/break_$kind.log" 2>&1 || { echo "FAIL: cannot break a copy ($kind)"; exit 1; }
done

expect 0 as_built '^scan chains: [0-9]+, [0-9]+ flip-flops, .* all traced$' trace "$database" as_built
expect 1 open 'chain 2 stops after .*, short of scan_out\[2\]' trace "$work/open.odb" open
expect 1 skip ' 1 of [0-9]+ scan flip-flops are on no chain: ' trace "$work/skip.odb" skip
expect 1 swap 'chain 3 ends at scan_out\[4\]' trace "$work/swap.odb" swap

rm -f "$work"/*.odb
finish
