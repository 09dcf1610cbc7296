// Tensor table: descriptors and version words in four macros, valid bits in flops.
module mie_tensor_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_read_valid,
  input  logic [8:0]  desc_read_tensor,
  output logic        desc_tensor_valid,
  output logic [21:0] desc_base,
  output logic [21:0] desc_length,
  output logic        desc_slot,
  input  logic        version_read_valid,
  input  logic [8:0]  version_read_tensor,
  output logic        version_read_ready,
  output logic [55:0] version,
  output logic        version_slot,
  input  logic        command_valid,
  input  logic [3:0]  command_op,
  input  logic [8:0]  command_tensor,
  input  logic        command_slot,
  input  logic [21:0] command_base,
  input  logic [21:0] command_length,
  input  logic [55:0] command_version,
  output logic        command_done,
  output logic        command_failed
);

  localparam logic [3:0] TENSOR_SET   = 4'd1;
  localparam logic [3:0] TENSOR_CLEAR = 4'd2;
  localparam logic [3:0] BUMP         = 4'd3;

  logic         set_command;
  logic         clear_command;
  logic         bump_command;
  logic         bump_read;
  logic         bump_write;
  logic         bump_valid;
  logic         bump_slot;
  logic [8:0]   bump_tensor;
  logic         bump_clk;
  logic [43:0]  bump_descriptor;
  logic [55:0]  bump_version;
  logic [511:0] tensor_valid;
  logic [8:0]   select_tensor;
  logic [8:0]   selected_tensor;
  logic         selected_valid;
  logic         desc_high;
  logic         version_high;

  logic         desc_enable;
  logic         desc_write;
  logic [8:0]   desc_tensor;
  logic [63:0]  desc_write_word;
  logic [63:0]  desc_read_word [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  desc_word;                        // bits 63:45 spare
  logic [63:0]  version_word;                     // bits 63:57 spare
  /* verilator lint_on UNUSEDSIGNAL */

  logic         version_enable;
  logic         version_write;
  logic [8:0]   version_tensor;
  logic [63:0]  version_write_word;
  logic [63:0]  version_read_word [2];

  assign set_command = command_valid && command_op == TENSOR_SET;
  assign clear_command = command_valid && command_op == TENSOR_CLEAR;
  assign bump_command = command_valid && command_op == BUMP;

  // COMMAND SEQUENCE
  // A bump reads both words in the command cycle, holds them in flops in the
  // next and writes them back in the third, if the tensor was valid. The flops
  // keep the macro output away from the version increment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bump_read      <= 1'b0;
      bump_write     <= 1'b0;
      bump_valid     <= 1'b0;
      bump_slot      <= 1'b0;
      bump_tensor    <= 9'd0;
      command_done   <= 1'b0;
      command_failed <= 1'b0;
    end else begin
      bump_read      <= bump_command;
      bump_write     <= bump_read;
      command_done   <= (command_valid && !bump_command) || bump_write;
      command_failed <= bump_write && !bump_valid;
      if (bump_read) begin
        bump_valid <= selected_valid;
      end
      if (bump_command) begin
        bump_slot   <= command_slot;
        bump_tensor <= command_tensor;
      end
    end
  end

  mie_clock_gate bump_gate (
    .clk       (clk),
    .enable    (bump_read),
    .scan_en   (scan_en),
    .gated_clk (bump_clk)
  );

  always_ff @(posedge bump_clk) begin
    bump_descriptor <= desc_word[43:0];
    bump_version    <= version_word[55:0];
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tensor_valid <= '0;
    end else if (set_command) begin
      tensor_valid[command_tensor] <= 1'b1;
    end else if (clear_command) begin
      tensor_valid[command_tensor] <= 1'b0;
    end
  end

  assign select_tensor = command_valid ? command_tensor : desc_read_tensor;

  // The valid bit is looked up in the cycle after the read, from a registered tensor number, to
  // keep the wide multiplexer off the request pick. A set or clear never falls between the two,
  // because commands and requests are taken one at a time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_tensor <= '0;
    end else begin
      selected_tensor <= select_tensor;
    end
  end

  assign selected_valid = tensor_valid[selected_tensor];

  assign desc_tensor_valid = selected_valid;

  // DESCRIPTOR PORT
  always_comb begin
    desc_enable = 1'b0;
    desc_write = 1'b0;
    desc_tensor = desc_read_tensor;
    desc_write_word = {19'd0, command_slot, command_length, command_base};
    if (bump_write) begin
      desc_enable = bump_valid;
      desc_write = 1'b1;
      desc_tensor = bump_tensor;
      desc_write_word = {19'd0, bump_slot, bump_descriptor};
    end else if (set_command || bump_command) begin
      desc_enable = 1'b1;
      desc_write = set_command;
      desc_tensor = command_tensor;
    end else if (desc_read_valid) begin
      desc_enable = 1'b1;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_desc
    mie_sram_1rw #(
      .WORDS (256),
      .BITS  (64)
    ) descriptors (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (desc_enable && desc_tensor[8] == 1'(i)),
      .write      (desc_write),
      .address    (desc_tensor[7:0]),
      .write_data (desc_write_word),
      .read_data  (desc_read_word[i])
    );
  end

  always_ff @(posedge clk) begin
    if (desc_enable) begin
      desc_high <= desc_tensor[8];
    end
  end

  assign desc_word = desc_read_word[desc_high];
  assign desc_base = desc_word[21:0];
  assign desc_length = desc_word[43:22];
  assign desc_slot = desc_word[44];

  // VERSION PORT
  assign version_read_ready = !set_command && !bump_command && !bump_write;

  always_comb begin
    version_enable = 1'b0;
    version_write = 1'b0;
    version_tensor = version_read_tensor;
    version_write_word = {7'd0, command_slot, command_version};
    if (bump_write) begin
      version_enable = bump_valid;
      version_write = 1'b1;
      version_tensor = bump_tensor;
      version_write_word = {7'd0, bump_slot, bump_version + 56'd1};
    end else if (set_command || bump_command) begin
      version_enable = 1'b1;
      version_write = set_command;
      version_tensor = command_tensor;
    end else if (version_read_valid) begin
      version_enable = 1'b1;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_version
    mie_sram_1rw #(
      .WORDS (256),
      .BITS  (64)
    ) versions (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (version_enable && version_tensor[8] == 1'(i)),
      .write      (version_write),
      .address    (version_tensor[7:0]),
      .write_data (version_write_word),
      .read_data  (version_read_word[i])
    );
  end

  always_ff @(posedge clk) begin
    if (version_enable) begin
      version_high <= version_tensor[8];
    end
  end

  assign version_word = version_read_word[version_high];
  assign version = version_word[55:0];
  assign version_slot = version_word[56];

endmodule
