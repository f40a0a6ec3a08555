..
   ---------------------------------------------------------------------------
   design_review.rst    Review findings and the tests that cover them
   ---------------------------------------------------------------------------

===============================
Acrylic-NC Design Review
===============================

1 Scope
=======

The plan was reviewed against the requirements alone, for faults in ordinary
operation, at limits, on errors and mode changes, and against the budgets. A
second review of the plan later added cases C1 to C5. Each finding below has
its failing case, the fix now in the specification, and the bench run
(``+test=NAME`` of the core bench) or flow run that covers it.

2 Findings
==========

The findings are listed in this table.

=====  ========  ===========================================  ===========================================  =============================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  =============================
R1     high      Lane gated by event valid only: a sum of 60  Lane gate also opens for its readout and     spike (events, then an empty
                 in timestep t read again in t+1, and reset   clear and for reset                          timestep); four-state reset
                 never reached the accumulators                                                            simulation
R2     high      Spikes set by read-modify-write at half the  256-bit next map takes delay-0 spikes at     workload (256 delay-0 spikes
                 issue rate: 256 spikes needed 512 bank       one a cycle; only delayed spikes use         a timestep at the formula
                 cycles in a 384-cycle timestep               read-modify-write                            period)
R3     high      Held ticks added 7 cycles a timestep and     Filing by ticks received, issue at the       workload (formula period),
                 filed arrivals a timestep early              later of tick and last readout, hold only    late (shorter period)
                                                              before the last issue
R4     high      After cfg_rst_n a read took the acknowledge  Core captures fields at acceptance and       reset_cfg
                 of a write accepted before the reset         returns busy; cfg side waits for ack and
                                                              busy low
R5     high      81 register-port pins met only clk           cfg_clk registers capture the fields and     sign-off timing and crossings
                 registers                                    load reg_rdata                               of nc_core
R6     high      Future spikes survived rst_n; an input-mode  Valid bit for every bank word, cleared by    reset_core, mode
                 change read frames as spike maps             rst_n and by INPUT_MODE writes
R7     high      One-stage 8 x 8 multiply missed 666 ps       Two-stage multiply                           tile synthesis and placed
                 within the SLVT limit                                                                     timing (runs/)
R8     high      Hub registers clocked 180 ps before tile     Top registers and SRAM clocks balanced to    flat clock insertion and
                 registers                                    the tile registers' arrival                  skew script (later stage)
R9     medium    Two activations to one axon kept the later   Saturating add of activations in a frame     int8 (both arrival orders)
R10    medium    Delay 63 hit the slot being merged           Delays 0 to 62; 63 dropped and counted       spike
R11    medium    Operand met the next event's weights         Operand carried through feeder, tile port    int8 (a different activation
                                                              and lane group to S3                         on every event)
R12    medium    Outputs drained only in the next synaptic    Two pending maps by parity; values held in   workload (more outputs than
                 phase                                        the converter                                inputs)
R13    medium    East column channels of 15 to 19 um          All columns above a 30 um south strip        floorplan check in CI
R14    medium    Top signals on M5 over the tiles             M6 and M7 over tiles, M5 to M7 over SRAMs    floorplan check; routed DRC
C1     high      Delay-62 spike wrote slot 101 while it was   64 slots indexed by timestep mod 64          spike (delay 62 just after a
                 merged and was issued 62 timesteps early                                                  tick)
C2     high      First request after cfg_rst_n forwarded      Busy synchronizer resets to 1, so the true   reset_cfg (request in the
                 before the core's busy crossed; write lost   busy must cross first                        first cycle after the reset)
C3     medium    Port write between the somatic read and      STATE access waits for the somatic phase     regs (write at the start of a
                 write-back was overwritten                   and write-backs; BANK access never splits    somatic phase, read back)
                                                              a read-modify-write
C4     medium    rst_n cleared three staged sub-words; the    Valid bit per staged sub-word; an            reset_core
                 fourth committed 96 zero bits                incomplete word is not written and sets
                                                              staging_error
C5     medium    Output values fetched from the state SRAMs   Output values kept in the converter by       workload (ReLU timesteps with
                 too slowly in short timesteps                parity, one flit a cycle from the tick       more outputs than inputs)
=====  ========  ===========================================  ===========================================  =============================

3 Register Requests Across rst_n
================================

The first functional change after release 1.0 makes a register request run at
most once, and be acknowledged exactly once, across an rst_n pulse. Its plan
was reviewed against the requirements, the released RTL and the sign-off
rules for frozen designs (E1 to E4). The changed specification was then
reviewed on its own, against the requirements alone, by working each reset
alone and both together through every point of an access at both clock
ratios of the bench (E5 to E11). The findings are listed in this table.

=====  ========  ===========================================  ===========================================  =============================
ID     Severity  Failing case                                 Fix or reason for none                       Covered by
=====  ========  ===========================================  ===========================================  =============================
E1     high      A write accepted by the core, then           Exactly once applies to rst_n alone.         reset_cfg, reset_window
                 cfg_rst_n: the master abandons the request   cfg_rst_n keeps its 1.0 outcome, now
                 and no acknowledge can answer it             stated: a forwarded request runs once
                                                              without an acknowledge, one not forwarded
                                                              is dropped
E2     high      A weight commit granted at the edge at       A taken request is never executed again,     reset_window (commits at
                 which the hub's reset acts: a retry is       so no retry is refused. A write that its     every edge of the sweep and
                 refused with staging_error, no retry loses   memory served just before the reset may or   behind events)
                 a commit not yet granted                     may not be stored; one still waiting is
                                                              not stored and is acknowledged. The done
                                                              paths are not changed, because the reset
                                                              clears the staging register that a retry
                                                              of the waiting write would need
E3     high      Bringing in the patched netlist removes      placement and clock_tree stay frozen, with   nc_core_eco1 sign-off run
                 start gates of the busy register, which      each removed cell under except and its
                 fails the frozen placement item              reason
E4     medium    The first whole run of the ECO level fails   make signoff with --record, the figures      release 1.1 record
                 its record check                             committed, then --release from that commit
E5     high      cfg_rst_n before reg_ack while the master    The master shares cfg_rst_n, abandons its    reset_cfg (the bench master
                 holds reg_req: the same request is           request and drops reg_req while it is low,   drops its request at the
                 forwarded again after the reset and a        now stated. No design change, because the    reset)
                 commit runs twice                            cfg_clk side keeps its 1.0 behaviour
E6     high      cfg_rst_n just after forwarding, taken as    Stated that cfg_rst_n passes a two-stage     reset_cfg (reset while a
                 asynchronous, clears the level and fields    synchronizer, the held fields are never      forwarded commit waits)
                 before the core sees them                    cleared, and a level stays high at least
                                                              one cfg_clk period, longer than a clk
                                                              period
E7     medium    After cfg_rst_n a late acknowledge of the    Stated that reg_ack rises only for a         reset_cfg (a request in the
                 old request is taken as the acknowledge of   request forwarded since the cfg_clk side's   first cycle after the reset)
                 a new one                                    own reset, as the 1.0 design does
E8     medium    A write waiting for its memory is thrown     No design change. The acknowledge ends an    reset_window (writes behind
                 away by rst_n and still acknowledged, in     access accepted before the reset and         events, one reg_ack each)
                 part while rst_n is low                      accepts nothing. A retry after the reset
                                                              would be refused (E2). The table of
                                                              outcomes now says which writes are lost
E9     low       Rows keyed to the edge that samples rst_n,   Rows keyed to the edge at which the reset    reset_window (sweep of that
                 while the reset acts two edges later; the    acts; COMMAND has its own outcome and        edge over every point)
                 COMMAND clear's acknowledge point unclear    acknowledge point
E10    medium    A port-only bench could not place edge 1,    Stated: the forwarding edge, both reset      reset_window
                 the forwarding edge, the reset latencies     synchronizers, the minimum pulse width, the
                 or the minimum pulse widths                  read outcome and coinciding clock edges
E11    medium    Section 7 said the links stop while rst_n    Link outage stated in the reset edges of     reset_core (flits stuck in
                 is low, though the core acts on rst_n two    section 4.6, with the first edge at which    the router across rst_n)
                 edges later                                  the links work again
=====  ========  ===========================================  ===========================================  =============================

Sound on the same review: the window after the core's acknowledge and before
reg_ack is closed at both clock ratios, a request accepted but not dispatched
runs once after the reset, two rst_n pulses in one access still give one
execution and one acknowledge, and the power-up order leaves the core idle.

4 Notes
=======

C5 was fixed at the cause rather than with the suggested value buffer. The
converter keeps each parity's 256 output values in flip-flops, which costs
4,096 flip-flops in the hub but makes every pending output available in every
cycle, so the drain rate no longer depends on the somatic unit's use of the
state SRAMs. The state record then needs no pending output fields.
