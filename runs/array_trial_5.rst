..
   ---------------------------------------------------------------------------
   array_trial_5.rst    Array trial with broadcast trees and the clock target
   ---------------------------------------------------------------------------

=============================
Array Trial, Run 5
=============================

1 Run
=====

Run array_dev, on release 2.0's views, buffered the broadcast nets with
chains of BUFx4f_ASAP7_75t_R through every core pin and missed three
figures: the neighbour budget of the integration notes (section 4.2) on
20 north-south pairs, up to 114.1 ps, the register bus at a chip share of
4,794 ps against 2,500 ps, and scan_en in shift mode by 2,459 ps, with 262
pins over their transition limit. This run gives the broadcast nets trees of
the clock trees' form and measures the clk tree against the target on the
views of the release 2.1 candidate core, with spare and decap cells.

The attempts ran ``make array-run`` with 4 threads on a copy of the core's
views taken at 05:07 UTC on 2026-12-23. The final run used
build/nc_core/views as rebuilt at 06:17 and again at 06:41 with the same
digests (nc_core_ss.lib 26052b4e, nc_core_ff.lib 60407b7f, nc_core.lef
4959e5b0 by SHA-256, unchanged through each run). It ran once on each
build, in 177 s and 179 s, with equal figures. All figures below come from
that run unless an attempt is named.

2 Cause
=======

The chain of a shared net crossed the array on about 30 repeaters in
series, 4.7 ns at SS, and its pieces of 150 um, mostly on M2 and M3, broke
the transition limits. The clk tree's worst pair lies across the spine's
top node, so its derate is a tenth of the delay from that node to the
farthest pin. A spine over the cores, in the 3.8 um between the M9 straps of
two abutted cores, would have cut that route from about 3,300 to 2,264 um,
but the abstract obstructs M9 there (obstructions from 0 to 2.4 um and from
295.6 to 297 um of each core, as between all its straps), so no chip wire
may cross a core and the margins stay the only vertical route.

3 Fix
=====

Each shared net now has a balanced tree from an array pin on the west edge,
with an entry buffer per channel and a tree over each row's pins, so every
core pin is reached through the same number of buffers. The register bus
and cfg_rst_n take BUFx12f_ASAP7_75t_SL at most 100 um apart, and scan_en is
typed as a clock net and takes the clock trees' layers and spans. The own
wires keep their chains, at most 100 um apart. clk moved to the east margin,
away from the broadcast trees, and its spans to 150 um in the channels and
155 um in the margin. The entry register of tick and rst_n is followed by an
HB1xp67 in place of an HB4xp67. timing_summary.py now also checks the
windows with ideal clocks and files each miss under the key of an open item
of signoff/pending, and the miss of the clk budget stands there as
array_clock_pairs.

The attempts are given in this table.

=====  ==============================================  ======================================  ======
Try    Change                                          Figures that decided it                 Kept
=====  ==============================================  ======================================  ======
0      working tree as found: a port register per      detailed routing left 5 to 29           no
       row on the bus, local cfg_clk buffers,          markers after 10 minutes, stopped
       clock-typed trees for scan_en and cfg_rst_n
1      trees in the east margin, BUFx12f_ASAP7_75t_R   bus share 3,502 ps, scan_en -1,441 ps,  no
       at 150 um; clk spans of 300 um                  40 pins over their limit, clk pair
                                                       99.2 ps
2      clk spans of 150 um, bus nets held to M4 to M6  routes overflowed and the router took   no
       by detours.py                                   them back to M2: share 3,495 ps,
                                                       clk pair 97.7 ps
3      bus trees in the west margin with SLVT cells    share 2,433 ps, scan_en +512 ps, no     part
       at 100 um, scan_en clock-typed                  pin over; clk pair 103.6 ps
4      clk tree of INVx8_ASAP7_75t_SL                  insertion 1,076 to 1,113 ps, 295        no
                                                       north-south links short of hold at FF
5      clk tree of BUFx16f_ASAP7_75t_SL                insertion 1,015 to 1,038 ps, clk pair   no
                                                       114.8 ps
6      attempt 3 with clk alone in the east margin     clk pair 97.7 ps, every other figure    yes
                                                       passes
=====  ==============================================  ======================================  ======

4 Result
========

The figures before and after are given in this table. Release 2.0 did not
buffer or time the broadcast nets.

=====================================  =====================  =====================  =====================
Figure                                 release_2_0            array_dev              array_trial_5
=====================================  =====================  =====================  =====================
Window east-west, ideal clocks         -146.2 to +153.4 ps    -146.2 to +153.4 ps    -142.2 to +147.0 ps
Window north-south, ideal clocks       -152.6 to +142.9 ps    -152.8 to +143.8 ps    -151.8 to +143.1 ps
clk insertion, SS                      938 to 976 ps          956 to 1,004 ps        983 to 1,003 ps
Worst north-south pair, SS, sum and    not reported           114.1 / 126.6 ps       97.7 / 117.4 ps
timer
Pairs over 100 ps, SS, sum and timer   not reported           20                     0 / 24
Worst north-south pair, FF, sum        not reported           96.8 ps                73.7 ps
Register bus chip share, SS            not timed              4,794 ps               2,415 ps
scan_en setup, shift mode, SS          not timed              -2,459 ps              +1,096 ps
Broadcast pins over their limits       not checked            262 of 39,610          0 of 72,764
North-south link setup, SS             +20.9 ps               +24.7 ps               +32.9 ps
Router markers                         0                      not given              0
=====================================  =====================  =====================  =====================

The lines of the summary were::

    budget ns              97.7 ps worst (u_core_3_0 to u_core_4_0, offset -1.6 + derate 96.1), timed 117.4 ps, limit 100
    pairs over 100 ps    24 of 112, 0 by offset plus derate, 24 as the checks see them
    reg_shared_setup      2390.27 ps worst over 3136 endpoints, chip share 2414.8 ps
    scan_en_setup         1096.35 ps worst over 64 endpoints
    broadcast limits    0 of 72764 pins over max_transition, 0 over max_capacitance, largest transition 274.6 ps, 33662 repeaters
    timing_summary: OPEN array_clock_pairs: clk budget at ss: 24 neighbour pairs over 100 ps (0 by offset plus derate, 24 as the checks see them), worst 97.7 ps by offset plus derate (u_core_3_0 to u_core_4_0) and 117.4 ps as the checks see it
    timing_summary: PASS with the open items array_clock_pairs

The array check passed with 0 shapes over a core, 4,256 of 4,256 pairs on
each axis and 1,216 of 1,216 tied inputs, and ``make array-bad`` saw the
check fail on each planted fault (north-south pairs 151 of 152, over-core
shapes 1, tied inputs 303 of 304).

5 Open and Unchecked
====================

Every pair meets the target of offset plus derate, at SS by 2.3 ps, but by
the timer's reading, whose early clock paths lie about 2% below the late
ones, 24 north-south pairs of rows 2 to 5 pass 100 ps. The trial counts a
pair by either reading, so this stands as the open item array_clock_pairs,
and the summary fails on any other miss. Without the item the run exits 2
with that miss alone. A copy of the reports with one scan_en path made
negative failed the summary with the item listed. The register bus keeps
85 ps of its share. The spine over the cores was not built, since the
abstract obstructs its corridor. Wider clock wires were not tried again.
