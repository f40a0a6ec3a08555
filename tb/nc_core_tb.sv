// ---------------------------------------------------------------------------
// nc_core_tb.sv    Self-checking core testbench run from case files
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module nc_core_tb;

  import nc_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int          CASE_WORDS       = 1 << 19;
  localparam logic [63:0] STIM_FILL        = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] EXPECT_FILL      = 64'h0000_FC00_0000_0000;
  localparam logic [63:0] EXPECT_EMPTY     = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [15:0] ANY_WINDOW       = 16'hFFFF;
  localparam int          RESET_CYCLES     = 16;
  localparam int          CFG_RESET_CYCLES = 8;
  localparam int          END_CYCLES       = 400;
  localparam int          IDLE_CYCLES      = 16;
  localparam int          LATENCY_SLACK    = 256;
  localparam int          REPORT_LIMIT     = 8;
  localparam int          CFG_EDGES_FIRST  = 4;
  localparam int          PORT_IDLE_EDGES  = 4;

  // Stimulus opcodes
  localparam logic [7:0] OP_END              = 8'h00;
  localparam logic [7:0] OP_WAIT             = 8'h01;
  localparam logic [7:0] OP_WRITE            = 8'h02;
  localparam logic [7:0] OP_READ             = 8'h03;
  localparam logic [7:0] OP_READX            = 8'h04;
  localparam logic [7:0] OP_FLIT             = 8'h05;
  localparam logic [7:0] OP_TICK             = 8'h06;
  localparam logic [7:0] OP_TICK_AT          = 8'h07;
  localparam logic [7:0] OP_CORE_RESET       = 8'h08;
  localparam logic [7:0] OP_CFG_RESET        = 8'h09;
  localparam logic [7:0] OP_DRAIN            = 8'h0A;
  localparam logic [7:0] OP_HOLD_CREDIT      = 8'h0B;
  localparam logic [7:0] OP_LATENCY          = 8'h0C;
  localparam logic [7:0] OP_SAMPLE_TS        = 8'h0D;
  localparam logic [7:0] OP_IGNORE_RX        = 8'h0E;
  localparam logic [7:0] OP_WATCHDOG         = 8'h0F;
  localparam logic [7:0] OP_WRITE_ASYNC      = 8'h10;
  localparam logic [7:0] OP_REQ_AT_RESET_END = 8'h11;
  localparam logic [7:0] OP_FIGURE           = 8'h12;
  localparam logic [7:0] OP_EXPECT_STATUS    = 8'h13;
  localparam logic [7:0] OP_RESET_AT         = 8'h14;
  localparam logic [7:0] OP_READ_EITHER      = 8'h15;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  real period_ns        = 0.666;
  real cfg_period_ns    = 5.0;
  real clk_drive        = 0.1332;
  real cfg_reset_drive  = 0.5;
  real cfg_master_drive = 1.0;

  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic armed     = 1'b0;
  logic cfg_armed = 1'b0;
  logic tick      = 1'b0;

  logic [35:0] in_flit    [4];
  logic        in_valid   [4];
  logic        in_credit  [4];
  logic [35:0] out_flit   [4];
  logic        out_valid  [4];
  logic        out_credit [4];
  logic        hold_credit [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  nc_core dut (
    .clk               (clk),
    .cfg_clk           (cfg_clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .tick              (tick),
    .mesh_n_in_flit    (in_flit[0]),
    .mesh_n_in_valid   (in_valid[0]),
    .mesh_n_in_credit  (in_credit[0]),
    .mesh_n_out_flit   (out_flit[0]),
    .mesh_n_out_valid  (out_valid[0]),
    .mesh_n_out_credit (out_credit[0]),
    .mesh_e_in_flit    (in_flit[1]),
    .mesh_e_in_valid   (in_valid[1]),
    .mesh_e_in_credit  (in_credit[1]),
    .mesh_e_out_flit   (out_flit[1]),
    .mesh_e_out_valid  (out_valid[1]),
    .mesh_e_out_credit (out_credit[1]),
    .mesh_s_in_flit    (in_flit[2]),
    .mesh_s_in_valid   (in_valid[2]),
    .mesh_s_in_credit  (in_credit[2]),
    .mesh_s_out_flit   (out_flit[2]),
    .mesh_s_out_valid  (out_valid[2]),
    .mesh_s_out_credit (out_credit[2]),
    .mesh_w_in_flit    (in_flit[3]),
    .mesh_w_in_valid   (in_valid[3]),
    .mesh_w_in_credit  (in_credit[3]),
    .mesh_w_out_flit   (out_flit[3]),
    .mesh_w_out_valid  (out_valid[3]),
    .mesh_w_out_credit (out_credit[3]),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Link neighbours
  // ---------------------------------------------------------------------------

  nc_link_sender #(.SIDE("n")) u_sender_n (
    .clk (clk), .rst_n (rst_n), .armed (armed), .drive_delay (clk_drive),
    .flit (in_flit[0]), .valid (in_valid[0]), .credit (in_credit[0])
  );

  nc_link_sender #(.SIDE("e")) u_sender_e (
    .clk (clk), .rst_n (rst_n), .armed (armed), .drive_delay (clk_drive),
    .flit (in_flit[1]), .valid (in_valid[1]), .credit (in_credit[1])
  );

  nc_link_sender #(.SIDE("s")) u_sender_s (
    .clk (clk), .rst_n (rst_n), .armed (armed), .drive_delay (clk_drive),
    .flit (in_flit[2]), .valid (in_valid[2]), .credit (in_credit[2])
  );

  nc_link_sender #(.SIDE("w")) u_sender_w (
    .clk (clk), .rst_n (rst_n), .armed (armed), .drive_delay (clk_drive),
    .flit (in_flit[3]), .valid (in_valid[3]), .credit (in_credit[3])
  );

  nc_link_receiver #(.SIDE("n")) u_receiver_n (
    .clk (clk), .rst_n (rst_n), .armed (armed), .drive_delay (clk_drive),
    .valid (out_valid[0]), .hold (hold_credit[0]), .credit (out_credit[0])
  );

  nc_link_receiver #(.SIDE("e")) u_receiver_e (
    .clk (clk), .rst_n (rst_n), .armed (armed), .drive_delay (clk_drive),
    .valid (out_valid[1]), .hold (hold_credit[1]), .credit (out_credit[1])
  );

  nc_link_receiver #(.SIDE("s")) u_receiver_s (
    .clk (clk), .rst_n (rst_n), .armed (armed), .drive_delay (clk_drive),
    .valid (out_valid[2]), .hold (hold_credit[2]), .credit (out_credit[2])
  );

  nc_link_receiver #(.SIDE("w")) u_receiver_w (
    .clk (clk), .rst_n (rst_n), .armed (armed), .drive_delay (clk_drive),
    .valid (out_valid[3]), .hold (hold_credit[3]), .credit (out_credit[3])
  );

  function automatic void sender_push(input int side, input logic [35:0] value);
    case (side)
      0:       u_sender_n.push(value);
      1:       u_sender_e.push(value);
      2:       u_sender_s.push(value);
      default: u_sender_w.push(value);
    endcase
  endfunction

  function automatic int senders_pending();
    return u_sender_n.pending() + u_sender_e.pending() + u_sender_s.pending() + u_sender_w.pending();
  endfunction

  function automatic bit senders_hold_all_credits();
    return u_sender_n.credits_held() == ROUTER_DEPTH && u_sender_e.credits_held() == ROUTER_DEPTH &&
           u_sender_s.credits_held() == ROUTER_DEPTH && u_sender_w.credits_held() == ROUTER_DEPTH;
  endfunction

  // ---------------------------------------------------------------------------
  // Register master
  // ---------------------------------------------------------------------------

  int          command_count        = 0;
  logic        command_we           = 1'b0;
  logic [15:0] command_addr         = '0;
  logic [31:0] command_wdata        = '0;
  logic        command_at_reset_end = 1'b0;
  int          master_done_count;
  logic [31:0] master_read_data;
  logic        master_aborted;

  nc_reg_master u_master (
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_rst_n),
    .armed                (cfg_armed),
    .drive_delay          (cfg_master_drive),
    .command_count        (command_count),
    .command_we           (command_we),
    .command_addr         (command_addr),
    .command_wdata        (command_wdata),
    .command_at_reset_end (command_at_reset_end),
    .done_count           (master_done_count),
    .read_data            (master_read_data),
    .aborted              (master_aborted),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  int          edge_count        = 0;
  int          watchdog_limit    = 2000000;
  int          step_index        = 0;
  logic [63:0] step_word         = '0;
  string       activity          = "starting";
  int          window            = 0;
  int          last_tick_edge    = -(1 << 30);
  int          last_output_edge  = 0;
  bit          ignore_rx         = 1'b0;
  bit          at_clk_point      = 1'b0;
  bit          req_at_reset_end  = 1'b0;
  int          register_accesses = 0;
  int          flits_queued      = 0;
  int          flits_matched     = 0;
  int          flits_ignored     = 0;
  int          excess_samples    = 0;
  int          excess_max        = 0;
  int          samples_pending   = 0;
  bit          master_locked     = 1'b0;
  int          cfg_reset_edges   = 0;

  // Expected flits, keyed by {window, side, flit}
  int          expected_count [logic [53:0]];
  int          expected_total    = 0;

  // Latency probe
  typedef enum int {PROBE_OFF, PROBE_WAIT_IN, PROBE_WAIT_OUT, PROBE_DONE} probe_t;
  probe_t      probe_state       = PROBE_OFF;
  int          probe_in_side     = 0;
  int          probe_out_side    = 0;
  logic [35:0] probe_in_flit     = '0;
  logic [35:0] probe_out_flit    = '0;
  int          probe_in_edge     = 0;
  int          probe_out_edge    = 0;

  // Reset window points, with times in ps. The request edge is the cfg_clk
  // edge that raises the request level, and clk edge 1 the first after it.
  typedef enum int {ROW_NONE, ROW_BEFORE, ROW_TAKEN, ROW_EFFECT, ROW_ACKED} row_t;
  bit          point_armed       = 1'b0;
  bit          point_open        = 1'b0;
  bit          point_waits       = 1'b0;
  bit          point_chase       = 1'b0;
  bit          point_both        = 1'b0;
  bit          point_tracking    = 1'b0;
  bit          point_reset_end   = 1'b0;
  bit          point_idle_at_end = 1'b0;
  bit          point_follow_up   = 1'b0;
  int          point_edge        = 0;
  int          point_low         = 0;
  int          point_number      = 0;
  int          point_failures    = 0;
  int          point_acks        = 0;
  int          point_choice      = -1;
  int          row_count [5]     = '{0, 0, 0, 0, 0};
  row_t        point_row         = ROW_NONE;
  string       point_text        = "";
  longint      point_request_ps  = 0;
  longint      point_edge_ps     = 0;
  longint      point_fall_ps     = 0;
  longint      point_rise_ps     = 0;
  longint      point_ack_ps      = 0;
  longint      req_rise_ps       = 0;
  longint      clk_edge_ps       = 0;
  longint      clk_period_ps     = 0;
  longint      cfg_edge_ps       = 0;
  longint      cfg_period_ps     = 0;

  logic [63:0] stim         [CASE_WORDS];
  logic [63:0] expect_words [CASE_WORDS];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic string side_name(input int side);
    case (side)
      0:       return "N";
      1:       return "E";
      2:       return "S";
      default: return "W";
    endcase
  endfunction

  function automatic string describe(input logic [35:0] flit);
    return $sformatf("%09h (dx %0d dy %0d kind %0d delay %0d axon %0d value %0d)",
                     flit, $signed(flit[35:30]), $signed(flit[29:24]), flit[23:22],
                     flit[21:16], flit[15:8], flit[7:0]);
  endfunction

  function automatic string describe_key(input logic [53:0] key);
    string window_text;
    window_text = (key[53:38] == ANY_WINDOW) ? "any" : $sformatf("%0d", key[53:38]);
    return $sformatf("window %s side %s flit %s", window_text, side_name(int'(key[37:36])), describe(key[35:0]));
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $display("  cycle %0d, window %0d, stimulus step %0d (word %016h), %s",
             edge_count, window, step_index, step_word, activity);
    $fatal(1, "testbench stopped");
  endfunction

  // Checks of a reset window run go on past a failure, so that every point
  // that fails is listed
  function automatic string row_name(input row_t row);
    case (row)
      ROW_BEFORE: return "before edge 3";
      ROW_TAKEN:  return "taken, before its effect";
      ROW_EFFECT: return "after its effect, before reg_ack";
      ROW_ACKED:  return "after reg_ack";
      default:    return "no point";
    endcase
  endfunction

  function automatic void point_fail(input string reason);
    $display("BENCH FAIL reset window point %0d (%s; %s): %s", point_number, point_text, row_name(point_row),
             reason);
    $display("  cycle %0d, stimulus step %0d (word %016h), %s", edge_count, step_index, step_word, activity);
    point_failures = point_failures + 1;
  endfunction

  function automatic void check_fail(input string reason);
    if (point_open) begin
      point_fail(reason);
    end else begin
      fail(reason);
    end
  endfunction

  // Remaining expectations near a mismatch
  function automatic void list_expected(input int side, input int window_number);
    int shown;
    shown = 0;
    foreach (expected_count[key]) begin
      if (expected_count[key] > 0 && int'(key[37:36]) == side &&
          (key[53:38] == ANY_WINDOW || int'(key[53:38]) == window_number) && shown < REPORT_LIMIT) begin
        $display("  still expected x%0d: %s", expected_count[key], describe_key(key));
        shown = shown + 1;
      end
    end
    if (shown == 0) begin
      $display("  nothing else expected on side %s in window %0d", side_name(side), window_number);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Output checker, latency probe and watchdog
  // ---------------------------------------------------------------------------

  // A flit belongs to the window given by the tick pulses sampled at earlier
  // edges, so a tick and a flit on the same edge leave the flit in the old window.
  function automatic void receive(input int side, input logic [35:0] flit);
    logic [53:0] exact_key;
    logic [53:0] any_key;

    last_output_edge = edge_count;

    // The probe's output flit is checked for its cycle alone and is not
    // offered to the expected set
    if (probe_state == PROBE_WAIT_OUT && side == probe_out_side && flit == probe_out_flit) begin
      probe_out_edge = edge_count;
      probe_state    = PROBE_DONE;
      return;
    end

    if (ignore_rx) begin
      flits_ignored = flits_ignored + 1;
      return;
    end

    exact_key = {16'(window), 2'(side), flit};
    any_key   = {ANY_WINDOW, 2'(side), flit};
    if (expected_count.exists(exact_key) && expected_count[exact_key] > 0) begin
      expected_count[exact_key] = expected_count[exact_key] - 1;
    end else if (expected_count.exists(any_key) && expected_count[any_key] > 0) begin
      expected_count[any_key] = expected_count[any_key] - 1;
    end else begin
      list_expected(side, window);
      fail($sformatf("unexpected flit on side %s in window %0d: %s", side_name(side), window, describe(flit)));
    end
    flits_matched = flits_matched + 1;
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;

    if (edge_count > watchdog_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles (register master %s)",
                     watchdog_limit, u_master.state_name()));
    end

    if (armed) begin
      if (probe_state == PROBE_WAIT_IN && in_valid[probe_in_side] && in_flit[probe_in_side] == probe_in_flit) begin
        probe_in_edge = edge_count;
        probe_state   = PROBE_WAIT_OUT;
      end
      for (int side = 0; side < 4; side++) begin
        if (out_valid[side]) begin
          receive(side, out_flit[side]);
        end
      end
    end

    if (tick) begin
      window = window + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset window timing
  // ---------------------------------------------------------------------------

  // $realtime goes through a variable, because the simulator truncates it
  // to whole time units inside a real expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  always @(posedge clk) begin
    if (clk_edge_ps > 0) begin
      clk_period_ps = now_ps() - clk_edge_ps;
    end
    clk_edge_ps = now_ps();
  end

  always @(posedge cfg_clk) begin
    if (cfg_edge_ps > 0) begin
      cfg_period_ps = now_ps() - cfg_edge_ps;
    end
    cfg_edge_ps = now_ps();
  end

  // Edge 0 is the last clk edge at or before the request edge
  function automatic int clk_edge_index(input longint time_ps);
    if (time_ps > point_request_ps) begin
      return int'((time_ps - point_request_ps + clk_period_ps - 1) / clk_period_ps);
    end
    return -int'((point_request_ps - time_ps) / clk_period_ps);
  endfunction

  // Time of a numbered edge, from edge k - 1 of the current point
  function automatic longint clk_edge_time(input int index);
    return point_edge_ps + longint'(index - point_edge + 1) * clk_period_ps;
  endfunction

  always @(posedge reg_ack) begin
    if (point_tracking) begin
      point_acks = point_acks + 1;
      if (point_acks == 1) begin
        point_ack_ps = now_ps();
      end
    end
  end

  // The access after a reset point must rise in the first cfg_clk cycle
  // after rst_n, unless the access of the point still holds the port
  always @(posedge reg_req) begin
    req_rise_ps = now_ps();
    if (point_follow_up) begin
      point_follow_up = 1'b0;
      if (point_idle_at_end && req_rise_ps - point_rise_ps > cfg_period_ps) begin
        point_fail($sformatf("the access after the reset rose %0d ps after rst_n, past the first cfg_clk cycle",
                             req_rise_ps - point_rise_ps));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer steps
  // ---------------------------------------------------------------------------

  // Every clk-domain step starts at a drive point, a fixed delay after a
  // rising edge of clk, so no input changes at a clock edge.
  task automatic clk_step();
    @(posedge clk);
    #(clk_drive);
    at_clk_point = 1'b1;
  endtask

  task automatic to_clk_point();
    if (!at_clk_point) begin
      clk_step();
    end
  endtask

  // The sequencer leaves its clk drive point while it waits on the master.
  // The timestep sampler runs beside the sequencer and must not move it.
  task automatic master_wait_idle(input bit from_sequencer);
    if (master_done_count != command_count) begin
      wait (master_done_count == command_count);
      if (from_sequencer) begin
        at_clk_point = 1'b0;
      end
    end
  endtask

  // One access at a time between the sequencer and the sampler
  task automatic master_acquire(input bit from_sequencer);
    while (master_locked) begin
      wait (!master_locked);
      if (from_sequencer) begin
        at_clk_point = 1'b0;
      end
    end
    master_locked = 1'b1;
  endtask

  task automatic master_issue(input logic we, input logic [15:0] addr, input logic [31:0] data,
                              input bit from_sequencer);
    master_wait_idle(from_sequencer);
    command_we           = we;
    command_addr         = addr;
    command_wdata        = data;
    command_at_reset_end = req_at_reset_end && from_sequencer && !point_reset_end;
    point_follow_up      = req_at_reset_end && from_sequencer && point_reset_end;
    command_count        = command_count + 1;
    register_accesses    = register_accesses + 1;
    if (from_sequencer) begin
      req_at_reset_end = 1'b0;
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    activity = $sformatf("register write 0x%04h = 0x%08h", addr, data);
    master_acquire(1'b1);
    master_issue(1'b1, addr, data, 1'b1);
    master_wait_idle(1'b1);
    master_locked = 1'b0;
  endtask

  task automatic reg_write_async(input logic [15:0] addr, input logic [31:0] data);
    activity = $sformatf("asynchronous write 0x%04h = 0x%08h", addr, data);
    master_acquire(1'b1);
    master_issue(1'b1, addr, data, 1'b1);
    master_locked = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input bit from_sequencer);
    if (from_sequencer) begin
      activity = $sformatf("register read 0x%04h", addr);
    end
    master_acquire(from_sequencer);
    master_issue(1'b0, addr, '0, from_sequencer);
    master_wait_idle(from_sequencer);
    if (master_aborted) begin
      fail($sformatf("register read 0x%04h was cut off by cfg_rst_n", addr));
    end
    data          = master_read_data;
    master_locked = 1'b0;
  endtask

  // rst_n falls at the drive point after edge k - 1, so that edge k is the
  // first to sample it low, and edges k to k + low - 1 sample it low. With
  // both resets cfg_rst_n falls with it and rises at the first cfg_clk
  // edge after rst_n, as at power-up.
  task automatic point_pulse();
    int index;

    forever begin
      @(posedge clk);
      index = clk_edge_index(now_ps());
      if (index >= point_edge - 1) begin
        break;
      end
    end
    if (index != point_edge - 1) begin
      fail($sformatf("reset window point %0d: edge %0d had passed when the request was raised", point_number,
                     point_edge));
    end
    point_edge_ps = now_ps();
    #(clk_drive);
    rst_n         = 1'b0;
    if (point_both) begin
      cfg_rst_n = 1'b0;
    end
    point_fall_ps = now_ps();
    repeat (point_low) @(posedge clk);
    #(clk_drive);
    rst_n         = 1'b1;
    point_rise_ps = now_ps();
    if (point_both) begin
      @(posedge cfg_clk);
      #(cfg_reset_drive);
      cfg_rst_n     = 1'b1;
      point_rise_ps = now_ps();
      if (point_rise_ps - point_fall_ps < 4 * cfg_period_ps) begin
        fail($sformatf("reset window point %0d: both resets low for %0d ps, less than four cfg_clk periods",
                       point_number, point_rise_ps - point_fall_ps));
      end
    end
    point_idle_at_end = (master_done_count == command_count);
  endtask

  // Register access with an rst_n pulse placed in it
  task automatic point_access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] read_value);
    longint      issue_ps;
    longint      sample_ps;
    longint      expected_ps;
    longint      edge5_ps;
    bit          register_access;
    longint      rise_ps;
    logic [31:0] chase_value;

    point_armed     = 1'b0;
    point_number    = point_number + 1;
    point_row       = ROW_NONE;
    point_choice    = -1;
    point_text      = $sformatf("0x%04h, k %0d, %0d low", addr, point_edge, point_low);
    point_text      = we ? {"write ", point_text} : {"read ", point_text};
    if (point_waits) begin
      point_text = {point_text, ", behind events"};
    end
    if (point_chase) begin
      point_text = {point_text, ", read after reg_ack"};
    end
    if (point_both) begin
      point_text = {point_text, ", both resets"};
    end
    activity        = $sformatf("reset window point %0d, %s", point_number, point_text);
    register_access = (addr[15:3] == '0) && (addr != ADDR_COMMAND);
    master_acquire(1'b1);
    master_wait_idle(1'b1);

    // The request goes up just after a cfg_clk edge of an idle port, so the
    // next cfg_clk edge raises the request level
    repeat (PORT_IDLE_EDGES) @(posedge cfg_clk);
    issue_ps = now_ps();
    #(cfg_reset_drive);
    point_request_ps = issue_ps + cfg_period_ps;
    point_acks       = 0;
    point_ack_ps     = 0;
    point_tracking   = 1'b1;
    point_reset_end  = 1'b0;
    master_issue(we, addr, data, 1'b1);

    // A chasing read goes out as soon as the master is free, while rst_n
    // may still be low
    fork
      point_pulse();
      begin
        master_wait_idle(1'b1);
        rise_ps = req_rise_ps;
        if (point_chase) begin
          point_tracking = 1'b0;
          master_issue(1'b0, addr, '0, 1'b1);
          master_wait_idle(1'b1);
          chase_value = master_read_data;
        end
      end
    join
    point_tracking  = 1'b0;
    point_reset_end = 1'b1;
    at_clk_point    = 1'b0;
    read_value      = master_read_data;
    master_locked   = 1'b0;

    if (rise_ps <= issue_ps || rise_ps >= point_request_ps) begin
      fail($sformatf("reset window point %0d: reg_req rose %0d ps after the cfg_clk edge, not in its cycle",
                     point_number, rise_ps - issue_ps));
    end

    // The acknowledge was first sampled by the cfg_clk side two cfg_clk
    // edges before reg_ack rose
    sample_ps = point_ack_ps - 2 * cfg_period_ps;
    if (point_edge <= 2) begin
      point_row = ROW_BEFORE;
    end else if (point_acks == 0) begin
      point_row = ROW_TAKEN;
    end else if (point_ack_ps < point_fall_ps) begin
      point_row = ROW_ACKED;
    end else if (register_access) begin
      point_row = (point_edge == 3) ? ROW_TAKEN : ROW_EFFECT;
    end else if (sample_ps <= clk_edge_time(point_edge + 2)) begin
      point_row = ROW_EFFECT;
    end else begin
      point_row = ROW_TAKEN;
    end
    row_count[point_row] = row_count[point_row] + 1;

    if (!we) begin
      point_text = {point_text, $sformatf(", data 0x%08h", read_value)};
    end
    if (point_chase) begin
      point_text = {point_text, $sformatf(", read 0x%08h", chase_value)};
    end
    $display("POINT %0d %s: %s, edge 1 at %0d ps, reset held at edges %0d to %0d, %s, %s",
             point_number, point_text, row_name(point_row), clk_edge_time(1) - point_request_ps, point_edge + 2,
             point_edge + point_low + 1,
             (point_acks == 0) ? "no reg_ack" : $sformatf("reg_ack at %0d ps (edge %0d)", point_ack_ps - point_request_ps,
                                                         clk_edge_index(point_ack_ps)),
             point_idle_at_end ? "port free at the reset end" : "port busy at the reset end");

    // Both resets abandon the request, so its acknowledge may be lost, and
    // one that the core had not taken is dropped
    if (point_both && point_row == ROW_BEFORE && point_acks != 0) begin
      point_fail($sformatf("reg_ack rose %0d times for a request that both resets drop", point_acks));
    end else if (point_both && point_acks > 1) begin
      point_fail($sformatf("reg_ack rose %0d times for one access", point_acks));
    end else if (!point_both && point_acks != 1) begin
      point_fail($sformatf("reg_ack rose %0d times for one access", point_acks));
    end

    // A request executed after the reset is acknowledged after it
    if (point_row == ROW_BEFORE && point_acks > 0 && sample_ps <= point_rise_ps) begin
      point_fail($sformatf("reg_ack rose %0d ps after rst_n, too early for an execution after the reset",
                           point_ack_ps - point_rise_ps));
    end

    // A register access acknowledges at edge 5 and keeps the acknowledge
    // through a reset that acts later, so reg_ack rises at the third cfg_clk
    // edge after edge 5
    if (register_access && point_edge >= 4) begin
      edge5_ps    = clk_edge_time(5);
      expected_ps = point_request_ps + ((edge5_ps - point_request_ps) / cfg_period_ps + 3) * cfg_period_ps;
      if (point_ack_ps != expected_ps) begin
        point_fail($sformatf("reg_ack rose %0d ps after the request edge, expected %0d ps%s",
                             point_ack_ps - point_request_ps, expected_ps - point_request_ps,
                             " (third cfg_clk edge after edge 5)"));
      end
    end

    if (point_waits && (point_row == ROW_EFFECT || point_row == ROW_ACKED)) begin
      point_fail("the access was acknowledged before the reset acted, so it did not wait behind the events");
    end

    // The port holds a taken write until its memory has stored it, so the
    // next access, sent at once, already finds the new word
    if (point_chase && chase_value != data) begin
      point_fail($sformatf("READ 0x%04h right after reg_ack returned 0x%08h, expected the written 0x%08h", addr,
                           chase_value, data));
    end
  endtask

  task automatic pulse_tick();
    tick = 1'b1;
    clk_step();
    tick           = 1'b0;
    last_tick_edge = edge_count;
  endtask

  task automatic drain();
    activity = "waiting for the link senders to drain";
    to_clk_point();
    while (senders_pending() > 0) begin
      clk_step();
    end
  endtask

  task automatic wait_link_idle();
    activity = "waiting for idle links before a latency probe";
    to_clk_point();
    while (senders_pending() > 0 || !senders_hold_all_credits() || edge_count - last_output_edge < IDLE_CYCLES) begin
      clk_step();
    end
  endtask

  task automatic run_latency(input logic [63:0] first, input logic [63:0] second);
    int start_edge;
    int cycles;
    int measured;

    wait_link_idle();
    probe_in_side  = int'(first[41:40]);
    probe_out_side = int'(first[37:36]);
    probe_in_flit  = first[35:0];
    probe_out_flit = second[35:0];
    cycles         = int'(second[47:40]);
    activity       = $sformatf("latency probe %s -> %s, %0d cycles", side_name(probe_in_side),
                               side_name(probe_out_side), cycles);
    probe_state    = PROBE_WAIT_IN;
    sender_push(probe_in_side, probe_in_flit);
    start_edge     = edge_count;

    while (probe_state != PROBE_DONE) begin
      if (edge_count - start_edge > cycles + LATENCY_SLACK) begin
        if (probe_state == PROBE_WAIT_IN) begin
          fail($sformatf("LATENCY: input flit %s never entered side %s", describe(probe_in_flit),
                         side_name(probe_in_side)));
        end
        fail($sformatf("LATENCY: flit %s did not leave side %s within %0d cycles of entering side %s",
                       describe(probe_out_flit), side_name(probe_out_side), cycles + LATENCY_SLACK,
                       side_name(probe_in_side)));
      end
      clk_step();
    end

    probe_state = PROBE_OFF;
    measured    = probe_out_edge - probe_in_edge;
    if (measured != cycles) begin
      fail($sformatf("LATENCY: %s -> %s took %0d cycles, expected %0d (flit %s)", side_name(probe_in_side),
                     side_name(probe_out_side), measured, cycles, describe(probe_out_flit)));
    end
    $display("LATENCY %s -> %s %0d cycles", side_name(probe_in_side), side_name(probe_out_side), measured);
  endtask

  // The reads run in their own process, so a slow cfg_clk does not delay
  // the next TICK_AT and inflate the very figure being measured.
  task automatic sample_timestep();
    samples_pending = samples_pending + 1;
    fork
      begin
        logic [31:0] cycles_word;
        logic [31:0] events_word;
        int          allowed;
        int          excess;

        reg_read(ADDR_TS_CYCLES, cycles_word, 1'b0);
        reg_read(ADDR_TS_EVENTS, events_word, 1'b0);
        allowed = int'(events_word[15:0]) * 256 / (8 * LANES) + 128;
        excess  = int'(cycles_word[15:0]) - allowed;
        if (excess_samples == 0 || excess > excess_max) begin
          excess_max = excess;
        end
        excess_samples  = excess_samples + 1;
        samples_pending = samples_pending - 1;
        $display("SAMPLE_TS cycles %0d events %0d allowed %0d excess %0d",
                 cycles_word[15:0], events_word[15:0], allowed, excess);
      end
    join_none
  endtask

  task automatic wait_samples();
    activity = "waiting for timestep samples";
    if (samples_pending > 0) begin
      wait (samples_pending == 0);
      at_clk_point = 1'b0;
    end
  endtask

  task automatic final_check();
    int missing;
    int shown;

    missing = 0;
    shown   = 0;
    foreach (expected_count[key]) begin
      if (expected_count[key] > 0) begin
        missing = missing + expected_count[key];
        if (shown < REPORT_LIMIT) begin
          $display("  missing x%0d: %s", expected_count[key], describe_key(key));
          shown = shown + 1;
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d of %0d expected flits never arrived", missing, expected_total));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  task automatic load_cases();
    string cases_dir;
    string test_name;
    string stim_path;
    string expect_path;
    int    handle;
    int    expect_words_read;

    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    stim_path   = {cases_dir, "/", test_name, ".stim"};
    expect_path = {cases_dir, "/", test_name, ".expect"};

    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", stim_path));
    end
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", expect_path));
    end
    $fclose(handle);

    foreach (stim[index]) begin
      stim[index]         = STIM_FILL;
      expect_words[index] = EXPECT_FILL;
    end
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_words);
    if (stim[CASE_WORDS - 1] != STIM_FILL || expect_words[CASE_WORDS - 1] != EXPECT_FILL) begin
      fail($sformatf("case %s holds more than %0d words", test_name, CASE_WORDS - 1));
    end

    expect_words_read = 0;
    for (int index = 0; index < CASE_WORDS && expect_words[index] != EXPECT_FILL; index++) begin
      logic [63:0] word;
      logic [53:0] key;
      word = expect_words[index];
      expect_words_read = expect_words_read + 1;
      if (word == EXPECT_EMPTY) begin
        continue;
      end
      if (word[47:42] != '0 || word[39:36] != '0) begin
        fail($sformatf("%s word %0d (%016h) has unused bits set", expect_path, index, word));
      end
      key = {word[63:48], word[41:40], word[35:0]};
      if (expected_count.exists(key)) begin
        expected_count[key] = expected_count[key] + 1;
      end else begin
        expected_count[key] = 1;
      end
      expected_total = expected_total + 1;
    end
    if (expect_words_read == 0) begin
      fail($sformatf("%s is empty (an empty case holds one FFFFFFFFFFFFFFFF line)", expect_path));
    end
    $display("case %s: %0d expected flits", test_name, expected_total);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    foreach (in_flit[side]) begin
      in_flit[side]    = '0;
      in_valid[side]   = 1'b0;
      in_credit[side]  = 1'b0;
      out_credit[side] = 1'b0;
    end

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    clk_drive        = 0.2 * period_ns;
    cfg_reset_drive  = 0.1 * cfg_period_ns;
    cfg_master_drive = 0.2 * cfg_period_ns;

    load_cases();

    // Free-running clocks with unrelated phases
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(0.37 * cfg_period_ns + 0.071);
        forever begin
          cfg_clk = ~cfg_clk;
          #(cfg_period_ns / 2.0);
        end
      end
    join_none

    // Power-on reset of both domains. rst_n is held until cfg_rst_n has
    // been low at four cfg_clk edges, so that the core leaves reset with
    // the request level of the cfg_clk side already cleared.
    fork
      begin
        repeat (RESET_CYCLES / 2) @(posedge clk);
        armed = 1'b1;
        repeat (RESET_CYCLES / 2) @(posedge clk);
        while (cfg_reset_edges < CFG_EDGES_FIRST) begin
          @(posedge clk);
        end
        #(clk_drive);
        rst_n = 1'b1;
      end
      begin
        for (int count = 1; count <= CFG_RESET_CYCLES; count++) begin
          @(posedge cfg_clk);
          cfg_reset_edges = count;
          if (count == CFG_RESET_CYCLES / 2) begin
            cfg_armed = 1'b1;
          end
        end
        #(cfg_reset_drive);
        cfg_rst_n = 1'b1;
      end
    join
    at_clk_point = 1'b0;

    forever begin
      logic [7:0]  opcode;
      logic [31:0] read_value;

      step_word = stim[step_index];
      opcode    = step_word[63:56];
      activity  = $sformatf("opcode %02h", opcode);

      case (opcode)
        OP_END: begin
          wait_samples();
          master_wait_idle(1'b1);
          drain();
          activity = "final cycles";
          repeat (END_CYCLES) clk_step();
          final_check();
          if (point_number > 0) begin
            $display("reset window: %0d points, %0d before edge 3, %0d taken, %0d after the effect, %0d after reg_ack",
                     point_number, row_count[ROW_BEFORE], row_count[ROW_TAKEN], row_count[ROW_EFFECT],
                     row_count[ROW_ACKED]);
          end
          if (point_failures > 0) begin
            fail($sformatf("%0d reset window checks failed", point_failures));
          end
          $display("bench: %0d flits queued, %0d matched, %0d ignored, %0d register accesses, %0d cycles",
                   flits_queued, flits_matched, flits_ignored, register_accesses, edge_count);
          $display("BENCH PASS");
          $finish;
        end

        OP_WAIT: begin
          activity = $sformatf("WAIT %0d", step_word[31:0]);
          to_clk_point();
          repeat (int'(step_word[31:0])) clk_step();
        end

        OP_WRITE: begin
          if (point_armed) begin
            point_access(1'b1, step_word[47:32], step_word[31:0], read_value);
          end else begin
            reg_write(step_word[47:32], step_word[31:0]);
          end
        end

        OP_READ: begin
          if (point_armed) begin
            // A read that the reset took before its effect may return 0
            point_access(1'b0, step_word[47:32], '0, read_value);
            if (point_row == ROW_TAKEN && read_value != step_word[31:0] && read_value != '0) begin
              point_fail($sformatf("READ 0x%04h returned 0x%08h, expected 0x%08h or 0", step_word[47:32], read_value,
                                   step_word[31:0]));
            end else if (point_row != ROW_TAKEN && read_value != step_word[31:0]) begin
              point_fail($sformatf("READ 0x%04h returned 0x%08h, expected 0x%08h", step_word[47:32], read_value,
                                   step_word[31:0]));
            end
          end else begin
            reg_read(step_word[47:32], read_value, 1'b1);
            if (read_value != step_word[31:0]) begin
              check_fail($sformatf("READ 0x%04h returned 0x%08h, expected 0x%08h",
                                   step_word[47:32], read_value, step_word[31:0]));
            end
          end
        end

        OP_READX: begin
          reg_read(step_word[47:32], read_value, 1'b1);
          $display("READX 0x%04h = 0x%08h", step_word[47:32], read_value);
        end

        OP_FLIT: begin
          sender_push(int'(step_word[41:40]), step_word[35:0]);
          flits_queued = flits_queued + 1;
        end

        OP_TICK: begin
          activity = "TICK";
          to_clk_point();
          pulse_tick();
        end

        OP_TICK_AT: begin
          int target;
          activity = $sformatf("TICK_AT %0d", step_word[31:0]);
          to_clk_point();
          target = last_tick_edge + int'(step_word[31:0]);
          while (edge_count + 1 < target) begin
            clk_step();
          end
          pulse_tick();
        end

        OP_CORE_RESET: begin
          activity = $sformatf("CORE_RESET %0d", step_word[31:0]);
          to_clk_point();
          rst_n = 1'b0;
          repeat (int'(step_word[31:0])) clk_step();
          rst_n = 1'b1;
        end

        OP_CFG_RESET: begin
          activity = $sformatf("CFG_RESET %0d", step_word[31:0]);
          @(posedge cfg_clk);
          #(cfg_reset_drive);
          cfg_rst_n = 1'b0;
          repeat (int'(step_word[31:0])) @(posedge cfg_clk);
          #(cfg_reset_drive);
          cfg_rst_n       = 1'b1;
          at_clk_point    = 1'b0;
          point_reset_end = 1'b0;
        end

        OP_DRAIN: begin
          drain();
        end

        OP_HOLD_CREDIT: begin
          hold_credit[int'(step_word[41:40])] = step_word[0];
        end

        OP_LATENCY: begin
          run_latency(step_word, stim[step_index + 1]);
          step_index = step_index + 1;
        end

        OP_SAMPLE_TS: begin
          sample_timestep();
        end

        OP_IGNORE_RX: begin
          ignore_rx = step_word[0];
        end

        OP_WATCHDOG: begin
          watchdog_limit = int'(step_word[31:0]);
        end

        OP_WRITE_ASYNC: begin
          reg_write_async(step_word[47:32], step_word[31:0]);
        end

        OP_REQ_AT_RESET_END: begin
          req_at_reset_end = 1'b1;
        end

        OP_FIGURE: begin
          wait_samples();
          if (excess_samples == 0) begin
            fail("FIGURE requested with no SAMPLE_TS taken");
          end
          $display("FIGURE timestep_excess_cycles %0d", excess_max);
        end

        OP_EXPECT_STATUS: begin
          logic [31:0] mask;
          logic [31:0] value;
          mask  = step_word[31:0];
          value = stim[step_index + 1][31:0];
          reg_read(ADDR_STATUS, read_value, 1'b1);
          if ((read_value & mask) != value) begin
            check_fail($sformatf("STATUS 0x%08h, masked with 0x%08h gives 0x%08h, expected 0x%08h",
                                 read_value, mask, read_value & mask, value));
          end
          step_index = step_index + 1;
        end

        OP_RESET_AT: begin
          point_armed = 1'b1;
          point_open  = 1'b1;
          point_edge  = int'($signed(step_word[39:32]));
          point_low   = int'(step_word[15:0]);
          point_waits = step_word[48];
          point_chase = step_word[49];
          point_both  = step_word[50];
          if (point_low == 0) begin
            fail("RESET_AT with no cycle low");
          end
        end

        // A wide word that the reset left open reads whole, all old or all new
        OP_READ_EITHER: begin
          logic [31:0] old_value;
          logic [31:0] new_value;
          int          choice;
          bit          accepted;
          string       expected_text;
          old_value = step_word[31:0];
          new_value = stim[step_index + 1][31:0];
          if (point_row == ROW_NONE) begin
            fail("READ_EITHER before any reset window point");
          end
          reg_read(step_word[47:32], read_value, 1'b1);
          choice = (read_value == new_value) ? 1 : (read_value == old_value) ? 0 : -1;
          case (point_row)
            ROW_BEFORE: accepted = (choice == 0);
            ROW_TAKEN:  accepted = (choice >= 0) && (point_choice < 0 || choice == point_choice);
            default:    accepted = (choice == 1);
          endcase
          if (!accepted) begin
            case (point_row)
              ROW_BEFORE: expected_text = "the old";
              ROW_TAKEN:  expected_text = "either, the same for the whole word";
              default:    expected_text = "the new";
            endcase
            point_fail($sformatf("READ 0x%04h returned 0x%08h (old 0x%08h, new 0x%08h), expected %s",
                                 step_word[47:32], read_value, old_value, new_value, expected_text));
          end
          if (point_choice < 0) begin
            point_choice = choice;
          end
          step_index = step_index + 1;
        end

        default: begin
          if (step_word == STIM_FILL) begin
            fail("stimulus ended without END");
          end
          fail($sformatf("unknown opcode %02h", opcode));
        end
      endcase

      step_index = step_index + 1;
    end
  end

endmodule
