// Two-entry receive buffer with READY from a flop.
module mie_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_allow,        // a transfer may be taken in the next cycle

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign push       = in_valid && ready_q;
  assign main_free  = !main_valid || out_ready;
  assign main_load  = main_free && (spare_valid || push);
  assign spare_load = push && !main_free;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid  <= spare_valid || push;
        spare_valid <= 1'b0;
        ready_q     <= in_allow;
      end else if (push) begin
        spare_valid <= 1'b1;
        ready_q     <= 1'b0;
      end else begin
        ready_q     <= !spare_valid && in_allow;
      end
    end
  end

  // PAYLOAD
  mie_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  mie_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && spare_valid)) else $error("mie_skid: push into a full buffer");
    end
  end

endmodule
