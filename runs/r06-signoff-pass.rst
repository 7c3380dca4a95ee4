=========================
r06: whole sign-off, pass
=========================

Inputs: the layout of r05 (RTL 5786b96, flow and synthesis of commit
3532bc9), with the shift constraints that time the reset ports as
asynchronous (commit b215f46). The layout did not change, since the flow
reads only the func constraints. ``signoff run signoff/coreg.toml
--record -j 14`` took 50 minutes. Lines from its report::

    PASS  lock, design, size, bench (16 of 16), structure, coverage, crossings,
          equiv, antenna, mutants, grid, macros, placement, gatesim, parasitics,
          electrical, slack, corners, power, exceptions, constrained, clocks,
          sdc, ir, rtl, routing, lvs (10 of 10), drc (3 of 3), goals
    figures: setup_slack_ns=0.52857 hold_slack_ns=0.1079 timed_endpoints=34418
             exceptions=10 excepted_endpoints=1552 power_mw=117.76
    SIGNOFF PASS coreg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes that the run printed: the SRAMs are black boxes in DRC and LVS (the
kit's cells), DRC did not check density, the IR drop is static with ideal
supplies at the straps' pins on met5, and the rtl check compared with
scan_en held at 0 and the scan outputs left out.

Mutant 28 (the table port's refusal with ``~idle`` stuck at 0) survived in
this run. The tables run of the bench now sweeps a table write across a
tile start (commit after this run's), and ``signoff run signoff/coreg.toml
--only lock,design,bench,coverage,mutants`` on it passed with no survivor::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The whole sign-off was not run again after that bench change, which
touches only the testbench.
