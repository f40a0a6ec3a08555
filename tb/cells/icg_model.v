// ---------------------------------------------------------------------------
// icg_model.v    Behavioural model of the ASAP7 clock gate cells
// ---------------------------------------------------------------------------

// The kit's model reads its inputs through the delayed nets of its timing
// checks, which a simulator must tie to the pins itself once specify blocks
// are off. This model has no timing checks, so it runs the same everywhere.
// The enable passes while CLK is low and is held while it is high.

`timescale 1ns/10ps

`define ICG_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA; \
  input  SE; \
  input  CLK; \
  reg    enable_latched; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latched <= ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define ICG_FLAVOURS(drive) \
`ICG_MODEL(ICG``drive``_ASAP7_75t_R) \
`ICG_MODEL(ICG``drive``_ASAP7_75t_L) \
`ICG_MODEL(ICG``drive``_ASAP7_75t_SL)

`ICG_FLAVOURS(x1)
`ICG_FLAVOURS(x2)
`ICG_FLAVOURS(x2p67DC)
`ICG_FLAVOURS(x3)
`ICG_FLAVOURS(x4)
`ICG_FLAVOURS(x4DC)
`ICG_FLAVOURS(x5)
`ICG_FLAVOURS(x5p33DC)
`ICG_FLAVOURS(x6p67DC)
`ICG_FLAVOURS(x8DC)

`undef ICG_FLAVOURS
`undef ICG_MODEL
