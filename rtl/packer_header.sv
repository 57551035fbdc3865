// Slice header of a new NAL unit, sent to the bit packer in chunks of up to 16 bits.
// At pack_start we latch the ue(v) code of first_mb_in_slice, the se(v) code of
// slice_qp_delta and the header length. Once the last word of the previous packet has left the
// buffer the header goes out in syntax order, and a last chunk asks for cabac_alignment_one_bit.
module packer_header (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pack_start,
  input  logic [12:0]  first_mb,
  input  logic [5:0]   slice_qp,
  input  logic [5:0]   pic_init_qp,
  input  logic [7:0]   nal_header,
  input  logic [7:0]   template_a_bits,
  input  logic [127:0] template_a,
  input  logic [5:0]   template_b_bits,
  input  logic [31:0]  template_b,
  input  logic         header_go,
  input  logic         chunk_ready,
  output logic         header_busy,
  output logic         header_begin,
  output logic [7:0]   header_bits,
  output logic         chunk_valid,
  output logic [15:0]  chunk_bits,
  output logic [4:0]   chunk_count,
  output logic         chunk_align,
  output logic         chunk_first
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_NAL,
    STEP_UE_ZEROS,
    STEP_UE_VALUE,
    STEP_PART_A,
    STEP_SE,
    STEP_PART_B,
    STEP_ALIGN
  } step_t;

  step_t       step;
  logic        waiting;
  logic [2:0]  part_index;
  logic [13:0] ue_value;
  logic [3:0]  ue_zeros;
  logic [6:0]  se_value;
  logic [3:0]  se_length;

  // Exp-Golomb codes of the new slice
  logic [13:0] next_ue_value;
  logic [3:0]  next_ue_zeros;
  logic [6:0]  qp_delta;
  logic [5:0]  qp_magnitude;
  logic [6:0]  next_se_value;
  logic [2:0]  next_se_zeros;
  logic [7:0]  raw_bits;

  assign next_ue_value = {1'b0, first_mb} + 14'd1;
  assign qp_delta = {1'b0, slice_qp} - {1'b0, pic_init_qp};
  assign qp_magnitude = qp_delta[6] ? 6'(-qp_delta) : qp_delta[5:0];

  // ITU-T H.264, 9.1.1, Table 9-3: codeNum 2k-1 for k > 0 and -2k otherwise, sent as codeNum + 1
  assign next_se_value = {qp_magnitude, (qp_delta[6] || (qp_delta == 7'd0))};

  always_comb begin
    next_ue_zeros = 4'd0;
    for (int i = 1; i < 14; i++) begin
      if (next_ue_value[i]) begin
        next_ue_zeros = 4'(i);
      end
    end
  end

  always_comb begin
    next_se_zeros = 3'd0;
    for (int i = 1; i < 7; i++) begin
      if (next_se_value[i]) begin
        next_se_zeros = 3'(i);
      end
    end
  end

  assign raw_bits = 8'd8
                  + {3'd0, next_ue_zeros, 1'b1}
                  + template_a_bits
                  + {4'd0, next_se_zeros, 1'b1}
                  + {2'd0, template_b_bits};

  // Chunk of the current step
  logic [7:0] remaining_a;
  logic [5:0] remaining_b;
  logic       last_a;
  logic       last_b;

  assign remaining_a = template_a_bits - {1'b0, part_index, 4'd0};
  assign remaining_b = template_b_bits - {1'b0, part_index[0], 4'd0};
  assign last_a = (remaining_a <= 8'd16) || (part_index == 3'd7);
  assign last_b = (remaining_b <= 6'd16) || part_index[0];

  logic [15:0] step_bits;
  logic [4:0]  step_count;
  logic        step_align;
  logic        step_first;
  logic        advance;

  always_comb begin
    step_bits = 16'd0;
    step_count = 5'd0;
    step_align = 1'b0;
    step_first = 1'b0;
    case (step)
      STEP_NAL: begin
        step_bits = {nal_header, 8'd0};
        step_count = 5'd8;
        step_first = 1'b1;
      end
      STEP_UE_ZEROS: begin
        step_count = {1'b0, ue_zeros};
      end
      STEP_UE_VALUE: begin
        step_bits = {2'd0, ue_value} << (4'd15 - ue_zeros);
        step_count = {1'b0, ue_zeros} + 5'd1;
      end
      STEP_PART_A: begin
        step_bits = template_a[8'd127 - {1'b0, part_index, 4'd0} -: 16];
        step_count = last_a ? remaining_a[4:0] : 5'd16;
      end
      STEP_SE: begin
        step_bits = {9'd0, se_value} << (5'd16 - {1'b0, se_length});
        step_count = {1'b0, se_length};
      end
      STEP_PART_B: begin
        step_bits = part_index[0] ? template_b[15:0] : template_b[31:16];
        step_count = last_b ? remaining_b[4:0] : 5'd16;
      end
      STEP_ALIGN: begin
        step_align = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The chunk leaves from registers, with the bits past its count cleared.
  assign advance = (step != STEP_IDLE) && (!chunk_valid || chunk_ready);
  assign header_busy = waiting || (step != STEP_IDLE) || chunk_valid;
  assign header_begin = waiting && header_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      waiting <= 1'b0;
      part_index <= 3'd0;
      ue_value <= 14'd0;
      ue_zeros <= 4'd0;
      se_value <= 7'd0;
      se_length <= 4'd0;
      header_bits <= 8'd0;
      chunk_valid <= 1'b0;
      chunk_bits <= 16'd0;
      chunk_count <= 5'd0;
      chunk_align <= 1'b0;
      chunk_first <= 1'b0;
    end else begin
      if (pack_start) begin
        waiting <= 1'b1;
        ue_value <= next_ue_value;
        ue_zeros <= next_ue_zeros;
        se_value <= next_se_value;
        se_length <= {next_se_zeros, 1'b1};
        header_bits <= (raw_bits + 8'd7) & 8'hF8;
      end else if (header_begin) begin
        waiting <= 1'b0;
        step <= STEP_NAL;
      end

      if (advance) begin
        chunk_valid <= 1'b1;
        chunk_bits <= step_bits & ~(16'hFFFF >> step_count);
        chunk_count <= step_count;
        chunk_align <= step_align;
        chunk_first <= step_first;
        case (step)
          STEP_NAL: begin
            step <= STEP_UE_ZEROS;
          end
          STEP_UE_ZEROS: begin
            step <= STEP_UE_VALUE;
          end
          STEP_UE_VALUE: begin
            step <= STEP_PART_A;
            part_index <= 3'd0;
          end
          STEP_PART_A: begin
            if (last_a) begin
              step <= STEP_SE;
            end
            part_index <= part_index + 3'd1;
          end
          STEP_SE: begin
            step <= STEP_PART_B;
            part_index <= 3'd0;
          end
          STEP_PART_B: begin
            if (last_b) begin
              step <= STEP_ALIGN;
            end
            part_index <= part_index + 3'd1;
          end
          default: begin
            step <= STEP_IDLE;
          end
        endcase
      end else if (chunk_ready) begin
        chunk_valid <= 1'b0;
      end
    end
  end

endmodule
