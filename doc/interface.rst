===================
coreg: interface
===================

This is what the engine shows at its ports and registers. It is written to
verify from: every rule that a test needs is here, with the outcome where two
requests can meet on one address or resource. The arithmetic and the
sequencing behind it are in "coreg: azimuth coregistration engine", the
specification.

Ports
=====

================= ===== ====== ========= ==========================================================
Port              Width Dir    Clock     Use
================= ===== ====== ========= ==========================================================
core_clk          1     in               datapath clock, 12.0 ns
cfg_clk           1     in               register clock, 24.0 ns, rises with core_clk
core_rst_n        1     in     async     core domain reset, active low, at least 4 core_clk cycles
cfg_rst_n         1     in     async     cfg domain reset, active low, at least 4 cfg_clk cycles
s_axis_tdata      32    in     core_clk  input sample, imaginary part 31:16, real part 15:0
s_axis_tvalid     1     in     core_clk  AXI4-Stream valid
s_axis_tready     1     out    core_clk  AXI4-Stream ready
s_axis_tlast      1     in     core_clk  last sample of a line (bin 255)
s_axis_tuser      1     in     core_clk  first sample of a tile
m_axis_tdata      32    out    core_clk  output sample, same format
m_axis_tvalid     1     out    core_clk  AXI4-Stream valid
m_axis_tready     1     in     core_clk  AXI4-Stream ready
m_axis_tlast      1     out    core_clk  bin 255 of every output line
m_axis_tuser      1     out    core_clk  bin 0 of line 0 of every output tile
s_axil_awaddr     16    in     cfg_clk   byte address, bits 1:0 ignored
s_axil_awvalid    1     in     cfg_clk
s_axil_awready    1     out    cfg_clk
s_axil_wdata      32    in     cfg_clk
s_axil_wstrb      4     in     cfg_clk   byte strobes, honored everywhere
s_axil_wvalid     1     in     cfg_clk
s_axil_wready     1     out    cfg_clk
s_axil_bresp      2     out    cfg_clk   OKAY (0) or SLVERR (2)
s_axil_bvalid     1     out    cfg_clk
s_axil_bready     1     in     cfg_clk
s_axil_araddr     16    in     cfg_clk   byte address, bits 1:0 ignored
s_axil_arvalid    1     in     cfg_clk
s_axil_arready    1     out    cfg_clk
s_axil_rdata      32    out    cfg_clk
s_axil_rresp      2     out    cfg_clk   OKAY (0) or SLVERR (2)
s_axil_rvalid     1     out    cfg_clk
s_axil_rready     1     in     cfg_clk
scan_en           1     in     both      shift enable, 0 in func
scan_mode         1     in     both      scan mode, 0 in func
scan_in           8     in     both      chain inputs
scan_out          8     out    both      chain outputs
================= ===== ====== ========= ==========================================================

Both streams follow AXI4-Stream: a transfer happens at a rising edge of
core_clk where valid and ready are both high. The engine never withdraws
m_axis_tvalid or changes m_axis_tdata before the transfer, and expects the
same of the source on s_axis.

AXI4-Lite port
==============

The slave serves one access at a time, a write or a read. AWADDR and WDATA
may arrive in either order or together, and a write is presented from the
first cycle in which both are valid. A read is presented from the first
cycle in which ARVALID is high. Two accesses are to the same address when
they select the same register (bits 15:2 equal). Whether an access answers
SLVERR depends on its address and the state of the engine only, never on
WSTRB or WDATA.

Cycle counts on this port are in cfg_clk cycles. We number the rising edges
of cfg_clk from the one at which the access is first presented (edge 0),
and call a signal high at an edge when it is high just before that edge,
where the other side samples it. On an idle port, which has no access in
service and no response of the same kind waiting, the ready outputs are high
at edge 1, where the handshake takes place, and the response is valid from
the edge given below.

=============================================== ========= ==============
Access (read or write)                          Handshake Response valid
=============================================== ========= ==============
Register, or an address that is not listed      edge 1    edge 3
Table word while IDLE is 0 or CORE_RESET is 1   edge 1    edge 3
Table word while IDLE is 1                      edge 1    edge 6
=============================================== ========= ==============

A table access that a core reset cuts short answers SLVERR no later than
edge 6.

For example, firmware that writes TILE_LINES with BREADY high sees AWREADY
and WREADY at edge 1 and BVALID at edge 3, and can present its next write
right after that edge.

An access presented while another one is in service waits until that one
has been answered. With BREADY and RREADY high, its handshake and response
come at most 3 cycles later than in the table above for each access ahead of
it that is answered at edge 3, and 6 cycles later for any other. At most two
accesses are ahead of it: the one in service and one of the other kind that
goes first. For example, a register read presented at the same edge as a
table write is taken at edge 7 and answered at edge 9. While a write
response is left waiting with BREADY low, no further write is taken, and
there is no bound. Once a held response is taken, a waiting access of its
kind is taken at the second edge after it, if no other access is in service.

Because one access is served at a time, BVALID and RVALID never rise at the
same edge. A write and a read presented at the same edge of an idle port are
served write first: the write is taken at edge 1 and answered at edge 3, and
the read is taken at edge 4 and answered at edge 6. Of a write and a read
that both wait, the write is served first, except right after a write has
been answered or while its response is held, when the read goes first. A
read can therefore overtake a write presented before it, and firmware that
needs a read to see a write waits for the write's response. Once both
responses are waiting, each is held on its own channel until it is taken,
and the master can take them in either order or at the same edge.

Registers
=========

Byte addresses, 32-bit words. Reserved bits read 0. An address that is not
listed answers SLVERR, reads 0 and changes nothing. Bits 1:0 of an address
are ignored, so byte addresses 0x0000 to 0x0003 all select ID and 0x0004 to
0x0007 select STATUS.

======= ============ ====== ======== =====================================================
Offset  Name         Access Reset    Fields
======= ============ ====== ======== =====================================================
0x0000  ID           RO     see text 31:16 0x4352, 15:8 version 0x02 (0x01 in release
                                     1.0), 7:0 TAPS
0x0004  STATUS       RO     see text 0 IDLE, 1 BURST, 2 PENDING, 3 CORE_RESET
0x0008  STICKY       W1C    0x0      0 DERAMP_SAT, 1 RERAMP_SAT, 2 CLAMP, 3 FRAMING,
                                     4 DISCARD
0x000C  COMMIT       RW1S   0x0      0 COMMIT: write 1 to commit the set, reads PENDING
0x0010  TILE_LINES   RW     16       10:0 N, lines per tile; a value below 16 is stored
                                     as 16 (see text)
0x0014  TILE_CTRL    RW     0x0      3:0 LAG (L), 8 LAST (the tile ends the burst)
0x0020  SEED_K0_LO   RW     0x0      31:0 of K seed 0 (value at bin 0)
0x0024  SEED_K0_HI   RW     0x0      7:0 are bits 39:32 of K seed 0
0x0028  SEED_K1_LO   RW     0x0      K first difference, then alike up to 0x003C
0x0040  SEED_T0_LO   RW     0x0      T seeds 0 to 3 at 0x0040 to 0x005C
0x0060  SEED_D0_LO   RW     0x0      D seeds 0 to 3 at 0x0060 to 0x007C
0x1000  PHASOR       table  kept     512 words, word i at 0x1000 + 4i
0x2000  COEF0        table  kept     512 words of u_coef0
0x3000  COEF1        table  kept     512 words of u_coef1
======= ============ ====== ======== =====================================================

ID always reads 0x43520206 in release 1.1: 0x4352, version 0x02 and the
kernel length TAPS = 6 in bits 7:0. Release 1.0 reads 0x43520106
(version 0x01).

Seed i of polynomial P (K, T, D for P = 0, 1, 2; i = 0 to 3) has its low
word at 0x0020 + 0x20 P + 8 i and its high byte at the next word.
TILE_LINES takes the floor of 16 after the strobes have merged the new
bytes with the old value, so N should be written in one write with
WSTRB[1:0] = 11. Written a byte at a time, 256 can become 272 (16 after the
first byte, then 0x110). The
scales are in the specification (Arithmetic). TILE_LINES, TILE_CTRL and the
seeds form the tile set, the register set of the next tile.

STATUS bits:

* IDLE: no burst in progress, no sample in flight and the FIFO empty. The
  tables can be accessed only while IDLE is 1.
* BURST: a burst is in progress (from its first tile start to the end of its
  flush).
* PENDING: a set is committed and not yet taken.
* CORE_RESET: the core domain is in reset (its synchronizer's output is
  asserted). It reads 1 from the second core_clk edge after core_rst_n
  falls to the second core_clk edge after it rises. The commit handshake
  is cleared with it, so PENDING reads 0 during a core reset and stays 0
  until the next COMMIT. A COMMIT written before CORE_RESET reads 1 is lost
  with the reset. While CORE_RESET is 1, IDLE reads 0, so STATUS reads 0x8.
  Out of reset and idle, STATUS reads 0x1.

A read samples STATUS at the edge after its AR handshake (edge 2, counted
as under AXI4-Lite port), which is also the edge that raises RVALID for the
master to see at edge 3. The value includes every change that STATUS shows
before that edge, and none that happens at it or later. For example, when
the second core_clk edge after core_rst_n falls lies between the handshake
edge and the sampling edge, the read returns 0x8. When it coincides with the
sampling edge, the read still returns 0x1. A COMMIT, a tile-set write and a
table access act on IDLE, PENDING and CORE_RESET as a STATUS read samples
them, at the edge after the handshake.

STICKY bits are set by the events named in the specification and cleared by
writing 1, by a core reset and by a cfg reset. DERAMP_SAT is set only by
accepted tile samples, and RERAMP_SAT and CLAMP only by beats that produce
output. While a cfg reset is in effect the sticky bits stay 0, and events in
that time are not kept.

Outcomes where requests meet
============================

============================================= ===========================================
Case                                          Outcome
============================================= ===========================================
A write and a read presented in the same      The write is performed first, and the read
cycle on an idle port                         returns values after the write (for
                                              STICKY, the bits left set). This holds for
                                              any two addresses, for example a COMMIT
                                              write and a STATUS read (PENDING reads 1).
                                              On a busy port the order is given under
                                              AXI4-Lite port.
A write to ID or STATUS                       SLVERR, nothing changes. This holds for
                                              every strobe pattern, WSTRB = 0 included,
                                              and for every address that selects the
                                              register. Release 1.0 answered OKAY and
                                              also changed nothing.
A write to ID or STATUS and a read of the     The write answers SLVERR and the read
same address presented in the same cycle      answers OKAY with the register's value (ID
                                              0x43520206), in either order.
A write to ID or STATUS while CORE_RESET is   SLVERR, nothing changes, as at any other
1 or while PENDING is 1                       time. STATUS reads as before the write
                                              (0x8 during a core reset).
A write response (SLVERR included) while      BVALID and BRESP stay unchanged until the
BREADY is low                                 response is taken or a cfg reset drops it
                                              (see Resets). No further write is accepted
                                              meanwhile. A read is accepted and
                                              answered, and returns values before any
                                              write still waiting. A core reset does not
                                              affect the response.
A read response while RREADY is low           RVALID, RRESP and RDATA stay unchanged
                                              until the response is taken or a cfg reset
                                              drops it (see Resets). No further read is
                                              accepted meanwhile. A write is accepted
                                              and answered.
A write to the tile set while PENDING is 1    SLVERR, the register is unchanged. Wait for
                                              PENDING to clear before writing the next set.
A write of 1 to COMMIT while PENDING is 1     OKAY, no effect (the set stays committed
                                              once).
A table access (read or write) while IDLE is  SLVERR, reads 0, the table is unchanged.
0, or while CORE_RESET is 1
A table access outstanding when the core      SLVERR, and a read returns 0. It is never
enters reset                                  performed after the reset. A write that
                                              reached the macro before the reset took
                                              hold keeps its new value.
A table access taken and not yet answered     No response. A read leaves the table
when a cfg reset asserts                      unchanged. A write that reached the macro
                                              before the reset took hold keeps its new
                                              value, otherwise the word keeps its old
                                              one. Nothing is performed after the reset.
A COMMIT write while CORE_RESET is 1          SLVERR, nothing is committed.
A table access in the first cfg_clk cycle     Performed as usual.
in which CORE_RESET reads 0
A tile start (tuser) while a table access     The tile start waits until the access has
is in progress                                finished.
A tile start before its set is committed      s_axis_tready stays low until COMMIT is
                                              written. The first sample is then accepted
                                              at the sixth core_clk edge after the COMMIT
                                              handshake, and not before the first edge
                                              after the gap. A new burst's first sample
                                              whose set was committed in time is accepted
                                              at the first edge after the previous
                                              burst's last gap, 17 edges after that
                                              period's beat of bin 255. No sample is
                                              lost.
A committed tile with a smaller lag than the  L_prev - L_new flush periods with
previous tile of the burst                    s_axis_tready low, then the tile starts.
A sticky event and a W1C of the same bit      The bit stays set.
A core reset alone, mid-tile                  Both streams abort. s_axis_tready is low
                                              during the reset, then samples are accepted
                                              and discarded until one has tuser. The
                                              commit must be written again.
A cfg reset alone, mid-tile                   The registers take their reset values, the
                                              tile in progress completes unchanged, and
                                              the tables are kept. A set that the core
                                              has copied (PENDING read 0) is kept, and
                                              its tile starts with it. The next tile
                                              without a copied set waits for a new
                                              commit.
An access presented while cfg_rst_n is low    Waits, and is then taken and served as on
or just after it rises                        an idle port (Resets gives the edges).
============================================= ===========================================

Resets
======

core_rst_n and cfg_rst_n may change at any time relative to the clocks,
which is why the port table calls them asynchronous. Each goes through a
two-stage synchronizer in its own domain that asserts and releases on a
rising edge of that domain's clock. A reset therefore takes effect when the
synchronizer's output changes, two edges after the port, and not when the
port changes. A port reset must stay low for at least 4 cycles of its own
clock with both clocks running: 4 core_clk cycles (48 ns) for core_rst_n and
4 cfg_clk cycles (96 ns) for cfg_rst_n. The effect of a core reset on STATUS
is given under STATUS bits.

For a cfg reset we count the cfg_clk rising edges after cfg_rst_n falls,
and again after it rises:

============= =================================================================
Edge          Register port
============= =================================================================
1 after fall  Works as usual. A waiting response can still be taken.
2 after fall  Works as usual. Just after this edge the synchronizer asserts,
              AWREADY, WREADY, ARREADY, BVALID and RVALID go low, and every
              waiting response is dropped.
3 after fall  All five outputs are low, and stay low through the reset.
2 after rise  Just after this edge the synchronizer releases.
3 after rise  The outputs are still low. The cycle that ends here is the first
              cycle after the reset.
4 after rise  An access presented by edge 3 (during the reset, or held valid
              through it) is taken here, with its ready high. If a write and a
              read both wait, the write is taken at edge 4 and the read after
              the write is answered (at edge 7 behind a register write).
6 after rise  The response to a register access taken at edge 4 is valid.
============= =================================================================

An access taken before the synchronizer asserts and not yet answered is
dropped without a response, and no response from before the reset is given
afterwards. The first response after a cfg reset belongs to the first access
taken after it. A register write is lost with the reset anyway, since every
register returns to its reset value.

cfg_rst_n is timed only to reach its synchronizer within one cfg_clk
period, so it can change close to an edge. If it changes too close before
edge 1 for the first stage to settle, every event in the table can come one
edge later. Firmware can still count on a waiting response being gone by
edge 4 after the fall, and on the first waiting access being taken by edge 5
after the rise.

Table words
===========

* PHASOR word i: cos in 15:0 and sin in 31:16 of 2 pi i / 2048, Q1.15.
* COEF0 word p (p < 256): taps 0 and 1 of row p in 11:0 and 27:16; word
  256 + p: taps 2 and 3. COEF1 word p: taps 4 and 5; word 256 + p: taps 6
  and 7, which the six-tap kernel never reads (firmware may write them, and
  reads back what it wrote). Coefficients are Q1.10.

Firmware sequence
=================

1. After reset, with IDLE at 1, write the three tables.
2. Write the first tile's set and write COMMIT.
3. Start the input stream. For every further tile, wait until PENDING reads
   0, write the tile's set and write COMMIT, before the tile's first sample
   is due.
4. Mark the burst's last tile with LAST. After its flush, IDLE reads 1 again.
