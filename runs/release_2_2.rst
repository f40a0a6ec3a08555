..
   ---------------------------------------------------------------------------
   release_2_2.rst    Release run of the folded ECO 2 layout
   ---------------------------------------------------------------------------

=============================
Release 2.2 Run
=============================

1 Run
=====

Commit e190c7e was cloned into an empty folder, with the sign-off limits
beside it, and built with an empty build folder and an empty HOME, in an
environment that held only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE
besides. One command ran the whole release::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It rebuilt the tile and the core from the folded RTL to GDS and views, ran
the whole sign-off of both levels with --record, and beside the core's run
the abstract check, the project's checks with the pin order, the spare
report and the reset window check, the array trial and its bad-input runs,
then the decap report and the transient analysis, which read both sign-off
reports, and the summary of the exit criteria. It started at 13:24:10 UTC on
2026-12-23 with 8 threads for the layout flow and 8 jobs for sign-off, and
ended at 14:17:00 after 52 min 53 s, of which the transient analysis took
19 min 27 s at its end. It ended with exit code 2, because the transient
analysis failed, as section 5 gives.

The figures that --record wrote to runs/signoff.csv were committed as
018854d, which changes that file only. ``signoff run --release`` was then
run on nc_tile and nc_core on the same build from a checkout of that commit,
side by side with 4 and 8 jobs, while the transient analysis of the first
run went on. They took 7 min 36 s and 25 min 21 s, and their record checks
passed against the committed figures.

2 Verdicts
==========

The verdicts are given in this table.

=======================  ==============================  ==============================
Run                      nc_tile                         nc_core
=======================  ==============================  ==============================
make signoff, --record   SIGNOFF PASS, 27 passed         SIGNOFF PASS, 29 passed
signoff run --release    SIGNOFF PASS, 28 passed         SIGNOFF PASS, 30 passed
=======================  ==============================  ==============================

The lines of the run were::

    SIGNOFF PASS nc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-reset-window: today's RTL passes, reset window: 277 points, 39 before edge 3, 72 taken, 111 after the effect, 55 after reg_ack
    check-reset-window: release 2.1's RTL fails exactly points 58 59 99 172 173 174 175 176 177 178 179 180 181 182 186 207
    spare_report: OPEN: reach over the room at 2 distances, listed as spare_reach_nc_core
    decap_report: OPEN: 28 of 32 windows below their need, largest shortfall 1673.8 fF at (1.1, 65.3) with 163.7 of 1837.5 fF, total shortfall 28091.1 fF, listed as decap_nc_tile
    decap_report: OPEN: 35 of 459 windows below their need, largest shortfall 267.6 fF at (75.6, 118.8) with 103.3 of 370.9 fF, total shortfall 2161.1 fF, listed as decap_nc_core
    grid_transient: FAIL: the deck is not trusted: core VSS static drop 15.276 mV against sign-off's 12.300 mV (+24.2 %, tolerance 15 %)
    Exit criteria of nc_core
      1  Sign-off, tile and core      PASS  nc_tile PASS (setup +15.9 ps, hold +11.1 ps); nc_core PASS (setup +9.4 ps, hold +8.9 ps)
      2  Views against routed timing  PASS  nc_tile 0.3, 0.3, 0.3 ps; nc_core 0.7, 0.9, 1.3 ps at SS, TT, FF (limit 10 ps)
      3  Link pins of abutted cores   PASS  76 of 76 pairs east-west, 76 of 76 pairs north-south
      4  Workload throughput          PASS  excess 0 cycles (limit 0) at LANES = 32
    exit_criteria: PASS: 4 of 4 criteria met

The bench, coverage, mutant draws, the gate-level runs from random starts
(24 items) and the crossings check with u_req_sync named as the request
level's only synchronizer passed on the folded RTL and layout in the core's
whole run.

3 Against Release 2.1
=====================

The core of release 2.2 is compared with that of release 2.1 (run
release_2_1) in this table. Cells are counted from the DEFs without taps and
fill, with the spares and the decap apart. Sign-off's cell area and power
leave the decap out, since the kit's Liberty has no decap cell.

===================================  =========================  =========================
Figure                               Release 2.1                Release 2.2
===================================  =========================  =========================
Top cells, synthesized               61,207                     61,277
Top cells, routed, spares included   99,854                     100,604
Top spare cells                      1,800 in 120 clusters      2,040 in 120 clusters
Top decap cells                      38,547                     38,776 (7,988 um2)
Tile cells, spares and decap         14,927, 270 and 3,858      the same layout
SLVT share of the top, routed        20.6%                      17.3%
Cell area of the top, sign-off       13,763 um2                 13,792 um2
Wire length, sign-off                984,977 um                 1,017,960 um
Power, TT, workload run              334.5 mW                   333.7 mW
Static IR drop, core and tile        1.80%, 0.34%               1.80%, 0.34%
Setup slack, SS                      +3.3 ps                    +9.4 ps
Hold slack, FF                       +8.5 ps                    +8.9 ps
Link output share used, SS           149.0 of 172 ps            155.5 of 172 ps
Link input share used, SS            362.1 of 369 ps            364.7 of 369 ps
Flat setup, SS func                  +0.7 ps                    +6.3 ps
clk insertion and skew, flat, SS     407.7 ps, 39.5 ps          411.9 ps, 34.7 ps
cfg_clk insertion and skew, flat     143.2 ps, 10.7 ps          105.8 ps, 10.9 ps
Views against routed, worst          1.6 ps                     1.26 ps
Router and sign-off DRC markers      0                          0
===================================  =========================  =========================

The tile's sources and flow are unchanged, and its layout is release 2.1's,
byte for byte. The top carries the fold's hold logic and 240 more spare
cells. The worst link output is mesh_e_out_flit[11] (155.5 ps against
172 ps) and the worst input mesh_e_in_flit[8] (364.7 ps against 369 ps), so
every group stays within its shares (``make core-links LINK_STAGE=final``).
The layout picture of release 2.2 is doc/core_layout.png.

The worst paths of ECO 2's logic in the folded layout, read flat at SS with
sign-off's derate by ``make hold-term-paths`` on the development build of
the same layout, are given in this table.

=====================  ==================================  =========  ==================================
Launch                 Register                            Endpoints  Worst endpoint and slack
=====================  ==================================  =========  ==================================
Request level          u_regport_core.u_req_sync.q         101        mem_wdata[7], +95.7 ps
Held-write term        u_regport_core.mem_held             101        mem_wdata[7], +145.0 ps
=====================  ==================================  =========  ==================================

The somatic unit's staging_valid registers follow at +104.1 ps from the
request level and +153.4 ps from the hold term, so the loads that ECO 2 in
metal missed by over 200 ps meet timing in the base layers.

4 Causes of Three Changes from Release 2.0 to 2.1
=================================================

The release 2.0 tree was laid out again from commit e02f3fa at 8 threads and
reproduced release 2.0's recorded figures, and release 2.1's placement and
clock tree were reproduced byte for byte, so the stages could be compared
one at a time.

The register port's input hold arc in the integration notes went from
+25.5 ps to -173.4 ps at SS, but the two figures are different measurements.
Release 2.0 gave the largest hold arc (reg_wdata[28], falling) and release
2.1 the smallest (reg_wdata[12], rising). Compared alike, the largest arc
rose from +25.5, +24.0 and +21.6 ps to +67.5, +53.4 and +46.7 ps at SS, TT
and FF, all of it from the capture clock (77.0 to 117.3 ps to the register),
and the smallest stayed at -172.6 and -173.4 ps. The notes of release 2.1
therefore said wrongly that the bus need not hold its inputs after cfg_clk.
That fault is mended: the integration notes of release 2.2 give the largest
and the smallest arc, and the hold that the bus must keep.

cfg_clk's flat insertion rose from 91 to 143 ps because 13 reg_rdata
registers moved from x = 70 to 76 um to x = 89 to 99 um, which widened the
cfg_clk sinks' spread and gave the tree a third level, with 40 registers by
the port clocked through a buffer 45 um away. They moved in the
timing-driven global placement of the place stage only when the spare
clusters' legalization had run before it. Of four place-stage variants on
the same netlist, the tree had 2 levels in three and 3 levels in this one
(84 to 129 ps), so the figure follows the placement and is not a fault. In
release 2.2 the held request fields are free of the south strip, and the
insertion is 105.8 ps.

The top's SLVT share rose from 18.6% to 20.6% in the clock tree stage's
setup repair. Release 2.1 entered it further from closure (506 failing
endpoints and -14.8 ns in all, after a place stage at -50.2 ps), and it made
31,797 threshold swaps against 6,454, for a share of 23.0% after the tree
against 14.4%, which routing brought down to 20.6%. Routed shares of the
same netlist over the variants ranged from 14.6% to 20.6%. Counting is not
the cause (decap is left out, and the 1,800 RVT spares lower the share), so
this too follows the placement and is not a fault. Release 2.2's share is
17.3%.

5 Project Checks
================

Every project check passed, or stands as an open item with its figure, as
given in this table.

===========================  ===================================================
Check                        Result
===========================  ===================================================
Flat timing, SS func         setup +6.3 ps, hold +26.9 ps
Flat timing, SS shift        setup +8.1 ps, hold +26.9 ps
Flat timing, FF func, shift  hold +9.4 ps, +9.4 ps
Clock tree, clk, SS TT FF    insertion 411.9, 313.3, 256.9 ps, skew 34.7, 31.0,
                             32.0 ps
Clock tree, cfg_clk          insertion 105.8, 78.0, 62.5 ps, skew 10.9, 10.4,
                             10.3 ps
Views against routed         tile 1,204 arcs and core 1,692 arcs within 10 ps,
                             worst 0.68, 0.91 and 1.26 ps at SS, TT and FF
Abutment                     passed
Pin order                    the core's LEF gives doc/pin_order.rst
Scan shift                   2 tile chains of 3,024 flip-flops and 16 core
                             chains, 40,475 flip-flops with the spares
Four-state reset             passed
Reset window                 today's RTL passes at 277 points, release 2.1's
                             fails at exactly its 16 listed points
Spares                       2,040 in the top, at most 37.75 um from a logic
                             cell, 270 in the tile; reach open at 285 and
                             400 um (spare_reach_nc_core)
Decap                        open: 28 of 32 tile windows and 35 of 459 top
                             windows below their need
Transient drop               failed: flat deck 100.05 mV at the top's clock
                             buffers, 73.58 mV at the route SRAM and 44.53 mV
                             in the tiles against 70 mV, and the core's VSS
                             deck 24.2% above sign-off at DC, so not trusted
                             (decap_transient)
Link shares                  every group within its shares
===========================  ===================================================

The transient analysis (Acrylic-NC Project Checks, section 19) checked its
decks first. The totals of registers, decap and current equalled the DEFs
and the sign-off power at both levels (tile 3,024 registers, 3,858 decap
cells, 9.597 pF and 22.487 mA; core 16,300 registers, 38,776 decap cells,
128.007 pF and 476.739 mA, the tiles as blocks). At DC the tile's deck gave
+7.8% (VDD) and +9.0% (VSS) against sign-off's drop, and the core's -3.6%
and +24.2%, over the 15% tolerance, so the result is not trusted. The DC
decks held 23,726 and 275,770 nodes and ran in seconds. The flat transient
deck of the core with its eight tiles held 58,854 nodes and 121,494
elements, with eight neighbouring rails of a net lumped into one and rail
nodes every 5.4 um, and ngspice took 1,024 s for 614 ps in 4 ps steps. It
read droop plus bounce of 100.05 mV at the top's clock buffer
clkbuf_6_5__f_clk (101.36, 114.48 um) at 228 ps, 73.58 mV at the route SRAM
at 352 ps and 44.53 mV at a tile's clock buffer, against 70 mV. The SRAM
pulses (68.1 pC in all) are estimates. The deck leaves out the chip's grid
and package and the data switching after the edge. Since the result is not
trusted, it does not replace the per-window need, whose 28 tile and 35 top
windows stay open beside it.

6 Array Trial
=============

The trial on this release's views ran in the release run. With ideal clocks
the windows are -148.75 to +147.60 ps east-west and -145.78 to +148.77 ps
north-south, so both keep at least -100 to +100 ps. With the chip's clk tree
every neighbour pair keeps its offset plus derate within 100 ps (97.7 ps at
worst north-south, 33.6 ps east-west), and the timer's early reading puts
24 north-south pairs at up to 117.4 ps, which stays open as
array_clock_pairs. The broadcast nets stay buffered trees, with 0 of 72,764
pins over their transition and capacitance limits, the register bus's
largest chip share is 1,957.7 ps of 2,500 ps, and scan_en keeps +944.9 ps of
setup in shift mode. ``make array-bad`` saw the check fail on each of its
three faults.

7 Hand-off
==========

``make handoff HANDOFF_RUN=release_2_2`` collected 28 files of the core and
the tile on the same build, from a checkout of d7ab597, which gives the
integration notes release 2.2's figures, and found the pin order rebuilt
from the LEF equal to doc/pin_order.rst. The lists of spare cells give 2,040
spares in the top (1,800 free gates and flip-flops, 240 tie cells) and 270
in the tile (234 free, 36 tie cells). The manifest gives nc_core.gds the
digest d8b01a2f and nc_core.lef 4959e5b0, the same LEF as releases 2.0 and
2.1.

8 CI
====

The CI script passed on a clean clone of 04dcf89 with an empty HOME in
10 min 5 s, with nothing else running on the machine. On the release
commits e190c7e to 56b4399 it failed in its flow check, which read the
postroute stage's own setup at -15.0 ps at SS on mesh_e_out_flit[11], a
link output that sign-off reads 35 ps faster, with no open item. Commit
04dcf89 lists that reading (nc_core_postroute_setup_ss) and changes nothing
else. CI ran the reset window check beside the tile's runs, and no longer
runs ECO 2's metal-only stage.

One core mutant draw in that CI run left a survivor (u_somatic.port_rst
stuck at 0 in the logic of register_write_op, rtl/nc_somatic.sv line 587),
while the draw passed its bar at 96.7%. No better test was written for it:
the bench is locked, and no case of the reset window run yet shows the
somatic unit's register write under rst_n without a held write. It is
listed as a weakness in the README.

9 Not Run
=========

The spare mix is not proved: ECO 2 in metal on a trial layout of release
2.1's RTL with this mix still missed setup at SS by 210.7 ps (runs
spare_trial_1 to 3). The transient analysis's core VSS deck is 24% off the
sign-off drop at DC, and its cause was not found. No integration review has
read the hand-off of this release.
