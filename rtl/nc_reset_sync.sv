// ---------------------------------------------------------------------------
// nc_reset_sync.sv    Reset synchronizer, asynchronous pin to synchronous reset
// ---------------------------------------------------------------------------

module nc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // The pin is sampled as data, so both stages stay free of resets and
  // the release and the assertion each take two edges.
  logic meta;
  logic settled;

  always_ff @(posedge clk) begin
    meta    <= rst_n_in;
    settled <= meta;
  end

  assign rst = ~settled;

endmodule
