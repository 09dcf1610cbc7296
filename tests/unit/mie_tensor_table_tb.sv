// Unit testbench of the tensor table: commands, both read ports and core reset.
`timescale 1ns / 1ps
module mie_tensor_table_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        desc_read_valid = 1'b0;
  logic [8:0]  desc_read_tensor = '0;
  logic        desc_tensor_valid;
  logic [21:0] desc_base;
  logic [21:0] desc_length;
  logic        desc_slot;
  logic        version_read_valid = 1'b0;
  logic [8:0]  version_read_tensor = '0;
  logic        version_read_ready;
  logic [55:0] version;
  logic        version_slot;
  logic        command_valid = 1'b0;
  logic [3:0]  command_op = '0;
  logic [8:0]  command_tensor = '0;
  logic        command_slot = 1'b0;
  logic [21:0] command_base = '0;
  logic [21:0] command_length = '0;
  logic [55:0] command_version = '0;
  logic        command_done;
  logic        command_failed;

  bit          model_valid [512];
  bit          model_written [512];
  logic [21:0] model_base [512];
  logic [21:0] model_length [512];
  logic        model_slot [512];
  logic [55:0] model_version [512];
  int          errors = 0;
  int          version_reads = 0;
  int          version_stalls = 0;

  always #0.5 clk = !clk;

  mie_tensor_table dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .desc_read_valid     (desc_read_valid),
    .desc_read_tensor    (desc_read_tensor),
    .desc_tensor_valid   (desc_tensor_valid),
    .desc_base           (desc_base),
    .desc_length         (desc_length),
    .desc_slot           (desc_slot),
    .version_read_valid  (version_read_valid),
    .version_read_tensor (version_read_tensor),
    .version_read_ready  (version_read_ready),
    .version             (version),
    .version_slot        (version_slot),
    .command_valid       (command_valid),
    .command_op          (command_op),
    .command_tensor      (command_tensor),
    .command_slot        (command_slot),
    .command_base        (command_base),
    .command_length      (command_length),
    .command_version     (command_version),
    .command_done        (command_done),
    .command_failed      (command_failed)
  );

  // VERSION PORT CHECK
  // A random version read is presented in every cycle; an accepted read is
  // checked in the next cycle against the model as it was when accepted.
  logic        version_pending = 1'b0;
  logic [8:0]  version_pending_tensor;
  logic [56:0] version_expected;

  always @(posedge clk) begin
    if (!rst_n) begin
      version_pending <= 1'b0;
    end else begin
      if (version_pending && model_written[version_pending_tensor]) begin
        if ({version_slot, version} !== version_expected) begin
          $display("BENCH FAIL version of tensor %0d is %h, expected %h", version_pending_tensor,
                   {version_slot, version}, version_expected);
          errors++;
        end
      end
      version_pending <= version_read_valid && version_read_ready;
      version_pending_tensor <= version_read_tensor;
      version_expected <= {model_slot[version_read_tensor], model_version[version_read_tensor]};
      if (version_read_valid && version_read_ready) version_reads++;
      if (version_read_valid && !version_read_ready) version_stalls++;
    end
  end

  always @(negedge clk) begin
    version_read_valid = 1'($urandom_range(0, 1));
    version_read_tensor = 9'($urandom_range(0, 15)) ^ (9'($urandom_range(0, 1)) << 8);
  end

  task automatic command(input logic [3:0] op, input logic [8:0] tensor, input int expected_cycles);
    int cycles;
    bit failed;
    @(negedge clk);
    command_valid = 1'b1;
    command_op = op;
    command_tensor = tensor;
    command_slot = 1'($urandom_range(0, 1));
    command_base = 22'($urandom);
    command_length = 22'($urandom);
    command_version = op == 4'd1 && $urandom_range(0, 3) == 0 ? '1 : 56'({$urandom, $urandom});
    @(negedge clk);
    command_valid = 1'b0;
    cycles = 1;
    while (!command_done) begin
      @(negedge clk);
      cycles++;
    end
    failed = command_failed;
    if (cycles != expected_cycles) begin
      $display("BENCH FAIL command %0d took %0d cycles", op, cycles);
      errors++;
    end
    case (op)
      4'd1: begin
        model_valid[tensor] = 1'b1;
        model_written[tensor] = 1'b1;
        model_base[tensor] = command_base;
        model_length[tensor] = command_length;
        model_slot[tensor] = command_slot;
        model_version[tensor] = command_version;
      end
      4'd2: model_valid[tensor] = 1'b0;
      4'd3: begin
        if (failed != !model_valid[tensor]) begin
          $display("BENCH FAIL bump of tensor %0d failed=%b", tensor, failed);
          errors++;
        end
        if (model_valid[tensor]) begin
          model_slot[tensor] = command_slot;
          model_version[tensor] = model_version[tensor] + 56'd1;
        end
      end
      default: ;
    endcase
  endtask

  task automatic check_descriptor(input logic [8:0] tensor);
    @(negedge clk);
    desc_read_valid = 1'b1;
    desc_read_tensor = tensor;
    @(negedge clk);
    desc_read_valid = 1'b0;
    if (desc_tensor_valid !== model_valid[tensor]) begin
      $display("BENCH FAIL tensor %0d valid %b", tensor, desc_tensor_valid);
      errors++;
    end
    if (model_written[tensor] && {desc_slot, desc_length, desc_base} !==
        {model_slot[tensor], model_length[tensor], model_base[tensor]}) begin
      $display("BENCH FAIL descriptor of tensor %0d", tensor);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // random commands on 32 tensors in both halves
    for (int i = 0; i < 32; i++) begin
      command(4'd1, 9'(i % 16) ^ (9'(i / 16) << 8), 1);
    end
    repeat (300) begin
      logic [8:0] tensor;
      logic [3:0] op;
      tensor = 9'($urandom_range(0, 15)) ^ (9'($urandom_range(0, 1)) << 8);
      op = 4'($urandom_range(1, 4));
      command(op, tensor, op == 4'd3 ? 3 : 1);
      check_descriptor(tensor);
      check_descriptor(tensor ^ 9'h100);
    end

    // a core reset clears every valid bit and keeps the words
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 512; i++) begin
      model_valid[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      check_descriptor(9'(i));
      check_descriptor(9'(i) ^ 9'h100);
    end
    command(4'd3, 9'd3, 3);
    command(4'd1, 9'd3, 1);
    command(4'd3, 9'd3, 3);
    check_descriptor(9'd3);

    if (version_stalls == 0 || version_reads < 500) begin
      $display("BENCH FAIL %0d version reads and %0d stalls", version_reads, version_stalls);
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
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
