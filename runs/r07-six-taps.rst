=====================================
r07: six taps, seven macros, sign-off
=====================================

Inputs: the frozen RTL with TAPS = 6 (commit 6304719), the flow and
constraints of that commit, and the 3-1-3 macro rows of the floorplan
script. ``make synth pnr-final`` ran from synthesis to GDS in about two
minutes on eight threads, and ``signoff run signoff/coreg.toml --record
-j 14`` took 20 minutes on the routed layout.

Size
====

The 8-tap column is the same RTL synthesized with only the package
parameter changed back, by the same script and cell list. Cell counts
include the macros, as the synthesis report gives them.

=================== ========== ========== ==================================
Unit                TAPS = 6   TAPS = 8   Note
=================== ========== ========== ==================================
coreg_phase_gen     13,458     13,627
coreg_kernel        8,239      10,847     TAPS products and their sum
coreg_reramp        3,898      3,892
coreg_deramp        3,677      3,742
coreg_regs          2,153      2,173
coreg_rotator       1,369      1,906      TAPS + 1 read buses in
coreg_output        1,264      1,268
coreg_line_buffer   776        923        four macros against five
coreg_ingest        601        614
coreg_phasor        568        567
coreg_coef_store    323        382        three ports read against four
coreg_table_port    137        137
top                 62         49
total               36,525     40,127
flip-flops          6,445      6,941
standard cells      381,706    415,363    um2, macros left out
macros              1,991,769  2,276,308  um2, seven against eight
=================== ========== ========== ==================================

TAPS = 6 is 1,475 cells under the planned 38,000 and TAPS = 8 is 2,127
over, so six taps is the nearer size by cells as well as by macros and
area. Only the kernel, the rotator, the line buffer and the coefficient
store change, by about the share of taps that each handles. No unit looks
out of proportion to its job. The phase generator stays the largest unit
because it holds both tile contexts' polynomial evaluators, whose 40-bit
accumulators and squarers do not depend on TAPS.

Floorplan and outline
=====================

The floorplan script derives the outline from this netlist: 422,049 um2 of
cells with every flip-flop at its scan twin's size and 1,991,769 um2 of
macros give a core of 2782.54 by 1846.88 um (679 rows of 6049 sites) and a
die of 2802.96 by 1868.64 um, 5,237,723 um2, at 48.0% expected
utilization. The specification's die-area goal is 5,350,000 um2 at most.

Flow
====

=============== ========== ========== ========== =====================================
Stage           WNS (ns)   TNS (ns)   Hold (ns)  Other
=============== ========== ========== ========== =====================================
floorplan       --         --         --         die 2802.96 x 1868.64 um, 47% by the
                                                 placer
placement       +0.140     0          +0.015     utilization 50.3%
clock tree      +0.826     0          +0.100     682 hold endpoints, 1,664 buffers
global route    +0.589     0          +0.101     202 tracks over the adjusted capacity
                                                 on 189 gcell edges, all with free
                                                 tracks; 327 antenna nets, 0 after
                                                 jumpers and diodes
detailed route  --         --         --         862 router violations in the first
                                                 pass, 0 after the eighth
ECO             +0.547     0          +0.104     253 hold buffers, 0 router
                                                 violations, antenna clean
final views     +0.547     0          +0.118     58,076 placed cells, 50.7%
=============== ========== ========== ========== =====================================

Against r05, the 8-tap pass, global-route overflow fell from 1,268 tracks
to 202 and setup at the final views rose from +0.325 to +0.547 ns. Without
u_lb4 the band holds only the phasor, so the rotator and the kernel spread
under u_lb1 instead of squeezing between two macros.

Sign-off
========

Lines from the report::

    PASS  lock, design, size, bench (16 of 16), structure, crossings, coverage,
          equiv, parasitics, electrical (19 of 19), slack (45 of 45), corners,
          mutants, placement, antenna, grid, macros (7 of 7), constrained,
          clocks, exceptions, sdc, gatesim (24 of 24), power, ir, rtl, routing,
          lvs (10 of 10), drc (3 of 3), goals (2 of 2)
    goals bench_line_cycles   272 (at most 272)
    goals die_area_um2        5.2377e+06 (at most 5.35e+06)
    SIGNOFF PASS coreg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================= ==================================================
Figure                            r07 (TAPS = 6)
================================= ==================================================
setup, func, ss_100C_1v60         +0.768 ns
hold, func, ff_n40C_1v95          +0.079 ns
setup and hold, shift             +3.994 ns at ss, +0.079 ns at ff
clock slew, tt_025C_1v80          100.5 ps (at most 150)
port skew, core_clk               0.137 ns at ss (at most 0.5)
SRAM address slew, ss             0.072 ns (u_phasor addr1[8], at most 0.5)
coverage                          99.3% of lines, 99.2% of branches
mutants                           30 of 30 caught, 2 set aside by the tool's rule
power, workload                   102.9 mW (macros 72.5 mW), tt_025C_1v80
static IR drop                    0.054% on VDD, 0.050% on VSS (at most 3%)
DRC, LVS                          0 violations; 432,810 instances compared
================================= ==================================================

The worst setup path at ss_100C_1v60 runs from u_kernel.im_low[5][12] to
u_kernel.pair_im[2][28], 9.3 ns of data path: two full-adder stages of
the product reduction (about 1.0 ns each at the slow corner) and the
29-bit carry chain of the pair sum. The kernel's adders limit the clock.

The worst hold path at ff_n40C_1v95 runs from the port s_axil_araddr[13]
through its input buffer and one a22o to u_regs.address[13]. The port's
input delay is referenced to the clock at the port registers (1.22 ns), so
the short input path has little to spare against the capture clock and the
50 ps uncertainty.

The project's own checks on the same layout (``make own-checks``)::

    scan_shift  lengths 806/806/806/806/806/805/805/805, all out in order   pass
    reset_x     no X on the 11 control outputs after the resets             pass
    hold_share  2.87% (3330 hold buffers, 16148 of 562401 um2)              pass
    cell_list   58083 instances, all on the qualified cell list             pass
    latency     11 cycles (12 at most)                                      pass
    floorplan   16 passed, 0 failed                                         pass

Nothing failed, so there was no violation left to burn down after the
flow's own repairs. What sign-off noted and did not check: the SRAMs are
black boxes in DRC and LVS, DRC did not check density, every path that
touches an SRAM is an estimate because the macro has a typical view only,
the IR drop is static with ideal supplies on the met5 pins, and the rtl and
equiv checks compared with scan_en held at 0 and the scan outputs left
out.
