// One CABAC engine: syntax input, binarizer, context store, coder, size
// projection, packer and slice control of one stream.
module cabac_engine
  import cabac_pkg::*;
#(
  parameter int COEF_BLOCKS = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // Syntax link and restart report
  input  logic          syn_valid,
  output logic          syn_ready,
  input  logic [63:0]   syn_data,
  output logic          restart_valid,
  output logic [12:0]   restart_mb,
  output logic          restart_mismatch,

  // NAL link
  output logic          nal_tvalid,
  input  logic          nal_tready,
  output logic [63:0]   nal_tdata,
  output logic [7:0]    nal_tkeep,
  output logic          nal_tlast,

  // Configuration sets, status and counters
  input  logic [1:0]    cfg_committed,
  input  config_set_t   cfg_set0,
  input  config_set_t   cfg_set1,
  output logic          status_has_set,
  output logic          status_active_set,
  output logic          status_waiting,
  output logic [15:0]   slice_count,
  output logic [15:0]   restart_count,
  output logic [31:0]   bin_count,
  output logic [2:0]    error_toggle,

  // Shared context initializer
  output logic          reinit_req,
  output logic [5:0]    reinit_qp,
  output logic [1:0]    reinit_set,
  input  logic          init_write,
  input  logic [5:0]    init_word,
  input  logic [55:0]   init_states,
  input  logic          reinit_done
);

  // syn_in and slice_ctrl
  logic        mb_ready;
  logic        mb_slot;
  logic [63:0] mb_header;
  logic [26:0] mb_coded_blocks;
  logic        next_set_needed;
  logic        mb_release;
  logic        drop_after;
  logic        drop_all;
  logic [12:0] replay_tag;
  logic        replay_strict;
  logic        set_ready;
  logic        word_count_error;
  logic        replay_order_error;

  // History reads
  logic        hist_read;
  logic [7:0]  hist_addr;
  logic [63:0] hist_data;

  // slice_ctrl and binarizer
  logic        mb_start;
  logic [3:0]  mb_avail;
  logic        slice_first;
  logic [5:0]  slice_qp;
  logic        mb_commit;
  logic        mb_abort;
  logic        mb_done;
  logic [3:0]  num_ref_minus1;

  // Bins
  logic        bin_valid;
  logic        bin_ready;
  logic [1:0]  bin_kind;
  logic [8:0]  bin_ctx;
  logic        bin_value;
  logic [2:0]  bin_bypass_count;
  logic [3:0]  bin_bypass;

  // Coder commands
  logic        coder_cmd_valid;
  logic [2:0]  coder_cmd;
  logic        coder_cmd_ready;

  // Context words
  logic        ctx_read;
  logic [8:0]  ctx_read_index;
  logic [6:0]  ctx_state;
  logic        ctx_update;
  logic [6:0]  ctx_update_state;
  logic        ctx_bin_coded;

  // Context store control
  logic        ctx_checkpoint;
  logic        ctx_restore;
  logic        ctx_reinit;
  logic [5:0]  ctx_reinit_qp;
  logic [1:0]  ctx_reinit_set;
  logic        ctx_reinit_done;

  // Bit events
  logic        put_valid;
  logic        put_ready;
  logic        put_lead;
  logic        put_lead_skip;
  logic [15:0] put_run;
  logic [3:0]  put_tail_count;
  logic [7:0]  put_tail;
  logic [15:0] outstanding;
  logic        coder_idle;

  // Size projection
  logic        proj_start;
  logic        proj_checkpoint;
  logic        proj_restore;
  logic [10:0] budget;
  logic        proj_valid;
  logic        proj_early_over;
  logic        proj_over;
  logic [11:0] proj_zero_limit;

  // Packer control
  logic         pack_start;
  logic [12:0]  pack_first_mb;
  logic [5:0]   pack_slice_qp;
  logic [7:0]   pack_nal_header;
  logic [5:0]   pack_pic_init_qp;
  logic [7:0]   pack_template_a_bits;
  logic [127:0] pack_template_a;
  logic [5:0]   pack_template_b_bits;
  logic [31:0]  pack_template_b;
  logic         pack_checkpoint;
  logic         pack_restore;
  logic         pack_close;
  logic         pack_drained;
  logic         pack_tail_ok;
  logic [7:0]   pack_header_bits;
  logic [10:0]  pack_epb_count;
  logic [1:0]   pack_zero_run;

  syn_in u_syn_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .syn_valid          (syn_valid),
    .syn_ready          (syn_ready),
    .syn_data           (syn_data),
    .mb_ready           (mb_ready),
    .mb_slot            (mb_slot),
    .mb_header          (mb_header),
    .mb_coded_blocks    (mb_coded_blocks),
    .next_set_needed    (next_set_needed),
    .mb_release         (mb_release),
    .drop_after         (drop_after),
    .drop_all           (drop_all),
    .replay_tag         (replay_tag),
    .replay_strict      (replay_strict),
    .set_ready          (set_ready),
    .hist_read          (hist_read),
    .hist_addr          (hist_addr),
    .hist_data          (hist_data),
    .word_count_error   (word_count_error),
    .replay_order_error (replay_order_error)
  );

  // The binarizer reads the oldest slot, which is the one slice_ctrl starts.
  binarizer #(
    .COEF_BLOCKS (COEF_BLOCKS)
  ) u_binarizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .mb_start         (mb_start),
    .mb_slot          (mb_slot),
    .mb_avail         (mb_avail),
    .slice_first      (slice_first),
    .slice_qp         (slice_qp),
    .mb_commit        (mb_commit),
    .mb_abort         (mb_abort),
    .mb_done          (mb_done),
    .mb_header        (mb_header),
    .mb_coded_blocks  (mb_coded_blocks),
    .num_ref_minus1   (num_ref_minus1),
    .hist_read        (hist_read),
    .hist_addr        (hist_addr),
    .hist_data        (hist_data),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_kind         (bin_kind),
    .bin_ctx          (bin_ctx),
    .bin_value        (bin_value),
    .bin_bypass_count (bin_bypass_count),
    .bin_bypass       (bin_bypass),
    /* verilator lint_off PINCONNECTEMPTY */
    .bin_last         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  ctx_store u_ctx_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctx_read         (ctx_read),
    .ctx_read_index   (ctx_read_index),
    .ctx_state        (ctx_state),
    .ctx_update       (ctx_update),
    .ctx_update_state (ctx_update_state),
    .ctx_checkpoint   (ctx_checkpoint),
    .ctx_restore      (ctx_restore),
    .ctx_reinit       (ctx_reinit),
    .ctx_reinit_qp    (ctx_reinit_qp),
    .ctx_reinit_set   (ctx_reinit_set),
    .ctx_reinit_done  (ctx_reinit_done),
    .reinit_req       (reinit_req),
    .reinit_qp        (reinit_qp),
    .reinit_set       (reinit_set),
    .init_write       (init_write),
    .init_word        (init_word),
    .init_states      (init_states),
    .reinit_done      (reinit_done)
  );

  bac u_bac (
    .clk              (clk),
    .rst_n            (rst_n),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_kind         (bin_kind),
    .bin_ctx          (bin_ctx),
    .bin_value        (bin_value),
    .bin_bypass_count (bin_bypass_count),
    .bin_bypass       (bin_bypass),
    .coder_cmd_valid  (coder_cmd_valid),
    .coder_cmd        (coder_cmd),
    .coder_cmd_ready  (coder_cmd_ready),
    .ctx_read         (ctx_read),
    .ctx_read_index   (ctx_read_index),
    .ctx_state        (ctx_state),
    .ctx_update       (ctx_update),
    .ctx_update_state (ctx_update_state),
    .put_valid        (put_valid),
    .put_ready        (put_ready),
    .put_lead         (put_lead),
    .put_lead_skip    (put_lead_skip),
    .put_run          (put_run),
    .put_tail_count   (put_tail_count),
    .put_tail         (put_tail),
    .outstanding      (outstanding),
    .coder_idle       (coder_idle),
    .ctx_bin_coded    (ctx_bin_coded)
  );

  size_proj u_size_proj (
    .clk              (clk),
    .rst_n            (rst_n),
    .put_valid        (put_valid),
    .put_ready        (put_ready),
    .put_lead_skip    (put_lead_skip),
    .put_run          (put_run),
    .put_tail_count   (put_tail_count),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_kind         (bin_kind),
    .bin_bypass_count (bin_bypass_count),
    .mb_start         (mb_start),
    .outstanding      (outstanding),
    .coder_idle       (coder_idle),
    .pack_drained     (pack_drained),
    .pack_epb_count   (pack_epb_count),
    .pack_zero_run    (pack_zero_run),
    .proj_start       (proj_start),
    .proj_header_bits (pack_header_bits),
    .proj_checkpoint  (proj_checkpoint),
    .proj_restore     (proj_restore),
    .budget           (budget),
    .proj_valid       (proj_valid),
    .proj_early_over  (proj_early_over),
    .proj_over        (proj_over),
    /* verilator lint_off PINCONNECTEMPTY */
    .proj_bytes       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .proj_zero_limit  (proj_zero_limit)
  );

  packer u_packer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .put_valid            (put_valid),
    .put_ready            (put_ready),
    .put_lead             (put_lead),
    .put_lead_skip        (put_lead_skip),
    .put_run              (put_run),
    .put_tail_count       (put_tail_count),
    .put_tail             (put_tail),
    .pack_start           (pack_start),
    .pack_first_mb        (pack_first_mb),
    .pack_slice_qp        (pack_slice_qp),
    .pack_nal_header      (pack_nal_header),
    .pack_pic_init_qp     (pack_pic_init_qp),
    .pack_template_a_bits (pack_template_a_bits),
    .pack_template_a      (pack_template_a),
    .pack_template_b_bits (pack_template_b_bits),
    .pack_template_b      (pack_template_b),
    .pack_checkpoint      (pack_checkpoint),
    .pack_restore         (pack_restore),
    .pack_close           (pack_close),
    .proj_zero_limit      (proj_zero_limit),
    .pack_drained         (pack_drained),
    .pack_tail_ok         (pack_tail_ok),
    .pack_header_bits     (pack_header_bits),
    .pack_epb_count       (pack_epb_count),
    .pack_zero_run        (pack_zero_run),
    .nal_tvalid           (nal_tvalid),
    .nal_tready           (nal_tready),
    .nal_tdata            (nal_tdata),
    .nal_tkeep            (nal_tkeep),
    .nal_tlast            (nal_tlast)
  );

  slice_ctrl u_slice_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mb_ready             (mb_ready),
    .mb_header            (mb_header),
    .next_set_needed      (next_set_needed),
    .word_count_error     (word_count_error),
    .replay_order_error   (replay_order_error),
    .mb_release           (mb_release),
    .drop_after           (drop_after),
    .drop_all             (drop_all),
    .replay_tag           (replay_tag),
    .replay_strict        (replay_strict),
    .set_ready            (set_ready),
    .mb_start             (mb_start),
    .mb_avail             (mb_avail),
    .slice_first          (slice_first),
    .slice_qp             (slice_qp),
    .mb_commit            (mb_commit),
    .mb_abort             (mb_abort),
    .mb_done              (mb_done),
    .num_ref_minus1       (num_ref_minus1),
    .coder_cmd_valid      (coder_cmd_valid),
    .coder_cmd            (coder_cmd),
    .coder_cmd_ready      (coder_cmd_ready),
    .coder_idle           (coder_idle),
    .ctx_bin_coded        (ctx_bin_coded),
    .ctx_checkpoint       (ctx_checkpoint),
    .ctx_restore          (ctx_restore),
    .ctx_reinit           (ctx_reinit),
    .ctx_reinit_qp        (ctx_reinit_qp),
    .ctx_reinit_set       (ctx_reinit_set),
    .ctx_reinit_done      (ctx_reinit_done),
    .proj_start           (proj_start),
    .proj_checkpoint      (proj_checkpoint),
    .proj_restore         (proj_restore),
    .budget               (budget),
    .proj_valid           (proj_valid),
    .proj_early_over      (proj_early_over),
    .proj_over            (proj_over),
    .pack_start           (pack_start),
    .pack_first_mb        (pack_first_mb),
    .pack_slice_qp        (pack_slice_qp),
    .pack_nal_header      (pack_nal_header),
    .pack_pic_init_qp     (pack_pic_init_qp),
    .pack_template_a_bits (pack_template_a_bits),
    .pack_template_a      (pack_template_a),
    .pack_template_b_bits (pack_template_b_bits),
    .pack_template_b      (pack_template_b),
    .pack_checkpoint      (pack_checkpoint),
    .pack_restore         (pack_restore),
    .pack_close           (pack_close),
    .pack_drained         (pack_drained),
    .pack_tail_ok         (pack_tail_ok),
    .restart_valid        (restart_valid),
    .restart_mb           (restart_mb),
    .restart_mismatch     (restart_mismatch),
    .cfg_committed        (cfg_committed),
    .cfg_set0             (cfg_set0),
    .cfg_set1             (cfg_set1),
    .status_has_set       (status_has_set),
    .status_active_set    (status_active_set),
    .status_waiting       (status_waiting),
    .slice_count          (slice_count),
    .restart_count        (restart_count),
    .bin_count            (bin_count),
    .error_toggle         (error_toggle)
  );

endmodule
