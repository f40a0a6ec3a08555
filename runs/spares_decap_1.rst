..
   ---------------------------------------------------------------------------
   spares_decap_1.rst    Spare clusters and decap in both levels
   ---------------------------------------------------------------------------

=======================================
Spare Cells and Decap, Run 1
=======================================

1 Run
=====

This run adds the spare clusters and the decap cells of the core
specification (section 11) to the tile and the core and closes the layout
again, with release 2.0's RTL, bench and constraints. Each attempt was a
``make tile`` or ``make core THREADS=8`` from the stage that changed, on
2026-12-23. The layout before routing was judged on the picture of ``make
LEVEL-spares-picture`` (spare clusters in red, decap in blue) and on the
route stage's global route report, and only then routed.

2 Attempts
==========

The core's attempts are given in this table. The tile closed at its first
attempt with a 12 um grid: 18 clusters of 270 cells, 3,183 decap cells on
32,118 of its 58,659 free sites, and flow slack after routing of +8.3 ps at
SS and +10.7 ps of hold at FF.

=====  ===========================================  ======================  ===============================
No.    Change                                       Result, SS / FF hold    Failed on
=====  ===========================================  ======================  ===============================
1      18 um grid, decap in every row gap up to     stopped in the route    161 clusters (2,415 cells, over
       70% of it, the region groups ignored         stage                   2% of the top's cells);
                                                                            DPL-0036, 144,230 sites short
2      22 um grid, no decap in the link register    -12.3 / +5.7 ps after   mesh_e_out_flit[13], behind
       regions, decap in the south strip joins      the postroute stage     two RVT hold cells
       its group
3      as 2, the postroute stage swaps the RVT      +4.2 / +5.0 ps          none
       hold cells of link outputs short of the
       setup margin to SLVT, as it did for inputs
=====  ===========================================  ======================  ===============================

In attempt 1 the legalizer of the route stage, with the hold buffers in,
failed::

    [INFO DPL-0009] Utilization: 89.6%
    [ERROR DPL-0036] Detailed placement failed, 144230 sites short: fixed
    cells, blockages and regions leave too few where these cells may stand.

The south strip and the link registers are kept in placement regions, and
the legalizer keeps every cell that is not a member of a region's group out
of it. The decap in the strip's row gaps, about 2,100 um2, had to leave the
strip, and the rows outside had no room for it. Decap now joins the group of
the region that it stands in, and the link register regions get none, since
their registers and delay cells are repaired in place there.

In attempt 2 the worst path of the routed core was a link output::

    394.34 ^ u_router.out_flit[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    448.26 v u_router.out_flit[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    484.77 v hold60109/Y (BUFx2_ASAP7_75t_R)
    529.88 v hold75241/Y (BUFx4_ASAP7_75t_R)
    542.95 ^ rebuffer36303/Y (INVx5_ASAP7_75t_SL)
    544.93 ^ mesh_e_out_flit[13] (out)
            -12.34   slack (VIOLATED)

Release 2.0 had one RVT hold cell on this kind of path. With the 244 spare
flip-flops among its sinks the tree reaches this register 47 ps after the
mean register, and the route stage's hold repair, which reads link output
hold about 19 ps shorter than sign-off (run core_links_4), put a second RVT
cell on it. Setup repair does not touch hold cells, so the postroute stage
now swaps the RVT hold cells of link outputs short of its margin to SLVT of
the same footprint, as it already did for inputs. It swapped 79 cells.

3 Result
========

The spare clusters and decap of both levels are given in this table, from the
flow's logs of attempt 3.

======  =========  ===========  ===========  ============  ================================
Level   Clusters   Spare cells  Spare flops  Decap cells   Decap sites of the free sites
======  =========  ===========  ===========  ============  ================================
Tile    18         270          36           3,183         32,118 of 58,659 (54.8%)
Core    122        1,830        244          38,639        550,704 of 972,350 (56.6%),
                                                           link register regions left out
======  =========  ===========  ===========  ============  ================================

On the 22 um grid 47 of the 169 points found no free spot within half a
pitch, most of them on SRAMs and tiles. The picture shows clusters in every
feeder channel, in the hub and in the south strip. The global route of the
core left one congested cell (clknet_leaf_6_clk, usage 4 of 5 on a vertical
edge) and no overflow. The flow's slack at each stage of attempt 3 is given
in this table, beside release 2.0.

==============================  ======================  ======================
Stage, SS setup / FF hold       Release 2.0             Attempt 3
==============================  ======================  ======================
Global route, before repair     -13.2 / -4.3 ps         -16.8 / +0.2 ps
Global route, after repair      -5.3 / -1.7 ps          +0.3 / +0.9 ps
Routed                          -7.8 / +7.0 ps          -12.3 / +1.7 ps
Postroute                       +0.3 / +7.0 ps          +4.2 / +5.0 ps
==============================  ======================  ======================

Both netlists prove equal to the RTL in the flow's equivalence check, which
sets the 3,183 and 38,639 decap cells aside. The spare flip-flops, with D
tied and QN on the scan chain, raise no difference with scan_en held at 0.
The sign-off runs of this layout are recorded in runs/release_2_1.rst.
