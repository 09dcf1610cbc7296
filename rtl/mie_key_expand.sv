// SM4 key schedule that writes one round key a cycle into the bank of a key slot.
module mie_key_expand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic         load_slot,
  input  logic [127:0] load_key,
  output logic         load_done,
  input  logic         read_slot,
  input  logic [4:0]   read_index,
  output logic [31:0]  read_key
);

  localparam logic [127:0] FK = 128'ha3b1bac6_56aa3350_677d9197_b27022dc;

  logic         busy;
  logic         slot;
  logic [4:0]   round;
  logic         writing;
  logic [4:0]   write_round;
  logic [31:0]  constant;
  logic [127:0] key_state;
  logic [127:0] next_key_state;
  logic         key_clk;
  logic [63:0]  bank_clk;
  logic [31:0]  round_keys [64];

  // SEQUENCE
  // Each round key is written to its bank from the key state a cycle after it
  // is formed, which keeps the 64-way bank fanout out of the round path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      slot      <= 1'b0;
      writing   <= 1'b0;
      load_done <= 1'b0;
    end else begin
      writing   <= busy;
      load_done <= writing && write_round == 5'd31;
      if (load_valid) begin
        busy <= 1'b1;
        slot <= load_slot;
      end else if (busy) begin
        busy <= round != 5'd31;
      end
    end
  end

  // The round counters are used only while busy or writing, so they have no reset, which keeps
  // the late core reset off the round constants.
  always_ff @(posedge clk) begin
    write_round <= round;
    if (load_valid) begin
      round <= 5'd0;
    end else if (busy) begin
      round <= round + 5'd1;
    end
  end

  // ROUND CONSTANTS
  always_comb begin
    case (round)
      5'd0: constant = 32'h00070e15;
      5'd1: constant = 32'h1c232a31;
      5'd2: constant = 32'h383f464d;
      5'd3: constant = 32'h545b6269;
      5'd4: constant = 32'h70777e85;
      5'd5: constant = 32'h8c939aa1;
      5'd6: constant = 32'ha8afb6bd;
      5'd7: constant = 32'hc4cbd2d9;
      5'd8: constant = 32'he0e7eef5;
      5'd9: constant = 32'hfc030a11;
      5'd10: constant = 32'h181f262d;
      5'd11: constant = 32'h343b4249;
      5'd12: constant = 32'h50575e65;
      5'd13: constant = 32'h6c737a81;
      5'd14: constant = 32'h888f969d;
      5'd15: constant = 32'ha4abb2b9;
      5'd16: constant = 32'hc0c7ced5;
      5'd17: constant = 32'hdce3eaf1;
      5'd18: constant = 32'hf8ff060d;
      5'd19: constant = 32'h141b2229;
      5'd20: constant = 32'h30373e45;
      5'd21: constant = 32'h4c535a61;
      5'd22: constant = 32'h686f767d;
      5'd23: constant = 32'h848b9299;
      5'd24: constant = 32'ha0a7aeb5;
      5'd25: constant = 32'hbcc3cad1;
      5'd26: constant = 32'hd8dfe6ed;
      5'd27: constant = 32'hf4fb0209;
      5'd28: constant = 32'h10171e25;
      5'd29: constant = 32'h2c333a41;
      5'd30: constant = 32'h484f565d;
      5'd31: constant = 32'h646b7279;
    endcase
  end

  // KEY STATE
  mie_sm4_round #(
    .KEY_SCHEDULE (1'b1)
  ) schedule_round (
    .state      (key_state),
    .round_key  (constant),
    .next_state (next_key_state)
  );

  mie_clock_gate key_gate (
    .clk       (clk),
    .enable    (load_valid || busy),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (busy) begin
      key_state <= next_key_state;
    end else begin
      key_state <= load_key ^ FK;
    end
  end

  // ROUND-KEY BANKS
  for (genvar i = 0; i < 64; i++) begin : g_bank
    logic [31:0] word;

    mie_clock_gate word_gate (
      .clk       (clk),
      .enable    (writing && {slot, write_round} == 6'(i)),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[i])
    );

    always_ff @(posedge bank_clk[i]) begin
      word <= key_state[31:0];
    end

    assign round_keys[i] = word;
  end

  assign read_key = round_keys[{read_slot, read_index}];

endmodule
