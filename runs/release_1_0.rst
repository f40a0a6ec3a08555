..
   ---------------------------------------------------------------------------
   release_1_0.rst    Release run of both levels and the exit criteria
   ---------------------------------------------------------------------------

=============================
Release 1.0 Run
=============================

1 Run
=====

Commit eb51329 was cloned into an empty folder and built with an empty
build folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PDK and
PYTHON_EXE in the environment. One command ran the whole release::

    make signoff SIGNOFF_FLAGS=--record

It rebuilt both levels from their sources to GDS and views, ran the whole
sign-off of the tile and then of the core with --record, ran the project's
own checks and ended with the summary of the exit criteria. It started at
20:29 and ended at 22:20 UTC on 2026-12-21, after 111 min 9 s, with 4
threads for the layout flow and 8 jobs for sign-off. ``make handoff
HANDOFF_RUN=release_1_0`` then collected the hand-off views.

The sign-off command does not combine --release with --record, and an earlier
start with both flags stopped at the first sign-off step. The figures that
--record wrote to runs/signoff.csv were committed as 7a3777a, and
``signoff run --release`` was then run at both levels on the same build from
a checkout of that commit, which differs from eb51329 in that file only.

The layouts of this run are the same, byte for byte, as those of the build on
which the layout records nc_core_place_4, nc_core_route_3 and
nc_core_views_1 were written (the SHA-256 of both final DEF files agree).

2 Verdicts
==========

The verdicts of the whole runs are given in this table. The checks that had
nothing to judge were frozen (no ECO), antenna (the kit has no antenna
rules), rebuilt (no committed view), faults (none planted), macros and
levels at the tile (it has no macro), and record in the runs with --record,
which wrote the figures instead of comparing them. The release runs compared
them with the committed file and passed. The release runs took 7 and 54
minutes with 8 jobs.

=======================  ==========================  ==========================
Run                      nc_tile                     nc_core
=======================  ==========================  ==========================
make signoff, --record   PASS, 27 checks             PASS, 29 checks
signoff run --release    PASS, 28 checks             PASS, 30 checks
=======================  ==========================  ==========================

The main figures of the whole runs of make signoff are listed here::

    nc_tile: synth_cells=13686 die_area_um2=3556.2 core_area_um2=3308.5
        cell_area_um2=2399.6 wire_length_um=54355 power_mw=15.484
        period_ns=0.666 setup_slack_ns=0.020258 hold_slack_ns=0.009697
        timed_endpoints=12072 exceptions=2 excepted_endpoints=0
    nc_core: bench_timestep_excess_cycles=0 synth_cells=60929
        die_area_um2=88209 core_area_um2=88209 cell_area_um2=13285
        wire_length_um=9.5081e+05 power_mw=330.55 period_ns=0.666
        setup_slack_ns=0.024406 hold_slack_ns=0.011103 timed_endpoints=74422
        exceptions=12 excepted_endpoints=352 max_delays_ns=5.666

3 Exit Criteria
===============

The summary at the end of make signoff printed these lines::

    Exit criteria of nc_core
      1  Sign-off, tile and core      PASS  nc_tile PASS (setup +20.3 ps, hold +9.7 ps); nc_core PASS (setup +24.4 ps, hold +11.1 ps)
      2  Views against routed timing  PASS  nc_tile 0.3, 0.2, 0.3 ps; nc_core 6.0, 5.3, 4.8 ps at SS, TT, FF (limit 10 ps)
      3  Link pins of abutted cores   PASS  76 of 76 pairs east-west, 76 of 76 pairs north-south
      4  Workload throughput          PASS  excess 0 cycles (limit 0) at LANES = 32
    exit_criteria: PASS: 4 of 4 criteria met

4 Project Checks
================

Every project check passed, with the figures of the project checks'
document (section 8). The main ones are listed here.

===========================  ===================================================
Check                        Result
===========================  ===================================================
Flat timing, SS func         setup +16.7 ps, hold +32.9 ps
Flat timing, FF func         hold +11.4 ps
Clock tree, clk, SS TT FF    insertion 432.4, 322.2, 261.0 ps, skew 32.0, 24.6,
                             23.8 ps
Views against routed         tile 0.26, 0.23, 0.28 ps; core 6.02, 5.32, 4.85 ps
Abutment                     76 of 76 pairs on each axis, from the LEF
Scan shift                   2 tile chains and 16 core chains, 39,946 flip-flops
Utilization at floorplan     tile 68.5%, core 62.6%
SLVT share, placed           tile 5.6%, core 7.8%
Four-state reset             448 output samples known after reset
===========================  ===================================================

``make handoff`` then collected 20 files into build/handoff/ and found the
pin order equal to doc/pin_order.rst.

The log of this run holds a few lines of a flat timing check that a process
of the stopped first start wrote into the same file, between the core's route
and finish stages. They are not part of this run, whose own checks ran after
both sign-off runs.

5 Not Run
=========

The CI flow's early sign-off checks on the placed layouts and the floorplan
check are not part of make signoff; they run in CI on every landing. No ECO
round was needed, so the ECO stage did not run. The flow's own LVS target
was not run, since it fails as installed; the sign-off command's LVS passed
at both levels.
