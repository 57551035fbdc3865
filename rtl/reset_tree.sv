// Synchronous reset pipeline behind a reset port
module reset_tree #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Flop 0 registers the port and flops 1 to STAGES carry it to the loads.
  // They pass the port's level on, so they need no reset input, and the flow
  // may duplicate any of them to build the fan-out.
  logic [STAGES:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-1:0], reset_n_in};
  end

  assign reset_n_out = stage[STAGES];

endmodule
