// Behavioural model of the kit macro fakeregfile_32x46, with the pin names of its LEF.
module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
);

  reg [45:0] mem [0:31];
  integer    i;

  // WRITE PORT
  // An unknown enable or address makes the whole array unknown.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (^{wen_in, waddr_in} === 1'bx)) begin
      for (i = 0; i < 32; i = i + 1)
        mem[i] <= {46{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read in the cycle of a write to the same word returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
