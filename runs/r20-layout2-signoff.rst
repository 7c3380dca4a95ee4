==========================================
r20: release 2.0 signed off (SIGNOFF PASS)
==========================================

Run r19's layout passed the EM gate and failed sign-off on the pins and
on six s_axis setup paths. This run is the flow of commit 170db98 as it
stands, with these changes from r19:

- ``layout2/pins.tcl`` places every signal pin with release 1.3's shape,
  from its routed DEF, and stops on a port that the DEF has no pin for.
  That was seen once on a copy of the DEF without s_axis_tlast's pin
  (``Error: pins.tcl, 51 port s_axis_tlast has no pin in ...``).
- The repairs of the tree, route and ECO stages pick no buffer or inverter
  above drive 4, timing repair included (``layout2/budget.tcl``), and the
  probe cells are left out: an antenna repair had taken a probe_p_8 as a
  buffer, and sign-off's extraction could not join its met5 pin to the
  net.
- The ECO stage (``layout2/eco.tcl``) repairs setup with 0.5 ns in hand
  and runs antenna repair and detailed routing again until the check is
  clean (two rounds in one trial, one here).
- A second round on the first one's extracted wires gives back hold
  padding where a port path shares a register input with a padded
  crossing (3 buffers, ``10_trim.log``)::

      hold padding at u_ingest.write_lines[1]$_DFFE_PN0P_/D: 1 of 8 buffers out, setup to 0.164, hold to 0.348 ns

- A third round repairs slew alone on the extracted wires: the second
  round had rerouted one net 94 um longer (200 to 294 um), to 0.519 ns
  where 0.5 is allowed.
- The EM gate of this flow without an ECO list found one element over,
  net17494's M1M2_PR cut at 100.3%, an inv_8 that timing repair had put
  in at placement. ``em/fix_list.py`` wrote it to ``layout2/em_fix.tsv``,
  and the EM ECO stage made it a via of two cuts (62.7%).
- The floorplan check traced clock pins back to their port through 32
  cells at most, and the tree with cfg_clk's root chain is deeper, so it
  read every flop of a deep leaf as in no domain and failed the scan
  chains. The walk now goes 256 cells.

The tree (``8_cts.log``)::

    [INFO CTS-0018]     Created 2164 clock buffers.
    [INFO CTS-0901]  Latency 7655.6 - 7917.4 ps, skew 261.7 ps, largest slew at a register 161.8 ps, wire 142162 um
    [INFO CTS-0901]  Latency 4457.6 - 4503.4 ps, skew 45.8 ps, largest slew at a register 139.6 ps, wire 17654 um
    mean clock arrival at the slow corner: core_clk 7.717 ns, cfg_clk 7.809 ns
    clock nets against the EM budget: worst 122% on clknet_19_210__f__1332_ (sky130_fd_sc_hd__clkbuf_8, 109.2 fF), 4 over

The tree stage's estimate, taken 1.5 times over, put four nets over
their budget. Extracted and routed, every clock element is at 63.4% of
its limit at most, so the factor of 1.5 is pessimistic by about a third
on these nets.

Sign-off
========

``signoff run signoff/coreg_v2.toml -j 11 --record``, 27 min::

    figures: bench_line_cycles=272 synth_cells=36161 die_area_um2=5.2377e+06 core_area_um2=5.139e+06 cell_area_um2=5.982e+05 wire_length_um=2.9477e+06 power_mw=106.99 period_ns=12 setup_slack_ns=0.11616 hold_slack_ns=0.11855 timed_endpoints=32324 exceptions=10 excepted_endpoints=1548 max_delays_ns=36
    SIGNOFF PASS coreg_v2: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks (``make layout2-own-checks``): scan shift 806 x 5 and 805 x 3,
reset X none, hold share 7.17% (8,836 hold buffers), 67,285 instances all
qualified, latency 11 cycles, floorplan 16 of 16, EM highest use 100.0%
with no item over.

EM by class
===========

RMS use of the 100 C limit (DC for the feeds), worst item of each class:

=============== ========= ============================================
Class and layer Use       Worst item
=============== ========= ============================================
clock mcon      63.0%     clknet_25_2_0_core_clk L1M1_PR, driver
clock via       61.5%     clknet_12_14_0__1331_ M1M2_PR, driver
clock met1      57.8%     clknet_25_2_0_core_clk, driver
clock met2      63.4%     clknet_2_0_0_core_clk, driver
clock via2      50.9%     clknet_2_0_0_core_clk, trunk
signal mcon     80.7%     net17494 L1M1_PR, driver
signal via      100.0%    net2506 M1M2_PR, trunk (0.3778 mA of 0.3779)
signal met1     74.2%     net17494, driver
signal via2     58.5%     net17494, trunk
supply met1     41.5%     VDD rail (RMS bound)
supply via4     74.1%     VSS feed of three cuts (DC)
=============== ========= ============================================

No element is over its limit, but one has no margin: net2506's M1M2_PR
cut on its trunk carries 99.97% of the limit. The check with
``--detail-above 95`` on this layout lists that element alone. It was not
given a second cut before the release run, so it stands as the thinnest
item of release 2.0 and is listed in the README.

The second-cut stage doubled 2,798 of the 4,561 single cuts at the clock
drivers; 1,763 found no room, most of them mcon cuts on pins whose li1
holds one cut. Every clock net meets its single-cut budget without them.

Congestion
==========

Global routing reported 386 gcell edges over their adjusted capacity by
446 tracks before repair and 446 by 511 after, all with free tracks,
against 189 by 202 for release 1.0: the 2,419 clock buffers and the
clock rule's blocked tracks. ``scripts/congestion_map.py`` draws the
global router's guides on met3 (left) and met4 (right), a pixel a gcell,
blue to red as the demand reaches the adjusted capacity and white over
it. A guide counts one track in each gcell it covers, which overstates
the demand where guides overlap, so the picture ranks places and is not a
count: the band between the rows carries the met3 demand, and the clock
wires (9,087 of the met3 gcells, 1,187 of them at 90% or more) cross it
mostly where the band is full in any case.

.. image:: ../doc/images/congestion_2.0.png
   :width: 700
   :alt: guide demand on met3 and met4, heavy along the band between the macro rows

The layout:

.. image:: ../doc/images/layout_2.0.png
   :width: 600
   :alt: routed release 2.0, seven SRAMs in rows of 3, 1 and 3
