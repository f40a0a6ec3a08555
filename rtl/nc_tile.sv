// ---------------------------------------------------------------------------
// nc_tile.sv    Tile of LANES multiply-accumulate lanes
// ---------------------------------------------------------------------------

module nc_tile
  import nc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 event_valid,
  input  logic [7:0]           event_operand,
  input  logic [255:0]         weight,
  input  logic                 readout_valid,
  input  logic [4:0]           readout_neuron,
  output logic [ACC_WIDTH-1:0] readout_sum,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  localparam int SLOTS       = TILE_NEURONS / LANES;
  localparam int SLOT_BITS   = (SLOTS > 2) ? 2 : 1;
  localparam int GROUP_LANES = 8;
  localparam int GROUPS      = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  // ---------------------------------------------------------------------------
  // Reset entry
  // ---------------------------------------------------------------------------

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // S2 port registers
  // ---------------------------------------------------------------------------

  logic       port_valid;
  logic [7:0] port_operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_operand <= event_operand;
  end

  // ---------------------------------------------------------------------------
  // S3 weight port and lane-group operand registers
  // ---------------------------------------------------------------------------

  logic port_clk;

  nc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  logic [255:0] port_weight;
  logic [7:0]   group_operand [GROUPS];

  always_ff @(posedge port_clk) begin
    port_weight <= weight;
    for (int g = 0; g < GROUPS; g++) begin
      group_operand[g] <= port_operand;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  logic                 weight_valid;
  logic                 input_valid;
  logic                 carry_valid;
  logic                 product_valid;
  logic                 load_valid;
  logic [SLOT_BITS-1:0] load_slot;
  logic [SLOTS-1:0]     accumulate;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid  <= 1'b0;
      input_valid   <= 1'b0;
      carry_valid   <= 1'b0;
      product_valid <= 1'b0;
    end
    else begin
      weight_valid  <= port_valid;
      input_valid   <= load_valid;
      carry_valid   <= input_valid;
      product_valid <= carry_valid;
    end
  end

  // Slot sequencing
  if (SLOTS == 1) begin : g_one_slot
    assign load_valid   = weight_valid;
    assign load_slot    = '0;
    assign accumulate   = product_valid;
  end
  else begin : g_slots
    // Each event takes SLOTS consecutive loads into the lane input registers
    logic                 repeat_active;
    logic [SLOT_BITS-1:0] repeat_slot;
    logic [SLOT_BITS-1:0] input_slot;
    logic [SLOT_BITS-1:0] carry_slot;
    logic [SLOT_BITS-1:0] product_slot;

    assign load_valid   = weight_valid | repeat_active;
    assign load_slot    = weight_valid ? '0 : repeat_slot;

    always_ff @(posedge clk) begin
      if (rst) begin
        repeat_active <= 1'b0;
      end
      else begin
        repeat_active <= load_valid && (32'(load_slot) != SLOTS - 1);
      end
    end

    always_ff @(posedge clk) begin
      repeat_slot  <= load_slot + 1'b1;
      input_slot   <= load_slot;
      carry_slot   <= input_slot;
      product_slot <= carry_slot;
    end

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        accumulate[s] = product_valid && (32'(product_slot) == s);
      end
    end
  end

  logic pipeline_busy;

  assign pipeline_busy = load_valid | input_valid | carry_valid | product_valid;

  // ---------------------------------------------------------------------------
  // Readout request
  // ---------------------------------------------------------------------------

  logic       request_valid;
  logic [4:0] request_neuron;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= readout_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_neuron <= readout_neuron;
  end

  // Neuron n sits in lane n mod LANES, slot n / LANES. The clear is
  // decoded ahead of its register, so that each lane's clear comes straight
  // from a flip-flop and not through a decoder loaded by all 32 lanes.
  logic [TILE_NEURONS-1:0] clear_neuron;

  always_ff @(posedge clk) begin
    for (int n = 0; n < TILE_NEURONS; n++) begin
      if (rst) begin
        clear_neuron[n] <= 1'b0;
      end
      else begin
        clear_neuron[n] <= readout_valid && (32'(readout_neuron) == n);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [ACC_WIDTH-1:0] neuron_sum [TILE_NEURONS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLOTS-1:0][7:0]           lane_weight;
    logic [SLOTS-1:0]                lane_clear;
    logic [SLOTS-1:0][ACC_WIDTH-1:0] lane_sum;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign lane_weight[slot]               = port_weight[8 * (slot * LANES + lane) +: 8];
      assign lane_clear[slot]                = clear_neuron[slot * LANES + lane];
      assign neuron_sum[slot * LANES + lane] = lane_sum[slot];
    end

    nc_lane #(
      .SLOTS     (SLOTS),
      .SLOT_BITS (SLOT_BITS)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .pipeline_busy (pipeline_busy),
      .load_slot     (load_slot),
      .weight        (lane_weight),
      .operand       (group_operand[lane / GROUP_LANES]),
      .accumulate    (accumulate),
      .clear         (lane_clear),
      .sum           (lane_sum)
    );
  end

  // ---------------------------------------------------------------------------
  // Readout select and output register
  // ---------------------------------------------------------------------------

  // The output register has its own gate, which keeps the request valid
  // off the select path and holds the sum between requests
  logic readout_clk;

  nc_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (request_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    if (rst) begin
      readout_sum <= '0;
    end
    else begin
      readout_sum <= neuron_sum[request_neuron];
    end
  end

  assign scan_out = '0;

endmodule
