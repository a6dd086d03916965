// ----------------------------------------------------------------------------
// rdec_llr_window.sv
// Channel LLR prefetch and per-check selection
// ----------------------------------------------------------------------------

module rdec_llr_window
  import rdec_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,

  input  logic [N_LT_W-1:0]                         frame_n_lt,

  input  logic                                      llr_we,
  input  logic [LLR_ADDR_W-1:0]                     llr_waddr,
  input  logic [LLR_WORD_W-1:0]                     llr_wdata,

  output logic                                      llr_mem_ce,
  output logic                                      llr_mem_we,
  output logic [LLR_ADDR_W-1:0]                     llr_mem_addr,
  output logic [LLR_WORD_W-1:0]                     llr_mem_wdata,
  input  logic [LLR_WORD_W-1:0]                     llr_mem_rdata,

  input  logic                                      decode_active,
  input  logic                                      iter_start,
  input  logic                                      lt_issue,
  input  logic [5:0]                                head_cons,
  input  logic [ROWS-1:0][5:0]                      head_base,
  output logic                                      win_ready,

  output logic [ROWS-1:0][POSITIONS-1:0][LLR_W-1:0] llr
);

  localparam int SLOTS       = 4;
  localparam int SPAN        = 3 * LLR_PER_BEAT;        // three words from the head word
  localparam int GROUP_LLRS  = ROWS * POSITIONS;        // 40
  localparam int LANE_REACH  = 8;                       // entries after the coarse shift

  localparam logic [6:0] READ_LIMIT = 7'(WINDOW_CAP - LLR_PER_BEAT);

  typedef logic [LLR_W-1:0] llr_t;

  // --------------------------------------------------------------------------
  // Window count
  // --------------------------------------------------------------------------

  // fill_q is the window count F for the cycle in which the decision's
  // addresses reach the pins. A word is read whenever the count after this
  // cycle's consumption leaves room for 21 more.
  logic [6:0]               fill_q;
  logic [LLR_ADDR_W-1:0]    next_word_q;
  logic signed [N_LT_W+1:0] llrs_left_q;

  logic [6:0]               fill_taken;
  logic [6:0]               fill_kept;
  logic [6:0]               fill_after;
  logic                     room_taken;
  logic                     room_kept;
  logic [LLR_ADDR_W-1:0]    word_base;
  logic signed [N_LT_W+1:0] llrs_base;
  logic                     more;
  logic                     read;

  // Both outcomes of the issue decision are formed from registers, and the
  // late lt_issue from the sequencer only selects between them.
  assign win_ready  = fill_q >= {1'b0, head_cons};
  assign fill_taken = fill_q - {1'b0, head_cons};
  assign fill_kept  = iter_start ? 7'd0 : fill_q;
  assign room_taken = fill_taken <= READ_LIMIT;
  assign room_kept  = fill_kept <= READ_LIMIT;
  assign fill_after = lt_issue ? fill_taken : fill_kept;
  assign word_base  = iter_start ? '0 : next_word_q;
  assign llrs_base  = iter_start ? (N_LT_W+2)'(frame_n_lt) : llrs_left_q;
  assign more       = llrs_base > 0;
  assign read       = decode_active & (lt_issue ? room_taken : room_kept) & more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q      <= '0;
      next_word_q <= '0;
      llrs_left_q <= '0;
    end else begin
      fill_q      <= read ? fill_after + 7'(LLR_PER_BEAT) : fill_after;
      next_word_q <= read ? word_base + 1'b1 : word_base;
      llrs_left_q <= read ? llrs_base - (N_LT_W+2)'(LLR_PER_BEAT) : llrs_base;
    end
  end

  // --------------------------------------------------------------------------
  // LLR memory port
  // --------------------------------------------------------------------------

  logic                  read_pin_q;
  logic [LLR_ADDR_W-1:0] read_addr_q;
  logic                  fetch_q;
  logic [1:0]            fetch_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pin_q <= 1'b0;
      fetch_q    <= 1'b0;
    end else begin
      read_pin_q <= read;
      fetch_q    <= read_pin_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q  <= word_base;
    fetch_slot_q <= read_addr_q[1:0];
  end

  // The load writes and the decode reads never overlap, so the input unit's
  // registered request passes straight to the pins. Its bits 127:126 are zero.
  assign llr_mem_ce    = llr_we | read_pin_q;
  assign llr_mem_we    = llr_we;
  assign llr_mem_addr  = llr_we ? llr_waddr : read_addr_q;
  assign llr_mem_wdata = llr_wdata;

  // --------------------------------------------------------------------------
  // Word slots
  // --------------------------------------------------------------------------

  // Word j of the iteration lands in slot j mod 4. The window rule keeps a
  // word in its slot until the snapshot of the last group that uses it.
  wire [SLOTS-1:0][LLR_USED_W-1:0] slot_q;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                  slot_clk;
    logic [LLR_USED_W-1:0] word_q;

    rdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (fetch_q & (fetch_slot_q == 2'(k))),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= llr_mem_rdata[LLR_USED_W-1:0];
    end

    assign slot_q[k] = word_q;
  end

  // --------------------------------------------------------------------------
  // Head position
  // --------------------------------------------------------------------------

  logic [1:0] head_slot_q;
  logic [4:0] head_offset_q;
  logic [5:0] offset_sum;

  assign offset_sum = {1'b0, head_offset_q} + head_cons;

  always_ff @(posedge clk) begin
    if (iter_start) begin
      head_slot_q   <= '0;
      head_offset_q <= '0;
    end else if (lt_issue) begin
      if (offset_sum >= 6'(2 * LLR_PER_BEAT)) begin
        head_slot_q   <= head_slot_q + 2'd2;
        head_offset_q <= 5'(offset_sum - 6'(2 * LLR_PER_BEAT));
      end else if (offset_sum >= 6'(LLR_PER_BEAT)) begin
        head_slot_q   <= head_slot_q + 2'd1;
        head_offset_q <= 5'(offset_sum - 6'(LLR_PER_BEAT));
      end else begin
        head_offset_q <= offset_sum[4:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issued groups
  // --------------------------------------------------------------------------

  // The group's LLRs start at offset o of the head word, and lane i starts
  // at base_i >= i within the group. Its entry s is therefore entry
  // 8 * o[4:3] + t_i + i + s of the three words from the head slot, with
  // t_i = o[2:0] + base_i - i. The selection runs in three steps: words and
  // o[4:3] in cycle 1, t_i div 4 in cycle 2, t_i mod 4 in cycle 3. Every
  // select is registered one-hot ahead of its step.
  localparam int PART       = GROUP_LLRS + 7;            // entries left after the word step
  localparam int COARSE_MAX = ROWS + 1;                  // t_i div 4 is at most i + 1

  logic [1:0]                      group0_slot_q;
  logic [4:0]                      group0_offset_q;
  logic [ROWS-1:0][4:0]            group0_shift_q;
  logic [SLOTS-1:0]                group1_slot_q;
  logic [3:0]                      group1_eighth_q;
  logic [ROWS-1:0][5:0]            group1_lane_q;
  logic [ROWS-1:0][COARSE_MAX-1:0] group2_coarse_q;
  logic [ROWS-1:0][1:0]            group2_fine_q;
  logic [ROWS-1:0][3:0]            group3_fine_q;

  // These stages load every cycle, which saves the enable muxes. The
  // datapath reads the LLRs only in cycle 4 of an LT issue.
  always_ff @(posedge clk) begin
    group0_slot_q   <= head_slot_q;
    group0_offset_q <= head_offset_q;
    for (int i = 0; i < ROWS; i++) begin
      group0_shift_q[i] <= 5'(head_base[i] - 6'(i));
    end

    for (int k = 0; k < SLOTS; k++) begin
      group1_slot_q[k] <= group0_slot_q == 2'(k);
    end
    for (int k = 0; k < 4; k++) begin
      group1_eighth_q[k] <= group0_offset_q[4:3] == 2'(k);
    end
    for (int i = 0; i < ROWS; i++) begin
      group1_lane_q[i] <= {3'b000, group0_offset_q[2:0]} + {1'b0, group0_shift_q[i]};
    end

    for (int i = 0; i < ROWS; i++) begin
      for (int c = 0; c < COARSE_MAX; c++) begin
        group2_coarse_q[i][c] <= group1_lane_q[i][5:2] == 4'(c);
      end
      group2_fine_q[i] <= group1_lane_q[i][1:0];
    end

    for (int i = 0; i < ROWS; i++) begin
      for (int f = 0; f < 4; f++) begin
        group3_fine_q[i][f] <= group2_fine_q[i] == 2'(f);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word step (cycle 1)
  // --------------------------------------------------------------------------

  // Words written up to the end of cycle 0 hold every LLR of the group.
  llr_t [SPAN-1:0] span;
  llr_t [PART-1:0] part;
  llr_t [PART-1:0] part_q;

  always_comb begin
    span = '0;
    for (int w = 0; w < 3; w++) begin
      for (int k = 0; k < SLOTS; k++) begin
        span[LLR_PER_BEAT * w +: LLR_PER_BEAT] = span[LLR_PER_BEAT * w +: LLR_PER_BEAT]
                                               | ({LLR_USED_W{group1_slot_q[k]}} & slot_q[(k + w) % SLOTS]);
      end
    end
    for (int j = 0; j < PART; j++) begin
      part[j] = '0;
      for (int e = 0; e < 4; e++) begin
        if (j + 8 * e < SPAN) begin
          part[j] = part[j] | ({LLR_W{group1_eighth_q[e]}} & span[j + 8 * e]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    part_q <= part;
  end

  // --------------------------------------------------------------------------
  // Lane steps (cycles 2 and 3)
  // --------------------------------------------------------------------------

  llr_t [ROWS-1:0][LANE_REACH-1:0] coarse;
  llr_t [ROWS-1:0][LANE_REACH-1:0] coarse_q;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      for (int k = 0; k < LANE_REACH; k++) begin
        coarse[i][k] = '0;
        for (int c = 0; c <= i + 1; c++) begin
          coarse[i][k] = coarse[i][k] | ({LLR_W{group2_coarse_q[i][c]}} & part_q[i + 4 * c + k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      for (int s = 0; s < POSITIONS; s++) begin
        llr[i][s] <= ({LLR_W{group3_fine_q[i][0]}} & coarse_q[i][s])
                   | ({LLR_W{group3_fine_q[i][1]}} & coarse_q[i][s + 1])
                   | ({LLR_W{group3_fine_q[i][2]}} & coarse_q[i][s + 2])
                   | ({LLR_W{group3_fine_q[i][3]}} & coarse_q[i][s + 3]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(llr_we & read_pin_q));
      assert (!(lt_issue & ~win_ready));
      assert (!(lt_issue & iter_start));
    end
  end

endmodule
