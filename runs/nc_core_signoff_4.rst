..
   ---------------------------------------------------------------------------
   nc_core_signoff_4.rst    Whole sign-off runs of the core on commit 1897521
   ---------------------------------------------------------------------------

=========================
nc_core Sign-off, Run 4
=========================

1 Result
========

Both levels were built again from an empty build folder at commit 1897521
(the flow of rerun C of run 3, with the M7 straps every 5.4 um), the tile first,
and the tile's whole run passed again with the figures of its run 4. The
core was run whole twice on the same layout.

The first run (A) passed every check that reads the layout, the netlist or the
bench, and failed only on the rows that signoff/pending still held for checks
that now pass, each reported as "nothing fails under the pending row". The
record check stayed open, since runs/signoff.csv held the figures of
rerun B::

    FAIL  ir           2 of 3 items passed, 1819 s
            fail pending/*: nothing fails under the pending row nc_core:ir: remove the row
    OPEN  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.012319, recorded as 0.039101 (within 0.0133)

The stale rows were removed, leaving only the project's own item on the
flow's reading of routed slack, and the second run (B) was made with
``--record``, which wrote this layout's figures into runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 1225 s
    PASS  ir           2 of 2 items passed, 2574 s
    PASS  drc          3 of 3 items passed, 2973 s
    PASS  mutants      2 of 2 items passed, 3078 s
    SIGNOFF PASS nc_core: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

Run B took 51 minutes with ``-j 8``. Its worst setup path is the scheduler
bank's read-modify-write at SS (+12.3 ps, from rd_out[0] to wd_in[6] of bank
0), its worst hold path a scan path of the converter at FF (+8.9 ps), and its
drop 1.79% on VDD at u_tile1 and 1.67% on VSS at u_tile7. Coverage is 99.87%
of lines and 99.83% of branches, and the mutant draw caught 29 of 30 and 19
of 20 control mutants.

2 Causes and Fixes
==================

The static drop, 2.27% on VDD in rerun B of run 3 against the core's 2.0%
share, fell to 1.79% on VDD and 1.67% on VSS once the M7 straps repeat every
5.4 um. The drop check feeds each tile at the middle of its M5 straps, so a
tile's whole current enters one M6 strap of each net and runs along it to the
nearest M7 straps, and halving their pitch halves that run.

Setup now passes with +12.3 ps, against +39.1 ps in rerun B. The worst paths
are the scheduler bank's read-modify-write, from its SRAM's read data back to
its write data, which lie between +12.3 and +26.2 ps. The layout of rerun B
was not kept, so its paths could not be compared with these.

3 Before and After
==================

The table compares rerun B of run 3 with run 4.

==========================  ==========  ==========
Figure                      Run 3 B     Run 4
==========================  ==========  ==========
M7 strap pitch              10.8 um     5.4 um
Setup slack, func, SS       +39.1 ps    +12.3 ps
Hold slack                  +8.6 ps     +8.9 ps
IR drop, VDD                2.27 %      1.79 %
IR drop, VSS                2.07 %      1.67 %
Power, TT                   331.5 mW    330.9 mW
Cell area                   14,185 um2  14,124 um2
Wire length                 986,709 um  999,870 um
Router markers              0           0
==========================  ==========  ==========

The SRAMs have a typical timing view only, so paths through them are
estimates, and so are power and the drop, which take the SRAM power figures
of the specification. The project's own checks on this build are listed in
doc/checks.rst.
