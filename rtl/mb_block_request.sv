// Residual block requests of one macroblock. A cursor walks the blocks that
// the residual syntax holds, in the order of ITU-T H.264, 7.3.5.3, skipping
// quadrants whose coded_block_pattern bit is clear, and keeps the history word
// of each block. Each request carries the ctxIdxInc of its coded_block_flag
// from the neighbouring blocks, 9.3.3.1.1.9.
module mb_block_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        start,
  input  logic        intra_16x16,
  input  logic [3:0]  cbp_luma,
  input  logic [1:0]  cbp_chroma,
  input  logic        transform_8x8,
  input  logic        slot,
  input  logic [6:0]  first_word,
  input  logic [26:0] coded_blocks,

  input  logic [3:0]  left_luma_cbf,
  input  logic [3:0]  top_luma_cbf,
  input  logic        left_dc_cbf,
  input  logic        top_dc_cbf,
  input  logic [1:0]  left_chroma_dc_cbf,
  input  logic [1:0]  top_chroma_dc_cbf,
  input  logic [3:0]  left_chroma_ac_cbf,
  input  logic [3:0]  top_chroma_ac_cbf,

  output logic        block_valid,
  input  logic        block_ready,
  output logic [2:0]  block_category,
  output logic [1:0]  block_cbf_increment,
  output logic        block_coded,
  output logic [7:0]  block_address,
  output logic        block_last
);

  typedef enum logic [2:0] {
    PHASE_DC,
    PHASE_LUMA,
    PHASE_CHROMA_DC,
    PHASE_CHROMA_AC,
    PHASE_END
  } phase_t;

  localparam logic [2:0] CATEGORY_LUMA_DC = 3'd0;
  localparam logic [2:0] CATEGORY_LUMA_AC = 3'd1;
  localparam logic [2:0] CATEGORY_LUMA_4X4 = 3'd2;
  localparam logic [2:0] CATEGORY_CHROMA_DC = 3'd3;
  localparam logic [2:0] CATEGORY_CHROMA_AC = 3'd4;
  localparam logic [2:0] CATEGORY_LUMA_8X8 = 3'd5;

  phase_t     phase;
  logic [3:0] index;
  logic [6:0] word;

  // First quadrant above q with its coded_block_pattern bit set
  logic [3:0] quadrants_after;
  logic [1:0] next_quadrant;

  assign quadrants_after = cbp_luma & (4'b1110 << index[3:2]);

  always_comb begin
    if (quadrants_after[1]) begin
      next_quadrant = 2'd1;
    end else if (quadrants_after[2]) begin
      next_quadrant = 2'd2;
    end else begin
      next_quadrant = 2'd3;
    end
  end

  logic [1:0] first_quadrant;

  always_comb begin
    if (cbp_luma[0]) begin
      first_quadrant = 2'd0;
    end else if (cbp_luma[1]) begin
      first_quadrant = 2'd1;
    end else if (cbp_luma[2]) begin
      first_quadrant = 2'd2;
    end else begin
      first_quadrant = 2'd3;
    end
  end

  // Cursor advance
  phase_t     chroma_phase;
  phase_t     next_phase;
  logic [3:0] next_index;
  logic [4:0] block_words;

  assign chroma_phase = phase_t'((cbp_chroma != 2'd0) ? PHASE_CHROMA_DC : PHASE_END);

  always_comb begin
    next_phase = PHASE_END;
    next_index = 4'd0;
    block_words = 5'd4;
    case (phase)
      PHASE_DC: begin
        next_phase = phase_t'((cbp_luma != 4'd0) ? PHASE_LUMA : chroma_phase);
      end
      PHASE_LUMA: begin
        if (transform_8x8) begin
          block_words = 5'd16;
        end
        if (!transform_8x8 && index[1:0] != 2'd3) begin
          next_phase = PHASE_LUMA;
          next_index = index + 4'd1;
        end else if (quadrants_after != 4'd0) begin
          next_phase = PHASE_LUMA;
          next_index = {next_quadrant, 2'd0};
        end else begin
          next_phase = chroma_phase;
        end
      end
      PHASE_CHROMA_DC: begin
        block_words = 5'd1;
        if (index[0] == 1'b0) begin
          next_phase = PHASE_CHROMA_DC;
          next_index = 4'd1;
        end else if (cbp_chroma[1]) begin
          next_phase = PHASE_CHROMA_AC;
        end
      end
      default: begin
        if (index != 4'd7) begin
          next_phase = PHASE_CHROMA_AC;
          next_index = index + 4'd1;
        end
      end
    endcase
  end

  // Neighbouring blocks of a 4x4 luma block and of a chroma AC block
  logic [1:0] x;
  logic [1:0] y;
  logic [1:0] x_left;
  logic [1:0] y_top;
  logic       luma_a;
  logic       luma_b;
  logic       chroma;
  logic [1:0] chroma_block;
  logic       chroma_a;
  logic       chroma_b;

  logic [15:0] luma_coded;
  logic [7:0]  chroma_coded;

  assign luma_coded = coded_blocks[15:0];
  assign chroma_coded = coded_blocks[26:19];
  assign x = {index[2], index[0]};
  assign y = {index[3], index[1]};
  assign x_left = x - 2'd1;
  assign y_top = y - 2'd1;
  assign luma_a = (x != 2'd0) ? luma_coded[{y[1], x_left[1], y[0], x_left[0]}] : left_luma_cbf[y];
  assign luma_b = (y != 2'd0) ? luma_coded[{y_top[1], x[1], y_top[0], x[0]}] : top_luma_cbf[x];

  assign chroma = index[2];
  assign chroma_block = index[1:0];
  assign chroma_a = chroma_block[0] ? chroma_coded[{chroma, chroma_block[1], 1'b0}] : left_chroma_ac_cbf[{chroma, chroma_block[1]}];
  assign chroma_b = chroma_block[1] ? chroma_coded[{chroma, 1'b0, chroma_block[0]}] : top_chroma_ac_cbf[{chroma, chroma_block[0]}];

  // Request at the cursor
  logic [2:0] category;
  logic [1:0] increment;
  logic       coded;

  always_comb begin
    case (phase)
      PHASE_DC: begin
        category = CATEGORY_LUMA_DC;
        increment = {top_dc_cbf, left_dc_cbf};
        coded = coded_blocks[16];
      end
      PHASE_LUMA: begin
        if (transform_8x8) begin
          category = CATEGORY_LUMA_8X8;
        end else if (intra_16x16) begin
          category = CATEGORY_LUMA_AC;
        end else begin
          category = CATEGORY_LUMA_4X4;
        end
        increment = {luma_b, luma_a};
        coded = transform_8x8 || luma_coded[index];
      end
      PHASE_CHROMA_DC: begin
        category = CATEGORY_CHROMA_DC;
        increment = {top_chroma_dc_cbf[index[0]], left_chroma_dc_cbf[index[0]]};
        coded = coded_blocks[17 + index[0]];
      end
      default: begin
        category = CATEGORY_CHROMA_AC;
        increment = {chroma_b, chroma_a};
        coded = chroma_coded[index[2:0]];
      end
    endcase
  end

  // Cursor and request register
  logic present;

  assign present = (phase != PHASE_END) && (!block_valid || block_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_END;
      index <= '0;
      word <= '0;
      block_valid <= 1'b0;
      block_category <= '0;
      block_cbf_increment <= '0;
      block_coded <= 1'b0;
      block_address <= '0;
      block_last <= 1'b0;
    end else if (abort) begin
      phase <= PHASE_END;
      block_valid <= 1'b0;
    end else if (start) begin
      if (intra_16x16) begin
        phase <= PHASE_DC;
        index <= 4'd0;
      end else if (cbp_luma != 4'd0) begin
        phase <= PHASE_LUMA;
        index <= {first_quadrant, 2'd0};
      end else begin
        phase <= chroma_phase;
        index <= 4'd0;
      end
      word <= first_word;
    end else if (present) begin
      phase <= next_phase;
      index <= next_index;
      word <= word + {2'd0, block_words};
      block_valid <= 1'b1;
      block_category <= category;
      block_cbf_increment <= increment;
      block_coded <= coded;
      block_address <= {slot, word};
      block_last <= next_phase == PHASE_END;
    end else if (block_ready) begin
      block_valid <= 1'b0;
    end
  end

endmodule
