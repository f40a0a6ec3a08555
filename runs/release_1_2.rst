..
   ---------------------------------------------------------------------------
   release_1_2.rst    Release run of the abstract and the array trial
   ---------------------------------------------------------------------------

=============================
Release 1.2 Run
=============================

1 Run
=====

Commit 1fd65c2 was cloned into an empty folder and built with an empty build
folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE
in the environment. One command ran the whole release::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt the tile, the release 1.0 core and the ECO core to GDS and views,
ran the whole sign-off of the three levels with the release bars, the
abstract check, the project's checks on the ECO layout and the array trial,
and the summary of the exit criteria. It started at 14:12:40 and ended at
16:32:09 UTC on 2026-12-22, after 139 min 29 s, with 4 threads for the layout
flow and 8 jobs for sign-off, beside a CI run on the same machine. The sign-off
runs of this command are the release runs, so no separate ``signoff run
--release`` was made.

2 Verdicts
==========

The verdicts are given in this table.

=====================  ==============================================
Step                   Result
=====================  ==============================================
nc_tile                SIGNOFF PASS, 28 passed
nc_core                SIGNOFF PASS, 30 passed
nc_core_eco1           SIGNOFF PASS, 31 passed
Abstract check         PASS, 46 checks, 0 failed
Project checks, ECO    passed (eco1_checks)
Array trial            PASS, windows equal to those of array_trial_1
Exit criteria          4 of 4 met
make signoff           exit 0
=====================  ==============================================

The lines of the run were::

    SIGNOFF PASS nc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nc_core_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    abstract check PASS: 46 checks, 0 failed
      E-W      -40.72      +9.84  low: setup ss u_core_0_1/mesh_w_in_flit[2] from u_core_0_0/mesh_e_out_flit[2]
      N-S       -0.24     +33.43  low: setup ss u_core_1_0/mesh_s_in_flit[15] from u_core_0_0/mesh_n_out_flit[15]
    exit_criteria: PASS: 4 of 4 criteria met

3 Layout Unchanged
==================

``make layout-compare`` compared the layout files of this build with those
of a build of the release 1.1 record commit 43d2c24 made on the same machine
with the same thread count::

    layout_compare: PASS: 32 files equal

The GDS files were compared by their records without the library and
structure dates, the other files by digest. No figure that the record check
compares moved, so runs/signoff.csv was not renewed.

4 Hand-off
==========

``make handoff HANDOFF_RUN=release_1_2`` collected 20 files of the ECO layout
and the tile, the new abstract among them, and found the pin order rebuilt
from the LEF equal to doc/pin_order.rst.

5 Not Run
=========

The integration review of section 4.1 of the design review read a
development hand-off of the same commit, not the release one. CI passed on a
clean clone of 1fd65c2 in 34 min 31 s, beside this run.
