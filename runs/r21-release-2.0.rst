================================
r21: release 2.0, release run
================================

A clean clone of commit 1060f5d beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff SIGNOFF_JOBS=14`` from 18:38. It
rebuilt releases 1.0 to 1.3 and 2.0 from nothing, with the routed DEFs'
sha256 81acff18, d44a67da, 88a79e81, 793d8bd6 (as run r16) and 25fda17b
(as run r20), ran release 2.0's EM gate (``PASS: highest use 100.0%, 0
items over their limits``) and signed off the five releases one after
another, each one's own checks running beside the next sign-off.

Release 2.0's ``signoff run signoff/coreg_v2.toml --release -j 6 --out
build/signoff_release_v2`` ran beside it. Its first attempt failed on
record alone, since commit 1060f5d did not yet hold run r20's rows of
``runs/signoff.csv``. The clone was moved forward to commit 870e7e7,
which adds the records and the rows and changes no build input (the
diff is documents, ``runs/`` and one new make target), and the run was
repeated. ``make signoff``'s own run of release 2.0, which came last,
read the moved clone's rows. The repeated ``--release`` run gave::

    SIGNOFF PASS coreg_v2: 31 passed; not applicable: rebuilt, levels, faults

in 33 min, beside ``make signoff``. Release 2.0 is commit 870e7e7, tagged
v2.0.

``make signoff`` gave, in order ::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coreg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_em: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_cuts: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v2: 31 passed; not applicable: rebuilt, levels, faults

and exit 0, with every own check passing on all five layouts. The EM
check read open for releases 1.0 to 1.3 with every item listed (99, 99,
83 and 9 items, as run r16) and passed release 2.0 (highest use 100.0%,
no item over). The whole run took 148 min 26 s at 14 sign-off jobs, on
15 cores, with the 33 min ``--release`` run of release 2.0 at 6 jobs
beside it from 19:28 on, so the two shared the machine for most of their
length. Run r16 took 84 min for four releases alone. The five sign-off
runs of ``make signoff`` go one at a time, since each takes up to 14 GB
and the whole machine's cores, and each layout's own checks run beside
the next sign-off.

Release 1.3 against release 2.0
===============================

Sign-off's figures of this run (``build/signoff/coreg_cuts`` and
``build/signoff_release_v2``), the EM check of the own checks, and the
router's logs:

=============================== ================================ ================================
Figure                          Release 1.3                      Release 2.0
=============================== ================================ ================================
setup, func, ss_100C_1v60       +0.768 ns (kernel)               +0.116 ns (s_axis_tvalid to
                                                                 u_ingest.write_lines[1])
setup, func, ff_n40C_1v95       +4.137 ns                        +3.903 ns
hold, func, ff_n40C_1v95        +0.079 ns (s_axil_araddr)        +0.119 ns (line buffer delay
                                                                 line)
hold, func, ss_100C_1v60        +0.396 ns                        +0.405 ns
setup / hold, shift             +3.991 / +0.079 ns               +1.759 / +0.119 ns
mean clock arrival, core_clk    3.48 / 1.29 ns                   8.09 / 2.85 ns
(ss / ff)
mean clock arrival, cfg_clk     3.47 / 1.28 ns                   8.08 / 2.88 ns
(ss / ff)
clock skew (sign-off figure)    0.286 ns                         0.577 ns
port register skew, core_clk    0.137 ns (limit 0.5)             0.348 ns (limit 0.5)
at ss
port register skew, cfg_clk     0.075 ns (limit 0.72)            0.148 ns (limit 0.72)
at ss
clock slew at registers (tt)    100.5 ps                         102.8 ps
clock buffers                   993, 11,251 um2                  2,419 (1,992 clkbuf_4, 427
                                                                 clkbuf_8), 20,831 um2
clock power, workload           7.07 mW                          10.56 mW
total power, workload           102.92 mW                        106.99 mW
static IR drop                  0.69 mV (0.038%)                 0.69 mV (0.038%)
EM, clock (RMS)                 via 147.7%, mcon 101.7%,         via 61.5%, mcon 63.0%,
                                met2 98.0% (9 items open)        met2 63.4%
EM, signal (RMS)                via 127.2%, mcon 107.9%          via 100.0% (net2506, 99.97%),
                                                                 mcon 80.7%
EM, supply                      via4 74.1% (DC)                  via4 74.1% (DC)
EM open items                   9 (em:coreg_cuts rows)           none
hold buffers                    2.87% of cell area               7.17% (8,836)
cell area                       562,580 um2                      598,196 um2
global route overflow           189 edges by 202 tracks (1.0's   386 by 446, 446 by 511 after
                                route), all with free tracks     repair, all with free tracks
wire length                     2.742 m                          2.948 m
DRC / LVS / antenna             0 / pass / pass                  0 / pass / pass
=============================== ================================ ================================

The worst setup path of release 2.0 is an input port's: the port budget
counts from the registers' mean clock arrival, and the 5% early derate on
an 8 ns capture clock costs 0.4 ns where release 1.3's 3.5 ns tree cost
0.17. The hold buffers grow for the same reason: hold at the fast corner
pays the 5% derates on the part of two registers' clock paths that the
deep tree does not share. cfg_clk's root chain, balanced at the slow
corner, left cfg_clk 32 ps after core_clk at the fast corner, not before
it as the review's item R12 expected.
