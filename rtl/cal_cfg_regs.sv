// Configuration registers

module cal_cfg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         busy,
  input  logic         start_pending,
  input  logic         table_ready,
  input  logic         stream_busy,
  input  logic         smp_reset,
  input  logic         rate_active,
  input  logic         switch_busy,
  input  logic         done_toggle,
  input  logic         abort_toggle,
  input  logic [2:0]   abort_cause,
  input  logic [7:0]   late_panels,
  input  logic [127:0] delay,
  input  logic [127:0] phase,
  input  logic [127:0] gain,
  input  logic [7:0]   rounds,

  output logic         start_toggle,
  output logic         rate_b,
  output logic [7:0]   guard,
  output logic [15:0]  timeout,
  output logic [6:0]   pilot_base,
  output logic [6:0]   pilot_step,
  output logic [63:0]  turnaround,
  output logic         irq
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] WORD_GUARD = 10'h004;
  localparam logic [9:0] WORD_TIMEOUT = 10'h005;
  localparam logic [9:0] WORD_PILOT = 10'h006;
  localparam logic [9:0] WORD_ROUNDS = 10'h007;

  // Cycles after a start toggle during which the core status is not yet trusted
  localparam int START_SETTLE = 4;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        aw_aligned;
  logic        w_held;
  logic [15:0] w_data;
  logic [1:0]  w_strb;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [7:0]  guard_reg;
  logic [15:0] timeout_reg;
  logic [6:0]  pilot_base_reg;
  logic [6:0]  pilot_step_reg;
  logic [7:0]  turnaround_reg [8];

  logic        done_seen;
  logic        abort_seen;
  logic [2:0]  start_settle;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        write_mapped;
  logic        ctrl_write;
  logic        rate_change;
  logic        rate_allowed;
  logic        start_allowed;
  logic        start_accept;
  logic        refuse;
  logic        done_event;
  logic        abort_event;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic        settling;
  logic        pending_shown;
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic        read_mapped;

  // Clocks of the register banks
  // Each bank whose every change comes from a clk_cfg register or a port has a leaf gate on clk_cfg, enabled in the
  // cycle before each edge at which the bank may change. The channel handshake flops, the write response and the
  // flops that a core signal sets (done_seen, abort_seen, irq_status) stay on clk_cfg itself: a core toggle changes
  // at the same core edge as clk_cfg rises, and a gate that it enabled would pass that edge or not by event order.
  logic        clk_aw;
  logic        clk_w;
  logic        clk_read;
  logic        clk_ctrl;
  logic        clk_settings;
  logic        settings_write;

  // Decode a register word
  function automatic logic word_mapped(input logic [9:0] word);
    if (word <= 10'h00F) begin
      return 1'b1;
    end
    if (word >= 10'h040 && word <= 10'h05F && word[1:0] != 2'b11) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Handshakes
  assign aw_take = s_axi_awvalid && !aw_held && !bvalid;
  assign w_take = s_axi_wvalid && !w_held && !bvalid;
  assign ar_take = s_axi_arvalid && !rvalid;
  assign write_go = aw_held && w_held;
  assign write_mapped = aw_aligned && word_mapped(aw_word);

  cal_leaf_gate u_aw_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (aw_take),
    .test_enable (test_enable),
    .gated_clk   (clk_aw)
  );

  cal_leaf_gate u_w_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (w_take),
    .test_enable (test_enable),
    .gated_clk   (clk_w)
  );

  always_ff @(posedge clk_aw) begin
    if (!rst_n) begin
      aw_word <= '0;
      aw_aligned <= 1'b0;
    end else if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
      aw_aligned <= s_axi_awaddr[1:0] == 2'b00;
    end
  end

  always_ff @(posedge clk_w) begin
    if (!rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else if (w_take) begin
      w_data <= s_axi_wdata[15:0];
      w_strb <= s_axi_wstrb[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end
      if (write_go) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        bvalid <= 1'b1;
        bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (bvalid && s_axi_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // Start and rate requests
  assign ctrl_write = write_go && write_mapped && aw_word == WORD_CTRL && w_strb[0];
  assign settling = start_settle != 3'd0;
  assign rate_change = w_data[1] != rate_b;
  assign rate_allowed = !busy && !start_pending && !stream_busy && !settling;
  assign start_allowed = rate_allowed && !switch_busy && !rate_change;
  assign start_accept = ctrl_write && w_data[0] && start_allowed;
  assign refuse = ctrl_write && ((w_data[0] && !start_allowed) || (rate_change && !rate_allowed));

  // The control bank and the settings' copy change only on a control write or while the start settles. The
  // accepted start and the rate change also depend on core status, so the gate opens on every control write.
  cal_leaf_gate u_ctrl_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ctrl_write || settling),
    .test_enable (test_enable),
    .gated_clk   (clk_ctrl)
  );

  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      rate_b <= 1'b0;
      start_toggle <= 1'b0;
      start_settle <= '0;
    end else begin
      if (ctrl_write && rate_change && rate_allowed) begin
        rate_b <= w_data[1];
      end
      if (start_accept) begin
        start_toggle <= !start_toggle;
        start_settle <= 3'(START_SETTLE);
      end else if (settling) begin
        start_settle <= start_settle - 3'd1;
      end
    end
  end

  // Settings
  assign settings_write = write_go && write_mapped;

  cal_leaf_gate u_settings_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (settings_write),
    .test_enable (test_enable),
    .gated_clk   (clk_settings)
  );

  always_ff @(posedge clk_settings) begin
    if (!rst_n) begin
      irq_enable <= '0;
      guard_reg <= 8'd32;
      timeout_reg <= 16'd1024;
      pilot_base_reg <= 7'd1;
      pilot_step_reg <= 7'd4;
      for (int panel = 0; panel < 8; panel++) begin
        turnaround_reg[panel] <= 8'd16;
      end
    end else if (settings_write) begin
      if (aw_word == WORD_IRQ_ENABLE && w_strb[0]) begin
        irq_enable <= w_data[4:0];
      end
      if (aw_word == WORD_GUARD && w_strb[0]) begin
        guard_reg <= w_data[7:0];
      end
      if (aw_word == WORD_TIMEOUT && w_strb[0]) begin
        timeout_reg[7:0] <= w_data[7:0];
      end
      if (aw_word == WORD_TIMEOUT && w_strb[1]) begin
        timeout_reg[15:8] <= w_data[15:8];
      end
      if (aw_word == WORD_PILOT && w_strb[0]) begin
        pilot_base_reg <= w_data[6:0];
      end
      if (aw_word == WORD_PILOT && w_strb[1]) begin
        pilot_step_reg <= w_data[14:8];
      end
      for (int panel = 0; panel < 8; panel++) begin
        if (aw_word == 10'h008 + 10'(panel) && w_strb[0]) begin
          turnaround_reg[panel] <= w_data[7:0];
        end
      end
    end
  end

  // Hand the settings over on an accepted start
  // The copy changes only together with the start toggle, so the sample side can take it as held data.
  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      guard <= 8'd32;
      timeout <= 16'd1024;
      pilot_base <= 7'd1;
      pilot_step <= 7'd4;
      turnaround <= {8{8'd16}};
    end else if (start_accept) begin
      guard <= guard_reg;
      timeout <= timeout_reg;
      pilot_base <= pilot_base_reg;
      pilot_step <= pilot_step_reg;
      for (int panel = 0; panel < 8; panel++) begin
        turnaround[8*panel +: 8] <= turnaround_reg[panel];
      end
    end
  end

  // Core events
  // Core and clk_cfg are timed together, and a core toggle changes at most once per clk_cfg cycle.
  assign done_event = done_toggle != done_seen;
  assign abort_event = abort_toggle != abort_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      done_seen <= done_toggle;
      abort_seen <= abort_toggle;
    end
  end

  // Interrupt status
  assign irq_set = {refuse, abort_event ? abort_cause : 3'b000, done_event};
  assign irq_clear = write_go && write_mapped && aw_word == WORD_IRQ_STATUS && w_strb[0] ? w_data[4:0] : 5'b00000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq = rst_n && |(irq_status & irq_enable);

  // Read data
  assign pending_shown = start_pending || (settling && !busy);
  assign status_word = {16'h0000, late_panels, 2'b00, pending_shown, smp_reset, rate_active, stream_busy,
                        table_ready, busy};

  always_comb begin
    read_value = '0;
    read_mapped = s_axi_araddr[1:0] == 2'b00 && word_mapped(s_axi_araddr[11:2]);
    case (s_axi_araddr[11:2])
      WORD_CTRL:       read_value = {30'd0, rate_b, 1'b0};
      WORD_STATUS:     read_value = status_word;
      WORD_IRQ_STATUS: read_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      WORD_GUARD:      read_value = {24'd0, guard_reg};
      WORD_TIMEOUT:    read_value = {16'd0, timeout_reg};
      WORD_PILOT:      read_value = {17'd0, pilot_step_reg, 1'b0, pilot_base_reg};
      WORD_ROUNDS:     read_value = {24'd0, rounds};
      default: begin
        if (s_axi_araddr[11:5] == 7'h01) begin
          read_value = {24'd0, turnaround_reg[s_axi_araddr[4:2]]};
        end
        for (int panel = 0; panel < 8; panel++) begin
          if (s_axi_araddr[11:4] == 8'h10 + 8'(panel)) begin
            case (s_axi_araddr[3:2])
              2'd0:    read_value = {{16{delay[16*panel+15]}}, delay[16*panel +: 16]};
              2'd1:    read_value = {16'h0000, phase[16*panel +: 16]};
              2'd2:    read_value = {{16{gain[16*panel+15]}}, gain[16*panel +: 16]};
              default: read_value = '0;
            endcase
          end
        end
      end
    endcase
  end

  // The read data and response change only on an accepted read address.
  cal_leaf_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ar_take),
    .test_enable (test_enable),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else if (ar_take) begin
      rvalid <= 1'b1;
    end else if (rvalid && s_axi_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      rdata <= '0;
      rresp <= RESP_OKAY;
    end else if (ar_take) begin
      rdata <= read_mapped ? read_value : 32'd0;
      rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Hold the outputs low in reset
  assign s_axi_awready = rst_n && !aw_held && !bvalid;
  assign s_axi_wready = rst_n && !w_held && !bvalid;
  assign s_axi_bvalid = rst_n && bvalid;
  assign s_axi_bresp = bresp;
  assign s_axi_arready = rst_n && !rvalid;
  assign s_axi_rvalid = rst_n && rvalid;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = rresp;

endmodule
