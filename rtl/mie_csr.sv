// AXI4-Lite slave on cfg_clk that passes each access to the core-side register map.
module mie_csr (
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [15:0]       csr_awaddr,
  input  logic [2:0]        csr_awprot,
  input  logic              csr_awvalid,
  output logic              csr_awready,
  input  logic [31:0]       csr_wdata,
  input  logic [3:0]        csr_wstrb,
  input  logic              csr_wvalid,
  output logic              csr_wready,
  output logic [1:0]        csr_bresp,
  output logic              csr_bvalid,
  input  logic              csr_bready,
  input  logic [15:0]       csr_araddr,
  input  logic [2:0]        csr_arprot,
  input  logic              csr_arvalid,
  output logic              csr_arready,
  output logic [31:0]       csr_rdata,
  output logic [1:0]        csr_rresp,
  output logic              csr_rvalid,
  input  logic              csr_rready,
  output logic              csr_irq,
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

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        link_up;
  logic        accepting;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [13:0] aw_address;
  logic [31:0] w_data;
  logic [13:0] ar_address;
  logic        write_sent;
  logic        read_sent;
  logic        request_toggle;
  logic        response_seen;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic        response_arrived;
  logic        interrupt_pending;
  logic        core_seen;         // core_rst_n at the last cfg_clk edge
  logic        carry;             // handshaken write still owed to the core
  logic        transfer_whole;    // the transfer flops hold a state that accesses can reach
  logic        orphan;            // responses of the carried accesses are dropped

  // Protection, strobes and the byte offset are not used by the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{csr_awprot, csr_arprot, csr_wstrb, csr_awaddr[1:0], csr_araddr[1:0]};

  // LINK STATE
  // READY outputs follow both resets from a flop, so they fall at the first
  // cfg_clk edge of either reset and rise at the first edge after it. A write
  // whose AW and W were both taken before a cfg reset is still carried to the
  // core, so the link stays up until it has been answered there. The core reset port arrives late,
  // so the carry reads it from a register rather than on the reset of every csr flop. Only a whole
  // transfer state is carried: at most one access with the core, and the toggles apart exactly when
  // one is. Power-up flops that are not whole are cleared by the cfg reset like any others.
  assign transfer_whole = !(write_sent && read_sent)
                          && ((write_sent || read_sent) == (request_toggle != response_seen));
  assign carry = core_seen && transfer_whole && (write_sent || (aw_held && w_held && !csr_bvalid));

  always_ff @(posedge cfg_clk) begin
    core_seen <= core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      link_up   <= carry;
      accepting <= 1'b0;
    end else begin
      link_up   <= 1'b1;
      accepting <= core_rst_n;
    end
  end

  assign csr_awready = accepting && !aw_held;
  assign csr_wready = accepting && !w_held;
  assign csr_arready = accepting && !ar_held;

  // ADDRESS AND DATA HOLDING
  always_ff @(posedge cfg_clk) begin
    if (csr_awvalid && csr_awready) begin
      aw_address <= csr_awaddr[15:2];
    end
    if (csr_wvalid && csr_wready) begin
      w_data <= csr_wdata;
    end
    if (csr_arvalid && csr_arready) begin
      ar_address <= csr_araddr[15:2];
    end
  end

  // TRANSFER SEQUENCE
  // One access is with the core at a time. Its request stays in these flops
  // until the response returns, so the core samples it a core_clk period or
  // more after it changes.
  assign response_arrived = core_rst_n && (write_sent || read_sent) && response_toggle != response_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n && !carry) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      ar_held        <= 1'b0;
      write_sent     <= 1'b0;
      read_sent      <= 1'b0;
      request_toggle <= 1'b0;
      response_seen  <= 1'b0;
      orphan         <= 1'b0;
      csr_bvalid     <= 1'b0;
      csr_bresp      <= OKAY;
      csr_rvalid     <= 1'b0;
      csr_rresp      <= OKAY;
      csr_rdata      <= '0;
    end else begin
      if (!cfg_rst_n) begin
        orphan     <= 1'b1;
        ar_held    <= 1'b0;
        csr_bvalid <= 1'b0;
        csr_rvalid <= 1'b0;
      end else if (csr_arvalid && csr_arready) begin
        ar_held <= 1'b1;
      end
      if (cfg_rst_n && csr_awvalid && csr_awready) begin
        aw_held <= 1'b1;
      end
      if (cfg_rst_n && csr_wvalid && csr_wready) begin
        w_held <= 1'b1;
      end

      if (!write_sent && !read_sent) begin
        if (aw_held && w_held && !csr_bvalid) begin
          write_sent     <= 1'b1;
          request_toggle <= !request_toggle;
        end else if (ar_held && !csr_rvalid) begin
          read_sent      <= 1'b1;
          request_toggle <= !request_toggle;
        end
      end

      if (response_arrived) begin
        response_seen <= response_toggle;
        write_sent    <= 1'b0;
        read_sent     <= 1'b0;
        if (orphan || !cfg_rst_n) begin
          if (write_sent) begin
            aw_held <= 1'b0;
            w_held  <= 1'b0;
            orphan  <= 1'b0;
          end
        end else if (write_sent) begin
          csr_bvalid <= 1'b1;
          csr_bresp  <= response_error ? SLVERR : OKAY;
        end else begin
          csr_rvalid <= 1'b1;
          csr_rresp  <= response_error ? SLVERR : OKAY;
          csr_rdata  <= response_data;
        end
      end

      if (csr_bvalid && csr_bready) begin
        csr_bvalid <= 1'b0;
        aw_held    <= 1'b0;
        w_held     <= 1'b0;
      end
      if (csr_rvalid && csr_rready) begin
        csr_rvalid <= 1'b0;
        ar_held    <= 1'b0;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= interrupt_pending;
    end
  end

  // CORE SIDE
  mie_csr_regs registers (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .request_toggle    (request_toggle),
    .request_write     (write_sent),
    .request_address   (write_sent ? aw_address : ar_address),
    .request_data      (w_data),
    .response_toggle   (response_toggle),
    .response_error    (response_error),
    .response_data     (response_data),
    .interrupt_pending (interrupt_pending),
    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .command_op        (command_op),
    .command_tensor    (command_tensor),
    .command_slot      (command_slot),
    .command_index     (command_index),
    .command_done      (command_done),
    .stage_base        (stage_base),
    .stage_length      (stage_length),
    .stage_version     (stage_version),
    .stage_key         (stage_key),
    .stage_powers      (stage_powers),
    .mac_base          (mac_base),
    .flush_time        (flush_time),
    .error_valid       (error_valid),
    .error_info        (error_info),
    .contexts_in_use   (contexts_in_use),
    .key_valid         (key_valid)
  );

endmodule
