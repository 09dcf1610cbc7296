// SM4 pad generator running one round a cycle, with the key schedule beside it.
module mie_pad_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         key_load_valid,
  input  logic         key_load_slot,
  input  logic [127:0] key_load_key,
  output logic         key_load_done,
  input  logic         pad_request_valid,
  output logic         pad_request_ready,
  input  logic [4:0]   pad_request_context,
  input  logic         pad_request_slot,
  input  logic [127:0] pad_request_nonce,
  output logic         pad_write_valid,
  output logic [4:0]   pad_write_context,
  output logic [63:0]  pad_write_data
);

  logic         busy;
  logic         loading;
  logic [4:0]   round;
  logic [4:0]   next_round;
  logic         request_fire;
  logic         pad_slot;
  logic         read_slot;
  logic [4:0]   read_index;
  logic [31:0]  read_key;
  logic [31:0]  round_key;
  logic [127:0] state;
  logic [127:0] next_state;
  logic         state_clk;

  assign pad_request_ready = !busy && !loading;
  assign request_fire = pad_request_valid && pad_request_ready;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      loading         <= 1'b0;
      round           <= 5'd0;
      next_round      <= 5'd1;
      pad_write_valid <= 1'b0;
    end else begin
      pad_write_valid <= busy && round == 5'd31;
      if (key_load_valid) begin
        loading <= 1'b1;
      end else if (key_load_done) begin
        loading <= 1'b0;
      end
      if (request_fire) begin
        busy       <= 1'b1;
        round      <= 5'd0;
        next_round <= 5'd1;
      end else if (busy) begin
        busy       <= round != 5'd31;
        round      <= next_round;
        next_round <= next_round + 5'd1;
      end
    end
  end

  // KEY SCHEDULE AND ROUND KEYS
  // The next round key is fetched a cycle ahead, so the bank multiplexer stays
  // out of the round path. The index of the next round has its own counter, to
  // keep the increment off the multiplexer select.
  assign read_slot = busy ? pad_slot : pad_request_slot;
  assign read_index = busy ? next_round : 5'd0;

  mie_key_expand schedule (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load_valid (key_load_valid),
    .load_slot  (key_load_slot),
    .load_key   (key_load_key),
    .load_done  (key_load_done),
    .read_slot  (read_slot),
    .read_index (read_index),
    .read_key   (read_key)
  );

  // CIPHER STATE
  mie_sm4_round cipher_round (
    .state      (state),
    .round_key  (round_key),
    .next_state (next_state)
  );

  mie_clock_gate state_gate (
    .clk       (clk),
    .enable    (request_fire || busy),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    round_key <= read_key;
    if (busy) begin
      state <= next_state;
    end else begin
      state             <= pad_request_nonce;
      pad_slot          <= pad_request_slot;
      pad_write_context <= pad_request_context;
    end
  end

  // PAD
  // After 32 rounds the state holds X32 to X35; the pad is X35 followed by X34.
  assign pad_write_data = {state[31:0], state[63:32]};

endmodule
