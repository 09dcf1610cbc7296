// Pad requests in acceptance order, with the version read at pad start.
module mie_pad_start (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CLAIMS
  input  logic         push,
  input  logic [4:0]   push_index,
  input  logic [8:0]   push_tensor,
  input  logic [7:0]   push_layer,
  input  logic [21:0]  push_chunk_index,
  output logic         space,

  // VERSION READ
  output logic         version_read_valid,
  output logic [8:0]   version_read_tensor,
  input  logic         version_read_ready,
  input  logic [55:0]  version,
  input  logic         version_slot,

  // PAD GENERATOR
  output logic         pad_request_valid,
  input  logic         pad_request_ready,
  output logic [4:0]   pad_request_context,
  output logic         pad_request_slot,
  output logic [127:0] pad_request_nonce,

  // STARTED
  output logic         started_valid,
  output logic [4:0]   started_index,
  output logic         started_slot
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    REQUEST
  } state_t;

  logic [DEPTH-1:0][4:0]  fifo_index;
  logic [DEPTH-1:0][8:0]  fifo_tensor;
  logic [DEPTH-1:0][7:0]  fifo_layer;
  logic [DEPTH-1:0][21:0] fifo_chunk_index;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   pop;
  state_t      state;
  logic [55:0] version_q;
  logic        slot_q;

  assign space = (count != 3'(DEPTH));

  // QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // The free place at the write pointer follows the claim, which keeps the claim off the gates.
  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic [4:0]  fifo_index_q;
    logic [8:0]  fifo_tensor_q;
    logic [7:0]  fifo_layer_q;
    logic [21:0] fifo_chunk_index_q;
    logic        queue_clk;

    mie_clock_gate u_gate (
      .clk       (clk),
      .enable    (space && (write_pointer == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      fifo_index_q       <= push_index;
      fifo_tensor_q      <= push_tensor;
      fifo_layer_q       <= push_layer;
      fifo_chunk_index_q <= push_chunk_index;
    end

    assign fifo_index[k]       = fifo_index_q;
    assign fifo_tensor[k]      = fifo_tensor_q;
    assign fifo_layer[k]       = fifo_layer_q;
    assign fifo_chunk_index[k] = fifo_chunk_index_q;
  end

  // SEQUENCE
  assign version_read_valid  = (state == IDLE) && (count != 0) && pad_request_ready;
  assign version_read_tensor = fifo_tensor[read_pointer];
  assign pad_request_valid   = (state == REQUEST);
  assign pad_request_context = fifo_index[read_pointer];
  assign pad_request_slot    = slot_q;
  assign pad_request_nonce   = {version_q, fifo_tensor[read_pointer], fifo_layer[read_pointer],
                                fifo_chunk_index[read_pointer], 33'd0};
  assign pop                 = pad_request_valid && pad_request_ready;
  assign started_valid       = pop;
  assign started_index       = fifo_index[read_pointer];
  assign started_slot        = slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (version_read_valid && version_read_ready) begin
            state <= READ;
          end
        end
        READ: begin
          state <= REQUEST;
        end
        default: begin
          if (pop) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic version_clk;

  mie_clock_gate u_version_gate (
    .clk       (clk),
    .enable    (state == READ),
    .scan_en   (scan_en),
    .gated_clk (version_clk)
  );

  always_ff @(posedge version_clk) begin
    version_q <= version;
    slot_q    <= version_slot;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !space)) else $error("mie_pad_start: push into a full queue");
    end
  end

endmodule
