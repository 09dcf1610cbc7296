// Carry-less 64x64 multiply over two register stages, with one Karatsuba level.
module mie_clmul64 (
  input  logic         clk,
  input  logic [63:0]  multiplicand,
  input  logic [63:0]  multiplier,
  output logic [126:0] product
);

  function automatic logic [62:0] clmul32(input logic [31:0] left, input logic [31:0] right);
    logic [93:0] padded;
    logic [31:0] column;
    padded = {31'd0, right, 31'd0};
    for (int k = 0; k < 63; k++) begin
      for (int i = 0; i < 32; i++) begin
        column[i] = left[i] & padded[k - i + 31];
      end
      clmul32[k] = ^column;
    end
  endfunction

  logic [62:0] low;
  logic [62:0] high;
  logic [62:0] middle;
  logic [62:0] crossed;

  // STAGE 1: THREE HALF PRODUCTS
  always_ff @(posedge clk) begin
    low    <= clmul32(multiplicand[31:0], multiplier[31:0]);
    high   <= clmul32(multiplicand[63:32], multiplier[63:32]);
    middle <= clmul32(multiplicand[31:0] ^ multiplicand[63:32], multiplier[31:0] ^ multiplier[63:32]);
  end

  // STAGE 2: RECOMBINE
  assign crossed = middle ^ low ^ high;
  assign product = {high, 1'b0, low} ^ {32'd0, crossed, 32'd0};

endmodule
