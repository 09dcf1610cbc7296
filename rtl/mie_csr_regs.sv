// Register map, command handshake and error log in the core clock domain.
module mie_csr_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              link_up,
  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [13:0]       request_address,
  input  logic [31:0]       request_data,
  output logic              response_toggle,
  output logic              response_error,
  output logic [31:0]       response_data,
  output logic              interrupt_pending,
  output logic              command_valid,
  input  logic              command_ready,
  output logic [3:0]        command_op,
  output logic [8:0]        command_tensor,
  output logic              command_slot,
  output logic [4:0]        command_index,
  input  logic              command_done,
  output logic [21:0]       stage_base,
  output logic [21:0]       stage_length,
  output logic [55:0]       stage_version,
  output logic [127:0]      stage_key,
  output logic [255:0]      stage_powers,
  output logic [25:0]       mac_base,
  output logic [15:0]       flush_time,
  input  logic [4:0]        error_valid,
  input  logic [4:0][41:0]  error_info,
  input  logic [5:0]        contexts_in_use,
  input  logic [1:0]        key_valid
);

  // WORD ADDRESSES
  localparam logic [13:0] ID_WORD          = 14'h00;
  localparam logic [13:0] STATUS_WORD      = 14'h01;
  localparam logic [13:0] MAC_BASE_WORD    = 14'h02;
  localparam logic [13:0] FLUSH_TIME_WORD  = 14'h03;
  localparam logic [13:0] IRQ_STATUS_WORD  = 14'h04;
  localparam logic [13:0] IRQ_ENABLE_WORD  = 14'h05;
  localparam logic [13:0] ERR_COUNT_WORD   = 14'h08;
  localparam logic [13:0] ERR_INFO0_WORD   = 14'h09;
  localparam logic [13:0] ERR_INFO1_WORD   = 14'h0a;
  localparam logic [13:0] ERR_INFO2_WORD   = 14'h0b;
  localparam logic [13:0] ERR_CLEAR_WORD   = 14'h0c;
  localparam logic [13:0] STAGE_FIRST_WORD = 14'h10;
  localparam logic [13:0] COMMAND_WORD     = 14'h20;

  localparam logic [31:0] ID_VALUE = 32'h4d494501;

  typedef enum logic [1:0] {
    IDLE,
    COMMAND_WAIT,
    COMMAND_ISSUE
  } state_t;

  state_t       state;
  logic         request_seen;
  logic         take;
  logic         stage_write;
  logic         take_command;
  logic         command_known;
  logic         finish;
  logic         drop;
  logic         busy;
  logic         command_clk;
  logic [31:0]  read_data;

  logic         irq_status;
  logic         irq_enable;
  logic [15:0]  error_count;
  logic         info_valid;
  logic [41:0]  info;
  logic         error_any;
  logic [2:0]   error_number;
  logic [41:0]  error_first;
  logic         logged_any;
  logic [2:0]   logged_number;
  logic [41:0]  logged_first;
  logic [16:0]  error_sum;
  logic [15:0]  error_count_next;
  logic         error_clear;

  logic [15:0][31:0] stage;

  // CORE RESET
  // The core reset arrives late at its port and is decoded here into the handshake and the
  // staging gates, so the register file takes it through a register. It leaves reset a cycle
  // after the engine, and an access in that cycle waits for the next.
  logic core_up;

  always_ff @(posedge clk) begin
    core_up <= rst_n;
  end

  // REQUEST HANDSHAKE
  // The toggles belong to the AXI4-Lite side, so a core reset leaves them and
  // only a cfg reset (link_up low) clears them. An access cut off by a cfg
  // reset then finishes with both toggles at zero, which gives no response. With no command in
  // progress the response toggle follows the request seen, which an answered access has left equal;
  // so toggles that power-up left apart are brought together.
  // A staging write waits while a command runs, which still reads the staging registers.
  assign stage_write = request_write && request_address[13:4] == STAGE_FIRST_WORD[13:4];
  assign take = core_up && link_up && state == IDLE && request_toggle != request_seen && !(stage_write && busy);
  assign take_command = take && request_write && request_address == COMMAND_WORD;
  assign command_known = command_op >= 4'd1 && command_op <= 4'd6;
  assign finish = (state == COMMAND_ISSUE && command_ready) || (state == COMMAND_WAIT && !busy && !command_known);
  assign drop = !core_up && state != IDLE;

  always_ff @(posedge clk) begin
    if (!link_up) begin
      request_seen    <= 1'b0;
      response_toggle <= 1'b0;
    end else if (take) begin
      request_seen <= request_toggle;
      if (!take_command) begin
        response_toggle <= request_toggle;
      end
    end else if (finish || drop || state == IDLE) begin
      response_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      response_data  <= read_data;
      response_error <= 1'b0;
    end else if (finish || drop) begin
      response_data  <= '0;
      response_error <= drop;
    end
  end

  // COMMAND
  always_ff @(posedge clk) begin
    if (!core_up) begin
      state         <= IDLE;
      command_valid <= 1'b0;
      busy          <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_command) begin
            state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (!busy && command_known) begin
            state         <= COMMAND_ISSUE;
            command_valid <= 1'b1;
          end else if (!busy) begin
            state <= IDLE;
          end
        end
        default: begin
          if (command_ready) begin
            state         <= IDLE;
            command_valid <= 1'b0;
          end
        end
      endcase
      if (command_valid && command_ready) begin
        busy <= !command_done;
      end else if (command_done) begin
        busy <= 1'b0;
      end
    end
  end

  mie_clock_gate command_gate (
    .clk       (clk),
    .enable    (take_command),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op     <= request_data[3:0];
    command_tensor <= request_data[12:4];
    command_slot   <= request_data[16];
    command_index  <= request_data[24:20];
  end

  // STAGING REGISTERS
  // Each register has its own gate, opened by its write and by core reset,
  // which clears it.
  for (genvar i = 0; i < 16; i++) begin : g_stage
    logic        stage_clk;
    logic [31:0] word;

    mie_clock_gate stage_gate (
      .clk       (clk),
      .enable    (!core_up || (take && request_write && request_address == STAGE_FIRST_WORD + 14'(i))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word <= core_up ? request_data : 32'd0;
    end

    assign stage[i] = word;
  end

  assign stage_base = stage[0][21:0];
  assign stage_length = stage[1][21:0];
  assign stage_version = {stage[3][23:0], stage[2]};
  assign stage_key = {stage[4], stage[5], stage[6], stage[7]};
  assign stage_powers = {stage[15], stage[14], stage[13], stage[12], stage[11], stage[10], stage[9], stage[8]};

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!core_up) begin
      mac_base   <= '0;
      flush_time <= 16'd256;
      irq_enable <= 1'b0;
    end else if (take && request_write) begin
      if (request_address == MAC_BASE_WORD) begin
        mac_base <= request_data[31:6];
      end
      if (request_address == FLUSH_TIME_WORD) begin
        flush_time <= request_data[15:0];
      end
      if (request_address == IRQ_ENABLE_WORD) begin
        irq_enable <= request_data[0];
      end
    end
  end

  // ERROR LOG
  always_comb begin
    error_number = '0;
    error_first = '0;
    for (int i = 4; i >= 0; i--) begin
      if (error_valid[i]) begin
        error_first = error_info[i];
      end
    end
    for (int i = 0; i < 5; i++) begin
      error_number = error_number + 3'(error_valid[i]);
    end
  end

  assign error_any = |error_valid;

  // The error sources arrive late in their cycle from all over the block, so they are logged
  // from a register a cycle later.
  always_ff @(posedge clk) begin
    if (!core_up) begin
      logged_any    <= 1'b0;
      logged_number <= '0;
    end else begin
      logged_any    <= error_any;
      logged_number <= error_number;
    end
  end

  always_ff @(posedge clk) begin
    logged_first <= error_first;
  end

  // The clear selects after the adder, to keep the reset and the register access off the carry.
  assign error_clear = take && request_write && request_address == ERR_CLEAR_WORD && request_data[0];
  assign error_sum = 17'(error_count) + 17'(logged_number);
  assign error_count_next = error_clear ? 16'(logged_number) : error_sum[16] ? 16'hffff : error_sum[15:0];

  always_ff @(posedge clk) begin
    if (!core_up) begin
      error_count <= '0;
      info_valid  <= 1'b0;
      info        <= '0;
      irq_status  <= 1'b0;
    end else begin
      error_count <= error_count_next;
      if (logged_any && (error_clear || !info_valid)) begin
        info_valid <= 1'b1;
        info       <= logged_first;
      end else if (error_clear) begin
        info_valid <= 1'b0;
        info       <= '0;
      end
      if (logged_any) begin
        irq_status <= 1'b1;
      end else if (take && request_write && request_address == IRQ_STATUS_WORD && request_data[0]) begin
        irq_status <= 1'b0;
      end
    end
  end

  assign interrupt_pending = irq_status && irq_enable;

  // READ DATA
  always_comb begin
    read_data = '0;
    case (request_address)
      ID_WORD:         read_data = ID_VALUE;
      STATUS_WORD:     read_data = {14'd0, key_valid, 6'd0, contexts_in_use, 3'd0, busy || command_valid};
      MAC_BASE_WORD:   read_data = {mac_base, 6'd0};
      FLUSH_TIME_WORD: read_data = {16'd0, flush_time};
      IRQ_STATUS_WORD: read_data = {31'd0, irq_status};
      IRQ_ENABLE_WORD: read_data = {31'd0, irq_enable};
      ERR_COUNT_WORD:  read_data = {16'd0, error_count};
      ERR_INFO0_WORD:  read_data = {info_valid, 19'd0, info[37:31], 1'b0, info[41:38]};
      ERR_INFO1_WORD:  read_data = {10'd0, info[21:0]};
      ERR_INFO2_WORD:  read_data = {23'd0, info[30:22]};
      14'h10:          read_data = {10'd0, stage[0][21:0]};
      14'h11:          read_data = {10'd0, stage[1][21:0]};
      14'h12:          read_data = stage[2];
      14'h13:          read_data = {8'd0, stage[3][23:0]};
      14'h14:          read_data = stage[4];
      14'h15:          read_data = stage[5];
      14'h16:          read_data = stage[6];
      14'h17:          read_data = stage[7];
      14'h18:          read_data = stage[8];
      14'h19:          read_data = stage[9];
      14'h1a:          read_data = stage[10];
      14'h1b:          read_data = stage[11];
      14'h1c:          read_data = stage[12];
      14'h1d:          read_data = stage[13];
      14'h1e:          read_data = stage[14];
      14'h1f:          read_data = stage[15];
      default:         read_data = '0;
    endcase
  end

endmodule
