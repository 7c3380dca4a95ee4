=============
Design review
=============

The plan was reviewed before design work in separate reviews that had no
part in writing it and saw only the requirements and the plan. Each row below is a fault
that was shown with a concrete failing case, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=NAME``). The status column says what the last
run of that test showed.

First review of the plan
========================

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
R1   TAPS 6, L 5, N 1500: output lines 1495 to 1499 need       high     The read side has its own tile context. The last L lines of  test=workload (three tiles    see runs
     input lines that never come; one polynomial context                a tile are produced during the next tile's first L lines.    with different polynomials,
     can't serve both sides at a boundary; lines 0 and 1                Taps outside 0 to N-1 are zero, outputs with m < 0 are not   sample by sample), FIGURE
     mix the previous tile; a flush per tile costs 272.9                produced, and only the burst's last tile is flushed.         line_cycles across a tile
     cycles a line                                                                                                                   boundary
R2   Engine stopped after reset, firmware writes a            high     Table owners are clocked while the engine runs or a table    test=tables
     coefficient: the gated owner never sees the request,              request is pending. The handshake, bridge, commit and status
     B channel hangs; gated register groups miss status                bits are not gated.
R3   A: cfg reset alone clears the request toggle while the   high     Both ends of the bridge and of the commit handshake reset    test=cfg_reset,
     core's copy stays 1, so word 0 is written mid-tile.               with either domain. An access outstanding when the core      test=core_reset
     B: core reset alone with an access outstanding: SLVERR            enters reset answers SLVERR and is never performed.
     at cfg, then written anyway after the reset
R4   Asynchronous reset assertion: capture flops in reset     high     Each synchronizer asserts and releases on its own clock      test=core_reset,
     while tready is still high at the neighbour                       edge. The bench counts a transfer only where ready was       test=cfg_reset
                                                                       high at the edge, and resets between edges mid-traffic.
R5   A: tuser between the low and high seed words tears a     high     Commit bit: the write side copies the set only when it is    test=commit
     seed. B: a stalled gap reseeds before tuser is seen,              committed, and holds tready low until then. Accumulators
     so line 0 uses the old tile's k and t_ref                         reseed when bin 0 is accepted.
R6   d = 3.4, L = 3: every tap needs unwritten lines and      medium   Window L - TAPS/2 - 2 <= floor(d) <= L - TAPS/2 - 1,         test=offsets
     every sample is clamped                                           rotator select floor(d) - (L - TAPS/2 - 2), clamp to the
                                                                       nearer edge with a sticky bit.
R7   (24000, 24000) at 1/8 cycle is (33941, 0), which wraps   medium   The deramp rounds and saturates to 16 bits and sets a        test=fullscale, model test of
     to -31595                                                         sticky bit.                                                  the worked sample
R8   "Nearest 38,000" picks 8 taps, whose floorplan (a south  high     At 8 taps the macros stand in rows of 3, 2 and 3 and the     first synthesis cell count
     row of four macros with channels, 3032 um) didn't fit             floorplan is reviewed again. The first synthesis counted     (runs table), placed
                                                                       TAPS = 6 as nearer 38,000.                                   floorplan
R9   SRAM address and mask pins have a 0.04 ns transition     high     A buffer per pin within about 10 um, an SDC limit that these sign-off electrical check,
     limit that no cell meets; a shared bus fails; the pin             drivers meet, the pins listed under [[timing.macro_pin]].    layout picture
     map had addr1[8:7] on the wrong edge                              Pin map corrected.
==== ======================================================== ======== ============================================================ ============================== ==========

Second review of the plan
=========================

A second reading of the plan, with nothing run, gave five more cases.

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
S1   The commit clear is a one-cycle core_clk pulse. A        high     Every event that crosses is a level that stays until the     test=commit (odd stall         fixed
     one-cycle stall flips the edge parity, cfg_clk misses             other side has acted: commit as request and acknowledge      before a tile start)
     the pulse, and the next tile runs with the old set                toggles, sticky bits kept as levels in the core.
S2   Registers reset at a clock edge, but gated groups get    high     Every register that needs a reset takes the synchronized     four-state simulation after    fixed
     no edge during reset and keep old or random values                reset on its asynchronous pin, so a closed gate does not     reset, gate-level runs from
                                                                       block it. A port reset lasts at least four cycles.           random starts
S3   Tile T needs L = 6 and tile T+1 L = 5: in input line 5   high     L is part of each tile's set. Before a tile with a smaller   test=lag                       fixed
     of T+1 the read side owes two lines and loses one                 lag, L_prev - L_new flush periods run with tready low.
S4   Core reset alone mid-tile: the next sample is mid-line   medium   After a core reset the ingest accepts and discards samples   test=core_reset                fixed
     with tuser 0, and the stream hangs or is misplaced                until one has tuser, then applies the commit check.
S5   Port skew of 0.2 ns between the clock ports breaks       medium   The func constraints add 0.2 ns to the uncertainty of        sign-off timing of the func    fixed
     core-to-cfg hold paths that sign off with 20 ps                   every path between the clocks, setup and hold, and the       mode, integration notes
                                                                       integration notes state the same 0.2 ns.
==== ======================================================== ======== ============================================================ ============================== ==========

Review of the changed plan
==========================

The specification that came out of the two reviews above (lag per tile,
toggled events, FIFO of 16, asynchronous resets from synchronized resets)
was reviewed again in the same way. Cycle models of the tile and lag
sequencing (20,000 random tile sequences) and of the output credit were
run as part of it and found sound.

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
C1   A COMMIT written while the core is in reset gets OKAY    high     COMMIT answers SLVERR while CORE_RESET is 1. STATUS reads    test=core_reset                fixed
     and is lost, and firmware takes PENDING = 0 as taken              IDLE as 0 during a core reset.
C2   No constraint can relax the 40 ps limit of the SRAM      high     Drivers against the pins, the pins listed under              sign-off electrical check      open
     address pins: the timer keeps the Liberty's limit                 [[timing.macro_pin]], held to the design's 0.5 ns.
C3   A sticky clear lasts two core cycles, so an event in     medium   The core clears on the first edge of the pulse only.         test=axil (race swept; the     fixed
     the second cycle is cleared                                                                                                    bench cannot see the cycle)
C4   Vertical met4 straps cross the macros' met4 signal pins  medium   met4 straps stop short of the macros' north and south edges. sign-off routing and LVS       passes
C5   A table write at the pins when the core reset asserts    medium   Outcome stated: SLVERR, never performed after the reset, a   test=core_reset                passes
     is performed but answered SLVERR                                  write already at the macro keeps its value.
C6   At TAPS = 8 the kernel sum wraps in one corner            medium   v is defined modulo 2^20, in the RTL and the model alike.    model tests                    fixed
C7   "Access after a core reset" and "access in reset"        medium   In reset means the synchronizer's output (CORE_RESET).       test=core_reset                passes
     contradict each other for one cfg cycle
C8   A ready that depends on tuser in the tile-start state    medium   s_axis_tready is a register. A sample without tuser gets     test=framing, sign-off timing  passes
     makes an input-to-output path                                     one ready cycle, a tuser sample none until it may start.
C9   At L = 0 the read copy could precede the write copy of   medium   The read copy is planned in the gap after the write copy.    test=lag (fourth tile, L = 0)  passes
     the same tile
C10  "The read returns the written value" is wrong for        low      The read returns the value after the write; writes to ID     test=axil                      passes
     STICKY, COMMIT, TILE_LINES and refused writes                     and STATUS are ignored.
C11  After backpressure the read-to-port latency exceeds 12   low      The bound is stated for m_axis_tready high; the FIFO drains  test=workload                  passes
                                                                       in the next gap.
C12  Lag decreases cost throughput                            low      Stated: one line period per step down.                       test=lag                       passes
C13  Q, deramp and reramp sum widths unstated or wrong        low      Q modulo 2^30, sums exact at 33 and 37 bits.                 model tests                    fixed
C14  The phase error table did not add up                     low      Corrected to 2^-11 with the opposite-signed truncations.     model accuracy test            fixed
C15  SRAM timing rests on a typical-only view                 low      Marked as estimates, 10% derate on the macros.               sign-off timing                open
==== ======================================================== ======== ============================================================ ============================== ==========

Review of the eight-tap floorplan
=================================

The six-tap floorplan keeps these fixes, and the status column gives what
run r07 showed for each.

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
F1   176 limited SRAM pins: a buf_8 10 um away gives 52 ps,   high     One driver against each pin (38 to 40 ps at ss, estimate),   sign-off electrical check,     open
     an abutting chain 38 to 40 ps, against 40 ps                      pins listed with the reason.                                 floorplan check
F2   No met4 strap offset clears the macros' 107 met4 pins    medium   Straps stop short of the macros' north and south edges.      sign-off routing               passes
F3   Channels built as halos hold no rows, so capture flops   medium   Channels hold rows, with a halo of a few microns; the south  floorplan check, electrical    passes
     land 263 um from the dout pins (57 fF)                            strip gets about 120 um.
F4   Taps left out of the 48% arithmetic (49.0% actual)       medium   Taps counted; core and die stated apart.                     floorplan check (utilization)  passes
F5   The latency figure could be read as 10 or 11 cycles      low      Counted from the cycle of the read at the pins to the cycle  latency script                 passes
                                                                       on m_axis, both included: 11.
F6   The phasor's reramp data crosses 2.1 mm with no stage    low      The unfold register sits at the reramp; 6.5 to 7 ns of       sign-off timing                passes
                                                                       11.3 ns estimated.
F7   Orientations of u_phasor and u_lb4 missing; deramp       low      R0 for both; picture redrawn.                                floorplan check                fixed
     drawn apart from the phasor
==== ======================================================== ======== ============================================================ ============================== ==========

Review of the six-tap change
============================

The kernel length went from TAPS = 8 to TAPS = 6 after the RTL freeze, for
the size given in row S6. The changed specification and interface were
reviewed in the same way as the plan, with only the requirements and those
two documents in hand, after the first 6-tap layout (run r07) had been
made. The kernel window, rotator select and slot order at L = 0, L = 5 and
at the clamp edges, a lag decrease from 6 to 2, the line-buffer port use
in two consecutive periods, the coefficient ports, the kernel sum width,
latency, throughput, the 48% arithmetic, every channel width and the pin
counts per edge were worked through and held. The long paths across the
floorplan (up to about 3 mm) have no wire budget per millimetre in the
specification, so the review could show neither a pass nor a fault there.
Sign-off timing of run r07 meets them.

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
S6   The 8-tap build is 2,127 cells over the planned 38,000   medium   TAPS = 6 at commit 6304719 (36,525 cells, seven macros in    r07 synthesis count, floorplan fixed
     and needs an eighth macro, so its die is 5.93 mm2 where           rows of 3, 1 and 3), outline derived again from that netlist check, goals (die_area_um2)
     the planned size gives about 5.2 mm2
T1   The freeze was stated at 5786b96 while the frozen RTL    medium   The freeze is restated at 6304719. This review ran after the specification (Status)         fixed
     was said to be at TAPS = 6, and the change was recorded           first 6-tap layout (r07) and changed documents and one
     before its review                                                 comment only
T2   SRAM address and mask pins against the macro's 40 ps: 90 medium   None yet. The macro measures slew from 10% to 90% and the    sign-off electrical (held to   open
     of 154 over at tt_025C_1v80 (worst 43.6 ps, u_phasor              cells from 20% to 80%, so the timer scales the driver's slew the design's 0.5 ns)
     addr1[8]), all 154 at ss (worst 72 ps), none at ff                by 4/3 at the pin: the buf_6 gives 32.7 ps into 8.6 fF
                                                                       through 31 ohm, 43.6 ps at the pin. A buf_8 would give about
                                                                       29 ps by its tt table, about 39 ps at the pin, with no
                                                                       margin, and is too wide for one row under pins 5.4 um apart.
                                                                       Not tried at TAPS = 6
T3   The die-area goal of 5.35 mm2 had no source in the plan  low      The specification cites it from its sign-off limits with its goals (die_area_um2)           fixed
                                                                       derivation
T4   "With L = 3 every sample is clamped" is false for d =    low      Stated for d = 3.4 only                                      test=offsets                   fixed
     -1.5 (fd = -2 = lo, sel = 0)
T5   The 200 um column gaps were said to make room for the    low      The reason is restated: blocked channels for the port 1 data floorplan check                fixed
     rotator and kernel, which now have the open band                  and the table writes
==== ======================================================== ======== ============================================================ ============================== ==========

Review of the release 1.1 change
================================

Release 1.1 answers SLVERR to a write to ID or STATUS and gives ID the
version 0x02. Before the ECO script was written, the changed interface rows
were reviewed with only the requirements and the interface document in
hand. The change itself held: the ID value, every alias of both registers,
every strobe pattern, and writes during a core reset and while PENDING. The
seven faults below were at its edges, in rows that releases 1.0 and 1.1
share. Each was fixed in the interface document and gained a case in the
release 1.1 testbench (``eco/tb.patch``), which passes on both RTLs.

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
E1   A write waits behind a held B response while a read of   medium   A write is presented from the first cycle in which AW and W  test=axil (reads during a      fixed
     the same register arrives: the same-cycle row says the            are both valid. "Same address" means the same register. The  held ID write response return
     write goes first, the B row lets the read go first, and           write-first rule holds with no write response waiting. A     the value before the waiting
     aliases made "one address" unclear                                read served during a held response returns values before     write; write and read of ID
                                                                       the waiting write                                            and STATUS in one cycle)
E2   cfg reset while a write response is held with            medium   The response stays until it is taken or a cfg reset drops    test=cfg_reset (BVALID         fixed
     BREADY low: the row said BVALID stays until taken,                it. A core reset does not affect it                          drops), test=core_reset
     which the reset rule contradicts                                                                                               (kept through a core reset)
E3   PENDING 1, then a core reset: STATUS 0x8 hides PENDING,  medium   CORE_RESET reads 1 from the second core_clk edge after       test=core_reset (STATUS and    fixed
     the delay to CORE_RESET was not given, and a COMMIT in            core_rst_n falls to the second after it rises. PENDING is    COMMIT read after each edge,
     that gap had no stated outcome                                    cleared with it and stays 0 until the next COMMIT, and a     PENDING 0 until a new COMMIT)
                                                                       COMMIT written before CORE_RESET reads 1 is lost
E4   COMMIT write and STATUS read in one cycle: only          low      The write-first rule holds for any two addresses, so the     test=core_reset (COMMIT write  fixed
     same-address pairs were ordered, so PENDING in the read           read sees PENDING 1                                          beside a STATUS read)
     was undecided
E5   The alias rule covered awaddr alone, and a held R        low      araddr bits 1:0 are ignored too. With RREADY low, RVALID,    test=axil (ID at 0x0001 to     fixed
     response had no row (is a write accepted meanwhile?)              RRESP and RDATA stay, no further read is accepted, and a     0x0003, held read responses
                                                                       write is accepted and answered                               with a write answered)
E6   Tile-set write with WSTRB 0 while PENDING, COMMIT with   low      One rule: SLVERR depends on the address and the engine's     test=axil, test=core_reset,    fixed
     WSTRB 0 in core reset, table write with WSTRB 0 while             state, never on WSTRB or WDATA                               test=tables (WSTRB 0 cases)
     busy: SLVERR or OKAY was not stated
E7   TILE_LINES written a byte at a time from 16: byte 0 =    low      The floor of 16 applies after the strobes merge. The         test=axil (16, then 0x110)     fixed
     0x00 stores 16, then byte 1 = 0x01 gives 0x110 (272),             document gives the example and says N is written in one
     not 256                                                           write with WSTRB[1:0] = 11
==== ======================================================== ======== ============================================================ ============================== ==========

The testbench authors also listed outcomes of the register port that the
interface document left to guess: when a cfg reset drops a held response,
which clock the minimum reset length counts, when the port works again
after a cfg reset, what happens to a table access that a cfg reset cuts off,
when a read samples STATUS, the order of B and R, and a bound on the write
response latency. Each is now stated in "coreg: interface" as the release
1.1 RTL behaves, in the section named below, with cycle counts in cfg_clk
cycles, and each has a case in the release 1.1 testbench.

================================================ ============================ ================================================
Outcome                                          Section of the interface     Covered by
================================================ ============================ ================================================
A held B or R response is valid at the first two Resets, Ports (4 cycles of   test=cfg_reset (TILE_LINES read and TILE_CTRL
cfg_clk edges after cfg_rst_n falls and gone     the port's own clock)        write responses held into a reset of 4 cfg_clk
from the third                                                                cycles)
The first cycle after a cfg reset ends at the    Resets                       test=cfg_reset (a write presented as cfg_rst_n
third edge after cfg_rst_n rises, and a waiting                               rises, a read presented during the reset and a
access is taken at the fourth                                                 write presented after the release)
Ready and valid outputs are low from the third   Resets                       test=cfg_reset (the cases above, with BREADY and
edge after the fall through the third after the                               RREADY high after the reset, and the bench's
rise, and no stale response follows                                           monitor of the outputs during the reset)
A table access taken and not answered when a     Outcomes where requests meet test=cfg_reset (table writes and reads with
cfg reset asserts gets no response, and a write                               cfg_rst_n falling 0 to 3 edges after the
leaves the word old or new                                                    presentation)
A read samples STATUS at the edge after its AR   Registers (STATUS bits)      test=axil (CORE_RESET rising one core_clk cycle
handshake                                                                     before that edge is read, at that edge it is
                                                                              not)
B before R for a write and a read presented      AXI4-Lite port               test=axil (both readies low, then the responses
together, then either order                                                   taken read first, write first and together)
BVALID at edge 3 for a register and 6 for a      AXI4-Lite port               test=axil (idle port, and writes behind a
table word on an idle port, at most 8 and 11                                  register read and a table read), test=tables
behind another access                                                         (table accesses refused mid-burst)
================================================ ============================ ================================================

The held read response case keeps its earlier error message, so make test
still runs it on a copy of the release 1.1 RTL that keeps the response
through the reset and finds it failing. The new cases were also seen to
fail on copies of the release 1.1 RTL with one change each: response
registers that reset on the clock edge instead of asynchronously (held
BVALID and RVALID still high at the third edge after the fall, and a table
read answered after the reset), STATUS taken through one more register
(the read that should include CORE_RESET returns 0x1), and a read served
before a write presented at the same edge (the B and R order and the
write-first cases fail).

Three points are stated but not tested. The interface allows every reset
event to come one edge later when cfg_rst_n changes within the setup window
of the synchronizer's first stage. RTL simulation has no metastability, and
the bench changes cfg_rst_n a quarter period after an edge only, so that
case is not simulated. The wait of a write behind another write (at most 2
or 5 cycles) is not timed, because the bench's master never presents a
write before the previous one has been answered. A table access cut short
by a core reset is checked for SLVERR in test=core_reset, but its response
edge (no later than edge 6) is not.

Review of the electromigration method
=====================================

The specification's section Electromigration was reviewed before its check
was written, with only the requirements, the kit's current limits and layer
thicknesses, and the section in hand. The review recomputed the derating
(7.380e-5 1/K, factors 0.598, 0.698 and 0.814), the unit conversion to
A/cm2, the supply scale of 1.1375 and the leakage shares, and found them
right. It found that pairing 100 C with 1.95 V, the triangle of base s,
the rectified average against the DC figure, the whole-net charge as a
bound for each segment, and the larger of the two extractions' capacitance
are each pessimistic. It also noted that the LEF's cut-layer keyword means
mA/um2 while the kit's comments say per cut, so the check reads the
figures per cut. The faults below were found, and the section was changed
for each before the check was written. Runs r11 and r12 are the check on
releases 1.1 and 1.2.

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
M1   The limits were called a bound over the references'      high     The claim is made for n = 2 only. The report gives every     r11, r12 (column use n=1)      fixed
     range, but only at n = 2: at n = 1 (which the survey's            class's use at n = 1 beside the limit at n = 2
     data also fit) a met1 wire at 1.60 mA/um fails 1.002
     mA/um
M2   Mission life and junction temperature are assumed: a     medium   Stated as an assumption. The limits give the kit's own life  no run can cover it (the       open
     mission 1.5 times the kit's unstated life needs the               at 100 C, and a longer mission multiplies them by r^(-1/n)   requirements give no mission
     limits times 0.82                                                                                                              life)
M3   Black's factor applied to the RMS limits, which cap      low      Kept, as the pessimistic choice. A wire or cut over only the r11, r12 (column use 90C), the fixed
     self-heating: a 0.6 mA clock segment on 0.14 um met2              derated RMS limit is read against the kit's own 90 C figure  em rows of signoff/pending
     fails 3.649 mA/um but is inside the kit's 6.1                     before anything changes, and the report prints that reading
M4   Vias were never judged on RMS: a 300 fF clock trunk at   high     Each cut gets an RMS limit, its DC figure times the AC to DC tests/em_check.sh (heavy_net), fixed
     80 ps passes its single via1 cut at 0.098 mA average              ratio of the metal below it (0.378 mA for via at 100 C), and r11, r12
     while carrying 0.975 mA RMS                                       vias are judged on both
M5   Coupling charge undercounted: 60 fF of a 100 fF net's    medium   Ground capacitance plus twice the coupling capacitance, each r11, r12                       fixed
     wire capacitance is coupling, and a neighbour switching           the larger of the two extractions
     the other way makes it 160 fF
M6   Port nets lack their outside load: an output with 300 fF medium   The pin capacitance comes from static timing with the        r11, r12 (m_axis nets carry    fixed
     beyond its pin is computed at 0.034 mA instead of 0.69            constraints, which includes each output's set_load, and an   their 20 fF)
     mA                                                                input port's transition comes from the constraints' driving
                                                                       cell
M7   Glitches left out: a multiplier net at 0.5 transitions a medium   Every net but the clocks' is charged with three times its    r11, r12                       fixed
     cycle that really toggles 1.5 times fails where the               workload activity, as a stated allowance, not a bound
     method passes it
M8   The supply's RMS never checked: a met1 rail segment at   medium   The met1 rails and the via stacks to met4 are judged on an   r11, r12                       fixed
     0.40 mA average in 100 ps pulses has 3.6 mA RMS against           RMS bounded by a cycle's whole charge in one triangle of the
     1.75 mA                                                           shortest cell transition (12.1 ps). The macros' feeds and
                                                                       the straps carry the macros' current, whose waveform is not
                                                                       known, and are left out, as the section says
M9   Even share among a via's cuts: a 2x2 via4 at 5.6 mA      low      Each cut of a via with several cuts is charged with 1.25     r12 (the three-cut feeds)      fixed
     passes at 1.40 mA per cut, but a row taking 60% fails             times the mean
M10  Scaling a solved current by k for the cells but not the  low      The section says k applies to every current, the macros'     r11, r12                       fixed
     macros can't be done on one solve                                 included, which adds to their estimate
==== ======================================================== ======== ============================================================ ============================== ==========

Review of the charge along the routed tree
==========================================

Release 1.3 changed one part of the specification's Electromigration
section: a signal or clock net's wire pieces and vias are no longer each
charged with the whole net, but with what lies beyond them on the routed
tree seen from the driver. The changed section was reviewed before the
check adopted it, with only the requirements, the kit's current limits,
thicknesses and capacitance per layer, and the section in hand. The tree
walk that run r14 uses to place each item on its net had been written for
that analysis, and the findings below changed it before the check used it
for a verdict. The review confirmed that the charge beyond an element is
exactly what it moves on a tree, so the average current is right, that
charging a piece with all of its own capacitance is pessimistic, and that
the worked example's arithmetic held.

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
D1   Loops: only the piece that closes a loop kept the whole  high     Every element on a loop carries all that lies beyond the     tests/em_check.sh (tree_loop), fixed
     charge, so a via on the other path read 0 mA where it             loop's entry node, and the closing piece's capacitance       r14 (340 nets with loops)
     carries half of 300 fF (151%)                                     counts beyond that node
D2   A pin touched at two nodes split the tree: routing       high     A sink's pin conducts between its nodes. Pieces that the     r14 (6 nets routed through a   fixed
     beyond a pin went unreached, and the via before it read           walk does not reach, and their pins, are added to every      pin, no pin off the tree)
     8 fF where 128 fF pass (127%)                                     element and charged whole themselves
D3   Coupling spread by length: all 40 fF of coupling along   high     Only ground capacitance is shared by length. Twice the       r14                            fixed
     one branch gave its via 71% where 111% is right                   net's whole coupling is added to every element
D4   A branch near the driver charges during the steep start  high     An element with less than the whole charge takes as s the    r14                            fixed, but
     of the edge: 150 fF on the pin, 1 pF behind 200 ohm,              smaller of the driver's s and the fast Liberty transition                                   548 nets
     read 88% where a transient gives 130%                             of the driver cell into that element's own charge. Nets                                     keep s
                                                                       driven by a macro or a port have no table and keep s, as
                                                                       the section states
D5   TAPER and split pieces had no stated width: a tapered    medium   A TAPER segment takes the layer's default width, TAPERRULE   r15 (the widened pieces)       fixed
     0.14 um piece of a double-width rule read at 60%                  its rule's width, and every piece its parent segment's
     instead of 121%
D6   Worked example: the activity (1.04e8) disagreed with     medium   The section says clocks take the workload's activity, less   the section                    fixed
     "two per cycle on the clocks", and the cuts on the pins           behind a clock gate, and names the mcon and the M1M2_PR cut
     are mcon cuts                                                     each with its own figure
D7   The comparison report was worded so that it read as      low      Reworded. Only the per-element figures decide the verdict    the section                    fixed
     charging each element with itself
D8   "The first wire pieces off it" undefined, output ports'  low      Every element that starts on the driver's pin or on a via    the section                    fixed
     load not placed, and the method's optimism unstated               stacked on it keeps the whole charge; an output port is a
                                                                       sink at its nodes; where the method reads lower than the
                                                                       whole-net charge is stated
==== ======================================================== ======== ============================================================ ============================== ==========


Review of the release 2.0 plan
==============================

Release 2.0 lays release 1.1's netlist out again with a clock tree and
driver loads planned from the electromigration limits (the
specification's "Clock tree", "Signal drivers" and "Layout of release
2.0"). The plan was reviewed before the tree was built, with only the
requirements, the kit's technology LEF and Liberty, and those sections in
hand. The review recomputed the limits (0.378 mA a via cut, 0.469 mA an
mcon at 100 C), every row of the clock and signal tables, the worked
example, the typical-corner slews and the 12-sink leaf budget, and found
them right. Its findings are about the tree builder's settings and the
cases that the tables left out. The layout then showed that the blanket
driver limit of R3 and R4 could not be met (runs r17 and r18), and the
repair's choice of buffers was the cause that mattered (run r19).

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
R1   One load share for every cell gave clkinv_8 100 fF of    high     The tree takes clkbuf_4 and clkbuf_8 only, with no           r17, r19 (EM gate: clock via   fixed
     the builder's estimate against its 86 fF figure (105%             inverters                                                    at 75.3% of its limit)
     on a trunk of wire)
R2   "70 fF estimated reads at most 88 fF switched" held only high     The share is 0.10 (clkbuf_8 59 fF, clkbuf_4 33 fF), so a net r19 (EM gate), the tree        fixed
     for nets half pin and half wire; a trunk of wire at 70            of wire alone at 1.5 times its estimate stays under 90 fF.   stage's report (worst 97% of
     fF reads 101 to 105 fF                                            The tree stage reports each net's estimate at 1.5            its figure, none over)
                                                                       times against its cell's figure
R3   Driver limits applied to the repair's estimate: an inv_8 high     The estimate is taken 1.5 times over, and inverters are      r17, r18                       superseded
     at 46 fF estimated reads 69 fF switched (106%), and a             figured at the table's sharpest input edge (inv_8 37 fF).    (see R15)
     sharp input edge lowers the inv_8 figure to 37 fF                 A blanket limit on every driver could not be met (R15)
R4   Behind the SRAMs' falling-edge read data, logic can      medium   The budget takes 5e8 in the fan-out of the SRAM outputs up   r17, r18, r19                  fixed
     toggle twice a cycle (n = 5e8): inv_8 at 45 fF reads              to the next registers. The routed check with the workload's  (EM gate)
     111%                                                              own activity decides
R5   An SRAM clock pin on a register leaf: 94 fF on the leaf  medium   Each SRAM clock pin gets its own clkbuf_4 beside it, fed     r17, r19 (14 SRAM leaves,      fixed
     and about 150 ps at its registers; resizing had nowhere           from the net that feeds the nearest leaf of its wrapper.     none over)
     to go and could turn a buffer into an inverter                    No register leaf carries a macro pin, and nothing is
                                                                       resized
R6   The root buffer was unnamed; a clkbuf_16 root at 150 fF  medium   The root buffer is clkbuf_8, under the same load limit       r19 (EM gate)                  fixed
     would read 128%
R7   sdlclkp_4 GCLK reaches 172 ps at the typical corner      medium   The gate outputs drive tree buffers only, and the tree       r19 (sign-off clocks check:    fixed
     into a 12-sink cluster                                            stage's report covers their nets                             135 ps at a register)
R8   A gated branch at full activity reads 1.27 times its     medium   The budget takes core_clk's full rate on every clock net;    the section                    fixed
     workload figure                                                   the check keeps the workload's activity, as its method says
R9   Nets driven by input ports have no limit                 medium   Every input has the constraints' driving cell (buf_4) and a  r19 (EM gate)                  fixed
                                                                       buffer at its pin, so its net is a few um long
R10  An EM ECO that inserts buffers on the routed tree moves  medium   The EM ECO stage adds cuts only, from a committed list, and  r19 (empty list)               fixed
     latency with no timing rerun, and has no bound                    sign-off times the result. A net that needs a split goes
                                                                       back to the route stage's repair
R11  Double spacing on met4 blocks no track (the gap between  medium   Spacing 0.60 um on met3 and 0.64 um on met4, so the next     r19 (congestion map)           fixed
     met4 tracks is 0.62 um, over the 0.60 rule)                       track on each side of a clock wire stays free on both
R12  The cfg_clk root chain is balanced at the slow corner    low      Stated in the section. Hold repair covers the crossings at   r19 (sign-off hold in both     fixed
     only: about 90 ps early at the fast corner for each ns            both corners                                                 modes)
     of chain
R13  Macro outputs have no figure (typical-only view, slews   low      The read-data nets end at the capture registers beside the   r19 (EM gate)                  fixed
     10% to 90%)                                                       macros and are judged by the routed check with the
                                                                       macro's transition, as the method states
R14  A clkbuf_4 leaf at 40 fF estimated has no slew margin    low      The share of 0.10 gives clkbuf_4 33 fF                       r19 (sign-off clocks check)    fixed
R15  (From the layout, not the review.) A limit on every      high     The blanket limit is dropped. The repair picks no buffer or  r17, r18, r19                  fixed
     signal driver at the highest rate put 5,127 nets over             inverter above drive 4 for the nets it splits, so its own
     and the repair's own buf_8 buffers became the only nets           buffers drive long wires with slow edges. The routed check
     over their limits (117.5%). Three passes of it left               with the workload's activity passes at 99.0%
     2,811 nets over and setup at -9.1 ns
==== ======================================================== ======== ============================================================ ============================== ==========

Review of the release 2.1 plan
==============================

Release 2.1 rebuilds release 2.0's clock tree on drivers planned with
several cuts (the specification's "Clock tree", Release 2.1, "Signal
drivers" and "Layout of release 2.1"). The plan was reviewed with only
the requirements, the kit's technology LEF, cell LEF and Liberty, the
changed sections and the release's targets in hand. The review
recomputed the limits at 100 C, the mcon and via counts on every tree
cell's bar, every column of the budget table, the worked example, the
stack cap of 0.496 mA, the load limits over 1.639, the typical slews and
the Elmore figure, and found them right. Its findings are about what the
plan did not cover. Trial trees and the first routed trials
were built while the review was under way (run r22 lists them). The
layout of run r22 was built after it, with the fixes below.

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
V1   The sink end is not budgeted: a register's single via    high     Left to the routed check, which charges each sink element    r22 (gate: sink mcon 47.9%)    fixed
     carries its pin and twice the net's whole coupling,               with the net's whole coupling. The gate reports the worst
     79% to 98% for a clkbuf_8 or clkinv_8 net at its planned          clock element of every class
     load
V2   No polarity rule: an SRAM tap ahead of a leaf inverter   high     A macro that taps the net ahead of a leaf inverter takes a   r22 (14 SRAM taps, all         fixed
     is clocked half a cycle off, and an odd inversion ahead           clkinv_4. The tree stage walks every clock net from its      clkinv_4; no net inverted)
     of a clock gate puts its latch in the wrong phase                 port and stops on a net that reaches a register, a macro
                                                                       or a clock gate inverted
V3   The cfg_clk chain and the root called release 2.0's:     high     The chain is grown afresh each run until the mean arrivals   r22 (tree stage: core_clk      fixed
     kept as sized, cfg_clk lands 4 ns late; the root's                agree within 50 ps. The root's reason is the sharpest edge   3.769 ns, cfg_clk 3.731 ns)
     reason ("largest current") is wrong                               into the long root net
V4   The calibration's tail, larger nets than it was taken    high     The EM gate on the routed 2.1 layout decides, with every     r22 (gate: clock via 99.4%,    fixed
     on, or a tapered first piece push the via2 and 0.17 um            element over 90% on the committed list. The calibration      met2 97.9%); r23 (list of 28
     met1 stack over 90%                                               is repeated on the 2.1 tree in the record                    elements laid, gate 89.9%;
                                                                                                                                    clock via2 78.8%; 2.1 tree
                                                                                                                                    p95 within the plan's but
                                                                                                                                    leaf 1.343 and SRAM leaf
                                                                                                                                    1.131)
V5   The clock gates are outside the budget (sdlclkp_4 at     high     The gates are planned like tree cells (sdlclkp_1 to 4 in     r22 (driver cut check covers   fixed
     150 fF reads 98% of a single via cut)                             the cut budget), get their access window and their rows,     the 3 gates)
                                                                       and the driver cut check covers them
V6   Nets displaced by the rows are rerouted after the ECO    high     The driver cut stage runs right after detailed routing,      r22                            fixed
     rounds, with no repair after them                                 and the ECO rounds of release 2.0 follow it. The clock
                                                                       nets and their cells are kept out of those rounds, so
                                                                       the rows stay
V7   The 1.25 share assumes one array; an added via beside    medium   The router's via is replaced by one generated via of the     r22 (driver cut check)         fixed; the
     the router's would read 131% by the loop rule. A row              row, never added beside it. The uneven feed along li1 is                                    li1 feed is
     fed from one end of the li1 bar puts about 74% on the             not modelled: the output's fingers join the bar along its                                   listed
     end cut                                                           length, not at one end, and the check keeps the method's
                                                                       share
V8   Leaf slew at typical rests on one ratio; slew inside     medium   Sign-off's clock slew and signal slew checks judge both      r22 (sign-off clocks and       fixed
     the tree is not set (clkbuf_4 at 230 fF reads 1.05 ns at                                                                       electrical checks pass)
     the slow corner)
V9   Repair may still size gates to drive 8 (nor2_8 at 100 fF medium   The gate lists every signal element over 90% from the 2.1    r22 (gate: net2341 via         fixed
     reads 130%); em_fix.tsv from 2.0 goes stale                       layout itself, and a stage after the cut rounds applies the  97.7%, list empty); r23
                                                                       list by the cut stage's method, where its positions hold     (net2341 78.6%, worst signal
                                                                                                                                    element 89.9%)
V10  Pin access under the blockages is tight, and an          medium   The blockages leave the bar open within 0.17 um of it, and   r22 (no pin without access,    fixed
     inverter's input sits inside the blocked ring                     an inverter's input is blocked only where it would crowd     2 of 1,024 drivers routed
                                                                       the row. A driver that finds no room is routed again with    again)
                                                                       its blockages and a blockage on its old first via
V11  The load share of 0.10 and the skew row are not stated   low      The share is 1.0 on the Liberty copy, and the skew row is    the section                    fixed
                                                                       in the table
==== ======================================================== ======== ============================================================ ============================== ==========

Review of the 100 MHz grade
===========================

Release 3.0 runs the engine at core_clk 10.0 ns ("coreg: azimuth
coregistration engine", 100 MHz grade). Its plan was reviewed on the RTL
of run r31, before the RTL was frozen, with only the requirements, the
grade's locked limits and the grade's section of the specification in
hand. The review recomputed the cycle budget (7.734 ns for logic and wire
as timed), every row of the port table, the SRAM half cycle (2.977 ns),
the request side (8.0 ns), the macro power at 100 MHz (9.6 mW), the EM
rates (2.0e8 transitions a second on core_clk), the cell and register
counts and the latency, and found them right. Its findings are below,
with what was done about each. Runs r32 to r35 are the grade's layouts
(``runs/``).

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
G1   The port budgets do not say which edge they count from.  high     The constraints take the reference from sign-off's SDC       sign-off slack and clocks      fixed
     Counted from the clock pin with a 4.0 ns tree, m_axis             helper, the mean clock arrival at the port registers, set    (port_skew) at ss, tt and ff
     outputs keep -0.385 ns before any logic; a fixed                  again for each corner in the session that reads the SDC. The
     reference from ss would break hold at ff                          specification says so
G2   The drop-in for release 1.3 is claimed but not shown:    medium   The pins, their order and the outline come from release      sign-off frozen (ports, pins,  fixed
     pins, insertion delay against 1.3's, and what of 1.2 and          1.3's routed DEF and sign-off's frozen check holds them.     pin_order, outline)
     1.3 the grade keeps                                               Releases 1.2 and 1.3 changed metal only, so 1.3's logic is
                                                                       1.1's. "coreg: integration notes", Release 3.0, gives the
                                                                       insertion delay per corner against 1.3's
G3   No bound on the skew of port registers against the       medium   Sign-off's port skew check bounds it (0.5 ns in func). The   sign-off clocks (port_skew)    fixed
     reference; OCV is right only at the mean                          north row's port 1 registers, which first hung on chains of
                                                                       their own, read 1.53 ns there (run r33) and now have trees
                                                                       balanced to the main tree's mean (0.257 ns, run r35)
G4   m_axis_tready crosses 1.7 mm to the ingest with 3.56 ns; high     Routed timing decided, and the pop was not registered. The   sign-off slack, routed unit    met; thin
     the change removes logic but keeps the wire                       cone is the release's worst setup path, +0.294 ns at ss by   report (run r35)               margin
                                                                       sign-off (m_axis_tready to u_ingest.idle, run r35), and
                                                                       s_axis_tvalid's cone follows at about +0.39 ns in the routed
                                                                       unit report
G5   The phase calculators' next stage gains a 4-operand sum  medium   Routed timing decided: the phase generator's worst endpoint  routed unit report (run r35)   fixed
     and a 35-bit add with no slack given                              is +0.475 ns (a byte part of the product, run r35), so its
                                                                       later stages have more
G6   "Function unchanged" has no stated proof; new registers  medium   The ingest keeps every register and is proved equal to       tests/grade_equiv.sh; locked   fixed; the
     cannot be matched; X on tvalid in reset; rare branches            release 1.1's register by register. The phase calculator is  bench (12 runs); sign-off rtl, calculator
     leave mutants                                                     compared cycle by cycle over 300,000 operand pairs, since a  equiv, mutants; own reset_x    is
                                                                       proof of its multipliers did not end. Both checks fail on a  check                          compared,
                                                                       copy with one operator changed. Sign-off's mutants check                                    not proved
                                                                       caught every mutant, and the reset X check passes on the
                                                                       routed netlist
G7   Cross-clock setup is not in the cycle table (7.48 ns     medium   The constraints add 0.2 ns between the clocks, and sign-off  sign-off slack                 fixed
     left), and s_axil ports must be caught on cfg_clk                 times every path between them at ss. The AXI4-Lite ports are
                                                                       constrained on cfg_clk
G8   Hold at ff is not worked: inputs at 0 ns minimum delay,  high     Sign-off's hold check at ff in both modes (+0.109 ns, run    sign-off slack (hold, func and fixed
     paths between the clocks, scan shift, SRAM inputs                 r35) and the own hold share check (2.56%) decide. Scan keeps shift), own hold_share and
                                                                       its lockup latch between the trees, and the own scan shift   scan_shift checks
                                                                       check runs all eight chains on the routed netlist
G9   The SRAM half cycle has no duty-cycle term and rests on  low      Left as an estimate, as every SRAM figure. The path keeps    sign-off slack (estimate)      open
     a typical view                                                    more than 1 ns at placement
G10  The inverter pair's 7 ps margin at the pin is unproven,  medium   The own check holds every address and mask pin to 40 ps at   own sram_pin_slew check on     fixed; no
     and the 4/3 scaling assumes a linear ramp                         tt on sign-off's typical parasitics, in the macro's own      sign-off's tt parasitics       SPICE run
                                                                       thresholds (worst 33.6 ps, run r35). No SPICE run was made
G11  Utilization after the larger netlist is not stated       medium   The floorplan reports 48.2% expected at the start, and the   floorplan stage, own floorplan fixed
                                                                       own floorplan check holds 46% to 52% on the routed block     check
                                                                       (50.9%)
G12  IR drop, EM and clock power at 100 MHz are not           medium   Sign-off's IR check uses 9.6 mW macros, the cut budget and   sign-off ir and power; EM gate fixed
     estimated; signal toggle rates are not given                      the EM gate charge core_clk at 2.0e8 transitions a second,   at 100 MHz
                                                                       and signal nets take sign-off's workload activity
G13  The forward-difference accumulator's slack is not given  medium   Routed timing decided: the accumulators are in the phase     routed unit report (run r35)   fixed
                                                                       generator, whose worst endpoint is +0.475 ns (run r35)
G14  scan_en and scan_mode are said to be untimed in func,    low      Both are held at 0 by case analysis in func, and the scan    sign-off constrained           fixed
     while the limits give scan_* a budget                             inputs are timed at 40% of the period
==== ======================================================== ======== ============================================================ ============================== ==========

Row T2 of the review of the six-tap change stays open for releases 1.0 to
2.1 (release 2.1 by the grade's own check: 85 of 154 pins over 40 ps,
run r37). In release 3.0 the inverter pairs bring every pin under it
(worst 33.6 ps, run r35).

Faults found in the released RTL
================================

Two faults of the tile start were shown on the RTL that releases 1.0 to
3.0 share (release 1.1's, and the grade's own ingest), each with an input
given edge by edge. Both are mended in the RTL of releases 2.2 and 3.1
(``mend/``), and each has a bench sweep that fails on releases 1.1 and 3.0
and passes on releases 2.2 and 3.1 (run r39).

==== ======================================================== ======== ============================================================ ============================== ==========
Item Failing case                                             Severity Fix                                                          Covered by                     Status
==== ======================================================== ======== ============================================================ ============================== ==========
F1   Set committed, cfg_rst_n falls, and the tile's first     high     The phase generator copies the seeds on every edge of the    test=cfg_reset (sweep of the   fixed in
     sample is taken at the edge at which the cfg reset                tile-start state, so the last copy is taken at the tile      first sample across the reset, 2.2 and 3.1
     asserts: the tile runs with the committed lines, lag              start with the lines, lag and LAST                           every output checked);
     and LAST but with all twelve seeds 0, and no bit                                                                               tests/tile_start_cases.sh
     reports it
F2   Table write taken while IDLE is 1, and the tile's first  medium   The register file holds the ingest's tile start off in the   test=tables (sweep of the      fixed in
     sample at the edge at which the register file hands it            cfg_clk cycle in which it takes a table access on IDLE       first sample across the        2.2 and 3.1
     to the core: the tile starts and the write is refused                                                                          write's edges, response, edge
     with SLVERR at edge 4, a latency the interface does not                                                                        and word checked);
     list                                                                                                                           tests/tile_start_cases.sh
==== ======================================================== ======== ============================================================ ============================== ==========
