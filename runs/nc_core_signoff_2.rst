..
   ---------------------------------------------------------------------------
   nc_core_signoff_2.rst    Whole sign-off run of the re-pipelined core
   ---------------------------------------------------------------------------

=========================
nc_core Sign-off, Run 2
=========================

1 Result
========

The whole run (``-j 8 --record``) read the routed core of run 1 of the route
(re-pipelined RTL, 60,743 synthesized cells, 302.4 x 297.0 um) and ended in
SIGNOFF FAIL after 43 minutes, with 23 checks passed and 6 failed. Routing,
DRC and LVS passed with no marker, and so did every check of the netlist
(equiv, rtl, structure, crossings, gatesim). The failing checks are in this
table with the line that decided each.

============  =====================================================  ==========================
Check         Report                                                 Cause
============  =====================================================  ==========================
slack         setup/func/SS: -0.013128 ns, u_bank0 rd_out[0] to      bank read-modify-write
              wd_in[4]; 2 of 37,010 endpoints miss                   in one cycle (RTL)
electrical    port_buffers: cfg_rst_n, rst_n, scan_in[15] meet       port buffers of the
              logic with no buffer                                   placement taken out by
                                                                     later repairs
parasitics    298 of 103,041 loaded nets have no or partial          port buffer and net names
              parasitics: mesh_e_in_flit[10] and 297 more            built from bracketed
                                                                     port names
power, ir     power.workload is plusargs, or one of the bench's      configuration
              runs
levels        build/signoff/nc_tile/report.json says PASS, but       the tile's passing run
              changed since: rtl/nc_tile.sv                          lies in a clean clone
============  =====================================================  ==========================

The run recorded the core's first figures in ``runs/signoff.csv``: setup
-13.1 ps and hold +13.8 ps, 13,991 um2 of cells, 983,217 um of wire and
74,422 timed endpoints.

2 Changes before the run
========================

The route read by the first whole run (run 1) ended with 70 router markers
(20 by sign-off's own checker), all but a few at the hub's northeast corner, where the routing table SRAM stood flush with the hub's
east edge. Its obstruction closed M1 to M4 along the hub's east side above
the state SRAM, so the wires between the router and the east slices crowded
round its corner. The SRAM now stands one bank channel east of the second
scheduler bank, and the route ends with no marker. Further routing rounds
from the standing wires and density limits in all channels were tried first
and did not close the route.

The flow had also priced its wires by the clock wire value after the clock
tree, since ``set_wire_rc -clock`` replaces the extraction rules. The tool
settings are now read again once the tree is built, which took the routed
worst slack as the flow reads it from -313 ps to -178 ps on the old RTL.

3 Before and After
==================

The table compares both whole runs.

==========================  ==========  ==========
Figure                      Run 1       Run 2
==========================  ==========  ==========
Synthesized cells           55,603      60,743
Die                         88,209 um2  89,813 um2
Setup slack, func, SS       -89.1 ps    -13.1 ps
Endpoints missing setup     67          2
Hold slack                  +11.3 ps    +13.8 ps
Router markers              20          0
LVS shorts                  40          0
Cell area                   13,868 um2  13,991 um2
==========================  ==========  ==========

Power and IR drop did not run, and the flat clock figures were not measured
on this layout.
