// Three-beat output queue of a NAL link; entry 0 drives the AXI4-Stream ports
module packer_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_keep,
  input  logic        push_last,
  output logic [2:0]  occupied,
  output logic        nal_tvalid,
  input  logic        nal_tready,
  output logic [63:0] nal_tdata,
  output logic [7:0]  nal_tkeep,
  output logic        nal_tlast
);

  logic [63:0] data [3];
  logic [7:0]  keep [3];
  logic        last [3];
  logic        pop;
  logic [2:0]  after_pop;
  logic [2:0]  push_slot;

  assign pop = occupied[0] && nal_tready;
  assign after_pop = pop ? {1'b0, occupied[2:1]} : occupied;
  assign push_slot = push ? (~after_pop & {after_pop[1:0], 1'b1}) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        data[i] <= 64'd0;
        keep[i] <= 8'd0;
        last[i] <= 1'b0;
      end
    end else begin
      occupied <= after_pop | push_slot;

      if (push_slot[0]) begin
        data[0] <= push_data;
        keep[0] <= push_keep;
        last[0] <= push_last;
      end else if (pop) begin
        data[0] <= data[1];
        keep[0] <= keep[1];
        last[0] <= last[1];
      end

      if (push_slot[1]) begin
        data[1] <= push_data;
        keep[1] <= push_keep;
        last[1] <= push_last;
      end else if (pop) begin
        data[1] <= data[2];
        keep[1] <= keep[2];
        last[1] <= last[2];
      end

      if (push_slot[2]) begin
        data[2] <= push_data;
        keep[2] <= push_keep;
        last[2] <= push_last;
      end
    end
  end

  assign nal_tvalid = occupied[0];
  assign nal_tdata = data[0];
  assign nal_tkeep = keep[0];
  assign nal_tlast = last[0];

endmodule
