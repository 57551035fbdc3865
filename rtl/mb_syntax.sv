// Macroblock-level bins of ITU-T H.264, 7.3.5 to 7.3.5.2, one packet a cycle.
// An element counter walks mb_skip_flag, mb_type, mb_pred or sub_mb_pred,
// coded_block_pattern, transform_size_8x8_flag and mb_qp_delta in syntax
// order, with the binarizations of 9.3.2 and the context indices of 9.3.3.1,
// and then passes the residual coder's packets through until its last one.
// Each mvd_l0 component is turned into its UEG3 prefix and bypass string one
// component ahead, so that consecutive components follow without a gap.
module mb_syntax (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         go,

  input  logic         p_slice,
  input  logic [2:0]   kind,
  input  logic [3:0]   cbp_luma,
  input  logic [1:0]   cbp_chroma,
  input  logic         transform_8x8,
  input  logic [1:0]   i16_mode,
  input  logic [1:0]   chroma_mode,
  input  logic         code_ref,
  input  logic [5:0]   qp_mapped,
  input  logic         qp_increment,

  input  logic         words_ready,
  input  logic         references_ready,
  input  logic         vectors_ready,
  input  logic         skip,
  input  logic [63:0]  modes,
  input  logic [31:0]  neighbour_modes,
  input  logic         avail_left,
  input  logic         avail_top,
  input  logic [15:0]  partition_ref,
  input  logic [7:0]   ref_increment,
  input  logic [127:0] mvd_absolute,
  input  logic [7:0]   mvd_negative,
  input  logic [15:0]  mvd_increment,

  input  logic [1:0]   skip_increment,
  input  logic [1:0]   type_increment,
  input  logic [1:0]   transform_increment,
  input  logic [1:0]   chroma_increment,
  input  logic [1:0]   cbp_chroma_increment0,
  input  logic [1:0]   cbp_chroma_increment1,
  input  logic [1:0]   left_cbp_term,
  input  logic [1:0]   top_cbp_term,

  input  logic         residual_bin_valid,
  output logic         residual_bin_ready,
  input  logic [1:0]   residual_bin_kind,
  input  logic [8:0]   residual_bin_ctx,
  input  logic         residual_bin_value,
  input  logic [2:0]   residual_bin_bypass_count,
  input  logic [3:0]   residual_bin_bypass,
  input  logic         residual_bin_last,

  output logic         packet_valid,
  input  logic         packet_ready,
  output logic [19:0]  packet_data
);

  localparam logic [1:0] BIN_BYPASS = 2'd1;
  localparam logic [1:0] BIN_CONTEXT_BYPASS = 2'd2;
  localparam logic [1:0] BIN_TERMINATE = 2'd3;

  localparam logic [2:0] KIND_16X8 = 3'd2;
  localparam logic [2:0] KIND_8X16 = 3'd3;
  localparam logic [2:0] KIND_8X8 = 3'd4;
  localparam logic [2:0] KIND_I16X16 = 3'd5;
  localparam logic [2:0] KIND_I8X8 = 3'd7;

  typedef enum logic [3:0] {
    ELEMENT_IDLE,
    ELEMENT_SKIP,
    ELEMENT_TYPE,
    ELEMENT_TRANSFORM_INTRA,
    ELEMENT_INTRA_MODE,
    ELEMENT_CHROMA_MODE,
    ELEMENT_SUB_TYPE,
    ELEMENT_REF,
    ELEMENT_MVD,
    ELEMENT_CBP,
    ELEMENT_TRANSFORM_INTER,
    ELEMENT_QP,
    ELEMENT_RESIDUAL
  } element_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [8:0] ctx;
    logic       value;
    logic [2:0] bypass_count;
    logic [3:0] bypass;
    logic       last;
  } packet_t;

  // Macroblock class
  logic       intra;
  logic       intra_nxn;
  logic       intra_16x16;
  logic       has_residual;
  logic       two_partitions;
  logic [1:0] last_partition;

  assign intra = kind >= KIND_I16X16;
  assign intra_nxn = kind > KIND_I16X16;
  assign intra_16x16 = kind == KIND_I16X16;
  assign has_residual = intra_16x16 || cbp_luma != 4'd0 || cbp_chroma != 2'd0;
  assign two_partitions = kind == KIND_16X8 || kind == KIND_8X16;

  always_comb begin
    if (kind == KIND_8X8) begin
      last_partition = 2'd3;
    end else if (two_partitions) begin
      last_partition = 2'd1;
    end else begin
      last_partition = 2'd0;
    end
  end

  // Element state
  element_t element;
  logic [3:0] step;
  logic [3:0] item;
  logic [5:0] bin;
  logic       accept;
  logic       item_done;

  assign accept = packet_valid && packet_ready;

  // ref_idx_l0 and mvd_l0
  logic [3:0]  ref_current;
  logic [2:0]  load_component;
  logic [15:0] load_absolute;
  logic        load_negative;
  logic        load;

  assign ref_current = partition_ref[4 * item[1:0] +: 4];
  // The next component's magnitude is picked a cycle ahead, so the load
  // itself starts from a register. Loads wait a cycle after vectors_ready for
  // the pick of component 0 to see the last partition's result.
  logic [2:0] pick_component;
  logic       vectors_settled;

  assign pick_component = load_component + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_absolute <= '0;
      load_negative <= 1'b0;
      vectors_settled <= 1'b0;
    end else begin
      load_absolute <= load ? mvd_absolute[16 * pick_component +: 16] : mvd_absolute[16 * load_component +: 16];
      load_negative <= load ? mvd_negative[pick_component] : mvd_negative[load_component];
      vectors_settled <= vectors_ready;
    end
  end

  // Component being coded. Its bypass string follows one cycle after the load,
  // which is early enough, since a component with bypass bins has at least two
  // context-coded bins. The suffix of |mvd| - 9 in EG3 is n ones, a zero and
  // the low n + 3 bits of w = |mvd| - 1, where n + 3 is the position of the
  // leading one of w. With the sign that is 2 (n + 3) - 1 bits, which we
  // left-align in a 32-bit string. Only bits 3 and up of w matter, where
  // |mvd| is 9 or more.
  logic        component_valid;
  logic        component_fresh;
  logic [15:0] component_w;
  logic        component_negative;
  logic [3:0]  component_prefix;
  logic        component_terminated;
  logic [31:0] component_bypass;
  logic [4:0]  component_length;
  logic [1:0]  component_increment;
  logic        component_bypass_phase;
  logic        loads_done;
  logic [3:0]  component_bins;
  logic        component_last_context;
  logic        component_done;

  logic [3:0]  suffix_top;
  logic [16:0] suffix_tail;
  logic [31:0] suffix_bypass;
  logic [4:0]  suffix_length;

  always_comb begin
    suffix_top = 4'd3;
    for (int i = 4; i < 16; i++) begin
      if (component_w[i]) begin
        suffix_top = 4'(i);
      end
    end
  end

  assign suffix_tail = {component_w & ~(16'd1 << suffix_top), component_negative};

  always_comb begin
    if (component_terminated) begin
      suffix_bypass = {component_negative, 31'd0};
      suffix_length = 5'd1;
    end else begin
      suffix_bypass = ~(32'hFFFFFFFF >> (suffix_top - 4'd3)) | ({15'd0, suffix_tail} << (6'd33 - {suffix_top, 1'b0}));
      suffix_length = {suffix_top, 1'b0} - 5'd1;
    end
  end

  assign component_bins = component_prefix + {3'd0, component_terminated};
  assign component_last_context = !component_bypass_phase && bin == {2'd0, component_bins} - 6'd1;
  assign component_done = component_bypass_phase ? component_length <= 5'd4 : component_last_context && component_terminated;
  assign load = vectors_settled && vectors_ready && !loads_done && (!component_valid || (element == ELEMENT_MVD && accept && component_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      component_valid <= 1'b0;
      component_fresh <= 1'b0;
      component_w <= '0;
      component_negative <= 1'b0;
      component_prefix <= '0;
      component_terminated <= 1'b0;
      component_bypass <= '0;
      component_length <= '0;
      component_increment <= '0;
      component_bypass_phase <= 1'b0;
      load_component <= '0;
      loads_done <= 1'b0;
    end else if (abort || go) begin
      component_valid <= 1'b0;
      component_fresh <= 1'b0;
      component_bypass_phase <= 1'b0;
      load_component <= '0;
      loads_done <= 1'b0;
    end else begin
      component_fresh <= load;
      if (load) begin
        component_valid <= 1'b1;
        component_w <= load_absolute - 16'd1;
        component_negative <= load_negative;
        component_prefix <= (load_absolute > 16'd9) ? 4'd9 : load_absolute[3:0];
        component_terminated <= load_absolute < 16'd9;
        component_increment <= mvd_increment[2 * load_component +: 2];
        component_bypass_phase <= 1'b0;
        load_component <= load_component + 3'd1;
        loads_done <= load_component == {last_partition, 1'b1};
      end else if (element == ELEMENT_MVD && accept) begin
        if (component_done) begin
          component_valid <= 1'b0;
        end else if (component_last_context) begin
          component_bypass_phase <= 1'b1;
        end
      end
      if (component_fresh) begin
        component_bypass <= suffix_bypass;
        component_length <= suffix_length;
      end else if (element == ELEMENT_MVD && accept && component_bypass_phase) begin
        component_bypass <= component_bypass << 4;
        component_length <= component_length - 5'd4;
      end else if (element == ELEMENT_MVD && accept && component_last_context) begin
        component_bypass <= component_bypass << 1;
        component_length <= component_length - 5'd1;
      end
    end
  end

  // Intra luma mode flags. A walker issues one block a cycle to the two-stage
  // mode unit from the moment the mode words are in, well ahead of the blocks
  // being coded, and the coding of block b waits until its flags are written.
  logic [4:0] walk;
  logic [4:0] walk_end;
  logic       walk_pending;
  logic [3:0] walk_block;
  logic [4:0] flags_written;
  logic       walk_predicted;
  logic [2:0] walk_remainder;
  logic [3:0] mode_flags [16];
  logic       mode_predicted;
  logic [2:0] mode_remainder;

  assign walk_end = (kind == KIND_I8X8) ? 5'd4 : 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= '0;
      walk_pending <= 1'b0;
      walk_block <= '0;
      flags_written <= '0;
      for (int b = 0; b < 16; b++) begin
        mode_flags[b] <= '0;
      end
    end else if (abort || go) begin
      walk <= '0;
      walk_pending <= 1'b0;
      flags_written <= '0;
    end else begin
      walk_pending <= words_ready && intra_nxn && walk != walk_end;
      walk_block <= walk[3:0];
      if (words_ready && intra_nxn && walk != walk_end) begin
        walk <= walk + 5'd1;
      end
      if (walk_pending) begin
        mode_flags[walk_block] <= {walk_remainder, walk_predicted};
        flags_written <= flags_written + 5'd1;
      end
    end
  end

  mb_intra_mode u_intra_mode (
    .clk             (clk),
    .rst_n           (rst_n),
    .block           (walk[3:0]),
    .transform_8x8   (kind == KIND_I8X8),
    .modes           (modes),
    .neighbour_modes (neighbour_modes),
    .avail_left      (avail_left),
    .avail_top       (avail_top),
    .predicted       (walk_predicted),
    .remainder       (walk_remainder)
  );

  assign mode_predicted = mode_flags[item][0];
  assign mode_remainder = mode_flags[item][3:1];

  // coded_block_pattern prefix, one bin per 8x8 block
  logic cbp_a;
  logic cbp_b;

  always_comb begin
    case (item[1:0])
      2'd0: begin
        cbp_a = left_cbp_term[0];
        cbp_b = top_cbp_term[0];
      end
      2'd1: begin
        cbp_a = !cbp_luma[0];
        cbp_b = top_cbp_term[1];
      end
      2'd2: begin
        cbp_a = left_cbp_term[1];
        cbp_b = !cbp_luma[0];
      end
      default: begin
        cbp_a = !cbp_luma[2];
        cbp_b = !cbp_luma[1];
      end
    endcase
  end

  // Steps of mb_type: 0 the P prefix, 1 and 2 the P inter bins, 3 to 9 the
  // intra bins of Table 9-36 (3 I_NxN or not, 4 the terminating bin, 5 and 6
  // coded block pattern, 7 chroma 2, 8 and 9 the prediction mode).
  logic [3:0] type_next;
  packet_t    type_packet;

  always_comb begin
    type_packet = '0;
    type_next = 4'd0;
    case (step)
      4'd0: begin
        type_packet.ctx = 9'd14;
        type_packet.value = intra;
        type_next = intra ? 4'd3 : 4'd1;
      end
      4'd1: begin
        type_packet.ctx = 9'd15;
        type_packet.value = two_partitions;
        type_next = 4'd2;
      end
      4'd2: begin
        type_packet.ctx = two_partitions ? 9'd17 : 9'd16;
        type_packet.value = kind == KIND_16X8 || kind == KIND_8X8;
      end
      4'd3: begin
        type_packet.ctx = p_slice ? 9'd17 : 9'd3 + {7'd0, type_increment};
        type_packet.value = intra_16x16;
        type_next = intra_16x16 ? 4'd4 : 4'd0;
      end
      4'd4: begin
        type_packet.kind = BIN_TERMINATE;
        type_next = 4'd5;
      end
      4'd5: begin
        type_packet.ctx = p_slice ? 9'd18 : 9'd6;
        type_packet.value = cbp_luma != 4'd0;
        type_next = 4'd6;
      end
      4'd6: begin
        type_packet.ctx = p_slice ? 9'd19 : 9'd7;
        type_packet.value = cbp_chroma != 2'd0;
        type_next = (cbp_chroma != 2'd0) ? 4'd7 : 4'd8;
      end
      4'd7: begin
        type_packet.ctx = p_slice ? 9'd19 : 9'd8;
        type_packet.value = cbp_chroma[1];
        type_next = 4'd8;
      end
      4'd8: begin
        type_packet.ctx = p_slice ? 9'd20 : 9'd9;
        type_packet.value = i16_mode[1];
        type_next = 4'd9;
      end
      default: begin
        type_packet.ctx = p_slice ? 9'd20 : 9'd10;
        type_packet.value = i16_mode[0];
      end
    endcase
  end

  // Packet of the current element, and whether it ends the element
  packet_t  packet;
  logic     element_ready;
  logic     element_done;
  element_t element_next;

  always_comb begin
    packet = '0;
    element_ready = 1'b1;
    element_done = 1'b1;
    element_next = ELEMENT_IDLE;
    residual_bin_ready = 1'b0;
    case (element)
      ELEMENT_SKIP: begin
        element_ready = (kind != 3'd0) || vectors_ready;
        packet.ctx = 9'd11 + {7'd0, skip_increment};
        packet.value = skip;
        packet.last = skip;
        element_next = element_t'(skip ? ELEMENT_IDLE : ELEMENT_TYPE);
      end
      ELEMENT_TYPE: begin
        packet = type_packet;
        element_done = type_next == 4'd0;
        if (intra_nxn) begin
          element_next = ELEMENT_TRANSFORM_INTRA;
        end else if (intra_16x16) begin
          element_next = ELEMENT_CHROMA_MODE;
        end else if (kind == KIND_8X8) begin
          element_next = ELEMENT_SUB_TYPE;
        end else begin
          element_next = element_t'(code_ref ? ELEMENT_REF : ELEMENT_MVD);
        end
      end
      ELEMENT_TRANSFORM_INTRA: begin
        packet.ctx = 9'd399 + {7'd0, transform_increment};
        packet.value = kind == KIND_I8X8;
        element_next = ELEMENT_INTRA_MODE;
      end
      ELEMENT_INTRA_MODE: begin
        element_ready = flags_written > {1'b0, item};
        if (bin == 6'd0) begin
          packet.ctx = 9'd68;
          packet.value = mode_predicted;
        end else begin
          packet.ctx = 9'd69;
          packet.value = mode_remainder[bin[1:0] - 2'd1];
        end
        element_done = ((bin == 6'd0 && mode_predicted) || bin == 6'd3) && item == ((kind == KIND_I8X8) ? 4'd3 : 4'd15);
        element_next = ELEMENT_CHROMA_MODE;
      end
      ELEMENT_CHROMA_MODE: begin
        packet.ctx = (bin == 6'd0) ? 9'd64 + {7'd0, chroma_increment} : 9'd67;
        packet.value = bin[1:0] < chroma_mode;
        element_done = bin[1:0] == chroma_mode || bin == 6'd2;
        element_next = element_t'(intra_16x16 ? ELEMENT_QP : ELEMENT_CBP);
      end
      ELEMENT_SUB_TYPE: begin
        packet.ctx = 9'd21;
        packet.value = 1'b1;
        element_done = item == 4'd3;
        element_next = element_t'(code_ref ? ELEMENT_REF : ELEMENT_MVD);
      end
      ELEMENT_REF: begin
        element_ready = references_ready;
        if (bin == 6'd0) begin
          packet.ctx = 9'd54 + {7'd0, ref_increment[2 * item[1:0] +: 2]};
        end else begin
          packet.ctx = (bin == 6'd1) ? 9'd58 : 9'd59;
        end
        packet.value = bin < {2'd0, ref_current};
        element_done = bin == {2'd0, ref_current} && item[1:0] == last_partition;
        element_next = ELEMENT_MVD;
      end
      ELEMENT_MVD: begin
        element_ready = component_valid;
        if (component_bypass_phase) begin
          packet.kind = BIN_BYPASS;
          packet.bypass_count = (component_length > 5'd4) ? 3'd4 : component_length[2:0];
          packet.bypass = component_bypass[31:28];
        end else begin
          packet.ctx = (item[0] ? 9'd47 : 9'd40) + ((bin == 6'd0) ? {7'd0, component_increment} : ((bin > 6'd3) ? 9'd6 : {3'd0, bin} + 9'd2));
          packet.value = bin < {2'd0, component_prefix};
          if (component_last_context && component_prefix != 4'd0) begin
            packet.kind = BIN_CONTEXT_BYPASS;
            packet.bypass_count = 3'd1;
            packet.bypass = {component_bypass[31], 3'd0};
          end
        end
        element_done = component_done && item[2:0] == {last_partition, 1'b1};
        element_next = ELEMENT_CBP;
      end
      ELEMENT_CBP: begin
        if (item[2]) begin
          packet.ctx = item[0] ? 9'd81 + {7'd0, cbp_chroma_increment1} : 9'd77 + {7'd0, cbp_chroma_increment0};
          packet.value = item[0] ? cbp_chroma[1] : cbp_chroma != 2'd0;
        end else begin
          packet.ctx = 9'd73 + {7'd0, cbp_b, cbp_a};
          packet.value = cbp_luma[item[1:0]];
        end
        packet.last = item == 4'd4 && !has_residual;
        element_done = item == 4'd5 || (item == 4'd4 && cbp_chroma == 2'd0);
        if (!has_residual) begin
          element_next = ELEMENT_IDLE;
        end else if (!intra && cbp_luma != 4'd0) begin
          element_next = ELEMENT_TRANSFORM_INTER;
        end else begin
          element_next = ELEMENT_QP;
        end
      end
      ELEMENT_TRANSFORM_INTER: begin
        packet.ctx = 9'd399 + {7'd0, transform_increment};
        packet.value = transform_8x8;
        element_next = ELEMENT_QP;
      end
      ELEMENT_QP: begin
        if (bin == 6'd0) begin
          packet.ctx = 9'd60 + {8'd0, qp_increment};
        end else begin
          packet.ctx = (bin == 6'd1) ? 9'd62 : 9'd63;
        end
        packet.value = bin < qp_mapped;
        element_done = bin == qp_mapped;
        element_next = ELEMENT_RESIDUAL;
      end
      ELEMENT_RESIDUAL: begin
        element_ready = residual_bin_valid;
        residual_bin_ready = packet_ready;
        packet.kind = residual_bin_kind;
        packet.ctx = residual_bin_ctx;
        packet.value = residual_bin_value;
        packet.bypass_count = residual_bin_bypass_count;
        packet.bypass = residual_bin_bypass;
        packet.last = residual_bin_last;
        element_done = residual_bin_last;
      end
      default: begin
        element_ready = 1'b0;
      end
    endcase
  end

  assign packet_valid = element_ready;
  assign packet_data = packet;

  // Element, step and counters
  always_comb begin
    case (element)
      ELEMENT_INTRA_MODE: item_done = (bin == 6'd0 && mode_predicted) || bin == 6'd3;
      ELEMENT_REF: item_done = bin == {2'd0, ref_current};
      ELEMENT_MVD: item_done = component_done;
      ELEMENT_CHROMA_MODE, ELEMENT_QP: item_done = 1'b0;
      default: item_done = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= ELEMENT_IDLE;
      step <= '0;
      item <= '0;
      bin <= '0;
    end else if (abort) begin
      element <= ELEMENT_IDLE;
    end else if (go) begin
      element <= element_t'(p_slice ? ELEMENT_SKIP : ELEMENT_TYPE);
      step <= p_slice ? 4'd0 : 4'd3;
      item <= '0;
      bin <= '0;
    end else if (accept) begin
      if (element_done) begin
        element <= element_next;
        item <= '0;
        bin <= '0;
      end else if (element == ELEMENT_TYPE) begin
        step <= type_next;
      end else if (item_done) begin
        item <= item + 4'd1;
        bin <= '0;
      end else begin
        bin <= bin + 6'd1;
      end
    end
  end

endmodule
