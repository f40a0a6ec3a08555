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

3 Notes
=======

C5 was fixed at the cause rather than with the suggested value buffer. The
converter keeps each parity's 256 output values in flip-flops, which costs
4,096 flip-flops in the hub but makes every pending output available in every
cycle, so the drain rate no longer depends on the somatic unit's use of the
state SRAMs. The state record then needs no pending output fields.
