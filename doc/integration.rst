==========================
coreg: integration notes
==========================

The coreg engine is a hard block for the chip team to place. It is closed
flat in sky130hd at 83.3 MHz, with seven sky130_sram_2kbyte_1rw1r_32x512_8
macros, about 36,500 synthesized cells and a six-tap kernel, on a die of
2802.96 um by 1868.64 um. These notes give what the chip needs to place,
power, time and test it. The ports, registers and firmware sequence are in
"coreg: interface", and the function, clocking and floorplan in "coreg:
azimuth coregistration engine". Figures are from run r07 unless marked.

Hand-off views
==============

``make handoff`` builds every view from the routed layout into
``build/handoff/`` and rebuilds the folder only when one of its inputs
changes. ``manifest.txt`` in the folder lists each file with its view,
corner or mode, size and sha256.

====================== ======================================== ===================
File                   Contents                                 Corner or mode
====================== ======================================== ===================
coreg.gds              layout, cells and SRAMs merged           --
coreg.lef              abstract with signal and supply pins     --
coreg.def              routed design                            --
coreg.odb              routed database                          --
coreg.v                routed netlist without supplies, taps    --
                       or fill
coreg_power.v          routed netlist with supply pins, every   --
                       cell
coreg_ss_100C_1v60.lib timing view                              ss, 1.60 V, 100 C
coreg_tt_025C_1v80.lib timing view                              tt, 1.80 V, 25 C
coreg_ff_n40C_1v95.lib timing view                              ff, 1.95 V, -40 C
coreg_max.spef         parasitics                               maximum RC
coreg_nom.spef         parasitics                               nominal RC
coreg_min.spef         parasitics                               minimum RC
coreg_func.sdc         constraints as the layout was timed      func
coreg_shift.sdc        constraints as the layout was timed      shift
coreg.scandef          scan chains as a DEF SCANCHAINS section  shift
coreg_scan_chains.txt  chain lengths, clocks, lockup latches    shift
cells_qualified.txt    qualified cell list                      --
cells_clock_tree.txt   cells kept for the clock tree only       --
cells_removed.txt      kit cells left out, with the reason      --
cells_summary.txt      counts of the cell list                  --
make_cell_list.tcl     script that writes the cell lists        --
====================== ======================================== ===================

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip level. The slow view
goes with maximum RC, the fast view with minimum RC and the typical view
with the kit's nominal rules (``rules.openrcx.sky130A.nom.calibre``). Where
the kit lacks the nominal rules, the target writes no typical view, says
why, and the manifest gives the reason. The views are timed without the
ports' driving cells, which the chip times itself, and with scan_en free,
so the scan ports have their arcs. They include the constraints' derates
(5% on every arc, 10% on the SRAM arcs), which the chip should not apply a
second time.

The block's own SDC files source a helper that sets the port budgets from
the mean clock arrival at the registers. The chip team does not have that
helper, so the hand-off SDC of each mode is written back by the timer from
a session on the routed block with both corners' parasitics and that mode's
SDC read. The result names the register clock pin that the helper chose as
the reference pin of each port delay, and stands alone. The flow reads it
back in a fresh session and checks that it gives the same worst setup and
hold slack and TNS as the original. Because those reference pins are
inside the block, the hand-off SDC applies to the flat netlist with its
SPEF, not to the timing views.

``coreg.odb`` needs the router's own database version, which stock OpenROAD
does not read. Other tools take ``coreg.def`` with the kit's LEF and the
SRAM LEF.

Release 1.1
===========

Release 1.1 changes only the register file: a write to ID or STATUS
answers SLVERR, and ID reads 0x43520206 ("coreg: interface", Registers).
It was made as an ECO on the routed release 1.0 layout. The ECO added 19
cells in free sites and rerouted 42 nets. No cell moved, and the pins,
outline, clock tree and scan chains are those of release 1.0 (run r09).
``make handoff`` writes the release 1.1 views into ``build/handoff_1.1``
beside ``build/handoff``, with the same files and a manifest of their own.

Compared with release 1.0's folder (run r10), the chip sees these changes:

=================================== =========================================
Views                               Change
=================================== =========================================
coreg.lef, both SDC files, scan     none (equal files)
DEF and chain list, cell lists
timing views, three corners         cfg_clk's minimum-period arc (0.12 ns at
                                    ss), and the setup and hold arcs of
                                    s_axil_awaddr and s_axil_araddr (10 ps at
                                    most at ss); every other arc within 10 ps
GDS, DEF, database, netlists, SPEF  the 19 new cells and 42 rerouted nets
power, workload                     102.9 mW, as for release 1.0
=================================== =========================================

Firmware that reads ID can tell the releases apart by the version field
(0x01 or 0x02). Release 1.1 is a base-layer change, so it needs a full
mask set.

Release 1.2
===========

Release 1.2 changes the supply grid only. Each place where a met5 strap
crosses a macro's supply ring (426 in all) gets a met5 patch along the ring
and two more via4 cuts, three in all (two at the six crossings nearest a
ring's end). The change is metal-only: met5 and via4, no cell, no signal
wire (run r12). ``make handoff`` writes the release 1.2 views into
``build/handoff_1.2``.

Compared with release 1.1's folder, the chip sees these changes:

=================================== =========================================
Views                               Change
=================================== =========================================
coreg.lef, netlists, scan DEF and   none (equal files)
chain list, cell lists
GDS, DEF, database                  the patches and cuts on met5 and via4
SPEF, three corners                 signal nets next to a patch gain a little
                                    coupling
timing views, three corners         5 ps at most at ss (2 ps at tt, 1 ps at
                                    ff)
both SDC files                      the register clock pin that the port
                                    budgets count from (the helper's choice
                                    moves with the clock arrivals)
=================================== =========================================

Electromigration
----------------

The block meets the specification's electromigration limits at 100 C
(section Electromigration) in every supply wire and via, with the margins
below. The chip team should note three things.

* The limits rest on the kit's 90 C figures, derated with Black's law at
  n = 2 and Ea = 1.2 eV. The kit states no lifetime for them, and the
  requirements give no mission life, so the margins hold for the kit's own
  life. At n = 1 the macro feeds would be over (124% of the limit).
* The met5 straps are the block's supply pins. Sign-off's drop analysis
  feeds them over their whole length, as the chip's grid above them does,
  so they carry almost no current in the block's own analysis. A chip grid
  that fed them from the die's edges alone must judge them at its level.
* 47 clock nets and 2 signal nets exceed the derated RMS limits at their
  single via cuts, at up to 163% of the limit and 98% of the kit's own
  90 C figure. They are open items in this release, listed with their
  figures in the pending list. Release 1.3 gives most of them more cuts.

=================== ======================== ========== ========== ==========
Class               Worst item               Release    Release    Use at n=1
                                             1.1        1.2        (1.2)
=================== ======================== ========== ========== ==========
supply, DC          via4 at a macro feed     132.0%     74.1%      123.9%
supply, DC          met1 rail                3.3%       3.3%       5.6%
supply, RMS bound   via, met1 to met2 stack  58.5%      58.5%      97.7%
clock, DC           via                      31.9%      31.9%      53.4%
clock, RMS          via                      163.2%     163.2%     272.8%
signal, DC          via                      19.6%      19.6%      32.7%
signal, RMS         via                      134.7%     134.7%     225.1%
=================== ======================== ========== ========== ==========

Release 1.3
===========

Release 1.3 changes signal and clock wiring at the drivers of the 49 nets
that release 1.2 left over their EM limits, on metal alone (runs r14 and
r15). 64 single cuts became generated vias of two or three cuts (9 mcon
cuts on a driver's pin, whose li1 holds both, and 55 M1M2_PR cuts), and 9
met1 and met2 pieces were widened to 0.17 and 0.18 um, on 44 nets. No cell
moved and no other net changed. ``make handoff`` writes the release 1.3
views into ``build/handoff_1.3``.

Compared with release 1.2's folder, the chip sees these changes:

=================================== =========================================
Views                               Change
=================================== =========================================
coreg.lef, both netlists, scan DEF, none (equal files)
chain list, both SDC files, cell
lists
GDS, DEF, database                  the new vias (their definitions in the
                                    DEF's VIAS section) and the rule
                                    EM_WIDE for the wider pieces
SPEF, three corners                 the 44 nets' own wiring
timing views, three corners         within 1 ps (setup at ss 0.768 to
                                    0.768 ns, hold at ff 0.078 to 0.079 ns)
=================================== =========================================

Nine items have no room for a second cut: 7 M1M2_PR cuts and 2 mcon cuts
on 8 nets, at 101.7% to 147.7% of their limits and 88% of the kit's own
90 C figure at most. The neighbouring wires of other nets, or a driver pin
too small for two cuts, leave no space on either side. Each stays in the
pending list under ``em:coreg_cuts:NET`` with its figure. A slower or
split driver would fix them, which is a cell change.

Electromigration in release 1.3
-------------------------------

The check now charges each wire and via with what lies beyond it on its
net (specification, section Electromigration), which is exact at the
driver and below the whole-net charge elsewhere. Worst items of each class
against the 100 C limits, both releases read with that method:

=================== ======================== ========== ========== ==========
Class               Worst item               Release    Release    Use at n=1
                                             1.2        1.3        (1.3)
=================== ======================== ========== ========== ==========
supply, DC          via4 at a macro feed     74.1%      74.1%      123.9%
supply, RMS bound   via, met1 to met2 stack  58.5%      58.5%      97.7%
clock, RMS          via (M1M2_PR)            163.2%     147.7%     246.9%
                                                        (open)
clock, RMS          mcon                     131.5%     101.7%     170.0%
                                                        (open)
clock, RMS          met1                     114.0%     94.1%      157.3%
clock, RMS          met2                     120.7%     98.0%      163.8%
clock, RMS          via2                     98.6%      98.5%      164.6%
clock, DC           via                      31.9%      26.8%      44.8%
signal, RMS         via (M1M2_PR)            134.1%     127.2%     212.6%
                                                        (open)
signal, RMS         mcon                     108.5%     107.9%     180.4%
                                                        (open)
signal, RMS         met1                     99.6%      99.1%      165.6%
=================== ======================== ========== ========== ==========

Every cut and wire that the fix touched is at 94.1% of its limit at most
(the widened met1 piece at the driver of clknet_2_0_0_core_clk).
Items over their limits fell from 83 to the 9 listed above.

Clocks
======

============ ======== ====================================== =================
Clock        Period   Source                                 Registers
============ ======== ====================================== =================
core_clk     12.0 ns  chip clock generator                   datapath, SRAMs
cfg_clk      24.0 ns  core_clk's source divided by two       register file
============ ======== ====================================== =================

Both clocks must come from one source, with cfg_clk rising with every
second core_clk edge. The block times every path between them as a
single-cycle path and adds 0.2 ns to the uncertainty of each of them, for
setup and for hold. The chip must therefore hold the arrival skew between
the two clock ports within plus or minus 0.2 ns, measured at the ports.

The block's own trees are balanced to the same mean insertion delay, so the
chip should drive both ports from points of equal delay. Mean arrival at
the registers, measured from the clock port in the sign-off:

============ ============= ============= =============
Clock        ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
============ ============= ============= =============
core_clk     3.48 ns       1.92 ns       1.29 ns
cfg_clk      3.47 ns       1.91 ns       1.28 ns
============ ============= ============= =============

In shift mode the tester drives both ports at 25 MHz (40 ns), in phase.

Port budgets
============

The port budgets count from the mean clock arrival at the registers, not
from the clock port. An abutting block that times the port from its own
registers sees these delays. Every input is driven by a buf_4 in the
block's constraints, and every output drives 10 fF, or 20 fF on m_axis.

=============================== ========== ============ =============
Ports                           Clock      Input (max)  Output (max)
=============================== ========== ============ =============
s_axis_* (SLC input)            core_clk   4.8 ns       4.8 ns
m_axis_* (resampled output)     core_clk   6.0 ns       6.0 ns
s_axil_* (register port)        cfg_clk    10.8 ns      10.8 ns
scan_* in func mode             core_clk   4.8 ns       4.8 ns
every data port in shift mode   either     16.0 ns      16.0 ns
=============================== ========== ============ =============

Every minimum delay is 0 ns.

Resets
======

core_rst_n and cfg_rst_n are asynchronous and active low. Each must stay low
for at least four cycles of its own clock with both clocks running. They
can be applied and released in either order, alone or together, because
both ends of the table bridge and of the commit handshake are held in
reset while either domain is. Each
port goes through a two-stage synchronizer, so its domain leaves reset two
cycles after the port rises. The route from each port to its synchronizer
is bounded to one period of its clock (12 ns for core_rst_n, 24 ns for
cfg_rst_n), without the clock latency, and has no hold check.

A core reset alone aborts both streams. After it the engine discards input
samples until one with tuser arrives, so the focusing block need not be
reset with it. A cfg reset alone returns the registers to their reset
values and lets a tile in progress finish.

In scan mode the ports drive the registers' resets directly. The tester
changes a reset only while both clocks are stopped and holds it inactive
through shift and capture, and the shift constraints time the reset ports
as asynchronous on that basis.

Pins
====

Signal pins are on three edges, and none are on the north edge. Spans are
the pin centers in um from the die's lower-left corner.

=============================== ====== ====== ========================
Pins                            Edge   Layer  Span (um)
=============================== ====== ====== ========================
s_axis_* (SLC input)            west   met3   y 589.22 to 732.02
m_axis_* (resampled output)     east   met3   y 993.14 to 1135.94
s_axil_* (register port)        south  met2   x 423.89 to 891.71
cfg_rst_n, cfg_clk, core_clk,   south  met2   x 995.21 to 1007.63
core_rst_n
scan_mode, scan_en, scan_in,    south  met2   x 1094.57 to 1164.95
scan_out
=============================== ====== ====== ========================

Signals inside the block route on met1 to met4, and the abstract blocks
met1 to met5 over the whole die. The chip routes to the pins from outside
the outline.

Power grid
==========

The block's grid follows the chip grid's pitch. Straps are 1.6 um wide,
and the pitch is from one strap of a net to the next of the same net.

======= =========== ========== =================================================
Layer   Direction   Pitch      Use
======= =========== ========== =================================================
met1    horizontal  2.72 um    0.48 um rails on the standard-cell rows
met4    vertical    27.14 um   first strap at x = 23.69 um, the two nets 13.57
                               um apart, stopping short of the macros' north
                               and south edges
met5    horizontal  27.2 um    first strap at y = 24.48 um, the two nets 13.6
                               um apart, out to both die edges
======= =========== ========== =================================================

The chip grid feeds the block through the met5 straps, which the chip's own
met5 straps continue at the west and east die edges. The abstract has VDD
and VSS as supply pins (USE POWER and USE GROUND) on met5: 67 VDD straps
centered from y = 38.08 um to 1833.28 um and 68 VSS straps from y = 24.48 um
to 1846.88 um, each 27.2 um from the next of its net. The chip must place
the block so that its met5 straps meet these at both edges. The SRAMs'
rings are joined to the met5 straps inside the block.

The block's share of the IR-drop budget is 3% of the supply on each rail.
The chip's drop from its bumps to the strap ends adds to it and must fit
the chip's own budget. The static check of the sign-off feeds the grid at the
met5 supply pins, with the SRAMs at 8 mW each, and measured 0.054% on VDD
and 0.050% on VSS.

Scan
====

Every flip-flop (6,445 in all) is a scan flip-flop on one of eight chains
between scan_in[k] and scan_out[k], whose lengths differ by at most one.
scan_mode is held high for the whole test. It bypasses the reset
synchronizers and keeps the SRAMs' chip selects inactive, so the memories
never change and are not tested through the chains. scan_en selects shift
(high) or capture (low), and also opens the three clock gates. The tester
drives both clock ports at 40 ns in phase and shifts on the rising edge, and
the shift constraints give it 40% of the period (16 ns) on every data
port. Capture has no timing mode of its own.

======= ======= ================== ===========================================
Chain   Length  Clocks             Lockup latch
======= ======= ================== ===========================================
0 to 4  806     core_clk           none
5, 6    805     core_clk           none
7       805     core_clk, cfg_clk  scan_lockup_7, between bits 205 and 206
======= ======= ================== ===========================================

Chain 7 is the only one that passes from core_clk to cfg_clk. Bits 1 to
205 are on core_clk and bits 206 to 805 on cfg_clk, counted from scan_in.
The lockup latch (dlxtn) is open while core_clk is low, so it holds the bit
over the next rising edge and adds no bit to the shift. Loading every chain
takes 806 shift cycles.

``coreg.scandef`` gives the chains as a DEF SCANCHAINS section, for a test
tool or a tool that reorders chains. The chains are traced in the routed
database from each scan_in port through any buffers to the SCD pins, from
Q to Q, through the lockup latch, to its scan_out port. The target fails
if a chain ends anywhere else, or if a scan flip-flop or lockup latch is on
no chain. Each chain is one ORDERED list in a partition of its own, with
(IN SCD) and (OUT Q) on each flip-flop and (IN D) (OUT Q) (BITS 0) on the
lockup latch. ``coreg_scan_chains.txt`` gives the length, clocks and lockup
latch of each chain. The flow writes the stitched order to
``build/pnr/scan_chains.txt``, and the trace must agree with it.

Release 2.0
===========

Release 2.0 is release 1.1's netlist placed and routed again, with a
clock tree, a clock routing rule and a repair planned from the
electromigration limits (runs r17 to r20). The logic, the ports and
their behaviour are release 1.1's. ``make handoff`` writes the release 2.0
views into ``build/handoff_2.0``.

The abstract is a drop-in for release 1.3's. Die size, origin, class and
every pin's layer, shape and place in ``coreg.lef`` are equal, since the
layout places its pins from release 1.3's routed DEF and sign-off holds
ports, pins, pin order and outline to it. The pins' antenna figures and
the obstructions follow the new wiring and differ. Everything else is
new, and the chip will see these changes:

=================================== =========================================
Views                               Change
=================================== =========================================
coreg.lef                           pin antenna figures and obstructions;
                                    pins and outline equal
netlists, GDS, DEF, database, SPEF  a new layout (67,285 instances
                                    against 58,102, of them 2,419 clock
                                    buffers and 8,836 hold buffers)
scan DEF, chain list                new chains of the same lengths (806 x 5,
                                    805 x 3) from the same ports
SDC files                           each port budget's reference register
timing views, three corners         the clock's insertion delay, below
cell lists                          equal files
=================================== =========================================

The clock insertion delay is the change that matters at the top. Each
clock net may drive only about 60 fF, so the tree has 26 to 33 levels on
core_clk, and cfg_clk's root chain matches it. Mean arrival at the
registers against release 1.3 (sign-off's figures, run r21):

======================= ============ ============ ============
                        ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
======================= ============ ============ ============
core_clk, release 1.3   3.48 ns      1.92 ns      1.29 ns
cfg_clk, release 1.3    3.47 ns      --           1.28 ns
core_clk, release 2.0   8.09 ns      4.35 ns      2.85 ns
cfg_clk, release 2.0    8.08 ns      4.37 ns      2.88 ns
======================= ============ ============ ============

The timing views carry it: clock to m_axis_tvalid grows from 5.09 to
9.30 ns at the slow corner and from 1.81 to 3.21 ns at the fast one, and
the hold time of s_axis_tvalid from 0.77 to 2.26 ns at the fast corner,
while its setup time falls from 2.08 to -1.49 ns at the slow corner. The
port budgets of the specification count from the registers' mean clock
arrival, as before, so the chip's own tree must deliver core_clk and
cfg_clk to the block's ports that much earlier than to its other
sinks, or the chip must time the block's ports with these views as they
are. The skew between the two clock ports that the chip must hold stays
0.2 ns.

Electromigration in release 2.0
-------------------------------

No wire or via is over its 100 C limit, and no row of the pending list
covers release 2.0 (run r20, the same check as release 1.3):

=================== ======================== ========== ==========
Class               Worst item               Release    Release
                                             1.3        2.0
=================== ======================== ========== ==========
supply, DC          via4 at a macro feed     74.1%      74.1%
clock, RMS          via (M1M2_PR)            147.7%     61.5%
                                             (open)
clock, RMS          mcon                     101.7%     63.0%
                                             (open)
clock, RMS          met1                     94.1%      57.8%
clock, RMS          met2                     98.0%      63.4%
clock, RMS          via2                     98.5%      50.9%
signal, RMS         via (M1M2_PR)            127.2%     100.0%
                                             (open)     (99.97%)
signal, RMS         mcon                     107.9%     80.7%
                                             (open)
=================== ======================== ========== ==========

The one item without margin is net2506's trunk cut, a repair inverter's
net at 0.3778 mA against 0.3779 mA. It passes, and a second cut there is
the first thing to do in a later metal revision.

Release 2.1
===========

Release 2.1 keeps release 2.0's placement, pins and scan chains and
rebuilds the clock tree for a short insertion delay, on drivers planned
with two or three cuts, with the repairs and the routing built anew
(runs r22 to r26). The logic, the ports and their behaviour are release
1.1's. ``make handoff`` writes the release 2.1 views into
``build/handoff_2.1``.

The abstract is unchanged: ``coreg.lef``'s outline and every pin's layer,
shape and place are equal to releases 1.3's and 2.0's, only the pins'
antenna figures and the obstructions follow the new wiring. The chip sees
these changes against release 2.0's folder:

=================================== =========================================
Views                               Change
=================================== =========================================
coreg.lef                           pin antenna figures and obstructions;
                                    pins and outline equal
netlists, GDS, DEF, database, SPEF  a new tree and repairs on the same
                                    placement: 1,021 clock buffers and
                                    inverters against 2,419, 3,366 hold
                                    buffers against 8,836
scan DEF, chain list, cell lists    equal files
SDC files                           each port budget's reference register
timing views, three corners         the clock's insertion delay, below
=================================== =========================================

Mean arrival at the registers against releases 1.3 and 2.0 (sign-off's
figures, runs r21 and r25):

======================= ============ ============ ============
                        ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
======================= ============ ============ ============
core_clk, release 1.3   3.48 ns      1.92 ns      1.29 ns
cfg_clk, release 1.3    3.47 ns      1.91 ns      1.28 ns
core_clk, release 2.0   8.09 ns      4.35 ns      2.85 ns
cfg_clk, release 2.0    8.08 ns      4.37 ns      2.88 ns
core_clk, release 2.1   3.92 ns      2.15 ns      1.44 ns
cfg_clk, release 2.1    3.90 ns      2.14 ns      1.42 ns
======================= ============ ============ ============

The insertion delay is back within 0.45 ns of release 1.3's at the slow
corner, and the timing views move with it. Read by
``scripts/view_arcs.py`` from the three releases' views as run r28
rebuilt them from a clean checkout (run r24's gave the same figures), at a
sharp clock edge and the m_axis ports' 20 fF:

=================================== ============ ============ ============
Arc                                 Release 1.3  Release 2.0  Release 2.1
=================================== ============ ============ ============
clock to m_axis_tvalid, ss          5.16 ns      9.43 ns      5.62 ns
clock to m_axis_tvalid, tt          2.78 ns      4.98 ns      3.01 ns
clock to m_axis_tvalid, ff          1.85 ns      3.25 ns      1.99 ns
s_axis_tvalid setup, ss             2.17 ns      -1.49 ns     2.42 ns
s_axis_tvalid hold, ff              0.77 ns      2.26 ns      0.72 ns
=================================== ============ ============ ============

A chip that was balanced for release 1.3's views needs about 0.45 ns
more insertion delay on its own side of the block's ports at the slow
corner and 0.15 ns at the fast one, not the 4.6 ns that release 2.0
asked. cfg_clk arrives 21 ps before core_clk at the slow corner, 9 ps
at the typical and 13 ps at the fast (the release's aim was 50 ps; a
trim of cfg_clk's root chain on the routed block took it from 53 ps,
run r25), well inside the 0.2 ns that the block allows between the two
clock ports. The port
budgets count from the registers' mean clock arrival, as before.

Electromigration in release 2.1
-------------------------------

No wire or via is over its 100 C limit, the worst is at 89.9%, and no
row of the pending list covers release 2.1 (runs r23 and r25). Every one
of the 1,024 tree drivers, the three clock gates among them, has the
cuts that its load was planned with: 1,013 at three cuts and 11 at two.

=================== ============================== ========== ==========
Class               Worst item                     Release    Release
                                                   2.0        2.1
=================== ============================== ========== ==========
supply, DC          via4 at a macro feed           74.1%      74.1%
clock, RMS          via (M1M2_PR), a leaf branch   61.5%      87.3%
clock, RMS          met2, 0.14 um at a driver      63.4%      89.4%
clock, RMS          met1, 0.14 um at a driver      57.8%      86.1%
clock, RMS          via2, a trunk                  50.9%      78.8%
clock, RMS          mcon, a register's pin         63.0%      47.8%
signal, RMS         via (M1M2_PR), a trunk         100.0%     89.9%
                                                   (99.97%)
signal, RMS         mcon, at a driver              80.7%      78.6%
=================== ============================== ========== ==========

The clock margins are smaller than release 2.0's because each tree net
now drives up to three times the load, on cuts planned for it; the
elements that read over 90% on the first layout got a second cut or a
wider piece (``layout21/em_fix.tsv``).

Release 3.0
===========

Release 3.0 is the engine's 100 MHz grade: a new netlist and layout of the
same function at core_clk 10.0 ns and cfg_clk 20.0 ns, from one source as
before ("coreg: azimuth coregistration engine", 100 MHz grade). The ports,
their behaviour, the register map and the scan ports are release 1.1's.
``make handoff`` writes the release 3.0 views into ``build/handoff_3.0``
with the same files and manifest as the other releases. The timing views
and the hand-off SDC are timed at 10 ns.

The abstract is release 1.3's. The die, the ports, their pin shapes and
their order are taken from release 1.3's routed DEF, and sign-off's frozen
check holds them (run r35), so the grade drops into the chip's floorplan
in release 1.3's place. In the hand-off folders of run r37, release 3.0's
``coreg.lef`` has release 1.3's outline, and every one of its 210 pins
has the same layers, shapes and places. Only the pins' antenna figures
and the obstructions follow the new wiring.

Port budgets at 100 MHz
-----------------------

The budgets keep their shares of the period and count, as before, from
the registers' mean clock arrival at each corner. The chip must deliver
and take the signals within these times:

============== ============== ========================= =========================
Ports          Clock          Input arrives by          Output is taken after
============== ============== ========================= =========================
s_axis_*       core_clk       4.0 ns (4.8 at 83.3 MHz)  4.0 ns (4.8)
m_axis_*       core_clk       5.0 ns (6.0)              5.0 ns (6.0), into 20 fF
s_axil_*       cfg_clk        9.0 ns (10.8)             9.0 ns (10.8)
scan_* (func)  core_clk       4.0 ns                    4.0 ns
============== ============== ========================= =========================

The worst setup path of the block is m_axis_tready's, across the die to
the ingest, at +0.294 ns at ss (run r35). The reference registers and the
insertion delay follow:

======================= ============ ============ ============
Mean arrival            ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
======================= ============ ============ ============
core_clk, release 1.3   3.48 ns      1.92 ns      1.29 ns
core_clk, release 2.1   3.92 ns      2.15 ns      1.44 ns
core_clk, release 3.0   4.08 ns      2.24 ns      1.49 ns
cfg_clk, release 3.0    4.07 ns      2.23 ns      1.49 ns
======================= ============ ============ ============

A chip balanced for release 1.3's views needs about 0.60 ns more
insertion delay on its side of the ports at the slow corner and 0.20 ns
at the fast one. cfg_clk arrives 8 ps before core_clk at the slow corner
and 5 ps at the fast one. The grade's own aim of 4.0 ns at ss is missed
by 80 ps and listed in ``signoff/pending``.

What changed in the timing views
--------------------------------

Read by ``scripts/view_arcs.py`` from the hand-off views of run r35's
layout, at a sharp clock edge and the m_axis ports' 20 fF (releases 1.3
and 2.1 as run r28 rebuilt them):

=================================== ============ ============ ============
Arc                                 Release 1.3  Release 2.1  Release 3.0
=================================== ============ ============ ============
clock to m_axis_tvalid, ss          5.16 ns      5.62 ns      5.72 ns
clock to m_axis_tvalid, tt          2.78 ns      3.01 ns      3.07 ns
clock to m_axis_tvalid, ff          1.85 ns      1.99 ns      2.02 ns
s_axis_tvalid setup, ss             2.17 ns      2.42 ns      1.20 ns
s_axis_tvalid hold, ff              0.77 ns      0.72 ns      0.81 ns
=================================== ============ ============ ============

s_axis_tvalid's setup time fell by 1.2 ns, because the ingest now only
selects on it at the end of its cone. The views' other arcs move with the
insertion delay.

Power, latency and electromigration
-----------------------------------

In sign-off's workload at the typical corner the block draws 124.5 mW at
100 MHz, 87.0 mW of it in the SRAMs and 8.85 mW in the clock tree
(release 2.1: 103.9, 72.5 and 7.4 mW at 83.3 MHz). The IR-drop check,
with 9.6 mW for each macro, reads 0.046% (run r35). The latency from the
line-buffer read to m_axis is 11 cycles, as in every release, and a
line takes 272 cycles, so the interferogram block keeps its fixed delay.
No wire or via is over its 100 C limit at the grade's clock, the worst is
at 88.9%, and every one of the 818 tree drivers has its planned cuts
(806 at three, 12 at two).

Releases 2.2 and 3.1
====================

Releases 2.2 and 3.1 are the engine at 83.3 MHz and at 100 MHz with two
faults of the tile start mended. Both are new netlists and layouts by
release 3.0's flow on release 1.3's abstract, so each drops in where
release 2.1 or 3.0 stood: the die, the ports, their pin shapes and their
order are release 1.3's, and sign-off's frozen check holds them (runs r40
and r50).
``make handoff`` writes their views into ``build/handoff_2.2`` and
``build/handoff_3.1``, with the same files and manifest as the other
releases. Release 2.2's views and hand-off SDC are timed at 12.0 ns, and
release 3.1's at 10.0 ns, with the port budgets of their grades.

The ports, the register map and the scan ports are unchanged, and ID
reads 0x43520206 as in every release from 1.1, so firmware cannot tell
these releases from 2.1 and 3.0 by ID. Two outcomes differ, and both now
follow "coreg: interface":

* A cfg reset that asserts at the edge at which a waiting tile starts: the
  tile runs with the whole committed set. In releases 1.0 to 3.0 it runs
  with the committed lines, lag and LAST and every seed 0.
* A tile's first sample at the edge at which the register file takes a
  table access while IDLE is 1: the access is performed and answered OKAY
  at edge 6, and the tile starts after it. In releases 1.0 to 3.0 the tile
  starts and the access is answered SLVERR at edge 4.

Firmware needs no change for either. With releases 1.0 to 3.0, firmware
avoids the first fault by asserting a cfg reset alone only while no set
is committed (PENDING reads 0), and the second by repeating a table
access that answers SLVERR once IDLE reads 1 again.

Timing
------

From the whole sign-offs of runs r40 (release 2.2) and r50 (release
3.1), at the slow corner unless noted:

======================= ============ ============ ============ ============
Figure                  Release 2.1  Release 2.2  Release 3.0  Release 3.1
======================= ============ ============ ============ ============
core_clk mean arrival   3.92 ns      3.81 ns      4.08 ns      3.92 ns
cfg_clk mean arrival    3.90 ns      3.85 ns      4.07 ns      3.88 ns
core_clk, tt / ff       2.15 / 1.44  2.09 / 1.39  2.24 / 1.49  2.14 / 1.42
setup                   +0.410 ns    +0.812 ns    +0.294 ns    +0.135 ns
hold, ff                +0.099 ns    +0.116 ns    +0.109 ns    +0.125 ns
port skew, core_clk     0.144 ns     0.100 ns     0.257 ns     0.295 ns
======================= ============ ============ ============ ============

Release 3.1 takes the registers farthest from the clock port, most of
them the output's by the m_axis pins, off the main tree onto trees of
their own, feeds core_clk's ungated registers from a balanced trunk of
their own, and takes tree cells a size smaller where their loads allow
("coreg: specification", Clock tree of the grade). Against release 3.0, a
chip balanced for its views needs about 0.16 ns less insertion delay on
its side of the ports at the slow corner for release 3.1 (0.10 ns less at
tt, 0.07 ns less at ff), and release 2.2 arrives 0.11 ns earlier than
release 2.1. cfg_clk arrives 45 ps before core_clk at the slow corner and
16 ps before it at the fast one. Release 3.1's worst path is the same
m_axis_tready cone as release 3.0's, with 0.159 ns less to spare.
Release 2.2's worst setup path runs from the core reset's
synchronizer to the STATUS read data, a path between the clocks with 0.81
ns to spare, and no port path has less.

The mend adds one path between the clocks: the register file's table
claim into the ingest's tile start, which keeps +0.943 ns at 10 ns and
+3.216 ns at 12 ns at the slow corner (``make v31-paths``, ``make
v22-paths``). The cfg reset clears the tile set after the edge at which
the core copies it, and with the timer's clear arcs enabled that change
reaches the seed copy 1.511 ns (release 3.1) and 1.563 ns (release 2.2)
after the hold bound at the fast corner.

Power and electromigration
--------------------------

In sign-off's workload release 2.2 draws 103.1 mW (72.5 in the SRAMs,
7.0 in the clock tree) and release 3.1 124.9 mW (87.0 and 8.87, within
the grade's aim of 9.0 mW for the clock tree). The IR drop reads 0.038%
and 0.046%. No wire or via is over its 100 C limit at its grade's clock:
86.2% and 88.9% at most, and every tree driver has its planned cuts (689
and 1,039 drivers). Every SRAM address and mask pin is under the macro's
own 40 ps at the typical corner (worst 33.7 and 33.8 ps).

Latency and throughput
======================

From the line-buffer read to the output port the engine takes at most 12
cycles when m_axis_tready is high. Our own latency check on the RTL
measured exactly 11 cycles over 4,096 samples, and the interferogram block
aligns to the master stream by a fixed delay on that basis. Each 256-sample
line takes 272 core_clk cycles at full rate, and a lag that falls between
two tiles of a burst costs one line period per step.

Estimates
=========

The SRAM's only Liberty is its typical one (TT_1p8V_25C), which every
corner reads with a derate of 10% each way. The following figures rest on
it and are therefore estimates:

* every setup and hold slack of a path that starts or ends at an SRAM, at
  every corner (the worst setup path, +0.768 ns at ss_100C_1v60, is in the
  kernel and the worst hold path, +0.079 ns at ff_n40C_1v95, in the
  register port, so neither touches an SRAM);
* the slew at the SRAMs' address and mask pins against their own limit;
* the SRAMs' share of the power (72.5 mW of 102.9 mW in the workload at
  tt_025C_1v80) and the 8 mW per macro of the IR-drop check.

Every timing view of the block was written with the same SRAM view, so
any of its arcs that passes through an SRAM is an estimate too.
