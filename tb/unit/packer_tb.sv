// Unit testbench of packer and size_proj against a bit-level reference of the slice
`timescale 1ns/1ps
module packer_tb;

  localparam real PERIOD = 1.176;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // Ports
  logic         rst_n;
  logic         put_valid;
  logic         put_ready;
  logic         put_lead;
  logic         put_lead_skip;
  logic [15:0]  put_run;
  logic [3:0]   put_tail_count;
  logic [7:0]   put_tail;
  logic [15:0]  outstanding;
  logic         coder_idle;
  logic         bin_valid;
  logic         bin_ready;
  logic [1:0]   bin_kind;
  logic [2:0]   bin_bypass_count;
  logic         mb_start;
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
  logic         nal_tvalid;
  logic         nal_tready;
  logic [63:0]  nal_tdata;
  logic [7:0]   nal_tkeep;
  logic         nal_tlast;
  logic         proj_start;
  logic [7:0]   proj_header_bits;
  logic         proj_checkpoint;
  logic         proj_restore;
  logic [10:0]  budget;
  logic         proj_valid;
  logic         proj_early_over;
  logic         proj_over;
  logic [11:0]  proj_bytes;
  logic [11:0]  proj_zero_limit;

  packer u_packer (.*);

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
    .proj_header_bits (proj_header_bits),
    .proj_checkpoint  (proj_checkpoint),
    .proj_restore     (proj_restore),
    .budget           (budget),
    .proj_valid       (proj_valid),
    .proj_early_over  (proj_early_over),
    .proj_over        (proj_over),
    .proj_bytes       (proj_bytes),
    .proj_zero_limit  (proj_zero_limit)
  );

  // The coder holds a packet it has taken for at least the next cycle.
  logic bin_taken;

  always_ff @(posedge clk) bin_taken <= bin_valid && bin_ready;

  assign coder_idle = !put_valid && !bin_valid && !bin_taken;

  // Settings of the run
  string test_name;
  int    seed;
  int    stall_percent = 0;
  int    zero_bias = 0;
  int    long_runs = 0;
  int    last_events = 60;
  int    close_gap = 0;
  int    coder_delay = 0;
  int    outstanding_max = 40;
  int    outstanding_fixed = -1;
  int    flush_lead = -1;
  int    bin_ratio = 60;
  bit    zero_aim = 0;
  bit    aim_slice = 0;
  bit    tail_measure = 0;
  bit    tail_sweep = 0;

  // Counters and results
  int    errors;
  int    cycle;
  int    packets_done;
  int    bytes_done;
  int    over_seen;
  int    fit_seen;
  int    terminate_cycle;
  int    tail_worst;
  int    put_waits;
  int    tail_zero_words;
  int    zero_slices;
  int    zero_words_sent;
  int    zero_words_most;
  int    zero_tail_worst;
  int    zero_tail_words;
  int    zero_cases[8][4];

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Reference of the open slice and of the packets on the link
  bit           slice_bits[$];
  int           checkpoint_bits;
  int           checkpoint_outstanding;
  int           current_outstanding;
  int           slice_bins;
  int           slice_mbs;
  int           checkpoint_bins;
  int           checkpoint_mbs;
  bit           first_event;
  byte unsigned expected_bytes[$];
  int           expected_lengths[$];
  byte unsigned received_bytes[$];
  int           received_lengths[$];
  int           bytes_in_packet;

  // Compare every packet that both sides have finished
  function automatic void compare_packets();
    while (expected_lengths.size() != 0 && received_lengths.size() != 0) begin
      int want = expected_lengths.pop_front();
      int got = received_lengths.pop_front();
      bit reported = 0;
      if (want != got) begin
        fail($sformatf("packet %0d length %0d expected %0d", packets_done, got, want));
      end
      for (int i = 0; i < want || i < got; i++) begin
        byte unsigned want_byte = (i < want) ? expected_bytes.pop_front() : 8'h00;
        byte unsigned got_byte = (i < got) ? received_bytes.pop_front() : 8'h00;
        if (want_byte != got_byte && i < want && i < got && !reported) begin
          fail($sformatf("packet %0d byte %0d: %02x expected %02x", packets_done, i, got_byte, want_byte));
          reported = 1;
        end
      end
      packets_done++;
    end
  endfunction

  function automatic void push_value(input longint unsigned value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      slice_bits.push_back(value[i]);
    end
  endfunction

  // ITU-T H.264, 9.1: Exp-Golomb code of codeNum
  function automatic void push_ue(input int code);
    int length = 0;
    while (((code + 1) >> (length + 1)) != 0) length++;
    push_value(0, length);
    push_value(64'(code + 1), length + 1);
  endfunction

  function automatic byte unsigned slice_byte(input int index);
    byte unsigned value = 0;
    for (int i = 0; i < 8; i++) begin
      value = {value[6:0], slice_bits[8 * index + i]};
    end
    return value;
  endfunction

  // Emulation prevention over the first count bytes, the NAL header byte exempt
  function automatic void emulate(input int count, output int inserted, output int zeros);
    inserted = 0;
    zeros = 0;
    for (int i = 1; i < count; i++) begin
      byte unsigned value = slice_byte(i);
      if (zeros == 2 && value <= 3) begin
        inserted++;
        zeros = 0;
      end
      zeros = (value == 0) ? zeros + 1 : 0;
    end
  endfunction

  // Drive helpers; every task starts and ends just after a rising edge
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle_inputs();
    put_valid = 0;
    put_lead = 0;
    put_lead_skip = 0;
    put_run = 0;
    put_tail_count = 0;
    put_tail = 0;
    pack_start = 0;
    pack_checkpoint = 0;
    pack_restore = 0;
    pack_close = 0;
    proj_start = 0;
    proj_checkpoint = 0;
    proj_restore = 0;
    bin_valid = 0;
    bin_ready = 0;
    bin_kind = 0;
    bin_bypass_count = 0;
    mb_start = 0;
  endtask

  // One put event, with pack_close in its handshake cycle if asked; returns after the handshake
  task automatic put_event(input bit lead, input int run, input int tail_count, input logic [7:0] tail,
                           input bit close_with);
    bit taken;
    put_valid = 1;
    put_lead = lead;
    put_lead_skip = first_event;
    put_run = 16'(run);
    put_tail_count = 4'(tail_count);
    put_tail = tail | (8'($urandom) & ~(8'hFF >> (8 - tail_count)));
    do begin
      @(negedge clk);
      taken = put_ready;
      if (!taken) put_waits++;
      if (taken && close_with) pack_close = 1;
      next_cycle();
    end while (!taken);
    if (!first_event) begin
      slice_bits.push_back(lead);
    end
    for (int i = 0; i < run; i++) begin
      slice_bits.push_back(!lead);
    end
    for (int i = tail_count - 1; i >= 0; i--) begin
      slice_bits.push_back(tail[i]);
    end
    first_event = 0;
    put_valid = 0;
    pack_close = 0;
  endtask

  task automatic random_event();
    bit lead = 1'($urandom);
    int run = 0;
    int tail_count = $urandom_range(0, 8);
    logic [7:0] tail = 8'($urandom);
    int pick = $urandom_range(0, 99);
    if (pick < 60) run = 0;
    else if (pick < 85) run = $urandom_range(1, 3);
    else if (pick < 97) run = $urandom_range(4, 20);
    else if (long_runs != 0) run = $urandom_range(20, 400);
    else run = $urandom_range(4, 40);
    if ($urandom_range(0, 99) < zero_bias) begin
      lead = 1;
      tail = 8'($urandom_range(0, 3));
    end
    put_event(lead, run, tail_count, tail, 0);
  endtask

  // Bin packets with random kinds and a random ready until count bins are taken. The bypass
  // count of kinds 0 and 3 is random, since the projector must ignore it.
  task automatic send_bins(input int count);
    int sent = 0;
    while (sent < count) begin
      int pick = $urandom_range(0, 99);
      bit taken;
      bin_valid = ($urandom_range(0, 9) != 0);
      bin_ready = ($urandom_range(0, 4) != 0);
      bin_bypass_count = 3'($urandom_range(0, 7));
      if (pick < 50) begin
        bin_kind = 2'd0;
      end else if (pick < 75) begin
        bin_kind = 2'd1;
        bin_bypass_count = 3'($urandom_range(1, 4));
      end else if (pick < 90) begin
        bin_kind = 2'd2;
        bin_bypass_count = 3'd1;
      end else begin
        bin_kind = 2'd3;
      end
      @(negedge clk);
      taken = bin_valid && bin_ready;
      next_cycle();
      if (taken) begin
        sent += (bin_kind == 2'd1) ? int'(bin_bypass_count) : ((bin_kind == 2'd2) ? 2 : 1);
      end
    end
    slice_bins += sent;
    bin_valid = 0;
    bin_ready = 0;
  endtask

  task automatic wait_drained();
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail("packer never drained");
        $display("BENCH FAIL");
        $finish;
      end
    end while (!pack_drained);
    next_cycle();
  endtask

  // Projection, emulation count and zero run against the reference
  task automatic check_projection();
    int known;
    int inserted;
    int zeros;
    int flushed;
    int unknown;
    int projected;
    int excess;
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
      if (guard > 100) begin
        fail("proj_valid never rose");
        break;
      end
    end while (!proj_valid);
    known = slice_bits.size();
    emulate(known / 8, inserted, zeros);
    flushed = (known + current_outstanding + 10 + 7) / 8;
    unknown = flushed - known / 8;
    projected = flushed + inserted + (unknown + zeros - 1) / 2;
    excess = 3 * slice_bins - 285 * slice_mbs + 95;
    if (excess >= 0 && excess / 32 > projected) projected = excess / 32;
    if (projected > int'(budget)) over_seen++;
    else fit_seen++;
    if (pack_epb_count != 11'(inserted) || pack_zero_run != 2'(zeros)) begin
      fail($sformatf("emulation count %0d zeros %0d, expected %0d %0d",
                     pack_epb_count, pack_zero_run, inserted, zeros));
    end
    if (proj_bytes != 12'((projected > 4095) ? 4095 : projected)) begin
      fail($sformatf("proj_bytes %0d expected %0d", proj_bytes, projected));
    end
    if (proj_over != (projected > int'(budget))) begin
      fail("proj_over");
    end
    if (proj_early_over != ((flushed + inserted) > int'(budget))) begin
      fail("proj_early_over");
    end
    next_cycle();
  endtask

  // Slice start with a random set and header fields
  task automatic start_slice();
    int qp_delta;
    int first_mb = $urandom_range(0, 8159);
    int slice_qp = $urandom_range(0, 51);
    logic [127:0] template_a = {$urandom, $urandom, $urandom, $urandom};
    logic [31:0] template_b = $urandom;
    if ($urandom_range(0, 3) == 0) begin
      template_a = 0;
      template_b = 0;
    end
    pack_first_mb = 13'(first_mb);
    pack_slice_qp = 6'(slice_qp);
    pack_nal_header = 8'h01 | 8'($urandom);
    pack_pic_init_qp = 6'($urandom_range(0, 51));
    pack_template_a_bits = 8'($urandom_range(0, 128));
    pack_template_a = template_a;
    pack_template_b_bits = 6'($urandom_range(0, 32));
    pack_template_b = template_b;
    pack_start = 1;
    next_cycle();
    pack_start = 0;

    slice_bits.delete();
    push_value(64'(pack_nal_header), 8);
    push_ue(first_mb);
    for (int i = 0; i < pack_template_a_bits; i++) slice_bits.push_back(template_a[127 - i]);
    qp_delta = slice_qp - int'(pack_pic_init_qp);
    push_ue(qp_delta > 0 ? 2 * qp_delta - 1 : -2 * qp_delta);
    for (int i = 0; i < pack_template_b_bits; i++) slice_bits.push_back(template_b[31 - i]);
    while (slice_bits.size() % 8 != 0) slice_bits.push_back(1);

    if (pack_header_bits != 8'(slice_bits.size())) begin
      fail($sformatf("header bits %0d expected %0d", pack_header_bits, slice_bits.size()));
    end
    proj_start = 1;
    proj_header_bits = pack_header_bits;
    next_cycle();
    proj_start = 0;
    first_event = 1;
    checkpoint_bits = slice_bits.size();
    current_outstanding = 0;
    checkpoint_outstanding = 0;
    outstanding = 0;
    slice_bins = 0;
    slice_mbs = 0;
    checkpoint_bins = 0;
    checkpoint_mbs = 0;
  endtask

  task automatic take_checkpoint();
    pack_checkpoint = 1;
    proj_checkpoint = 1;
    next_cycle();
    pack_checkpoint = 0;
    proj_checkpoint = 0;
    checkpoint_bits = slice_bits.size();
    checkpoint_outstanding = current_outstanding;
    checkpoint_bins = slice_bins;
    checkpoint_mbs = slice_mbs;
  endtask

  // Restore; then the emulation state is that of the checkpoint, and no early verdict
  // of the dropped bits may show
  task automatic restore_checkpoint();
    int inserted;
    int zeros;
    int lower;
    pack_restore = 1;
    proj_restore = 1;
    next_cycle();
    pack_restore = 0;
    proj_restore = 0;
    while (slice_bits.size() > checkpoint_bits) void'(slice_bits.pop_back());
    current_outstanding = checkpoint_outstanding;
    outstanding = 16'(current_outstanding);
    slice_bins = checkpoint_bins;
    slice_mbs = checkpoint_mbs;
    emulate(slice_bits.size() / 8, inserted, zeros);
    if (pack_epb_count != 11'(inserted) || pack_zero_run != 2'(zeros)) begin
      fail($sformatf("after restore: emulation count %0d zeros %0d, expected %0d %0d",
                     pack_epb_count, pack_zero_run, inserted, zeros));
    end
    lower = (slice_bits.size() + current_outstanding + 17) / 8 + inserted;
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      if (proj_early_over && lower <= int'(budget)) fail("proj_early_over from before the restore");
      next_cycle();
    end
  endtask

  // Close as slice_ctrl runs it. The coder first sends the resolving bit with the O outstanding
  // bits, and once the packer has drained, pack_checkpoint alone releases its words. The
  // terminating bin and flush follow, 10 bits in two events from coder_delay + 1 cycles after
  // pack_tail_ok is seen, the first bit skipped because it went out with the run. pack_close
  // comes gap + 1 cycles after the last handshake (in that cycle when gap is negative).
  // Latency counts from the cycle in which pack_tail_ok is seen. The unit then takes
  // k = max(0, ceil((3B - 285M - 32S) / 96)) zero words, each 00 00 03.
  task automatic close_slice(input int gap);
    int bytes;
    int zeros;
    int start_size;
    int flush_run;
    int deficit;
    int words;
    byte unsigned value;
    put_event((flush_lead < 0) ? 1'($urandom) : 1'(flush_lead), current_outstanding, 0, 8'd0, 0);
    current_outstanding = 0;
    outstanding = 0;
    first_event = 1;
    wait_drained();
    pack_checkpoint = 1;
    next_cycle();
    pack_checkpoint = 0;
    next_cycle();

    while (!pack_tail_ok) next_cycle();
    terminate_cycle = cycle;
    repeat (coder_delay + 1) next_cycle();
    flush_run = $urandom_range(0, 7);
    put_event(1'($urandom), flush_run, 7 - flush_run, 8'($urandom), 0);
    put_event(1'($urandom), 0, 1, 8'h01, gap < 0);
    if (gap >= 0) begin
      repeat (gap) next_cycle();
      pack_close = 1;
      next_cycle();
      pack_close = 0;
    end

    while (slice_bits.size() % 8 != 0) slice_bits.push_back(0);
    bytes = slice_bits.size() / 8;
    start_size = expected_bytes.size();
    expected_bytes.push_back(slice_byte(0));
    zeros = 0;
    for (int i = 1; i < bytes; i++) begin
      value = slice_byte(i);
      if (zeros == 2 && value <= 3) begin
        expected_bytes.push_back(8'h03);
        zeros = 0;
      end
      expected_bytes.push_back(value);
      zeros = (value == 0) ? zeros + 1 : 0;
    end
    deficit = 3 * slice_bins - 285 * slice_mbs - 32 * (expected_bytes.size() - start_size);
    words = (deficit > 0) ? (deficit + 95) / 96 : 0;
    for (int i = 0; i < words; i++) begin
      expected_bytes.push_back(8'h00);
      expected_bytes.push_back(8'h00);
      expected_bytes.push_back(8'h03);
    end
    if (words > 0) begin
      zero_cases[(expected_bytes.size() - start_size - 3 * words) % 8][(words > 4) ? 3 : words - 1]++;
      zero_slices++;
      zero_words_sent += words;
      if (words > zero_words_most) zero_words_most = words;
    end
    tail_zero_words = words;
    expected_lengths.push_back(expected_bytes.size() - start_size);
    compare_packets();
  endtask

  // Output monitor; it samples in the middle of the cycle, ahead of the edge that takes a beat
  initial forever begin
    @(negedge clk);
    if (rst_n && nal_tvalid && nal_tready) begin
      if (!nal_tlast && nal_tkeep != 8'hFF) fail("tkeep not full ahead of the last beat");
      if (nal_tlast && (nal_tkeep == 8'h00 || ((nal_tkeep + 8'd1) & nal_tkeep) != 0)) begin
        fail($sformatf("last tkeep %02x", nal_tkeep));
      end
      for (int k = 0; k < 8; k++) begin
        if (nal_tkeep[k]) begin
          received_bytes.push_back(nal_tdata[8*k +: 8]);
          bytes_in_packet++;
          bytes_done++;
        end else if (nal_tdata[8*k +: 8] != 8'd0) begin
          fail("null byte not zero");
        end
      end
      if (nal_tlast) begin
        received_lengths.push_back(bytes_in_packet);
        compare_packets();
        // Zero words lengthen the tail by design, so those slices are measured apart and may
        // take one more beat for every eight of their bytes.
        if (tail_measure && terminate_cycle >= 0 && tail_zero_words > 0) begin
          automatic int latency = cycle - terminate_cycle;
          if (latency > 12 + (3 * tail_zero_words + 7) / 8 && !tail_sweep) begin
            fail($sformatf("last byte %0d cycles after the terminating bin with %0d zero words", latency,
                           tail_zero_words));
          end
          if (latency > zero_tail_worst) begin
            zero_tail_worst = latency;
            zero_tail_words = tail_zero_words;
          end
        end else if (tail_measure && terminate_cycle >= 0) begin
          automatic int latency = cycle - terminate_cycle;
          if (latency > tail_worst) tail_worst = latency;
          if (latency > 12 && !tail_sweep) fail($sformatf("last byte %0d cycles after the terminating bin", latency));
        end
        terminate_cycle = -1;
        bytes_in_packet = 0;
      end
    end
  end

  // Ready pattern, with occasional long stalls; at 100 it alternates 5000 cycles low and high
  int stall_run;
  initial forever begin
    @(posedge clk);
    #0.1;
    if (stall_percent == 0) begin
      nal_tready = 1;
    end else if (stall_percent == 100) begin
      nal_tready = ((cycle / 5000) % 2) == 1;
    end else if (stall_run > 0) begin
      stall_run--;
      nal_tready = 0;
    end else if ($urandom_range(0, 99) < stall_percent) begin
      nal_tready = 0;
      if ($urandom_range(0, 49) == 0) stall_run = $urandom_range(20, 300);
    end else begin
      nal_tready = 1;
    end
  end

  // One macroblock of events and bins, and its verdict. An event brings about a byte, so
  // bin_ratio (in percent) sets the most bins a macroblock carries against 32 / 3 bins a byte
  // beyond its 95 free ones. With aim set, more bins follow so that the close falls a few zero
  // words either side of none.
  task automatic macroblock(input int events, input bit aim);
    int bin_target = (285 + 32 * events * $urandom_range(0, aim_slice ? 50 : bin_ratio) / 100) / 3;
    current_outstanding = ($urandom_range(0, 99) < 80) ? $urandom_range(0, 6)
                                                        : $urandom_range(7, outstanding_max);
    if (outstanding_fixed >= 0) current_outstanding = outstanding_fixed;
    outstanding = 16'(current_outstanding);
    mb_start = 1;
    next_cycle();
    mb_start = 0;
    slice_mbs++;
    fork
      for (int i = 0; i < events; i++) random_event();
      send_bins(bin_target);
    join
    if (aim) begin
      int inserted;
      int zeros;
      int estimate;
      int wanted;
      emulate(slice_bits.size() / 8, inserted, zeros);
      estimate = (slice_bits.size() + current_outstanding + 9 + 7) / 8 + inserted;
      wanted = 32 * estimate + 32 * $urandom_range(0, 11) - 32;
      if (wanted > 3 * slice_bins - 285 * slice_mbs) begin
        send_bins((wanted - 3 * slice_bins + 285 * slice_mbs + 2) / 3);
      end
    end
    budget = 11'($urandom_range(0, 2047) % ((slice_bits.size() / 8) * 2 + 40));
    wait_drained();
    check_projection();
  endtask

  // A slice: macroblocks with checkpoints, and one more that is restored if asked
  task automatic run_slice(input int macroblocks, input bit end_by_restore, input int gap);
    aim_slice = zero_aim && ($urandom_range(0, 3) != 0);
    start_slice();
    for (int m = 0; m < macroblocks; m++) begin
      macroblock($urandom_range(1, (m == macroblocks - 1) ? last_events : 60),
                 aim_slice && (m == macroblocks - 1));
      take_checkpoint();
    end
    if (end_by_restore) begin
      macroblock($urandom_range(1, 60), 0);
      restore_checkpoint();
    end
    close_slice(gap);
  endtask

  // Reset in the middle of a packet: the packet is cut and never finished
  task automatic core_reset();
    int wait_cycles = 0;
    start_slice();
    macroblock($urandom_range(30, 60), 0);
    take_checkpoint();
    while (!nal_tvalid && wait_cycles < 200) begin
      next_cycle();
      wait_cycles++;
    end
    next_cycle();
    rst_n = 0;
    next_cycle();
    repeat (7) begin
      @(negedge clk);
      if (nal_tvalid) fail("tvalid during reset");
      next_cycle();
    end
    rst_n = 1;
    expected_bytes.delete();
    expected_lengths.delete();
    received_bytes.delete();
    received_lengths.delete();
    bytes_in_packet = 0;
    if (nal_tvalid) fail("tvalid right after reset");
  endtask

  task automatic drain_output();
    int guard = 0;
    while (expected_lengths.size() != 0 && guard < 50000) begin
      compare_packets();
      next_cycle();
      guard++;
    end
    compare_packets();
    if (expected_lengths.size() != 0 || received_lengths.size() != 0) fail("packets left at the end");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("gap=%d", close_gap));
    void'($value$plusargs("coder_delay=%d", coder_delay));
    void'($value$plusargs("outstanding_max=%d", outstanding_max));
    void'($urandom(seed));
    errors = 0;
    packets_done = 0;
    bytes_done = 0;
    over_seen = 0;
    fit_seen = 0;
    terminate_cycle = -1;
    tail_worst = 0;
    put_waits = 0;
    tail_zero_words = 0;
    zero_slices = 0;
    zero_words_sent = 0;
    zero_words_most = 0;
    zero_tail_worst = 0;
    zero_tail_words = 0;
    bytes_in_packet = 0;
    stall_run = 0;
    idle_inputs();
    outstanding = 0;
    budget = 11'd1500;
    pack_first_mb = 0;
    pack_slice_qp = 0;
    pack_nal_header = 0;
    pack_pic_init_qp = 0;
    pack_template_a_bits = 0;
    pack_template_a = 0;
    pack_template_b_bits = 0;
    pack_template_b = 0;
    proj_header_bits = 0;
    rst_n = 0;
    repeat (4) next_cycle();
    rst_n = 1;
    next_cycle();

    case (test_name)
      "random": begin
        stall_percent = 20;
        bin_ratio = 150;
        for (int s = 0; s < 40; s++) run_slice($urandom_range(1, 12), 1'($urandom), $urandom_range(0, 1));
      end
      "zeros": begin
        stall_percent = 10;
        zero_bias = 70;
        bin_ratio = 150;
        for (int s = 0; s < 40; s++) run_slice($urandom_range(1, 8), 1'($urandom), $urandom_range(0, 1));
      end
      "tail": begin
        tail_measure = 1;
        last_events = 200;
        for (int s = 0; s < 300; s++) run_slice($urandom_range(1, 6), 1'($urandom), close_gap);
      end
      // Slice ends with up to 11,974 outstanding bits, the most that a 1,500-byte budget
      // leaves behind a 2-byte header at a checkpoint
      "outstanding": begin
        int counts[$] = '{0, 16, 32, 39, 40, 41, 48, 56, 64, 80, 96, 128, 256, 1024, 11974};
        tail_measure = 1;
        tail_sweep = 1;
        last_events = 200;
        foreach (counts[c]) begin
          int gap;
          outstanding_fixed = counts[c];
          tail_worst = 0;
          for (int s = 0; s < ((counts[c] > 1000) ? 4 : 40); s++) begin
            coder_delay = s % 2;
            gap = (s / 2) % 3 - 1;
            flush_lead = (s / 6) % 2;
            run_slice($urandom_range(1, 4), 1'($urandom), gap);
          end
          drain_output();
          $display("outstanding %0d: worst tail %0d cycles", counts[c], tail_worst);
          if (tail_worst > 12) fail($sformatf("%0d outstanding bits: tail of %0d cycles", counts[c], tail_worst));
        end
      end
      "close": begin
        tail_measure = 1;
        for (int s = 0; s < 100; s++) run_slice($urandom_range(1, 6), 1'($urandom), -1);
      end
      // Zero words after every lane of the last word, one to four and more of them
      "zero_words": begin
        tail_measure = 1;
        bin_ratio = 300;
        zero_aim = 1;
        for (int s = 0; s < 500; s++) run_slice($urandom_range(1, 6), 1'($urandom), (s % 3) - 1);
        for (int lanes = 0; lanes < 8; lanes++) begin
          for (int words = 0; words < 4; words++) begin
            if (zero_cases[lanes][words] == 0) begin
              string more = (words == 3) ? " or more" : "";
              fail($sformatf("no slice of %0d mod 8 bytes with %0d%s zero words", lanes, words + 1, more));
            end
          end
        end
      end
      "zero_stall": begin
        stall_percent = 40;
        bin_ratio = 300;
        for (int s = 0; s < 100; s++) run_slice($urandom_range(1, 6), 1'($urandom), $urandom_range(0, 1));
      end
      "space": begin
        stall_percent = 100;
        long_runs = 1;
        bin_ratio = 150;
        for (int s = 0; s < 4; s++) run_slice($urandom_range(60, 90), 1'($urandom), 0);
      end
      "reset": begin
        stall_percent = 30;
        bin_ratio = 150;
        for (int s = 0; s < 12; s++) begin
          run_slice($urandom_range(1, 6), 1'($urandom), $urandom_range(0, 1));
          if (s % 3 == 1) core_reset();
        end
      end
      default: fail("unknown test");
    endcase
    drain_output();
    $display("packets %0d bytes %0d verdicts over %0d fit %0d put waits %0d", packets_done, bytes_done,
             over_seen, fit_seen, put_waits);
    $display("zero words: %0d slices, %0d words, at most %0d in a slice", zero_slices, zero_words_sent,
             zero_words_most);
    if (tail_measure) $display("worst tail %0d cycles", tail_worst);
    if (tail_measure && zero_slices > 0) begin
      $display("worst tail with zero words %0d cycles (%0d words)", zero_tail_worst, zero_tail_words);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * 4000000);
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
