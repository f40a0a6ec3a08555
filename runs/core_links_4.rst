..
   ---------------------------------------------------------------------------
   core_links_4.rst    Link outputs as the layout flow and sign-off read them
   ---------------------------------------------------------------------------

============================================
Core Link Outputs, Layout Flow and Sign-off
============================================

1 Cause
=======

Every link port delay hangs on the mean register's clock pin
(``-reference_pin``). The two timers read that pin differently on an output.
Sign-off times the reference pin on the side of the data path, so for setup
it takes the pin's late arrival with no reconvergence credit, and for hold its
early arrival. The router times it like the clock pin of a capture register.
For setup it takes the early arrival and credits the clock path shared with
the launch register, and for hold it takes the late arrival less that credit.
At SS the mean register's clock path is about 360 ps long, so its late and
early arrivals lie about 48 ps apart, and the credit returns 13 ps of that.
The router therefore reads each link output about 35 ps slower than sign-off
at SS, and its output hold about 19 ps shorter at FF.

An input delay is read alike by both, from the reference pin's late arrival
for setup and its early arrival for hold, so the inputs agree. The derates,
the port load, the cell delays and the wires play no part. The rest of the
difference in run core_links_3 comes from the two extractions (section 3).

2 Evidence
==========

Release 2.0's final layout was timed both ways on the same parasitics (the
sign-off run's SS extraction), in the reading order of each. The router read
the constraints as the postroute stage does, with both corners loaded. The
sign-off reading repeated the order of the sign-off run's timing script, with
one corner a session. The worst output of sign-off, mesh_e_out_flit[34], is
given stage by stage in this table.

==============================================  ===============  ===============
Term (ps)                                       Router           Sign-off
==============================================  ===============  ===============
Launch clock, clk to out_flit[70]/CLK, late     392.05           392.15
Clock to QN, SDFHx1 SLVT                        54.02            54.03
hold87243, BUFx4 RVT                            47.98            47.98
_067211_, INVx2 LVT                             23.08            23.09
Wire to the port                                1.80             1.80
Port net load (3.0 fF set, with wire)           5.94 fF          5.94 fF
Data arrival                                    518.93           519.04
Reference register                              record_out[89]   value[3880]
Reference clock arrival                         335.03, early    383.94, late
Reconvergence credit                            13.48            0.00
Clock uncertainty                               -20.00           -20.00
Output delay                                    -474.00          -474.00
Required time                                   520.51           555.94
Slack                                           +1.58            +36.90
==============================================  ===============  ===============

Both readings take the constraints' derates of 0.95 and 1.05 on cells and
nets, and the mean arrivals agree (359.40 and 359.46 ps). The reference
registers differ only because each timer picks one near the mean. The
router's own reading of its reference register is early 335.03 ps and late
383.81 ps, which is within 0.13 ps of sign-off's late value. The router's
capture side of the path reads::

    23.555    0.437 1001.029 ^ u_somatic...record_out[89]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             -20.000  981.029   clock uncertainty
              13.483  994.511   clock reconvergence pessimism
            -474.000  520.511   output external delay
                       1.583   slack (MET)

while sign-off reads::

    27.219    1.046 1049.940 ^ u_converter.value[3880]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
             -20.000 1029.940   clock uncertainty
               0.000 1029.940   clock reconvergence pessimism
            -474.000  555.940   output external delay
                      36.900   slack (MET)

In sign-off the reference pin's clock buffers carry the same delays as the
launch path's (clkbuf_0_clk 29.53 ps in both), that is, the late ones. The
worst output hold at FF, mesh_w_out_flit[0], follows the same pattern. The
router takes its reference register at 231.54 ps (late) with a credit of
7.91 ps and reads +11.8 ps, while sign-off takes 202.87 ps (early) and reads
+32.5 ps.

Over all 152 link outputs and 152 link inputs, the router's slack less
sign-off's on these same parasitics is given in this table.

===============  ========================  ========================
Check            Before, min / mean / max  After, min / mean / max
===============  ========================  ========================
Output setup SS  -35.4 / -32.4 / -23.7     -0.2 / 0.0 / +0.1
Output hold FF   -20.7 / -18.9 / -13.7     -0.1 / 0.0 / 0.0
Input setup SS   0.0 / +0.1 / +0.1         unchanged
Input hold FF    0.0 / +0.1 / +0.1         unchanged
===============  ========================  ========================

3 Extraction
============

The stages time the routed core on the router's own extraction, which gives
a net a capacitance 2 to 21% off sign-off's in either direction on the four
nets compared (clknet_0_clk 9.58 fF against 10.76 fF, clknet_leaf_48_clk
4.00 fF against 3.31 fF). The reference register then arrives 3.3 ps earlier
in the router's reading, which makes the inputs look faster and the outputs
slower. This residual is what the postroute stage's setup margin of 8 ps
covers, so the margin should stay. On that extraction the router's slack less
sign-off's is given in this table.

===============  ========================  ========================
Check            Before, min / mean / max  After, min / mean / max
===============  ========================  ========================
Output setup SS  -39.2 / -28.4 / -16.4     -5.3 / -2.0 / +2.2
Output hold FF   -19.8 / -15.4 / -9.4      -1.9 / +0.2 / +2.0
Input setup SS   -4.4 / -0.2 / +2.1        unchanged
Input hold FF    -0.1 / +1.1 / +3.8        unchanged
===============  ========================  ========================

4 Alignment Tried
=================

The router's reading of a reference pin on an output cannot be changed by a
setting. The alignment that was tried sets the output delays again in the
router's session: each output delay is placed against the clock edge, less
the reference register's late arrival at the slowest corner for -max and
less its early arrival at the fastest corner for -min, which is what
sign-off computes. The block ran only where OpenSTA's port delay commands
are absent, only after the tree, and never for the hand-off views. It
covered the link outputs, scan_out and the register port outputs. The
figures of release 2.0's layout before and after it are given in this
table. Router figures are on the postroute stage's own extraction.

========================================  ================  ================  ================
Figure                                    Router, before    Router, after     Sign-off
========================================  ================  ================  ================
mesh_e_out_flit[34], setup SS             +1.1 ps           +35.0 ps          +36.9 ps
mesh_e_out_flit[17], setup SS             +0.3 ps           +34.2 ps          +37.6 ps
Worst setup SS                            +0.3 ps, output   +7.9 ps, input    +6.5 ps, input
Worst link output hold FF                 +7.0 ps           +16.9 ps          +16.8 ps
Output share used, longest / shortest     171.7 / 35.0 ps   137.8 / 44.9 ps   135.1 / 44.8 ps
Input share used, longest / shortest      361.1 / 98.7 ps   361.1 / 98.7 ps   362.5 / 97.8 ps
========================================  ================  ================  ================

Sign-off read the constraints with the block and gave the same figures as
without it (mesh_e_out_flit[34] +36.900 ps, worst setup +6.511 ps). A
reference pin with no rising clk arrival stopped the reading with an error,
which was seen on a cfg_clk register.

5 Decision
==========

The block is not adopted, and the flow keeps its reading. It would make the
constraints depend on which timer reads them, and it freezes the reference
arrivals when the constraints are read, so any stage that changes the tree
afterwards would have to read them again. The router's reading errs on the
safe side: it sees each link output about 35 ps slower at SS and its hold
about 19 ps shorter at FF than sign-off does, so the layout closes with
output margin to spare and with a few hold cells on outputs that sign-off
would not need. The link report therefore overstates the output shares
that the core uses (171.7 ps against sign-off's 135.1 ps in release 2.0),
and the figures of section 4.2 of the integration notes are the report's.
The postroute stage keeps its setup margin of 8 ps for the extraction
residual of section 3.

Section 7.6 of the core specification described an output's own check as
the router reads it, with the mean register timed early and with credit. It
now describes sign-off's reading: the mean register is timed on the data's
side, so on an output its derate cancels and the input's own check alone
carries the derate of the tree. The two shares together then equal what a
pair of cores needs, and the inequalities of section 7.6 hold as given.

With the spares and decap of release 2.1 the router's reading of the east
outputs came to 182.9 ps, over the 172 ps share, while sign-off's reading
kept them within it. The link report (flow/core/link_shares.tcl) is only a
reading, so it now sets each output delay again against the clock edge, less
the reference register's late arrival at SS for -max and its early arrival
at FF for -min, after it has read the constraints. It then reads the outputs
as sign-off does. The constraints, and the repairs of the layout flow, keep
the router's safer reading. On the release 2.1 layout the two readings are
given in this table.

======================  =====================  =====================
Output group, worst     Router's reading       Link report
======================  =====================  =====================
mesh_e_out, longest     182.9 ps               149.0 ps
mesh_s_out, longest     164.9 ps               131.0 ps
mesh_e_out, shortest    33.1 ps                52.9 ps
======================  =====================  =====================
