// ---------------------------------------------------------------------------
// nc_neuron_update.sv    Four-stage LIF and ReLU neuron update
// ---------------------------------------------------------------------------

module nc_neuron_update (
  input  logic         clk,
  input  logic         load,
  input  logic         relu_mode,
  input  logic         count_enable,
  input  logic         window_end,
  input  logic [4:0]   shift,
  input  logic [23:0]  round_bias,
  input  logic [103:0] record_in,
  input  logic [23:0]  sum,
  output logic [103:0] record_out,
  output logic         event_valid,
  output logic         event_activation,
  output logic [7:0]   event_value
);

  localparam logic [23:0] POTENTIAL_MAX = 24'h7F_FFFF;
  localparam logic [23:0] POTENTIAL_MIN = 24'h80_0000;

  // Record fields
  logic [23:0] potential;
  logic [23:0] threshold;
  logic [23:0] leak;
  logic [23:0] reset_value;
  logic [7:0]  count;

  assign potential   = record_in[23:0];
  assign threshold   = record_in[47:24];
  assign leak        = record_in[71:48];
  assign reset_value = record_in[95:72];
  assign count       = record_in[103:96];

  // ---------------------------------------------------------------------------
  // Stage 1: potential less leak, sum less threshold, ReLU rounding
  // ---------------------------------------------------------------------------

  // The threshold compare needs all four fields. Each stage adds two rows
  // only: p = V - leak and u = sum - threshold here, then p + sum and p + u.
  logic [24:0] base;
  logic [24:0] excess;
  logic [23:0] rounded;
  logic        relu_positive;

  assign base          = {potential[23], potential} - {leak[23], leak};
  assign excess        = {sum[23], sum} - {threshold[23], threshold};
  assign rounded       = {1'b0, sum[22:0]} + round_bias;
  assign relu_positive = !sum[23] && (sum != 24'd0);

  logic [24:0] base_s1;
  logic [24:0] excess_s1;
  logic [23:0] sum_s1;
  logic [23:0] rounded_s1;
  logic        relu_positive_s1;
  logic        relu_mode_s1;
  logic        count_enable_s1;
  logic        window_end_s1;
  logic [4:0]  shift_s1;

  always_ff @(posedge clk) begin
    base_s1          <= base;
    excess_s1        <= excess;
    sum_s1           <= sum;
    rounded_s1       <= rounded;
    relu_positive_s1 <= relu_positive;
    relu_mode_s1     <= relu_mode;
    count_enable_s1  <= count_enable;
    window_end_s1    <= window_end;
    shift_s1         <= shift;
  end

  // Unchanged fields, held for two cycles until stage 3 has used them
  logic [23:0] potential_held;
  logic [23:0] threshold_held;
  logic [23:0] leak_held;
  logic [23:0] reset_held;
  logic [7:0]  count_held;

  always_ff @(posedge clk) begin
    if (load) begin
      potential_held <= potential;
      threshold_held <= threshold;
      leak_held      <= leak;
      reset_held     <= reset_value;
      count_held     <= count;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: total, threshold margin, ReLU shift, count increment
  // ---------------------------------------------------------------------------

  logic [25:0] total;
  logic [25:0] margin;
  logic [23:0] shifted;
  logic [7:0]  count_increment;

  assign total           = {base_s1[24], base_s1} + {{2{sum_s1[23]}}, sum_s1};
  assign margin          = {base_s1[24], base_s1} + {excess_s1[24], excess_s1};
  assign shifted         = rounded_s1 >> shift_s1;
  assign count_increment = (count_held == 8'hFF) ? count_held : count_held + 8'd1;

  logic [25:0] total_s2;
  logic        reaches_s2;
  logic        threshold_min_s2;
  logic [23:0] shifted_s2;
  logic        relu_positive_s2;
  logic [7:0]  count_increment_s2;
  logic        relu_mode_s2;
  logic        count_enable_s2;
  logic        window_end_s2;

  always_ff @(posedge clk) begin
    total_s2           <= total;
    reaches_s2         <= !margin[25];
    threshold_min_s2   <= (threshold_held == POTENTIAL_MIN);
    shifted_s2         <= shifted;
    relu_positive_s2   <= relu_positive_s1;
    count_increment_s2 <= count_increment;
    relu_mode_s2       <= relu_mode_s1;
    count_enable_s2    <= count_enable_s1;
    window_end_s2      <= window_end_s1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: saturate, fire and reset, count conversion, ReLU saturation
  // ---------------------------------------------------------------------------

  // The compare ran on the unsaturated total. Below the range the saturated
  // value only reaches a threshold at the minimum, and above it always does,
  // as the unsaturated total does.
  logic        overflow_high;
  logic        overflow_low;
  logic [23:0] saturated;
  logic        fire;
  logic [23:0] next_potential;
  logic [7:0]  counted;
  logic [7:0]  next_count;
  logic [7:0]  activation;
  logic        next_valid;
  logic        next_activation;
  logic [7:0]  next_value;

  assign overflow_high = !total_s2[25] && (total_s2[24] || total_s2[23]);
  assign overflow_low  = total_s2[25] && !(total_s2[24] && total_s2[23]);
  assign fire          = !relu_mode_s2 && (reaches_s2 || (overflow_low && threshold_min_s2));

  always_comb begin
    if (overflow_high) begin
      saturated = POTENTIAL_MAX;
    end else if (overflow_low) begin
      saturated = POTENTIAL_MIN;
    end else begin
      saturated = total_s2[23:0];
    end
  end

  // ReLU writes the stored potential back unchanged
  always_comb begin
    if (relu_mode_s2) begin
      next_potential = potential_held;
    end else if (fire) begin
      next_potential = reset_held;
    end else begin
      next_potential = saturated;
    end
  end

  assign counted = fire ? count_increment_s2 : count_held;

  always_comb begin
    if (!relu_positive_s2) begin
      activation = 8'd0;
    end else if (shifted_s2[23:8] != 16'd0) begin
      activation = 8'hFF;
    end else begin
      activation = shifted_s2[7:0];
    end
  end

  always_comb begin
    next_count      = count_held;
    next_valid      = 1'b0;
    next_activation = 1'b0;
    next_value      = 8'd0;
    if (relu_mode_s2) begin
      next_valid      = (activation != 8'd0);
      next_activation = 1'b1;
      next_value      = activation;
    end else if (count_enable_s2) begin
      next_count      = window_end_s2 ? 8'd0 : counted;
      next_valid      = window_end_s2 && (counted != 8'd0);
      next_activation = 1'b1;
      next_value      = counted;
    end else begin
      next_valid      = fire;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: write-back word and output event
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    record_out       <= {next_count, reset_held, leak_held, threshold_held, next_potential};
    event_valid      <= next_valid;
    event_activation <= next_activation;
    event_value      <= next_value;
  end

endmodule
