// ----------------------------------------------------------------------------
// rdec_cfg.sv
// AXI4-Lite registers, partition table and counters
// ----------------------------------------------------------------------------

module rdec_cfg
  import rdec_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Byte address bits 1:0, and data above bit 11 and its strobes, are not
  // decoded by any register.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]     s_cfg_awaddr,
  input  logic            s_cfg_awvalid,
  output logic            s_cfg_awready,
  input  logic [31:0]     s_cfg_wdata,
  input  logic [3:0]      s_cfg_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            s_cfg_wvalid,
  output logic            s_cfg_wready,
  output logic [1:0]      s_cfg_bresp,
  output logic            s_cfg_bvalid,
  input  logic            s_cfg_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]     s_cfg_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            s_cfg_arvalid,
  output logic            s_cfg_arready,
  output logic [31:0]     s_cfg_rdata,
  output logic [1:0]      s_cfg_rresp,
  output logic            s_cfg_rvalid,
  input  logic            s_cfg_rready,

  input  logic            core_busy,
  input  logic            core_in_reset,
  input  logic            frame_toggle,
  input  logic            error_toggle,
  input  logic [1:0]      discard_count,

  output logic            cfg_enable,
  output logic            cfg_early_stop,
  output logic [5:0]      cfg_iter_limit,
  output logic [3:0]      cfg_beta_lt,
  output logic [3:0]      cfg_beta_pre,
  output logic [63:0][3:0] cfg_partition
);

  import rdec_code_pkg::DEFAULT_PARTITION;

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_CTRL       = REG_CTRL[11:2];
  localparam logic [9:0] ADDR_ITER_LIMIT = REG_ITER_LIMIT[11:2];
  localparam logic [9:0] ADDR_OFFSET     = REG_OFFSET[11:2];
  localparam logic [9:0] ADDR_STATUS     = REG_STATUS[11:2];
  localparam logic [9:0] ADDR_FRAMES     = REG_FRAMES[11:2];
  localparam logic [9:0] ADDR_ERRORS     = REG_ERRORS[11:2];
  localparam logic [9:0] ADDR_DISCARDED  = REG_DISCARDED[11:2];
  localparam logic [9:0] ADDR_ID         = REG_ID[11:2];
  localparam logic [9:0] ADDR_REVISION   = REG_REVISION[11:2];
  localparam logic [3:0] PARTITION_PAGE  = REG_PARTITION[11:8];

  localparam logic [5:0] ITER_LIMIT_RESET = 6'(ITER_LIMIT_DEFAULT);
  localparam logic [3:0] BETA_RESET       = 4'(BETA_DEFAULT);

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        aw_full_q;
  logic [9:0]  awaddr_q;
  logic        w_full_q;
  logic [5:0]  wdata_low_q;
  logic [3:0]  wdata_high_q;
  logic [1:0]  wstrb_q;
  logic        bvalid_q;
  logic        commit;

  // AW and W are held independently and the write is done in the cycle after
  // both are held. The write data is therefore stable when the gated table clocks
  // fire, and no new write is taken until the response has gone.
  assign s_cfg_awready = rst_n & ~aw_full_q & ~bvalid_q;
  assign s_cfg_wready  = rst_n & ~w_full_q & ~bvalid_q;
  assign s_cfg_bvalid  = rst_n & bvalid_q;
  assign s_cfg_bresp   = 2'b00;
  assign commit        = aw_full_q & w_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      if (commit) begin
        aw_full_q <= 1'b0;
      end else if (s_cfg_awvalid & s_cfg_awready) begin
        aw_full_q <= 1'b1;
      end

      if (commit) begin
        w_full_q <= 1'b0;
      end else if (s_cfg_wvalid & s_cfg_wready) begin
        w_full_q <= 1'b1;
      end

      if (commit) begin
        bvalid_q <= 1'b1;
      end else if (s_cfg_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_cfg_awvalid & s_cfg_awready) begin
      awaddr_q <= s_cfg_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (s_cfg_wvalid & s_cfg_wready) begin
      wdata_low_q  <= s_cfg_wdata[5:0];
      wdata_high_q <= s_cfg_wdata[11:8];
      wstrb_q      <= s_cfg_wstrb[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic       enable_q;
  logic       early_stop_q;
  logic [5:0] iter_limit_q;
  logic [3:0] beta_lt_q;
  logic [3:0] beta_pre_q;
  logic       write_lane0;
  logic       write_lane1;

  assign write_lane0 = commit & wstrb_q[0];
  assign write_lane1 = commit & wstrb_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      early_stop_q <= 1'b1;
      iter_limit_q <= ITER_LIMIT_RESET;
      beta_lt_q    <= BETA_RESET;
      beta_pre_q   <= BETA_RESET;
    end else begin
      if (write_lane0 & (awaddr_q == ADDR_CTRL)) begin
        enable_q     <= wdata_low_q[CTRL_ENABLE_BIT];
        early_stop_q <= wdata_low_q[CTRL_EARLY_STOP_BIT];
      end
      if (write_lane0 & (awaddr_q == ADDR_ITER_LIMIT)) begin
        iter_limit_q <= wdata_low_q;
      end
      if (write_lane0 & (awaddr_q == ADDR_OFFSET)) begin
        beta_lt_q <= wdata_low_q[3:0];
      end
      if (write_lane1 & (awaddr_q == ADDR_OFFSET)) begin
        beta_pre_q <= wdata_high_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partition table
  // --------------------------------------------------------------------------

  logic [63:0][3:0] partition_q;
  logic             partition_write;

  assign partition_write = write_lane0 & (awaddr_q[9:6] == PARTITION_PAGE);

  // One clock gate per entry. The gates also run during reset, which loads
  // the default table synchronously.
  for (genvar entry = 0; entry < 64; entry++) begin : g_partition
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = ~rst_n | partition_write & (awaddr_q[5:0] == entry);

    rdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [3:0] entry_q;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= DEFAULT_PARTITION[entry];
      end else begin
        entry_q <= wdata_low_q[3:0];
      end
    end

    assign partition_q[entry] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // The core holds every toggle for at least two core cycles and changes the
  // discard count by at most two between cfg_clk edges, so sampling both
  // directly on cfg_clk misses no event.
  logic        frame_seen_q;
  logic        error_seen_q;
  logic [1:0]  discard_seen_q;
  logic [1:0]  discard_delta;
  logic [31:0] frames_q;
  logic [31:0] errors_q;
  logic [31:0] discarded_q;

  assign discard_delta = discard_count - discard_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen_q   <= 1'b0;
      error_seen_q   <= 1'b0;
      discard_seen_q <= 2'd0;
      frames_q       <= 32'd0;
      errors_q       <= 32'd0;
      discarded_q    <= 32'd0;
    end else begin
      frame_seen_q   <= frame_toggle;
      error_seen_q   <= error_toggle;
      discard_seen_q <= discard_count;
      if (frame_toggle != frame_seen_q) begin
        frames_q <= frames_q + 32'd1;
      end
      if (error_toggle != error_seen_q) begin
        errors_q <= errors_q + 32'd1;
      end
      discarded_q <= discarded_q + {30'd0, discard_delta};
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        ar_full_q;
  logic [9:0]  araddr_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  assign s_cfg_arready = rst_n & ~ar_full_q & ~rvalid_q;
  assign s_cfg_rvalid  = rst_n & rvalid_q;
  assign s_cfg_rdata   = rdata_q;
  assign s_cfg_rresp   = 2'b00;

  always_comb begin
    read_value = 32'd0;
    if (araddr_q[9:6] == PARTITION_PAGE) begin
      read_value[3:0] = partition_q[araddr_q[5:0]];
    end else begin
      case (araddr_q)
        ADDR_CTRL: begin
          read_value[CTRL_ENABLE_BIT]     = enable_q;
          read_value[CTRL_EARLY_STOP_BIT] = early_stop_q;
        end
        ADDR_ITER_LIMIT: read_value[5:0] = iter_limit_q;
        ADDR_OFFSET: begin
          read_value[OFFSET_BETA_LT_LSB +: BETA_W]  = beta_lt_q;
          read_value[OFFSET_BETA_PRE_LSB +: BETA_W] = beta_pre_q;
        end
        ADDR_STATUS: begin
          read_value[STATUS_BUSY_BIT]  = core_busy;
          read_value[STATUS_RESET_BIT] = core_in_reset;
        end
        ADDR_FRAMES:     read_value      = frames_q;
        ADDR_ERRORS:     read_value      = errors_q;
        ADDR_DISCARDED:  read_value      = discarded_q;
        ADDR_ID:         read_value      = ID_VALUE;
        ADDR_REVISION:   read_value      = REVISION_VALUE;
        default:         read_value      = 32'd0;
      endcase
    end
  end

  // The value is taken one edge after the address, which is also the edge at
  // which a write held in the same cycle is done, so such a read returns the
  // old value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_full_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      if (s_cfg_arvalid & s_cfg_arready) begin
        ar_full_q <= 1'b1;
      end else if (ar_full_q) begin
        ar_full_q <= 1'b0;
      end

      if (ar_full_q) begin
        rvalid_q <= 1'b1;
      end else if (s_cfg_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_cfg_arvalid & s_cfg_arready) begin
      araddr_q <= s_cfg_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (ar_full_q) begin
      rdata_q <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration levels
  // --------------------------------------------------------------------------

  assign cfg_enable     = enable_q & rst_n;
  assign cfg_early_stop = early_stop_q;
  assign cfg_iter_limit = (iter_limit_q == 6'd0) ? 6'd1 : iter_limit_q;
  assign cfg_beta_lt    = beta_lt_q;
  assign cfg_beta_pre   = beta_pre_q;
  assign cfg_partition  = partition_q;

endmodule
