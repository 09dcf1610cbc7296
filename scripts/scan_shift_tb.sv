`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"  // chain_length()

  localparam int PATTERN = 300;
  localparam int MAX_LENGTH = 4096;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] applied [0:MAX_LENGTH + PATTERN];
  logic [31:0] lfsr = 32'h1234_5679;
  int         longest = 0;
  int         length [8];
  logic       chain_parity [8];
  int         errors [8];
  int         checked [8];

  // Both clocks run at the shift period, rising together.
  mie dut (
    .core_clk   (clock),
    .cfg_clk    (clock),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clock = ~clock;

  // A flop's QN is its SI inverted, so a chain of odd length inverts the pattern.
  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      length[chain] = chain_length(chain);
      chain_parity[chain] = length[chain][0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("FAIL chain lengths out of range (longest %0d)", longest);
      $fatal(1);
    end

    for (int cycle = 0; cycle <= longest + PATTERN; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (applied[cycle - length[chain]][chain] ^ chain_parity[chain])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       applied[cycle - length[chain]][chain] ^ chain_parity[chain]);
            end
            errors[chain]++;
          end
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      applied[cycle] = lfsr[7:0] ^ lfsr[15:8];
      scan_in = applied[cycle];
    end

    for (int chain = 0; chain < 8; chain++) begin
      if (errors[chain] || checked[chain] != PATTERN) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits shifted through", chain, length[chain], PATTERN);
      end
    end
    for (int chain = 0; chain < 8; chain++) begin
      if (errors[chain] || checked[chain] != PATTERN) begin
        $fatal(1, "scan shift failed");
      end
    end
    $display("scan shift: passed");
    $finish;
  end

endmodule
