// Register map, case files and verdict of the cabac_top testbench
`timescale 1ns/1ps
package cabac_tb_pkg;

  // Register map
  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h00C;
  localparam logic [11:0] INIT_ADDR_ADDRESS  = 12'h040;
  localparam logic [11:0] INIT_DATA_ADDRESS  = 12'h044;
  localparam logic [11:0] INIT_WRITE_ADDRESS = 12'h054;
  localparam logic [31:0] ID_VALUE           = 32'h5243_4142;

  localparam logic [11:0] BUDGET_OFFSET       = 12'h00;
  localparam logic [11:0] PARAMS_OFFSET       = 12'h04;
  localparam logic [11:0] TEMPLATE_LEN_OFFSET = 12'h08;
  localparam logic [11:0] TEMPLATE_A_OFFSET   = 12'h0C;
  localparam logic [11:0] TEMPLATE_B_OFFSET   = 12'h1C;
  localparam logic [11:0] COMMIT_OFFSET       = 12'h20;

  // Field positions
  localparam int STATUS_HAS_SET    = 0;
  localparam int STATUS_ACTIVE_SET = 1;
  localparam int STATUS_COMMITTED  = 2;
  localparam int STATUS_WAITING    = 4;
  localparam int STATUS_CORE_RESET = 5;
  localparam int ERROR_OVERSIZE        = 0;
  localparam int ERROR_WORD_COUNT      = 1;
  localparam int ERROR_REPLAY_ORDER    = 2;
  localparam int ERROR_COMMIT_REJECTED = 3;

  // Limits of the specification
  localparam int BUDGET_MIN         = 704;
  localparam int BUDGET_MAX         = 1500;
  localparam int TABLE_SETS         = 4;
  localparam int TABLE_WORDS        = 59;
  localparam int CORE_RESET_CYCLES  = 8;
  localparam int CTRL_RESET_CYCLES  = 4;
  localparam int RESET_TREE_CYCLES  = 4;
  localparam int MAX_PICTURES       = 64;
  localparam int META_LINES         = 12;

  // Throughput goals, judged on the workload run. The peak is two
  // context-coded bins a cycle at 850 MHz.
  localparam real MACROBLOCKS_PER_S_GOAL   = 983_040.0;
  localparam real PEAK_CTX_BINS_PER_S_GOAL = 1.7e9;

  // An INIT_WRITE waits at most for the reinitialization in progress (59
  // words), so we allow that and the crossing to the core and back.
  localparam int INIT_WRITE_WAIT    = 96;

  // Last byte of a closed slice after its terminating bin, nalN_tready high
  localparam int TAIL_CYCLES        = 12;

  // Terminating bins seen by the tail probe inside the engines' coders. Only
  // the tail check builds the probe in, never the sign-off bench.
  bit tail_probe_built = 1'b0;
  int terminate_probes = 0;
  int terminations [2] = '{0, 0};

  function automatic logic [11:0] status_address(int stream);
    return 12'h020 + 12'(16 * stream);
  endfunction

  function automatic logic [11:0] error_address(int stream);
    return 12'h024 + 12'(16 * stream);
  endfunction

  function automatic logic [11:0] count_address(int stream);
    return 12'h028 + 12'(16 * stream);
  endfunction

  function automatic logic [11:0] bins_address(int stream);
    return 12'h02C + 12'(16 * stream);
  endfunction

  function automatic logic [11:0] set_address(int stream, int set, logic [11:0] offset);
    return 12'h100 + 12'(256 * stream) + 12'(64 * set) + offset;
  endfunction

  function automatic int stored_budget(int value);
    if (value < BUDGET_MIN) begin
      return BUDGET_MIN;
    end
    if (value > BUDGET_MAX) begin
      return BUDGET_MAX;
    end
    return value;
  endfunction

  // Verdict
  int failures = 0;
  int failure_limit = 12;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
  endfunction

  // Run settings shared by every part of the bench. A run codes the case of
  // each test in a list such as +test=replay,stray,repeat in turn, each
  // after both resets, because the sign-off command allows twelve runs.
  string tests [$];
  int    test_step = 0;

  function automatic void read_tests();
    string list;
    int first;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  function automatic string test_name();
    if (tests.size() == 0) begin
      read_tests();
    end
    return tests[test_step];
  endfunction

  function automatic int test_count();
    if (tests.size() == 0) begin
      read_tests();
    end
    return tests.size();
  endfunction

  function automatic string case_of(string test);
    case (test)
      "backpressure", "registers": return "small_budget";
      "reset_core", "reset_ctrl", "reset_both": return "reset";
      "replay_late": return "replay";
      "review_late": return "review";
      "small_budget_late": return "small_budget";
      default: return test;
    endcase
  endfunction

  // Runs that share a case swap its streams between the engines, so that
  // each engine codes both of them.
  function automatic int stream_file(int engine);
    string test;
    test = test_name();
    return (test == "small_budget" || test == "reset_both") ? 1 - engine : engine;
  endfunction

  function automatic string case_folder();
    string root;
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    return {root, "/", case_of(test_name())};
  endfunction

  // Each part of the bench draws from its own generator, so that runs repeat
  // whatever order the simulator gives to processes.
  function automatic int unsigned random_next(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_seed(int stream);
    int unsigned seed;
    string test;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test = test_name();
    for (int index = 0; index < test.len(); index++) begin
      seed = seed * 31 + int'(test[index]);
    end
    return (seed * 32'h9E37_79B9) ^ (32'h85EB_CA6B * (stream + 1)) ^ 32'h2545_F491;
  endfunction

  // Hex files: one value a line, hex digits only, no wider than the line
  function automatic bit read_hex(string path, int width, ref logic [127:0] lines[$]);
    int handle;
    string text;
    string digits;
    logic [127:0] value;
    lines.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(text, handle) > 0) begin
      digits = "";
      for (int index = 0; index < text.len(); index++) begin
        if (text[index] != " " && text[index] != "\n" && text[index] != "\r" && text[index] != "\t") begin
          digits = {digits, text.substr(index, index)};
        end
      end
      if (digits.len() == 0) begin
        continue;
      end
      value = '0;
      for (int index = 0; index < digits.len(); index++) begin
        byte character;
        logic [3:0] nibble;
        character = digits[index];
        if (character >= "0" && character <= "9") begin
          nibble = 4'(character - "0");
        end else if (character >= "a" && character <= "f") begin
          nibble = 4'(character - "a" + 10);
        end else if (character >= "A" && character <= "F") begin
          nibble = 4'(character - "A" + 10);
        end else begin
          fail($sformatf("%s line %0d does not parse: %s", path, lines.size() + 1, digits));
          $fclose(handle);
          return 0;
        end
        value = {value[123:0], nibble};
      end
      if (digits.len() > (width + 3) / 4 || (width < 128 && (value >> width) != 0)) begin
        fail($sformatf("%s line %0d is wider than %0d bits", path, lines.size() + 1, width));
        $fclose(handle);
        return 0;
      end
      lines.push_back(value);
    end
    $fclose(handle);
    return 1;
  endfunction

endpackage
