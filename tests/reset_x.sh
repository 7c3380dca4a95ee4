#!/bin/bash
# Reset X check against the small stand-in netlist, whole and with one
# control register that has lost its reset
set -u
cd "$(dirname "$0")/.."

work=build/tests/reset_x
netlist=tests/cases/own_checks/coreg_small.v
source tests/expect.sh

sed 's/sky130_fd_sc_hd__sdfrtp_1 s_axis_tready_reg (\(.*\)\.RESET_B(core_rst_n), /sky130_fd_sc_hd__sdfxtp_1 s_axis_tready_reg (\1/' \
    "$netlist" >"$work/no_reset.v"
if cmp -s "$netlist" "$work/no_reset.v"; then
    echo "FAIL: the stand-in netlist has no s_axis_tready_reg to change"
    exit 1
fi

expect 0 reset '^PASS: ' bash scripts/run_bench.sh "$work/reset/sim.log" top=reset_x_tb cells=yes \
    "$netlist" tests/reset_x_tb.sv +idle
expect 1 no_reset '^FAIL: X on s_axis_tready ' bash scripts/run_bench.sh "$work/no_reset/sim.log" top=reset_x_tb \
    cells=yes "$work/no_reset.v" tests/reset_x_tb.sv +idle
expect 1 no_netlist "^FAIL: no file" bash scripts/run_bench.sh "$work/none/sim.log" top=reset_x_tb cells=yes \
    "$work/none.v" tests/reset_x_tb.sv

finish
