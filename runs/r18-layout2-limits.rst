=========================================================
r18: release 2.0, driver limits in three rounds (dropped)
=========================================================

Run r17's only nets over their EM limits were the repair's own buffers,
which took no limit until a later round. This run set the limits again
after each round of repair, up to three rounds, and kept the repair from
buffers and inverters above drive 6, both at the repair on global routes
and after timing repair. The route stage's log::

    driver loads over the EM budget, pass 1: 5123
    driver loads over the EM budget, pass 2: 3240
    driver loads over the EM budget, pass 3: 3034
    driver loads over the EM budget, pass 1: 3169
    driver loads over the EM budget, pass 2: 2862
    driver loads over the EM budget, pass 3: 2811
    worst slack max -9.126

The rounds added about 25,000 pins and did not converge: a net whose
sinks alone outweigh the limit can't be split below it, and every
buffer adds a load of its own. Setup was 9.1 ns short at global route.
The run was stopped there, and the blanket limit was dropped (item R15 of
the review). The limits assumed the highest rate on every net, where the
routed check uses the workload's activity, and r17 had shown only seven
nets over.
