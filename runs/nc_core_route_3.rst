..
   ---------------------------------------------------------------------------
   nc_core_route_3.rst    The layout flow's routed timing against sign-off
   ---------------------------------------------------------------------------

=============================
nc_core Route, Run 3
=============================

1 Disagreement
==============

On the layout of commit 1897521 the route stage read -115.4 ps at SS after
detailed routing (u_converter.pick_group[2] to group_value[50]), where the
whole sign-off run nc_core_signoff_4 read +12.3 ps for its worst path. Every
repair of the flow acts on its own reading, so the flow spent buffers, area
and SLVT cells on paths that passed.

The path was read stage by stage in the router's timer on the final database
of that layout, with the SS libraries of every cell flavour, the tile's SS
view, the SRAMs' typical-only views with their 10% derate, the same SDC,
propagated clocks and 5% OCV. Each row below changes one thing.

=====================================================  ==========  ==========
Reading of the 1897521 layout                          Worst       Converter
=====================================================  ==========  ==========
Route stage as committed                               -115.4 ps   -115.4 ps
Router's extraction, through a SPEF file, default aim  -93.6 ps    -85.6 ps
Sign-off's SPEF, default aim                           -86.6 ps    -79.8 ps
Router's extraction, tables alone                      +8.4 ps     +30.6 ps
Sign-off's SPEF, tables alone                          +12.0 ps    +32.9 ps
Global route estimates, tables alone                   +4.5 ps     +4.5 ps
Sign-off run nc_core_signoff_4                         +12.3 ps    ---
=====================================================  ==========  ==========

Two causes account for all of it.

* The router's extraction reaches its timer only through write_spef and
  read_spef. The stage extracted and then reported, so its "routed" figures
  were those of the global route estimates from before detailed routing.
* The read hook aimed every stage at a sign-off with crosstalk: a late share
  of 1.04 on data, a coupling factor of 2 and port delays that grow with the
  period. The project's sign-off times by the libraries' tables with the SDC's
  derates only. On the same parasitics this alone made the difference of
  about 100 ps.

The library corners, the tile view, the extraction rules (the same rules
file, and the via resistances that sign-off sets change no path), the SRAM
derate, the clock latency and propagation all agreed. Reading the SDC a
second time after the parasitics matters only for its port delays, which
follow the mean register arrival on the wires then present. The constraints
are therefore read after the SPEF, and the SPEF once more after the loads
that the constraints set.

2 Fix
=====

The read hook now sets the tables-only aim for every stage, and both levels'
route stages write, read and time the extracted wires. The global route
estimates then read the converter path 26 ps slower than extraction, so
repair at global route stays on the safe side.

With the repair now stopping where sign-off would, one more fault showed. The
first repair round at global route ended at +4.1 ps, and rerouting its
changed nets took the wire from cfg_addr[1] round the crowded corner north of
the keep-out (up to 162% of the tracks near (29.6, 41.0) um), which left the
register port crossing to mem_addr[1] at -106.6 ps against its one-period
bound. The stage now repairs setup once more on the new routes, which ends at
+11.1 ps with hold at FF kept at +11.2 ps. In the rebuild below the crowded
corner still asks for up to 163% of its tracks near (29.6, 34.2) um, and one
gcell edge is left over at global route; detailed routing closes it with no
marker.

3 Agreement on the Rebuilt Layouts
==================================

Both levels were rebuilt on commit 1f42137, the core at 297.0 x 297.0 um,
with each input of a gate timed on its own as sign-off does (run record
nc_core_views_1). The flow's routed reading and the sign-off reading of the
same layout are compared in this table.

=============================  ==========  ==========  ==========
Figure                         Flow        Sign-off    Difference
=============================  ==========  ==========  ==========
nc_tile setup, SS              +16.7 ps    +20.3 ps    3.6 ps
nc_tile hold, FF               +11.3 ps    +9.7 ps     1.6 ps
nc_core setup, SS              +21.7 ps    +24.4 ps    2.7 ps
nc_core hold, FF               +11.6 ps    +11.1 ps    0.5 ps
=============================  ==========  ==========  ==========

The sign-off figures come from the sign-off command's slack and electrical
checks on each layout (runs nc_tile_slack_1 and nc_core_slack_1). Every
difference lies within the 13 ps (2% of the period) asked of the flow, so the
open item that listed the disagreement was removed. The core's first slack
and electrical run on the 297 um layout, before the 10% slew margin of the
route stage, found 18 pins of the scan enable tree at up to 337.8 ps against
the 320 ps limit, where the flow's estimates had met it. The route stage now
keeps that margin, and the run above passed all 13 electrical items.
