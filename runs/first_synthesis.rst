..
   ---------------------------------------------------------------------------
   first_synthesis.rst    First synthesis at full size and the lane count
   ---------------------------------------------------------------------------

==================================
First Synthesis and Lane Count
==================================

The first synthesis of both levels ran at the slow corner (SS) with the LVT,
RVT and SLVT libraries, a 666 ps clock and registers kept, on the RTL of commit
b68a129. The tile was synthesized alone and the core with the tile as a black
box. The counts are in this table.

=============================  ========  ==========  ==============  ============
Netlist                        Cells     Registers   Area (um2)      SLVT share
=============================  ========  ==========  ==============  ============
nc_tile, LANES = 32            13,686    2,988       2,048           3.3%
nc_core, own logic             54,948    13,533      33,991 (a)      not read
Whole core, 8 tiles + top      164,436                                
=============================  ========  ==========  ==============  ============

(a) includes the 26,637 um2 of the 21 SRAMs.

The specification estimates about 270,000 placed cells for the whole core with
LANES = 32. A tile with 32 lanes came out at about half its estimate of 30,000
cells, mostly because the two-stage multiply maps to fewer and larger cells
than expected. LANES = 16 would halve the multipliers and reduce the tile
further, away from the estimate. LANES therefore stays at 32, the value nearer
to 270,000 cells, and no logic is added to reach a size.

The core's own logic is 92% of the locked estimate of 60,000 cells. The
converter's two banks of 256 output values in flip-flops (21,886 cells, 4,934
registers) are the largest share. They replace the plan's output value fields
in the state SRAMs (design review C5).

The tile at 2,048 um2 gives an outline of 38.4 x 84 um at 69%, about 12 um
narrower than the first estimate, and the core outline was derived from it.
