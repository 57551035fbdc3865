// Rayong-CABAC: two CABAC engines, the shared context initializer and the register file
module cabac_top #(
  parameter int COEF_BLOCKS = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ctrl,
  input  logic         rst_ctrl_n,

  input  logic         syn0_valid,
  output logic         syn0_ready,
  input  logic [63:0]  syn0_data,
  output logic         syn0_restart_valid,
  output logic [12:0]  syn0_restart_mb,
  output logic         syn0_restart_mismatch,

  input  logic         syn1_valid,
  output logic         syn1_ready,
  input  logic [63:0]  syn1_data,
  output logic         syn1_restart_valid,
  output logic [12:0]  syn1_restart_mb,
  output logic         syn1_restart_mismatch,

  output logic         nal0_tvalid,
  input  logic         nal0_tready,
  output logic [63:0]  nal0_tdata,
  output logic [7:0]   nal0_tkeep,
  output logic         nal0_tlast,

  output logic         nal1_tvalid,
  input  logic         nal1_tready,
  output logic [63:0]  nal1_tdata,
  output logic [7:0]   nal1_tkeep,
  output logic         nal1_tlast,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  import cabac_pkg::*;

  // Reset trees
  logic core_rst_n;
  logic ctrl_rst_n;

  reset_tree #(.STAGES(3)) u_core_reset (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .reset_n_out (core_rst_n)
  );

  reset_tree #(.STAGES(3)) u_ctrl_reset (
    .clk         (clk_ctrl),
    .reset_n_in  (rst_ctrl_n),
    .reset_n_out (ctrl_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 32'd0;

  // Register file and engine status
  logic [3:0]             committed;
  config_set_t [3:0]      config_sets;
  logic [1:0]             has_set;
  logic [1:0]             active_set;
  logic [1:0]             waiting;
  logic [1:0][2:0]        error_toggle;
  logic [1:0][15:0]       slice_count;
  logic [1:0][15:0]       restart_count;
  logic [1:0][31:0]       bin_count;
  logic                   table_write_request;
  logic [7:0]             table_write_address;
  logic [127:0]           table_write_data;
  logic                   table_write_acknowledge;

  regs u_regs (
    .clk                     (clk_ctrl),
    .rst_n                   (ctrl_rst_n),
    .axil_awvalid            (axil_awvalid),
    .axil_awready            (axil_awready),
    .axil_awaddr             (axil_awaddr),
    .axil_wvalid             (axil_wvalid),
    .axil_wready             (axil_wready),
    .axil_wdata              (axil_wdata),
    .axil_wstrb              (axil_wstrb),
    .axil_bvalid             (axil_bvalid),
    .axil_bready             (axil_bready),
    .axil_bresp              (axil_bresp),
    .axil_arvalid            (axil_arvalid),
    .axil_arready            (axil_arready),
    .axil_araddr             (axil_araddr),
    .axil_rvalid             (axil_rvalid),
    .axil_rready             (axil_rready),
    .axil_rdata              (axil_rdata),
    .axil_rresp              (axil_rresp),
    .irq                     (irq),
    .committed               (committed),
    .config_sets             (config_sets),
    .has_set                 (has_set),
    .active_set              (active_set),
    .waiting                 (waiting),
    .error_toggle            (error_toggle),
    .slice_count             (slice_count),
    .restart_count           (restart_count),
    .bin_count               (bin_count),
    .core_in_reset           (!core_rst_n),
    .table_write_request     (table_write_request),
    .table_write_address     (table_write_address),
    .table_write_data        (table_write_data),
    .table_write_acknowledge (table_write_acknowledge)
  );

  // Shared context initializer
  logic [1:0]       reinit_req;
  logic [1:0][5:0]  reinit_qp;
  logic [1:0][1:0]  reinit_set;
  logic [1:0]       init_write;
  logic [5:0]       init_word;
  logic [55:0]      init_states;
  logic [1:0]       reinit_done;

  ctx_init u_ctx_init (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .reinit_req              (reinit_req),
    .reinit_qp               (reinit_qp),
    .reinit_set              (reinit_set),
    .init_write              (init_write),
    .init_word               (init_word),
    .init_states             (init_states),
    .reinit_done             (reinit_done),
    .table_write_request     (table_write_request),
    .table_write_address     (table_write_address),
    .table_write_data        (table_write_data),
    .table_write_acknowledge (table_write_acknowledge)
  );

  // Engines
  cabac_engine #(.COEF_BLOCKS(COEF_BLOCKS)) u_engine0 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .syn_valid         (syn0_valid),
    .syn_ready         (syn0_ready),
    .syn_data          (syn0_data),
    .restart_valid     (syn0_restart_valid),
    .restart_mb        (syn0_restart_mb),
    .restart_mismatch  (syn0_restart_mismatch),
    .nal_tvalid        (nal0_tvalid),
    .nal_tready        (nal0_tready),
    .nal_tdata         (nal0_tdata),
    .nal_tkeep         (nal0_tkeep),
    .nal_tlast         (nal0_tlast),
    .cfg_committed     (committed[1:0]),
    .cfg_set0          (config_sets[0]),
    .cfg_set1          (config_sets[1]),
    .status_has_set    (has_set[0]),
    .status_active_set (active_set[0]),
    .status_waiting    (waiting[0]),
    .slice_count       (slice_count[0]),
    .restart_count     (restart_count[0]),
    .bin_count         (bin_count[0]),
    .error_toggle      (error_toggle[0]),
    .reinit_req        (reinit_req[0]),
    .reinit_qp         (reinit_qp[0]),
    .reinit_set        (reinit_set[0]),
    .init_write        (init_write[0]),
    .init_word         (init_word),
    .init_states       (init_states),
    .reinit_done       (reinit_done[0])
  );

  cabac_engine #(.COEF_BLOCKS(COEF_BLOCKS)) u_engine1 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .syn_valid         (syn1_valid),
    .syn_ready         (syn1_ready),
    .syn_data          (syn1_data),
    .restart_valid     (syn1_restart_valid),
    .restart_mb        (syn1_restart_mb),
    .restart_mismatch  (syn1_restart_mismatch),
    .nal_tvalid        (nal1_tvalid),
    .nal_tready        (nal1_tready),
    .nal_tdata         (nal1_tdata),
    .nal_tkeep         (nal1_tkeep),
    .nal_tlast         (nal1_tlast),
    .cfg_committed     (committed[3:2]),
    .cfg_set0          (config_sets[2]),
    .cfg_set1          (config_sets[3]),
    .status_has_set    (has_set[1]),
    .status_active_set (active_set[1]),
    .status_waiting    (waiting[1]),
    .slice_count       (slice_count[1]),
    .restart_count     (restart_count[1]),
    .bin_count         (bin_count[1]),
    .error_toggle      (error_toggle[1]),
    .reinit_req        (reinit_req[1]),
    .reinit_qp         (reinit_qp[1]),
    .reinit_set        (reinit_set[1]),
    .init_write        (init_write[1]),
    .init_word         (init_word),
    .init_states       (init_states),
    .reinit_done       (reinit_done[1])
  );

endmodule
