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

4 Abstract and Array
====================

Release 1.2 writes the core's abstract to a plan and adds a trial of the
chip's 8 x 8 array, without changing the layout. The plan was reviewed
against the requirements, the plan and the released integration notes, pin
order and specification (A1 to A5). The findings are listed in this table.

=====  ========  ===========================================  ===========================================  =============================
ID     Severity  Failing case                                 Fix or reason for none                       Covered by
=====  ========  ===========================================  ===========================================  =============================
A1     high      An abstract obstructed only over used        M1 to M7 solid over the core except the      abstract check, and its hole
                 metal lets chip wires cross the core beside  keep-out and an access cut at each signal    and stray-opening inputs;
                 its link and fast-corner hold paths, in      pin. The check takes the SRAMs from their    array_trial_1 (no chip wire
                 coupling that no core SPEF holds. The SRAMs  LEF                                          over a core)
                 are empty cells in the GDS, so a check
                 built on it sees their area as free
A2     high      The VSS rails centred on the north and       The abstract gives the true extent, the      abstract check, and its
                 south edges hang 0.009 um past the outline.  check compares every layer unclipped, and    clipped input; array_trial_1
                 A check of no shape outside the outline      the channel is a multiple of 5.4 um          (router markers at the
                 fails or passes only by clipping, and a                                                   channel edges)
                 channel of an odd row count puts VDD
                 against VSS
A3     high      A channel between rows removes the north-    The channel is bounded above by the north-   array_trial_1 (link timing
                 south abutment that the links and the        south window, from the link output arcs and  at SS and FF, pair check);
                 array check assume, and its M7 wire takes    the M7 wire. East-west pairs are checked by  two-core abutment check
                 its delay out of the north-south window      abutment, north-south pairs by their routed
                                                              wire. The integration notes state the
                                                              departure from abutment
A4     medium    The release 1.1 layout can't be shown the    Layout files equal by digest, and the GDS    release 1.2 record (layout
                 same byte for byte when a file carries a     by its records without dates. The            comparison)
                 date, and the specification said that the    specification says what nc_core_eco1
                 ECO level holds the core to the released     freezes from the DEF
                 abstract
A5     medium    Supply shapes made obstructions change the   The supply shapes that reach the edges stay  make handoff and eco1-checks
                 pin order, so make handoff fails             supply pins                                  (pin order from the LEF)
=====  ========  ===========================================  ===========================================  =============================

4.1 Integration Review
----------------------

The integration notes and the hand-off of a development build of commit
1fd65c2 were read by one reviewer with no part in the work, with only the
requirements beside them, who placed the 8 x 8 array on paper and checked
the LEF with small scripts. The pins, their partners across each edge, the
pin order, the outline against the strap pitch, the open keep-out, the access
cuts, the hanging shapes and the arithmetic of section 11 of the integration
notes were found to hold. The findings are listed in this table. R8 was
fixed in release 1.2 and the others in release 2.0, each in the section of
the notes that it names.

=====  ========  ==============================================  ==============================================
ID     Severity  Failing case                                    Fix or reason for none
=====  ========  ==============================================  ==============================================
R1     high      Row and column clock offsets of about 17 and    Fixed. The link windows are centred within 5
                 15 ps add up to about 224 ps across the array,  ps of zero, so no row offset is asked for, and
                 while tick and rst_n must reach every core on   the notes give a per-core clk target (section
                 one edge, and no per-core clk target is given   4.2). The trial's tree, tick and rst_n through
                                                                 three pipeline registers pass into all 64
                                                                 cores (section 11.5, release_2_0)
R2     medium    The north-south low end moves from -26.7 to     Fixed. Each window is given once, in section
                 -0.2 ps and only 4 ps of it is explained, and   11.4 with its run; section 4.2 gives the
                 4.2 still gives the released margins            shares and the target in their place
R3     medium    The chip's share of static IR drop is not       Stated. Section 3 gives what the core's figure
                 given                                           assumes at its straps and the chip's allowance
R4     medium    The notes do not say that the chip bridges      Stated. Section 11.1 asks for M9 straps at the
                 each channel with M9 at the straps' offsets     cores' offsets across every channel, as the
                                                                 trial draws them
R5     medium    A flit routed off the array uses up the         Stated. The interface (section 3.5) gives what
                 credits of an edge output whose credit input    happens and forbids such routes to software,
                 is tied low                                     and the notes list it as a weakness
R6     medium    The monitor's pins are not tabulated (four      Fixed. Section 11.3 of the notes tabulates the
                 pins, two outputs counted per core)             placeholder's pins
R7     medium    A link pin's capacitance in the views may       Checked. The views' link pin capacitance is the
                 leave out the core's wire behind the pin        wire behind the pin plus the port buffer, at
                                                                 every corner (make check-pin-caps, Acrylic-NC
                                                                 Project Checks, section 14)
R8     medium    The reviewed hand-off came from a development   Fixed. The release hand-off was collected from
                 build with uncommitted changes                  the release run of commit 1fd65c2
R9     low       The channel's track count includes M8 and the   Fixed. Section 11.2 counts about 346 signal
                 rail tracks of M2                               tracks without them, for 217 nets
R10    low       No boundary constraints suit chip timing on     Fixed. The hand-off carries the constraints
                 the Liberty views                               with which the trial timed the array
                                                                 (array_func_CORNER.sdc, array_shift_CORNER.sdc)
R11    low       Windows and the channel range are given in      Fixed. The windows stand in section 11.4 and
                 several sections                                the channel's bounds in section 11.2 only
=====  ========  ==============================================  ==============================================

5 Link Budgets
==============

The plan of link budgets that add up, with the core laid out again around
link registers by its pins, was reviewed against the requirements, the plan,
the released RTL, constraints, integration notes and the array trial's
record. Each finding has its failing case and the fix now in the plan. The
findings and the test or run that covers each are listed in this table.

=====  ========  ==============================================  ==============================================
ID     Severity  Failing case                                    Fix, and the test or run that covers it
=====  ========  ==============================================  ==============================================
L1     high      Delays taken from the neighbour's shares let    Each core is held to its own shares (Acrylic-NC
                 both sides use the same slack: at 150 ps        Core Specification, section 7.6). Run: the
                 shares a side may use 395 ps, and a pair at     core's whole sign-off with these constraints
                 -100 ps needs 721 ps of the 666                 and the link report (release_2_0), and the
                                                                 array trial's windows with ideal clocks
                                                                 (release_2_0, array trial)
L2     medium    The arithmetic leaves out the 5% derate of      Each core's own check was found to count that
                 both core trees between two cores, about 38     derate already (runs/core_links_1.rst,
                 ps at SS and 23 ps at FF                        section 4), so the specification counts it
                                                                 inside the shares (section 7.6) and not a
                                                                 second time. Run: the array trial's windows
                                                                 with the views' derated insertion (release_2_0,
                                                                 array trial). Closed: each core's own check
                                                                 times the mean register's path late against
                                                                 the capture or launch register early, and the
                                                                 trial with the chip's clk tree passed every
                                                                 link on both axes (release_2_0)
L3     medium    Shares taken from a register at the pin give    The own-share form gives -max of 277 and 474
                 input -max under the locked 35%, and shift      ps and -min of -73 and -20 ps in func, and
                 mode holds mesh ports to 35% of 5 ns            -max from the 5 ns period in shift. Run: the
                                                                 sign-off's sdc check in both modes, passed
                                                                 (release_2_0)
L4     medium    West, east and north link pins face a macro     Middle slices move inward by 4.698 um and the
                 or a tile flush with the edge                   north groups take the top of tile 4's feeder
                                                                 channels (section 6.2). Run: placement record
                                                                 core_links_1 with the link paths, congestion
                                                                 and the picture of the link registers
L5     medium    Scan hops fail hold under a 100 ps neighbour    Every chain ends in a lockup latch on clk, and
                 offset with -min 0 at the scan ports            scan_out's -min is -123 ps. Run: the scan shift
                                                                 check through every chain, the core's shift-
                                                                 mode sign-off, and the trial's scan hops with
                                                                 both trees built, 1,008 hops positive at SS
                                                                 and FF (release_2_0, array trial)
=====  ========  ==============================================  ==============================================

6 Spares, Decoupling and ECO 2
==============================

The plan of spare cells and decap cells in both levels (release 2.1), and of
ECO 2 as a change in metal on that database (release 2.2), was reviewed
against the requirements, the plan, the release 2.0 RTL, flow scripts,
project checks and the sign-off command's notes on changes and spares. The
findings and the test or run that covers each are listed in this table.

=====  ========  ==============================================  ==============================================
ID     Severity  Failing case                                    Fix, and the test or run that covers it
=====  ========  ==============================================  ==============================================
S1     high      Spare scan flip-flops off the chains fail the   Spare flip-flops are made before the scan
                 project's chain check on every landing, and a   stitch and stitched like any other, with only
                 spare that a change uses would hold state       their data input tied. Run: the floorplan
                 outside every chain                             check's chains in CI and the scan shift
                                                                 through every chain (make check-scan) on both
                                                                 levels (release_2_1)
S2     high      The acknowledge given under rst_n, with the     A taken write keeps busy and holds its one
                 write stored after the reset, lets a read       acknowledge until its memory's done returns.
                 sent at once load the held fields, so the       Test: reset_window points 179 to 182 (rst_n
                 deferred commit stores the read's fields        low for 1 us, a read at once after reg_ack),
                                                                 make check-reset-window
S3     medium    Exactly once can't hold with both resets        The held request is qualified by the
                 together, and a hold that ignores the request   synchronized request level, and both resets
                 level waits forever from a random start state   keep at most once. Test: reset_window points
                                                                 with both resets held (make check-reset-window)
S4     medium    BANK writes and staged sub-words have no        A BANK word taken before the reset reads 0,
                 single outcome across the reset                 staged sub-words follow interface section 4.4,
                                                                 and a commit taken before the reset keeps its
                                                                 words. Test: the BANK and sub-word points of
                                                                 make check-reset-window
S5     medium    The kit's Liberty has no decap cell, so the     Decap capacitance and leakage come from the
                 sign-off power and drop can't count decap       kit's SPICE netlists (scripts/decap_cells.py),
                 leakage                                         and the decap report gives the leakage and its
                                                                 static drop beside the sign-off figures. Test:
                                                                 make check-decap, and make check-decap-bad,
                                                                 which fails on its faulty inputs
=====  ========  ==============================================  ==============================================

7 ECO 2 in the Base Layers
==========================

The plan of release 2.2 (ECO 2 folded into the sources, the spare mix
corrected after the metal-only miss, and the decap need decided by a
transient analysis of the supply grid) was reviewed against the
requirements, the plan, specification sections 7 and 11, interface section
4.6, the metal-only run record, the release 2.1 record, the open items, the
bench part of the ECO 2 patch, the Makefile and the CI script. The findings
and the test or run that covers each are listed in this table.

=====  ========  ==============================================  ==============================================
ID     Severity  Failing case                                    Fix, and the test or run that covers it
=====  ========  ==============================================  ==============================================
B1     high      The tile and the top analysed apart, each       One flat deck of the core with the eight
                 against 70 mV, never see that their drops add:  tiles' grids and charge in place, fed at the
                 the tiles' 41 pC at the clk edge flows through  core's supply pins and read at every
                 the top's straps                                register, clock cell and SRAM against 70 mV.
                                                                 Run: make check-transient in make signoff,
                                                                 its deck size and run time in the release
                                                                 record (release_2_2)
B2     high      The SRAMs' access charge, about three times     Each SRAM is a current pulse at its clock
                 the top's register charge, is neither modelled  arrival with the charge of its power in the
                 nor listed as left out                          requirements (68.1 pC in all), marked as an
                                                                 estimate, and the drop is read at the SRAMs
                                                                 too. Run: make check-transient (release_2_2)
B3     high      The analysis's bad inputs need not fail, and    Each level's deck must equal the DEF's
                 its grid model is never checked against a       registers and decap and the sign-off current,
                 known figure                                    and give sign-off's static drop at DC within
                                                                 15%, or the result fails as not trusted. Test:
                                                                 make check-transient-bad (a deck without its
                                                                 decap, a tile without the via stacks under one
                                                                 strap), and the DC correlation in make
                                                                 signoff
B4     medium    Spare reach judged against the whole period     The reach is judged against the 200 ps of
                 passes a mix that would miss again              room that run nc_core_eco2_1 measured, with
                                                                 sign-off's derate and uncertainty, and ECO 2
                                                                 in metal is made on a trial layout of release
                                                                 2.1's RTL with the new mix. Runs: the spare
                                                                 report's reach (make check-spares) and
                                                                 spare_trial_1 to 3, which still miss
B5     medium    A second sample of the request level for a far  The request level has one synchronizer: the
                 owner passes the bench, equivalence and the     sign-off crossings entry names u_req_sync as
                 crossings check, yet lets owners end their      its only synchronizer, and the layout keeps
                 hold a cycle apart under both resets            the handshake synchronizers from repair. The
                                                                 fold takes no copy of the level. Runs: the
                                                                 crossings check, and the reset window run
                                                                 with both resets (make check-reset-window)
=====  ========  ==============================================  ==============================================
