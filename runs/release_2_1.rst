..
   ---------------------------------------------------------------------------
   release_2_1.rst    Release run of the spare and decap layout
   ---------------------------------------------------------------------------

=============================
Release 2.1 Run
=============================

1 Run
=====

Commit 5498122 was cloned into an empty folder, with the sign-off limits
beside it, and built with an empty build folder and an empty HOME, in an
environment that held only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE
besides. One command ran the whole release::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It rebuilt the tile and the core from their sources to GDS and views, ran the
whole sign-off of both levels with --record, and beside the core's run the
abstract check, the project's checks with the pin order and the spare report,
the array trial and its bad-input runs, then the decap report, which reads
both sign-off reports, and the summary of the exit criteria. It started at
07:16:35 and ended at 07:51:18 UTC on 2026-12-23, after 34 min 43 s, with 8
threads for the layout flow and 8 jobs for sign-off.

The figures that --record wrote to runs/signoff.csv were committed as
35a37fb, which changes that file only. ``signoff run --release`` was then
run on nc_tile and nc_core on the same build from a checkout of that commit,
side by side with 4 and 8 jobs. They took 7 min 11 s and 23 min 54 s, and
their record checks passed against the committed figures. At the release
bars the core's coverage is 99.9% of lines and 99.8% of branches, and every
mutant draw caught 30 of 30 and 20 of 20 at both levels.

2 Verdicts
==========

The verdicts are given in this table. The checks that had nothing to judge
were antenna (the kit has no antenna rules), rebuilt (no committed view),
faults (none planted), frozen (no ECO), macros and levels at the tile (it
has no macro), and record in the runs with --record.

=======================  ==============================  ==============================
Run                      nc_tile                         nc_core
=======================  ==============================  ==============================
make signoff, --record   SIGNOFF PASS, 27 passed         SIGNOFF PASS, 29 passed
signoff run --release    SIGNOFF PASS, 28 passed        SIGNOFF PASS, 30 passed
=======================  ==============================  ==============================

The lines of the run were::

    SIGNOFF PASS nc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    abstract check PASS: 46 checks, 0 failed
    decap_report: OPEN: 28 of 32 windows below their need, largest shortfall 1673.8 fF at (1.1, 65.3) with 163.7 of 1837.5 fF, total shortfall 28091.1 fF, listed as decap_nc_tile
    decap_report: OPEN: 42 of 461 windows below their need, largest shortfall 242.5 fF at (118.8, 259.2) with 132.8 of 375.3 fF, total shortfall 2577.6 fF, listed as decap_nc_core
    Exit criteria of nc_core
      1  Sign-off, tile and core      PASS  nc_tile PASS (setup +15.9 ps, hold +11.1 ps); nc_core PASS (setup +3.3 ps, hold +8.5 ps)
      2  Views against routed timing  PASS  nc_tile 0.3, 0.3, 0.3 ps; nc_core 0.8, 0.6, 1.6 ps at SS, TT, FF (limit 10 ps)
      3  Link pins of abutted cores   PASS  76 of 76 pairs east-west, 76 of 76 pairs north-south
      4  Workload throughput          PASS  excess 0 cycles (limit 0) at LANES = 32
    exit_criteria: PASS: 4 of 4 criteria met
    make signoff exit 0

The layout of this build equals that of the development build on which runs
spares_decap_1 (attempt 5 and the postroute change after it) and
array_trial_5 were read: the flow check, the link report and the array
trial gave the same figures.

3 Against Release 2.0
=====================

The core of release 2.1 is compared with that of release 2.0 (run
release_2_0) in this table. Cells are counted from the DEFs without taps and
fill, with the spares and the decap apart. The sign-off's cell area and power
leave the decap out, since the kit's Liberty has no decap cell, and the decap
leakage from the decap report stands beside them.

===================================  =========================  =========================
Figure                               Release 2.0                Release 2.1
===================================  =========================  =========================
Top cells, synthesized               60,930                     61,207
Top logic cells, placed / routed     89,455 / 102,245           91,183 / 98,054
Top spare cells                      none                       1,800 in 120 clusters
Top decap cells                      none                       38,547 (8,198 um2)
Tile logic cells, routed             14,651                     14,657
Tile spare and decap cells           none                       270 and 3,858
SLVT share of the top, routed        18.6%                      20.6%
Cell area of the top, sign-off       13,922 um2                 13,763 um2
Wire length, sign-off                1,051,875 um               984,977 um
Power, TT, workload run              331.5 mW                   334.5 mW
Decap leakage, TT                    none                       0.55 uW top, 0.04 uW a tile
Static IR drop, core and tile        1.77%, 0.31%               1.80%, 0.34%
Setup slack, SS                      +6.5 ps                    +3.3 ps
Hold slack, FF                       +9.1 ps                    +8.5 ps
Link output share used, SS / FF      171.7 / 35.0 ps (router)   149.0 / 52.9 ps
Link input share used, SS / FF       361.1 / 98.7 ps            362.1 / 98.8 ps
Flat setup, SS func                  +6.2 ps                    +0.7 ps
Clock insertion and skew, flat, SS   424.1 ps, 54.1 ps          407.7 ps, 39.5 ps
Views against routed, worst          7.54 ps                    1.6 ps
Global route                         one gcell over capacity    no overflow, no congestion
                                                                report written
Router and sign-off DRC markers      0                          0
===================================  =========================  =========================

The spares take 1.8% of each level's cells, all RVT. The top's SLVT share
rose from 18.6% to 20.6%, within the 28% limit, and its cause was not
analysed. The worst link
output is mesh_e_out_flit[32] (149.0 ps against 172 ps) and the worst input
mesh_s_in_flit[21] (362.1 ps against 369 ps). The link report now reads the
outputs as sign-off does, 33.9 ps less than the router's reading of release
2.0's report (run core_links_4, section 5). The spare flip-flops are sinks
of the clk tree, and the tree's insertion and skew fell. The power rose by
3.0 mW, which includes the clock pins of the 240 spare flip-flops and was
not broken down further, and the decap leaks less than 1 uW. The layout picture of release 2.1 is
doc/core_layout.png, and the spares and decap are marked in
doc/core_spares.png and doc/tile_spares.png.

4 Project Checks
================

Every project check passed, or stands as an open item with its figure, as
given in this table.

===========================  ===================================================
Check                        Result
===========================  ===================================================
Flat timing, SS func         setup +0.7 ps, hold +26.4 ps
Flat timing, SS shift        setup +8.1 ps, hold +26.4 ps
Flat timing, FF func, shift  hold +8.9 ps, +8.9 ps
Clock tree, clk, SS TT FF    insertion 407.7, 307.4, 251.1 ps, skew 39.5, 30.8,
                             31.2 ps
Clock tree, cfg_clk          insertion 143.2, 107.5, 87.5 ps, skew 10.7, 11.1,
                             11.6 ps
Views against routed         tile 1,204 arcs and core 1,692 arcs within 10 ps
Link pin capacitance         passed at SS, TT and FF
Abutment                     76 of 76 pairs on each axis
Pin order                    the core's LEF gives doc/pin_order.rst
Scan shift                   2 tile chains of 3,024 flip-flops and 16 core
                             chains, 40,474 flip-flops with the spares
Utilization at floorplan     tile 68.5%, core 62.6%
Four-state reset             448 output samples known after reset
Spares                       largest distance 20.4 um in the tile and 37.8 um
                             in the top, against 24 and 44 um
Decap                        open: 28 of 32 tile windows and 42 of 461 top
                             windows below their need (decap_nc_tile,
                             decap_nc_core)
Link shares                  every group within its shares
===========================  ===================================================

5 Array Trial
=============

The trial on this release's views gave the figures of run array_trial_5.
With ideal clocks the windows are -142.2 to +147.0 ps east-west and -151.8
to +143.1 ps north-south. With the chip's clk tree every neighbour pair keeps
its offset plus the derate of its unshared insertion within 100 ps, at worst
97.7 ps north-south and 33.6 ps east-west at SS, but by the timer's early
reading 24 north-south pairs pass 100 ps (117.4 ps at worst), and that stands
as the open item array_clock_pairs. The register bus keeps a chip share of
2,414.8 ps within 2,500 ps, scan_en +1,096.4 ps of setup in shift mode, and
no broadcast pin passes its limits. ``make array-bad`` saw the array check
fail on each of its three planted faults.

6 Hand-off
==========

``make handoff HANDOFF_RUN=release_2_1`` collected 28 files of the core and
the tile on the same build, from the checkout of 35a37fb, and found the pin
order rebuilt from the LEF equal to doc/pin_order.rst. The lists of spare
cells give 1,800 spares in the top (1,560 free gates and flip-flops, 240 tie
cells) and 270 in the tile (234 free, 36 tie cells). The manifest gives
nc_core.gds the digest e4356f9b and nc_core.lef 4959e5b0, the same LEF as
release 2.0's.

7 CI
====

The CI script passed on a clean clone of 8e7adc8, which adds documents and
the ECO 2 stage to this release's commits, with an empty HOME in 10 min 58 s,
with nothing else running on the machine. Its flow check read the core's
postroute stage at +0.8 ps of setup at SS and +5.6 ps of hold at FF with 4
threads, the postroute netlist was proved equal to the RTL, and the ECO 2
stage on the finished core was proved equal to the patched RTL in its two
steps.

8 Not Run
=========

ECO 2 is not part of this release: its change in metal misses setup (run
nc_core_eco2_1). Only the static drop is analysed, not the dynamic drop that
the decap need stands in for. No integration review has read the hand-off
of this release.
