// Two carry-less multiply lanes that form the unreduced sum of one beat.
module mie_mac_lanes (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [127:0] data,
  input  logic [127:0] powers,
  output logic [126:0] sum
);

  logic         lane_clk;
  logic [126:0] even_product;
  logic [126:0] odd_product;

  mie_clock_gate lane_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  mie_clmul64 even_lane (
    .clk          (lane_clk),
    .multiplicand (data[63:0]),
    .multiplier   (powers[63:0]),
    .product      (even_product)
  );

  mie_clmul64 odd_lane (
    .clk          (lane_clk),
    .multiplicand (data[127:64]),
    .multiplier   (powers[127:64]),
    .product      (odd_product)
  );

  assign sum = even_product ^ odd_product;

endmodule
