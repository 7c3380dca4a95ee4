=====================
r03: clock trees
=====================

Both clock trees were built after placement, with the SRAM clock pins
taken off the tree while it was built and joined to their own registers'
leaf nets afterwards, so the macros are clocked with the registers that
feed and capture them.

============================== =============== ============= ==============
Tree cells                     Insertion (ns)  Hold buffers  Hold share
============================== =============== ============= ==============
clkbuf_4 and clkbuf_8 only     5.5             12,741        not kept
the tree builder's own choice  3.3             3,334         2.7%
============================== =============== ============= ==============

Diagnosis. Restricted to the two smaller clock buffers, the tree was
5.5 ns deep, and the spread of its arrivals at the fast corner called for
12,741 hold buffers. With the builder's own choice among the qualified
clock cells the tree is 3.3 ns deep. A buffer chain at the cfg_clk root
brings the two clocks' mean arrivals together (3.36 ns and 3.40 ns),
because every path between them is timed as a single-cycle path with only
0.2 ns of skew allowed. The SRAM clock pins arrive within the registers'
window (3.49 to 3.61 ns).
