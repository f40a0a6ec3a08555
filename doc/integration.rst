..
   ---------------------------------------------------------------------------
   integration.rst    Placing Acrylic-NC cores in the chip's mesh
   ---------------------------------------------------------------------------

=============================
Acrylic-NC Core Integration
=============================

1 Design
========

nc_core is a hard macro of ASAP7 that the chip places 64 times in an 8 x 8
mesh, each core abutting its neighbours so that the link pins of facing sides
meet without wires. Every core runs the neural datapath and its four links on
clk at 666 ps, and its register port on cfg_clk at 5 ns. The chip supplies the
clocks, the resets, the tick, the register bus, the scan ports and the supply
grid that feeds the cores' M9 straps, and it places its process and voltage
monitor in a keep-out that every core leaves free.

The ports, the flit format, the register map and the function are given in
the interface document (Acrylic-NC Core Interface), which this document does
not repeat. The figures below were taken on the layout of commit 1897521,
which passed the whole sign-off run in nc_tile_signoff_5 (tile) and
nc_core_signoff_4 (core), and from the project's own checks on the same build
(Acrylic-NC Project Checks, section 8). Each table names the run that a figure
comes from.

1.1 Hand-off Files
------------------

``make handoff`` collects the files in this table into build/handoff/, with a
manifest that gives the source, the commit and the SHA-256 digest of each.

=====================  ==================================================================
File                   Contents
=====================  ==================================================================
nc_core.gds            layout of the routed core, with the eight tiles and every standard
                       cell merged in
nc_core.lef            abstract view: outline, pins and obstructions
nc_core_ss.lib,        timing models at the SS, TT and FF corners
nc_core_tt.lib,
nc_core_ff.lib
nc_core_func.sdc,      block constraints of the routed core in the func and shift modes
nc_core_shift.sdc
nc_core.v, nc_tile.v   final netlists, in which nc_core holds eight instances of nc_tile
nc_core_ss.spef,       parasitics of the core's own nets at each corner
nc_core_tt.spef,
nc_core_ff.spef
nc_tile_ss.spef,       parasitics of the tile's nets at each corner, for each of the
nc_tile_tt.spef,       eight instances
nc_tile_ff.spef
pin_order.rst          every pin with its side, layer, offset and the pin it meets
interface.rst          the interface document
integration.rst        this document
model/                 the bit-exact reference model (section 10)
MANIFEST               source, commit and digest of each file
=====================  ==================================================================

The block constraints were written from the routed core with propagated
clocks. Their port delays are referenced to a register clock pin inside the
core, so they serve timing of the netlist with its parasitics and not of the
Liberty models. The func constraints leave scan_en free, so one set of models
serves function and scan capture. The SPEF files hold the core's own nets
only, and timing of the netlists reads the tile's files beside them, once for
each tile instance.

2 Outline and Abutment
======================

2.1 Outline, Rows and Straps
----------------------------

The outline is a whole number of placement sites and of the 5.4 um pitch of
the M8 and M9 straps, in both directions. A core that abuts another therefore
continues its rows, its site grid and its straps without a shift. The sizes
are given in this table.

===============================  ====================================  ==================
Item                             Value                                 Run
===============================  ====================================  ==================
Outline                          302.400 x 297.000 um                  nc_core_signoff_4
Placement site                   0.054 x 0.270 um                      ASAP7 kit
Outline in sites                 5,600 x 1,100 rows                    nc_core_signoff_4
Outline in strap pitches         56 x 55                               nc_core_signoff_4
Row at y = 0                     N, then FS and N alternating          nc_core_signoff_4
Keep-out, southwest corner       30.000 x 30.000 um                    nc_core_signoff_4
===============================  ====================================  ==================

Row 0 of every core faces N and the row count is even, so the rows of a core
above continue the alternation of the core below. The core's rows do not all
reach the outline, but every row that does meets a row of the same
orientation on its neighbour.

2.2 Link Pins
-------------

The four links are the only signals that pass between cores. West and east
link pins sit at equal y, north and south link pins at equal x, and each pin
faces its partner on the same layer at the same offset. A link output meets
the input of the same name on the neighbour (mesh_e_out_flit[i] of a core
meets mesh_w_in_flit[i] of the core to its east), and each credit output meets
the credit input of the other direction. The link pins are given in this
table, and pin_order.rst lists each one.

=====  =====  ====  ===========================  ======================  ==================
Side   Layer  Pins  Offset of centres (um)       Meets                   Run
=====  =====  ====  ===========================  ======================  ==================
East   M6     76    y = 153.360 to 173.840       west pins, east core    nc_core_signoff_4
West   M6     76    y = 153.360 to 173.840       east pins, west core    nc_core_signoff_4
North  M7     76    x = 140.816 to 161.296       south pins, north core  nc_core_signoff_4
South  M7     76    x = 140.816 to 161.296       north pins, south core  nc_core_signoff_4
=====  =====  ====  ===========================  ======================  ==================

The pins are 0.032 um wide at a pitch of 0.256 um. The abutment check placed
two cores side by side on each axis and found 76 of 76 pairs connected on
each, with no other pins touching across the edge (Acrylic-NC Project Checks,
section 6). The same check runs in ``make signoff``, and ``make handoff``
fails when the pin order written from the current abstract differs from the
one committed.

2.3 Chip Pins
-------------

The pins that the chip connects sit on the south edge, on M5, beside the
south strip that holds the clock entry, the reset synchronizers, the tick
register and the cfg_clk side of the register port. They are given in this
table.

=============================================  =====  ======================  ==================
Pins                                           Count  x of centres (um)       Run
=============================================  =====  ======================  ==================
cfg_clk, cfg_rst_n, reg_req, reg_we,           118    31.020 to 66.156        nc_core_signoff_4
reg_addr, reg_wdata, reg_ack, reg_rdata,
scan_en, scan_in, scan_out
tick, rst_n, clk                               3      133.932 to 136.812      nc_core_signoff_4
=============================================  =====  ======================  ==================

Note that a core abutted on its south side has these pins against the north
edge of the core below (section 11).

2.4 Keep-out
------------

A square of 30 x 30 um at the southwest corner of every core is kept free for
the chip's process and voltage monitor. The core places no cell there and
routes nothing on M1 to M7. The chip may place the monitor's cells and route
them on M1 to M7 inside the square. The core's M8 and M9 straps cross it, so
the monitor can take its supply from them. The square touches the core's west
and south edges, and the core's own cells and wires border its other two
sides, so in a full mesh the monitor's signals have no path out on M1 to M7
(section 11).

3 Power
=======

The supply pins are the M9 straps of VDD and VSS, which run the full height
of the core. M8 straps run the full width and meet the M8 straps of the east
and west neighbours. The chip connects its grid to the M9 straps, and abutted
cores in one column continue them. The straps and the static drop are given in
this table.

===============================  ==========================================  ==================
Item                             Value                                       Run
===============================  ==========================================  ==================
VDD straps, M9                   56, x = 3.200 + 5.400 k um, 1.600 um wide   nc_core_signoff_4
VSS straps, M9                   55, x = 6.000 + 5.400 k um, 1.600 um wide   nc_core_signoff_4
VDD straps, M8                   55, y = 3.200 + 5.400 k um, 1.600 um wide   nc_core_signoff_4
VSS straps, M8                   54, y = 6.000 + 5.400 k um, 1.600 um wide   nc_core_signoff_4
Static drop of the core, VDD     1.79% (12.5 mV), limit 2.0%                 nc_core_signoff_4
Static drop of the core, VSS     1.67% (11.7 mV), limit 2.0%                 nc_core_signoff_4
Static drop of a tile, VDD, VSS  0.30%, 0.32%, limit 1.0%                    nc_tile_signoff_5
Power, TT, workload run          330.9 mW, estimate                          nc_core_signoff_4
===============================  ==========================================  ==================

The offsets are those of the strap centres, for k from 0. One VSS position
of M9 at the east edge and one of M8 at the north edge are left empty, because
a strap there would cross the outline.

The static drop budget of 3% of each rail is split into 2.0% for the core's
grid and 1.0% for a tile's grid, since their drops add. The core's drop is
measured from ideal supplies on its M9 straps to the worst instance. The drop
of the chip's grid up to those straps adds to it, so the chip must budget its
own share on top of the core's.

4 Clocks
========

4.1 clk
-------

clk enters on the south edge and drives a balanced tree that reaches the
tiles' registers, the top's own registers and the SRAM clock pins. The figures
of the clock are given in this table. The insertion delay of the views is the
clock tree path of nc_core_CORNER.lib for a rising edge with a 20 ps
transition at the pin. The mean register arrival is the reference from which
the port budgets are counted. The flat figures time the core with its tiles
and the 5% derates of the constraints.

==============================  ========  ========  ========  ===================================
Figure                          SS        TT        FF        Run
==============================  ========  ========  ========  ===================================
Insertion in the views, min     350.2 ps  260.0 ps  207.6 ps  nc_core_signoff_4, views
Insertion in the views, max     399.9 ps  299.3 ps  243.8 ps  nc_core_signoff_4, views
Mean register arrival           374.5 ps  276.1 ps  220.4 ps  nc_core_signoff_4
Flat insertion, limit 650 ps    430.4 ps  319.4 ps  258.6 ps  nc_core_signoff_4, check-clock
Flat skew, limit 120 ps         40.0 ps   33.0 ps   32.0 ps   nc_core_signoff_4, check-clock
==============================  ========  ========  ========  ===================================

The clk pin presents 5.7 fF in the SS view.

4.2 Skew Between Neighbours
---------------------------

The link budgets give each side of a link 35% of the clk period, counted from
the mean register arrival of its own core. Two cores of the same layout at
the same corner have the same insertion delay, so the budgets assume that the
clk pins of neighbours are in phase. The margins that the links leave for a
skew between those pins were taken from the view arcs of the boundary
comparison (20 ps transition, 4 fF load, 5% derates) and the clk uncertainty
of the constraints (20 ps setup, 8 ps hold). They are given in this table as
the range of the clk arrival at the second core less that at the first, over
the three corners.

==========================  ==================  ======================================  ===================================
Pair                        Arrival difference  Limited by                              Run
==========================  ==================  ======================================  ===================================
East core less west core    -11.9 to +130.6 ps  setup at SS of mesh_e_out_flit[7] into  nc_core_signoff_4, check-boundary
                                                the east core, and of
                                                mesh_w_out_flit[3] into the west core
North core less south core  -142.1 to +63.5 ps  hold at FF of mesh_s_out_flit[35] and   nc_core_signoff_4, check-boundary
                                                setup at SS of mesh_s_out_flit[18],
                                                both into the south core
==========================  ==================  ======================================  ===================================

The chip's clock tree must keep the arrivals of neighbouring cores within
these ranges. The east core may be clocked no more than 11.9 ps ahead of its
west neighbour, because the east link outputs leave from router registers in
the hub and cross the east slice. Timed on the views of two abutted cores
without derates, the same link has 50.4 ps of setup slack at SS.

4.3 cfg_clk
-----------

cfg_clk clocks the pin side of the register port and its synchronizers at
5 ns, asynchronously to clk, and enters on the south edge beside the register
port pins. Only the register port's request, acknowledge and busy levels
cross between the clocks, each through a two-stage synchronizer. The figures
of cfg_clk are given in this table, taken as for clk.

==============================  ========  ========  ========  ===================================
Figure                          SS        TT        FF        Run
==============================  ========  ========  ========  ===================================
Insertion in the views, min     68.4 ps   52.5 ps   42.7 ps   nc_core_signoff_4, views
Insertion in the views, max     91.4 ps   71.7 ps   60.4 ps   nc_core_signoff_4, views
Mean register arrival           98.6 ps   72.6 ps   58.1 ps   nc_core_signoff_4
Flat insertion                  113.5 ps  ---       ---       nc_core_signoff_4, check-clock
Flat skew                       15.8 ps   ---       ---       nc_core_signoff_4, check-clock
==============================  ========  ========  ========  ===================================

5 Resets and Tick
=================

5.1 Resets
----------

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Both are low
active and asynchronous at the pins. Each enters a two-stage synchronizer of
its own clock, which resets every register of the domain synchronously, so
both assertion and release take two edges of that clock and the clock must
run while the reset is low. The power-up sequence is as follows.

1. Start clk and cfg_clk with both resets low.
2. Hold rst_n low for at least 16 clk cycles and cfg_rst_n for at least 8
   cfg_clk cycles, as the benches and the four-state reset check do.
3. Release rst_n at every core on the same clk edge, from one register on clk
   timed against the setup arc of rst_n in the views. Both ends of every link
   then leave reset in the same cycle, each sender with 8 credits.
4. Release cfg_rst_n, before or after rst_n. The cfg_clk side forwards no
   request until the core's acknowledge and busy levels have crossed low.
5. Clear the SRAMs, which come up with unknown contents, with the COMMAND
   register, then load weights, states and routes and set CTRL.run last.

The effect of each reset alone is given in this table. The interface document
gives the whole list (Acrylic-NC Core Interface, section 7).

===========  =======================================================================
Reset        Effect alone
===========  =======================================================================
rst_n        Clears the clk domain and keeps the SRAM contents. The links accept
             nothing, send nothing and return no credit while rst_n is low and for
             two clk cycles after it rises. A register request waits for the end of
             the reset.
cfg_rst_n    Clears the cfg_clk side and drops reg_ack. An access already accepted
             by the core completes, and core state is untouched.
===========  =======================================================================

The four-state reset check (``make check-reset``) runs the RTL from unknown
register contents through both resets and finds every control output known,
and every data output known while it is valid, for 200 clk cycles after them.

5.2 Tick
--------

tick is a one-cycle pulse on clk, one for each timestep. Arrivals are filed by
the ticks that each core has counted, so the chip must drive tick from one
register on clk to every core and deliver it in the same cycle everywhere.
The input budget of tick is 45% of the clk period. The tick period must cover
the timestep of section 9 and also the outputs of a timestep plus their
delivery time through the mesh, so that every output arrives before the next
tick (Acrylic-NC Core Interface, section 6.2).

6 Register Port
===============

The register port is a four-phase handshake on cfg_clk (Acrylic-NC Core
Interface, section 4). Its budget gives the chip's configuration bus 2.5 ns of
the 5 ns cfg_clk period on each side, counted from the mean cfg_clk register
arrival, with a minimum input delay of 0. The worst arcs of the register port
in the views are given in this table, as the boundary comparison times them
(20 ps transition, 4 fF load, 5% derates).

===================================  =========  =========  ========  =================================
Arc, relative to cfg_clk at its pin  SS         TT         FF        Run
===================================  =========  =========  ========  =================================
Input setup, reg_req                 1552.1 ps  1056.4 ps  775.7 ps  nc_core_signoff_4, check-boundary
Input hold, reg_we                   -57.8 ps   -30.7 ps   -14.2 ps  nc_core_signoff_4, check-boundary
Clock to output, late, reg_rdata     543.2 ps   385.6 ps   293.6 ps  nc_core_signoff_4, check-boundary
Clock to output, early, reg_rdata    244.7 ps   171.2 ps   129.4 ps  nc_core_signoff_4, check-boundary
===================================  =========  =========  ========  =================================

The core uses less than its own 2.5 ns on both sides at every corner, so the
chip's bus may use its whole budget.

7 Scan
======

Each core has 16 scan chains, from scan_in[k] to scan_out[k], built of muxed-D
scan flip-flops. Each chain passes one of the two chains of a tile and a share
of the top's flip-flops. Chain 15 starts on the cfg_clk flip-flops of the
register port and enters its tile segment through a lockup latch. The chains
are given in this table.

======================  =========================================  ===================================
Chains                  Figure                                     Run
======================  =========================================  ===================================
0 to 14                 2,557 or 2,558 flip-flops (six of 2,558)   nc_core_signoff_4, check-scan
15                      1,585 flip-flops and the lockup latch      nc_core_signoff_4, check-scan
All                     39,946 flip-flops, none inverting          nc_core_signoff_4, check-scan
Tile, each of two       1,494 flip-flops                           nc_tile_signoff_5, check-scan
scan_en, setup at SS    1,436 ps before a clk edge at the pin      nc_core_signoff_4, check-boundary
======================  =========================================  ===================================

In shift mode scan_en is 1, and clk and cfg_clk are driven by the same 5 ns
tester clock, because chain 15 crosses from cfg_clk to clk. The clock gates
are transparent while scan_en is high. The shift constraints give the tester
50% of the period at each scan port, and the other ports keep their func
budgets. A pattern takes 2,558 shift cycles. scan_en reaches every scan
flip-flop through a buffer tree, so the tester must drop it at least its
setup time in the table before a capture edge.

8 Timing Views
==============

The views (nc_core_CORNER.lib) were characterized at the three corners in
this table. Sign-off judges setup at SS and hold at SS and FF. TT is
characterized but not signed off, and it is the corner of the power figure.

======  =====================  ==============  ==========================  ===================================
Corner  Cells                  Signed off      View against netlist        Run
======  =====================  ==============  ==========================  ===================================
SS      slow, 0.63 V, 100 C    setup and hold  8.6 ps worst, limit 10 ps   nc_core_signoff_4, check-boundary
TT      typical, 0.70 V, 25 C  no              5.2 ps worst, limit 10 ps   nc_core_signoff_4, check-boundary
FF      fast, 0.77 V, 0 C      hold            3.6 ps worst, limit 10 ps   nc_core_signoff_4, check-boundary
======  =====================  ==============  ==========================  ===================================

The comparison times 1,692 port arcs of the core flat with its routed tiles
against the views, at one transition and one load (Acrylic-NC Project
Checks, section 5). The kit gives one set of extraction rules, so the three
SPEF files hold the same parasitics, and the corners differ in their cells
alone.

The SRAM macros have a typical timing view only, which the constraints use at
every corner with a 10% derate. Every figure that rests on an SRAM's timing or
power is therefore an estimate. These figures are listed in this table.

===================================  =======================================  ==================
Figure                               Value                                    Run
===================================  =======================================  ==================
Worst setup slack, func, SS          +12.3 ps, scheduler bank 0 read data     nc_core_signoff_4
                                     back to its write data
Power, TT                            330.9 mW                                 nc_core_signoff_4
Static drop, VDD and VSS             1.79% and 1.67%                          nc_core_signoff_4
===================================  =======================================  ==================

The slack of every other path through an SRAM is an estimate in the same way.
The port arcs of the views start and end at registers, so none of them passes
through an SRAM.

9 Throughput
============

A timestep with N input events takes N x 256 / (8 x LANES) + 128 cycles in
steady state. LANES is 32 in the delivered RTL, so a timestep takes N + 128
cycles and the core applies one event a cycle to all 256 neurons. The workload
run of the core bench measures every timestep against that figure. Its
results are given in this table.

==============================  ==================  ============  ==================
Timestep                        Cycles              Excess        Run
==============================  ==================  ============  ==================
100 events                      228                 0             nc_core_signoff_4
256 events                      384 (255.7 ns)      0             nc_core_signoff_4
Worst over the workload run     ---                 0, limit 0    nc_core_signoff_4
==============================  ==================  ============  ==================

A link carries one flit a cycle, and a flit passing through a core takes 3
cycles.

10 Reference Model
==================

The reference model (model/acrylic_model.py) is bit-exact against the
interface document at the level of timesteps. It has no notion of cycles, so
accesses, flits and ticks are given in the order in which they take effect.
It needs Python 3 and no other package. The example below clears the
memories, sets one weight and one route, runs two timesteps in ReLU mode and
prints the flit that leaves the core. It is run from the folder that holds
model/::

    from model.acrylic_model import (ADDR_COMMAND, ADDR_CTRL, KIND_ACTIVATION, WINDOW_ROUTE,
                                     Core, pack_flit, pack_route, unpack_flit, weight_address)

    core = Core()
    core.write(ADDR_COMMAND, 1)
    for sub, word in enumerate((5, 0, 0, 0)):         # axon 3 to neuron 0, weight 5
        core.write(weight_address(0, 3, sub), word)
    core.write(WINDOW_ROUTE + 0, pack_route(1, 1, 0, 7, 0))
    core.write(ADDR_CTRL, 0x3)                        # run, ReLU
    core.inject(pack_flit(0, 0, KIND_ACTIVATION, 0, 3, 10))
    core.tick()
    core.tick()
    for window, side, word in core.sent:
        print(window, side, unpack_flit(word))

It prints ``2 1 Flit(dx=0, dy=0, kind=1, delay=0, axon=7, value=50)``, a flit
of value 50 that leaves east (side 1) after the second tick. The core bench
cases are written by the same model (tests/gen_cases.py in the repository).

11 Known Limitations
====================

The items below stand open at hand-off. None of them is a sign-off miss of
the core.

==================================  ==========================================================
Item                                Figure and cause
==================================  ==========================================================
Chip pins in a full mesh            The 121 chip pins sit on the south edge (section 2.3).
                                    In a mesh of abutted rows they face the north edge of the
                                    core below, where the abstract obstructs every layer, so
                                    the chip can reach them only on the south row of cores
                                    unless it leaves a channel between rows, which the
                                    abutted north-south links do not allow.
Abstract obstructions               The abstract obstructs M1 to M9 over the whole outline,
                                    the keep-out included, and 0.023 um beyond the north and
                                    south edges. The chip must open the keep-out on M1 to M7
                                    to place its monitor, and accept the overlap of the
                                    obstructions of abutted cores. In a full mesh the keep-out
                                    is closed on all four sides, so the monitor's signals
                                    need a path that the abstract does not offer.
SRAM layouts                        The kit's SRAM macros have an abstract and a typical
                                    timing view only. They stand as empty cells in
                                    nc_core.gds, and the chip must bring their layouts.
East-west link margin               11.9 ps of setup at SS with derates (section 4.2), which
                                    bounds how far the east core's clock may lead the west
                                    core's.
Core reset after an acknowledge     An rst_n pulse between the core's acknowledge and its sight
                                    of the request falling makes the core take the same request
                                    again after the reset, and the master sees one
                                    acknowledge. The chip must not reset a core during an
                                    access.
Placed setup slack of the core      -34.8 ps at placement against the flow's milestone of
                                    -33 ps (nc_core_place_3). Routed and extracted, the path
                                    meets setup.
Flow's routed slack reading         -115.4 ps in the layout flow's own extraction, where the
                                    sign-off run reads +12.3 ps on the same layout.
Mutants not caught                  Two of the core's mutant draw survive (tile 7's readout
                                    valid held at 1 in its clear decode, and the converter's
                                    test for two or more pending groups held at 0).
TIMESTEP upper half                 The carry into the upper 16 bits of TIMESTEP is reached
                                    by no run.
Tile clear and accumulate           Only the bench's comparison with the model checks the
                                    lane's clear, since its assertion fired from a random
                                    start state and was removed.
Output converter size               4,096 value flip-flops in the hub, kept so that every
                                    pending output can be sent in any cycle.
==================================  ==========================================================
