// Unit testbench of the carry-less multiplier against a bit-serial reference.
`timescale 1ns / 1ps
module mie_clmul64_tb;

  logic         clk = 1'b0;
  logic [63:0]  multiplicand = '0;
  logic [63:0]  multiplier = '0;
  logic [126:0] product;
  logic [126:0] expected;
  int           errors = 0;

  always #0.5 clk = !clk;

  mie_clmul64 dut (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  function automatic logic [126:0] reference(input logic [63:0] a, input logic [63:0] b);
    logic [126:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) begin
        result = result ^ (127'(a) << i);
      end
    end
    return result;
  endfunction

  task automatic check(input logic [63:0] a, input logic [63:0] b);
    @(negedge clk);
    multiplicand = a;
    multiplier = b;
    expected = reference(a, b);
    @(negedge clk);
    if (product !== expected) begin
      $display("BENCH FAIL %h x %h gave %h, expected %h", a, b, product, expected);
      errors++;
    end
  endtask

  initial begin
    check('1, '1);
    check(64'h1, 64'h8000000000000000);
    check(64'h8000000000000000, 64'h8000000000000000);
    check(64'hffffffff00000000, 64'h00000000ffffffff);
    for (int i = 0; i < 64; i++) begin
      check(64'h1 << i, {$urandom, $urandom});
      check({$urandom, $urandom}, 64'h1 << i);
    end
    repeat ($test$plusargs("quick") ? 200 : 2000) check({$urandom, $urandom}, {$urandom, $urandom});
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
