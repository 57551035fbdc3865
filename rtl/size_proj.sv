// Size projection of the open slice: the bytes the NAL unit would take if the slice ended now.
// We count every bit the coder writes on top of the header, and form in three pipeline stages
// D = ceil((K + O + 10) / 8), U = D - floor(K / 8) and P = D + E + floor((U + Z - 1) / 2).
// Beside it we keep 3B - 285M over the slice's bins B and macroblocks M, whose cabac_zero_words
// can lengthen the unit to floor((3B - 285M + 95) / 32) bytes, and the verdict takes the larger.
// The outputs follow their inputs three cycles later. proj_valid marks a result formed while
// the coder was idle and the packer drained, and proj_early_over compares D + E alone.
module size_proj (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        put_valid,
  input  logic        put_ready,
  input  logic        put_lead_skip,
  input  logic [15:0] put_run,
  input  logic [3:0]  put_tail_count,
  input  logic        bin_valid,
  input  logic        bin_ready,
  input  logic [1:0]  bin_kind,
  input  logic [2:0]  bin_bypass_count,
  input  logic        mb_start,
  input  logic [15:0] outstanding,
  input  logic        coder_idle,
  input  logic        pack_drained,
  input  logic [10:0] pack_epb_count,
  input  logic [1:0]  pack_zero_run,
  input  logic        proj_start,
  input  logic [7:0]  proj_header_bits,
  input  logic        proj_checkpoint,
  input  logic        proj_restore,
  input  logic [10:0] budget,
  output logic        proj_valid,
  output logic        proj_early_over,
  output logic        proj_over,
  output logic [11:0] proj_bytes,
  output logic [11:0] proj_zero_limit
);

  // Written bits K
  logic [16:0] written;
  logic [16:0] saved_written;
  logic [16:0] event_bits;

  assign event_bits = {1'b0, put_run} + {13'd0, put_tail_count} + {16'd0, !put_lead_skip};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 17'd0;
      saved_written <= 17'd0;
    end else begin
      if (proj_start) begin
        written <= {9'd0, proj_header_bits};
      end else if (proj_restore) begin
        written <= saved_written;
      end else if (put_valid && put_ready) begin
        written <= written + event_bits;
      end

      if (proj_checkpoint) begin
        saved_written <= written;
      end
    end
  end

  // Bin excess W = 3B - 285M, kept 31 higher so that the shift by 5 rounds up. 8,192
  // macroblocks of fewer than 4,096 bins keep it within -2^22 and 2^27. A packet's weight is
  // registered first, since the bins come from across the engine. That cycle is hidden from the
  // verdict because the coder is never idle in the cycle after it takes a packet.
  localparam logic signed [27:0] EXCESS_START = 28'sd31;
  localparam logic signed [27:0] MB_WEIGHT    = 28'sd285;

  logic signed [27:0] excess;
  logic signed [27:0] saved_excess;
  logic [2:0]         packet_bins;
  logic [4:0]         packet_weight;
  logic [4:0]         taken_weight;
  logic               mb_started;

  always_comb begin
    case (bin_kind)
      2'd1:    packet_bins = bin_bypass_count;
      2'd2:    packet_bins = 3'd2;
      default: packet_bins = 3'd1;
    endcase
  end

  assign packet_weight = {1'b0, packet_bins, 1'b0} + {2'd0, packet_bins};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_weight <= 5'd0;
      mb_started <= 1'b0;
      excess <= EXCESS_START;
      saved_excess <= EXCESS_START;
    end else begin
      taken_weight <= (bin_valid && bin_ready) ? packet_weight : 5'd0;
      mb_started <= mb_start;

      if (proj_start) begin
        excess <= EXCESS_START;
      end else if (proj_restore) begin
        excess <= saved_excess;
      end else begin
        excess <= excess + 28'(taken_weight) - (mb_started ? MB_WEIGHT : 28'sd0);
      end

      if (proj_checkpoint) begin
        saved_excess <= excess;
      end
    end
  end

  // Result age
  logic [2:0] settled;
  logic [1:0] fresh;
  logic       changed;
  logic       quiet;

  assign changed = proj_start || proj_restore;
  assign quiet = pack_drained && coder_idle && !changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 3'd0;
      fresh <= 2'd0;
    end else begin
      settled <= {settled[1:0], quiet};
      fresh <= {fresh[0], !changed};
    end
  end

  // Stage 1: D, floor(K / 8) and the zero word limit ceil(W / 32)
  logic [14:0] flushed_bytes;
  logic [14:0] stage1_bytes;
  logic [13:0] stage1_known;
  logic [10:0] stage1_epb;
  logic [1:0]  stage1_zeros;
  logic [22:0] excess_bytes;
  logic [11:0] zero_limit;

  assign excess_bytes = 23'(excess >>> 5);
  assign zero_limit = excess_bytes[22] ? 12'd0
                    : ((excess_bytes[21:12] != 10'd0) ? 12'hFFF : excess_bytes[11:0]);

  assign flushed_bytes = 15'(({1'b0, written} + {2'd0, outstanding} + 18'd17) >> 3);

  // Stage 2: D + E and the reserve for bytes not yet known
  logic [15:0] stage2_lower;
  logic [13:0] reserve;
  logic [13:0] stage2_reserve;
  logic [12:0] stage2_zero_bound;

  assign reserve = 14'((stage1_bytes - {1'b0, stage1_known} + {13'd0, stage1_zeros} - 15'd1) >> 1);

  // Stage 3: P' = max(P, ceil(W / 32) + 2) and the comparisons
  logic [16:0] projected;
  logic [16:0] widest;

  assign projected = {1'b0, stage2_lower} + {3'd0, stage2_reserve};
  assign widest = (projected > {4'd0, stage2_zero_bound}) ? projected : {4'd0, stage2_zero_bound};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_bytes <= 15'd0;
      stage1_known <= 14'd0;
      stage1_epb <= 11'd0;
      stage1_zeros <= 2'd0;
      proj_zero_limit <= 12'd0;
      stage2_lower <= 16'd0;
      stage2_reserve <= 14'd0;
      stage2_zero_bound <= 13'd0;
      proj_over <= 1'b0;
      proj_early_over <= 1'b0;
      proj_bytes <= 12'd0;
    end else begin
      stage1_bytes <= flushed_bytes;
      stage1_known <= written[16:3];
      stage1_epb <= pack_epb_count;
      stage1_zeros <= pack_zero_run;
      proj_zero_limit <= zero_limit;

      stage2_lower <= {1'b0, stage1_bytes} + {5'd0, stage1_epb};
      stage2_reserve <= reserve;
      stage2_zero_bound <= {1'b0, proj_zero_limit} + 13'd2;

      proj_over <= (projected > {6'd0, budget}) || (stage2_zero_bound > {2'd0, budget});
      proj_early_over <= (stage2_lower > {5'd0, budget}) && fresh[1] && fresh[0] && !changed;
      proj_bytes <= (widest > 17'd4095) ? 12'hFFF : widest[11:0];
    end
  end

  assign proj_valid = &settled;

endmodule
