// NoC W to controller W forwarding, MAC pipeline feed, and write responses.
module mie_write_path #(
  parameter int CONTEXTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // NOC W HEAD
  input  logic                aw_taken,
  input  logic                w_last_taken,
  output logic                w_allow,
  input  logic                w_valid,
  output logic                w_pop,
  input  logic [127:0]        w_data,
  input  logic [15:0]         w_strobe,
  input  logic                w_last,

  // ACCEPTED WRITES
  input  logic                claim_push,
  input  logic [4:0]          claim_index,
  input  logic [21:0]         claim_chunk,
  input  logic [5:0]          claim_id,
  input  logic [3:0]          claim_slot,
  input  logic [8:0]          claim_tensor,
  input  logic                claim_error,
  output logic                write_space,

  // CONTEXT STATE
  input  logic [CONTEXTS-1:0] pad_started_vector,
  input  logic [CONTEXTS-1:0] chunk_wait_vector,
  input  logic [CONTEXTS-1:0] key_slot_vector,
  output logic                wstart_valid,
  output logic [4:0]          wstart_index,
  output logic                wfinish_valid,
  output logic [4:0]          wfinish_index,
  output logic                wfinish_partial,
  output logic                tag_done_valid,
  output logic [4:0]          tag_done_index,

  // READ BEAT AT R0
  input  logic                r_beat_valid,
  input  logic [4:0]          r_beat_context,
  input  logic [5:0]          r_beat_index,
  input  logic                r_beat_slot,
  input  logic                r_beat_last,
  input  logic [127:0]        r_beat_data,

  // MAC PIPELINE
  output logic                beat_valid,
  output logic [4:0]          beat_context,
  output logic [5:0]          beat_index,
  output logic                beat_slot,
  output logic                beat_last,
  output logic [127:0]        beat_data,
  input  logic                tag_valid,
  input  logic [4:0]          tag_context,
  input  logic [63:0]         tag,

  // TAGS TO THE COALESCING BUFFER
  output logic                tag_write_valid,
  output logic                tag_write_store,
  output logic [3:0]          tag_write_slot,
  output logic [2:0]          tag_write_offset,
  output logic [63:0]         tag_write_data,

  // LINE WRITE BEATS
  input  logic                line_valid,
  input  logic                line_urgent,
  input  logic                line_due,
  input  logic                line_first,
  input  logic                line_last,
  input  logic [127:0]        line_data,
  input  logic [15:0]         line_strobe,
  input  logic [6:0]          line_id,
  input  logic [31:0]         line_address,
  output logic                line_take,

  // CONTROLLER AW AND W REGISTERS
  output logic                aw_valid,
  input  logic                aw_full,
  output logic [51:0]         aw_data,
  output logic                mcw_valid,
  input  logic                mcw_ready,
  output logic [144:0]        mcw_data,

  // CONTROLLER B HEAD
  input  logic                mcb_valid,
  output logic                mcb_pop,
  input  logic [6:0]          mcb_id,
  input  logic [1:0]          mcb_resp,
  input  logic                mcb_match,
  input  logic [4:0]          mcb_index,
  output logic                mcb_take,
  output logic                line_b_valid,
  output logic [3:0]          line_b_slot,
  output logic [1:0]          line_b_resp,

  // NOC B
  input  logic                nocb_full,
  output logic                nocb_space,

  // ERROR LOG
  output logic                lookup_valid,
  output logic [4:0]          lookup_index,
  input  logic                lookup_grant,
  input  logic [8:0]          lookup_tensor,
  input  logic [21:0]         lookup_chunk,
  output logic                strobe_log_valid,
  output logic [41:0]         strobe_log_info,
  output logic                b_log_valid,
  output logic [41:0]         b_log_info
);

  localparam int DEPTH = 4;
  localparam logic [3:0] CAUSE_STROBE = 4'd5;
  localparam logic [3:0] CAUSE_WRITE  = 4'd8;

  // W BEATS ONLY AFTER THEIR AW
  // The count is of AWs taken at the NoC port whose W beats have not all been taken there.
  logic [3:0] w_credit;
  logic [3:0] w_credit_next;

  assign w_credit_next = w_credit + 4'(aw_taken) - 4'(w_last_taken);
  assign w_allow       = (w_credit_next != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_credit <= '0;
    end else begin
      w_credit <= w_credit_next;
    end
  end

  // ACCEPTED WRITES IN AW ORDER
  logic [DEPTH-1:0][4:0]  q_index;
  logic [DEPTH-1:0][21:0] q_chunk;
  logic [DEPTH-1:0][5:0]  q_id;
  logic [DEPTH-1:0][3:0]  q_slot;
  logic [DEPTH-1:0][8:0]  q_tensor;
  logic [DEPTH-1:0]       q_error;
  logic [1:0]             q_write_pointer;
  logic [1:0]             q_read_pointer;
  logic [2:0]             q_count;
  logic                   q_pop;

  assign write_space = (q_count != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_write_pointer <= '0;
      q_read_pointer  <= '0;
      q_count         <= '0;
    end else begin
      if (claim_push) begin
        q_write_pointer <= q_write_pointer + 1'b1;
      end
      if (q_pop) begin
        q_read_pointer <= q_read_pointer + 1'b1;
      end
      q_count <= q_count + 3'(claim_push) - 3'(q_pop);
    end
  end

  // The free place at the write pointer follows the claim, which keeps the claim off the gates.
  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic [4:0]  q_index_q;
    logic [21:0] q_chunk_q;
    logic [5:0]  q_id_q;
    logic [3:0]  q_slot_q;
    logic [8:0]  q_tensor_q;
    logic        q_error_q;
    logic        queue_clk;

    mie_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_space && (q_write_pointer == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      q_index_q  <= claim_index;
      q_chunk_q  <= claim_chunk;
      q_id_q     <= claim_id;
      q_slot_q   <= claim_slot;
      q_tensor_q <= claim_tensor;
      q_error_q  <= claim_error;
    end

    assign q_index[k]  = q_index_q;
    assign q_chunk[k]  = q_chunk_q;
    assign q_id[k]     = q_id_q;
    assign q_slot[k]   = q_slot_q;
    assign q_tensor[k] = q_tensor_q;
    assign q_error[k]  = q_error_q;
  end

  // HEAD OF THE QUEUE
  logic        head_valid;
  logic        head_error;
  logic [4:0]  head_index;
  logic [21:0] head_chunk;
  logic [5:0]  head_id;
  logic        head_ready;

  // The context state of every queued write is looked up a cycle ahead. The free place at the
  // write pointer reads as not ready, because it takes a new write in any cycle.
  logic [DEPTH-1:0] q_ready;
  logic [DEPTH-1:0] q_key_slot;

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      q_ready[k]    <= !(write_space && (q_write_pointer == 2'(k))) &&
                       pad_started_vector[q_index[k]] && !chunk_wait_vector[q_index[k]];
      q_key_slot[k] <= key_slot_vector[q_index[k]];
    end
  end

  assign head_valid = (q_count != 0);
  assign head_error = q_error[q_read_pointer];
  assign head_index = q_index[q_read_pointer];
  assign head_chunk = q_chunk[q_read_pointer];
  assign head_id    = q_id[q_read_pointer];
  assign head_ready = head_valid && !head_error && q_ready[q_read_pointer];

  // DISPATCH
  localparam int HELD = 4;

  logic       data_busy;       // a data burst has beats left to dispatch
  logic       line_busy;       // a line write has beats left on controller W
  logic [5:0] count;
  logic       partial;
  logic       partial_now;
  logic       staged_valid;
  logic       dispatch;
  logic       drop;
  logic       line_ready;      // a line write has its first beat ready
  logic       boundary;        // every beat ahead on controller W ends a burst
  logic       line_start;
  logic       line_aw;
  logic       first;
  logic       final_beat;
  logic       aw_owed;
  logic       data_aw;
  logic       owed_aw;
  logic [2:0] held_count;
  logic       held_space;
  logic       held_pop;
  logic       held_push;
  logic       direct;
  logic [HELD-1:0] held_first;
  logic [1:0]      held_read_pointer;

  assign first       = (count == 6'd0);
  assign final_beat  = (count == 6'd63);
  assign partial_now = partial || (w_strobe != 16'hFFFF);
  assign held_space  = (held_count != 3'(HELD));

  // A line write starts only when every beat of the burst before it has gone to controller W: the
  // held queue is empty between bursts, or its head is a first beat whose AW has not gone yet. A
  // line that is not full or urgent waits for a boundary at which a read beat holds the MAC pipeline
  // or no write beat could go.
  assign line_ready  = !line_busy && line_valid && line_first;
  assign boundary    = (held_count == 3'd0) ? !data_busy : (held_first[held_read_pointer] && aw_owed);
  assign line_start  = line_ready && !aw_full && boundary && (line_urgent || r_beat_valid || !(head_ready && w_valid));

  // Controller R beats have the MAC pipeline first. Write beats go on into the MAC pipeline while a
  // line write holds controller W, and wait in the held queue, so a line costs the pipeline a cycle
  // only while that queue is full.
  assign dispatch  = head_ready && w_valid && !r_beat_valid && held_space;
  assign drop      = head_valid && head_error && w_valid;
  assign line_take = line_valid && !staged_valid && (line_busy || line_start);
  assign w_pop     = dispatch || drop;
  assign q_pop     = (dispatch && final_beat) || (drop && w_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_busy <= 1'b0;
      line_busy <= 1'b0;
      count     <= '0;
      partial   <= 1'b0;
    end else begin
      if (dispatch) begin
        count     <= count + 1'b1;
        partial   <= partial_now && !final_beat;
        data_busy <= !final_beat;
      end
      if (line_take) begin
        line_busy <= !line_last;
      end
    end
  end

  assign wstart_valid    = dispatch && first;
  assign wstart_index    = head_index;
  assign wfinish_valid   = (dispatch && final_beat) || (drop && w_last);
  assign wfinish_index   = head_index;
  assign wfinish_partial = dispatch && partial_now;

  assign strobe_log_valid = dispatch && partial_now && !partial;
  assign strobe_log_info  = {CAUSE_STROBE, 1'b1, head_id, q_tensor[q_read_pointer], head_chunk};

  // CONTROLLER AW
  // The AW of a data burst whose first beat meets a line AW, or a full AW register, is owed and goes
  // out in a later cycle. Its first W beat waits in the held queue until then. While a full or
  // urgent line waits, the AW of a new burst is owed as well, so that the line goes ahead of that
  // burst once the beats of the burst before it have left the held queue. Otherwise continuous NoC W
  // would keep the held queue from ever emptying, and the line would wait until NoC W pauses.
  assign line_aw  = line_take && line_first;
  assign data_aw  = dispatch && first && !aw_full && !line_aw && !line_due;
  assign owed_aw  = aw_owed && !aw_full && !line_aw && !line_due;
  assign aw_valid = line_aw || data_aw || owed_aw;
  assign aw_data  = line_aw ? {line_id, line_address, 8'd3, 3'd4, 2'b01}
                            : {1'b0, head_id, head_chunk, 10'd0, 8'd63, 3'd4, 2'b01};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_owed <= 1'b0;
    end else if (dispatch && first && !data_aw) begin
      aw_owed <= 1'b1;
    end else if (owed_aw) begin
      aw_owed <= 1'b0;
    end
  end

  // HELD DATA BEATS
  logic [HELD-1:0][144:0] held_data;
  logic [1:0]             held_write_pointer;
  logic [144:0]           beat_word;

  assign beat_word = {w_data, (partial_now ? 16'd0 : w_strobe), final_beat};
  assign held_pop  = (held_count != 3'd0) && !staged_valid && !line_take &&
                     !(held_first[held_read_pointer] && aw_owed);
  assign direct    = dispatch && (held_count == 3'd0) && !staged_valid && !line_take && (!first || data_aw);
  assign held_push = dispatch && !direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write_pointer <= '0;
      held_read_pointer  <= '0;
      held_count         <= '0;
    end else begin
      if (held_push) begin
        held_write_pointer <= held_write_pointer + 1'b1;
      end
      if (held_pop) begin
        held_read_pointer <= held_read_pointer + 1'b1;
      end
      held_count <= held_count + 3'(held_push) - 3'(held_pop);
    end
  end

  for (genvar k = 0; k < HELD; k++) begin : g_held
    logic [144:0] held_data_q;
    logic         held_first_q;
    logic         held_clk;

    mie_clock_gate u_gate (
      .clk       (clk),
      .enable    (held_push && (held_write_pointer == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_data_q  <= beat_word;
      held_first_q <= first;
    end

    assign held_data[k]  = held_data_q;
    assign held_first[k] = held_first_q;
  end

  // CONTROLLER W WITH ONE STAGING REGISTER
  // The staging register keeps mc_wready off the dispatch decision.
  logic         push;
  logic [144:0] push_data;
  logic [144:0] staged_data;

  assign push      = line_take || held_pop || direct;
  assign push_data = line_take ? {line_data, line_strobe, line_last}
                               : (held_pop ? held_data[held_read_pointer] : beat_word);
  assign mcw_valid = staged_valid || push;
  assign mcw_data  = staged_valid ? staged_data : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= staged_valid ? !mcw_ready : (push && !mcw_ready);
    end
  end

  logic staged_clk;

  mie_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (!staged_valid && push && !mcw_ready),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data <= push_data;
  end

  // MAC PIPELINE FEED
  assign beat_valid   = r_beat_valid || dispatch;
  assign beat_context = r_beat_valid ? r_beat_context : head_index;
  assign beat_index   = r_beat_valid ? r_beat_index : count;
  assign beat_slot    = r_beat_valid ? r_beat_slot : q_key_slot[q_read_pointer];
  assign beat_last    = r_beat_valid ? r_beat_last : final_beat;
  assign beat_data    = r_beat_valid ? r_beat_data : w_data;

  // TAG PIPELINE
  logic [4:1]      t_valid;
  logic [4:1]      t_store;
  logic [4:1][4:0] t_index;
  logic [4:1][3:0] t_slot;
  logic [4:1][2:0] t_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= '0;
    end else begin
      t_valid <= {t_valid[3:1], dispatch && final_beat};
    end
  end

  always_ff @(posedge clk) begin
    t_store[1]  <= !partial_now;
    t_index[1]  <= head_index;
    t_slot[1]   <= q_slot[q_read_pointer];
    t_offset[1] <= head_chunk[2:0];
    for (int k = 2; k <= 4; k++) begin
      t_store[k]  <= t_store[k-1];
      t_index[k]  <= t_index[k-1];
      t_slot[k]   <= t_slot[k-1];
      t_offset[k] <= t_offset[k-1];
    end
  end

  assign tag_write_valid  = t_valid[4];
  assign tag_write_store  = t_store[4];
  assign tag_write_slot   = t_slot[4];
  assign tag_write_offset = t_offset[4];
  assign tag_write_data   = tag;
  assign tag_done_valid   = t_valid[4] && t_store[4];
  assign tag_done_index   = t_index[4];

  // CONTROLLER B
  assign line_b_valid = mcb_valid && mcb_id[6];
  assign line_b_slot  = mcb_id[3:0];
  assign line_b_resp  = mcb_resp;
  assign mcb_take     = mcb_valid && !mcb_id[6] && mcb_match;
  assign mcb_pop      = line_b_valid || mcb_take;

  // NOC B
  // A response is loaded only into an empty register, so noc_bready reaches no table state.
  assign nocb_space = !nocb_full;

  // ERROR LOG OF DATA WRITE RESPONSES
  logic       log_pending;
  logic [5:0] log_id;
  logic [4:0] log_context;
  logic       new_error;

  assign new_error    = mcb_take && (mcb_resp != 2'b00);
  assign lookup_valid = log_pending;
  assign lookup_index = log_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_pending <= 1'b0;
    end else if (new_error && (!log_pending || lookup_grant)) begin
      log_pending <= 1'b1;
    end else if (lookup_grant) begin
      log_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_error && (!log_pending || lookup_grant)) begin
      log_id      <= mcb_id[5:0];
      log_context <= mcb_index;
    end
  end

  always_comb begin
    if (lookup_grant) begin
      b_log_valid = 1'b1;
      b_log_info  = {CAUSE_WRITE, 1'b1, log_id, lookup_tensor, lookup_chunk};
    end else begin
      b_log_valid = new_error && log_pending;
      b_log_info  = {CAUSE_WRITE, 1'b1, mcb_id[5:0], 9'd0, 22'd0};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(claim_push && !write_space)) else $error("mie_write_path: push into a full write queue");
      assert (!(w_last_taken && (w_credit == 4'd0))) else $error("mie_write_path: W beat taken before its AW");
      assert (!t_valid[4] || (tag_valid && (tag_context == t_index[4])))
        else $error("mie_write_path: tag missing for a write");
      assert (!(held_push && !held_space)) else $error("mie_write_path: push into a full held queue");
      assert (!(line_take && held_pop)) else $error("mie_write_path: two beats for controller W");
      assert (!(line_busy && !line_valid)) else $error("mie_write_path: line write beats not back to back");
      assert (!(aw_valid && aw_full)) else $error("mie_write_path: push into a full AW register");
    end
  end

endmodule
