// Motion vector prediction of an inter macroblock. The partition and neighbour
// words are captured as history returns them, and then one partition a cycle
// passes a four-stage pipeline: neighbour positions with the slice
// availability, neighbour selection, the directional or median predictor of
// ITU-T H.264, 8.4.1.3, and the difference with its magnitude. A P_Skip
// macroblock also gets the skip decision of 8.4.1.1, and the first and last
// stages form the ctxIdxInc of each partition's ref_idx_l0 and mvd_l0 bins,
// 9.3.3.1.1.6 and 9.3.3.1.1.7.
module mv_predictor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,

  input  logic [2:0]   kind,
  input  logic [3:0]   avail,

  input  logic [9:0]   word_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  word_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]   left_ref_term,
  input  logic [1:0]   top_ref_term,
  input  logic [23:0]  left_mvd,
  input  logic [23:0]  top_mvd,

  input  logic         clear,
  input  logic         start,
  output logic         ready,
  output logic         skip,
  output logic [15:0]  partition_ref,
  output logic         references_ready,
  output logic [7:0]   ref_increment,
  output logic [127:0] mvd_absolute,
  output logic [7:0]   mvd_negative,
  output logic [15:0]  mvd_increment,
  output logic [3:0]   block_ref_positive,
  output logic [47:0]  block_mvd
);

  localparam logic [2:0] KIND_SKIP = 3'd0;
  localparam logic [2:0] KIND_16X8 = 3'd2;
  localparam logic [2:0] KIND_8X16 = 3'd3;
  localparam logic [2:0] KIND_8X8 = 3'd4;

  typedef enum logic [3:0] {
    SOURCE_A0,
    SOURCE_A1,
    SOURCE_B0,
    SOURCE_B1,
    SOURCE_C,
    SOURCE_D,
    SOURCE_P0,
    SOURCE_P1,
    SOURCE_P2,
    SOURCE_NONE
  } source_t;

  typedef enum logic [1:0] {
    DIRECTION_NONE,
    DIRECTION_A,
    DIRECTION_B,
    DIRECTION_C
  } direction_t;

  typedef struct packed {
    logic        available;
    logic [7:0]  ref_idx;
    logic [15:0] mvy;
    logic [15:0] mvx;
  } candidate_t;

  // Partition and neighbour words
  logic [31:0] partition_mv [4];
  logic [3:0]  partition_ref_word [4];
  logic [31:0] neighbour_mv [6];
  logic [7:0]  neighbour_ref [6];
  logic [1:0]  last_partition;

  always_comb begin
    case (kind)
      KIND_16X8, KIND_8X16: last_partition = 2'd1;
      KIND_8X8: last_partition = 2'd3;
      default: last_partition = 2'd0;
    endcase
  end

  // Word write enables, one-hot: partitions 0 to 3, then A0, A1, B0, B1, C, D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        partition_mv[p] <= '0;
        partition_ref_word[p] <= '0;
      end
      for (int n = 0; n < 6; n++) begin
        neighbour_mv[n] <= '0;
        neighbour_ref[n] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (word_write[p]) begin
          partition_mv[p] <= word_data[31:0];
          partition_ref_word[p] <= word_data[35:32];
        end
      end
      for (int n = 0; n < 6; n++) begin
        if (word_write[4 + n]) begin
          neighbour_mv[n] <= word_data[31:0];
          neighbour_ref[n] <= word_data[39:32];
        end
      end
    end
  end

  // P_Skip always predicts for reference 0.
  logic [3:0] current_ref [4];

  assign current_ref[0] = (kind == KIND_SKIP) ? 4'd0 : partition_ref_word[0];
  assign current_ref[1] = partition_ref_word[1];
  assign current_ref[2] = partition_ref_word[2];
  assign current_ref[3] = partition_ref_word[3];
  assign partition_ref = {current_ref[3], current_ref[2], current_ref[1], current_ref[0]};

  // Partition issue
  logic       issuing;
  logic [1:0] issue_partition;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_partition <= '0;
    end else if (abort) begin
      issuing <= 1'b0;
      issue_partition <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_partition <= '0;
    end else if (issuing) begin
      issuing <= issue_partition != last_partition;
      issue_partition <= issue_partition + 2'd1;
    end
  end

  // Neighbour positions of each partition, 6.4.11.7
  source_t    source_a;
  source_t    source_b;
  source_t    source_c;
  source_t    source_d;
  direction_t direction;

  always_comb begin
    source_a = SOURCE_A0;
    source_b = SOURCE_B0;
    source_c = SOURCE_C;
    source_d = SOURCE_D;
    direction = DIRECTION_NONE;
    case (kind)
      KIND_16X8: begin
        if (issue_partition[0]) begin
          source_a = SOURCE_A1;
          source_b = SOURCE_P0;
          source_c = SOURCE_NONE;
          source_d = SOURCE_A0;
          direction = DIRECTION_A;
        end else begin
          direction = DIRECTION_B;
        end
      end
      KIND_8X16: begin
        if (issue_partition[0]) begin
          source_a = SOURCE_P0;
          source_b = SOURCE_B1;
          source_d = SOURCE_B0;
          direction = DIRECTION_C;
        end else begin
          source_c = SOURCE_B1;
          direction = DIRECTION_A;
        end
      end
      KIND_8X8: begin
        case (issue_partition)
          2'd0: begin
            source_c = SOURCE_B1;
          end
          2'd1: begin
            source_a = SOURCE_P0;
            source_b = SOURCE_B1;
            source_d = SOURCE_B0;
          end
          2'd2: begin
            source_a = SOURCE_A1;
            source_b = SOURCE_P0;
            source_c = SOURCE_P1;
            source_d = SOURCE_A0;
          end
          default: begin
            source_a = SOURCE_P2;
            source_b = SOURCE_P1;
            source_c = SOURCE_NONE;
            source_d = SOURCE_P0;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // An intra neighbour (reference 0xFF) takes a zero vector.
  function automatic candidate_t external(input logic available, input logic [7:0] ref_idx, input logic [31:0] mv);
    external.available = available;
    external.ref_idx = available ? ref_idx : 8'hFF;
    external.mvy = (available && ref_idx != 8'hFF) ? mv[31:16] : 16'd0;
    external.mvx = (available && ref_idx != 8'hFF) ? mv[15:0] : 16'd0;
  endfunction

  function automatic candidate_t internal(input logic [3:0] ref_idx, input logic [31:0] mv);
    internal.available = 1'b1;
    internal.ref_idx = {4'd0, ref_idx};
    internal.mvy = mv[31:16];
    internal.mvx = mv[15:0];
  endfunction

  candidate_t candidate [10];

  assign candidate[SOURCE_A0] = external(avail[0], neighbour_ref[0], neighbour_mv[0]);
  assign candidate[SOURCE_A1] = external(avail[0], neighbour_ref[1], neighbour_mv[1]);
  assign candidate[SOURCE_B0] = external(avail[1], neighbour_ref[2], neighbour_mv[2]);
  assign candidate[SOURCE_B1] = external(avail[1], neighbour_ref[3], neighbour_mv[3]);
  assign candidate[SOURCE_C] = external(avail[2], neighbour_ref[4], neighbour_mv[4]);
  assign candidate[SOURCE_D] = external(avail[3], neighbour_ref[5], neighbour_mv[5]);
  assign candidate[SOURCE_P0] = internal(current_ref[0], partition_mv[0]);
  assign candidate[SOURCE_P1] = internal(current_ref[1], partition_mv[1]);
  assign candidate[SOURCE_P2] = internal(current_ref[2], partition_mv[2]);
  assign candidate[SOURCE_NONE] = {1'b0, 8'hFF, 16'd0, 16'd0};

  // Neighbouring partitions for the contexts, 6.4.11.7, as {B, A}. Codes 0
  // and 1 are the left or top macroblock's 8x8 block in row or column 0 and 1,
  // codes 2 and 3 the current partitions P0 and P2 for A, P0 and P1 for B.
  function automatic logic [3:0] contexts(input logic [2:0] shape, input logic [1:0] partition);
    contexts = 4'b0000;
    if ((shape == KIND_16X8 && partition[0]) || (shape == KIND_8X8 && partition == 2'd2)) begin
      contexts = 4'b1001;
    end else if ((shape == KIND_8X16 && partition[0]) || (shape == KIND_8X8 && partition == 2'd1)) begin
      contexts = 4'b0110;
    end else if (shape == KIND_8X8 && partition == 2'd3) begin
      contexts = 4'b1111;
    end
  endfunction

  function automatic logic [1:0] inside_a(input logic second);
    inside_a = second ? 2'd2 : 2'd0;
  endfunction

  function automatic logic [1:0] inside_b(input logic second);
    inside_b = second ? 2'd1 : 2'd0;
  endfunction

  // Stage 1: the sources as one-hot picks, with C replaced by D where C is not
  // available, so that the selection below is a plain AND-OR. C is only ever
  // B1, C, P1 or none.
  function automatic logic available(input source_t source);
    case (source)
      SOURCE_B1: available = avail[1];
      SOURCE_C: available = avail[2];
      SOURCE_NONE: available = 1'b0;
      default: available = 1'b1;
    endcase
  endfunction

  logic [1:0] issue_a;
  logic [1:0] issue_b;
  logic       ref_a;
  logic       ref_b;

  assign {issue_b, issue_a} = contexts(kind, issue_partition);
  assign ref_a = issue_a[1] ? current_ref[inside_a(issue_a[0])] != 4'd0 : left_ref_term[issue_a[0]];
  assign ref_b = issue_b[1] ? current_ref[inside_b(issue_b[0])] != 4'd0 : top_ref_term[issue_b[0]];

  logic       pick_valid;
  logic [1:0] pick_partition;
  logic [3:0] pick_contexts;
  logic [9:0] pick_a;
  logic [9:0] pick_b;
  logic [9:0] pick_c;
  direction_t pick_direction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_partition <= '0;
      pick_a <= '0;
      pick_b <= '0;
      pick_c <= '0;
      pick_direction <= DIRECTION_NONE;
      pick_contexts <= '0;
      ref_increment <= '0;
      references_ready <= 1'b0;
    end else begin
      pick_valid <= issuing && !abort;
      if (abort || clear || start) begin
        references_ready <= 1'b0;
      end else if (issuing && issue_partition == last_partition) begin
        references_ready <= 1'b1;
      end
      // Slots are written by constant index, because Yosys mapped a variable
      // part-select on the left-hand side wrongly.
      for (int p = 0; p < 4; p++) begin
        if (issuing && issue_partition == 2'(p)) begin
          ref_increment[2 * p +: 2] <= {ref_b, ref_a};
        end
      end
      if (issuing) begin
        pick_partition <= issue_partition;
        pick_a <= 10'd1 << source_a;
        pick_b <= 10'd1 << source_b;
        pick_c <= 10'd1 << (available(source_c) ? source_c : source_d);
        pick_direction <= direction;
        pick_contexts <= {issue_b, issue_a};
      end
    end
  end

  // Stage 2: selection
  candidate_t chosen_a;
  candidate_t chosen_b;
  candidate_t chosen_c;

  always_comb begin
    chosen_a = '0;
    chosen_b = '0;
    chosen_c = '0;
    for (int k = 0; k < 10; k++) begin
      chosen_a = chosen_a | (pick_a[k] ? candidate[k] : '0);
      chosen_b = chosen_b | (pick_b[k] ? candidate[k] : '0);
      chosen_c = chosen_c | (pick_c[k] ? candidate[k] : '0);
    end
  end

  logic        select_valid;
  logic [1:0]  select_partition;
  logic [3:0]  select_contexts;
  candidate_t  select_a;
  candidate_t  select_b;
  candidate_t  select_c;
  direction_t  select_direction;
  logic [7:0]  select_ref;
  logic [31:0] select_mv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_partition <= '0;
      select_a <= '0;
      select_b <= '0;
      select_c <= '0;
      select_direction <= DIRECTION_NONE;
      select_contexts <= '0;
      select_ref <= '0;
      select_mv <= '0;
    end else begin
      select_valid <= pick_valid && !abort;
      if (pick_valid) begin
        select_partition <= pick_partition;
        select_a <= chosen_a;
        select_b <= chosen_b;
        select_c <= chosen_c;
        select_direction <= pick_direction;
        select_contexts <= pick_contexts;
        select_ref <= {4'd0, current_ref[pick_partition]};
        select_mv <= partition_mv[pick_partition];
      end
    end
  end

  // Stage 3: predictor
  function automatic logic [15:0] median(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    a_below_b = $signed(a) < $signed(b);
    a_below_c = $signed(a) < $signed(c);
    b_below_c = $signed(b) < $signed(c);
    if (a_below_b) begin
      median = b_below_c ? b : (a_below_c ? c : a);
    end else begin
      median = a_below_c ? a : (b_below_c ? c : b);
    end
  endfunction

  logic       match_a;
  logic       match_b;
  logic       match_c;
  logic [1:0] match_count;
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t predictor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       zero_predictor;

  assign match_a = select_a.ref_idx == select_ref;
  assign match_b = select_b.ref_idx == select_ref;
  assign match_c = select_c.ref_idx == select_ref;
  assign match_count = {1'b0, match_a} + {1'b0, match_b} + {1'b0, match_c};

  always_comb begin
    predictor = select_a;
    if (select_direction == DIRECTION_A && match_a) begin
      predictor = select_a;
    end else if (select_direction == DIRECTION_B && match_b) begin
      predictor = select_b;
    end else if (select_direction == DIRECTION_C && match_c) begin
      predictor = select_c;
    end else if (!select_b.available && !select_c.available && select_a.available) begin
      predictor = select_a;
    end else if (match_count == 2'd1) begin
      predictor = match_a ? select_a : (match_b ? select_b : select_c);
    end else begin
      predictor.mvx = median(select_a.mvx, select_b.mvx, select_c.mvx);
      predictor.mvy = median(select_a.mvy, select_b.mvy, select_c.mvy);
    end
  end

  // The P_Skip vector is zero when A or B is not available, or when either
  // has reference 0 and a zero vector.
  assign zero_predictor = !select_a.available
                       || !select_b.available
                       || (select_a.ref_idx == 8'd0 && select_a.mvx == 16'd0 && select_a.mvy == 16'd0)
                       || (select_b.ref_idx == 8'd0 && select_b.mvx == 16'd0 && select_b.mvy == 16'd0);

  logic        predict_valid;
  logic [1:0]  predict_partition;
  logic [3:0]  predict_contexts;
  logic [31:0] predict_mvp;
  logic [31:0] predict_mv;
  logic        predict_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_valid <= 1'b0;
      predict_partition <= '0;
      predict_contexts <= '0;
      predict_mvp <= '0;
      predict_mv <= '0;
      predict_zero <= 1'b0;
    end else begin
      predict_valid <= select_valid && !abort;
      if (select_valid) begin
        predict_partition <= select_partition;
        predict_contexts <= select_contexts;
        predict_mvp <= {predictor.mvy, predictor.mvx};
        predict_mv <= select_mv;
        predict_zero <= zero_predictor;
      end
    end
  end

  // Stage 4: difference and magnitude, also kept saturated at 63 for the contexts
  logic [15:0] absolute [8];
  logic [5:0]  saturated [8];

  function automatic logic [5:0] saturate(input logic [15:0] value);
    saturate = (value > 16'd63) ? 6'd63 : value[5:0];
  endfunction

  function automatic logic [1:0] mvd_context(input logic [5:0] a, input logic [5:0] b);
    logic [6:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum < 7'd3) begin
      mvd_context = 2'd0;
    end else if (sum > 7'd32) begin
      mvd_context = 2'd2;
    end else begin
      mvd_context = 2'd1;
    end
  endfunction

  logic [1:0] context_a;
  logic [1:0] context_b;
  logic [5:0] mvd_a [2];
  logic [5:0] mvd_b [2];

  assign {context_b, context_a} = predict_contexts;

  for (genvar c = 0; c < 2; c++) begin : g_context
    assign mvd_a[c] = context_a[1] ? saturated[2 * inside_a(context_a[0]) + c] : left_mvd[12 * context_a[0] + 6 * c +: 6];
    assign mvd_b[c] = context_b[1] ? saturated[2 * inside_b(context_b[0]) + c] : top_mvd[12 * context_b[0] + 6 * c +: 6];
  end

  // Both differences at once, so that the magnitude costs a mux, not a negation.
  logic [15:0] difference_x;
  logic [15:0] difference_y;
  logic [15:0] reverse_x;
  logic [15:0] reverse_y;

  assign difference_x = predict_mv[15:0] - predict_mvp[15:0];
  assign difference_y = predict_mv[31:16] - predict_mvp[31:16];
  assign reverse_x = predict_mvp[15:0] - predict_mv[15:0];
  assign reverse_y = predict_mvp[31:16] - predict_mv[31:16];

  logic        skip_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skip_match <= 1'b0;
      mvd_negative <= '0;
      mvd_increment <= '0;
      for (int k = 0; k < 8; k++) begin
        absolute[k] <= '0;
        saturated[k] <= '0;
      end
    end else begin
      if (abort || clear || start) begin
        ready <= 1'b0;
      end else if (predict_valid && predict_partition == last_partition) begin
        ready <= 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        if (predict_valid && predict_partition == 2'(p)) begin
          absolute[2 * p] <= difference_x[15] ? reverse_x : difference_x;
          absolute[2 * p + 1] <= difference_y[15] ? reverse_y : difference_y;
          saturated[2 * p] <= difference_x[15] ? saturate(reverse_x) : saturate(difference_x);
          saturated[2 * p + 1] <= difference_y[15] ? saturate(reverse_y) : saturate(difference_y);
          mvd_negative[2 * p] <= difference_x[15];
          mvd_negative[2 * p + 1] <= difference_y[15];
          mvd_increment[4 * p +: 2] <= mvd_context(mvd_a[0], mvd_b[0]);
          mvd_increment[4 * p + 2 +: 2] <= mvd_context(mvd_a[1], mvd_b[1]);
        end
      end
      if (predict_valid) begin
        if (predict_partition == 2'd0) begin
          skip_match <= predict_zero ? predict_mv == 32'd0 : {difference_y, difference_x} == 32'd0;
        end
      end
    end
  end

  assign skip = (kind == KIND_SKIP) && skip_match;

  for (genvar k = 0; k < 8; k++) begin : g_component
    assign mvd_absolute[16 * k +: 16] = absolute[k];
  end

  // Per 8x8 block, for the neighbour records
  logic       inter_coded;
  logic [1:0] block_partition [4];

  assign inter_coded = (kind <= KIND_8X8) && !skip;

  for (genvar b = 0; b < 4; b++) begin : g_block
    always_comb begin
      case (kind)
        KIND_16X8: block_partition[b] = 2'(b / 2);
        KIND_8X16: block_partition[b] = 2'(b % 2);
        KIND_8X8: block_partition[b] = 2'(b);
        default: block_partition[b] = 2'd0;
      endcase
    end
    assign block_ref_positive[b] = inter_coded && current_ref[block_partition[b]] != 4'd0;
    assign block_mvd[12 * b +: 6] = inter_coded ? saturated[2 * block_partition[b]] : 6'd0;
    assign block_mvd[12 * b + 6 +: 6] = inter_coded ? saturated[2 * block_partition[b] + 1] : 6'd0;
  end

endmodule
