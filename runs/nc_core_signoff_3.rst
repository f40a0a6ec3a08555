..
   ---------------------------------------------------------------------------
   nc_core_signoff_3.rst    Core reruns after the whole run
   ---------------------------------------------------------------------------

=========================
nc_core Sign-off, Run 3
=========================

1 Result
========

After the whole run 2, the layout was rebuilt from placement three times.
After each of the first two, every check that reads the layout or the netlist
was run again with ``--only`` (size, structure, crossings, equiv, rtl,
gatesim, placement, grid, routing, antenna, power, ir, drc, lvs, parasitics,
slack, corners, clocks, electrical, sdc, constrained, exceptions, macros,
levels), each in an output folder of its own. The lock, design, bench,
coverage and mutant checks read only the RTL and the bench, which did not
change, and were not run again.
Every rerun check passed but ir and levels::

    PASS  slack        36 of 37 items passed, 872 s
    PASS  electrical   13 of 14 items passed, 867 s
    PASS  parasitics   3 of 3 items passed, 869 s
    OPEN  ir           fail drop/VDD: 2.2674 % (at most 2), 15.9 mV at u_tile1
    FAIL  levels       build/signoff/nc_tile/report.json says PASS, but changed
                       since: rtl/nc_tile.sv

The one further item of each passing check is its stale row in
``signoff/pending``, removed since.

2 Causes and Fixes
==================

Run 2 found three faults of the layout. Its port buffers on rst_n, cfg_rst_n
and scan_in[15] had been taken out by the timing repairs after placement, so
the buffers are now kept with a dont_touch. The buffers and their nets had
also been named after their ports, and the brackets of those names kept 298
extracted nets from matching the netlist; the names are now plain. The one
path that missed setup (-13 ps) ran from a scheduler bank's read data back
into its write data. Each SRAM's clock buffer now stands at the SRAM's clock
pin rather than beside the leaf driver whose net feeds it, so the long wire
to the pin is driven from the level above, and the SRAMs no longer arrive up
to 90 ps after the registers around them.

The drop check feeds each tile at the middle of each of its M5 supply straps,
and all eight tile straps of a net take their current at the same height.
The M6 straps are now placed by the floorplan so that one of each net passes
within 0.725 um of those points (1.25 um before), and the M7 straps repeat
every 5.4 um in place of 10.8 um, so the current of a tile reaches M7 over
twice as many crossings.

3 Before and After
==================

The table gives the figures of the whole run and of the first two reruns.
Rerun C, with the M7 straps at 5.4 um, was cut short before its checks
ended, and its layout was first judged by the whole run 4.

==========================  ==========  ==========  ==========
Figure                      Run 2       Rerun A     Rerun B
==========================  ==========  ==========  ==========
Change                      none        buffers,    M6 offset
                                        SRAM clock  1.023 um
Setup slack, func, SS       -13.1 ps    +35.6 ps    +39.1 ps
Hold slack                  +13.8 ps    +12.0 ps    +8.6 ps
Unbuffered ports            3           0           0
Nets without parasitics     298         0           0
IR drop, VDD                not run     2.41 %      2.27 %
IR drop, VSS                not run     2.43 %      2.07 %
Power, TT                   not run     331.4 mW    331.5 mW
Cell area                   13,991 um2  14,219 um2  14,185 um2
Router markers              0           0           0
==========================  ==========  ==========  ==========

The flat clock check of rerun B passed at every corner.

==========  =================  ==========  ================
Corner      Insertion, clk     Skew, clk   Skew, cfg_clk
==========  =================  ==========  ================
SS          451.2 ps           43.5 ps     10.0 ps
TT          338.8 ps           35.2 ps     9.0 ps
FF          275.2 ps           31.7 ps     8.5 ps
==========  =================  ==========  ================

The levels check was not mended here: the tile's passing run 4 was made in a
clean clone, and the tile's own report in this build is still that of run 3.
