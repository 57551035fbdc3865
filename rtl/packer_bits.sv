// Bit packer: turns header chunks and the coder's put events into whole bytes.
// A put event waits in a register and leaves as chunks of up to 16 bits (lead bit, run of
// inverted bits, tail bits), so a long run takes several cycles. Each chunk is appended behind
// the partial byte, and up to two complete bytes a cycle go to the emulation stage, each marked
// when it is zero or below 4. Alignment pads with ones and the close of the slice pads with
// zeros to the byte boundary.
module packer_bits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checkpoint,
  input  logic        restore,
  input  logic        close,
  input  logic        space_ok,
  input  logic        intake_open,
  input  logic        put_valid,
  output logic        put_ready,
  input  logic        put_lead,
  input  logic        put_lead_skip,
  input  logic [15:0] put_run,
  input  logic [3:0]  put_tail_count,
  input  logic [7:0]  put_tail,
  input  logic        chunk_valid,
  output logic        chunk_ready,
  input  logic [15:0] chunk_bits,
  input  logic [4:0]  chunk_count,
  input  logic        chunk_align,
  input  logic        chunk_first,
  output logic [1:0]  byte_count,
  output logic [7:0]  byte0,
  output logic [7:0]  byte1,
  output logic [1:0]  byte_zero,
  output logic [1:0]  byte_small,
  output logic        byte_first,
  output logic        byte_close,
  output logic        busy
);

  // Event register: what is left of the event, and the size of its next chunk
  logic        event_valid;
  logic        event_last;
  logic [4:0]  event_count;
  logic [4:0]  event_head;
  logic        event_lead;
  logic        event_lead_due;
  logic [15:0] event_run;
  logic [3:0]  event_tail_count;
  logic [7:0]  event_tail;

  // Partial byte, left aligned
  logic [6:0]  partial;
  logic [2:0]  fill;
  logic [6:0]  saved_partial;
  logic [2:0]  saved_fill;
  logic        close_pending;

  // Chunk plan: lead bit if due, as much of the run as fits, and the tail once it fits too
  typedef struct packed {
    logic        last;
    logic [4:0]  count;
    logic [4:0]  head;
    logic [15:0] run_left;
  } plan_t;

  function automatic plan_t plan_chunk(input logic lead_due, input logic [15:0] run,
                                       input logic [3:0] tail_count);
    plan_t       result;
    logic [16:0] need;
    logic [4:0]  room;
    logic [4:0]  run_now;
    need = {1'b0, run} + {13'd0, tail_count} + {16'd0, lead_due};
    room = 5'd16 - {4'd0, lead_due};
    result.last = (need <= 17'd16);
    run_now = (result.last || (run < {11'd0, room})) ? run[4:0] : room;
    result.head = {4'd0, lead_due} + run_now;
    result.count = result.last ? need[4:0] : result.head;
    result.run_left = run - {11'd0, run_now};
    return result;
  endfunction

  plan_t       intake_plan;
  plan_t       next_plan;
  logic [15:0] head_bits;
  logic [15:0] tail_bits;
  logic [15:0] event_bits;

  assign intake_plan = plan_chunk(!put_lead_skip, put_run, put_tail_count);
  assign next_plan = plan_chunk(1'b0, event_run, event_tail_count);

  // Bits of the next chunk
  assign head_bits = {(event_lead_due ? event_lead : !event_lead), {15{!event_lead}}}
                   & ~(16'hFFFF >> event_head);
  assign tail_bits = event_last ? ({8'd0, event_tail} << (5'd16 - event_count)) : 16'd0;
  assign event_bits = head_bits | tail_bits;

  // Step source: header chunk, event, or a lone close
  logic        close_now;
  logic        taking;
  logic        step;
  logic [15:0] step_bits;
  logic [4:0]  step_count;
  logic [4:0]  total;
  logic        do_close;
  logic        do_align;
  logic [4:0]  padded;
  logic [22:0] joined;
  logic [7:0]  align_ones;
  logic [1:0]  step_bytes;
  logic [6:0]  next_partial;

  assign close_now = close || close_pending;
  assign step = space_ok && (chunk_valid || event_valid || close_now);
  assign step_bits = chunk_valid ? chunk_bits : (event_valid ? event_bits : 16'd0);
  assign step_count = chunk_valid ? chunk_count : (event_valid ? event_count : 5'd0);
  assign total = {2'd0, fill} + step_count;

  // A close rides on the event's last chunk when the result still fits two bytes. A close
  // that comes with the handshake of the last event waits for that event.
  assign taking = put_valid && put_ready;
  assign do_close = step && close_now && !chunk_valid && !taking
                 && (!event_valid || (event_last && (total <= 5'd16)));
  assign do_align = step && chunk_valid && chunk_align;
  assign padded = (do_close || do_align) ? ((total + 5'd7) & 5'b11000) : total;
  assign align_ones = (do_align && (fill != 3'd0)) ? (8'hFF >> fill) : 8'd0;
  assign joined = ({partial, 16'd0} | ({step_bits, 7'd0} >> fill)) | {align_ones, 15'd0};
  assign step_bytes = step ? padded[4:3] : 2'd0;

  always_comb begin
    case (step_bytes)
      2'd0: next_partial = joined[22:16];
      2'd1: next_partial = joined[14:8];
      default: next_partial = joined[6:0];
    endcase
  end

  assign chunk_ready = space_ok;
  assign put_ready = intake_open && (!event_valid || (space_ok && event_last));
  assign busy = event_valid || close_pending || (byte_count != 2'd0) || byte_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_last <= 1'b0;
      event_count <= 5'd0;
      event_head <= 5'd0;
      event_lead <= 1'b0;
      event_lead_due <= 1'b0;
      event_run <= 16'd0;
      event_tail_count <= 4'd0;
      event_tail <= 8'd0;
      partial <= 7'd0;
      fill <= 3'd0;
      saved_partial <= 7'd0;
      saved_fill <= 3'd0;
      close_pending <= 1'b0;
      byte_count <= 2'd0;
      byte0 <= 8'd0;
      byte1 <= 8'd0;
      byte_zero <= 2'd0;
      byte_small <= 2'd0;
      byte_first <= 1'b0;
      byte_close <= 1'b0;
    end else if (restore) begin
      event_valid <= 1'b0;
      partial <= saved_partial;
      fill <= saved_fill;
      close_pending <= 1'b0;
      byte_count <= 2'd0;
      byte_close <= 1'b0;
    end else begin
      // Event intake; a long run leaves over several chunks.
      if (taking) begin
        event_valid <= 1'b1;
        event_last <= intake_plan.last;
        event_count <= intake_plan.count;
        event_head <= intake_plan.head;
        event_lead <= put_lead;
        event_lead_due <= !put_lead_skip;
        event_run <= intake_plan.run_left;
        event_tail_count <= put_tail_count;
        event_tail <= put_tail & ~(8'hFF << put_tail_count);
      end else if (step && !chunk_valid && event_valid) begin
        if (event_last) begin
          event_valid <= 1'b0;
        end else begin
          event_last <= next_plan.last;
          event_count <= next_plan.count;
          event_head <= next_plan.head;
          event_lead_due <= 1'b0;
          event_run <= next_plan.run_left;
        end
      end

      // Bytes to the emulation stage
      if (step) begin
        partial <= next_partial;
        fill <= padded[2:0];
      end
      byte_count <= step_bytes;
      byte0 <= joined[22:15];
      byte1 <= joined[14:7];
      byte_zero <= {(joined[14:7] == 8'd0), (joined[22:15] == 8'd0)};
      byte_small <= {(joined[14:9] == 6'd0), (joined[22:17] == 6'd0)};
      byte_first <= step && chunk_valid && chunk_first;
      byte_close <= do_close;
      close_pending <= close_now && !do_close;

      if (checkpoint) begin
        saved_partial <= partial;
        saved_fill <= fill;
      end
    end
  end

endmodule
