// Neighbour state for context selection. We keep the right edge of the last
// committed macroblock in flops as neighbour A and the bottom edge of each
// column's last committed macroblock in the two top-row SRAMs as neighbour B.
// A lookup reads the column's record and turns both edges, with the slice
// availability, into the condition terms of ITU-T H.264, 9.3.3.1.1.
module mb_neighbour (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        lookup,
  input  logic        picture_start,
  input  logic [6:0]  width,
  input  logic        avail_left,
  input  logic        avail_top,
  input  logic        current_intra,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        commit,
  input  logic        current_skip,
  input  logic        current_intra_nxn,
  input  logic        current_transform_8x8,
  input  logic        current_chroma_nonzero,
  input  logic [3:0]  current_cbp_luma,
  input  logic [1:0]  current_cbp_chroma,
  input  logic [3:0]  current_ref_positive,
  input  logic [47:0] current_mvd,
  input  logic [26:0] current_coded_blocks,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        ready,
  output logic [1:0]  skip_increment,
  output logic [1:0]  type_increment,
  output logic [1:0]  transform_increment,
  output logic [1:0]  chroma_increment,
  output logic [1:0]  cbp_chroma_increment0,
  output logic [1:0]  cbp_chroma_increment1,
  output logic [1:0]  left_cbp_term,
  output logic [1:0]  top_cbp_term,
  output logic [1:0]  left_ref_term,
  output logic [1:0]  top_ref_term,
  output logic [23:0] left_mvd,
  output logic [23:0] top_mvd,
  output logic [3:0]  left_luma_cbf,
  output logic [3:0]  top_luma_cbf,
  output logic        left_dc_cbf,
  output logic        top_dc_cbf,
  output logic [1:0]  left_chroma_dc_cbf,
  output logic [1:0]  top_chroma_dc_cbf,
  output logic [3:0]  left_chroma_ac_cbf,
  output logic [3:0]  top_chroma_ac_cbf
);

  // Edge record of a macroblock, as seen from its right or bottom neighbour.
  //   flags [8:0]: 0 mb_skip_flag, 1 I_NxN, 2 transform_size_8x8_flag,
  //     3 intra with intra_chroma_pred_mode not 0, 5:4 CodedBlockPatternChroma,
  //     6 coded_block_flag of the Intra16x16 DC block, 8:7 Cb and Cr DC flags.
  //   half h [17:0], the 8x8 block on the edge at rows or columns 8h to 8h+7:
  //     0 CodedBlockPatternLuma bit, 1 refIdxL0 above 0, 7:2 and 13:8 absolute
  //     mvd_l0 x and y saturated at 63, 15:14 coded_block_flag of the two 4x4
  //     luma blocks on the edge, 16 and 17 that of the Cb and Cr AC block.
  //
  // Top-row record of a column, 128 bits over the two SRAMs: u_top_row0 holds
  // the flags in bits 8:0 and half 0 of the bottom edge in bits 26:9, and
  // u_top_row1 holds half 1 in bits 17:0. The other bits are written as 0.
  // A skipped, intra or unavailable block carries zero vectors and references.
  localparam int FLAG_BITS = 9;
  localparam int HALF_BITS = 18;
  localparam int EDGE_BITS = FLAG_BITS + 2 * HALF_BITS;

  logic [FLAG_BITS-1:0] current_flags;
  logic [EDGE_BITS-1:0] right_edge;
  logic [EDGE_BITS-1:0] bottom_edge;

  assign current_flags = {
    current_coded_blocks[18:17],
    current_coded_blocks[16],
    current_cbp_chroma,
    current_chroma_nonzero,
    current_transform_8x8,
    current_intra_nxn,
    current_skip
  };

  // Luma blocks on the right edge are 5, 7, 13, 15 and on the bottom edge
  // 10, 11, 14, 15 (luma4x4BlkIdx).
  assign right_edge = {
    current_coded_blocks[26],
    current_coded_blocks[22],
    current_coded_blocks[15],
    current_coded_blocks[13],
    current_mvd[47:36],
    current_ref_positive[3],
    current_cbp_luma[3],
    current_coded_blocks[24],
    current_coded_blocks[20],
    current_coded_blocks[7],
    current_coded_blocks[5],
    current_mvd[23:12],
    current_ref_positive[1],
    current_cbp_luma[1],
    current_flags
  };
  assign bottom_edge = {
    current_coded_blocks[26],
    current_coded_blocks[22],
    current_coded_blocks[15],
    current_coded_blocks[14],
    current_mvd[47:36],
    current_ref_positive[3],
    current_cbp_luma[3],
    current_coded_blocks[25],
    current_coded_blocks[21],
    current_coded_blocks[11],
    current_coded_blocks[10],
    current_mvd[35:24],
    current_ref_positive[2],
    current_cbp_luma[2],
    current_flags
  };

  // Column of the macroblock
  logic [6:0] committed_column;
  logic [6:0] current_column;
  logic [6:0] lookup_column;

  always_comb begin
    if (picture_start) begin
      lookup_column = 7'd0;
    end else if (committed_column + 7'd1 == width) begin
      lookup_column = 7'd0;
    end else begin
      lookup_column = committed_column + 7'd1;
    end
  end

  // Top-row SRAMs
  logic        row_enable;
  logic [6:0]  row_address;
  logic [63:0] row0_write;
  logic [63:0] row1_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] row0_read;
  logic [63:0] row1_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row_enable = lookup || commit;
  assign row_address = commit ? current_column : lookup_column;
  assign row0_write = {37'd0, bottom_edge[FLAG_BITS +: HALF_BITS], bottom_edge[FLAG_BITS-1:0]};
  assign row1_write = {46'd0, bottom_edge[FLAG_BITS + HALF_BITS +: HALF_BITS]};

  sram_128x64 u_top_row0 (
    .clk        (clk),
    .enable     (row_enable),
    .write      (commit),
    .address    (row_address),
    .write_data (row0_write),
    .read_data  (row0_read)
  );

  sram_128x64 u_top_row1 (
    .clk        (clk),
    .enable     (row_enable),
    .write      (commit),
    .address    (row_address),
    .write_data (row1_write),
    .read_data  (row1_read)
  );

  // Left record and column state
  logic [EDGE_BITS-1:0] left_record;
  logic                 lookup_pending;
  logic                 have_left;
  logic                 have_top;
  logic                 intra;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_record <= '0;
      committed_column <= '0;
      current_column <= '0;
      lookup_pending <= 1'b0;
      have_left <= 1'b0;
      have_top <= 1'b0;
      intra <= 1'b0;
    end else begin
      if (commit) begin
        left_record <= right_edge;
        committed_column <= current_column;
      end
      if (lookup) begin
        current_column <= lookup_column;
        have_left <= avail_left;
        have_top <= avail_top;
        intra <= current_intra;
      end
      lookup_pending <= lookup && !abort;
    end
  end

  // Condition terms
  logic [EDGE_BITS-1:0] top_record;
  logic [FLAG_BITS-1:0] left_flags;
  logic [FLAG_BITS-1:0] top_flags;
  logic [HALF_BITS-1:0] left_half [2];
  logic [HALF_BITS-1:0] top_half [2];

  assign top_record = {row1_read[HALF_BITS-1:0], row0_read[FLAG_BITS + HALF_BITS - 1:0]};
  assign left_flags = left_record[FLAG_BITS-1:0];
  assign top_flags = top_record[FLAG_BITS-1:0];
  assign left_half[0] = left_record[FLAG_BITS +: HALF_BITS];
  assign left_half[1] = left_record[FLAG_BITS + HALF_BITS +: HALF_BITS];
  assign top_half[0] = top_record[FLAG_BITS +: HALF_BITS];
  assign top_half[1] = top_record[FLAG_BITS + HALF_BITS +: HALF_BITS];

  function automatic logic [1:0] pair_sum(input logic a, input logic b);
    pair_sum = {1'b0, a} + {1'b0, b};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skip_increment <= '0;
      type_increment <= '0;
      transform_increment <= '0;
      chroma_increment <= '0;
      cbp_chroma_increment0 <= '0;
      cbp_chroma_increment1 <= '0;
      left_cbp_term <= '0;
      top_cbp_term <= '0;
      left_ref_term <= '0;
      top_ref_term <= '0;
      left_mvd <= '0;
      top_mvd <= '0;
      left_luma_cbf <= '0;
      top_luma_cbf <= '0;
      left_dc_cbf <= 1'b0;
      top_dc_cbf <= 1'b0;
      left_chroma_dc_cbf <= '0;
      top_chroma_dc_cbf <= '0;
      left_chroma_ac_cbf <= '0;
      top_chroma_ac_cbf <= '0;
    end else begin
      ready <= lookup_pending && !abort;
      if (lookup_pending) begin
        skip_increment <= pair_sum(have_left && !left_flags[0], have_top && !top_flags[0]);
        type_increment <= pair_sum(have_left && !left_flags[1], have_top && !top_flags[1]);
        transform_increment <= pair_sum(have_left && left_flags[2], have_top && top_flags[2]);
        chroma_increment <= pair_sum(have_left && left_flags[3], have_top && top_flags[3]);
        cbp_chroma_increment0 <= {have_top && top_flags[5:4] != 2'd0, have_left && left_flags[5:4] != 2'd0};
        cbp_chroma_increment1 <= {have_top && top_flags[5], have_left && left_flags[5]};
        for (int h = 0; h < 2; h++) begin
          left_cbp_term[h] <= have_left && !left_half[h][0];
          top_cbp_term[h] <= have_top && !top_half[h][0];
          left_ref_term[h] <= have_left && left_half[h][1];
          top_ref_term[h] <= have_top && top_half[h][1];
          left_mvd[12 * h +: 12] <= have_left ? left_half[h][13:2] : 12'd0;
          top_mvd[12 * h +: 12] <= have_top ? top_half[h][13:2] : 12'd0;
          left_luma_cbf[2 * h +: 2] <= have_left ? left_half[h][15:14] : {2{intra}};
          top_luma_cbf[2 * h +: 2] <= have_top ? top_half[h][15:14] : {2{intra}};
          left_chroma_ac_cbf[h] <= have_left ? left_half[h][16] : intra;
          top_chroma_ac_cbf[h] <= have_top ? top_half[h][16] : intra;
          left_chroma_ac_cbf[2 + h] <= have_left ? left_half[h][17] : intra;
          top_chroma_ac_cbf[2 + h] <= have_top ? top_half[h][17] : intra;
        end
        left_dc_cbf <= have_left ? left_flags[6] : intra;
        top_dc_cbf <= have_top ? top_flags[6] : intra;
        left_chroma_dc_cbf <= have_left ? left_flags[8:7] : {2{intra}};
        top_chroma_dc_cbf <= have_top ? top_flags[8:7] : {2{intra}};
      end
    end
  end

endmodule
