..
   ---------------------------------------------------------------------------
   nc_core_signoff_1.rst    First whole sign-off run of the core
   ---------------------------------------------------------------------------

===================================
First Whole Sign-off of the Core
===================================

The first whole ``signoff run signoff/nc_core.toml`` ran on the first routed
core, built from the RTL of commit b68a129 before the re-pipelining, with the
tile of its third sign-off run. It took 75 minutes, most of it in the DRC deck
on 180 of the die's 900 windows, and ended in SIGNOFF FAIL with 17 checks
passed and 13 failed. The failing checks are in this table with the line of
the report that decided each, the cause and what followed.

===========  =================================================  ==================================================
Check        Report                                             Cause and follow-up
===========  =================================================  ==================================================
slack        setup/func/SS: -0.089141 ns, u_feeder2 SRAM        SRAM read data into the feeder's read register;
             rd_out[15] to u_feeder2.mem_rdata[15]; 67 of       the SRAM clock arrives late on the register tree.
             32,154 endpoints miss                              RTL re-pipelined since; still open
gatesim      nc_tile.sv:264: Assertion failed in u_tile2, all   the tile's clear and accumulate assertion ran
             22 runs                                            before any reset had acted from a random start;
                                                                removed (commit 372d4b6)
rtl, equiv   10,895 of 13,893 registers differ from the RTL;    the layout was older than the re-pipelined RTL;
             16 tile scan_in pins differ from the netlist       rebuilt since
power, ir    the workload runs cfg_clk at 1 ns, the mode signs  the workload run now uses the 5 ns cfg_clk
             it off at 5 ns
levels       build/signoff/nc_tile/report.json changed since:   the tile must pass again on its current RTL
             rtl/nc_tile.sv
crossings    87 crossings unlisted, among them the reset pins   listed since in signoff/nc_core.toml
             and the scan lockup latch
routing      20 markers of the router's checker near            a cluster over the hub at (195, 209) um, open
             (195, 209) um on M2, M4, M6, V5 and V6
drc          M4.S.2, M6.S.2, V5.S.1-2-3, V6.S.1-2-3             the same cluster, and one V6 pair in a grid via
                                                                array at (53.65, 120.75) um; open
lvs          40 shorts                                          the same cluster; open
electrical   slew 0.369 ns at one pin at SS; rst_n and          open
             cfg_rst_n reach logic with no buffer
record       no row for nc_core in runs/signoff.csv             taken with --record once the core passes more
===========  =================================================  ==================================================

The passing checks were lock, size, structure, design, grid, bench, placement,
coverage, exceptions, constrained, clocks, sdc, parasitics, corners, macros,
mutants and goals (bench_timestep_excess_cycles = 0). The run used 55,603
synthesized cells, a die of 88,209 um2, a worst hold slack of +11.3 ps and
12 exceptions.
