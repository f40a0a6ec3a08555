// ---------------------------------------------------------------------------
// nc_link_sender.sv    Neighbour link sender with credit flow control
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module nc_link_sender #(
  parameter string SIDE = "N"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  real         drive_delay,
  output logic [35:0] flit,
  output logic        valid,
  input  logic        credit
);

  localparam int DEPTH = 8;

  logic [35:0] queue [$];
  int          credits     = DEPTH;
  int          edge_count  = 0;
  int          sent_count  = 0;
  logic [3:0]  reset_history = 4'b0000;

  initial begin
    flit  = '0;
    valid = 1'b0;
  end

  // Sequencer access
  function automatic void push(input logic [35:0] value);
    queue.push_back(value);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic int credits_held();
    return credits;
  endfunction

  // Neighbour reset and credit accounting
  // reset_history[k] is rst_n as sampled k edges ago. The neighbour may
  // present a flit in the first cycle after its reset releases, which is the
  // cycle after the second rising edge once rst_n is high. Credit pulses that
  // describe buffer slots from before the core's reset are discarded.
  always @(posedge clk) begin
    logic        credit_seen;
    logic        next_valid;
    logic [35:0] next_flit;

    edge_count    = edge_count + 1;
    reset_history = {reset_history[2:0], rst_n};
    credit_seen   = credit;
    next_valid    = 1'b0;
    next_flit     = 36'({$urandom(), $urandom()});

    if (armed && credit_seen && !reset_history[3]) begin
      $display("BENCH FAIL link %s: mesh_%s_in_credit pulsed during reset (edge %0d)",
               SIDE, SIDE, edge_count);
      $fatal(1);
    end

    if (!reset_history[1] || !reset_history[2]) begin
      credits = DEPTH;
    end else if (credit_seen) begin
      credits = credits + 1;
      if (credits > DEPTH) begin
        $display("BENCH FAIL link %s: more credits returned than flits sent (%0d held, edge %0d, %0d flits sent)",
                 SIDE, credits, edge_count, sent_count);
        $fatal(1);
      end
    end

    if (reset_history[1] && queue.size() > 0 && credits > 0) begin
      next_flit  = queue.pop_front();
      next_valid = 1'b1;
      credits    = credits - 1;
      sent_count = sent_count + 1;
    end

    // Idle cycles carry random flit bits, which the core must ignore
    #(drive_delay);
    valid = next_valid;
    flit  = next_flit;
  end

endmodule
