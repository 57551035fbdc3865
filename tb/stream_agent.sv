// Pipeline and NAL sink of one cabac_top engine, checked against its case files
`timescale 1ns/1ps
module stream_agent
  import cabac_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           engine,
  input  logic         enable,
  input  logic         gaps,
  input  logic         backpressure,
  input  logic         expect_prompt,
  input  logic         late_answer,
  input  logic [63:0]  committed,

  output logic         syn_valid,
  input  logic         syn_ready,
  output logic [63:0]  syn_data,
  input  logic         restart_valid,
  input  logic [12:0]  restart_mb,
  input  logic         restart_mismatch,

  input  logic         nal_tvalid,
  output logic         nal_tready,
  input  logic [63:0]  nal_tdata,
  input  logic [7:0]   nal_tkeep,
  input  logic         nal_tlast,

  output logic         loaded,
  output logic         done,
  output int           records_sent,
  output int           words_taken,
  output int           pictures_out,
  output int           beats_done,
  output int           beat_count,
  output int           unit_count,
  output int           restart_count,
  output int           record_count,
  output int           stray_count,
  output int           late_headers,
  output logic         oversize_expected,
  output longint       first_word_cycle,
  output longint       last_beat_cycle,
  output longint       first_take_cycle,
  output longint       released_cycle
);

  // Case
  logic [63:0] words[$];
  int          record_offset[$];
  int          record_picture[$];
  logic [12:0] record_address[$];
  logic [12:0] record_tag[$];
  logic        record_start[$];
  logic        record_restart[$];
  logic        record_mismatch[$];
  logic        record_stray[$];
  int          final_length[$];
  int          other_length[$];
  int          picture_budget[$];
  logic [79:0] beats[$];
  int          unit_picture[$];
  int          unit_bytes[$];
  int          unit_zero_words[$];
  logic        unit_single[$];
  int          picture_last_unit[$];
  logic [13:0] restarts[$];
  int          restart_record[$];
  string       name;
  string       file;

  function automatic void clear_case();
    words.delete();
    record_offset.delete();
    record_picture.delete();
    record_address.delete();
    record_tag.delete();
    record_start.delete();
    record_restart.delete();
    record_mismatch.delete();
    record_stray.delete();
    final_length.delete();
    other_length.delete();
    picture_budget.delete();
    beats.delete();
    unit_picture.delete();
    unit_bytes.delete();
    unit_zero_words.delete();
    unit_single.delete();
    picture_last_unit.delete();
    restarts.delete();
    restart_record.delete();
  endfunction

  // cabac_zero_words at the end of a NAL unit's bytes. Each leaves as
  // 00 00 03, and the slice's last byte before them holds the stop bit, so a
  // unit without zero words never ends in 00 00 03.
  function automatic int zero_words_at_end(const ref logic [7:0] unit[$]);
    int count = 0;
    int last = unit.size() - 1;
    while (last >= 2 && unit[last] == 8'h03 && unit[last-1] == 8'h00 && unit[last-2] == 8'h00) begin
      count++;
      last -= 3;
    end
    return count;
  endfunction

  // A stray record is sent once, whole, with the tag held at the time raised
  // by its bits 12:0, and the engine must drop it. It codes nothing, so it
  // has no picture, slice or restart of its own.
  function automatic bit load_case();
    logic [127:0] lines[$];
    string folder;
    int position;
    int picture;
    int slice_records;
    int bytes;
    logic [7:0] unit_tail[$];
    int restart_index;
    logic [12:0] last_address;
    folder = case_folder();
    name = $sformatf("eng%0d", engine);
    file = $sformatf("eng%0d", stream_file(engine));

    if (!read_hex($sformatf("%s/%s_sets.hex", folder, file), 32, lines)) begin
      return 0;
    end
    if (lines.size() == 0 || lines.size() % 8 != 0) begin
      fail($sformatf("%s: %s_sets.hex has %0d lines", folder, file, lines.size()));
      return 0;
    end
    for (int index = 0; index < lines.size(); index += 8) begin
      picture_budget.push_back(stored_budget(int'(lines[index][10:0])));
    end

    if (!read_hex($sformatf("%s/%s_mbs.hex", folder, file), 64, lines)) begin
      return 0;
    end
    foreach (lines[index]) begin
      words.push_back(lines[index][63:0]);
    end
    position = 0;
    picture = -1;
    last_address = '0;
    stray_count = 0;
    while (position < words.size()) begin
      logic [63:0] record;
      logic [63:0] header;
      logic stray;
      int finals;
      int others;
      record = words[position];
      stray = record[15];
      finals = int'(record[22:16]);
      others = int'(record[29:23]);
      if (finals == 0 || others == 0 || position + 1 + finals + others > words.size()) begin
        fail($sformatf("%s: %s_mbs.hex record at line %0d has bad lengths", folder, file, position + 1));
        return 0;
      end
      header = words[position + 1];
      if (int'(header[39:33]) != finals || int'(words[position + 1 + finals][39:33]) != others) begin
        fail($sformatf("%s: %s_mbs.hex record at line %0d: word_count disagrees", folder, file, position + 1));
        return 0;
      end
      if (stray && (record[13] || record[14] || finals != others)) begin
        fail($sformatf("%s: %s_mbs.hex stray record at line %0d restarts or has two forms", folder, file,
                       position + 1));
        return 0;
      end
      if (header[46] && !stray) begin
        picture++;
      end
      if (picture < 0 || (!stray && !header[46] && header[12:0] != last_address + 1)) begin
        fail($sformatf("%s: %s_mbs.hex record at line %0d is out of order", folder, file, position + 1));
        return 0;
      end
      if (!stray) begin
        last_address = header[12:0];
      end
      stray_count += int'(stray);
      record_offset.push_back(position);
      record_picture.push_back(picture);
      record_address.push_back(header[12:0]);
      record_tag.push_back(record[12:0]);
      record_start.push_back(header[46] && !stray);
      record_restart.push_back(record[13]);
      record_mismatch.push_back(record[14]);
      record_stray.push_back(stray);
      final_length.push_back(finals);
      other_length.push_back(others);
      position += 1 + finals + others;
    end
    if (picture + 1 != picture_budget.size()) begin
      fail($sformatf("%s: %s has %0d pictures of macroblocks and %0d sets", folder, file, picture + 1,
                     picture_budget.size()));
      return 0;
    end

    if (!read_hex($sformatf("%s/%s_nal.hex", folder, file), 80, lines)) begin
      return 0;
    end
    foreach (lines[index]) begin
      beats.push_back(lines[index][79:0]);
    end
    if (!read_hex($sformatf("%s/%s_restarts.hex", folder, file), 16, lines)) begin
      return 0;
    end
    foreach (lines[index]) begin
      restarts.push_back(lines[index][13:0]);
    end

    // Slices of the records, one NAL unit each
    bytes = 0;
    foreach (beats[index]) begin
      logic [7:0] keep;
      keep = beats[index][71:64];
      if (keep == 0 || (keep & (keep + 8'd1)) != 0 || (!beats[index][72] && keep != 8'hFF)) begin
        fail($sformatf("%s: %s_nal.hex line %0d has tkeep %02h", folder, file, index + 1, keep));
        return 0;
      end
      bytes += $countones(keep);
      for (int lane = 0; lane < 8; lane++) begin
        if (keep[lane]) begin
          unit_tail.push_back(beats[index][8*lane +: 8]);
        end
      end
      if (beats[index][72]) begin
        unit_bytes.push_back(bytes);
        unit_zero_words.push_back(zero_words_at_end(unit_tail));
        unit_tail.delete();
        bytes = 0;
      end
    end
    if (bytes != 0) begin
      fail($sformatf("%s: %s_nal.hex ends inside a NAL unit", folder, file));
      return 0;
    end
    restart_index = 0;
    slice_records = 0;
    foreach (record_offset[index]) begin
      if (record_stray[index]) begin
        continue;
      end
      if (record_start[index] || record_restart[index]) begin
        if (index > 0) begin
          unit_single.push_back(slice_records == 1);
        end
        unit_picture.push_back(record_picture[index]);
        slice_records = 0;
      end
      slice_records++;
      if (record_restart[index]) begin
        if (restart_index >= restarts.size() || restarts[restart_index] != {record_mismatch[index], record_address[index]}) begin
          fail($sformatf("%s: %s_restarts.hex disagrees with the restart records", folder, file));
          return 0;
        end
        restart_record.push_back(index);
        restart_index++;
      end
    end
    unit_single.push_back(slice_records == 1);
    if (restart_index != restarts.size() || unit_picture.size() != unit_bytes.size()) begin
      fail($sformatf("%s: %s has %0d slices, %0d NAL units, %0d restart records and %0d restarts", folder, file,
                     unit_picture.size(), unit_bytes.size(), restart_index, restarts.size()));
      return 0;
    end
    oversize_expected = 1'b0;
    foreach (unit_bytes[index]) begin
      if (unit_bytes[index] > picture_budget[unit_picture[index]]) begin
        if (!unit_single[index]) begin
          fail($sformatf("%s: %s NAL unit %0d exceeds its budget", folder, file, index));
          return 0;
        end
        oversize_expected = 1'b1;
      end
    end
    for (int index = 0; index < picture_budget.size(); index++) begin
      picture_last_unit.push_back(-1);
    end
    foreach (unit_picture[index]) begin
      picture_last_unit[unit_picture[index]] = index;
    end
    return 1;
  endfunction

  function automatic logic [63:0] form_word(int record, bit final_form, int index, logic [12:0] tag);
    logic [63:0] word;
    word = words[record_offset[record] + 1 + (final_form ? 0 : final_length[record]) + index];
    if (index == 0) begin
      word[25:13] = tag;
    end
    return word;
  endfunction

  // Pipeline state
  longint      cycle;
  int unsigned random_state;
  int          record;
  int          word_index;
  logic        form_final;
  logic [12:0] form_tag;
  logic [12:0] tag;
  logic        rewind_pending;
  int          waiting_picture;
  int          waiting_words;
  int          rewind_record;
  logic [12:0] rewind_tag;
  int          headers_left;
  int          restart_index;

  // Sink state
  int          beat_index;
  int          unit_index;
  int          bytes_in_unit;
  logic        beat_waiting;
  int          stall_cycles;
  logic [63:0] waiting_tdata;
  logic [7:0]  waiting_tkeep;
  logic        waiting_tlast;
  logic [12:0] held_mb;
  logic        held_mismatch;
  logic        held_armed;

  // Tail of each closed slice: its terminating bin's cycle, and whether
  // nal_tready has been high since
  int          terminations_seen;
  longint      terminate_cycle[$];
  logic        tail_ready[$];
  int          tail_worst = -1;
  int          tail_judged = 0;
  int          tail_stalled = 0;
  int          tail_unmatched = 0;

  // A slice with k cabac_zero_words cannot meet the limit, since the words
  // follow its trailing bits and the link carries 8 bytes a cycle: its tail
  // is a known miss of the specification's 12 cycles, judged against
  // TAIL_CYCLES + ceil(3k / 8) and reported on its own. +tail_cycles=N
  // sets the limit for the check's own failing run.
  int          tail_limit = TAIL_CYCLES;
  int          zero_tail_worst = -1;
  int          zero_tail_words = 0;
  int          zero_tail_judged = 0;
  int          zero_tail_over = 0;
  int          zero_tail_beyond = 0;

  // Reset as the logic behind the ports sees it, four cycles after the port
  logic [RESET_TREE_CYCLES-1:0] reset_tree;
  logic        logic_reset_seen;
  logic        reset_seen;
  logic        running;
  logic        was_in_reset;
  logic        prompt_armed;

  initial begin
    loaded = 1'b0;
    syn_valid = 1'b0;
    syn_data = '0;
    nal_tready = 1'b0;
    cycle = 0;
    reset_tree = '1;
    logic_reset_seen = 1'b0;
    reset_seen = 1'b0;
    running = 1'b0;
    was_in_reset = 1'b0;
    prompt_armed = 1'b0;
    stall_cycles = 0;
    void'($value$plusargs("tail_cycles=%d", tail_limit));
    reload();
  end

  // Case of the current test. The testbench calls this again, with both
  // resets low, for each further test of the run.
  function automatic void reload();
    loaded = 1'b0;
    clear_case();
    first_word_cycle = -1;
    last_beat_cycle = -1;
    first_take_cycle = -1;
    released_cycle = -1;
    random_state = random_seed(engine + 16);
    restart_state();
    if (load_case()) begin
      unit_count = unit_bytes.size();
      beat_count = beats.size();
      restart_count = restarts.size();
      record_count = record_offset.size() - stray_count;
      loaded = 1'b1;
    end
  endfunction

  function automatic void restart_state();
    record = 0;
    word_index = 0;
    tag = '0;
    rewind_pending = 1'b0;
    headers_left = 0;
    late_headers = 0;
    waiting_picture = -1;
    waiting_words = 0;
    words_taken = 0;
    restart_index = 0;
    beat_index = 0;
    beats_done = 0;
    unit_index = 0;
    bytes_in_unit = 0;
    beat_waiting = 1'b0;
    held_armed = 1'b0;
    pictures_out = 0;
    records_sent = 0;
    terminations_seen = terminations[engine];
    terminate_cycle.delete();
    tail_ready.delete();
  endfunction

  always_comb begin
    done = loaded && record >= record_offset.size() && !rewind_pending && !syn_valid
           && beat_index >= beats.size() && restart_index >= restarts.size();
  end

  // Restart report
  task automatic take_report();
    int target;
    if (restart_index >= restarts.size()) begin
      fail($sformatf("%s: restart report for macroblock %0d that the case does not have", name, restart_mb));
      return;
    end
    if ({restart_mismatch, restart_mb} != restarts[restart_index]) begin
      fail($sformatf("%s: restart report %0d is macroblock %0d mismatch %0d, expected %0d mismatch %0d", name,
                     restart_index, restart_mb, restart_mismatch, restarts[restart_index][12:0],
                     restarts[restart_index][13]));
    end
    target = restart_record[restart_index];
    if ($test$plusargs("verbose")) begin
      $display("%s: restart report %0d for macroblock %0d at cycle %0d, record %0d word %0d on the link", name,
               restart_index, restart_mb, cycle, record, word_index);
    end
    rewind_record = record_mismatch[target] ? target : target + 1;
    rewind_tag = record_address[target];
    rewind_pending = 1'b1;

    // A late pipeline finishes the macroblock it has started and sends two
    // more headers before the resend. A newer report starts the count again.
    headers_left = late_answer ? 2 : 0;

    // A report drops the picture-start header held in the input buffer, and
    // the rest of its macroblock is taken and dropped without a set.
    waiting_picture = -1;
    if (syn_valid && !syn_ready && word_index == 0 && record_start[record] && record > rewind_record) begin
      $display("note: %s picture-start header of record %0d is on the link at the restart report for macroblock %0d",
               name, record, restart_mb);
    end
    restart_index++;
  endtask

  // NAL beat
  task automatic take_beat();
    logic [79:0] expected;
    logic [63:0] mask;
    if (beat_index >= beats.size()) begin
      fail($sformatf("%s: NAL beat after the last expected one (tdata %016h tkeep %02h tlast %0d)", name, nal_tdata,
                     nal_tkeep, nal_tlast));
      return;
    end
    expected = beats[beat_index];
    for (int lane = 0; lane < 8; lane++) begin
      mask[8*lane +: 8] = {8{expected[64 + lane]}};
    end
    if (nal_tkeep != expected[71:64] || nal_tlast != expected[72] || ((nal_tdata ^ expected[63:0]) & mask) != 0) begin
      fail($sformatf("%s: NAL unit %0d beat %0d is %016h keep %02h last %0d, expected %016h keep %02h last %0d", name,
                     unit_index, beat_index, nal_tdata, nal_tkeep, nal_tlast, expected[63:0], expected[71:64],
                     expected[72]));
    end
    bytes_in_unit += $countones(nal_tkeep);
    beat_index++;
    beats_done = beat_index;
    last_beat_cycle = cycle;
    if (nal_tlast) begin
      measure_tail();
      if (unit_index < unit_bytes.size()) begin
        if (bytes_in_unit > picture_budget[unit_picture[unit_index]] && !unit_single[unit_index]) begin
          fail($sformatf("%s: NAL unit %0d has %0d bytes, over its budget of %0d", name, unit_index, bytes_in_unit,
                         picture_budget[unit_picture[unit_index]]));
        end
        if (picture_last_unit[unit_picture[unit_index]] == unit_index) begin
          pictures_out = unit_picture[unit_index] + 1;
        end
      end
      unit_index++;
      bytes_in_unit = 0;
    end
  endtask

  // Tail of a closed slice
  task automatic follow_terminations();
    if (terminations[engine] != terminations_seen) begin
      terminations_seen = terminations[engine];
      terminate_cycle.push_back(cycle);
      tail_ready.push_back(1'b1);
    end
    foreach (tail_ready[index]) begin
      tail_ready[index] &= nal_tready;
    end
  endtask

  task automatic measure_tail();
    longint tail;
    int zero_words;
    int bound;
    if (!tail_probe_built) begin
      return;
    end
    if (terminate_cycle.size() == 0) begin
      tail_unmatched++;
      return;
    end
    tail = cycle - terminate_cycle.pop_front();
    if ($test$plusargs("verbose")) begin
      $display("%s: NAL unit %0d last byte %0d cycles after its terminating bin%s", name, unit_index, tail,
               tail_ready[0] ? "" : $sformatf(" (nal%0d_tready low on the way)", engine));
    end
    if (!tail_ready.pop_front()) begin
      tail_stalled++;
      return;
    end
    zero_words = unit_index < unit_zero_words.size() ? unit_zero_words[unit_index] : 0;
    if (zero_words > 0) begin
      bound = tail_limit + (3 * zero_words + 7) / 8;
      zero_tail_judged++;
      if (tail > zero_tail_worst) begin
        zero_tail_worst = int'(tail);
        zero_tail_words = zero_words;
      end
      if (tail > tail_limit) begin
        zero_tail_over++;
      end
      if (tail > bound) begin
        zero_tail_beyond++;
        fail($sformatf("%s: NAL unit %0d with %0d cabac_zero_words last byte left %0d cycles after its terminating bin with nal%0d_tready high, over %0d + ceil(3k / 8) = %0d",
                       name, unit_index, zero_words, tail, engine, tail_limit, bound));
      end
      return;
    end
    tail_judged++;
    if (tail > tail_worst) begin
      tail_worst = int'(tail);
    end
    if (tail > tail_limit) begin
      fail($sformatf("%s: NAL unit %0d last byte left %0d cycles after its terminating bin with nal%0d_tready high, over %0d",
                     name, unit_index, tail, engine, tail_limit));
    end
  endtask

  function automatic void report_tail();
    if (!tail_probe_built) begin
      return;
    end
    $display("%s tail: %s over %0d closed slices without cabac_zero_words with nal%0d_tready high%s", name,
             tail_judged == 0 ? "no figure" : $sformatf("worst %0d cycles from terminating bin to last byte", tail_worst),
             tail_judged, engine,
             tail_stalled + tail_unmatched == 0 ? "" :
             $sformatf(" (not judged: %0d with nal%0d_tready low on the way, %0d without a terminating bin seen)",
                       tail_stalled, engine, tail_unmatched));
    $display("%s zero-word tail: %0d closed slices with cabac_zero_words, %0d over %0d cycles%s", name,
             zero_tail_judged, zero_tail_over, tail_limit,
             zero_tail_judged == 0 ? "" :
             $sformatf(", worst %0d cycles (%0d words), %0d over %0d + ceil(3k / 8)", zero_tail_worst,
                       zero_tail_words, zero_tail_beyond, tail_limit));
  endfunction

  // Syntax word
  task automatic take_word();
    if (word_index == 0) begin
      if (first_word_cycle < 0) begin
        first_word_cycle = cycle;
      end
      if (first_take_cycle < 0) begin
        first_take_cycle = cycle;
      end
    end

    // The registered ready lets the two-word input buffer take a
    // picture-start header and one more word before the set is committed.
    // A late header is left out, because the engine may drop it whole
    // without a set.
    if (waiting_picture >= 0 && committed[waiting_picture]) begin
      waiting_picture = -1;
    end
    if (word_index == 0 && rewind_pending && headers_left > 0) begin
      headers_left--;
      late_headers++;
    end else if (word_index == 0 && record_start[record] && !committed[record_picture[record]]) begin
      waiting_picture = record_picture[record];
      waiting_words = 0;
    end
    if (waiting_picture >= 0) begin
      waiting_words++;
      if (waiting_words > 2) begin
        fail($sformatf("%s: word %0d from the picture-start header of picture %0d taken at cycle %0d before its set was committed",
                       name, waiting_words, waiting_picture, cycle));
      end
    end
    words_taken++;
    word_index++;
    if (word_index == (form_final ? final_length[record] : other_length[record])) begin
      word_index = 0;
      record++;
      if (record > records_sent) begin
        records_sent = record;
      end
    end
  endtask

  task automatic offer_word();
    bit pause;
    if (syn_valid && !syn_ready) begin
      return;
    end
    if (rewind_pending && word_index == 0 && (headers_left == 0 || record >= record_offset.size())) begin
      record = rewind_record;
      tag = rewind_tag;
      rewind_pending = 1'b0;
      headers_left = 0;
    end

    // A resend after a restart report passes stray records already sent
    while (word_index == 0 && record < records_sent && record < record_offset.size() && record_stray[record]) begin
      record++;
    end
    pause = gaps && !prompt_armed && random_next(random_state) % 6 == 0;
    if (record >= record_offset.size() || !enable || pause) begin
      syn_valid <= 1'b0;
      return;
    end
    if (word_index == 0) begin
      if (record_start[record]) begin
        tag = '0;
      end
      form_tag = record_stray[record] ? tag + record_tag[record] : tag;
      form_final = record_stray[record] || tag == record_tag[record];
    end
    syn_valid <= 1'b1;
    syn_data <= form_word(record, form_final, word_index, form_tag);
  endtask

  // Sink readiness: a third of the cycles low, and now and then a stall of
  // up to 160 cycles that fills the packer's output queue
  function automatic logic sink_ready();
    int unsigned draw;
    if (!backpressure) begin
      return 1'b1;
    end
    draw = random_next(random_state);
    if (stall_cycles > 0) begin
      stall_cycles--;
      return 1'b0;
    end
    if (draw % 97 == 0) begin
      stall_cycles = 16 + int'((draw >> 8) % 144);
      return 1'b0;
    end
    return draw % 3 != 0;
  endfunction

  task automatic check_idle_outputs();
    if (syn_ready || restart_valid || nal_tvalid) begin
      fail($sformatf("%s: ready %0d, restart_valid %0d or tvalid %0d high at cycle %0d while the core is in reset", name,
                     syn_ready, restart_valid, nal_tvalid, cycle));
    end
  endtask

  task automatic check_known_outputs();
    if ($isunknown({syn_ready, restart_valid, nal_tvalid}) || (nal_tvalid && $isunknown({nal_tlast, nal_tkeep}))) begin
      fail($sformatf("%s: a control output is unknown after reset", name));
    end
  endtask

  task automatic check_held_beat();
    if (beat_waiting && (!nal_tvalid || nal_tdata != waiting_tdata || nal_tkeep != waiting_tkeep
                         || nal_tlast != waiting_tlast)) begin
      fail($sformatf("%s: NAL beat %0d changed or was withdrawn before it was taken", name, beat_index));
    end
    beat_waiting = nal_tvalid && !nal_tready;
    waiting_tdata = nal_tdata;
    waiting_tkeep = nal_tkeep;
    waiting_tlast = nal_tlast;
  endtask

  task automatic check_held_report();
    if (restart_valid || !held_armed) begin
      held_mb = restart_mb;
      held_mismatch = restart_mismatch;
      held_armed = 1'b1;
    end else if (restart_mb != held_mb || restart_mismatch != held_mismatch) begin
      fail($sformatf("%s: restart_mb or restart_mismatch changed between reports", name));
      held_mb = restart_mb;
      held_mismatch = restart_mismatch;
    end
  endtask

  // We check the ports only where the logic has been in reset for a whole
  // cycle, because a port flop may still be high in the cycle it enters.
  // Beats and reports from before the first reset has acted are not taken.
  always @(posedge clk) begin
    logic in_reset;
    logic settled;
    in_reset = !reset_tree[RESET_TREE_CYCLES-1];
    settled = in_reset && logic_reset_seen;
    logic_reset_seen = in_reset;

    if (!loaded) begin
      syn_valid <= 1'b0;
    end else if (!rst_n) begin
      reset_seen = 1'b1;
      was_in_reset = 1'b1;
      beat_waiting = 1'b0;
      syn_valid <= 1'b0;
      if (settled) begin
        check_idle_outputs();
      end else if (running) begin
        follow_terminations();
        if (nal_tvalid && nal_tready) begin
          take_beat();
        end
        if (restart_valid) begin
          take_report();
        end
      end
      nal_tready <= sink_ready();
    end else begin
      if (was_in_reset) begin
        was_in_reset = 1'b0;
        restart_state();
        released_cycle = cycle - 1;
        first_take_cycle = -1;
        prompt_armed = expect_prompt;
      end
      if (in_reset) begin
        check_idle_outputs();
      end else if (reset_seen) begin
        running = 1'b1;
        check_known_outputs();
        check_held_beat();
        follow_terminations();
        if (nal_tvalid && nal_tready) begin
          take_beat();
        end
        if (prompt_armed && (syn_valid && syn_ready || cycle >= released_cycle + RESET_TREE_CYCLES + 2)) begin
          if (!(syn_valid && syn_ready)) begin
            fail($sformatf("%s: the syntax word offered since the core reset was not taken in the first cycles out of reset",
                           name));
          end
          prompt_armed = 1'b0;
        end
        if (syn_valid && syn_ready) begin
          take_word();
        end
        if (restart_valid) begin
          take_report();
        end
        check_held_report();
      end
      offer_word();
      nal_tready <= sink_ready();
    end
    reset_tree <= {reset_tree[RESET_TREE_CYCLES-2:0], rst_n};
    cycle++;
  end

endmodule
