// ---------------------------------------------------------------------------
// nc_lane.sv    Multiply-accumulate lane with its own clock gate
// ---------------------------------------------------------------------------

module nc_lane
  import nc_pkg::*;
#(
  parameter int SLOTS     = 1,
  parameter int SLOT_BITS = 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            pipeline_busy,
  input  logic [SLOT_BITS-1:0]            load_slot,
  input  logic [SLOTS-1:0][7:0]           weight,
  input  logic [7:0]                      operand,
  input  logic [SLOTS-1:0]                accumulate,
  input  logic [SLOTS-1:0]                clear,
  output logic [SLOTS-1:0][ACC_WIDTH-1:0] sum
);

  // Clock gate
  // Clears and reset open the gate as well as events, so a sum is
  // cleared after readout even when the lane has no event in flight.
  logic gate_enable;
  logic lane_clk;

  assign gate_enable = pipeline_busy | (|clear) | rst;

  nc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Lane input registers
  // They give the weights and the operand a whole cycle from the tile port
  // to the lane, and put the last accumulate at the fifth edge after the
  // event. With two slots the second weight byte is loaded a cycle later.
  logic [7:0] weight_selected;
  logic [7:0] lane_weight;
  logic [7:0] lane_operand;

  if (SLOTS == 1) begin : g_single_slot
    assign weight_selected = weight[0];
  end
  else begin : g_slot_select
    assign weight_selected = weight[load_slot];
  end

  always_ff @(posedge lane_clk) begin
    lane_weight  <= weight_selected;
    lane_operand <= operand;
  end

  // S4 and S5 multiply
  logic [15:0] product;

  nc_multiplier u_multiplier (
    .clk     (lane_clk),
    .weight  (lane_weight),
    .operand (lane_operand),
    .product (product)
  );

  // S6 accumulate
  // The low 16 bits take the product in a 16-bit adder. The high bits can
  // only step by -1, 0 or +1, so both steps are formed from the register
  // alone and the carry out of the low half and the product sign pick one.
  // This keeps the one-cycle loop to a 16-bit add and a select.
  localparam int HIGH_WIDTH = ACC_WIDTH - 16;

  for (genvar s = 0; s < SLOTS; s++) begin : g_accumulator
    logic [15:0]           low;
    logic [HIGH_WIDTH-1:0] high;
    logic [16:0]           low_next;
    logic [HIGH_WIDTH-1:0] high_up;
    logic [HIGH_WIDTH-1:0] high_down;
    logic [HIGH_WIDTH-1:0] high_next;

    assign low_next  = {1'b0, low} + {1'b0, product};
    assign high_up   = high + 1'b1;
    assign high_down = high - 1'b1;

    always_comb begin
      case ({low_next[16], product[15]})
        2'b10:   high_next = high_up;
        2'b01:   high_next = high_down;
        default: high_next = high;
      endcase
    end

    always_ff @(posedge lane_clk) begin
      if (rst || clear[s]) begin
        low  <= '0;
        high <= '0;
      end
      else if (accumulate[s]) begin
        low  <= low_next[15:0];
        high <= high_next;
      end
    end

    assign sum[s] = {high, low};
  end

endmodule
