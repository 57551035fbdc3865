// Emulation prevention and word assembly for the open-slice buffer. Up to two bytes a cycle
// arrive from the bit packer, and a 0x03 goes in front of any byte from 0x00 to 0x03 that
// follows two zero bytes (two bytes need at most one). The one to three resulting bytes go into
// the word at the write pointer, and every full word leaves as a whole-word write, while the last
// partial word of a closed slice stays in the word register for the output side. We also keep
// how many bytes the unit is short of the zero word limit, for the close.
module packer_emulation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_start,
  input  logic        checkpoint,
  input  logic        restore,
  input  logic [1:0]  byte_count,
  input  logic [7:0]  byte0,
  input  logic [7:0]  byte1,
  input  logic [1:0]  byte_zero,
  input  logic [1:0]  byte_small,
  input  logic        byte_first,
  input  logic [11:0] zero_limit,
  output logic        write_valid,
  output logic [7:0]  write_word,
  output logic [7:0]  next_write_word,
  output logic [63:0] write_data,
  output logic        close_carry,
  output logic        close_aligned,
  output logic [8:0]  final_word,
  output logic [3:0]  final_keep,
  output logic [8:0]  word_index,
  output logic [63:0] word,
  output logic [10:0] epb_count,
  output logic [1:0]  zero_run,
  output logic [12:0] zero_gap
);

  logic [11:0] write_pointer;
  logic [11:0] saved_pointer;
  logic [63:0] saved_word;
  logic [10:0] saved_epb_count;
  logic [1:0]  saved_zero_run;

  assign word_index = write_pointer[11:3];

  // Emulation prevention
  logic       present0;
  logic       present1;
  logic       insert0;
  logic       insert1;
  logic [1:0] zero_after0;
  logic [1:0] zero_after1;

  assign present0 = (byte_count != 2'd0);
  assign present1 = (byte_count == 2'd2);
  assign insert0 = present0 && !byte_first && (zero_run == 2'd2) && byte_small[0];
  assign insert1 = present1 && (zero_after0 == 2'd2) && byte_small[1];

  always_comb begin
    if (!present0 || byte_first) begin
      zero_after0 = zero_run;
    end else if (byte_zero[0]) begin
      zero_after0 = insert0 ? 2'd1 : (zero_run + 2'd1);
    end else begin
      zero_after0 = 2'd0;
    end
  end

  always_comb begin
    if (!present1) begin
      zero_after1 = zero_after0;
    end else if (byte_zero[1]) begin
      zero_after1 = insert1 ? 2'd1 : (zero_after0 + 2'd1);
    end else begin
      zero_after1 = 2'd0;
    end
  end

  // Bytes in stream order
  logic [7:0] out_bytes [3];
  logic [1:0] out_count;

  assign out_bytes[0] = insert0 ? 8'h03 : byte0;
  assign out_bytes[1] = insert0 ? byte0 : (insert1 ? 8'h03 : byte1);
  assign out_bytes[2] = byte1;

  assign out_count = byte_count + {1'b0, insert0} + {1'b0, insert1};

  // Byte lanes: merged completes the current word, filled also starts the next
  logic [2:0]  offset;
  logic [3:0]  offset_sum;
  logic        complete;
  logic [11:0] next_pointer;
  logic [63:0] merged;
  logic [63:0] filled;

  assign offset = write_pointer[2:0];
  assign offset_sum = {1'b0, offset} + {2'd0, out_count};
  assign complete = (offset_sum >= 4'd8);
  assign next_pointer = write_pointer + {10'd0, out_count};
  assign next_write_word = complete ? write_pointer[10:3] : write_word;

  // Lanes past the write pointer hold stale bytes, which the output side masks in a last word.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] position;
      position = 3'(lane) - offset;
      merged[8*lane +: 8] = word[8*lane +: 8];
      filled[8*lane +: 8] = word[8*lane +: 8];
      if ({1'b0, position} < {2'd0, out_count}) begin
        filled[8*lane +: 8] = out_bytes[position[1:0]];
        if (3'(lane) >= offset) begin
          merged[8*lane +: 8] = out_bytes[position[1:0]];
        end
      end
    end
  end

  // Where the bytes of this cycle end, for a close
  assign close_carry = complete;
  assign close_aligned = (offset_sum[2:0] == 3'd0);

  // Last word of a closed slice and its byte count, valid once the close has passed
  assign final_word = write_pointer[11:3] - {8'd0, (offset == 3'd0)};
  assign final_keep = (offset == 3'd0) ? 4'd8 : {1'b0, offset};

  // Bytes short of the zero word limit once this cycle's bytes are in. The pointer difference
  // is the unit's length until it wraps, so a unit that reaches 2,048 bytes is marked long and
  // takes no zero word. That never changes a legal unit, which fits its 11-bit budget.
  logic [11:0] start_pointer;
  logic [11:0] unit_bytes;
  logic [12:0] limit_left;
  logic        unit_long;
  logic        saved_long;

  assign unit_bytes = write_pointer - start_pointer;
  assign limit_left = {1'b0, zero_limit} - {1'b0, unit_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pointer <= 12'd0;
      unit_long <= 1'b0;
      saved_long <= 1'b0;
      zero_gap <= 13'd0;
    end else begin
      if (slice_start) begin
        start_pointer <= {write_pointer[11:3] + {8'd0, (offset != 3'd0)}, 3'd0};
        unit_long <= 1'b0;
      end else if (restore) begin
        unit_long <= saved_long;
      end else if (unit_bytes[11]) begin
        unit_long <= 1'b1;
      end

      if (checkpoint && !restore) begin
        saved_long <= unit_long;
      end

      zero_gap <= unit_long ? 13'h1FFF : (limit_left - {11'd0, out_count});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 12'd0;
      word <= 64'd0;
      zero_run <= 2'd0;
      epb_count <= 11'd0;
      saved_pointer <= 12'd0;
      saved_word <= 64'd0;
      saved_epb_count <= 11'd0;
      saved_zero_run <= 2'd0;
      write_valid <= 1'b0;
      write_word <= 8'd0;
      write_data <= 64'd0;
    end else if (restore) begin
      write_pointer <= saved_pointer;
      word <= saved_word;
      zero_run <= saved_zero_run;
      epb_count <= saved_epb_count;
      write_valid <= 1'b0;
    end else begin
      write_valid <= 1'b0;

      if (complete) begin
        write_valid <= 1'b1;
        write_word <= write_pointer[10:3];
        write_data <= merged;
      end

      // A new slice starts on a new word
      if (slice_start) begin
        zero_run <= 2'd0;
        epb_count <= 11'd0;
        write_pointer <= {write_pointer[11:3] + {8'd0, (offset != 3'd0)}, 3'd0};
      end else begin
        zero_run <= zero_after1;
        epb_count <= epb_count + {10'd0, insert0} + {10'd0, insert1};
        write_pointer <= next_pointer;
        word <= filled;
      end

      if (checkpoint) begin
        saved_pointer <= write_pointer;
        saved_word <= word;
        saved_epb_count <= epb_count;
        saved_zero_run <= zero_run;
      end
    end
  end

endmodule
