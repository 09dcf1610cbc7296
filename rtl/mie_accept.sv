// Acceptance of NoC requests and csr commands, one at a time and in order.
module mie_accept (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // NOC AR HEAD
  input  logic         ar_valid,
  output logic         ar_pop,
  input  logic [5:0]   ar_id,
  input  logic [31:0]  ar_address,
  input  logic [7:0]   ar_length,
  input  logic [2:0]   ar_size,
  input  logic [1:0]   ar_burst,
  input  logic [38:0]  ar_user,

  // NOC AW HEAD
  input  logic         aw_valid,
  output logic         aw_pop,
  input  logic [5:0]   aw_id,
  input  logic [31:0]  aw_address,
  input  logic [7:0]   aw_length,
  input  logic [2:0]   aw_size,
  input  logic [1:0]   aw_burst,
  input  logic [38:0]  aw_user,

  // DESCRIPTOR READ
  output logic         desc_read_valid,
  output logic [8:0]   desc_read_tensor,
  input  logic         desc_tensor_valid,
  input  logic [21:0]  desc_base,
  input  logic [21:0]  desc_length,
  input  logic         desc_slot,

  // CLAIM
  output logic         claim_fire,
  output logic         claim_waiting,
  output logic         claim_write,
  output logic         claim_error,
  output logic [21:0]  claim_chunk,
  output logic [8:0]   claim_tensor,
  output logic [7:0]   claim_layer,
  output logic [21:0]  claim_chunk_index,
  output logic [5:0]   claim_id,
  output logic [7:0]   claim_length,
  output logic [21:0]  next_chunk,
  output logic [5:0]   next_id,
  input  logic         entry_free,
  input  logic         slot_ok,
  input  logic         pad_space,
  input  logic         write_space,

  // CSR COMMANDS
  output logic         requests_allowed,
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [3:0]   command_op,
  input  logic [8:0]   command_tensor,
  input  logic         command_slot,
  input  logic [4:0]   command_index,
  output logic         command_done,
  input  logic [21:0]  stage_base,
  input  logic [21:0]  stage_length,
  input  logic [55:0]  stage_version,
  input  logic [127:0] stage_key,
  input  logic [255:0] stage_powers,

  // DRAIN
  output logic [8:0]   drain_tensor,
  input  logic         tensor_busy,
  input  logic         table_empty,
  input  logic         lines_idle,
  output logic         flush_request,

  // TENSOR TABLE COMMANDS
  output logic         tensor_command_valid,
  output logic [3:0]   tensor_command_op,
  output logic [8:0]   tensor_command_tensor,
  output logic         tensor_command_slot,
  output logic [21:0]  tensor_command_base,
  output logic [21:0]  tensor_command_length,
  output logic [55:0]  tensor_command_version,
  input  logic         tensor_command_done,
  input  logic         tensor_command_failed,

  // KEYS
  output logic         key_load_valid,
  output logic         key_load_slot,
  output logic [127:0] key_load_key,
  input  logic         key_load_done,
  output logic         powers_write_valid,
  output logic [5:0]   powers_write_address,
  output logic [255:0] powers_write_data,
  output logic [1:0]   key_valid,

  // ERROR LOG
  output logic         log_valid,
  output logic [41:0]  log_info
);

  localparam logic [3:0] OP_TENSOR_SET   = 4'd1;
  localparam logic [3:0] OP_TENSOR_CLEAR = 4'd2;
  localparam logic [3:0] OP_BUMP         = 4'd3;
  localparam logic [3:0] OP_KEY_LOAD     = 4'd4;
  localparam logic [3:0] OP_POWERS_WRITE = 4'd5;
  localparam logic [3:0] OP_FLUSH        = 4'd6;

  localparam logic [3:0] CAUSE_BURST   = 4'd1;
  localparam logic [3:0] CAUSE_TENSOR  = 4'd2;
  localparam logic [3:0] CAUSE_ADDRESS = 4'd3;
  localparam logic [3:0] CAUSE_KEY     = 4'd4;
  localparam logic [3:0] CAUSE_BUMP    = 4'd11;

  typedef enum logic [1:0] {
    COMMAND_WAIT,
    COMMAND_EXECUTE,
    COMMAND_FINISH
  } command_state_t;

  // STAGE A: ARBITRATION AND DESCRIPTOR READ
  logic       b_valid;
  logic       b_write;
  logic       c_valid;
  logic       c_write;
  logic [3:0] c_cause;
  logic       command_active;
  logic       prefer_write;
  logic       pick_read;
  logic       pick_write;
  logic       read_free;
  logic       write_free;

  assign read_free  = !(b_valid && !b_write) && !(c_valid && !c_write);
  assign write_free = !(b_valid && b_write) && !(c_valid && c_write);

  // A waiting command closes the NoC request ports, and the requests already taken there are
  // accepted ahead of it. No command is taken in a reset cycle, because the reset would drop it
  // after the handshake.
  assign requests_allowed = !command_valid && !command_active;
  assign command_ready    = rst_n && command_valid && !command_active && !ar_valid && !aw_valid &&
                            !b_valid && !c_valid;
  assign pick_write       = !command_active && aw_valid && write_free && (prefer_write || !(ar_valid && read_free));
  assign pick_read        = !command_active && ar_valid && read_free && !pick_write;

  assign desc_read_valid  = pick_read || pick_write;
  assign desc_read_tensor = pick_write ? aw_user[38:30] : ar_user[38:30];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid      <= 1'b0;
      b_write      <= 1'b0;
      prefer_write <= 1'b0;
    end else begin
      b_valid <= pick_read || pick_write;
      b_write <= pick_write;
      if (pick_read || pick_write) begin
        prefer_write <= pick_read;
      end
    end
  end

  // STAGE A REGISTERS
  // The picked request and the parts of its checks that need no descriptor are registered here,
  // so that stage B only compares against the descriptor.
  logic [5:0]  a_id;
  logic [31:0] a_address;
  logic [7:0]  a_length;
  logic [2:0]  a_size;
  logic [1:0]  a_burst;
  logic [38:0] a_user;
  logic        b_clk;
  logic [5:0]  b_id;
  logic [21:0] b_chunk;
  logic [38:0] b_user;
  logic [7:0]  b_length;
  logic        b_burst_ok;
  logic [22:0] b_base;     // chunk number less chunk index, with borrow

  logic [22:0] ar_base;
  logic [22:0] aw_base;

  assign ar_base   = {1'b0, ar_address[31:10]} - {1'b0, ar_user[21:0]};
  assign aw_base   = {1'b0, aw_address[31:10]} - {1'b0, aw_user[21:0]};
  assign a_id      = pick_write ? aw_id : ar_id;
  assign a_address = pick_write ? aw_address : ar_address;
  assign a_length  = pick_write ? aw_length : ar_length;
  assign a_size    = pick_write ? aw_size : ar_size;
  assign a_burst   = pick_write ? aw_burst : ar_burst;
  assign a_user    = pick_write ? aw_user : ar_user;

  mie_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (pick_read || pick_write),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_id       <= a_id;
    b_chunk    <= a_address[31:10];
    b_user     <= a_user;
    b_length   <= a_length;
    b_burst_ok <= (a_length == 8'd63) && (a_size == 3'd4) && (a_burst == 2'b01) && (a_address[9:0] == 10'd0);
    b_base     <= pick_write ? aw_base : ar_base;
  end

  // STAGE B: CHECKS
  logic       address_ok;
  logic       key_ok;
  logic [3:0] b_cause;

  assign address_ok = (b_base == {1'b0, desc_base}) && (b_user[21:0] < desc_length);
  assign key_ok     = key_valid[desc_slot];

  always_comb begin
    if (!b_burst_ok) begin
      b_cause = CAUSE_BURST;
    end else if (!desc_tensor_valid) begin
      b_cause = CAUSE_TENSOR;
    end else if (!address_ok) begin
      b_cause = CAUSE_ADDRESS;
    end else if (!key_ok) begin
      b_cause = CAUSE_KEY;
    end else begin
      b_cause = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_write <= 1'b0;
      c_cause <= '0;
    end else begin
      c_valid <= b_valid;
      c_write <= b_write;
      c_cause <= b_cause;
    end
  end

  // The claim compares start from a registered copy of the request, and the table compares its
  // payload against stage B a cycle early.
  assign next_chunk = b_chunk;
  assign next_id    = b_id;

  logic        c_clk;
  logic [5:0]  c_id;
  logic [21:0] c_chunk;
  logic [38:0] c_user;
  logic [7:0]  c_length;

  mie_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (b_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_id     <= b_id;
    c_chunk  <= b_chunk;
    c_user   <= b_user;
    c_length <= b_length;
  end

  // STAGE C: CLAIM
  logic claim_ok;

  assign claim_write       = c_write;
  assign claim_error       = (c_cause != 4'd0);
  assign claim_id          = c_id;
  assign claim_chunk       = c_chunk;
  assign claim_tensor      = c_user[38:30];
  assign claim_layer       = c_user[29:22];
  assign claim_chunk_index = c_user[21:0];
  assign claim_length      = c_length;

  assign claim_ok   = entry_free && (claim_error || (slot_ok && pad_space)) && (!c_write || write_space);
  assign claim_fire    = c_valid && claim_ok;
  assign claim_waiting = c_valid && (!entry_free || (!claim_error && !slot_ok));
  assign ar_pop     = claim_fire && !c_write;
  assign aw_pop     = claim_fire && c_write;

  // COMMANDS
  command_state_t command_state;
  logic [3:0] op;
  logic [8:0] command_tensor_q;
  logic       command_slot_q;
  logic [4:0] command_index_q;
  logic       drained;
  logic       drained_q;
  logic       tensor_op;
  logic       failed;

  assign tensor_op = (op == OP_TENSOR_SET) || (op == OP_TENSOR_CLEAR) || (op == OP_BUMP);

  always_comb begin
    case (op)
      OP_TENSOR_SET, OP_TENSOR_CLEAR, OP_BUMP: drained = !tensor_busy;
      OP_KEY_LOAD, OP_POWERS_WRITE:            drained = table_empty;
      OP_FLUSH:                                drained = lines_idle;
      default:                                 drained = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      command_state  <= COMMAND_WAIT;
      key_valid      <= '0;
      failed         <= 1'b0;
    end else begin
      failed <= 1'b0;
      if (command_ready) begin
        command_active <= 1'b1;
        command_state  <= COMMAND_WAIT;
      end else if (command_active) begin
        case (command_state)
          COMMAND_WAIT: begin
            if (drained_q) begin
              if (tensor_op || (op == OP_KEY_LOAD)) begin
                command_state <= COMMAND_EXECUTE;
              end else begin
                command_state <= COMMAND_FINISH;
              end
            end
          end
          COMMAND_EXECUTE: begin
            if (tensor_op && tensor_command_done) begin
              failed        <= tensor_command_failed;
              command_state <= COMMAND_FINISH;
            end
            if (!tensor_op && key_load_done) begin
              key_valid[command_slot_q] <= 1'b1;
              command_state             <= COMMAND_FINISH;
            end
          end
          default: begin
            command_active <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_ready) begin
      op               <= command_op;
      command_tensor_q <= command_tensor;
      command_slot_q   <= command_slot;
      command_index_q  <= command_index;
    end
  end

  // The drain test reaches every entry, so the command starts from its registered value. It is
  // cleared when a command is taken, because it then still belongs to the previous opcode. Nothing
  // new is accepted while a command waits, so a drain once seen stays done.
  logic start_execute;

  always_ff @(posedge clk) begin
    if (!rst_n || command_ready) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= drained;
    end
  end

  assign start_execute = command_active && (command_state == COMMAND_WAIT) && drained_q;

  assign drain_tensor  = command_tensor_q;
  // A command that the register map holds waits as well, behind the requests ahead of it.
  assign flush_request = command_valid || (command_active && (command_state != COMMAND_FINISH));
  assign command_done  = command_active && (command_state == COMMAND_FINISH);

  assign tensor_command_valid   = start_execute && tensor_op;
  assign tensor_command_op      = op;
  assign tensor_command_tensor  = command_tensor_q;
  assign tensor_command_slot    = command_slot_q;
  assign tensor_command_base    = stage_base;
  assign tensor_command_length  = stage_length;
  assign tensor_command_version = stage_version;

  assign key_load_valid       = start_execute && (op == OP_KEY_LOAD);
  assign key_load_slot        = command_slot_q;
  assign key_load_key         = stage_key;
  assign powers_write_valid   = start_execute && (op == OP_POWERS_WRITE);
  assign powers_write_address = {command_slot_q, command_index_q};
  assign powers_write_data    = stage_powers;

  // ERROR LOG
  always_comb begin
    if (failed) begin
      log_valid = 1'b1;
      log_info  = {CAUSE_BUMP, 1'b0, 6'd0, command_tensor_q, 22'd0};
    end else begin
      log_valid = claim_fire && claim_error;
      log_info  = {c_cause, c_write, claim_id, claim_tensor, claim_chunk};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_read && pick_write)) else $error("mie_accept: two picks in one cycle");
      assert (!(desc_read_valid && command_active)) else $error("mie_accept: descriptor read during a command");
    end
  end

endmodule
