// ---------------------------------------------------------------------------
// nc_pkg.sv    Acrylic-NC shared sizes, fields and addresses
// ---------------------------------------------------------------------------

package nc_pkg;

  // Sizing
  localparam int LANES            = 32;
  localparam int TILES            = 8;
  localparam int TILE_NEURONS     = 32;
  localparam int NEURONS          = 256;
  localparam int AXONS            = 256;
  localparam int ACC_WIDTH        = 24;
  localparam int EVENT_INTERVAL   = AXONS / (TILES * LANES);
  localparam int SOMATIC_CYCLES   = 128;

  // Mesh links
  localparam int FLIT_WIDTH       = 36;
  localparam int ROUTER_DEPTH     = 8;

  localparam int FLIT_DX_MSB      = 35;
  localparam int FLIT_DX_LSB      = 30;
  localparam int FLIT_DY_MSB      = 29;
  localparam int FLIT_DY_LSB      = 24;
  localparam int FLIT_KIND_MSB    = 23;
  localparam int FLIT_KIND_LSB    = 22;
  localparam int FLIT_DELAY_MSB   = 21;
  localparam int FLIT_DELAY_LSB   = 16;
  localparam int FLIT_AXON_MSB    = 15;
  localparam int FLIT_AXON_LSB    = 8;
  localparam int FLIT_VALUE_MSB   = 7;
  localparam int FLIT_VALUE_LSB   = 0;

  localparam logic [1:0] KIND_SPIKE      = 2'd0;
  localparam logic [1:0] KIND_ACTIVATION = 2'd1;
  localparam logic [5:0] DELAY_DROPPED   = 6'd63;

  // Spike slots in the scheduler banks
  localparam int SPIKE_SLOTS      = 64;

  // Register map, word addresses
  localparam logic [15:0] ADDR_CTRL        = 16'h0000;
  localparam logic [15:0] ADDR_INPUT_MODE  = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_COMMAND     = 16'h0003;
  localparam logic [15:0] ADDR_FLIT_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_TIMESTEP    = 16'h0005;
  localparam logic [15:0] ADDR_TS_CYCLES   = 16'h0006;
  localparam logic [15:0] ADDR_TS_EVENTS   = 16'h0007;

  localparam logic [15:0] WINDOW_ROUTE     = 16'h0100;
  localparam logic [15:0] WINDOW_BANK      = 16'h0200;
  localparam logic [15:0] WINDOW_STATE     = 16'h0400;
  localparam logic [15:0] WINDOW_WEIGHT    = 16'h4000;

  // STATUS bits
  localparam int STATUS_LATE_TICK     = 0;
  localparam int STATUS_OVERRUN       = 1;
  localparam int STATUS_FLIT_ERROR    = 2;
  localparam int STATUS_KIND_ERROR    = 3;
  localparam int STATUS_STAGING_ERROR = 4;
  localparam int STATUS_OUTPUT_LATE   = 5;
  localparam int STATUS_CLEAR_BUSY    = 6;

endpackage
