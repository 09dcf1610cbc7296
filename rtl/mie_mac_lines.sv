// Fetched and coalescing MAC line slots with their buffers, fetches and flushes.
module mie_mac_lines #(
  parameter int CONTEXTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // REGISTERS
  input  logic [25:0]         mac_base,
  input  logic [15:0]         flush_time,

  // CLAIM
  input  logic                claim_write,
  input  logic [18:0]         claim_line,
  input  logic [18:0]         next_line,
  input  logic                claim_fire,
  input  logic [CONTEXTS-1:0] line_writes,
  output logic                slot_ok,
  output logic [3:0]          slot,
  output logic                slot_arrived,

  // RETIRE
  input  logic                retire_valid,
  input  logic [4:0]          retire_index,
  input  logic                retire_read,
  input  logic [3:0]          retire_slot,

  // LINE FETCH
  output logic                fetch_valid,
  output logic [3:0]          fetch_slot,
  output logic [25:0]         fetch_line_address,
  input  logic                fetch_taken,

  // FETCHED LINE BEATS FROM R0
  input  logic                line_beat_valid,
  input  logic [3:0]          line_beat_slot,
  input  logic [127:0]        line_beat_data,
  input  logic                line_beat_error,
  output logic                arrive_valid,
  output logic [3:0]          arrive_slot,
  output logic [15:0]         fetch_error,

  // VERDICT READ
  input  logic                verdict_read_valid,
  input  logic [6:0]          verdict_read_address,
  output logic [63:0]         verdict_mac,

  // TAGS OF WRITES
  input  logic                tag_valid,
  input  logic                tag_store,
  input  logic [3:0]          tag_slot,
  input  logic [2:0]          tag_offset,
  input  logic [63:0]         tag,

  // FLUSH
  input  logic                flush_request,
  input  logic                claim_waiting,
  input  logic [15:0]         urgent_lines,
  output logic [CONTEXTS-1:0] fetch_waits,
  output logic                lines_idle,
  output logic                snapshot_valid,
  output logic [3:0]          snapshot_slot,

  // LINE WRITE BEATS
  output logic                line_valid,
  output logic                line_urgent,
  output logic                line_due,
  output logic                line_first,
  output logic                line_last,
  output logic [127:0]        line_data,
  output logic [15:0]         line_strobe,
  output logic [6:0]          line_id,
  output logic [31:0]         line_address,
  input  logic                line_take,

  // LINE WRITE RESPONSES
  input  logic                line_b_valid,
  input  logic [3:0]          line_b_slot,
  input  logic [1:0]          line_b_resp,
  output logic                line_b_event,
  output logic [3:0]          line_b_event_slot,

  // ERROR LOG
  output logic                log_valid,
  output logic [41:0]         log_info
);

  localparam int SLOTS       = 16;
  localparam int TRACKERS    = 4;
  localparam int QUEUE_BEATS = 4;
  localparam logic [3:0] CAUSE_LINE_WRITE = 4'd10;

  // The bits below each position are ORed in a prefix tree, since a carry chain of the
  // two's complement form maps to a ripple.
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [SLOTS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        index = index | 4'(s);
      end
    end
    return index;
  endfunction

  // FETCHED SLOTS
  logic [SLOTS-1:0]       f_valid;
  logic [SLOTS-1:0]       f_open;
  logic [SLOTS-1:0]       f_out;
  logic [SLOTS-1:0]       f_arrived;
  logic [SLOTS-1:0]       f_error;
  logic [SLOTS-1:0][18:0] f_line;
  logic [SLOTS-1:0][5:0]  f_users;
  logic [SLOTS-1:0][1:0]  f_beats;

  // OLDER-WRITE TRACKERS OF FETCHED SLOTS
  // A fetched slot claimed while older writes of its line are in the table takes a tracker,
  // which holds those writes as a mask of entries; the slot fetches once the mask is empty.
  logic [TRACKERS-1:0][CONTEXTS-1:0] t_mask;
  logic [TRACKERS-1:0][3:0]          t_slot;
  logic [TRACKERS-1:0]               t_busy;

  // COALESCING SLOTS
  logic [SLOTS-1:0]       c_valid;
  logic [SLOTS-1:0]       c_writing;
  logic [SLOTS-1:0][18:0] c_line;
  logic [SLOTS-1:0][7:0]  c_mask;
  logic [SLOTS-1:0][5:0]  c_pending; // claimed writes whose tag has not come

  // CLAIM LOOKUP
  logic [SLOTS-1:0]    f_line_hit;
  logic [SLOTS-1:0]    f_hit;
  logic [SLOTS-1:0]    f_free;
  logic [SLOTS-1:0]    c_hit;
  logic [SLOTS-1:0]    c_free;
  logic [3:0]          f_slot;
  logic [3:0]          c_slot;
  logic [CONTEXTS-1:0] retire_onehot;
  logic [CONTEXTS-1:0] older_writes;
  logic                needs_tracker;
  logic [TRACKERS-1:0] t_free;
  logic                read_claim;
  logic                write_claim;
  logic                tracker_claim;

  // The line compares are made a cycle ahead, against the request that claims next. A slot that
  // is free now can only take this cycle's claim, so it takes the compare of the two requests.
  logic [SLOTS-1:0] f_line_equal;
  logic [SLOTS-1:0] c_line_equal;
  logic             next_line_equal;

  assign next_line_equal = (claim_line == next_line);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      f_line_equal[s] <= f_valid[s] ? (f_line[s] == next_line) : next_line_equal;
      c_line_equal[s] <= c_valid[s] ? (c_line[s] == next_line) : next_line_equal;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      f_line_hit[s] = f_valid[s] && f_line_equal[s];
      c_hit[s]      = c_valid[s] && c_line_equal[s];
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      retire_onehot[i] = retire_valid && (retire_index == 5'(i));
    end
  end

  // A retired entry is already invalid when its broadcast comes, so it is not among the line writes.
  assign older_writes  = line_writes;
  assign needs_tracker = (older_writes != '0);
  assign t_free        = ~t_busy & (t_busy + 1'b1);

  assign f_hit  = f_line_hit & f_open;
  assign f_free = lowest(~f_valid);
  assign c_free = lowest(~c_valid);
  assign f_slot = (|f_hit) ? encode(f_hit) : encode(f_free);
  assign c_slot = (|c_hit) ? encode(c_hit) : encode(c_free);

  assign slot_ok      = claim_write ? ((|c_hit) || (|c_free))
                                    : ((|f_hit) || ((|f_free) && (!needs_tracker || (|t_free))));
  assign slot         = claim_write ? c_slot : f_slot;
  assign slot_arrived = !claim_write && (|f_hit) &&
                        (f_arrived[f_slot] || (arrive_valid && (arrive_slot == f_slot)));

  assign read_claim    = claim_fire && !claim_write;
  assign write_claim   = claim_fire && claim_write;
  assign tracker_claim = read_claim && !(|f_hit) && needs_tracker;

  // TRACKER UPDATE
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (tracker_claim && t_free[t]) begin
        t_mask[t] <= older_writes;
      end else begin
        t_mask[t] <= t_mask[t] & ~retire_onehot;
      end
      if (!rst_n) begin
        t_mask[t] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (tracker_claim && t_free[t]) begin
        t_slot[t] <= f_slot;
      end
    end
  end

  always_comb begin
    fetch_waits = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      t_busy[t]   = (t_mask[t] != '0);
      fetch_waits = fetch_waits | t_mask[t];
    end
  end

  // MAC BEAT QUEUE
  // The low MAC of a returning line beat is written at once, and the high one waits here.
  logic [QUEUE_BEATS-1:0][63:0] q_high;
  logic [QUEUE_BEATS-1:0][3:0]  q_slot;
  logic [QUEUE_BEATS-1:0][1:0]  q_beat;
  logic [1:0]                   q_write_pointer;
  logic [1:0]                   q_read_pointer;
  logic [2:0]                   q_count;
  logic [2:0]                   q_reserved;      // beats of issued fetches not yet arrived
  logic                         q_pop;
  logic                         q_reserve_ok;
  logic [3:0]                   drain_slot;
  logic [1:0]                   drain_beat;
  logic                         drain_done;
  logic [1:0]                   arrival_beat;

  assign q_pop        = (q_count != 0) && !line_beat_valid;
  assign drain_slot   = q_slot[q_read_pointer];
  assign drain_beat   = q_beat[q_read_pointer];
  assign drain_done   = q_pop && (drain_beat == 2'd3);
  assign q_reserve_ok = (q_count + q_reserved) == 3'd0;
  assign arrive_valid = drain_done;
  assign arrive_slot  = drain_slot;
  assign arrival_beat = f_beats[line_beat_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_write_pointer <= '0;
      q_read_pointer  <= '0;
      q_count         <= '0;
      q_reserved      <= '0;
    end else begin
      if (line_beat_valid) begin
        q_write_pointer <= q_write_pointer + 1'b1;
      end
      if (q_pop) begin
        q_read_pointer <= q_read_pointer + 1'b1;
      end
      q_count    <= q_count + 3'(line_beat_valid) - 3'(q_pop);
      q_reserved <= q_reserved + (fetch_taken ? 3'd4 : 3'd0) - 3'(line_beat_valid);
    end
  end

  for (genvar k = 0; k < QUEUE_BEATS; k++) begin : g_queue
    logic [63:0] q_high_q;
    logic [3:0]  q_slot_q;
    logic [1:0]  q_beat_q;
    logic        queue_clk;

    mie_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_beat_valid && (q_write_pointer == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      q_high_q <= line_beat_data[127:64];
      q_slot_q <= line_beat_slot;
      q_beat_q <= arrival_beat;
    end

    assign q_high[k] = q_high_q;
    assign q_slot[k] = q_slot_q;
    assign q_beat[k] = q_beat_q;
  end

  // FETCHED BUFFER
  mie_regfile_1r1w #(
    .WORDS (128),
    .BITS  (64)
  ) u_fetched (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (verdict_read_valid),
    .read_address  (verdict_read_address),
    .read_data     (verdict_mac),
    .write_enable  (line_beat_valid || q_pop),
    .write_address (line_beat_valid ? {line_beat_slot, arrival_beat, 1'b0} : {drain_slot, drain_beat, 1'b1}),
    .write_data    (line_beat_valid ? line_beat_data[63:0] : q_high[q_read_pointer])
  );

  // FETCH REQUEST
  logic [SLOTS-1:0] f_waiting;
  logic [SLOTS-1:0] fetch_ready;

  always_comb begin
    f_waiting = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = 0; t < TRACKERS; t++) begin
        f_waiting[s] = f_waiting[s] || (t_busy[t] && (t_slot[t] == 4'(s)));
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      fetch_ready[s]   = f_valid[s] && !f_out[s] && !f_waiting[s];
    end
  end

  // The picked fetch waits in a register until the controller AR takes it, so that the pick and
  // the base addition are in different cycles.
  logic [SLOTS-1:0] fetch_onehot;
  logic             fetch_pick;
  logic [18:0]      fetch_pick_line;
  logic [18:0]      fetch_line;

  assign fetch_onehot = lowest(fetch_ready);
  assign fetch_pick   = !fetch_valid && (|fetch_ready) && q_reserve_ok;

  always_comb begin
    fetch_pick_line = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (fetch_onehot[s]) begin
        fetch_pick_line = fetch_pick_line | f_line[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_pick) begin
      fetch_valid <= 1'b1;
    end else if (fetch_taken) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pick) begin
      fetch_slot <= encode(fetch_onehot);
      fetch_line <= fetch_pick_line;
    end
  end

  assign fetch_line_address = mac_base + 26'(fetch_line);

  // FETCHED SLOT UPDATE
  logic [SLOTS-1:0]      f_new;
  logic [SLOTS-1:0]      f_join;
  logic [SLOTS-1:0]      f_leave;
  logic [SLOTS-1:0][5:0] f_users_next;
  logic [SLOTS-1:0]      f_users_empty;

  // The emptiness of the next count is decoded from the present one, off the claim path.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      f_new[s]         = read_claim && !(|f_hit) && f_free[s];
      f_join[s]        = read_claim && (|f_hit) && f_hit[s];
      f_leave[s]       = retire_valid && retire_read && (retire_slot == 4'(s));
      f_users_next[s]  = f_users[s] + 6'(f_join[s]) - 6'(f_leave[s]);
      f_users_empty[s] = (f_join[s] == f_leave[s]) ? (f_users[s] == 6'd0) :
                         f_leave[s]                ? (f_users[s] == 6'd1) :
                                                     (f_users[s] == 6'h3F);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid   <= '0;
      f_open    <= '0;
      f_out     <= '0;
      f_arrived <= '0;
      f_error   <= '0;
    end else begin
      // A free slot is set up for a claim in every cycle, so only its valid bit waits for one.
      for (int s = 0; s < SLOTS; s++) begin
        if (!f_valid[s]) begin
          f_valid[s]   <= f_new[s];
          f_open[s]    <= 1'b1;
          f_out[s]     <= 1'b0;
          f_arrived[s] <= 1'b0;
          f_error[s]   <= 1'b0;
        end else begin
          if (f_arrived[s] && f_users_empty[s]) begin
            f_valid[s] <= 1'b0;
          end
          if (write_claim && f_line_hit[s]) begin
            f_open[s] <= 1'b0;
          end
          if (fetch_pick && fetch_onehot[s]) begin
            f_out[s] <= 1'b1;
          end
          if (drain_done && (drain_slot == 4'(s))) begin
            f_arrived[s] <= 1'b1;
          end
          if (line_beat_valid && line_beat_error && (line_beat_slot == 4'(s))) begin
            f_error[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!f_valid[s]) begin
        f_users[s] <= 6'd1;
        f_beats[s] <= '0;
      end else begin
        f_users[s] <= f_users_next[s];
        if (line_beat_valid && (line_beat_slot == 4'(s))) begin
          f_beats[s] <= f_beats[s] + 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_fetched_line
    logic [18:0] f_line_q;
    logic        line_clk;

    mie_clock_gate u_gate (
      .clk       (clk),
      .enable    (f_free[s]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      f_line_q <= claim_line;
    end

    assign f_line[s] = f_line_q;
  end

  assign fetch_error = f_error;

  // LINE WRITE ENGINE STATE
  logic [3:0]   engine_slot;
  logic [7:0]   engine_mask;
  logic [18:0]  engine_line;
  logic [7:0]   snapshot_mask;
  logic [18:0]  snapshot_line;
  logic [2:0]   engine_read_index;
  logic         engine_read;
  logic         engine_reading;
  logic         engine_busy;
  logic         engine_start;
  logic         read_pending;      // read data arrives this cycle
  logic [2:0]   read_pending_index;
  logic [63:0]  coalesced_mac;
  logic [7:0][63:0] staged_mac;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic         staged_tag;        // a tag joins the staged line
  logic         refresh_pending;
  logic         refresh_read;
  logic [2:0]   refresh_offset;

  // COALESCING BUFFER
  mie_regfile_1r1w #(
    .WORDS (128),
    .BITS  (64)
  ) u_coalescing (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (engine_read),
    .read_address  ({engine_slot, (engine_reading ? engine_read_index : refresh_offset)}),
    .read_data     (coalesced_mac),
    .write_enable  (tag_valid && tag_store),
    .write_address ({tag_slot, tag_offset}),
    .write_data    (tag)
  );

  // IDLE TIMER
  logic [15:0] idle_count;
  logic [15:0] idle_count_next;
  logic        idle_expired;

  always_comb begin
    if (tag_valid && tag_store) begin
      idle_count_next = '0;
    end else if (idle_count != 16'hFFFF) begin
      idle_count_next = idle_count + 1'b1;
    end else begin
      idle_count_next = idle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count_next;
    end
  end

  // The flush triggers are registered, so the idle test looks at the count of the next cycle.
  assign idle_expired = idle_count_next >= flush_time;

  // FLUSH SELECTION
  logic             flush_all;
  logic             flush_urgent;
  logic [SLOTS-1:0] flush_candidate;
  logic [SLOTS-1:0] holds_tags;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      holds_tags[s]      = c_valid[s] && (c_mask[s] != '0);
      flush_candidate[s] = holds_tags[s] && !c_writing[s] &&
                           ((c_mask[s] == 8'hFF) || flush_all || urgent_lines[s]);
    end
  end

  // The triggers come from all over the block, so they are registered before they pick a slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_urgent <= 1'b0;
      flush_all    <= 1'b0;
    end else begin
      flush_urgent <= flush_request || claim_waiting || (|urgent_lines);
      flush_all    <= idle_expired || flush_request || claim_waiting;
    end
  end

  logic [SLOTS-1:0] snapshot_onehot;
  logic [3:0]       pick_slot;
  logic             commit;

  assign engine_start    = !engine_busy && (|flush_candidate);
  // The pick goes round the slots from the one picked last, so that a slot that keeps refilling
  // cannot hold back the other lines of a flush.
  logic [3:0]       last_slot;
  logic [SLOTS-1:0] after_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= '0;
    end else if (engine_start) begin
      last_slot <= pick_slot;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      after_last[s] = flush_candidate[s] && (4'(s) > last_slot);
    end
  end

  assign snapshot_onehot = (|after_last) ? lowest(after_last) : lowest(flush_candidate);
  assign pick_slot       = encode(snapshot_onehot);
  assign commit          = line_take && line_first;
  assign snapshot_valid  = commit;
  assign snapshot_slot   = engine_slot;

  always_comb begin
    snapshot_mask = '0;
    snapshot_line = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (snapshot_onehot[s]) begin
        snapshot_mask = snapshot_mask | c_mask[s];
        snapshot_line = snapshot_line | c_line[s];
      end
    end
  end
  assign lines_idle     = !(|holds_tags) && !(|c_writing);

  // COALESCING SLOT UPDATE
  logic [SLOTS-1:0]      c_new;
  logic [SLOTS-1:0]      c_join;
  logic [SLOTS-1:0]      c_tag;
  logic [SLOTS-1:0]      c_started;
  logic [SLOTS-1:0]      c_answered;
  logic [SLOTS-1:0]      c_writing_next;
  logic [SLOTS-1:0][7:0] c_mask_next;
  logic [SLOTS-1:0][5:0] c_pending_next;
  logic [SLOTS-1:0]      c_pending_empty;
  logic [SLOTS-1:0]      c_release;

  // A slot whose line write takes MC W this cycle holds tags, so its release needs no term for it.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      c_new[s]          = write_claim && !(|c_hit) && c_free[s];
      c_join[s]         = write_claim && (|c_hit) && c_hit[s];
      c_tag[s]          = tag_valid && (tag_slot == 4'(s));
      c_started[s]      = commit && (engine_slot == 4'(s));
      c_answered[s]     = line_b_valid && (line_b_slot == 4'(s));
      c_mask_next[s]    = (c_started[s] ? 8'd0 : c_mask[s]) |
                          ((c_tag[s] && tag_store) ? (8'd1 << tag_offset) : 8'd0);
      c_pending_next[s] = c_pending[s] + 6'(c_join[s]) - 6'(c_tag[s]);
      c_writing_next[s] = c_started[s] || (c_writing[s] && !c_answered[s]);
      c_pending_empty[s] = (c_join[s] == c_tag[s]) ? (c_pending[s] == 6'd0) :
                           c_tag[s]                ? (c_pending[s] == 6'd1) :
                                                     (c_pending[s] == 6'h3F);
      c_release[s]      = (c_mask[s] == '0) && !(c_tag[s] && tag_store) && c_pending_empty[s] &&
                          !(c_writing[s] && !c_answered[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid   <= '0;
      c_writing <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!c_valid[s]) begin
          c_valid[s]   <= c_new[s];
          c_writing[s] <= 1'b0;
        end else begin
          c_writing[s] <= c_writing_next[s];
          if (c_release[s]) begin
            c_valid[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!c_valid[s]) begin
        c_mask[s]    <= '0;
        c_pending[s] <= 6'd1;
      end else begin
        c_mask[s]    <= c_mask_next[s];
        c_pending[s] <= c_pending_next[s];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_coalescing_line
    logic [18:0] c_line_q;
    logic        line_clk;

    mie_clock_gate u_gate (
      .clk       (clk),
      .enable    (c_free[s]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      c_line_q <= claim_line;
    end

    assign c_line[s] = c_line_q;
  end

  // LINE WRITE ENGINE
  // The eight MACs are read into a staging register before the line takes MC W, so that its four
  // beats go out back to back and hold data bursts off MC W for four cycles rather than eight.
  // The line write counts as started only when its first beat is taken. Until then a tag that
  // arrives for the staged slot joins the line and its word is read again, so a line that waits
  // long for MC W still carries every tag of its slot.
  assign staged_tag   = tag_valid && tag_store && (engine_busy ? ((beat_index == 2'd0) && !line_take &&
                                                                  (tag_slot == engine_slot))
                                                               : (engine_start && (tag_slot == pick_slot)));
  assign refresh_read = refresh_pending && !engine_reading;
  assign engine_read  = engine_reading || refresh_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy       <= 1'b0;
      engine_reading    <= 1'b0;
      engine_read_index <= '0;
      read_pending      <= 1'b0;
      refresh_pending   <= 1'b0;
      beat_index        <= '0;
    end else begin
      read_pending <= engine_read;
      if (engine_start) begin
        engine_busy       <= 1'b1;
        engine_reading    <= 1'b1;
        engine_read_index <= '0;
        beat_index        <= '0;
      end
      if (engine_reading) begin
        engine_read_index <= engine_read_index + 1'b1;
        if (engine_read_index == 3'd7) begin
          engine_reading <= 1'b0;
        end
      end
      if (engine_busy && staged_tag) begin
        refresh_pending <= 1'b1;
      end else if (refresh_read) begin
        refresh_pending <= 1'b0;
      end
      if (line_take) begin
        beat_index <= beat_index + 1'b1;
        if (beat_index == 2'd3) begin
          engine_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pending_index <= engine_reading ? engine_read_index : refresh_offset;
    if (staged_tag) begin
      refresh_offset <= tag_offset;
    end
  end

  assign beat_valid = engine_busy && ((beat_index != 2'd0) ||
                                      (!engine_reading && !read_pending && !refresh_pending));

  logic engine_clk;

  mie_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_start || staged_tag),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (engine_start) begin
      engine_slot <= pick_slot;
      engine_mask <= snapshot_mask | (staged_tag ? (8'd1 << tag_offset) : 8'd0);
      engine_line <= snapshot_line;
    end else begin
      engine_mask <= engine_mask | (8'd1 << tag_offset);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_staged
    logic [63:0] staged_mac_q;
    logic        staged_clk;

    mie_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_pending && (read_pending_index == 3'(k))),
      .scan_en   (scan_en),
      .gated_clk (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged_mac_q <= coalesced_mac;
    end

    assign staged_mac[k] = staged_mac_q;
  end

  // A line that was due at once stays due until its first beat is taken. A request that waits for
  // a context or slot is tried again every third cycle, so that trigger comes and goes, and without
  // this the line would go only at a burst boundary that falls on one of those cycles.
  logic engine_urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_urgent <= 1'b0;
    end else if (commit || !(engine_busy || engine_start)) begin
      engine_urgent <= 1'b0;
    end else if (flush_urgent && (engine_start || (beat_index == 2'd0))) begin
      engine_urgent <= 1'b1;
    end
  end

  // A staged line that is due holds off the AW of the next data burst. While a line write is on MC W
  // and another line is due at once, the AW is held as well, through the staging of that line, so
  // lines due together go at one boundary rather than one per data burst. Full lines are not chained,
  // because MC W idles during each staging and the mixed workload would lose its rate.
  logic             flush_waiting;
  logic             more_due;
  logic             more_due_q;
  logic             chain_due;
  logic             chained;
  logic [SLOTS-1:0] other_slots;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      other_slots[s] = !(engine_busy && (engine_slot == 4'(s)));
    end
  end

  assign more_due = |(flush_candidate & other_slots & (flush_waiting ? {SLOTS{1'b1}} : urgent_lines));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_waiting <= 1'b0;
      more_due_q    <= 1'b0;
      chain_due     <= 1'b0;
    end else begin
      flush_waiting <= flush_request || claim_waiting;
      more_due_q    <= more_due;
      chain_due     <= line_take && line_last && more_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chained <= 1'b0;
    end else if (engine_start) begin
      chained <= chain_due;
    end else if (commit) begin
      chained <= 1'b0;
    end
  end

  assign line_valid   = beat_valid;
  assign line_urgent  = flush_urgent || engine_urgent || (engine_mask == 8'hFF);
  assign line_due     = engine_busy ? (line_first ? (line_urgent && (beat_valid || chained)) : more_due_q) : chain_due;
  assign line_first   = (beat_index == 2'd0);
  assign line_last    = (beat_index == 2'd3);
  assign line_data    = {staged_mac[{beat_index, 1'b1}], staged_mac[{beat_index, 1'b0}]};
  assign line_strobe  = {{8{engine_mask[{beat_index, 1'b1}]}}, {8{engine_mask[{beat_index, 1'b0}]}}};
  assign line_id      = {3'b100, engine_slot};
  assign line_address = {mac_base + 26'(engine_line), 6'd0};

  // LINE WRITE RESPONSES
  assign line_b_event      = line_b_valid;
  assign line_b_event_slot = line_b_slot;
  assign log_valid         = line_b_valid && (line_b_resp != 2'b00);
  assign log_info          = {CAUSE_LINE_WRITE, 1'b1, 6'd0, 9'd0, c_line[line_b_slot], 3'd0};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(line_beat_valid && (q_count == 3'(QUEUE_BEATS))))
        else $error("mie_mac_lines: MAC beat queue overflow");
      assert (!line_beat_valid || (q_reserved != '0))
        else $error("mie_mac_lines: line beat without a reserved place");
      assert (((f_hit & (f_hit - 1'b1)) == '0)) else $error("mie_mac_lines: two open fetched slots of one line");
      assert (((c_hit & (c_hit - 1'b1)) == '0)) else $error("mie_mac_lines: two coalescing slots of one line");
      assert (!(tag_valid && tag_store && ((c_mask[tag_slot] & (8'd1 << tag_offset)) != '0)))
        else $error("mie_mac_lines: tag written over a stored tag");
      assert (!(line_take && !beat_valid)) else $error("mie_mac_lines: line beat taken while empty");
    end
  end

endmodule
