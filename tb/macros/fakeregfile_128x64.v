// Behavioural model of the kit macro fakeregfile_128x64, with the pin names of its LEF.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  integer    i;

  // WRITE PORT
  // An unknown enable or address makes the whole array unknown.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (^{wen_in, waddr_in} === 1'bx)) begin
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= {64{1'bx}};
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
      rdata_out <= {64{1'bx}};
  end

endmodule
