// Behavioural model of the ICGx1_ASAP7_75t_R clock gate for the four-state reset check
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // Enable latch, open while CLK is low
  logic open;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open = ENA || SE;
    end
  end

  // Only a latch known to be open passes the clock. An unknown enable would
  // give a 0-to-X edge, which the simulator takes as a rising edge that loads
  // every register behind the gate. We drop that edge and count the enable,
  // so that a register the gate never opens for stays unknown.
  assign GCLK = CLK && (open === 1'b1);

  initial begin
    xprop_tb.gate_count++;
  end

  always @(posedge CLK) begin
    if (xprop_tb.core_checking && $isunknown(open)) begin
      xprop_tb.gate_unknown_edges++;
    end
  end

endmodule
