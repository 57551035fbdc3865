// One staging buffer of 64 coefficient levels and their significance bits
module coef_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              write_enable,
  input  logic [3:0]        write_word,
  input  logic [63:0]       write_data,
  output logic [63:0][15:0] levels,
  output logic [63:0]       significant
);

  // Every word's gate is held open during reset, and the shared data is forced
  // to zero then, so one gate per data bit resets all sixteen words.
  logic [63:0] word_data;
  logic [3:0]  word_significant;

  assign word_data = write_data & {64{rst_n}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign word_significant[lane] = |word_data[16*lane +: 16];
  end

  // Gated words
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic        word_clock;
    logic [63:0] word_levels;
    logic [3:0]  word_flags;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((write_enable && write_word == 4'(word)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_levels <= word_data;
      word_flags <= word_significant;
    end

    assign levels[4*word +: 4] = word_levels;
    assign significant[4*word +: 4] = word_flags;
  end

endmodule
