// Per-context accumulation of the unreduced MAC sum, reduction, pad and tag.
module mie_mac_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [4:0]   read_context,
  input  logic         accumulate_valid,
  input  logic [4:0]   accumulate_context,
  input  logic         accumulate_first,
  input  logic         accumulate_last,
  input  logic [126:0] product,
  input  logic         pad_write_valid,
  input  logic [4:0]   pad_write_context,
  input  logic [63:0]  pad_write_data,
  output logic         tag_valid,
  output logic [4:0]   tag_context,
  output logic [63:0]  tag
);

  // The top 11 bits of the sum macros and 28 of the pad macros are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [137:0] stored_sum;
  logic [91:0]  stored_pad;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [137:0] write_sum;
  logic [91:0]  write_pad;
  logic [126:0] prior;
  logic [126:0] next_sum;
  logic         bypass;
  logic         sum_valid;
  logic         sum_last;
  logic [4:0]   sum_context;
  logic [126:0] sum;
  logic         sum_clk;
  logic         tag_clk;
  logic [66:0]  fold;
  logic [6:0]   refold;
  logic [63:0]  reduced;

  // CONTEXT SUMS
  // The sum is read a cycle ahead of its update. The beat one ahead writes in
  // that same cycle and the macro returns the old word, so its sum is bypassed.
  assign write_sum = {11'd0, next_sum};

  for (genvar i = 0; i < 3; i++) begin : g_sum
    mie_regfile_1r1w #(
      .WORDS (32),
      .BITS  (46)
    ) sums (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_valid),
      .read_address  (read_context),
      .read_data     (stored_sum[46*i +: 46]),
      .write_enable  (accumulate_valid),
      .write_address (accumulate_context),
      .write_data    (write_sum[46*i +: 46])
    );
  end

  assign bypass = sum_valid && sum_context == accumulate_context;

  always_comb begin
    if (accumulate_first) begin
      prior = '0;
    end else if (bypass) begin
      prior = sum;
    end else begin
      prior = stored_sum[126:0];
    end
  end

  assign next_sum = prior ^ product;

  // SUM REGISTER
  mie_clock_gate sum_gate (
    .clk       (clk),
    .enable    (accumulate_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum         <= next_sum;
    sum_context <= accumulate_context;
    sum_last    <= accumulate_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      sum_valid <= accumulate_valid;
      tag_valid <= sum_valid && sum_last;
    end
  end

  // PADS
  assign write_pad = {28'd0, pad_write_data};

  for (genvar i = 0; i < 2; i++) begin : g_pad
    mie_regfile_1r1w #(
      .WORDS (32),
      .BITS  (46)
    ) pads (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (accumulate_valid && accumulate_last),
      .read_address  (accumulate_context),
      .read_data     (stored_pad[46*i +: 46]),
      .write_enable  (pad_write_valid),
      .write_address (pad_write_context),
      .write_data    (write_pad[46*i +: 46])
    );
  end

  // REDUCTION MOD X^64 + X^4 + X^3 + X + 1
  assign fold = {4'd0, sum[126:64]}
              ^ {3'd0, sum[126:64], 1'b0}
              ^ {1'd0, sum[126:64], 3'b0}
              ^ {sum[126:64], 4'b0};
  assign refold = {4'd0, fold[66:64]}
                ^ {3'd0, fold[66:64], 1'b0}
                ^ {1'd0, fold[66:64], 3'b0}
                ^ {fold[66:64], 4'b0};
  assign reduced = sum[63:0] ^ fold[63:0] ^ {57'd0, refold};

  // TAG
  mie_clock_gate tag_gate (
    .clk       (clk),
    .enable    (sum_valid && sum_last),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag         <= reduced ^ stored_pad[63:0];
    tag_context <= sum_context;
  end

endmodule
