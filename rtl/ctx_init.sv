// Shared context initializer and init table.
// The table holds the (m, n) pairs of four init sets, 59 words of eight pairs
// each. One engine at a time gets the table for a whole reinitialization: we
// read one word a cycle, turn its eight pairs into states at the engine's QP,
// and hand them to that engine's context store two cycles later. A firmware
// write waits for a free cycle and goes ahead of a waiting engine.
module ctx_init (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       reinit_req,
  input  logic [1:0][5:0]  reinit_qp,
  input  logic [1:0][1:0]  reinit_set,
  output logic [1:0]       init_write,
  output logic [5:0]       init_word,
  output logic [55:0]      init_states,
  output logic [1:0]       reinit_done,

  input  logic             table_write_request,
  input  logic [7:0]       table_write_address,
  input  logic [127:0]     table_write_data,
  output logic             table_write_acknowledge
);

  localparam int LastWord = 58;

  typedef enum logic [1:0] {
    Idle,
    Reading,
    Draining
  } phase_t;

  phase_t       phase;
  logic         engine;
  logic         last_served;
  logic [5:0]   read_word;
  logic [5:0]   qp;
  logic [1:0]   table_set;

  logic         lanes_valid;
  logic [5:0]   lanes_word;
  logic         result_valid;

  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_read_data;

  logic         firmware_pending;
  logic [1:0]   waiting;
  logic         grant_valid;
  logic         grant_engine;

  // Arbitration at a free cycle
  assign firmware_pending = table_write_request && !table_write_acknowledge;
  assign waiting          = reinit_req;
  assign grant_valid      = (phase == Idle) && !firmware_pending && (waiting != 2'b00);

  always_comb begin
    if (waiting == 2'b11) begin
      grant_engine = !last_served;
    end else begin
      grant_engine = waiting[1];
    end
  end

  // Table port
  // The table takes no write while the core is in reset, so INIT_WRITE waits for the core
  assign table_write   = rst_n && (phase == Idle) && firmware_pending;
  assign table_enable  = table_write || (phase == Reading);
  assign table_address = table_write ? table_write_address : {table_set, read_word};

  sram_256x128 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Firmware handshake, four phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_acknowledge <= 1'b0;
    end else if (table_write) begin
      table_write_acknowledge <= 1'b1;
    end else if (!table_write_request) begin
      table_write_acknowledge <= 1'b0;
    end
  end

  // Word sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= Idle;
      engine      <= 1'b0;
      last_served <= 1'b1;
      read_word   <= 6'd0;
      qp          <= 6'd0;
      table_set   <= 2'd0;
    end else begin
      case (phase)
        Idle: begin
          if (grant_valid) begin
            phase       <= Reading;
            engine      <= grant_engine;
            last_served <= grant_engine;
            read_word   <= 6'd0;
            qp          <= reinit_qp[grant_engine];
            table_set   <= reinit_set[grant_engine];
          end
        end
        Reading: begin
          if (read_word == 6'(LastWord)) begin
            phase <= Draining;
          end else begin
            read_word <= read_word + 6'd1;
          end
        end
        default: begin
          if (reinit_done[engine]) begin
            phase <= Idle;
          end
        end
      endcase
    end
  end

  // Read data arrives one cycle after its address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_valid <= 1'b0;
      lanes_word  <= 6'd0;
    end else begin
      lanes_valid <= (phase == Reading);
      lanes_word  <= read_word;
    end
  end

  // Eight multiply-and-clip lanes, ITU-T H.264, 9.3.1.1
  logic [55:0] lane_states;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic signed [7:0]  slope;
    logic signed [7:0]  offset;
    logic signed [14:0] product;
    logic signed [10:0] sum;
    logic [6:0]         pre_state;

    assign slope   = table_read_data[16*lane+15 -: 8];
    assign offset  = table_read_data[16*lane+7 -: 8];
    assign product = slope * $signed({1'b0, qp});
    assign sum     = 11'(product >>> 4) + 11'(offset);

    always_comb begin
      if (sum < 11'sd1) begin
        pre_state = 7'd1;
      end else if (sum > 11'sd126) begin
        pre_state = 7'd126;
      end else begin
        pre_state = sum[6:0];
      end
    end

    // State as {valMPS, pStateIdx}
    always_comb begin
      if (pre_state <= 7'd63) begin
        lane_states[7*lane+6 -: 7] = {1'b0, 6'(7'd63 - pre_state)};
      end else begin
        lane_states[7*lane+6 -: 7] = {1'b1, 6'(pre_state - 7'd64)};
      end
    end
  end

  // Results to the context store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      init_write   <= 2'b00;
      init_word    <= 6'd0;
      init_states  <= 56'd0;
      reinit_done  <= 2'b00;
    end else begin
      result_valid <= lanes_valid;
      init_write   <= lanes_valid ? (engine ? 2'b10 : 2'b01) : 2'b00;
      init_word    <= lanes_word;
      init_states  <= lane_states;
      reinit_done  <= (result_valid && !lanes_valid) ? (engine ? 2'b10 : 2'b01) : 2'b00;
    end
  end

endmodule
