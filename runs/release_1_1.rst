..
   ---------------------------------------------------------------------------
   release_1_1.rst    Release run of ECO 1 and the exit criteria
   ---------------------------------------------------------------------------

=============================
Release 1.1 Run
=============================

1 Run
=====

Commit ff7d084 was cloned into an empty folder and built with an empty build
folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE
in the environment. One command ran the whole release::

    make signoff SIGNOFF_FLAGS=--record

It rebuilt the tile and the release 1.0 core from their sources to GDS and
views, applied the patch of ECO 1 to a copy of the sources, synthesized that
copy, brought the change into the finished core with flow/core/eco1.tcl and
wrote the ECO layout's GDS and views. It then ran the whole sign-off of the
tile, of the release 1.0 core and of the ECO core with --record, the
project's own checks on the ECO layout, and the summary of the exit criteria
on it. It started at 01:13 and ended at 03:55 UTC on 2026-12-22, after
161 min 34 s, with 4 threads for the layout flow and 8 jobs for sign-off.

``make handoff HANDOFF_RUN=release_1_1`` then collected 20 files of the ECO
layout and the tile into build/handoff/ and found the pin order equal to
doc/pin_order.rst.

The figures that --record wrote to runs/signoff.csv were committed as
7bff5bd, and ``signoff run --release`` was then run on nc_tile and
nc_core_eco1 on the same build from a checkout of that commit, which differs
from ff7d084 in documents, run records, the hand-off target and that file
only.

The tile and release 1.0 core of this run are the same, byte for byte, as
those of release 1.0: their whole runs gave the same figures, and the ECO's
final DEF equals that of the development build on which the ECO stage was
written.

2 Verdicts
==========

The verdicts of the whole runs are given in this table. The checks that had
nothing to judge were antenna (the kit has no antenna rules), rebuilt (no
committed view), faults (none planted), frozen at the tile and the release
core (no ECO), macros and levels at the tile (it has no macro), and record in
the runs with --record, which wrote the figures instead of comparing them.
The release runs compared them with the committed file.

=======================  ====================  ====================  ====================
Run                      nc_tile               nc_core               nc_core_eco1
=======================  ====================  ====================  ====================
make signoff, --record   PASS, 27 checks       PASS, 29 checks       PASS, 30 checks
signoff run --release    PASS, 28 checks       not run               PASS, 31 checks
=======================  ====================  ====================  ====================

The release runs took 14 and 47 minutes, side by side with 4 and 8 jobs, and
their record checks passed against the committed figures. The release 1.0 core
(nc_core) was signed off again in this run to show that it stays buildable and
signed off, and its release bars passed at commit 7a3777a
(runs/release_1_0.rst). The main figures of the whole runs of make
signoff are listed here::

    nc_tile: synth_cells=13686 die_area_um2=3556.2 core_area_um2=3308.5
        cell_area_um2=2399.6 wire_length_um=54355 power_mw=15.484
        period_ns=0.666 setup_slack_ns=0.020258 hold_slack_ns=0.009697
        timed_endpoints=12072 exceptions=2 excepted_endpoints=0
    nc_core: bench_timestep_excess_cycles=0 synth_cells=60929
        die_area_um2=88209 core_area_um2=88209 cell_area_um2=13285
        wire_length_um=9.5081e+05 power_mw=330.55 period_ns=0.666
        setup_slack_ns=0.024406 hold_slack_ns=0.011103 timed_endpoints=74422
        exceptions=12 excepted_endpoints=352 max_delays_ns=5.666
    nc_core_eco1: bench_timestep_excess_cycles=0 synth_cells=60865
        die_area_um2=88209 core_area_um2=88209 cell_area_um2=13286
        wire_length_um=9.5084e+05 power_mw=330.55 period_ns=0.666
        setup_slack_ns=0.024406 hold_slack_ns=0.011103 timed_endpoints=74422
        exceptions=12 excepted_endpoints=352 max_delays_ns=5.666

The ECO's own figures were cells_added 7, cells_removed 2, cells_resized 0,
cells_moved 0 and nets_rerouted 20, each within its goal, and its frozen
table passed on ports, pins, pin order, outline, placement and the clock
tree. Its bench ran 12 runs with reset_window among them, coverage was 100%
of lines and branches (99.9% and 99.8% by the core bench alone), and the
mutant draw caught 30 of 30 and 20 of 20.

3 Exit Criteria
===============

The summary at the end of make signoff printed these lines::

    Exit criteria of nc_core_eco1
      1  Sign-off, tile and core      PASS  nc_tile PASS (setup +20.3 ps, hold +9.7 ps); nc_core_eco1 PASS (setup +24.4 ps, hold +11.1 ps)
      2  Views against routed timing  PASS  nc_tile 0.3, 0.2, 0.3 ps; nc_core 6.0, 5.3, 4.8 ps at SS, TT, FF (limit 10 ps)
      3  Link pins of abutted cores   PASS  76 of 76 pairs east-west, 76 of 76 pairs north-south
      4  Workload throughput          PASS  excess 0 cycles (limit 0) at LANES = 32
    exit_criteria: PASS: 4 of 4 criteria met
    make signoff exit 0 after 161 min 34 s

4 Project Checks on the ECO Layout
==================================

Every project check passed on the ECO layout (make eco1-checks), with the
figures below. They equal those of release 1.0 at every figure that the
change could move, since its seven gates sit on paths with over 30 ps of
slack.

===========================  ===================================================
Check                        Result
===========================  ===================================================
Flat timing, SS func         setup +16.7 ps, hold +32.9 ps
Flat timing, SS shift        setup +1,287.7 ps, hold +36.6 ps
Flat timing, FF func, shift  hold +11.4 ps, +11.6 ps
Clock tree, clk, SS TT FF    insertion 432.4, 322.2, 261.0 ps, skew 32.0, 24.6,
                             23.8 ps
Clock tree, cfg_clk          insertion 121.9, 92.2, 75.8 ps, skew 25.7, 23.9,
                             23.1 ps
Views against routed         tile 0.26, 0.23, 0.28 ps; core 6.02, 5.32, 4.85 ps
Abutment                     76 of 76 pairs on each axis, from the ECO's LEF
Pin order                    the ECO's LEF gives doc/pin_order.rst
Scan shift                   2 tile chains and 16 core chains, 39,946 flip-flops
Utilization at floorplan     tile 68.5%, core 62.6% (the release floorplan)
SLVT share, routed           tile 5.6%, core 10.7% (10,291 of 95,975 cells)
Four-state reset             448 output samples known after reset, patched RTL
                             and bench
===========================  ===================================================

The CI script passed on a clean clone of commit 43d2c24 with an empty HOME in
19 min 36 s, and on commit 70269fa in 34 min 6 s, while this run's sign-off
steps ran on the same machine, with the ECO's bench, coverage and mutants and
the ECO stage with its equivalence.

5 Not Run
=========

The release bars were not run on the release 1.0 core in this release,
since they passed at commit 7a3777a and the layout is the same. The CI
flow's early sign-off checks and the floorplan check are not part of make
signoff; they ran in CI. The flow's own LVS target was not run, since it
fails as installed; the sign-off command's LVS passed at every level. The
reset_window run covers one clock ratio, and its other limits are listed in
the README (section 1.5).
