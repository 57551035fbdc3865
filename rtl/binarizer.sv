// Binarization and context selection of one engine. At mb_start we take the
// header, look up the neighbour records and read the macroblock's prediction
// words from history (intra modes, or partition and neighbour vectors for the
// motion vector predictor). The macroblock-level bins then go out from
// mb_syntax while the residual coder stages the blocks that mb_block_request
// hands it, and its bins follow through the same packet buffer to the coder.
// Neighbour and QP state advance only on mb_commit.
module binarizer
  import cabac_pkg::*;
#(
  parameter int COEF_BLOCKS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        mb_start,
  input  logic        mb_slot,
  input  logic [3:0]  mb_avail,
  input  logic        slice_first,
  input  logic [5:0]  slice_qp,
  input  logic        mb_commit,
  input  logic        mb_abort,
  output logic        mb_done,

  input  logic [63:0] mb_header,
  input  logic [26:0] mb_coded_blocks,
  input  logic [3:0]  num_ref_minus1,

  output logic        hist_read,
  output logic [7:0]  hist_addr,
  input  logic [63:0] hist_data,

  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [1:0]  bin_kind,
  output logic [8:0]  bin_ctx,
  output logic        bin_value,
  output logic [2:0]  bin_bypass_count,
  output logic [3:0]  bin_bypass,
  output logic        bin_last
);

  localparam logic [2:0] KIND_16X8 = 3'd2;
  localparam logic [2:0] KIND_8X16 = 3'd3;
  localparam logic [2:0] KIND_8X8 = 3'd4;
  localparam logic [2:0] KIND_I16X16 = 3'd5;
  localparam logic [2:0] KIND_I4X4 = 3'd6;
  localparam logic [2:0] KIND_I8X8 = 3'd7;

  // Macroblock start
  logic       header_phase;
  logic       slot;
  logic [3:0] avail;
  logic       first_in_slice;
  logic [5:0] first_qp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_phase <= 1'b0;
      slot <= 1'b0;
      avail <= '0;
      first_in_slice <= 1'b0;
      first_qp <= '0;
    end else begin
      header_phase <= mb_start;
      if (mb_start) begin
        slot <= mb_slot;
        avail <= mb_avail;
        first_in_slice <= slice_first;
        first_qp <= slice_qp;
      end
    end
  end

  // The header and coded blocks are taken one cycle after mb_start, when
  // history shows the started macroblock as its oldest.
  mb_header_t  incoming;
  /* verilator lint_off UNUSEDSIGNAL */
  mb_header_t  header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [26:0] coded_blocks;

  assign incoming = mb_header_t'(mb_header);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header <= '0;
      coded_blocks <= '0;
    end else if (header_phase) begin
      header <= incoming;
      coded_blocks <= mb_coded_blocks;
    end
  end

  logic intra;
  logic intra_16x16;
  logic inter;
  logic has_residual;
  logic luma_8x8;

  assign intra = header.kind >= KIND_I16X16;
  assign intra_16x16 = header.kind == KIND_I16X16;
  assign inter = !intra;
  assign has_residual = intra_16x16 || header.cbp_luma != 4'd0 || header.cbp_chroma != 2'd0;
  assign luma_8x8 = header.kind == KIND_I8X8 || (inter && header.transform_8x8);

  // Prediction words to read: the mode words of I_NxN, or the partition words
  // and six neighbour words of an inter macroblock.
  logic [3:0] incoming_words;

  always_comb begin
    case (incoming.kind)
      KIND_16X8, KIND_8X16: incoming_words = 4'd8;
      KIND_8X8: incoming_words = 4'd10;
      KIND_I16X16: incoming_words = 4'd0;
      KIND_I4X4, KIND_I8X8: incoming_words = 4'd2;
      default: incoming_words = 4'd7;
    endcase
  end

  // History reads. The read port is ours while we read, and the residual
  // coder's in every other cycle.
  logic       reading;
  logic [3:0] read_word;
  logic [3:0] read_count;
  logic [3:0] read_partitions;
  logic       data_valid;
  logic [3:0] data_word;
  logic       words_ready;
  logic       words_done;

  assign words_done = data_valid && data_word == read_count;

  // Where each returning word goes, decided as the read is issued: intra
  // word 1 is the mode word and word 2 the neighbour mode word, and inter
  // words are partition words first, then the six neighbour words.
  logic [9:0] read_target;
  logic [9:0] data_target;
  logic       data_modes;
  logic       data_neighbour_modes;

  // Targets are picked by comparing with constants, because Yosys mapped a
  // variable index on the left-hand side of a combinational block wrongly.
  always_comb begin
    read_target = '0;
    for (int target = 0; target < 4; target++) begin
      if (read_word <= read_partitions && read_word[1:0] - 2'd1 == 2'(target)) begin
        read_target[target] = 1'b1;
      end
    end
    for (int target = 4; target < 10; target++) begin
      if (read_word > read_partitions && read_word - read_partitions - 4'd1 == 4'(target - 4)) begin
        read_target[target] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_count <= '0;
      read_partitions <= '0;
      data_valid <= 1'b0;
      data_word <= '0;
      data_target <= '0;
      data_modes <= 1'b0;
      data_neighbour_modes <= 1'b0;
      words_ready <= 1'b0;
    end else if (mb_abort) begin
      reading <= 1'b0;
      data_valid <= 1'b0;
      data_target <= '0;
      data_modes <= 1'b0;
      data_neighbour_modes <= 1'b0;
      words_ready <= 1'b0;
    end else begin
      if (header_phase) begin
        reading <= incoming_words != 4'd0;
        read_word <= 4'd1;
        read_count <= incoming_words;
        read_partitions <= incoming_words - 4'd6;
      end else if (reading) begin
        reading <= read_word != read_count;
        read_word <= read_word + 4'd1;
      end
      data_valid <= reading;
      data_word <= read_word;
      data_target <= (reading && inter) ? read_target : 10'd0;
      data_modes <= reading && intra && read_word == 4'd1;
      data_neighbour_modes <= reading && intra && read_word == 4'd2;
      if (header_phase) begin
        words_ready <= incoming_words == 4'd0;
      end else if (words_done) begin
        words_ready <= 1'b1;
      end
    end
  end

  logic       residual_read;
  logic [7:0] residual_read_address;

  assign hist_read = reading || residual_read;
  assign hist_addr = reading ? {slot, 3'd0, read_word} : residual_read_address;

  // Intra mode words
  logic [63:0] modes;
  logic [31:0] neighbour_modes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modes <= '0;
      neighbour_modes <= '0;
    end else begin
      if (data_modes) begin
        modes <= hist_data;
      end
      if (data_neighbour_modes) begin
        neighbour_modes <= hist_data[31:0];
      end
    end
  end

  // Motion vector results
  logic         mv_start;
  logic         references_ready;
  logic         vectors_ready;
  logic         skip;
  logic [15:0]  partition_ref;
  logic [7:0]   ref_increment;
  logic [127:0] mvd_absolute;
  logic [7:0]   mvd_negative;
  logic [15:0]  mvd_increment;
  logic [3:0]   block_ref_positive;
  logic [47:0]  block_mvd;

  // Neighbour state
  logic        neighbour_ready;
  logic [1:0]  skip_increment;
  logic [1:0]  type_increment;
  logic [1:0]  transform_increment;
  logic [1:0]  chroma_increment;
  logic [1:0]  cbp_chroma_increment0;
  logic [1:0]  cbp_chroma_increment1;
  logic [1:0]  left_cbp_term;
  logic [1:0]  top_cbp_term;
  logic [1:0]  left_ref_term;
  logic [1:0]  top_ref_term;
  logic [23:0] left_mvd;
  logic [23:0] top_mvd;
  logic [3:0]  left_luma_cbf;
  logic [3:0]  top_luma_cbf;
  logic        left_dc_cbf;
  logic        top_dc_cbf;
  logic [1:0]  left_chroma_dc_cbf;
  logic [1:0]  top_chroma_dc_cbf;
  logic [3:0]  left_chroma_ac_cbf;
  logic [3:0]  top_chroma_ac_cbf;

  mb_neighbour u_neighbour (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .abort                  (mb_abort),
    .lookup                 (header_phase),
    .picture_start          (incoming.picture_start),
    .width                  (incoming.width_mbs),
    .avail_left             (avail[0]),
    .avail_top              (avail[1]),
    .current_intra          (incoming.kind >= KIND_I16X16),
    .commit                 (mb_commit),
    .current_skip           (skip),
    .current_intra_nxn      (header.kind >= KIND_I4X4),
    .current_transform_8x8  (header.kind == KIND_I8X8 || (inter && header.transform_8x8 && header.cbp_luma != 4'd0)),
    .current_chroma_nonzero (intra && header.chroma_mode != 2'd0),
    .current_cbp_luma       (header.cbp_luma),
    .current_cbp_chroma     (header.cbp_chroma),
    .current_ref_positive   (block_ref_positive),
    .current_mvd            (block_mvd),
    .current_coded_blocks   (coded_blocks),
    .ready                  (neighbour_ready),
    .skip_increment         (skip_increment),
    .type_increment         (type_increment),
    .transform_increment    (transform_increment),
    .chroma_increment       (chroma_increment),
    .cbp_chroma_increment0  (cbp_chroma_increment0),
    .cbp_chroma_increment1  (cbp_chroma_increment1),
    .left_cbp_term          (left_cbp_term),
    .top_cbp_term           (top_cbp_term),
    .left_ref_term          (left_ref_term),
    .top_ref_term           (top_ref_term),
    .left_mvd               (left_mvd),
    .top_mvd                (top_mvd),
    .left_luma_cbf          (left_luma_cbf),
    .top_luma_cbf           (top_luma_cbf),
    .left_dc_cbf            (left_dc_cbf),
    .top_dc_cbf             (top_dc_cbf),
    .left_chroma_dc_cbf     (left_chroma_dc_cbf),
    .top_chroma_dc_cbf      (top_chroma_dc_cbf),
    .left_chroma_ac_cbf     (left_chroma_ac_cbf),
    .top_chroma_ac_cbf      (top_chroma_ac_cbf)
  );

  // Motion vectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_start <= 1'b0;
    end else begin
      mv_start <= words_done && inter && !mb_abort;
    end
  end

  mv_predictor u_mv_predictor (
    .clk                (clk),
    .rst_n              (rst_n),
    .abort              (mb_abort),
    .kind               (header.kind),
    .avail              (avail),
    .word_write         (data_target),
    .word_data          (hist_data),
    .left_ref_term      (left_ref_term),
    .top_ref_term       (top_ref_term),
    .left_mvd           (left_mvd),
    .top_mvd            (top_mvd),
    .clear              (header_phase),
    .start              (mv_start),
    .references_ready   (references_ready),
    .ready              (vectors_ready),
    .skip               (skip),
    .partition_ref      (partition_ref),
    .ref_increment      (ref_increment),
    .mvd_absolute       (mvd_absolute),
    .mvd_negative       (mvd_negative),
    .mvd_increment      (mvd_increment),
    .block_ref_positive (block_ref_positive),
    .block_mvd          (block_mvd)
  );

  // QP prediction from the previous macroblock of the slice. mb_qp_delta
  // wraps into -26 to 25, ITU-T H.264, 7.4.5.
  logic [5:0] committed_qp;
  logic       committed_delta;
  logic [5:0] predicted_qp;
  logic [6:0] difference;
  logic [6:0] delta;
  logic [5:0] qp_mapped;
  logic       qp_increment;
  logic [5:0] current_qp;
  logic       current_delta;

  assign predicted_qp = first_in_slice ? first_qp : committed_qp;
  assign difference = {1'b0, header.qp} - {1'b0, predicted_qp};

  always_comb begin
    if ($signed(difference) > 7'sd25) begin
      delta = difference - 7'd52;
    end else if ($signed(difference) < -7'sd26) begin
      delta = difference + 7'd52;
    end else begin
      delta = difference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_qp <= '0;
      committed_delta <= 1'b0;
      qp_mapped <= '0;
      qp_increment <= 1'b0;
      current_qp <= '0;
      current_delta <= 1'b0;
    end else begin
      if (mb_commit) begin
        committed_qp <= current_qp;
        committed_delta <= current_delta;
      end
      qp_mapped <= delta[6] ? 6'(-{delta, 1'b0}) : (delta == 7'd0) ? 6'd0 : 6'({delta, 1'b0} - 8'd1);
      qp_increment <= !first_in_slice && committed_delta;
      current_qp <= has_residual ? header.qp : predicted_qp;
      current_delta <= has_residual && delta != 7'd0;
    end
  end

  // Residual blocks
  logic       block_valid;
  logic       block_ready;
  logic [2:0] block_category;
  logic [1:0] block_cbf_increment;
  logic       block_coded;
  logic [7:0] block_address;
  logic       block_last;

  mb_block_request u_block_request (
    .clk                 (clk),
    .rst_n               (rst_n),
    .abort               (mb_abort),
    .start               (neighbour_ready && has_residual),
    .intra_16x16         (intra_16x16),
    .cbp_luma            (header.cbp_luma),
    .cbp_chroma          (header.cbp_chroma),
    .transform_8x8       (luma_8x8),
    .slot                (slot),
    .first_word          ({3'd0, read_count} + 7'd1),
    .coded_blocks        (coded_blocks),
    .left_luma_cbf       (left_luma_cbf),
    .top_luma_cbf        (top_luma_cbf),
    .left_dc_cbf         (left_dc_cbf),
    .top_dc_cbf          (top_dc_cbf),
    .left_chroma_dc_cbf  (left_chroma_dc_cbf),
    .top_chroma_dc_cbf   (top_chroma_dc_cbf),
    .left_chroma_ac_cbf  (left_chroma_ac_cbf),
    .top_chroma_ac_cbf   (top_chroma_ac_cbf),
    .block_valid         (block_valid),
    .block_ready         (block_ready),
    .block_category      (block_category),
    .block_cbf_increment (block_cbf_increment),
    .block_coded         (block_coded),
    .block_address       (block_address),
    .block_last          (block_last)
  );

  logic       residual_bin_valid;
  logic       residual_bin_ready;
  logic [1:0] residual_bin_kind;
  logic [8:0] residual_bin_ctx;
  logic       residual_bin_value;
  logic [2:0] residual_bin_bypass_count;
  logic [3:0] residual_bin_bypass;
  logic       residual_bin_last;

  residual_coder #(
    .COEF_BLOCKS (COEF_BLOCKS)
  ) u_residual (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .abort                     (mb_abort),
    .test_mode                 (test_mode),
    .block_valid               (block_valid),
    .block_ready               (block_ready),
    .block_category            (block_category),
    .block_cbf_increment       (block_cbf_increment),
    .block_coded               (block_coded),
    .block_address             (block_address),
    .block_last                (block_last),
    .residual_read             (residual_read),
    .residual_read_address     (residual_read_address),
    .residual_read_grant       (!reading),
    .hist_data                 (hist_data),
    .residual_bin_valid        (residual_bin_valid),
    .residual_bin_ready        (residual_bin_ready),
    .residual_bin_kind         (residual_bin_kind),
    .residual_bin_ctx          (residual_bin_ctx),
    .residual_bin_value        (residual_bin_value),
    .residual_bin_bypass_count (residual_bin_bypass_count),
    .residual_bin_bypass       (residual_bin_bypass),
    .residual_bin_last         (residual_bin_last)
  );

  // Macroblock-level bins and the merge with the residual bins
  logic        packet_valid;
  logic        packet_ready;
  logic [19:0] packet_data;

  mb_syntax u_syntax (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .abort                     (mb_abort),
    .go                        (neighbour_ready),
    .p_slice                   (header.p_picture),
    .kind                      (header.kind),
    .cbp_luma                  (header.cbp_luma),
    .cbp_chroma                (header.cbp_chroma),
    .transform_8x8             (header.transform_8x8),
    .i16_mode                  (header.i16_mode),
    .chroma_mode               (header.chroma_mode),
    .code_ref                  (num_ref_minus1 != 4'd0),
    .qp_mapped                 (qp_mapped),
    .qp_increment              (qp_increment),
    .words_ready               (words_ready),
    .references_ready          (references_ready),
    .vectors_ready             (vectors_ready),
    .skip                      (skip),
    .modes                     (modes),
    .neighbour_modes           (neighbour_modes),
    .avail_left                (avail[0]),
    .avail_top                 (avail[1]),
    .partition_ref             (partition_ref),
    .ref_increment             (ref_increment),
    .mvd_absolute              (mvd_absolute),
    .mvd_negative              (mvd_negative),
    .mvd_increment             (mvd_increment),
    .skip_increment            (skip_increment),
    .type_increment            (type_increment),
    .transform_increment       (transform_increment),
    .chroma_increment          (chroma_increment),
    .cbp_chroma_increment0     (cbp_chroma_increment0),
    .cbp_chroma_increment1     (cbp_chroma_increment1),
    .left_cbp_term             (left_cbp_term),
    .top_cbp_term              (top_cbp_term),
    .residual_bin_valid        (residual_bin_valid),
    .residual_bin_ready        (residual_bin_ready),
    .residual_bin_kind         (residual_bin_kind),
    .residual_bin_ctx          (residual_bin_ctx),
    .residual_bin_value        (residual_bin_value),
    .residual_bin_bypass_count (residual_bin_bypass_count),
    .residual_bin_bypass       (residual_bin_bypass),
    .residual_bin_last         (residual_bin_last),
    .packet_valid              (packet_valid),
    .packet_ready              (packet_ready),
    .packet_data               (packet_data)
  );

  mb_packet_buffer #(
    .WIDTH (20)
  ) u_packet_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (mb_abort),
    .in_valid  (packet_valid),
    .in_ready  (packet_ready),
    .in_data   (packet_data),
    .out_valid (bin_valid),
    .out_ready (bin_ready),
    .out_data  ({bin_kind, bin_ctx, bin_value, bin_bypass_count, bin_bypass, bin_last})
  );

  // mb_done holds from the cycle after the coder takes the last packet until
  // slice_ctrl answers with mb_commit, mb_abort or the next mb_start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_done <= 1'b0;
    end else if (mb_commit || mb_abort || mb_start) begin
      mb_done <= 1'b0;
    end else if (bin_valid && bin_ready && bin_last) begin
      mb_done <= 1'b1;
    end
  end

endmodule
