..
   ---------------------------------------------------------------------------
   nc_core_views_1.rst    Core views against the routed core at 297 um
   ---------------------------------------------------------------------------

=============================
nc_core Views, Run 1
=============================

1 Failure
=========

The first build at the 297.0 x 297.0 um outline (commit 4daac0e) failed the
comparison of the core's Liberty views with the routed core's own timing
(make check-boundary) at SS and at TT. Only the hold arcs of falling data at
the register port's inputs missed, and in every case the view was the more
pessimistic. Some of the lines are given here::

    boundary_compare: nc_core at ss, view against netlist, limit 10 ps
      MISS reg_addr[3] hold_fall: view -102.3 ps, netlist -119.9 ps
      MISS reg_addr[13] hold_fall: view -580.0 ps, netlist -595.6 ps
      MISS reg_we hold_fall: view -535.5 ps, netlist -549.5 ps
    boundary_compare: FAIL: 29 of 1692 arcs disagree
    boundary_compare: nc_core at tt, view against netlist, limit 10 ps
      MISS reg_wdata[9] hold_fall: view -227.8 ps, netlist -239.1 ps
    boundary_compare: FAIL: 19 of 1692 arcs disagree

The earlier layout had passed with 8.6 ps at SS on the same arcs.

2 Cause
=======

The path of reg_addr[3] was read in both timers on the same netlist, SPEF
and constraints. Every stage agreed within 0.1 ps but one: the register
port's input mux, an AO32x2 whose two inputs carry the same signal, took
28.3 ps in the router's timer and 45.0 ps in the sign-off timer for the
falling edge. The router's timer times inputs that carry one signal as
switching together, the sign-off timer times each input on its own, and the
views are written by the router's timer. With the longer register port wires
of the new outline the slews at that mux rose, and the two readings parted by
up to 17.6 ps.

3 Fix
=====

The read hook now has the router time each input of a gate on its own, for
every stage and for the views. On the same path it then reads 45.0 ps for
the mux. Views written by OpenROAD, whose timer signs off, were tried as
well and read every clk arc about 27 ps off the routed core, so they were not
kept.

The views of the rebuild on commit 1f42137 agree with the routed blocks at
every corner, as the table shows (make check-boundary).

=======  ==========  ==================  ==================
Level    Corner      Arcs compared       Worst difference
=======  ==========  ==================  ==================
nc_tile  SS          1,204               0.26 ps
nc_tile  TT          1,204               0.23 ps
nc_tile  FF          1,204               0.28 ps
nc_core  SS          1,692               6.02 ps
nc_core  TT          1,692               5.32 ps
nc_core  FF          1,692               4.85 ps
=======  ==========  ==================  ==================
