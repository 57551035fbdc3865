// Shift-mode testbench of the cabac_top netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // clk_core runs at 10 ns and clk_ctrl at half its rate. Each chain takes a new bit on the falling
  // edge of its own clock, and scan_out is sampled at that moment too, before the new bit is applied.
  localparam time CORE_HALF = 5ns;
  localparam time CTRL_HALF = 10ns;

  logic        clk_core = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [31:0] ctrl_chains;
  int          samples;
  int          trace;

  // Functional inputs are left open on purpose: their X must not reach any chain.
  cabac_top dut (
    .clk_core   (clk_core),
    .clk_ctrl   (clk_ctrl),
    .rst_core_n (1'b0),
    .rst_ctrl_n (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #CORE_HALF clk_core = ~clk_core;
  always #CTRL_HALF clk_ctrl = ~clk_ctrl;

  task automatic shift(input logic [31:0] chains, input string domain, input int seed);
    int unsigned state;
    logic [31:0] pattern;
    state = seed;
    for (int sample = 0; sample < samples; sample++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern = state;
      $fdisplay(trace, "%s %0d %b %b", domain, sample, pattern & chains, scan_out & chains);
      scan_in = (scan_in & ~chains) | (pattern & chains);
      if (domain == "clk_core") begin
        @(posedge clk_core);
        @(negedge clk_core);
      end else begin
        @(posedge clk_ctrl);
        @(negedge clk_ctrl);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("ctrl_chains=%h", ctrl_chains) || !$value$plusargs("samples=%d", samples)) begin
      $fatal(1, "scan shift bench: +ctrl_chains=<hex> and +samples=<n> are required");
    end
    trace = $fopen("shift.txt", "w");
    fork
      shift(~ctrl_chains, "clk_core", 32'h2545f491);
      shift(ctrl_chains, "clk_ctrl", 32'h6b8b4567);
    join
    $fclose(trace);
    $display("scan shift bench: %0d samples a chain", samples);
    $finish;
  end

endmodule
