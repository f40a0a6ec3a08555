// ---------------------------------------------------------------------------
// nc_multiplier.sv    Two-stage signed by unsigned 8-bit multiplier
// ---------------------------------------------------------------------------

module nc_multiplier (
  input  logic        clk,
  input  logic [7:0]  weight,
  input  logic [7:0]  operand,
  output logic [15:0] product
);

  // 3:2 compressor over whole rows, carries moved up one bit and
  // the carry out of bit 15 dropped
  function automatic logic [31:0] compress(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c
  );
    logic [15:0] row_sum;
    logic [14:0] row_carry;
    row_sum   = a ^ b ^ c;
    row_carry = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
    return {row_carry, 1'b0, row_sum};
  endfunction

  // Partial products
  // The weight is signed and the operand unsigned. Each row holds the
  // inverted sign product in its top bit, and the constant row 0x8080
  // takes back the 2^(j+7) that each inversion adds.
  logic [15:0] rows [9];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[j]          = '0;
      rows[j][j +: 7]  = weight[6:0] & {7{operand[j]}};
      rows[j][j + 7]   = ~(weight[7] & operand[j]);
    end
    rows[8] = 16'h8080;
  end

  // Reduction tree, nine rows to two
  logic [31:0] level1 [3];
  logic [31:0] level2 [2];
  logic [31:0] level3;
  logic [31:0] level4;

  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level1[2] = compress(rows[6], rows[7], rows[8]);

  assign level2[0] = compress(level1[0][15:0], level1[0][31:16], level1[1][15:0]);
  assign level2[1] = compress(level1[1][31:16], level1[2][15:0], level1[2][31:16]);

  assign level3 = compress(level2[0][15:0], level2[0][31:16], level2[1][15:0]);

  assign level4 = compress(level3[15:0], level3[31:16], level2[1][31:16]);

  // S4 carry-save register
  // Carry bits 0 to 4 and 15 of this tree are 0 for every input, so only
  // bits 5 to 14 are stored.
  logic [15:0] partial_sum;
  logic [14:5] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum   <= level4[15:0];
    partial_carry <= level4[30:21];
  end

  // S5 product register
  always_ff @(posedge clk) begin
    product <= partial_sum + {1'b0, partial_carry, 5'b0};
  end

endmodule
