// Binary arithmetic coder of one engine, ITU-T H.264, 9.3.4. A packet is taken while its
// context word is read, and it codes in the next cycle, where the range loop (state select,
// table lookup, add, MPS or LPS select) closes. Low follows one cycle behind and adds every
// coded interval of the packet at once, and the cycle after that resolves the packet's
// renormalization steps into at most one put event. A full two-entry event queue holds every stage.
module bac (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic [1:0]  bin_kind,
  input  logic [8:0]  bin_ctx,
  input  logic        bin_value,
  input  logic [2:0]  bin_bypass_count,
  input  logic [3:0]  bin_bypass,

  input  logic        coder_cmd_valid,
  input  logic [2:0]  coder_cmd,
  output logic        coder_cmd_ready,

  output logic        ctx_read,
  output logic [8:0]  ctx_read_index,
  input  logic [6:0]  ctx_state,
  output logic        ctx_update,
  output logic [6:0]  ctx_update_state,

  output logic        put_valid,
  input  logic        put_ready,
  output logic        put_lead,
  output logic        put_lead_skip,
  output logic [15:0] put_run,
  output logic [3:0]  put_tail_count,
  output logic [7:0]  put_tail,

  output logic [15:0] outstanding,
  output logic        coder_idle,
  output logic        ctx_bin_coded
);

  localparam logic [2:0] CMD_START       = 3'd0;
  localparam logic [2:0] CMD_TERMINATE_0 = 3'd1;
  localparam logic [2:0] CMD_TERMINATE_1 = 3'd2;
  localparam logic [2:0] CMD_CHECKPOINT  = 3'd3;
  localparam logic [2:0] CMD_RESTORE     = 3'd4;
  localparam logic [2:0] CMD_RELEASE     = 3'd5;

  localparam logic [1:0] KIND_BYPASS    = 2'd1;
  localparam logic [1:0] KIND_TERMINATE = 2'd3;

  localparam logic [8:0] RANGE_START = 9'd510;

  // rangeTabLPS, ITU-T H.264, Table 9-44: one line a pStateIdx from 0, qCodIRangeIdx 0 to 3
  localparam logic [2047:0] RANGE_LPS = {
    8'd128, 8'd176, 8'd208, 8'd240,
    8'd128, 8'd167, 8'd197, 8'd227,
    8'd128, 8'd158, 8'd187, 8'd216,
    8'd123, 8'd150, 8'd178, 8'd205,
    8'd116, 8'd142, 8'd169, 8'd195,
    8'd111, 8'd135, 8'd160, 8'd185,
    8'd105, 8'd128, 8'd152, 8'd175,
    8'd100, 8'd122, 8'd144, 8'd166,
    8'd95,  8'd116, 8'd137, 8'd158,
    8'd90,  8'd110, 8'd130, 8'd150,
    8'd85,  8'd104, 8'd123, 8'd142,
    8'd81,  8'd99,  8'd117, 8'd135,
    8'd77,  8'd94,  8'd111, 8'd128,
    8'd73,  8'd89,  8'd105, 8'd122,
    8'd69,  8'd85,  8'd100, 8'd116,
    8'd66,  8'd80,  8'd95,  8'd110,
    8'd62,  8'd76,  8'd90,  8'd104,
    8'd59,  8'd72,  8'd86,  8'd99,
    8'd56,  8'd69,  8'd81,  8'd94,
    8'd53,  8'd65,  8'd77,  8'd89,
    8'd51,  8'd62,  8'd73,  8'd85,
    8'd48,  8'd59,  8'd69,  8'd80,
    8'd46,  8'd56,  8'd66,  8'd76,
    8'd43,  8'd53,  8'd63,  8'd72,
    8'd41,  8'd50,  8'd59,  8'd69,
    8'd39,  8'd48,  8'd56,  8'd65,
    8'd37,  8'd45,  8'd54,  8'd62,
    8'd35,  8'd43,  8'd51,  8'd59,
    8'd33,  8'd41,  8'd48,  8'd56,
    8'd32,  8'd39,  8'd46,  8'd53,
    8'd30,  8'd37,  8'd43,  8'd50,
    8'd29,  8'd35,  8'd41,  8'd48,
    8'd27,  8'd33,  8'd39,  8'd45,
    8'd26,  8'd31,  8'd37,  8'd43,
    8'd24,  8'd30,  8'd35,  8'd41,
    8'd23,  8'd28,  8'd33,  8'd39,
    8'd22,  8'd27,  8'd32,  8'd37,
    8'd21,  8'd26,  8'd30,  8'd35,
    8'd20,  8'd24,  8'd29,  8'd33,
    8'd19,  8'd23,  8'd27,  8'd31,
    8'd18,  8'd22,  8'd26,  8'd30,
    8'd17,  8'd21,  8'd25,  8'd28,
    8'd16,  8'd20,  8'd23,  8'd27,
    8'd15,  8'd19,  8'd22,  8'd25,
    8'd14,  8'd18,  8'd21,  8'd24,
    8'd14,  8'd17,  8'd20,  8'd23,
    8'd13,  8'd16,  8'd19,  8'd22,
    8'd12,  8'd15,  8'd18,  8'd21,
    8'd12,  8'd14,  8'd17,  8'd20,
    8'd11,  8'd14,  8'd16,  8'd19,
    8'd11,  8'd13,  8'd15,  8'd18,
    8'd10,  8'd12,  8'd15,  8'd17,
    8'd10,  8'd12,  8'd14,  8'd16,
    8'd9,   8'd11,  8'd13,  8'd15,
    8'd9,   8'd11,  8'd12,  8'd14,
    8'd8,   8'd10,  8'd12,  8'd14,
    8'd8,   8'd9,   8'd11,  8'd13,
    8'd7,   8'd9,   8'd11,  8'd12,
    8'd7,   8'd9,   8'd10,  8'd12,
    8'd7,   8'd8,   8'd10,  8'd11,
    8'd6,   8'd8,   8'd9,   8'd11,
    8'd6,   8'd7,   8'd9,   8'd10,
    8'd6,   8'd7,   8'd8,   8'd9,
    8'd2,   8'd2,   8'd2,   8'd2
  };

  // transIdxLPS, ITU-T H.264, Table 9-45, from pStateIdx 0
  localparam logic [383:0] NEXT_STATE_LPS = {
    6'd0,  6'd0,  6'd1,  6'd2,  6'd2,  6'd4,  6'd4,  6'd5,
    6'd6,  6'd7,  6'd8,  6'd9,  6'd9,  6'd11, 6'd11, 6'd12,
    6'd13, 6'd13, 6'd15, 6'd15, 6'd16, 6'd16, 6'd18, 6'd18,
    6'd19, 6'd19, 6'd21, 6'd21, 6'd22, 6'd22, 6'd23, 6'd24,
    6'd24, 6'd25, 6'd26, 6'd26, 6'd27, 6'd27, 6'd28, 6'd29,
    6'd29, 6'd30, 6'd30, 6'd30, 6'd31, 6'd32, 6'd32, 6'd33,
    6'd33, 6'd33, 6'd34, 6'd34, 6'd35, 6'd35, 6'd35, 6'd36,
    6'd36, 6'd36, 6'd37, 6'd37, 6'd37, 6'd38, 6'd38, 6'd63
  };

  function automatic logic [7:0] range_lps(int p, int q);
    return RANGE_LPS[2047 - 8 * (4 * p + q) -: 8];
  endfunction

  // Tables derived from rangeTabLPS at elaboration, entry (pStateIdx, qCodIRangeIdx) at
  // 4 pStateIdx + qCodIRangeIdx. MPS_BASE is codIRange - rangeTabLPS less the low six
  // bits of codIRange, so that the MPS range is a six-bit add away from the state, and
  // MPS_CARRY is the same plus the carry out of that add. The LPS range is kept
  // renormalized, with its shift count beside it.
  function automatic logic [2303:0] mps_base_table(int carry);
    logic [2303:0] table_value;
    for (int p = 0; p < 64; p++) begin
      for (int q = 0; q < 4; q++) begin
        table_value[9 * (4 * p + q) +: 9] = 9'(256 + 64 * (q + carry) - int'(range_lps(p, q)));
      end
    end
    return table_value;
  endfunction

  function automatic logic [2303:0] lps_range_table();
    logic [2303:0] table_value;
    for (int p = 0; p < 64; p++) begin
      for (int q = 0; q < 4; q++) begin
        logic [8:0] value;
        value = {1'b0, range_lps(p, q)};
        while (!value[8]) begin
          value = value << 1;
        end
        table_value[9 * (4 * p + q) +: 9] = value;
      end
    end
    return table_value;
  endfunction

  function automatic logic [767:0] lps_steps_table();
    logic [767:0] table_value;
    for (int p = 0; p < 64; p++) begin
      for (int q = 0; q < 4; q++) begin
        logic [8:0] value;
        logic [2:0] steps;
        value = {1'b0, range_lps(p, q)};
        steps = 3'd0;
        while (!value[8]) begin
          value = value << 1;
          steps = steps + 3'd1;
        end
        table_value[3 * (4 * p + q) +: 3] = steps;
      end
    end
    return table_value;
  endfunction

  localparam logic [2303:0] MPS_BASE  = mps_base_table(0);
  localparam logic [2303:0] MPS_CARRY = mps_base_table(1);
  localparam logic [2303:0] LPS_RANGE = lps_range_table();
  localparam logic [767:0]  LPS_STEPS = lps_steps_table();

  // Coder state. low holds codILow with the last outstanding step not yet taken
  // off bit 9; pending_last records that step (codILow = low - 512 pending_last).
  logic [9:0]  low;
  logic [8:0]  range;
  logic        pending_last;
  logic        first_bit;

  logic [9:0]  saved_low;
  logic [8:0]  saved_range;
  logic        saved_pending_last;
  logic [15:0] saved_outstanding;
  logic        saved_first_bit;

  // Packet stage
  logic        packet_valid;
  logic [1:0]  packet_kind;
  logic        packet_value;
  logic [2:0]  packet_bypass_count;
  logic [3:0]  packet_bypass;
  logic        packet_stop;

  // Low stage
  logic        low_valid;
  logic [9:0]  low_addend;
  logic [2:0]  low_steps;
  logic [2:0]  low_bypass_count;
  logic [3:0]  low_bypass;
  logic        low_stop;

  // Bit stage
  logic        bits_valid;
  logic [6:0]  bits_pair_high;
  logic [6:0]  bits_pair_low;
  logic [6:0]  bits_digits;
  logic [2:0]  bits_count;
  logic        bits_stop;

  // Event queue entry behind put_*
  logic        spare_valid;
  logic        spare_lead;
  logic        spare_lead_skip;
  logic [15:0] spare_run;
  logic [3:0]  spare_tail_count;
  logic [7:0]  spare_tail;

  logic        advance;
  logic        packet_code;
  logic        packet_flushes;
  logic        packet_take;
  logic        low_fire;
  logic        bits_fire;
  logic        command_take;
  logic        command_start;
  logic        command_terminate;
  logic        command_checkpoint;
  logic        command_restore;
  logic        command_release;

  // Handshakes
  assign advance        = !spare_valid;
  assign packet_code    = packet_valid && advance;
  assign packet_flushes = (packet_kind == KIND_TERMINATE) && packet_value;
  assign low_fire       = low_valid && advance;
  assign bits_fire      = bits_valid && advance;

  assign coder_idle      = !packet_valid && !low_valid && !bits_valid && !put_valid;
  assign coder_cmd_ready = coder_idle;
  assign command_take    = coder_cmd_valid && coder_cmd_ready;

  assign command_start      = command_take && (coder_cmd == CMD_START);
  assign command_terminate  = command_take && ((coder_cmd == CMD_TERMINATE_0) || (coder_cmd == CMD_TERMINATE_1));
  assign command_checkpoint = command_take && (coder_cmd == CMD_CHECKPOINT);
  assign command_restore    = command_take && (coder_cmd == CMD_RESTORE);
  assign command_release    = command_take && (coder_cmd == CMD_RELEASE);

  // A command waiting for idle holds back new packets.
  assign bin_ready   = (!packet_valid || (advance && !packet_flushes)) && !coder_cmd_valid;
  assign packet_take = bin_valid && bin_ready;

  // Context word request. A stalled packet keeps its word on the register file
  // outputs, since no new read is made until it codes.
  assign ctx_read       = packet_take && !bin_kind[0];
  assign ctx_read_index = bin_ctx;

  // Packet register. A flushing terminating bin stays for a second cycle as an
  // empty bypass packet that carries the end of the flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid        <= 1'b0;
      packet_kind         <= 2'd0;
      packet_value        <= 1'b0;
      packet_bypass_count <= 3'd0;
      packet_bypass       <= 4'd0;
      packet_stop         <= 1'b0;
    end else if (command_terminate) begin
      packet_valid        <= 1'b1;
      packet_kind         <= KIND_TERMINATE;
      packet_value        <= (coder_cmd == CMD_TERMINATE_1);
      packet_stop         <= 1'b0;
    end else if (packet_take) begin
      packet_valid        <= 1'b1;
      packet_kind         <= bin_kind;
      packet_value        <= bin_value;
      packet_bypass_count <= bin_bypass_count;
      packet_bypass       <= bin_bypass;
      packet_stop         <= 1'b0;
    end else if (packet_code) begin
      packet_valid        <= packet_flushes;
      packet_kind         <= KIND_BYPASS;
      packet_bypass_count <= 3'd0;
      packet_stop         <= packet_flushes;
    end
  end

  // Range loop: table rows by state, picked by qCodIRangeIdx
  logic [5:0]      state_index;
  logic            state_mps;
  logic            bin_is_lps;
  logic [3:0][8:0] mps_base_row;
  logic [3:0][2:0] mps_carry_row;
  logic [3:0][8:0] lps_range_row;
  logic [3:0][2:0] lps_steps_row;

  assign state_index = ctx_state[5:0];
  assign state_mps   = ctx_state[6];
  assign bin_is_lps  = packet_value ^ state_mps;

  for (genvar q = 0; q < 4; q++) begin : g_row
    assign mps_base_row[q]  = MPS_BASE[9 * {state_index, 2'(q)} +: 9];
    assign mps_carry_row[q] = MPS_CARRY[9 * {state_index, 2'(q)} + 6 +: 3];
    assign lps_range_row[q] = LPS_RANGE[9 * {state_index, 2'(q)} +: 9];
    assign lps_steps_row[q] = LPS_STEPS[3 * {state_index, 2'(q)} +: 3];
  end

  // Renormalization of each outcome. The MPS range needs at most one shift, and
  // we choose it for both values of the carry before the carry arrives.
  logic [8:0] mps_base;
  logic [2:0] mps_base_carry;
  logic       mps_carry;
  logic [5:0] mps_sum;
  logic [8:0] range_mps;
  logic [8:0] mps_range_base;
  logic [8:0] mps_range_carry;
  logic       mps_steps;
  logic [8:0] mps_range;
  logic [8:0] lps_range;
  logic [2:0] lps_steps;
  logic [8:0] terminate_raw;
  logic       terminate_steps;
  logic [8:0] terminate_range;

  assign mps_base       = mps_base_row[range[7:6]];
  assign mps_base_carry = mps_carry_row[range[7:6]];

  assign {mps_carry, mps_sum} = {1'b0, mps_base[5:0]} + {1'b0, range[5:0]};

  assign mps_range_base  = mps_base[8] ? {mps_base[8:6], mps_sum} : {mps_base[7:6], mps_sum, 1'b0};
  assign mps_range_carry = mps_base_carry[2] ? {mps_base_carry, mps_sum} : {mps_base_carry[1:0], mps_sum, 1'b0};

  assign range_mps = {mps_carry ? mps_base_carry : mps_base[8:6], mps_sum};
  assign mps_range = mps_carry ? mps_range_carry : mps_range_base;
  assign mps_steps = !range_mps[8];
  assign lps_range = lps_range_row[range[7:6]];
  assign lps_steps = lps_steps_row[range[7:6]];

  assign terminate_raw   = range - 9'd2;
  assign terminate_steps = !terminate_raw[8];
  assign terminate_range = terminate_raw[8] ? terminate_raw : {terminate_raw[7:0], 1'b0};

  // Outcome by kind. The MPS range arrives last, so it enters at the final mux
  // of the range register, behind every other source.
  logic       mps_taken;
  logic [8:0] range_other;
  logic [8:0] range_next;
  logic [9:0] addend_next;
  logic [2:0] steps_next;
  logic [2:0] bypass_count_next;

  assign mps_taken = packet_code && !packet_kind[0] && !bin_is_lps;

  always_comb begin
    range_other       = range;
    addend_next       = 10'd0;
    steps_next        = 3'd0;
    bypass_count_next = packet_bypass_count;
    case (packet_kind)
      KIND_BYPASS: begin
      end
      KIND_TERMINATE: begin
        range_other       = terminate_range;
        addend_next       = packet_value ? {1'b0, terminate_raw} : 10'd0;
        steps_next        = packet_value ? 3'd7 : {2'd0, terminate_steps};
        bypass_count_next = 3'd0;
      end
      default: begin
        range_other       = lps_range;
        addend_next       = bin_is_lps ? {1'b0, range_mps} : 10'd0;
        steps_next        = bin_is_lps ? lps_steps : {2'd0, mps_steps};
        bypass_count_next = packet_kind[1] ? packet_bypass_count : 3'd0;
      end
    endcase
    if (command_start) begin
      range_other = RANGE_START;
    end else if (command_restore) begin
      range_other = saved_range;
    end else if (!packet_code) begin
      range_other = range;
    end
  end

  assign range_next = mps_taken ? mps_range : range_other;

  // Context update, transIdxMPS saturating at 62
  logic [5:0] mps_index;
  logic [5:0] next_index;
  logic       next_mps;

  assign mps_index        = (state_index == 6'd62) ? state_index : state_index + 6'd1;
  assign next_index       = bin_is_lps ? NEXT_STATE_LPS[383 - 6 * state_index -: 6] : mps_index;
  assign next_mps         = state_mps ^ (bin_is_lps && (state_index == 6'd0));
  assign ctx_update       = packet_code && !packet_kind[0];
  assign ctx_update_state = {next_mps, next_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_bin_coded <= 1'b0;
    end else begin
      ctx_bin_coded <= ctx_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range <= RANGE_START;
    end else begin
      range <= range_next;
    end
  end

  // Low stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid        <= 1'b0;
      low_addend       <= 10'd0;
      low_steps        <= 3'd0;
      low_bypass_count <= 3'd0;
      low_bypass       <= 4'd0;
      low_stop         <= 1'b0;
    end else if (advance) begin
      low_valid        <= packet_valid;
      low_addend       <= addend_next;
      low_steps        <= steps_next;
      low_bypass_count <= bypass_count_next;
      low_bypass       <= packet_bypass;
      low_stop         <= packet_stop;
    end
  end

  // Low stage: low and every coded interval of the packet, scaled so that step i of
  // the packet looks at bits 16-i and 15-i of a sum. The sums wrap at bit 17, since a
  // carry past bit 16 only cancels the bit that the last outstanding step left in low.
  logic [9:0]       context_low;
  logic [16:0]      base_sum;
  logic [3:0]       bypass_on;
  logic [3:0][16:0] bypass_term;
  logic [3:0][16:0] bypass_sum;
  logic [16:0]      final_sum;
  logic [2:0]       step_count;
  logic [6:0]       pair_high;
  logic [6:0]       pair_low;

  assign context_low = low + low_addend;
  assign base_sum    = {context_low, 7'd0};
  assign step_count  = low_steps + low_bypass_count;

  for (genvar j = 0; j < 4; j++) begin : g_bypass
    assign bypass_on[j] = low_bypass[3-j] && (3'(j) < low_bypass_count);
  end

  // The bypass bin after a context-coded bin is added below that bin's renormalization
  // steps, with the range after them.
  assign bypass_term[0] = bypass_on[0] ? ({8'd0, range} << (3'd6 - low_steps)) : 17'd0;
  assign bypass_term[1] = bypass_on[1] ? {3'd0, range, 5'd0} : 17'd0;
  assign bypass_term[2] = bypass_on[2] ? {4'd0, range, 4'd0} : 17'd0;
  assign bypass_term[3] = bypass_on[3] ? {5'd0, range, 3'd0} : 17'd0;

  assign bypass_sum[0] = base_sum + bypass_term[0];
  assign bypass_sum[1] = base_sum + bypass_term[0] + bypass_term[1];
  assign bypass_sum[2] = base_sum + bypass_term[0] + bypass_term[1] + bypass_term[2];
  assign bypass_sum[3] = base_sum + bypass_term[0] + bypass_term[1] + bypass_term[2] + bypass_term[3];
  assign final_sum     = bypass_sum[3];

  // Step i looks at the partial sum that holds the intervals added up to it.
  for (genvar i = 0; i < 7; i++) begin : g_pair
    logic [1:0] context_pair;
    logic [1:0] bypass_pair;

    assign context_pair = base_sum[16-i -: 2];

    if (i < 4) begin : g_early
      assign bypass_pair = (low_steps == 3'd0) ? bypass_sum[i][16-i -: 2] : bypass_sum[0][16-i -: 2];
    end else begin : g_late
      assign bypass_pair = bypass_sum[0][16-i -: 2];
    end

    assign {pair_high[i], pair_low[i]} = (3'(i) < low_steps) ? context_pair : bypass_pair;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 10'd0;
    end else if (command_start) begin
      low <= 10'd0;
    end else if (command_restore) begin
      low <= saved_low;
    end else if (low_fire) begin
      low <= 10'(final_sum >> (3'd7 - step_count));
    end
  end

  // Bit stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_valid     <= 1'b0;
      bits_pair_high <= 7'd0;
      bits_pair_low  <= 7'd0;
      bits_digits    <= 7'd0;
      bits_count     <= 3'd0;
      bits_stop      <= 1'b0;
    end else if (advance) begin
      bits_valid     <= low_valid;
      bits_pair_high <= pair_high;
      bits_pair_low  <= pair_low;
      bits_digits    <= final_sum[16:10];
      bits_count     <= step_count;
      bits_stop      <= low_stop;
    end
  end

  // Renormalization steps, ITU-T H.264, 9.3.4.3. Each step sees two bits of its partial
  // sum. The upper one, corrected for an outstanding step just before it, is the bit that
  // the step puts, and a 0 there with a 1 below it makes an outstanding bit instead.
  logic [6:0] step_bit;
  logic [6:0] step_pending;
  logic [6:0] step_resolve;
  logic [7:0] pending_chain;

  assign pending_chain = {step_pending, pending_last};

  for (genvar i = 0; i < 7; i++) begin : g_step
    assign step_bit[i]     = bits_pair_high[i] ^ pending_chain[i];
    assign step_pending[i] = bits_pair_low[i] && !step_bit[i];
    assign step_resolve[i] = (3'(i) < bits_count) && !step_pending[i];
  end

  // First and last resolving steps
  logic [2:0] first_index;
  logic [2:0] last_index;
  logic       any_resolve;

  always_comb begin
    first_index = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (step_resolve[i]) begin
        first_index = 3'(i);
      end
    end
  end

  always_comb begin
    last_index = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (step_resolve[i]) begin
        last_index = 3'(i);
      end
    end
  end

  assign any_resolve = |step_resolve;

  // Event of the packet: the first PutBit, then the digits of the sum down to
  // the last resolving step, which no later carry can reach.
  logic [6:0]  digits_aligned;
  logic [2:0]  resolve_tail_count;
  logic [6:0]  tail_mask;
  logic [2:0]  trailing_pending;

  logic        event_valid;
  logic        event_lead;
  logic [15:0] event_run;
  logic [3:0]  event_tail_count;
  logic [7:0]  event_tail;
  logic [15:0] outstanding_next;

  assign digits_aligned     = bits_digits >> (3'd6 - last_index);
  assign resolve_tail_count = last_index - first_index;
  assign tail_mask          = ~(7'h7f << resolve_tail_count);
  assign trailing_pending   = bits_count - last_index - 3'd1;

  // The flush ends with PutBit of bit 9 of codILow and the two bits after it,
  // the last being the stop bit, ITU-T H.264, 9.3.4.5.
  always_comb begin
    if (bits_stop) begin
      event_valid      = 1'b1;
      event_lead       = bits_digits[6] && !pending_last;
      event_run        = outstanding;
      event_tail_count = 4'd2;
      event_tail       = {6'd0, bits_digits[5], 1'b1};
      outstanding_next = 16'd0;
    end else begin
      event_valid      = any_resolve;
      event_lead       = step_bit[first_index];
      event_run        = outstanding + 16'(first_index);
      event_tail_count = {1'b0, resolve_tail_count};
      event_tail       = {1'b0, digits_aligned & tail_mask};
      outstanding_next = any_resolve ? 16'(trailing_pending) : outstanding + 16'(bits_count);
    end
  end

  // Early release of the outstanding run ahead of end_of_slice_flag = 1. With no bin
  // after it but the terminating one, the flush adds codIRange - 2 to codILow and only
  // shifts from there, so the first PutBit of the flush is 1 exactly when
  // codILow + codIRange - 2 >= 512. We send that bit with the run now and leave
  // first_bit set, so the flush's own first PutBit is dropped again on the way out.
  logic [9:0]  release_low;
  logic [10:0] release_sum;
  logic        release_bit;

  assign release_low = {low[9] ^ pending_last, low[8:0]};
  assign release_sum = {1'b0, release_low} + {2'd0, range};
  assign release_bit = release_sum >= 11'd514;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_last <= 1'b0;
      outstanding  <= 16'd0;
      first_bit    <= 1'b1;
    end else if (command_start) begin
      pending_last <= 1'b0;
      outstanding  <= 16'd0;
      first_bit    <= 1'b1;
    end else if (command_release) begin
      outstanding  <= 16'd0;
      first_bit    <= 1'b1;
    end else if (command_restore) begin
      pending_last <= saved_pending_last;
      outstanding  <= saved_outstanding;
      first_bit    <= saved_first_bit;
    end else if (bits_fire) begin
      pending_last <= pending_chain[bits_count];
      outstanding  <= outstanding_next;
      first_bit    <= first_bit && !event_valid;
    end
  end

  // Checkpoint
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_low          <= 10'd0;
      saved_range        <= RANGE_START;
      saved_pending_last <= 1'b0;
      saved_outstanding  <= 16'd0;
      saved_first_bit    <= 1'b1;
    end else if (command_checkpoint) begin
      saved_low          <= low;
      saved_range        <= range;
      saved_pending_last <= pending_last;
      saved_outstanding  <= outstanding;
      saved_first_bit    <= first_bit;
    end
  end

  // Event queue: put_* is the head, spare_* the entry behind it
  logic event_push;
  logic event_pop;

  assign event_push = bits_fire && event_valid;
  assign event_pop  = put_valid && put_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_valid      <= 1'b0;
      put_lead       <= 1'b0;
      put_lead_skip  <= 1'b0;
      put_run        <= 16'd0;
      put_tail_count <= 4'd0;
      put_tail       <= 8'd0;
    end else if (command_release) begin
      put_valid      <= 1'b1;
      put_lead       <= release_bit;
      put_lead_skip  <= first_bit;
      put_run        <= outstanding;
      put_tail_count <= 4'd0;
      put_tail       <= 8'd0;
    end else if (spare_valid && event_pop) begin
      put_lead       <= spare_lead;
      put_lead_skip  <= spare_lead_skip;
      put_run        <= spare_run;
      put_tail_count <= spare_tail_count;
      put_tail       <= spare_tail;
    end else if (event_push && (event_pop || !put_valid)) begin
      put_valid      <= 1'b1;
      put_lead       <= event_lead;
      put_lead_skip  <= first_bit;
      put_run        <= event_run;
      put_tail_count <= event_tail_count;
      put_tail       <= event_tail;
    end else if (event_pop) begin
      put_valid      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid      <= 1'b0;
      spare_lead       <= 1'b0;
      spare_lead_skip  <= 1'b0;
      spare_run        <= 16'd0;
      spare_tail_count <= 4'd0;
      spare_tail       <= 8'd0;
    end else if (event_pop) begin
      spare_valid      <= 1'b0;
    end else if (event_push && put_valid) begin
      spare_valid      <= 1'b1;
      spare_lead       <= event_lead;
      spare_lead_skip  <= first_bit;
      spare_run        <= event_run;
      spare_tail_count <= event_tail_count;
      spare_tail       <= event_tail;
    end
  end

endmodule
