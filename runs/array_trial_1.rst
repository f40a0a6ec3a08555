..
   ---------------------------------------------------------------------------
   array_trial_1.rst    Array trial of 8 x 8 cores over 5.4 um channels
   ---------------------------------------------------------------------------

=============================
Array Trial, Run 1
=============================

1 Run
=====

``make array-run`` ran on a development build of commit 1fd65c2 whose flow
files, abstract and views equal those of that commit, with 4 threads. It
started at 11:37 and ended at 11:58 UTC on 2026-12-22 (20 min 38 s), 19 min
of it in detailed routing. Its inputs were the ECO core's hand-off abstract
(build/nc_core_eco1/views/nc_core.lef), its Liberty views at SS and FF, the
rules of the integration notes and the kit. The flow is described in
flow/array/README.rst and the arrangement in the integration notes
(Acrylic-NC Core Integration, section 11).

2 Arrangement
=============

Eight rows of eight cores in R0, abutted east to west, with a channel of
5.4 um under each row, margins of 10.8 um west and east and a strip of
5.4 um north of the top row: a die of 2,397.6 x 2,424.6 um. The channel's
lower bound is 5.4 um (the wiring of a row: 217 nets at the worst cut of
about 400 tracks) and its upper bound 10.8 um (north-south window of 20 ps
or more, 15.4 um before rounding down to the strap pitch). The trial uses
the lower bound.

3 Nets and Routing
==================

The netlist has 64 cores, 64 monitor placeholders, 1,216 tie cells and 269
array pins. The routed nets are clk, cfg_clk, rst_n, cfg_rst_n, tick,
scan_en, reg_we, reg_addr and reg_wdata to all 64 cores, each core's reg_req,
reg_ack and reg_rdata, the scan chain through all cores, the monitors'
signals, the 4,256 north-south links and the ties of the 1,216 unused link
inputs of the edge cores. The figures are given in this table.

================================================  ==========================
Item                                              Figure
================================================  ==========================
Global route, first pass (overflowing nets         625 overflow on M3 and M5,
between channels before the detours)              169 nets given detours
Global route, final                               0 overflow, tightest 88%
Wire length, global                               2,907 mm
Detailed route, first pass                        2 markers
Detailed route, second pass                       0 markers
Chip shapes over a core on M1 to M7               0
Shapes within 1 um of a core checked for spacing  88,910, 0 faults
East-west pairs by abutment                       4,256 of 4,256
North-south pairs by M7 wire                      4,256 of 4,256
Edge link inputs on a tie cell                    1,216 of 1,216
Monitor supply cuts to the core's M8 straps       1,920 V7 cuts
================================================  ==========================

The check's result was::

    Chip shapes over a core (M1-M7)               0       pass
    Shapes within 1 um of a core              88910
    Channel-edge spacing faults                   0       pass
    East-west pairs by abutment          4256 of 4256       pass
    North-south pairs by M7 wire         4256 of 4256       pass
    Edge link inputs on a tie cell       1216 of 1216       pass
    Result: PASS

4 Windows
=========

links.tcl timed all 17,024 link checks (setup and hold of 4,256 links on
each axis) at SS and FF with the core's views, the array's extracted SPEF,
ideal clocks at the clk pins, 5% derates and 20 ps and 8 ps of clk
uncertainty::

    axis   low (ps)  high (ps)  limiting check at each end
    E-W      -40.72      +9.84  low: setup ss u_core_0_1/mesh_w_in_flit[2] from u_core_0_0/mesh_e_out_flit[2]
                               high: setup ss u_core_0_0/mesh_e_in_flit[21] from u_core_0_1/mesh_w_out_flit[21]
                               released -32.4 to +25.5 ps
    N-S       -0.24     +33.43  low: setup ss u_core_1_0/mesh_s_in_flit[15] from u_core_0_0/mesh_n_out_flit[15]
                               high: setup ss u_core_0_0/mesh_n_in_flit[21] from u_core_1_0/mesh_s_out_flit[21]
                               released -26.7 to +46.5 ps

The least hold slack with the clocks in phase was 242.7 ps at SS and
108.9 ps at FF. The channel's upper bound was derived by windows.py --channel
from the same reports, with the kit's M7 wire at 12.53 ohm/um and
0.147 fF/um.

5 Not Run
=========

- The chip's clock tree: clk is routed as a plain net, and the windows are
  what the tree must hold.
- No DRC deck ran on a merged GDS of the array; the spacing at the channel
  edges is the trial's own check against the abstract, and the router's own
  check covers the rest.
- No timing of the chip-level register port, scan or reset nets; only the
  links were timed.
- The bad-input runs of the array check were made on a 2 x 2 development copy
  by hand; no make target repeats them.
- The monitor is a placeholder with four signal pins; no real monitor layout
  was placed.
