// Unit testbench of the MAC pipeline with interleaved contexts against a Horner reference.
`timescale 1ns / 1ps
module mie_mac_pipe_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         beat_valid = 1'b0;
  logic [4:0]   beat_context = '0;
  logic [5:0]   beat_index = '0;
  logic         beat_slot = 1'b0;
  logic         beat_last = 1'b0;
  logic [127:0] beat_data = '0;
  logic         tag_valid;
  logic [4:0]   tag_context;
  logic [63:0]  tag;
  logic         pad_write_valid = 1'b0;
  logic [4:0]   pad_write_context = '0;
  logic [63:0]  pad_write_data = '0;
  logic         powers_write_valid = 1'b0;
  logic [5:0]   powers_write_address = '0;
  logic [255:0] powers_write_data = '0;

  logic [63:0]  keys [2];
  logic [127:0] chunk_data [32][64];
  logic [63:0]  chunk_pad [32];
  logic         chunk_slot [32];
  int           next_beat [32];
  bit           active [32];
  bit           waiting [32];
  logic [68:0]  expected [$];
  int           due [$];
  int           cycle = 0;
  int           errors = 0;
  int           tags = 0;
  int           chunks = 0;
  int           open_contexts [$];

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mie_mac_pipe dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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

  // GF(2^64) REFERENCE
  function automatic logic [63:0] field_multiply(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] result;
    result = '0;
    for (int i = 63; i >= 0; i--) begin
      result = {result[62:0], 1'b0} ^ (result[63] ? 64'h1b : 64'h0);
      if (b[i]) begin
        result = result ^ a;
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] reference_tag(input int context_index);
    logic [63:0] sum;
    logic [63:0] word;
    sum = '0;
    for (int i = 0; i < 128; i++) begin
      word = chunk_data[context_index][i / 2][64 * (i % 2) +: 64];
      sum = field_multiply(sum ^ word, keys[chunk_slot[context_index]]);
    end
    return sum ^ chunk_pad[context_index];
  endfunction

  // Writes H^1 to H^128 of a slot into the key-power store, four to a word.
  task automatic load_powers(input logic slot, input logic [63:0] key);
    logic [63:0] powers [129];
    keys[slot] = key;
    powers[1] = key;
    for (int i = 2; i <= 128; i++) begin
      powers[i] = field_multiply(powers[i - 1], key);
    end
    for (int k = 0; k < 32; k++) begin
      @(negedge clk);
      powers_write_valid = 1'b1;
      powers_write_address = {slot, 5'(k)};
      powers_write_data = {powers[125 - 4 * k], powers[126 - 4 * k], powers[127 - 4 * k], powers[128 - 4 * k]};
    end
    @(negedge clk);
    powers_write_valid = 1'b0;
  endtask

  // Starts a chunk on a free context and writes its pad in this cycle.
  function automatic bit start_chunk(input logic slot, input bit fixed_data);
    int context_index;
    context_index = -1;
    for (int tries = 0; tries < 64 && context_index < 0; tries++) begin
      int candidate;
      candidate = $urandom_range(0, 31);
      if (!active[candidate] && !waiting[candidate]) begin
        context_index = candidate;
      end
    end
    if (context_index < 0) begin
      return 1'b0;
    end
    for (int b = 0; b < 64; b++) begin
      chunk_data[context_index][b] = fixed_data ? '1 : {$urandom, $urandom, $urandom, $urandom};
    end
    chunk_pad[context_index] = fixed_data ? '1 : {$urandom, $urandom};
    chunk_slot[context_index] = slot;
    next_beat[context_index] = 0;
    active[context_index] = 1'b1;
    pad_write_valid = 1'b1;
    pad_write_context = 5'(context_index);
    pad_write_data = chunk_pad[context_index];
    chunks++;
    return 1'b1;
  endfunction

  // Presents the next beat of a context in this cycle.
  task automatic send_beat(input int context_index);
    beat_valid = 1'b1;
    beat_context = 5'(context_index);
    beat_index = 6'(next_beat[context_index]);
    beat_slot = chunk_slot[context_index];
    beat_last = next_beat[context_index] == 63;
    beat_data = chunk_data[context_index][next_beat[context_index]];
    if (beat_last) begin
      active[context_index] = 1'b0;
      waiting[context_index] = 1'b1;
      expected.push_back({5'(context_index), reference_tag(context_index)});
      due.push_back(cycle + 4);
    end
    next_beat[context_index]++;
  endtask

  task automatic idle_cycle();
    @(negedge clk);
    beat_valid = 1'b0;
    pad_write_valid = 1'b0;
  endtask

  // One chunk at a time, a beat every cycle.
  task automatic run_back_to_back(input int count, input bit fixed_data);
    for (int n = 0; n < count; n++) begin
      int context_index;
      idle_cycle();
      void'(start_chunk(1'(n), fixed_data));
      context_index = pad_write_context;
      for (int b = 0; b < 64; b++) begin
        send_beat(context_index);
        idle_cycle();
      end
    end
  endtask

  // Up to a given number of chunks open, a random one served each cycle.
  task automatic run_interleaved(input int count, input int open_limit, input int bubble_percent);
    int started;
    started = 0;
    while (started < count || open_contexts.size() > 0) begin
      idle_cycle();
      open_contexts = {};
      for (int i = 0; i < 32; i++) begin
        if (active[i]) open_contexts.push_back(i);
      end
      if (started < count && open_contexts.size() < open_limit && $urandom_range(0, 3) == 0) begin
        if (start_chunk(1'($urandom_range(0, 1)), 1'b0)) begin
          started++;
          open_contexts.push_back(int'(pad_write_context));
        end
      end
      if (open_contexts.size() > 0 && $urandom_range(0, 99) >= bubble_percent) begin
        send_beat(open_contexts[$urandom_range(0, open_contexts.size() - 1)]);
      end
    end
  endtask

  // Two chunks served in strict alternation.
  task automatic run_alternating(input int count);
    for (int n = 0; n < count; n++) begin
      int first;
      int second;
      idle_cycle();
      void'(start_chunk(1'b0, 1'b0));
      first = pad_write_context;
      idle_cycle();
      void'(start_chunk(1'b1, 1'b0));
      second = pad_write_context;
      for (int b = 0; b < 128; b++) begin
        send_beat(b % 2 == 0 ? first : second);
        idle_cycle();
      end
    end
  endtask

  task automatic drain();
    repeat (8) idle_cycle();
  endtask

  // TAG CHECK
  always @(posedge clk) begin : check
    logic [68:0] head;
    if (rst_n) begin
      head = expected.size() > 0 ? expected[0] : '0;
      if (due.size() > 0 && due[0] == cycle) begin
        if (!tag_valid) begin
          $display("BENCH FAIL no tag in cycle %0d", cycle);
          errors++;
        end else if ({tag_context, tag} !== head) begin
          $display("BENCH FAIL tag %h context %0d, expected %h", tag, tag_context, head);
          errors++;
        end
        waiting[head[68:64]] = 1'b0;
        void'(expected.pop_front());
        void'(due.pop_front());
        tags++;
      end else if (tag_valid) begin
        $display("BENCH FAIL unexpected tag in cycle %0d", cycle);
        errors++;
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    load_powers(1'b0, {$urandom, $urandom});
    load_powers(1'b1, '1);

    if ($test$plusargs("quick")) begin
      run_back_to_back(1, 1'b1);
      drain();
      run_alternating(1);
      drain();
      run_interleaved(6, 4, 20);
      drain();
    end else begin
      run_back_to_back(3, 1'b1);
      drain();
      run_back_to_back(4, 1'b0);
      drain();
      run_alternating(3);
      drain();
      run_interleaved(24, 4, 0);
      drain();
      run_interleaved(24, 8, 30);
      drain();

      // new key powers while the pipeline is idle
      load_powers(1'b1, {$urandom, $urandom});
      run_interleaved(12, 3, 10);
      drain();
    end

    // a reset drops the beats in flight and gives no tag
    idle_cycle();
    void'(start_chunk(1'b0, 1'b0));
    for (int b = 0; b < 64; b++) begin
      send_beat(int'(pad_write_context));
      idle_cycle();
      pad_write_valid = 1'b0;
      if (b == 60) begin
        rst_n = 1'b0;
      end
    end
    expected.delete();
    due.delete();
    repeat (4) idle_cycle();
    rst_n = 1'b1;
    repeat (8) begin
      idle_cycle();
      if (tag_valid) begin
        $display("BENCH FAIL tag after reset");
        errors++;
      end
    end

    if (tags != chunks - 1) begin
      $display("BENCH FAIL %0d tags for %0d chunks", tags, chunks);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
