// Coder and context store testbench: random packets and commands against a bin-serial
// model of ITU-T H.264, 9.3.4, with every slice decoded again by 9.3.3.2.
`timescale 1ns/1ps
module bac_tb;

  logic clk = 1'b0;
  logic rst_n;
  always #0.588 clk = ~clk;

  logic        bin_valid;
  logic        bin_ready;
  logic [1:0]  bin_kind;
  logic [8:0]  bin_ctx;
  logic        bin_value;
  logic [2:0]  bin_bypass_count;
  logic [3:0]  bin_bypass;
  logic        coder_cmd_valid;
  logic [2:0]  coder_cmd;
  logic        coder_cmd_ready;
  logic        ctx_read;
  logic [8:0]  ctx_read_index;
  logic [6:0]  ctx_state;
  logic        ctx_update;
  logic [6:0]  ctx_update_state;
  logic        put_valid;
  logic        put_ready;
  logic        put_lead;
  logic        put_lead_skip;
  logic [15:0] put_run;
  logic [3:0]  put_tail_count;
  logic [7:0]  put_tail;
  logic [15:0] outstanding;
  logic        coder_idle;
  logic        ctx_bin_coded;

  logic        ctx_checkpoint;
  logic        ctx_restore;
  logic        ctx_reinit;
  logic [5:0]  ctx_reinit_qp;
  logic [1:0]  ctx_reinit_set;
  logic        ctx_reinit_done;
  logic        reinit_req;
  logic [5:0]  reinit_qp;
  logic [1:0]  reinit_set;
  logic        init_write;
  logic [5:0]  init_word;
  logic [55:0] init_states;
  logic        reinit_done;

  bac dut (.*);
  ctx_store u_store (.*);

  // Context initializer: one word a cycle with random gaps, then done
  bit [6:0] init_image [472];

  initial begin
    init_write = 0;
    init_word = 0;
    init_states = 0;
    reinit_done = 0;
    forever begin
      @(negedge clk);
      if (reinit_req) begin
        repeat ($urandom_range(3)) @(negedge clk);
        for (int w = 0; w < 59; w++) begin
          while ($urandom_range(3) == 0) begin
            init_write = 0;
            @(negedge clk);
          end
          init_write = 1;
          init_word = 6'(w);
          for (int k = 0; k < 8; k++) begin
            bit [6:0] state = {1'($urandom), 6'($urandom_range(62))};
            if ($urandom_range(3) == 0) state[5:0] = 6'($urandom_range(62, 55));
            init_states[7*k +: 7] = state;
            init_image[8*w + k] = state;
          end
          @(negedge clk);
        end
        init_write = 0;
        init_word = 6'($urandom);
        init_states = {$urandom, $urandom};
        reinit_done = 1;
        @(negedge clk);
        reinit_done = 0;
      end
    end
  end

  function automatic bit [6:0] store_state(int c);
    int w = c / 8;
    int k = c % 8;
    logic [63:0] word = u_store.live[w] ? u_store.u_bank1.u_macro.memory[w] : u_store.u_bank0.u_macro.memory[w];
    return word[7*k +: 7];
  endfunction

  // Bin-serial model
  typedef struct {
    bit       lead;
    bit       skip;
    int       run;
    int       count;
    bit [7:0] tail;
  } event_t;

  typedef struct {
    int       kind;
    int       ctx;
    bit       value;
    int       count;
    bit [3:0] bypass;
  } packet_t;

  int       model_low;
  int       model_range;
  int       model_outstanding;
  bit       model_first;
  bit [6:0] model_ctx [472];
  int       saved_low;
  int       saved_range;
  int       saved_outstanding;
  bit       saved_first;
  bit [6:0] saved_ctx [472];
  bit [6:0] slice_init [472];

  event_t   expected [$];
  bit       group_open;
  event_t   group;
  bit       model_stream [$];
  bit       rtl_stream [$];
  int       model_mark;
  int       rtl_mark;
  packet_t  packets [$];
  int       packets_mark;

  bit flushed;
  bit released;
  bit released_bit;
  int resets = 0;
  int errors = 0;
  int events_seen = 0;
  int bins_coded = 0;
  int ctx_pulses = 0;
  int max_run = 0;
  int max_tail = 0;
  int cover_hit = 0;
  int cover_collision = 0;
  int cover_stall_forward = 0;
  int cover_first_write = 0;
  int cover_restore_mixed = 0;
  int cover_release = 0;
  int cover_long_release = 0;
  int cover_edge_release = 0;

  function automatic void fail(string text);
    errors++;
    if (errors < 20) $display("ERROR at %0t: %s", $time, text);
  endfunction

  function automatic void model_put_bit(bit b);
    if (released) begin
      if (b != released_bit) fail($sformatf("flush puts %0d first, the release sent %0d", b, released_bit));
      released = 0;
    end
    if (!group_open) begin
      group_open  = 1;
      group.lead  = b;
      group.skip  = model_first;
      group.run   = model_outstanding;
      group.count = 0;
      group.tail  = 0;
    end else begin
      group.tail = {group.tail[6:0], b};
      group.count++;
      repeat (model_outstanding) begin
        group.tail = {group.tail[6:0], !b};
        group.count++;
      end
    end
    if (model_first) model_first = 0;
    else model_stream.push_back(b);
    repeat (model_outstanding) model_stream.push_back(!b);
    model_outstanding = 0;
  endfunction

  function automatic void model_write_bit(bit b);
    group.tail = {group.tail[6:0], b};
    group.count++;
    model_stream.push_back(b);
  endfunction

  function automatic void model_close();
    if (group_open) begin
      if (group.count > 8) fail($sformatf("model event with %0d tail bits", group.count));
      expected.push_back(group);
    end
    group_open = 0;
  endfunction

  function automatic void model_renorm();
    while (model_range < 256) begin
      if (model_low < 256) model_put_bit(0);
      else if (model_low >= 512) begin
        model_low -= 512;
        model_put_bit(1);
      end else begin
        model_low -= 256;
        model_outstanding++;
      end
      model_range = model_range << 1;
      model_low   = model_low << 1;
    end
  endfunction

  function automatic void model_decision(int ctx, bit bin);
    int p = model_ctx[ctx][5:0];
    bit mps = model_ctx[ctx][6];
    int q = (model_range >> 6) & 3;
    int lps = dut.RANGE_LPS[2047 - 8 * (4 * p + q) -: 8];
    model_range -= lps;
    if (bin != mps) begin
      model_low += model_range;
      model_range = lps;
      if (p == 0) mps = !mps;
      p = dut.NEXT_STATE_LPS[383 - 6 * p -: 6];
    end else if (p < 62) p++;
    model_ctx[ctx] = {mps, 6'(p)};
    model_renorm();
  endfunction

  function automatic void model_bypass(bit bin);
    model_low = model_low << 1;
    if (bin) model_low += model_range;
    if (model_low >= 1024) begin
      model_put_bit(1);
      model_low -= 1024;
    end else if (model_low < 512) model_put_bit(0);
    else begin
      model_low -= 512;
      model_outstanding++;
    end
  endfunction

  function automatic void model_terminate(bit bin);
    model_range -= 2;
    if (bin) begin
      model_low += model_range;
      model_range = 2;
      model_renorm();
      model_close();
      model_put_bit((model_low >> 9) & 1);
      model_write_bit((model_low >> 8) & 1);
      model_write_bit(1);
      model_close();
    end else model_renorm();
  endfunction

  // First PutBit of the flush, ITU-T H.264, 9.3.4.5, stepped from the present state
  function automatic bit flush_first_bit();
    int low = model_low + model_range - 2;
    for (int step = 0; step < 7; step++) begin
      if (low < 256) return 0;
      if (low >= 512) return 1;
      low = (low - 256) << 1;
    end
    return (low >> 9) & 1;
  endfunction

  // Release: that bit and the outstanding run as one event, and the flush's own first
  // PutBit then dropped like the first of a slice
  function automatic void model_release();
    released_bit = flush_first_bit();
    model_put_bit(released_bit);
    model_close();
    model_first = 1;
    released = 1;
  endfunction

  function automatic void model_packet(packet_t p);
    packets.push_back(p);
    case (p.kind)
      0: model_decision(p.ctx, p.value);
      1: for (int j = 0; j < p.count; j++) model_bypass(p.bypass[3-j]);
      2: begin
        model_decision(p.ctx, p.value);
        model_bypass(p.bypass[3]);
      end
      default: model_terminate(p.value);
    endcase
    model_close();
  endfunction

  // Decoder, ITU-T H.264, 9.3.3.2
  int decode_position;
  int decode_range;
  int decode_offset;
  bit [6:0] decode_ctx [472];

  function automatic int decode_bit();
    if (decode_position >= rtl_stream.size()) begin
      decode_position++;
      return 0;
    end
    decode_position++;
    return rtl_stream[decode_position-1];
  endfunction

  function automatic bit decode_decision(int ctx);
    int p = decode_ctx[ctx][5:0];
    bit mps = decode_ctx[ctx][6];
    int lps = dut.RANGE_LPS[2047 - 8 * (4 * p + ((decode_range >> 6) & 3)) -: 8];
    bit bin;
    decode_range -= lps;
    if (decode_offset >= decode_range) begin
      bin = !mps;
      decode_offset -= decode_range;
      decode_range = lps;
      if (p == 0) mps = !mps;
      p = dut.NEXT_STATE_LPS[383 - 6 * p -: 6];
    end else begin
      bin = mps;
      if (p < 62) p++;
    end
    decode_ctx[ctx] = {mps, 6'(p)};
    while (decode_range < 256) begin
      decode_range = decode_range << 1;
      decode_offset = (decode_offset << 1) | decode_bit();
    end
    return bin;
  endfunction

  function automatic bit decode_bypass();
    decode_offset = (decode_offset << 1) | decode_bit();
    if (decode_offset >= decode_range) begin
      decode_offset -= decode_range;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit decode_terminate();
    decode_range -= 2;
    if (decode_offset >= decode_range) return 1;
    while (decode_range < 256) begin
      decode_range = decode_range << 1;
      decode_offset = (decode_offset << 1) | decode_bit();
    end
    return 0;
  endfunction

  function automatic void decode_slice();
    decode_position = 0;
    decode_range = 510;
    decode_offset = 0;
    decode_ctx = slice_init;
    repeat (9) decode_offset = (decode_offset << 1) | decode_bit();
    foreach (packets[n]) begin
      packet_t p = packets[n];
      bit bin;
      case (p.kind)
        0: begin
          bin = decode_decision(p.ctx);
          if (bin != p.value) fail($sformatf("decoded packet %0d context bin %0d, coded %0d", n, bin, p.value));
        end
        1: for (int j = 0; j < p.count; j++) begin
          bin = decode_bypass();
          if (bin != p.bypass[3-j]) fail($sformatf("decoded packet %0d bypass bin %0d wrong", n, j));
        end
        2: begin
          bin = decode_decision(p.ctx);
          if (bin != p.value) fail($sformatf("decoded packet %0d context bin wrong", n));
          bin = decode_bypass();
          if (bin != p.bypass[3]) fail($sformatf("decoded packet %0d trailing bypass bin wrong", n));
        end
        default: begin
          bin = decode_terminate();
          if (bin != p.value) fail($sformatf("decoded packet %0d terminating bin %0d, coded %0d", n, bin, p.value));
        end
      endcase
    end
    if (decode_position > rtl_stream.size()) fail($sformatf("decoder read %0d bits of %0d", decode_position, rtl_stream.size()));
    if (rtl_stream.size() == 0 || rtl_stream[rtl_stream.size()-1] != 1) fail("slice does not end with the stop bit");
  endfunction

  // Monitor: handshakes in the order of the clock
  localparam int CMD_START = 0;
  localparam int CMD_TERMINATE_0 = 1;
  localparam int CMD_TERMINATE_1 = 2;
  localparam int CMD_CHECKPOINT = 3;
  localparam int CMD_RESTORE = 4;
  localparam int CMD_RELEASE = 5;

  always @(posedge clk) begin
    if (rst_n) begin
      if (coder_cmd_valid && coder_cmd_ready) begin
        case (int'(coder_cmd))
          CMD_START: begin
            flushed = 0;
            released = 0;
            model_low = 0;
            model_range = 510;
            model_outstanding = 0;
            model_first = 1;
          end
          CMD_TERMINATE_0, CMD_TERMINATE_1: begin
            packet_t p;
            p.kind = 3;
            p.ctx = 0;
            p.value = (coder_cmd == 3'(CMD_TERMINATE_1));
            flushed = p.value;
            p.count = 0;
            p.bypass = 0;
            model_packet(p);
          end
          CMD_CHECKPOINT: begin
            saved_low = model_low;
            saved_range = model_range;
            saved_outstanding = model_outstanding;
            saved_first = model_first;
            saved_ctx = model_ctx;
            model_mark = model_stream.size();
            rtl_mark = rtl_stream.size();
            packets_mark = packets.size();
          end
          CMD_RELEASE: begin
            cover_release++;
            if (model_outstanding >= 500) cover_long_release++;
            if (model_low + model_range >= 512 && model_low + model_range <= 516) cover_edge_release++;
            model_release();
          end
          default: begin
            model_low = saved_low;
            model_range = saved_range;
            model_outstanding = saved_outstanding;
            model_first = saved_first;
            model_ctx = saved_ctx;
            while (model_stream.size() > model_mark) void'(model_stream.pop_back());
            while (rtl_stream.size() > rtl_mark) void'(rtl_stream.pop_back());
            while (packets.size() > packets_mark) void'(packets.pop_back());
          end
        endcase
      end
      if (bin_valid && bin_ready) begin
        packet_t p;
        p.kind = bin_kind;
        p.ctx = bin_ctx;
        p.value = bin_value;
        p.count = bin_bypass_count;
        p.bypass = bin_bypass;
        model_packet(p);
      end
      if (put_valid && put_ready) begin
        event_t e;
        events_seen++;
        if (put_run > max_run) max_run = put_run;
        if (put_tail_count > max_tail) max_tail = put_tail_count;
        if (expected.size() == 0) fail("event with none expected");
        else begin
          e = expected.pop_front();
          if (e.lead != put_lead || e.skip != put_lead_skip || e.run != int'(put_run) || e.count != int'(put_tail_count) || e.tail != put_tail)
            fail($sformatf("event lead %0d skip %0d run %0d tail %0d:%b, expected %0d %0d %0d %0d:%b", put_lead, put_lead_skip, put_run, put_tail_count, put_tail, e.lead, e.skip, e.run, e.count, e.tail));
        end
        if (!put_lead_skip) rtl_stream.push_back(put_lead);
        repeat (put_run) rtl_stream.push_back(!put_lead);
        for (int k = int'(put_tail_count) - 1; k >= 0; k--) rtl_stream.push_back(put_tail[k]);
      end
      if (ctx_bin_coded) ctx_pulses++;
      if (u_store.read_hit) cover_hit++;
      if (u_store.read_hit && !u_store.code_dirty && ctx_read_index[2:0] != u_store.code_slot) cover_collision++;
      if (dut.packet_valid && !dut.advance && !dut.packet_kind[0] && u_store.forward_valid) cover_stall_forward++;
      if (ctx_update && !u_store.code_dirty) cover_first_write++;
      if (ctx_restore && (u_store.dirty != 0) && (~u_store.dirty != 0)) cover_restore_mixed++;
      if (bin_valid && !bin_ready && !coder_cmd_valid && ready_percent == 100 && !dut.packet_stop && !(dut.packet_valid && dut.packet_flushes))
        fail("packet held back without backpressure");
      if (ctx_update) bins_coded++;
    end
  end

  // Stimulus
  int   ready_percent;
  int   gap_percent;
  int   mps_percent;
  int   hot [12];

  always @(negedge clk) put_ready <= ($urandom_range(99) < ready_percent);

  task automatic command(int code);
    @(negedge clk);
    coder_cmd_valid = 1;
    coder_cmd = 3'(code);
    do @(posedge clk); while (!coder_cmd_ready);
    @(negedge clk);
    coder_cmd_valid = 0;
    if (code == CMD_CHECKPOINT || code == CMD_RESTORE) store_pulse(code == CMD_RESTORE);
  endtask

  task automatic wait_idle();
    do @(posedge clk); while (!coder_idle || coder_cmd_valid);
    @(negedge clk);
    if (int'(outstanding) != model_outstanding) fail($sformatf("outstanding %0d, expected %0d", outstanding, model_outstanding));
    if ((int'(dut.low) & ~(int'(dut.pending_last) << 9)) != model_low || (int'(dut.range) != model_range && !flushed))
      fail($sformatf("low %0d pending %0d range %0d, expected %0d %0d", dut.low, dut.pending_last, dut.range, model_low, model_range));
    if (expected.size() != 0) fail($sformatf("%0d events missing", expected.size()));
    for (int c = 0; c < 472; c++) if (store_state(c) != model_ctx[c]) begin
      fail($sformatf("context %0d holds %h, expected %h", c, store_state(c), model_ctx[c]));
      break;
    end
  endtask

  // Bypass bins of 1 from codILow + codIRange = 512 keep that state and add one outstanding
  // bit each, the longest runs the coder can build.
  task automatic send_ones(int packets);
    repeat (packets) begin
      bin_valid = 1;
      bin_kind = 1;
      bin_ctx = 9'($urandom);
      bin_value = 1'($urandom);
      bin_bypass_count = 4;
      bin_bypass = 4'hF;
      do @(posedge clk); while (!bin_ready);
      @(negedge clk);
      bin_valid = 0;
    end
  endtask

  task automatic send_packet();
    int ctx = ($urandom_range(99) < 70) ? hot[$urandom_range(11)] : $urandom_range(471);
    bit mps = model_ctx[ctx][6];
    int kind = $urandom_range(99);
    while ($urandom_range(99) < gap_percent) begin
      bin_valid = 0;
      @(negedge clk);
    end
    bin_valid = 1;
    bin_ctx = 9'(ctx);
    bin_value = ($urandom_range(99) < mps_percent) ? mps : !mps;
    bin_bypass = 4'($urandom);
    if (kind < 50) begin
      bin_kind = 0;
      bin_bypass_count = 3'($urandom);
    end else if (kind < 70) begin
      bin_kind = 1;
      bin_bypass_count = 3'($urandom_range(4, 1));
    end else if (kind < 92) begin
      bin_kind = 2;
      bin_bypass_count = 1;
    end else begin
      bin_kind = 3;
      bin_value = 0;
      bin_bypass_count = 3'($urandom);
    end
    do @(posedge clk); while (!bin_ready);
    @(negedge clk);
    bin_valid = 0;
    bin_kind = 2'($urandom);
    bin_ctx = 9'($urandom);
  endtask

  task automatic init_contexts();
    @(negedge clk);
    ctx_reinit = 1;
    ctx_reinit_qp = 6'($urandom);
    ctx_reinit_set = 2'($urandom);
    @(negedge clk);
    ctx_reinit = 0;
    do @(posedge clk); while (!ctx_reinit_done);
    slice_init = init_image;
    model_ctx = init_image;
    foreach (hot[h]) hot[h] = $urandom_range(471);
  endtask

  task automatic store_pulse(bit restore);
    ctx_checkpoint = !restore;
    ctx_restore = restore;
    @(negedge clk);
    ctx_checkpoint = 0;
    ctx_restore = 0;
  endtask

  // Core reset with bins and events in flight; the slice is dropped.
  task automatic reset_in_traffic();
    ready_percent = 0;
    repeat ($urandom_range(4)) @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    if (put_valid || !coder_idle || outstanding != 0 || reinit_req || ctx_bin_coded || u_store.live != 0 || u_store.dirty != 0)
      fail("outputs not at rest in reset");
    rst_n = 1;
    expected.delete();
    group_open = 0;
    bins_coded = ctx_pulses;
    resets++;
  endtask

  task automatic run_slice(int slice);
    int mbs = $urandom_range(6, 1);
    int overflow = ($urandom_range(2) == 0 && mbs > 1) ? $urandom_range(mbs - 1, 1) : -1;
    int percents [4] = '{50, 80, 95, 99};
    ready_percent = (slice % 3 == 0) ? 100 : $urandom_range(100, 20);
    gap_percent = (slice % 4 == 0) ? 0 : $urandom_range(60);
    mps_percent = percents[slice % 4];
    init_contexts();
    packets.delete();
    model_stream.delete();
    rtl_stream.delete();
    command(CMD_START);
    for (int mb = 0; mb < mbs; mb++) begin
      int count = $urandom_range(80, 1);
      if (mb == overflow) count = $urandom_range(count);
      for (int n = 0; n < count; n++) begin
        send_packet();
        if (model_low + model_range == 512 && slice % 2 == 1) send_ones($urandom_range(250, 100));
      end
      // Some slices end next to the point where the released bit turns over.
      if (mb == mbs - 1 && slice % 8 == 3) begin
        for (int n = 0; n < 5000 && (model_low + model_range < 512 || model_low + model_range > 516); n++) send_packet();
      end
      if (slice % 16 == 7 && mb == 0) begin
        reset_in_traffic();
        return;
      end
      wait_idle();
      if (mb == overflow) begin
        command(CMD_RESTORE);
        if (slice % 4 != 2) command(CMD_RELEASE);
        command(CMD_TERMINATE_1);
        break;
      end
      command(CMD_CHECKPOINT);
      if (mb == mbs - 1) begin
        if (slice % 4 != 2) command(CMD_RELEASE);
        command(CMD_TERMINATE_1);
      end else fork
        command(CMD_TERMINATE_0);
      join_none
    end
    wait_idle();
    if (model_stream.size() != rtl_stream.size()) fail($sformatf("slice %0d: %0d bits, expected %0d", slice, rtl_stream.size(), model_stream.size()));
    else foreach (model_stream[k]) if (model_stream[k] != rtl_stream[k]) begin
      fail($sformatf("slice %0d: bit %0d differs", slice, k));
      break;
    end
    decode_slice();
  endtask

  initial begin
    int slices = 400;
    void'($value$plusargs("slices=%d", slices));
    rst_n = 0;
    bin_valid = 0;
    bin_kind = 0;
    bin_ctx = 0;
    bin_value = 0;
    bin_bypass_count = 0;
    bin_bypass = 0;
    coder_cmd_valid = 0;
    coder_cmd = 0;
    ctx_checkpoint = 0;
    ctx_restore = 0;
    ctx_reinit = 0;
    ctx_reinit_qp = 0;
    ctx_reinit_set = 0;
    ready_percent = 100;
    repeat (4) @(negedge clk);
    rst_n = 1;
    for (int s = 0; s < slices; s++) run_slice(s);
    repeat (4) @(negedge clk);
    if (ctx_pulses != bins_coded) fail($sformatf("%0d context bin pulses for %0d bins", ctx_pulses, bins_coded));
    $display("forward hits %0d collisions %0d stalled forwards %0d first writes %0d mixed restores %0d", cover_hit, cover_collision, cover_stall_forward, cover_first_write, cover_restore_mixed);
    if (cover_collision == 0 || cover_stall_forward == 0 || cover_restore_mixed == 0) fail("a store case was not reached");
    $display("releases %0d, of 500 or more outstanding bits %0d, at codILow + codIRange 512 to 516 %0d",
             cover_release, cover_long_release, cover_edge_release);
    if (slices > 100 && (cover_long_release == 0 || cover_edge_release == 0)) fail("a release case was not reached");
    if (slices > 16 && resets == 0) fail("no reset in traffic");
    $display("slices %0d resets %0d events %0d context bins %0d longest run %0d longest tail %0d", slices, resets, events_seen, bins_coded, max_run, max_tail);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
