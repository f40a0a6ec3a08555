..
   ---------------------------------------------------------------------------
   nc_core_route_1.rst    Routed core on the re-pipelined RTL
   ---------------------------------------------------------------------------

==============================
nc_core Route, Run 1
==============================

The re-pipelined RTL went through the whole core flow at commit 879514f (make
tile core-route, 4 threads, about 10 minutes from a clean build) and again
from a clean clone in CI, with equal figures. The stage summaries are in this
table.

==========  =============  =============  ==========  ==========
Stage       Setup WNS, SS  TNS, SS        Hold, SS    Hold, FF
==========  =============  =============  ==========  ==========
Placement   -86.0 ps       -14.7 ns       ---         ---
Clock tree  -87.5 ps       -31.9 ns       +16.9 ps    +4.0 ps
Routing     -120.9 ps      -24.3 ns       +17.8 ps    +2.9 ps
==========  =============  =============  ==========  ==========

Global routing ended without overflow and detailed routing with 0 markers.
The placed design holds 86,742 cells, 13.5% of them SLVT. The worst routed
paths are listed here::

    u_scheduler.u_bank0.u_macro to u_scheduler.u_bank0.u_macro   -120.94
    u_somatic...g_neuron[1].u_update.base_s1[0] to total_s2[19]  -105.16
    u_scheduler.u_bank1.u_macro to u_scheduler.u_bank1.u_macro   -103.13
    u_regport_cfg.cfg_wdata[10] to u_regport_core.mem_wdata[10]  -108.47

The first and third are the banks' read-modify-write, which takes the SRAM's
read data straight back into its write data in one cycle. That needs a
registered read and a same-word forward in the scheduler. The second is the
neuron update's second stage. The fourth is a field of the register port
crossing, bounded to one clk period although the field is held for at least
two clk cycles before the core samples it.

The flat clock check (scripts/clock_tree.tcl) read the routed netlists and
parasitics of both levels at each corner and passed.

======  ==========  ===================  ==========  ================
Corner  Registers   Insertion, clk       Skew, clk   Skew, cfg_clk
======  ==========  ===================  ==========  ================
SS      39,876      460.7 ps             51.8 ps     13.4 ps
TT      39,876      348.2 ps             44.6 ps     12.2 ps
FF      39,876      284.6 ps             42.3 ps     12.1 ps
======  ==========  ===================  ==========  ================

The SRAM clock pins arrive within 3.7 ps of the tile registers' mean at SS.
