==================================
r04: first full pass and sign-off
==================================

The first full pass took the TAPS = 8 netlist (39,625 cells, commit
14ac005 of the RTL) through the whole flow to GDS in about five minutes on
eight threads, and the whole sign-off ran on it (``signoff run
signoff/coreg.toml``).

Flow figures: die 2978.4 um by 1985.6 um, utilization 48.0% at the
floorplan and 50.9% routed, 65,548 placed cells, setup +0.216 ns at ss and
hold +0.089 ns at ff by the flow's own extraction, no router violations,
3,334 hold buffers.

Sign-off, lines from its report::

    PASS  lock, design, size, bench (16 of 16), coverage (3 of 3), mutants (2 of 2)
    PASS  placement, grid, macros, routing, corners, sdc, constrained, exceptions
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim
            yosys exited with 1: final.v:133106: ERROR: Cannot add cell
            `\scan_en_branch_0' because a signal with the same name was already created
    FAIL  parasitics: 208 of 69444 loaded nets have no or partial parasitics:
            scan_en_branch_0, scan_en_branch_1, ...
    FAIL  antenna: net9440 on met4 at u_line_buffer.lb3.u_lb3.p0_addr_q[4]/D
            (ratio 3667.02, at most 3486.68)
    FAIL  electrical: slew/func/ss_100C_1v60: 8 pins over; worst load_slew41431/A 0.966 ns
            (at most 0.5)
    FAIL  clocks: slew/func/tt_025C_1v80: 170.12 ps (at most 150),
            u_line_buffer.u_lb1.p1_rdata[31]/CLK; 3 of 6942 pins over
    FAIL  slack: hold/shift/ff_n40C_1v95: -0.049487 ns, cfg_rst_n to u_cfg_rst.stage1/D

Diagnosis and fixes:

* The scan-enable tree named each branch buffer and its output net alike,
  which the netlist reader refuses, so every check that reads the final
  netlist stopped, and extraction lost those nets. The nets now carry an
  ``_out`` suffix.
* The shift-mode hold miss is the reset port into its synchronizer's first
  stage, a capture that scan mode bypasses and the tester holds still. The
  shift constraints now drop that hold check, with the reason.
* The slew, clock-slew and antenna misses are taken up in the routed
  database's repair (next run).
* The four-state check of the project found m_axis_tlast and m_axis_tuser
  unknown after reset (the FIFO head had no reset on them); they now reset.

Not judged in this run: the checks that read the final netlist (above),
power and IR drop, for the same reason.
