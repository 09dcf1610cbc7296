// Controller R to NoC R forwarding, last-beat hold and verdict.
module mie_read_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONTROLLER R PINS
  input  logic [6:0]   mc_rid,
  input  logic [127:0] mc_rdata,
  input  logic [1:0]   mc_rresp,
  input  logic         mc_rlast,
  input  logic         mc_rvalid,
  output logic         mc_rready,

  // CONTEXT OF THE BEAT AT R0
  output logic         rbeat_valid,
  output logic         rbeat_last,
  output logic         rbeat_error,
  input  logic         rbeat_match,
  input  logic [4:0]   rbeat_context,
  input  logic [5:0]   rbeat_index,
  input  logic         rbeat_key_slot,
  input  logic [3:0]   rbeat_line_slot,
  input  logic [2:0]   rbeat_offset,
  input  logic         rbeat_resp_error,

  // MAC PIPELINE BEAT
  output logic [4:0]   beat_context,
  output logic [5:0]   beat_index,
  output logic         beat_slot,
  output logic [127:0] beat_data,

  // MAC LINE BEATS
  output logic         line_beat_valid,
  output logic [3:0]   line_beat_slot,
  output logic [127:0] line_beat_data,
  output logic         line_beat_error,
  input  logic [15:0]  fetch_error,

  // VERDICT
  output logic         verdict_read_valid,
  output logic [6:0]   verdict_read_address,
  input  logic [63:0]  verdict_mac,
  input  logic         tag_valid,
  input  logic [4:0]   tag_context,
  input  logic [63:0]  tag,

  // NOC R OUTPUT REGISTER
  output logic         r_valid,
  input  logic         r_ready,
  output logic [137:0] r_data,

  // RESPONSES DONE
  output logic         read_done_valid,
  output logic [4:0]   read_done_index,

  // ERROR READS
  output logic         error_read_space,
  input  logic         error_read_valid,
  input  logic [4:0]   error_read_index,
  input  logic [5:0]   error_read_id,
  input  logic [7:0]   error_read_length,

  // ERROR LOG
  output logic         lookup_valid,
  output logic [4:0]   lookup_index,
  input  logic         lookup_grant,
  input  logic [8:0]   lookup_tensor,
  input  logic [21:0]  lookup_chunk,
  output logic         log_valid,
  output logic [41:0]  log_info
);

  localparam int HOLD = 4;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [3:0] CAUSE_COMPARE = 4'd6;
  localparam logic [3:0] CAUSE_READ    = 4'd7;
  localparam logic [3:0] CAUSE_FETCH   = 4'd9;

  typedef enum logic [1:0] {
    NONE,
    DATA,
    RELEASE,
    ERROR
  } source_t;

  // R0
  logic         r0_valid;
  logic         r0_new;
  logic [6:0]   r0_id;
  logic [127:0] r0_data;
  logic [1:0]   r0_resp;
  logic         r0_last;
  logic         ready_q;
  logic         handshake;
  logic         r0_fresh_data;
  logic         r0_fresh_last;
  logic         r0_pending;    // a beat other than a last one waits in R0
  logic         r0_hold;

  assign handshake     = mc_rvalid && ready_q;
  assign r0_fresh_data = r0_valid && r0_new && !r0_id[6] && !r0_last;
  assign r0_fresh_last = r0_valid && r0_new && !r0_id[6] && r0_last;
  assign r0_pending    = r0_valid && !r0_id[6] && !r0_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_new   <= 1'b0;
    end else begin
      r0_valid <= handshake || r0_hold;
      r0_new   <= handshake;
    end
  end

  logic r0_clk;

  mie_clock_gate u_r0_gate (
    .clk       (clk),
    .enable    (handshake),
    .scan_en   (scan_en),
    .gated_clk (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_id   <= mc_rid;
    r0_data <= mc_rdata;
    r0_resp <= mc_rresp;
    r0_last <= mc_rlast;
  end

  assign mc_rready = ready_q;

  // BEAT TO THE MAC PIPELINE AND THE TABLE
  assign rbeat_valid  = r0_valid && r0_new && !r0_id[6];
  assign rbeat_last   = r0_last;
  assign rbeat_error  = (r0_resp != 2'b00);
  assign beat_context = rbeat_context;
  assign beat_index   = rbeat_index;
  assign beat_slot    = rbeat_key_slot;
  assign beat_data    = r0_data;

  assign line_beat_valid = r0_valid && r0_new && r0_id[6];
  assign line_beat_slot  = r0_id[3:0];
  assign line_beat_data  = r0_data;
  assign line_beat_error = (r0_resp != 2'b00);

  // SKID REGISTER
  logic         s_valid;
  logic [5:0]   s_id;
  logic [127:0] s_data;
  logic [1:0]   s_resp;

  // LAST-BEAT HOLD
  logic [HOLD-1:0][127:0] h_data;
  logic [HOLD-1:0][5:0]   h_id;
  logic [HOLD-1:0][1:0]   h_resp;
  logic [HOLD-1:0][4:0]   h_context;
  logic [HOLD-1:0]        h_verdict;
  logic [HOLD-1:0]        h_poison;
  logic [1:0]             h_write_pointer;
  logic [1:0]             h_read_pointer;
  logic [1:0]             h_verdict_pointer;
  logic [2:0]             h_count;
  logic                   h_ready;

  // R1 SLOT RESERVATION
  // Position p is the NoC R register load at the end of the cycle p cycles ahead. A beat
  // other than a last one takes position 0 or 1 when it reaches R0, a last beat 5 or 6.
  logic [7:0] reserved;
  logic [7:0] reserved_release;
  logic [1:0] owed_data;
  logic [2:0] owed_release;
  logic       take_0;
  logic       take_1;
  logic       take_5;
  logic       take_6;
  logic       slot0_valid;
  logic       slot0_release;

  assign take_0        = r0_fresh_data && !reserved[0];
  assign take_1        = r0_fresh_data && reserved[0];
  assign take_5        = r0_fresh_last && !reserved[5];
  assign take_6        = r0_fresh_last && reserved[5];
  assign slot0_valid   = reserved[0] || take_0;
  assign slot0_release = reserved[0] && reserved_release[0];

  // ERROR READ BEATS
  logic       e_active;
  logic [4:0] e_index;
  logic [5:0] e_id;
  logic [7:0] e_remaining;

  // SOURCE OF THE NOC R REGISTER
  source_t      source;
  logic data_head;
  logic fire;

  assign data_head = s_valid || r0_pending;
  assign h_ready   = (h_count != 0) && h_verdict[h_read_pointer] &&
                     !(s_valid && (s_id == h_id[h_read_pointer])) &&
                     !(r0_pending && (r0_id[5:0] == h_id[h_read_pointer]));

  always_comb begin
    if (slot0_valid && !slot0_release && data_head) begin
      source = DATA;
    end else if (slot0_valid && slot0_release && h_ready) begin
      source = RELEASE;
    end else if ((owed_data != 0) && data_head) begin
      source = DATA;
    end else if ((owed_release != 0) && h_ready) begin
      source = RELEASE;
    end else if (!slot0_valid && (owed_data == 0) && (owed_release == 0) && e_active) begin
      source = ERROR;
    end else begin
      source = NONE;
    end
  end

  assign fire    = (source != NONE) && r_ready;
  assign r_valid = (source != NONE);

  always_comb begin
    case (source)
      RELEASE: r_data = {h_id[h_read_pointer], h_data[h_read_pointer], h_resp[h_read_pointer],
                         1'b1, h_poison[h_read_pointer]};
      ERROR:   r_data = {e_id, 128'd0, SLVERR, (e_remaining == 8'd0), 1'b0};
      default: r_data = s_valid ? {s_id, s_data, s_resp, 2'b00} : {r0_id[5:0], r0_data, r0_resp, 2'b00};
    endcase
  end

  // DATA BEATS
  logic pop_s;
  logic r0_direct;
  logic r0_to_s;

  assign pop_s     = fire && (source == DATA) && s_valid;
  assign r0_direct = fire && (source == DATA) && !s_valid;
  assign r0_to_s   = r0_pending && !r0_direct && (!s_valid || pop_s);
  assign r0_hold   = r0_pending && !r0_direct && !r0_to_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= r0_to_s || (s_valid && !pop_s);
    end
  end

  logic s_clk;

  mie_clock_gate u_s_gate (
    .clk       (clk),
    .enable    (r0_to_s),
    .scan_en   (scan_en),
    .gated_clk (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_id   <= r0_id[5:0];
    s_data <= r0_data;
    s_resp <= r0_resp;
  end

  // RESERVATION AND OWED SLOTS
  logic       missed_data;
  logic       missed_release;
  logic       extra_data;
  logic       extra_release;
  logic [7:0] reserved_next;
  logic [7:0] release_next;
  logic [1:0] owed_data_next;
  logic [2:0] owed_release_next;

  assign missed_data    = slot0_valid && !slot0_release && !(fire && (source == DATA));
  assign missed_release = slot0_valid && slot0_release && !(fire && (source == RELEASE));
  assign extra_data     = fire && (source == DATA) && !(slot0_valid && !slot0_release);
  assign extra_release  = fire && (source == RELEASE) && !(slot0_valid && slot0_release);

  // Position 0 is used or missed in this cycle, and the rest move one step closer.
  assign reserved_next = {1'b0, reserved[7:1]} | {2'b00, take_6, take_5, 3'b000, take_1};
  assign release_next  = {1'b0, reserved_release[7:1] & reserved[7:1]} | {2'b00, take_6, take_5, 4'b0000};

  assign owed_data_next    = owed_data + 2'(missed_data) - 2'(extra_data);
  assign owed_release_next = owed_release + 3'(missed_release) - 3'(extra_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved         <= '0;
      reserved_release <= '0;
      owed_data        <= '0;
      owed_release     <= '0;
    end else begin
      reserved         <= reserved_next;
      reserved_release <= release_next;
      owed_data        <= owed_data_next;
      owed_release     <= owed_release_next;
    end
  end

  // HOLD UPDATE
  logic       h_push;
  logic       h_pop;
  logic       verdict_write;
  logic       verdict_poison;
  logic [2:0] h_count_next;

  assign h_push       = r0_fresh_last;
  assign h_pop        = fire && (source == RELEASE);
  assign h_count_next = h_count + 3'(h_push) - 3'(h_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_write_pointer   <= '0;
      h_read_pointer    <= '0;
      h_verdict_pointer <= '0;
      h_count           <= '0;
      h_verdict         <= '0;
    end else begin
      h_count <= h_count_next;
      if (h_push) begin
        h_write_pointer <= h_write_pointer + 1'b1;
        h_verdict[h_write_pointer] <= 1'b0;
      end
      if (h_pop) begin
        h_read_pointer <= h_read_pointer + 1'b1;
      end
      if (verdict_write) begin
        h_verdict_pointer <= h_verdict_pointer + 1'b1;
        h_verdict[h_verdict_pointer] <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < HOLD; k++) begin : g_hold
    logic [127:0] h_data_q;
    logic [5:0]   h_id_q;
    logic [1:0]   h_resp_q;
    logic [4:0]   h_context_q;
    logic         hold_clk;

    mie_clock_gate u_gate (
      .clk       (clk),
      .enable    (h_push && (h_write_pointer == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      h_data_q    <= r0_data;
      h_id_q      <= r0_id[5:0];
      h_resp_q    <= r0_resp;
      h_context_q <= rbeat_context;
    end

    assign h_data[k]    = h_data_q;
    assign h_id[k]      = h_id_q;
    assign h_resp[k]    = h_resp_q;
    assign h_context[k] = h_context_q;
  end

  always_ff @(posedge clk) begin
    if (verdict_write) begin
      h_poison[h_verdict_pointer] <= verdict_poison;
    end
  end

  // READY FOR THE NEXT CONTROLLER BEAT
  // Each beat that may arrive next cycle must find its R1 position, and the beat now
  // arriving must be able to leave R0 even if NoC R stalls.
  logic       next_data;
  logic       next_last;
  logic       next_pending;
  logic       s_next;
  logic [2:0] free_next;
  logic       slot_ok;
  logic       space_ok;
  logic       hold_ok;

  assign next_data    = handshake && !mc_rid[6] && !mc_rlast;
  assign next_last    = handshake && !mc_rid[6] && mc_rlast;
  assign next_pending = next_data || r0_hold;
  assign s_next       = r0_to_s || (s_valid && !pop_s);
  assign free_next    = ~reserved_next[2:0];
  assign slot_ok      = next_data ? (free_next[0] ? (free_next[1] || free_next[2]) : free_next[2])
                                  : (free_next[1] || free_next[2]);
  assign space_ok     = !(s_next && next_pending);
  assign hold_ok      = (h_count_next + 3'(next_last)) < 3'(HOLD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= slot_ok && space_ok && hold_ok && (owed_data_next == 0) && (owed_release_next == 0);
    end
  end

  // VERDICT PIPELINE
  logic [4:1]      v_valid;
  logic [4:1][3:0] v_slot;
  logic [4:1][2:0] v_offset;
  logic [4:1]      v_read_error;
  logic [4:1]      v_fetch_error;
  logic [4:1][4:0] v_context;
  logic [4:1][5:0] v_id;
  logic            mismatch;
  logic [3:0]      verdict_cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= '0;
    end else begin
      v_valid <= {v_valid[3:1], r0_fresh_last};
    end
  end

  always_ff @(posedge clk) begin
    v_slot[1]        <= rbeat_line_slot;
    v_offset[1]      <= rbeat_offset;
    v_read_error[1]  <= rbeat_resp_error || rbeat_error;
    v_fetch_error[1] <= fetch_error[rbeat_line_slot];
    v_context[1]     <= rbeat_context;
    v_id[1]          <= r0_id[5:0];
    for (int k = 2; k <= 4; k++) begin
      v_slot[k]        <= v_slot[k-1];
      v_offset[k]      <= v_offset[k-1];
      v_read_error[k]  <= v_read_error[k-1];
      v_fetch_error[k] <= v_fetch_error[k-1];
      v_context[k]     <= v_context[k-1];
      v_id[k]          <= v_id[k-1];
    end
  end

  assign verdict_read_valid   = v_valid[3];
  assign verdict_read_address = {v_slot[3], v_offset[3]};
  assign mismatch             = (tag != verdict_mac);
  assign verdict_write        = v_valid[4];
  assign verdict_poison       = mismatch || v_read_error[4] || v_fetch_error[4];
  assign verdict_cause        = v_read_error[4] ? CAUSE_READ : (v_fetch_error[4] ? CAUSE_FETCH : CAUSE_COMPARE);

  // ERROR READ GENERATOR
  assign error_read_space = !e_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_active <= 1'b0;
    end else if (error_read_valid) begin
      e_active <= 1'b1;
    end else if (fire && (source == ERROR) && (e_remaining == 8'd0)) begin
      e_active <= 1'b0;
    end
  end

  logic e_clk;

  mie_clock_gate u_e_gate (
    .clk       (clk),
    .enable    (error_read_valid || (fire && (source == ERROR))),
    .scan_en   (scan_en),
    .gated_clk (e_clk)
  );

  always_ff @(posedge e_clk) begin
    if (error_read_valid) begin
      e_index     <= error_read_index;
      e_id        <= error_read_id;
      e_remaining <= error_read_length;
    end else begin
      e_remaining <= e_remaining - 1'b1;
    end
  end

  // The done event is registered, so noc_rready reaches no table state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_valid <= 1'b0;
    end else begin
      read_done_valid <= h_pop || (fire && (source == ERROR) && (e_remaining == 8'd0));
    end
  end

  always_ff @(posedge clk) begin
    read_done_index <= h_pop ? h_context[h_read_pointer] : e_index;
  end

  // ERROR LOG
  logic       log_pending;
  logic [3:0] log_cause;
  logic [5:0] log_id;
  logic [4:0] log_context;
  logic       new_error;

  assign new_error    = verdict_write && verdict_poison;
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
      log_cause   <= verdict_cause;
      log_id      <= v_id[4];
      log_context <= v_context[4];
    end
  end

  // A second failure while the first waits for the lookup is counted without its details. The
  // entry goes to the log from a register, to keep the tag compare off the log's priority.
  logic        log_next_valid;
  logic [41:0] log_next_info;

  always_comb begin
    if (lookup_grant) begin
      log_next_valid = 1'b1;
      log_next_info  = {log_cause, 1'b0, log_id, lookup_tensor, lookup_chunk};
    end else begin
      log_next_valid = new_error && log_pending;
      log_next_info  = {verdict_cause, 1'b0, v_id[4], 9'd0, 22'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= log_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_info <= log_next_info;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(handshake && r0_hold)) else $error("mie_read_return: MC R beat over a held beat");
      assert (!(take_1 && reserved[1])) else $error("mie_read_return: no NoC R position for a beat");
      assert (!(take_6 && reserved[6])) else $error("mie_read_return: no NoC R position for a last beat");
      assert (!(h_push && (h_count == 3'(HOLD)))) else $error("mie_read_return: push into a full hold buffer");
      assert (!(rbeat_valid && !rbeat_match)) else $error("mie_read_return: MC R beat of no read");
      assert (!v_valid[4] || (tag_valid && (tag_context == v_context[4])))
        else $error("mie_read_return: tag missing at the verdict");
      assert (!(verdict_write && (h_count == 0))) else $error("mie_read_return: verdict without a held beat");
    end
  end

endmodule
