nc_tile sign-off, run 2
=======================

1 Result
--------

The checks that the layout change could move were run again with ``--only``
(placement, grid, size, structure, equiv, rtl, gatesim, parasitics,
electrical, slack, corners, crossings, routing, lvs, drc, power, ir,
exceptions, clocks, constrained and sdc). All 21 passed, and the run ended in
SIGNOFF PARTIAL after 6 minutes::

    PASS  electrical   13 of 13 items passed, 63 s
            pass port_buffers 0 ports meet logic with no buffer or pad between
    PASS  slack        30 of 30 items passed, 64 s

The bench, coverage, mutants, design and lock checks were not run, because
they read only the RTL, the bench and the locked files, which did not
change. ``record`` was not run either.

2 Change
--------

The port buffers of run 1 were added in the placement stage, and the flow was
run again from placement to GDS.

3 Before and after
------------------

The table compares the sign-off figures of both runs.

=========================== ========== ==========
Figure                      Run 1      Run 2
=========================== ========== ==========
Ports without a buffer      264        0
Setup slack, func, SS       +20.1 ps   +31.1 ps
Hold slack, func, SS        +18.5 ps   +32.0 ps
Hold slack, func, FF        +10.0 ps   +10.8 ps
Clock arrival, SS           189 ps     177 ps
Port register skew, FF      4.0 ps     4.6 ps
Worst slew, SS              160 ps     215 ps
IR drop, VDD                0.32 %     0.31 %
Cell area                   2408 um2   2430 um2
Utilization                 81.3 %     82.0 %
Power, TT                   15.4 mW    15.7 mW
=========================== ========== ==========

The buffers moved the port registers' hold paths away from the limit at SS.
The worst slew (``scan_en`` at a port register's SE pin, 215 ps against the
320 ps limit) belongs to the scan enable tree, which is timed at the 5 ns
shift period only.
