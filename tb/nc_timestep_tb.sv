// ---------------------------------------------------------------------------
// nc_timestep_tb.sv    Timestep unit bench over the TIMESTEP carry
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module nc_timestep_tb;

  import nc_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int RESET_CYCLES = 8;
  localparam int TICK_PERIOD  = SOMATIC_CYCLES;
  localparam int START_LIMIT  = 3 * TICK_PERIOD;

  real period_ns = 0.666;
  real drive     = 0.1332;
  int  timesteps = 65600;

  logic       clk  = 1'b0;
  logic       rst  = 1'b1;
  logic       tick = 1'b0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        timestep_start;
  logic        start_parity;
  logic        issue_enable;
  logic        delivery_pause;
  logic        issue_done = 1'b0;
  logic        somatic_start;
  logic        count_window_end;
  logic        somatic_parity;
  logic        release_valid;
  logic        release_parity;
  logic        clear_go;
  logic        clear_busy;
  logic        clear_done;
  logic        status_late_tick;
  logic        status_overrun;
  logic [31:0] timestep_count;
  logic [15:0] ts_cycles;
  logic [15:0] ts_events;

  nc_timestep dut (
    .clk              (clk),
    .rst              (rst),
    .tick             (tick),
    .ctrl_run         (1'b1),
    .ctrl_count_k     (3'd0),
    .timestep_start   (timestep_start),
    .start_parity     (start_parity),
    .issue_enable     (issue_enable),
    .delivery_pause   (delivery_pause),
    .issue_done       (issue_done),
    .event_issued     (1'b0),
    .somatic_start    (somatic_start),
    .somatic_busy     (1'b0),
    .count_window_end (count_window_end),
    .somatic_parity   (somatic_parity),
    .release_valid    (release_valid),
    .release_parity   (release_parity),
    .clear_start      (1'b0),
    .unit_clear_done  (10'd0),
    .clear_go         (clear_go),
    .clear_busy       (clear_busy),
    .clear_done       (clear_done),
    .status_late_tick (status_late_tick),
    .status_overrun   (status_overrun),
    .timestep_count   (timestep_count),
    .ts_cycles        (ts_cycles),
    .ts_events        (ts_events)
  );

  // ---------------------------------------------------------------------------
  // Scheduler with no events
  // ---------------------------------------------------------------------------

  // As the scheduler does on an empty map: armed by the start, done in the
  // cycle after the issue window opens
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      armed      <= 1'b0;
      issue_done <= 1'b0;
    end
    else begin
      issue_done <= armed && issue_enable && !issue_done;
      if (timestep_start) begin
        armed <= 1'b1;
      end
      else if (issue_done) begin
        armed <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int          edge_count  = 0;
  int          starts      = 0;
  int          last_start  = 0;
  logic [31:0] expected    = '0;
  bit          check_count = 1'b0;
  bit          carried     = 1'b0;
  bit          ticking     = 1'b0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $display("  cycle %0d, %0d timesteps started, TIMESTEP 0x%08h", edge_count, starts, timestep_count);
    $fatal(1, "testbench stopped");
  endfunction

  // TIMESTEP follows a start by one edge, and ticks at the formula period
  // with no events are never late
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (!rst) begin
      if (check_count) begin
        if (timestep_count !== expected) begin
          fail($sformatf("TIMESTEP 0x%08h after start %0d, expected 0x%08h", timestep_count, starts, expected));
        end
        if (expected == 32'h0001_0000) begin
          carried = 1'b1;
        end
      end
      check_count = timestep_start;
      if (timestep_start) begin
        starts     = starts + 1;
        expected   = expected + 32'd1;
        last_start = edge_count;
      end
      if (status_late_tick || status_overrun) begin
        fail("a tick at the formula period was held or ignored");
      end
      if (ticking && starts > 0 && edge_count - last_start > START_LIMIT) begin
        fail($sformatf("no timestep started for %0d cycles", START_LIMIT));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timesteps=%d", timesteps));
    drive = 0.2 * period_ns;

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    repeat (RESET_CYCLES) @(posedge clk);
    #(drive);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // One tick every TICK_PERIOD cycles
    ticking = 1'b1;
    repeat (timesteps) begin
      #(drive);
      tick = 1'b1;
      @(posedge clk);
      #(drive);
      tick = 1'b0;
      repeat (TICK_PERIOD - 1) @(posedge clk);
    end
    ticking = 1'b0;
    repeat (START_LIMIT) @(posedge clk);

    if (starts != timesteps) begin
      fail($sformatf("%0d ticks started %0d timesteps", timesteps, starts));
    end
    if (timesteps > 32'h0000_FFFF && !carried) begin
      fail("TIMESTEP never carried into its upper half");
    end
    $display("timestep bench: %0d timesteps, TIMESTEP 0x%08h, %0d cycles", starts, timestep_count, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
