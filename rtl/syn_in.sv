// Syntax link input of one engine. Words pass a two-word input buffer, so that
// syn_ready comes from a flop, and go into one of two 128-word history slots,
// from which the binarizer reads them back. We keep each slot's header and
// coded-block flags in flops and check every header's word count. Only the
// next expected macroblock is taken, so that the copies which the pipeline
// sends again after a restart are dropped by address.
module syn_in
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        syn_valid,
  output logic        syn_ready,
  input  logic [63:0] syn_data,

  output logic        mb_ready,
  output logic        mb_slot,
  output logic [63:0] mb_header,
  output logic [26:0] mb_coded_blocks,
  output logic        next_set_needed,

  input  logic        mb_release,
  input  logic        drop_after,
  input  logic        drop_all,
  input  logic [12:0] replay_tag,
  input  logic        replay_strict,
  input  logic        set_ready,

  input  logic        hist_read,
  input  logic [7:0]  hist_addr,
  output logic [63:0] hist_data,

  output logic        word_count_error,
  output logic        replay_order_error
);

  typedef enum logic [2:0] {
    SECTION_PREFIX,
    SECTION_LUMA_DC,
    SECTION_LUMA,
    SECTION_CHROMA_DC,
    SECTION_CHROMA_AC,
    SECTION_NONE
  } section_t;

  // Input buffer
  logic [63:0] buffer_word [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [63:0] buffer_head;
  logic        push;
  logic        pop;
  logic [1:0]  buffer_count_next;

  assign push = syn_valid & syn_ready;
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};
  assign buffer_head = buffer_word[buffer_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      syn_ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      syn_ready <= buffer_count_next != 2'd2;
      if (push) begin
        buffer_write <= !buffer_write;
      end
      if (pop) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  // The free entry takes the link's data whenever ready is high, so that
  // syn_valid drives only the pointers and the count.
  for (genvar e = 0; e < 2; e++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_word[e] <= '0;
      end else if (syn_ready && buffer_write == 1'(e)) begin
        buffer_word[e] <= syn_data;
      end
    end
  end

  // Slots and receive state
  /* verilator lint_off UNUSEDSIGNAL */
  mb_header_t  head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_valid;
  logic        restart_drop;

  logic [1:0]  slot_used;
  logic [1:0]  slot_done;
  logic [63:0] slot_header [2];
  /* verilator lint_off UNUSEDSIGNAL */
  mb_header_t  slot0_header;
  mb_header_t  slot1_header;
  /* verilator lint_on UNUSEDSIGNAL */
  mb_header_t  oldest_header;
  logic [26:0] slot_coded [2];
  logic        oldest;
  logic        fill_slot;

  logic        rx_active;
  logic        rx_keep;
  logic [6:0]  rx_index;
  logic [6:0]  rx_last;
  logic [3:0]  rx_prefix_length;
  logic        rx_luma_dc;
  logic [3:0]  rx_luma_mask;
  logic [1:0]  rx_chroma;
  logic        rx_transform_8x8;
  logic        rx_check;

  logic        expect_start;
  logic [12:0] expect_addr;
  logic [12:0] expect_tag;

  assign head = mb_header_t'(buffer_head);
  assign head_valid = buffer_count != 2'd0;
  assign restart_drop = drop_after | drop_all;

  // Header decision
  logic keep_next;
  logic decided;
  logic keep;
  logic picture_held;
  logic header_blocked;
  logic header_pop;
  logic word_pop;
  logic store;
  logic last_word;

  // We take only the expected macroblock of the open slice, or a picture start
  // when one is due, and drop every other macroblock whole. A copy sent ahead
  // of its turn is dropped like a late one.
  always_comb begin
    if (head.picture_start) begin
      keep_next = expect_start;
    end else begin
      keep_next = !expect_start && head.tag == expect_tag && head.mb_addr == expect_addr;
    end
  end

  // The decision on a header is registered, and the header leaves the buffer
  // a cycle later at the earliest. Neither the header nor the expected
  // macroblock can change while the decision waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
      keep <= 1'b0;
    end else if (pop || restart_drop) begin
      decided <= 1'b0;
    end else begin
      decided <= head_valid && !rx_active;
      keep <= keep_next;
    end
  end

  // A picture start waits while another one is held in history, so that
  // set_ready always refers to the set that this picture will take.
  assign slot0_header = mb_header_t'(slot_header[0]);
  assign slot1_header = mb_header_t'(slot_header[1]);
  assign picture_held = |(slot_used & {slot1_header.picture_start, slot0_header.picture_start});
  assign header_blocked = slot_used[fill_slot] || hist_read || (head.picture_start && (!set_ready || picture_held));

  always_comb begin
    if (!head_valid || restart_drop) begin
      pop = 1'b0;
    end else if (rx_active) begin
      pop = !rx_keep || !hist_read;
    end else begin
      pop = decided && (!keep || !header_blocked);
    end
  end

  assign header_pop = pop && !rx_active;
  assign word_pop = pop && rx_active;
  assign store = header_pop ? keep : word_pop && rx_keep;
  assign last_word = rx_index == rx_last;

  // Residual layout walker
  section_t    walk_section;
  logic [4:0]  walk_pos;
  logic [3:0]  walk_luma_left;
  logic [1:0]  quadrant;
  logic        section_end;
  section_t    after_prefix;
  section_t    after_luma;
  logic [26:0] word_blocks;
  logic [3:0]  head_prefix_length;
  logic [3:0]  head_luma_mask;

  always_comb begin
    quadrant = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (walk_luma_left[q]) begin
        quadrant = 2'(q);
      end
    end
  end

  always_comb begin
    case (walk_section)
      SECTION_PREFIX:    section_end = walk_pos[3:0] == rx_prefix_length - 4'd1;
      SECTION_LUMA_DC:   section_end = walk_pos[1:0] == 2'd3;
      SECTION_LUMA:      section_end = walk_pos[3:0] == 4'd15;
      SECTION_CHROMA_DC: section_end = walk_pos[0];
      SECTION_CHROMA_AC: section_end = walk_pos == 5'd31;
      default:           section_end = 1'b0;
    endcase
  end

  always_comb begin
    if (rx_chroma != 2'd0) begin
      after_luma = SECTION_CHROMA_DC;
    end else begin
      after_luma = SECTION_NONE;
    end
    if (rx_luma_mask != 4'd0) begin
      after_prefix = SECTION_LUMA;
    end else begin
      after_prefix = after_luma;
    end
  end

  always_comb begin
    word_blocks = '0;
    case (walk_section)
      SECTION_LUMA_DC: begin
        word_blocks[16] = 1'b1;
      end
      // Blocks are picked by comparing with constants, because Yosys mapped a
      // variable index on the left-hand side wrongly here (always 0 in its netlist).
      SECTION_LUMA: begin
        for (int block = 0; block < 16; block++) begin
          if (2'(block / 4) == quadrant && (rx_transform_8x8 || 2'(block % 4) == walk_pos[3:2])) begin
            word_blocks[block] = 1'b1;
          end
        end
      end
      SECTION_CHROMA_DC: begin
        word_blocks[17] = !walk_pos[0];
        word_blocks[18] = walk_pos[0];
      end
      SECTION_CHROMA_AC: begin
        for (int block = 0; block < 8; block++) begin
          if (3'(block) == walk_pos[4:2]) begin
            word_blocks[19 + block] = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    case (head.kind)
      3'd0, 3'd1: head_prefix_length = 4'd7;
      3'd2, 3'd3: head_prefix_length = 4'd8;
      3'd4:       head_prefix_length = 4'd10;
      3'd5:       head_prefix_length = 4'd0;
      default:    head_prefix_length = 4'd2;
    endcase
  end

  assign head_luma_mask = head.kind == 3'd5 ? {4{head.cbp_luma == 4'hf}} : head.cbp_luma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_section <= SECTION_NONE;
      walk_pos <= '0;
      walk_luma_left <= '0;
      rx_active <= 1'b0;
      rx_keep <= 1'b0;
      rx_index <= '0;
      rx_last <= '0;
      rx_prefix_length <= '0;
      rx_luma_dc <= 1'b0;
      rx_luma_mask <= '0;
      rx_chroma <= '0;
      rx_transform_8x8 <= 1'b0;
      rx_check <= 1'b0;
    end else begin
      rx_check <= header_pop;
      if (restart_drop) begin
        rx_keep <= 1'b0;
      end
      if (header_pop) begin
        rx_active <= head.word_count != 7'd1;
        rx_keep <= keep;
        rx_index <= 7'd1;
        rx_last <= head.word_count - 7'd1;
        rx_prefix_length <= head_prefix_length;
        rx_luma_dc <= head.kind == 3'd5;
        rx_luma_mask <= head_luma_mask;
        rx_chroma <= head.cbp_chroma;
        rx_transform_8x8 <= head.kind == 3'd7 || (head.kind < 3'd5 && head.transform_8x8);
        if (head.kind == 3'd5) begin
          walk_section <= SECTION_LUMA_DC;
        end else begin
          walk_section <= SECTION_PREFIX;
        end
        walk_pos <= '0;
        walk_luma_left <= head_luma_mask;
      end
      if (word_pop) begin
        rx_index <= rx_index + 7'd1;
        if (last_word) begin
          rx_active <= 1'b0;
        end
        walk_pos <= walk_pos + 5'd1;
        if (section_end) begin
          walk_pos <= '0;
          case (walk_section)
            SECTION_PREFIX, SECTION_LUMA_DC: begin
              walk_section <= after_prefix;
            end
            SECTION_LUMA: begin
              walk_luma_left <= walk_luma_left & (walk_luma_left - 4'd1);
              if ((walk_luma_left & (walk_luma_left - 4'd1)) == 4'd0) begin
                walk_section <= after_luma;
              end
            end
            SECTION_CHROMA_DC: begin
              if (rx_chroma[1]) begin
                walk_section <= SECTION_CHROMA_AC;
              end else begin
                walk_section <= SECTION_NONE;
              end
            end
            default: begin
              walk_section <= SECTION_NONE;
            end
          endcase
        end
      end
    end
  end

  // Word count check, a cycle after the header
  logic [6:0] expect_last;

  assign expect_last = {3'd0, rx_prefix_length}
                     + {4'd0, rx_luma_dc, 2'd0}
                     + {2'(rx_luma_mask[0]) + 2'(rx_luma_mask[1]) + 3'(rx_luma_mask[2]) + 3'(rx_luma_mask[3]), 4'd0}
                     + {5'd0, rx_chroma != 2'd0, 1'b0}
                     + {1'b0, rx_chroma[1], 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count_error <= 1'b0;
    end else begin
      word_count_error <= rx_check && expect_last != rx_last;
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      slot_done <= '0;
      oldest <= 1'b0;
      fill_slot <= 1'b0;
    end else if (drop_all) begin
      slot_used <= '0;
      slot_done <= '0;
      oldest <= 1'b0;
      fill_slot <= 1'b0;
    end else if (drop_after) begin
      slot_used[!oldest] <= 1'b0;
      slot_done[!oldest] <= 1'b0;
      fill_slot <= !oldest;
    end else begin
      if (mb_release) begin
        slot_used[oldest] <= 1'b0;
        slot_done[oldest] <= 1'b0;
        oldest <= !oldest;
      end
      if (header_pop && keep) begin
        slot_used[fill_slot] <= 1'b1;
      end
      if (store && (header_pop ? head.word_count == 7'd1 : last_word)) begin
        slot_done[fill_slot] <= 1'b1;
        fill_slot <= !fill_slot;
      end
    end
  end

  // A free slot takes every header that waits at the buffer head, so that its
  // load enable does not wait for the keep decision.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_header[s] <= '0;
        slot_coded[s] <= '0;
      end else if (fill_slot == 1'(s)) begin
        if (!rx_active && !slot_used[s]) begin
          slot_header[s] <= buffer_head;
          slot_coded[s] <= '0;
        end else if (store && buffer_head != 64'd0) begin
          slot_coded[s] <= slot_coded[s] | word_blocks;
        end
      end
    end
  end

  assign mb_ready = slot_done[oldest];
  assign mb_slot = oldest;
  assign oldest_header = mb_header_t'(slot_header[oldest]);
  assign mb_header = oldest_header;
  assign mb_coded_blocks = slot_coded[oldest];

  // Drops after a restart report
  //
  // Up to three stale copies can follow a report, because the pipeline takes it
  // within three macroblocks, the one in progress included. At a picture end we
  // may take all three and then drop their resent copies, so a drop within six
  // header decisions of the latest report is normal. Any other drop is a
  // replay_order error, and after reset the window stays closed.
  localparam logic [2:0] REPLAY_WINDOW = 3'd6;

  logic [2:0] replay_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_window <= '0;
    end else if (restart_drop) begin
      replay_window <= REPLAY_WINDOW;
    end else if (header_pop && replay_window != 3'd0) begin
      replay_window <= replay_window - 3'd1;
    end
  end

  // Expected macroblock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_start <= 1'b1;
      expect_addr <= '0;
      expect_tag <= '0;
      replay_order_error <= 1'b0;
    end else begin
      replay_order_error <= header_pop && !keep && replay_window == 3'd0;
      if (restart_drop) begin
        expect_start <= !replay_strict && oldest_header.picture_end;
        expect_addr <= replay_strict ? replay_tag : replay_tag + 13'd1;
        expect_tag <= replay_tag;
      end else if (header_pop && keep) begin
        expect_start <= head.picture_end;
        expect_addr <= head.mb_addr + 13'd1;
        expect_tag <= head.tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_set_needed <= 1'b0;
    end else begin
      next_set_needed <= head_valid && !rx_active && head.picture_start && expect_start && !set_ready;
    end
  end

  // History port, the binarizer's reads first
  sram_256x64 u_history (
    .clk        (clk),
    .enable     (hist_read || store),
    .write      (!hist_read),
    .address    (hist_read ? hist_addr : {fill_slot, rx_active ? rx_index : 7'd0}),
    .write_data (buffer_head),
    .read_data  (hist_data)
  );

endmodule
