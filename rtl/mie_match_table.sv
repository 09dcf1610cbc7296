// Chunk contexts in flight, with their chains, issue and retirement.
module mie_match_table #(
  parameter int CONTEXTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // CLAIM
  input  logic                claim_fire,
  input  logic                claim_write,
  input  logic                claim_error,
  input  logic [21:0]         claim_chunk,
  input  logic [8:0]          claim_tensor,
  input  logic [5:0]          claim_id,
  input  logic [7:0]          claim_length,
  input  logic [3:0]          claim_slot,
  input  logic                claim_mac_ready,
  input  logic [21:0]         next_chunk,
  input  logic [5:0]          next_id,
  output logic                entry_free,
  output logic [4:0]          claim_index,
  output logic [CONTEXTS-1:0] line_writes,

  // PAD START
  input  logic                pad_start_valid,
  input  logic [4:0]          pad_start_index,
  input  logic                pad_start_slot,

  // READ BEATS AT R0
  input  logic                rbeat_valid,
  input  logic [5:0]          rbeat_next_id,
  input  logic                rbeat_last,
  input  logic                rbeat_error,
  output logic                rbeat_match,
  output logic [4:0]          rbeat_context,
  output logic [5:0]          rbeat_index,
  output logic                rbeat_key_slot,
  output logic [3:0]          rbeat_line_slot,
  output logic [2:0]          rbeat_offset,
  output logic                rbeat_resp_error,

  // WRITE BEATS
  output logic [CONTEXTS-1:0] pad_started_vector,
  output logic [CONTEXTS-1:0] chunk_wait_vector,
  output logic [CONTEXTS-1:0] key_slot_vector,
  input  logic                wstart_valid,
  input  logic [4:0]          wstart_index,
  input  logic                wfinish_valid,
  input  logic [4:0]          wfinish_index,
  input  logic                wfinish_partial,
  input  logic                tag_done_valid,
  input  logic [4:0]          tag_done_index,

  // CONTROLLER DATA B
  input  logic [5:0]          mcb_id,
  input  logic [1:0]          mcb_resp,
  output logic                mcb_match,
  output logic [4:0]          mcb_index,
  input  logic                mcb_take,

  // MAC LINE EVENTS
  input  logic [CONTEXTS-1:0] fetch_waits,
  output logic [15:0]         urgent_lines,
  input  logic                arrive_valid,
  input  logic [3:0]          arrive_slot,
  input  logic                snapshot_valid,
  input  logic [3:0]          snapshot_slot,
  input  logic                line_b_valid,
  input  logic [3:0]          line_b_slot,

  // CONTROLLER AR
  input  logic                fetch_valid,
  input  logic [3:0]          fetch_slot,
  input  logic [25:0]         fetch_line_address,
  output logic                fetch_taken,
  output logic                ar_valid,
  input  logic                ar_ready,
  output logic [6:0]          ar_id,
  output logic [31:0]         ar_address,
  output logic [7:0]          ar_length,

  // NOC B
  input  logic                nocb_space,
  output logic                nocb_valid,
  output logic [5:0]          nocb_id,
  output logic [1:0]          nocb_resp,

  // ERROR READS
  input  logic                error_read_space,
  output logic                error_read_valid,
  output logic [4:0]          error_read_index,
  output logic [5:0]          error_read_id,
  output logic [7:0]          error_read_length,

  // READ RESPONSES DONE
  input  logic                read_done_valid,
  input  logic [4:0]          read_done_index,

  // LOG LOOKUP
  input  logic                lookup_read_valid,
  input  logic [4:0]          lookup_read_index,
  output logic                lookup_read_grant,
  input  logic                lookup_write_valid,
  input  logic [4:0]          lookup_write_index,
  output logic                lookup_write_grant,
  output logic [8:0]          lookup_tensor,
  output logic [21:0]         lookup_chunk,

  // RETIRE
  output logic                retire_valid,
  output logic [4:0]          retire_index,
  output logic                retire_read,
  output logic [3:0]          retire_slot,

  // STATUS
  input  logic [8:0]          drain_tensor,
  output logic                tensor_busy,
  output logic                table_empty,
  output logic [5:0]          contexts_in_use
);

  localparam logic [1:0] SLVERR = 2'b10;

  // ENTRY STATE
  logic [CONTEXTS-1:0] valid;
  logic [CONTEXTS-1:0] write;
  logic [CONTEXTS-1:0] error;
  logic [CONTEXTS-1:0] pad_started;
  logic [CONTEXTS-1:0] chunk_wait;  // chunk predecessor not retired
  logic [CONTEXTS-1:0] chunk_tail;
  logic [CONTEXTS-1:0] id_wait;     // ID predecessor has not responded
  logic [CONTEXTS-1:0] id_tail;
  logic [CONTEXTS-1:0] issued;
  logic [CONTEXTS-1:0] beats_done;
  logic [CONTEXTS-1:0] mac_ready;
  logic [CONTEXTS-1:0] resp_error;
  logic [CONTEXTS-1:0] tag_done;
  logic [CONTEXTS-1:0] no_tag;
  logic [CONTEXTS-1:0] data_b;
  logic [CONTEXTS-1:0] b_wait;      // an older write of the ID waits for its data B
  logic [CONTEXTS-1:0] tag_flushed;
  logic [CONTEXTS-1:0] line_b;
  logic [CONTEXTS-1:0] responded;

  // ENTRY PAYLOAD
  logic [CONTEXTS-1:0][21:0] chunk;      // low byte holds AxLEN for an error read
  logic [CONTEXTS-1:0][8:0]  tensor;
  logic [CONTEXTS-1:0][5:0]  id;
  logic [CONTEXTS-1:0][3:0]  line_slot;
  logic [CONTEXTS-1:0]       key_slot;
  logic [CONTEXTS-1:0][4:0]  chunk_pred;
  logic [CONTEXTS-1:0][4:0]  id_pred;
  logic [CONTEXTS-1:0][5:0]  count;
  logic [CONTEXTS-1:0][1:0]  bresp;

  // The bits below each position are ORed in a prefix tree, since a carry chain of the
  // two's complement form maps to a ripple.
  function automatic logic [CONTEXTS-1:0] lowest(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [4:0] encode(input logic [CONTEXTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // CLAIM COMPARES
  logic [CONTEXTS-1:0][18:0] entry_line;
  logic [CONTEXTS-1:0][2:0]  entry_offset;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_fields
    assign entry_line[i]   = chunk[i][21:3];
    assign entry_offset[i] = chunk[i][2:0];
  end

  logic [CONTEXTS-1:0] chunk_hit;
  logic [CONTEXTS-1:0] id_hit;
  logic [CONTEXTS-1:0] free_onehot;
  logic [CONTEXTS-1:0] claim_onehot;
  logic [4:0]          chunk_hit_index;
  logic [4:0]          id_hit_index;
  logic                nocb_take;
  logic                error_read_take;
  logic                id_pred_done;
  logic                claim_chunk_wait;
  logic                claim_id_wait;

  // The payload compares are made a cycle ahead, against the request that claims next. An entry
  // that is free now can only be filled by this cycle's claim, so it takes the compare of the two
  // requests instead, and consecutive requests still see each other.
  logic [CONTEXTS-1:0] line_equal;
  logic [CONTEXTS-1:0] offset_equal;
  logic [CONTEXTS-1:0] id_equal;
  logic                next_line_equal;
  logic                next_offset_equal;
  logic                next_id_equal;

  assign next_line_equal   = (claim_chunk[21:3] == next_chunk[21:3]);
  assign next_offset_equal = (claim_chunk[2:0] == next_chunk[2:0]);
  assign next_id_equal     = (claim_id == next_id);

  // The line writes decide the claim itself, so their state terms are taken a cycle ahead too:
  // an entry stays a write of the line unless it retires, and a free one becomes one if this
  // cycle's claim is a good write of the line.
  logic [CONTEXTS-1:0] retire_onehot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      line_equal[i]   <= valid[i] ? (entry_line[i] == next_chunk[21:3]) : next_line_equal;
      offset_equal[i] <= valid[i] ? (entry_offset[i] == next_chunk[2:0]) : next_offset_equal;
      id_equal[i]     <= valid[i] ? (id[i] == next_id) : next_id_equal;
      line_writes[i]  <= valid[i] ? (!retire_onehot[i] && write[i] && !error[i] &&
                                     (entry_line[i] == next_chunk[21:3]))
                                  : (claim_onehot[i] && claim_write && !claim_error && next_line_equal);
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      chunk_hit[i] = valid[i] && !error[i] && chunk_tail[i] && line_equal[i] && offset_equal[i];
      id_hit[i]    = valid[i] && id_tail[i] && (write[i] == claim_write) && id_equal[i];
    end
  end

  assign free_onehot     = lowest(~valid);
  assign entry_free      = |(~valid);
  assign claim_index     = encode(free_onehot);
  assign claim_onehot    = claim_fire ? free_onehot : '0;
  assign chunk_hit_index = encode(chunk_hit);
  assign id_hit_index    = encode(id_hit);

  // A read predecessor that responds in the claim cycle must not be waited for. Retirements and
  // NoC B responses are broadcast the cycle after the entry changes, so a new entry still sees them.
  logic [CONTEXTS-1:0] read_done_onehot;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      read_done_onehot[i] = read_done_valid && (read_done_index == 5'(i));
    end
  end

  assign id_pred_done     = (|(id_hit & responded)) || (!claim_write && (|(id_hit & read_done_onehot)));
  assign claim_chunk_wait = !claim_error && (|chunk_hit);
  assign claim_id_wait    = (|id_hit) && !id_pred_done;

  // READ BEAT MATCH
  // The ID is compared as the beat enters R0, from the controller R pins. An entry claimed in
  // that cycle is not issued yet, so its new ID needs no bypass.
  logic [CONTEXTS-1:0] rbeat_hit;
  logic [CONTEXTS-1:0] rbeat_id_equal;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      rbeat_id_equal[i] <= (id[i] == rbeat_next_id);
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      rbeat_hit[i] = valid[i] && !write[i] && !error[i] && issued[i] && !beats_done[i] && rbeat_id_equal[i];
    end
  end

  always_comb begin
    rbeat_index      = '0;
    rbeat_key_slot   = 1'b0;
    rbeat_line_slot  = '0;
    rbeat_offset     = '0;
    rbeat_resp_error = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (rbeat_hit[i]) begin
        rbeat_index      = rbeat_index | count[i];
        rbeat_key_slot   = rbeat_key_slot | key_slot[i];
        rbeat_line_slot  = rbeat_line_slot | line_slot[i];
        rbeat_offset     = rbeat_offset | entry_offset[i];
        rbeat_resp_error = rbeat_resp_error | resp_error[i];
      end
    end
  end

  assign rbeat_match   = |rbeat_hit;
  assign rbeat_context = encode(rbeat_hit);

  // CONTROLLER B MATCH
  // The controller answers the writes of one ID in order, so an MC B belongs to the oldest write
  // of its ID still without a data B. That order is kept apart from the NoC B order, which waits
  // on noc_bready. A write has all its ID predecessors' data B once its own predecessor has, or
  // has left the table.
  logic [CONTEXTS-1:0] mcb_hit;
  logic [CONTEXTS-1:0] b_chain_done;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      mcb_hit[i]      = valid[i] && write[i] && !error[i] && issued[i] && !data_b[i] && !b_wait[i] && (id[i] == mcb_id);
      b_chain_done[i] = !valid[i] || (!b_wait[i] && (error[i] || data_b[i]));
    end
  end

  assign mcb_match = |mcb_hit;
  assign mcb_index = encode(mcb_hit);

  // READINESS
  logic [CONTEXTS-1:0] read_ready;
  logic [CONTEXTS-1:0] error_ready;
  logic [CONTEXTS-1:0] b_ready;
  logic [CONTEXTS-1:0] retire_ready;

  assign read_ready   = valid & ~write & ~error & pad_started & ~chunk_wait & ~id_wait & mac_ready & ~issued;
  assign error_ready  = valid & ~write & error & ~id_wait & ~issued;
  assign b_ready      = valid & write & ~responded & ~id_wait &
                        ((error & beats_done) | (~error & data_b & (tag_done | no_tag)));
  assign retire_ready = valid & responded & (~write | error | no_tag | line_b);

  // SHARED LOOKUP PORT
  // The port grants one user a cycle, but every user has its own one-hot multiplexer, so that
  // the data never waits for the grant.
  logic                candidate_valid;
  logic [21:0]         candidate_chunk;
  logic [5:0]          candidate_id;
  logic                grant_read;
  logic                grant_b;
  logic                grant_error;
  logic [CONTEXTS-1:0] read_onehot;
  logic [CONTEXTS-1:0] b_onehot;
  logic [CONTEXTS-1:0] error_onehot;
  logic [4:0]          lookup_index;
  logic [21:0]         read_chunk;
  logic [5:0]          read_id;
  logic [5:0]          b_id;
  logic [1:0]          b_resp;
  logic                b_slverr;
  logic [5:0]          error_id;
  logic [7:0]          error_length;

  assign grant_read   = !candidate_valid && (|read_ready);
  assign grant_b      = !grant_read && nocb_space && (|b_ready);
  assign grant_error  = !grant_read && !grant_b && error_read_space && (|error_ready);
  assign lookup_read_grant  = !grant_read && !grant_b && !grant_error && lookup_read_valid;
  assign lookup_write_grant = !grant_read && !grant_b && !grant_error && !lookup_read_valid &&
                              lookup_write_valid;

  assign read_onehot  = lowest(read_ready);
  assign b_onehot     = lowest(b_ready);
  assign error_onehot = lowest(error_ready);

  assign lookup_index  = lookup_read_valid ? lookup_read_index : lookup_write_index;
  assign lookup_tensor = tensor[lookup_index];
  assign lookup_chunk  = chunk[lookup_index];

  always_comb begin
    read_chunk    = '0;
    read_id       = '0;
    b_id          = '0;
    b_resp        = '0;
    b_slverr      = 1'b0;
    error_id      = '0;
    error_length  = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (read_onehot[i]) begin
        read_chunk = read_chunk | chunk[i];
        read_id    = read_id | id[i];
      end
      if (b_onehot[i]) begin
        b_id     = b_id | id[i];
        b_resp   = b_resp | bresp[i];
        b_slverr = b_slverr | error[i] | no_tag[i];
      end
      if (error_onehot[i]) begin
        error_id     = error_id | id[i];
        error_length = error_length | chunk[i][7:0];
      end
    end
  end

  assign nocb_valid        = grant_b;
  assign nocb_id           = b_id;
  assign nocb_resp         = b_slverr ? SLVERR : b_resp;
  assign error_read_valid  = grant_error;
  assign error_read_index  = encode(error_onehot);
  assign error_read_id     = error_id;
  assign error_read_length = error_length;

  assign nocb_take       = grant_b;

  // NoC B broadcast
  logic       b_bus_valid;
  logic [4:0] b_bus_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_bus_valid <= 1'b0;
    end else begin
      b_bus_valid <= nocb_take;
    end
  end

  always_ff @(posedge clk) begin
    b_bus_index <= encode(b_onehot);
  end
  assign error_read_take = grant_error;

  // CONTROLLER AR
  logic candidate_taken;

  assign ar_valid        = fetch_valid || candidate_valid;
  assign fetch_taken     = fetch_valid && ar_ready;
  assign candidate_taken = !fetch_valid && candidate_valid && ar_ready;
  assign ar_id           = fetch_valid ? {3'b100, fetch_slot} : {1'b0, candidate_id};
  assign ar_address      = fetch_valid ? {fetch_line_address, 6'd0} : {candidate_chunk, 10'd0};
  assign ar_length       = fetch_valid ? 8'd3 : 8'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (grant_read) begin
      candidate_valid <= 1'b1;
    end else if (candidate_taken) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_read) begin
      candidate_chunk <= read_chunk;
      candidate_id    <= read_id;
    end
  end

  // RETIRE
  logic                retire_pick;
  logic [4:0]          retire_pick_index;

  assign retire_onehot     = lowest(retire_ready);
  assign retire_pick       = |retire_ready;
  assign retire_pick_index = encode(retire_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_pick;
    end
  end

  logic       retire_pick_read;
  logic [3:0] retire_pick_slot;

  always_comb begin
    retire_pick_read = 1'b0;
    retire_pick_slot = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (retire_onehot[i]) begin
        retire_pick_read = retire_pick_read | (!write[i] && !error[i]);
        retire_pick_slot = retire_pick_slot | line_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_index <= retire_pick_index;
    retire_read  <= retire_pick_read;
    retire_slot  <= retire_pick_slot;
  end

  // LINE WRITE SNAPSHOT
  // The snapshot of a coalescing slot reaches the entries a cycle late, from registers, since the
  // slot pick is deep and fans out to every entry. A tag that arrived in the snapshot cycle is not
  // in that line write, so its entry is left out.
  logic       snapshot_late;
  logic [3:0] snapshot_late_slot;
  logic       tag_late;
  logic [4:0] tag_late_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_late <= 1'b0;
      tag_late      <= 1'b0;
    end else begin
      snapshot_late <= snapshot_valid;
      tag_late      <= tag_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    snapshot_late_slot <= snapshot_slot;
    tag_late_index     <= tag_done_index;
  end

  // ENTRY UPDATE
  logic [CONTEXTS-1:0] rbeat_update;
  logic [CONTEXTS-1:0] pad_update;
  logic [CONTEXTS-1:0] bresp_update;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      rbeat_update[i] = rbeat_valid && rbeat_hit[i];
      pad_update[i]   = pad_start_valid && (pad_start_index == 5'(i));
      bresp_update[i] = mcb_take && mcb_hit[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= '0;
      write       <= '0;
      error       <= '0;
      pad_started <= '0;
      chunk_wait  <= '0;
      chunk_tail  <= '0;
      id_wait     <= '0;
      id_tail     <= '0;
      issued      <= '0;
      beats_done  <= '0;
      mac_ready   <= '0;
      resp_error  <= '0;
      tag_done    <= '0;
      no_tag      <= '0;
      data_b      <= '0;
      b_wait      <= '0;
      tag_flushed <= '0;
      line_b      <= '0;
      responded   <= '0;
    end else begin
      // A free entry follows the request at the claim, so that only its valid bit waits for
      // the claim decision.
      for (int i = 0; i < CONTEXTS; i++) begin
        if (!valid[i]) begin
          valid[i]       <= claim_onehot[i];
          write[i]       <= claim_write;
          error[i]       <= claim_error;
          pad_started[i] <= 1'b0;
          chunk_wait[i]  <= claim_chunk_wait;
          chunk_tail[i]  <= !claim_error;
          id_wait[i]     <= claim_id_wait;
          id_tail[i]     <= 1'b1;
          issued[i]      <= 1'b0;
          beats_done[i]  <= 1'b0;
          mac_ready[i]   <= claim_mac_ready;
          resp_error[i]  <= 1'b0;
          tag_done[i]    <= 1'b0;
          no_tag[i]      <= 1'b0;
          data_b[i]      <= 1'b0;
          b_wait[i]      <= claim_write && (|id_hit);
          tag_flushed[i] <= 1'b0;
          line_b[i]      <= 1'b0;
          responded[i]   <= 1'b0;
        end else begin
          // retirement
          if (retire_onehot[i]) begin
            valid[i] <= 1'b0;
          end

          // chains
          if (claim_fire && !claim_error && chunk_hit[i]) begin
            chunk_tail[i] <= 1'b0;
          end
          if (claim_fire && id_hit[i]) begin
            id_tail[i] <= 1'b0;
          end
          if (retire_valid && (retire_index == chunk_pred[i])) begin
            chunk_wait[i] <= 1'b0;
          end
          if (write[i] ? (b_bus_valid && (b_bus_index == id_pred[i]))
                       : (read_done_valid && (read_done_index == id_pred[i]))) begin
            id_wait[i] <= 1'b0;
          end
          if (b_chain_done[id_pred[i]]) begin
            b_wait[i] <= 1'b0;
          end

          // pad
          if (pad_update[i]) begin
            pad_started[i] <= 1'b1;
          end

          // issue
          if ((grant_read && read_onehot[i]) || (error_read_take && error_onehot[i])) begin
            issued[i] <= 1'b1;
          end
          if (wstart_valid && (wstart_index == 5'(i))) begin
            issued[i] <= 1'b1;
          end

          // beats
          if (rbeat_update[i]) begin
            resp_error[i] <= resp_error[i] || rbeat_error;
            if (rbeat_last) begin
              beats_done[i] <= 1'b1;
            end
          end
          if (wfinish_valid && (wfinish_index == 5'(i))) begin
            beats_done[i] <= 1'b1;
            no_tag[i]     <= wfinish_partial;
          end
          if (tag_done_valid && (tag_done_index == 5'(i))) begin
            tag_done[i] <= 1'b1;
          end

          // MAC lines
          if (arrive_valid && !write[i] && (line_slot[i] == arrive_slot)) begin
            mac_ready[i] <= 1'b1;
          end
          if (snapshot_late && write[i] && tag_done[i] && (line_slot[i] == snapshot_late_slot) &&
              !(tag_late && (tag_late_index == 5'(i)))) begin
            tag_flushed[i] <= 1'b1;
          end
          if (line_b_valid && write[i] && tag_flushed[i] && (line_slot[i] == line_b_slot)) begin
            line_b[i] <= 1'b1;
          end

          // responses
          if (bresp_update[i]) begin
            data_b[i] <= 1'b1;
          end
          if (nocb_take && b_onehot[i]) begin
            responded[i] <= 1'b1;
          end
          if (read_done_valid && (read_done_index == 5'(i))) begin
            responded[i] <= 1'b1;
          end
        end
      end
    end
  end

  // PAYLOAD BEHIND CLOCK GATES
  // The payload is loaded into the next free entry whether or not the claim fires, and the beat
  // counter of every entry has its own incrementer, to keep the claim and the beat match off
  // these enables.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_payload
    logic        claim_clk;
    logic        count_clk;
    logic [21:0] chunk_q;
    logic [8:0]  tensor_q;
    logic [5:0]  id_q;
    logic [3:0]  line_slot_q;
    logic [4:0]  chunk_pred_q;
    logic [4:0]  id_pred_q;
    logic [5:0]  count_q;

    mie_clock_gate u_claim_gate (
      .clk       (clk),
      .enable    (free_onehot[i]),
      .scan_en   (scan_en),
      .gated_clk (claim_clk)
    );

    mie_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (free_onehot[i] || rbeat_update[i]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge claim_clk) begin
      chunk_q      <= claim_error ? {14'd0, claim_length} : claim_chunk;
      tensor_q     <= claim_tensor;
      id_q         <= claim_id;
      line_slot_q  <= claim_slot;
      chunk_pred_q <= chunk_hit_index;
      id_pred_q    <= id_hit_index;
    end

    always_ff @(posedge count_clk) begin
      count_q <= valid[i] ? count_q + 1'b1 : 6'd0;
    end

    assign chunk[i]      = chunk_q;
    assign tensor[i]     = tensor_q;
    assign id[i]         = id_q;
    assign line_slot[i]  = line_slot_q;
    assign chunk_pred[i] = chunk_pred_q;
    assign id_pred[i]    = id_pred_q;
    assign count[i]      = count_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (pad_update[i]) begin
        key_slot[i] <= pad_start_slot;
      end
      if (bresp_update[i]) begin
        bresp[i] <= mcb_resp;
      end
    end
  end

  // STATUS
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      pad_started_vector[i] = pad_started[i];
      chunk_wait_vector[i]  = chunk_wait[i];
      key_slot_vector[i]    = key_slot[i];
    end
  end

  logic [CONTEXTS-1:0] tensor_hit;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      tensor_hit[i] = valid[i] && (tensor[i] == drain_tensor);
    end
  end

  assign tensor_busy   = |tensor_hit;
  assign table_empty   = ~|valid;

  // A write whose stored tag another request waits for asks for its line to be written. Its chunk
  // successor waits for it once the write is no longer the chain tail, and a fetch waits for it
  // when a tracker holds it.
  logic [CONTEXTS-1:0] flush_wanted;
  logic [CONTEXTS-1:0] flush_onehot;
  logic [3:0]          flush_slot;

  assign flush_wanted = valid & write & ~error & tag_done & ~tag_flushed & (~chunk_tail | fetch_waits);
  assign flush_onehot = lowest(flush_wanted);

  always_comb begin
    flush_slot = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (flush_onehot[i]) begin
        flush_slot = flush_slot | line_slot[i];
      end
    end
  end

  // The slot goes out decoded, since the flush pick compares it with every slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_lines <= '0;
    end else begin
      urgent_lines <= (|flush_wanted) ? (16'd1 << flush_slot) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contexts_in_use <= '0;
    end else begin
      contexts_in_use <= contexts_in_use + 6'(claim_fire) - 6'(retire_pick);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (((chunk_hit & (chunk_hit - 1'b1)) == '0)) else $error("mie_match_table: several chunk-chain tails hit");
      assert (((id_hit & (id_hit - 1'b1)) == '0)) else $error("mie_match_table: several ID-chain tails hit");
      assert (((rbeat_hit & (rbeat_hit - 1'b1)) == '0)) else $error("mie_match_table: several reads match an MC R beat");
      assert (!rbeat_valid || rbeat_match) else $error("mie_match_table: MC R beat without a read");
      assert (((mcb_hit & (mcb_hit - 1'b1)) == '0)) else $error("mie_match_table: several writes match an MC B");
      assert (!claim_fire || entry_free) else $error("mie_match_table: claim with no free entry");
    end
  end

endmodule
