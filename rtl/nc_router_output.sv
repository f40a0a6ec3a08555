// ---------------------------------------------------------------------------
// nc_router_output.sv    Router output round-robin arbiter and crossbar
// ---------------------------------------------------------------------------

module nc_router_output
  import nc_pkg::*;
#(
  parameter int INPUTS = 5
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic [INPUTS-1:0]                 request,
  input  logic                              enable,
  input  logic [INPUTS-1:0][FLIT_WIDTH-1:0] flits,

  output logic [INPUTS-1:0]                 grant,
  output logic                              grant_valid,
  output logic [FLIT_WIDTH-1:0]             grant_flit
);

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------

  // Inputs above the last winner are tried first, so the last winner ends
  // up with the lowest priority.
  logic [INPUTS-1:1] priority_mask;
  logic [INPUTS-1:0] masked_request;
  logic [INPUTS-1:0] candidates;
  logic [INPUTS-1:0] pick;
  logic              found;

  assign masked_request = request & {priority_mask, 1'b0};
  assign candidates     = (masked_request != '0) ? masked_request : request;

  always_comb begin
    pick  = '0;
    found = 1'b0;
    for (int i = 0; i < INPUTS; i++) begin
      if (candidates[i] && !found) begin
        pick[i] = 1'b1;
        found   = 1'b1;
      end
    end
  end

  assign grant       = enable ? pick : '0;
  assign grant_valid = enable && (request != '0);

  logic [INPUTS-1:1] mask_next;
  logic              passed;

  always_comb begin
    passed = pick[0];
    for (int i = 1; i < INPUTS; i++) begin
      mask_next[i] = passed;
      passed       = passed | pick[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end
    else if (grant_valid) begin
      priority_mask <= mask_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  always_comb begin
    grant_flit = '0;
    for (int i = 0; i < INPUTS; i++) begin
      grant_flit = grant_flit | ({FLIT_WIDTH{grant[i]}} & flits[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  grant_one_hot : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (grant & (grant - 1'b1)) == '0
  );

endmodule
