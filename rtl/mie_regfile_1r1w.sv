// Two-port register file wrapper over the kit macros, disabled during scan shift.
module mie_regfile_1r1w #(
  parameter  int WORDS = 32,
  parameter  int BITS  = 46,
  localparam int AW    = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            read_enable,
  input  logic [AW-1:0]   read_address,
  output logic [BITS-1:0] read_data,
  input  logic            write_enable,
  input  logic [AW-1:0]   write_address,
  input  logic [BITS-1:0] write_data
);

  logic port_read;
  logic port_write;

  // Shifting must leave the tables alone, so scan_en forces both enables low.
  assign port_read = read_enable && !scan_en;
  assign port_write = write_enable && !scan_en;

  if (WORDS == 32 && BITS == 46) begin : g_32x46
    fakeregfile_32x46 macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (port_read),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wen_in    (port_write),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({BITS{1'b1}})
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (port_read),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wen_in    (port_write),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({BITS{1'b1}})
    );
  end else begin : g_unsupported
    mie_regfile_1r1w_size_not_in_kit unsupported ();
  end

endmodule
