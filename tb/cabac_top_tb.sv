// Self-checking testbench of cabac_top
`timescale 1ns/1ps
module cabac_top_tb;
  import cabac_tb_pkg::*;

  // Run settings
  string  test;
  string  folder;
  real    period_ns = 1.176;
  logic   clocks_on = 1'b0;

  // Clocks with aligned rising edges, clk_ctrl at half the rate
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      clk_core = 1'b1;
      clk_ctrl = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctrl = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  longint core_cycle = 0;
  longint ctrl_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_ctrl) begin
    ctrl_cycle <= ctrl_cycle + 1;
  end

  // Device under test
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic [1:0]  syn_valid;
  logic [1:0]  syn_ready;
  logic [63:0] syn_data [2];
  logic [1:0]  restart_valid;
  logic [12:0] restart_mb [2];
  logic [1:0]  restart_mismatch;
  logic [1:0]  nal_tvalid;
  logic [1:0]  nal_tready;
  logic [63:0] nal_tdata [2];
  logic [7:0]  nal_tkeep [2];
  logic [1:0]  nal_tlast;

  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        irq;
  logic [31:0] scan_out;

  // The design sees the bench's inputs from the falling edge on. A clock
  // gate turns a clock edge into a later simulation event, and an input
  // that changed at the rising edge itself would then be taken a cycle early.
  logic        port_rst_core_n = 1'b0;
  logic        port_rst_ctrl_n = 1'b0;
  logic [1:0]  port_syn_valid = '0;
  logic [63:0] port_syn_data [2];
  logic [1:0]  port_nal_tready = '0;
  logic        port_awvalid = 1'b0;
  logic [11:0] port_awaddr = '0;
  logic        port_wvalid = 1'b0;
  logic [31:0] port_wdata = '0;
  logic [3:0]  port_wstrb = '0;
  logic        port_bready = 1'b1;
  logic        port_arvalid = 1'b0;
  logic [11:0] port_araddr = '0;
  logic        port_rready = 1'b1;

  always @(negedge clk_core) begin
    port_rst_core_n = rst_core_n;
    port_rst_ctrl_n = rst_ctrl_n;
    port_syn_valid = syn_valid;
    port_syn_data = syn_data;
    port_nal_tready = nal_tready;
    port_awvalid = axil_awvalid;
    port_awaddr = axil_awaddr;
    port_wvalid = axil_wvalid;
    port_wdata = axil_wdata;
    port_wstrb = axil_wstrb;
    port_bready = axil_bready;
    port_arvalid = axil_arvalid;
    port_araddr = axil_araddr;
    port_rready = axil_rready;
  end

  cabac_top dut (
    .clk_core              (clk_core),
    .rst_core_n            (port_rst_core_n),
    .clk_ctrl              (clk_ctrl),
    .rst_ctrl_n            (port_rst_ctrl_n),
    .syn0_valid            (port_syn_valid[0]),
    .syn0_ready            (syn_ready[0]),
    .syn0_data             (port_syn_data[0]),
    .syn0_restart_valid    (restart_valid[0]),
    .syn0_restart_mb       (restart_mb[0]),
    .syn0_restart_mismatch (restart_mismatch[0]),
    .syn1_valid            (port_syn_valid[1]),
    .syn1_ready            (syn_ready[1]),
    .syn1_data             (port_syn_data[1]),
    .syn1_restart_valid    (restart_valid[1]),
    .syn1_restart_mb       (restart_mb[1]),
    .syn1_restart_mismatch (restart_mismatch[1]),
    .nal0_tvalid           (nal_tvalid[0]),
    .nal0_tready           (port_nal_tready[0]),
    .nal0_tdata            (nal_tdata[0]),
    .nal0_tkeep            (nal_tkeep[0]),
    .nal0_tlast            (nal_tlast[0]),
    .nal1_tvalid           (nal_tvalid[1]),
    .nal1_tready           (port_nal_tready[1]),
    .nal1_tdata            (nal_tdata[1]),
    .nal1_tkeep            (nal_tkeep[1]),
    .nal1_tlast            (nal_tlast[1]),
    .axil_awvalid          (port_awvalid),
    .axil_awready          (axil_awready),
    .axil_awaddr           (port_awaddr),
    .axil_wvalid           (port_wvalid),
    .axil_wready           (axil_wready),
    .axil_wdata            (port_wdata),
    .axil_wstrb            (port_wstrb),
    .axil_bvalid           (axil_bvalid),
    .axil_bready           (port_bready),
    .axil_bresp            (axil_bresp),
    .axil_arvalid          (port_arvalid),
    .axil_arready          (axil_arready),
    .axil_araddr           (port_araddr),
    .axil_rvalid           (axil_rvalid),
    .axil_rready           (port_rready),
    .axil_rdata            (axil_rdata),
    .axil_rresp            (axil_rresp),
    .irq                   (irq),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (32'd0),
    .scan_out              (scan_out)
  );

  // Pipelines and NAL sinks
  logic [1:0]  agent_enable = '0;
  logic        agent_gaps = 1'b0;
  logic        agent_backpressure = 1'b0;
  logic        agent_late = 1'b0;
  logic [1:0]  expect_prompt = '0;
  logic [63:0] committed [2] = '{64'd0, 64'd0};
  logic [1:0]  loaded;
  logic [1:0]  done;
  int          records_sent [2];
  int          words_taken [2];
  int          pictures_out [2];
  int          unit_count [2];
  int          restart_count [2];
  int          record_count [2];
  int          stray_count [2];
  int          late_headers [2];
  int          beats_done [2];
  int          beat_count [2];
  logic [1:0]  oversize_expected;
  longint      first_word_cycle [2];
  longint      last_beat_cycle [2];
  longint      first_take_cycle [2];
  longint      released_cycle [2];

  for (genvar engine = 0; engine < 2; engine++) begin : engines
    stream_agent agent (
      .clk               (clk_core),
      .rst_n             (port_rst_core_n),
      .engine            (engine),
      .enable            (agent_enable[engine]),
      .gaps              (agent_gaps),
      .backpressure      (agent_backpressure),
      .expect_prompt     (expect_prompt[engine]),
      .late_answer       (agent_late),
      .committed         (committed[engine]),
      .syn_valid         (syn_valid[engine]),
      .syn_ready         (syn_ready[engine]),
      .syn_data          (syn_data[engine]),
      .restart_valid     (restart_valid[engine]),
      .restart_mb        (restart_mb[engine]),
      .restart_mismatch  (restart_mismatch[engine]),
      .nal_tvalid        (nal_tvalid[engine]),
      .nal_tready        (nal_tready[engine]),
      .nal_tdata         (nal_tdata[engine]),
      .nal_tkeep         (nal_tkeep[engine]),
      .nal_tlast         (nal_tlast[engine]),
      .loaded            (loaded[engine]),
      .done              (done[engine]),
      .records_sent      (records_sent[engine]),
      .words_taken       (words_taken[engine]),
      .pictures_out      (pictures_out[engine]),
      .beats_done        (beats_done[engine]),
      .beat_count        (beat_count[engine]),
      .unit_count        (unit_count[engine]),
      .restart_count     (restart_count[engine]),
      .record_count      (record_count[engine]),
      .stray_count       (stray_count[engine]),
      .late_headers      (late_headers[engine]),
      .oversize_expected (oversize_expected[engine]),
      .first_word_cycle  (first_word_cycle[engine]),
      .last_beat_cycle   (last_beat_cycle[engine]),
      .first_take_cycle  (first_take_cycle[engine]),
      .released_cycle    (released_cycle[engine])
    );
  end

  // Case files of the firmware
  logic [127:0] meta[$];
  logic [127:0] table_words[$];
  logic [31:0]  sets [2][$];
  int           pictures [2];
  logic [3:0]   expected_error [2];

  function automatic bit load_firmware_files();
    logic [127:0] lines[$];
    if (!read_hex({folder, "/meta.hex"}, 32, meta)) begin
      return 0;
    end
    if (meta.size() != META_LINES) begin
      fail($sformatf("%s/meta.hex has %0d lines, not %0d", folder, meta.size(), META_LINES));
      return 0;
    end
    if (!read_hex({folder, "/init_table.hex"}, 128, table_words)) begin
      return 0;
    end
    if (table_words.size() != TABLE_SETS * TABLE_WORDS) begin
      fail($sformatf("%s/init_table.hex has %0d lines", folder, table_words.size()));
      return 0;
    end
    for (int engine = 0; engine < 2; engine++) begin
      if (!read_hex($sformatf("%s/eng%0d_sets.hex", folder, stream_file(engine)), 32, lines)) begin
        return 0;
      end
      expected_error[engine] = meta[10 + stream_file(engine)][3:0];
      sets[engine].delete();
      foreach (lines[index]) begin
        sets[engine].push_back(lines[index][31:0]);
      end
      pictures[engine] = sets[engine].size() / 8;
      if (pictures[engine] > MAX_PICTURES) begin
        fail($sformatf("eng%0d has more than %0d pictures", engine, MAX_PICTURES));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit meta_agrees();
    for (int engine = 0; engine < 2; engine++) begin
      int line;
      line = 1 + 4 * stream_file(engine);
      if (meta[line] != 128'(record_count[engine]) || meta[line + 1] != 128'(beat_count[engine])
          || meta[line + 2] != 128'(restart_count[engine]) || meta[line + 3] != 128'(pictures[engine])) begin
        fail($sformatf("eng%0d files disagree with meta.hex", engine));
        return 0;
      end

      // Expected ERROR: oversize from the NAL units, replay_order from the stray records
      if (meta[10 + stream_file(engine)] != 128'({stray_count[engine] > 0, 1'b0, oversize_expected[engine]})) begin
        fail($sformatf("eng%0d expected ERROR %0h in meta.hex disagrees with the case files", engine,
                       meta[10 + stream_file(engine)]));
        return 0;
      end
    end
    return 1;
  endfunction

  // Reset as the logic behind the ports sees it, four cycles after the port
  logic [RESET_TREE_CYCLES:0]   core_tree = '1;
  logic [RESET_TREE_CYCLES-1:0] ctrl_tree = '1;
  logic   ctrl_in_reset_before = 1'b0;
  logic   ctrl_released_once = 1'b0;
  longint core_fall_cycle = 0;
  longint ctrl_fall_cycle = 0;
  longint core_rise_cycle = 0;

  always @(posedge clk_core) begin
    core_tree <= {core_tree[RESET_TREE_CYCLES-1:0], port_rst_core_n};
  end

  // In reset for the whole cycle before this edge and the one before it
  function automatic bit core_logic_in_reset();
    return !core_tree[RESET_TREE_CYCLES-1] && !core_tree[RESET_TREE_CYCLES];
  endfunction

  // AXI4-Lite slave rules: ports quiet in reset, one response a request, OKAY
  int     addresses_open = 0;
  int     data_open = 0;
  int     reads_open = 0;
  logic [11:0] open_write_address;
  longint open_write_cycle;
  logic   open_write_in_reset;
  logic [31:0] irq_enable_value = '0;
  int     irq_quiet = 0;

  always @(posedge clk_ctrl) begin
    logic in_reset;
    logic settled;
    in_reset = !ctrl_tree[RESET_TREE_CYCLES-1];
    settled = in_reset && ctrl_in_reset_before;
    ctrl_in_reset_before = in_reset;
    if (settled) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid || irq) begin
        fail($sformatf("AXI4-Lite awready %0d wready %0d arready %0d bvalid %0d rvalid %0d irq %0d while the control logic is in reset (cycle %0d)",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq, ctrl_cycle));
      end
      addresses_open = 0;
      data_open = 0;
      reads_open = 0;
    end else if (!in_reset && ctrl_released_once) begin
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq})) begin
        fail("an AXI4-Lite control output is unknown after reset");
      end
      if (port_awvalid && axil_awready) begin
        addresses_open++;
        open_write_address = port_awaddr;
        open_write_cycle = core_cycle;
        open_write_in_reset = !core_tree[RESET_TREE_CYCLES-1];
      end
      if (port_wvalid && axil_wready) begin
        data_open++;
      end
      if (axil_bvalid && port_bready) begin
        if (addresses_open == 0 || data_open == 0) begin
          fail("write response without a write");
        end else begin
          addresses_open--;
          data_open--;
        end
        if (axil_bresp != 2'b00) begin
          fail($sformatf("write response %0d is not OKAY", axil_bresp));
        end
        // A word written just before the core reset may be answered in it.
        // The sweep of resets checks that such a word reached the table.
        if (open_write_address == INIT_WRITE_ADDRESS && open_write_in_reset && core_logic_in_reset()) begin
          fail($sformatf("INIT_WRITE taken at cycle %0d answered at %0d while the core is in reset (port low at %0d, high at %0d)",
                         open_write_cycle, core_cycle, core_fall_cycle, core_rise_cycle));
        end
      end
      if (port_arvalid && axil_arready) begin
        reads_open++;
      end
      if (axil_rvalid && port_rready) begin
        if (reads_open == 0) begin
          fail("read data without a read");
        end else begin
          reads_open--;
        end
        if (axil_rresp != 2'b00) begin
          fail($sformatf("read response %0d is not OKAY", axil_rresp));
        end
      end
      if (irq_enable_value[3:0] == 0) begin
        irq_quiet++;
        if (irq_quiet > 2 && irq) begin
          fail("irq is high while IRQ_ENABLE is 0");
        end
      end else begin
        irq_quiet = 0;
      end
    end
    if (!in_reset && !ctrl_released_once && port_rst_ctrl_n) begin
      ctrl_released_once = 1'b1;
    end
    ctrl_tree <= {ctrl_tree[RESET_TREE_CYCLES-2:0], port_rst_ctrl_n};
  end

  // Pictures whose set firmware has committed
  int content [2][2] = '{'{-1, -1}, '{-1, -1}};
  logic        commit_address_seen = 1'b0;
  logic        commit_data_seen = 1'b0;
  logic [11:0] commit_address;
  logic [31:0] commit_data;

  // The logic takes writes until its reset tree has passed the port's fall.
  always @(posedge clk_ctrl) begin
    if (!ctrl_tree[RESET_TREE_CYCLES-1]) begin
      commit_address_seen = 1'b0;
      commit_data_seen = 1'b0;
    end else begin
      if (port_awvalid && axil_awready) begin
        commit_address = port_awaddr;
        commit_address_seen = 1'b1;
      end
      if (port_wvalid && axil_wready) begin
        commit_data = port_wdata;
        commit_data_seen = 1'b1;
      end
      if (commit_address_seen && commit_data_seen) begin
        commit_address_seen = 1'b0;
        commit_data_seen = 1'b0;
        for (int stream = 0; stream < 2; stream++) begin
          for (int set = 0; set < 2; set++) begin
            if (commit_address == set_address(stream, set, COMMIT_OFFSET) && commit_data[0]
                && content[stream][set] >= 0) begin
              committed[stream][content[stream][set]] = 1'b1;
              if ($test$plusargs("verbose")) begin
                $display("stream %0d picture %0d committed in set %0d at cycle %0d", stream, content[stream][set], set,
                         core_cycle);
              end
            end
          end
        end
      end
    end
  end

  // AXI4-Lite master
  logic   write_lock = 1'b0;
  logic   read_lock = 1'b0;
  logic   sampler_on = 1'b0;
  longint next_sample = 0;

  task automatic lock_write();
    while (write_lock) begin
      @(posedge clk_ctrl);
    end
    write_lock = 1'b1;
  endtask

  task automatic lock_read(bit sampler);
    while (read_lock || (!sampler && sampler_on && next_sample - ctrl_cycle <= 12 && next_sample >= ctrl_cycle)) begin
      @(posedge clk_ctrl);
    end
    read_lock = 1'b1;
  endtask

  // A positive address_ahead offers the address that many cycles before the
  // data, a negative one the data first. accepted is the core cycle at which
  // both were taken.
  task automatic axi_write_ordered(logic [11:0] address, logic [31:0] data, int address_ahead, output bit lost,
                                   output longint accepted, output longint responded);
    bit address_done;
    bit data_done;
    int count;
    lock_write();
    lost = 1'b0;
    accepted = -1;
    responded = -1;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    @(posedge clk_ctrl);
    forever begin
      if (!address_done && !axil_awvalid && count >= (address_ahead < 0 ? -address_ahead : 0)) begin
        axil_awvalid <= 1'b1;
        axil_awaddr <= address;
      end
      if (!data_done && !axil_wvalid && count >= (address_ahead > 0 ? address_ahead : 0)) begin
        axil_wvalid <= 1'b1;
        axil_wdata <= data;
        axil_wstrb <= 4'hF;
      end
      @(posedge clk_ctrl);
      count++;
      if (axil_awvalid && axil_awready) begin
        address_done = 1'b1;
        axil_awvalid <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        data_done = 1'b1;
        axil_wvalid <= 1'b0;
      end
      if (address_done && data_done) begin
        break;
      end
      if (!rst_ctrl_n) begin
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        lost = 1'b1;
        write_lock = 1'b0;
        return;
      end
      if (count > 200) begin
        fail($sformatf("write to %03h not taken in 200 cycles", address));
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        lost = 1'b1;
        write_lock = 1'b0;
        return;
      end
    end
    accepted = core_cycle;
    if (address == IRQ_ENABLE_ADDRESS) begin
      irq_enable_value = data;
    end
    count = 0;
    do begin
      @(posedge clk_ctrl);
      count++;
      if (!rst_ctrl_n && !axil_bvalid) begin
        lost = 1'b1;
        break;
      end
      if (count > 2000) begin
        fail($sformatf("no write response from %03h in 2000 cycles", address));
        lost = 1'b1;
        break;
      end
    end while (!axil_bvalid);
    responded = core_cycle;
    write_lock = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output bit lost);
    longint accepted;
    longint responded;
    axi_write_ordered(address, data, 0, lost, accepted, responded);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit lost;
    axi_write(address, data, lost);
    if (lost) begin
      fail($sformatf("write to %03h lost", address));
    end
  endtask

  task automatic axi_read_timed(logic [11:0] address, bit sampler, output logic [31:0] data, output bit lost,
                                output longint taken);
    int count;
    lock_read(sampler);
    lost = 1'b0;
    data = '0;
    count = 0;
    @(posedge clk_ctrl);
    axil_arvalid <= 1'b1;
    axil_araddr <= address;
    do begin
      @(posedge clk_ctrl);
      count++;
      if (!rst_ctrl_n && !(axil_arvalid && axil_arready)) begin
        axil_arvalid <= 1'b0;
        lost = 1'b1;
        read_lock = 1'b0;
        return;
      end
      if (count > 200) begin
        fail($sformatf("read of %03h not taken in 200 cycles", address));
        axil_arvalid <= 1'b0;
        lost = 1'b1;
        read_lock = 1'b0;
        return;
      end
    end while (!axil_arready);
    axil_arvalid <= 1'b0;
    taken = core_cycle;
    count = 0;
    do begin
      @(posedge clk_ctrl);
      count++;
      if (!rst_ctrl_n && !axil_rvalid) begin
        lost = 1'b1;
        break;
      end
      if (count > 200) begin
        fail($sformatf("no read data from %03h in 200 cycles", address));
        lost = 1'b1;
        break;
      end
    end while (!axil_rvalid);
    data = axil_rdata;
    read_lock = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output bit lost);
    longint taken;
    axi_read_timed(address, 1'b0, data, lost, taken);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit lost;
    axi_read(address, data, lost);
    if (lost) begin
      fail($sformatf("read of %03h lost", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
    end
  endtask

  // Init table
  task automatic stage_table_word(int line, logic [127:0] value, bit all_data, output bit lost);
    int address;
    address = 64 * (line / TABLE_WORDS) + line % TABLE_WORDS;
    axi_write(INIT_ADDR_ADDRESS, 32'(address), lost);
    for (int part = 0; part < 4 && !lost; part++) begin
      if (all_data || line == 0 || value[32*part +: 32] != table_words[line - 1][32*part +: 32]) begin
        axi_write(INIT_DATA_ADDRESS + 12'(4 * part), value[32*part +: 32], lost);
      end
    end
  endtask

  task automatic write_table_word(int line, logic [127:0] value, bit all_data, output bit lost);
    stage_table_word(line, value, all_data, lost);
    if (!lost) begin
      axi_write(INIT_WRITE_ADDRESS, 32'd1, lost);
    end
  endtask

  task automatic load_table();
    bit lost;
    foreach (table_words[line]) begin
      write_table_word(line, table_words[line], 1'b0, lost);
      if (lost) begin
        fail("init table write lost");
        return;
      end
    end
  endtask

  // Firmware: one picture's set committed ahead of each stream. The error
  // bits that its interrupt handler clears are kept for the end of the run.
  logic [1:0] irq_errors = '0;
  logic firmware_run = 1'b0;
  logic firmware_busy = 1'b0;
  logic firmware_irq = 1'b1;
  int   written [2] = '{0, 0};
  int   firmware_hold [2] = '{MAX_PICTURES, MAX_PICTURES};

  task automatic write_set(int stream, int picture, output bit lost);
    int set;
    set = picture % 2;
    content[stream][set] = picture;
    for (int index = 0; index < 8 && !lost; index++) begin
      axi_write(set_address(stream, set, 12'(4 * index)), sets[stream][8 * picture + index], lost);
    end
    if (!lost) begin
      axi_write(set_address(stream, set, COMMIT_OFFSET), 32'd1, lost);
    end
  endtask

  function automatic bit set_taken(logic [31:0] status, int set);
    return status[STATUS_HAS_SET] && status[STATUS_ACTIVE_SET] == set[0] && !status[STATUS_COMMITTED + set];
  endfunction

  task automatic service(int stream);
    logic [31:0] status;
    bit lost;
    int picture;
    int set;
    picture = written[stream];
    if (picture >= pictures[stream] || picture >= firmware_hold[stream]) begin
      return;
    end
    axi_read(status_address(stream), status, lost);
    if ($test$plusargs("verbose")) begin
      $display("stream %0d STATUS %08h at cycle %0d, picture %0d next", stream, status, core_cycle, picture);
    end
    if (lost || status[STATUS_CORE_RESET]) begin
      return;
    end
    set = picture % 2;
    if (picture > 0 && !set_taken(status, (picture - 1) % 2)) begin
      return;
    end
    if (status[STATUS_COMMITTED + set] && content[stream][set] == picture) begin
      written[stream]++;
      return;
    end
    if (status[STATUS_COMMITTED + set] || (status[STATUS_HAS_SET] && status[STATUS_ACTIVE_SET] == set[0])) begin
      return;
    end
    write_set(stream, picture, lost);
    if (!lost) begin
      written[stream]++;
    end
  endtask

  initial begin
    logic [31:0] value;
    bit lost;
    forever begin
      wait (firmware_run);
      firmware_busy = 1'b1;
      for (int stream = 0; stream < 2; stream++) begin
        service(stream);
      end
      firmware_busy = 1'b0;
      // The first take after a core reset frees no set and raises no
      // set_free, so we poll until then.
      if (firmware_irq && !(written[0] == 1 && pictures[0] > 1) && !(written[1] == 1 && pictures[1] > 1)) begin
        repeat (2) @(posedge clk_ctrl);
        wait (irq || !firmware_run);
        if (firmware_run) begin
          firmware_busy = 1'b1;
          axi_read(IRQ_STATUS_ADDRESS, value, lost);
          if (!lost) begin
            irq_errors |= value[3:2];
          end
          if (!lost && value != 0) begin
            axi_write(IRQ_STATUS_ADDRESS, value, lost);
          end
          firmware_busy = 1'b0;
        end
      end else begin
        repeat (24) @(posedge clk_ctrl);
      end
    end
  end

  task automatic start_firmware(bit use_irq);
    bit lost;
    firmware_irq = use_irq;
    if (use_irq) begin
      axi_write(IRQ_ENABLE_ADDRESS, 32'hF, lost);
    end
    firmware_run = 1'b1;
  endtask

  task automatic pause_firmware();
    firmware_run = 1'b0;
    while (firmware_busy) begin
      @(posedge clk_ctrl);
    end
  endtask

  // Traffic
  longint watchdog_cycles = 400000;

  task automatic wait_done(string what);
    longint limit;
    limit = core_cycle + watchdog_cycles;
    while (!(done[0] || !agent_enable[0]) || !(done[1] || !agent_enable[1])) begin
      @(posedge clk_core);
      if (core_cycle > limit || failures >= failure_limit) begin
        fail($sformatf("%s: streams not finished (eng0 %0d/%0d beats, eng1 %0d/%0d beats)", what,
                       beats_done[0], beat_count[0], beats_done[1], beat_count[1]));
        finish();
      end
    end
    repeat (300) @(posedge clk_core);
  endtask

  // Counters and errors at the end of a stream. With with_irq the run has
  // raised no error of its own, so IRQ_STATUS.errorN must have been set
  // exactly when the case expects an ERROR bit.
  task automatic check_counters(bit with_count, bit with_irq);
    logic [31:0] value;
    logic [31:0] again;
    logic [1:0]  raised;
    if (with_irq) begin
      read_register(IRQ_STATUS_ADDRESS, value);
      raised = irq_errors | value[3:2];
      for (int stream = 0; stream < 2; stream++) begin
        if (raised[stream] != (expected_error[stream] != 0)) begin
          fail($sformatf("IRQ_STATUS.error%0d %s while ERROR%0d should read %0h", stream,
                         raised[stream] ? "was set" : "was never set", stream, expected_error[stream]));
        end
      end
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (with_count) begin
        expect_register(count_address(stream), {16'(restart_count[stream]), 16'(unit_count[stream])}, '1,
                        $sformatf("COUNT%0d", stream));
      end
      expect_register(error_address(stream), 32'(expected_error[stream]), 32'hF, $sformatf("ERROR%0d", stream));
      read_register(bins_address(stream), value);
      read_register(bins_address(stream), again);
      if (value == 0 || value != again) begin
        fail($sformatf("BINS%0d reads %0d and then %0d while the stream is idle", stream, value, again));
      end
    end
  endtask

  // Bins of both engines at known cycles
  longint sample_cycle [2][$];
  logic [31:0] sample_value [2][$];

  task automatic sample_bins();
    logic [31:0] value;
    bit lost;
    longint taken;
    next_sample = ctrl_cycle + 16;
    while (sampler_on) begin
      while (ctrl_cycle < next_sample - 1) begin
        @(posedge clk_ctrl);
      end
      for (int stream = 0; stream < 2; stream++) begin
        axi_read_timed(bins_address(stream), 1'b1, value, lost, taken);
        if (lost) begin
          return;
        end
        if (sample_value[stream].size() > 0 && value - sample_value[stream][$] >= 32'h8000_0000) begin
          fail($sformatf("BINS%0d went back from %0d to %0d", stream, sample_value[stream][$], value));
        end
        sample_cycle[stream].push_back(taken);
        sample_value[stream].push_back(value);
      end
      next_sample += 128;
    end
  endtask

  task automatic print_figures();
    longint start;
    longint stop;
    real rate;
    real peak;
    real throughput;
    int macroblocks;
    start = first_word_cycle[0] < first_word_cycle[1] ? first_word_cycle[0] : first_word_cycle[1];
    stop = last_beat_cycle[0] > last_beat_cycle[1] ? last_beat_cycle[0] : last_beat_cycle[1];
    macroblocks = record_count[0] + record_count[1];
    if (start < 0 || stop <= start || sample_value[0].size() < 2) begin
      fail("figures cannot be formed: no traffic or no BINS samples");
      return;
    end
    throughput = macroblocks / (real'(stop - start) * period_ns * 1.0e-9);
    $display("FIGURE macroblocks_per_s %0d", longint'(throughput));
    peak = 0.0;
    for (int index = 1; index < sample_value[0].size() && index < sample_value[1].size(); index++) begin
      rate = 0.0;
      for (int stream = 0; stream < 2; stream++) begin
        rate += real'(sample_value[stream][index] - sample_value[stream][index - 1])
                / real'(sample_cycle[stream][index] - sample_cycle[stream][index - 1]);
      end
      if (rate > peak) begin
        peak = rate;
      end
    end
    peak = peak / (period_ns * 1.0e-9);
    $display("FIGURE peak_ctx_bins_per_s %0d", longint'(peak));

    // goals
    if (throughput < MACROBLOCKS_PER_S_GOAL) begin
      fail($sformatf("%0d macroblocks/s, under the goal of %0d", longint'(throughput), longint'(MACROBLOCKS_PER_S_GOAL)));
    end
    if (peak < PEAK_CTX_BINS_PER_S_GOAL) begin
      fail($sformatf("peak of %0d context-coded bins/s, under the goal of %0d", longint'(peak),
                     longint'(PEAK_CTX_BINS_PER_S_GOAL)));
    end
  endtask

  // Reset pulses at their minimum length
  task automatic pulse_reset(bit core, bit ctrl);
    if (core && ctrl) begin
      @(posedge clk_ctrl);
      rst_core_n <= 1'b0;
      rst_ctrl_n <= 1'b0;
      core_fall_cycle = core_cycle;
      ctrl_fall_cycle = core_cycle;
      repeat (CTRL_RESET_CYCLES) @(posedge clk_ctrl);
      rst_core_n <= 1'b1;
      rst_ctrl_n <= 1'b1;
      core_rise_cycle = core_cycle;
    end else if (core) begin
      @(posedge clk_core);
      rst_core_n <= 1'b0;
      core_fall_cycle = core_cycle;
      if ($test$plusargs("verbose")) begin
        $display("core reset at cycle %0d", core_cycle);
      end
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      rst_core_n <= 1'b1;
      core_rise_cycle = core_cycle;
    end else if (ctrl) begin
      @(posedge clk_ctrl);
      rst_ctrl_n <= 1'b0;
      ctrl_fall_cycle = core_cycle;
      repeat (CTRL_RESET_CYCLES) @(posedge clk_ctrl);
      rst_ctrl_n <= 1'b1;
    end
  endtask

  task automatic finish();
    engines[0].agent.report_tail();
    engines[1].agent.report_tail();
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // Test flows
  initial begin
    string period_text;
    test = test_name();
    void'($value$plusargs("failure_limit=%d", failure_limit));
    folder = case_folder();
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    if (!load_firmware_files()) begin
      finish();
    end
    if (meta[9] != 0) begin
      period_ns = real'(meta[9]) / 1000.0;
    end
    if (period_ns < 0.1 || period_ns > 100.0) begin
      fail($sformatf("clock period %f ns is out of range", period_ns));
      finish();
    end
    clocks_on = 1'b1;
    wait (&loaded || failures > 0);
    #1;
    if (failures > 0 || !meta_agrees()) begin
      finish();
    end
    $display("%s: case %s, %0d and %0d macroblocks, clock period %0.3f ns", test, folder, record_count[0],
             record_count[1], period_ns);
    if (!tail_probe_built) begin
      $display("%s: the tail probe is not part of this build, so the tail of closed slices is not measured", test);
    end else if (terminate_probes != 2) begin
      fail($sformatf("the tail probe sits in %0d of the 2 engines' bac instances", terminate_probes));
    end

    repeat (4) @(posedge clk_ctrl);
    rst_core_n <= 1'b1;
    rst_ctrl_n <= 1'b1;
    repeat (8) @(posedge clk_ctrl);
    load_table();
    run_test();
    while (test_step + 1 < test_count()) begin
      next_test();
    end
    finish();
  end

  task automatic run_test();
    case (test)
      "workload": run_streams(1'b1, 1'b0, 1'b0, 1'b1);
      "small_budget", "exact_budget", "stray": run_streams(1'b1, 1'b1, 1'b0, 1'b0);
      "replay": run_streams(1'b1, 1'b1, 1'b1, 1'b0);
      "review", "largest": run_streams(1'b0, 1'b1, 1'b0, 1'b0);
      "backpressure": run_streams(1'b0, 1'b1, 1'b1, 1'b0);
      "repeat", "zero_words": run_streams(1'b1, 1'b0, 1'b0, 1'b0);
      "replay_late", "review_late", "small_budget_late": run_late();
      "contention": run_contention();
      "registers": run_registers();
      "reset_core": run_resets(1'b1, 1'b0);
      "reset_ctrl": run_resets(1'b0, 1'b1);
      "reset_both": run_resets(1'b1, 1'b1);
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
  endtask

  // The next test of the run starts as the first one does: its case files
  // read with both resets low, then the init table and the firmware.
  task automatic next_test();
    agent_enable = 2'b00;
    expect_prompt = 2'b00;
    pause_firmware();
    @(posedge clk_ctrl);
    rst_core_n <= 1'b0;
    rst_ctrl_n <= 1'b0;
    core_fall_cycle = core_cycle;
    ctrl_fall_cycle = core_cycle;
    repeat (2 * CTRL_RESET_CYCLES) @(posedge clk_ctrl);

    test_step++;
    test = test_name();
    folder = case_folder();
    content = '{'{-1, -1}, '{-1, -1}};
    committed = '{64'd0, 64'd0};
    written = '{0, 0};
    firmware_hold = '{MAX_PICTURES, MAX_PICTURES};
    irq_enable_value = '0;
    irq_errors = '0;
    if (!load_firmware_files()) begin
      finish();
    end
    if (meta[9] != 0 && meta[9] != 128'(longint'(period_ns * 1000.0))) begin
      fail($sformatf("%s needs a clock period of %0d ps, and the run has %0.3f ns", folder, meta[9], period_ns));
      finish();
    end
    engines[0].agent.reload();
    engines[1].agent.reload();

    // The agents' outputs reach us through their ports a moment later
    @(posedge clk_core);
    if (!(&loaded) || !meta_agrees()) begin
      finish();
    end
    $display("%s: case %s, %0d and %0d macroblocks, after both resets", test, folder, record_count[0],
             record_count[1]);

    rst_core_n <= 1'b1;
    rst_ctrl_n <= 1'b1;
    core_rise_cycle = core_cycle;
    repeat (8) @(posedge clk_ctrl);
    load_table();
    run_test();
  endtask

  task automatic run_streams(bit use_irq, bit gaps, bit backpressure, bit figures);
    agent_gaps = gaps;
    agent_backpressure = backpressure;
    start_firmware(use_irq);
    agent_enable = 2'b11;
    if (figures) begin
      sampler_on = 1'b1;
      fork
        sample_bins();
      join_none
    end
    wait_done(test);
    sampler_on = 1'b0;
    pause_firmware();
    check_counters(1'b1, 1'b1);
    if (figures) begin
      print_figures();
    end
  endtask

  // Restart reports answered as late as the interface allows. Firmware
  // polls and writes each picture's set only once the picture before has
  // left, so that a report for a picture's last macroblock finds the next
  // picture's first header waiting in the input buffer.
  task automatic run_late();
    agent_late = 1'b1;
    fork
      hold_sets();
    join_none
    run_streams(1'b0, 1'b1, 1'b0, 1'b0);
    agent_late = 1'b0;
    for (int engine = 0; engine < 2; engine++) begin
      $display("%s: eng%0d sent %0d macroblock headers between its %0d restart reports and their resends", test, engine,
               late_headers[engine], restart_count[engine]);
      if (restart_count[engine] > 0 && late_headers[engine] == 0) begin
        fail($sformatf("%s: eng%0d answered every restart report at once", test, engine));
      end
    end
  endtask

  task automatic hold_sets();
    while (agent_late) begin
      for (int stream = 0; stream < 2; stream++) begin
        firmware_hold[stream] = pictures_out[stream] + 1;
      end
      @(posedge clk_ctrl);
    end
    firmware_hold = '{MAX_PICTURES, MAX_PICTURES};
  endtask

  // Init-table writes beside two engines that reinitialize together
  task automatic run_contention();
    bit lost;
    bit writing;
    longint accepted;
    longint responded;
    longint slowest;
    int line;
    int writes;
    agent_gaps = 1'b0;
    start_firmware(1'b0);
    agent_enable = 2'b11;
    writing = 1'b1;
    slowest = 0;
    writes = 0;
    fork
      begin
        line = 0;
        while (writing) begin
          write_table_word(line, table_words[line], 1'b1, lost);
          if (!lost) begin
            axi_write_ordered(INIT_WRITE_ADDRESS, 32'd1, 0, lost, accepted, responded);
          end
          if (lost) begin
            fail("init-table write lost beside traffic");
            break;
          end
          if (responded - accepted > slowest) begin
            slowest = responded - accepted;
          end
          if (responded - accepted > INIT_WRITE_WAIT) begin
            fail($sformatf("INIT_WRITE answered %0d cycles after it was taken", responded - accepted));
          end
          writes++;
          line = (line + 37) % (TABLE_SETS * TABLE_WORDS);
          repeat (8) @(posedge clk_ctrl);
        end
      end
      begin
        wait_done(test);
        writing = 1'b0;
      end
    join
    pause_firmware();
    $display("contention: %0d init-table writes beside traffic, slowest answered after %0d cycles", writes, slowest);
    check_counters(1'b1, 1'b1);
  endtask

  // Register behaviour
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    bit lost;
    longint accepted;
    longint responded;
    int budgets [7] = '{0, 703, 704, 1000, 1500, 1501, 2047};

    // Reset values
    expect_register(ID_ADDRESS, ID_VALUE, '1, "ID");
    foreach (UNMAPPED[index]) begin
      expect_register(UNMAPPED[index], 32'd0, '1, "unmapped address");
    end
    expect_register(IRQ_STATUS_ADDRESS, 32'd0, 32'hF, "IRQ_STATUS after reset");
    expect_register(IRQ_ENABLE_ADDRESS, 32'd0, 32'hF, "IRQ_ENABLE after reset");
    for (int stream = 0; stream < 2; stream++) begin
      expect_register(status_address(stream), 32'd0, 32'h3D, "STATUS after reset");
      expect_register(error_address(stream), 32'd0, 32'hF, "ERROR after reset");
      expect_register(count_address(stream), 32'd0, '1, "COUNT after reset");
      expect_register(bins_address(stream), 32'd0, '1, "BINS after reset");
      for (int set = 0; set < 2; set++) begin
        expect_register(set_address(stream, set, COMMIT_OFFSET), 32'd0, 32'h3, "COMMIT after reset");
      end
    end

    // Read and write
    write_register(IRQ_ENABLE_ADDRESS, 32'h5);
    expect_register(IRQ_ENABLE_ADDRESS, 32'h5, 32'hF, "IRQ_ENABLE");
    write_register(IRQ_ENABLE_ADDRESS, 32'h0);
    write_register(INIT_ADDR_ADDRESS, 32'hA7);
    expect_register(INIT_ADDR_ADDRESS, 32'hA7, 32'hFF, "INIT_ADDR");
    for (int part = 0; part < 4; part++) begin
      pattern = 32'h9E37_79B9 * (part + 3);
      write_register(INIT_DATA_ADDRESS + 12'(4 * part), pattern);
      expect_register(INIT_DATA_ADDRESS + 12'(4 * part), pattern, '1, "INIT_DATA");
    end
    for (int stream = 0; stream < 2; stream++) begin
      for (int set = 0; set < 2; set++) begin
        pattern = 32'hA5F2_2B15 ^ (32'h0101_0101 * (2 * stream + set));
        write_register(set_address(stream, set, PARAMS_OFFSET), pattern & PARAMS_FIELDS);
        expect_register(set_address(stream, set, PARAMS_OFFSET), pattern, PARAMS_FIELDS, "PARAMS");
        write_register(set_address(stream, set, TEMPLATE_LEN_OFFSET), 32'h1580 - 32'(set));
        expect_register(set_address(stream, set, TEMPLATE_LEN_OFFSET), 32'h1580 - 32'(set), 32'h3FFF, "TEMPLATE_LEN");
        for (int part = 0; part < 5; part++) begin
          pattern = 32'hC2B2_AE35 * (part + 1) + 32'(7 * stream + set);
          write_register(set_address(stream, set, TEMPLATE_A_OFFSET + 12'(4 * part)), pattern);
          expect_register(set_address(stream, set, TEMPLATE_A_OFFSET + 12'(4 * part)), pattern, '1, "TEMPLATE");
        end
        foreach (budgets[index]) begin
          write_register(set_address(stream, set, BUDGET_OFFSET), 32'(budgets[index]));
          expect_register(set_address(stream, set, BUDGET_OFFSET), 32'(stored_budget(budgets[index])), 32'h7FF,
                          $sformatf("BUDGET written as %0d", budgets[index]));
        end
      end
    end

    // Address and data in either order
    for (int address_ahead = -3; address_ahead <= 3; address_ahead++) begin
      axi_write_ordered(set_address(1, 1, BUDGET_OFFSET), 32'(900 + 11 * address_ahead), address_ahead, lost, accepted, responded);
      if (lost) begin
        fail("write lost");
      end
      expect_register(set_address(1, 1, BUDGET_OFFSET), 32'(900 + 11 * address_ahead), 32'h7FF,
                      $sformatf("BUDGET written with the address %0d cycles ahead", address_ahead));
    end

    // Write and read of one register in the same cycle
    for (int round = 0; round < 3; round++) begin
      write_and_read(set_address(0, 1, TEMPLATE_B_OFFSET), 32'h1234_5678 + 32'(round), value);
      expect_register(set_address(0, 1, TEMPLATE_B_OFFSET), 32'h1234_5678 + 32'(round), '1, "TEMPLATE_B after the write");
    end

    check_held_responses();

    // Traffic with firmware polling, irq masked and stream 0 held after its first picture
    agent_gaps = 1'b1;
    firmware_hold[0] = 1;
    sampler_on = 1'b1;
    fork
      sample_bins();
    join_none
    write_set(1, 0, lost);
    write_set(1, 1, lost);
    written[1] = 2;
    start_firmware(1'b0);
    agent_enable = 2'b11;
    check_committed_set_kept();
    check_set_in_use(1, 1);
    check_waiting_and_rejects();
    firmware_hold[0] = MAX_PICTURES;
    check_set_in_use(0, 1);
    wait_done(test);
    sampler_on = 1'b0;
    pause_firmware();
    check_interrupts();
    check_counters(1'b1, 1'b0);
  endtask

  localparam logic [11:0] UNMAPPED [11] = '{12'h004, 12'h010, 12'h01C, 12'h058, 12'h05C, 12'h0FC, 12'h124, 12'h13C,
                                            12'h1FC, 12'h300, 12'hFFC};
  localparam logic [31:0] PARAMS_FIELDS = 32'hFFF3_3F3F;
  localparam longint      RUN_CYCLES = 1_000_000;

  task automatic write_and_read(logic [11:0] address, logic [31:0] data, output logic [31:0] previous);
    logic [31:0] old;
    bit address_done;
    bit data_done;
    bit read_done;
    longint address_cycle;
    longint read_cycle;
    int count;
    read_register(address, old);
    lock_write();
    lock_read(1'b0);
    @(posedge clk_ctrl);
    axil_awvalid <= 1'b1;
    axil_awaddr <= address;
    axil_wvalid <= 1'b1;
    axil_wdata <= data;
    axil_wstrb <= 4'hF;
    axil_arvalid <= 1'b1;
    axil_araddr <= address;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    count = 0;
    while (!(address_done && data_done && read_done) && count < 200) begin
      @(posedge clk_ctrl);
      count++;
      if (axil_awvalid && axil_awready) begin
        address_done = 1'b1;
        axil_awvalid <= 1'b0;
        address_cycle = core_cycle;
      end
      if (axil_wvalid && axil_wready) begin
        data_done = 1'b1;
        axil_wvalid <= 1'b0;
      end
      if (axil_arvalid && axil_arready) begin
        read_done = 1'b1;
        axil_arvalid <= 1'b0;
        read_cycle = core_cycle;
      end
    end
    previous = '0;
    read_done = 1'b0;
    while (count < 400 && !read_done) begin
      @(posedge clk_ctrl);
      count++;
      if (axil_rvalid) begin
        previous = axil_rdata;
        read_done = 1'b1;
      end
    end
    if (!read_done) begin
      fail("write and read in the same cycle were not both served");
    end else if (read_cycle == address_cycle && previous != old) begin
      fail($sformatf("read in the cycle of a write to %03h returned %08h, not the value before the write %08h", address,
                     previous, old));
    end else if (read_cycle != address_cycle) begin
      $display("note: the write and the read of %03h were taken in different cycles", address);
    end
    repeat (4) @(posedge clk_ctrl);
    write_lock = 1'b0;
    read_lock = 1'b0;
  endtask

  // A write response and read data wait, unchanged, for a master that is
  // not ready
  task automatic check_held_responses();
    logic [31:0] data;
    int count;
    lock_write();
    lock_read(1'b0);
    @(posedge clk_ctrl);
    axil_bready <= 1'b0;
    axil_rready <= 1'b0;
    axil_awvalid <= 1'b1;
    axil_awaddr <= INIT_ADDR_ADDRESS;
    axil_wvalid <= 1'b1;
    axil_wdata <= 32'h5A;
    axil_wstrb <= 4'hF;
    axil_arvalid <= 1'b1;
    axil_araddr <= ID_ADDRESS;
    count = 0;
    while ((axil_awvalid || axil_wvalid || axil_arvalid || !axil_bvalid || !axil_rvalid) && count < 200) begin
      @(posedge clk_ctrl);
      count++;
      if (axil_awvalid && axil_awready) begin
        axil_awvalid <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        axil_wvalid <= 1'b0;
      end
      if (axil_arvalid && axil_arready) begin
        axil_arvalid <= 1'b0;
      end
    end
    data = axil_rdata;
    repeat (6) begin
      @(posedge clk_ctrl);
      if (!axil_bvalid || !axil_rvalid || axil_rdata != data) begin
        fail($sformatf("responses not held for a master that is not ready: bvalid %0d rvalid %0d rdata %08h then %08h",
                       axil_bvalid, axil_rvalid, data, axil_rdata));
      end
    end
    axil_bready <= 1'b1;
    axil_rready <= 1'b1;
    repeat (2) @(posedge clk_ctrl);
    if (axil_bvalid || axil_rvalid) begin
      fail($sformatf("bvalid %0d or rvalid %0d still high after its handshake", axil_bvalid, axil_rvalid));
    end
    if (data != ID_VALUE) begin
      fail($sformatf("ID read behind a stalled read data channel returned %08h", data));
    end
    write_lock = 1'b0;
    read_lock = 1'b0;
    expect_register(INIT_ADDR_ADDRESS, 32'h5A, 32'hFF, "INIT_ADDR written behind a stalled response channel");
  endtask

  // Stream 1 has both sets committed from the start. Taking set 0 frees no
  // set, and set 1 stays committed until picture 1 takes it.
  task automatic check_committed_set_kept();
    logic [31:0] status;
    longint limit;
    limit = core_cycle + watchdog_cycles;
    status = '0;
    while (!status[STATUS_HAS_SET]) begin
      read_register(status_address(1), status);
      if (core_cycle > limit) begin
        fail("stream 1 never takes set 0");
        return;
      end
    end
    if ((status & 32'h1F) != 32'h9) begin
      fail($sformatf("STATUS1 reads %08h once set 0 is taken with set 1 committed, expected 00000009", status));
    end
    expect_register(set_address(1, 1, COMMIT_OFFSET), 32'h1, 32'h3, "COMMIT1.1 while set 0 is in use");
    expect_register(set_address(1, 0, COMMIT_OFFSET), 32'h2, 32'h3, "COMMIT1.0 while set 0 is in use");
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, 32'h2, "IRQ_STATUS once stream 1 took its first set");
  endtask

  // Set 1 taken after set 0 frees set 0 and raises set_free. Writes to a set
  // in use, COMMIT included, are refused and set commit_rejected.
  task automatic check_set_in_use(int stream, int set);
    logic [31:0] status;
    logic [31:0] budget;
    longint limit;
    limit = core_cycle + watchdog_cycles;
    status = '0;
    while (!(status[STATUS_HAS_SET] && status[STATUS_ACTIVE_SET] == set[0])) begin
      read_register(status_address(stream), status);
      if (core_cycle > limit) begin
        fail($sformatf("stream %0d never takes set %0d", stream, set));
        return;
      end
    end
    expect_register(IRQ_STATUS_ADDRESS, 32'(1 << stream), 32'(1 << stream),
                    $sformatf("IRQ_STATUS once stream %0d took set %0d", stream, set));
    write_register(error_address(stream), 32'h8);
    expect_register(error_address(stream), 32'h0, 32'h8, $sformatf("ERROR%0d after W1C", stream));
    read_register(set_address(stream, set, BUDGET_OFFSET), budget);
    write_register(set_address(stream, set, BUDGET_OFFSET), budget ^ 32'h2);
    write_register(set_address(stream, set, COMMIT_OFFSET), 32'h1);
    expect_register(set_address(stream, set, BUDGET_OFFSET), budget, '1,
                    $sformatf("BUDGET%0d.%0d in use after a refused write", stream, set));
    expect_register(set_address(stream, set, COMMIT_OFFSET), 32'h2, 32'h3,
                    $sformatf("COMMIT%0d.%0d in use after a refused commit", stream, set));
    expect_register(error_address(stream), 32'h8, 32'hF, $sformatf("ERROR%0d after writes to a set in use", stream));
    expect_register(status_address(stream), 32'(1 + 2 * set), 32'h3,
                    $sformatf("STATUS%0d at the end of the writes to its set in use", stream));
    write_register(error_address(stream), 32'h8);
  endtask

  // Stream 0 waits at its second picture while firmware holds the set back,
  // and writes to a set in use or committed are refused.
  task automatic check_waiting_and_rejects();
    logic [31:0] status;
    logic [31:0] budget;
    longint limit;
    int sent;
    bit lost;
    limit = core_cycle + watchdog_cycles;
    status = '0;
    while (!status[STATUS_WAITING]) begin
      repeat (64) @(posedge clk_ctrl);
      if (core_cycle > limit) begin
        fail("stream 0 never waits for the set of its second picture");
        return;
      end
      if (pictures_out[0] >= 1) begin
        read_register(status_address(0), status);
      end
    end
    sent = records_sent[0];
    repeat (200) @(posedge clk_core);
    if (pictures_out[0] < 1 || records_sent[0] != sent || syn_ready[0]) begin
      fail($sformatf("stream 0 waiting: %0d pictures out, records %0d then %0d, ready %0d", pictures_out[0], sent,
                     records_sent[0], syn_ready[0]));
    end
    expect_register(status_address(0), 32'h11, 32'h1F, "STATUS0 while waiting with set 0 in use");

    // A set in use
    read_register(set_address(0, 0, BUDGET_OFFSET), budget);
    write_register(set_address(0, 0, BUDGET_OFFSET), budget ^ 32'h1);
    expect_register(set_address(0, 0, BUDGET_OFFSET), budget, '1, "BUDGET of a set in use after a refused write");
    expect_register(error_address(0), 32'h8, 32'hF, "ERROR0 after a write to a set in use");
    write_register(error_address(0), 32'h8);
    expect_register(error_address(0), 32'h0, 32'hF, "ERROR0 after W1C");

    // A committed set (taken at once, so committed or in use)
    write_set(0, 1, lost);
    written[0] = 2;
    write_register(set_address(0, 1, TEMPLATE_B_OFFSET), ~sets[0][8 + 7]);
    expect_register(set_address(0, 1, TEMPLATE_B_OFFSET), sets[0][8 + 7], '1,
                    "TEMPLATE_B of a committed set after a refused write");
    expect_register(error_address(0), 32'h8, 32'hF, "ERROR0 after a write to a committed set");
  endtask

  // Interrupt bits that the run has left, enabled one at a time
  task automatic check_interrupts();
    logic [31:0] status;
    read_register(IRQ_STATUS_ADDRESS, status);
    if (status[1:0] != 2'b11 || !status[2]) begin
      fail($sformatf("IRQ_STATUS reads %08h after sets of both streams were freed and ERROR0 was set", status));
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_register(IRQ_ENABLE_ADDRESS, 32'(1 << bit_index));
      repeat (3) @(posedge clk_ctrl);
      if (irq != status[bit_index]) begin
        fail($sformatf("irq is %0d with IRQ_STATUS %08h and IRQ_ENABLE bit %0d", irq, status, bit_index));
      end
      write_register(IRQ_STATUS_ADDRESS, 32'(1 << bit_index));
      repeat (3) @(posedge clk_ctrl);
      if (irq) begin
        fail($sformatf("irq stays high after IRQ_STATUS bit %0d was cleared", bit_index));
      end
    end
    write_register(IRQ_ENABLE_ADDRESS, 32'h0);
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, 32'hF, "IRQ_STATUS after W1C of every bit");
    write_register(error_address(0), 32'h8);
  endtask

  // Resets
  int unsigned random_state;
  logic [31:0] status_in_reset = '0;
  logic        status_in_reset_valid = 1'b0;

  // STATUS0 read while the core is in reset, with the bus otherwise idle
  task automatic read_status_in_core_reset();
    logic [31:0] value;
    bit lost;
    longint taken;
    status_in_reset_valid = 1'b0;
    wait (!rst_core_n);
    repeat (2) @(posedge clk_ctrl);
    axi_read_timed(status_address(0), 1'b0, value, lost, taken);
    if (lost) begin
      return;
    end
    if (taken < core_fall_cycle + RESET_TREE_CYCLES + 2 || taken > core_fall_cycle + CORE_RESET_CYCLES + RESET_TREE_CYCLES - 1) begin
      fail($sformatf("STATUS0 read at cycle %0d missed the core reset (port low at %0d)", taken, core_fall_cycle));
      return;
    end
    if (!value[STATUS_CORE_RESET] || value[STATUS_HAS_SET] || value[STATUS_WAITING]) begin
      fail($sformatf("STATUS0 reads %08h while the core is in reset", value));
    end
    status_in_reset = value;
    status_in_reset_valid = 1'b1;
  endtask

  // A read and a write offered from the first cycle after the port rises
  task automatic access_after_ctrl_reset();
    bit address_done;
    bit data_done;
    bit read_done;
    logic [31:0] value;
    int count;
    wait (!rst_ctrl_n);
    lock_write();
    lock_read(1'b0);
    wait (rst_ctrl_n);
    axil_awvalid <= 1'b1;
    axil_awaddr <= IRQ_ENABLE_ADDRESS;
    axil_wvalid <= 1'b1;
    axil_wdata <= firmware_irq ? 32'hF : 32'h0;
    axil_wstrb <= 4'hF;
    axil_arvalid <= 1'b1;
    axil_araddr <= ID_ADDRESS;
    irq_enable_value = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    count = 0;
    while (!(address_done && data_done && read_done) && count < 200) begin
      @(posedge clk_ctrl);
      count++;
      if (axil_awvalid && axil_awready) begin
        address_done = 1'b1;
        axil_awvalid <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        data_done = 1'b1;
        axil_wvalid <= 1'b0;
      end
      if (axil_arvalid && axil_arready) begin
        read_done = 1'b1;
        axil_arvalid <= 1'b0;
      end
    end
    if (count > RESET_TREE_CYCLES + 2) begin
      fail($sformatf("AXI4-Lite accesses offered from the control reset's end taken after %0d cycles", count));
    end
    value = '0;
    read_done = 1'b0;
    while (count < 400 && !read_done) begin
      @(posedge clk_ctrl);
      count++;
      if (axil_rvalid) begin
        value = axil_rdata;
        read_done = 1'b1;
      end
    end
    if (value != ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after the control reset returned %08h", value));
    end
    repeat (4) @(posedge clk_ctrl);
    irq_enable_value = firmware_irq ? 32'hF : 32'h0;
    write_lock = 1'b0;
    read_lock = 1'b0;
  endtask

  task automatic reset_with_checks(bit core, bit ctrl);
    fork
      pulse_reset(core, ctrl);
      if (core && !ctrl) begin
        read_status_in_core_reset();
      end
      if (ctrl) begin
        access_after_ctrl_reset();
      end
    join

    // A control reset clears the sets that are committed and not yet taken.
    // The picture whose set an engine holds keeps its mark.
    if (ctrl) begin
      for (int stream = 0; stream < 2; stream++) begin
        logic [31:0] status;
        int held;
        read_register(status_address(stream), status);
        held = -1;
        if (!core && status[STATUS_HAS_SET]) begin
          held = content[stream][status[STATUS_ACTIVE_SET]];
        end
        for (int picture = held + 1; picture < MAX_PICTURES; picture++) begin
          committed[stream][picture] = 1'b0;
        end
        content[stream] = '{-1, -1};
        if (held >= 0) begin
          content[stream][status[STATUS_ACTIVE_SET]] = held;
        end
      end
    end
  endtask

  // Firmware's view after a reset: which pictures' sets are still committed
  task automatic recover(bit core, bit ctrl);
    logic [31:0] status;
    logic [31:0] value [2];
    longint limit;
    for (int stream = 0; stream < 2; stream++) begin
      if (core) begin
        limit = core_cycle + 2000;
        do begin
          read_register(status_address(stream), status);
          if (core_cycle > limit) begin
            fail("STATUS core_reset stays set after the core reset");
            return;
          end
        end while (status[STATUS_CORE_RESET]);
        committed[stream] = '0;
        written[stream] = 0;
        for (int set = 0; set < 2; set++) begin
          read_register(set_address(stream, set, COMMIT_OFFSET), value[set]);
          if (value[set][0] && content[stream][set] != set) begin
            fail($sformatf("set %0d of stream %0d holds picture %0d across a core reset", set, stream,
                           content[stream][set]));
          end
          if (value[set][0]) begin
            committed[stream][set] = 1'b1;
          end
          if (value[set][1] && words_taken[stream] == 0) begin
            fail($sformatf("set %0d of stream %0d is in use after a core reset before any word was taken", set, stream));
          end
        end
        if (value[0][0]) begin
          written[stream] = value[1][0] ? 2 : 1;
        end
      end else if (ctrl && written[stream] > 0) begin
        read_register(status_address(stream), status);
        if (!(status[STATUS_HAS_SET] && status[STATUS_ACTIVE_SET] == 1'((written[stream] - 1) % 2))) begin
          written[stream]--;
        end
      end
    end
  endtask

  // After a control reset alone each engine finishes its picture and then
  // waits for a set at the next picture start.
  task automatic check_engines_wait();
    logic [31:0] status;
    longint limit;
    int current;
    int sent;
    for (int stream = 0; stream < 2; stream++) begin
      read_register(status_address(stream), status);
      current = written[stream] - 1;
      if (current >= 0 && !(status[STATUS_HAS_SET] && status[STATUS_ACTIVE_SET] == 1'(current % 2))) begin
        current--;
      end
      if (current < 0 || current + 1 >= pictures[stream]) begin
        continue;
      end
      limit = core_cycle + watchdog_cycles;
      while (pictures_out[stream] <= current) begin
        @(posedge clk_core);
        if (core_cycle > limit) begin
          fail($sformatf("stream %0d does not finish picture %0d after the control reset", stream, current));
          return;
        end
      end
      sent = records_sent[stream];
      repeat (400) @(posedge clk_core);
      read_register(status_address(stream), status);
      if (!status[STATUS_WAITING] || syn_ready[stream] || records_sent[stream] != sent
          || pictures_out[stream] != current + 1) begin
        fail($sformatf("stream %0d after the control reset: STATUS %08h, ready %0d, %0d pictures out, records %0d then %0d",
                       stream, status, syn_ready[stream], pictures_out[stream], sent, records_sent[stream]));
      end
    end
  endtask

  task automatic settle_resets();
    agent_enable = 2'b00;
    repeat (16) @(posedge clk_core);
    reset_with_checks(1'b1, 1'b1);
    recover(1'b1, 1'b1);
  endtask

  // An INIT_WRITE with a reset in each of its cycles. Each point uses its own
  // table word, which the case's streams read, and the table holds that word
  // inverted until the swept write, so that a write lost by the core shows
  // as wrong NAL bytes later in the run.
  localparam int SWEPT_LINES [24] = '{0, 59, 1, 60, 7, 61, 8, 64, 9, 65, 10, 66, 11, 67, 12, 68, 13, 69, 14, 70, 15,
                                      71, 16, 72};

  task automatic sweep_init_write(bit core, bit ctrl);
    bit lost;
    longint accepted;
    longint responded;
    longint start;
    int span;
    int line;
    line = SWEPT_LINES[0];
    write_table_word(line, table_words[line], 1'b1, lost);
    start = core_cycle;
    axi_write_ordered(INIT_WRITE_ADDRESS, 32'd1, 0, lost, accepted, responded);
    span = int'(responded - start) + 2 * RESET_TREE_CYCLES;
    if (ctrl) begin
      span = span / 2 + 1;
    end
    if (span > $size(SWEPT_LINES)) begin
      fail($sformatf("INIT_WRITE sweep needs %0d table words, the list has %0d", span, $size(SWEPT_LINES)));
      span = $size(SWEPT_LINES);
    end
    for (int offset = 0; offset < span; offset++) begin
      line = SWEPT_LINES[offset];
      write_table_word(line, ~table_words[line], 1'b1, lost);
      stage_table_word(line, table_words[line], 1'b1, lost);
      start = core_cycle;
      fork
        begin
          repeat (2 * RESET_TREE_CYCLES) @(posedge clk_core);

          // A control reset that came first has cleared INIT_ADDR and INIT_DATA
          if (ctrl && ctrl_fall_cycle >= start) begin
            lost = 1'b1;
            accepted = -1;
            responded = -1;
          end else begin
            axi_write_ordered(INIT_WRITE_ADDRESS, 32'd1, 0, lost, accepted, responded);
          end
        end
        begin
          if (ctrl) begin
            repeat (offset) @(posedge clk_ctrl);
          end else begin
            repeat (offset) @(posedge clk_core);
          end
          reset_with_checks(core, ctrl);
        end
      join
      if ($test$plusargs("verbose")) begin
        $display("sweep point %0d line %0d: lost %0d, taken at %0d, answered at %0d, port low at %0d (core) %0d (ctrl)",
                 offset, line, lost, accepted, responded, core_fall_cycle, ctrl_fall_cycle);
      end
      if (lost && !ctrl) begin
        fail("INIT_WRITE lost across a core reset");
      end
      if (lost) begin
        write_table_word(line, table_words[line], 1'b1, lost);
      end
    end
    $display("%s: INIT_WRITE swept over %0d reset points", test, span);
  endtask

  // A COMMIT with a reset in each cycle until the engine takes the set
  task automatic sweep_commit(bit core, bit ctrl);
    bit lost;
    longint accepted;
    longint responded;
    int span;
    agent_gaps = 1'b0;
    settle_resets();
    agent_enable = 2'b01;
    span = 0;
    for (int offset = -1; offset < span; offset++) begin
      if (offset >= 0) begin
        settle_resets();
        agent_enable = 2'b01;
      end
      repeat (32) @(posedge clk_ctrl);
      expect_register(status_address(0), 32'h10, 32'h1D, "STATUS0 at a picture start without a set");
      content[0][0] = 0;
      for (int index = 0; index < 8; index++) begin
        write_register(set_address(0, 0, 12'(4 * index)), sets[0][index]);
      end
      if (syn_ready[0] || words_taken[0] > 2) begin
        fail($sformatf("stream 0 at a picture start without a set: ready %0d, %0d words taken", syn_ready[0],
                       words_taken[0]));
      end
      if (offset < 0) begin

        // The first set taken after a core reset frees no set
        write_register(IRQ_STATUS_ADDRESS, 32'hF);
        axi_write_ordered(set_address(0, 0, COMMIT_OFFSET), 32'd1, 0, lost, accepted, responded);
        while (words_taken[0] < 3) begin
          @(posedge clk_core);
        end
        span = int'(core_cycle - accepted) + 2 * RESET_TREE_CYCLES;
        wait_beats(0, 1);
        expect_register(IRQ_STATUS_ADDRESS, 32'h0, 32'h1, "IRQ_STATUS after the first set taken since the core reset");
        expect_register(set_address(0, 0, COMMIT_OFFSET), 32'h2, 32'h3, "COMMIT0.0 once the set is taken");
        if (ctrl) begin
          span = span / 2 + 1;
        end
        written[0] = 1;
      end else begin
        fork
          begin
            repeat (RESET_TREE_CYCLES) @(posedge clk_ctrl);
            axi_write_ordered(set_address(0, 0, COMMIT_OFFSET), 32'd1, 0, lost, accepted, responded);
          end
          begin
            repeat (RESET_TREE_CYCLES) @(posedge clk_ctrl);
            if (ctrl) begin
              repeat (offset) @(posedge clk_ctrl);
            end else begin
              repeat (offset) @(posedge clk_core);
            end
            reset_with_checks(core, ctrl);
          end
        join
        if (core && !ctrl && status_in_reset_valid && status_in_reset[STATUS_COMMITTED]) begin
          repeat (16) @(posedge clk_core);
          if (first_take_cycle[0] < 0 || first_take_cycle[0] > released_cycle[0] + RESET_TREE_CYCLES + 2) begin
            fail($sformatf("set 0 committed across the core reset, but the first word was taken at %0d, port rose at %0d",
                           first_take_cycle[0], released_cycle[0]));
          end
        end
        written[0] = 1;
        recover(core, ctrl);
      end
      firmware_run = 1'b1;
      wait_beats(0, 4);
      pause_firmware();
    end
    $display("%s: COMMIT swept over %0d reset points", test, span);
  endtask

  task automatic wait_beats(int stream, int count);
    longint limit;
    limit = core_cycle + watchdog_cycles;
    while (beats_done[stream] < count) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("stream %0d sends no NAL beats after the reset", stream));
        return;
      end
    end
  endtask

  // STATUS, COUNT and BINS are kept by the engines: a core reset clears
  // them and a control reset alone leaves them. The engines are idle here.
  task automatic check_engine_registers(bit core, bit ctrl);
    logic [31:0] earlier [2][3];
    logic [31:0] later;
    logic [11:0] address;
    logic [31:0] mask;
    string       names [3] = '{"STATUS", "COUNT", "BINS"};
    for (int stream = 0; stream < 2; stream++) begin
      read_register(status_address(stream), earlier[stream][0]);
      read_register(count_address(stream), earlier[stream][1]);
      read_register(bins_address(stream), earlier[stream][2]);
      if (!earlier[stream][0][STATUS_HAS_SET] || earlier[stream][1] == 0 || earlier[stream][2] == 0) begin
        fail($sformatf("stream %0d after its case: STATUS %08h COUNT %08h BINS %08h", stream, earlier[stream][0],
                       earlier[stream][1], earlier[stream][2]));
      end
    end
    reset_with_checks(core, ctrl);
    recover(core, ctrl);
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < 3; index++) begin
        address = index == 0 ? status_address(stream) : index == 1 ? count_address(stream) : bins_address(stream);
        mask = index == 0 ? 32'h33 : '1;
        read_register(address, later);
        if (core && (later & mask) != 0) begin
          fail($sformatf("%s%0d reads %08h after a core reset", names[index], stream, later));
        end
        if (!core && (later & mask) != (earlier[stream][index] & mask)) begin
          fail($sformatf("%s%0d reads %08h after a control reset, %08h before", names[index], stream, later,
                         earlier[stream][index]));
        end
      end
    end
  endtask

  task automatic run_resets(bit core, bit ctrl);
    int target;
    bit lost;
    random_state = random_seed(7);

    // Mid-traffic reset at a seeded point
    agent_gaps = 1'b1;
    start_firmware(1'b1);
    agent_enable = 2'b11;
    target = 2 + int'(random_next(random_state) % 8);
    wait (records_sent[0] >= target);
    repeat (random_next(random_state) % 200) @(posedge clk_core);
    pause_firmware();
    $display("%s: reset at cycle %0d with %0d macroblocks of stream 0 sent", test, core_cycle, records_sent[0]);
    reset_with_checks(core, ctrl);
    if (ctrl && !core) begin
      check_engines_wait();
    end
    recover(core, ctrl);
    firmware_run = 1'b1;
    wait_done("after a reset in mid-traffic");
    pause_firmware();
    agent_enable = 2'b00;
    check_counters(1'b1, 1'b0);
    check_engine_registers(core, ctrl);

    sweep_init_write(core, ctrl);
    sweep_commit(core, ctrl);

    // Sets committed before the last reset, the case from the first word out of reset
    settle_resets();
    if (core && !ctrl) begin
      for (int stream = 0; stream < 2; stream++) begin
        write_set(stream, 0, lost);
      end
      expect_prompt = 2'b11;
    end
    agent_gaps = 1'b1;
    fork
      reset_with_checks(core, ctrl);
      begin
        wait (!rst_core_n || !rst_ctrl_n);
        agent_enable = 2'b11;
      end
    join
    expect_prompt = 2'b00;
    recover(core, ctrl);
    firmware_run = 1'b1;
    wait_done("after the last reset");
    pause_firmware();
    check_counters(1'b1, 1'b0);
  endtask

  // Watchdog
  initial begin
    wait (failures >= failure_limit);
    $display("BENCH FAIL stopped after %0d failures", failures);
    $finish;
  end

  always @(posedge clk_core) begin
    if (core_cycle == RUN_CYCLES) begin
      fail($sformatf("watchdog: the run did not end in %0d cycles", RUN_CYCLES));
      finish();
    end
  end

endmodule
