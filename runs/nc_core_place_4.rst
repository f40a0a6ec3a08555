..
   ---------------------------------------------------------------------------
   nc_core_place_4.rst    Core placement at the 297 um outline
   ---------------------------------------------------------------------------

==========================
nc_core Placement, Run 4
==========================

1 Result
========

The core was placed at its outline of 297.0 x 297.0 um, with the tile rebuilt
on the same commit (1f42137, whose layout scripts the release commit
eb51329 keeps). The stage ends with a worst setup slack of +23.9 ps at SS on
ideal clocks, against the placement timing target of -33 ps (5% of the
period). Run 3 read -34.8 ps at 302.4 x 297.0 um. A first placement at the
new outline on commit 3260e40, before the timing change of nc_core_views_1,
read +22.0 ps, on an east link output.

==========================  ==========  ==========
Figure                      Run 3       Run 4
==========================  ==========  ==========
Outline                     302.4 um    297.0 um
Worst setup slack, SS       -34.8 ps    +23.9 ps
Total negative slack        -1,397 ps   0 ps
Placed cells                86,990      85,381
SLVT share                  13.8%       7.8%
Cell area                   12,762 um2  12,548 um2
==========================  ==========  ==========

2 Cause of the Change
=====================

Most of the gain is not the outline. Run 3 was timed, and repaired, with the
router's sign-off aim at its defaults, which add a late share of 1.04, a
crosstalk factor and a growth of port delays to the tables. The project's
sign-off times by the tables alone, so the flow now does the same (run record
nc_core_route_3). The repair then stops where sign-off would, which also
takes the SLVT share from 13.8% to 7.8% and 214 um2 off the cells.

3 Worst Paths
=============

The router and its link outputs bind, as the table shows (place_setup.rpt).

=========  =============================================================
Slack      Path
=========  =============================================================
+23.9 ps   u_router input 2 head_route[1] to u_router.out_flit[55]
+27.3 ps   u_router.out_flit[46] to mesh_e_out_flit[10]
+28.2 ps   u_router.out_flit[79] to mesh_s_out_flit[7]
+28.4 ps   u_somatic state 1 update threshold_min_s2 to event_valid
+28.6 ps   u_converter.lane_hit[23] to u_converter.group_two[23]
=========  =============================================================

The east link outputs leave from router registers in the west half of the
hub, about 270 um from their pins on the east edge, and hold one inverter of
logic and eight repeaters. They arrive about 27 ps inside the 35% output
budget. No floorplan change was needed to meet the target, so none was made.
