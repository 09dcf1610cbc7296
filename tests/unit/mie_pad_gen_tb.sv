// Unit testbench of the SM4 pad generator against the standard vector and OpenSSL vectors.
`timescale 1ns / 1ps
module mie_pad_gen_tb;

  localparam int VECTORS = 24;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         key_load_valid = 1'b0;
  logic         key_load_slot = 1'b0;
  logic [127:0] key_load_key = '0;
  logic         key_load_done;
  logic         pad_request_valid = 1'b0;
  logic         pad_request_ready;
  logic [4:0]   pad_request_context = '0;
  logic         pad_request_slot = 1'b0;
  logic [127:0] pad_request_nonce = '0;
  logic         pad_write_valid;
  logic [4:0]   pad_write_context;
  logic [63:0]  pad_write_data;

  logic [383:0] vectors [VECTORS];
  logic [68:0]  expected [$];
  int           request_cycles [$];
  int           cycle = 0;
  int           errors = 0;
  int           pads = 0;
  string        vector_file;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mie_pad_gen dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .key_load_valid      (key_load_valid),
    .key_load_slot       (key_load_slot),
    .key_load_key        (key_load_key),
    .key_load_done       (key_load_done),
    .pad_request_valid   (pad_request_valid),
    .pad_request_ready   (pad_request_ready),
    .pad_request_context (pad_request_context),
    .pad_request_slot    (pad_request_slot),
    .pad_request_nonce   (pad_request_nonce),
    .pad_write_valid     (pad_write_valid),
    .pad_write_context   (pad_write_context),
    .pad_write_data      (pad_write_data)
  );

  task automatic load_key(input logic slot, input logic [127:0] key);
    int start;
    @(negedge clk);
    key_load_valid = 1'b1;
    key_load_slot = slot;
    key_load_key = key;
    @(negedge clk);
    key_load_valid = 1'b0;
    key_load_key = '0;
    start = cycle;
    while (!key_load_done) begin
      if (pad_request_ready) begin
        $display("BENCH FAIL ready high during a key load");
        errors++;
      end
      @(negedge clk);
    end
    if (cycle - start > 34) begin
      $display("BENCH FAIL key load took %0d cycles", cycle - start);
      errors++;
    end
  endtask

  // Presents a request from the current negedge on and waits for its pad.
  task automatic request_pad(input logic slot, input logic [127:0] nonce, input logic [63:0] pad,
                             input logic [4:0] entry);
    while (!pad_request_ready) @(negedge clk);
    pad_request_valid = 1'b1;
    pad_request_slot = slot;
    pad_request_nonce = nonce;
    pad_request_context = entry;
    expected.push_back({entry, pad});
    request_cycles.push_back(cycle);
    @(negedge clk);
    pad_request_valid = 1'b0;
    pad_request_nonce = '0;
    while (!pad_write_valid) begin
      if (pad_request_ready) begin
        $display("BENCH FAIL ready high during a pad");
        errors++;
      end
      @(negedge clk);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && pad_write_valid) begin
      pads <= pads + 1;
      if (expected.size() == 0) begin
        $display("BENCH FAIL pad without a request");
        errors++;
      end else begin
        if ({pad_write_context, pad_write_data} !== expected[0]) begin
          $display("BENCH FAIL pad %h context %0d, expected %h", pad_write_data, pad_write_context,
                   expected[0]);
          errors++;
        end
        if (cycle - request_cycles[0] > 34) begin
          $display("BENCH FAIL pad came %0d cycles after its request", cycle - request_cycles[0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(request_cycles.pop_front());
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("BENCH FAIL no +vectors file");
      $finish;
    end
    $readmemh(vector_file, vectors);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // standard vector of the SM4 reference
    load_key(1'b0, 128'h0123456789abcdeffedcba9876543210);
    request_pad(1'b0, 128'h0123456789abcdeffedcba9876543210, 64'h681edf34d206965e, 5'd7);

    // random vectors, each key checked again after the other slot is reloaded
    for (int i = 0; i < VECTORS; i++) begin
      load_key(1'(i), vectors[i][383:256]);
      request_pad(1'(i), vectors[i][255:128], vectors[i][127:64], 5'(i));
      if (i > 0) begin
        request_pad(1'(i - 1), vectors[i - 1][255:128], vectors[i - 1][127:64], 5'(31 - i));
      end
    end

    // back-to-back requests, each taken in the cycle of the previous pad
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      request_pad(1'b1, vectors[VECTORS - 1][255:128], vectors[VECTORS - 1][127:64], 5'(i));
    end

    // a reset in the middle of a pad drops it
    @(negedge clk);
    pad_request_valid = 1'b1;
    pad_request_nonce = vectors[0][255:128];
    @(negedge clk);
    pad_request_valid = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if (pad_write_valid || !pad_request_ready) begin
        $display("BENCH FAIL pad generator busy after reset");
        errors++;
      end
    end

    if (pads != 2 * VECTORS + 4) begin
      $display("BENCH FAIL %0d pads written", pads);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
