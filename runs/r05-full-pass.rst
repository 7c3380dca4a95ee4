==========================================
r05: full pass at the frozen RTL's outline
==========================================

Inputs: RTL frozen at commit 5786b96; flow, synthesis settings and
constraints of commit 3532bc9 (sign-off r05a) and of the commit that
times the reset ports as asynchronous in shift mode (r05b). The flow ran
from synthesis to GDS in about four minutes on eight threads
(``make synth pnr-final``).

Flow figures (layout's own extraction, slow corner for setup, fast for
hold):

=============== ========== ========== ========== =====================================
Stage           WNS (ns)   TNS (ns)   Hold (ns)  Other
=============== ========== ========== ========== =====================================
floorplan       --         --         --         die 2982.48 x 1988.32 um, 48.0%
placement       -0.019     -0.019     +0.004     utilization 50.4%
clock tree      +0.453     0          +0.100     SRAM leaves resized, see below
global route    +0.454     0          +0.101     1,268 tracks over the adjusted
                                                 capacity on 1,185 gcell edges, all
                                                 with free tracks
detailed route  --         --         --         0 router violations
ECO             +0.325     0          +0.077     0 router violations, antenna clean
final views     +0.325     0          +0.114     63,076 placed cells, 51.2%
=============== ========== ========== ========== =====================================

Sign-off r05a (``signoff run signoff/coreg.toml --record``, 49 minutes at
14 cores), lines from its report::

    PASS  lock, design, size, bench (16 of 16), structure, coverage, crossings,
          equiv, mutants, grid, macros, placement, antenna, parasitics,
          electrical (19 of 19), slack (45 of 45), corners, gatesim (24 of 24),
          power, exceptions, clocks (16 of 16), sdc, ir, rtl, routing,
          lvs (10 of 10), drc (3 of 3), goals
    FAIL  constrained  18 of 19 items passed
            fail port_hold: 1 ports are timed against a clock for setup,
            with hold cut (give an asynchronous one a set_max_delay): core_rst_n
    setup/func/ss_100C_1v60  0.52857 ns, u_coef_store.coefs[13] to u_kernel.re_low[1][21]
    hold/func/ff_n40C_1v95   0.1079 ns
    slew/func/tt_025C_1v80 (clocks)  128.54 ps (at most 150), 0 of 6942 pins over
    slew/func/ss_100C_1v60 (electrical)  0 pins over; worst SRAM addr1[8] 0.0707 ns
    drc  0 violations, 236 KLayout rules
    coverage 98.8% of lines, 98.3% of branches; mutants 96.7% killed
    power 117.8 mW (macros 82.6 mW) over the workload; static IR drop 0.96 mV

Before and after, for each miss of r04:

================================ ================================ ==========================
r04 miss                         Cause and fix                    r05a
================================ ================================ ==========================
netlist refused (scan_en_branch  scan-enable buffers and their    rtl, structure, crossings,
name clash): rtl, structure,     nets named alike; nets renamed   equiv, gatesim, power, ir,
crossings, equiv, gatesim,                                        parasitics pass
power, ir, parasitics
antenna: 1 net into an SRAM      the router's view of the diode   pass
address register                 gave it gate area; the run-time
                                 view drops it, and the ECO's
                                 repair runs without margin
electrical: 8 pins, worst        repair ran with scan_mode held   pass, 0 pins over
0.966 ns                         at 0, so nets behind it had no
                                 slew; repair now in both values
clocks: 170 ps at tt on 3 SRAM   leaf buffers sized for their     pass, 128.5 ps
capture-register clock pins      registers only; each SRAM leaf
                                 is resized up to the clock cells
                                 until no slower than the tree
drc: npc.2, 6 markers            and2_0's nitride poly cut lies   pass, 0 markers
                                 under 0.27 um from its
                                 neighbours' at its left edge;
                                 and2_0 is kept out of synthesis
                                 and repair
slack: hold/shift -0.049 ns,     reset port timed against the     constrained fails
cfg_rst_n to its synchronizer    tester's clock; hold dropped     port_hold (below)
================================ ================================ ==========================

r05b. The shift constraints now time the reset ports as asynchronous, as
the func constraints do, since the test protocol changes a reset only with
the clocks stopped. ``signoff run signoff/coreg.toml --only
constrained,exceptions,sdc,slack,clocks,corners`` on the same layout::

    SIGNOFF PARTIAL coreg: 6 passed
    figures: setup_slack_ns=0.52857 hold_slack_ns=0.1079 timed_endpoints=34418
             exceptions=10 excepted_endpoints=1552

Own checks (``make own-checks``) on the same layout: scan shift (8 chains,
868 x 5 and 867 x 3, flush and 1,024 LFSR bits each), no X on the 11
control outputs after reset, hold buffers 2.82% of cell area, 63,084
instances all on the qualified list, latency 11 cycles, floorplan and
scan targets 16 of 16: all pass.

Weakness found by the mutants: mutant 28 (``~idle`` stuck at 0 in the
table port's refuse term) survives. The register file refuses a table
access while the engine runs, so the table port refuses only an access
that meets a tile start in the few cycles its request takes to cross; no
bench run timed a table access onto a tile start. The tables run now does
(see r06).
