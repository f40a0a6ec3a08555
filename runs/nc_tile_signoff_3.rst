nc_tile sign-off, run 3
=======================

1 Result
--------

The whole sign-off run on the widened tile ended in SIGNOFF PASS after
6 minutes, with every check passed or not applicable. It was run with
``--record``, so ``runs/signoff.csv`` now holds the tile's main figures::

    PASS  slack        30 of 30 items passed, 54 s
    PASS  electrical   13 of 13 items passed, 54 s
    PASS  drc          3 of 3 items passed, 338 s
            note: the deck ran on 36 of the die's 45 windows; --seed draws others
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nc_tile: 26 passed

2 Cause and fix
---------------

The outline of runs 1 and 2 was sized from the synthesized cell area, before
the flip-flops were swapped for their larger scan twins, so the tile started
at 76.6% utilization against the 69% target, and the floorplan check failed::

    FAIL       utilization              76.6% against 69% +- 3: cells 2288 / core 2988 um2

The floorplan stage now swaps the flip-flops first and sizes the outline from
the area after the swap. The tile grew from 38.448 um to 42.336 um wide, at
the same 84 um height, and the check passes::

    PASS       utilization              69.1% against 69% +- 3: cells 2288 / core 3308 um2

3 Before and after
------------------

The table compares the sign-off figures with those of run 2.

=========================== ============ ============
Figure                      Run 2        Run 3
=========================== ============ ============
Die                         38.4 x 84 um 42.3 x 84 um
Starting utilization        76.6 %       69.1 %
Setup slack, func, SS       +31.1 ps     +20.3 ps
Hold slack, func, SS        +32.0 ps     +25.7 ps
Hold slack, func, FF        +10.8 ps     +10.7 ps
Clock arrival, SS           177 ps       176 ps
Clock arrival, TT           132 ps       132 ps
Clock arrival, FF           107 ps       107 ps
Register skew               9.1 ps       7.5 ps
Port register skew, SS      4.6 ps       3.5 ps
Clock slew, TT              21.2 ps      19.7 ps
IR drop, VDD                0.31 %       0.32 %
Cell area                   2430 um2     2422 um2
Wire length                 57.6 mm      55.6 mm
Power, TT                   15.7 mW      15.6 mW
=========================== ============ ============

The new placement lost 11 ps of setup slack and still meets setup with
20 ps to spare. The router's own reading at SS (+4.3 ps after detailed
routing) stays below sign-off's.

4 Not checked
-------------

The DRC deck sampled 36 of the 45 windows of the die. The flat timing of the
tile inside the core, and the boundary models against the routed tile's
timing, are left to the core's runs.
