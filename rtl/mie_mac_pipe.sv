// Carter-Wegman MAC pipeline taking one beat a cycle and giving each chunk's tag.
module mie_mac_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [4:0]   beat_context,
  input  logic [5:0]   beat_index,
  input  logic         beat_slot,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic         tag_valid,
  output logic [4:0]   tag_context,
  output logic [63:0]  tag,
  input  logic         pad_write_valid,
  input  logic [4:0]   pad_write_context,
  input  logic [63:0]  pad_write_data,
  input  logic         powers_write_valid,
  input  logic [5:0]   powers_write_address,
  input  logic [255:0] powers_write_data
);

  logic         beat_clk;
  logic         lane_valid;
  logic [4:0]   lane_context;
  logic         lane_first;
  logic         lane_last;
  logic         lane_odd;
  logic [127:0] lane_data;
  logic [255:0] power_word;
  logic [127:0] powers;
  logic [126:0] beat_sum;
  logic         product_valid;
  logic [4:0]   product_context;
  logic         product_first;
  logic         product_last;

  // KEY POWERS
  mie_key_powers key_powers (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_valid    (beat_valid),
    .read_address  ({beat_slot, beat_index[5:1]}),
    .write_valid   (powers_write_valid),
    .write_address (powers_write_address),
    .write_data    (powers_write_data),
    .read_data     (power_word)
  );

  // BEAT REGISTER
  mie_clock_gate beat_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    lane_context <= beat_context;
    lane_first   <= beat_index == 6'd0;
    lane_last    <= beat_last;
    lane_odd     <= beat_index[0];
    lane_data    <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      lane_valid    <= beat_valid;
      product_valid <= lane_valid;
    end
  end

  // MULTIPLY LANES
  assign powers = lane_odd ? power_word[255:128] : power_word[127:0];

  mie_mac_lanes lanes (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lane_valid),
    .data    (lane_data),
    .powers  (powers),
    .sum     (beat_sum)
  );

  always_ff @(posedge clk) begin
    product_context <= lane_context;
    product_first   <= lane_first;
    product_last    <= lane_last;
  end

  // ACCUMULATE, REDUCE AND PAD
  mie_mac_accum accumulator (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_valid         (lane_valid && !lane_first),
    .read_context       (lane_context),
    .accumulate_valid   (product_valid),
    .accumulate_context (product_context),
    .accumulate_first   (product_first),
    .accumulate_last    (product_last),
    .product            (beat_sum),
    .pad_write_valid    (pad_write_valid),
    .pad_write_context  (pad_write_context),
    .pad_write_data     (pad_write_data),
    .tag_valid          (tag_valid),
    .tag_context        (tag_context),
    .tag                (tag)
  );

endmodule
