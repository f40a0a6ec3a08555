// ---------------------------------------------------------------------------
// nc_tile_tb.sv    Self-checking tile testbench with accumulator model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module nc_tile_tb;

  import nc_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int NEURONS   = 32;
  localparam int LAND      = 5;
  localparam int LAND_LAST = (LANES == 16) ? 6 : 5;
  localparam int EVENT_GAP = 32 / LANES;
  localparam int HISTORY   = 16;
  localparam int WATCHDOG  = 400000;

  real period_ns = 0.666;
  real drive     = 0.1332;

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         event_valid    = 1'b0;
  logic [7:0]   event_operand  = '0;
  logic [255:0] weight         = '0;
  logic         readout_valid  = 1'b0;
  logic [4:0]   readout_neuron = '0;
  logic [23:0]  readout_sum;
  logic         scan_en        = 1'b0;
  logic [1:0]   scan_in        = '0;
  logic [1:0]   scan_out;

  nc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .event_valid    (event_valid),
    .event_operand  (event_operand),
    .weight         (weight),
    .readout_valid  (readout_valid),
    .readout_neuron (readout_neuron),
    .readout_sum    (readout_sum),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  // Inputs of cycle c sit in slot c mod HISTORY; cycle c ends at edge c.
  int           edge_count = 0;
  int           accumulator [NEURONS];
  bit           event_at    [HISTORY];
  logic [7:0]   operand_at  [HISTORY];
  logic [255:0] weight_at   [HISTORY];
  bit           readout_at  [HISTORY];
  logic [4:0]   neuron_at   [HISTORY];
  bit           reset_at    [HISTORY];
  bit           due_at      [HISTORY];
  int           due_value   [HISTORY];
  logic [4:0]   due_neuron  [HISTORY];
  int           held_value       = 0;
  bit           held_known       = 1'b0;
  int           last_event_cycle = -100;
  int           events_sent      = 0;
  int           readouts_checked = 0;
  string        test_name        = "";

  function automatic int slot(input int cycle);
    return ((cycle % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $display("  test %s, cycle %0d, %0d events, %0d readouts checked", test_name, edge_count,
             events_sent, readouts_checked);
    $fatal(1, "testbench stopped");
  endfunction

  // Model state after edge e: a readout requested in cycle r clears its
  // neuron at edge r+1, the event of cycle c lands at edge c+5, and the
  // readout of cycle r samples the sums as of edge r. readout_sum is checked
  // in every cycle, since it must hold its value until the next readout
  // returns and read 0 from the second edge after rst_n falls.
  function automatic void model_edge(input int edge_number);
    int current;
    int previous;
    int landing;

    current  = slot(edge_number);
    previous = slot(edge_number - 1);
    landing  = slot(edge_number - LAND);

    if (reset_at[previous]) begin
      foreach (accumulator[n]) begin
        accumulator[n] = 0;
      end
    end else begin
      if (readout_at[previous]) begin
        accumulator[neuron_at[previous]] = 0;
      end
      if (event_at[landing]) begin
        foreach (accumulator[n]) begin
          accumulator[n] = accumulator[n] + $signed(weight_at[landing][8 * n +: 8]) * int'(operand_at[landing]);
        end
      end
      if (readout_at[current]) begin
        due_at[slot(edge_number + 2)]     = 1'b1;
        due_value[slot(edge_number + 2)]  = accumulator[neuron_at[current]];
        due_neuron[slot(edge_number + 2)] = neuron_at[current];
      end
    end

    if (due_at[current]) begin
      due_at[current] = 1'b0;
      if (readout_sum !== 24'(due_value[current])) begin
        fail($sformatf("neuron %0d read %0d (0x%06h), expected %0d (0x%06h)", due_neuron[current],
                       $signed(readout_sum), readout_sum, due_value[current], 24'(due_value[current])));
      end
      readouts_checked = readouts_checked + 1;
      held_value       = due_value[current];
      held_known       = 1'b1;
    end else if (edge_number > 2 && reset_at[slot(edge_number - 2)]) begin
      held_value = 0;
      held_known = 1'b1;
    end

    // Held value between readouts
    if (held_known && readout_sum !== 24'(held_value)) begin
      fail($sformatf("readout_sum changed to 0x%06h with no readout due, holding 0x%06h",
                     readout_sum, 24'(held_value)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle driver
  // ---------------------------------------------------------------------------

  function automatic bit readout_allowed(input int cycle);
    bit allowed;
    allowed = !event_at[slot(cycle - 4)] && !reset_at[slot(cycle - 2)] && !reset_at[slot(cycle - 1)];
    if (LANES == 16) begin
      allowed = allowed && !event_at[slot(cycle - 5)];
    end
    return allowed;
  endfunction

  function automatic bit event_allowed(input int cycle);
    return EVENT_GAP == 1 || !event_at[slot(cycle - 1)];
  endfunction

  // Drive one cycle at the drive point after the previous edge. Idle inputs
  // carry random values, which the tile must ignore.
  task automatic cycle_step(input bit do_event, input logic [7:0] operand, input logic [255:0] weights,
                            input bit do_readout, input logic [4:0] neuron, input bit in_reset);
    int cycle;
    int current;
    int previous;

    cycle    = edge_count + 1;
    current  = slot(cycle);
    previous = slot(cycle - 1);

    if (do_event && !event_allowed(cycle)) begin
      fail("bench schedule fault: events closer than the lane rate");
    end
    if (do_readout && !readout_allowed(cycle)) begin
      fail("bench schedule fault: readout meets an accumulate");
    end

    event_at[current]   = do_event;
    operand_at[current] = operand;
    weight_at[current]  = weights;
    readout_at[current] = do_readout;
    neuron_at[current]  = neuron;
    reset_at[current]   = in_reset;
    if (do_event) begin
      last_event_cycle = cycle;
      events_sent      = events_sent + 1;
    end

    rst_n          = !in_reset;
    event_valid    = do_event;
    event_operand  = do_event ? operand : 8'($urandom());
    weight         = event_at[previous] ? weight_at[previous] : random_weights();
    readout_valid  = do_readout;
    readout_neuron = do_readout ? neuron : 5'($urandom());

    @(posedge clk);
    edge_count = edge_count + 1;
    if (edge_count > WATCHDOG) begin
      fail("watchdog: run too long");
    end
    model_edge(edge_count);
    #(drive);
  endtask

  task automatic idle_step();
    cycle_step(1'b0, '0, '0, 1'b0, '0, 1'b0);
  endtask

  task automatic event_step(input logic [7:0] operand, input logic [255:0] weights);
    cycle_step(1'b1, operand, weights, 1'b0, '0, 1'b0);
  endtask

  task automatic readout_step(input logic [4:0] neuron);
    cycle_step(1'b0, '0, '0, 1'b1, neuron, 1'b0);
  endtask

  task automatic reset_step();
    cycle_step(1'b0, '0, '0, 1'b0, '0, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  function automatic logic [255:0] random_weights();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom();
    end
    return value;
  endfunction

  // Weights biased toward the extremes of the INT8 range
  function automatic logic [255:0] mixed_weights();
    logic [255:0] value;
    value = random_weights();
    for (int n = 0; n < NEURONS; n++) begin
      case ($urandom_range(7))
        0:       value[8 * n +: 8] = 8'h80;
        1:       value[8 * n +: 8] = 8'h7F;
        2:       value[8 * n +: 8] = 8'hFF;
        3:       value[8 * n +: 8] = 8'h00;
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic logic [7:0] mixed_operand();
    case ($urandom_range(7))
      0:       return 8'd1;
      1:       return 8'd255;
      2:       return 8'd0;
      3:       return 8'd128;
      default: return 8'($urandom());
    endcase
  endfunction

  function automatic logic [255:0] uniform_weights(input logic [7:0] even_value, input logic [7:0] odd_value);
    logic [255:0] value;
    for (int n = 0; n < NEURONS; n++) begin
      value[8 * n +: 8] = (n % 2 == 0) ? even_value : odd_value;
    end
    return value;
  endfunction

  // Read every neuron as early as the last accumulate allows, then read
  // them all again, which must give zero because a readout clears.
  task automatic sweep();
    while (edge_count + 1 < last_event_cycle + LAND_LAST) begin
      idle_step();
    end
    for (int n = 0; n < NEURONS; n++) begin
      readout_step(5'(n));
    end
    for (int n = NEURONS - 1; n >= 0; n--) begin
      readout_step(5'(n));
    end
    repeat (3) idle_step();
  endtask

  task automatic random_traffic(input int cycles, input int event_percent, input int readout_percent);
    repeat (cycles) begin
      bit   do_event;
      bit   do_readout;
      int   cycle;
      cycle      = edge_count + 1;
      do_event   = event_allowed(cycle) && $urandom_range(99) < event_percent;
      do_readout = readout_allowed(cycle) && $urandom_range(99) < readout_percent;
      cycle_step(do_event, mixed_operand(), mixed_weights(), do_readout, 5'($urandom()), 1'b0);
    end
  endtask

  task automatic burst(input int count, input logic [7:0] operand, input logic [255:0] weights);
    repeat (count) begin
      while (!event_allowed(edge_count + 1)) begin
        idle_step();
      end
      event_step(operand, weights);
    end
  endtask

  task automatic apply_reset(input int cycles);
    repeat (cycles) reset_step();
    repeat (3) idle_step();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_random();
    random_traffic(20000, 70, 25);
    sweep();
  endtask

  // Full-rate events with a new operand on every event
  task automatic test_back_to_back();
    for (int round = 0; round < 4; round++) begin
      logic [7:0] operand;
      operand = '0;
      repeat (256) begin
        logic [7:0] next_operand;
        next_operand = mixed_operand();
        if (next_operand == operand) begin
          next_operand = operand + 8'd1;
        end
        operand = next_operand;
        burst(1, operand, mixed_weights());
      end
      sweep();
    end
  endtask

  task automatic test_extreme();
    burst(256, 8'd255, uniform_weights(8'h80, 8'h7F));
    sweep();
    burst(256, 8'd255, uniform_weights(8'h80, 8'h80));
    sweep();
    burst(128, 8'd128, uniform_weights(8'hFF, 8'h80));
    burst(128, 8'd1, uniform_weights(8'h80, 8'h7F));
    burst(64, 8'd0, uniform_weights(8'h80, 8'h80));
    sweep();
    burst(256, 8'd255, uniform_weights(8'h7F, 8'h7F));
    sweep();
  endtask

  // Readouts placed so that events land one edge before the read and one
  // edge after the clear, with back-to-back reads of one neuron
  task automatic test_readout_edge();
    bit         planned [HISTORY];
    logic [4:0] planned_neuron [HISTORY];
    int         next_neuron;

    foreach (planned[index]) begin
      planned[index] = 1'b0;
    end
    next_neuron = 0;

    for (int step = 0; step < 4096; step++) begin
      int   cycle;
      int   ahead;
      bit   do_event;
      bit   do_readout;
      logic [4:0] neuron;

      cycle = edge_count + 1;
      ahead = cycle + LAND;
      planned[slot(ahead)] = 1'b0;
      case (step % 8)
        0, 2, 6: begin
          planned[slot(ahead)]        = 1'b1;
          planned_neuron[slot(ahead)] = 5'(next_neuron);
          next_neuron                 = (next_neuron + 1) % NEURONS;
        end
        3: begin
          planned[slot(ahead)]        = 1'b1;
          planned_neuron[slot(ahead)] = planned_neuron[slot(ahead - 1)];
        end
        default: ;
      endcase

      do_event = event_allowed(cycle) && !planned[slot(cycle + 4)];
      if (LANES == 16) begin
        do_event = do_event && !planned[slot(cycle + 5)];
      end
      do_readout = planned[slot(cycle)];
      neuron     = planned_neuron[slot(cycle)];
      cycle_step(do_event, mixed_operand(), mixed_weights(), do_readout, neuron, 1'b0);
    end
    sweep();
  endtask

  task automatic test_reset();
    random_traffic(3000, 80, 20);
    while (!readout_allowed(edge_count + 1) || readout_at[slot(edge_count)] || readout_at[slot(edge_count - 1)]) begin
      idle_step();
    end
    apply_reset(8);
    sweep();
    random_traffic(3000, 80, 20);
    apply_reset(6);
    random_traffic(2000, 90, 20);
    sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    foreach (accumulator[n]) begin
      accumulator[n] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      event_at[index]   = 1'b0;
      operand_at[index] = '0;
      weight_at[index]  = '0;
      readout_at[index] = 1'b0;
      neuron_at[index]  = '0;
      reset_at[index]   = 1'b1;
      due_at[index]     = 1'b0;
      due_value[index]  = 0;
      due_neuron[index] = '0;
    end

    void'($value$plusargs("period_ns=%f", period_ns));
    drive = 0.2 * period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    #(drive);
    apply_reset(16);

    case (test_name)
      "random":       test_random();
      "back_to_back": test_back_to_back();
      "extreme":      test_extreme();
      "readout_edge": test_readout_edge();
      "reset":        test_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (readouts_checked == 0) begin
      fail("no readout was checked");
    end
    $display("tile bench: test %s, %0d events, %0d readouts checked, %0d cycles",
             test_name, events_sent, readouts_checked, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
