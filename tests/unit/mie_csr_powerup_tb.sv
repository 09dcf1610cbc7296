// Unit testbench of the csr from a random power-up state: each reset alone at its minimum length, then
// csr accesses. Interface, Clocks and resets: a cfg reset clears the AXI4-Lite side, so after it every
// csr access is answered and no response is raised without a request.
//
// Run once per start state: +verilator+rand+reset+2 +verilator+seed+N gives every flop of the csr a
// random value, and +seed=N draws the reset lengths and gaps. +order=N picks the reset order:
//   0: core alone (16 to 19 cycles), 0 to 23 cycles, cfg alone (8 cfg cycles), core alone again,
//      then a STATUS read in the first cycle after it;
//   1: the same without the second core reset (the read in the first cycle after the cfg reset);
//   2: cfg alone only, with the core never reset, then a core reset, then the read;
//   3: a write handshaken on the last cfg_clk edge before a cfg reset (after both resets), which must
//      still take effect, then the read;
//   4: both resets together (core_rst_n low on two consecutive cfg_clk edges of the cfg reset), which
//      carries no write: the read, the register map at its reset values and no command.
`timescale 1ns / 1ps
module mie_csr_powerup_tb;

  logic              core_clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              cfg_rst_n = 1'b1;
  logic [15:0]       csr_awaddr = '0;
  logic              csr_awvalid = 1'b0;
  logic              csr_awready;
  logic [31:0]       csr_wdata = '0;
  logic              csr_wvalid = 1'b0;
  logic              csr_wready;
  logic [1:0]        csr_bresp;
  logic              csr_bvalid;
  logic              csr_bready = 1'b1;
  logic [15:0]       csr_araddr = '0;
  logic              csr_arvalid = 1'b0;
  logic              csr_arready;
  logic [31:0]       csr_rdata;
  logic [1:0]        csr_rresp;
  logic              csr_rvalid;
  logic              csr_rready = 1'b1;
  logic              csr_irq;
  logic              command_valid;
  logic              command_ready = 1'b0;
  logic [3:0]        command_op;
  logic [8:0]        command_tensor;
  logic              command_slot;
  logic [4:0]        command_index;
  logic [21:0]       stage_base;
  logic [21:0]       stage_length;
  logic [55:0]       stage_version;
  logic [127:0]      stage_key;
  logic [255:0]      stage_powers;
  logic [25:0]       mac_base;
  logic [15:0]       flush_time;

  int                errors = 0;
  int                seed = 1;
  int                order = 0;
  bit                requested_b = 1'b0;   // a write whose response may come
  bit                requested_r = 1'b0;   // a read whose response may come
  bit                judging = 1'b0;       // set once the cfg reset has acted
  logic [31:0]       read_value;

  localparam logic [15:0] STATUS_ADDRESS     = 16'h0004;
  localparam logic [15:0] FLUSH_TIME_ADDRESS = 16'h000c;
  localparam int          LIMIT = 2000;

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
    .csr_wstrb       (4'hf),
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
    .command_done    (1'b0),
    .stage_base      (stage_base),
    .stage_length    (stage_length),
    .stage_version   (stage_version),
    .stage_key       (stage_key),
    .stage_powers    (stage_powers),
    .mac_base        (mac_base),
    .flush_time      (flush_time),
    .error_valid     (5'd0),
    .error_info      ('0),
    .contexts_in_use (6'd3),
    .key_valid       (2'b01)
  );

  // The engine takes any command at once (none is written here; a power-up one may be pending).
  always @(negedge core_clk) begin
    command_ready <= command_valid;
  end

  // No command and no register write after both resets together (order 4). A write that the
  // register map takes is read at its take signal, since a write to a random address may change
  // nothing that a read shows.
  bit commands_watched = 1'b0;
  bit command_seen = 1'b0;
  bit write_seen = 1'b0;
  always @(posedge core_clk) begin
    if (commands_watched && command_valid) begin
      command_seen = 1'b1;
    end
    if (commands_watched && dut.registers.take && dut.registers.request_write) begin
      write_seen = 1'b1;
    end
  end

  // No response without a request, once a cfg reset has acted. A response that a request of this bench
  // may answer clears its flag when taken (READY is always high here).
  always @(posedge cfg_clk) begin
    if (judging && cfg_rst_n) begin
      if (csr_bvalid && !requested_b) begin
        $display("BENCH FAIL csr B response with no write waiting for one at %0t", $time);
        errors++;
      end
      if (csr_rvalid && !requested_r) begin
        $display("BENCH FAIL csr R response with no read waiting for one at %0t", $time);
        errors++;
      end
    end
  end

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Low for 8 cfg_clk edges, changed at a core_clk falling edge inside a cfg_clk low phase.
  task automatic cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Handshakes as the dut sees them at each cfg_clk rising edge (values before the edge). The tasks
  // change inputs just after an edge and read these flags there.
  bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
  logic [31:0] r_data;

  always @(posedge cfg_clk) begin
    aw_fire = csr_awvalid && csr_awready;
    w_fire  = csr_wvalid && csr_wready;
    ar_fire = csr_arvalid && csr_arready;
    b_fire  = csr_bvalid && csr_bready;
    r_fire  = csr_rvalid && csr_rready;
    r_data  = csr_rdata;
  end

  task automatic next_edge();
    @(posedge cfg_clk);
    #0.1;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    int waited;
    requested_r = 1'b1;
    csr_araddr = address;
    csr_arvalid = 1'b1;
    waited = 0;
    do begin
      next_edge();
      waited++;
    end while (!ar_fire && waited < LIMIT);
    csr_arvalid = 1'b0;
    while (!r_fire && waited < LIMIT) begin
      next_edge();
      waited++;
    end
    if (!r_fire) begin
      $display("BENCH FAIL csr read of %h not answered in %0d cfg_clk cycles (seed %0d, order %0d)",
               address, LIMIT, seed, order);
      errors++;
      value = 'x;
    end else begin
      value = r_data;
    end
    requested_r = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    requested_b = 1'b1;
    csr_awaddr = address;
    csr_wdata = data;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    waited = 0;
    do begin
      next_edge();
      waited++;
      if (aw_fire) csr_awvalid = 1'b0;
      if (w_fire) csr_wvalid = 1'b0;
    end while ((csr_awvalid || csr_wvalid) && waited < LIMIT);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    while (!b_fire && waited < LIMIT) begin
      next_edge();
      waited++;
    end
    if (!b_fire) begin
      $display("BENCH FAIL csr write of %h not answered in %0d cfg_clk cycles (seed %0d, order %0d)",
               address, LIMIT, seed, order);
      errors++;
    end
    requested_b = 1'b0;
  endtask

  initial begin
    int first_core;
    int gap;
    int second_core;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("order=%d", order));
    void'($urandom(seed));
    first_core = 16 + $urandom_range(3);
    gap = $urandom_range(23);
    second_core = 16 + $urandom_range(3);
    $display("power-up start: seed %0d order %0d, core reset %0d, gap %0d, second core reset %0d",
             seed, order, first_core, gap, second_core);
    repeat (4) @(negedge core_clk);
    case (order)
      0, 1: begin
        core_reset(first_core);
        repeat (gap) @(negedge core_clk);
        cfg_reset();
        judging = 1'b1;
        if (order == 0) begin
          core_reset(second_core);
        end
      end
      2: begin
        cfg_reset();
        judging = 1'b1;
        repeat (gap) @(negedge core_clk);
        core_reset(second_core);
      end
      4: begin
        fork
          core_reset(first_core);
          cfg_reset();
        join
        // The register map takes nothing while its core reset is on, so watching starts here.
        commands_watched = 1'b1;
        judging = 1'b1;
      end
      default: begin
        core_reset(first_core);
        cfg_reset();
        judging = 1'b1;
        repeat (gap) @(negedge core_clk);
        // AW and W taken on the last cfg_clk edge before the reset: the write still takes effect.
        requested_b = 1'b0;
        csr_awaddr = FLUSH_TIME_ADDRESS;
        csr_wdata = 32'h0000_1234;
        csr_awvalid = 1'b1;
        csr_wvalid = 1'b1;
        for (int waited = 0; waited < LIMIT && !(aw_fire && w_fire); waited++) begin
          next_edge();
        end
        if (!(aw_fire && w_fire)) begin
          $display("BENCH FAIL csr write of %h not taken in %0d cfg_clk cycles (seed %0d, order %0d)",
                   FLUSH_TIME_ADDRESS, LIMIT, seed, order);
          errors++;
        end
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (8) @(posedge cfg_clk);
        #0.1;
        cfg_rst_n = 1'b1;
      end
    endcase
    // In the first cycle after the last reset.
    read(STATUS_ADDRESS, read_value);
    if (order == 3) begin
      read(FLUSH_TIME_ADDRESS, read_value);
      if (read_value !== 32'h0000_1234) begin
        $display("BENCH FAIL a write taken before a cfg reset did not take effect: FLUSH_TIME %h", read_value);
        errors++;
      end
    end
    if (order == 4) begin
      for (int i = 0; i < 26; i++) begin
        logic [15:0] address;
        logic [31:0] expected;
        address = i < 10 ? 16'(4 * (i + 2)) : 16'h0040 + 16'(4 * (i - 10));
        expected = address == FLUSH_TIME_ADDRESS ? 32'd256 : 32'd0;
        if (address inside {16'h0018, 16'h001c, 16'h0028, 16'h002c}) continue;
        read(address, read_value);
        if (read_value !== expected) begin
          $display("BENCH FAIL register %h reads %h after both resets from power-up, expected %h",
                   address, read_value, expected);
          errors++;
        end
      end
      if (command_seen || write_seen) begin
        $display("BENCH FAIL a %0s after both resets from power-up", command_seen ? "command was issued"
                 : "write reached the register map");
        errors++;
      end
      commands_watched = 1'b0;
    end
    write(FLUSH_TIME_ADDRESS, 32'h0000_0077);
    read(FLUSH_TIME_ADDRESS, read_value);
    if (read_value !== 32'h0000_0077) begin
      $display("BENCH FAIL FLUSH_TIME reads %h after a write of 77", read_value);
      errors++;
    end
    repeat (20) @(negedge core_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
