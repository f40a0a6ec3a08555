// ---------------------------------------------------------------------------
// nc_link_receiver.sv    Neighbour link receiver returning credits
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module nc_link_receiver #(
  parameter string SIDE = "N"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic armed,
  input  real  drive_delay,
  input  logic valid,
  input  logic hold,
  output logic credit
);

  localparam int DEPTH = 8;

  int         available     = DEPTH;
  int         owed          = 0;
  int         edge_count    = 0;
  int         received      = 0;
  logic [3:0] reset_history = 4'b0000;

  initial begin
    credit = 1'b0;
  end

  // Credit mirror of the core's output port
  // reset_history[k] is rst_n as sampled k edges ago. The core and this
  // neighbour clear their link registers at an edge when rst_n was low two
  // edges before, so out_valid must be low when it was low three edges before.
  always @(posedge clk) begin
    logic valid_seen;
    logic next_credit;

    edge_count    = edge_count + 1;
    reset_history = {reset_history[2:0], rst_n};
    valid_seen    = valid;
    next_credit   = 1'b0;

    if (armed && valid_seen && !reset_history[3]) begin
      $display("BENCH FAIL link %s: mesh_%s_out_valid high during reset (edge %0d)",
               SIDE, SIDE, edge_count);
      $fatal(1);
    end

    if (!reset_history[2]) begin
      available = DEPTH;
      owed      = 0;
    end else if (armed) begin
      if (valid_seen) begin
        if (available == 0) begin
          $display("BENCH FAIL link %s: flit sent on mesh_%s_out without a credit (edge %0d, %0d flits received, %0d credits owed)",
                   SIDE, SIDE, edge_count, received, owed);
          $fatal(1);
        end
        available = available - 1;
        owed      = owed + 1;
        received  = received + 1;
      end
      if (!hold && owed > 0) begin
        next_credit = 1'b1;
        owed        = owed - 1;
        available   = available + 1;
      end
    end

    #(drive_delay);
    credit = next_credit;
  end

endmodule
