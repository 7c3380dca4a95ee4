#!/bin/bash
# Hold-buffer share check against a small DEF and changed copies of it
set -u
cd "$(dirname "$0")/.."

work=build/tests/hold_share
def=tests/cases/own_checks/hold_share.def
lef=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
source tests/expect.sh

# Two more hold buffers take the share to 9.7%, which counting the fill
# and taps in would bring back under 8%
sed 's/- rebuffer\([12]\) /- hold1\1 /' "$def" >"$work/more_hold.def"
sed 's/^COMPONENTS 26 ;/COMPONENTS 27 ;/' "$def" >"$work/short.def"
: >"$work/empty.lef"

expect 0 share '^PASS: 2\.65% ' tclsh scripts/check_hold_share.tcl -lef "$lef" "$def"
expect 1 more_hold '^FAIL: 9\.73% ' tclsh scripts/check_hold_share.tcl -lef "$lef" "$work/more_hold.def"
expect 1 short_section '^FAIL: 26 components read' tclsh scripts/check_hold_share.tcl -lef "$lef" "$work/short.def"
expect 1 no_lef_entry '^FAIL: .* masters missing' tclsh scripts/check_hold_share.tcl -lef "$work/empty.lef" "$def"
expect 1 no_def '^FAIL: cannot read' tclsh scripts/check_hold_share.tcl -lef "$lef" "$work/none.def"

finish
