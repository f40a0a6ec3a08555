..
   ---------------------------------------------------------------------------
   core_placement.rst    Core placed timing and the RTL re-pipelining
   ---------------------------------------------------------------------------

=====================================
Core Placed Timing and Re-pipelining
=====================================

1 First Placement
=================

The first full-size placement of nc_core (RTL of commit b68a129, tiles as
hardened blocks from their placed views) reached a worst setup slack of
-188 ps at SS against the placement timing target of -33 ps, with 21.9% SLVT cells. Synthesis
alone already missed by about 60 ps. The worst units after placement are in
this table.

==============================================  ===========
Unit and path                                   Slack (ps)
==============================================  ===========
u_regport_core, read data from eight feeders    -181
u_somatic, three-input add and compare           -136
u_converter, group select                        -122
u_scheduler, slot merge                          -108
u_router, read pointer to buffer count           -106
mesh south and east output registers             -98
u_feeder5 and u_feeder6, register-port address   -96
==============================================  ===========

A placement density of 0.75 was best of the values tried (0.60 was 70 ps
worse and 0.88 no better), so the misses were taken to the RTL.

2 Causes and Fixes
==================

Each path crossed the hub in one cycle through wide selects or long
broadcasts. The fixes, each checked against all eleven bench runs, were:

- Register port: the address is decoded a cycle after capture, and units
  return zero read data outside their done cycle, so the eight feeders'
  returns merge by OR with no select fan-out.
- Feeders: the issued events, the register bus and the reset are registered
  on arrival, and each tile gets its own readout request register.
- Router: each input buffer keeps a head register, so a pop only selects
  between choices made ahead.
- Converter: every group is updated both as picked and as not picked, from
  registers, and the 512-value read takes two cycles.
- Scheduler: one-hot merge rows, registered merge data and a prefix-carry
  saturating add on the read-modify-write path.
- Somatic unit: the neuron update takes four stages of two-row adds, using
  V - leak and sum - threshold.

Throughput stayed at N + 125 cycles a timestep and the pass-through hop at 3
cycles.

3 Result
========

The figures before and after, on the same flow at SS, are in this table.

==================  ===============  ===============
Figure              RTL b68a129      RTL 2cb91c9
==================  ===============  ===============
Synthesis slack     -33 ps           +3 ps
Placed WNS          -133 ps          -42.6 ps
Placed TNS          -20.3 ns         -6.0 ns
SLVT share          26%              16.5%
==================  ===============  ===============

The placed slack moved between -22 and -93 ps for small netlist changes that
left the function alone, because the large hub units flip sides of the die
relative to their SRAMs and the link pins. The remaining paths of about -35 ps
are the converter's group update, the bus and returns of feeders 5 to 7 and
the east and south link output registers placed far from their pins. The
placement timing target of -33 ps was therefore missed by about 10 ps.
