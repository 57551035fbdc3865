// Unit testbench of residual_coder against a sequential model of residual_block_cabac
`timescale 1ns/1ps
module residual_coder_tb;

  parameter int COEF_BLOCKS = 2;

  typedef struct {
    bit       bypass;
    int       ctx;
    bit       value;
    bit       block_end;
    bit       block_last;
  } bin_t;

  typedef struct {
    int       category;
    int       increment;
    bit       coded;
    bit       last;
    int       address;
    int       level[64];
  } block_t;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        abort = 1'b0;
  logic        block_valid = 1'b0;
  logic        block_ready;
  logic [2:0]  block_category = '0;
  logic [1:0]  block_cbf_increment = '0;
  logic        block_coded = 1'b0;
  logic [7:0]  block_address = '0;
  logic        block_last = 1'b0;
  logic        residual_read;
  logic [7:0]  residual_read_address;
  logic        residual_read_grant = 1'b0;
  logic [63:0] hist_data = '0;
  logic        residual_bin_valid;
  logic        residual_bin_ready = 1'b0;
  logic [1:0]  residual_bin_kind;
  logic [8:0]  residual_bin_ctx;
  logic        residual_bin_value;
  logic [2:0]  residual_bin_bypass_count;
  logic [3:0]  residual_bin_bypass;
  logic        residual_bin_last;

  residual_coder #(.COEF_BLOCKS(COEF_BLOCKS)) dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .abort                     (abort),
    .test_mode                 (1'b0),
    .block_valid               (block_valid),
    .block_ready               (block_ready),
    .block_category            (block_category),
    .block_cbf_increment       (block_cbf_increment),
    .block_coded               (block_coded),
    .block_address             (block_address),
    .block_last                (block_last),
    .residual_read             (residual_read),
    .residual_read_address     (residual_read_address),
    .residual_read_grant       (residual_read_grant),
    .hist_data                 (hist_data),
    .residual_bin_valid        (residual_bin_valid),
    .residual_bin_ready        (residual_bin_ready),
    .residual_bin_kind         (residual_bin_kind),
    .residual_bin_ctx          (residual_bin_ctx),
    .residual_bin_value        (residual_bin_value),
    .residual_bin_bypass_count (residual_bin_bypass_count),
    .residual_bin_bypass       (residual_bin_bypass),
    .residual_bin_last         (residual_bin_last)
  );

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  // Model tables, typed from ITU-T H.264, Tables 9-34, 9-40 and 9-43
  int cbf_offset[5]         = '{0, 4, 8, 12, 16};
  int significant_offset[5] = '{0, 15, 29, 44, 47};
  int level_offset[5]       = '{0, 10, 20, 30, 39};
  int significant_frame_8x8[63] = '{
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12};
  int last_8x8[63] = '{
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8};

  bin_t   expected[$];
  string  test = "random";
  int     seed = 1;
  int     total_blocks = 3000;
  int     grant_percent = 70;
  int     ready_percent = 70;
  int     valid_percent = 80;
  int     abort_permille = 0;
  int     errors = 0;
  int     hist_pointer = 0;
  logic [63:0] history [256];

  function automatic int max_coefficients(int category);
    case (category)
      1, 4: return 15;
      3: return 4;
      5: return 64;
      default: return 16;
    endcase
  endfunction

  function automatic void push_context(int ctx, bit value);
    bin_t b;
    b.bypass = 0;
    b.ctx = ctx;
    b.value = value;
    b.block_end = 0;
    b.block_last = 0;
    expected.push_back(b);
  endfunction

  function automatic void push_bypass(bit value);
    bin_t b;
    b.bypass = 1;
    b.ctx = 0;
    b.value = value;
    b.block_end = 0;
    b.block_last = 0;
    expected.push_back(b);
  endfunction

  // residual_block_cabac, ITU-T H.264, 7.3.5.3.3, with the binarization of 9.3.2.3
  function automatic void model_block(block_t blk);
    int cat = blk.category;
    int coefficients = max_coefficients(cat);
    int count = coefficients;
    int greater = 0;
    int equal = 0;
    bit significant[64];
    if (cat != 5) push_context(85 + cbf_offset[cat] + blk.increment, blk.coded);
    if (blk.coded) begin
      for (int i = 0; i < 64; i++) significant[i] = 0;
      for (int i = 0; i < count - 1; i++) begin
        bit sig = blk.level[i] != 0;
        bit last = 1;
        significant[i] = sig;
        push_context(cat == 5 ? 402 + significant_frame_8x8[i] : 105 + significant_offset[cat] + i, sig);
        if (sig) begin
          for (int j = i + 1; j < coefficients; j++) if (blk.level[j] != 0) last = 0;
          push_context(cat == 5 ? 417 + last_8x8[i] : 166 + significant_offset[cat] + i, last);
          if (last) count = i + 1;
        end
      end
      significant[count - 1] = 1;
      for (int i = count - 1; i >= 0; i--) begin
        if (significant[i]) begin
          int magnitude = blk.level[i] < 0 ? -blk.level[i] : blk.level[i];
          int minus1 = magnitude - 1;
          int prefix = minus1 < 14 ? minus1 : 14;
          int base = cat == 5 ? 426 : 227 + level_offset[cat];
          int limit = cat == 3 ? 3 : 4;
          for (int b = 0; b < 14; b++) begin
            int inc;
            if (b == 0) inc = greater != 0 ? 0 : (1 + equal < 4 ? 1 + equal : 4);
            else inc = 5 + (greater < limit ? greater : limit);
            if (b < prefix) push_context(base + inc, 1);
            else begin
              if (prefix < 14) push_context(base + inc, 0);
              break;
            end
          end
          if (minus1 >= 14) begin
            int rest = minus1 - 14;
            int k = 0;
            while (rest >= (1 << k)) begin
              push_bypass(1);
              rest -= 1 << k;
              k++;
            end
            push_bypass(0);
            while (k > 0) begin
              k--;
              push_bypass(rest[k]);
            end
          end
          push_bypass(blk.level[i] < 0);
          if (minus1 == 0) equal++;
          else greater++;
        end
      end
    end
    expected[$].block_end = 1;
    expected[$].block_last = blk.last;
  endfunction

  function automatic int random_level();
    int r = $urandom_range(0, 99);
    int magnitude;
    if (test == "stream") magnitude = $urandom_range(1, 2);
    else if (r < 55) magnitude = 1;
    else if (r < 75) magnitude = $urandom_range(2, 3);
    else if (r < 85) magnitude = $urandom_range(4, 13);
    else if (r < 92) magnitude = $urandom_range(14, 17);
    else if (r < 98) magnitude = $urandom_range(18, 32767);
    else magnitude = $urandom_range(0, 1) == 1 ? 32767 : 32768;
    if (magnitude == 32768) return -32768;
    return $urandom_range(0, 1) == 1 ? -magnitude : magnitude;
  endfunction

  function automatic block_t make_block();
    block_t blk;
    int r = $urandom_range(0, 99);
    int coefficients;
    int density;
    if (test == "stream") blk.category = (r < 30) ? 5 : (r < 70 ? 2 : 1);
    else blk.category = r < 10 ? 0 : r < 30 ? 1 : r < 55 ? 2 : r < 70 ? 3 : r < 85 ? 4 : 5;
    coefficients = max_coefficients(blk.category);
    blk.increment = $urandom_range(0, 3);
    blk.coded = blk.category == 5 || $urandom_range(0, 99) < (test == "stream" ? 85 : 70);
    blk.last = $urandom_range(0, 99) < 15;
    blk.address = hist_pointer;
    for (int i = 0; i < 64; i++) blk.level[i] = 0;
    if (blk.coded) begin
      density = test == "stream" ? $urandom_range(60, 100) : $urandom_range(0, 3) * 33;
      for (int i = 0; i < coefficients; i++)
        if ($urandom_range(0, 99) < density) blk.level[i] = random_level();
      if (test == "stream") blk.level[coefficients - 1 - $urandom_range(0, 1)] = random_level();
      else blk.level[$urandom_range(0, coefficients - 1)] = random_level();
      for (int w = 0; w < (coefficients + 3) / 4; w++) begin
        logic [63:0] word;
        for (int k = 0; k < 4; k++) word[16*k +: 16] = 16'(blk.level[4*w + k]);
        history[(hist_pointer + w) % 256] = word;
      end
      hist_pointer = (hist_pointer + (coefficients + 3) / 4) % 256;
    end
    return blk;
  endfunction

  // Stimulus and checks
  block_t presented;
  int     generated = 0;
  int     accepted = 0;
  int     cycle = 0;
  int     idle_cycles = 0;
  int     first_valid = -1;
  int     last_valid = 0;
  int     gaps = 0;
  int     context_bins = 0;
  int     window[256];
  int     window_sum = 0;
  int     peak = 0;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string bin_text(bin_t b);
    return b.bypass ? $sformatf("bypass %0d", b.value) : $sformatf("ctx %0d value %0d", b.ctx, b.value);
  endfunction

  task automatic check_packet();
    bin_t b;
    bit   ended = 0;
    bit   ended_last = 0;
    if (residual_bin_kind == 2'd0 || residual_bin_kind == 2'd2) begin
      if (expected.size() == 0) begin fail("context bin with nothing expected"); return; end
      b = expected.pop_front();
      if (b.bypass || b.ctx != int'(residual_bin_ctx) || b.value != residual_bin_value)
        fail($sformatf("got ctx %0d value %0d, expected %s", residual_bin_ctx, residual_bin_value, bin_text(b)));
      ended = b.block_end;
      ended_last = b.block_last;
    end
    if (residual_bin_kind == 2'd2 && residual_bin_bypass_count != 3'd1) fail("kind 2 with a bypass count other than 1");
    if (residual_bin_kind == 2'd1 && (residual_bin_bypass_count == 3'd0 || residual_bin_bypass_count > 3'd4))
      fail("kind 1 with a bad bypass count");
    if (residual_bin_kind == 2'd3) fail("terminate packet");
    if (residual_bin_kind != 2'd0) begin
      for (int k = 0; k < int'(residual_bin_bypass_count); k++) begin
        if (ended) fail("packet runs past the end of its block");
        if (expected.size() == 0) begin fail("bypass bin with nothing expected"); return; end
        b = expected.pop_front();
        if (!b.bypass || b.value != residual_bin_bypass[3 - k])
          fail($sformatf("got bypass %0d, expected %s", residual_bin_bypass[3 - k], bin_text(b)));
        ended = b.block_end;
        ended_last = b.block_last;
      end
    end
    // Packing: a bypass bin never starts a packet after a context-coded bin,
    // and a short run of bypass bins ends at a context-coded bin
    if (!ended && expected.size() != 0 && expected[0].bypass
        && (residual_bin_kind == 2'd0 || (residual_bin_kind == 2'd1 && residual_bin_bypass_count != 3'd4)))
      fail("bypass bin left for the next packet");
    if (residual_bin_last != (ended && ended_last))
      fail($sformatf("residual_bin_last %0d at block end %0d last %0d", residual_bin_last, ended, ended_last));
  endtask

  task automatic present_next();
    if (generated < total_blocks) begin
      presented = make_block();
      generated++;
      block_category = 3'(presented.category);
      block_cbf_increment = 2'(presented.increment);
      block_coded = presented.coded;
      block_address = 8'(presented.address);
      block_last = presented.last;
    end
  endtask

  initial begin
    bit have_block;
    bit taken;
    bit read_done;
    logic [7:0] read_address;
    taken = 0;
    read_done = 0;
    read_address = '0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", total_blocks));
    void'($urandom(seed));
    if (test == "stream") begin
      grant_percent = 100;
      ready_percent = 100;
      valid_percent = 100;
    end else if (test == "abort") begin
      abort_permille = 4;
    end else if (test == "slow") begin
      grant_percent = 20;
      ready_percent = 30;
      valid_percent = 30;
    end
    for (int a = 0; a < 256; a++) history[a] = {$urandom, $urandom};
    for (int w = 0; w < 256; w++) window[w] = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    present_next();
    have_block = 1;

    // Inputs change at the falling edge, and the handshakes of the next
    // rising edge are judged just after it
    forever begin
      @(negedge clk);
      cycle++;
      hist_data = read_done ? history[read_address] : {$urandom, $urandom};
      if (taken) begin
        have_block = generated < total_blocks;
        present_next();
        block_valid = 1'b0;
      end
      residual_read_grant = $urandom_range(0, 99) < grant_percent;
      residual_bin_ready = $urandom_range(0, 99) < ready_percent;
      abort = $urandom_range(0, 999) < abort_permille;
      if (have_block && !block_valid) block_valid = $urandom_range(0, 99) < valid_percent;
      #0.1;

      if (residual_bin_valid && residual_bin_ready) check_packet();
      taken = block_valid && block_ready;
      if (taken) begin
        accepted++;
        if (!abort) model_block(presented);
      end
      if (abort) expected.delete();
      read_done = residual_read && residual_read_grant;
      read_address = residual_read_address;

      // Throughput figures
      if (residual_bin_valid) begin
        if (first_valid < 0) first_valid = cycle;
        else if (cycle != last_valid + 1) gaps += cycle - last_valid - 1;
        last_valid = cycle;
      end
      window_sum -= window[cycle % 256];
      window[cycle % 256] = (residual_bin_valid && residual_bin_ready && residual_bin_kind != 2'd1) ? 1 : 0;
      window_sum += window[cycle % 256];
      if (window_sum > peak) peak = window_sum;
      if (residual_bin_valid && residual_bin_ready && residual_bin_kind != 2'd1) context_bins++;

      if (expected.size() == 0 && !have_block && !residual_bin_valid) begin
        idle_cycles++;
        if (idle_cycles > 20) break;
      end else begin
        idle_cycles = 0;
      end
      if (cycle > 400 * total_blocks + 1000) begin
        fail("watchdog");
        break;
      end
    end

    $display("blocks %0d, cycles %0d, context bins %0d, gaps between packets %0d, peak %0d of 256",
             accepted, cycle, context_bins, gaps, peak);
    $display("FIGURE cycles %0d", cycle);
    if (test == "stream" && COEF_BLOCKS > 1 && peak < 250) fail("peak context-coded bins under 250 of 256");
    if (errors == 0 && expected.size() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
