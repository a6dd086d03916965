// ----------------------------------------------------------------------------
// rdec_rowgen.sv
// LT row draws and row descriptors
// ----------------------------------------------------------------------------

module rdec_rowgen
  import rdec_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            test_mode,

  input  logic                                            hdr_accept,
  input  logic [SEED_W-1:0]                               hdr_seed,
  input  logic [N_LT_W-1:0]                               frame_n_lt,
  input  logic [PARTITION_ENTRIES-1:0][PARTITION_W-1:0]   cfg_partition,

  input  logic                                            restart,
  input  logic                                            lt_issue,

  output logic                                            head_valid,
  output logic                                            head_last,
  output logic                                            head_overflow,
  output logic [5:0]                                      head_cons,
  output logic [ROWS-1:0][5:0]                            head_base,

  output logic [ROWS-1:0][POSITIONS-1:0][2:0]             dp_perm,
  output logic [ROWS-1:0][3:0]                            dp_segmask,
  output logic [ROWS-1:0][POSITIONS-1:0]                  dp_chkvalid
);

  // --------------------------------------------------------------------------
  // LFSR leap
  // --------------------------------------------------------------------------

  // Sequence bit n of a group, for n = 0 to 135, as a set of the 32 state
  // bits b(104G) to b(104G+31). Bits 0 to 103 are the group's draws and bits
  // 104 to 135 the next group's state.
  localparam int DRAW_BITS  = 13;
  localparam int GROUP_BITS = ROWS * DRAW_BITS;
  localparam int MASK_BITS  = GROUP_BITS + SEED_W;

  typedef logic [SEED_W-1:0] leap_t [MASK_BITS];

  function automatic leap_t build_leap();
    leap_t masks;
    for (int n = 0; n < SEED_W; n++) begin
      masks[n] = SEED_W'(1) << n;
    end
    for (int n = SEED_W; n < MASK_BITS; n++) begin
      masks[n] = masks[n - 32] ^ masks[n - 22] ^ masks[n - 2] ^ masks[n - 1];
    end
    return masks;
  endfunction

  localparam leap_t LEAP = build_leap();

  localparam logic [ROWS-1:0][POSITIONS-1:0][2:0] IDENTITY_PERM = {ROWS{15'b100_011_010_001_000}};

  // --------------------------------------------------------------------------
  // Frame copies
  // --------------------------------------------------------------------------

  logic [SEED_W-1:0]                             seed_q;
  logic [PARTITION_ENTRIES-1:0][PARTITION_W-1:0] partition_q;

  logic config_clk;

  rdec_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (hdr_accept),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    seed_q      <= hdr_seed;
    partition_q <= cfg_partition;
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Every stage moves when the head issues or is empty, so the pipeline is
  // full from a few cycles after a restart and the head's consumption is
  // known when the sequencer decides. The stages run on a clock gated by
  // that move, which also opens for a restart and during reset.
  logic advance;
  logic pipe_clk;

  logic head_valid_q;

  assign advance = lt_issue | ~head_valid_q;

  rdec_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance | restart | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Draw stage: LFSR leap
  // --------------------------------------------------------------------------

  logic [SEED_W-1:0] lfsr_q;
  logic [3:0]        gen_group_q;
  logic [5:0]        gen_row_q;

  logic [GROUP_BITS-1:0] draw_bits;
  logic [SEED_W-1:0]     lfsr_next;

  always_comb begin
    for (int n = 0; n < GROUP_BITS; n++) begin
      draw_bits[n] = ^(lfsr_q & LEAP[n]);
    end
    for (int n = 0; n < SEED_W; n++) begin
      lfsr_next[n] = ^(lfsr_q & LEAP[GROUP_BITS + n]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (restart) begin
      lfsr_q      <= seed_q;
      gen_group_q <= '0;
      gen_row_q   <= '0;
    end else begin
      lfsr_q <= lfsr_next;
      if (gen_group_q == 4'(GROUPS - 1)) begin
        gen_group_q <= '0;
        gen_row_q   <= gen_row_q + 1'b1;
      end else begin
        gen_group_q <= gen_group_q + 1'b1;
      end
    end
  end

  logic                  draw_valid_q;
  logic [GROUP_BITS-1:0] draw_bits_q;
  logic                  draw_row_end_q;
  logic                  draw_final_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n | restart) begin
      draw_valid_q <= 1'b0;
    end else begin
      draw_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    draw_bits_q    <= draw_bits;
    draw_row_end_q <= gen_group_q == 4'(GROUPS - 1);
    draw_final_q   <= (gen_group_q == 4'(GROUPS - 1)) & (gen_row_q == 6'(LT_ROWS_MAX - 1));
  end

  // --------------------------------------------------------------------------
  // Lookup stage: partition table and checks per row
  // --------------------------------------------------------------------------

  // The permutation index travels as drawn and is decoded on the way out.
  logic                 look_valid_q;
  logic [ROWS-1:0][3:0] look_mask_q;
  logic [ROWS-1:0][2:0] look_count_q;
  logic [ROWS-1:0][6:0] look_perm_q;
  logic                 look_row_end_q;
  logic                 look_final_q;

  logic [ROWS-1:0][3:0] mask;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      mask[i] = partition_q[draw_bits_q[DRAW_BITS * i +: 6]];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n | restart) begin
      look_valid_q <= 1'b0;
    end else begin
      look_valid_q <= draw_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < ROWS; i++) begin
      look_mask_q[i]  <= mask[i];
      look_count_q[i] <= 3'd1 + 3'(mask[i][0]) + 3'(mask[i][1]) + 3'(mask[i][2]) + 3'(mask[i][3]);
      look_perm_q[i]  <= draw_bits_q[DRAW_BITS * i + 6 +: 7];
    end
    look_row_end_q <= draw_row_end_q;
    look_final_q   <= draw_final_q;
  end

  // --------------------------------------------------------------------------
  // Count stage: checks per row and lane bases
  // --------------------------------------------------------------------------

  // Adders are kept to the width of their range, 1 to 5 checks a row.
  logic [ROWS-1:0][2:0] count;
  logic [ROWS-1:0][5:0] base;
  logic [5:0]           total;

  assign count = look_count_q;

  always_comb begin
    logic [3:0] pair01;
    logic [3:0] pair23;
    logic [3:0] pair45;
    logic [3:0] pair67;
    logic [4:0] quad03;
    logic [4:0] quad47;
    logic [4:0] triple456;
    pair01    = {1'b0, count[0]} + {1'b0, count[1]};
    pair23    = {1'b0, count[2]} + {1'b0, count[3]};
    pair45    = {1'b0, count[4]} + {1'b0, count[5]};
    pair67    = {1'b0, count[6]} + {1'b0, count[7]};
    quad03    = {1'b0, pair01} + {1'b0, pair23};
    quad47    = {1'b0, pair45} + {1'b0, pair67};
    triple456 = {1'b0, pair45} + {2'b00, count[6]};
    base[0]   = '0;
    base[1]   = {3'b000, count[0]};
    base[2]   = {2'b00, pair01};
    base[3]   = {1'b0, {1'b0, pair01} + {2'b00, count[2]}};
    base[4]   = {1'b0, quad03};
    base[5]   = {1'b0, quad03} + {3'b000, count[4]};
    base[6]   = {1'b0, quad03} + {2'b00, pair45};
    base[7]   = {1'b0, quad03} + {1'b0, triple456};
    total     = {1'b0, quad03} + {1'b0, quad47};
  end

  logic                 count_valid_q;
  logic [ROWS-1:0][3:0] count_mask_q;
  logic [ROWS-1:0][6:0] count_perm_q;
  logic [ROWS-1:0][5:0] count_base_q;
  logic [5:0]           count_total_q;
  logic                 count_row_end_q;
  logic                 count_final_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n | restart) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= look_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    count_mask_q    <= look_mask_q;
    count_perm_q    <= look_perm_q;
    count_base_q    <= base;
    count_total_q   <= total;
    count_row_end_q <= look_row_end_q;
    count_final_q   <= look_final_q;
  end

  // --------------------------------------------------------------------------
  // Head stage: check numbers against n_lt
  // --------------------------------------------------------------------------

  // left_q is n_lt less the checks of every group ahead of the count stage,
  // and remain_q the same clipped to 0..63, which is all a group of at most
  // 40 checks needs.
  logic signed [15:0]             left_q;
  logic signed [15:0]             left_next;
  logic [5:0]                     remain_q;
  logic [5:0]                     remain_next;
  logic                           reach;
  logic [ROWS-1:0][POSITIONS-1:0] chkvalid;
  logic [5:0]                     cons;

  assign left_next   = left_q - 16'(count_total_q);
  assign reach       = left_next <= 16'sd0;
  assign remain_next = reach ? 6'd0 : (left_next > 16'sd63) ? 6'd63 : 6'(left_next);

  always_ff @(posedge pipe_clk) begin
    if (restart) begin
      left_q   <= 16'(frame_n_lt);
      remain_q <= 6'd63;
    end else if (count_valid_q) begin
      left_q   <= left_next;
      remain_q <= remain_next;
    end
  end

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      logic [6:0] lane_left;
      logic [2:0] segment;
      lane_left = {1'b0, remain_q} - {1'b0, count_base_q[i]};
      segment   = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        if (p > 0) begin
          segment = segment + 3'(count_mask_q[i][p - 1]);
        end
        chkvalid[i][p] = ~lane_left[6] & (lane_left[5:0] > 6'(segment));
      end
    end
    cons = (count_total_q < remain_q) ? count_total_q : remain_q;
  end

  logic [ROWS-1:0][3:0]           head_mask_q;
  logic [ROWS-1:0][6:0]           head_perm_q;
  logic [ROWS-1:0][POSITIONS-1:0] head_chkvalid_q;
  logic [ROWS-1:0][5:0]           head_base_q;
  logic [5:0]                     head_cons_q;
  logic                           head_last_q;
  logic                           head_overflow_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n | restart) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= count_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    head_mask_q     <= count_mask_q;
    head_perm_q     <= count_perm_q;
    head_chkvalid_q <= chkvalid;
    head_base_q     <= count_base_q;
    head_cons_q     <= cons;
    head_last_q     <= count_row_end_q & reach;
    head_overflow_q <= count_final_q & ~reach;
  end

  assign head_valid    = head_valid_q;
  assign head_last     = head_last_q;
  assign head_overflow = head_overflow_q;
  assign head_cons     = head_cons_q;
  assign head_base     = head_base_q;

  // --------------------------------------------------------------------------
  // Issued group and datapath bundle
  // --------------------------------------------------------------------------

  logic                           issued_q;
  logic [ROWS-1:0][3:0]           issued_mask_q;
  logic [ROWS-1:0][6:0]           issued_perm_q;
  logic [ROWS-1:0][POSITIONS-1:0] issued_chkvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
    end else begin
      issued_q <= lt_issue;
    end
  end

  logic issued_clk;

  rdec_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (lt_issue),
    .test_mode (test_mode),
    .gated_clk (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_mask_q     <= head_mask_q;
    issued_perm_q     <= head_perm_q;
    issued_chkvalid_q <= head_chkvalid_q;
  end

  // Precode issues take the identity permutation and every position valid.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (issued_q) begin
        dp_perm[i]     <= rdec_code_pkg::PERM_TABLE[issued_perm_q[i]];
        dp_segmask[i]  <= issued_mask_q[i];
        dp_chkvalid[i] <= issued_chkvalid_q[i];
      end else begin
        dp_perm[i]     <= IDENTITY_PERM[i];
        dp_segmask[i]  <= '0;
        dp_chkvalid[i] <= '1;
      end
    end
  end

endmodule
