// ----------------------------------------------------------------------------
// rdec_input.sv
// LLR stream slave, header check and discard rule
// ----------------------------------------------------------------------------

module rdec_input
  import rdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic [127:0] s_llr_tdata,
  input  logic         s_llr_tvalid,
  input  logic         s_llr_tlast,
  output logic         s_llr_tready,

  input  logic         cfg_enable,
  input  logic         seq_idle,

  output logic         hdr_accept,
  output logic [12:0]  hdr_n_lt,
  output logic [31:0]  hdr_seed,
  output logic [7:0]   hdr_tag,
  output logic         load_done,
  output logic         in_error,
  output logic [3:0]   in_error_code,
  output logic [7:0]   in_error_tag,
  output logic [12:0]  in_error_n_lt,

  output logic         llr_we,
  output logic [7:0]   llr_waddr,
  output logic [127:0] llr_wdata,

  output logic [1:0]   discard_count
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [12:0] N_LT_LOW       = 13'(N_LT_MIN);
  localparam logic [12:0] N_LT_HIGH      = 13'(N_LT_MAX);
  localparam logic [12:0] LLRS_PER_BEAT  = 13'(LLR_PER_BEAT);
  localparam logic [12:0] LLRS_TWO_BEATS = 13'(2 * LLR_PER_BEAT);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    HEADER  = 2'd1,
    LOAD    = 2'd2,
    DISCARD = 2'd3
  } state_t;

  state_t       state_q;
  state_t       state_d;
  logic         tready_q;
  logic         tready_d;
  logic         handoff_q;
  logic         handoff_d;

  logic [125:0] beat_q;
  logic         hdr_loaded_q;
  logic         hdr_last_q;
  logic [12:0]  hdr_n_lt_q;
  logic [31:0]  hdr_seed_q;
  logic [7:0]   hdr_tag_q;

  logic [12:0]  llr_left_q;
  logic         last_expected_q;
  logic [7:0]   beat_index_q;

  logic         llr_we_q;
  logic [7:0]   llr_waddr_q;
  logic         hdr_accept_q;
  logic         early_pending_q;
  logic         in_error_q;
  logic [3:0]   in_error_code_q;
  logic         last_written_q;
  logic         load_done_q;
  logic [1:0]   discard_count_q;

  // --------------------------------------------------------------------------
  // Port decode
  // --------------------------------------------------------------------------

  logic fire;
  logic marker;
  logic drop;
  logic load_beat;
  logic load_last;
  logic load_early;
  logic load_late;
  logic header_valid;
  logic decide;
  logic notify;

  assign s_llr_tready = tready_q & rst_n;
  assign fire         = s_llr_tvalid & s_llr_tready;
  assign marker       = s_llr_tdata[HDR_MARKER_LSB +: 2] == HDR_MARKER;

  assign drop       = fire & ~marker & ((state_q == IDLE) | (state_q == DISCARD));
  assign load_beat  = fire & (state_q == LOAD);
  assign load_last  = load_beat & s_llr_tlast & last_expected_q;
  assign load_early = load_beat & s_llr_tlast & ~last_expected_q;
  assign load_late  = load_beat & ~s_llr_tlast & last_expected_q;

  assign header_valid = (hdr_n_lt_q >= N_LT_LOW) & (hdr_n_lt_q <= N_LT_HIGH) & (hdr_seed_q != 32'd0);

  // A header waits here until the sequencer is idle and the configuration is
  // enabled, because the beat can arrive while discarding, when tready does
  // not depend on either.
  assign decide = (state_q == HEADER) & hdr_loaded_q & cfg_enable & seq_idle & ~handoff_q;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (fire & marker) begin
          state_d = HEADER;
        end
      end
      HEADER: begin
        if (decide) begin
          if (hdr_last_q) begin
            state_d = IDLE;
          end else if (header_valid) begin
            state_d = LOAD;
          end else begin
            state_d = DISCARD;
          end
        end
      end
      LOAD: begin
        if (load_beat & s_llr_tlast) begin
          state_d = IDLE;
        end else if (load_late) begin
          state_d = DISCARD;
        end
      end
      default: begin
        if (fire & marker) begin
          state_d = HEADER;
        end else if (fire & s_llr_tlast) begin
          state_d = IDLE;
        end
      end
    endcase
  end

  // Every event sent to the sequencer leaves it busy for at least one cycle.
  // Idle is believed again only after that busy cycle has been seen, so a
  // late seq_idle cannot let a second header through.
  assign notify    = decide | load_beat & (s_llr_tlast | last_expected_q);
  assign handoff_d = notify | handoff_q & seq_idle;

  always_comb begin
    case (state_d)
      LOAD:    tready_d = 1'b1;
      DISCARD: tready_d = 1'b1;
      IDLE:    tready_d = cfg_enable & seq_idle & ~handoff_d;
      default: tready_d = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= DISCARD;
      tready_q  <= 1'b1;
      handoff_q <= 1'b0;
    end else begin
      state_q   <= state_d;
      tready_q  <= tready_d;
      handoff_q <= handoff_d;
    end
  end

  // --------------------------------------------------------------------------
  // Beat and header registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    beat_q <= s_llr_tdata[125:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_loaded_q <= 1'b0;
      hdr_last_q   <= 1'b0;
    end else begin
      hdr_loaded_q <= state_q == HEADER;
      if (fire & marker & (state_q != LOAD)) begin
        hdr_last_q <= s_llr_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == HEADER) & ~hdr_loaded_q) begin
      hdr_n_lt_q <= beat_q[HDR_N_LT_LSB +: N_LT_W];
      hdr_seed_q <= beat_q[HDR_SEED_LSB +: SEED_W];
      hdr_tag_q  <= beat_q[HDR_TAG_LSB +: TAG_W];
    end
  end

  // --------------------------------------------------------------------------
  // LLR count and write request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (decide) begin
      llr_left_q      <= hdr_n_lt_q;
      last_expected_q <= hdr_n_lt_q <= LLRS_PER_BEAT;
      beat_index_q    <= 8'd0;
    end else if (load_beat) begin
      llr_left_q      <= llr_left_q - LLRS_PER_BEAT;
      last_expected_q <= llr_left_q <= LLRS_TWO_BEATS;
      beat_index_q    <= beat_index_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_we_q <= 1'b0;
    end else begin
      llr_we_q <= load_beat;
    end
  end

  always_ff @(posedge clk) begin
    llr_waddr_q <= beat_index_q;
  end

  // --------------------------------------------------------------------------
  // Sequencer events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_accept_q    <= 1'b0;
      early_pending_q <= 1'b0;
      in_error_q      <= 1'b0;
      in_error_code_q <= 4'd0;
      last_written_q  <= 1'b0;
      load_done_q     <= 1'b0;
    end else begin
      hdr_accept_q    <= decide & header_valid;
      early_pending_q <= decide & header_valid & hdr_last_q;
      in_error_q      <= decide & ~header_valid | early_pending_q | load_early | load_late;
      last_written_q  <= load_last;
      load_done_q     <= last_written_q;
      if (decide & ~header_valid) begin
        in_error_code_q <= ERR_HEADER;
      end else if (early_pending_q | load_early) begin
        in_error_code_q <= ERR_TLAST_EARLY;
      end else if (load_late) begin
        in_error_code_q <= ERR_TLAST_LATE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dropped beats
  // --------------------------------------------------------------------------

  // A beat dropped at core_clk edge t is counted at t + 1, as the output
  // unit's event toggles count a status beat the cycle after it transfers.
  // A drop at the edge that coincides with R2 of cfg_rst_n, the last edge at
  // which the synchronized cfg reset is still low, so reaches the count after
  // the reset, as the Interface specification, section 6, has it.
  logic drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop;
    end
  end

  // Sampled directly by the cfg_clk counters, which add the difference every
  // cfg_clk cycle. It is cleared by the cfg reset and kept through a core
  // reset, so the difference never jumps.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      discard_count_q <= 2'd0;
    end else if (drop_q) begin
      discard_count_q <= discard_count_q + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign hdr_accept    = hdr_accept_q;
  assign hdr_n_lt      = hdr_n_lt_q;
  assign hdr_seed      = hdr_seed_q;
  assign hdr_tag       = hdr_tag_q;
  assign load_done     = load_done_q;
  assign in_error      = in_error_q;
  assign in_error_code = in_error_code_q;
  assign in_error_tag  = hdr_tag_q;
  assign in_error_n_lt = hdr_n_lt_q;
  assign llr_we        = llr_we_q;
  assign llr_waddr     = llr_waddr_q;
  assign llr_wdata     = {2'b00, beat_q};
  assign discard_count = discard_count_q;

endmodule
