=====================================
coreg: azimuth coregistration engine
=====================================

The coreg engine aligns each slave burst of a TOPS acquisition to the master
grid in azimuth. It sits between the SLC focusing block and the interferogram
block of the onboard InSAR processor. Samples arrive as tiles of 256 range
bins, line after line. The engine removes the steering-induced Doppler phase
(deramp), resamples every range bin in azimuth with a six-tap kernel, and
puts the phase ramp back at the resampled position (reramp). One complex
sample enters and one leaves per core_clk cycle, and every 256-sample line is
followed by a gap of at least 16 cycles, so a line takes 272 cycles.

The block is implemented flat in sky130hd at 83.3 MHz, with seven
sky130_sram_2kbyte_1rw1r_32x512_8 macros and about 36,500 cells. The ports
and registers are given in the companion document "coreg: interface".
This document is the reference for the RTL, the reference model and the
testbench.

Status
======

RTL freeze: the RTL (``rtl/``) is frozen at commit 6304719. It is the RTL
first frozen at commit 5786b96, at TAPS = 8, with the package parameter set
to TAPS = 6 for the cell count and die size given under Units. The
reference model's constant, the generated test cases and the benches'
expected ID changed with it. Row S6 of "Design review" records the change.
A later change to the RTL names the sign-off report line, review finding or
failing test that asks for it. The outline below is derived from the cell
area of the frozen RTL ("Outline at RTL freeze").

Release 1.1 changes the register file only: a write to ID or STATUS
answers SLVERR, and ID's version field reads 0x02. ``rtl/`` stays as
frozen for release 1.0. The change is a patch in ``eco/`` that the build
applies to a copy, and an ECO on the routed release 1.0 layout (run r09).

Release 1.2 changes the supply grid only: each macro feed gets three via4
cuts, for the electromigration limits below (run r12). Its logic is
release 1.1's.

Release 1.3 changes wiring at the drivers of the nets that were over those
limits: single cuts become vias of two or three cuts, and a few met1 and
met2 pieces are drawn wider (run r15). Its logic is release 1.1's.
The reference model has no register file, so it is unchanged.

Release 2.0 lays release 1.1's netlist out again, on the same die, pins
and macro places, with a clock tree and driver loads planned from the
electromigration limits ("Clock tree" and "Signal drivers" below) and the
macro feeds' three via4 cuts built by the grid stage itself. Its logic,
bench and model are release 1.1's. The plan is under "Layout of release
2.0".

Normal operation
================

Firmware loads the phasor and coefficient tables while the engine is idle.
For each tile it writes a register set (the tile's line count N, the lag L,
the last-tile flag and the seeds of three range polynomials) and sets the
commit bit. When the first sample of a tile is presented (``s_axis_tuser``
high), the engine copies the committed set, clears the commit bit, and
starts accepting the tile. Firmware can then write the set of the next tile.

Each input line w of a tile is deramped and written into the line buffer,
which holds the last TAPS + 2 = 8 lines. At the same time, and at the same
range bin, the engine reads the seven other lines and produces one sample of
output line m = w - L of the tile on the read side. The read side keeps its
own copy of the register set, so the last L lines of tile T are produced
while the first L lines of tile T+1 are written. After the last tile of a
burst the engine runs L flush line periods with ``s_axis_tready`` low to
produce the remaining lines, then returns to idle.

A worked example: with TAPS = 6, L = 5, N = 16 and an offset d near 0.3
lines, floor(d) = 0 = L - 5 lies in the kernel window ("Offset, rotator select and kernel row"), and the
kernel of output line m weights input lines m - 2 to m + 3. Output line 0 of
a tile is produced while input line 5 is written, and its taps on lines -2
and -1 are zero. Output line 15 is produced while input line 4 of the next
tile is written (or during the fifth flush period, for the last tile), and
its taps on lines 16 to 18 are zero.

Units
=====

================== ================= =========================================================
Unit               Module            Job
================== ================= =========================================================
Stream ingest      coreg_ingest      s_axis handshake, framing, line gap, flush periods,
                                     output credit, line and tile sequencing for both sides,
                                     sticky status
Phase and offset   coreg_phase_gen   forward-difference evaluation of k, t_ref and d for the
generator                            write and read sides, deramp and reramp phases, kernel
                                     row, rotator select and tap validity
Phasor lookup      coreg_phasor      phasor macro, quadrant unfolding for both ports
Deramp             coreg_deramp      multiply by the conjugate phasor, rounding, saturation
Line buffer        coreg_line_buffer four macros, one write and seven reads per cycle
Rotator            coreg_rotator     selects TAPS lines out of TAPS + 1 and zeroes invalid taps
Coefficient store  coreg_coef_store  two macros, one kernel row per 1/256-line phase
Kernel             coreg_kernel      TAPS complex-by-real products and their sum
Reramp             coreg_reramp      multiply by the phasor at the resampled position
Output             coreg_output      rounding, saturation, output FIFO, m_axis
Table port         coreg_table_port  core end of the table access bridge
Register file      coreg_regs        AXI4-Lite slave, register sets, status, table bridge
================== ================= =========================================================

The SRAM macros, clock gates and reset synchronizers sit behind the wrappers
coreg_sram_512x32, coreg_clock_gate and coreg_reset_sync. The kernel length
is the package parameter ``TAPS`` (4 to 8, even). The line buffer holds
TAPS + 2 lines in (TAPS + 2) / 2 macros, and TAPS + 1 of them are read.

The trial synthesis (run r01) counted 35,897 cells at TAPS = 6 and 39,761
at TAPS = 8, and TAPS was first set to 8, the nearer to the planned 38,000.
The RTL first frozen at commit 5786b96 gave 40,127 cells at TAPS = 8 (run r05),
2,127 over the planned 38,000, and needed an eighth macro. Synthesized at
TAPS = 6, the same RTL gives 36,525 cells (run r07), 1,475 under, with the
seven macros of the plan, and a die about 12% smaller (5.24 mm2 in run r07
against 5.93 mm2 in run r06). TAPS is therefore 6, and the RTL is frozen
again with it (see Status). The counts by unit are in the runs table (run
r07).

Sequencing
==========

Line periods
------------

The engine counts line periods: every input line and every flush line is one
period, and a period is 256 beats followed by a gap of 16 cycles. A beat is
one accepted input sample, or one internal step of a flush period. The
period counter g, modulo TAPS + 2, names the line-buffer slot that the
period writes (slot g mod 8 at TAPS = 6). During period g the read side
reads the other seven slots, which hold periods g - 7 to g - 1.

The gap starts after the beat of bin 255 and lasts exactly 16 cycles when the
input is ready. ``s_axis_tready`` is low in the gap for every sample of a
tile. After a tile's last line or a burst's last flush line, a sample without
``s_axis_tuser`` can be accepted and discarded from the second cycle after
that beat. The accumulators of the polynomial evaluators are reseeded at bin 0
of every line, when its first sample is accepted, so a longer gap (a stalled
input) never changes a result.

Tile start and commit
---------------------

After reset, after the last line of a tile and after a burst's flush, the
engine expects a tile start. In that state:

* A sample without ``s_axis_tuser`` is accepted, at most every second cycle,
  and discarded. A discarded sample sets only the sticky DISCARD bit (never
  FRAMING) and leaves IDLE as it is. This is how the engine resynchronizes
  after a core reset in the middle of a tile.
* A sample with ``s_axis_tuser`` is held (``s_axis_tready`` low) until a
  register set is committed. The engine then copies the set into its write
  context and clears the commit bit.
* If the new tile continues a burst and its lag is smaller than that of the
  previous tile, the engine first runs L_prev - L_new flush periods. Without
  them the read side would owe two lines in one period (the last line of the
  old tile and line 0 of the new one).
* The sample is then accepted as bin 0 of line 0.

A table access in progress holds the engine in the tile-start state for the
cycles that it takes, so a table write never meets a running datapath.

Read side
---------

At the start of each period the read side chooses what to produce:

* the next line m + 1 of its current tile, if m < N_r - 1;
* otherwise line 0 of the tile that the write side is writing, if this period
  is input line L of that tile (the read side then copies that tile's set
  from the write context before the line's first beat, and after the write
  side has copied it, which matters at L = 0);
* otherwise nothing, and the period's beats produce no output.

Output lines with m < 0 are therefore never produced. When the lag grows from
one tile to the next, the read side idles for the difference. The last L
lines of the last tile are produced in the flush periods.

Burst end
---------

A tile whose set has the LAST bit ends the burst. After its last input line
the engine runs L flush periods and returns to the tile-start state of a new
burst. The line buffer is not cleared: the tap validity rule below keeps
every old line out of the new burst's output.

Lockstep and output credit
--------------------------

Both sides advance on the same beats, so a stall on either stream stops both.
A beat that produces an output sample needs a credit, and is taken only while
at most 15 samples lie between the beat and m_axis, FIFO included. There are
therefore never more than 16, the FIFO depth. With m_axis_tready high the
credit never runs out and the engine sustains 256 samples in 272 cycles. When
the credit runs out, ``s_axis_tready`` goes low and flush beats stop until the
output drains. Each step down in lag between the tiles of a burst costs one
line period of 272 cycles, so firmware keeps L constant within a burst where
the offsets allow it.

Framing checks
--------------

The engine counts bins and lines itself. A sample whose ``s_axis_tlast``
disagrees with bin 255, or a ``s_axis_tuser`` outside a tile start, sets the
sticky FRAMING bit. The flag is otherwise ignored, and the sample is taken at
the engine's own bin and line. On the output, ``m_axis_tlast`` marks bin 255
of every line and ``m_axis_tuser`` bin 0 of line 0 of every output tile.

Arithmetic
==========

All values are two's complement integers. ``>>>`` is an arithmetic shift
right (floor division by a power of two), and ``mod 2^n`` keeps the low n
bits. ``sat16`` clamps to -32768 to 32767.

Polynomials and forward differences
-----------------------------------

Each polynomial p is given by four 40-bit seeds S0 to S3: its value at bin 0
and its first, second and third forward differences there. At bin 0 of every
line the accumulators take the seeds (a0 = S0, a1 = S1, a2 = S2, a3 = S3).
The value for bin r is a0, and after every beat a0 += a1, a1 += a2,
a2 += a3, all at once and modulo 2^40. The add and its reseed mux close in
one cycle.

============ ===================== ====================== ================
Polynomial   Meaning               Scale                  Range
============ ===================== ====================== ================
K            Doppler centroid rate k = K * 2^-44 cycles    abs(k) < 2^-5
             k(r)                  per line squared
T            burst reference time  t_ref = T * 2^-24      abs(t_ref) < 2^15
             t_ref(r)              lines
D            azimuth offset d(r)   d = D * 2^-32 lines    abs(d) < 2^7
============ ===================== ====================== ================

The write side evaluates K and T, the read side K, T and D, each from its own
copy of a tile's seeds.

Phases
------

For input sample (w, r) and output sample (m, r), with 32-bit wrapping::

    U_w = ((w << 20) - (T >>> 4)) mod 2^32                  u in 2^-20 lines
    U_r = ((m << 20) + (D >>> 12) - (T >>> 4)) mod 2^32
    Q   = ((U * U) >>> 32) mod 2^30       U taken as signed, u^2 in 2^-8 lines^2
    Kt  = K >>> 10                 30-bit signed, k in 2^-34
    phi = ((Kt * Q + 2^31) mod 2^43) >> 32                  11 bits of a cycle

This is k u^2 / 2 modulo one cycle, rounded to 2^-11 of a cycle. The read
side uses the offset as evaluated, before the clamp below. Note that an out of
range u wraps, in the RTL and the model alike, and so does Q at U = -2^31,
which the truncations reach from within 2^-19 line of u = -2048.

Phasor
------

The phasor macro holds 512 words. Word i is cos and sin of 2 pi i / 2048 in
Q1.15, with cos in bits 15:0 and sin in bits 31:16 (firmware writes them,
normally rounded 32767 cos and 32767 sin). For a phase phi, with
q = phi[10:9], the word C, S = table[phi[8:0]] is unfolded as below.
Negation wraps in 16 bits.

=== ====== ======
q   cos    sin
=== ====== ======
0   C      S
1   -S     C
2   -C     -S
3   S      -C
=== ====== ======

Deramp
------

With the input sample x and the phasor (c, s) at phi_w::

    y.re = sat16((x.re * c + x.im * s + 2^14) >>> 15)
    y.im = sat16((x.im * c - x.re * s + 2^14) >>> 15)

The sums are exact (33 bits), whatever the table holds.

This multiplies by the conjugate of the phasor. A full-scale complex sample
rotated by 1/8 cycle reaches 46341, so the deramp saturates and sets the
sticky DERAMP_SAT bit. The line buffer stores y.im in bits 31:16 and y.re in
bits 15:0, the same format as the ports.

Offset, rotator select and kernel row
-------------------------------------

The kernel for output (m, r) covers lines n - TAPS/2 + 1 to n + TAPS/2 of the
output tile, with n = m + floor(d). These must lie in the lines that the
line buffer holds, w - TAPS - 1 to w - 1 with w = m + L, so floor(d) must lie
in a window::

    lo  = L - TAPS/2 - 2
    fd  = D >>> 32                        floor(d), 8 bits
    fd < lo:       sel = 0, row = 0,   CLAMP
    fd > lo + 1:   sel = 1, row = 255, CLAMP
    otherwise:     sel = fd - lo, row = D[31:24]

At TAPS = 6, lo = L - 5 and floor(d) may be L - 5 or L - 4, so d lies in
L - 5 <= d < L - 3, and the window's centre lies TAPS/2 + 1 = 4 lines below
the lag. For example, with d = 3.4 the lag must be 7 or 8 (floor(d) = 3 =
L - 4 or L - 5), and with d = 3.4 and L = 3 every sample is clamped. A clamped offset
goes to the nearer edge of the window, and the sticky CLAMP bit is set (for
beats that produce output).

Tap j (0 to TAPS - 1) weights output-tile line::

    n_j = m + L - TAPS - 1 + sel + j

and is zero unless 0 <= n_j <= N - 1. This keeps lines of the previous or
the next tile, flush periods and stale memory out of the result. In the
line buffer, tap j is slot (g + 1 + sel + j) mod (TAPS + 2) of period g. At
TAPS = 6, n_j = m + L - 7 + sel + j and the slot is (g + 1 + sel + j) mod 8.

Kernel
------

Coefficient c_j of row p is a 12-bit signed value in Q1.10 (1.0 is 1024).
With x_j the tap's line-buffer sample::

    S.re = sum over j of c_j * x_j.re          and S.im alike
    v    = ((S + 2^9) >>> 10) mod 2^20         20 bits

========== ========= ========================= ==========================
Macro      Words     Bits 11:0                 Bits 27:16
========== ========= ========================= ==========================
u_coef0    p         tap 0                     tap 1
u_coef0    256 + p   tap 2                     tap 3
u_coef1    p         tap 4                     tap 5
u_coef1    256 + p   tap 6 (TAPS = 8 only)     tap 7 (TAPS = 8 only)
========== ========= ========================= ==========================

The other bits of a coefficient word are stored and ignored. Port 0 of each
coefficient macro reads word p and port 1 reads word 256 + p, as far as the
kernel length needs. At TAPS = 6 three ports read in each beat (port 0 and
port 1 of u_coef0 and port 0 of u_coef1), and port 1 of u_coef1 stays idle:
words 256 to 511 of u_coef1 are kept for firmware and never reach the
kernel. At TAPS = 8 all four ports would read.

Reramp and output
-----------------

With the phasor (c, s) at phi_r::

    z.re = sat16((v.re * c - v.im * s + 2^14) >>> 15)
    z.im = sat16((v.re * s + v.im * c + 2^14) >>> 15)

The sums are exact (37 bits).

A saturation sets the sticky RERAMP_SAT bit.

Word widths
-----------

The widths follow from a stated accuracy: the phase is within 2^-11 cycle
(0.18 degree) of k u^2 / 2 for the polynomials that the seeds define, and
the kernel position is within 1/256 line of m + d, for abs(u) < 2048 - 2^-19
lines and the ranges in the polynomial table.

==================================== ============================== ============
Step                                 Bound                          Phase error
==================================== ============================== ============
u to 2^-20 (T >>> 4, D >>> 12)       abs(k u) 2^-20                 2^-14
u^2 to 2^-8 (Q)                      abs(k) / 2 * 2^-8              2^-14
k to 2^-34 (Kt)                      2^-34 u^2 / 2                  2^-13
rounding to 11 bits                  half an LSB                    2^-12
total                                                               2^-11
==================================== ============================== ============

The two truncations of u round in opposite directions, so together they stay
within 2^-20 line. The forward differences are exact (modulo 2^40), so the evaluated polynomial
is exactly the one that the seeds define. Its representable resolution is a
firmware matter: a third difference of one LSB of K changes k by about
C(255, 3) LSB = 2^-22.6 at bin 255, so firmware fits cubic terms of k with
that in mind. The kernel row truncates d to 1/256 line, which sets the
offset error. The line-buffer and port formats are 16-bit, so the deramp and
reramp round and saturate. The kernel's 20-bit result holds any sum of six
taps: the largest magnitude is 6 x 2048 x 32768 / 1024 = 393,216, below
2^19 = 524,288. At TAPS = 8 it would wrap in one corner (every coefficient
-2048 on every sample -32768), which no interpolation kernel reaches.

Memories
========

All seven macros are sky130_sram_2kbyte_1rw1r_32x512_8. Port 0 reads or
writes, port 1 reads. The macro registers its inputs on the rising edge and
its read data appears about 0.4 ns after the falling edge (0.38 to 0.53 ns
in the only view the kit ships, typical at 1.8 V and 25 C, so every macro
timing figure in this project is an estimate), so the wrapper
registers every request at the macro pins and captures read data in a
register beside the macro with no logic in front of it. A request presented
to the wrapper in cycle t returns its data in cycle t + 3. In scan mode the
wrapper holds both chip selects inactive, so shift never writes a macro.

============== ================================== ============================== ==============================
Instance       Contents                           Port 0                         Port 1
============== ================================== ============================== ==============================
u_lb0 to u_lb3 slot 2k at words 0-255, slot 2k+1  write of the period's slot, or read of the slot that port 0
               at words 256-511                   read of slot 2k                does not serve
u_coef0        kernel rows (table above)          read of word p, firmware       read of word 256 + p
                                                  access
u_coef1        kernel rows (table above)          read of word p, firmware       idle at TAPS = 6 (read of
                                                  access                         word 256 + p at TAPS = 8)
u_phasor       512 first-quadrant phasors         deramp read, firmware access   reramp read
============== ================================== ============================== ==============================

The macro that holds the period's write slot reads its other slot on port 1,
and the three other macros read both slots, so seven reads and one write
happen in every cycle of a period. Writes trail their beat by 13 cycles and
reads by 2, and the gap is 16 cycles, so the last write of a period reaches
the macro before the first read of the next period, and no port is asked for
two things in one cycle.

Pipeline
========

Cycle 0 is the cycle after a beat, when coreg_ingest presents the beat's
registered bin, line, slot and sample. Every later stage runs without stalls.

===== ===================================== =====================================
Cycle Write side                            Read side
===== ===================================== =====================================
0     sample and bin registered, K and T    bin and line registered, K, T and D
      selected (seed or accumulator), U_w   selected, U_r, window compare
1     square                                line-buffer and coefficient requests,
                                            square, sel, row and tap validity
2     square                                line-buffer read at the macro pins
3     multiply                              multiply
4     multiply, phi_w                       slots and coefficients captured,
                                            rotator, multiply, phi_r
5     phasor port 0 request                 kernel products, phasor port 1 request
6     (phasor read)                         kernel products
7     (phasor capture)                      kernel sum
8     quadrant unfold                       kernel sum, quadrant unfold
9     deramp products                       reramp products
10    deramp sum                            reramp sum
11    rounding and saturation               rounding and saturation, FIFO write
12    line-buffer write request             sample at the FIFO head, on m_axis
13    line-buffer write at the macro pins
===== ===================================== =====================================

Line-buffer read to output port takes 11 cycles, counted from the cycle in
which the read address is at the macro pins (cycle 2) to the cycle in which
the sample is on m_axis (cycle 12), both included, when the FIFO is empty.
This is within the bound of
12, and the interferogram block can align to it by a fixed delay. The bound
holds while m_axis_tready is high. After m_axis_tready has been low, samples
wait in the FIFO until the next line gap drains it. From beat to FIFO the
pipeline holds up to 12 samples, which sets the FIFO depth of 16.

Clocks, resets and modes
========================

============ =============== ============================================ ==================================
Clock        Period          Source                                       Registers
============ =============== ============================================ ==================================
core_clk     12.0 ns         input port, chip clock generator             datapath, line buffer, macros
cfg_clk      24.0 ns         input port, core_clk's source divided by two register file, AXI4-Lite
============ =============== ============================================ ==================================

The clocks are synchronous: every cfg_clk rising edge coincides with a
core_clk rising edge at the chip's generator. Paths between them are timed
as ordinary single-cycle paths, and register values cross directly. The chip
must hold the arrival skew between the two clock ports within 0.2 ns, and
the constraints add 0.2 ns to the uncertainty of every path between the two
clocks, for setup and hold, so the block's sign-off covers that skew.

Events that cross
-----------------

Every event that crosses between the domains is a level that stays until the
other side has acted on it, so the ratio of the clocks and the parity of a
stall do not matter.

* Commit: the register file toggles a request bit when firmware commits, and
  the core toggles an acknowledge bit when it copies the set. The set is
  pending while the two differ.
* Table access: a request toggle with address and data from cfg_clk, and an
  acknowledge toggle with read data and an error bit from core_clk. In the
  cfg_clk cycle in which the register file takes an access on IDLE, it also
  holds the core's tile start off, so the two never act on the same IDLE
  differently.
* Sticky status: the core keeps the bits as levels, and the register file
  reads them directly. A clear from firmware is a write pulse of one cfg_clk
  cycle (two core_clk cycles), and the core acts on its first core_clk
  edge only, so an event in the second cycle is kept. When an event and a
  clear meet, the bit stays set.

Resets
------

Each domain has an active-low reset port, core_rst_n and cfg_rst_n, and a
two-stage synchronizer in its domain that asserts and releases on its own
clock edge. Every register that needs a reset takes the synchronizer's
output on its asynchronous reset pin, so a register behind a clock gate is
reset even when the gate is closed. A port reset must stay low for at least
four cycles of its clock. Both clocks run free during reset.

================ ================================================================
Reset            Effect
================ ================================================================
core alone       Aborts both streams and empties the pipeline, clears the sticky
                 bits, the commit handshake and the table port, and leaves the
                 register file and the tables as they are. Afterwards the engine
                 expects a tile start, discarding samples until one has tuser,
                 and firmware must commit again.
cfg alone        Returns the register file to its reset values and clears the
                 sticky bits, the commit handshake and the table bridge. A tile
                 in progress finishes with the sets that the core has copied. A
                 set that the core has copied (PENDING read 0) is kept, its tile
                 starts with it, and the tile after it waits for a new commit.
both             Both of the above.
================ ================================================================

Both ends of the table bridge and of the commit handshake are held in reset
while either domain is in reset, so no request survives on one side only.
An access outstanding when the core enters reset is answered with SLVERR
and is never performed after the reset. A write that reached the macro pins
before the reset took hold keeps its new value, so firmware treats the word
as unknown and writes it again. A COMMIT written while the core is in reset
is answered with SLVERR, because the commit handshake is held in reset. No port accepts a transfer while the logic behind it
is in reset: s_axis_tready and m_axis_tvalid are low during a core reset,
and the AXI4-Lite ready and valid outputs are low during a cfg reset.

Modes and clock gating
----------------------

The constraints have two modes. In ``func``, scan_en and scan_mode are 0. In
``shift``, both are 1 and the tester drives core_clk and cfg_clk at 25 MHz
in phase. Every flip-flop is a scan flip-flop on one of eight chains whose
lengths differ by at most one. A chain that passes from one clock domain to
the other does so once, through a lockup latch, and no chain ends on a
synchronizer's first stage. scan_mode bypasses the reset synchronizers and
holds the macros' chip selects inactive.

Clock gates are sky130_fd_sc_hd__sdlclkp behind coreg_clock_gate, with
scan_en on the test enable.

============== ============================================= ===========================================
Gate           Clocks                                        Enable
============== ============================================= ===========================================
datapath       phase generator, deramp, line buffer,         engine not idle, or a set committed
               rotator, kernel, reramp, output
tables         phasor lookup, coefficient store, table port  datapath enable, or a table request pending
tile set       the register set of the next tile             a write to the set, or cfg reset
============== ============================================= ===========================================

The ingest, the AXI4-Lite handshake, the bridge toggles, the commit handshake
and the status bits are not gated.

Clock tree
----------

Releases 1.0 to 1.3 built both trees with the tree builder's own choice of
cells, clusters and wire lengths. Their clock nets reached 200 fF behind
drive-16 buffers over 900 um of trunk, and the single cut at such a
driver carried up to 163% of its limit (see "Electromigration"). Release
2.0 sets the tree from those limits instead.

A clock net's driver carries the net's whole charge through its mcon and
through the first via above it. With the method of "Signal and clock
nets", a net of switched capacitance C driven by a cell whose fast-corner
20% to 80% transition into C is s(C) carries

    I_rms = 1.95 V * C * sqrt(4 n / (3 s(C)))

at n = 1.667e8 transitions a second on core_clk (two a cycle, no gate
closed) and 8.33e7 on cfg_clk. The limits at 100 C are 0.469 mA for an
mcon cut and 0.378 mA for a via cut. Most clock cells' output li1 holds
one mcon, and a second via cut needs room that a routed net does not
always leave, so we plan for single cuts. Every driver's via cut must stay
at 80% of its limit (0.302 mA) or less. The 20% covers the spread between
the tree builder's estimate and the extracted net, and the driver's
input edge, which the budget takes at a sharp 50 ps. The via binds before
the mcon, whose 80% is 0.375 mA. A weaker cell has a slower edge and so
may move more charge.

The largest C for each cell follows from the fast Liberty, with the
driver's input edge at the table's sharpest (an inverter's output edge
sharpens with its input, a buffer's hardly moves). The project's script
``layout2/em_budget.py`` writes the figure of every cell for the layout:

============== ============== ============== ================ ====================
Cell           C at 80% of    s at that C    C at 80% of the  C at 80%, cfg_clk
               via cut, fF    (ff), ps       mcon, fF         (8.33e7), fF
============== ============== ============== ================ ====================
clkbuf_4       144            190.9          217              280
clkbuf_8       90             73.9           129              162
clkbuf_16      74             49.8           101              123
============== ============== ============== ================ ====================

For example, a clkbuf_8 into 89 fF has s = 73.9 ps and moves
Q = 89 fF * 1.95 V = 0.174 pC, so I_rms = 0.174 pC * sqrt(4 * 1.667e8 /
(3 * 73.9 ps)) = 0.301 mA, 79.6% of the via cut and 64.1% of the mcon.
Every clock net is budgeted at core_clk's full rate, including the
branches behind a clock gate, whose workload activity is lower, so a
gate left open all the time stays within the figure.

The register clock pins must see 150 ps or less at the typical corner,
which binds first at the leaves. A clkbuf_8 gives 116 ps at the typical
corner into 60 fF and 148 ps into 80 fF, and a clkbuf_4 131 ps into
40 fF. The tree is set from these numbers:

=========================== ================ ==============================================
Setting                     Value            Reason
=========================== ================ ==============================================
Cells                       clkbuf_4 and     Drive-16 cells allow the least charge (74 fF)
                            clkbuf_8, no     and are left out, the root buffer included.
                            inverters        The builder's load limit is one share of
                                             each cell's Liberty limit, which would give
                                             clkinv_8 100 fF against its 86 fF, so
                                             inverters are left out too.
Root buffer                 clkbuf_8         Under the same load limit as the tree.
Load per tree net           0.10 of the      The builder prices wire at 0.148 to
                            cell's slow      0.215 fF/um (the platform's met4 and met3
                            Liberty limit    figures). The release 1.3 leaves read
                            (clkbuf_8 59 fF, 0.2225 fF/um switched (ground and twice the
                            clkbuf_4 33 fF)  coupling), up to 1.5 times the estimate. A net
                                             of wire alone at 59 fF estimated then reads
                                             88 fF switched, under clkbuf_8's 90 fF. A
                                             clkbuf_4 leaf at 33 fF stays under 150 ps.
Sinks per cluster           12               At 2.5 fF a register pin (sdfrtp at ff) and
                                             the 9.4 um of wire a sink that the release 1.3
                                             leaves averaged, 12 sinks take about 55 fF.
                                             The load limit cuts clusters in sparse
                                             places to fewer.
Cluster diameter            50 um            About 12 flip-flops of the band's rows fit in
                                             a 50 um square.
Distance between buffers    400 um           The load limit spaces the trunk's buffers,
                                             about 270 um of met3 a clkbuf_8. At 150 um
                                             the builder chained buffers for distance
                                             alone (39 levels, 9.0 ns at the slow corner).
Skew                        as before        The skew bound and the repair after the tree
                                             are those of releases 1.0 to 1.3.
=========================== ================ ==============================================

Both clocks enter on the south edge. Each port drives a root buffer
beside its pin, and the tree rises from there to the band. cfg_clk has a
tenth of the sinks and comes out earlier, so it gets a chain of clkbuf_8
at its root until the mean arrivals at the slow corner agree within
50 ps, as in the earlier releases. The chain's cells stand together, so
its nets are a few um long, and the last one drives the tree's root net
under the same load limit. A chain stage is 0.37 times as slow at the
fast corner as at the slow one, and a loaded tree stage 0.46 times, so
cfg_clk arrives about 90 ps early at the fast corner for every ns of
chain. The hold repair covers the paths from cfg_clk to core_clk at
both corners.

The SRAM clock pins (6.9 fF each) are taken off while the tree is built.
Each pin then gets a clkbuf_4 of its own beside it, fed from the net
that feeds the nearest leaf buffer of its wrapper's registers, so it is
clocked at that leaf's level, and no register leaf carries a macro pin
and its wire. The two clock pins of a macro stand some 690 um apart, so
each finds its own leaf.

The clock nets route on met3 and met4 under a non-default rule: met1 and
met2 at 0.17 um (0.14 by default) where the nets reach pins and drivers,
met3 and met4 at their default 0.30 um, and a spacing of 0.60 um on met3
and 0.64 um on met4. The default gaps between neighbouring tracks are
0.38 um on met3 (0.68 um pitch) and 0.62 um on met4 (0.92 um pitch), so
each spacing keeps the next track on either side free, which cuts the
coupling that the switched charge counts twice. The release 1.0 global
route left 189 gcell edges over their adjusted capacity, every one with
free tracks, in the rotator and the phase generator, and the clock nets
took 134 mm of wire. Two blocked tracks along each clock wire come to
about 2% of met3 and met4's 13 m of tracks. The global route of release
2.0 is judged on the congestion map for the edges where clock wires and
crowding meet. The wider met1 and met2 give a driver's first piece 21%
more width. After detailed routing, a stage gives every clock driver's
mcon and first via a second cut from the kit's generate rules (a via of
two cuts) where the spacing rules leave room, as release 1.3 did, so the
single-cut budget above is a floor.

Release 2.1
~~~~~~~~~~~

Release 2.0 met every limit with a tree of 2,419 buffers in 26 to 33
levels and a mean arrival of 8.09 ns at the slow corner (run r21). The
depth came from planning every driver for one cut. The 5% derates then
act on an 8 ns path, hold pays for them on every branch that two
registers do not share, and the port budgets move by 4.6 ns against
release 1.3. Release 2.1 plans each driver's output with three cuts on
its mcon and its first via, and sizes the tree from that.

A via of several cuts shares the current, and each cut is charged with
1.25 times the mean (see "Limits at 100 C"), so k cuts carry k / 1.25
times a single cut's current. The first via stands under the router's
way up, which continues with one via2 cut (0.626 mA), one via3 cut
(0.629 mA) and met1 and met2 at the clock rule's 0.17 um (0.620 mA). That
stack caps every driver at 80% of 0.620 mA, 0.496 mA, whatever its cut
count. ``layout21/cut_budget.py`` reads each cell's output li1 from the
kit's LEF, finds the longest bar, and counts the mcons that fit in a
row on it (0.17 um cuts at a 0.36 um pitch) and the via cuts that a met1
strip over that row holds clear of the rails (0.15 um cuts at 0.32 um).
With the method of "Clock tree" above, the largest switched load at 80%
of each limit is:

============ ====== ====== ======== ======== ======== ======== ======= ========
Cell         mcons  vias   1 cut    2 cuts   3 cuts   stack    planned s at
             on li1 on     (fF)     (fF)     (fF)     0.496 mA load    planned
                    met1                              (fF)     (fF)    load (ps)
============ ====== ====== ======== ======== ======== ======== ======= ========
clkbuf_4     5      5      144      358      797      376      376     486
clkbuf_8     9      9      90       204      435      213      213     156
clkbuf_16    19     21     74       151      301      157      157     85
clkinv_4     8      8      144      361      806      380      380     496
clkinv_8     15     16     86       210      462      220      220     167
clkinv_16    28     31     62       140      299      147      147     74
============ ====== ====== ======== ======== ======== ======== ======= ========

The clock gates (sdlclkp_1 to sdlclkp_4) drive tree nets too and are
planned the same way. At three cuts the stack binds for every cell. Each
tree driver is planned with the fewest cuts, two at least, whose load
covers its calibrated estimate (with three where the stack binds anyway),
and the cut stage lays three wherever the bar holds them. For example, a
clkbuf_16 into 157 fF has s = 84.8 ps and carries 0.496 mA. Its three
via cuts then carry 1.25 * 0.496 / 3 = 0.207 mA each, 55% of 0.378 mA, and
its mcons 44% of 0.469 mA. The single via2 cut reads 79% and the 0.17 um
met1 80%. A weak cell's planned load lies far beyond what the leaf slew
allows (clkbuf_4 into 376 fF has a 486 ps edge), so for clkbuf_4 and
clkinv_4 the slew, not the charge, sets the load.

The tree builder prices a net from the placement, so its estimate has to
be turned into the switched capacitance that the check charges. On
release 2.0's routed clock nets (run r21's gate, 2,424 nets), the routed
switched capacitance over the builder's estimate at the tree stage was:

============ ===== ===== ======= ===== ===== ===== ============
Class        Nets  Mean  Std dev Min   p95   Max   Mean
                                                   estimate (fF)
============ ===== ===== ======= ===== ===== ===== ============
trunk        77    1.235 0.206   0.692 1.639 1.680 24.7
branch       962   1.223 0.174   0.763 1.492 2.274 22.1
leaf         1371  1.138 0.106   0.803 1.322 1.693 16.7
SRAM leaf    14    0.988 0.037   0.948 1.082 1.082 8.0
============ ===== ===== ======= ===== ===== ===== ============

A net is trunk while it carries a tenth of its clock's sinks or more, a
leaf where it reaches registers, an SRAM leaf where it reaches a macro
clock pin, and a branch otherwise (``layout21/tree_nets.tcl`` and
``layout21/calibrate.py``; ``make layout21-calibration`` makes the
committed table again). The flat 1.5 of release 2.0 lay near the p95 of
the branches. The tree stage now holds each driver's estimate times its
class's p95 against the cell's planned load. The builder takes one load
limit per cell, so the tree stage reads a Liberty copy whose tree cells'
output limit is the planned load over the largest p95, 1.639
(``layout21/tree_lib.py``).

The cuts are part of the plan, not of the room that routing leaves. In
release 2.0 the router reached 1,763 driver pins on li1 bars too narrow
for a second cut. Three things reserve the room before detailed routing.
Every tree cell is placed with a free site on either side. During routing
met1 blockages cover a tree driver's output but for a 0.8 um window of
the bar that holds the row (``layout21/pin_access.tcl``), so the router's
own via lands in the window. The window sits at the end of the bar
farthest from the cell's input, and on an inverter, whose input runs
along the output bar, the input is blocked where its via would crowd a
row through the window. The ECO rounds of release 2.0 repair timing,
slew and antennas with the blockages in place and the clock nets and
their cells left alone. Then the blockages
go, and a stage replaces every mcon on a tree driver's output and every
first via on the met1 it reaches (within 5 um of the mcons, or the
nearest where the met1 runs further) with one generated via, a row of three
cuts, or of two where the third has no room and the plan asks for two
(``em/net_fix.py``). The row may stand up to 30 nm across the router's
cut, which can sit a few nm off the bar's middle. Other nets' wires that
the new rows touch are taken up and routed again with the rows in place,
and a gap under the spacing between the new via's metal and the net's
own metal is filled with a patch over both. A driver that still has no
room is routed again with its blockages back and its old first via
blocked. Rerouting can send a nearby clock net back to the router, so
the stage repeats, four rounds at most. The EM gate counts the cuts at
every tree driver against the plan with ``scripts/check_driver_cuts.py`` and fails
on a driver with fewer.

The tree itself is set from these figures:

=========================== ================ ==============================================
Setting                     Value            Reason
=========================== ================ ==============================================
Cells                       clkinv_4,        An inverter stage is faster than a buffer's
                            clkinv_8,        two (buffers alone gave 4.9 to 5.6 ns in
                            clkbuf_4,        trials). clkinv_16 has the smallest planned
                            clkbuf_8,        load for its Liberty limit and is left out.
                            clkbuf_16        The tree stage stops if a net reaches a
                                             register or a clock gate inverted.
Root buffer                 clkbuf_16        The sharpest edge into the long root net from
                                             the port, within the same planned current.
Load limit per net          planned load     clkbuf_16 96 fF, clkbuf_8 130 fF, clkinv_8
                            over 1.639, at   134 fF, clkbuf_4 230 fF and clkinv_4 232 fF of
                            a share of 1.0   the builder's estimate. For clkbuf_4 and
                                             clkinv_4 the slew aim binds first.
Sinks per cluster           64               Leaves then stop at the slew aim and the load
                                             limit rather than at a count. Clusters of 24
                                             in 80 um gave 16 to 20 levels and 4.6 ns.
Cluster diameter            300 um
Slew at the register pins   0.25 ns, slow    The builder aims at 4/5 of it, 0.2 ns at the
                            corner           slow corner. Release 2.0's tree stage gave
                                             161.8 ps at the slow corner where sign-off
                                             read 102.8 ps at typical, so 0.2 ns should
                                             stay within 150 ps at typical.
Distance between buffers    not set          Set to 800 or 1500 um it changed nothing.
Skew                        as before        The builder's own bound, as in every release.
                                             Port register skew is judged at sign-off
                                             against 0.25 ns.
Trunk wire                  default width    A 96 fF net is about 450 um of met3
                                             (0.157 ohm/um at 0.30 um). Its Elmore delay,
                                             0.5 * 70 ohm * 90 fF = 3 ps, is small against
                                             a stage's 0.25 ns, so the load, not the
                                             resistance, spaces the buffers.
=========================== ================ ==============================================

The cfg_clk delay chain is grown as in release 2.0, one clkbuf_8 at a
time at its root until the mean arrivals at the slow corner agree within
50 ps, so its length follows the new core_clk tree. A step of that chain
is about 220 ps at the slow corner, coarse against the 50 ps window: the
tree stage stopped at 38 ps by its placement estimate and sign-off read
53 ps on the routed block (run r23). A stage after the antenna repair
therefore trims the chain on the routed block: every chain buffer but the
last drives one buffer input of 5 to 10 fF, and becomes a clkbuf_4 in the
same place, about 10 ps slower each; the last, which drives the tree,
stays a clkbuf_8. Their nets are routed again with the route stage's pin
access blockages, the driver plan is written again with the new cells
(two cuts each, planned at 357.9 fF against 5 to 10 fF), and the cut
stage gives the changed drivers their planned cuts. The SRAM leaves and
the clock rule are release 2.0's, except that a macro which taps the net
ahead of a leaf inverter takes a clkinv_4 in place of the clkbuf_4, to
keep its clock's sense. Both clocks enter between u_lb3 and u_coef0 on
the south edge, and the trunk rises through that channel and the gap
below the band to the clock gates and the band's registers.

Signal drivers
--------------

The same budget applies to a signal net's driver. A signal net's rate
is its workload activity times three (the glitch allowance of
"Signal and clock nets"). Data nets toggle at most once a core_clk
cycle in the workload, which runs without cell delays, except behind the
SRAMs, whose read data changes after the falling edge: logic that mixes
it with register outputs can toggle twice a cycle. The layout plans for
n = 3 * 8.33e7 = 2.5e8, and 5e8 for the cells in the fan-out of the SRAM
outputs up to the next registers. Repair buffers that drive a long wire
with a strong cell are the nets at risk: in releases 1.0 to 1.3, net23596
(an inv_8 driving 618 um of wire to one inverter) carried 134% of its via
cut, and net2856 (an inv_8 into five loads over 415 um) 101%. At 80% of a
via cut, with the sharpest input edge:

============ ============ ============ ============ ============ ============
Cell         inv_8        buf_8        inv_4        buf_4        buf_2
============ ============ ============ ============ ============ ============
n = 2.5e8    37 fF        53 fF        63 fF        72 fF        113 fF
n = 5e8      21 fF        33 fF        33 fF        42 fF        60 fF
============ ============ ============ ============ ============ ============

These figures are the plan for the repair, not a rule applied to every
net. A limit at the highest rate on every driver pin put 5,127 nets over
it, and three rounds of repair left 2,811 over and setup 9.1 ns short
(run r18). In the first layout (run r17), every net over its EM limit was
one of the repair's own buffers, a buf_8 driving the long wire that it
had split off (117.5% on a via cut). buf_8 allows 53 fF, buf_4 72 fF,
and a drive-4 buffer on the same wire has a slower edge. So every repair
after the tree, timing repair included, picks no buffer or inverter above
drive 4 (and no probe cell); gates may still be sized up. A register output (sdfrtp_1, 231 fF) or a drive-1 or drive-2
cell rarely binds. Nets driven by input ports start at the port buffers
beside the pins, and the SRAMs' read-data nets end at the capture
registers beside the macros. The routed check, with the workload's own
activity, decides. In run r20 one repair inverter left at placement put a
cut at 100.3%, which the EM ECO gave a second cut, and the worst signal
cut then read 99.97% of its limit (net2506).

Release 2.1 keeps these repairs and adds two rules. Placement's own
timing repair put in buffers and inverters of drive 6 to 16 before any EM
limit applied. In release 2.0 the repair after the deep tree took most of
them out, but the shallow tree of release 2.1 left 382 of them on long
wires, and the first routed 2.1 layout put 137 elements over their
limits, net4092 (an inv_8) at 174% on a via cut (run r22). So the tree
stage makes every such signal buffer and inverter its drive-4 twin
before its repair (1,953 cells), except the SRAM pins' own drivers. And every signal element
that the gate puts above 90% of its limit gets a second cut, a split or
a weaker driver before the release. In release 2.0 that was net2506's
trunk M1M2_PR cut at 99.97%. The cuts go into ``layout21/em_fix.tsv``,
which a stage after the driver cut rounds applies, with the same
give-way and reroute of other nets. Clock elements above 90% (branch
vias of a leaf net, a 0.14 um taper at a driver) go into the same list.
The list is taken from the gate of the layout it mends: applied to the
input of the cut rounds, most of run r22's elements had moved by then.

Floorplan
=========

Data flows west to east along a middle band, and the seven macros stand in
three columns and in rows of 3, 1 and 3. The north row, u_lb0, u_lb1 and
u_lb2, stands in R0, with its port 0 pins on the bottom edge facing the
band. The south row, u_lb3, u_coef0 and u_coef1, stands in MX, mirrored so
that its port 0 pins face the band too. The band holds u_phasor alone, in
R0, under u_lb0 at the west end, beside the ingest and the deramp. The
phasor's deramp data (dout0) leaves its bottom edge. Its reramp data
(dout1) leaves its top edge and runs east along the band, from the capture
register beside the macro to the quadrant unfold register, which sits at
the reramp. The seven line-buffer reads, from the north row and from u_lb3,
meet at the rotator in the band under u_lb1, east of u_phasor. The kernel
follows under u_lb1, with the coefficient macros south of it, and the
reramp and the output stand under u_lb2 at the east end.

The stream pins stand level with the band: s_axis on the west edge, and
m_axis on the east edge next to the output FIFO. On the south edge the
AXI4-Lite port lies under u_lb3, the clocks and resets in the mouth of the
channel between u_lb3 and u_coef0, from where the clock trees rise to the
band, and the scan ports under u_coef0. The north edge has no pins. Apart
from the cells at the macro pins (below), the units are left to the placer.
A register file held in the south strip choked the channels between the
south macros, so the placer takes it, with the ingest, into the gap below
the band beside the phase generator, and the AXI4-Lite pins reach it
through the channel beside u_lb3.

::

                 north: no pins, 63 um channel for port 1 pins
          +------------------------------------------------------------------+
          |     [   u_lb0 R0   ]     [   u_lb1 R0   ]     [   u_lb2 R0   ]   |
          |                                                                  |
   s_axis |     [ u_phasor R0  ]     rotator, kernel      reramp, output     | m_axis
          | ingest, deramp, phase generator,                                 |
          | register file                                                    |
          |     [   u_lb3 MX   ]     [  u_coef0 MX  ]     [  u_coef1 MX  ]   |
          |                                                                  |
          +------------------------------------------------------------------+
            south: AXI4-Lite under u_lb3, clocks and resets between u_lb3
                   and u_coef0, scan under u_coef0

Utilization counts standard cells, taps and macros over the core area. The
seven macros (683.1 um by 416.54 um each) take 1.99 mm2. A row of three
macros with four 60 um channels needs 2290 um of width, and three rows with
four channels need 1490 um of height, against a core of 2782.54 um by
1846.88 um at this outline.

Outline at RTL freeze
---------------------

The RTL is frozen at commit 6304719 (see Status). Its synthesis at the specification's clock (run r07) gives 36,525
cells, the seven macros counted among them, and 381,706 um2 of standard
cells. Every flip-flop becomes its scan twin after the floorplan, so the
floorplan counts each at its twin's size: 422,049 um2 of cells, with
1,991,769 um2 of macros (seven of 683.1 um by 416.54 um). A tap takes one
site in 28 um of row, a share t of 0.0164 of the row area outside the
macros, so 48% starting utilization calls for a core of::

    (cells + (1 - t) x macros) / (0.48 - t) = 5.14 mm2

At 1.5 to 1, with a die-to-core margin of 22 sites (10.12 um) on the west
and east sides and 4 rows (10.88 um) on the south and north, the floorplan
script takes the row count that comes nearest 48% (the east margin comes to
10.30 um by the whole number of sites):

==================== ==========================================
die                  2802.96 um by 1868.64 um (1.5:1), 5.24 mm2
core                 2782.54 um by 1846.88 um, 5.14 mm2
rows                 679 rows of 6049 sites
starting utilization 48.0%
==================== ==========================================

The specification's sign-off limits carry this outline as a goal: a die of
at most 5,350,000 um2, which is the 48% outline of the 6-tap netlist with
2.5% kept for the synthesis count. The die, 5,237,723 um2, meets it. From
the starting 48.0%, the placer reads 47% at the floorplan and 50.3% after
placement repair. The layout is placed and routed at this outline (run
r07). The script derives it from the netlist each run, so the outline moves
only when the frozen RTL's synthesis does.

Macros, channels and power
--------------------------

At this outline (run r07) the floorplan script puts the macros' lower-left
corners at these points, in um from the die's lower-left corner:

===== =========== ======= ======= ============ ============ ============
Row   Orientation y       Top     x = 209.76   x = 1092.96  x = 1976.16
===== =========== ======= ======= ============ ============ ============
north R0          1378.26 1794.80 u_lb0        u_lb1        u_lb2
band  R0          743.46  1160.00 u_phasor
south MX          108.66  525.20  u_lb3        u_coef0      u_coef1
===== =========== ======= ======= ============ ============ ============

The columns stand about 200 um apart. The placer is kept out of these
channels, which carry the north row's port 1 data from the top edges round
the macros into the band, and the south row's port 1 data and the table
writes up between the south macros, so their width is room for those
wires and their buffers. The width left over goes 60% to the west strip
and 40% to the east strip. A channel of about 60 um under the north core
edge takes the north row's port 1 pins, a south strip of about 100 um takes
the south row's port 1 registers and the pins, and the gaps above and below
the band share the height left over. Every top edge then moves onto the
nearest line 0.8 um above a multiple of 6.9 um, since a macro column routed
with its top edge there and overflowed at offsets of 2.5 and 3.6 um, and the
north row moves down onto such a line to keep its channel. On the sites and that grid, the channels are:

=================================== ==========
Channel                             Width (um)
=================================== ==========
west strip, core edge to column 0   199.64
gaps between the columns            200.10
east strip, column 2 to core edge   133.40
south strip, core edge to south row 97.78
gap below the band                  218.26
gap above the band                  218.26
north channel, north row to core    62.96
=================================== ==========

The channels between macros and along the core edges hold standard-cell
rows, with a halo of 3 um around each macro, because the capture registers
of the read data and the drivers of the address pins must sit at the pins.
Left to the placer, these registers would follow their logic into the band,
and a north-row macro's port 1 data would run round the macro from its top
edge. So each capture register is fixed next to its dout pin before
placement, and each request register next to its pin or to the pin's
driver, with room for its scan twin.

Side-by-side macros of the north and south rows face each other with
control pins only, and the placer would fill the channel between them and
choke its mouths. A soft placement blockage covers each of these four
channels (u_lb0 to u_lb1, u_lb1 to u_lb2, u_lb3 to u_coef0 and u_coef0 to
u_coef1) and leaves room to the buffers of later steps. The band stays
open, since the rotator, the kernel and the reramp stand in it.

Macros stay in R0, MX, MY or R180, because their power rings run on met4
along their left and right sides and only then cross the met5 straps. Each
keeps a channel of at least 60 um on every side, since it has pins on all
four edges. The address and mask pins (22 on each macro, 154 in all) carry a
40 ps transition limit in the macro's Liberty, measured from 10% to 90%. At
the slow corner a driver abutting the pin gives 38 to 40 ps and one 10 um
away 42 to 52 ps, so no placement meets the limit with margin. Each of these
pins gets its own buf_6 at the nearest free place outside the keep-out,
within about 10 um of the pin, fixed before placement and kept from repair;
a pin tied to a constant never switches and gets none. The constraints hold
the design to 0.5 ns, the macro's own limit on its other inputs, and the
sign-off configuration lists these pins with that reason. The figures rest
on the macro's typical-only view and are estimates.

The power grid follows the chip grid: straps of 1.6 um on met4 (vertical,
27.14 um pitch) and met5 (horizontal, 27.2 um pitch), met1 rails on the rows,
and the macros' rings joined to the met5 straps. Each macro has 107 signal
pins on met4 along its north and south edges, and no strap offset on the
27.14 um pitch clears them all, so the met4 straps stop short of every
macro's north and south edges and the channel rows there take their supply
from the met1 rails and the straps beside the macro. Signals and clocks route on
met1 to met4. For the static IR-drop check the grid is fed at the ends of the
met5 straps on the west and east edges, with 8 mW per macro.

Layout of release 2.0
---------------------

Release 2.0 is release 1.1's synthesized netlist placed, scan-stitched,
clock-tree-built and routed anew. The die, core, rows, pin shapes and pin
order, and the macro places are those of release 1.0 to 1.3, so the
abstract is the same for chip integration. The stages are the earlier
releases' up to detailed placement, with these changes:

================== ===========================================================
Stage              Change
================== ===========================================================
Grid               Same straps and pitch. At every macro feed, the stage
                   puts a met5 patch along the macro's met4 ring and two more
                   via4 cuts on it, so each feed has three (release 1.2's
                   feeds, built here and not added after routing). The
                   ring ends come from the macro's own supply pins: the
                   power ring ends 4.76 um inside the macro and the
                   ground ring 1.36 um, and the north row's top feeds
                   take both extra cuts below (release 1.2 gave six of
                   them two cuts).
Clock tree         The settings under "Clock tree". Each clock net's
                   estimated switched charge is reported against its
                   driver's figure.
Global route       Clock nets under the non-default rule. The repair that
                   splits nets uses no buffer or inverter above drive 4
                   ("Signal drivers"). The stage writes the guides, from
                   which the congestion map by layer is drawn.
Detailed route     As before.
ECO rounds         Three rounds on extracted parasitics, each rerouting
                   only what it changes: timing repair with 0.5 ns of
                   setup in hand, then hold padding given back where a
                   port path shares a register input with a padded
                   crossing, then slew alone. Antenna repair and routing
                   repeat until the check is clean.
Second cuts        At every clock driver's mcon and first via, where the
                   spacing rules leave room.
EM ECO             More cuts at the cuts that a committed list names,
                   generated from a gate's report, on the routed
                   database, as a scripted stage. A net that needs a
                   split goes back to the route stage. For release 2.0
                   it holds one cut, at 100.3% in the gate (run r20).
EM gate            The check of "Signal and clock nets" on the routed
                   layout, with sign-off's own workload activity and
                   supply currents of this layout. The flow stops with the
                   list if an element is over its limit.
================== ===========================================================

The release must meet every target of releases 1.0 to 1.3 (timing in both
modes, port skew, scan, slew, IR drop, cell list, hold share, outline,
DRC, LVS and antenna), and no element may be over its electromigration
limit, with no open item.

Layout of release 2.1
---------------------

Release 2.1 starts from release 2.0's placed database, so the die, rows,
pins, macro places, grid, scan chains and placed cells are 2.0's. The
tree, the repairs and the routing are built anew (``layout21/``):

================== ===========================================================
Stage              Change from release 2.0
================== ===========================================================
Cut budget         ``layout21/cut_budget.py`` writes the table of "Clock
                   tree", Release 2.1, with each cell's bar and access
                   window, from the kit's LEF and fast Liberty.
Clock tree         The settings of "Clock tree", Release 2.1, on a Liberty
                   copy with the planned load limits. Tree cells keep a
                   free site on either side. The stage writes every
                   driver's planned cut count, and stops on a net that
                   reaches a register or a clock gate inverted.
Global and         Met1 blockages steer the router's via on every tree
detailed route     driver into the access window of its bar. Otherwise as
                   in release 2.0.
ECO rounds         Release 2.0's three rounds, with the clock nets and
                   the cells on them left alone, and a fourth that
                   repairs setup by sizing alone, with leave to spend up
                   to 20 times a gain's share of the period in area, so
                   that no repeater is added (``layout21/eco_setup.tcl``;
                   run r23 compares the repairs that were tried).
Driver cuts        The blockages go. Every mcon on a tree driver's output
                   and every first via on its met1 become one generated
                   via of three cuts, or of the planned two where a third
                   has no room. Other nets' wires in the way are taken up
                   and routed again, and a gap to the net's own metal
                   under the spacing is filled; a via onto another net's
                   cell pin never gives way, since that net's new route
                   comes back to the same pin. A clock net whose driver
                   had no room is routed again with its blockages. Up to
                   four rounds; the gate holds every driver to its plan.
EM rows            The committed list of elements over 90% in the gate
                   (``layout21/em_fix.tsv``, with the run that wrote it)
                   gets more cuts or wider wire, and the nets in the way
                   are routed again. The list is by position, so it holds
                   for the layout that it was taken from; an element that
                   finds no room stops the flow.
Antennas           Every net but the clock nets is repaired with the
                   route stage's margin of 30% (``layout21/antenna.tcl``).
cfg_clk trim       The inner buffers of cfg_clk's root chain become
                   clkbuf_4 in place, their nets are routed again, and
                   the changed drivers get their planned cuts as in the
                   driver cut stage ("Clock tree", Release 2.1,
                   ``layout21/balance.tcl``).
EM gate            Release 2.0's check, and the cut count at every tree
                   driver against the plan as the trim wrote it again.
================== ===========================================================

Electromigration
----------------

The block runs for the life of the mission at junction temperatures up to
100 C, the slow corner's temperature. Sign-off does not judge current
density, so the project checks it with a script of its own (below), on every
layout that ``make signoff`` builds.

Limits at 100 C
~~~~~~~~~~~~~~~

The kit's technology LEF (sky130_fd_sc_hd, nominal) gives limits at a
junction temperature of 90 C only, and states no lifetime for them: an
average (DC) current per um of width for met1 to met5 and per cut for mcon
and via to via4, and an RMS (AC) current per um of width for met1 to met5.
li1 has no figure. The cut layers' figures are read per cut, as the LEF's
comments state, not per um2 as the keyword would have it.

The lifetime law is Black's ("Electromigration - A Brief Survey and Some
Recent Results", section Electromigration, equations 9 and 10 and Figure 5):
the median time to failure is A J^-n exp(Ea / kT), with J the current
density, n between 2 and 3 and plotted with 2. Equal life at 90 C (T1 =
363.15 K) and 100 C (T2 = 373.15 K) gives

    J(100 C) = J(90 C) * exp(-(Ea / (n k)) * (1/T1 - 1/T2)),
    with k = 8.617e-5 eV/K and 1/T1 - 1/T2 = 7.380e-5 1/K.

For a given wire or cut the cross-section is fixed, so the same factor
applies to a current per um of width or per cut as to a density in A/cm2.
The kit's figures are per um of width: with the thicknesses of the kit's
layer stack (met1 and met2 0.36 um, met3 and met4 0.845 um, met5 1.26 um),
met1's 2.8 mA/um is 2.8 / 0.36 = 7.8 mA/um2, or 7.8e5 A/cm2 (1 mA/um2 =
1e5 A/cm2), inside the 1e5 to 1e6 A/cm2 over which the survey's data were
taken.

A larger Ea gives a smaller limit at 100 C. The survey gives, for aluminium
films, 0.48 eV for small-grained films, 0.84 eV for large-grained films,
about 0.6 eV for Al-2% Cu, and 1.2 eV for large-grained films glassed by
chemical vapour deposition (section Electromigration, the text on Figure 5;
1.48 eV is self-diffusion through the bulk lattice, not a film). The chapter
"Elettromigrazione" (section 2.3, equation 2.3.1) gives 0.5 to 0.7 eV for
deposited aluminium. We take the largest film value, Ea = 1.2 eV, with
n = 2, so that at n = 2 no activation energy in the references' range leaves
a wire over its limit:

    factor = exp(-(1.2 / (2 * 8.617e-5)) * 7.380e-5) = exp(-0.514) = 0.598

(0.698 at 0.84 eV, 0.814 at 0.48 eV). Worked example: a via4 cut may carry
2.49 mA at 90 C, so 2.49 * 0.598 = 1.490 mA at 100 C.

Two assumptions stand behind these limits. The survey notes that its data
fit n = 1 or 3 with about the same activation energy; at n = 1 the factor
is the square of the one above (0.358 at 1.2 eV), so the limits are not a
bound over the exponent, and the check reports each class's margin at n = 1
as well, for reading. And the requirements give no mission life, while the
kit's figures rest on a life it does not state: the limits give the kit's
life at 100 C. A mission longer than that life, by a ratio r, needs the
limits multiplied by r^(-1/n) (0.82 for r = 1.5 at n = 2).

The kit's RMS figures limit a wire's own heating rather than its
electromigration life. Black's factor applied to them, as below, is
therefore pessimistic, and a wire that failed only the derated RMS limit
would be read against the kit's figure before it was changed.

=========  =================  ===============  ================  ===============
Layer      DC at 90 C         AC RMS at 90 C   DC at 100 C       AC RMS at 100 C
=========  =================  ===============  ================  ===============
met1       2.8 mA/um          6.1 mA/um        1.675 mA/um       3.649 mA/um
met2       2.8 mA/um          6.1 mA/um        1.675 mA/um       3.649 mA/um
met3       6.8 mA/um          14.9 mA/um       4.068 mA/um       8.913 mA/um
met4       6.8 mA/um          14.9 mA/um       4.068 mA/um       8.913 mA/um
met5       10.17 mA/um        22.34 mA/um      6.084 mA/um       13.364 mA/um
mcon       0.36 mA per cut    none             0.215 mA per cut  0.469 mA per cut
via        0.29 mA per cut    none             0.173 mA per cut  0.378 mA per cut
via2       0.48 mA per cut    none             0.287 mA per cut  0.626 mA per cut
via3       0.48 mA per cut    none             0.287 mA per cut  0.629 mA per cut
via4       2.49 mA per cut    none             1.490 mA per cut  3.264 mA per cut
=========  =================  ===============  ================  ===============

The kit gives a cut no RMS figure. A cut's RMS limit here is its DC figure
times the AC to DC ratio of the metal below it (2.18 for met1 and met2, 2.19
for met3 and met4; mcon takes met1's), so that a cut heats no more than the
wire it ends. A via of several cuts may share its current unevenly, so each
cut of such a via is charged with 1.25 times the mean (a share of 0.8 of
the limit). The script reads the 90 C figures from the technology LEF each
run and applies the factors; the table is for reading.

Supply currents
~~~~~~~~~~~~~~~

Sign-off's ir check solves each supply net statically at the workload's
power, at the typical corner's 1.8 V, with each macro at its Liberty power
plus 8 mW, and writes the current of every grid segment and via. The check
takes those currents, scaled to the worst supply of the corners:

- Dynamic power goes as V^2 at a fixed clock, so a current P / V goes as V:
  1.95 / 1.8 = 1.083.
- Leakage at 100 C and 1.95 V is bounded by the kit's ff_100C_1v95 view:
  0.69 mW for this netlist, 2.3% of the cells' 30 mW at the typical corner
  and 0.7% of the workload's 102.9 mW. An allowance of 5% covers it.

So every supply current is multiplied by k = 1.083 * 1.05 = 1.1375, the
macros' included. Their figure, the Liberty power plus 8 mW, is more than
the larger of the two, and the scaling adds to it. No corner has both 100 C
and 1.95 V (the slow corner is 100 C at 1.6 V, the fast one -40 C at
1.95 V); pairing them is the pessimistic choice, made on purpose.

Each wire segment takes its width from the routed DEF's supply wire that it
lies on, and each via its cut count from the routed DEF's via at that place.
The supply's current flows one way, so its average is judged against the DC
limits: a wire's current per um of width and a via's current per cut.

The static solve gives no RMS. Where the grid feeds the cells (the met1
rails and the via stacks from met1 to met4), the check bounds it by taking
a segment's whole charge of one core_clk cycle (its average current times
12 ns) as one triangle of base s_min, the shortest output transition of any
standard cell at the fast corner (the macros' unloaded outputs read 1 ps,
which no cell drives):

    I_rms <= I_avg * sqrt(4 T / (3 s_min)),  T = 12 ns,

and judges that against the RMS limits. The macros' feeds and the met4 and
met5 straps carry the macros' current, whose waveform the macros' views do
not give, so their RMS is not judged.

The met5 straps are the block's supply pins, and sign-off feeds them over
their whole length, as the chip's grid above them does. They therefore
carry little current in this solve. A chip that fed them from the die's
edges alone would have to judge them at its own level.

Signal and clock nets
~~~~~~~~~~~~~~~~~~~~~

A signal net's current flows one way while it rises and the other way while
it falls. For each net the check takes, at the fast corner (1.95 V, the
sharpest edges):

- C, the net's switched capacitance: its ground capacitance plus twice its
  coupling capacitance (a neighbour may switch the other way), each the
  larger of the fast corner's (minimum RC) and the slow corner's (maximum
  RC) extraction, plus its sinks' pin capacitance from the fast Liberty and,
  on an output port, the load that the constraints give;
- Q = C * 1.95 V, the charge moved in each transition;
- n, its transitions per second, from the activity of sign-off's workload
  at its driver (at most two per cycle on the clocks: 1.667e8 per second
  on core_clk, less behind a clock gate). The workload runs without cell
  delays, so every net but the
  clocks' is charged with three times its activity, an allowance for
  glitches rather than a bound. A net with no recorded activity takes
  core_clk's rate, times three;
- s, the driver's 20% to 80% transition time at the fast corner, from static
  timing with the fast corner's parasitics, the smallest of rise and fall.
  An input port's transition comes from the driving cell in the
  constraints.

The current of one transition is taken as a triangle of base s carrying Q,
which is shorter and more peaked than the real edge (a ramp from 20% to 80%
over s lasts s / 0.6 from end to end). Then

    I_rms = Q * sqrt(4 n / (3 s))      I_avg = Q * n

where I_avg is the rectified average: both directions counted as one.

Each wire piece and via is charged with the charge of what lies beyond it
on the routed tree, seen from the driver:

- The net's routing is read from the DEF as a graph. Its nodes are the
  wire ends, the via positions on each of a via's two metals, and every
  point where another wire or a via meets a wire, which splits the wire
  there. Wire pieces and vias are its edges, and each piece keeps the
  width of the routed segment it was cut from.
- A pin joins the graph at every node of its own layer that lies on one of
  its shapes, with the cells' and macros' pin shapes from their LEF views
  and the ports' shapes from the DEF. A sink's pin conducts between the
  nodes that lie on it. An output port is a sink at its own nodes,
  carrying the load that the constraints give. The graph is walked breadth
  first from the driver's pin, or from the input port that drives the net.
- The net's ground capacitance (the larger of the two extractions) is
  shared among its wire pieces in proportion to length times the layer's
  capacitance per um from the technology LEF (area capacitance times width
  plus twice the edge capacitance). Vias carry none. The extraction does
  not say where along the net the coupling lies, so twice the net's whole
  coupling is added to the charge of every element.
- An element is charged with the pin capacitance of the sinks that lie
  beyond it, the ground capacitance of the pieces beyond it and its own,
  and the coupling above. The charge never exceeds the whole net's.
- Every element that starts on the driver's pin or on a via stacked on it
  keeps the whole net's charge. This covers the driver's via stack and the
  first wire pieces off it.
- Where the routing closes a loop (two paths between the same nodes, or a
  path through a sink's pin), every element on the loop carries all that
  lies beyond the loop's entry node, and the piece that closes it counts
  beyond that node for the elements upstream.
- A sink pin that joins no node, pieces that the walk does not reach and
  the pins on them, and any part of the net's pin capacitance that the
  sinks' own figures leave out are added to the charge of every element,
  and unreached pieces are charged whole. A net whose driver joins no node
  is charged whole throughout.
- n stays the driver's, which is exact, since every element of a net
  switches with it. The edge does not. A branch near the driver charges
  during the steep start of the driver's edge, when wire resistance still
  hides the far load, so its current can be more peaked than the whole
  net's edge suggests. An element that carries less than the whole charge
  therefore takes as s the smaller of the driver's own s and the fast
  Liberty's output transition of the driver cell into that element's own
  charge, at the driver's fastest input edge. Nets driven by a macro or
  an input port have no such table and keep s.

Compared with the whole-net charge this reads lower wherever an element
carries only part of the net. The rules above keep it pessimistic where we
know the current's path is uncertain: loops, unreached routing, coupling
and near branches. The check also reports, for comparison, the worst items
with every element charged with its whole net at the driver's s. Only the
per-element figures decide the verdict. Wire widths come from the routed
DEF: the layer's default width, the net's non-default rule, the layer's
default width for a segment drawn with TAPER, or the rule's width for one
drawn with TAPERRULE. Cut counts come from the via's definition.

For example, clknet_6_6__f__1333_ runs from clkbuf_6_6__f__1333_ to two
leaf buffers, a branch behind a clock gate. Clock nets take the workload's
activity at their driver, here 1.04e8 transitions a second, and core_clk's
two per cycle (1.667e8) only where no activity is recorded. Its ground
capacitance is 0.0958 pF, its coupling 0.0653 pF and its pins 0.0068 pF
(slow extraction), so C = 0.0958 + 2 * 0.0653 + 0.0068 = 0.233 pF and
Q = 0.454 pC. With s = 75.3 ps the whole net's I_rms is 0.454 pC *
sqrt(4 * 1.04e8 / (3 * 75.3 ps)) = 0.617 mA. The driver's single mcon
(L1M1_PR) and the M1M2_PR cut stacked on it carry all of it: 131% of the
mcon's 0.469 mA and 163% of the via cut's 0.378 mA. The mcon onto
clkbuf_leaf_30__1333_/A carries that pin's 1.88 fF and, since the
extraction does not place it, the net's whole coupling, 0.133 pF in all.
The clkbuf_16's fast output transition into 0.133 pF is 74.3 ps, just
under s, so I_rms = 0.259 pC * sqrt(4 * 1.04e8 / (3 * 74.3 ps)) = 0.353 mA:
75% of the mcon's limit, and 93% on the M1M2_PR cut stacked on it. Charged
with the whole net, the two read 131% and 163%.

- A wire is judged on I_rms per um against the RMS limit and on I_avg per um
  against the DC limit.
- A via is judged on I_avg per cut against the DC figure, and on I_rms per
  cut against the cut's RMS limit above. The DC figure bounds the average
  current that drives the metal ions one way. A signal's true average is
  near zero, since its current reverses at every transition, and the
  rectified average bounds the flux in either direction.

Verdict and open items
~~~~~~~~~~~~~~~~~~~~~~

The check reports the worst item of every class, layer and measure, with
its use of the limit, its use at n = 1 and its use of the kit's own 90 C
figure, and lists every item over its limit. An item that is not fixed is
listed in ``signoff/pending`` as ``em:LAYOUT:NET``, where LAYOUT is the
sign-off configuration of the layout, or several separated by commas
(wildcards allowed), with its figure and reason. The check then reports OPEN, and it fails on any item over its
limit that no row lists, on a row that covers nothing, and on any input it
cannot read.

What the check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Current crowding at via edges and wire corners, beyond the share allowed
  to each cut of a via.
- The macros' own rings, pins and internal wiring, which belong to the
  macro, and the standard cells' internal wiring and li1, for which the kit
  gives no figure.
- The RMS of the macros' feeds and of the straps, as above.
- Any temperature rise of a wire above 100 C from its own heating.
- Recovery under reversing current, which would lengthen a signal wire's
  life. Ignoring it is pessimistic.

100 MHz grade (release 3.0)
===========================

Release 3.0 is the engine at 100 MHz. Its function, its throughput of 256
samples per 272 cycles, its cell list, outline, pins and abstract are
release 1.3's, so the chip can take it in place of release 1.3. core_clk
has a period of 10.0 ns and cfg_clk 20.0 ns, from the same source as
before, and the tester still shifts at 40 ns. The corners are those of the
earlier releases. Setup takes 360 ps of uncertainty and hold 50 ps, with
0.2 ns more between the two clocks as under "Clocks, resets and modes".
On-chip variation is 5% (derates of 0.95 early and 1.05 late), and the
SRAM arcs take 0.90 and 1.10, because the macro's only view is typical.
The RTL is release 1.1's but for the two modules under "Changes by unit".

Cycle budget
------------

Every flip-flop is a scan twin after the floorplan, so a path from
register to register starts and ends at sdfxtp_1 or sdfrtp_1, through D
in ``func``. We take their figures from the slow Liberty (ss_100C_1v60)
at a 0.2 ns clock edge (the tree's aim at the slow corner, "Clock tree",
Release 2.1), a 0.2 ns data edge and 10 fF on Q, the worse of rise and
fall. The setup tables are indexed at 0.01, 2.5 and 5 ns only, so these
are linear interpolations, as the timer makes them.

============= ============== ==============
Figure (ns)   sdfxtp_1       sdfrtp_1
============= ============== ==============
CLK to Q      0.764 (rise)   0.786 (fall)
setup of D    0.466 (fall)   0.681 (fall)
setup of SCD  0.565 (fall)   0.835 (fall)
============= ============== ==============

The grade plans a mean clock arrival of 4.0 ns or less at ss. The late
derate lengthens the launch branch and the early derate shortens the
capture branch, and the timer gives back what the two share above their
common point. We take that shared part as nil, as if the branches parted
at the root buffer beside the clock pin, which charges 5% of 4.0 ns on
each side, 0.40 ns in all. This is exact for paths between core_clk and
cfg_clk, whose trees share nothing inside the block, and a bound for the
rest. Two registers under one leaf share all but its last stage and pay
almost nothing. Both registers are taken at the mean arrival, and the skew
between them moves a path's slack either way. The derates act on cell and
wire delays, the data path's too, and not on the setup check.

=================================================== ==========
Register to register, core_clk, ss_100C_1v60        ns
=================================================== ==========
period                                              10.000
setup uncertainty                                   -0.360
clock OCV, 5% of 4.0 ns on launch and capture       -0.400
setup of D, sdfrtp_1                                -0.681
CLK to Q, sdfrtp_1, 0.786 x 1.05                    -0.825
left for logic and wire, as timed                   7.734
left for logic and wire at the Liberty's figures    7.366
=================================================== ==========

Port budgets
------------

The port budgets keep release 1.3's shares of the period and count, as
before, from the mean clock arrival at the registers (the constraints take
the register nearest that mean as the reference). Inside the block an
input pays its pin buffer, the wire to its registers, its logic and their
setup, and an output its register's clock to Q, its logic, the wire and
the pin buffer into the port's load (10 fF, or 20 fF on m_axis). Both pay
the setup uncertainty and 0.40 ns of clock OCV, with the reference
register and the path's own taken to share nothing. With 0.681 ns of setup
and 0.825 ns of clock to Q from above, the time left, as timed, is:

============ ======== ============ ================= =================
Ports        Clock    Outside the  Input: pin        Output: logic,
                      block (ns)   buffer, wire and  wire and pin
                                   logic (ns)        buffer (ns)
============ ======== ============ ================= =================
s_axis_*     core_clk 4.0          4.56              4.42
m_axis_*     core_clk 5.0          3.56              3.42
s_axil_*     cfg_clk  9.0          9.56              9.42
scan_*       core_clk 4.0 (40%)    4.41 (to SCD)     4.42
============ ======== ============ ================= =================

In ``func`` scan_en and scan_mode are held at 0 and not timed. In
``shift`` every data port keeps 40% of 40 ns (16.0 ns).

Two ports cross most of the die. The s_axis_tvalid cone ends at ingest
registers about 1 mm of wire from its pin, and the m_axis_tready cone at
ingest registers about 1.7 mm from the east edge, so the wire takes much
of their 4.56 ns and 3.56 ns. The ingest therefore puts these two ports at
the end of their cones ("Changes by unit").

SRAM half cycle
---------------

The macro registers its inputs on the rising edge and gives read data
after the falling edge, 5.0 ns later at 10 ns (the constraints give the
clock an even duty). Its typical view puts dout 0.383 to 0.529 ns after
that edge, from 1.7 fF to 27.6 fF of load, or 0.42 to 0.58 ns with the
10% late derate. The capture register beside dout is timed to the next
rising edge. Each macro clock pin is clocked at the level of a leaf of its
wrapper's registers ("Clock tree"), so the path pays the same OCV.

=================================================== ==========
Read, dout to capture register, ss_100C_1v60        ns
=================================================== ==========
half period                                         5.000
dout after the falling edge, 0.529 x 1.10           -0.582
setup uncertainty and clock OCV                     -0.760
setup of D, sdfrtp_1                                -0.681
left for the wire from dout to the register         2.977
=================================================== ==========

The wire is a few um long, and at 12 ns the same path had 3.98 ns. The kit
gives no slow view of the macro, so this figure rests on the typical view
and its 10% derate and is an estimate, like every macro figure here.

The request side has a whole cycle. Each request is registered at the
macro pins, and each address and mask pin has an inverter pair of its own
beside it (below). The path takes 0.825 ns of clock to Q, about 0.3 ns in
the pair and 0.103 ns of macro setup, which leaves about 8.0 ns for a few
um of wire. The logic
that forms a request lies before that register, in an ordinary cycle.

Changes by unit
---------------

The trial run r29 synthesized release 1.1's RTL at 10 ns and placed it on
release 2.0's floorplan, with scan flops, clock gates, OCV and the
uncertainty. It failed at one endpoint, by 0.010 ns at placement, in the
phase generator's low product. The s_axis_tvalid cone passed with only
0.233 ns, through 15 levels of logic behind its 1 mm of wire, a thin
margin to carry into routing. With the first changes to those two cones,
the next placement (run r30) showed two more paths: m_axis_tready through
u_output's pop and the ingest's credit to s_axis_tready at -0.096 ns, and
the square's cross term at -0.086 ns. The grade changes two modules and
the SRAM pin drivers. Its placement (run r31) missed at one reramp
product by 7 ps, within the 0.5 ns that placement may miss by, and with
the inverter pairs at the SRAM pins no endpoint failed (run r32, +0.038 ns).

coreg_ingest computes every register that a beat or an output pop changes
for both values of s_axis_tvalid and of the pop (m_axis_tready &
m_axis_tvalid), and the two ports only select at the end. This covers the
output credit, s_axis_tready, flush_ready, period_done, the drain count,
idle and the tile start, so the wire from each of the two pins ends in a
select just ahead of the registers. Function and port behaviour are
unchanged. s_axis_tready is still a register, and a tile start still
waits at the port.

coreg_phase_calc cuts the square's cross term (Uh x Ul) by bytes of Ul and
the low half of the product (Kt x Q[14:0]) by bytes of Q. The parts are
registered and added in the next stage's sum, which takes four operands
instead of three in the square and gains one 35-bit add in the phase. U
and Kt still enter in cycle 0 and the phase leaves in cycle 5, so the
table under "Pipeline" and the 11 cycles from line-buffer read to output
stand. The forward-difference accumulation (the 40-bit add with its
reseed mux) is unchanged and still closes in one cycle. The cuts add 58
registers to each calculator, and the grade has 6,561 registers against
6,445.

The floorplan is release 2.0's (macro places, channels, keep-outs, grid
and pins) on release 1.3's outline. No path of r29 that touches a macro or
crosses between macros came within 1.1 ns of failing at placement (the
line-buffer reads had +1.2 ns, the coefficient reads +1.6 ns and the
phasor +1.3 to +1.5 ns). The two cones that cross the die end in the
ingest and are mended in its logic.

The SRAM address and mask pins get an inverter pair each in place of the
buf_6 of "Macros, channels and power". The macro takes its 40 ps limit
from 10% to 90% of the swing and the cells' tables give 20% to 80%, so
the edge at the pin is 4/3 of the table's. A buf_6 gives about 32 ps at
the typical corner into 8.6 fF (43 ps at the pin), and 90 of the 154 pins
were over the limit in the first layout ("Design review", row T2). The
qualified list stops at drive 8, and a buf_8 still gives 30 ps (40 ps at
the pin). An inv_8 gives about 25 ps (33 ps at the pin) when its own input
edge is sharp, so it stands at the pin and an inv_4 beside it drives its
input (about 30 ps on the edge that sets the inv_8's rising output). The
pair is wider than the pins' 5.4 um pitch, so the drivers take two rows.
The limit is judged at the typical corner, the only one the macro's view
has.

Synthesized cells
-----------------

Release 1.1 at 12 ns has 36,168 cells, its RTL at 10 ns 39,186 (run r29),
and the grade 39,099 with 6,561 registers (the grade's synthesis). All
counts are from the synthesis reports of those runs.

================== ============ ============ ======= ================================================
Unit               1.1, 12 ns   Grade, 10 ns Change  Reason
================== ============ ============ ======= ================================================
Deramp             3,623        3,960        +337    faster, larger multipliers at 10 ns
Line buffer        737          736          -1
Rotator            1,353        1,355        +2
Kernel             8,112        8,895        +783    faster, larger multipliers and adder tree
Reramp             3,885        4,060        +175    faster, larger multipliers
Output             1,270        1,248        -22
Phase generator    13,317       14,905       +1,588  faster arithmetic, byte cuts (116 registers)
Coefficient store  324          319          -5
Phasor lookup      548          564          +16
Ingest             580          681          +101    next state for both s_axis_tvalid and pop values
Table port         136          142          +6
Register file      2,229        2,173        -56
Top                54           61           +7
Total              36,168       39,099       +2,931
================== ============ ============ ======= ================================================

The small changes either way are synthesis's spread, since a change in
one module moves the count of every unit (run r09).

Clock tree of the grade
-----------------------

The tree is built by release 2.1's method on the grade's placement, with
the cut budget at 100 MHz. A tree driver may then carry 16% less load
than at 83.3 MHz (a clkbuf_16 82.7 fF of estimate against 95.9), and the
first tree (run r32) came out at a mean arrival of 4.29 ns at the slow
corner. The tree balances every register to the farthest, and the
farthest are the north row's port 1 registers, which stand beside their
pins at the top edge, 3.4 mm of Manhattan distance from the clock port
where 99% of the registers lie within 2.6 mm. So those 104 registers are
taken off while the main tree is built. Each north macro's registers then
get a tree of their own, built on a net that a clkbuf_4 beside their
clock gate drives from the gate's output, and a chain of clkbuf_8 at that
net's root delays it until their mean arrival meets the main tree's. The
tree stage reads 3.95 ns, and the routed block 4.08 ns (run r35).

An SRAM clock pin taps the net ahead of the nearest leaf of its
wrapper's clock domain that keeps its planned load with one more input.
Where that leaf is over 150 um away, the tap is a drive-8 cell beside the
leaf that drives the long wire itself.

The router's last passes can take a tree driver's net up as a neighbour
of a net that gave way and lay it with single cuts again. A fifth cut
round follows the antenna stage, and a last stage lays each driver's
planned cut count where no other net must give way, routing a driver
with no room again behind a blockage on its old first via. All 818 tree
drivers end at their plan. Release 2.1's trim of cfg_clk's root chain is
not used, since the grade's tree stage leaves cfg_clk later than
core_clk already.

Release 3.1 takes off the main tree, besides the north row's registers,
every register beyond the distance from core_clk's port within which 90%
of the registers lie (2,243 um on its placement, 586 registers, most of
them u_output's by the m_axis pins). The tree builder balances every
register to its latest branch, and on release 3.1's placement the branch
to those registers set the tree 0.21 ns later than release 3.0's (run
r44). They join their group's tree of its own from their clock gate, as
the north row's registers do. The chains that balance cfg_clk and the
groups' trees end where the means lie nearest, each step legalized
before it is measured, and the chain at cfg_clk's port then has its
buffers resized where that narrows the gap. The SRAM leaves are made
after the groups' trees, and a tap that stands at the pin counts its
wire from the tapped leaf against the driver's plan.

core_clk reaches 143 registers, the ingest's and the core reset's,
through no clock gate. The tree builder balanced them to the gated trees
with 38 cells on long wires at the clock's full rate, 0.54 mW of release
3.1's clock power (run r48). Their 20 leaves are taken off after the tree
is built, with the cells that served them alone, and hang instead in 6
clusters of at most 6 leaves on a trunk of their own from the driver of
the gates' clock net: a rectilinear Steiner arborescence of clkbuf_8 that
keeps off the SRAMs, balanced from the top down with clkbuf_4 at the
heads of early branches until each branch's latest leaf meets core_clk's
mean. Every tree cell of drive 8 or 16 then becomes the next smaller cell
of its kind where the slews at its loads stay within 200 ps at registers
and 300 ps at tree cells at the slow corner and its output comes at most
20 ps later (62 cells). The tree stage reads core_clk 3.783 ns and
cfg_clk 3.786 ns, and the routed block 3.921 ns and 3.876 ns, with 8.873
mW of clock power against the grade's aim of 9.0 mW (runs r49 and
r50).

Aims of the grade
-----------------

Besides the specification's limits, the grade has these aims of its own:

========================================== ============================================
Figure                                     Aim
========================================== ============================================
setup at ss_100C_1v60, ``func``            0 ns or more
mean clock arrival at ss_100C_1v60         4.0 ns or less, cfg_clk within 50 ps of it
electromigration at 100 C, at 100 MHz      90% of every element's limit or less
hold buffers                               4.0% of cell area or less
clock power at 100 MHz, on the workload    9.0 mW or less
SRAM address and mask pins, tt_025C_1v80   40 ps or less on every pin
line-buffer read to output port            11 cycles (12 at most)
========================================== ============================================

The electromigration check charges the nets at 100 MHz, with two clock
transitions a cycle (2.0e8 a second on core_clk, 1.0e8 on cfg_clk), and
takes the supplies' RMS bound of "Supply currents" at T = 10 ns. The clock
tree's cut budget ("Clock tree", Release 2.1) is planned at the same rate.
The IR-drop check takes 9.6 mW per macro, the 8 mW of "Macros, channels
and power" scaled to 100 MHz.
