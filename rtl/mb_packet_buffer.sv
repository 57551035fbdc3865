// Two-entry bin packet buffer, so that both valid and ready leave from flops
module mb_packet_buffer #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;

  assign in_ready = !spare_valid;
  assign take = in_valid && in_ready;

  // A packet arriving while the output stalls waits in the spare entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid <= spare_valid || take;
        out_data <= spare_valid ? spare_data : in_data;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
        spare_data <= in_data;
      end
    end
  end

endmodule
