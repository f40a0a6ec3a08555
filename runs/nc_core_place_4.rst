..
   ---------------------------------------------------------------------------
   nc_core_place_4.rst    Core placement at the 297 um outline
   ---------------------------------------------------------------------------

==========================
nc_core Placement, Run 4
==========================

1 Result
========

The core was placed at its outline of 297.0 x 297.0 um (commit 3260e40, with
the tile rebuilt on the same commit). The stage ends with a worst setup slack
of +22.0 ps at SS on ideal clocks, against the placement timing target of
-33 ps (5% of the period). Run 3 read -34.8 ps at 302.4 x 297.0 um.

==========================  ==========  ==========
Figure                      Run 3       Run 4
==========================  ==========  ==========
Outline                     302.4 um    297.0 um
Worst setup slack, SS       -34.8 ps    +22.0 ps
Total negative slack        -1,397 ps   0 ps
Placed cells                86,990      85,872
SLVT share                  13.8%       7.4%
Cell area                   12,762 um2  12,522 um2
==========================  ==========  ==========

2 Cause of the Change
=====================

Most of the gain is not the outline. Run 3 was timed, and repaired, with the
router's sign-off aim at its defaults, which add a late share of 1.04, a
crosstalk factor and a growth of port delays to the tables. The project's
sign-off times by the tables alone, so the flow now does the same (run record
nc_core_route_3). The repair then stops where sign-off would, which also
takes the SLVT share from 13.8% to 7.4% and 240 um2 off the cells.

3 Worst Paths
=============

The east link outputs still bind, as the table shows (place_setup.rpt).

=========  =============================================================
Slack      Path
=========  =============================================================
+22.0 ps   u_router.out_flit[53] to mesh_e_out_flit[17]
+28.6 ps   u_converter.pick_parity to u_converter.group_value[20]
+29.3 ps   u_converter.lane_hit[42] to u_converter.group_two[10]
+30.4 ps   u_converter.lane_hit[33] to u_converter.group_two[1]
+31.3 ps   u_scheduler.slot_base[0] to u_scheduler.merge_pending[3]
=========  =============================================================

The router's output register stands at (95.3, 225.7) um in the hub and its
pin at (297.0, 157.7) um on the east edge, 270 um away. The path holds one
inverter of logic and eight repeaters, and arrives at 390.9 ps against the
412.9 ps that the 35% output budget leaves. No floorplan change was needed to
meet the target, so none was made.
