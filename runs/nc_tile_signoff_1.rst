nc_tile sign-off, run 1
=======================

1 Result
--------

The first whole sign-off run of the routed tile ended in SIGNOFF FAIL after
7 minutes. Timing, clocks, routing, DRC, LVS, power and IR drop passed. Two
checks failed: ``electrical`` on port buffers, and ``record``, because
``runs/signoff.csv`` held no row for the tile yet.

2 Cause
-------

Synthesis captures the inputs straight into the port registers and drives
the outputs straight from registers, as the interface asks, so 264 ports met
a flip-flop pin with no buffer between. Sign-off asks for a buffer or pad at
every port that switches::

    FAIL  electrical   12 of 13 items passed, 72 s
            fail port_buffers: 264 ports meet logic with no buffer or pad
            between: event_valid, readout_neuron[0], readout_neuron[1],
            readout_neuron[2], readout_neuron[3] and 259 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nc_tile

The placement stage had no port buffering step. The router's port buffering
leaves ports out whose delay and driver are constrained, unless the input
and output directions are named.

3 Fix
-----

The placement stage now buffers every input and output port before the
electrical repair (274 input and 26 output buffers, BUFx3 SLVT). The clock
port and ``scan_en``, which is constant in mode func and gets its own buffer
tree, are left out. The record row is written by the next whole run.

4 Figures
---------

The run read these figures from the layout.

=========================== ==========
Figure                      Run 1
=========================== ==========
Setup slack, func, SS       +20.1 ps
Hold slack, func, SS        +18.5 ps
Hold slack, func, FF        +10.0 ps
Clock arrival, SS           189 ps
Port register skew, FF      4.0 ps
Router violations           0
DRC markers judged          0
IR drop, VDD                0.32 %
Cell area                   2408 um2
Utilization                 81.3 %
Power, TT                   15.4 mW
=========================== ==========

Note that the utilization was already over the 69% starting target here,
because the outline was sized from the cell area before the scan swap.
Run 3 records the fix.
