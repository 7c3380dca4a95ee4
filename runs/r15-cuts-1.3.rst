======================================================
r15: release 1.3, more cuts and wider wires at drivers
======================================================

Run r14 found 82 wires and vias over their EM limits at 100 C on 49 nets
of release 1.2, every one at its net's driver or on the trunk before the
first branch. We fixed them on metal alone, on release 1.2's routed
database as ``make`` rebuilds it, and signed the result off with its own
configuration, ``signoff/coreg_cuts.toml``.

The change
==========

``em/net_fix.py`` reads release 1.2's routed DEF and the 82 elements of
``em/fix_list.tsv``. For each cut it tries vias from the kit's generate
rules (L1M1_PR or M1M2_PR) of two cuts in a row or a column, or three
where two would still be over 95% with the 1.25 share, with the old cut
as one of the new ones, each with both orientations of the two metals'
enclosures. It keeps the candidate that adds the least metal and clears
every shape of other nets by the kit's spacing (li1 0.17, mcon 0.19, met1
0.14, via 0.17, met2 0.14 um), cell pins and supply rails included; an
mcon's two cuts must also stand on the driver pin's own li1. A wire piece
over its limit is drawn again under a rule EM_WIDE, 0.17 um on met1 and
0.18 um on met2, after the same spacing test. ``em/apply_fix.tcl`` then
writes the 44 changed nets' wiring into the release 1.2 database through
the database's own wire encoder, so every other object stays as it was.
The stage also reads the edited DEF into a fresh database and requires
the same DEF from both (they were equal, sha256 793d8bd6). That comparison
was seen to fail once, on a plan with one widened met2 piece of
clknet_2_0_0__1333_ written at the default width ("differ: byte 59060084,
line 687808")::

    EM: 73 elements fixed on 44 nets, 9 not fixed, 9 new vias, wide rule {'met2': 0.18, 'met1': 0.17}
    EM: 9 vias defined, 44 nets written again

Of the 73, 9 are mcon cuts made two, 53 M1M2_PR cuts made two and 2 made
three, and 9 are met1 and met2 pieces widened. The close-ups below
(``scripts/via_image.tcl``, li1 to met2, 4 um by 3.4 um at the driver of
clknet_6_6__f__1333_) show release 1.2 and 1.3: the M1M2_PR cut on the
driver's pin has become a row of three.

.. image:: ../doc/images/em_cuts_1.2.png
   :width: 300
   :alt: release 1.2, one M1M2_PR cut on the clock buffer's output

.. image:: ../doc/images/em_cuts_1.3.png
   :width: 300
   :alt: release 1.3, three M1M2_PR cuts in a row at the same place

Nine items found no room. Seven are M1M2_PR cuts whose enclosures meet
other nets' met1 above and below and their met2 on both neighbouring
tracks, or a supply rail. Two are mcon cuts on pins whose li1 holds only
one cut, with another net's met1 beside them. For example::

    EM: NOT FIXED clknet_7_5__f_core_clk via via at (1215.550, 701.250) trunk 149.2%: no room for 2 cuts: met1 0.000 um from VSS 12, met1 0.110 um from VSS 10, met2 0.000 um from u_phase_gen._01242_ 6, met2 0.000 um from net23728 4

We did not move other nets' wires for them, which would reroute nets the
EM analysis did not name, and a slower or split driver is a cell change.
They are listed in ``signoff/pending`` as ``em:coreg_cuts:NET``.

Sign-off
========

The first run of the configuration gave::

    SIGNOFF FAIL coreg_cuts (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every layout check passed: frozen (14 items, with via2 to met5 held
unchanged), goals (cells added, removed, resized and moved 0, nets
rerouted 44 against 49), DRC (3 items, 1,154 s), LVS (10 items) and
antenna. ``runs/signoff.csv`` had no rows for the new configuration yet.
The second run, with ``--record``, gave::

    SIGNOFF PASS coreg_cuts: 30 passed; not applicable: rebuilt, levels, faults, record

Before and after
================

From the two sign-off runs' figures, release 1.2's from the last run of
``signoff/coreg_em.toml`` in this build folder:

================================ ============= =============
Figure                           Release 1.2   Release 1.3
================================ ============= =============
setup, func, ss_100C_1v60        +0.768 ns     +0.768 ns
hold, func, ss_100C_1v60         +0.396 ns     +0.396 ns
setup, func, ff_n40C_1v95        +4.137 ns     +4.137 ns
hold, func, ff_n40C_1v95         +0.078 ns     +0.079 ns
setup, shift, ss_100C_1v60       +3.991 ns     +3.991 ns
hold, shift, ss_100C_1v60        +0.396 ns     +0.396 ns
setup, shift, ff_n40C_1v95       +9.452 ns     +9.452 ns
hold, shift, ff_n40C_1v95        +0.078 ns     +0.079 ns
clock skew                       286.3 ps      286.0 ps
clock port skew                  136.9 ps      136.7 ps
clock slew (tt)                  100.5 ps      100.5 ps
static IR drop                   0.69 mV       0.69 mV
power (workload)                 102.92 mW     102.92 mW
DRC / LVS / antenna              0 / pass /    0 / pass /
                                 pass          pass
nets rerouted (ECO goal)         2             44
================================ ============= =============

Setup at ss moved from 0.768199 to 0.767518 ns and hold at ff from
0.078104 to 0.078591 ns, the wider pieces' capacitance against their
lower resistance. EM by class, both layouts read with the charge beyond
each element (own check ``em``):

=================== ======================== ========== ==========
Class               Worst item               Release    Release
                                             1.2        1.3
=================== ======================== ========== ==========
supply, DC          via4 at a macro feed     74.1%      74.1%
supply, RMS bound   via, met1 to met2 stack  58.5%      58.5%
clock, RMS          via (M1M2_PR)            163.2%     147.7% (open)
clock, RMS          mcon                     131.5%     101.7% (open)
clock, RMS          met1                     114.0%     94.1%
clock, RMS          met2                     120.7%     98.0%
clock, RMS          via2                     98.6%      98.5%
clock, DC           via                      31.9%      26.8%
signal, RMS         via (M1M2_PR)            134.1%     127.2% (open)
signal, RMS         mcon                     108.5%     107.9% (open)
signal, RMS         met1                     99.6%      99.1%
items over          --                       83         9, listed
=================== ======================== ========== ==========

Of the 73 elements fixed, the highest now reads 94.1% (the met1 piece at
the driver of clknet_2_0_0_core_clk, widened to 0.17 um), the highest cut
93.1% (clknet_2_0_0__1333_'s M1M2_PR, now two cuts), and 45 read under
80%. The clock met2 worst of 98.0% is a 0.14 um piece at the driver of
clknet_5_0_0__1334_ that was under its limit before and was not touched.

Not done
========

We did not double the other vias of the clock tree for yield: the fix
keeps to the items over their limits, so that the ECO's bound holds and
no further net is touched. The nine open items are the only EM misses of
release 1.3.
