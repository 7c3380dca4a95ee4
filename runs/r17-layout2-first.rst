================================================
r17: release 2.0, the plan's first routed layout
================================================

Release 2.0 lays release 1.1's netlist (``build/eco/synth/coreg.v``) out
again with the flow in ``layout2/``: the grid with three via4 cuts at
every macro feed, the clock tree and routing rule of the specification's
"Clock tree", and driver limits from its "Signal drivers" as they stood
after the review ("Review of the release 2.0 plan" in "Design review").
This run is the first that was routed and put through the EM gate. The
die, rows and macro places came out equal to release 1.3's, since the
floorplan script derives the same 679 rows of 6049 sites from the 1.1
netlist (420,712 um2 of cells against 422,049).

Settings
========

=============================== ===================================================
Stage                           Setting
=============================== ===================================================
Tree cells                      clkbuf_4, clkbuf_8, root clkbuf_8, no inverters
Load per tree net               0.10 of the slow Liberty limit (clkbuf_8 59 fF)
Clusters                        12 sinks, 50 um
Distance between buffers        400 um
SRAM clock pins                 a clkbuf_4 each, beside the pin
Clock rule                      met1 and met2 0.17 um, spacing met3 0.60 um, met4
                                0.64 um
Signal drivers                  every driver pin limited to its cell's figure / 1.5,
                                one round of repair
Grid                            three via4 cuts at each of the 426 macro feeds
=============================== ===================================================

A first tree with 150 um between buffers was stopped at the tree stage:
the builder chained buffers for distance alone, 2,301 buffers on
core_clk in up to 39 levels and 9.03 to 9.28 ns of latency at the slow
corner. At 400 um the load limit spaces the trunk (``8_cts.log``)::

    [INFO CTS-0018]     Created 2160 clock buffers.
    [INFO CTS-0102]  Path depth 25 - 32
    [INFO CTS-0901]  Latency 7371.8 - 7694.5 ps, skew 322.8 ps, largest slew at a register 135.0 ps, wire 141494 um
    mean clock arrival at the slow corner: core_clk 7.459 ns, cfg_clk 7.410 ns
    clock nets against the EM budget: worst 97% on clknet_1_1_0_u_regs__0001_ (sky130_fd_sc_hd__clkbuf_8, 87.3 fF), 0 over

Most of the depth is balancing. The trunk to the far corners needs about
13 clkbuf_8 stages at 270 um each, and the registers outside the
datapath gate's branch get chains of fanout-one buffers to match it. The
latency is 2.3 times release 1.3's 3.3 ns.

Global route and congestion
===========================

The router reported 238 gcell edges over their adjusted capacity by 253
tracks, all with free tracks, before repair, and 349 by 385 after the
repair had split the 5,127 nets over their driver limits. Release 1.0 had
189 by 202. The picture of run r19's global route below is drawn the same
way for this run's guides: the band between the rows carries the met3
demand, and the clock wires, a fifth of the met3 gcells, cross it mostly
on met4. The router's detailed route left 2 violations, met4 spacing
between the power ring's via4 enclosure and the SRAM's obstruction at
the top of u_phasor. The grid stage had taken the ground ring's inset
(1.36 um) for both rings; the power ring ends 4.76 um inside the macro.
The stage now reads both ends from the macro's pins.

Worst paths
===========

The flow's own timing after the route repair read -0.832 ns on one
endpoint, u_gate_dp.u_cell/SCE, from the scan_en port. The flow leaves
scan_en free so that shift paths get hold repair, and the clock gate sits
near the root while the port budget counts from the tree's mean arrival
of 7.4 ns. Sign-off holds scan_en at 0 in func and runs shift at 40 ns,
so the path is not timed there. The next endpoints met by 0.01 to
0.08 ns (u_reramp.im_cos_high[26] and [27], u_ingest.flush_count[3]),
against 0.589 ns for release 1.0 at the same stage, which is the cost of
the deep tree under the 5% derates.

EM gate
=======

The gate failed with 54 elements over their limits on 7 signal nets, the
worst 117.5% (``build/layout2/em_gate/report.txt``)::

    signal  via    rms        0.4440    0.3779 mA/cut   117.5%  -17.5%  196.4%   70.3%  net40917 M1M2_PR x1 at (1688.89, 1355.41) trunk
    FAIL: highest use 117.5%, 54 items over their limits, 0 of them listed as open, 54 not listed, 0 stale rows

Every one of the seven is a buffer that the repair put in to split a net
over its driver limit (max_cap45506, load_slew47801 and so on), a buf_8
or clkbuf_8 driving the long wire it had split off. The clock tree met
its budget with room. By class, RMS use of the limit, worst item:

=============== ========= =====================================================
Class and layer Use       Worst item
=============== ========= =====================================================
clock mcon      53.7%     clknet_6_1_0__1331_ L1M1_PR, driver
clock via       65.8%     clknet_9_1_0_core_clk M1M2_PR, driver
clock met1      58.9%     clknet_1_0_0_core_clk, driver
clock met2      59.0%     clknet_22_3_0_core_clk, driver
clock via2      48.1%     clknet_22_3_0_core_clk, trunk
signal mcon     94.6%     net40917, driver
signal via      117.5%    net40917 M1M2_PR, trunk
signal met1     86.9%     net40917, driver
signal via2     70.2%     net40917, trunk
supply via4     74.1%     VSS feed of three cuts (DC)
=============== ========= =====================================================

The next run made the repair stricter (r18).
