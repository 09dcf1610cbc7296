// Unit testbench of the SRAM and register-file wrappers and their macro models.
`timescale 1ns / 1ps
module mie_wrappers_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  int           errors = 0;

  logic         big_enable = 1'b0;
  logic         big_write = 1'b0;
  logic [5:0]   big_address = '0;
  logic [255:0] big_write_data = '0;
  logic [255:0] big_read_data;

  logic         table_enable = 1'b0;
  logic         table_write = 1'b0;
  logic [7:0]   table_address = '0;
  logic [63:0]  table_write_data = '0;
  logic [63:0]  table_read_data;

  logic         narrow_read = 1'b0;
  logic [4:0]   narrow_read_address = '0;
  logic [45:0]  narrow_read_data;
  logic         narrow_write = 1'b0;
  logic [4:0]   narrow_write_address = '0;
  logic [45:0]  narrow_write_data = '0;

  logic         wide_read = 1'b0;
  logic [6:0]   wide_read_address = '0;
  logic [63:0]  wide_read_data;
  logic         wide_write = 1'b0;
  logic [6:0]   wide_write_address = '0;
  logic [63:0]  wide_write_data = '0;

  logic [255:0] big_model [64];
  logic [63:0]  table_model [256];
  logic [45:0]  narrow_model [32];
  logic [63:0]  wide_model [128];

  always #0.5 clk = !clk;

  mie_sram_1rw #(.WORDS(64), .BITS(256)) big (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (big_enable),
    .write      (big_write),
    .address    (big_address),
    .write_data (big_write_data),
    .read_data  (big_read_data)
  );

  mie_sram_1rw #(.WORDS(256), .BITS(64)) descriptors (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  mie_regfile_1r1w #(.WORDS(32), .BITS(46)) narrow (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (narrow_read),
    .read_address  (narrow_read_address),
    .read_data     (narrow_read_data),
    .write_enable  (narrow_write),
    .write_address (narrow_write_address),
    .write_data    (narrow_write_data)
  );

  mie_regfile_1r1w #(.WORDS(128), .BITS(64)) wide (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (wide_read),
    .read_address  (wide_read_address),
    .read_data     (wide_read_data),
    .write_enable  (wide_write),
    .write_address (wide_write_address),
    .write_data    (wide_write_data)
  );

  // Drives one random operation on every memory in each cycle and checks the
  // read data of the previous cycle against a word model.
  task automatic random_cycle(input bit shifting);
    logic         big_was_read;
    logic [255:0] big_expect;
    logic         table_was_read;
    logic [63:0]  table_expect;
    logic         narrow_was_read;
    logic [45:0]  narrow_expect;
    logic         wide_was_read;
    logic [63:0]  wide_expect;

    @(negedge clk);
    scan_en = shifting;
    big_enable = 1'($urandom_range(0, 3) != 0);
    big_write = 1'($urandom_range(0, 1));
    big_address = 6'($urandom_range(0, 7));
    big_write_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    table_enable = 1'($urandom_range(0, 3) != 0);
    table_write = 1'($urandom_range(0, 1));
    table_address = 8'($urandom_range(0, 7));
    table_write_data = {$urandom, $urandom};
    narrow_read = 1'($urandom_range(0, 1));
    narrow_read_address = 5'($urandom_range(0, 3));
    narrow_write = 1'($urandom_range(0, 1));
    narrow_write_address = 5'($urandom_range(0, 3));
    narrow_write_data = {$urandom, $urandom};
    wide_read = 1'($urandom_range(0, 1));
    wide_read_address = 7'($urandom_range(0, 3));
    wide_write = 1'($urandom_range(0, 1));
    wide_write_address = 7'($urandom_range(0, 3));
    wide_write_data = {$urandom, $urandom};

    big_was_read = big_enable && !big_write && !shifting;
    big_expect = big_model[big_address];
    table_was_read = table_enable && !table_write && !shifting;
    table_expect = table_model[table_address];
    narrow_was_read = narrow_read && !shifting;
    narrow_expect = narrow_model[narrow_read_address];
    wide_was_read = wide_read && !shifting;
    wide_expect = wide_model[wide_read_address];
    if (!shifting) begin
      if (big_enable && big_write) big_model[big_address] = big_write_data;
      if (table_enable && table_write) table_model[table_address] = table_write_data;
      if (narrow_write) narrow_model[narrow_write_address] = narrow_write_data;
      if (wide_write) wide_model[wide_write_address] = wide_write_data;
    end

    @(negedge clk);
    if (big_was_read && big_read_data !== big_expect) begin
      $display("BENCH FAIL 64x256 read %h, expected %h", big_read_data, big_expect);
      errors++;
    end
    if (table_was_read && table_read_data !== table_expect) begin
      $display("BENCH FAIL 256x64 read %h, expected %h", table_read_data, table_expect);
      errors++;
    end
    if (narrow_was_read && narrow_read_data !== narrow_expect) begin
      $display("BENCH FAIL 32x46 read %h, expected %h", narrow_read_data, narrow_expect);
      errors++;
    end
    if (wide_was_read && wide_read_data !== wide_expect) begin
      $display("BENCH FAIL 128x64 read %h, expected %h", wide_read_data, wide_expect);
      errors++;
    end
    big_enable = 1'b0;
    table_enable = 1'b0;
    narrow_read = 1'b0;
    narrow_write = 1'b0;
    wide_read = 1'b0;
    wide_write = 1'b0;
  endtask

  initial begin
    // fill the words under test
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      big_enable = 1'b1;
      big_write = 1'b1;
      big_address = 6'(i);
      big_write_data = {8{32'(i)}};
      big_model[i] = big_write_data;
      table_enable = 1'b1;
      table_write = 1'b1;
      table_address = 8'(i);
      table_write_data = {2{32'(i)}};
      table_model[i] = table_write_data;
      narrow_write = 1'b1;
      narrow_write_address = 5'(i % 4);
      narrow_write_data = 46'(i % 4);
      narrow_model[i % 4] = narrow_write_data;
      wide_write = 1'b1;
      wide_write_address = 7'(i % 4);
      wide_write_data = 64'(i % 4);
      wide_model[i % 4] = wide_write_data;
    end

    // random traffic, with same-word reads and writes in one cycle
    repeat (400) random_cycle(1'b0);

    // scan shift must leave every word alone
    repeat (100) random_cycle(1'b1);
    repeat (400) random_cycle(1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
