#!/bin/bash
# Floorplan check on a DEF and on a copy with one SRAM turned by 90 degrees
#
# usage: floorplan_check.sh DEF; PNR is the place-and-route command line
# from the tools' make include, and the flow's PNR_DIR holds the SRAM view.
set -u
cd "$(dirname "$0")/.."

def=${1:-build/pnr/final/coreg.def}
work=build/tests/floorplan_check
source tests/expect.sh
if [ -z "${PNR:-}" ] || [ ! -s "$def" ]; then
    echo "FAIL: needs PNR from make and the DEF '$def'"
    exit 1
fi

sed -E 's/^( *- u_line_buffer\.u_lb1\.u_sram \S+ \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/\1 E ;/' "$def" >"$work/turned.def"
if cmp -s "$def" "$work/turned.def"; then
    echo "FAIL: no u_lb1 in R0 to turn in $def"
    exit 1
fi

expect 0 as_built '^[0-9]+ passed, 0 failed$' env CHECK_DEF="$def" $PNR scripts/check_floorplan.tcl
expect 1 turned_macro '^FAIL  macro_orientation: .*u_lb1.* R(90|270)' env CHECK_DEF="$work/turned.def" $PNR scripts/check_floorplan.tcl

finish
