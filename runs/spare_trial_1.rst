..
   ---------------------------------------------------------------------------
   spare_trial_1.rst    ECO 2 in metal on a trial layout with the top's new mix
   ---------------------------------------------------------------------------

=============================
Spare Trial, Runs 1 to 3
=============================

1 Purpose
=========

ECO 2 in metal on release 2.1 missed setup at SS by about 340 ps (run
nc_core_eco2_1), with x1 spare gates and one BUFx2 in each top cluster. The
top's mix of the release 2.2 base is proved first on a trial: release 2.1's
RTL is laid out with today's flow and the new clusters, in a build folder of
its own, and ECO 2's metal-only stage is made on the finished core. The
figures below are a trial's, not a release's.

``make spare-trial THREADS=8`` copies the tree into build/spare_trial/tree,
takes the ECO 2 patch out of its sources, copies in the release build's tile
(whose sources are unchanged), lays out the core, makes ECO 2 with
flow/core/eco2.tcl, and proves the changed netlist equal to today's RTL. The
runs were made on 2026-12-23 from the working tree of commit e920979 with
the changes that the next commit lands. Runs 1 to 3 took 5 min 8 s, 6 min
2 s and about 6 minutes.

2 Mixes and Results
===================

Run 1 took the mix that the specification's correction gives: NAND2, NOR2
and AO22 at x2, two BUFx2 and a BUFx4 beside x1 inverters, AOI21, OAI21 and
XOR2. The stage prefers the BUFx4 for repeaters and the drivers of far
groups. Run 2 changed what run 1 found short: the inverters became INVx3, and
a group of reset loads more than 40 um from its middle in all takes a spare
buffer behind its x1 gate (150 um before). Run 3 kept run 2's mix and also
split every group of loads until each load lay within 30 um of its group's
middle. The results are given in this table. The setup figures are the stage's own reading on its extracted wires
at SS with the 20 ps uncertainty. The stage also reads them with sign-off's
5% derate, which changed no figure, so the derate is not seen to act in the
stage's timer. Run nc_core_eco2_1 read -340 ps in the stage against sign-off's
-336.7 ps.

=============================  ==============  ==============  ==============  ==============
Figure                         nc_core_eco2_1  spare_trial_1   spare_trial_2   spare_trial_3
                               (release 2.1    (corrected      (INVx3,         (run 2, groups
                               mix)            mix)            buffered        within 30 um)
                                                               groups)
=============================  ==============  ==============  ==============  ==============
Base core, postroute setup SS  +0.8 ps         -2.4 ps         -2.0 ps         -2.0 ps
Spares used                    118             108             120             134
Nets routed again              264             235             247             268
Setup at SS, worst             -347.5 ps       -301.9 ps       -210.7 ps       -286.1 ps
Setup at SS, total             -10,316 ps      -7,515.1 ps     -5,571.0 ps     -6,270.9 ps
Hold at SS and FF              +5.6 ps (FF)    +24.6, +5.2 ps  +21.3, +2.0 ps  +21.3, +2.0 ps
Equivalence, synthesis         pass            pass            pass            pass
Equivalence, ECO netlist       pass            pass            pass            pass
=============================  ==============  ==============  ==============  ==============

The worst slack of the registers that the change moves, by unit, is given in
this table (ps, SS).

=========  =========  ================  ================  ================
Unit       Registers  spare_trial_1     spare_trial_2     spare_trial_3
=========  =========  ================  ================  ================
regport    71         -250.0 (13 fail)  -210.7 (13 fail)  -210.8 (4 fail)
somatic    19         -301.9 (19 fail)  -174.7 (19 fail)  -286.1 (18 fail)
converter  9          -163.6 (5 fail)   -30.4 (1 fail)    -36.2 (1 fail)
feeder0    22         +74.1             +121.6            +106.0
feeder1    22         +34.3             +77.3             +76.0
feeder2    22         +72.5             +127.3            +121.6
feeder3    22         +149.0            +109.2            +106.0
feeder4    22         +151.9            +112.9            +110.3
feeder5    22         +31.7             +126.6            +126.4
feeder6    22         -22.7 (1 fail)    -86.7 (2 fail)    -86.5 (2 fail)
feeder7    22         +80.7             +44.5             -10.0 (1 fail)
=========  =========  ================  ================  ================

3 Short Gates
=============

In run 1 the worst path ran from the request synchronizer to the somatic
unit's staging_valid::

    153.85  531.44 ^ u_regport_core.u_req_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     50.96  582.41 v spare_c023_nor2_0/Y (NOR2x2_ASAP7_75t_R)
     86.15  668.56 v spare_c023_bufx4_0/Y (BUFx4_ASAP7_75t_R)
    106.62  775.18 v spare_c025_bufx4_0/Y (BUFx4_ASAP7_75t_R)
     66.52  841.70 v spare_c027_bufx4_0/Y (BUFx4_ASAP7_75t_R)
    160.80 1002.51 ^ spare_c039_inv_1/Y (INVx1_ASAP7_75t_R)
    181.36 1183.87 v spare_c050_oai21_0/Y (OAI21x1_ASAP7_75t_R)
     97.56 1281.43 v _105275_/Y (AO32x1_ASAP7_75t_R)
                      -301.88   slack (VIOLATED)

The x1 inverter drove the rest of the way to the unit (161 ps), and the x1
OAI21 drove its group of eight reset loads (181 ps). Those two were short,
and run 2 mended both. Its worst path ends at the register port's own
mem_req_weight, whose D logic lies near the feeders::

    137.80  514.49 v u_regport_core.u_req_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     29.98  544.47 ^ spare_c023_nor2_1/Y (NOR2x2_ASAP7_75t_R)
     85.06  629.53 ^ spare_c023_bufx4_0/Y (BUFx4_ASAP7_75t_R)
    112.10  741.63 ^ spare_c025_bufx4_0/Y (BUFx4_ASAP7_75t_R)
     62.88  804.51 ^ spare_c027_bufx4_0/Y (BUFx4_ASAP7_75t_R)
     62.27  866.77 ^ spare_c039_bufx4_0/Y (BUFx4_ASAP7_75t_R)
     19.51  886.28 v spare_c039_inv_1/Y (INVx3_ASAP7_75t_R)
     16.91  903.19 ^ spare_c039_nand2_1/Y (NAND2x2_ASAP7_75t_R)
    151.15 1054.34 ^ spare_c039_buf_1/Y (BUFx2_ASAP7_75t_R)
    127.30 1181.63 ^ _085864_/Y (AO32x2_ASAP7_75t_R)
                      -210.7    slack (VIOLATED)

The gates are no longer short: the inverter and NAND2 take 36 ps together.
What remains is distance. The group of eight loads that holds
mem_req_weight[7], at (94, 85 um), was served from its middle at (116, 170 um):
four BUFx4 repeaters carried the request level there, about 170 um in
322 ps, and the cluster's BUFx2 drove about 80 um back in 151 ps.

Run 3 therefore split the groups until each load lay within 30 um of its
middle. That took 14 more spares and put more branches on the hold term's
repeaters, each of which slowed by 10 to 30 ps, so the somatic unit fell back
to -286.1 ps. Its worst path crossed the same four repeaters in 434 ps. The spare report's reach
estimate agrees: the best route of the mix's buffers over 285 um takes
318.3 ps at SS against the room of 200 ps that run nc_core_eco2_1 measured
after the launch register and the owner's own logic, and larger buffers
would gain only their own delay. A change in metal that must cross 150 to
285 um of the top in one cycle therefore misses with any mix of gates and
buffers. What would serve is a registered copy of the request level near the
far owners, from the spare flip-flops, which the RTL would have to give as
well.

4 Outcome
=========

The release 2.2 base takes the mix of run 2 (INVx3 inverters beside the
corrected mix), and the stage keeps run 2's buffered groups, without run 3's
splitting. The mix is not proved: ECO 2 in metal on the trial still misses
setup at SS by 210.7 ps at best. Three different attempts missed, and the
reach estimate shows why a further mix of gates and buffers would miss too,
so the miss stays listed in signoff/pending (spare_trial_setup), and the
reach over 285 and 400 um as spare_reach_nc_core.
The trial's DRC, antennas, views and sign-off were not run, and the trial's
nets routed again (247) are the stage's own count.
