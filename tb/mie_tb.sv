module mie_tb;
  import mie_tb_bench_pkg::*;
  import mie_tb_tests_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // DUT PORTS

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic [5:0]   noc_arid = '0;
  logic [31:0]  noc_araddr = '0;
  logic [7:0]   noc_arlen = '0;
  logic [2:0]   noc_arsize = '0;
  logic [1:0]   noc_arburst = '0;
  logic [38:0]  noc_aruser = '0;
  logic         noc_arvalid = 1'b0;
  logic         noc_arready;
  logic [5:0]   noc_awid = '0;
  logic [31:0]  noc_awaddr = '0;
  logic [7:0]   noc_awlen = '0;
  logic [2:0]   noc_awsize = '0;
  logic [1:0]   noc_awburst = '0;
  logic [38:0]  noc_awuser = '0;
  logic         noc_awvalid = 1'b0;
  logic         noc_awready;
  logic [127:0] noc_wdata = '0;
  logic [15:0]  noc_wstrb = '0;
  logic         noc_wlast = 1'b0;
  logic         noc_wvalid = 1'b0;
  logic         noc_wready;
  logic [5:0]   noc_rid;
  logic [127:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;
  logic         noc_ruser;
  logic         noc_rvalid;
  logic         noc_rready = 1'b0;
  logic [5:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         noc_bvalid;
  logic         noc_bready = 1'b0;

  logic [6:0]   mc_arid;
  logic [31:0]  mc_araddr;
  logic [7:0]   mc_arlen;
  logic [2:0]   mc_arsize;
  logic [1:0]   mc_arburst;
  logic         mc_arvalid;
  logic         mc_arready = 1'b0;
  logic [6:0]   mc_awid;
  logic [31:0]  mc_awaddr;
  logic [7:0]   mc_awlen;
  logic [2:0]   mc_awsize;
  logic [1:0]   mc_awburst;
  logic         mc_awvalid;
  logic         mc_awready = 1'b0;
  logic [127:0] mc_wdata;
  logic [15:0]  mc_wstrb;
  logic         mc_wlast;
  logic         mc_wvalid;
  logic         mc_wready = 1'b0;
  logic [6:0]   mc_rid = '0;
  logic [127:0] mc_rdata = '0;
  logic [1:0]   mc_rresp = '0;
  logic         mc_rlast = 1'b0;
  logic         mc_rvalid = 1'b0;
  logic         mc_rready;
  logic [6:0]   mc_bid = '0;
  logic [1:0]   mc_bresp = '0;
  logic         mc_bvalid = 1'b0;
  logic         mc_bready;

  logic [15:0]  csr_awaddr = '0;
  logic [2:0]   csr_awprot = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [15:0]  csr_araddr = '0;
  logic [2:0]   csr_arprot = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic         csr_irq;

  // Gate-level netlists have no parameter, so the context count is set only when asked for.
`ifdef MIE_CONTEXTS
  mie #(.CONTEXTS(`MIE_CONTEXTS)) dut (.*);
`else
  mie dut (.*);
`endif

  // CLOCKS

  real period_ns = 0.943;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  // CORE CLOCK DOMAIN

  always @(posedge core_clk) begin
    bench::core_edge(
      noc_arready, noc_awready, noc_wready, noc_rid, noc_rdata, noc_rresp, noc_rlast, noc_ruser, noc_rvalid,
      noc_bid, noc_bresp, noc_bvalid, mc_arid, mc_araddr, mc_arlen, mc_arsize, mc_arburst, mc_arvalid,
      mc_awid, mc_awaddr, mc_awlen, mc_awsize, mc_awburst, mc_awvalid, mc_wdata, mc_wstrb, mc_wlast,
      mc_wvalid, mc_rready, mc_bready
    );
    core_rst_n <= bench::core_rst_n;
    scan_en <= bench::scan_en;
    scan_in <= bench::scan_in;
    noc_arid <= bench::noc_arid;
    noc_araddr <= bench::noc_araddr;
    noc_arlen <= bench::noc_arlen;
    noc_arsize <= bench::noc_arsize;
    noc_arburst <= bench::noc_arburst;
    noc_aruser <= bench::noc_aruser;
    noc_arvalid <= bench::noc_arvalid;
    noc_awid <= bench::noc_awid;
    noc_awaddr <= bench::noc_awaddr;
    noc_awlen <= bench::noc_awlen;
    noc_awsize <= bench::noc_awsize;
    noc_awburst <= bench::noc_awburst;
    noc_awuser <= bench::noc_awuser;
    noc_awvalid <= bench::noc_awvalid;
    noc_wdata <= bench::noc_wdata;
    noc_wstrb <= bench::noc_wstrb;
    noc_wlast <= bench::noc_wlast;
    noc_wvalid <= bench::noc_wvalid;
    noc_rready <= bench::noc_rready;
    noc_bready <= bench::noc_bready;
    mc_arready <= bench::mc_arready;
    mc_awready <= bench::mc_awready;
    mc_wready <= bench::mc_wready;
    mc_rid <= bench::mc_rid;
    mc_rdata <= bench::mc_rdata;
    mc_rresp <= bench::mc_rresp;
    mc_rlast <= bench::mc_rlast;
    mc_rvalid <= bench::mc_rvalid;
    mc_bid <= bench::mc_bid;
    mc_bresp <= bench::mc_bresp;
    mc_bvalid <= bench::mc_bvalid;
  end

  always @(negedge core_clk) begin
    -> bench::core_tick;
  end

  // CFG CLOCK DOMAIN

  always @(posedge cfg_clk) begin
    bench::cfg_edge(
      csr_awready, csr_wready, csr_bresp, csr_bvalid, csr_arready, csr_rdata, csr_rresp, csr_rvalid, csr_irq,
      core_rst_n
    );
    cfg_rst_n <= bench::cfg_rst_n;
    csr_awaddr <= bench::csr_awaddr;
    csr_awprot <= bench::csr_awprot;
    csr_awvalid <= bench::csr_awvalid;
    csr_wdata <= bench::csr_wdata;
    csr_wstrb <= bench::csr_wstrb;
    csr_wvalid <= bench::csr_wvalid;
    csr_bready <= bench::csr_bready;
    csr_araddr <= bench::csr_araddr;
    csr_arprot <= bench::csr_arprot;
    csr_arvalid <= bench::csr_arvalid;
    csr_rready <= bench::csr_rready;
  end

  // RUN

  initial begin
    bench_tests::run();
  end

endmodule
