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
SS and +10.7 ps of hold at FF. Attempts 4 and 5 changed both levels.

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
4      as 3, the tile keeps 10% of each gap free    +7.8 / +6.4 ps, tile    the spare check: port buffers
       instead of 30%, and a cluster that the       +12.1 / +11.0 ps        at (30.2, 0.0) 48.8 um from a
       legalizer scattered over half a pitch is                             spare, over 44 um
       taken out (4 of 122)
5      as 4, each cluster packed on whole sites     +3.1 / +7.2 ps, tile    none
       and fixed before the other cells are         +12.1 / +11.0 ps
       legalized, its spot clear of taps and of
       the other clusters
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

Attempt 4 raised the tile's decap from 3,183 to 3,872 cells, since the
tile's route stage adds few cells and it has no postroute stage. In the core
the legalizer had pulled four clusters apart where taps and end caps crowded
their spots (spare_c012 over 23.2 um, c013, c020 and c088), and taking them
out left the south-west corner of the south strip without a spare::

    MISS nand2: 48.76 um from port_buffer171 at (30.240, 0.000), over 44 um

In attempt 5 a cluster's spot must also be clear of every fixed cell in the
rows of its footprint and of the clusters already placed, each cluster is
packed on whole sites with its rows' orientation, and it is fixed before
detailed placement, which moves the other cells off it. A second legalization
after improve_placement was needed, since that step moves tie cells toward
their loads over two clusters::

    spare_c050_tielo (TIELOx1_ASAP7_75t_R) overlaps spare_c039_ao22_0 (AO22x1_ASAP7_75t_R)

3 Result
========

The spare clusters and decap of both levels are given in this table, from the
flow's logs of attempt 5.

======  =========  ===========  ===========  ============  ================================
Level   Clusters   Spare cells  Spare flops  Decap cells   Decap sites of the free sites
======  =========  ===========  ===========  ============  ================================
Tile    18         270          36           3,858         42,916 of 58,553 (73.3%)
Core    120        1,800        240          39,645        569,890 of 998,497 (57.1%),
                                                           link register regions left out
======  =========  ===========  ===========  ============  ================================

On the 22 um grid 49 of the 169 points found no free spot within half a
pitch, most of them on SRAMs and tiles. The picture (doc/core_spares.png)
shows clusters in every feeder channel, in the hub and 17 in the south strip.
The largest distance from a logic cell to a spare is 37.5 um in the core and
20.4 um in the tile, against limits of 44 and 24 um (make check-spares). The
global route of the core left no overflow, and the detailed route no
marker. The flow's slack at each stage is given in this table, beside
release 2.0.

==============================  ======================  ======================  ======================
Stage, SS setup / FF hold       Release 2.0             Attempt 3               Attempt 5
==============================  ======================  ======================  ======================
Global route, before repair     -13.2 / -4.3 ps         -16.8 / +0.2 ps         -87.7 / +2.0 ps
Global route, after repair      -5.3 / -1.7 ps          +0.3 / +0.9 ps          -15.9 / +6.1 ps
Routed                          -7.8 / +7.0 ps          -12.3 / +1.7 ps         -2.5 / +7.2 ps
Postroute                       +0.3 / +7.0 ps          +4.2 / +5.0 ps          +3.1 / +7.2 ps
==============================  ======================  ======================  ======================

In attempt 5 the worst path after the global route's repair is the shift
path of scan_out[15], which is timed in the functional mode as well, and the
link outputs follow at -3.7 ps. The repair of the route and postroute stages
closed both.

Both netlists prove equal to the RTL in the flow's equivalence check, which
sets the decap cells aside. The spare flip-flops, with D
tied and QN on the scan chain, raise no difference with scan_en held at 0.
The sign-off runs of this layout are recorded in runs/release_2_1.rst.
