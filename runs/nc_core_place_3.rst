..
   ---------------------------------------------------------------------------
   nc_core_place_3.rst    Core placement on commit 1897521
   ---------------------------------------------------------------------------

==========================
nc_core Placement, Run 3
==========================

1 Result
========

The core's placement stage on commit 1897521 ends with a worst setup slack of
-34.8 ps at SS on ideal clocks, against the placement timing target of -33 ps (5% of the
period). The figure is measured by the stage itself on wires estimated from
placement, with scan flip-flops, clock gates, 5% OCV and 20 ps of
uncertainty. The same layout, routed, meets setup in the sign-off run with
+12.3 ps (nc_core_signoff_4).

==========================  ==========  ==========
Figure                      Run 2       Run 3
==========================  ==========  ==========
Worst setup slack, SS       -42.6 ps    -34.8 ps
Total negative slack        -6,000 ps   -1,397 ps
Placed cells                ---         86,990
SLVT share                  ---         13.8%
Cell area                   ---         12,762 um2
==========================  ==========  ==========

2 Failing Paths
===============

The worst paths are listed in this table (place_setup.rpt).

=========  =============================================================
Slack      Path
=========  =============================================================
-34.8 ps   u_router.out_flit[43] to mesh_e_out_flit[7]
-30.2 ps   u_feeder5.mem_rdata[17] to u_regport_core.source_rdata[81]
-29.8 ps   u_somatic.readout_delay[4] to u_somatic.sum_pair[63]
-27.5 ps   u_router.out_flit[60] to mesh_e_out_flit[24]
-27.4 ps   u_regport_core.mem_wdata[19] to u_feeder5.bus_wdata[19]
=========  =============================================================

The router's east output register stands at (113, 209) um, in the west half
of the hub, and the east link pins at (302, 155) um, in the middle of the east
slice. The path holds no logic, only an inverter and 14 repeaters, which fit
only in the slice's channels. The hub holds 4,389 um2 of free area against
12,762 um2 of core cells, so the router, the converter and the register
port's core side spread into the channels around it, and the placer keeps the
output registers beside the crossbar rather than beside the pins.

3 Settings Tried
================

The placement stage's own report named the trade of area for period as the
limit of its repair ("further steps gained less than they cost", with 130% of
the cell area free). Two settings of the repair were tried once each
on the same placement database, in a scratch build, and neither was kept:

=============================  ==========  ==========
Setting                        WNS         TNS
=============================  ==========  ==========
as committed                   -34.8 ps    -1,397 ps
higher repair effort           -42.9 ps    -1,675 ps
area worth more per period     -102.3 ps   -16,467 ps
=============================  ==========  ==========

A lasting fix moves the link pins of the east and west sides into the
channels between slice rows, or moves the router's output registers beside
their pins with the router stage taking the wire, and was not made before the
RTL freeze. The target stays open with this figure.
