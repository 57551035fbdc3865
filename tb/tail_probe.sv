// Tail probe, built only by the tail check (make check-tail)

// Terminating bins (end_of_slice_flag = 1) of one engine's coder, counted in
// the middle of the cycle before the edge that takes them. The probe is bound
// into bac, so it reaches inside the design and must stay out of the sign-off
// bench's file list.
module terminate_probe
  import cabac_tb_pkg::*;
(
  input logic       clk,
  input logic       command_terminate,
  input logic [2:0] coder_cmd
);

  localparam logic [2:0] CMD_TERMINATE_1 = 3'd2;

  int engine = -1;

  string path = $sformatf("%m");

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // %m may name a block inside the probe as well.
  initial begin
    for (int index = 0; index < 2; index++) begin
      if (contains({path, "."}, $sformatf("cabac_top_tb.dut.u_engine%0d.u_bac.tail_probe.", index))) begin
        engine = index;
      end
    end
    if (engine >= 0) begin
      terminate_probes++;
    end else begin
      $display("note: terminating-bin probe %s is outside the engines and counts nothing", path);
    end
  end

  always @(negedge clk) begin
    if (engine >= 0 && command_terminate && coder_cmd == CMD_TERMINATE_1) begin
      terminations[engine]++;
    end
  end

endmodule

// Marks the build as one with the probe. A build whose design has no bac
// (a netlist) then fails every run instead of leaving the tail out.
module tail_probe_mark;

  initial begin
    cabac_tb_pkg::tail_probe_built = 1'b1;
  end

endmodule

bind cabac_top_tb tail_probe_mark tail_probe_mark ();

bind bac terminate_probe tail_probe (
  .clk               (clk),
  .command_terminate (command_terminate),
  .coder_cmd         (coder_cmd)
);
