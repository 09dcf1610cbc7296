package mie_tb_tests_pkg;
  import mie_tb_pkg::*;
  import mie_tb_bench_pkg::*;

  class bench_tests extends bench;

    static bit bump_done = 1'b0;

    // TEST HELPERS

    static task automatic define_tensor(int tensor, int base, int length, bit slot, int layer, bit preload = 1'b1);
      tensor_set(tensor, base, length, slot, layer);
      if (preload) begin
        preload_tensor(tensor);
      end
    endtask

    static task automatic redefine_tensors();
      foreach (traffic_tensors[i]) begin
        define_tensor(traffic_tensors[i], int'(tensor_base[traffic_tensors[i]]),
                      int'(tensor_length[traffic_tensors[i]]), tensor_slot[traffic_tensors[i]],
                      int'(tensor_layer[traffic_tensors[i]]));
      end
    endtask

    static function automatic void tamper_data(int chunk, int beat, int bit_index);
      longint previous;
      longint cid;
      bit [127:0] word;
      word = memory_read(chunk_address(chunk) + 32'(beat) * 16);
      word[bit_index] = ~word[bit_index];
      memory[longint'(chunk) * 64 + beat] = word;
      previous = gold_content(chunk);
      if (previous >= 0) begin
        cid = next_cid++;
        explicit_cid[cid] = 1'b1;
        for (int b = 0; b < 64; b++) begin
          explicit_content[cid * 64 + b] = b == beat ? word : content_beat(previous, b);
        end
        gold_cid[chunk] = cid;
      end
    endfunction

    static function automatic void tamper_mac(int chunk, int bit_index);
      bit [63:0] mac;
      mac = memory_mac(chunk);
      mac[bit_index] = ~mac[bit_index];
      write_memory_mac(chunk, mac);
      gold_mac[chunk] = mac;
    endfunction

    static function automatic void copy_chunk(int from, int to);
      for (int b = 0; b < 64; b++) begin
        memory[longint'(to) * 64 + b] = memory_read(chunk_address(from) + 32'(b) * 16);
      end
      write_memory_mac(to, memory_mac(from));
      gold_cid[to] = gold_cid[from];
      gold_mac[to] = gold_mac[from];
      gold_mac_known[to] = gold_mac_known[from];
    endfunction

    static function automatic void quiet_controller(int latency_min, int latency_max);
      noc_request_gap_pct = 0;
      noc_w_gap_pct = 0;
      noc_rready_pct = 100;
      noc_bready_pct = 100;
      noc_w_early = 1'b0;
      mc_arready_pct = 100;
      mc_awready_pct = 100;
      mc_wready_pct = 100;
      mc_r_gap_pct = 0;
      mc_b_gap_pct = 0;
      mc_read_latency_min = latency_min;
      mc_read_latency_max = latency_max;
      mc_line_latency_min = latency_min;
      mc_line_latency_max = latency_max;
      mc_write_latency_min = latency_min / 2;
      mc_write_latency_max = latency_max / 2;
      mc_data_b_extra = 0;
      mc_line_b_extra = 0;
      mc_line_first = 1'b0;
    endfunction

    static function automatic void busy_controller(int level);
      mc_arready_pct = 100 - 10 * level;
      mc_awready_pct = 100 - 10 * level;
      mc_wready_pct = 100 - 8 * level;
      mc_r_gap_pct = 6 * level;
      mc_b_gap_pct = 6 * level;
      mc_read_latency_min = 2;
      mc_read_latency_max = 20 + 20 * level;
      mc_line_latency_min = 0;
      mc_line_latency_max = 20 + 20 * level;
      mc_write_latency_min = 0;
      mc_write_latency_max = 10 + 10 * level;
    endfunction

    static task automatic wait_first_w(int s);
      longint start;
      start = cycle;
      while (!request_first_w[s]) begin
        @(core_tick);
        if (cycle - start > 4000) begin
          fail($sformatf("first W beat of write serial %0d not taken within 4000 cycles", s));
        end
      end
    endtask

    static task automatic wait_at_controller(int id);
      longint start;
      start = cycle;
      while (!mc_read_open[id]) begin
        @(core_tick);
        if (cycle - start > 4000) begin
          fail($sformatf("read of NoC ID %0d never reached the controller", id));
        end
      end
    endtask

    static task automatic expect_done_within(int s, int limit, string what);
      longint start;
      start = cycle;
      while (!request_done[s]) begin
        @(core_tick);
        if (cycle - start > limit) begin
          fail($sformatf("%0s: request serial %0d not answered within %0d cycles", what, s, limit));
        end
      end
    endtask

    static task automatic expect_line_write(int line, longint since, int limit, string what);
      while (!(line_write_cycle.exists(line) && line_write_cycle[line] >= since)) begin
        @(core_tick);
        if (cycle - since > limit) begin
          fail($sformatf("%0s: MAC line 0x%0h not written within %0d cycles", what, line, limit));
        end
      end
    endtask

    static task automatic wait_handshake(int s);
      longint start;
      start = cycle;
      while (!request_handshake[s]) begin
        @(core_tick);
        if (cycle - start > 4000) begin
          fail($sformatf("request serial %0d not taken at the NoC port within 4000 cycles", s));
        end
      end
    endtask

    // Only a taken W beat shows at the ports that a write has been accepted, so the read waits for one
    // and must then see that write's data.
    static task automatic read_after_write(int id, int tensor, int chunk_index, output int s);
      int chunk;
      chunk = int'(tensor_base[tensor]) + chunk_index;
      if (chunk_writes.exists(chunk) && chunk_writes[chunk] > 0) begin
        wait_first_w(chunk_last_write[chunk]);
      end
      s = read_chunk(id, tensor, chunk_index);
    endtask

    static function automatic longint first_line_b(int line, longint since);
      foreach (line_b_log_line[i]) begin
        if (line_b_log_line[i] == line && line_b_log_cycle[i] >= since) begin
          return line_b_log_cycle[i];
        end
      end
      return -1;
    endfunction

    // Port view of a request's retirement: its response and, for a write, the first MAC line B of its
    // line after its AW.
    static task automatic wait_retired(int s, int line, output longint retire);
      longint start;
      longint line_b;
      start = cycle;
      line_b = -1;
      while (!request_done[s] || (line >= 0 && line_b < 0)) begin
        @(core_tick);
        line_b = line < 0 ? longint'(-1) : first_line_b(line, request_handshake_cycle[s]);
        if (cycle - start > 4000) begin
          fail($sformatf("request serial %0d not answered, or its MAC line not written, within 4000 cycles", s));
        end
      end
      retire = request_done_cycle[s] > line_b ? request_done_cycle[s] : line_b;
    endtask

    static task automatic check_reset_values(string what);
      csr_check(REG_ID, 32'h4d49_4501, '1, {what, ": ID"});
      csr_check(REG_STATUS, 32'h0, '1, {what, ": STATUS"});
      csr_check(REG_MAC_BASE, 32'h0, '1, {what, ": MAC_BASE"});
      csr_check(REG_FLUSH_TIME, 32'd256, '1, {what, ": FLUSH_TIME"});
      csr_check(REG_IRQ_STATUS, 32'h0, '1, {what, ": IRQ_STATUS"});
      csr_check(REG_IRQ_ENABLE, 32'h0, '1, {what, ": IRQ_ENABLE"});
      csr_check(REG_ERR_COUNT, 32'h0, '1, {what, ": ERR_COUNT"});
      csr_check(REG_ERR_INFO0, 32'h0, '1, {what, ": ERR_INFO0"});
      for (int address = 'h40; address < 'h80; address += 4) begin
        csr_check(16'(address), 32'h0, '1, {what, ": staging register"});
      end
    endtask

    // Software setup after a core reset: the key powers are kept, the rest is written again.
    static task automatic restore_engine(bit both_slots, int flush_time);
      csr_write(REG_MAC_BASE, mac_region);
      csr_write(REG_FLUSH_TIME, 32'(flush_time));
      csr_write(REG_IRQ_ENABLE, 32'd1);
      key_load(1'b0, KEY_A);
      if (both_slots) begin
        key_load(1'b1, KEY_B);
      end
    endtask

    // BASIC TRAFFIC

    static task automatic test_basic();
      bit heavy;
      heavy = seed % 2 == 0;
      mac_region = 32'h4000_0000;
      check_reset_values("after reset");
      setup_engine(1'b1, 48);
      define_tensor(3, 'h001000, 48, 1'b0, 1);
      define_tensor(17, 'h002000, 40, 1'b1, 2);
      define_tensor(100, 'h003100, 64, 1'b0, 7);
      define_tensor(255, 'h004000, 32, 1'b1, 200);
      define_tensor(256, 'h0fff00, 32, 1'b0, 9);
      define_tensor(511, 'h3fff00, 24, 1'b1, 255);
      traffic_tensors = '{3, 17, 100, 255, 256, 511};
      define_tensor(300, 'h108000, 'h2f8000, 1'b0, 'h5a, 1'b0);
      for (int i = 0; i < 24; i++) begin
        sparse_chunks[300].push_back(i % 2 == 0 ? random_range('h008000, 'h0e7000) + i : random_range('h0f8000, 'h2f7000) + i);
        preload_chunk(300, sparse_chunks[300][i]);
      end
      traffic_tensors.push_back(300);
      if (heavy) begin
        busy_controller(5);
        mc_read_latency_min = 0;
        mc_read_latency_max = 120;
        noc_request_gap_pct = 20;
        noc_w_gap_pct = 15;
        noc_rready_pct = 75;
        noc_bready_pct = 60;
        noc_w_early = 1'b1;
        csr_delay_pct = 60;
      end else begin
        busy_controller(2);
      end
      random_traffic(heavy ? 220 : 320, 64, 40, 40, 3);
      wait_idle();
      flush();
      check_memory("basic, first phase");
      check_log(1'b0, "basic, first phase");
      csr_write(REG_FLUSH_TIME, 32'd0);
      mc_interleave = 1'b0;
      mc_reorder = heavy;
      mc_data_b_extra = heavy ? 40 : 0;
      random_traffic(heavy ? 120 : 160, 16, 32, 60, 1);
    endtask

    // SUSTAINED WORKLOAD

    static task automatic test_workload();
      int reads;
      int writes;
      int total;
      int first;
      int last;
      real per_chunk;
      quiet_controller(30, 50);
      mc_write_latency_min = 10;
      mc_write_latency_max = 20;
      setup_engine(1'b0, 64);
      define_tensor(5, 'h008000, 300, 1'b0, 3);
      define_tensor(6, 'h009000, 300, 1'b0, 4, 1'b0);
      completion_cycles.delete();
      reads = 0;
      writes = 0;
      total = 600;
      for (int i = 0; i < total; i++) begin
        while (outstanding_requests >= 32) begin
          @(core_tick);
        end
        if (i % 2 == 0) begin
          void'(read_chunk((i / 2) % 16, 5, reads++));
        end else begin
          void'(write_chunk((i / 2) % 16, 6, writes++));
        end
      end
      wait_idle();
      first = 64;
      last = completion_cycles.size() - 17;
      per_chunk = real'(completion_cycles[last] - completion_cycles[first]) / real'(last - first);
      $display("FIGURE cycles_per_chunk %0.2f", per_chunk);
      $display("FIGURE workload_from_ns %0.1f", real'(completion_cycles[first]) * period_ns);
      $display("FIGURE workload_to_ns %0.1f", real'(completion_cycles[last]) * period_ns);
    endtask

    // Reads walk three tensors in turn, each in chunk order, so every read meets another MAC line
    // than the one before it. Writes fill a fourth tensor in chunk order, as in the workload run.
    static task automatic latency_phase(string name, int latency_min, int latency_max, int base, int tensor,
                                        inout string misses);
      int reads;
      int writes;
      int total;
      int first;
      int last;
      real per_chunk;
      quiet_controller(latency_min, latency_max);
      mc_write_latency_min = latency_min;
      mc_write_latency_max = latency_max;
      for (int t = 0; t < 3; t++) begin
        define_tensor(tensor + t, base + 'h400 * t, 100, 1'b0, 3 + t);
      end
      define_tensor(tensor + 3, base + 'h1000, 300, 1'b0, 8, 1'b0);
      completion_cycles.delete();
      reads = 0;
      writes = 0;
      total = 600;
      for (int i = 0; i < total; i++) begin
        while (outstanding_requests >= 32) begin
          @(core_tick);
        end
        if (i % 2 == 0) begin
          void'(read_chunk((i / 2) % 16, tensor + reads % 3, reads / 3));
          reads++;
        end else begin
          void'(write_chunk((i / 2) % 16, tensor + 3, writes++));
        end
      end
      wait_idle();
      first = 64;
      last = completion_cycles.size() - 17;
      per_chunk = real'(completion_cycles[last] - completion_cycles[first]) / real'(last - first);
      $display("FIGURE %0s %0.2f", name, per_chunk);
      if (per_chunk > 64.5) begin
        misses = $sformatf("%0s %0s (%0.2f)", misses, name, per_chunk);
      end
    endtask

    // SINGLE-ID READ STREAM

    static task automatic test_single_id();
      int serials [$];
      int count;
      real per_chunk;
      string misses;
      quiet_controller(0, 0);
      mc_interleave = 1'b0;
      setup_engine(1'b0, 64);
      define_tensor(9, 'h00a000, 40, 1'b0, 5);
      tamper_mac(int'(tensor_base[9]) + 13, 40);
      tamper_data(int'(tensor_base[9]) + 21, 63, 3);
      count = 32;
      for (int i = 0; i < count; i++) begin
        serials.push_back(read_chunk(5, 9, i));
      end
      wait_idle();
      per_chunk = real'(request_done_cycle[serials[count - 4]] - request_done_cycle[serials[8]]) / real'(count - 12);
      $display("FIGURE single_id_cycles_per_chunk %0.2f", per_chunk);
      if (per_chunk > real'(mc_read_latency_max) + 64.0 + 16.0) begin
        fail($sformatf("single-ID read stream takes %0.2f cycles a chunk with a zero-wait controller", per_chunk));
      end
      if (!request_poisoned[serials[13]] || !request_poisoned[serials[21]]) begin
        fail("tampered chunks in the single-ID stream were not poisoned");
      end

      // mixed workload at the latency of a queueing LPDDR5X channel
      mc_interleave = 1'b1;
      misses = "";
      latency_phase("cycles_per_chunk_latency_60", 52, 68, 'h00c000, 20, misses);
      latency_phase("cycles_per_chunk_latency_150", 130, 170, 'h00e000, 30, misses);
      if (misses != "") begin
        fail({"mixed workload over 64.5 cycles a chunk at", misses});
      end
    endtask

    // ORDERING

    static task automatic test_ordering();
      longint first_issue;
      int t;
      int base;
      int s;
      int r1;
      int r2;
      int w;
      int serials [$];
      longint start;
      quiet_controller(8, 24);
      setup_engine(1'b1, 64);
      t = 40;
      define_tensor(t, 'h010000, 256, 1'b0, 11);
      define_tensor(41, 'h011000, 64, 1'b1, 12);
      base = int'(tensor_base[t]);
      clear_log();

      note("same chunk, write then read then write then read");
      w = write_chunk(1, t, 3);
      wait_first_w(w);
      r1 = read_chunk(2, t, 3);
      wait_cycles(40);
      s = write_chunk(3, t, 3);
      wait_first_w(s);
      r2 = read_chunk(4, t, 3);
      wait_idle();
      if (request_poisoned[r1] || request_poisoned[r2]) begin
        fail("same-chunk reads after writes were poisoned");
      end

      note("same chunk, read then write on one ID, and two writes in a row");
      r1 = read_chunk(6, t, 4);
      wait_cycles(20);
      w = write_chunk(6, t, 4);
      wait_first_w(w);
      s = write_chunk(7, t, 4);
      wait_first_w(s);
      r2 = read_chunk(6, t, 4);
      wait_idle();

      note("DR-22: overlapping reads of one chunk, on two IDs and on one ID");
      void'(read_chunk(9, t, 5));
      void'(read_chunk(10, t, 5));
      void'(read_chunk(11, t, 5));
      void'(read_chunk(11, t, 5));
      wait_idle();

      note("same MAC line from eight IDs, with reads of the next line");
      for (int i = 0; i < 8; i++) begin
        void'(write_chunk(12 + i, t, 16 + i));
        void'(read_chunk(20 + i, t, 24 + i));
      end
      wait_idle();
      flush();
      check_memory("same MAC line");
      for (int i = 0; i < 8; i++) begin
        void'(read_chunk(30 + i, t, 16 + i));
      end
      wait_idle();

      note("same ID, mixed kinds with a reordering controller");
      mc_data_b_extra = 30;
      for (int i = 0; i < 12; i++) begin
        if (i % 3 == 2) begin
          void'(write_chunk(20, t, 32 + i));
        end else begin
          void'(read_chunk(20, t, 32 + i));
        end
        void'(read_chunk(21 + i % 4, 41, i));
      end
      wait_idle();
      mc_data_b_extra = 0;

      note("same chunk on three IDs: a read held at the controller, then two writes");
      mc_hold_arm[longint'(chunk_address(base + 160))] = 300;
      r1 = read_chunk(1, t, 160);
      wait_at_controller(1);
      mc_b_hold_arm[longint'(chunk_address(base + 160))] = 200;
      w = write_chunk(2, t, 160);
      s = write_chunk(3, t, 160);
      wait_idle();
      r2 = read_chunk(4, t, 160);
      wait_idle();
      if (request_done_cycle[r1] > request_done_cycle[w]) begin
        fail("same chunk: a write was answered before an older read of its chunk");
      end

      note("same chunk on two IDs, with the older write in every context");
      for (int i = 0; i < 23; i++) begin
        if (i > 0) begin
          mc_park_arm[longint'(chunk_address(base + 224 + i))] = 1'b1;
          void'(read_chunk(40 + i, t, 224 + i));
          wait_at_controller(40 + i);
        end
        mc_b_hold_arm[longint'(chunk_address(base + 160 + i))] = 150;
        w = write_chunk(1, t, 160 + i);
        s = write_chunk(2, t, 160 + i);
        expect_done_within(s, 3000, "same chunk, second write");
        read_after_write(3, t, 160 + i, r1);
        expect_done_within(r1, 3000, "same chunk, read after the writes");
      end
      release_parked();
      wait_idle();

      note("DR-15: a malformed burst between two good ones on one ID");
      void'(read_chunk(12, t, 50));
      void'(raw_request(1'b0, 12, chunk_address(base + 51), 8'd15, 3'd4, 2'd1, t, 51));
      void'(read_chunk(12, t, 52));
      wait_idle();
      check_log(1'b1, "DR-15 read");
      clear_log();
      void'(write_chunk(13, t, 53));
      void'(raw_request(1'b1, 13, chunk_address(base + 54), 8'd63, 3'd4, 2'd0, t, 54));
      void'(write_chunk(13, t, 55));
      wait_idle();
      check_log(1'b1, "DR-15 write");
      clear_log();

      note("DR-1: a write closes the fetched line to later readers");
      mc_hold_arm[longint'(chunk_address(base + 64))] = 600;
      r1 = read_chunk(1, t, 64);
      wait_at_controller(1);
      csr_write(REG_FLUSH_TIME, 32'd0);
      w = write_chunk(3, t, 65);
      wait_request(w);
      flush();
      r2 = read_chunk(2, t, 65);
      wait_request(r2);
      if (request_done[r1]) begin
        $display("note: DR-1 held read finished before the second read");
      end
      wait_idle();

      note("DR-2: MAC line B well ahead of the data B");
      mc_data_b_extra = 300;
      w = write_chunk(4, t, 72);
      wait_first_w(w);
      r1 = read_chunk(5, t, 72);
      wait_idle();
      if (!line_write_cycle.exists((base + 72) / 8) || line_write_cycle[(base + 72) / 8] > request_done_cycle[w]) begin
        fail("DR-2 setup: the MAC line write did not precede the data B");
      end
      mc_data_b_extra = 0;

      note("DR-1: a line fetch held at the controller while a younger write of the line is acknowledged");
      mc_fetch_hold_arm[longint'(mac_base_model + 32'(8 * (base + 136)))] = 400;
      r1 = read_chunk(1, t, 136);
      start = cycle;
      while (!(line_fetch_cycle.exists((base + 136) >> 3) && line_fetch_cycle[(base + 136) >> 3] >= start)) begin
        @(core_tick);
        if (cycle - start > 2000) begin
          fail("DR-1 setup: the held read's line fetch was never issued");
        end
      end
      w = write_chunk(3, t, 137);
      wait_request(w);
      r2 = read_chunk(2, t, 137);
      wait_handshake(r2);
      if (line_fetch_done_cycle.exists((base + 136) >> 3) && line_fetch_done_cycle[(base + 136) >> 3] >= start
          && line_fetch_done_cycle[(base + 136) >> 3] <= request_handshake_cycle[r2]) begin
        fail("DR-1 setup: the held line fetch returned before the second read was accepted");
      end
      wait_idle();

      note("DR-2: MAC line write held at the controller, read of the chunk after its NoC B");
      for (int variant = 0; variant < 2; variant++) begin
        csr_write(REG_FLUSH_TIME, variant == 0 ? 32'd0 : 32'hffff);
        mc_line_b_extra = 300;
        w = write_chunk(0, t, 144 + 8 * variant);
        wait_request(w);
        r1 = read_chunk(0, t, 144 + 8 * variant);
        wait_handshake(r1);
        wait_idle();
        if (first_line_b((base + 144 + 8 * variant) >> 3, request_handshake_cycle[w]) < request_handshake_cycle[r1]) begin
          fail("DR-2 setup: the MAC line B came back before the read was accepted");
        end
        mc_line_b_extra = 0;
      end
      csr_write(REG_FLUSH_TIME, 32'd0);

      note("DR-16: a fetch behind a coalescing write of its line forces the flush");
      csr_write(REG_FLUSH_TIME, 32'hffff);
      w = write_chunk(7, t, 80);
      wait_request(w);
      wait_cycles(100);
      start = cycle;
      r1 = read_chunk(8, t, 81);
      expect_line_write((base + 80) / 8, start, 40, "DR-16 read of a line with a coalescing write");
      expect_done_within(r1, 1500, "DR-16 read of a line with a coalescing write");
      w = write_chunk(7, t, 88);
      wait_request(w);
      wait_cycles(100);
      start = cycle;
      r1 = read_chunk(8, t, 88);
      expect_line_write((base + 88) / 8, start, 40, "DR-16 read of a chunk with a coalescing write");
      expect_done_within(r1, 1500, "DR-16 read of a chunk with a coalescing write");
      wait_idle();

      note("a line is written when its eighth tag arrives");
      first_issue = cycle;
      for (int i = 0; i < 8; i++) begin
        serials.push_back(write_chunk(9 + i, t, 104 + i));
      end
      wait_idle();
      start = request_done_cycle[serials[serials.size() - 1]];
      for (int i = 0; i < 8; i++) begin
        start = request_done_cycle[serials[serials.size() - 1 - i]] > start ? request_done_cycle[serials[serials.size() - 1 - i]] : start;
      end
      wait_cycles(40);
      if (!line_write_cycle.exists((base + 104) / 8) || line_write_cycle[(base + 104) / 8] < first_issue
          || line_write_cycle[(base + 104) / 8] > start + 40) begin
        fail("a full MAC line was not written when its eighth tag arrived");
      end
      serials.delete();

      note("sixteen partly filled lines, with a second tag joining a line at every other fill level");
      csr_write(REG_FLUSH_TIME, 32'hffff);
      flush();
      start = cycle;
      for (int line = 0; line < 16; line++) begin
        void'(write_chunk(line, t, 128 + 8 * line));
        if (line % 2 == 1) begin
          void'(write_chunk(line + 16, t, 128 + 8 * line + 1 + line % 7));
        end
      end
      wait_idle();
      for (int line = 0; line < 16; line++) begin
        if (line_write_cycle.exists((base + 128) / 8 + line) && line_write_cycle[(base + 128) / 8 + line] >= start) begin
          fail($sformatf("MAC line 0x%0h written before FLUSH with sixteen lines coalescing", (base + 128) / 8 + line));
        end
      end
      flush();
      check_memory("sixteen coalescing lines");

      // The last two rounds put eight readers on one line, and a read of a seventeenth line must then
      // wait for a slot until the parked reads are released.
      note("sixteen fetched line slots held by parked reads, with a coalescing write waiting");
      csr_write(REG_FLUSH_TIME, 32'hffff);
      for (int round = 0; round < 4; round++) begin
        flush();
        if (round < 2) begin
          w = write_chunk(0, t, 250);
          wait_request(w);
        end
        start = cycle;
        serials.delete();
        for (int line = 0; line < 16; line++) begin
          for (int reader = 0; reader < ((round == 2 && line == 11) || (round == 3 && line == 5) ? 8 : 1); reader++) begin
            mc_park_arm[longint'(chunk_address(base + 8 * line + (reader + 1 + round) % 8))] = 1'b1;
            serials.push_back(read_chunk(40 + serials.size(), t, 8 * line + (reader + 1 + round) % 8));
          end
        end
        for (int i = 0; i < serials.size(); i++) begin
          wait_at_controller(40 + i);
        end
        if (round < 2 && line_write_cycle.exists((base + 250) / 8) && line_write_cycle[(base + 250) / 8] >= start) begin
          fail("a coalescing line was written while sixteen reads held the sixteen fetched line slots");
        end
        if (round >= 2) begin
          void'(read_chunk(39, t, 128 + round));
          wait_cycles(100);
        end
        release_parked();
        wait_idle();
      end
      serials.delete();
      flush();

      note("DR-6: more writes to distinct lines than there are coalescing slots");
      busy_controller(3);
      for (int i = 0; i < 20; i++) begin
        serials.push_back(write_chunk(random_below(64), t, 96 + 8 * i));
      end
      start = cycle;
      wait_idle();
      if (cycle - start > 20000) begin
        fail("DR-6 writes to 20 lines took more than 20000 cycles");
      end
      for (int i = 0; i < 20; i++) begin
        void'(read_chunk(random_below(64), t, 96 + 8 * i));
      end
      wait_idle();
      quiet_controller(8, 24);

      note("FLUSH_TIME: a partly filled line waits for the idle time, or goes at once with 0");
      csr_write(REG_FLUSH_TIME, 32'd400);
      w = write_chunk(9, 41, 40);
      start = cycle;
      wait_request(w);
      wait_cycles(250);
      if (line_write_cycle.exists(int'(tensor_base[41] + 40) / 8) && line_write_cycle[int'(tensor_base[41] + 40) / 8] >= start) begin
        fail("a MAC line was written before its FLUSH_TIME of 400 idle cycles");
      end
      wait_cycles(450);
      if (!line_write_cycle.exists(int'(tensor_base[41] + 40) / 8) || line_write_cycle[int'(tensor_base[41] + 40) / 8] < start) begin
        fail("a MAC line was not written after its FLUSH_TIME of 400 idle cycles");
      end
      csr_write(REG_FLUSH_TIME, 32'd0);
      w = write_chunk(9, 41, 48);
      start = cycle;
      wait_request(w);
      wait_cycles(60);
      if (!line_write_cycle.exists(int'(tensor_base[41] + 48) / 8) || line_write_cycle[int'(tensor_base[41] + 48) / 8] < start) begin
        fail("with FLUSH_TIME 0 the MAC line was not written when its tag arrived");
      end

      note("controller B responses are taken while a NoC B waits on noc_bready");
      csr_write(REG_FLUSH_TIME, 32'hffff);
      w = write_chunk(1, 41, 0);
      wait_request(w);
      noc_bready_pct = 0;
      s = write_chunk(2, 41, 8);
      while (!noc_bvalid) begin
        @(core_tick);
      end
      void'(write_chunk(3, 41, 16));
      void'(write_chunk(3, 41, 24));
      wait_cycles(300);
      start = cycle;
      command(OP_FLUSH, 0, 1'b0, 0);
      begin
        bit [31:0] status;
        do begin
          csr_read(REG_STATUS, status);
          if (cycle - start > 2000) begin
            fail("FLUSH did not finish within 2000 cycles while a NoC B waited on noc_bready");
          end
        end while (status[0]);
        if (status[9:4] > 2) begin
          fail($sformatf("%0d contexts still held after FLUSH, with two writes waiting for NoC B", status[9:4]));
        end
      end
      noc_bready_pct = 100;
      wait_idle();
      csr_write(REG_FLUSH_TIME, 32'd0);
      check_log(1'b0, "ordering");
    endtask

    // SECOND-REVIEW CASES

    static task automatic test_review();
      int t;
      int s;
      int r;
      int w;
      int serials [$];
      quiet_controller(6, 30);
      setup_engine(1'b0, 64);
      t = 60;
      define_tensor(t, 'h020000, 400, 1'b0, 21);
      clear_log();

      note("case 1: a read's line fetch meets a younger write of the line");
      for (int gap = 0; gap < 6; gap++) begin
        r = read_chunk(1, t, 8 * gap);
        wait_cycles(gap);
        w = write_chunk(2, t, 8 * gap);
        request_alt[r] = 1'b1;
        request_alt_cid[r] = request_cid[w];
        request_alt_mac[r] = gold_mac[int'(tensor_base[t]) + 8 * gap];
        request_alt_mac_known[r] = 1'b1;
        wait_idle();
        if (request_poisoned[r]) begin
          fail("case 1: a read that met a younger write of its chunk was poisoned");
        end
        r = read_chunk(3, t, 8 * gap);
        wait_idle();
        r = read_chunk(1, t, 8 * gap + 48);
        wait_cycles(gap);
        w = write_chunk(2, t, 8 * gap + 49);
        wait_request(w);
        s = read_chunk(3, t, 8 * gap + 49);
        wait_idle();
        if (request_poisoned[r] || request_poisoned[s]) begin
          fail("case 1: good data poisoned after a write to another chunk of the line");
        end
      end

      note("case 2: a read of a coalescing chunk followed by sixteen reads of one ID");
      csr_write(REG_FLUSH_TIME, 32'hffff);
      w = write_chunk(3, t, 100);
      wait_first_w(w);
      serials.push_back(read_chunk(5, t, 100));
      for (int i = 0; i < 16; i++) begin
        serials.push_back(read_chunk(5, t, 112 + 8 * i));
      end
      wait_idle();
      foreach (serials[i]) begin
        if (request_poisoned[serials[i]]) begin
          fail("case 2: a read of the ID-5 stream was poisoned");
        end
      end
      serials.delete();

      note("case 4: a MAC line write error after the NoC B");
      clear_log();
      mc_line_write_error_arm[longint'(mac_base_model + 8 * ((tensor_base[t] + 240) & ~22'd7))] = SLVERR;
      w = write_chunk(4, t, 240);
      wait_request(w);
      flush();
      wait_cycles(300);
      check_log(1'b1, "case 4, FLUSH");
      clear_log();
      check_log(1'b1, "case 4, after clear");
      w = write_chunk(4, t, 240);
      wait_idle();
      csr_write(REG_FLUSH_TIME, 32'd50);
      mc_line_write_error_arm[longint'(mac_base_model + 8 * ((tensor_base[t] + 248) & ~22'd7))] = DECERR;
      w = write_chunk(6, t, 249);
      wait_request(w);
      wait_cycles(400);
      check_log(1'b1, "case 4, idle flush");
      clear_log();
      w = write_chunk(6, t, 249);
      wait_idle();
      flush();
      r = read_chunk(6, t, 240);
      s = read_chunk(7, t, 249);
      wait_idle();

      note("case 6: MAC lines back to back at one beat a cycle");
      quiet_controller(0, 0);
      mc_line_first = 1'b1;
      mc_read_latency_min = 10;
      mc_read_latency_max = 20;
      flush();
      for (int line = 0; line < 16; line++) begin
        if (line % 3 == 1) begin
          tamper_mac(int'(tensor_base[t]) + 256 + 8 * line + line % 8, 5 + line);
        end
        if (line % 5 == 2) begin
          tamper_mac(int'(tensor_base[t]) + 256 + 8 * line + 7 - line % 8, 60 - line);
        end
      end
      max_line_beat_run = 0;
      for (int line = 0; line < 16; line++) begin
        void'(read_chunk(line, t, 256 + 8 * line + line % 8));
        void'(read_chunk(16 + line, t, 256 + 8 * line + 7 - line % 8));
      end
      wait_idle();
      if (max_line_beat_run < 4) begin
        fail($sformatf("case 6 setup: at most %0d MAC line beats came back to back", max_line_beat_run));
      end
      for (int chunk = 0; chunk < 8; chunk++) begin
        void'(read_chunk(40 + chunk, t, 200 + chunk));
      end
      wait_idle();
      mc_line_first = 1'b0;

      model_cases();

      note("MAC lines written at the next burst boundary under continuous NoC W");
      lines_full_under_traffic();
      lines_urgent_under_traffic();
      lines_slot_wait_under_traffic();
      lines_due_together_under_traffic();
    endtask

    // PROTOCOL MODEL COUNTEREXAMPLES

    static task automatic model_cases();
      int t;
      int base;
      int index;
      int other;
      int line;
      int w1;
      int w2;
      int w3;
      int w4;
      int r;
      int serials [$];
      longint retire;
      longint settle;
      longint start;
      bit before_seen;
      bit after_seen;
      bit [31:0] status;
      t = 61;
      define_tensor(t, 'h028000, 272, 1'b0, 22);
      base = int'(tensor_base[t]);
      clear_log();

      note("F1: a second request presented in each cycle around the retirement of the first");
      quiet_controller(10, 10);
      csr_write(REG_FLUSH_TIME, 32'd0);
      for (int kind = 0; kind < 5; kind++) begin
        index = 2 + 8 * kind;
        other = kind == 2 ? index + 48 : index;
        mc_line_b_extra = kind == 0 ? 24 : 0;
        mc_data_b_extra = kind == 1 || kind == 2 ? 40 : 0;
        before_seen = 1'b0;
        after_seen = 1'b0;

        // The first pass measures the retirement, the others present the second request around it.
        for (int offset = -9; offset <= 8; offset++) begin
          w1 = kind == 3 ? read_chunk(0, t, index) : write_chunk(0, t, index);
          wait_handshake(w1);
          if (offset > -9) begin
            while (cycle < request_handshake_cycle[w1] + settle + offset) begin
              @(core_tick);
            end
            case (kind)
              0: w2 = write_chunk(1, t, index);
              3: w2 = read_chunk(0, t, index);
              4: w2 = read_chunk(1, t, index);
              default: w2 = write_chunk(0, t, other);
            endcase
            wait_handshake(w2);
          end
          wait_retired(w1, kind == 3 ? -1 : (base + index) >> 3, retire);
          if (offset == -9) begin
            settle = retire - request_handshake_cycle[w1];
          end else begin
            if (request_handshake_cycle[w2] <= retire) begin
              before_seen = 1'b1;
            end else begin
              after_seen = 1'b1;
            end
            expect_done_within(w2, 2000, $sformatf("F1 kind %0d, second request at offset %0d", kind, offset));
            if (kind < 3) begin
              read_after_write(2, t, other, r);
              expect_done_within(r, 2000, $sformatf("F1 kind %0d, read at offset %0d", kind, offset));
            end
          end
          wait_idle();
        end
        if (!before_seen || !after_seen) begin
          fail($sformatf("F1 setup: kind %0d second requests did not straddle the first one's retirement", kind));
        end
      end
      mc_line_b_extra = 0;
      mc_data_b_extra = 0;

      note("F2: writes behind a write of their chunk with FLUSH_TIME 65535");
      quiet_controller(6, 30);
      csr_write(REG_FLUSH_TIME, 32'hffff);
      void'(write_chunk(3, t, 29));
      w1 = write_chunk(0, t, 21);
      w2 = write_chunk(0, t, 21);
      w3 = write_chunk(0, t, 21);
      expect_done_within(w2, 1000, "F2 second write of a chunk");
      expect_done_within(w3, 1000, "F2 third write of a chunk");
      read_after_write(1, t, 21, r);
      expect_done_within(r, 1000, "F2 read after the writes");
      wait_idle();

      note("F3: two writes of the line accepted before a waiting read's line fetch");
      quiet_controller(6, 30);
      csr_write(REG_FLUSH_TIME, 32'd64);
      line = (base + 32) >> 3;
      mc_b_hold_arm[longint'(chunk_address(base + 32))] = 300;
      w1 = write_chunk(0, t, 32);
      wait_handshake(w1);
      read_after_write(0, t, 32, r);
      wait_handshake(r);

      // A handshake does not show acceptance, so the read is given time to be accepted ahead of W2.
      wait_cycles(20);
      w2 = write_chunk(0, t, 32);
      w3 = write_chunk(1, t, 33);
      wait_handshake(w2);
      wait_handshake(w3);
      if (line_fetch_cycle.exists(line) && line_fetch_cycle[line] >= request_handshake_cycle[w1]) begin
        fail("F3 setup: the read's line fetch started before both writes were accepted");
      end
      read_after_write(1, t, 32, r);
      serials.push_back(r);
      read_after_write(1, t, 33, r);
      serials.push_back(r);
      expect_done_within(serials[1], 4000, "F3 reads after the writes");
      wait_idle();
      serials.delete();

      note("F4: good, failed and good write on one ID, data B as early as the controller can");
      mc_write_latency_min = 0;
      mc_write_latency_max = 0;
      for (int variant = 0; variant < 3; variant++) begin
        index = 40 + 2 * variant;
        if (variant == 1) begin
          mc_b_hold_arm[longint'(chunk_address(base + index))] = 150;
        end
        if (variant == 2) begin
          mc_write_error_arm[longint'(chunk_address(base + index + 1))] = DECERR;
        end
        w1 = write_chunk(3, t, index);
        w2 = raw_request(1'b1, 3, chunk_address(base + index), 8'd63, 3'd4, 2'd1, 9, index);
        w3 = write_chunk(3, t, index + 1);
        wait_idle();
        if (request_response[w1] != OKAY || request_response[w2] != SLVERR) begin
          fail("F4: the first two writes must be answered OKAY and SLVERR");
        end
        void'(raw_request(1'b0, 3, chunk_address(base + index), 8'd63, 3'd4, 2'd1, 9, index));
        read_after_write(3, t, index, r);
        read_after_write(3, t, index + 1, r);
        wait_idle();
      end
      check_log(1'b0, "F4");
      clear_log();

      // The third write is on another ID first, then on the same ID, where its data B must wait in
      // the controller B buffer until the second write's NoC B has gone out.
      note("F5: NoC B held while the data B and MAC line B of the writes are back");
      quiet_controller(6, 12);
      csr_write(REG_FLUSH_TIME, 32'd0);
      for (int phase = 0; phase < 2; phase++) begin
        noc_bready_pct = 0;
        mc_write_error_arm[longint'(chunk_address(base + 56))] = SLVERR;
        w1 = write_chunk(4, t, 48);
        w2 = write_chunk(4, t, 56);
        w3 = write_chunk(phase == 0 ? 7 : 4, t, 64);
        w4 = write_chunk(5, t, 48);
        wait_handshake(w3);
        read_after_write(6, t, 64, r);
        start = cycle;
        while (!(request_mc_b_seen[w1] && request_mc_b_seen[w2] && request_mc_b_seen[w3]
                 && first_line_b((base + 48) >> 3, request_handshake_cycle[w1]) >= 0
                 && (phase == 1 || (first_line_b((base + 56) >> 3, request_handshake_cycle[w2]) >= 0
                                    && first_line_b((base + 64) >> 3, request_handshake_cycle[w3]) >= 0)))) begin
          @(core_tick);
          if (cycle - start > 3000) begin
            fail("F5 setup: the data B and MAC line B of the writes did not come back");
          end
        end
        wait_cycles(200);
        csr_read(REG_STATUS, status);
        if (status[9:4] < 6'd4) begin
          fail($sformatf("F5: %0d contexts in use while three writes wait to send their NoC B and a read waits on one",
                         status[9:4]));
        end
        noc_bready_pct = 100;
        expect_done_within(w1, 40, "F5 first write once NoC B is taken");
        expect_done_within(w2, 40, "F5 second write once NoC B is taken");
        expect_done_within(w3, 200, "F5 third write once NoC B is taken");
        expect_done_within(w4, 2000, "F5 write behind the first write's chunk");
        expect_done_within(r, 2000, "F5 read behind the third write's chunk");
        wait_idle();
      end
      check_log(1'b0, "F5");
      clear_log();

      note("F6: MAC line fetches of six lines on four IDs, beats returned with no gap");
      quiet_controller(0, 0);
      mc_line_latency_min = 30;
      mc_line_latency_max = 30;
      mc_read_latency_min = 10;
      mc_read_latency_max = 10;
      mc_line_first = 1'b1;
      flush();
      tamper_mac(base + 75, 17);
      tamper_mac(base + 101, 40);
      max_line_beat_run = 0;
      serials.push_back(read_chunk(0, t, 64));
      serials.push_back(read_chunk(1, t, 75));
      serials.push_back(read_chunk(2, t, 80));
      wait_idle();
      serials.push_back(read_chunk(3, t, 88));
      serials.push_back(read_chunk(3, t, 101));
      serials.push_back(read_chunk(3, t, 104));
      wait_idle();
      if (max_line_beat_run < 4) begin
        fail($sformatf("F6 setup: at most %0d MAC line beats came back to back", max_line_beat_run));
      end
      note($sformatf("F6: %0d MAC line beats back to back", max_line_beat_run));
      if (!request_poisoned[serials[1]] || !request_poisoned[serials[4]]) begin
        fail("F6: a chunk with a changed MAC was not poisoned");
      end
      serials.delete();
      preload_chunk(t, 75);
      preload_chunk(t, 101);
      check_log(1'b0, "F6");
      clear_log();

      note("case 2 on one ID: a write, its read and seventeen reads of other lines");
      quiet_controller(6, 30);
      csr_write(REG_FLUSH_TIME, 32'hffff);
      w1 = write_chunk(2, t, 128);
      wait_handshake(w1);
      read_after_write(2, t, 128, r);
      serials.push_back(r);
      for (int i = 1; i <= 17; i++) begin
        serials.push_back(read_chunk(2, t, 128 + 8 * i));
      end
      expect_done_within(serials[17], 8000, "case 2 on one ID");
      wait_idle();
      foreach (serials[i]) begin
        if (request_poisoned[serials[i]]) begin
          fail("case 2 on one ID: a read was poisoned");
        end
      end
      serials.delete();
      csr_write(REG_FLUSH_TIME, 32'd64);
    endtask

    // TAMPERED MEMORY

    static task automatic test_tamper();
      int t;
      int base;
      int serials [$];
      int poisoned;
      longint old_cid;
      bit [63:0] old_mac;
      bit [127:0] saved [64];
      bit [63:0] saved_mac;
      quiet_controller(6, 30);
      busy_controller(1);
      setup_engine(1'b1, 64);
      t = 70;
      define_tensor(t, 'h030000, 64, 1'b0, 31);
      define_tensor(71, 'h031000, 8, 1'b1, 32);
      base = int'(tensor_base[t]);
      clear_log();

      note("one flipped data bit, logged as the first error");
      tamper_data(base + 0, 0, 0);
      serials.push_back(read_chunk(1, t, 0));
      wait_idle();
      check_log(1'b1, "first tampered chunk");
      clear_log();

      note("data, MAC, swapped and replayed chunks among good ones");
      tamper_data(base + 2, 31, 77);
      tamper_data(base + 3, 63, 127);
      tamper_data(base + 4, 17, 64);
      tamper_mac(base + 5, 0);
      tamper_mac(base + 6, 63);
      tamper_mac(base + 9, 32);
      tamper_data(base + 10, 40, 1);
      tamper_mac(base + 10, 12);
      copy_chunk(base + 12, base + 13);
      copy_chunk(base + 20, base + 28);

      for (int b = 0; b < 64; b++) begin
        saved[b] = memory_read(chunk_address(int'(tensor_base[71])) + 32'(b) * 16);
      end
      saved_mac = memory_mac(int'(tensor_base[71]));
      old_cid = gold_cid[int'(tensor_base[71])];
      old_mac = gold_mac[int'(tensor_base[71])];
      bump(71, 1'b1);
      void'(write_chunk(3, 71, 0));
      wait_idle();
      flush();
      for (int b = 0; b < 64; b++) begin
        memory[longint'(tensor_base[71]) * 64 + b] = saved[b];
      end
      write_memory_mac(int'(tensor_base[71]), saved_mac);
      gold_cid[int'(tensor_base[71])] = old_cid;
      gold_mac[int'(tensor_base[71])] = old_mac;

      for (int i = 1; i < 32; i++) begin
        serials.push_back(read_chunk(i % 24, t, i));
      end
      serials.push_back(read_chunk(30, 71, 0));
      serials.push_back(read_chunk(31, 71, 1));
      serials.push_back(read_chunk(32, t, 40, 30));
      serials.push_back(read_chunk(33, t, 41, 31));
      wait_idle();
      poisoned = 0;
      foreach (serials[i]) begin
        poisoned += request_poisoned[serials[i]];
      end
      if (poisoned != 13) begin
        fail($sformatf("%0d tampered or stale chunks poisoned, expected 13", poisoned));
      end
      check_log(1'b0, "tampered chunks");
      clear_log();

      note("repaired chunks read good again");
      preload_chunk(t, 2);
      preload_chunk(t, 5);
      preload_chunk(t, 13);
      void'(read_chunk(1, t, 2));
      void'(read_chunk(2, t, 5));
      void'(read_chunk(3, t, 13));
      wait_idle();
    endtask

    // EVERY ERROR CAUSE

    static task automatic test_errors();
      int cleared [$];
      int t;
      int base;
      int s;
      int r;
      bit [31:0] value;
      quiet_controller(6, 20);
      check_reset_values("after reset");

      note("registers");
      for (int address_bit = 8; address_bit < 16; address_bit++) begin
        csr_write(16'(1 << address_bit), 32'hffff_ffff);
        csr_check(16'(1 << address_bit), 32'h0, '1, "undefined register");
      end
      csr_check(16'hfffc, 32'h0, '1, "undefined register");
      csr_check(16'h0034, 32'h0, '1, "undefined register");
      csr_write(REG_ID, 32'h0);
      csr_check(REG_ID, 32'h4d49_4501, '1, "ID after a write");
      csr_write(REG_MAC_BASE, 32'hffff_ffff, 4'h0);
      csr_check(REG_MAC_BASE, 32'hffff_ffc0, '1, "MAC_BASE with WSTRB 0");
      csr_write(REG_FLUSH_TIME, 32'hffff_1234, 4'h1);
      csr_check(REG_FLUSH_TIME, 32'h0000_1234, '1, "FLUSH_TIME");
      csr_write(REG_TENSOR_LENGTH, 32'hffff_ffff);
      csr_check(REG_TENSOR_LENGTH, 32'h003f_ffff, '1, "TENSOR_LENGTH");
      csr_write(REG_VERSION_HI, 32'hffff_ffff);
      csr_check(REG_VERSION_HI, 32'h00ff_ffff, '1, "VERSION_HI");
      csr_write(REG_POWERS0 + 16'd28, 32'h89ab_cdef);
      csr_check(REG_POWERS0 + 16'd28, 32'h89ab_cdef, '1, "POWERS7");
      csr_write(REG_IRQ_ENABLE, 32'hffff_ffff);
      csr_check(REG_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE");
      csr_write(REG_IRQ_ENABLE, 32'h0);
      for (int op = 7; op < 16; op += 4) begin
        command(4'(op), 0, 1'b0, 0);
        csr_check(REG_STATUS, 32'h0, 32'h1, "STATUS after an undefined opcode");
      end
      command(4'd0, 0, 1'b0, 0);
      setup_engine(1'b0, 64);
      t = 80;
      define_tensor(t, 'h040000, 64, 1'b0, 41);
      define_tensor(81, 'h041000, 16, 1'b0, 42);
      base = int'(tensor_base[t]);
      clear_log();

      note("cause 1, malformed bursts");
      s = raw_request(1'b0, 1, chunk_address(base), 8'd0, 3'd4, 2'd1, t, 0);
      wait_idle();
      check_log(1'b1, "read of one beat");
      clear_log();
      s = raw_request(1'b0, 2, chunk_address(base + 1), 8'd64, 3'd4, 2'd1, t, 1);
      s = raw_request(1'b0, 2, chunk_address(base + 2), 8'd62, 3'd4, 2'd1, t, 2);
      s = raw_request(1'b0, 3, chunk_address(base + 3), 8'd63, 3'd3, 2'd1, t, 3);
      s = raw_request(1'b0, 3, chunk_address(base + 4), 8'd63, 3'd4, 2'd0, t, 4);
      s = raw_request(1'b0, 4, chunk_address(base + 5), 8'd63, 3'd4, 2'd2, t, 5);
      s = raw_request(1'b0, 4, chunk_address(base + 6) + 32'h200, 8'd63, 3'd4, 2'd1, t, 6);
      s = raw_request(1'b0, 5, chunk_address(base + 7) + 32'h10, 8'd255, 3'd4, 2'd1, t, 7);
      s = raw_request(1'b1, 6, chunk_address(base + 8), 8'd15, 3'd4, 2'd1, t, 8);
      s = raw_request(1'b1, 6, chunk_address(base + 9), 8'd63, 3'd2, 2'd1, t, 9);
      s = raw_request(1'b1, 7, chunk_address(base + 10), 8'd63, 3'd4, 2'd3, t, 10);
      s = raw_request(1'b1, 7, chunk_address(base + 11) + 32'h40, 8'd63, 3'd4, 2'd1, t, 11);
      s = raw_request(1'b1, 8, chunk_address(base + 12), 8'd0, 3'd4, 2'd1, t, 12);
      void'(read_chunk(8, t, 13));
      void'(write_chunk(9, t, 14));
      wait_idle();
      check_log(1'b0, "malformed bursts");
      clear_log();

      note("cause 2, invalid tensor");
      s = raw_request(1'b0, 10, chunk_address('h050000), 8'd63, 3'd4, 2'd1, 400, 0);
      wait_idle();
      check_log(1'b1, "tensor never set");
      clear_log();
      tensor_clear(81);
      s = raw_request(1'b1, 11, chunk_address(int'(tensor_base[81]) + 2), 8'd63, 3'd4, 2'd1, 81, 2);
      wait_idle();
      check_log(1'b1, "cleared tensor");
      clear_log();

      note("cause 3, address outside the tensor");
      s = raw_request(1'b0, 12, chunk_address(base + 64), 8'd63, 3'd4, 2'd1, t, 64);
      wait_idle();
      check_log(1'b1, "chunk index past the length");
      clear_log();
      s = raw_request(1'b1, 12, chunk_address(base + 6), 8'd63, 3'd4, 2'd1, t, 5);
      wait_idle();
      check_log(1'b1, "address not base plus chunk index");
      clear_log();

      note("cause 4, invalid key slot");
      define_tensor(82, 'h042000, 8, 1'b1, 43, 1'b0);
      s = raw_request(1'b0, 13, chunk_address(int'(tensor_base[82]) + 1), 8'd63, 3'd4, 2'd1, 82, 1);
      wait_idle();
      check_log(1'b1, "key slot never loaded");
      clear_log();

      note("cause 5, partial strobes");
      s = write_chunk(14, t, 20, 0, 16'h0000);
      wait_idle();
      check_log(1'b1, "strobe low on the first beat");
      clear_log();
      s = write_chunk(14, t, 21, 17, 16'h7fff);
      s = write_chunk(15, t, 22, 63, 16'hfffe);
      s = write_chunk(15, t, 23, 40, 16'hff00);
      wait_idle();
      check_log(1'b0, "partial strobes");
      clear_log();
      for (int i = 20; i < 24; i++) begin
        void'(read_chunk(16, t, i));
      end
      wait_idle();
      check_log(1'b0, "reads after partial writes");
      clear_log();

      note("cause 6, compare");
      tamper_mac(base + 30, 7);
      r = read_chunk(17, t, 30);
      wait_idle();
      check_log(1'b1, "MAC compare");
      clear_log();

      note("cause 7, controller read errors");
      mc_read_error_arm[longint'(chunk_address(base + 31))] = 5;
      mc_read_error_resp_arm[longint'(chunk_address(base + 31))] = SLVERR;
      r = read_chunk(18, t, 31);
      wait_idle();
      check_log(1'b1, "read error on beat 5");
      mc_read_error_arm[longint'(chunk_address(base + 32))] = 63;
      mc_read_error_resp_arm[longint'(chunk_address(base + 32))] = DECERR;
      r = read_chunk(19, t, 32);
      wait_idle();
      check_log(1'b1, "a second error keeps the first in ERR_INFO");
      clear_log();

      note("cause 8, controller write errors");
      mc_write_error_arm[longint'(chunk_address(base + 33))] = SLVERR;
      s = write_chunk(20, t, 33);
      wait_idle();
      check_log(1'b1, "data write error");
      clear_log();
      mc_write_error_arm[longint'(chunk_address(base + 34))] = DECERR;
      s = write_chunk(21, t, 34);
      wait_idle();
      check_log(1'b1, "data write error");
      clear_log();

      note("cause 9, MAC line fetch errors, on a beat that does not carry the chunk");
      flush();
      wait_cycles(300);
      mc_fetch_error_arm[longint'(mac_base_model + 8 * (base + 40))] = 2;
      r = read_chunk(22, t, 40);
      request_fetch_error[r] = 1'b1;
      wait_idle();
      check_log(1'b1, "MAC line fetch error");
      clear_log();
      mc_fetch_error_arm[longint'(mac_base_model + 8 * (base + 48))] = 0;
      r = read_chunk(23, t, 49);
      request_fetch_error[r] = 1'b1;
      wait_idle();
      check_log(1'b1, "MAC line fetch error");
      clear_log();

      note("cause 10, MAC line write error");
      csr_write(REG_FLUSH_TIME, 32'hffff);
      mc_line_write_error_arm[longint'(mac_base_model + 8 * (base + 56))] = SLVERR;
      s = write_chunk(24, t, 57);
      wait_idle();
      flush();
      check_log(1'b1, "MAC line write error");
      clear_log();

      note("cause 11, bump of an invalid tensor");
      bump(401, 1'b0);
      check_log(1'b1, "bump of an invalid tensor");
      clear_log();

      note("interrupt enable and clear");
      csr_write(REG_IRQ_ENABLE, 32'h0);
      tamper_mac(base + 35, 9);
      r = read_chunk(25, t, 35);
      wait_idle();
      check_log(1'b1, "interrupt disabled");
      csr_write(REG_IRQ_ENABLE, 32'h1);
      check_log(1'b1, "interrupt enabled");
      csr_write(REG_ERR_CLEAR, 32'h1);
      expected_errors.delete();
      check_log(1'b1, "log cleared, interrupt still set");
      csr_write(REG_IRQ_STATUS, 32'h1);
      check_log(1'b1, "interrupt cleared");
      preload_chunk(t, 35);
      preload_chunk(t, 30);
      wait_idle();
      clear_log();

      note("valid bits of all 512 tensors, seen through BUMP");
      for (int tensor = 0; tensor < 512; tensor++) begin
        command(OP_TENSOR_CLEAR, tensor, 1'b0, 0);
        tensor_valid[tensor] = 1'b0;
      end
      for (int tensor = 0; tensor < 512; tensor++) begin
        bump(tensor, tensor[0], 1'b0);
      end
      wait_command();
      check_log(1'b1, "BUMP of every cleared tensor");
      clear_log();
      csr_write(REG_TENSOR_BASE, 32'h7000);
      csr_write(REG_TENSOR_LENGTH, 32'd8);
      for (int tensor = 0; tensor < 512; tensor++) begin
        command(OP_TENSOR_SET, tensor, 1'b0, 0);
        tensor_valid[tensor] = 1'b1;
      end
      cleared = '{0, 1, 2, 255, 256, 509, 510, 511};
      for (int i = 0; i < 4; i++) begin
        cleared.push_back(random_range(3, 508));
      end
      foreach (cleared[i]) begin
        command(OP_TENSOR_CLEAR, cleared[i], 1'b0, 0);
        tensor_valid[cleared[i]] = 1'b0;
      end
      for (int tensor = 0; tensor < 512; tensor++) begin
        bump(tensor, tensor[1], 1'b0);
      end
      wait_command();
      check_log(1'b0, "BUMP of every tensor with a few cleared");
      clear_log();

      note("valid bits: setting and clearing one tensor leaves every other one");
      foreach (cleared[i]) begin
        command(OP_TENSOR_SET, cleared[i], 1'b0, 0);
        tensor_valid[cleared[i]] = 1'b1;
      end
      for (int round = 0; round < 2; round++) begin
        r = round == 0 ? random_range(3, 508) : cleared[random_below(cleared.size())];
        command(OP_TENSOR_CLEAR, r, 1'b0, 0);
        tensor_valid[r] = 1'b0;
        for (int tensor = 0; tensor < 512; tensor++) begin
          bump(tensor, 1'b0, 1'b0);
        end
        wait_command();
        check_log(1'b1, "BUMP of every tensor with one cleared");
        clear_log();
        command(OP_TENSOR_SET, r, 1'b0, 0);
        tensor_valid[r] = 1'b1;
      end
    endtask

    // COMMANDS

    static task automatic test_commands();
      int t;
      int base;
      int s;
      int r;
      int w;
      int held [$];
      int serials [$];
      bit outcome [$];
      bit [31:0] status;
      longint start;
      int length;
      int offset;
      quiet_controller(6, 20);
      setup_engine(1'b1, 64);
      t = 90;
      define_tensor(t, 'h060000, 64, 1'b0, 51);
      define_tensor(91, 'h061000, 32, 1'b0, 52);
      define_tensor(92, 'h062000, 32, 1'b1, 53);
      base = int'(tensor_base[t]);
      clear_log();
      csr_check(REG_STATUS, 32'h0003_0000, 32'h0003_03f1, "STATUS with both keys");

      note("layers: the writer's layer is good, another layer is poisoned");
      w = write_chunk(1, t, 0, 64, 16'h0, 60);
      wait_idle();
      r = read_chunk(2, t, 0, 60);
      s = read_chunk(3, t, 0, 61);
      wait_idle();
      if (request_poisoned[r] || !request_poisoned[s]) begin
        fail("a read with the writer's layer must pass and one with its own layer must fail");
      end
      check_log(1'b1, "read with another layer");
      clear_log();

      note("TENSOR_CLEAR waits for older reads, and STATUS counts their contexts");
      mc_hold_arm[longint'(chunk_address(int'(tensor_base[91]) + 1))] = 300;
      mc_hold_arm[longint'(chunk_address(int'(tensor_base[91]) + 2))] = 300;
      held.push_back(read_chunk(4, 91, 1));
      held.push_back(read_chunk(5, 91, 2));
      wait_at_controller(4);
      wait_at_controller(5);
      csr_read(REG_STATUS, status);
      if (status[9:4] != 2) begin
        fail($sformatf("STATUS counts %0d contexts with two reads at the controller", status[9:4]));
      end
      command(OP_TENSOR_CLEAR, 91, 1'b0, 0);
      tensor_valid[91] = 1'b0;
      s = read_chunk(6, 91, 3);
      wait_command();
      foreach (held[i]) begin
        if (!request_done[held[i]]) begin
          fail("TENSOR_CLEAR finished before the older reads of its tensor");
        end
      end
      wait_idle();
      check_log(1'b1, "read after TENSOR_CLEAR");
      clear_log();
      define_tensor(91, 'h061000, 32, 1'b0, 52);
      held.delete();

      note("a COMMAND write while a command is busy waits for it");
      mc_hold_arm[longint'(chunk_address(int'(tensor_base[91]) + 4))] = 400;
      held.push_back(read_chunk(7, 91, 4));
      wait_at_controller(7);
      bump(91, 1'b0, 1'b0);
      csr_check(REG_STATUS, 32'h1, 32'h1, "STATUS busy while a BUMP waits");
      command(4'd9, 0, 1'b0, 0);
      if (!request_done[held[0]]) begin
        fail("a COMMAND write was answered while a BUMP was still waiting for an older read");
      end
      wait_command();
      held.delete();
      redefine_tensors_one(91);

      note("DR-4: bump with a key slot change and traffic queued behind it");
      for (int i = 0; i < 4; i++) begin
        mc_hold_arm[longint'(chunk_address(base + 8 + i))] = 300;
        held.push_back(read_chunk(8 + i, t, 8 + i));
      end
      wait_at_controller(8);
      bump(t, 1'b1, 1'b0);
      for (int i = 0; i < 6; i++) begin
        serials.push_back(write_chunk(12 + i, t, 16 + i));
        serials.push_back(read_chunk(18 + i, t, 24 + i));
      end
      wait_command();
      wait_idle();
      foreach (held[i]) begin
        if (request_poisoned[held[i]]) begin
          fail("DR-4: a read accepted before the bump was poisoned");
        end
      end
      for (int i = 0; i < 6; i++) begin
        void'(read_chunk(30 + i, t, 16 + i));
      end
      wait_idle();
      check_log(1'b0, "DR-4");
      clear_log();
      held.delete();
      serials.delete();

      note("DR-5: a bump and a read or write of its tensor at every relative cycle");
      define_tensor(93, 'h063000, 8, 1'b0, 54);
      csr_delay_pct = 0;
      while (cycle % 2 != 0) begin
        @(core_tick);
      end
      start = cycle;
      command(OP_FLUSH, 0, 1'b0, 0);
      length = int'(cycle - start);
      wait_command();
      for (int kind = 0; kind < 2; kind++) begin
        outcome.delete();
        for (offset = -4; offset <= length + 4; offset++) begin
          w = write_chunk(40, 93, 0);
          wait_idle();
          while (cycle % 2 != 0) begin
            @(core_tick);
          end
          if (offset < 0) begin
            s = kind == 0 ? read_chunk(41, 93, 0) : write_chunk(41, 93, 1);
            wait_cycles(-offset);
            bump(93, 1'b0, 1'b0);
          end else begin
            bump_done = 1'b0;
            fork
              begin
                bump(93, 1'b0, 1'b0);
                bump_done = 1'b1;
              end
            join_none
            wait_cycles(offset);
            s = kind == 0 ? read_chunk(41, 93, 0) : write_chunk(41, 93, 1);
            while (!bump_done) begin
              @(core_tick);
            end
          end
          request_poison_free[s] = offset >= 0 && offset < length + 4;
          wait_command();
          wait_idle();
          if (kind == 1) begin
            if (request_poison_free[s]) begin
              forget_chunk(int'(tensor_base[93]) + 1);
            end
            s = read_chunk(42, 93, 1);
            request_poison_free[s] = offset >= 0 && offset < length + 4;
            wait_idle();
            outcome.push_back(!request_poisoned[s]);
          end else begin
            outcome.push_back(request_poisoned[s]);
          end
        end
        begin
          string pattern;
          pattern = "";
          foreach (outcome[i]) begin
            pattern = {pattern, outcome[i] ? "1" : "0"};
          end
          note($sformatf("DR-5 %0s outcomes from offset -4: %0s", kind == 0 ? "read" : "write", pattern));
        end
        if (outcome[0] || !outcome[outcome.size() - 1]) begin
          fail($sformatf("DR-5 %0s: a request well before the bump must use the old version and one well after the new",
                         kind == 0 ? "read" : "write"));
        end
        for (int i = 1; i < outcome.size(); i++) begin
          if (outcome[i - 1] && !outcome[i]) begin
            fail($sformatf("DR-5 %0s: the version used is not in acceptance order around offset %0d",
                           kind == 0 ? "read" : "write", i - 4));
          end
        end
      end
      csr_delay_pct = 30;
      expected_errors.delete();
      clear_log();

      note("key-power write waits for older reads, then changes the tags");
      for (int i = 0; i < 3; i++) begin
        void'(write_chunk(8 + i, t, 40 + i));
      end
      wait_idle();
      for (int i = 0; i < 3; i++) begin
        mc_hold_arm[longint'(chunk_address(base + 40 + i))] = 250;
        held.push_back(read_chunk(8 + i, t, 40 + i));
      end
      wait_at_controller(8);
      powers_write(1'b1, 5, {4{64'h0123_4567_89ab_cdef}});
      foreach (held[i]) begin
        if (!request_done[held[i]] || request_poisoned[held[i]]) begin
          fail("POWERS_WRITE did not wait for the older reads, or they were poisoned");
        end
      end
      held.delete();
      r = read_chunk(9, t, 40);
      wait_idle();
      if (!request_poisoned[r]) begin
        fail("a read under a changed key-power word was not poisoned");
      end
      powers_write(1'b1, 5, power_word(HASH_B, 5));
      r = read_chunk(9, t, 41);
      s = write_chunk(10, t, 49);
      wait_idle();
      if (request_poisoned[r]) begin
        fail("a read after the key-power word was restored was poisoned");
      end
      r = read_chunk(9, t, 49);
      wait_idle();
      clear_log();

      note("a waiting POWERS_WRITE uses the words staged when its COMMAND write was answered");
      mc_hold_arm[longint'(chunk_address(base + 42))] = 300;
      r = read_chunk(9, t, 42);
      wait_at_controller(9);
      powers_write(1'b1, 5, {4{64'h0f1e_2d3c_4b5a_6978}}, 1'b0);
      csr_write(REG_POWERS0, 32'h0);
      if (!request_done[r]) begin
        fail("a staging write was answered while a POWERS_WRITE still waited for an older read");
      end
      wait_command();
      w = write_chunk(10, t, 50);
      wait_idle();
      flush();
      check_memory("tags after a POWERS_WRITE that waited");
      powers_write(1'b1, 5, power_word(HASH_B, 5));
      clear_log();

      note("key load of a slot in use, with older reads waiting");
      mc_hold_arm[longint'(chunk_address(int'(tensor_base[92]) + 1))] = 250;
      held.push_back(read_chunk(11, 92, 1));
      wait_at_controller(11);
      key_load(1'b1, 128'h0f0e0d0c0b0a09080706050403020100);
      if (!request_done[held[0]] || request_poisoned[held[0]]) begin
        fail("KEY_LOAD did not wait for an older read of its slot");
      end
      held.delete();
      r = read_chunk(12, 92, 2);
      w = write_chunk(13, 92, 3);
      wait_idle();
      s = read_chunk(14, 92, 3);
      wait_idle();
      if (!request_poisoned[r] || request_poisoned[s]) begin
        fail("after a key load, an old tag must fail and a new one pass");
      end
      clear_log();

      note("FLUSH writes coalescing lines");
      csr_write(REG_FLUSH_TIME, 32'hffff);
      start = cycle;
      void'(write_chunk(15, t, 52));
      void'(write_chunk(16, t, 60));
      void'(write_chunk(18, 92, 9));
      void'(write_chunk(19, 92, 17));
      wait_idle();
      if (line_write_cycle.exists(int'(tensor_base[92] + 9) / 8) && line_write_cycle[int'(tensor_base[92] + 9) / 8] >= start) begin
        fail("a line was written with a long FLUSH_TIME before FLUSH");
      end
      flush();
      check_memory("after FLUSH");
    endtask

    static task automatic redefine_tensors_one(int tensor);
      define_tensor(tensor, int'(tensor_base[tensor]), int'(tensor_length[tensor]), tensor_slot[tensor],
                    int'(tensor_layer[tensor]));
    endtask

    // CORE RESET IN MID-TRAFFIC

    static task automatic reset_checks_after_core(string what);
      csr_check(REG_MAC_BASE, 32'h0, '1, {what, ": MAC_BASE"});
      csr_check(REG_FLUSH_TIME, 32'd256, '1, {what, ": FLUSH_TIME"});
      csr_check(REG_IRQ_ENABLE, 32'h0, '1, {what, ": IRQ_ENABLE"});
      csr_check(REG_STATUS, 32'h0, 32'h0003_0001, {what, ": STATUS key valid and busy"});
      csr_check(REG_KEY0, 32'h0, '1, {what, ": KEY0"});
    endtask

    static task automatic core_reset_with_access(int length, int tensor, int id);
      core_reset(length);
      void'(read_chunk(id, tensor, 0));
      void'(write_chunk(id + 1, tensor, 1));
    endtask

    static task automatic wait_open_bursts();
      longint start;
      start = cycle;
      while (!(mc_w_beats_since_last > 8 && mc_w_beats_since_last < 56 && mc_data_reads_open > 0)) begin
        @(core_tick);
        if (cycle - start > 30000) begin
          fail("traffic never had a data write burst and a read open at the controller together");
        end
      end
    endtask

    static task automatic test_core_reset();
      bit [31:0] value;
      bit aborted;
      quiet_controller(6, 40);
      busy_controller(2);
      setup_engine(1'b1, 32);
      define_tensor(3, 'h001000, 48, 1'b0, 1);
      define_tensor(17, 'h002000, 40, 1'b1, 2);
      define_tensor(100, 'h003100, 64, 1'b0, 7);
      traffic_tensors = '{3, 17, 100};

      for (int round = 0; round < 2; round++) begin
        fork
          random_traffic(100000, 64, 40, 50, 2);
        join_none
        wait_cycles(1500);
        wait_open_bursts();
        if (round == 0) begin
          csr_start(1'b0, REG_ERR_COUNT, '0);
        end else begin
          csr_start(1'b1, REG_COMMAND, {28'd0, OP_FLUSH});
        end
        stop_traffic();
        core_reset_with_access(20 + 13 * round, 3, 2 * round);
        csr_finish(value, aborted);
        if (aborted) begin
          fail("a csr transfer was dropped by a core reset alone");
        end
        wait_idle();
        check_log(1'b0, "requests in the first cycle after a core reset");
        reset_checks_after_core("after a core reset");
        clear_log();
        restore_engine(1'b1, 32);
        if (round == 1) begin
          powers_load(1'b1, HASH_B);
        end
        redefine_tensors();
        random_traffic(300, 64, 40, 50, 2);
        wait_idle();
        flush();
        check_memory("after a core reset");
      end
    endtask

    // CFG RESET IN MID-TRAFFIC

    static task automatic test_cfg_reset();
      bit [31:0] value;
      bit aborted;
      quiet_controller(6, 40);
      busy_controller(2);
      setup_engine(1'b1, 24);
      define_tensor(3, 'h001000, 48, 1'b0, 1);
      define_tensor(17, 'h002000, 40, 1'b1, 2);
      define_tensor(100, 'h003100, 64, 1'b0, 7);
      traffic_tensors = '{3, 17, 100};
      fork
        random_traffic(100000, 64, 36, 60, 2);
      join_none
      for (int round = 0; round < 3; round++) begin
        note($sformatf("cfg reset round %0d", round));
        wait_cycles(random_range(600, 1500));
        csr_start(1'b0, REG_STATUS, '0);
        wait_cycles(random_range(0, 8));
        cfg_reset(8 + 3 * round);
        csr_start(1'b0, REG_MAC_BASE, '0);
        csr_finish(value, aborted);
        if (aborted || value != mac_region) begin
          fail($sformatf("MAC_BASE reads 0x%0h in the first cycle after a cfg reset", value));
        end
        csr_check(REG_FLUSH_TIME, 32'd24, '1, "FLUSH_TIME after a cfg reset");
        csr_check(REG_IRQ_ENABLE, 32'd1, '1, "IRQ_ENABLE after a cfg reset");
      end

      note("a command answered before a cfg reset still completes");
      csr_write(REG_TENSOR_BASE, 32'h5000);
      csr_write(REG_TENSOR_LENGTH, 32'd16);
      version_counter = {8'd0, 24'(random32()), random32()};
      csr_write(REG_VERSION_LO, version_counter[31:0]);
      csr_write(REG_VERSION_HI, {8'd0, version_counter[55:32]});
      command(OP_TENSOR_SET, 130, 1'b0, 0);
      tensor_valid[130] = 1'b1;
      tensor_base[130] = 22'h5000;
      tensor_length[130] = 22'd16;
      tensor_version[130] = version_counter;
      tensor_slot[130] = 1'b0;
      tensor_layer[130] = 8'd77;
      cfg_reset(8);
      wait_command();
      preload_tensor(130);
      traffic_tensors.push_back(130);
      wait_cycles(2000);
      stop_traffic();
      wait_idle();

      note("a csr write taken on the last cfg_clk edges before a cfg reset takes effect");
      csr_delay_pct = 0;
      for (int early = 0; early < 2; early++) begin
        csr_start(1'b1, REG_FLUSH_TIME, 32'(100 + early));
        while (!(csr_awvalid && csr_wvalid)) begin
          @(core_tick);
        end
        if (early == 1) begin
          while (csr_state != 2) begin
            @(core_tick);
          end
        end
        cfg_reset(8);
        csr_check(REG_FLUSH_TIME, 32'(100 + early), '1, "FLUSH_TIME written just before a cfg reset");
      end
      csr_write(REG_FLUSH_TIME, 32'd24);
      csr_start(1'b1, REG_COMMAND, {19'd0, 9'(130), OP_BUMP});
      while (!(csr_awvalid && csr_wvalid)) begin
        @(core_tick);
      end
      cfg_reset(8);
      tensor_version[130] = tensor_version[130] + 1;
      wait_command();
      begin
        int s;
        s = read_chunk(5, 130, 3);
        wait_idle();
        if (!request_poisoned[s]) begin
          fail("a BUMP written on the last cfg_clk edge before a cfg reset was lost");
        end
      end
      csr_delay_pct = 30;
    endtask

    // RESETS AT THEIR MINIMUM LENGTH

    static task automatic resets_together(int core_length, int cfg_length);
      fork
        core_reset(core_length);
        cfg_reset(cfg_length);
      join
    endtask

    static task automatic test_reset_min();
      bit [31:0] value;
      bit [31:0] count;
      bit [31:0] info0;
      bit aborted;
      bit answered;
      bit valid;
      int s;
      int length;
      longint start;
      quiet_controller(4, 30);
      busy_controller(1);
      setup_engine(1'b1, 32);
      define_tensor(3, 'h001000, 48, 1'b0, 1);
      define_tensor(17, 'h002000, 40, 1'b1, 2);
      traffic_tensors = '{3, 17};

      note("from a random point in traffic: core alone, cfg alone, both");
      for (int round = 0; round < 6; round++) begin
        note($sformatf("reset from traffic, round %0d", round));
        fork
          random_traffic(100000, 64, 40, 50, 2);
        join_none
        wait_cycles(random_range(300, 1200));
        stop_traffic();
        case (round % 3)
          0: begin
            core_reset(16);
            void'(read_chunk(1, 3, 2));
          end
          1: begin
            csr_start(1'b0, REG_ERR_COUNT, '0);
            wait_cycles(random_range(0, 6));
            cfg_reset(8);
            csr_start(1'b0, REG_FLUSH_TIME, '0);
            csr_finish(value, aborted);
            if (value != 32'd32) begin
              fail("FLUSH_TIME lost in a cfg reset at its minimum length");
            end
          end
          default: begin
            resets_together(16, 8);
            void'(read_chunk(1, 3, 2));
            csr_start(1'b0, REG_MAC_BASE, '0);
            csr_finish(value, aborted);
            if (value != 32'h0) begin
              fail("MAC_BASE not cleared by both resets at their minimum length");
            end
          end
        endcase
        wait_idle();
        if (round % 3 != 1) begin
          clear_log();
          restore_engine(1'b1, 32);
          redefine_tensors();
        end
        random_traffic(60, 64, 40, 50, 2);
        wait_idle();
        flush();
        check_memory("after a reset at its minimum length");
        clear_log();
      end

      note("in each cycle of a csr command transfer");
      quiet_controller(4, 10);
      start = cycle;
      command(OP_FLUSH, 0, 1'b0, 0);
      length = int'(cycle - start);
      wait_command();
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= length + 4; offset++) begin
          note($sformatf("csr transfer sweep, reset kind %0d, offset %0d", kind, offset));
          csr_write(REG_TENSOR_BASE, 32'h7000);
          csr_write(REG_TENSOR_LENGTH, 32'd4);
          csr_start(1'b1, REG_COMMAND, {15'd0, 1'b0, 3'd0, 9'd140, OP_TENSOR_SET});
          wait_cycles(offset);
          answered = csr_complete;
          case (kind)
            0: core_reset(16);
            1: cfg_reset(8);
            default: resets_together(16, 8);
          endcase
          if (kind != 0) begin
            if (!csr_complete) begin
              fail("a csr transfer survived a cfg reset");
            end
            csr_start(1'b0, REG_MAC_BASE, '0);
          end
          if (kind != 1) begin
            s = read_chunk(2, 3, 1);
          end
          csr_finish(value, aborted);
          if (kind == 0 && aborted) begin
            fail("a core reset alone dropped a csr transfer");
          end
          if (kind != 0 && value != (kind == 1 ? mac_region : 32'h0)) begin
            fail($sformatf("MAC_BASE reads 0x%0h in the first cycle after the reset", value));
          end
          wait_command();
          wait_idle();
          clear_log();
          if (kind != 1) begin
            csr_write(REG_MAC_BASE, mac_region);
          end
          tensor_valid[140] = 1'b1;
          tensor_base[140] = 22'h7000;
          tensor_length[140] = 22'd4;
          tensor_slot[140] = 1'b0;
          s = write_chunk(3, 140, 0);
          request_good_free[s] = 1'b1;
          request_bresp_free[s] = 1'b1;
          wait_idle();
          csr_read(REG_ERR_COUNT, count);
          csr_read(REG_ERR_INFO0, info0);
          valid = count == 0 || info0[3:0] == CAUSE_KEY || info0[3:0] == CAUSE_ADDRESS;
          if (count > 1 || (count == 1 && !valid && info0[3:0] != CAUSE_TENSOR)) begin
            fail($sformatf("csr transfer sweep: %0d errors, first cause %0d", count, info0[3:0]));
          end
          if ((kind == 1 && answered && !valid) || (kind == 0 && answered && valid) || (kind == 2 && valid)) begin
            fail($sformatf("TENSOR_SET %0s by a %0s reset %0d cycles into its csr transfer", valid ? "kept" : "lost",
                           kind == 0 ? "core" : kind == 1 ? "cfg" : "core and cfg", offset));
          end
          expected_errors.delete();
          clear_log();
          if (valid) begin
            tensor_clear(140);
          end
          tensor_valid[140] = 1'b0;
          if (kind != 1) begin
            restore_engine(1'b1, 32);
            redefine_tensors();
          end
        end
      end
      void'(read_chunk(4, 3, 5));
      void'(read_chunk(5, 17, 6));
      wait_idle();
    endtask

    // MAC LINES UNDER CONTINUOUS NOC W

    // A full line's tag is in its slot 6 cycles after the write's last beat, the flush pick takes 2
    // registered cycles and the eight MAC reads 10 more. The line then waits for the data burst in
    // progress (64 beats) and for the held queue ahead of it (4 beats and the staging register), so
    // its AW comes at most 6 + 2 + 10 + 64 + 5 + 3 = 90 cycles after the eighth write's last beat.
    static task automatic lines_full_under_traffic();
      int t;
      int serials [$];
      longint last_beat [$];
      longint eighth;
      longint delay;
      int line;
      int worst;
      int lines;
      bit checked [5];
      int limit;
      limit = 90;
      lines = 5;
      quiet_controller(15, 15);
      mc_write_latency_min = 15;
      mc_write_latency_max = 15;
      t = 62;
      define_tensor(t, 'h024000, 8 * lines, 1'b0, 23, 1'b0);
      csr_write(REG_FLUSH_TIME, 32'hffff);
      for (int i = 0; i < 8 * lines; i++) begin
        serials.push_back(write_chunk(i % 16, t, i));
        last_beat.push_back(-1);
      end
      worst = 0;
      for (int m = 0; m < lines; m++) begin
        checked[m] = 1'b0;
      end

      // The last line is followed by no traffic, so only the lines before it are held to the bound.
      while (outstanding_requests > 0) begin
        @(core_tick);
        foreach (serials[i]) begin
          if (last_beat[i] < 0 && request_beats[serials[i]] == 64) begin
            last_beat[i] = cycle;
          end
        end
        for (int m = 0; m < lines - 1; m++) begin
          if (checked[m] || last_beat[8 * m + 7] < 0) begin
            continue;
          end
          eighth = last_beat[8 * m + 7];
          for (int i = 8 * m; i < 8 * m + 7; i++) begin
            if (last_beat[i] < 0 || last_beat[i] > eighth) begin
              fail("full lines: the writes of a line did not end in chunk order");
            end
          end
          line = (int'(tensor_base[t]) + 8 * m) / 8;
          if (line_write_cycle.exists(line) && line_write_cycle[line] >= eighth) begin
            delay = line_write_cycle[line] - eighth;
            worst = int'(delay) > worst ? int'(delay) : worst;
            checked[m] = 1'b1;
          end else if (cycle - eighth > limit) begin
            fail($sformatf("full lines: line %0d of %0d not written within %0d cycles of its eighth write's last beat",
                           m, lines, limit));
            checked[m] = 1'b1;
          end
        end
      end
      for (int m = 0; m < lines - 1; m++) begin
        if (!checked[m]) begin
          fail($sformatf("full lines: line %0d of %0d was never checked", m, lines));
        end
      end
      $display("FIGURE full_line_cycles %0d", worst);
    endtask

    // A read of a chunk whose write holds its tag in a coalescing slot, and a BUMP of that write's
    // tensor, each make the line urgent while writes of another tensor keep NoC W busy. From a read's
    // AR handshake the flush pick is at most 8 cycles away, and the line then needs what a full line
    // needs after its tag, so it goes within 8 + 2 + 10 + 64 + 5 + 3 = 92 cycles. A BUMP waits until
    // the requests ahead of it have claimed their entries, and every line that holds tags is urgent
    // from the cycle the command reaches the register map, 8 cycles after the COMMAND write starts at
    // most. The line of the stream can take the next boundary first, and the line follows it at the
    // same boundary 17 cycles later (see the lines due together below), so it goes within
    // 8 + 2 + 10 + 72 + 17 = 109 cycles after the COMMAND write starts. Four more writes of the stream are presented before the BUMP, so that NoC W stays
    // busy for several bursts while the command waits.
    static int  stream_tensor = 0;
    static int  stream_count = 0;
    static longint stream_due = 0;
    static bit  bump_returned = 1'b0;

    static task automatic stream_tick();
      @(core_tick);
      if (cycle >= stream_due && stream_count < int'(tensor_length[stream_tensor])) begin
        void'(write_chunk(8 + stream_count % 4, stream_tensor, stream_count));
        stream_count++;
        stream_due = cycle + 60;
      end
    endtask

    static task automatic lines_urgent_under_traffic();
      int t;
      int w;
      int r;
      int line;
      int limit;
      int worst [2];
      int saved_delay;
      longint trigger;
      longint start;
      quiet_controller(30, 30);
      mc_write_latency_min = 15;
      mc_write_latency_max = 15;
      stream_tensor = 63;
      define_tensor(stream_tensor, 'h025000, 64, 1'b0, 24, 1'b0);
      t = 64;
      define_tensor(t, 'h026000, 32, 1'b0, 25);
      csr_write(REG_FLUSH_TIME, 32'hffff);
      saved_delay = csr_delay_pct;
      csr_delay_pct = 0;
      stream_count = 0;
      stream_due = cycle;
      worst[0] = 0;
      worst[1] = 0;

      // Steady state first: the stream's first full line has been written.
      line = int'(tensor_base[stream_tensor]) / 8;
      start = cycle;
      while (!line_write_cycle.exists(line)) begin
        stream_tick();
        if (cycle - start > 2000) begin
          fail("urgent lines: the stream's first full line was never written");
          break;
        end
      end

      for (int c = 0; c < 4; c++) begin
        limit = c < 2 ? 92 : 109;
        w = write_chunk(2, t, 8 * c + 1);
        start = cycle;
        while (!request_done[w]) begin
          stream_tick();
          if (cycle - start > 4000) begin
            fail("urgent lines: the write was not answered within 4000 cycles");
            break;
          end
        end
        repeat (c % 2 == 0 ? 20 : 50) stream_tick();
        if (c < 2) begin
          r = read_chunk(3, t, 8 * c + 1);
          while (!request_handshake[r]) begin
            stream_tick();
          end
          trigger = request_handshake_cycle[r];
        end else begin
          for (int k = 0; k < 4; k++) begin
            void'(write_chunk(8 + stream_count % 4, stream_tensor, stream_count));
            stream_count++;
          end
          start = cycle;
          bump_returned = 1'b0;
          fork
            begin
              bump(t, 1'b0, 1'b0);
              bump_returned = 1'b1;
            end
          join_none
          trigger = start;
        end
        line = (int'(tensor_base[t]) + 8 * c) / 8;
        while (!(line_write_cycle.exists(line) && line_write_cycle[line] >= trigger)) begin
          if (cycle - trigger > limit) begin
            fail($sformatf("urgent lines: %0s of a chunk with a coalescing tag, line not written within %0d cycles",
                           c < 2 ? "read" : "BUMP", limit));
            break;
          end
          stream_tick();
        end
        while (c >= 2 && !bump_returned) begin
          stream_tick();
        end
        if (line_write_cycle.exists(line) && line_write_cycle[line] >= trigger) begin
          worst[c / 2] = int'(line_write_cycle[line] - trigger) > worst[c / 2] ? int'(line_write_cycle[line] - trigger)
                                                                                 : worst[c / 2];
        end
      end
      stream_count = int'(tensor_length[stream_tensor]);
      wait_idle();
      wait_command();
      csr_delay_pct = saved_delay;
      $display("FIGURE urgent_line_read_cycles %0d", worst[0]);
      $display("FIGURE urgent_line_bump_cycles %0d", worst[1]);
    endtask

    // Lines that are due together go one after another at one burst boundary. Three lines of one
    // tensor and the line of a write of another hold tags when a BUMP is written, while the stream
    // keeps NoC W busy, so every line that holds tags is due. The first line goes as in the BUMP case
    // above, within 8 + 2 + 10 + 72 = 92 cycles of the COMMAND write, and each further line 1 cycle
    // after the last beat of the one before it starts staging: 8 MAC reads, 2 cycles to the staging
    // register, 2 more when a tag joins the staged line, and its own 4 beats, so 17 cycles a line.
    // Up to two lines of the stream can be due as well, so the last of the six goes within
    // 92 + 5 * 17 = 177 cycles. Taken one per data burst, the fourth line would come near 290.
    static task automatic lines_due_together_under_traffic();
      int t;
      int u;
      int w;
      int limit;
      int line;
      int worst;
      int lines [4];
      bit done [4];
      int reads [2];
      int gap;
      longint earliest;
      int saved_delay;
      longint start;
      limit = 177;
      flush();
      quiet_controller(30, 30);
      mc_write_latency_min = 15;
      mc_write_latency_max = 15;
      stream_tensor = 66;
      define_tensor(stream_tensor, 'h02c000, 64, 1'b0, 27, 1'b0);
      t = 67;
      define_tensor(t, 'h02d000, 32, 1'b0, 28, 1'b0);
      u = 68;
      define_tensor(u, 'h02e000, 8, 1'b0, 29, 1'b0);
      csr_write(REG_FLUSH_TIME, 32'hffff);
      saved_delay = csr_delay_pct;
      csr_delay_pct = 0;
      stream_count = 0;
      stream_due = cycle;

      // Steady state first: the stream's first full line has been written.
      line = int'(tensor_base[stream_tensor]) / 8;
      start = cycle;
      while (!line_write_cycle.exists(line)) begin
        stream_tick();
        if (cycle - start > 2000) begin
          fail("lines due together: the stream's first full line was never written");
          break;
        end
      end

      // One write to each of three lines of t, then the write of u, all answered.
      for (int k = 0; k < 4; k++) begin
        w = k < 3 ? write_chunk(4 + k, t, 8 * k + 3) : write_chunk(7, u, 2);
        lines[k] = k < 3 ? (int'(tensor_base[t]) + 8 * k) / 8 : int'(tensor_base[u]) / 8;
        start = cycle;
        while (!request_done[w]) begin
          stream_tick();
          if (cycle - start > 4000) begin
            fail("lines due together: a write was not answered within 4000 cycles");
            break;
          end
        end
      end
      repeat (20) stream_tick();
      for (int k = 0; k < 4; k++) begin
        void'(write_chunk(8 + stream_count % 4, stream_tensor, stream_count));
        stream_count++;
      end
      start = cycle;
      bump_returned = 1'b0;
      fork
        begin
          bump(u, 1'b0, 1'b0);
          bump_returned = 1'b1;
        end
      join_none

      worst = 0;
      done = '{default: 1'b0};
      while (!(done[0] && done[1] && done[2] && done[3])) begin
        for (int k = 0; k < 4; k++) begin
          if (!done[k] && line_write_cycle.exists(lines[k]) && line_write_cycle[lines[k]] >= start) begin
            done[k] = 1'b1;
            worst = int'(line_write_cycle[lines[k]] - start) > worst ? int'(line_write_cycle[lines[k]] - start) : worst;
          end
        end
        if (!(done[0] && done[1] && done[2] && done[3]) && cycle - start > limit) begin
          fail($sformatf("lines due together: the four lines that held tags at a BUMP were not all written within %0d cycles of its COMMAND write",
                         limit));
          break;
        end
        stream_tick();
      end
      while (!bump_returned) begin
        stream_tick();
      end

      // Two reads, each of a chunk whose tag waits in its own line, presented together: the second
      // line goes right after the first, within 17 cycles of its AW, and both within
      // 92 + 17 = 109 cycles of the later AR handshake.
      for (int k = 0; k < 2; k++) begin
        w = write_chunk(4 + k, t, 8 * k + 4);
        lines[k] = (int'(tensor_base[t]) + 8 * k) / 8;
        start = cycle;
        while (!request_done[w]) begin
          stream_tick();
          if (cycle - start > 4000) begin
            fail("lines due together: a write was not answered within 4000 cycles");
            break;
          end
        end
      end
      repeat (20) stream_tick();
      reads[0] = read_chunk(2, t, 4);
      reads[1] = read_chunk(3, t, 12);
      while (!(request_handshake[reads[0]] && request_handshake[reads[1]])) begin
        stream_tick();
      end
      start = request_handshake_cycle[reads[0]] > request_handshake_cycle[reads[1]] ? request_handshake_cycle[reads[0]]
                                                                                    : request_handshake_cycle[reads[1]];
      earliest = request_handshake_cycle[reads[0]] < request_handshake_cycle[reads[1]] ? request_handshake_cycle[reads[0]]
                                                                                       : request_handshake_cycle[reads[1]];
      while (!(line_write_cycle.exists(lines[0]) && line_write_cycle[lines[0]] >= earliest &&
               line_write_cycle.exists(lines[1]) && line_write_cycle[lines[1]] >= earliest)) begin
        if (cycle - start > 109) begin
          fail("lines due together: the lines of two reads presented together were not both written within 109 cycles");
          break;
        end
        stream_tick();
      end
      if (line_write_cycle.exists(lines[0]) && line_write_cycle.exists(lines[1])) begin
        gap = int'(line_write_cycle[lines[1]] - line_write_cycle[lines[0]]);
        gap = gap < 0 ? -gap : gap;
        if (gap > 17) begin
          fail($sformatf("lines due together: the lines of two reads presented together were written %0d cycles apart",
                         gap));
        end
      end
      stream_count = int'(tensor_length[stream_tensor]);
      wait_idle();
      wait_command();
      csr_delay_pct = saved_delay;
      $display("FIGURE lines_due_together_cycles %0d", worst);
      $display("FIGURE lines_due_together_read_gap_cycles %0d", gap);
    endtask

    // Seventeen writes to seventeen lines: the last waits for a coalescing line slot while the W beats
    // of the writes queued ahead of it keep NoC W busy. The claim of a request that waits is tried
    // again every third cycle, and the lines must still go at once. After its AW handshake the write
    // waits for space in the write queue, which the burst in progress frees within 64 cycles, and
    // its claim 3 cycles more. A line then goes as a full line does after its tag, so the first line
    // write comes within 64 + 3 + 1 + 2 + 10 + 64 + 5 + 3 = 152 cycles of that handshake.
    static task automatic lines_slot_wait_under_traffic();
      int t;
      int s;
      int limit;
      longint trigger;
      longint first_line;
      limit = 152;
      quiet_controller(30, 30);
      mc_write_latency_min = 15;
      mc_write_latency_max = 15;
      t = 65;
      define_tensor(t, 'h027000, 8 * 17, 1'b0, 26, 1'b0);
      csr_write(REG_FLUSH_TIME, 32'hffff);
      for (int i = 0; i < 17; i++) begin
        s = write_chunk(i % 16, t, 8 * i);
      end
      while (!request_handshake[s]) begin
        @(core_tick);
      end
      trigger = request_handshake_cycle[s];
      first_line = -1;
      while (first_line < 0) begin
        for (int i = 0; i < 17; i++) begin
          if (line_write_cycle.exists(int'(tensor_base[t]) / 8 + i) && line_write_cycle[int'(tensor_base[t]) / 8 + i] >= trigger) begin
            first_line = line_write_cycle[int'(tensor_base[t]) / 8 + i];
          end
        end
        if (first_line < 0 && cycle - trigger > limit) begin
          fail($sformatf("slot wait: no MAC line written within %0d cycles of the AW of a write that waits for a line slot",
                         limit));
          break;
        end
        @(core_tick);
      end
      wait_idle();
      $display("FIGURE slot_wait_line_cycles %0d", first_line - trigger);
    endtask

    // RATES
    // Not a sign-off run. The rates target runs it over seeds, controller latencies and controller
    // orders: reads and writes alternating as in the workload run, or writes alone.
    static task automatic test_rates();
      string traffic;
      string order;
      int latency_min;
      int latency_max;
      int write_latency_min;
      int write_latency_max;
      int read_tensors;
      int total;
      int reads;
      int writes;
      int first;
      int last;
      int ids;
      int line_latency_min;
      int line_latency_max;
      real per_chunk;
      traffic = "mixed";
      order = "in";
      latency_min = 30;
      latency_max = 50;
      write_latency_min = 10;
      write_latency_max = 20;
      read_tensors = 1;
      total = 600;
      void'($value$plusargs("traffic=%s", traffic));
      void'($value$plusargs("order=%s", order));
      void'($value$plusargs("latency_min=%d", latency_min));
      void'($value$plusargs("latency_max=%d", latency_max));
      void'($value$plusargs("write_latency_min=%d", write_latency_min));
      void'($value$plusargs("write_latency_max=%d", write_latency_max));
      void'($value$plusargs("requests=%d", total));
      void'($value$plusargs("read_tensors=%d", read_tensors));
      ids = 8;
      void'($value$plusargs("ids=%d", ids));
      line_latency_min = latency_min;
      line_latency_max = latency_max;
      void'($value$plusargs("line_latency_min=%d", line_latency_min));
      void'($value$plusargs("line_latency_max=%d", line_latency_max));
      if (traffic != "mixed" && traffic != "writes" && traffic != "reads") begin
        fail($sformatf("rates: unknown traffic %0s", traffic));
      end
      if (order != "in" && order != "any") begin
        fail($sformatf("rates: unknown controller order %0s", order));
      end
      if (read_tensors < 1 || read_tensors > 3) begin
        fail($sformatf("rates: %0d read tensors, not 1 to 3", read_tensors));
      end

      // "in" returns bursts in AR order and each burst whole; "any" picks any ready ID and
      // interleaves beats of different IDs.
      quiet_controller(latency_min, latency_max);
      mc_write_latency_min = write_latency_min;
      mc_write_latency_max = write_latency_max;
      mc_line_latency_min = line_latency_min;
      mc_line_latency_max = line_latency_max;
      mc_reorder = order == "any";
      mc_interleave = order == "any";
      setup_engine(1'b0, 64);
      define_tensor(5, 'h008000, total, 1'b0, 3);
      define_tensor(6, 'h009000, total, 1'b0, 4, 1'b0);

      // Reads of several tensors go to them in turn, each in chunk order, so that each read
      // meets another MAC line than the read before it.
      for (int t = 1; t < read_tensors; t++) begin
        define_tensor(6 + t, 'h009000 + 'h1000 * t, total, 1'b0, 4 + t);
      end
      completion_cycles.delete();
      reads = 0;
      writes = 0;
      for (int i = 0; i < total; i++) begin
        while (outstanding_requests >= 32) begin
          @(core_tick);
        end
        if (traffic == "reads") begin
          // Reads on several IDs, sequential chunks (interface, Rates): read i on ID i mod ids.
          void'(read_chunk(i % ids, 5, i));
        end else if (traffic == "mixed" && i % 2 == 0) begin
          void'(read_chunk((i / 2) % 16, reads % read_tensors == 0 ? 5 : 6 + reads % read_tensors,
                           reads / read_tensors));
          reads++;
        end else if (traffic == "mixed") begin
          void'(write_chunk((i / 2) % 16, 6, writes++));
        end else begin
          void'(write_chunk(i % 16, 6, writes++));
        end
      end
      wait_idle();
      first = traffic == "reads" ? 32 : 64;
      last = completion_cycles.size() - 17;
      per_chunk = real'(completion_cycles[last] - completion_cycles[first]) / real'(last - first);
      $display("FIGURE rate_cycles_per_chunk %0.2f", per_chunk);

      // Writes alone leave the read bounds unmeasured, so a few chunks are read back.
      if (traffic == "writes") begin
        for (int i = 0; i < 4; i++) begin
          void'(read_chunk(i, 6, 8 * i));
        end
        wait_idle();
      end
    endtask

    // RUN

    static task automatic run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      verbose = $test$plusargs("verbose");
      void'($value$plusargs("period_ns=%f", period_ns));
      random_state = mix64(64'(seed) + 64'h5eed);
      if (random_state == 0) begin
        random_state = 1;
      end
      choose_keys();
      mac_region = (32'h2000_0000 + random32() % 32'hde00_0000) & ~32'h3f;
      for (int i = 0; i < MAX_REQUESTS; i++) begin
        request_done[i] = 1'b0;
        request_dropped[i] = 1'b0;
      end
      for (int t = 0; t < 512; t++) begin
        tensor_valid[t] = 1'b0;
        tensor_base[t] = '0;
        tensor_length[t] = '0;
        tensor_version[t] = '0;
        tensor_slot[t] = 1'b0;
        tensor_layer[t] = '0;
      end
      for (int id = 0; id < 64; id++) begin
        mc_read_open[id] = 1'b0;
      end
      key_valid[0] = 1'b0;
      key_valid[1] = 1'b0;
      slot_key_gen[0] = -1;
      slot_key_gen[1] = -1;
      for (int i = 0; i < 64; i++) begin
        powers_history[i] = '0;
      end
      if (!sm4_self_test()) begin
        fail("reference SM4 does not give the standard's test vector");
      end
      $display("SM4 reference matches the standard vector");
      start_engine();
      case (test_name)
        "basic": test_basic();
        "workload": test_workload();
        "ordering": test_ordering();
        "review": test_review();
        "tamper": test_tamper();
        "errors": test_errors();
        "commands": test_commands();
        "single_id": test_single_id();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "reset_min": test_reset_min();
        "rates": test_rates();
        default: fail($sformatf("unknown test %0s", test_name));
      endcase
      finish_test();
    endtask

  endclass

endpackage
