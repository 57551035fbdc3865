// Size projection of the open slice: the bytes the NAL unit would take if the slice ended now.
// We count every bit the coder writes on top of the header, and form in three pipeline stages
// D = ceil((K + O + 10) / 8), U = D - floor(K / 8) and P = D + E + floor((U + Z - 1) / 2).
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
  output logic [11:0] proj_bytes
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

  // Stage 1: D and floor(K / 8)
  logic [14:0] flushed_bytes;
  logic [14:0] stage1_bytes;
  logic [13:0] stage1_known;
  logic [10:0] stage1_epb;
  logic [1:0]  stage1_zeros;

  assign flushed_bytes = 15'(({1'b0, written} + {2'd0, outstanding} + 18'd17) >> 3);

  // Stage 2: D + E and the reserve for bytes not yet known
  logic [15:0] stage2_lower;
  logic [13:0] reserve;
  logic [13:0] stage2_reserve;

  assign reserve = 14'((stage1_bytes - {1'b0, stage1_known} + {13'd0, stage1_zeros} - 15'd1) >> 1);

  // Stage 3: P and the comparisons
  logic [16:0] projected;

  assign projected = {1'b0, stage2_lower} + {3'd0, stage2_reserve};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_bytes <= 15'd0;
      stage1_known <= 14'd0;
      stage1_epb <= 11'd0;
      stage1_zeros <= 2'd0;
      stage2_lower <= 16'd0;
      stage2_reserve <= 14'd0;
      proj_over <= 1'b0;
      proj_early_over <= 1'b0;
      proj_bytes <= 12'd0;
    end else begin
      stage1_bytes <= flushed_bytes;
      stage1_known <= written[16:3];
      stage1_epb <= pack_epb_count;
      stage1_zeros <= pack_zero_run;

      stage2_lower <= {1'b0, stage1_bytes} + {5'd0, stage1_epb};
      stage2_reserve <= reserve;

      proj_over <= (projected > {6'd0, budget});
      proj_early_over <= (stage2_lower > {5'd0, budget}) && fresh[1] && fresh[0] && !changed;
      proj_bytes <= (projected > 17'd4095) ? 12'hFFF : projected[11:0];
    end
  end

  assign proj_valid = &settled;

endmodule
