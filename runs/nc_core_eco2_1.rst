..
   ---------------------------------------------------------------------------
   nc_core_eco2_1.rst    ECO 2 on the release 2.1 core, spares only
   ---------------------------------------------------------------------------

=============================
nc_core ECO 2, Run 1
=============================

1 Change
========

ECO 2 holds a taken route write or wide-word commit through rst_n, as
section 4.6 of the Acrylic-NC Core Interface gives for release 2.2. The
register port keeps its own registers out of reset while mem_hold is high,
the somatic unit and the output converter while mem_hold and their request
are high, and each feeder while its weight request is high. The change was
made by ``make eco2-layout`` on the release 2.1 candidate core of 06:40 UTC
on 2026-12-23, with spare cells and metal only.

The patch (eco/nc_core_eco2.patch) was reworked in this run to register the
hold term. In the first form mem_hold was req_sync & state in {DISPATCH,
MEMORY} & held_write, four to five gate levels behind the register port's
flip-flops, and the memory owners read it across the core in the same
cycle. The reworked register port loads a flip-flop mem_held with the value
that this term takes in the next cycle, from the target decodes that the
target registers load next and from a state that stays in DISPATCH or
MEMORY, so mem_hold = req_sync & mem_held is one gate from flip-flops. The
request level stays a direct input, so both resets together still drop the
hold in the cycle in which the level falls. mem_held is also high in the ACK
cycle after a write to an unmapped address ending in 3, where no memory
request is open and ACK keeps the same outputs with or without reset. The
bench, the model and the cases are those of the first patch.

The reset window run (``make eco2-reset-window``) gave the results in this
table, and eco/nc_core_eco2_misses.txt was left as it was.

===============  ===========================================================
RTL              Result of the reset window run
===============  ===========================================================
Patched          Passes: 277 points, 39 before edge 3, 72 taken, 111 after
                 the effect, 55 after reg_ack
Release 2.1      Fails exactly points 58, 59, 99, 172 to 182, 186 and 207
===============  ===========================================================

2 ECO Stage
===========

flow/core/eco2.tcl finds the registers of the patch by their RTL names and
the gate inputs of each unit's reset cone, and moves whole reset nets where
every load moves. It builds mem_held's D by the hub from the D nets of
target_route, target_internal, target_bank and target_state and the QN nets
of mem_addr[2:0], mem_we, state, memory_done and req_sync, on a spare SDFHx1
that stays on its clock leaf and scan chain. Each unit's moved inputs are
served by groups of at most eight loads. A group gate stands by its loads
and reads rst or feeder_rst from the nearest net of the reset tree, and the
hold term from a net that repeaters carry once to each unit. A group whose
loads lie more than 150 um from its middle in all is driven through a
BUFx2, and a net of the base that feeds far groups is taken through a BUFx2
beside its driver. The eight feeders' staging_error registers keep
feeder_rst, by a spare AND of their D and the inverted reset. No cell is
added, removed, resized or moved. The stage ran in 21 s, with 0 router DRC
markers and 0 antenna violations, and ``make eco2-ci`` with both
equivalence proofs took 69 s.

The spares used are listed in this table, 118 of them. The cell names drop
the library suffix _ASAP7_75t_R, and the place is the lower left corner of
the cell.

==================  =======  ===============================================  ==============
Instance            Cell     Function                                         Place (um)
==================  =======  ===============================================  ==============
spare_c023_nor2_1   NOR2x1   mem_hold = req_sync & mem_held                   71.39, 81.81
spare_c023_buf_0    BUFx2    mem_hold towards the loads                       72.04, 81.81
spare_c034_buf_0    BUFx2    repeater of eco2_hub_rst                         97.79, 38.07
spare_c022_buf_0    BUFx2    repeater of eco2_hub_rst                         72.04, 59.94
spare_c023_oai21_0  OAI21x1  port_rst complement, register port               72.74, 81.81
spare_c023_nor2_0   NOR2x1   mem_addr[1:0] == 3                               71.06, 81.81
spare_c022_nor2_1   NOR2x1   !internal & !bank, next                          71.39, 59.94
spare_c023_inv_1    INVx1    u_regport_core.mem_addr[2]                       71.87, 81.81
spare_c023_inv_0    INVx1    !state decode                                    71.71, 81.81
spare_c022_nor2_0   NOR2x1   !mem_addr[2] & state, next                       71.06, 59.94
spare_c023_nand2_1  NAND2x1  !(mem_addr[1:0] == 3 & !internal & !bank), next  70.74, 81.81
spare_c022_inv_1    INVx1    !route decode                                    71.87, 59.94
spare_c022_oai21_0  OAI21x1  route write or wide-word commit, next            72.74, 59.94
spare_c022_inv_0    INVx1    u_regport_core.state[2]                          71.71, 59.94
spare_c023_aoi21_0  AOI21x1  state in DECODE, DISPATCH, MEMORY                72.31, 81.81
spare_c036_nor2_0   NOR2x1   state[1:0] == 3                                  96.82, 81.81
spare_c023_nand2_0  NAND2x1  !(MEMORY & memory_done)                          70.42, 81.81
spare_c022_nand2_1  NAND2x1  !(state stays in DISPATCH or MEMORY)             70.74, 59.94
spare_c036_inv_0    INVx1    u_regport_core.mem_we                            97.47, 81.81
spare_c022_nand2_0  NAND2x1  !(mem_we & !port_rst)                            70.42, 59.94
spare_c036_nor2_1   NOR2x1   mem_held enable                                  97.15, 81.81
spare_c023_ao22_0   AO22x1   mem_held D                                       73.82, 81.81
spare_c023_sdff_1   SDFHx1   mem_held, complement on QN                       71.44, 82.08
spare_c038_nor2_0   NOR2x1   port_rst, register port                          96.28, 117.72
spare_c038_buf_0    BUFx2    port_rst driver, regport                         97.25, 117.72
spare_c025_buf_0    BUFx2    repeater of eco2_regport_mem_hold                76.90, 125.82
spare_c026_buf_0    BUFx2    repeater of eco2_regport_mem_hold                76.90, 147.96
spare_c039_nor2_1   NOR2x1   port_rst, register port                          113.35, 169.83
spare_c039_buf_0    BUFx2    port_rst driver, regport                         113.99, 169.83
spare_c024_inv_0    INVx1    !mem_hold                                        71.71, 103.95
spare_c024_nand2_0  NAND2x1  port_rst complement, register port               70.42, 103.95
spare_c024_inv_1    INVx1    !mem_hold                                        71.87, 103.95
spare_c024_nand2_1  NAND2x1  port_rst complement, register port               70.74, 103.95
spare_c036_inv_1    INVx1    !mem_hold                                        97.63, 81.81
spare_c036_nand2_0  NAND2x1  port_rst complement, register port               96.17, 81.81
spare_c018_inv_0    INVx1    !mem_hold                                        59.94, 117.72
spare_c018_nand2_0  NAND2x1  port_rst complement, register port               58.64, 117.72
spare_c037_inv_0    INVx1    !mem_hold                                        97.47, 103.95
spare_c036_nand2_1  NAND2x1  port_rst complement, register port               96.50, 81.81
spare_c018_nand2_1  NAND2x1  port_rst complement, register port               58.97, 117.72
spare_c026_inv_1    INVx1    !mem_hold                                        76.73, 147.96
spare_c026_nand2_1  NAND2x1  port_rst complement, register port               75.60, 147.96
spare_c018_buf_0    BUFx2    tap of _027435_                                  60.26, 117.72
spare_c050_aoi21_0  AOI21x1  port_rst, somatic                                134.62, 169.83
spare_c050_buf_0    BUFx2    port_rst driver, somatic                         134.35, 169.83
spare_c049_buf_0    BUFx2    repeater of eco2_somatic_1_mem_hold_n            123.01, 103.95
spare_c027_buf_0    BUFx2    repeater of eco2_somatic_1_mem_req_n             76.90, 169.83
spare_c050_oai21_0  OAI21x1  port_rst complement, somatic                     135.05, 169.83
spare_c051_buf_0    BUFx2    port_rst driver, somatic                         134.35, 191.97
spare_c058_buf_0    BUFx2    repeater of eco2_somatic_2_mem_hold_n            148.28, 125.82
spare_c060_buf_0    BUFx2    repeater of eco2_somatic_2_mem_hold_n            148.28, 163.35
spare_c051_oai21_0  OAI21x1  port_rst complement, somatic                     135.05, 191.97
spare_c060_oai21_0  OAI21x1  port_rst complement, somatic                     148.99, 163.35
spare_c059_oai21_0  OAI21x1  port_rst complement, somatic                     148.99, 147.96
spare_c036_buf_0    BUFx2    tap of _027439_                                  97.79, 81.81
spare_c037_aoi21_0  AOI21x1  port_rst, converter                              98.06, 103.95
spare_c037_oai21_0  OAI21x1  port_rst complement, converter                   98.50, 103.95
spare_c026_nor2_0   NOR2x1   port_rst, feeder 0                               75.92, 147.96
spare_c024_buf_0    BUFx2    tap of _015600_                                  72.04, 103.95
spare_c026_nand2_0  NAND2x1  port_rst complement, feeder 0                    75.28, 147.96
spare_c027_nand2_0  NAND2x1  port_rst complement, feeder 0                    75.28, 169.83
spare_c027_nand2_1  NAND2x1  port_rst complement, feeder 0                    75.60, 169.83
spare_c025_nand2_0  NAND2x1  port_rst complement, feeder 0                    75.28, 125.82
spare_c026_inv_0    INVx1    u_regport_core.mem_req_weight[1]                 76.57, 147.96
spare_c026_nor2_1   NOR2x1   port_rst, feeder 1                               76.25, 147.96
spare_c037_buf_0    BUFx2    tap of _015601_                                  97.79, 103.95
spare_c025_nand2_1  NAND2x1  port_rst complement, feeder 1                    75.60, 125.82
spare_c038_nand2_0  NAND2x1  port_rst complement, feeder 1                    95.63, 117.72
spare_c038_nand2_1  NAND2x1  port_rst complement, feeder 1                    95.96, 117.72
spare_c028_nand2_1  NAND2x1  port_rst complement, feeder 1                    75.60, 191.97
spare_c024_nor2_1   NOR2x1   port_rst, feeder 2                               71.39, 103.95
spare_c014_buf_0    BUFx2    tap of _015602_                                  38.29, 117.72
spare_c037_nand2_0  NAND2x1  port_rst complement, feeder 2                    96.17, 103.95
spare_c037_nand2_1  NAND2x1  port_rst complement, feeder 2                    96.50, 103.95
spare_c037_inv_1    INVx1    u_regport_core.mem_req_weight[3]                 97.63, 103.95
spare_c037_nor2_1   NOR2x1   port_rst, feeder 3                               97.15, 103.95
spare_c035_buf_0    BUFx2    tap of _015603_                                  97.79, 59.94
spare_c035_nand2_1  NAND2x1  port_rst complement, feeder 3                    96.50, 59.94
spare_c035_nand2_0  NAND2x1  port_rst complement, feeder 3                    96.17, 59.94
spare_c053_nor2_0   NOR2x1   port_rst, feeder 4                               122.04, 235.98
spare_c041_buf_0    BUFx2    tap of _015604_                                  97.79, 213.84
spare_c041_nand2_1  NAND2x1  port_rst complement, feeder 4                    96.50, 213.84
spare_c053_nand2_0  NAND2x1  port_rst complement, feeder 4                    121.39, 235.98
spare_c053_nand2_1  NAND2x1  port_rst complement, feeder 4                    121.72, 235.98
spare_c054_nand2_0  NAND2x1  port_rst complement, feeder 4                    121.39, 257.85
spare_c083_nor2_0   NOR2x1   port_rst, feeder 5                               197.80, 235.98
spare_c082_buf_0    BUFx2    tap of _015605_                                  192.29, 210.06
spare_c082_nand2_1  NAND2x1  port_rst complement, feeder 5                    191.00, 210.06
spare_c082_inv_0    INVx1    u_regport_core.mem_req_weight[6]                 191.97, 210.06
spare_c082_nor2_0   NOR2x1   port_rst, feeder 6                               191.32, 210.06
spare_c070_buf_0    BUFx2    tap of _015606_                                  173.50, 213.84
spare_c082_nand2_0  NAND2x1  port_rst complement, feeder 6                    190.67, 210.06
spare_c070_nand2_1  NAND2x1  port_rst complement, feeder 6                    172.21, 213.84
spare_c095_nand2_0  NAND2x1  port_rst complement, feeder 6                    212.65, 210.06
spare_c038_inv_1    INVx1    u_regport_core.mem_req_weight[7]                 97.09, 117.72
spare_c037_nor2_0   NOR2x1   port_rst, feeder 7                               96.82, 103.95
spare_c048_buf_0    BUFx2    tap of _015607_                                  123.01, 81.81
spare_c048_nand2_0  NAND2x1  port_rst complement, feeder 7                    121.39, 81.81
spare_c049_nand2_0  NAND2x1  port_rst complement, feeder 7                    121.39, 103.95
spare_c026_ao22_0   AO22x1   u_feeder0.staging_error kept on the old reset    78.68, 147.96
spare_c025_inv_1    INVx1    !D of u_feeder1.staging_error                    76.73, 125.82
spare_c025_nor2_1   NOR2x1   u_feeder1.staging_error kept on the old reset    76.25, 125.82
spare_c024_ao22_0   AO22x1   u_feeder2.staging_error kept on the old reset    73.82, 103.95
spare_c025_ao22_0   AO22x1   u_feeder3.staging_error kept on the old reset    78.68, 125.82
spare_c042_buf_0    BUFx2    repeater of eco2_u_feeder4_staging_error_rst_n   97.79, 235.98
spare_c038_inv_0    INVx1    !D of u_feeder4.staging_error                    96.93, 117.72
spare_c039_inv_0    INVx1    feeder_rst                                       113.67, 169.83
spare_c038_nor2_1   NOR2x1   u_feeder4.staging_error kept on the old reset    96.61, 117.72
spare_c080_buf_0    BUFx2    repeater of eco2_u_feeder5_staging_error_rst_n   192.29, 169.83
spare_c068_buf_0    BUFx2    repeater of eco2_u_feeder5_staging_error_rst_n   170.26, 169.83
spare_c059_buf_0    BUFx2    repeater of eco2_u_feeder5_staging_error_rst_n   148.28, 147.96
spare_c025_inv_0    INVx1    !D of u_feeder5.staging_error                    76.57, 125.82
spare_c059_inv_0    INVx1    feeder_rst                                       147.96, 147.96
spare_c025_nor2_0   NOR2x1   u_feeder5.staging_error kept on the old reset    75.92, 125.82
spare_c068_inv_0    INVx1    !D of u_feeder6.staging_error                    169.94, 169.83
spare_c069_inv_0    INVx1    feeder_rst                                       169.94, 191.97
spare_c069_nor2_0   NOR2x1   u_feeder6.staging_error kept on the old reset    169.29, 191.97
spare_c038_ao22_0   AO22x1   u_feeder7.staging_error kept on the old reset    99.04, 117.72
==================  =======  ===============================================  ==============

The stage routed 264 nets again: 124 new nets of the change, the tie nets
of the 33 clusters opened, the scan net on the QN of spare_c023_sdff_1, and
106 existing nets, which are reset nets that lost loads and the nets that
gained a tap. The first of the existing nets, in name order, are _000258_,
_000259_ and _000260_ (QN of mem_addr[0] to [2]), _015642_ to _015644_ (QN
of state), _015646_ (mem_we), _015653_ (u_core_reset.settled), _015678_
(req_sync), and the reset nets _015600_ to _015607_ and _015682_ to
_015703_. The whole list stands in build/nc_core_eco2/reports/eco2_change.txt.

3 Timing
========

3.1 First Stage on the New Base
-------------------------------

The stage as it stood at the start of this run, with the first patch, was
run on the same base layout. Its worst path at SS ends in the somatic unit::

     97.9  486.8 v u_regport_core.mem_addr[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     41.5  528.5 ^ rebuffer31767/Y (INVx3_ASAP7_75t_R)
     20.2  549.6 v rebuffer50376/Y (INVx1_ASAP7_75t_R)
     35.2  584.9 ^ rebuffer31771/Y (INVx1_ASAP7_75t_R)
     45.2  631.0 v rebuffer47505/Y (INVx2_ASAP7_75t_R)
     50.6  682.7 ^ spare_c023_nor2_0/Y (NOR2x1_ASAP7_75t_R)
     46.4  730.3 v spare_c022_nand2_1/Y (NAND2x1_ASAP7_75t_R)
     55.0  786.7 ^ spare_c023_oai21_0/Y (OAI21x1_ASAP7_75t_R)
    213.8 1000.8 ^ spare_c023_ao22_0/Y (AO22x1_ASAP7_75t_R)       25.8 fF, slew 405.8
    160.0 1194.5 ^ spare_c050_ao22_0/Y (AO22x1_ASAP7_75t_R)
     89.3 1284.1 ^ spare_c050_buf_0/Y (BUFx2_ASAP7_75t_R)
    102.3 1387.8 ^ spare_c051_buf_0/Y (BUFx2_ASAP7_75t_R)
     89.4 1493.3 ^ _080007_/Y (AND4x1_ASAP7_75t_R)
           -510.8   slack (VIOLATED)

The launch is at 388.9 ps and the capture requires 983.1 ps, which leaves
594 ps for the path, and it took 1,105 ps. Logic depth takes 390 ps before
the hold leaves the hub: the flip-flop, four inverters of its own tree to
the wanted polarity (142 ps) and three levels of NOR2, NAND2 and OAI21 (152
ps). The weak x1 gates and the wire take the next 565 ps: the AO22x1 that
drives mem_hold 150 um to the somatic unit and the converter (214 ps at
25.8 fF), the somatic unit's AO22x1, slowed by that wire's 406 ps slew (160
ps), and two BUFx2 branches (192 ps), of which the second runs back across
the unit because the first gate stood at the loads' centroid. The unit's
own reset logic behind the moved input takes 89 ps. The register port's
worst path (-344.5 ps) has the same hub logic and an AO22x1 driving 14.9
fF, and the converter's (-310.6 ps) the same mem_hold wire.

The hold logic alone over that distance does not fit the period: five gate
levels and an x1 gate at the hub take about 440 ps before any wire, against
the 594 ps. This is why the hold term was registered in the patch (section
1), and the stage then joins rst in each group beside its loads, carries the
hold term once to each unit through BUFx2 repeaters, and taps no net of the
base whose driver is far.

3.2 After the Change
--------------------

The flow's timing before and after the change is given in this table,
from eco2_before.txt and eco2_summary.txt of the stage, on the release
parasitics and on the stage's own extraction.

=================================  =============  ===============  ==============
Figure                             Release 2.1    First stage,     This run
                                   core           first patch
=================================  =============  ===============  ==============
Setup WNS, SS                      -0.6 ps        -510.8 ps        -347.5 ps
Setup TNS, SS                      -0.8 ps        -30,002 ps       -10,316 ps
Hold WNS, SS                       +26.5 ps       +26.5 ps         +26.5 ps
Setup WNS, FF                      +71.4 ps       +73.1 ps         +73.1 ps
Hold WNS, FF                       +7.4 ps        +5.5 ps          +5.6 ps
Slew misses                        ---            ---              0
Spares used                        ---            67               118
Nets routed again                  ---            189              264
=================================  =============  ===============  ==============

The setup slack of the registers that the patch moves to port_rst is given
for each unit in this table, from eco2_units.txt.

==========  =========  ===============  ===============
Unit        Registers  First stage,     This run,
                       failing, worst   failing, worst
==========  =========  ===============  ===============
regport     71         22, -344.5 ps    20, -169.9 ps
somatic     19         19, -510.8 ps    19, -347.5 ps
converter   9          9, -310.6 ps     5, -104.9 ps
feeder0     22         0, +109.6 ps     0, +56.1 ps
feeder1     22         0, +38.6 ps      1, -48.8 ps
feeder2     22         0, +115.2 ps     0, +89.8 ps
feeder3     22         0, +59.3 ps      0, +113.4 ps
feeder4     22         0, +75.6 ps      9, -26.8 ps
feeder5     22         0, +82.6 ps      0, +82.1 ps
feeder6     22         0, +120.7 ps     0, +109.7 ps
feeder7     22         7, -61.9 ps      2, -3.0 ps
==========  =========  ===============  ===============

The worst path of the run ends in the somatic unit::

    150.9  524.0 ^ u_regport_core.u_req_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   9.7 fF
     46.3  575.6 v spare_c023_nor2_1/Y (NOR2x1_ASAP7_75t_R)
     96.4  672.1 v spare_c023_buf_0/Y (BUFx2_ASAP7_75t_R)                          8 loads, 26.0 fF
    131.4  824.0 ^ spare_c037_inv_0/Y (INVx1_ASAP7_75t_R)
    117.9  943.5 ^ spare_c049_buf_0/Y (BUFx2_ASAP7_75t_R)
     79.1 1032.9 ^ spare_c058_buf_0/Y (BUFx2_ASAP7_75t_R)
     77.0 1112.4 ^ spare_c060_buf_0/Y (BUFx2_ASAP7_75t_R)
     65.1 1178.7 v spare_c059_oai21_0/Y (OAI21x1_ASAP7_75t_R)
     99.8 1280.9 v _080163_/Y (OA211x2_ASAP7_75t_R)
     43.3 1324.6 v _097845_/Y (AO21x1_ASAP7_75t_L)
           -347.5   slack (VIOLATED)

Its logic depth is now two gates, and the loss is in drive and place. The
req_sync flip-flop's QN carries the hub's new loads (151 ps), one BUFx2
drives the hold to every group by the hub and to the owners' repeaters (26
fF), and the inverter for the complement and three repeaters stand where
free spares were, off the straight way to the unit (406 ps for about 130
um). With a repeater every 55 um on the way the same path would take an
estimated 480 ps of the 605 ps that it has. The register port's worst
(-169.9 ps, at source_done[3]) passes the same BUFx2 and two repeaters to a
group by the feeder columns. The registers mem_req_weight[4] to [6] stand by
their feeders, 200 to 285 um from u_req_sync.q, so that their hold needs 200
to 285 ps of repeated wire in the same cycle.

4 Checks
========

Both equivalence proofs of ``make equiv-eco2`` (tools/equiv.mk) passed:
the patched RTL against its own synthesis in 9 s, and the ECO's netlist
against that synthesized netlist in 16 s, with registers free and scan_en
at 0. The spare flip-flop that holds mem_held takes the synthesized
register's name in the proof's copy of the netlist (listed in
build/nc_core_eco2/final_registers.txt), because without it the checker
found no partner for a register that is nearly always 0 among the idle
spare flip-flops and gave no answer after 48 s. A copy of a netlist of this stage with mem_held's D back on its tie net
failed the target (exit 2, no relation found), so ``make eco2-ci`` fails on
it.

The views were rebuilt from the ECO layout with ``make eco2-gds eco2-views
eco2-abstract``. The abstract check passed (46 checks, 0 failed), and the
abstract equals the release core's build/nc_core/views/nc_core.lef.

The sign-off checks that were run with ``--only`` gave the verdicts in this
table (``signoff run signoff/nc_core_eco2.toml --only
frozen,equiv,rtl,lock,design,structure,slack,electrical,routing``).

============  ========  ==============================================================
Check         Verdict   Items and figures
============  ========  ==============================================================
lock          PASS      3 of 3
design        PASS      14 of 14
structure     PASS      7 of 7
frozen        PASS      6 of 6, with cells added, removed, resized and moved 0
equiv         PASS      6 of 6
rtl           PASS      6 of 6
routing       PASS      6 of 6, with 0 router violations
electrical    PASS      13 of 13
slack         FAIL      setup, func, SS: -336.7 ps, 105 of 37,267 endpoints, -9.12 ns
                        in all; setup, func, TT: -5.0 ps at two endpoints; hold +25.6
                        ps at SS and +8.5 ps at FF
============  ========  ==============================================================

The run took 653 s with 4 jobs and ended with this line::

    SIGNOFF FAIL nc_core_eco2 (not signed off): 8 passed; failed: slack; not run: bench, coverage, mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its worst setup path is the flow's (section 3.2), from u_req_sync.q to
u_somatic.memory_write[1]. The sign-off command counts 448 nets rerouted
and 990,481 um of wire, since the detailed router also rewired 184
neighbours of the 264 nets that the stage cleared. An earlier build of this
run, without the BUFx2 drivers of far groups and taps, read -330.5 ps and
failed the slew limit on 20 pins (worst 0.411 ns behind a group NOR2x1 with
27.6 fF), with 564 nets rerouted.

5 Open Items
============

Setup at SS is not closed. The somatic unit (-347.5 ps, 19 registers), the
register port (-169.9 ps, 20 registers), the output converter (-104.9 ps, 5
registers) and feeders 1, 4 and 7 (-48.8, -26.8 and -3.0 ps, 12 registers)
fail in the flow, with the causes of section 3.2, and sign-off reads -336.7
ps at SS and -5.0 ps at TT. The 448 rerouted nets are far over the goal of
200. The spares within reach could not carry
the hold in time. The change lacked BUFx2 repeaters on the ways from the hub
to the somatic unit and to the feeder columns of tiles 4 to 6, where the
clusters hold one BUFx2 each (27 taken), and a driver stronger than x1 for
each group of up to eight loads. The spare plan of the core specification
(section 11.1) now gives the next base layout a BUFx4 and a second BUFx2 in
each top cluster, and x2 drive for its NAND2, NOR2 and AO22 spares. A registered hold by each
memory owner would need the request level there in the same cycle, which a
copy after the synchronizer's first stage cannot give. ECO 2 therefore
stays open (signoff/pending).

A whole sign-off run of nc_core_eco2 on the same layout, with 8 jobs, then
ended with this line::

    SIGNOFF FAIL nc_core_eco2 (not signed off): 28 passed; failed: record; open: slack, goals; not applicable: antenna, rebuilt, faults

The frozen table held: 0 changes to base_layers, ports, pins, pin_order,
outline and clock_tree, and 0 cells added, removed or moved. The bench, the
gate-level runs from random starts (24 items), coverage, mutants,
crossings, equivalence, the decks and the static drop passed on the ECO
layout. Slack and the goal of 200 rerouted nets stand open in
signoff/pending. The record check fails because runs/signoff.csv holds no
row of nc_core_eco2, which a run with --record writes, and none was made
while the level misses setup. The four-state reset run was not run on the
reworked patch.
