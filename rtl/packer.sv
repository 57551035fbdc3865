// Packer of one engine: slice header, bit packing, emulation prevention, the open-slice buffer
// and the NAL link. Words go into the buffer as they fill and are read out only once a checkpoint
// or the close has released them, so a restore just moves the write side back. Writes take the
// single SRAM port whenever they have a word and reads fill a three-beat output queue in the
// other cycles, while the last words of a closing slice go to the queue straight from registers.
// The cabac_zero_words of a closed slice never enter the buffer: the read side makes them, as
// 00 00 03, in the free lanes of the last word and in whole beats after it.
module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        put_valid,
  output logic        put_ready,
  input  logic        put_lead,
  input  logic        put_lead_skip,
  input  logic [15:0] put_run,
  input  logic [3:0]  put_tail_count,
  input  logic [7:0]  put_tail,
  input  logic        pack_start,
  input  logic [12:0] pack_first_mb,
  input  logic [5:0]  pack_slice_qp,
  input  logic [7:0]  pack_nal_header,
  input  logic [5:0]  pack_pic_init_qp,
  input  logic [7:0]   pack_template_a_bits,
  input  logic [127:0] pack_template_a,
  input  logic [5:0]   pack_template_b_bits,
  input  logic [31:0]  pack_template_b,
  input  logic        pack_checkpoint,
  input  logic        pack_restore,
  input  logic        pack_close,
  input  logic [11:0] proj_zero_limit,
  output logic        pack_drained,
  output logic        pack_tail_ok,
  output logic [7:0]  pack_header_bits,
  output logic [10:0] pack_epb_count,
  output logic [1:0]  pack_zero_run,
  output logic        nal_tvalid,
  input  logic        nal_tready,
  output logic [63:0] nal_tdata,
  output logic [7:0]  nal_tkeep,
  output logic        nal_tlast
);

  // Tail check limit, measured in the unit testbench (see the tail check below)
  localparam logic [8:0] TAIL_QUEUE_LIMIT = 9'd7;

  // Largest lead of the write word over the read word. Three words stay free for the bytes
  // that are already between the event register and the buffer when the intake stops.
  localparam logic [8:0] SPACE_LIMIT = 9'd253;

  logic        header_busy;
  logic        header_begin;
  logic        header_go;
  logic        chunk_valid;
  logic        chunk_ready;
  logic [15:0] chunk_bits;
  logic [4:0]  chunk_count;
  logic        chunk_align;
  logic        chunk_first;
  logic        space_ok;
  logic        close_in_flight;
  logic        closing;
  logic [1:0]  byte_count;
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [1:0]  byte_zero;
  logic [1:0]  byte_small;
  logic        byte_first;
  logic        byte_close;
  logic        bits_busy;
  logic        write_valid;
  logic [7:0]  write_word;
  logic [7:0]  next_write_word;
  logic [63:0] write_data;
  logic [8:0]  final_word;
  logic [3:0]  final_keep;
  logic        close_carry;
  logic        close_aligned;
  logic [8:0]  word_index;
  logic [63:0] partial_word;
  logic [11:0] zero_limit;
  logic [12:0] zero_gap;
  logic        zero_active;

  // Header
  assign header_go = !close_in_flight && !closing && !zero_active;

  packer_header u_header (
    .clk             (clk),
    .rst_n           (rst_n),
    .pack_start      (pack_start),
    .first_mb        (pack_first_mb),
    .slice_qp        (pack_slice_qp),
    .pic_init_qp     (pack_pic_init_qp),
    .nal_header      (pack_nal_header),
    .template_a_bits (pack_template_a_bits),
    .template_a      (pack_template_a),
    .template_b_bits (pack_template_b_bits),
    .template_b      (pack_template_b),
    .header_go       (header_go),
    .chunk_ready     (chunk_ready),
    .header_busy     (header_busy),
    .header_begin    (header_begin),
    .header_bits     (pack_header_bits),
    .chunk_valid     (chunk_valid),
    .chunk_bits      (chunk_bits),
    .chunk_count     (chunk_count),
    .chunk_align     (chunk_align),
    .chunk_first     (chunk_first)
  );

  // Bits to bytes
  packer_bits u_bits (
    .clk            (clk),
    .rst_n          (rst_n),
    .checkpoint     (pack_checkpoint),
    .restore        (pack_restore),
    .close          (pack_close),
    .space_ok       (space_ok),
    .intake_open    (!header_busy && !close_in_flight),
    .put_valid      (put_valid),
    .put_ready      (put_ready),
    .put_lead       (put_lead),
    .put_lead_skip  (put_lead_skip),
    .put_run        (put_run),
    .put_tail_count (put_tail_count),
    .put_tail       (put_tail),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_bits     (chunk_bits),
    .chunk_count    (chunk_count),
    .chunk_align    (chunk_align),
    .chunk_first    (chunk_first),
    .byte_count     (byte_count),
    .byte0          (byte0),
    .byte1          (byte1),
    .byte_zero      (byte_zero),
    .byte_small     (byte_small),
    .byte_first     (byte_first),
    .byte_close     (byte_close),
    .busy           (bits_busy)
  );

  // Emulation prevention and words
  packer_emulation u_emulation (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_start     (header_begin),
    .checkpoint      (pack_checkpoint),
    .restore         (pack_restore),
    .byte_count      (byte_count),
    .byte0           (byte0),
    .byte1           (byte1),
    .byte_zero       (byte_zero),
    .byte_small      (byte_small),
    .byte_first      (byte_first),
    .zero_limit      (zero_limit),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .next_write_word (next_write_word),
    .write_data      (write_data),
    .close_carry     (close_carry),
    .close_aligned   (close_aligned),
    .final_word      (final_word),
    .final_keep      (final_keep),
    .word_index      (word_index),
    .word            (partial_word),
    .epb_count       (pack_epb_count),
    .zero_run        (pack_zero_run),
    .zero_gap        (zero_gap)
  );

  assign pack_drained = !header_busy && !bits_busy;

  // Release and read side
  logic [8:0]  read_word;
  logic [8:0]  release_word;
  logic        read_pending;
  logic        available;
  logic        at_last;
  logic        at_write;
  logic        direct;
  logic        read_issue;
  logic        push;
  logic [63:0] push_data;
  logic [7:0]  last_mask;
  logic [63:0] keep_lanes;
  logic [2:0]  occupied;
  logic [63:0] read_data;
  logic [8:0]  next_read_word;
  logic [8:0]  next_release_word;
  logic        next_closing;
  logic        next_at_last;
  logic [8:0]  word_before;
  logic [8:0]  word_after;
  logic        close_match;

  // The last word of a closed slice and the word written last come from registers.
  assign direct = available && (at_last || at_write) && !read_pending && !occupied[2];
  assign read_issue = available && !at_last && !at_write && !write_valid
                   && (read_pending ? !occupied[1] : !occupied[2]);

  assign last_mask = ~(8'hFF << final_keep);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      keep_lanes[8*lane +: 8] = {8{last_mask[lane]}};
    end
  end

  // Zero words. zero_limit is taken at the close, and zero_gap then counts the bytes the unit
  // is short of it. Words go on while that count is above 0, so a beat holds the rest of a word
  // begun in the beat before and up to three new ones. A beat that does not end the unit fills
  // its lanes, so the words it begins follow from its first lane and the leftover bytes alone,
  // which keeps the count update off the fit test.
  function automatic logic [63:0] zero_pattern(input logic [1:0] carry);
    case (carry)
      2'd1:    zero_pattern = 64'h0003_0000_0300_0003;
      2'd2:    zero_pattern = 64'h0300_0003_0000_0300;
      default: zero_pattern = 64'h0000_0300_0003_0000;
    endcase
  endfunction

  logic [12:0] zero_left;
  logic [1:0]  zero_carry;
  logic        zero_beat;
  logic [12:0] zero_short;
  logic [1:0]  zero_pending;
  logic [3:0]  zero_first;
  logic [3:0]  zero_room;
  logic [1:0]  zero_words;
  logic [3:0]  zero_ready;
  logic        zero_fits;
  logic [3:0]  zero_count;
  logic [3:0]  zero_fresh;
  logic [1:0]  zero_started;
  logic [3:0]  zero_begun;
  logic [3:0]  zero_end;
  logic [7:0]  zero_mask;
  logic [63:0] zero_lanes;
  logic [63:0] zero_data;
  logic        final_push;

  assign zero_short = zero_active ? zero_left : zero_gap;
  assign zero_pending = zero_active ? zero_carry : 2'd0;
  assign zero_first = zero_active ? 4'd0 : final_keep;
  assign zero_room = 4'd8 - zero_first;

  always_comb begin
    if (zero_short[12] || (zero_short == 13'd0)) begin
      zero_words = 2'd0;
    end else if (zero_short <= 13'd3) begin
      zero_words = 2'd1;
    end else if (zero_short <= 13'd6) begin
      zero_words = 2'd2;
    end else begin
      zero_words = 2'd3;
    end
  end

  assign zero_ready = {2'd0, zero_pending} + {1'b0, zero_words, 1'b0} + {2'd0, zero_words};
  assign zero_fits = (zero_ready <= zero_room);
  assign zero_count = zero_fits ? zero_ready : zero_room;
  assign zero_fresh = zero_room - {2'd0, zero_pending};

  always_comb begin
    case (zero_fresh)
      4'd0:                zero_started = 2'd0;
      4'd1, 4'd2, 4'd3:    zero_started = 2'd1;
      4'd4, 4'd5, 4'd6:    zero_started = 2'd2;
      default:             zero_started = 2'd3;
    endcase
  end

  assign zero_begun = {1'b0, zero_started, 1'b0} + {2'd0, zero_started};

  assign zero_end = zero_first + zero_count;
  assign zero_mask = ~(8'hFF << zero_end);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      zero_lanes[8*lane +: 8] = {8{zero_mask[lane]}};
    end
  end

  assign zero_data = (zero_pattern(zero_pending) << {zero_first, 3'd0}) & zero_lanes;

  // The last word of the slice, and the beats of zero words after it. The read side has
  // nothing available while they go out, and the next header waits for them.
  assign final_push = direct && at_last;
  assign zero_beat = zero_active && !occupied[2];
  assign push = read_pending || direct || zero_beat;

  always_comb begin
    if (read_pending) begin
      push_data = read_data;
    end else if (zero_active) begin
      push_data = zero_data;
    end else if (at_last) begin
      push_data = ((final_keep != 4'd8) ? (partial_word & keep_lanes) : write_data) | zero_data;
    end else begin
      push_data = write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_limit <= 12'd0;
      zero_active <= 1'b0;
      zero_left <= 13'd0;
      zero_carry <= 2'd0;
    end else begin
      if (pack_close) begin
        zero_limit <= proj_zero_limit;
      end
      if (final_push || zero_beat) begin
        zero_active <= !zero_fits;
        zero_left <= zero_short - {9'd0, zero_begun};
        zero_carry <= 2'(zero_begun - zero_fresh);
      end
    end
  end

  // Next read state, compared ahead so that the read decision starts from flops. Every word of
  // a closed slice is available until its last word has gone to the queue.
  assign next_read_word = read_word + {8'd0, (read_issue || direct)};
  assign next_closing = byte_close || (closing && !(direct && at_last));
  assign next_release_word = (closing && direct && at_last) ? next_read_word
                           : (pack_checkpoint ? word_index : release_word);

  // At the close the last word is the write word, the one before or the one after. The three
  // compares are made early, and the emulation stage's late carry only selects among them.
  assign word_before = word_index - 9'd1;
  assign word_after = word_index + 9'd1;
  assign close_match = close_carry ? (close_aligned ? (next_read_word == word_index)
                                                    : (next_read_word == word_after))
                                   : (close_aligned ? (next_read_word == word_before)
                                                    : (next_read_word == word_index));
  assign next_at_last = byte_close ? close_match
                                   : (next_closing && (next_read_word == final_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 9'd0;
      release_word <= 9'd0;
      closing <= 1'b0;
      close_in_flight <= 1'b0;
      read_pending <= 1'b0;
      available <= 1'b0;
      at_last <= 1'b0;
      at_write <= 1'b0;
      space_ok <= 1'b0;
    end else begin
      if (pack_close) begin
        close_in_flight <= 1'b1;
      end else if (byte_close) begin
        close_in_flight <= 1'b0;
      end

      read_word <= next_read_word;
      release_word <= next_release_word;
      closing <= next_closing;
      read_pending <= read_issue;
      available <= next_closing || (next_read_word != next_release_word);
      at_last <= next_at_last;
      at_write <= (next_write_word == next_read_word[7:0]);

      space_ok <= ((word_index - read_word) <= SPACE_LIMIT);
    end
  end

  // Open-slice buffer
  sram_256x64 u_open_slice (
    .clk        (clk),
    .enable     (write_valid || read_issue),
    .write      (write_valid),
    .address    (write_valid ? write_word : read_word[7:0]),
    .write_data (write_data),
    .read_data  (read_data)
  );

  packer_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_data),
    .push_keep  (((at_last || zero_active) && !read_pending) ? zero_mask : 8'hFF),
    .push_last  ((at_last || zero_active) && !read_pending && zero_fits),
    .occupied   (occupied),
    .nal_tvalid (nal_tvalid),
    .nal_tready (nal_tready),
    .nal_tdata  (nal_tdata),
    .nal_tkeep  (nal_tkeep),
    .nal_tlast  (nal_tlast)
  );

  // Tail check. The coder has sent its outstanding run before the terminating bin, so the
  // flush adds nine bits and we only count the beats queued ahead of it. In the unit
  // testbench (tail test, seeds 1 to 4), with the flush events in the two cycles after
  // pack_tail_ok is seen, pack_close at most one cycle after the last of them and nal_tready
  // high, the last beat then left at most 9 cycles after that cycle, also when the events
  // and pack_close each came a cycle later.
  logic [8:0] queued;

  assign queued = (release_word - read_word)
                + {8'd0, read_pending}
                + {8'd0, occupied[0]}
                + {8'd0, occupied[1]}
                + {8'd0, occupied[2]};

  // A checkpoint releases words that the count sees one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_tail_ok <= 1'b0;
    end else begin
      pack_tail_ok <= (queued <= TAIL_QUEUE_LIMIT) && !pack_checkpoint && !zero_active;
    end
  end

endmodule
