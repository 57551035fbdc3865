// Residual block coder of the binarizer. Block requests wait as small records,
// and each coded block is copied from history into one of COEF_BLOCKS staging
// buffers, with its significance bits and last significant position, while the
// blocks ahead of it code. The coder then walks the significance map one bin a
// cycle, and a level fetch picks the highest remaining significant level out of
// the buffer every cycle, so the levels follow in reverse scan order without gaps.
module residual_coder #(
  parameter int COEF_BLOCKS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        test_mode,

  input  logic        block_valid,
  output logic        block_ready,
  input  logic [2:0]  block_category,
  input  logic [1:0]  block_cbf_increment,
  input  logic        block_coded,
  input  logic [7:0]  block_address,
  input  logic        block_last,

  output logic        residual_read,
  output logic [7:0]  residual_read_address,
  input  logic        residual_read_grant,
  input  logic [63:0] hist_data,

  output logic        residual_bin_valid,
  input  logic        residual_bin_ready,
  output logic [1:0]  residual_bin_kind,
  output logic [8:0]  residual_bin_ctx,
  output logic        residual_bin_value,
  output logic [2:0]  residual_bin_bypass_count,
  output logic [3:0]  residual_bin_bypass,
  output logic        residual_bin_last
);

  localparam int RECORDS = COEF_BLOCKS + 2;
  localparam int RECORD_BITS = $clog2(RECORDS);
  localparam int BUFFER_BITS = (COEF_BLOCKS > 1) ? $clog2(COEF_BLOCKS) : 1;

  localparam logic [1:0] KIND_CONTEXT = 2'd0;
  localparam logic [1:0] KIND_BYPASS = 2'd1;
  localparam logic [1:0] KIND_CONTEXT_BYPASS = 2'd2;

  // Context offsets by ctxBlockCat (frame coding), ITU-T H.264, Tables 9-34
  // and 9-40, with maxNumCoeff - 2, the last position whose significance is coded
  typedef struct packed {
    logic [8:0] cbf;
    logic [8:0] significant;
    logic [8:0] last;
    logic [8:0] level;
    logic [5:0] end_position;
  } offsets_t;

  function automatic offsets_t category_offsets(input logic [2:0] category);
    case (category)
      3'd0: category_offsets = {9'd85, 9'd105, 9'd166, 9'd227, 6'd14};
      3'd1: category_offsets = {9'd89, 9'd120, 9'd181, 9'd237, 6'd13};
      3'd2: category_offsets = {9'd93, 9'd134, 9'd195, 9'd247, 6'd14};
      3'd3: category_offsets = {9'd97, 9'd149, 9'd210, 9'd257, 6'd2};
      3'd4: category_offsets = {9'd101, 9'd152, 9'd213, 9'd266, 6'd13};
      default: category_offsets = {9'd0, 9'd402, 9'd417, 9'd426, 6'd62};
    endcase
  endfunction

  // ctxIdxInc of significant_coeff_flag and last_significant_coeff_flag in
  // frame-coded 8x8 blocks, ITU-T H.264, Table 9-43. Entry i is the nibble at
  // bits 255-4i to 252-4i, and entry 63 is never used.
  localparam logic [255:0] SIGNIFICANT_8X8 =
    256'h0123455443344455_444433677789a987_76bcdb6789ea986b_cdb69ea9bcdbeac0;
  localparam logic [255:0] LAST_8X8 =
    256'h0111111111111111_2222222222222222_3333333344444444_5555666677778880;

  typedef enum logic [1:0] {
    PHASE_HEAD,
    PHASE_SIGNIFICANT,
    PHASE_LAST,
    PHASE_LEVEL
  } phase_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [8:0] ctx;
    logic       value;
    logic [2:0] bypass_count;
    logic [3:0] bypass;
    logic       last;
  } packet_t;

  function automatic logic [BUFFER_BITS-1:0] next_buffer(input logic [BUFFER_BITS-1:0] pointer);
    next_buffer = (pointer == BUFFER_BITS'(COEF_BLOCKS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [RECORD_BITS-1:0] next_record(input logic [RECORD_BITS-1:0] pointer);
    next_record = (pointer == RECORD_BITS'(RECORDS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Block records
  logic [2:0]             record_category  [RECORDS];
  logic [1:0]             record_increment [RECORDS];
  logic                   record_coded     [RECORDS];
  logic                   record_last      [RECORDS];
  logic [RECORD_BITS-1:0] record_head;
  logic [RECORD_BITS-1:0] record_tail;
  logic [RECORD_BITS:0]   record_count;

  // Staging buffers
  logic [COEF_BLOCKS-1:0] buffer_valid;
  logic [COEF_BLOCKS-1:0] buffer_fetched;
  logic [COEF_BLOCKS-1:0] buffer_loaded;
  logic [COEF_BLOCKS-1:0] buffer_scanned;
  logic [7:0]             buffer_address       [COEF_BLOCKS];
  logic [3:0]             buffer_final_word    [COEF_BLOCKS];
  logic [5:0]             buffer_last_position [COEF_BLOCKS];
  logic [63:0][15:0]      buffer_levels        [COEF_BLOCKS];
  logic [63:0]            buffer_significant   [COEF_BLOCKS];
  logic [BUFFER_BITS-1:0] allocate_pointer;
  logic [BUFFER_BITS-1:0] load_pointer;
  logic [BUFFER_BITS-1:0] scan_pointer;
  logic [BUFFER_BITS-1:0] code_pointer;

  // History reads
  logic [3:0]             read_word;
  logic                   pending_valid;
  logic [BUFFER_BITS-1:0] pending_buffer;
  logic [3:0]             pending_word;
  logic                   pending_final;

  // Level fetch
  logic [63:0]            remaining;
  logic [BUFFER_BITS-1:0] scan_buffer;
  logic                   pick_valid;
  logic [63:0]            pick_select;
  logic [BUFFER_BITS-1:0] pick_buffer;
  logic                   pick_final;
  logic                   next_valid;
  logic [15:0]            next_level;
  logic                   next_final;

  // Level being coded
  logic        current_valid;
  logic        current_fresh;
  logic        current_final;
  logic        current_sign;
  logic        current_large;
  logic        current_one;
  logic [3:0]  current_last_bin;
  logic [14:0] current_suffix_value;
  logic [3:0]  current_bin;
  logic        current_suffix;
  logic [29:0] suffix_bins;
  logic [4:0]  suffix_left;

  // Coder state
  phase_t      phase;
  logic [5:0]  position;
  logic [2:0]  greater_count;
  logic [1:0]  equal_count;

  // Output register and skid
  logic    out_valid;
  packet_t out_packet;
  logic    skid_valid;
  packet_t skid_packet;

  // Requests
  logic accept;
  logic allocate;

  assign block_ready = (record_count != (RECORD_BITS + 1)'(RECORDS)) && !buffer_valid[allocate_pointer];
  assign accept = block_valid && block_ready;
  assign allocate = accept && block_coded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < RECORDS; r++) begin
        record_category[r] <= '0;
        record_increment[r] <= '0;
        record_coded[r] <= 1'b0;
        record_last[r] <= 1'b0;
      end
    end else if (accept) begin
      record_category[record_tail] <= block_category;
      record_increment[record_tail] <= block_cbf_increment;
      record_coded[record_tail] <= block_coded;
      record_last[record_tail] <= block_last;
    end
  end

  // Head block
  logic [2:0] head_category;
  logic       head_present;
  logic       head_coded;
  logic       head_last;
  logic       head_8x8;
  offsets_t   head_offsets;

  assign head_category = record_category[record_head];
  assign head_present = record_count != '0;
  assign head_coded = record_coded[record_head];
  assign head_last = record_last[record_head];
  assign head_8x8 = head_category == 3'd5;
  assign head_offsets = category_offsets(head_category);

  // History reads
  logic read_taken;
  logic read_final;

  assign residual_read = buffer_valid[load_pointer] && !buffer_fetched[load_pointer];
  assign residual_read_address = buffer_address[load_pointer];
  assign read_taken = residual_read && residual_read_grant;
  assign read_final = read_word == buffer_final_word[load_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_word <= '0;
      pending_valid <= 1'b0;
      pending_buffer <= '0;
      pending_word <= '0;
      pending_final <= 1'b0;
    end else begin
      pending_valid <= read_taken;
      if (read_taken) begin
        pending_buffer <= load_pointer;
        pending_word <= read_word;
        pending_final <= read_final;
        read_word <= read_final ? 4'd0 : read_word + 4'd1;
      end
    end
  end

  // Arriving words
  logic [3:0] arrival_nonzero;
  logic [1:0] arrival_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : g_arrival
    assign arrival_nonzero[lane] = |hist_data[16*lane +: 16];
  end

  assign arrival_lane[1] = arrival_nonzero[3] | arrival_nonzero[2];
  assign arrival_lane[0] = arrival_nonzero[3] | (!arrival_nonzero[2] & arrival_nonzero[1]);

  for (genvar buffer = 0; buffer < COEF_BLOCKS; buffer++) begin : g_buffer
    coef_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .write_enable (pending_valid && pending_buffer == BUFFER_BITS'(buffer)),
      .write_word   (pending_word),
      .write_data   (hist_data),
      .levels       (buffer_levels[buffer]),
      .significant  (buffer_significant[buffer])
    );
  end

  // Level fetch, in two steps: the pick takes the highest remaining
  // significant position, and the read takes its level out of the buffer
  logic [63:0] remaining_above;
  logic [63:0] fetch_select;
  logic [63:0] fetch_rest;
  logic        fetch;
  logic        scan_start;
  logic [63:0] scan_range;
  logic        pick_take;
  logic        next_take;
  logic        current_free;

  // remaining_above[p] is the OR of the remaining bits above p, formed in six
  // doubling steps to keep the pick loop short
  always_comb begin
    remaining_above = {1'b0, remaining[63:1]};
    for (int step = 1; step < 64; step = step * 2) begin
      remaining_above = remaining_above | (remaining_above >> step);
    end
  end

  assign fetch_select = remaining & ~remaining_above;
  assign fetch_rest = remaining & ~fetch_select;

  // Words past the end of a short block still hold an earlier block's
  // significance bits, so the scan takes only the block's own words
  assign scan_range[3:0] = 4'hf;

  for (genvar word = 1; word < 16; word++) begin : g_range
    assign scan_range[4*word +: 4] = {4{4'(word) <= buffer_final_word[scan_pointer]}};
  end

  assign scan_start = (remaining == '0) && buffer_valid[scan_pointer] && buffer_loaded[scan_pointer]
                      && !buffer_scanned[scan_pointer];
  assign fetch = (remaining != '0) && (!pick_valid || pick_take);
  assign pick_take = pick_valid && (!next_valid || next_take);
  assign next_take = next_valid && current_free;

  // Select the level in every buffer first, so that pick_buffer drives only
  // the last 16-bit multiplexer and not all the buffers' bits
  logic [15:0] buffer_pick [COEF_BLOCKS];

  always_comb begin
    for (int b = 0; b < COEF_BLOCKS; b++) begin
      buffer_pick[b] = '0;
      for (int p = 0; p < 64; p++) begin
        buffer_pick[b] = buffer_pick[b] | (buffer_levels[b][p] & {16{pick_select[p]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      remaining <= '0;
      scan_buffer <= '0;
      pick_valid <= 1'b0;
      pick_select <= '0;
      pick_buffer <= '0;
      pick_final <= 1'b0;
      next_valid <= 1'b0;
      next_level <= '0;
      next_final <= 1'b0;
    end else begin
      if (scan_start) begin
        remaining <= buffer_significant[scan_pointer] & scan_range;
        scan_buffer <= scan_pointer;
      end else if (fetch) begin
        remaining <= fetch_rest;
      end

      if (fetch) begin
        pick_valid <= 1'b1;
        pick_select <= fetch_select;
        pick_buffer <= scan_buffer;
        pick_final <= fetch_rest == '0;
      end else if (pick_take) begin
        pick_valid <= 1'b0;
      end

      if (pick_take) begin
        next_valid <= 1'b1;
        next_level <= buffer_pick[pick_buffer];
        next_final <= pick_final;
      end else if (next_take) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Level set-up: |level| - 1 is ~level for a negative level
  logic [15:0] next_magnitude;
  logic        next_large;

  assign next_magnitude = next_level[15] ? ~next_level : next_level - 16'd1;
  assign next_large = next_magnitude >= 16'd14;

  // Suffix: Exp-Golomb of order 0 of |level| - 15, which is the count of
  // leading ones, a zero, then the bits of |level| - 14 below its top one,
  // followed by the sign. The prefix takes 14 cycles, so the suffix is built
  // in the level's first cycle without hurry.
  logic [14:0] suffix_top;
  logic [3:0]  suffix_order;
  logic [29:0] suffix_ones;
  logic [29:0] suffix_tail;

  always_comb begin
    logic above;
    above = 1'b0;
    suffix_order = '0;
    for (int b = 14; b >= 0; b--) begin
      suffix_top[b] = current_suffix_value[b] & !above;
      above = above | current_suffix_value[b];
      suffix_order = suffix_order | (4'(b) & {4{suffix_top[b]}});
    end
  end

  assign suffix_ones = ~(30'h3fff_ffff >> suffix_order);
  assign suffix_tail = {15'd0, current_suffix_value[13:0] & ~suffix_top[13:0], current_sign}
                       << (5'd28 - {suffix_order, 1'b0});

  // Packet
  logic        cbf_mode;
  logic        significant_mode;
  logic        last_mode;
  logic        level_mode;
  logic        code_loaded;
  logic        significant_bit;
  logic        last_bit;
  logic        at_end;
  logic        prefix_end;
  logic        level_done;
  logic        block_done;
  logic        packet_ready;
  logic        advance;
  logic [3:0]  significant_increment;
  logic [3:0]  last_increment;
  logic [2:0]  first_increment;
  logic [3:0]  level_increment;
  logic [2:0]  chunk;
  packet_t     packet;

  assign cbf_mode = phase == PHASE_HEAD && !head_8x8;
  assign significant_mode = phase == PHASE_SIGNIFICANT || (phase == PHASE_HEAD && head_8x8);
  assign last_mode = phase == PHASE_LAST;
  assign level_mode = phase == PHASE_LEVEL;

  assign code_loaded = buffer_loaded[code_pointer];
  assign significant_bit = buffer_significant[code_pointer][position];
  assign last_bit = position == buffer_last_position[code_pointer];
  assign at_end = position == head_offsets.end_position;

  assign significant_increment = head_8x8 ? SIGNIFICANT_8X8[8'd252 - {position, 2'd0} +: 4] : position[3:0];
  assign last_increment = head_8x8 ? LAST_8X8[8'd252 - {position, 2'd0} +: 4] : position[3:0];

  // numDecodAbsLevelGt1 and numDecodAbsLevelEq1 rule, ITU-T H.264, 9.3.3.1.3
  assign first_increment = (greater_count != '0) ? 3'd0 : 3'd1 + {1'b0, equal_count};
  assign level_increment = (current_bin == '0) ? {1'b0, first_increment}
                         : 4'd5 + {1'b0, (head_category == 3'd3 && greater_count == 3'd4) ? 3'd3 : greater_count};

  assign prefix_end = current_bin == current_last_bin;
  assign level_done = current_suffix ? suffix_left <= 5'd4 : prefix_end && !current_large;
  assign chunk = (suffix_left > 5'd4) ? 3'd4 : suffix_left[2:0];

  assign block_done = (cbf_mode && !head_coded) || (level_mode && level_done && current_final);

  always_comb begin
    packet = '0;
    packet.kind = KIND_CONTEXT;
    packet.value = 1'b1;
    packet.last = block_done && head_last;
    if (cbf_mode) begin
      packet.ctx = head_offsets.cbf + {7'd0, record_increment[record_head]};
      packet.value = head_coded;
    end else if (significant_mode) begin
      packet.ctx = head_offsets.significant + {5'd0, significant_increment};
      packet.value = significant_bit;
    end else if (last_mode) begin
      packet.ctx = head_offsets.last + {5'd0, last_increment};
      packet.value = last_bit;
    end else begin
      packet.ctx = head_offsets.level + {5'd0, level_increment};
      if (current_suffix) begin
        packet.kind = KIND_BYPASS;
        packet.bypass_count = chunk;
        packet.bypass = suffix_bins[29:26];
      end else if (prefix_end) begin
        packet.kind = KIND_CONTEXT_BYPASS;
        packet.value = current_large;
        packet.bypass_count = 3'd1;
        packet.bypass = {current_large ? suffix_bins[29] : current_sign, 3'd0};
      end
    end
  end

  assign packet_ready = head_present
                        && (cbf_mode || last_mode || (significant_mode && code_loaded)
                            || (level_mode && current_valid));
  assign advance = packet_ready && !skid_valid;
  assign current_free = !current_valid || (advance && level_mode && level_done);

  // Coder state
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= PHASE_HEAD;
      position <= '0;
      greater_count <= '0;
      equal_count <= '0;
    end else if (advance) begin
      if (cbf_mode) begin
        if (head_coded) begin
          phase <= PHASE_SIGNIFICANT;
        end
      end else if (significant_mode) begin
        if (significant_bit) begin
          phase <= PHASE_LAST;
        end else if (at_end) begin
          phase <= PHASE_LEVEL;
        end else begin
          phase <= PHASE_SIGNIFICANT;
          position <= position + 6'd1;
        end
      end else if (last_mode) begin
        if (last_bit || at_end) begin
          phase <= PHASE_LEVEL;
        end else begin
          phase <= PHASE_SIGNIFICANT;
          position <= position + 6'd1;
        end
      end else if (level_done) begin
        if (current_final) begin
          phase <= PHASE_HEAD;
          position <= '0;
          greater_count <= '0;
          equal_count <= '0;
        end else if (current_one) begin
          equal_count <= equal_count + {1'b0, equal_count != 2'd3};
        end else begin
          greater_count <= greater_count + {2'd0, greater_count != 3'd4};
        end
      end
    end
  end

  // Level being coded
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      current_valid <= 1'b0;
      current_fresh <= 1'b0;
      current_final <= 1'b0;
      current_sign <= 1'b0;
      current_large <= 1'b0;
      current_one <= 1'b0;
      current_last_bin <= '0;
      current_suffix_value <= '0;
      current_bin <= '0;
      current_suffix <= 1'b0;
      suffix_bins <= '0;
      suffix_left <= '0;
    end else begin
      current_fresh <= current_free && next_valid;
      if (current_free) begin
        current_valid <= next_valid;
        current_final <= next_final;
        current_sign <= next_level[15];
        current_large <= next_large;
        current_one <= next_magnitude == '0;
        current_last_bin <= next_large ? 4'd13 : next_magnitude[3:0];
        current_suffix_value <= next_magnitude[14:0] - 15'd13;
        current_bin <= '0;
        current_suffix <= 1'b0;
      end else if (advance && level_mode) begin
        if (prefix_end) begin
          current_suffix <= 1'b1;
        end else begin
          current_bin <= current_bin + 4'd1;
        end
      end

      if (current_fresh && current_large) begin
        suffix_bins <= suffix_ones | suffix_tail;
        suffix_left <= {suffix_order, 1'b1};
      end else if (advance && level_mode && current_suffix) begin
        suffix_bins <= suffix_bins << 4;
        suffix_left <= suffix_left - 5'd4;
      end else if (advance && level_mode && prefix_end) begin
        suffix_bins <= suffix_bins << 1;
      end
    end
  end

  // Record and buffer bookkeeping
  logic record_pop;
  logic buffer_free;

  assign record_pop = advance && block_done;
  assign buffer_free = record_pop && head_coded;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      allocate_pointer <= '0;
      load_pointer <= '0;
      scan_pointer <= '0;
      code_pointer <= '0;
      buffer_valid <= '0;
      buffer_fetched <= '0;
      buffer_loaded <= '0;
      buffer_scanned <= '0;
    end else begin
      if (accept) begin
        record_tail <= next_record(record_tail);
      end
      if (record_pop) begin
        record_head <= next_record(record_head);
      end
      record_count <= record_count + (RECORD_BITS + 1)'(accept) - (RECORD_BITS + 1)'(record_pop);

      if (allocate) begin
        buffer_valid[allocate_pointer] <= 1'b1;
        buffer_fetched[allocate_pointer] <= 1'b0;
        buffer_loaded[allocate_pointer] <= 1'b0;
        buffer_scanned[allocate_pointer] <= 1'b0;
        allocate_pointer <= next_buffer(allocate_pointer);
      end
      if (read_taken && read_final) begin
        buffer_fetched[load_pointer] <= 1'b1;
        load_pointer <= next_buffer(load_pointer);
      end
      if (pending_valid && pending_final) begin
        buffer_loaded[pending_buffer] <= 1'b1;
      end
      if (scan_start) begin
        buffer_scanned[scan_pointer] <= 1'b1;
        scan_pointer <= next_buffer(scan_pointer);
      end
      if (buffer_free) begin
        buffer_valid[code_pointer] <= 1'b0;
        code_pointer <= next_buffer(code_pointer);
      end
    end
  end

  // Buffer addresses and last significant positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < COEF_BLOCKS; b++) begin
        buffer_address[b] <= '0;
        buffer_final_word[b] <= '0;
        buffer_last_position[b] <= '0;
      end
    end else begin
      if (allocate) begin
        buffer_address[allocate_pointer] <= block_address;
        buffer_final_word[allocate_pointer] <= (block_category == 3'd5) ? 4'd15
                                             : (block_category == 3'd3) ? 4'd0 : 4'd3;
      end
      if (read_taken) begin
        buffer_address[load_pointer] <= buffer_address[load_pointer] + 8'd1;
      end
      // Not cleared at allocation: every coded block holds a level that is
      // not 0, so a word of the block always writes it
      if (pending_valid && arrival_nonzero != '0) begin
        buffer_last_position[pending_buffer] <= {pending_word, arrival_lane};
      end
    end
  end

  // Output register with a skid entry, so that the coder's enables never
  // wait for residual_bin_ready
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      out_valid <= 1'b0;
      out_packet <= '0;
      skid_valid <= 1'b0;
      skid_packet <= '0;
    end else if (skid_valid) begin
      if (residual_bin_ready) begin
        out_packet <= skid_packet;
        skid_valid <= 1'b0;
      end
    end else if (advance) begin
      if (!out_valid || residual_bin_ready) begin
        out_valid <= 1'b1;
        out_packet <= packet;
      end else begin
        skid_valid <= 1'b1;
        skid_packet <= packet;
      end
    end else if (residual_bin_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign residual_bin_valid = out_valid;
  assign residual_bin_kind = out_packet.kind;
  assign residual_bin_ctx = out_packet.ctx;
  assign residual_bin_value = out_packet.value;
  assign residual_bin_bypass_count = out_packet.bypass_count;
  assign residual_bin_bypass = out_packet.bypass;
  assign residual_bin_last = out_packet.last;

endmodule
