// Unit testbench of the csr: AXI4-Lite accesses, commands, error log and both resets.
`timescale 1ns / 1ps
module mie_csr_tb;

  logic              core_clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              cfg_rst_n = 1'b0;
  logic [15:0]       csr_awaddr = '0;
  logic              csr_awvalid = 1'b0;
  logic              csr_awready;
  logic [31:0]       csr_wdata = '0;
  logic              csr_wvalid = 1'b0;
  logic              csr_wready;
  logic [1:0]        csr_bresp;
  logic              csr_bvalid;
  logic              csr_bready = 1'b0;
  logic [15:0]       csr_araddr = '0;
  logic              csr_arvalid = 1'b0;
  logic              csr_arready;
  logic [31:0]       csr_rdata;
  logic [1:0]        csr_rresp;
  logic              csr_rvalid;
  logic              csr_rready = 1'b0;
  logic              csr_irq;
  logic              command_valid;
  logic              command_ready = 1'b0;
  logic [3:0]        command_op;
  logic [8:0]        command_tensor;
  logic              command_slot;
  logic [4:0]        command_index;
  logic              command_done = 1'b0;
  logic [21:0]       stage_base;
  logic [21:0]       stage_length;
  logic [55:0]       stage_version;
  logic [127:0]      stage_key;
  logic [255:0]      stage_powers;
  logic [25:0]       mac_base;
  logic [15:0]       flush_time;
  logic [4:0]        error_valid = '0;
  logic [4:0][41:0]  error_info = '0;
  logic [5:0]        contexts_in_use = 6'd17;
  logic [1:0]        key_valid = 2'b10;

  int                errors = 0;
  int                commands_taken = 0;
  int                engine_delay = 3;
  logic [1:0]        last_response;
  logic [31:0]       last_data;
  bit                got_response;

  always #1 core_clk = !core_clk;

  always @(posedge core_clk) begin
    cfg_clk <= !cfg_clk;
  end

  mie_csr dut (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .csr_awaddr      (csr_awaddr),
    .csr_awprot      (3'd0),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (4'h1),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_bresp       (csr_bresp),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_araddr      (csr_araddr),
    .csr_arprot      (3'd0),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_irq         (csr_irq),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_op      (command_op),
    .command_tensor  (command_tensor),
    .command_slot    (command_slot),
    .command_index   (command_index),
    .command_done    (command_done),
    .stage_base      (stage_base),
    .stage_length    (stage_length),
    .stage_version   (stage_version),
    .stage_key       (stage_key),
    .stage_powers    (stage_powers),
    .mac_base        (mac_base),
    .flush_time      (flush_time),
    .error_valid     (error_valid),
    .error_info      (error_info),
    .contexts_in_use (contexts_in_use),
    .key_valid       (key_valid)
  );

  // ENGINE MODEL
  // Takes a command after engine_delay core cycles and finishes it 20 later.
  initial begin
    forever begin
      @(negedge core_clk);
      if (core_rst_n && command_valid) begin
        repeat (engine_delay) @(negedge core_clk);
        if (core_rst_n && command_valid) begin
          command_ready = 1'b1;
          commands_taken++;
          @(negedge core_clk);
          command_ready = 1'b0;
          fork
            begin
              repeat (20) @(negedge core_clk);
              command_done = 1'b1;
              @(negedge core_clk);
              command_done = 1'b0;
            end
          join_none
        end
      end
    end
  end

  // RESET RULE
  // From the first cfg_clk edge of either reset no VALID rises, and from the
  // next edge no READY is high. A VALID raised before the reset stays until
  // its handshake.
  logic cfg_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;
  logic bvalid_before = 1'b0;
  logic rvalid_before = 1'b0;

  always @(posedge cfg_clk) begin
    #0.1;
    if ((!cfg_rst_n || !core_rst_n) && ((csr_bvalid && !bvalid_before) || (csr_rvalid && !rvalid_before))) begin
      $display("BENCH FAIL csr response during a reset at %0t", $time);
      errors++;
    end
    if ((!cfg_rst_n && cfg_reset_seen) || (!core_rst_n && core_reset_seen)) begin
      if (csr_awready || csr_wready || csr_arready) begin
        $display("BENCH FAIL csr ready during a reset at %0t", $time);
        errors++;
      end
    end
    cfg_reset_seen = !cfg_rst_n;
    core_reset_seen = !core_rst_n;
    bvalid_before = csr_bvalid;
    rvalid_before = csr_rvalid;
  end

  // AXI4-LITE MASTER
  task automatic write_start(input logic [15:0] address, input logic [31:0] data, input bit data_first);
    @(negedge cfg_clk);
    csr_wvalid = 1'b1;
    csr_wdata = data;
    if (data_first) begin
      @(posedge cfg_clk);
      while (!csr_wready) @(posedge cfg_clk);
      #0.1 csr_wvalid = 1'b0;
    end
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    fork
      begin
        @(posedge cfg_clk);
        while (!(csr_awvalid && csr_awready)) @(posedge cfg_clk);
        #0.1 csr_awvalid = 1'b0;
      end
      begin
        if (csr_wvalid) begin
          @(posedge cfg_clk);
          while (!(csr_wvalid && csr_wready)) @(posedge cfg_clk);
          #0.1 csr_wvalid = 1'b0;
        end
      end
    join
  endtask

  task automatic wait_b(input int limit);
    got_response = 1'b0;
    csr_bready = 1'b1;
    for (int i = 0; i < limit && !got_response; i++) begin
      @(posedge cfg_clk);
      if (csr_bvalid) begin
        got_response = 1'b1;
        last_response = csr_bresp;
      end
    end
    #0.1 csr_bready = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response);
    write_start(address, data, 1'($urandom_range(0, 1)));
    wait_b(200);
    if (!got_response || last_response !== response) begin
      $display("BENCH FAIL write %h: response %b got=%b", address, last_response, got_response);
      errors++;
    end
  endtask

  task automatic read_start(input logic [15:0] address);
    @(negedge cfg_clk);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    @(posedge cfg_clk);
    while (!csr_arready) @(posedge cfg_clk);
    #0.1 csr_arvalid = 1'b0;
  endtask

  task automatic wait_r(input int limit);
    got_response = 1'b0;
    csr_rready = 1'b1;
    for (int i = 0; i < limit && !got_response; i++) begin
      @(posedge cfg_clk);
      if (csr_rvalid) begin
        got_response = 1'b1;
        last_response = csr_rresp;
        last_data = csr_rdata;
      end
    end
    #0.1 csr_rready = 1'b0;
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected);
    read_start(address);
    wait_r(200);
    if (!got_response || last_response !== 2'b00 || last_data !== expected) begin
      $display("BENCH FAIL read %h gave %h (%b), expected %h", address, last_data, last_response, expected);
      errors++;
    end
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_cfg();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic raise_errors(input logic [4:0] sources);
    @(negedge core_clk);
    error_valid = sources;
    for (int i = 0; i < 5; i++) begin
      error_info[i] = {4'(i + 1), 1'b1, 6'(i + 40), 9'(i + 300), 22'(i + 1000)};
    end
    @(negedge core_clk);
    error_valid = '0;
  endtask

  task automatic check_reset_values();
    check_read(16'h0008, 32'h0);
    check_read(16'h000c, 32'd256);
    check_read(16'h0010, 32'h0);
    check_read(16'h0014, 32'h0);
    check_read(16'h0020, 32'h0);
    check_read(16'h0024, 32'h0);
    for (int i = 0; i < 16; i++) begin
      check_read(16'h0040 + 16'(4 * i), 32'h0);
    end
  endtask

  logic [31:0] stage_values [16];

  initial begin
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // ID, STATUS and the reset values
    check_read(16'h0000, 32'h4d494501);
    check_read(16'h0004, {14'd0, 2'b10, 6'd0, 6'd17, 4'd0});
    check_reset_values();

    // control registers
    write(16'h0008, 32'hdeadbeef, 2'b00);
    check_read(16'h0008, 32'hdeadbec0);
    if (mac_base !== 26'(32'hdeadbeef >> 6)) begin
      $display("BENCH FAIL mac_base %h", mac_base);
      errors++;
    end
    write(16'h000c, 32'h12340000, 2'b00);
    check_read(16'h000c, 32'h0);
    write(16'h000c, 32'h0000abcd, 2'b00);
    check_read(16'h000c, 32'h0000abcd);
    if (flush_time !== 16'habcd) begin
      $display("BENCH FAIL flush_time %h", flush_time);
      errors++;
    end

    // staging registers
    for (int i = 0; i < 16; i++) begin
      stage_values[i] = {$urandom};
      write(16'h0040 + 16'(4 * i), stage_values[i], 2'b00);
    end
    check_read(16'h0040, {10'd0, stage_values[0][21:0]});
    check_read(16'h0044, {10'd0, stage_values[1][21:0]});
    check_read(16'h0048, stage_values[2]);
    check_read(16'h004c, {8'd0, stage_values[3][23:0]});
    for (int i = 4; i < 16; i++) begin
      check_read(16'h0040 + 16'(4 * i), stage_values[i]);
    end
    if (stage_base !== stage_values[0][21:0] || stage_length !== stage_values[1][21:0]
        || stage_version !== {stage_values[3][23:0], stage_values[2]}
        || stage_key !== {stage_values[4], stage_values[5], stage_values[6], stage_values[7]}
        || stage_powers[31:0] !== stage_values[8] || stage_powers[255:224] !== stage_values[15]) begin
      $display("BENCH FAIL staging outputs");
      errors++;
    end

    // undefined addresses read zero and ignore writes
    write(16'h0100, 32'hffffffff, 2'b00);
    check_read(16'h0100, 32'h0);
    check_read(16'h0030, 32'h0);
    check_read(16'h0080, 32'h0);
    check_read(16'hfffc, 32'h0);

    // a command is answered once taken and busy until done
    write(16'h0080, {7'd0, 5'd19, 3'd0, 1'b1, 3'd0, 9'd301, 4'd3}, 2'b00);
    if (command_op !== 4'd3 || command_tensor !== 9'd301 || !command_slot || command_index !== 5'd19) begin
      $display("BENCH FAIL command fields");
      errors++;
    end
    check_read(16'h0004, {14'd0, 2'b10, 6'd0, 6'd17, 4'd1});
    repeat (30) @(negedge core_clk);
    check_read(16'h0004, {14'd0, 2'b10, 6'd0, 6'd17, 4'd0});

    // a second command waits for the first, and other opcodes need no engine
    engine_delay = 9;
    write(16'h0080, 32'd5, 2'b00);
    write(16'h0080, 32'd6, 2'b00);
    write(16'h0080, 32'd0, 2'b00);
    write(16'h0080, 32'd15, 2'b00);
    if (commands_taken != 3) begin
      $display("BENCH FAIL %0d commands taken", commands_taken);
      errors++;
    end

    // error log
    raise_errors(5'b10110);
    check_read(16'h0020, 32'd3);
    check_read(16'h0024, {1'b1, 19'd0, 1'b1, 6'd41, 1'b0, 4'd2});
    check_read(16'h0028, 32'd1001);
    check_read(16'h002c, 32'd301);
    check_read(16'h0010, 32'h1);
    if (csr_irq) begin
      $display("BENCH FAIL interrupt while disabled");
      errors++;
    end
    write(16'h0014, 32'h1, 2'b00);
    repeat (4) @(negedge cfg_clk);
    if (!csr_irq) begin
      $display("BENCH FAIL no interrupt");
      errors++;
    end
    raise_errors(5'b00001);
    check_read(16'h0020, 32'd4);
    check_read(16'h0024, {1'b1, 19'd0, 1'b1, 6'd41, 1'b0, 4'd2});
    write(16'h0010, 32'h1, 2'b00);
    check_read(16'h0010, 32'h0);
    repeat (4) @(negedge cfg_clk);
    if (csr_irq) begin
      $display("BENCH FAIL interrupt after clear");
      errors++;
    end
    write(16'h0030, 32'h1, 2'b00);
    check_read(16'h0020, 32'd0);
    check_read(16'h0024, 32'd0);
    check_read(16'h0028, 32'd0);
    check_read(16'h002c, 32'd0);
    @(negedge core_clk);
    error_valid = '1;
    repeat (13200) @(negedge core_clk);
    error_valid = '0;
    check_read(16'h0020, 32'hffff);

    // core reset clears the map; an access in its first cycle after is served
    reset_core();
    check_read(16'h0000, 32'h4d494501);
    check_reset_values();

    // a command in progress at a core reset is dropped and answered SLVERR
    engine_delay = 40;
    write_start(16'h0080, 32'd4, 1'b0);
    repeat (20) @(negedge core_clk);
    reset_core();
    wait_b(200);
    if (!got_response || last_response !== 2'b10) begin
      $display("BENCH FAIL dropped command answered %b got=%b", last_response, got_response);
      errors++;
    end
    engine_delay = 3;

    // a read waiting through a core reset is served after it
    fork
      reset_core();
      begin
        read_start(16'h000c);
        wait_r(200);
      end
    join
    if (!got_response || last_data !== 32'd256) begin
      $display("BENCH FAIL read across a core reset gave %h", last_data);
      errors++;
    end

    // cfg reset in each cycle of a transfer drops it; the map is kept
    for (int delay = 0; delay < 12; delay++) begin
      write(16'h0008, 32'h00001000, 2'b00);
      write_start(16'h0008, 32'h00002000 + 32'(delay), 1'b0);
      repeat (delay) @(negedge core_clk);
      @(negedge core_clk);
      cfg_rst_n = 1'b0;
      repeat (16) @(negedge core_clk);
      cfg_rst_n = 1'b1;
      wait_b(30);
      if (got_response) begin
        $display("BENCH FAIL response after a cfg reset, delay %0d", delay);
        errors++;
      end
      read_start(16'h0008);
      wait_r(200);
      if (!got_response || (last_data !== 32'h00001000 && last_data !== 32'h00002000 + 32'(delay & ~63))) begin
        $display("BENCH FAIL MAC_BASE %h after a cfg reset, delay %0d", last_data, delay);
        errors++;
      end
    end

    // a cfg reset during a command: the command completes, no response
    engine_delay = 30;
    write_start(16'h0080, 32'd1, 1'b0);
    repeat (8) @(negedge core_clk);
    reset_cfg();
    wait_b(40);
    if (got_response) begin
      $display("BENCH FAIL response to a command across a cfg reset");
      errors++;
    end
    write(16'h0080, 32'd2, 2'b00);
    if (commands_taken != 5) begin
      $display("BENCH FAIL %0d commands taken", commands_taken);
      errors++;
    end
    engine_delay = 3;

    // both resets together
    fork
      reset_core();
      reset_cfg();
    join
    check_read(16'h0000, 32'h4d494501);
    check_reset_values();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
