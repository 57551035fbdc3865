// Four-state reset check of cabac_top: no register starts with a value
`timescale 1ps/1ps
module xprop_tb;

  // Run settings
  localparam int CorePeriod      = 1176;
  localparam int CoreResetCycles = 8;
  localparam int CtrlResetCycles = 4;
  localparam int IdleCycles      = 400;
  localparam int ReadPatience    = 64;
  localparam int RunLimit        = 20000;

  // Clocks with aligned rising edges, clk_ctrl at half the rate
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;

  initial begin
    forever begin
      #(CorePeriod / 2);
      clk_core = 1'b1;
      clk_ctrl = !clk_ctrl;
      #(CorePeriod / 2);
      clk_core = 1'b0;
    end
  end

  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Idle inputs, driven at the falling edge of clk_core. Every ready input
  // is held low until the reads start: in a four-state simulation a reset
  // that is still unknown lets the normal branch run, and a ready that is
  // high there would drain a valid register that has no reset.
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic        axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = 12'd0;
  logic        axil_rready = 1'b0;

  // Outputs
  logic        syn0_ready;
  logic        syn0_restart_valid;
  logic [12:0] syn0_restart_mb;
  logic        syn0_restart_mismatch;
  logic        syn1_ready;
  logic        syn1_restart_valid;
  logic [12:0] syn1_restart_mb;
  logic        syn1_restart_mismatch;
  logic        nal0_tvalid;
  logic [63:0] nal0_tdata;
  logic [7:0]  nal0_tkeep;
  logic        nal0_tlast;
  logic        nal1_tvalid;
  logic [63:0] nal1_tdata;
  logic [7:0]  nal1_tkeep;
  logic        nal1_tlast;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        irq;
  logic [31:0] scan_out;

  cabac_top dut (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .clk_ctrl              (clk_ctrl),
    .rst_ctrl_n            (rst_ctrl_n),
    .syn0_valid            (1'b0),
    .syn0_ready            (syn0_ready),
    .syn0_data             (64'd0),
    .syn0_restart_valid    (syn0_restart_valid),
    .syn0_restart_mb       (syn0_restart_mb),
    .syn0_restart_mismatch (syn0_restart_mismatch),
    .syn1_valid            (1'b0),
    .syn1_ready            (syn1_ready),
    .syn1_data             (64'd0),
    .syn1_restart_valid    (syn1_restart_valid),
    .syn1_restart_mb       (syn1_restart_mb),
    .syn1_restart_mismatch (syn1_restart_mismatch),
    .nal0_tvalid           (nal0_tvalid),
    .nal0_tready           (1'b0),
    .nal0_tdata            (nal0_tdata),
    .nal0_tkeep            (nal0_tkeep),
    .nal0_tlast            (nal0_tlast),
    .nal1_tvalid           (nal1_tvalid),
    .nal1_tready           (1'b0),
    .nal1_tdata            (nal1_tdata),
    .nal1_tkeep            (nal1_tkeep),
    .nal1_tlast            (nal1_tlast),
    .axil_awvalid          (1'b0),
    .axil_awready          (axil_awready),
    .axil_awaddr           (12'd0),
    .axil_wvalid           (1'b0),
    .axil_wready           (axil_wready),
    .axil_wdata            (32'd0),
    .axil_wstrb            (4'd0),
    .axil_bvalid           (axil_bvalid),
    .axil_bready           (1'b0),
    .axil_bresp            (axil_bresp),
    .axil_arvalid          (axil_arvalid),
    .axil_arready          (axil_arready),
    .axil_araddr           (axil_araddr),
    .axil_rvalid           (axil_rvalid),
    .axil_rready           (axil_rready),
    .axil_rdata            (axil_rdata),
    .axil_rresp            (axil_rresp),
    .irq                   (irq),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (32'd0),
    .scan_out              (scan_out)
  );

  // Resets for their minimum lengths, each long enough to fill its tree
  int tree_failures = 0;

  initial begin
    repeat (CoreResetCycles) @(posedge clk_core);
    @(negedge clk_core);
    if (dut.u_core_reset.stage !== '0) begin
      $display("xprop: core reset tree holds %b when rst_core_n is released", dut.u_core_reset.stage);
      tree_failures++;
    end
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (CtrlResetCycles) @(posedge clk_ctrl);
    @(negedge clk_core);
    if (dut.u_ctrl_reset.stage !== '0) begin
      $display("xprop: control reset tree holds %b when rst_ctrl_n is released", dut.u_ctrl_reset.stage);
      tree_failures++;
    end
    rst_ctrl_n = 1'b1;
  end

  // In the held scenario the reset nets behind both trees are forced low from
  // the start until the trees' own flops have all gone low. Without it a
  // reset net that is still unknown lets every register take its normal
  // branch, and a register that lacks a reset can come out known by chance.
  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "port";
    end
    if (scenario == "held") begin
      force dut.core_rst_n = 1'b0;
      force dut.ctrl_rst_n = 1'b0;
      fork
        begin
          wait (dut.u_core_reset.stage === '0);
          release dut.core_rst_n;
        end
        begin
          wait (dut.u_ctrl_reset.stage === '0);
          release dut.ctrl_rst_n;
        end
      join
    end else if (scenario != "port") begin
      $fatal(1, "xprop: unknown scenario %s", scenario);
    end
  end

  // Checking starts with the first edge that sees a reset port high
  logic core_checking = 1'b0;
  logic ctrl_checking = 1'b0;

  initial begin
    wait (rst_core_n);
    @(posedge clk_core);
    core_checking = 1'b1;
  end

  initial begin
    wait (rst_ctrl_n);
    @(posedge clk_ctrl);
    ctrl_checking = 1'b1;
  end

  // Checked signals
  localparam int Outputs = 22;
  localparam int Items   = 37;

  string  item_name [Items];
  string  item_condition [Items];
  int     item_samples [Items];
  int     item_misses [Items];
  longint item_first_miss [Items];
  logic   item_unknown [Items];
  logic   item_enabled [Items];

  initial begin
    item_name[0]  = "syn0_ready";
    item_name[1]  = "syn1_ready";
    item_name[2]  = "syn0_restart_valid";
    item_name[3]  = "syn1_restart_valid";
    item_name[4]  = "nal0_tvalid";
    item_name[5]  = "nal1_tvalid";
    item_name[6]  = "nal0_tlast";
    item_name[7]  = "nal1_tlast";
    item_name[8]  = "axil_awready";
    item_name[9]  = "axil_wready";
    item_name[10] = "axil_bvalid";
    item_name[11] = "axil_arready";
    item_name[12] = "axil_rvalid";
    item_name[13] = "irq";
    item_name[14] = "nal0_tkeep";
    item_name[15] = "nal1_tkeep";
    item_name[16] = "syn0_restart_mb";
    item_name[17] = "syn0_restart_mismatch";
    item_name[18] = "syn1_restart_mb";
    item_name[19] = "syn1_restart_mismatch";
    item_name[20] = "axil_rdata";
    item_name[21] = "axil_rresp";
    item_name[22] = "u_ctx_init.phase";
    item_name[23] = "u_engine0.u_slice_ctrl.state";
    item_name[24] = "u_engine1.u_slice_ctrl.state";
    item_name[25] = "u_engine0.u_packer.u_header.step";
    item_name[26] = "u_engine1.u_packer.u_header.step";
    item_name[27] = "u_engine0.u_binarizer.u_syntax.element";
    item_name[28] = "u_engine1.u_binarizer.u_syntax.element";
    item_name[29] = "u_engine0.u_binarizer.u_block_request.phase";
    item_name[30] = "u_engine1.u_binarizer.u_block_request.phase";
    item_name[31] = "u_engine0.u_binarizer.u_residual.phase";
    item_name[32] = "u_engine1.u_binarizer.u_residual.phase";
    item_name[33] = "u_engine0.u_binarizer.u_residual.g_buffer[0].u_buffer.significant";
    item_name[34] = "u_engine0.u_binarizer.u_residual.g_buffer[1].u_buffer.significant";
    item_name[35] = "u_engine1.u_binarizer.u_residual.g_buffer[0].u_buffer.significant";
    item_name[36] = "u_engine1.u_binarizer.u_residual.g_buffer[1].u_buffer.significant";
    for (int item = 0; item < Items; item++) begin
      item_condition[item] = "";
      item_samples[item]   = 0;
      item_misses[item]    = 0;
    end
    item_condition[14] = "nal0_tvalid";
    item_condition[15] = "nal1_tvalid";
    item_condition[16] = "syn0_restart_valid";
    item_condition[17] = "syn0_restart_valid";
    item_condition[18] = "syn1_restart_valid";
    item_condition[19] = "syn1_restart_valid";
    item_condition[20] = "axil_rvalid";
    item_condition[21] = "axil_rvalid";
  end

  // Sampling
  task automatic sample_items();
    item_unknown[0]  = $isunknown(syn0_ready);
    item_unknown[1]  = $isunknown(syn1_ready);
    item_unknown[2]  = $isunknown(syn0_restart_valid);
    item_unknown[3]  = $isunknown(syn1_restart_valid);
    item_unknown[4]  = $isunknown(nal0_tvalid);
    item_unknown[5]  = $isunknown(nal1_tvalid);
    item_unknown[6]  = $isunknown(nal0_tlast);
    item_unknown[7]  = $isunknown(nal1_tlast);
    item_unknown[8]  = $isunknown(axil_awready);
    item_unknown[9]  = $isunknown(axil_wready);
    item_unknown[10] = $isunknown(axil_bvalid);
    item_unknown[11] = $isunknown(axil_arready);
    item_unknown[12] = $isunknown(axil_rvalid);
    item_unknown[13] = $isunknown(irq);
    item_unknown[14] = $isunknown(nal0_tkeep);
    item_unknown[15] = $isunknown(nal1_tkeep);
    item_unknown[16] = $isunknown(syn0_restart_mb);
    item_unknown[17] = $isunknown(syn0_restart_mismatch);
    item_unknown[18] = $isunknown(syn1_restart_mb);
    item_unknown[19] = $isunknown(syn1_restart_mismatch);
    item_unknown[20] = $isunknown(axil_rdata);
    item_unknown[21] = $isunknown(axil_rresp);
    item_unknown[22] = $isunknown(dut.u_ctx_init.phase);
    item_unknown[23] = $isunknown(dut.u_engine0.u_slice_ctrl.state);
    item_unknown[24] = $isunknown(dut.u_engine1.u_slice_ctrl.state);
    item_unknown[25] = $isunknown(dut.u_engine0.u_packer.u_header.step);
    item_unknown[26] = $isunknown(dut.u_engine1.u_packer.u_header.step);
    item_unknown[27] = $isunknown(dut.u_engine0.u_binarizer.u_syntax.element);
    item_unknown[28] = $isunknown(dut.u_engine1.u_binarizer.u_syntax.element);
    item_unknown[29] = $isunknown(dut.u_engine0.u_binarizer.u_block_request.phase);
    item_unknown[30] = $isunknown(dut.u_engine1.u_binarizer.u_block_request.phase);
    item_unknown[31] = $isunknown(dut.u_engine0.u_binarizer.u_residual.phase);
    item_unknown[32] = $isunknown(dut.u_engine1.u_binarizer.u_residual.phase);
    item_unknown[33] = $isunknown(dut.u_engine0.u_binarizer.u_residual.g_buffer[0].u_buffer.significant);
    item_unknown[34] = $isunknown(dut.u_engine0.u_binarizer.u_residual.g_buffer[1].u_buffer.significant);
    item_unknown[35] = $isunknown(dut.u_engine1.u_binarizer.u_residual.g_buffer[0].u_buffer.significant);
    item_unknown[36] = $isunknown(dut.u_engine1.u_binarizer.u_residual.g_buffer[1].u_buffer.significant);

    for (int item = 0; item < 8; item++) begin
      item_enabled[item] = core_checking;
    end
    for (int item = 8; item < 14; item++) begin
      item_enabled[item] = ctrl_checking;
    end
    item_enabled[14] = core_checking && nal0_tvalid === 1'b1;
    item_enabled[15] = core_checking && nal1_tvalid === 1'b1;
    item_enabled[16] = core_checking && syn0_restart_valid === 1'b1;
    item_enabled[17] = core_checking && syn0_restart_valid === 1'b1;
    item_enabled[18] = core_checking && syn1_restart_valid === 1'b1;
    item_enabled[19] = core_checking && syn1_restart_valid === 1'b1;
    item_enabled[20] = ctrl_checking && axil_rvalid === 1'b1;
    item_enabled[21] = ctrl_checking && axil_rvalid === 1'b1;
    for (int item = Outputs; item < Items; item++) begin
      item_enabled[item] = core_checking;
    end
  endtask

  // Sampled in the middle of each clk_core cycle, where every port is settled
  always @(negedge clk_core) begin
    sample_items();
    for (int item = 0; item < Items; item++) begin
      if (item_enabled[item]) begin
        item_samples[item] = item_samples[item] + 1;
        if (item_unknown[item]) begin
          if (item_misses[item] == 0) begin
            item_first_miss[item] = core_cycle;
          end
          item_misses[item] = item_misses[item] + 1;
        end
      end
    end
  end

  // The reset trees start unknown, or the run is not four-state
  int start_failures = 0;
  int start_unknown  = 0;

  initial begin
    @(negedge clk_core);
    sample_items();
    if (!$isunknown(dut.u_core_reset.stage) || !$isunknown(dut.u_ctrl_reset.stage)) begin
      $display("xprop: reset tree flops are known at core cycle %0d, the run is not four-state", core_cycle);
      start_failures++;
    end
    for (int item = 0; item < Items; item++) begin
      if (item_unknown[item]) begin
        start_unknown++;
      end
    end
  end

  // AXI4-Lite reads of the register map
  logic        arready_seen;
  int          read_failures = 0;
  int          reads_done = 0;

  always @(negedge clk_core) begin
    arready_seen <= axil_arready;
  end

  task automatic read_register(input logic [11:0] address, input string name, output logic [31:0] data);
    int          waited;
    logic [1:0]  response;

    data = 'x;

    @(negedge clk_core);
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    waited = 0;
    forever begin
      @(posedge clk_ctrl);
      if (arready_seen === 1'b1) begin
        break;
      end
      waited++;
      if (waited > ReadPatience) begin
        $display("xprop: read of %s (0x%03h) not accepted in %0d clk_ctrl cycles", name, address, ReadPatience);
        read_failures++;
        @(negedge clk_core);
        axil_arvalid = 1'b0;
        return;
      end
    end

    @(negedge clk_core);
    axil_arvalid = 1'b0;
    waited = 0;
    while (axil_rvalid !== 1'b1) begin
      waited++;
      if (waited > 2 * ReadPatience) begin
        $display("xprop: read of %s (0x%03h) got no response", name, address);
        read_failures++;
        return;
      end
      @(negedge clk_core);
    end

    data     = axil_rdata;
    response = axil_rresp;
    reads_done++;
    $display("xprop: read %-16s 0x%03h rdata %h rresp %b", name, address, data, response);
    if ($isunknown(data) || $isunknown(response)) begin
      $display("xprop: UNKNOWN read data or response of %s", name);
      read_failures++;
    end
  endtask

  // Counted by the clock gate model
  int gate_count;
  int gate_unknown_edges;

  // Verdict
  task automatic finish_run(input string reason);
    int outputs_sampled;
    int outputs_known;
    int registers_known;
    int failures;
    string kind;

    outputs_sampled = 0;
    outputs_known   = 0;
    registers_known = 0;
    failures        = start_failures + tree_failures + read_failures;
    for (int item = 0; item < Items; item++) begin
      kind = item < Outputs ? "output" : "register";
      if (item_samples[item] == 0 && item_condition[item] != "") begin
        $display("xprop: note: %s not sampled, %s was never high", item_name[item], item_condition[item]);
      end else if (item_samples[item] == 0) begin
        $display("xprop: %s %s never sampled", kind, item_name[item]);
        failures++;
      end else if (item_misses[item] != 0) begin
        $display("xprop: UNKNOWN %s %s in %0d of %0d samples, first at core cycle %0d",
                 kind, item_name[item], item_misses[item], item_samples[item], item_first_miss[item]);
        failures++;
      end else begin
        $display("xprop: known %s %s in %0d samples", kind, item_name[item], item_samples[item]);
      end
      if (item < Outputs && item_samples[item] != 0) begin
        outputs_sampled++;
        if (item_misses[item] == 0) begin
          outputs_known++;
        end
      end else if (item >= Outputs && item_samples[item] != 0 && item_misses[item] == 0) begin
        registers_known++;
      end
    end
    if (gate_count == 0) begin
      $display("xprop: no clock gate model in the design");
      failures++;
    end
    if (gate_unknown_edges != 0) begin
      $display("xprop: UNKNOWN clock gate enable at %0d rising edges after reset", gate_unknown_edges);
      failures++;
    end
    if (reason != "") begin
      $display("xprop: %s", reason);
      failures++;
    end
    $display("xprop: internal registers known %0d/%0d, items unknown at core cycle 1 %0d/%0d, clock gates %0d",
             registers_known, Items - Outputs, start_unknown, Items, gate_count);
    $display("xprop: reads %0d with %0d failures", reads_done, read_failures);
    if (failures == 0) begin
      $display("xprop: scenario %s PASS %0d/%0d", scenario, outputs_known, outputs_sampled);
      $finish;
    end else begin
      $display("xprop: scenario %s FAIL %0d/%0d", scenario, outputs_known, outputs_sampled);
      $fatal(1, "xprop: %0d failures", failures);
    end
  endtask

  // Idle, then the register reads
  logic [31:0] read_data;

  initial begin
    wait (core_checking && ctrl_checking);
    repeat (IdleCycles) @(negedge clk_core);
    axil_rready = 1'b1;

    read_register(12'h000, "ID", read_data);
    if (read_data !== 32'h5243_4142) begin
      $display("xprop: ID reads %h instead of 52434142", read_data);
      read_failures++;
    end
    read_register(12'h004, "unmapped", read_data);
    read_register(12'h008, "IRQ_STATUS", read_data);
    read_register(12'h00C, "IRQ_ENABLE", read_data);
    for (int stream = 0; stream < 2; stream++) begin
      read_register(12'h020 + 12'(16 * stream), $sformatf("STATUS%0d", stream), read_data);
      read_register(12'h024 + 12'(16 * stream), $sformatf("ERROR%0d", stream), read_data);
      read_register(12'h028 + 12'(16 * stream), $sformatf("COUNT%0d", stream), read_data);
      read_register(12'h02C + 12'(16 * stream), $sformatf("BINS%0d", stream), read_data);
    end
    read_register(12'h040, "INIT_ADDR", read_data);
    for (int word = 0; word < 4; word++) begin
      read_register(12'h044 + 12'(4 * word), $sformatf("INIT_DATA%0d", word), read_data);
    end
    read_register(12'h054, "INIT_WRITE", read_data);
    for (int stream = 0; stream < 2; stream++) begin
      for (int set = 0; set < 2; set++) begin
        read_register(12'h100 + 12'(256 * stream + 64 * set), $sformatf("BUDGET %0d.%0d", stream, set), read_data);
        read_register(12'h104 + 12'(256 * stream + 64 * set), $sformatf("PARAMS %0d.%0d", stream, set), read_data);
        read_register(12'h108 + 12'(256 * stream + 64 * set), $sformatf("TEMPLATE_LEN %0d.%0d", stream, set), read_data);
        for (int word = 0; word < 4; word++) begin
          read_register(12'h10C + 12'(256 * stream + 64 * set + 4 * word), $sformatf("TEMPLATE_A%0d %0d.%0d", word, stream, set), read_data);
        end
        read_register(12'h11C + 12'(256 * stream + 64 * set), $sformatf("TEMPLATE_B %0d.%0d", stream, set), read_data);
        read_register(12'h120 + 12'(256 * stream + 64 * set), $sformatf("COMMIT %0d.%0d", stream, set), read_data);
      end
    end
    read_register(12'h060, "unmapped", read_data);
    read_register(12'hFFC, "unmapped", read_data);

    repeat (16) @(negedge clk_core);
    finish_run("");
  end

  initial begin
    repeat (RunLimit) @(posedge clk_core);
    finish_run($sformatf("time-out after %0d clk_core cycles", RunLimit));
  end

endmodule
