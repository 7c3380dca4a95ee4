=====================================
r02: floorplan and global placement
=====================================

The first full netlist (39,625 cells, eight SRAMs) was placed on the
outline that the floorplan script derives for 48%: 2978.4 um by 1985.6 um,
722 rows of 6430 sites, core 5.81 mm2. Each idea below was judged at global
placement from the timing estimate, the global-route overflow and the
layout picture.

==================================== ================================================ ====
Setting                              Result at global placement                       Kept
==================================== ================================================ ====
density 0.35                         WNS not recorded; overflow above 0.45's          no
density 0.45                         WNS -0.221 ns, TNS -0.622 ns, overflow 2,448     yes
density 0.55                         WNS not recorded; overflow above 0.45's          no
register file held in south strip    WNS 0.4 ns worse, overflow about 30,000          no
ingest held west of the phasor       WNS 0.3 ns worse, overflow twice                 no
SRAM capture registers free          295 of 408 read bits came through buffers        no
SRAM capture registers fixed         no logic in front of the capture                 yes
==================================== ================================================ ====

Diagnosis. The overflow sits at the north-west corner of u_lb4, where the
nine read buses meet the rotator. Holding the register file in the south
strip pushed its roughly 500-bit tile set through the channels between the
south macros, which choked them, so the register file is left to the
placer and settles in the band above u_coef0. The two paths that miss
after placement are a coefficient bit (u_coef_store to the kernel, 1.4 ns
of buffered wire and about 9 ns of adder chain) and the phase generator's
squarer, which is logic alone; both close after the clock tree. The
SRAM capture and request registers are now fixed beside their pins, and
each address and mask pin has its own buf_6 within 9.8 um.

Not recorded: the WNS of the 0.35 and 0.55 density trials, and their
pictures, which were judged and then deleted with their scratch folders.
