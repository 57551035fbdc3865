// Macroblock sequence of one engine. We start each slice (packet header,
// coder start, context reinit), start each macroblock with its neighbour
// availability, and wait for the size verdict once the coder and packer have
// taken every bit of it. A macroblock that fits is checkpointed and followed
// by end_of_slice_flag; one that overflows restores the previous checkpoint,
// closes the slice after the macroblock before it, reports the restart and is
// coded again as the first of a new slice.
module slice_ctrl
  import cabac_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // syn_in
  input  logic          mb_ready,
  input  logic [63:0]   mb_header,
  input  logic          next_set_needed,
  input  logic          word_count_error,
  input  logic          replay_order_error,
  output logic          mb_release,
  output logic          drop_after,
  output logic          drop_all,
  output logic [12:0]   replay_tag,
  output logic          replay_strict,
  output logic          set_ready,

  // binarizer
  output logic          mb_start,
  output logic [3:0]    mb_avail,
  output logic          slice_first,
  output logic [5:0]    slice_qp,
  output logic          mb_commit,
  output logic          mb_abort,
  input  logic          mb_done,
  output logic [3:0]    num_ref_minus1,

  // bac
  output logic          coder_cmd_valid,
  output logic [2:0]    coder_cmd,
  input  logic          coder_cmd_ready,
  input  logic          coder_idle,
  input  logic          ctx_bin_coded,

  // ctx_store
  output logic          ctx_checkpoint,
  output logic          ctx_restore,
  output logic          ctx_reinit,
  output logic [5:0]    ctx_reinit_qp,
  output logic [1:0]    ctx_reinit_set,
  input  logic          ctx_reinit_done,

  // size_proj
  output logic          proj_start,
  output logic          proj_checkpoint,
  output logic          proj_restore,
  output logic [10:0]   budget,
  input  logic          proj_valid,
  input  logic          proj_early_over,
  input  logic          proj_over,

  // packer
  output logic          pack_start,
  output logic [12:0]   pack_first_mb,
  output logic [5:0]    pack_slice_qp,
  output logic [7:0]    pack_nal_header,
  output logic [5:0]    pack_pic_init_qp,
  output logic [7:0]    pack_template_a_bits,
  output logic [127:0]  pack_template_a,
  output logic [5:0]    pack_template_b_bits,
  output logic [31:0]   pack_template_b,
  output logic          pack_checkpoint,
  output logic          pack_restore,
  output logic          pack_close,
  input  logic          pack_drained,
  input  logic          pack_tail_ok,

  // restart report
  output logic          restart_valid,
  output logic [12:0]   restart_mb,
  output logic          restart_mismatch,

  // configuration sets, status and counters
  input  logic [1:0]    cfg_committed,
  input  config_set_t   cfg_set0,
  input  config_set_t   cfg_set1,
  output logic          status_has_set,
  output logic          status_active_set,
  output logic          status_waiting,
  output logic [15:0]   slice_count,
  output logic [15:0]   restart_count,
  output logic [31:0]   bin_count,
  output logic [2:0]    error_toggle
);

  // Coder commands
  localparam logic [2:0] CMD_START       = 3'd0;
  localparam logic [2:0] CMD_TERMINATE_0 = 3'd1;
  localparam logic [2:0] CMD_TERMINATE_1 = 3'd2;
  localparam logic [2:0] CMD_CHECKPOINT  = 3'd3;
  localparam logic [2:0] CMD_RESTORE     = 3'd4;
  localparam logic [2:0] CMD_RELEASE     = 3'd5;

  typedef enum logic [3:0] {
    S_NEXT,
    S_SLICE,
    S_HEADER,
    S_REINIT,
    S_MB,
    S_CODE,
    S_DRAIN,
    S_VERDICT,
    S_CHECKPOINT,
    S_ABORT,
    S_RESTORE,
    S_RELEASE,
    S_RELEASED,
    S_SETTLE,
    S_TAIL,
    S_CLOSE
  } state_t;

  state_t      state;
  /* verilator lint_off UNUSEDSIGNAL */
  mb_header_t  header;
  config_set_t set_copy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        next_set;
  logic        picture_open;
  logic        slice_open;
  logic        restarting;
  logic [12:0] first_mb;
  logic [12:0] current_addr;
  logic [6:0]  current_width;
  logic [12:0] current_tag;
  logic        current_intra;
  logic        current_end;
  logic [6:0]  column;
  logic        exposed;
  logic        settle_count;
  logic        pulse_pending;

  assign header = mb_header_t'(mb_header);

  // A drop must reach syn_in before we read its oldest macroblock again.
  assign pulse_pending = drop_after || drop_all;

  // Neighbour availability of the current macroblock from a slice's first one
  function automatic logic [3:0] availability(input logic [12:0] first);
    logic [13:0] row_start;
    logic [3:0]  result;
    row_start = {1'b0, first} + {7'd0, current_width};
    result[0] = column != 7'd0 && current_addr > first;
    result[1] = {1'b0, current_addr} >= row_start;
    result[2] = column != current_width - 7'd1 && {1'b0, current_addr} + 14'd1 >= row_start;
    result[3] = column != 7'd0 && {1'b0, current_addr} > row_start;
    return result;
  endfunction

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_NEXT;
      set_copy <= '0;
      next_set <= 1'b0;
      status_has_set <= 1'b0;
      status_active_set <= 1'b0;
      picture_open <= 1'b0;
      slice_open <= 1'b0;
      restarting <= 1'b0;
      first_mb <= '0;
      current_addr <= '0;
      current_width <= '0;
      current_tag <= '0;
      current_intra <= 1'b0;
      current_end <= 1'b0;
      column <= '0;
      exposed <= 1'b0;
      settle_count <= 1'b0;
      slice_qp <= '0;
      mb_start <= 1'b0;
      mb_avail <= '0;
      slice_first <= 1'b0;
      mb_commit <= 1'b0;
      mb_abort <= 1'b0;
      mb_release <= 1'b0;
      drop_after <= 1'b0;
      drop_all <= 1'b0;
      replay_tag <= '0;
      replay_strict <= 1'b0;
      coder_cmd_valid <= 1'b0;
      coder_cmd <= CMD_START;
      ctx_checkpoint <= 1'b0;
      ctx_restore <= 1'b0;
      ctx_reinit <= 1'b0;
      proj_start <= 1'b0;
      proj_checkpoint <= 1'b0;
      proj_restore <= 1'b0;
      pack_start <= 1'b0;
      pack_checkpoint <= 1'b0;
      pack_restore <= 1'b0;
      pack_close <= 1'b0;
      restart_valid <= 1'b0;
      restart_mb <= '0;
      restart_mismatch <= 1'b0;
      slice_count <= '0;
      restart_count <= '0;
      error_toggle <= '0;
    end else begin
      mb_start <= 1'b0;
      mb_commit <= 1'b0;
      mb_abort <= 1'b0;
      mb_release <= 1'b0;
      drop_after <= 1'b0;
      drop_all <= 1'b0;
      ctx_checkpoint <= 1'b0;
      ctx_restore <= 1'b0;
      ctx_reinit <= 1'b0;
      proj_start <= 1'b0;
      proj_checkpoint <= 1'b0;
      proj_restore <= 1'b0;
      pack_start <= 1'b0;
      pack_checkpoint <= 1'b0;
      pack_restore <= 1'b0;
      pack_close <= 1'b0;
      restart_valid <= 1'b0;

      if (coder_cmd_valid && coder_cmd_ready) begin
        coder_cmd_valid <= 1'b0;
      end

      error_toggle[1] <= error_toggle[1] ^ word_count_error;
      error_toggle[2] <= error_toggle[2] ^ replay_order_error;

      case (state)
        // A picture takes the next set once its first macroblock is in
        // history, so that a set cleared by a control reset is never used.
        S_NEXT: begin
          if (mb_ready && !pulse_pending) begin
            current_addr <= header.mb_addr;
            current_width <= header.width_mbs;
            current_tag <= header.tag;
            current_intra <= header.kind >= 3'd5;
            current_end <= header.picture_end;
            if (!picture_open) begin
              column <= '0;
            end else if (header.mb_addr != current_addr) begin
              column <= column + 7'd1 == current_width ? 7'd0 : column + 7'd1;
            end

            if (!picture_open && cfg_committed[next_set]) begin
              set_copy <= next_set ? cfg_set1 : cfg_set0;
              slice_qp <= next_set ? cfg_set1.slice_qp : cfg_set0.slice_qp;
              status_has_set <= 1'b1;
              status_active_set <= next_set;
              next_set <= !next_set;
              picture_open <= 1'b1;
              first_mb <= header.mb_addr;
              state <= S_SLICE;
            end else if (picture_open && !slice_open) begin
              slice_qp <= header.qp;
              first_mb <= header.mb_addr;
              state <= S_SLICE;
            end else if (picture_open) begin
              state <= S_MB;
            end
          end
        end

        S_SLICE: begin
          pack_start <= 1'b1;
          ctx_reinit <= 1'b1;
          coder_cmd_valid <= 1'b1;
          coder_cmd <= CMD_START;
          state <= S_HEADER;
        end

        // The packer gives the header length a cycle after pack_start.
        S_HEADER: begin
          proj_start <= 1'b1;
          state <= S_REINIT;
        end

        S_REINIT: begin
          if (ctx_reinit_done) begin
            slice_open <= 1'b1;
            state <= S_MB;
          end
        end

        S_MB: begin
          mb_start <= 1'b1;
          mb_avail <= availability(first_mb);
          slice_first <= current_addr == first_mb;
          exposed <= current_intra && availability(current_tag) != 4'd0;
          state <= S_CODE;
        end

        S_CODE: begin
          if (proj_early_over && !slice_first) begin
            mb_abort <= 1'b1;
            state <= S_ABORT;
          end else if (mb_done) begin
            state <= S_DRAIN;
          end
        end

        // proj_valid may still show the quiet cycles before the last packet.
        S_DRAIN: begin
          state <= S_VERDICT;
        end

        S_VERDICT: begin
          if (proj_valid && coder_idle && pack_drained) begin
            if (proj_over && !slice_first) begin
              mb_abort <= 1'b1;
              state <= S_ABORT;
            end else begin
              error_toggle[0] <= error_toggle[0] ^ proj_over;
              coder_cmd_valid <= 1'b1;
              coder_cmd <= CMD_CHECKPOINT;
              ctx_checkpoint <= 1'b1;
              proj_checkpoint <= 1'b1;
              pack_checkpoint <= 1'b1;
              mb_commit <= 1'b1;
              mb_release <= 1'b1;
              state <= S_CHECKPOINT;
            end
          end
        end

        // The coder is idle here, so each command below is taken in the
        // cycle after it is raised, and bins wait behind it.
        S_CHECKPOINT: begin
          if (current_end) begin
            restarting <= 1'b0;
            state <= S_RELEASE;
          end else begin
            coder_cmd_valid <= 1'b1;
            coder_cmd <= CMD_TERMINATE_0;
            state <= S_NEXT;
          end
        end

        // A bin can still reach the coder in the cycle of mb_abort, so the
        // coder is judged idle only from the cycle after.
        S_ABORT: begin
          state <= S_RESTORE;
        end

        S_RESTORE: begin
          if (coder_idle && pack_drained) begin
            coder_cmd_valid <= 1'b1;
            coder_cmd <= CMD_RESTORE;
            ctx_restore <= 1'b1;
            proj_restore <= 1'b1;
            pack_restore <= 1'b1;
            restarting <= 1'b1;
            state <= S_RELEASE;
          end
        end

        // The outstanding run goes out ahead of end_of_slice_flag, and a checkpoint
        // of the packer alone releases its words, so that only the nine bits of the
        // flush are left for the tail.
        S_RELEASE: begin
          coder_cmd_valid <= 1'b1;
          coder_cmd <= CMD_RELEASE;
          state <= S_RELEASED;
        end

        S_RELEASED: begin
          if (coder_idle && pack_drained && !coder_cmd_valid) begin
            pack_checkpoint <= 1'b1;
            state <= S_SETTLE;
          end
        end

        // pack_tail_ok follows a checkpoint two cycles later.
        S_SETTLE: begin
          settle_count <= !settle_count;
          if (settle_count) begin
            state <= S_TAIL;
          end
        end

        S_TAIL: begin
          if (pack_tail_ok) begin
            coder_cmd_valid <= 1'b1;
            coder_cmd <= CMD_TERMINATE_1;
            state <= S_CLOSE;
          end
        end

        S_CLOSE: begin
          if (coder_idle && !coder_cmd_valid) begin
            pack_close <= 1'b1;
            slice_count <= slice_count + 16'd1;
            slice_open <= 1'b0;
            if (restarting) begin
              restart_valid <= 1'b1;
              restart_mb <= current_addr;
              restart_mismatch <= exposed;
              restart_count <= restart_count + 16'd1;
              replay_tag <= current_addr;
              replay_strict <= exposed;
              drop_after <= !exposed;
              drop_all <= exposed;
            end else begin
              picture_open <= 1'b0;
            end
            state <= S_NEXT;
          end
        end

        default: begin
          state <= S_NEXT;
        end
      endcase
    end
  end

  // Status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ready <= 1'b0;
      status_waiting <= 1'b0;
      bin_count <= '0;
    end else begin
      set_ready <= cfg_committed[next_set];
      status_waiting <= next_set_needed || (state == S_NEXT && mb_ready && !picture_open && !cfg_committed[next_set]);
      bin_count <= bin_count + {31'd0, ctx_bin_coded};
    end
  end

  // Slice parameters from the set in use
  assign ctx_reinit_qp = slice_qp;
  assign ctx_reinit_set = set_copy.init_set;
  assign budget = set_copy.budget;
  assign num_ref_minus1 = set_copy.num_ref_minus1;
  assign pack_first_mb = first_mb;
  assign pack_slice_qp = slice_qp;
  assign pack_nal_header = set_copy.nal_header;
  assign pack_pic_init_qp = set_copy.pic_init_qp;
  assign pack_template_a_bits = set_copy.template_a_bits;
  assign pack_template_a = set_copy.template_a;
  assign pack_template_b_bits = set_copy.template_b_bits;
  assign pack_template_b = set_copy.template_b;

endmodule
