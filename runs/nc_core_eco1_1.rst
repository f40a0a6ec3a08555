..
   ---------------------------------------------------------------------------
   nc_core_eco1_1.rst    ECO 1 on the released core
   ---------------------------------------------------------------------------

=============================
nc_core ECO 1, Run 1
=============================

1 Failing Test on the Release RTL
=================================

The reset_window run of the core bench pulses rst_n at every clk edge k of a
register access, counted as in section 4.1 of the Acrylic-NC Core Interface,
for a CTRL write that sets run, a weight commit with new data in every
sub-word (also behind a frame of 256 events), and weight and route reads.
After each pulse it checks that reg_ack rose exactly once, the read data, the
access issued at the end of the reset, STATUS, CTRL and the weight word. On
the release 1.0 RTL, with the patched bench, 62 of its 178 points failed with
68 check lines. The window between the core's acknowledge and the cfg_clk
side's sight of it failed as below: the CTRL write ran again after the reset,
so run was set after a reset that was meant to stop the core, and reg_ack
came a whole cfg_clk period later than the single execution gives.

.. code-block:: text

   BENCH FAIL reset window point 8 (write 0x0000, k 4, 2 low; after its effect, before reg_ack): reg_ack rose 20000 ps after the request edge, expected 15000 ps (third cfg_clk edge after edge 5)
   BENCH FAIL reset window point 8 (write 0x0000, k 4, 2 low; after its effect, before reg_ack): READ 0x0000 returned 0x00000503, expected 0x00000000
   BENCH FAIL reset window point 10 (write 0x0000, k 6, 2 low; after its effect, before reg_ack): READ 0x0000 returned 0x00000503, expected 0x00000000
   BENCH FAIL reset window point 58 (write 0x5403, k 3, 2 low; taken, before its effect): STATUS 0x00000010, masked with 0x0000003f gives 0x00000010, expected 0x00000000
   BENCH FAIL reset window point 130 (read 0x6c24, k 16, 2 low, data 0x00000000; after its effect, before reg_ack): READ 0x6c24 returned 0x00000000, expected 0x7412c3db
   BENCH FAIL reset window point 172 (write 0x5033, k 3, 2 low, behind events; taken, before its effect): STATUS 0x00000010, masked with 0x0000003f gives 0x00000010, expected 0x00000000
   BENCH FAIL 68 reset window checks failed

The failing edges were 3 to 18 for the CTRL write (2 cycles low), 3 to 26
for the commit, where the second execution was refused and set
STATUS.staging_error, every point of the commit behind events, and 16 to 22
for the reads, whose second execution returned 0 over the first one's data.
The other eleven runs passed on the release RTL.

2 Change
========

The patch (eco/nc_core_eco1.patch) touches the register port's core side
only. The request synchronizer is no longer reset, and under reset a request
in DISPATCH, MEMORY, CLEAR or ACK with its level high sends the state to ACK
and keeps acknowledge and busy at 1. The done paths of the memory units are
not changed, because a taken request is never executed again. With the patch
every run of the core bench passes, 12 of 12, the mutant draw catches 30 of
30 and 20 of 20, and line and branch coverage is 100% with the timestep unit
bench and 99.9% and 99.8% by the core bench alone.

3 ECO on the Routed Database
============================

flow/core/eco1.tcl starts from the finished release 1.0 core and finds the
register port's cells by the names of their registers. It checks that the
first synchronizer stage's D gate is an AND of the request level with the
inverted reset and the second stage's a NOR with the reset, connects the
first stage to the request level, replaces the NOR by an inverter, and ORs
the term reset AND request level AND (state[1] XOR state[2]) into the D of
state[0], state[2], core_ack and core_busy, whose old D is 0 under reset. The
reset and request nets are tapped on the buffer trees nearest the registers.
The cells of the change are listed in this table.

===========================  ============  =====================================
Cell                         Type          Purpose
===========================  ============  =====================================
eco1_request_sync_inv        INVx1         second synchronizer stage, no reset
eco1_taken_state_xor         XOR2x1        state is DISPATCH, MEMORY, CLEAR or ACK
eco1_taken_hold_and          AND3x1        reset, request level and taken state
eco1_state0_hold_or          OR2x2         hold into state[0]
eco1_state2_hold_or          OR2x2         hold into state[2]
eco1_core_ack_hold_or        OR2x2         hold into core_ack
eco1_core_busy_hold_or       OR2x2         hold into core_busy
_083760_ (removed)           AND2x2        reset gate of the first stage
_083755_ (removed)           NOR2x1        reset gate of the second stage
===========================  ============  =====================================

Every cell of the release is locked while the new cells are legalized, and
only the 17 nets on new cells and on the two synchronizer inputs lose their
wires before the incremental global route and the detailed route. The repair
found no setup or hold miss on the change, so it added no cell. A first
attempt that ran repair_design over the whole core read 38 slew misses of its
own on nets that sign-off had passed and rebuilt 140 of them, with 89 cells
resized and 21 hold buffers. The stage repairs only timing since then, and
hold just under 0.

4 Results
=========

The change and its timing are given in this table, as the flow and the whole
sign-off runs of release run release_1_1 read them.

=========================================  =====================  =====================
Figure                                     Release 1.0 core       ECO 1 core
=========================================  =====================  =====================
Sign-off setup slack, func, SS             +24.4 ps               +24.4 ps
Sign-off hold slack, func, SS and FF       +36.6 ps, +11.1 ps     +36.6 ps, +11.1 ps
Flow reading, setup SS, hold SS and FF     +21.7, +36.6, +11.6    +21.7, +36.6, +11.6
Flow, path through the change, setup SS    ---                    +113.3 ps
Flow, path through the change, hold FF     ---                    +32.6 ps
Static IR drop, VDD and VSS                1.797%, 1.733%         1.797%, 1.733%
Power, TT, workload run                    330.55 mW              330.55 mW
Placed cells, cell area                    95,970, 13,285.27 um2  95,975, 13,285.75 um2
Wire length, vias                          950,809 um, 1,034,808  950,840 um, 1,034,852
Router and sign-off DRC markers            0, 0                   0, 0
cells_added, removed, resized, moved       ---                    7, 2, 0, 0
nets_rerouted                              ---                    20
=========================================  =====================  =====================

The sign-off figures are those of the whole runs of nc_core and nc_core_eco1
in release run release_1_1 (runs/release_1_1.rst), both SIGNOFF PASS. The
flow readings are the ECO stage's own, before and after, on the release
parasitics and on its own extraction. The two paths through the change are
the synchronizer's new stage-to-stage path (hold) and the state register's
new OR (setup). The worst paths of the core are elsewhere and did not move.
The sign-off command counts 20 rerouted nets where the stage destroyed the
wires of 17, since the detailed router also rewired three neighbours.

Equivalence was proved in two steps (tools/equiv.mk): the patched RTL
against its own synthesis in 14 s, and the ECO's netlist against that
synthesized netlist in 81 s. Checked against the patched RTL directly, with
the inner stages of either synthesis, the checker gave no answer within its
600 s budget, because the ECO keeps the release synthesis's generated names
and those stages give other signals the same names.

5 Not Run
=========

The reset_window run is one run at cfg_clk 5 ns, because the sign-off
command allows 12 bench runs and the others keep their ratios. Its known
limits are listed in the README (section 1.5). The direct equivalence check of
the ECO's netlist against the patched RTL gave no answer in 600 s and is not
part of the flow, the two-step proof above stands in its place. No timing
repair was run on the ECO, since none was needed, and the views were written
from the ECO database in one session a corner as for the release core. The
flow's own LVS target was not run, since it fails as installed; the sign-off
command's LVS passed on the ECO layout.
