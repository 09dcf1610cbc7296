`timescale 1ps/1ps

module reset_sim_tb;

  localparam int RESET_CYCLES = 64;    // core_clk, four times the specification's minimum
  localparam int QUIET_CYCLES = 64;    // core_clk
  localparam int READ_TIMEOUT = 64;    // cfg_clk
  localparam logic [31:0] ID = 32'h4D49_4501;
  localparam int OUTPUTS = 23;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic checking = 1'b0;
  int   samples = 0;
  int   wait_cycles = 0;
  int   errors = 0;
  string names [OUTPUTS];
  int   unknown [OUTPUTS];
  int   first [OUTPUTS];             // sample of the first unknown value
  int   payload_unknown [OUTPUTS];

  // NOC SIDE
  logic         noc_arvalid = 1'b0;
  wire          noc_arready;
  logic         noc_awvalid = 1'b0;
  wire          noc_awready;
  logic         noc_wvalid = 1'b0;
  wire          noc_wready;
  wire  [5:0]   noc_rid;
  wire  [127:0] noc_rdata;
  wire  [1:0]   noc_rresp;
  wire          noc_rlast;
  wire          noc_ruser;
  wire          noc_rvalid;
  wire  [5:0]   noc_bid;
  wire  [1:0]   noc_bresp;
  wire          noc_bvalid;

  // CONTROLLER SIDE
  wire  [6:0]   mc_arid;
  wire  [31:0]  mc_araddr;
  wire  [7:0]   mc_arlen;
  wire  [2:0]   mc_arsize;
  wire  [1:0]   mc_arburst;
  wire          mc_arvalid;
  wire  [6:0]   mc_awid;
  wire  [31:0]  mc_awaddr;
  wire  [7:0]   mc_awlen;
  wire  [2:0]   mc_awsize;
  wire  [1:0]   mc_awburst;
  wire          mc_awvalid;
  wire  [127:0] mc_wdata;
  wire  [15:0]  mc_wstrb;
  wire          mc_wlast;
  wire          mc_wvalid;
  logic         mc_rvalid = 1'b0;
  wire          mc_rready;
  logic         mc_bvalid = 1'b0;
  wire          mc_bready;

  // CSR
  wire          csr_awready;
  wire          csr_wready;
  wire  [1:0]   csr_bresp;
  wire          csr_bvalid;
  logic [15:0]  csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  wire          csr_arready;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_rvalid;
  wire          csr_irq;
  wire  [7:0]   scan_out;

  // Every READY that the environment drives is held high, as an idle NoC stop, controller and
  // csr master keep them.
  mie dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .noc_arid    (6'd0),
    .noc_araddr  (32'd0),
    .noc_arlen   (8'd0),
    .noc_arsize  (3'd0),
    .noc_arburst (2'd0),
    .noc_aruser  (39'd0),
    .noc_arvalid (noc_arvalid),
    .noc_arready (noc_arready),
    .noc_awid    (6'd0),
    .noc_awaddr  (32'd0),
    .noc_awlen   (8'd0),
    .noc_awsize  (3'd0),
    .noc_awburst (2'd0),
    .noc_awuser  (39'd0),
    .noc_awvalid (noc_awvalid),
    .noc_awready (noc_awready),
    .noc_wdata   (128'd0),
    .noc_wstrb   (16'd0),
    .noc_wlast   (1'b0),
    .noc_wvalid  (noc_wvalid),
    .noc_wready  (noc_wready),
    .noc_rid     (noc_rid),
    .noc_rdata   (noc_rdata),
    .noc_rresp   (noc_rresp),
    .noc_rlast   (noc_rlast),
    .noc_ruser   (noc_ruser),
    .noc_rvalid  (noc_rvalid),
    .noc_rready  (1'b1),
    .noc_bid     (noc_bid),
    .noc_bresp   (noc_bresp),
    .noc_bvalid  (noc_bvalid),
    .noc_bready  (1'b1),
    .mc_arid     (mc_arid),
    .mc_araddr   (mc_araddr),
    .mc_arlen    (mc_arlen),
    .mc_arsize   (mc_arsize),
    .mc_arburst  (mc_arburst),
    .mc_arvalid  (mc_arvalid),
    .mc_arready  (1'b1),
    .mc_awid     (mc_awid),
    .mc_awaddr   (mc_awaddr),
    .mc_awlen    (mc_awlen),
    .mc_awsize   (mc_awsize),
    .mc_awburst  (mc_awburst),
    .mc_awvalid  (mc_awvalid),
    .mc_awready  (1'b1),
    .mc_wdata    (mc_wdata),
    .mc_wstrb    (mc_wstrb),
    .mc_wlast    (mc_wlast),
    .mc_wvalid   (mc_wvalid),
    .mc_wready   (1'b1),
    .mc_rid      (7'd0),
    .mc_rdata    (128'd0),
    .mc_rresp    (2'd0),
    .mc_rlast    (1'b0),
    .mc_rvalid   (mc_rvalid),
    .mc_rready   (mc_rready),
    .mc_bid      (7'd0),
    .mc_bresp    (2'd0),
    .mc_bvalid   (mc_bvalid),
    .mc_bready   (mc_bready),
    .csr_awaddr  (16'd0),
    .csr_awprot  (3'd0),
    .csr_awvalid (1'b0),
    .csr_awready (csr_awready),
    .csr_wdata   (32'd0),
    .csr_wstrb   (4'd0),
    .csr_wvalid  (1'b0),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b1),
    .csr_araddr  (csr_araddr),
    .csr_arprot  (3'd0),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b1),
    .csr_irq     (csr_irq)
  );

  // CLOCKS
  always begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    cfg_clk <= ~cfg_clk;
  end

  // CONTROL OUTPUTS
  task automatic check(input int index, input string name, input logic [1:0] value);
    names[index] = name;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first[index] = samples;
      end
      unknown[index]++;
    end
  endtask

  // The payload registers have no reset and load only on a transfer, so RLAST, RRESP, RUSER,
  // BRESP and WLAST are checked while their VALID is high and only counted otherwise.
  task automatic check_payload(input int index, input string name, input logic valid, input logic [1:0] value);
    if (valid) begin
      check(index, name, value);
    end else if ($isunknown(value)) begin
      names[index] = name;
      payload_unknown[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check(0, "noc_arready", noc_arready);
      check(1, "noc_awready", noc_awready);
      check(2, "noc_wready", noc_wready);
      check(3, "noc_rvalid", noc_rvalid);
      check(4, "noc_bvalid", noc_bvalid);
      check(5, "mc_arvalid", mc_arvalid);
      check(6, "mc_awvalid", mc_awvalid);
      check(7, "mc_wvalid", mc_wvalid);
      check(8, "mc_rready", mc_rready);
      check(9, "mc_bready", mc_bready);
      check(10, "csr_awready", csr_awready);
      check(11, "csr_wready", csr_wready);
      check(12, "csr_bvalid", csr_bvalid);
      check(13, "csr_bresp", csr_bresp);
      check(14, "csr_arready", csr_arready);
      check(15, "csr_rvalid", csr_rvalid);
      check(16, "csr_rresp", csr_rresp);
      check(17, "csr_irq", csr_irq);
      check_payload(18, "noc_rlast", noc_rvalid, noc_rlast);
      check_payload(19, "noc_rresp", noc_rvalid, noc_rresp);
      check_payload(20, "noc_ruser", noc_rvalid, noc_ruser);
      check_payload(21, "noc_bresp", noc_bvalid, noc_bresp);
      check_payload(22, "mc_wlast", mc_wvalid, mc_wlast);
      samples++;
    end
  end

  // RESET
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (QUIET_CYCLES) @(posedge core_clk);

    // ID READ
    @(posedge cfg_clk);
    @(negedge core_clk);
    csr_araddr = 16'h0000;
    csr_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (csr_arready !== 1'b1 && wait_cycles < READ_TIMEOUT);
    @(negedge core_clk);
    csr_arvalid = 1'b0;
    while (csr_rvalid !== 1'b1 && wait_cycles < READ_TIMEOUT) begin
      @(posedge cfg_clk);
      wait_cycles++;
    end
    if (csr_rvalid !== 1'b1 || csr_rdata !== ID || csr_rresp !== 2'b00) begin
      $display("FAIL ID read gave RVALID %b, RDATA %h, RRESP %b after %0d cfg_clk cycles",
               csr_rvalid, csr_rdata, csr_rresp, wait_cycles);
      errors++;
    end else begin
      $display("PASS ID read returned %h after %0d cfg_clk cycles", csr_rdata, wait_cycles);
    end
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        $display("FAIL %s unknown in %0d of %0d samples, first at core_clk cycle %0d after reset",
                 names[index], unknown[index], samples, first[index]);
        errors++;
      end
      if (payload_unknown[index]) begin
        $display("note: %s unknown in %0d of %0d samples, all while its VALID was low",
                 names[index], payload_unknown[index], samples);
      end
    end
    if (errors || samples < 50) begin
      $fatal(1, "reset sim failed: %0d errors in %0d samples", errors, samples);
    end
    $display("PASS every control output known in %0d samples after reset", samples);
    $display("reset sim: passed");
    $finish;
  end

endmodule
