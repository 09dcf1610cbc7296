// Single-port SRAM wrapper over the kit macros, disabled during scan shift.
module mie_sram_1rw #(
  parameter  int WORDS = 256,
  parameter  int BITS  = 64,
  localparam int AW    = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            enable,
  input  logic            write,
  input  logic [AW-1:0]   address,
  input  logic [BITS-1:0] write_data,
  output logic [BITS-1:0] read_data
);

  logic chip_enable;
  logic write_enable;

  // Shifting must leave the tables alone, so scan_en forces both enables low.
  assign chip_enable = enable && !scan_en;
  assign write_enable = write && !scan_en;

  if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_64x256
    fakeram7_64x256 macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_unsupported
    mie_sram_1rw_size_not_in_kit unsupported ();
  end

endmodule
