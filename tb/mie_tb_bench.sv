package mie_tb_bench_pkg;
  import mie_tb_pkg::*;

  // Everything is a static class member because Verilator inlines module tasks and functions at every
  // call site, which made the first build of this bench run out of memory.
  class bench;

    // PINS

    static logic core_rst_n = 1'b0;
    static logic cfg_rst_n = 1'b0;
    static logic [5:0] noc_arid = '0;
    static logic [31:0] noc_araddr = '0;
    static logic [7:0] noc_arlen = '0;
    static logic [2:0] noc_arsize = '0;
    static logic [1:0] noc_arburst = '0;
    static logic [38:0] noc_aruser = '0;
    static logic noc_arvalid = '0;
    static logic noc_arready;
    static logic [5:0] noc_awid = '0;
    static logic [31:0] noc_awaddr = '0;
    static logic [7:0] noc_awlen = '0;
    static logic [2:0] noc_awsize = '0;
    static logic [1:0] noc_awburst = '0;
    static logic [38:0] noc_awuser = '0;
    static logic noc_awvalid = '0;
    static logic noc_awready;
    static logic [127:0] noc_wdata = '0;
    static logic [15:0] noc_wstrb = '0;
    static logic noc_wlast = '0;
    static logic noc_wvalid = '0;
    static logic noc_wready;
    static logic [5:0] noc_rid;
    static logic [127:0] noc_rdata;
    static logic [1:0] noc_rresp;
    static logic noc_rlast;
    static logic noc_ruser;
    static logic noc_rvalid;
    static logic noc_rready = '0;
    static logic [5:0] noc_bid;
    static logic [1:0] noc_bresp;
    static logic noc_bvalid;
    static logic noc_bready = '0;
    static logic [6:0] mc_arid;
    static logic [31:0] mc_araddr;
    static logic [7:0] mc_arlen;
    static logic [2:0] mc_arsize;
    static logic [1:0] mc_arburst;
    static logic mc_arvalid;
    static logic mc_arready = '0;
    static logic [6:0] mc_awid;
    static logic [31:0] mc_awaddr;
    static logic [7:0] mc_awlen;
    static logic [2:0] mc_awsize;
    static logic [1:0] mc_awburst;
    static logic mc_awvalid;
    static logic mc_awready = '0;
    static logic [127:0] mc_wdata;
    static logic [15:0] mc_wstrb;
    static logic mc_wlast;
    static logic mc_wvalid;
    static logic mc_wready = '0;
    static logic [6:0] mc_rid = '0;
    static logic [127:0] mc_rdata = '0;
    static logic [1:0] mc_rresp = '0;
    static logic mc_rlast = '0;
    static logic mc_rvalid = '0;
    static logic mc_rready;
    static logic [6:0] mc_bid = '0;
    static logic [1:0] mc_bresp = '0;
    static logic mc_bvalid = '0;
    static logic mc_bready;
    static logic [15:0] csr_awaddr = '0;
    static logic [2:0] csr_awprot = '0;
    static logic csr_awvalid = '0;
    static logic csr_awready;
    static logic [31:0] csr_wdata = '0;
    static logic [3:0] csr_wstrb = '0;
    static logic csr_wvalid = '0;
    static logic csr_wready;
    static logic [1:0] csr_bresp;
    static logic csr_bvalid;
    static logic csr_bready = '0;
    static logic [15:0] csr_araddr = '0;
    static logic [2:0] csr_arprot = '0;
    static logic csr_arvalid = '0;
    static logic csr_arready;
    static logic [31:0] csr_rdata;
    static logic [1:0] csr_rresp;
    static logic csr_rvalid;
    static logic csr_rready = '0;
    static logic csr_irq;
    static logic scan_en = 1'b0;
    static logic [7:0] scan_in = '0;
    static logic core_rst_n_pin = 1'b0;
    static event core_tick;

    // RUN CONTROL

    static string  test_name = "basic";
    static int     seed = 1;
    static longint cycle = 0;
    static longint cycle_limit = 400000;
    static real    period_ns = 0.943;
    static bit     failed = 1'b0;
    static bit [63:0] random_state = 64'h1;

    static bit verbose = 1'b0;

    static function automatic void note(string message);
      if (verbose) begin
        $display("[%0d] %s", cycle, message);
      end
    endfunction

    static function automatic void fail(string message);
      if (!failed) begin
        $display("BENCH FAIL %s (test %s, core cycle %0d, time %0t)", message, test_name, cycle, $time);
        failed = 1'b1;
        $finish;
      end
    endfunction

    static function automatic bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    static function automatic int random_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(random32() % limit);
    endfunction

    static function automatic int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    static function automatic bit random_percent(int percent);
      return random_below(100) < percent;
    endfunction

    // KNOBS

    static int noc_request_gap_pct = 0;
    static int noc_w_gap_pct = 0;
    static int noc_rready_pct = 100;
    static int noc_bready_pct = 100;
    static bit noc_w_early = 1'b0;
    static int mc_arready_pct = 100;
    static int mc_awready_pct = 100;
    static int mc_wready_pct = 100;
    static int mc_r_gap_pct = 0;
    static int mc_b_gap_pct = 0;
    static int mc_read_latency_min = 8;
    static int mc_read_latency_max = 24;
    static int mc_line_latency_min = 8;
    static int mc_line_latency_max = 24;
    static int mc_write_latency_min = 4;
    static int mc_write_latency_max = 16;
    static int mc_data_b_extra = 0;
    static int mc_line_b_extra = 0;
    static bit mc_interleave = 1'b1;
    static bit mc_reorder = 1'b1;
    static bit mc_line_first = 1'b0;
    static int csr_delay_pct = 30;

    // REQUEST RECORDS

    static int         next_serial = 0;
    static bit         request_write [MAX_REQUESTS];
    static bit [5:0]   request_id [MAX_REQUESTS];
    static bit [31:0]  request_address [MAX_REQUESTS];
    static bit [7:0]   request_length [MAX_REQUESTS];
    static bit [2:0]   request_size [MAX_REQUESTS];
    static bit [1:0]   request_burst [MAX_REQUESTS];
    static bit [8:0]   request_tensor [MAX_REQUESTS];
    static bit [7:0]   request_layer [MAX_REQUESTS];
    static bit [21:0]  request_chunk_index [MAX_REQUESTS];
    static bit         request_good [MAX_REQUESTS];
    static bit [3:0]   request_cause [MAX_REQUESTS];
    static int         request_partial [MAX_REQUESTS];
    static bit [15:0]  request_partial_strobe [MAX_REQUESTS];
    static bit [55:0]  request_version [MAX_REQUESTS];
    static bit         request_slot [MAX_REQUESTS];
    static int         request_key_gen [MAX_REQUESTS];
    static int         request_snapshot [MAX_REQUESTS];
    static longint     request_cid [MAX_REQUESTS];
    static longint     request_alt_cid [MAX_REQUESTS];
    static bit         request_alt [MAX_REQUESTS];
    static bit [63:0]  request_mac [MAX_REQUESTS];
    static bit [63:0]  request_alt_mac [MAX_REQUESTS];
    static bit         request_mac_known [MAX_REQUESTS];
    static bit         request_alt_mac_known [MAX_REQUESTS];
    static bit         request_match [MAX_REQUESTS];
    static bit         request_alt_match [MAX_REQUESTS];
    static int         request_mismatch_beat [MAX_REQUESTS];
    static bit         request_mismatch_old [MAX_REQUESTS];
    static bit         request_mismatch_newer [MAX_REQUESTS];
    static bit         request_poison_free [MAX_REQUESTS];
    static bit         request_bresp_free [MAX_REQUESTS];
    static bit         request_good_free [MAX_REQUESTS];
    static bit         request_fetch_error [MAX_REQUESTS];
    static bit         request_beat_error [MAX_REQUESTS];
    static int         request_beats [MAX_REQUESTS];
    static bit         request_handshake [MAX_REQUESTS];
    static longint     request_handshake_cycle [MAX_REQUESTS];
    static bit         request_first_w [MAX_REQUESTS];
    static bit         request_mc_b_seen [MAX_REQUESTS];
    static bit [1:0]   request_mc_b_resp [MAX_REQUESTS];
    static bit         request_mc_last_seen [MAX_REQUESTS];
    static longint     request_mc_last_cycle [MAX_REQUESTS];
    static bit         request_verdict_seen [MAX_REQUESTS];
    static bit         request_done [MAX_REQUESTS];
    static bit         request_dropped [MAX_REQUESTS];
    static longint     request_done_cycle [MAX_REQUESTS];
    static bit         request_poisoned [MAX_REQUESTS];
    static bit [1:0]   request_response [MAX_REQUESTS];
    static int         outstanding_requests = 0;
    static longint     last_progress = 0;

    // GOLDEN CHUNKS

    static longint     next_cid = 1000;
    static longint     gold_cid [int];
    static bit [63:0]  gold_mac [int];
    static bit         gold_mac_known [int];
    static longint     gold_prev_cid [int];
    static bit [63:0]  gold_prev_mac [int];
    static bit         gold_prev_mac_known [int];
    static int         chunk_reads [int];
    static int         chunk_writes [int];
    static int         chunk_last_write [int];
    static bit [127:0] explicit_content [longint];
    static bit         explicit_cid [longint];

    // SOFTWARE STATE

    static bit         tensor_valid [512];
    static bit [21:0]  tensor_base [512];
    static bit [21:0]  tensor_length [512];
    static bit [55:0]  tensor_version [512];
    static bit         tensor_slot [512];
    static bit [7:0]   tensor_layer [512];
    static bit         key_valid [2];
    static int         slot_key_gen [2];
    static int         key_generations = 0;
    static bit [127:0] key_history [int];
    static int         powers_snapshot = 0;
    static bit [255:0] powers_history [longint];
    static bit [31:0]  mac_base_model = '0;
    static bit [31:0]  mac_region = 32'h7b5a_5a40;
    static bit [15:0]  flush_time_model = 16'd256;
    static bit         irq_enable_model = 1'b0;
    static bit         irq_status_model = 1'b0;
    static longint     version_counter = 64'h1000;
    static error_record_t expected_errors [$];

    // MEASUREMENTS

    static int         max_forward = -1;
    static int         max_verdict = -1;
    static longint     forward_samples = 0;
    static longint     verdict_samples = 0;
    static longint     last_rready_low = -1;
    static longint     completion_cycles [$];
    static longint     line_write_cycle [int];
    static int         line_b_log_line [$];
    static longint     line_b_log_cycle [$];
    static longint     line_fetch_cycle [int];
    static longint     line_fetch_done_cycle [int];
    static int         line_beat_run = 0;
    static int         max_line_beat_run = 0;
    static longint     last_line_beat_cycle = -2;

    // NOC MASTER STATE

    static int         ar_queue [$];
    static int         aw_queue [$];
    static int         w_queue [$];
    static int         w_beat = 0;
    static int         read_expect [64][$];
    static int         write_expect [64][$];
    static int         pending_mc_reads [64][$];
    static int         pending_mc_writes [$];
    static bit         mc_read_open [64];
    static bit [127:0] forward_data [64][$];
    static bit [1:0]   forward_resp [64][$];
    static longint     forward_cycle [64][$];

    // CONTROLLER MODEL STATE

    static bit [127:0] memory [longint];
    static int         next_burst = 0;
    static longint     burst_sequence = 0;
    static bit [6:0]   burst_id [MAX_BURSTS];
    static bit [31:0]  burst_address [MAX_BURSTS];
    static bit [7:0]   burst_length [MAX_BURSTS];
    static int         burst_beat [MAX_BURSTS];
    static longint     burst_ready [MAX_BURSTS];
    static longint     burst_order [MAX_BURSTS];
    static int         burst_serial [MAX_BURSTS];
    static int         burst_error_beat [MAX_BURSTS];
    static bit         burst_snapshot [MAX_BURSTS];
    static bit [1:0]   burst_error_resp [MAX_BURSTS];
    static bit [1:0]   burst_b_resp [MAX_BURSTS];
    static bit [127:0] burst_data [longint];
    static bit [15:0]  burst_strobe [longint];
    static int         mc_read_queue [128][$];
    static int         mc_b_queue [128][$];
    static int         mc_reads_queued = 0;
    static int         mc_b_queued = 0;
    static int         mc_aw_order [$];
    static bit [127:0] mc_w_data [$];
    static bit [15:0]  mc_w_strobe [$];
    static bit         mc_w_last [$];
    static int         mc_r_presented = -1;
    static int         mc_r_active = -1;
    static int         mc_b_presented = -1;
    static int         mc_data_reads_open = 0;
    static int         mc_w_beats_since_last = 0;
    static longint     mc_aw_accepted = 0;     // controller AW handshakes since reset
    static longint     mc_w_bursts_started = 0;
    static int         mc_read_error_arm [longint];
    static bit [1:0]   mc_read_error_resp_arm [longint];
    static int         mc_fetch_error_arm [longint];
    static bit [1:0]   mc_write_error_arm [longint];
    static bit [1:0]   mc_line_write_error_arm [longint];
    static int         mc_hold_arm [longint];
    static int         mc_b_hold_arm [longint];
    static int         mc_fetch_hold_arm [longint];
    static bit         mc_park_arm [longint];
    static int         mc_parked [$];

    // RESET CONTROL

    static bit         core_reset_active = 1'b1;
    static bit         cfg_reset_active = 1'b1;
    static int         core_reset_edges = 0;
    static int         cfg_reset_edges = 0;
    static int         core_low_cfg_edges = 0;
    static bit         core_reset_seen = 1'b0;
    static int         edges_since_scan = 8;  // core edges since scan_en was last driven high

    // CSR MASTER STATE

    static int         csr_state = 0;
    static bit         csr_request = 1'b0;
    static bit         csr_request_write = 1'b0;
    static bit [15:0]  csr_request_address = '0;
    static bit [31:0]  csr_request_data = '0;
    static bit [3:0]   csr_request_strobe = 4'hf;
    static bit         csr_complete = 1'b0;
    static bit         csr_aborted = 1'b0;
    static bit [31:0]  csr_result = '0;
    static bit [1:0]   csr_result_resp = '0;
    static bit         csr_aw_done = 1'b0;
    static bit         csr_w_done = 1'b0;
    static longint     csr_start_cycle = 0;
    static longint     csr_end_cycle = 0;
    static bit         csr_reset_overlap = 1'b0;
    static bit         csr_b_held = 1'b0;
    static bit         csr_r_held = 1'b0;

    // CONTENTS AND TAGS

    static function automatic bit [127:0] content_beat(longint cid, int beat);
      if (explicit_cid.exists(cid)) begin
        return explicit_content[cid * 64 + beat];
      end
      return content_hash(cid, beat);
    endfunction

    static function automatic bit [127:0] memory_read(bit [31:0] address);
      longint key;
      key = longint'(address >> 4);
      if (memory.exists(key)) begin
        return memory[key];
      end
      return content_hash(64'hdead_0000_0000 + key, 7);
    endfunction

    static function automatic bit [31:0] chunk_address(int chunk);
      return 32'(chunk) << 10;
    endfunction

    static function automatic bit [31:0] mac_address(int chunk);
      return mac_base_model + 32'(chunk) * 8;
    endfunction

    static function automatic bit [63:0] memory_mac(int chunk);
      bit [127:0] word;
      word = memory_read(mac_address(chunk));
      return chunk[0] ? word[127:64] : word[63:0];
    endfunction

    static function automatic void write_memory_mac(int chunk, bit [63:0] mac);
      bit [127:0] word;
      word = memory_read(mac_address(chunk));
      if (chunk[0]) begin
        word[127:64] = mac;
      end else begin
        word[63:0] = mac;
      end
      memory[longint'(mac_address(chunk) >> 4)] = word;
    endfunction

    static function automatic bit [63:0] reference_tag(longint cid, int key_gen, int snapshot, bit slot, bit [55:0] version,
                                                bit [8:0] tensor, bit [7:0] layer, bit [21:0] chunk_index);
      bit [126:0] sum;
      bit [127:0] data;
      bit [255:0] word;
      bit [127:0] key;
      longint base;
      sum = '0;
      base = longint'(snapshot) * 64 + (slot ? 32 : 0);
      for (int b = 0; b < 64; b++) begin
        data = content_beat(cid, b);
        word = powers_history.exists(base + b / 2) ? powers_history[base + b / 2] : '0;
        if (b % 2 == 0) begin
          sum ^= clmul64(data[63:0], word[63:0]) ^ clmul64(data[127:64], word[127:64]);
        end else begin
          sum ^= clmul64(data[63:0], word[191:128]) ^ clmul64(data[127:64], word[255:192]);
        end
      end
      key = key_history.exists(key_gen) ? key_history[key_gen] : '0;
      return gf_reduce(sum) ^ make_pad(key, make_nonce(version, tensor, layer, chunk_index));
    endfunction

    static function automatic longint gold_content(int chunk);
      return gold_cid.exists(chunk) ? gold_cid[chunk] : -1;
    endfunction

    static function automatic bit gold_known(int chunk);
      return gold_cid.exists(chunk) && gold_cid[chunk] >= 0 && gold_mac_known[chunk];
    endfunction

    static function automatic void forget_chunk(int chunk);
      gold_cid[chunk] = -1;
      gold_mac_known[chunk] = 1'b0;
    endfunction

    // Content of a chunk after a write whose strobes fail from one beat on.
    static function automatic longint mixed_content(longint written, longint previous, int first_partial);
      longint cid;
      if (previous < 0) begin
        return -1;
      end
      cid = next_cid++;
      explicit_cid[cid] = 1'b1;
      for (int b = 0; b < 64; b++) begin
        explicit_content[cid * 64 + b] = b < first_partial ? content_beat(written, b) : content_beat(previous, b);
      end
      return cid;
    endfunction

    static function automatic void preload_chunk(int tensor, int chunk_index);
      int chunk;
      longint cid;
      bit [63:0] mac;
      chunk = tensor_base[tensor] + chunk_index;
      cid = next_cid++;
      for (int b = 0; b < 64; b++) begin
        memory[longint'(chunk) * 64 + b] = content_beat(cid, b);
      end
      mac = reference_tag(cid, slot_key_gen[tensor_slot[tensor]], powers_snapshot, tensor_slot[tensor],
                          tensor_version[tensor], 9'(tensor), tensor_layer[tensor], 22'(chunk_index));
      write_memory_mac(chunk, mac);
      gold_cid[chunk] = cid;
      gold_mac[chunk] = mac;
      gold_mac_known[chunk] = 1'b1;
    endfunction

    static function automatic void preload_tensor(int tensor);
      for (int i = 0; i < tensor_length[tensor]; i++) begin
        preload_chunk(tensor, i);
      end
    endfunction

    // ERROR LOG EXPECTATION

    static function automatic void expect_error(bit [3:0] cause, bit write, bit [5:0] id, bit [21:0] chunk, bit [8:0] tensor,
                                         bit [3:0] fields);
      error_record_t record;
      record.cause = cause;
      record.write = write;
      record.id = id;
      record.chunk = chunk;
      record.tensor = tensor;
      record.fields = fields;
      expected_errors.push_back(record);
      irq_status_model = 1'b1;
    endfunction

    static function automatic bit error_matches(error_record_t record, bit [31:0] info0, bit [31:0] info1, bit [31:0] info2);
      if (!info0[31] || info0[3:0] != record.cause) begin
        return 1'b0;
      end
      if (record.fields[0] && (info0[11] != record.write || info0[10:5] != record.id)) begin
        return 1'b0;
      end
      if (record.fields[1] && info1[21:0] != record.chunk) begin
        return 1'b0;
      end
      if (record.fields[2] && info2[8:0] != record.tensor) begin
        return 1'b0;
      end
      if (record.fields[3] && info1[21:3] != record.chunk[21:3]) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // REQUESTS

    static function automatic bit [3:0] classify(bit [31:0] address, bit [7:0] length, bit [2:0] size, bit [1:0] burst,
                                          bit [8:0] tensor, bit [21:0] chunk_index);
      if (length != 8'd63 || size != 3'd4 || burst != 2'd1 || address[9:0] != 10'd0) begin
        return CAUSE_MALFORMED;
      end
      if (!tensor_valid[tensor]) begin
        return CAUSE_TENSOR;
      end
      if (address[31:10] != 22'(tensor_base[tensor] + chunk_index) || chunk_index >= tensor_length[tensor]) begin
        return CAUSE_ADDRESS;
      end
      if (!key_valid[tensor_slot[tensor]]) begin
        return CAUSE_KEY;
      end
      return 4'd0;
    endfunction

    static function automatic int new_request(bit write, bit [5:0] id, bit [31:0] address, bit [7:0] length, bit [2:0] size,
                                       bit [1:0] burst, bit [8:0] tensor, bit [7:0] layer, bit [21:0] chunk_index,
                                       int partial, bit [15:0] partial_strobe);
      int s;
      int chunk;
      s = next_serial % MAX_REQUESTS;
      if (next_serial >= MAX_REQUESTS && !request_done[s] && !request_dropped[s]) begin
        fail("request records exhausted");
      end
      next_serial++;
      chunk = int'(address[31:10]);
      request_write[s] = write;
      request_id[s] = id;
      request_address[s] = address;
      request_length[s] = length;
      request_size[s] = size;
      request_burst[s] = burst;
      request_tensor[s] = tensor;
      request_layer[s] = layer;
      request_chunk_index[s] = chunk_index;
      request_cause[s] = classify(address, length, size, burst, tensor, chunk_index);
      request_good[s] = request_cause[s] == 0;
      request_partial[s] = partial;
      request_partial_strobe[s] = partial_strobe;
      request_version[s] = tensor_version[tensor];
      request_slot[s] = tensor_slot[tensor];
      request_key_gen[s] = slot_key_gen[tensor_slot[tensor]];
      request_snapshot[s] = powers_snapshot;
      request_cid[s] = -1;
      request_alt_cid[s] = -1;
      request_alt[s] = 1'b0;
      request_mac[s] = '0;
      request_alt_mac[s] = '0;
      request_mac_known[s] = 1'b0;
      request_alt_mac_known[s] = 1'b0;
      request_match[s] = 1'b1;
      request_alt_match[s] = 1'b1;
      request_mismatch_beat[s] = -1;
      request_mismatch_old[s] = 1'b0;
      request_mismatch_newer[s] = 1'b0;
      request_poison_free[s] = 1'b0;
      request_bresp_free[s] = 1'b0;
      request_good_free[s] = 1'b0;
      request_fetch_error[s] = 1'b0;
      request_beat_error[s] = 1'b0;
      request_beats[s] = 0;
      request_handshake[s] = 1'b0;
      request_handshake_cycle[s] = -1;
      request_first_w[s] = 1'b0;
      request_mc_b_seen[s] = 1'b0;
      request_mc_b_resp[s] = OKAY;
      request_mc_last_seen[s] = 1'b0;
      request_mc_last_cycle[s] = 0;
      request_verdict_seen[s] = 1'b0;
      request_done[s] = 1'b0;
      request_dropped[s] = 1'b0;
      request_done_cycle[s] = 0;
      request_poisoned[s] = 1'b0;
      request_response[s] = OKAY;
      if (write) begin
        request_cid[s] = next_cid++;
        if (request_good[s]) begin
          chunk_writes[chunk] = chunk_writes.exists(chunk) ? chunk_writes[chunk] + 1 : 1;
          chunk_last_write[chunk] = s;
          gold_prev_cid[chunk] = gold_content(chunk);
          gold_prev_mac[chunk] = gold_mac.exists(chunk) ? gold_mac[chunk] : '0;
          gold_prev_mac_known[chunk] = gold_mac_known.exists(chunk) ? gold_mac_known[chunk] : 1'b0;
          if (partial >= 64) begin
            gold_cid[chunk] = request_cid[s];
            gold_mac[chunk] = reference_tag(request_cid[s], request_key_gen[s], request_snapshot[s], request_slot[s],
                                            request_version[s], tensor, layer, chunk_index);
            gold_mac_known[chunk] = 1'b1;
          end else begin
            gold_cid[chunk] = mixed_content(request_cid[s], gold_prev_cid[chunk], partial);
            gold_mac[chunk] = gold_prev_mac[chunk];
            gold_mac_known[chunk] = gold_prev_mac_known[chunk];
          end
        end
      end else if (request_good[s]) begin
        chunk_reads[chunk] = chunk_reads.exists(chunk) ? chunk_reads[chunk] + 1 : 1;
        request_cid[s] = gold_content(chunk);
        request_mac[s] = gold_mac.exists(chunk) ? gold_mac[chunk] : '0;
        request_mac_known[s] = gold_mac_known.exists(chunk) ? gold_mac_known[chunk] : 1'b0;
        if (chunk_writes.exists(chunk) && chunk_writes[chunk] > 0 && !request_first_w[chunk_last_write[chunk]]) begin
          request_alt[s] = 1'b1;
          request_alt_cid[s] = gold_prev_cid[chunk];
          request_alt_mac[s] = gold_prev_mac[chunk];
          request_alt_mac_known[s] = gold_prev_mac_known[chunk];
        end
      end
      return s;
    endfunction

    static function automatic void issue(int s);
      if (request_write[s]) begin
        aw_queue.push_back(s);
        w_queue.push_back(s);
      end else begin
        ar_queue.push_back(s);
      end
      outstanding_requests++;
      last_progress = cycle;
    endfunction

    static function automatic int read_chunk(int id, int tensor, int chunk_index, int layer = -1);
      int s;
      s = new_request(1'b0, 6'(id), chunk_address(tensor_base[tensor] + chunk_index), 8'd63, 3'd4, 2'd1, 9'(tensor),
                      layer < 0 ? tensor_layer[tensor] : 8'(layer), 22'(chunk_index), 64, 16'hffff);
      issue(s);
      return s;
    endfunction

    static function automatic int write_chunk(int id, int tensor, int chunk_index, int partial = 64,
                                       bit [15:0] partial_strobe = 16'h0000, int layer = -1);
      int s;
      s = new_request(1'b1, 6'(id), chunk_address(tensor_base[tensor] + chunk_index), 8'd63, 3'd4, 2'd1, 9'(tensor),
                      layer < 0 ? tensor_layer[tensor] : 8'(layer), 22'(chunk_index), partial, partial_strobe);
      issue(s);
      return s;
    endfunction

    static function automatic int raw_request(bit write, int id, bit [31:0] address, bit [7:0] length, bit [2:0] size,
                                       bit [1:0] burst, int tensor, int chunk_index);
      int s;
      s = new_request(write, 6'(id), address, length, size, burst, 9'(tensor), tensor_layer[tensor], 22'(chunk_index),
                      64, 16'hffff);
      issue(s);
      return s;
    endfunction

    static function automatic void complete_request(int s);
      int chunk;
      chunk = int'(request_address[s][31:10]);
      request_done[s] = 1'b1;
      request_done_cycle[s] = cycle;
      outstanding_requests--;
      last_progress = cycle;
      completion_cycles.push_back(cycle);
      if (request_good[s]) begin
        if (request_write[s]) begin
          chunk_writes[chunk]--;
        end else begin
          chunk_reads[chunk]--;
        end
      end
    endfunction

    // NOC MONITORS

    static function automatic void finish_good_read(int s);
      bit use_alt;
      bit expected;
      bit known;
      longint cid;
      bit [63:0] mac;
      bit mac_known;
      int chunk;
      chunk = int'(request_address[s][31:10]);
      use_alt = 1'b0;
      if (request_cid[s] >= 0 || request_alt[s]) begin
        if (!(request_cid[s] >= 0 && request_match[s]) && !(request_alt[s] && request_alt_cid[s] >= 0 && request_alt_match[s])) begin
          fail($sformatf("read serial %0d (ID %0d, chunk 0x%0h) returned data that matches no expected contents (first at beat %0d, %0s)",
                         s, request_id[s], chunk, request_mismatch_beat[s],
                         request_mismatch_newer[s] ? "which holds a younger write's contents"
                         : request_mismatch_old[s] ? "which holds the chunk's older contents" : "which is no contents the chunk had"));
          return;
        end
        use_alt = !(request_cid[s] >= 0 && request_match[s]);
      end
      cid = use_alt ? request_alt_cid[s] : request_cid[s];
      mac = use_alt ? request_alt_mac[s] : request_mac[s];
      mac_known = use_alt ? request_alt_mac_known[s] : request_mac_known[s];
      known = 1'b0;
      expected = 1'b0;
      if (request_beat_error[s] || request_fetch_error[s]) begin
        known = 1'b1;
        expected = 1'b1;
      end else if (!request_poison_free[s] && cid >= 0 && mac_known) begin
        known = 1'b1;
        expected = reference_tag(cid, request_key_gen[s], request_snapshot[s], request_slot[s], request_version[s],
                                 request_tensor[s], request_layer[s], request_chunk_index[s]) != mac;
      end
      if (known && noc_ruser != expected) begin
        fail($sformatf("read serial %0d (ID %0d, chunk 0x%0h) RUSER %0d, expected %0d", s, request_id[s], chunk,
                       noc_ruser, expected));
      end
      request_poisoned[s] = noc_ruser;
      if (noc_ruser) begin
        expect_error(request_beat_error[s] ? CAUSE_READ : request_fetch_error[s] ? CAUSE_FETCH : CAUSE_COMPARE, 1'b0,
                     request_id[s], 22'(chunk), request_tensor[s], FIELD_ALL);
      end
    endfunction

    static function automatic void monitor_noc_r();
      int id;
      int s;
      int beat;
      bit [127:0] data;
      bit [1:0] resp;
      longint mc_cycle;
      if (!noc_rready) begin
        last_rready_low = cycle;
      end
      if (noc_rvalid && noc_rlast && read_expect[noc_rid].size() > 0) begin
        s = read_expect[noc_rid][0];
        if (request_good[s] && !request_verdict_seen[s] && request_mc_last_seen[s]) begin
          request_verdict_seen[s] = 1'b1;
          if (last_rready_low < request_mc_last_cycle[s]) begin
            verdict_samples++;
            if (int'(cycle - request_mc_last_cycle[s]) > max_verdict) begin
              max_verdict = int'(cycle - request_mc_last_cycle[s]);
            end
            if (cycle - request_mc_last_cycle[s] > 8) begin
              fail($sformatf("verdict of read serial %0d (ID %0d) took %0d cycles from its last MC R beat", s,
                             request_id[s], cycle - request_mc_last_cycle[s]));
            end
          end
        end
      end
      if (!(noc_rvalid && noc_rready)) begin
        return;
      end
      id = int'(noc_rid);
      if (read_expect[id].size() == 0) begin
        fail($sformatf("NoC R beat on ID %0d with no read outstanding", id));
        return;
      end
      s = read_expect[id][0];
      beat = request_beats[s];
      if (noc_rlast != (beat == int'(request_length[s]))) begin
        fail($sformatf("read serial %0d (ID %0d) RLAST %0d on beat %0d of %0d", s, id, noc_rlast, beat,
                       request_length[s] + 1));
      end
      if (request_good[s]) begin
        if (forward_data[id].size() == 0) begin
          fail($sformatf("read serial %0d (ID %0d) beat %0d left NoC R before its controller beat arrived", s, id, beat));
          return;
        end
        data = forward_data[id].pop_front();
        resp = forward_resp[id].pop_front();
        mc_cycle = forward_cycle[id].pop_front();
        if (noc_rdata != data || noc_rresp != resp) begin
          fail($sformatf("read serial %0d (ID %0d) beat %0d: data or RRESP %0d differs from the controller beat (RRESP %0d)",
                         s, id, beat, noc_rresp, resp));
        end
        if (resp != OKAY) begin
          request_beat_error[s] = 1'b1;
        end
        if (request_cid[s] >= 0 && noc_rdata != content_beat(request_cid[s], beat)) begin
          if (request_match[s]) begin
            request_mismatch_beat[s] = beat;
            request_mismatch_newer[s] = gold_content(int'(request_address[s][31:10])) >= 0
                                        && gold_content(int'(request_address[s][31:10])) != request_cid[s]
                                        && noc_rdata == content_beat(gold_content(int'(request_address[s][31:10])), beat);
            request_mismatch_old[s] = gold_prev_cid.exists(int'(request_address[s][31:10]))
                                      && gold_prev_cid[int'(request_address[s][31:10])] >= 0
                                      && noc_rdata == content_beat(gold_prev_cid[int'(request_address[s][31:10])], beat);
          end
          request_match[s] = 1'b0;
        end
        if (request_alt[s] && (request_alt_cid[s] < 0 || noc_rdata != content_beat(request_alt_cid[s], beat))) begin
          request_alt_match[s] = 1'b0;
        end
        if (beat != int'(request_length[s])) begin
          if (noc_ruser) begin
            fail($sformatf("read serial %0d (ID %0d) RUSER set on beat %0d, which is not the last", s, id, beat));
          end
          if (last_rready_low < mc_cycle) begin
            forward_samples++;
            if (int'(cycle - mc_cycle) > max_forward) begin
              max_forward = int'(cycle - mc_cycle);
            end
            if (cycle - mc_cycle > 3) begin
              fail($sformatf("read serial %0d (ID %0d) beat %0d took %0d cycles from MC R to NoC R", s, id, beat,
                             cycle - mc_cycle));
            end
          end
        end
      end else begin
        if (noc_rdata != '0 || noc_rresp != SLVERR || noc_ruser) begin
          fail($sformatf("failed read serial %0d (ID %0d) beat %0d: data %0s zero, RRESP %0d, RUSER %0d", s, id, beat,
                         noc_rdata == '0 ? "is" : "not", noc_rresp, noc_ruser));
        end
      end
      request_beats[s]++;
      last_progress = cycle;
      if (beat == int'(request_length[s])) begin
        void'(read_expect[id].pop_front());
        request_response[s] = noc_rresp;
        if (request_good[s]) begin
          finish_good_read(s);
        end
        complete_request(s);
      end
    endfunction

    static function automatic void monitor_noc_b();
      int id;
      int s;
      bit [1:0] expected;
      if (!(noc_bvalid && noc_bready)) begin
        return;
      end
      id = int'(noc_bid);
      if (write_expect[id].size() == 0) begin
        fail($sformatf("NoC B on ID %0d with no write outstanding", id));
        return;
      end
      s = write_expect[id].pop_front();
      if (request_beats[s] <= int'(request_length[s])) begin
        fail($sformatf("NoC B of write serial %0d (ID %0d) before all its W beats were taken", s, id));
      end
      expected = SLVERR;
      if (request_good[s] && request_good_free[s] && !request_mc_b_seen[s]) begin
        foreach (pending_mc_writes[i]) begin
          if (pending_mc_writes[i] == s) begin
            pending_mc_writes.delete(i);
            break;
          end
        end
        forget_chunk(int'(request_address[s][31:10]));
        request_good[s] = 1'b0;
        chunk_writes[int'(request_address[s][31:10])]--;
      end
      if (request_good[s]) begin
        if (!request_mc_b_seen[s]) begin
          fail($sformatf("NoC B of write serial %0d (ID %0d) before the controller's data B", s, id));
        end
        expected = request_partial[s] < 64 ? SLVERR : request_mc_b_resp[s];
      end
      if (!request_bresp_free[s] && noc_bresp != expected) begin
        fail($sformatf("write serial %0d (ID %0d, chunk 0x%0h) BRESP %0d, expected %0d", s, id,
                       request_address[s][31:10], noc_bresp, expected));
      end
      request_response[s] = noc_bresp;
      if (request_good[s] && request_partial[s] < 64) begin
        expect_error(CAUSE_STROBE, 1'b1, 6'(id), request_address[s][31:10], request_tensor[s], FIELD_ALL);
      end
      complete_request(s);
    endfunction

    static function automatic void monitor_noc_ar();
      int s;
      if (!(noc_arvalid && noc_arready)) begin
        return;
      end
      s = ar_queue.pop_front();
      request_handshake[s] = 1'b1;
      request_handshake_cycle[s] = cycle;
      read_expect[request_id[s]].push_back(s);
      if (request_good[s]) begin
        pending_mc_reads[request_id[s]].push_back(s);
      end else begin
        expect_error(request_cause[s], 1'b0, request_id[s], request_address[s][31:10], request_tensor[s], FIELD_ALL);
      end
    endfunction

    static function automatic void monitor_noc_aw();
      int s;
      if (!(noc_awvalid && noc_awready)) begin
        return;
      end
      s = aw_queue.pop_front();
      request_handshake[s] = 1'b1;
      request_handshake_cycle[s] = cycle;
      write_expect[request_id[s]].push_back(s);
      if (request_good[s]) begin
        pending_mc_writes.push_back(s);
      end else begin
        expect_error(request_cause[s], 1'b1, request_id[s], request_address[s][31:10], request_tensor[s], FIELD_ALL);
      end
    endfunction

    static function automatic void monitor_noc_w();
      int s;
      if (!(noc_wvalid && noc_wready)) begin
        return;
      end
      s = w_queue[0];
      if (!request_handshake[s]) begin
        fail($sformatf("W beat of write serial %0d taken before its AW", s));
      end
      request_first_w[s] = 1'b1;
      request_beats[s] = w_beat + 1;
      if (w_beat == int'(request_length[s])) begin
        void'(w_queue.pop_front());
        w_beat = 0;
      end else begin
        w_beat++;
      end
    endfunction

    // NOC DRIVERS

    static function automatic void drive_noc_ar();
      int s;
      if (noc_arvalid && !noc_arready) begin
        return;
      end
      noc_arvalid = 1'b0;
      if (ar_queue.size() == 0 || random_percent(noc_request_gap_pct)) begin
        return;
      end
      s = ar_queue[0];
      noc_arvalid = 1'b1;
      noc_arid = request_id[s];
      noc_araddr = request_address[s];
      noc_arlen = request_length[s];
      noc_arsize = request_size[s];
      noc_arburst = request_burst[s];
      noc_aruser = {request_tensor[s], request_layer[s], request_chunk_index[s]};
    endfunction

    static function automatic void drive_noc_aw();
      int s;
      if (noc_awvalid && !noc_awready) begin
        return;
      end
      noc_awvalid = 1'b0;
      if (aw_queue.size() == 0 || random_percent(noc_request_gap_pct)) begin
        return;
      end
      s = aw_queue[0];
      noc_awvalid = 1'b1;
      noc_awid = request_id[s];
      noc_awaddr = request_address[s];
      noc_awlen = request_length[s];
      noc_awsize = request_size[s];
      noc_awburst = request_burst[s];
      noc_awuser = {request_tensor[s], request_layer[s], request_chunk_index[s]};
    endfunction

    static function automatic void drive_noc_w();
      int s;
      if (noc_wvalid && !noc_wready) begin
        return;
      end
      noc_wvalid = 1'b0;
      if (w_queue.size() == 0) begin
        return;
      end
      s = w_queue[0];
      if (!noc_w_early && !request_handshake[s]) begin
        return;
      end
      if (random_percent(noc_w_gap_pct)) begin
        return;
      end
      noc_wvalid = 1'b1;
      noc_wdata = content_beat(request_cid[s], w_beat);
      noc_wstrb = w_beat == request_partial[s] ? request_partial_strobe[s] : 16'hffff;
      noc_wlast = w_beat == int'(request_length[s]);
    endfunction

    // CONTROLLER MONITORS

    static function automatic int new_burst(bit [6:0] id, bit [31:0] address, bit [7:0] length, int serial, int latency);
      int h;
      h = next_burst;
      next_burst = (next_burst + 1) % MAX_BURSTS;
      burst_id[h] = id;
      burst_address[h] = address;
      burst_length[h] = length;
      burst_beat[h] = 0;
      burst_ready[h] = cycle + latency;
      burst_order[h] = burst_sequence++;
      burst_serial[h] = serial;
      burst_error_beat[h] = -1;
      burst_error_resp[h] = OKAY;
      burst_b_resp[h] = OKAY;
      burst_snapshot[h] = 1'b0;
      return h;
    endfunction

    static function automatic void check_line_format(string channel, bit [6:0] id, bit [31:0] address, bit [7:0] length,
                                              bit [2:0] size, bit [1:0] burst);
      if (id[5:4] != 2'b00 || length != 8'd3 || size != 3'd4 || burst != 2'd1 || address[5:0] != 6'd0) begin
        fail($sformatf("MAC line %0s with ID 0x%0h, address 0x%0h, length %0d, size %0d, burst %0d", channel, id,
                       address, length, size, burst));
      end
      if (address < mac_base_model || longint'(address) >= longint'(mac_base_model) + MAC_REGION_BYTES) begin
        fail($sformatf("MAC line %0s at 0x%0h, outside the MAC region at 0x%0h", channel, address, mac_base_model));
      end
    endfunction

    static function automatic void monitor_mc_ar();
      int h;
      int s;
      int id;
      longint key;
      int latency;
      if (!(mc_arvalid && mc_arready)) begin
        return;
      end
      if (mc_arid[6]) begin
        check_line_format("fetch", mc_arid, mc_araddr, mc_arlen, mc_arsize, mc_arburst);
        h = new_burst(mc_arid, mc_araddr, mc_arlen, -1, random_range(mc_line_latency_min, mc_line_latency_max));
        key = longint'(mc_araddr);
        line_fetch_cycle[int'((mc_araddr - mac_base_model) >> 6)] = cycle;
        // A held fetch returns the line as it was at its AR, as a controller that ordered this read
        // ahead of a later write of the line would.
        if (mc_fetch_hold_arm.exists(key)) begin
          burst_ready[h] += mc_fetch_hold_arm[key];
          mc_fetch_hold_arm.delete(key);
          burst_snapshot[h] = 1'b1;
          for (int beat = 0; beat <= int'(mc_arlen); beat++) begin
            burst_data[longint'(h) * 256 + beat] = memory_read(mc_araddr + 32'(beat) * 16);
          end
        end
        if (mc_fetch_error_arm.exists(key)) begin
          burst_error_beat[h] = mc_fetch_error_arm[key];
          burst_error_resp[h] = SLVERR;
          mc_fetch_error_arm.delete(key);
        end
      end else begin
        id = int'(mc_arid[5:0]);
        if (pending_mc_reads[id].size() == 0) begin
          fail($sformatf("controller read with ID 0x%0h at 0x%0h, but no good NoC read of ID %0d is waiting", mc_arid,
                         mc_araddr, id));
          return;
        end
        s = pending_mc_reads[id].pop_front();
        if (mc_araddr != request_address[s] || mc_arlen != 8'd63 || mc_arsize != 3'd4 || mc_arburst != 2'd1) begin
          fail($sformatf("controller read of NoC ID %0d: address 0x%0h length %0d size %0d burst %0d, expected 0x%0h",
                         id, mc_araddr, mc_arlen, mc_arsize, mc_arburst, request_address[s]));
        end
        if (mc_read_open[id]) begin
          fail($sformatf("second read of NoC ID %0d at the controller before the previous one's last beat arrived", id));
        end
        mc_read_open[id] = 1'b1;
        key = longint'(mc_araddr);
        latency = random_range(mc_read_latency_min, mc_read_latency_max);
        if (mc_hold_arm.exists(key)) begin
          latency += mc_hold_arm[key];
          mc_hold_arm.delete(key);
        end
        h = new_burst(mc_arid, mc_araddr, mc_arlen, s, latency);
        if (mc_park_arm.exists(key)) begin
          burst_ready[h] = 64'h7fff_ffff_ffff_ffff;
          mc_parked.push_back(h);
          mc_park_arm.delete(key);
        end
        if (mc_read_error_arm.exists(key)) begin
          burst_error_beat[h] = mc_read_error_arm[key];
          burst_error_resp[h] = mc_read_error_resp_arm[key];
          mc_read_error_arm.delete(key);
        end
        mc_data_reads_open++;
      end
      mc_read_queue[mc_arid].push_back(h);
      mc_reads_queued++;
    endfunction

    static function automatic void complete_mc_write(int h);
      longint key;
      int latency;
      key = longint'(burst_address[h]);
      latency = random_range(mc_write_latency_min, mc_write_latency_max);
      if (!burst_id[h][6]) begin
        latency += mc_data_b_extra;
        if (mc_b_hold_arm.exists(key)) begin
          latency += mc_b_hold_arm[key];
          mc_b_hold_arm.delete(key);
        end
        if (mc_write_error_arm.exists(key)) begin
          burst_b_resp[h] = mc_write_error_arm[key];
          mc_write_error_arm.delete(key);
        end
      end else begin
        latency += mc_line_b_extra;
        if (mc_line_write_error_arm.exists(key)) begin
          burst_b_resp[h] = mc_line_write_error_arm[key];
          mc_line_write_error_arm.delete(key);
        end
      end
      burst_ready[h] = cycle + latency;
      mc_b_queue[burst_id[h]].push_back(h);
      mc_b_queued++;
    endfunction

    static function automatic void pair_mc_w();
      int h;
      int s;
      int beat;
      bit [127:0] data;
      bit [15:0] strobe;
      bit last;
      while (mc_w_data.size() > 0 && mc_aw_order.size() > 0) begin
        h = mc_aw_order[0];
        beat = burst_beat[h];
        data = mc_w_data.pop_front();
        strobe = mc_w_strobe.pop_front();
        last = mc_w_last.pop_front();
        if (last != (beat == int'(burst_length[h]))) begin
          fail($sformatf("controller W burst ID 0x%0h at 0x%0h: WLAST %0d on beat %0d", burst_id[h], burst_address[h],
                         last, beat));
        end
        if (!burst_id[h][6]) begin
          s = burst_serial[h];
          if (beat < request_partial[s]) begin
            if (strobe != 16'hffff || data != content_beat(request_cid[s], beat)) begin
              fail($sformatf("controller W of write serial %0d beat %0d differs from the NoC beat (WSTRB 0x%0h)", s,
                             beat, strobe));
            end
          end else if (strobe != 16'h0000) begin
            fail($sformatf("controller W of write serial %0d beat %0d has WSTRB 0x%0h after a partial strobe", s, beat,
                           strobe));
          end
        end else if ((strobe[7:0] != 8'h00 && strobe[7:0] != 8'hff) || (strobe[15:8] != 8'h00 && strobe[15:8] != 8'hff)) begin
          fail($sformatf("MAC line write at 0x%0h beat %0d with WSTRB 0x%0h", burst_address[h], beat, strobe));
        end
        burst_data[longint'(h) * 256 + beat] = data;
        burst_strobe[longint'(h) * 256 + beat] = strobe;
        burst_beat[h]++;
        if (last) begin
          void'(mc_aw_order.pop_front());
          complete_mc_write(h);
        end
      end
    endfunction

    static function automatic void monitor_mc_aw();
      int h;
      int s;
      int id;
      if (!(mc_awvalid && mc_awready)) begin
        return;
      end
      mc_aw_accepted++;
      if (mc_awid[6]) begin
        check_line_format("write", mc_awid, mc_awaddr, mc_awlen, mc_awsize, mc_awburst);
        h = new_burst(mc_awid, mc_awaddr, mc_awlen, -1, 0);
        line_write_cycle[int'((mc_awaddr - mac_base_model) >> 6)] = cycle;
      end else begin
        id = int'(mc_awid[5:0]);
        if (pending_mc_writes.size() == 0) begin
          fail($sformatf("controller write with ID 0x%0h at 0x%0h, but no good NoC write is waiting", mc_awid,
                         mc_awaddr));
          return;
        end
        s = pending_mc_writes.pop_front();
        if (int'(request_id[s]) != id || mc_awaddr != request_address[s] || mc_awlen != 8'd63 || mc_awsize != 3'd4
            || mc_awburst != 2'd1) begin
          fail($sformatf("controller write ID 0x%0h address 0x%0h length %0d, expected NoC ID %0d address 0x%0h",
                         mc_awid, mc_awaddr, mc_awlen, request_id[s], request_address[s]));
        end
        h = new_burst(mc_awid, mc_awaddr, mc_awlen, s, 0);
      end
      mc_aw_order.push_back(h);
      pair_mc_w();
    endfunction

    static function automatic void monitor_mc_w();
      longint aw_presented;
      if (!mc_wvalid) begin
        return;
      end

      // W order against AW
      // An AW counts from the cycle in which it is presented, because AXI4 lets the controller take W
      // ahead of AW. The AW monitor runs first on each edge, so an AW taken in this cycle is counted.
      aw_presented = mc_aw_accepted + longint'(mc_awvalid && !mc_awready);
      if (mc_w_beats_since_last == 0 && mc_w_bursts_started + 1 > aw_presented) begin
        fail($sformatf("controller W burst %0d presents its first beat before its AW (%0d AW accepted, none waiting)",
                       mc_w_bursts_started + 1, mc_aw_accepted));
      end
      if (!mc_wready) begin
        return;
      end
      if (mc_w_beats_since_last == 0) begin
        mc_w_bursts_started++;
      end

      mc_w_beats_since_last = mc_wlast ? 0 : mc_w_beats_since_last + 1;
      mc_w_data.push_back(mc_wdata);
      mc_w_strobe.push_back(mc_wstrb);
      mc_w_last.push_back(mc_wlast);
      pair_mc_w();
    endfunction

    static function automatic void monitor_mc_r();
      int h;
      int id;
      if (!(mc_rvalid && mc_rready)) begin
        return;
      end
      h = mc_r_presented;
      mc_r_presented = -1;
      if (burst_id[h][6]) begin
        line_beat_run = last_line_beat_cycle == cycle - 1 ? line_beat_run + 1 : 1;
        last_line_beat_cycle = cycle;
        if (line_beat_run > max_line_beat_run) begin
          max_line_beat_run = line_beat_run;
        end
      end
      if (!burst_id[h][6]) begin
        id = int'(burst_id[h][5:0]);
        forward_data[id].push_back(mc_rdata);
        forward_resp[id].push_back(mc_rresp);
        forward_cycle[id].push_back(cycle);
        if (mc_rlast) begin
          request_mc_last_seen[burst_serial[h]] = 1'b1;
          request_mc_last_cycle[burst_serial[h]] = cycle;
          mc_read_open[id] = 1'b0;
        end
      end
      burst_beat[h]++;
      if (mc_rlast) begin
        if (burst_id[h][6]) begin
          line_fetch_done_cycle[int'((burst_address[h] - mac_base_model) >> 6)] = cycle;
        end
        if (burst_snapshot[h]) begin
          for (int beat = 0; beat <= int'(burst_length[h]); beat++) begin
            burst_data.delete(longint'(h) * 256 + beat);
          end
        end
        void'(mc_read_queue[burst_id[h]].pop_front());
        mc_reads_queued--;
        if (!burst_id[h][6]) begin
          mc_data_reads_open--;
        end
        if (mc_r_active == h) begin
          mc_r_active = -1;
        end
      end
    endfunction

    // Write data reaches memory only at the B handshake, so a read issued before the B returns the old
    // data, as a controller that orders nothing between them would (DR-2).
    static function automatic void monitor_mc_b();
      int h;
      int s;
      int chunk;
      longint key;
      bit [127:0] word;
      if (!(mc_bvalid && mc_bready)) begin
        return;
      end
      h = mc_b_presented;
      mc_b_presented = -1;
      void'(mc_b_queue[burst_id[h]].pop_front());
      mc_b_queued--;
      if (burst_b_resp[h] == OKAY) begin
        for (int beat = 0; beat <= int'(burst_length[h]); beat++) begin
          key = longint'(burst_address[h] >> 4) + beat;
          word = memory_read(burst_address[h] + 32'(beat) * 16);
          for (int byte_index = 0; byte_index < 16; byte_index++) begin
            if (burst_strobe[longint'(h) * 256 + beat][byte_index]) begin
              word[byte_index * 8 +: 8] = burst_data[longint'(h) * 256 + beat][byte_index * 8 +: 8];
            end
          end
          memory[key] = word;
        end
      end
      if (!burst_id[h][6]) begin
        s = burst_serial[h];
        request_mc_b_seen[s] = 1'b1;
        request_mc_b_resp[s] = burst_b_resp[h];
        if (burst_b_resp[h] != OKAY) begin
          chunk = int'(request_address[s][31:10]);
          forget_chunk(chunk);
          if (request_partial[s] >= 64) begin
            expect_error(CAUSE_WRITE, 1'b1, request_id[s], 22'(chunk), request_tensor[s], FIELD_ALL);
          end
        end
      end else begin
        line_b_log_line.push_back(int'((burst_address[h] - mac_base_model) >> 6));
        line_b_log_cycle.push_back(cycle);
      end
      if (burst_id[h][6] && burst_b_resp[h] != OKAY) begin
        chunk = int'((burst_address[h] - mac_base_model) >> 3);
        expect_error(CAUSE_LINE_WRITE, 1'b1, 6'd0, 22'(chunk), 9'd0, FIELD_LINE);
        for (int beat = 0; beat < 4; beat++) begin
          if (burst_strobe[longint'(h) * 256 + beat][0]) begin
            gold_mac_known[chunk + 2 * beat] = 1'b0;
          end
          if (burst_strobe[longint'(h) * 256 + beat][8]) begin
            gold_mac_known[chunk + 2 * beat + 1] = 1'b0;
          end
        end
      end
      for (int beat = 0; beat <= int'(burst_length[h]); beat++) begin
        burst_data.delete(longint'(h) * 256 + beat);
        burst_strobe.delete(longint'(h) * 256 + beat);
      end
    endfunction

    // CONTROLLER DRIVERS

    static function automatic int pick_burst(bit reads, bit line_first);
      int choice;
      int count;
      int h;
      bit line;
      bit choice_line;
      choice = -1;
      count = 0;
      choice_line = 1'b0;
      for (int id = 0; id < 128; id++) begin
        if (reads ? mc_read_queue[id].size() == 0 : mc_b_queue[id].size() == 0) begin
          continue;
        end
        h = reads ? mc_read_queue[id][0] : mc_b_queue[id][0];
        if (burst_ready[h] > cycle) begin
          continue;
        end
        line = burst_id[h][6] && line_first;
        if (choice < 0 || (line && !choice_line)) begin
          choice = h;
          count = 1;
          choice_line = line;
        end else if (line == choice_line) begin
          count++;
          if (mc_reorder ? random_below(count) == 0 : burst_order[h] < burst_order[choice]) begin
            choice = h;
          end
        end
      end
      return choice;
    endfunction

    static function automatic void drive_mc_r();
      int h;
      int beat;
      if (mc_rvalid && !mc_rready) begin
        return;
      end
      mc_rvalid = 1'b0;
      if (mc_reads_queued == 0 || random_percent(mc_r_gap_pct)) begin
        return;
      end
      if (!mc_interleave && mc_r_active >= 0) begin
        h = mc_r_active;
      end else begin
        h = pick_burst(1'b1, mc_line_first);
      end
      if (h < 0) begin
        return;
      end
      mc_r_active = h;
      mc_r_presented = h;
      beat = burst_beat[h];
      mc_rvalid = 1'b1;
      mc_rid = burst_id[h];
      mc_rdata = burst_snapshot[h] ? burst_data[longint'(h) * 256 + beat] : memory_read(burst_address[h] + 32'(beat) * 16);
      mc_rresp = beat == burst_error_beat[h] ? burst_error_resp[h] : OKAY;
      mc_rlast = beat == int'(burst_length[h]);
    endfunction

    static function automatic void release_parked();
      foreach (mc_parked[i]) begin
        burst_ready[mc_parked[i]] = cycle;
      end
      mc_parked.delete();
    endfunction

    static function automatic void drive_mc_b();
      int h;
      if (mc_bvalid && !mc_bready) begin
        return;
      end
      mc_bvalid = 1'b0;
      if (mc_b_queued == 0 || random_percent(mc_b_gap_pct)) begin
        return;
      end
      h = pick_burst(1'b0, 1'b1);
      if (h < 0) begin
        return;
      end
      mc_b_presented = h;
      mc_bvalid = 1'b1;
      mc_bid = burst_id[h];
      mc_bresp = burst_b_resp[h];
    endfunction

    // RESET OF THE MODELS

    static function automatic void drop_request(int s);
      int chunk;
      chunk = int'(request_address[s][31:10]);
      if (request_done[s] || request_dropped[s]) begin
        return;
      end
      request_dropped[s] = 1'b1;
      if (request_write[s] && request_good[s]) begin
        forget_chunk(chunk);
      end
    endfunction

    // Golden chunks whose contents or MAC did not reach memory before the reset are forgotten.
    static function automatic void reconcile_golden();
      foreach (gold_cid[chunk]) begin
        if (gold_cid[chunk] >= 0) begin
          for (int b = 0; b < 64; b++) begin
            if (memory_read(chunk_address(chunk) + 32'(b) * 16) != content_beat(gold_cid[chunk], b)) begin
              gold_cid[chunk] = -1;
              break;
            end
          end
        end
        if (gold_mac_known[chunk] && memory_mac(chunk) != gold_mac[chunk]) begin
          gold_mac_known[chunk] = 1'b0;
        end
      end
    endfunction

    static function automatic void reset_core_models(bit first);
      core_reset_seen = 1'b1;
      foreach (ar_queue[i]) begin
        drop_request(ar_queue[i]);
      end
      foreach (aw_queue[i]) begin
        drop_request(aw_queue[i]);
      end
      for (int id = 0; id < 64; id++) begin
        foreach (read_expect[id][i]) begin
          drop_request(read_expect[id][i]);
        end
        foreach (write_expect[id][i]) begin
          drop_request(write_expect[id][i]);
        end
        read_expect[id].delete();
        write_expect[id].delete();
        pending_mc_reads[id].delete();
        forward_data[id].delete();
        forward_resp[id].delete();
        forward_cycle[id].delete();
        mc_read_open[id] = 1'b0;
      end
      ar_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      w_beat = 0;
      pending_mc_writes.delete();
      outstanding_requests = 0;
      chunk_reads.delete();
      chunk_writes.delete();
      for (int id = 0; id < 128; id++) begin
        mc_read_queue[id].delete();
        mc_b_queue[id].delete();
      end
      mc_reads_queued = 0;
      mc_b_queued = 0;
      mc_aw_order.delete();
      mc_w_data.delete();
      mc_w_strobe.delete();
      mc_w_last.delete();
      burst_data.delete();
      burst_strobe.delete();
      mc_r_presented = -1;
      mc_r_active = -1;
      mc_b_presented = -1;
      mc_parked.delete();
      mc_data_reads_open = 0;
      mc_w_beats_since_last = 0;
      mc_aw_accepted = 0;
      mc_w_bursts_started = 0;
      if (first) begin
        reconcile_golden();
      end
      for (int t = 0; t < 512; t++) begin
        tensor_valid[t] = 1'b0;
      end
      key_valid[0] = 1'b0;
      key_valid[1] = 1'b0;
      mac_base_model = '0;
      flush_time_model = 16'd256;
      irq_enable_model = 1'b0;
      irq_status_model = 1'b0;
      expected_errors.delete();
      noc_arvalid = 1'b0;
      noc_awvalid = 1'b0;
      noc_wvalid = 1'b0;
      noc_rready = 1'b0;
      noc_bready = 1'b0;
      mc_arready = 1'b0;
      mc_awready = 1'b0;
      mc_wready = 1'b0;
      mc_rvalid = 1'b0;
      mc_bvalid = 1'b0;
    endfunction

    // Outputs of the engine must be quiet once it has seen its reset at an edge.
    static function automatic void check_core_quiet();
      if (noc_arready || noc_awready || noc_wready || noc_rvalid || noc_bvalid || mc_arvalid || mc_awvalid
          || mc_wvalid || mc_rready || mc_bready) begin
        fail("a NoC or MC VALID or READY is high while core_rst_n is low");
      end
    endfunction

    // CORE CLOCK DOMAIN

    static function automatic void core_edge(
        input logic noc_arready_sample,
        input logic noc_awready_sample,
        input logic noc_wready_sample,
        input logic [5:0] noc_rid_sample,
        input logic [127:0] noc_rdata_sample,
        input logic [1:0] noc_rresp_sample,
        input logic noc_rlast_sample,
        input logic noc_ruser_sample,
        input logic noc_rvalid_sample,
        input logic [5:0] noc_bid_sample,
        input logic [1:0] noc_bresp_sample,
        input logic noc_bvalid_sample,
        input logic [6:0] mc_arid_sample,
        input logic [31:0] mc_araddr_sample,
        input logic [7:0] mc_arlen_sample,
        input logic [2:0] mc_arsize_sample,
        input logic [1:0] mc_arburst_sample,
        input logic mc_arvalid_sample,
        input logic [6:0] mc_awid_sample,
        input logic [31:0] mc_awaddr_sample,
        input logic [7:0] mc_awlen_sample,
        input logic [2:0] mc_awsize_sample,
        input logic [1:0] mc_awburst_sample,
        input logic mc_awvalid_sample,
        input logic [127:0] mc_wdata_sample,
        input logic [15:0] mc_wstrb_sample,
        input logic mc_wlast_sample,
        input logic mc_wvalid_sample,
        input logic mc_rready_sample,
        input logic mc_bready_sample
    );
      noc_arready = noc_arready_sample;
      noc_awready = noc_awready_sample;
      noc_wready = noc_wready_sample;
      noc_rid = noc_rid_sample;
      noc_rdata = noc_rdata_sample;
      noc_rresp = noc_rresp_sample;
      noc_rlast = noc_rlast_sample;
      noc_ruser = noc_ruser_sample;
      noc_rvalid = noc_rvalid_sample;
      noc_bid = noc_bid_sample;
      noc_bresp = noc_bresp_sample;
      noc_bvalid = noc_bvalid_sample;
      mc_arid = mc_arid_sample;
      mc_araddr = mc_araddr_sample;
      mc_arlen = mc_arlen_sample;
      mc_arsize = mc_arsize_sample;
      mc_arburst = mc_arburst_sample;
      mc_arvalid = mc_arvalid_sample;
      mc_awid = mc_awid_sample;
      mc_awaddr = mc_awaddr_sample;
      mc_awlen = mc_awlen_sample;
      mc_awsize = mc_awsize_sample;
      mc_awburst = mc_awburst_sample;
      mc_awvalid = mc_awvalid_sample;
      mc_wdata = mc_wdata_sample;
      mc_wstrb = mc_wstrb_sample;
      mc_wlast = mc_wlast_sample;
      mc_wvalid = mc_wvalid_sample;
      mc_rready = mc_rready_sample;
      mc_bready = mc_bready_sample;
      // NoC responses are checked before the controller beats and B of the same edge are recorded, so
      // a response can never be matched to something that arrived in its own cycle.
      if (core_rst_n) begin
        monitor_noc_r();
        monitor_noc_b();
        monitor_mc_r();
        monitor_mc_b();
        monitor_mc_ar();
        monitor_mc_aw();
        monitor_mc_w();
        monitor_noc_w();
        monitor_noc_ar();
        monitor_noc_aw();
        core_reset_edges = 0;
      end else begin
        // In a netlist, scan_en shifts the chains over the reset values, so the outputs are judged
        // only once an edge with scan_en low has reset them again.
        if (core_reset_edges >= 1 && edges_since_scan >= 2) begin
          check_core_quiet();
        end
        core_reset_edges++;
      end
      if (core_reset_active) begin
        if (csr_request || csr_state != 0) begin
          csr_reset_overlap = 1'b1;
        end
        reset_core_models(core_rst_n);
        core_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b1;
        drive_noc_ar();
        drive_noc_aw();
        drive_noc_w();
        noc_rready = random_percent(noc_rready_pct);
        noc_bready = random_percent(noc_bready_pct);
        drive_mc_r();
        drive_mc_b();
        mc_arready = random_percent(mc_arready_pct);
        mc_awready = random_percent(mc_awready_pct);
        mc_wready = random_percent(mc_wready_pct);
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
      end
      if (outstanding_requests > 0 && cycle - last_progress > 40000) begin
        fail($sformatf("no NoC response for 40000 cycles with %0d requests outstanding", outstanding_requests));
      end
      edges_since_scan = scan_en ? 0 : edges_since_scan + 1;
      cycle++;
    endfunction

    // CFG CLOCK DOMAIN

    static function automatic void cfg_edge(
        input logic csr_awready_sample,
        input logic csr_wready_sample,
        input logic [1:0] csr_bresp_sample,
        input logic csr_bvalid_sample,
        input logic csr_arready_sample,
        input logic [31:0] csr_rdata_sample,
        input logic [1:0] csr_rresp_sample,
        input logic csr_rvalid_sample,
        input logic csr_irq_sample,
        input logic core_rst_n_sample
    );
      csr_awready = csr_awready_sample;
      csr_wready = csr_wready_sample;
      csr_bresp = csr_bresp_sample;
      csr_bvalid = csr_bvalid_sample;
      csr_arready = csr_arready_sample;
      csr_rdata = csr_rdata_sample;
      csr_rresp = csr_rresp_sample;
      csr_rvalid = csr_rvalid_sample;
      csr_irq = csr_irq_sample;
      core_rst_n_pin = core_rst_n_sample;
      if (cfg_rst_n) begin
        if (csr_bvalid && csr_state != 2 && edges_since_scan >= 4) begin
          fail("csr B response with no write waiting for one");
        end
        if (csr_rvalid && csr_state != 4 && edges_since_scan >= 4) begin
          fail("csr R response with no read waiting for one");
        end
      end
      // A response already valid when core_rst_n falls may stay until it is taken, as AXI requires.
      if (!core_rst_n_pin && core_low_cfg_edges == 0) begin
        csr_b_held = csr_bvalid;
        csr_r_held = csr_rvalid;
      end
      if (core_rst_n_pin) begin
        csr_b_held = 1'b0;
        csr_r_held = 1'b0;
      end
      if (!cfg_rst_n && cfg_reset_edges >= 1 && edges_since_scan >= 4) begin
        if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid) begin
          fail("a csr READY or response is high while cfg_rst_n is low");
        end
      end else if (!core_rst_n_pin && core_low_cfg_edges >= 1 && core_reset_seen && edges_since_scan >= 4) begin
        if (csr_awready || csr_wready || csr_arready || (csr_bvalid && !csr_b_held) || (csr_rvalid && !csr_r_held)) begin
          fail("a csr READY or new response is high while core_rst_n is low");
        end
      end
      if (csr_bvalid && csr_bready) begin
        csr_b_held = 1'b0;
      end
      if (csr_rvalid && csr_rready) begin
        csr_r_held = 1'b0;
      end
      cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
      core_low_cfg_edges = core_rst_n_pin ? 0 : core_low_cfg_edges + 1;

      if (cfg_reset_active) begin
        cfg_rst_n = 1'b0;
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_arvalid = 1'b0;
        csr_bready = 1'b0;
        csr_rready = 1'b0;
        if (csr_state != 0 || csr_request) begin
          csr_aborted = 1'b1;
          csr_complete = 1'b1;
          csr_end_cycle = cycle;
        end
        csr_request = 1'b0;
        csr_state = 0;
      end else begin
        cfg_rst_n = 1'b1;
        case (csr_state)
          1: begin
            if (csr_awvalid && csr_awready) begin
              csr_aw_done = 1'b1;
              csr_awvalid = 1'b0;
            end
            if (csr_wvalid && csr_wready) begin
              csr_w_done = 1'b1;
              csr_wvalid = 1'b0;
            end else if (!csr_w_done && !csr_wvalid) begin
              csr_wvalid = 1'b1;
            end
            if (csr_aw_done && csr_w_done) begin
              csr_state = 2;
            end
          end
          2: begin
            if (csr_bvalid && csr_bready) begin
              csr_result_resp = csr_bresp;
              csr_result = '0;
              csr_aborted = 1'b0;
              csr_complete = 1'b1;
              csr_end_cycle = cycle;
              csr_state = 0;
            end
          end
          3: begin
            if (csr_arvalid && csr_arready) begin
              csr_arvalid = 1'b0;
              csr_state = 4;
            end
          end
          4: begin
            if (csr_rvalid && csr_rready) begin
              csr_result_resp = csr_rresp;
              csr_result = csr_rdata;
              csr_aborted = 1'b0;
              csr_complete = 1'b1;
              csr_end_cycle = cycle;
              csr_state = 0;
            end
          end
          default: ;
        endcase
        csr_bready = csr_state == 2 && !random_percent(csr_delay_pct);
        csr_rready = csr_state == 4 && !random_percent(csr_delay_pct);
        if (csr_state == 0 && csr_request) begin
          csr_request = 1'b0;
          csr_start_cycle = cycle;
          if (csr_request_write) begin
            csr_state = 1;
            csr_aw_done = 1'b0;
            csr_w_done = 1'b0;
            csr_awvalid = 1'b1;
            csr_awaddr = csr_request_address;
            csr_awprot = 3'(random_below(8));
            csr_wdata = csr_request_data;
            csr_wstrb = csr_request_strobe;
            csr_wvalid = !random_percent(csr_delay_pct);
          end else begin
            csr_state = 3;
            csr_arvalid = 1'b1;
            csr_araddr = csr_request_address;
            csr_arprot = 3'(random_below(8));
          end
        end
        if (csr_state != 0 && cycle - csr_start_cycle > 200000) begin
          fail($sformatf("csr transfer to 0x%0h has not finished in 200000 cycles", csr_request_address));
        end
      end
    endfunction

    // SEQUENCER BASICS

    static task automatic wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    static task automatic wait_idle();
      while (outstanding_requests > 0) begin
        @(core_tick);
      end
    endtask

    static task automatic wait_request(int s);
      while (!request_done[s] && !request_dropped[s]) begin
        @(core_tick);
      end
    endtask

    static task automatic csr_start(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
      while (csr_request || csr_state != 0) begin
        @(core_tick);
      end
      csr_request_write = write;
      csr_request_address = address;
      csr_request_data = data;
      csr_request_strobe = strobe;
      csr_complete = 1'b0;
      csr_aborted = 1'b0;
      csr_reset_overlap = 1'b0;
      csr_request = 1'b1;
    endtask

    static task automatic csr_finish(output bit [31:0] result, output bit aborted);
      while (!csr_complete) begin
        @(core_tick);
      end
      result = csr_result;
      aborted = csr_aborted;
      if (!aborted && csr_result_resp != OKAY && !(csr_reset_overlap && csr_result_resp == SLVERR)) begin
        fail($sformatf("csr %0s of 0x%0h answered with response %0d", csr_request_write ? "write" : "read",
                       csr_request_address, csr_result_resp));
      end
    endtask

    static task automatic csr_write(bit [15:0] address, bit [31:0] data, int strobe = -1);
      bit [31:0] result;
      bit aborted;
      csr_start(1'b1, address, data, strobe < 0 ? 4'(random32()) : 4'(strobe));
      csr_finish(result, aborted);
      if (aborted) begin
        fail($sformatf("csr write of 0x%0h dropped", address));
      end
      case (address)
        REG_MAC_BASE: mac_base_model = {data[31:6], 6'd0};
        REG_FLUSH_TIME: flush_time_model = data[15:0];
        REG_IRQ_ENABLE: irq_enable_model = data[0];
        REG_IRQ_STATUS: if (data[0]) irq_status_model = 1'b0;
        default: ;
      endcase
    endtask

    static task automatic csr_read(bit [15:0] address, output bit [31:0] data);
      bit aborted;
      csr_start(1'b0, address, '0);
      csr_finish(data, aborted);
      if (aborted) begin
        fail($sformatf("csr read of 0x%0h dropped", address));
      end
    endtask

    static task automatic csr_check(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      csr_read(address, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("%0s: register 0x%0h reads 0x%0h, expected 0x%0h", what, address, data & mask,
                       expected & mask));
      end
    endtask

    static task automatic wait_command();
      bit [31:0] status;
      longint start;
      start = cycle;
      do begin
        csr_read(REG_STATUS, status);
        if (cycle - start > 150000) begin
          fail("STATUS busy has not cleared in 150000 cycles");
        end
      end while (status[0]);
    endtask

    static task automatic command(bit [3:0] op, int tensor, bit slot, int index);
      csr_write(REG_COMMAND, {7'd0, 5'(index), 3'd0, slot, 3'd0, 9'(tensor), op});
    endtask

    static task automatic tensor_set(int tensor, int base, int length, bit slot, int layer);
      version_counter = {8'd0, 24'(random32()), random32()};
      csr_write(REG_TENSOR_BASE, 32'(base));
      csr_write(REG_TENSOR_LENGTH, 32'(length));
      csr_write(REG_VERSION_LO, version_counter[31:0]);
      csr_write(REG_VERSION_HI, {8'd0, version_counter[55:32]});
      command(OP_TENSOR_SET, tensor, slot, 0);
      tensor_valid[tensor] = 1'b1;
      tensor_base[tensor] = 22'(base);
      tensor_length[tensor] = 22'(length);
      tensor_version[tensor] = version_counter;
      tensor_slot[tensor] = slot;
      tensor_layer[tensor] = 8'(layer);
      wait_command();
    endtask

    static task automatic tensor_clear(int tensor);
      command(OP_TENSOR_CLEAR, tensor, 1'b0, 0);
      tensor_valid[tensor] = 1'b0;
      wait_command();
    endtask

    static task automatic bump(int tensor, bit slot, bit wait_done = 1'b1);
      command(OP_BUMP, tensor, slot, 0);
      if (tensor_valid[tensor]) begin
        tensor_version[tensor] = tensor_version[tensor] + 1;
        tensor_slot[tensor] = slot;
      end else begin
        expect_error(CAUSE_BUMP, 1'b0, 6'd0, 22'd0, 9'(tensor), FIELD_TENSOR);
      end
      if (wait_done) begin
        wait_command();
      end
    endtask

    static task automatic key_load(bit slot, bit [127:0] key);
      for (int i = 0; i < 4; i++) begin
        csr_write(REG_KEY0 + 16'(4 * i), key[127 - 32 * i -: 32]);
      end
      command(OP_KEY_LOAD, 0, slot, 0);
      key_history[key_generations] = key;
      slot_key_gen[slot] = key_generations;
      key_generations++;
      key_valid[slot] = 1'b1;
      wait_command();
    endtask

    static function automatic void new_powers_snapshot();
      for (int i = 0; i < 64; i++) begin
        powers_history[longint'(powers_snapshot + 1) * 64 + i] =
          powers_history.exists(longint'(powers_snapshot) * 64 + i) ? powers_history[longint'(powers_snapshot) * 64 + i] : '0;
      end
      powers_snapshot++;
    endfunction

    static task automatic powers_write(bit slot, int index, bit [255:0] word, bit wait_done = 1'b1);
      for (int i = 0; i < 8; i++) begin
        csr_write(REG_POWERS0 + 16'(4 * i), word[32 * i +: 32]);
      end
      command(OP_POWERS_WRITE, 0, slot, index);
      new_powers_snapshot();
      powers_history[longint'(powers_snapshot) * 64 + (slot ? 32 : 0) + index] = word;
      if (wait_done) begin
        wait_command();
      end
    endtask

    static task automatic powers_load(bit slot, bit [63:0] hash_key);
      for (int k = 0; k < 32; k++) begin
        powers_write(slot, k, power_word(hash_key, k), 1'b0);
      end
      wait_command();
    endtask

    static task automatic flush();
      command(OP_FLUSH, 0, 1'b0, 0);
      wait_command();
    endtask

    static task automatic clear_log();
      csr_write(REG_ERR_CLEAR, 32'd1);
      csr_write(REG_IRQ_STATUS, 32'd1);
      expected_errors.delete();
    endtask

    static task automatic check_log(bit strict, string what);
      bit [31:0] count;
      bit [31:0] info0;
      bit [31:0] info1;
      bit [31:0] info2;
      bit found;
      wait_cycles(40);
      csr_read(REG_ERR_COUNT, count);
      csr_read(REG_ERR_INFO0, info0);
      csr_read(REG_ERR_INFO1, info1);
      csr_read(REG_ERR_INFO2, info2);
      if (count[15:0] != (expected_errors.size() > 65535 ? 16'hffff : 16'(expected_errors.size()))) begin
        fail($sformatf("%0s: ERR_COUNT %0d, expected %0d", what, count[15:0], expected_errors.size()));
      end
      if (expected_errors.size() == 0) begin
        if (info0[31]) begin
          fail($sformatf("%0s: ERR_INFO0 valid with no error expected (0x%0h)", what, info0));
        end
      end else if (strict) begin
        if (!error_matches(expected_errors[0], info0, info1, info2)) begin
          fail($sformatf("%0s: first error logged as INFO0 0x%0h INFO1 0x%0h INFO2 0x%0h, expected cause %0d ID %0d chunk 0x%0h tensor %0d",
                         what, info0, info1, info2, expected_errors[0].cause, expected_errors[0].id,
                         expected_errors[0].chunk, expected_errors[0].tensor));
        end
      end else begin
        found = 1'b0;
        foreach (expected_errors[i]) begin
          if (error_matches(expected_errors[i], info0, info1, info2)) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("%0s: logged error INFO0 0x%0h INFO1 0x%0h INFO2 0x%0h is none of the %0d expected", what,
                         info0, info1, info2, expected_errors.size()));
        end
      end
      csr_check(REG_IRQ_STATUS, {31'd0, irq_status_model}, 32'h1, {what, ": IRQ_STATUS"});
      wait_cycles(4);
      if (csr_irq != (irq_status_model && irq_enable_model)) begin
        fail($sformatf("%0s: csr_irq %0d, expected %0d", what, csr_irq, irq_status_model && irq_enable_model));
      end
    endtask

    // MEMORY CHECKS

    static function automatic void check_memory(string what);
      int checked;
      checked = 0;
      foreach (gold_cid[chunk]) begin
        if ((chunk_reads.exists(chunk) && chunk_reads[chunk] > 0) || (chunk_writes.exists(chunk) && chunk_writes[chunk] > 0)) begin
          continue;
        end
        if (gold_cid[chunk] >= 0) begin
          for (int b = 0; b < 64; b++) begin
            if (memory_read(chunk_address(chunk) + 32'(b) * 16) != content_beat(gold_cid[chunk], b)) begin
              fail($sformatf("%0s: chunk 0x%0h beat %0d in memory differs from the last write", what, chunk, b));
              return;
            end
          end
        end
        if (gold_mac_known[chunk]) begin
          checked++;
          if (memory_mac(chunk) != gold_mac[chunk]) begin
            fail($sformatf("%0s: MAC of chunk 0x%0h in memory is 0x%0h, expected 0x%0h", what, chunk,
                           memory_mac(chunk), gold_mac[chunk]));
            return;
          end
        end
      end
    endfunction

    // SETUP

    static bit [127:0] KEY_A = '0;
    static bit [127:0] KEY_B = '0;
    static bit [63:0]  HASH_A = '0;
    static bit [63:0]  HASH_B = '0;

    static function automatic void choose_keys();
      KEY_A = {random32(), random32(), random32(), random32()};
      KEY_B = {random32(), random32(), random32(), random32()};
      HASH_A = {random32(), random32()} | 64'h1;
      HASH_B = {random32(), random32()} | 64'h1;
    endfunction

    // Scan enable is pulsed only while both resets are held, well before they end, so every flop is
    // reset again after the pulse.
    static task automatic start_engine();
      core_reset_active = 1'b1;
      cfg_reset_active = 1'b1;
      wait_cycles(2);
      for (int i = 0; i < 4; i++) begin
        scan_en = 1'b1;
        scan_in = 8'(random32());
        wait_cycles(1);
      end
      scan_en = 1'b0;
      scan_in = '0;
      wait_cycles(20);
      core_reset_active = 1'b0;
      cfg_reset_active = 1'b0;
      wait_cycles(4);
    endtask

    static task automatic setup_engine(bit both_slots, int flush_time = 64);
      csr_write(REG_MAC_BASE, mac_region);
      csr_write(REG_FLUSH_TIME, 32'(flush_time));
      csr_write(REG_IRQ_ENABLE, 32'd1);
      key_load(1'b0, KEY_A);
      powers_load(1'b0, HASH_A);
      if (both_slots) begin
        key_load(1'b1, KEY_B);
        powers_load(1'b1, HASH_B);
      end
    endtask

    static task automatic finish_test();
      bit [31:0] status;
      wait_idle();
      flush();
      wait_cycles(20);
      check_memory("end of test");
      check_log(1'b0, "end of test");
      csr_read(REG_STATUS, status);
      if (status[0] || status[9:4] != 6'd0) begin
        fail($sformatf("STATUS 0x%0h at the end: busy or contexts still in use", status));
      end
      if (mc_fetch_error_arm.size() != 0 || mc_read_error_arm.size() != 0 || mc_write_error_arm.size() != 0
          || mc_line_write_error_arm.size() != 0) begin
        fail("an injected controller error was never used");
      end
      if (forward_samples == 0 || verdict_samples == 0) begin
        fail("no read beat was measured for the forwarding and verdict bounds");
      end
      if (!failed) begin
        $display("FIGURE read_forward_cycles %0d", max_forward);
        $display("FIGURE verdict_cycles %0d", max_verdict);
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
        $finish;
      end
    endtask

    // RANDOM TRAFFIC

    static int  traffic_tensors [$];
    static int  sparse_chunks [int][$];
    static bit  traffic_stop = 1'b0;
    static bit  traffic_running = 1'b0;

    static task automatic random_traffic(int count, int id_count, int max_outstanding, int write_pct, int max_gap);
      int tensor;
      int chunk_index;
      int chunk;
      int s;
      bit write;
      traffic_running = 1'b1;
      for (int i = 0; i < count && !traffic_stop; i++) begin
        while (outstanding_requests >= max_outstanding && !traffic_stop) begin
          @(core_tick);
        end
        if (!traffic_stop) begin
          tensor = traffic_tensors[random_below(traffic_tensors.size())];
          if (sparse_chunks.exists(tensor)) begin
            chunk_index = sparse_chunks[tensor][random_below(sparse_chunks[tensor].size())];
          end else begin
            chunk_index = random_below(int'(tensor_length[tensor]));
          end
          chunk = tensor_base[tensor] + chunk_index;
          write = random_percent(write_pct);
          if (write && !(chunk_reads.exists(chunk) && chunk_reads[chunk] > 0)
              && !(chunk_writes.exists(chunk) && chunk_writes[chunk] > 0)) begin
            s = write_chunk(random_below(id_count), tensor, chunk_index);
          end else if (!write && gold_known(chunk)
                       && !(chunk_writes.exists(chunk) && chunk_writes[chunk] > 0
                            && !request_first_w[chunk_last_write[chunk]])) begin
            s = read_chunk(random_below(id_count), tensor, chunk_index);
          end else begin
            @(core_tick);
          end
          wait_cycles(random_below(max_gap + 1));
        end
      end
      traffic_running = 1'b0;
    endtask

    static task automatic stop_traffic();
      traffic_stop = 1'b1;
      while (traffic_running) begin
        @(core_tick);
      end
      traffic_stop = 1'b0;
    endtask

    // RESETS

    static task automatic core_reset(int length);
      core_reset_active = 1'b1;
      while (core_reset_edges < length - 1) begin
        @(core_tick);
      end
      core_reset_active = 1'b0;
    endtask

    static task automatic cfg_reset(int length);
      cfg_reset_active = 1'b1;
      while (cfg_reset_edges < length - 1 || cfg_rst_n) begin
        @(core_tick);
      end
      cfg_reset_active = 1'b0;
    endtask



  endclass

endpackage
