// Memory integrity engine of one LPDDR5X channel.
module mie #(
  parameter int CONTEXTS = 24
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // NOC AR
  input  logic [5:0]   noc_arid,
  input  logic [31:0]  noc_araddr,
  input  logic [7:0]   noc_arlen,
  input  logic [2:0]   noc_arsize,
  input  logic [1:0]   noc_arburst,
  input  logic [38:0]  noc_aruser,
  input  logic         noc_arvalid,
  output logic         noc_arready,

  // NOC AW
  input  logic [5:0]   noc_awid,
  input  logic [31:0]  noc_awaddr,
  input  logic [7:0]   noc_awlen,
  input  logic [2:0]   noc_awsize,
  input  logic [1:0]   noc_awburst,
  input  logic [38:0]  noc_awuser,
  input  logic         noc_awvalid,
  output logic         noc_awready,

  // NOC W
  input  logic [127:0] noc_wdata,
  input  logic [15:0]  noc_wstrb,
  input  logic         noc_wlast,
  input  logic         noc_wvalid,
  output logic         noc_wready,

  // NOC R
  output logic [5:0]   noc_rid,
  output logic [127:0] noc_rdata,
  output logic [1:0]   noc_rresp,
  output logic         noc_rlast,
  output logic         noc_ruser,
  output logic         noc_rvalid,
  input  logic         noc_rready,

  // NOC B
  output logic [5:0]   noc_bid,
  output logic [1:0]   noc_bresp,
  output logic         noc_bvalid,
  input  logic         noc_bready,

  // MC AR
  output logic [6:0]   mc_arid,
  output logic [31:0]  mc_araddr,
  output logic [7:0]   mc_arlen,
  output logic [2:0]   mc_arsize,
  output logic [1:0]   mc_arburst,
  output logic         mc_arvalid,
  input  logic         mc_arready,

  // MC AW
  output logic [6:0]   mc_awid,
  output logic [31:0]  mc_awaddr,
  output logic [7:0]   mc_awlen,
  output logic [2:0]   mc_awsize,
  output logic [1:0]   mc_awburst,
  output logic         mc_awvalid,
  input  logic         mc_awready,

  // MC W
  output logic [127:0] mc_wdata,
  output logic [15:0]  mc_wstrb,
  output logic         mc_wlast,
  output logic         mc_wvalid,
  input  logic         mc_wready,

  // MC R
  input  logic [6:0]   mc_rid,
  input  logic [127:0] mc_rdata,
  input  logic [1:0]   mc_rresp,
  input  logic         mc_rlast,
  input  logic         mc_rvalid,
  output logic         mc_rready,

  // MC B
  input  logic [6:0]   mc_bid,
  input  logic [1:0]   mc_bresp,
  input  logic         mc_bvalid,
  output logic         mc_bready,

  // CSR AXI4-LITE
  input  logic [15:0]  csr_awaddr,
  input  logic [2:0]   csr_awprot,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [15:0]  csr_araddr,
  input  logic [2:0]   csr_arprot,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         csr_irq
);

  localparam int CONTEXT_BITS = 5;

  // CONTEXT RANGE
  // The context macros are 32 words deep and the match table has 24 entries at least.
  if ((CONTEXTS < 24) || (CONTEXTS > 32)) begin : g_contexts_out_of_range
    mie_contexts_must_be_24_to_32 u_check ();
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // NOC AR AND AW REGISTERS
  logic        requests_allowed;
  logic        w_allow;
  logic        ar_valid;
  logic        ar_pop;
  logic [5:0]  ar_id;
  logic [31:0] ar_address;
  logic [7:0]  ar_length;
  logic [2:0]  ar_size;
  logic [1:0]  ar_burst;
  logic [38:0] ar_user;
  logic        aw_valid;
  logic        aw_pop;
  logic [5:0]  aw_id;
  logic [31:0] aw_address;
  logic [7:0]  aw_length;
  logic [2:0]  aw_size;
  logic [1:0]  aw_burst;
  logic [38:0] aw_user;

  mie_skid #(
    .WIDTH (90)
  ) u_noc_ar (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (noc_arvalid),
    .in_ready  (noc_arready),
    .in_allow  (requests_allowed),
    .in_data   ({noc_arid, noc_araddr, noc_arlen, noc_arsize, noc_arburst, noc_aruser}),
    .out_valid (ar_valid),
    .out_ready (ar_pop),
    .out_data  ({ar_id, ar_address, ar_length, ar_size, ar_burst, ar_user})
  );

  mie_skid #(
    .WIDTH (90)
  ) u_noc_aw (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (noc_awvalid),
    .in_ready  (noc_awready),
    .in_allow  (requests_allowed),
    .in_data   ({noc_awid, noc_awaddr, noc_awlen, noc_awsize, noc_awburst, noc_awuser}),
    .out_valid (aw_valid),
    .out_ready (aw_pop),
    .out_data  ({aw_id, aw_address, aw_length, aw_size, aw_burst, aw_user})
  );

  // NOC W REGISTER
  logic         w_valid;
  logic         w_pop;
  logic [127:0] w_data;
  logic [15:0]  w_strobe;
  logic         w_last;

  mie_skid #(
    .WIDTH (145)
  ) u_noc_w (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (noc_wvalid),
    .in_ready  (noc_wready),
    .in_allow  (w_allow),
    .in_data   ({noc_wdata, noc_wstrb, noc_wlast}),
    .out_valid (w_valid),
    .out_ready (w_pop),
    .out_data  ({w_data, w_strobe, w_last})
  );

  // CONTROLLER B REGISTER
  logic       mcb_valid;
  logic       mcb_pop;
  logic [6:0] mcb_id;
  logic [1:0] mcb_resp;

  mie_skid #(
    .WIDTH (9)
  ) u_mc_b (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mc_bvalid),
    .in_ready  (mc_bready),
    .in_allow  (1'b1),
    .in_data   ({mc_bid, mc_bresp}),
    .out_valid (mcb_valid),
    .out_ready (mcb_pop),
    .out_data  ({mcb_id, mcb_resp})
  );

  // NOC R AND B OUTPUT REGISTERS
  logic         r_valid;
  logic         r_ready;
  logic [137:0] r_data;
  logic         nocb_valid;
  logic         nocb_ready;
  logic [5:0]   nocb_id;
  logic [1:0]   nocb_resp;
  logic         nocb_space;

  mie_out_reg #(
    .WIDTH (138)
  ) u_noc_r (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (r_valid),
    .in_ready  (r_ready),
    .in_data   (r_data),
    .out_valid (noc_rvalid),
    .out_ready (noc_rready),
    .out_data  ({noc_rid, noc_rdata, noc_rresp, noc_rlast, noc_ruser})
  );

  mie_out_reg #(
    .WIDTH (8)
  ) u_noc_b (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (nocb_valid),
    .in_ready  (nocb_ready),
    .in_data   ({nocb_id, nocb_resp}),
    .out_valid (noc_bvalid),
    .out_ready (noc_bready),
    .out_data  ({noc_bid, noc_bresp})
  );

  // CONTROLLER AR, AW AND W OUTPUT REGISTERS
  logic         mc_ar_valid;
  logic         mc_ar_ready;
  logic [6:0]   mc_ar_id;
  logic [31:0]  mc_ar_address;
  logic [7:0]   mc_ar_length;
  logic         mc_aw_valid;
  logic         mc_aw_ready;
  logic [51:0]  mc_aw_data;
  logic         mcw_valid;
  logic         mcw_ready;
  logic [144:0] mcw_data;

  mie_out_reg #(
    .WIDTH (52)
  ) u_mc_ar (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mc_ar_valid),
    .in_ready  (mc_ar_ready),
    .in_data   ({mc_ar_id, mc_ar_address, mc_ar_length, 3'd4, 2'b01}),
    .out_valid (mc_arvalid),
    .out_ready (mc_arready),
    .out_data  ({mc_arid, mc_araddr, mc_arlen, mc_arsize, mc_arburst})
  );

  mie_out_reg #(
    .WIDTH (52)
  ) u_mc_aw (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mc_aw_valid),
    .in_ready  (mc_aw_ready),
    .in_data   (mc_aw_data),
    .out_valid (mc_awvalid),
    .out_ready (mc_awready),
    .out_data  ({mc_awid, mc_awaddr, mc_awlen, mc_awsize, mc_awburst})
  );

  mie_out_reg #(
    .WIDTH (145)
  ) u_mc_w (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mcw_valid),
    .in_ready  (mcw_ready),
    .in_data   (mcw_data),
    .out_valid (mc_wvalid),
    .out_ready (mc_wready),
    .out_data  ({mc_wdata, mc_wstrb, mc_wlast})
  );

  // CSR
  logic             command_valid;
  logic             command_ready;
  logic [3:0]       command_op;
  logic [8:0]       command_tensor;
  logic             command_slot;
  logic [4:0]       command_index;
  logic             command_done;
  logic [21:0]      stage_base;
  logic [21:0]      stage_length;
  logic [55:0]      stage_version;
  logic [127:0]     stage_key;
  logic [255:0]     stage_powers;
  logic [25:0]      mac_base;
  logic [15:0]      flush_time;
  logic [4:0]       error_valid;
  logic [4:0][41:0] error_info;
  logic [5:0]       contexts_in_use;
  logic [1:0]       key_valid;

  mie_csr u_csr (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .csr_awaddr      (csr_awaddr),
    .csr_awprot      (csr_awprot),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_bresp       (csr_bresp),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_araddr      (csr_araddr),
    .csr_arprot      (csr_arprot),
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

  // ACCEPTANCE
  logic                    desc_read_valid;
  logic [8:0]              desc_read_tensor;
  logic                    desc_tensor_valid;
  logic [21:0]             desc_base;
  logic [21:0]             desc_length;
  logic                    desc_slot;
  logic [CONTEXT_BITS-1:0] claim_index;
  logic                    claim_fire;
  logic                    claim_waiting;
  logic                    claim_write;
  logic                    claim_error;
  logic [21:0]             claim_chunk;
  logic [8:0]              claim_tensor;
  logic [7:0]              claim_layer;
  logic [21:0]             claim_chunk_index;
  logic [5:0]              claim_id;
  logic [7:0]              claim_length;
  logic [21:0]             next_chunk;
  logic [5:0]              next_id;
  logic                    entry_free;
  logic                    slot_ok;
  logic                    pad_space;
  logic                    write_space;
  logic [8:0]              drain_tensor;
  logic                    tensor_busy;
  logic                    table_empty;
  logic                    lines_idle;
  logic                    flush_request;
  logic                    tensor_command_valid;
  logic [3:0]              tensor_command_op;
  logic [8:0]              tensor_command_tensor;
  logic                    tensor_command_slot;
  logic [21:0]             tensor_command_base;
  logic [21:0]             tensor_command_length;
  logic [55:0]             tensor_command_version;
  logic                    tensor_command_done;
  logic                    tensor_command_failed;
  logic                    key_load_valid;
  logic                    key_load_slot;
  logic [127:0]            key_load_key;
  logic                    key_load_done;
  logic                    powers_write_valid;
  logic [5:0]              powers_write_address;
  logic [255:0]            powers_write_data;

  mie_accept u_accept (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .ar_valid               (ar_valid),
    .ar_pop                 (ar_pop),
    .ar_id                  (ar_id),
    .ar_address             (ar_address),
    .ar_length              (ar_length),
    .ar_size                (ar_size),
    .ar_burst               (ar_burst),
    .ar_user                (ar_user),
    .aw_valid               (aw_valid),
    .aw_pop                 (aw_pop),
    .aw_id                  (aw_id),
    .aw_address             (aw_address),
    .aw_length              (aw_length),
    .aw_size                (aw_size),
    .aw_burst               (aw_burst),
    .aw_user                (aw_user),
    .desc_read_valid        (desc_read_valid),
    .desc_read_tensor       (desc_read_tensor),
    .desc_tensor_valid      (desc_tensor_valid),
    .desc_base              (desc_base),
    .desc_length            (desc_length),
    .desc_slot              (desc_slot),
    .claim_fire             (claim_fire),
    .claim_waiting          (claim_waiting),
    .claim_write            (claim_write),
    .claim_error            (claim_error),
    .claim_chunk            (claim_chunk),
    .claim_tensor           (claim_tensor),
    .claim_layer            (claim_layer),
    .claim_chunk_index      (claim_chunk_index),
    .claim_id               (claim_id),
    .claim_length           (claim_length),
    .next_chunk             (next_chunk),
    .next_id                (next_id),
    .entry_free             (entry_free),
    .slot_ok                (slot_ok),
    .pad_space              (pad_space),
    .write_space            (write_space),
    .requests_allowed       (requests_allowed),
    .command_valid          (command_valid),
    .command_ready          (command_ready),
    .command_op             (command_op),
    .command_tensor         (command_tensor),
    .command_slot           (command_slot),
    .command_index          (command_index),
    .command_done           (command_done),
    .stage_base             (stage_base),
    .stage_length           (stage_length),
    .stage_version          (stage_version),
    .stage_key              (stage_key),
    .stage_powers           (stage_powers),
    .drain_tensor           (drain_tensor),
    .tensor_busy            (tensor_busy),
    .table_empty            (table_empty),
    .lines_idle             (lines_idle),
    .flush_request          (flush_request),
    .tensor_command_valid   (tensor_command_valid),
    .tensor_command_op      (tensor_command_op),
    .tensor_command_tensor  (tensor_command_tensor),
    .tensor_command_slot    (tensor_command_slot),
    .tensor_command_base    (tensor_command_base),
    .tensor_command_length  (tensor_command_length),
    .tensor_command_version (tensor_command_version),
    .tensor_command_done    (tensor_command_done),
    .tensor_command_failed  (tensor_command_failed),
    .key_load_valid         (key_load_valid),
    .key_load_slot          (key_load_slot),
    .key_load_key           (key_load_key),
    .key_load_done          (key_load_done),
    .powers_write_valid     (powers_write_valid),
    .powers_write_address   (powers_write_address),
    .powers_write_data      (powers_write_data),
    .key_valid              (key_valid),
    .log_valid              (error_valid[0]),
    .log_info               (error_info[0])
  );

  // TENSOR TABLE
  logic        version_read_valid;
  logic [8:0]  version_read_tensor;
  logic        version_read_ready;
  logic [55:0] version;
  logic        version_slot;

  mie_tensor_table u_tensor_table (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .desc_read_valid     (desc_read_valid),
    .desc_read_tensor    (desc_read_tensor),
    .desc_tensor_valid   (desc_tensor_valid),
    .desc_base           (desc_base),
    .desc_length         (desc_length),
    .desc_slot           (desc_slot),
    .version_read_valid  (version_read_valid),
    .version_read_tensor (version_read_tensor),
    .version_read_ready  (version_read_ready),
    .version             (version),
    .version_slot        (version_slot),
    .command_valid       (tensor_command_valid),
    .command_op          (tensor_command_op),
    .command_tensor      (tensor_command_tensor),
    .command_slot        (tensor_command_slot),
    .command_base        (tensor_command_base),
    .command_length      (tensor_command_length),
    .command_version     (tensor_command_version),
    .command_done        (tensor_command_done),
    .command_failed      (tensor_command_failed)
  );

  // PAD START
  logic         pad_request_valid;
  logic         pad_request_ready;
  logic [4:0]   pad_request_context;
  logic         pad_request_slot;
  logic [127:0] pad_request_nonce;
  logic         pad_start_valid;
  logic [4:0]   pad_start_index;
  logic         pad_start_slot;

  mie_pad_start u_pad_start (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .push                (claim_fire && !claim_error),
    .push_index          (claim_index),
    .push_tensor         (claim_tensor),
    .push_layer          (claim_layer),
    .push_chunk_index    (claim_chunk_index),
    .space               (pad_space),
    .version_read_valid  (version_read_valid),
    .version_read_tensor (version_read_tensor),
    .version_read_ready  (version_read_ready),
    .version             (version),
    .version_slot        (version_slot),
    .pad_request_valid   (pad_request_valid),
    .pad_request_ready   (pad_request_ready),
    .pad_request_context (pad_request_context),
    .pad_request_slot    (pad_request_slot),
    .pad_request_nonce   (pad_request_nonce),
    .started_valid       (pad_start_valid),
    .started_index       (pad_start_index),
    .started_slot        (pad_start_slot)
  );

  // PAD GENERATOR
  logic        pad_write_valid;
  logic [4:0]  pad_write_context;
  logic [63:0] pad_write_data;

  mie_pad_gen u_pad_gen (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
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

  // MATCH TABLE
  logic [CONTEXTS-1:0] line_writes;
  logic [3:0]          claim_slot;
  logic                claim_mac_ready;
  logic                rbeat_valid;
  logic                rbeat_last;
  logic                rbeat_error;
  logic                rbeat_match;
  logic [4:0]          rbeat_context;
  logic [5:0]          rbeat_index;
  logic                rbeat_key_slot;
  logic [3:0]          rbeat_line_slot;
  logic [2:0]          rbeat_offset;
  logic                rbeat_resp_error;
  logic [CONTEXTS-1:0] pad_started_vector;
  logic [CONTEXTS-1:0] chunk_wait_vector;
  logic [CONTEXTS-1:0] key_slot_vector;
  logic                wstart_valid;
  logic [4:0]          wstart_index;
  logic                wfinish_valid;
  logic [4:0]          wfinish_index;
  logic                wfinish_partial;
  logic                tag_done_valid;
  logic [4:0]          tag_done_index;
  logic                mcb_match;
  logic [4:0]          mcb_index;
  logic                mcb_take;
  logic                arrive_valid;
  logic [3:0]          arrive_slot;
  logic                snapshot_valid;
  logic [3:0]          snapshot_slot;
  logic                line_b_event;
  logic [3:0]          line_b_event_slot;
  logic                fetch_valid;
  logic [3:0]          fetch_slot;
  logic [25:0]         fetch_line_address;
  logic                fetch_taken;
  logic                error_read_space;
  logic                error_read_valid;
  logic [4:0]          error_read_index;
  logic [5:0]          error_read_id;
  logic [7:0]          error_read_length;
  logic                read_done_valid;
  logic [4:0]          read_done_index;
  logic                lookup_read_valid;
  logic [4:0]          lookup_read_index;
  logic                lookup_read_grant;
  logic                lookup_write_valid;
  logic [4:0]          lookup_write_index;
  logic                lookup_write_grant;
  logic [8:0]          lookup_tensor;
  logic [21:0]         lookup_chunk;
  logic                retire_valid;
  logic [4:0]          retire_index;
  logic                retire_read;
  logic [3:0]          retire_slot;
  logic [CONTEXTS-1:0] fetch_waits;
  logic [15:0]         urgent_lines;

  mie_match_table #(
    .CONTEXTS (CONTEXTS)
  ) u_match_table (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .claim_fire         (claim_fire),
    .claim_write        (claim_write),
    .claim_error        (claim_error),
    .claim_chunk        (claim_chunk),
    .claim_tensor       (claim_tensor),
    .claim_id           (claim_id),
    .claim_length       (claim_length),
    .claim_slot         (claim_slot),
    .claim_mac_ready    (claim_mac_ready),
    .next_chunk         (next_chunk),
    .next_id            (next_id),
    .entry_free         (entry_free),
    .claim_index        (claim_index),
    .line_writes        (line_writes),
    .pad_start_valid    (pad_start_valid),
    .pad_start_index    (pad_start_index),
    .pad_start_slot     (pad_start_slot),
    .rbeat_valid        (rbeat_valid),
    .rbeat_next_id      (mc_rid[5:0]),
    .rbeat_last         (rbeat_last),
    .rbeat_error        (rbeat_error),
    .rbeat_match        (rbeat_match),
    .rbeat_context      (rbeat_context),
    .rbeat_index        (rbeat_index),
    .rbeat_key_slot     (rbeat_key_slot),
    .rbeat_line_slot    (rbeat_line_slot),
    .rbeat_offset       (rbeat_offset),
    .rbeat_resp_error   (rbeat_resp_error),
    .pad_started_vector (pad_started_vector),
    .chunk_wait_vector  (chunk_wait_vector),
    .key_slot_vector    (key_slot_vector),
    .wstart_valid       (wstart_valid),
    .wstart_index       (wstart_index),
    .wfinish_valid      (wfinish_valid),
    .wfinish_index      (wfinish_index),
    .wfinish_partial    (wfinish_partial),
    .tag_done_valid     (tag_done_valid),
    .tag_done_index     (tag_done_index),
    .mcb_id             (mcb_id[5:0]),
    .mcb_resp           (mcb_resp),
    .mcb_match          (mcb_match),
    .mcb_index          (mcb_index),
    .mcb_take           (mcb_take),
    .fetch_waits        (fetch_waits),
    .urgent_lines       (urgent_lines),
    .arrive_valid       (arrive_valid),
    .arrive_slot        (arrive_slot),
    .snapshot_valid     (snapshot_valid),
    .snapshot_slot      (snapshot_slot),
    .line_b_valid       (line_b_event),
    .line_b_slot        (line_b_event_slot),
    .fetch_valid        (fetch_valid),
    .fetch_slot         (fetch_slot),
    .fetch_line_address (fetch_line_address),
    .fetch_taken        (fetch_taken),
    .ar_valid           (mc_ar_valid),
    .ar_ready           (mc_ar_ready),
    .ar_id              (mc_ar_id),
    .ar_address         (mc_ar_address),
    .ar_length          (mc_ar_length),
    .nocb_space         (nocb_space),
    .nocb_valid         (nocb_valid),
    .nocb_id            (nocb_id),
    .nocb_resp          (nocb_resp),
    .error_read_space   (error_read_space),
    .error_read_valid   (error_read_valid),
    .error_read_index   (error_read_index),
    .error_read_id      (error_read_id),
    .error_read_length  (error_read_length),
    .read_done_valid    (read_done_valid),
    .read_done_index    (read_done_index),
    .lookup_read_valid  (lookup_read_valid),
    .lookup_read_index  (lookup_read_index),
    .lookup_read_grant  (lookup_read_grant),
    .lookup_write_valid (lookup_write_valid),
    .lookup_write_index (lookup_write_index),
    .lookup_write_grant (lookup_write_grant),
    .lookup_tensor      (lookup_tensor),
    .lookup_chunk       (lookup_chunk),
    .retire_valid       (retire_valid),
    .retire_index       (retire_index),
    .retire_read        (retire_read),
    .retire_slot        (retire_slot),
    .drain_tensor       (drain_tensor),
    .tensor_busy        (tensor_busy),
    .table_empty        (table_empty),
    .contexts_in_use    (contexts_in_use)
  );

  // MAC LINES
  logic         line_beat_valid;
  logic [3:0]   line_beat_slot;
  logic [127:0] line_beat_data;
  logic         line_beat_error;
  logic [15:0]  fetch_error;
  logic         verdict_read_valid;
  logic [6:0]   verdict_read_address;
  logic [63:0]  verdict_mac;
  logic         tag_write_valid;
  logic         tag_write_store;
  logic [3:0]   tag_write_slot;
  logic [2:0]   tag_write_offset;
  logic [63:0]  tag_write_data;
  logic         line_valid;
  logic         line_urgent;
  logic         line_due;
  logic         line_first;
  logic         line_last;
  logic [127:0] line_data;
  logic [15:0]  line_strobe;
  logic [6:0]   line_id;
  logic [31:0]  line_address;
  logic         line_take;
  logic         line_b_valid;
  logic [3:0]   line_b_slot;
  logic [1:0]   line_b_resp;

  mie_mac_lines #(
    .CONTEXTS (CONTEXTS)
  ) u_mac_lines (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .mac_base             (mac_base),
    .flush_time           (flush_time),
    .claim_write          (claim_write),
    .claim_line           (claim_chunk[21:3]),
    .next_line            (next_chunk[21:3]),
    .claim_fire           (claim_fire && !claim_error),
    .line_writes          (line_writes),
    .slot_ok              (slot_ok),
    .slot                 (claim_slot),
    .slot_arrived         (claim_mac_ready),
    .retire_valid         (retire_valid),
    .retire_index         (retire_index),
    .retire_read          (retire_read),
    .retire_slot          (retire_slot),
    .fetch_valid          (fetch_valid),
    .fetch_slot           (fetch_slot),
    .fetch_line_address   (fetch_line_address),
    .fetch_taken          (fetch_taken),
    .line_beat_valid      (line_beat_valid),
    .line_beat_slot       (line_beat_slot),
    .line_beat_data       (line_beat_data),
    .line_beat_error      (line_beat_error),
    .arrive_valid         (arrive_valid),
    .arrive_slot          (arrive_slot),
    .fetch_error          (fetch_error),
    .verdict_read_valid   (verdict_read_valid),
    .verdict_read_address (verdict_read_address),
    .verdict_mac          (verdict_mac),
    .tag_valid            (tag_write_valid),
    .tag_store            (tag_write_store),
    .tag_slot             (tag_write_slot),
    .tag_offset           (tag_write_offset),
    .tag                  (tag_write_data),
    .flush_request        (flush_request),
    .claim_waiting        (claim_waiting),
    .urgent_lines         (urgent_lines),
    .fetch_waits          (fetch_waits),
    .lines_idle           (lines_idle),
    .snapshot_valid       (snapshot_valid),
    .snapshot_slot        (snapshot_slot),
    .line_valid           (line_valid),
    .line_urgent          (line_urgent),
    .line_due             (line_due),
    .line_first           (line_first),
    .line_last            (line_last),
    .line_data            (line_data),
    .line_strobe          (line_strobe),
    .line_id              (line_id),
    .line_address         (line_address),
    .line_take            (line_take),
    .line_b_valid         (line_b_valid),
    .line_b_slot          (line_b_slot),
    .line_b_resp          (line_b_resp),
    .line_b_event         (line_b_event),
    .line_b_event_slot    (line_b_event_slot),
    .log_valid            (error_valid[4]),
    .log_info             (error_info[4])
  );

  // READ RETURN
  logic [4:0]   r_beat_context;
  logic [5:0]   r_beat_index;
  logic         r_beat_slot;
  logic [127:0] r_beat_data;
  logic         tag_valid;
  logic [4:0]   tag_context;
  logic [63:0]  tag;

  mie_read_return u_read_return (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .mc_rid               (mc_rid),
    .mc_rdata             (mc_rdata),
    .mc_rresp             (mc_rresp),
    .mc_rlast             (mc_rlast),
    .mc_rvalid            (mc_rvalid),
    .mc_rready            (mc_rready),
    .rbeat_valid          (rbeat_valid),
    .rbeat_last           (rbeat_last),
    .rbeat_error          (rbeat_error),
    .rbeat_match          (rbeat_match),
    .rbeat_context        (rbeat_context),
    .rbeat_index          (rbeat_index),
    .rbeat_key_slot       (rbeat_key_slot),
    .rbeat_line_slot      (rbeat_line_slot),
    .rbeat_offset         (rbeat_offset),
    .rbeat_resp_error     (rbeat_resp_error),
    .beat_context         (r_beat_context),
    .beat_index           (r_beat_index),
    .beat_slot            (r_beat_slot),
    .beat_data            (r_beat_data),
    .line_beat_valid      (line_beat_valid),
    .line_beat_slot       (line_beat_slot),
    .line_beat_data       (line_beat_data),
    .line_beat_error      (line_beat_error),
    .fetch_error          (fetch_error),
    .verdict_read_valid   (verdict_read_valid),
    .verdict_read_address (verdict_read_address),
    .verdict_mac          (verdict_mac),
    .tag_valid            (tag_valid),
    .tag_context          (tag_context),
    .tag                  (tag),
    .r_valid              (r_valid),
    .r_ready              (r_ready),
    .r_data               (r_data),
    .read_done_valid      (read_done_valid),
    .read_done_index      (read_done_index),
    .error_read_space     (error_read_space),
    .error_read_valid     (error_read_valid),
    .error_read_index     (error_read_index),
    .error_read_id        (error_read_id),
    .error_read_length    (error_read_length),
    .lookup_valid         (lookup_read_valid),
    .lookup_index         (lookup_read_index),
    .lookup_grant         (lookup_read_grant),
    .lookup_tensor        (lookup_tensor),
    .lookup_chunk         (lookup_chunk),
    .log_valid            (error_valid[2]),
    .log_info             (error_info[2])
  );

  // WRITE PATH
  logic         beat_valid;
  logic [4:0]   beat_context;
  logic [5:0]   beat_index;
  logic         beat_slot;
  logic         beat_last;
  logic [127:0] beat_data;

  mie_write_path #(
    .CONTEXTS (CONTEXTS)
  ) u_write_path (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .aw_taken           (noc_awvalid && noc_awready),
    .w_last_taken       (noc_wvalid && noc_wready && noc_wlast),
    .w_allow            (w_allow),
    .w_valid            (w_valid),
    .w_pop              (w_pop),
    .w_data             (w_data),
    .w_strobe           (w_strobe),
    .w_last             (w_last),
    .claim_push         (claim_fire && claim_write),
    .claim_index        (claim_index),
    .claim_chunk        (claim_chunk),
    .claim_id           (claim_id),
    .claim_slot         (claim_slot),
    .claim_tensor       (claim_tensor),
    .claim_error        (claim_error),
    .write_space        (write_space),
    .pad_started_vector (pad_started_vector),
    .chunk_wait_vector  (chunk_wait_vector),
    .key_slot_vector    (key_slot_vector),
    .wstart_valid       (wstart_valid),
    .wstart_index       (wstart_index),
    .wfinish_valid      (wfinish_valid),
    .wfinish_index      (wfinish_index),
    .wfinish_partial    (wfinish_partial),
    .tag_done_valid     (tag_done_valid),
    .tag_done_index     (tag_done_index),
    .r_beat_valid       (rbeat_valid),
    .r_beat_context     (r_beat_context),
    .r_beat_index       (r_beat_index),
    .r_beat_slot        (r_beat_slot),
    .r_beat_last        (rbeat_last),
    .r_beat_data        (r_beat_data),
    .beat_valid         (beat_valid),
    .beat_context       (beat_context),
    .beat_index         (beat_index),
    .beat_slot          (beat_slot),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .tag_valid          (tag_valid),
    .tag_context        (tag_context),
    .tag                (tag),
    .tag_write_valid    (tag_write_valid),
    .tag_write_store    (tag_write_store),
    .tag_write_slot     (tag_write_slot),
    .tag_write_offset   (tag_write_offset),
    .tag_write_data     (tag_write_data),
    .line_valid         (line_valid),
    .line_urgent        (line_urgent),
    .line_due           (line_due),
    .line_first         (line_first),
    .line_last          (line_last),
    .line_data          (line_data),
    .line_strobe        (line_strobe),
    .line_id            (line_id),
    .line_address       (line_address),
    .line_take          (line_take),
    .aw_valid           (mc_aw_valid),
    .aw_full            (mc_awvalid),
    .aw_data            (mc_aw_data),
    .mcw_valid          (mcw_valid),
    .mcw_ready          (mcw_ready),
    .mcw_data           (mcw_data),
    .mcb_valid          (mcb_valid),
    .mcb_pop            (mcb_pop),
    .mcb_id             (mcb_id),
    .mcb_resp           (mcb_resp),
    .mcb_match          (mcb_match),
    .mcb_index          (mcb_index),
    .mcb_take           (mcb_take),
    .line_b_valid       (line_b_valid),
    .line_b_slot        (line_b_slot),
    .line_b_resp        (line_b_resp),
    .nocb_full          (noc_bvalid),
    .nocb_space         (nocb_space),
    .lookup_valid       (lookup_write_valid),
    .lookup_index       (lookup_write_index),
    .lookup_grant       (lookup_write_grant),
    .lookup_tensor      (lookup_tensor),
    .lookup_chunk       (lookup_chunk),
    .strobe_log_valid   (error_valid[1]),
    .strobe_log_info    (error_info[1]),
    .b_log_valid        (error_valid[3]),
    .b_log_info         (error_info[3])
  );

  // MAC PIPELINE
  mie_mac_pipe u_mac_pipe (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_context         (beat_context),
    .beat_index           (beat_index),
    .beat_slot            (beat_slot),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
    .tag_valid            (tag_valid),
    .tag_context          (tag_context),
    .tag                  (tag),
    .pad_write_valid      (pad_write_valid),
    .pad_write_context    (pad_write_context),
    .pad_write_data       (pad_write_data),
    .powers_write_valid   (powers_write_valid),
    .powers_write_address (powers_write_address),
    .powers_write_data    (powers_write_data)
  );

  // CHECKS
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!nocb_valid || nocb_ready) else $error("mie: NoC B response into a full register");
      assert (!mc_aw_valid || mc_aw_ready) else $error("mie: controller AW into a full register");
    end
  end

endmodule
