// Unit testbench of syn_in
module syn_in_tb;
  import cabac_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  logic        syn_valid;
  logic        syn_ready;
  logic [63:0] syn_data;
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
  logic        hist_read;
  logic [7:0]  hist_addr;
  logic [63:0] hist_data;
  logic        word_count_error;
  logic        replay_order_error;

  syn_in dut (.*);

  localparam int PICTURES = 300;

  int seed;
  int errors = 0;
  int bad_counts_sent = 0;
  int bad_counts_seen = 0;
  int order_expected = 0;
  int order_seen = 0;
  int released = 0;
  int restarts = 0;
  int strict_restarts = 0;
  int waits_seen = 0;
  int late_sent = 0;
  int stale_taken = 0;
  int blocked_restarts = 0;

  function automatic int rnd(int n);
    return $urandom % n;
  endfunction

  // Macroblock content from (picture, address, tag), so that a resend is equal
  logic [31:0] prng;

  function automatic int mb_rnd(int n);
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return int'(prng % 32'(n));
  endfunction

  // Pictures hold at least six macroblocks. With one or two, a copy of a
  // picture start that the pipeline sends late can pass for the next one.
  function automatic int picture_size(int p);
    prng = 32'h9e3779b9 ^ (32'(p) * 32'h85ebca6b) ^ 32'(seed);
    void'(mb_rnd(2));
    return 6 + mb_rnd(8);
  endfunction

  logic [63:0] build_words [2][128];
  int          build_length [2];
  logic [26:0] build_coded [2];
  bit          build_bad [2];

  function automatic logic [63:0] block_word(bit nonzero_block, int w, int nonzero_at);
    logic [63:0] v;
    int at;
    if (!nonzero_block) return 64'd0;
    v[15:0] = 16'(mb_rnd(65536));
    v[31:16] = 16'(mb_rnd(65536));
    v[47:32] = 16'(mb_rnd(65536));
    v[63:48] = 16'(mb_rnd(65536));
    if (w == nonzero_at) begin
      at = mb_rnd(4);
      v[16 * at +: 16] = 16'h0001 << mb_rnd(16);
      return v;
    end
    return mb_rnd(2) == 1 ? 64'd0 : v;
  endfunction

  function automatic void build_mb(int target, int picture, int addr, int tag);
    int n;
    int kind;
    int cbp_luma;
    int cbp_chroma;
    bit t8;
    int parts;
    mb_header_t h;
    logic [26:0] bits [128];
    bit nz;
    int at;
    int size;
    size = picture_size(picture);
    prng = 32'h1234567 ^ (32'(picture) * 32'h27d4eb2d) ^ (32'(addr) * 32'h165667b1) ^ (32'(tag) * 32'hc2b2ae35) ^ 32'(seed);
    void'(mb_rnd(2));
    kind = mb_rnd(8);
    cbp_luma = mb_rnd(16);
    cbp_chroma = mb_rnd(3);
    if (mb_rnd(4) == 0) begin
      cbp_luma = 0;
      cbp_chroma = 0;
    end
    if (kind == 0) begin
      cbp_luma = 0;
      cbp_chroma = 0;
    end
    if (kind == 5) cbp_luma = mb_rnd(2) == 1 ? 15 : 0;
    t8 = (kind == 7) || (kind < 5 && cbp_luma != 0 && mb_rnd(2) == 1);
    for (int i = 0; i < 128; i++) bits[i] = '0;
    n = 1;
    if (kind >= 6) begin
      build_words[target][n++] = block_word(1'b1, 0, 0);
      build_words[target][n++] = block_word(1'b1, 0, 0);
    end else if (kind < 5) begin
      parts = kind <= 1 ? 1 : kind == 4 ? 4 : 2;
      for (int i = 0; i < parts + 6; i++) build_words[target][n++] = block_word(1'b1, 0, 0);
    end
    if (kind == 5) begin
      nz = mb_rnd(2) == 1;
      at = mb_rnd(4);
      for (int w = 0; w < 4; w++) begin
        build_words[target][n] = block_word(nz, w, at);
        bits[n][16] = 1'b1;
        n++;
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (cbp_luma[q]) begin
        if (t8 && kind != 5) begin
          nz = mb_rnd(3) != 0;
          at = mb_rnd(16);
          for (int w = 0; w < 16; w++) begin
            build_words[target][n] = block_word(nz, w, at);
            bits[n][4*q +: 4] = 4'hf;
            n++;
          end
        end else begin
          for (int b = 0; b < 4; b++) begin
            nz = mb_rnd(2) == 1;
            at = mb_rnd(4);
            for (int w = 0; w < 4; w++) begin
              build_words[target][n] = block_word(nz, w, at);
              bits[n][4*q + b] = 1'b1;
              n++;
            end
          end
        end
      end
    end
    if (cbp_chroma >= 1) begin
      for (int c = 0; c < 2; c++) begin
        nz = mb_rnd(2) == 1;
        build_words[target][n] = block_word(nz, 0, 0);
        bits[n][17 + c] = 1'b1;
        n++;
      end
    end
    if (cbp_chroma == 2) begin
      for (int b = 0; b < 8; b++) begin
        nz = mb_rnd(2) == 1;
        at = mb_rnd(4);
        for (int w = 0; w < 4; w++) begin
          build_words[target][n] = block_word(nz, w, at);
          bits[n][19 + b] = 1'b1;
          n++;
        end
      end
    end
    build_bad[target] = mb_rnd(40) == 0;
    if (build_bad[target]) begin
      if (mb_rnd(2) == 0) begin
        build_words[target][n] = block_word(1'b1, 0, 0);
        n++;
      end else begin
        n--;
      end
    end
    h = '0;
    h.mb_addr = 13'(addr);
    h.tag = 13'(tag);
    h.width_mbs = 7'd4;
    h.word_count = 7'(n);
    h.qp = 6'(mb_rnd(52));
    h.picture_start = addr == 0;
    h.picture_end = addr == size - 1;
    h.p_picture = 1'b1;
    h.kind = 3'(kind);
    h.cbp_luma = 4'(cbp_luma);
    h.cbp_chroma = 2'(cbp_chroma);
    h.transform_8x8 = kind < 5 ? t8 : 1'b0;
    h.i16_mode = 2'(mb_rnd(4));
    h.chroma_mode = 2'(mb_rnd(4));
    build_words[target][0] = h;
    build_length[target] = n;
    build_coded[target] = '0;
    for (int w = 1; w < n; w++) begin
      if (build_words[target][w] != 64'd0) build_coded[target] |= bits[w];
    end
  endfunction

  // Pipeline side: sends in order, takes each restart report after the
  // macroblock in progress and at most two more, and resends from there with
  // the new tag. Now and then, with no report to answer, it sends one stray
  // macroblock (ahead of its turn, the previous one again, or the next one with
  // a wrong tag), which must be dropped whole with one replay_order pulse.
  localparam int REPLAY_WINDOW = 6;
  localparam int STRAY_RATE = 40;
  bit  no_strays;

  typedef enum {STRAY_AHEAD, STRAY_REPEAT, STRAY_TAG} stray_t;

  int  send_picture;
  int  send_addr;
  int  send_word;
  bit  sending;
  int  next_picture;
  int  next_addr;
  int  tag_held;
  int  report_mb [$];
  int  report_picture [$];
  bit  report_strict [$];
  int  report_late [$];
  int  report_headers [$];
  int  pause = 0;
  int  last_picture = -1;
  int  last_addr;
  int  last_tag;
  int  headers_since_report = REPLAY_WINDOW;
  int  most_late = 0;

  // Stray state. The guard keeps slice control from restarting from the time a
  // stray is planned until the macroblock after it is taken, so that every stray
  // is decided outside the window of a report.
  bit  stray_armed = 1'b0;
  bit  stray_sending = 1'b0;
  bit  stray_follow = 1'b0;
  bit  stray_guard = 1'b0;
  bit  guard_wait = 1'b0;
  int  guard_picture;
  int  guard_addr;
  int  guard_pulses;
  int  stray_picture;
  int  stray_addr;
  int  stray_tag;
  int  strays [3] = '{0, 0, 0};
  bit  header_stray [$];
  bit  header_stale [$];

  function automatic bit report_due();
    foreach (report_late[i]) begin
      if (report_late[i] == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic take_report();
    int n;
    int p;
    bit strict;
    n = report_mb.pop_front();
    strict = report_strict.pop_front();
    p = report_picture.pop_front();
    void'(report_late.pop_front());
    if (report_headers[0] > most_late) most_late = report_headers[0];
    void'(report_headers.pop_front());
    tag_held = n;
    if (strict) begin
      next_picture = p;
      next_addr = n;
    end else if (n + 1 == picture_size(p)) begin
      next_picture = p + 1;
      next_addr = 0;
    end else begin
      next_picture = p;
      next_addr = n + 1;
    end
  endtask

  task automatic start_next_mb();
    if (next_addr == 0) tag_held = 0;
    send_picture = next_picture;
    send_addr = next_addr;
    build_mb(0, send_picture, send_addr, tag_held);
    if (build_bad[0]) bad_counts_sent++;
    send_word = 0;
    sending = 1'b1;
    if (report_mb.size() != 0) late_sent++;
    foreach (report_late[i]) begin
      if (report_late[i] > 0) report_late[i]--;
    end
    if (stray_follow) begin
      guard_wait = 1'b1;
      guard_picture = send_picture;
      guard_addr = send_addr;
      stray_follow = 1'b0;
    end
    last_picture = send_picture;
    last_addr = send_addr;
    last_tag = tag_held;
    if (next_addr + 1 == picture_size(next_picture)) begin
      next_picture++;
      next_addr = 0;
    end else begin
      next_addr++;
    end
  endtask

  task automatic start_stray();
    stray_t kind;
    int ahead;
    kind = stray_t'(rnd(3));
    if (kind == STRAY_REPEAT && last_picture < 0) kind = STRAY_AHEAD;
    if (kind == STRAY_TAG && next_addr == 0) kind = STRAY_AHEAD;
    case (kind)
      STRAY_AHEAD: begin
        stray_picture = next_picture;
        stray_addr = next_addr;
        stray_tag = next_addr == 0 ? 0 : tag_held;
        for (ahead = 1 + rnd(2); ahead > 0; ahead--) begin
          if (stray_addr + 1 == picture_size(stray_picture)) begin
            stray_picture++;
            stray_addr = 0;
            stray_tag = 0;
          end else begin
            stray_addr++;
          end
        end
      end
      STRAY_REPEAT: begin
        stray_picture = last_picture;
        stray_addr = last_addr;
        stray_tag = last_tag;
      end
      default: begin
        stray_picture = next_picture;
        stray_addr = next_addr;
        stray_tag = (tag_held + 1 + rnd(8)) % 8192;
      end
    endcase
    build_mb(0, stray_picture, stray_addr, stray_tag);
    if (build_bad[0]) bad_counts_sent++;
    send_word = 0;
    sending = 1'b1;
    stray_sending = 1'b1;
    strays[kind]++;
    order_expected++;
  endtask

  always @(posedge clk) begin
    if (rst_n && syn_valid && syn_ready) begin
      if (send_word == 0) begin
        headers_since_report++;
        foreach (report_headers[i]) report_headers[i]++;
        header_stray.push_back(stray_sending);
        header_stale.push_back(report_mb.size() != 0);
      end
      send_word++;
      if (send_word == build_length[0]) begin
        sending = 1'b0;
        if (stray_sending) begin
          stray_sending = 1'b0;
          stray_follow = 1'b1;
        end
      end
    end
    if (rst_n && (drop_after || drop_all)) begin
      headers_since_report = 0;
      report_mb.push_back(int'(replay_tag));
      report_strict.push_back(replay_strict);
      report_late.push_back(rnd(3));
      report_headers.push_back(0);
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
      syn_data <= '0;
    end else begin
      while (!sending && report_mb.size() != 0 && (report_due() || next_picture >= PICTURES)) begin
        take_report();
      end
      if (pause > 0) pause--;
      if (!sending && pause == 0 && rnd(20) == 0) pause = 1 + rnd(300);
      if (!sending && next_picture < PICTURES && pause == 0 && rnd(4) != 0) begin
        if (stray_armed && report_mb.size() == 0 && headers_since_report >= REPLAY_WINDOW) begin
          stray_armed = 1'b0;
          start_stray();
        end else begin
          start_next_mb();
          if (!stray_guard && !no_strays && next_picture < PICTURES && rnd(STRAY_RATE) == 0) begin
            stray_armed = 1'b1;
            stray_guard = 1'b1;
            guard_pulses = 0;
          end
        end
      end
      if (sending && !(syn_valid && !syn_ready)) begin
        syn_valid <= rnd(5) != 0;
        syn_data <= build_words[0][send_word];
      end else if (!sending) begin
        syn_valid <= 1'b0;
      end else begin
        syn_data <= build_words[0][send_word];
      end
    end
  end

  // Binarizer and slice control side
  typedef enum {IDLE, READ, DECIDE} consumer_t;
  consumer_t   state;
  int          read_word;
  bit          check_valid;
  int          check_word;
  mb_header_t  h;
  int          expect_picture;
  int          expect_addr;
  int          expect_tag;
  bit          front_restarted;
  int          aim_restart = 0;
  int          coded_pictures = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mb_release <= 1'b0;
      drop_after <= 1'b0;
      drop_all <= 1'b0;
      replay_tag <= '0;
      replay_strict <= 1'b0;
      hist_read <= 1'b0;
      hist_addr <= '0;
      set_ready <= 1'b1;
      check_valid = 1'b0;
    end else begin
      mb_release <= 1'b0;
      drop_after <= 1'b0;
      drop_all <= 1'b0;
      hist_read <= 1'b0;
      if (rnd(50) == 0) set_ready <= !set_ready;
      if (next_set_needed) waits_seen++;
      if (check_valid) begin
        if (hist_data !== build_words[1][check_word]) begin
          $display("ERROR word %0d of %0d.%0d: %h, expected %h", check_word, expect_picture, expect_addr,
                   hist_data, build_words[1][check_word]);
          errors++;
        end
        check_valid = 1'b0;
      end
      case (state)
        IDLE: begin
          if (rnd(3) == 0) begin
            hist_read <= 1'b1;
            hist_addr <= 8'($urandom);
          end
          if (mb_ready && !drop_after && !drop_all && !mb_release) begin
            h = mb_header;
            if (!front_restarted) begin
              if (int'(h.mb_addr) != expect_addr || int'(h.tag) != expect_tag) begin
                $display("ERROR macroblock %0d tag %0d, expected %0d.%0d tag %0d", h.mb_addr, h.tag,
                         expect_picture, expect_addr, expect_tag);
                if (stray_guard && int'(h.mb_addr) == stray_addr && int'(h.tag) == stray_tag) begin
                  $display("ERROR the stray macroblock %0d.%0d tag %0d was taken", stray_picture, stray_addr, stray_tag);
                end
                errors++;
                $display("BENCH FAIL %0d errors", errors);
                $finish;
              end
              if (guard_wait && expect_picture == guard_picture && expect_addr == guard_addr) begin
                if (guard_pulses != 1) begin
                  $display("ERROR %0d replay_order pulses for the stray macroblock %0d.%0d tag %0d", guard_pulses,
                           stray_picture, stray_addr, stray_tag);
                  errors++;
                end
                guard_wait = 1'b0;
                stray_guard = 1'b0;
              end
              build_mb(1, expect_picture, expect_addr, expect_tag);
            end
            if (mb_header !== build_words[1][0]) begin
              $display("ERROR header %h, expected %h", mb_header, build_words[1][0]);
              errors++;
            end
            if (mb_coded_blocks !== build_coded[1]) begin
              $display("ERROR coded blocks %h, expected %h", mb_coded_blocks, build_coded[1]);
              errors++;
            end
            read_word = 0;
            state <= READ;
          end
        end
        READ: begin
          if (rnd(4) != 0) begin
            hist_read <= 1'b1;
            hist_addr <= {mb_slot, 7'(read_word)};
            check_valid = 1'b1;
            check_word = read_word;
            read_word++;
            if (read_word == build_length[1]) state <= DECIDE;
          end
        end
        DECIDE: begin
          if (aim_restart > 0) aim_restart--;
          if (aim_restart == 0 && rnd(16) == 0) aim_restart = 400;
          if (aim_restart > 0 ? sending && send_word == 0 : rnd(3) == 0) begin
            h = mb_header;
            state <= IDLE;
            if (h.tag != h.mb_addr && !front_restarted && !stray_guard && (aim_restart > 0 || rnd(4) == 0)) begin
              replay_tag <= h.mb_addr;
              if (h.picture_end && next_set_needed) blocked_restarts++;
              report_picture.push_back(expect_picture);
              restarts++;
              expect_tag = int'(h.mb_addr);
              if (rnd(3) == 0) begin
                drop_all <= 1'b1;
                replay_strict <= 1'b1;
                strict_restarts++;
              end else begin
                drop_after <= 1'b1;
                replay_strict <= 1'b0;
                front_restarted = 1'b1;
              end
            end else begin
              mb_release <= 1'b1;
              front_restarted = 1'b0;
              released++;
              if (h.picture_end) begin
                expect_picture++;
                expect_addr = 0;
                expect_tag = 0;
                coded_pictures++;
              end else begin
                expect_addr++;
              end
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_n && word_count_error) bad_counts_seen++;
    if (rst_n && replay_order_error) begin
      order_seen++;
      if (stray_guard) begin
        guard_pulses++;
      end else begin
        $display("ERROR replay_order with no stray macroblock sent (cycle %0d)", $time / 2);
        errors++;
      end
    end
  end

  // Figures of the run, from the header decisions inside syn_in: the latest
  // decision after a report that dropped a copy, and the stale copies taken
  int decisions_after_report = REPLAY_WINDOW;
  int deepest_drop = 0;

  always @(posedge clk) begin
    bit stray;
    bit stale;
    if (rst_n && dut.header_pop) begin
      if (header_stray.size() == 0) begin
        $display("ERROR header decision with no header sent");
        errors++;
      end
      stray = header_stray.pop_front();
      stale = header_stale.pop_front();
      decisions_after_report++;
      if (!dut.keep && !stray && decisions_after_report > deepest_drop) deepest_drop = decisions_after_report;
      if (dut.keep && stale) stale_taken++;
    end
    if (rst_n && (drop_after || drop_all)) decisions_after_report = 0;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sending = 1'b0;
    next_picture = 0;
    next_addr = 0;
    tag_held = 0;
    front_restarted = 1'b0;
    expect_picture = 0;
    expect_addr = 0;
    expect_tag = 0;
    no_strays = $test$plusargs("no_strays");

    // The window is closed after reset, so a stray may come first
    if (!no_strays && rnd(2) == 0) begin
      stray_armed = 1'b1;
      stray_guard = 1'b1;
      guard_pulses = 0;
    end
    repeat (5) @(posedge clk);
    if (syn_ready !== 1'b0) begin
      $display("ERROR syn_ready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    while (coded_pictures < PICTURES && $time < 10000000) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    $display("released %0d, restarts %0d (strict %0d), late %0d, word count errors %0d/%0d, order errors %0d/%0d, set waits %0d",
             released, restarts, strict_restarts, late_sent, bad_counts_seen, bad_counts_sent, order_seen, order_expected, waits_seen);
    $display("strays %0d ahead, %0d repeated, %0d with a wrong tag; stale copies taken %0d; most headers sent after a report before it was taken %0d",
             strays[STRAY_AHEAD], strays[STRAY_REPEAT], strays[STRAY_TAG], stale_taken, most_late);
    $display("deepest normal drop at decision %0d after its report; restarts with a picture start waiting for its set %0d",
             deepest_drop, blocked_restarts);
    if (bad_counts_seen != bad_counts_sent) errors++;
    if (order_seen != order_expected) errors++;
    if (guard_wait || stray_sending || stray_follow) begin
      $display("ERROR the macroblock after a stray was never taken");
      errors++;
    end
    if (coded_pictures < PICTURES) begin
      $display("ERROR stalled after %0d pictures", coded_pictures);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
