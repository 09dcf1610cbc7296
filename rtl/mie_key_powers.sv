// Key-power store, one 256-bit word of four powers per pair of beats.
module mie_key_powers (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [5:0]   read_address,
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  mie_sram_1rw #(
    .WORDS (64),
    .BITS  (256)
  ) powers (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_valid || write_valid),
    .write      (write_valid),
    .address    (write_valid ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
