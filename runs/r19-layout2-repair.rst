=============================================================
r19: release 2.0, a repair without strong buffers (EM passes)
=============================================================

Runs r17 and r18 showed that the nets over their EM limits were the
repair's own drive-8 buffers on long wires, and that a limit on every
driver could not be met. This run dropped the limits. The repair that
splits nets on global routes and on extracted parasitics (the ECO stage,
now ``layout2/eco.tcl`` with ``layout2/eco_edits.tcl``) picked no buffer
or inverter above drive 4, and timing repair kept its full choice. Tree,
rule and grid were r17's, with the grid's ring ends taken from the
macro's own pins.

The EM gate passed, the worst element at 99.0% of its limit::

    signal  via    rms        0.3744    0.3779 mA/cut    99.0%    1.0%  165.4%   59.3%  net17915 M1M2_PR x1 at (813.97, 1258.17) branch
    PASS: highest use 99.0%, 0 items over their limits, 0 of them listed as open

=============== ========= =====================================================
Class and layer Use       Worst item
=============== ========= =====================================================
clock mcon      60.2%     clknet_2_0_0_core_clk L1M1_PR, driver
clock via       75.3%     clknet_29_2__f_core_clk M1M2_PR, driver
clock met1      60.7%     clknet_1_0_0_core_clk, driver
clock met2      58.8%     clknet_3_0__f_core_clk, driver
signal mcon     79.9%     net17915, driver
signal via      99.0%     net17915 M1M2_PR, branch
signal met1     73.4%     net17915, driver
supply via4     74.1%     VSS feed of three cuts (DC)
=============== ========= =====================================================

The second-cut stage doubled 2,997 of the 4,643 single cuts at the clock
drivers; 1,646 found no room, most of them mcon cuts on pins whose li1
holds one cut. Every clock net met the single-cut budget without them.

The whole sign-off then failed on two checks, with every other check
passing (the run's rows were not kept in ``runs/signoff.csv``)::

    FAIL  slack        44 of 45 items passed, 192 s
            fail setup/func/ss_100C_1v60: -0.17598 ns (at least 0), s_axis_tvalid to u_ingest.write_lines[6]$_DFFE_PN0P_/D; 6 of 15370 endpoints miss, by 0.4955 ns in all
    FAIL  frozen       3 of 4 items passed, 265 s
            fail pins: 76 changes: cfg_clk (was met2 999.28 0.0 999.42 0.485, is met2 949.6 0.0 949.74 0.485), ...

The pin placer follows the netlist, so release 1.1's netlist moved 76 of
release 1.3's pins. The grid stage now places every signal pin with
release 1.3's shape to the database unit (``layout2/pins.tcl``; placing
by centre and size rounded the 0.485 um pins to 0.490 and failed the
check again). The six setup misses are input paths from s_axis. The
port budget counts from the mean clock arrival, 7.5 ns on this tree, and
the 5% early derate on the capture register's clock takes 0.37 ns where
release 1.3's 3.3 ns tree took 0.17. Run r20 takes both on.
