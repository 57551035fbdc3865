// AXI4-Lite register file on clk_ctrl.
// Each stream has two configuration sets that firmware fills and commits; the
// engine takes them in turn and keeps its own copy, so a set here is only
// writable while it is neither committed nor in use. Engine status and counters
// come from clk_core and are sampled at our edges, which are timed as
// synchronous with theirs.
module regs (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          axil_awvalid,
  output logic                          axil_awready,
  input  logic [11:0]                   axil_awaddr,
  input  logic                          axil_wvalid,
  output logic                          axil_wready,
  input  logic [31:0]                   axil_wdata,
  input  logic [3:0]                    axil_wstrb,
  output logic                          axil_bvalid,
  input  logic                          axil_bready,
  output logic [1:0]                    axil_bresp,
  input  logic                          axil_arvalid,
  output logic                          axil_arready,
  input  logic [11:0]                   axil_araddr,
  output logic                          axil_rvalid,
  input  logic                          axil_rready,
  output logic [31:0]                   axil_rdata,
  output logic [1:0]                    axil_rresp,
  output logic                          irq,

  output logic [3:0]                    committed,
  output cabac_pkg::config_set_t [3:0]  config_sets,
  input  logic [1:0]                    has_set,
  input  logic [1:0]                    active_set,
  input  logic [1:0]                    waiting,
  input  logic [1:0][2:0]               error_toggle,
  input  logic [1:0][15:0]              slice_count,
  input  logic [1:0][15:0]              restart_count,
  input  logic [1:0][31:0]              bin_count,
  input  logic                          core_in_reset,

  output logic                          table_write_request,
  output logic [7:0]                    table_write_address,
  output logic [127:0]                  table_write_data,
  input  logic                          table_write_acknowledge
);

  import cabac_pkg::*;

  localparam logic [31:0] Identity     = 32'h5243_4142;
  localparam logic [10:0] BudgetLowest = 11'd704;
  localparam logic [10:0] BudgetHighest = 11'd1500;

  // Write channel
  logic        address_held;
  logic        data_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        table_busy;
  logic        table_finishing;

  // No handshake while our logic is in reset
  assign axil_awready = rst_n && !address_held;
  assign axil_wready  = rst_n && !data_held;
  assign axil_bresp   = 2'b00;
  assign axil_rresp   = 2'b00;
  assign write_fire   = address_held && data_held && !axil_bvalid && !table_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      write_address <= 12'd0;
      write_data    <= 32'd0;
      write_strobe  <= 4'd0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        address_held  <= 1'b1;
        write_address <= axil_awaddr;
      end else if (write_fire) begin
        address_held <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        data_held    <= 1'b1;
        write_data   <= axil_wdata;
        write_strobe <= axil_wstrb;
      end else if (write_fire) begin
        data_held <= 1'b0;
      end
    end
  end

  // Write decode
  logic [31:0] strobe_mask;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [1:0]  write_error;
  logic        write_table_address;
  logic [3:0]  write_table_data;
  logic        write_table;
  logic [3:0]  write_set;
  logic [3:0]  set_index;
  logic        set_space;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign set_space   = (write_address[11:8] == 4'h1 || write_address[11:8] == 4'h2) && !write_address[7];
  assign set_index   = write_address[5:2];

  always_comb begin
    write_irq_status    = write_fire && (write_address == 12'h008);
    write_irq_enable    = write_fire && (write_address == 12'h00C);
    write_error[0]      = write_fire && (write_address == 12'h024);
    write_error[1]      = write_fire && (write_address == 12'h034);
    write_table_address = write_fire && (write_address == 12'h040);
    for (int word = 0; word < 4; word++) begin
      write_table_data[word] = write_fire && (write_address == 12'h044 + 12'(4 * word));
    end
    write_table = write_fire && (write_address == 12'h054);
    for (int set = 0; set < 4; set++) begin
      write_set[set] = write_fire && set_space
                       && (write_address[9] == set[1]) && (write_address[6] == set[0])
                       && (set_index <= 4'd8);
    end
  end

  // Set ownership
  logic [3:0] in_use;
  logic [3:0] writable;
  logic [3:0] in_use_before;
  logic [3:0] set_freed;

  for (genvar set = 0; set < 4; set++) begin : g_owner
    assign in_use[set]   = has_set[set / 2] && (active_set[set / 2] == 1'(set % 2));
    assign writable[set] = !committed[set] && !in_use[set];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_before <= 4'd0;
    end else begin
      in_use_before <= in_use;
    end
  end

  assign set_freed = in_use_before & ~in_use;

  // Configuration sets
  logic [3:0] set_rejected;

  for (genvar set = 0; set < 4; set++) begin : g_set
    logic [31:0] current;
    logic [31:0] merged;
    logic        commit_write;
    logic [10:0] budget_written;

    assign commit_write = write_set[set] && (set_index == 4'd8);
    assign set_rejected[set] = write_set[set] && !writable[set]
                               && (!commit_write || (write_data[0] && write_strobe[0]));

    always_comb begin
      case (set_index)
        4'd0:    current = {21'd0, config_sets[set].budget};
        4'd1:    current = {config_sets[set].nal_header, config_sets[set].num_ref_minus1,
                            2'd0, config_sets[set].init_set, 2'd0, config_sets[set].pic_init_qp,
                            2'd0, config_sets[set].slice_qp};
        4'd2:    current = {18'd0, config_sets[set].template_b_bits, config_sets[set].template_a_bits};
        4'd3:    current = config_sets[set].template_a[127:96];
        4'd4:    current = config_sets[set].template_a[95:64];
        4'd5:    current = config_sets[set].template_a[63:32];
        4'd6:    current = config_sets[set].template_a[31:0];
        default: current = config_sets[set].template_b;
      endcase
    end

    assign merged = (current & ~strobe_mask) | (write_data & strobe_mask);

    // Budgets outside the accepted range are stored at its ends
    always_comb begin
      if (merged[10:0] < BudgetLowest) begin
        budget_written = BudgetLowest;
      end else if (merged[10:0] > BudgetHighest) begin
        budget_written = BudgetHighest;
      end else begin
        budget_written = merged[10:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        config_sets[set] <= '0;
        committed[set]   <= 1'b0;
      end else begin
        if (write_set[set] && writable[set]) begin
          case (set_index)
            4'd0: config_sets[set].budget <= budget_written;
            4'd1: begin
              config_sets[set].slice_qp       <= merged[5:0];
              config_sets[set].pic_init_qp    <= merged[13:8];
              config_sets[set].init_set       <= merged[17:16];
              config_sets[set].num_ref_minus1 <= merged[23:20];
              config_sets[set].nal_header     <= merged[31:24];
            end
            4'd2: begin
              config_sets[set].template_a_bits <= merged[7:0];
              config_sets[set].template_b_bits <= merged[13:8];
            end
            4'd3: config_sets[set].template_a[127:96] <= merged;
            4'd4: config_sets[set].template_a[95:64]  <= merged;
            4'd5: config_sets[set].template_a[63:32]  <= merged;
            4'd6: config_sets[set].template_a[31:0]   <= merged;
            4'd7: config_sets[set].template_b         <= merged;
            default: committed[set] <= write_data[0] && write_strobe[0];
          endcase
        end else if (in_use[set]) begin
          committed[set] <= 1'b0;
        end
      end
    end
  end

  // Error events from the engines
  logic             sampling;
  logic [1:0][2:0]  toggle_seen;
  logic [1:0][3:0]  error_event;
  logic [1:0][3:0]  errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampling    <= 1'b0;
      toggle_seen <= '0;
    end else begin
      sampling    <= 1'b1;
      toggle_seen <= error_toggle;
    end
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_error
    assign error_event[stream][2:0] = (sampling && !core_in_reset)
                                      ? (error_toggle[stream] ^ toggle_seen[stream]) : 3'd0;
    assign error_event[stream][3]   = set_rejected[2 * stream] || set_rejected[2 * stream + 1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        errors[stream] <= 4'd0;
      end else begin
        errors[stream] <= (write_error[stream] ? (errors[stream] & ~(write_data[3:0] & strobe_mask[3:0]))
                                               : errors[stream])
                          | error_event[stream];
      end
    end
  end

  // Interrupt
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_event;

  assign irq_event = {|error_event[1], |error_event[0],
                      set_freed[3] || set_freed[2], set_freed[1] || set_freed[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (write_irq_status ? (irq_status & ~(write_data[3:0] & strobe_mask[3:0])) : irq_status)
                    | irq_event;
      if (write_irq_enable) begin
        irq_enable <= (irq_enable & ~strobe_mask[3:0]) | (write_data[3:0] & strobe_mask[3:0]);
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Init-table write, four-phase towards clk_core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_address <= 8'd0;
      table_write_data    <= 128'd0;
    end else begin
      if (write_table_address) begin
        table_write_address <= (table_write_address & ~strobe_mask[7:0]) | (write_data[7:0] & strobe_mask[7:0]);
      end
      for (int word = 0; word < 4; word++) begin
        if (write_table_data[word]) begin
          table_write_data[32*word +: 32] <= (table_write_data[32*word +: 32] & ~strobe_mask)
                                             | (write_data & strobe_mask);
        end
      end
    end
  end

  assign table_busy      = table_write_request || table_finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_request <= 1'b0;
      table_finishing     <= 1'b0;
    end else if (write_table) begin
      table_write_request <= 1'b1;
    end else if (table_write_request && table_write_acknowledge) begin
      table_write_request <= 1'b0;
      table_finishing     <= 1'b1;
    end else if (table_finishing && !table_write_acknowledge && !core_in_reset) begin
      table_finishing <= 1'b0;
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bvalid <= 1'b0;
    end else if ((write_fire && !write_table) || (table_finishing && !table_write_acknowledge && !core_in_reset)) begin
      axil_bvalid <= 1'b1;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // Read channel
  logic [31:0] read_value;
  logic [1:0]  read_stream;
  logic [1:0]  read_set;

  assign axil_arready = rst_n && !axil_rvalid;
  assign read_stream  = axil_araddr[4] ? 2'd1 : 2'd0;

  always_comb begin
    read_set = {axil_araddr[9], axil_araddr[6]};
    read_value = 32'd0;
    case (axil_araddr)
      12'h000: read_value = Identity;
      12'h008: read_value = {28'd0, irq_status};
      12'h00C: read_value = {28'd0, irq_enable};
      12'h020, 12'h030: read_value = {26'd0, core_in_reset, waiting[read_stream[0]],
                                       committed[2 * read_stream + 1], committed[2 * read_stream],
                                       active_set[read_stream[0]], has_set[read_stream[0]]};
      12'h024, 12'h034: read_value = {28'd0, errors[read_stream[0]]};
      12'h028, 12'h038: read_value = {restart_count[read_stream[0]], slice_count[read_stream[0]]};
      12'h02C, 12'h03C: read_value = bin_count[read_stream[0]];
      12'h040: read_value = {24'd0, table_write_address};
      12'h044: read_value = table_write_data[31:0];
      12'h048: read_value = table_write_data[63:32];
      12'h04C: read_value = table_write_data[95:64];
      12'h050: read_value = table_write_data[127:96];
      default: begin
        if ((axil_araddr[11:8] == 4'h1 || axil_araddr[11:8] == 4'h2) && !axil_araddr[7]
            && axil_araddr[1:0] == 2'b00) begin
          case (axil_araddr[5:2])
            4'd0: read_value = {21'd0, config_sets[read_set].budget};
            4'd1: read_value = {config_sets[read_set].nal_header, config_sets[read_set].num_ref_minus1,
                                2'd0, config_sets[read_set].init_set, 2'd0, config_sets[read_set].pic_init_qp,
                                2'd0, config_sets[read_set].slice_qp};
            4'd2: read_value = {18'd0, config_sets[read_set].template_b_bits, config_sets[read_set].template_a_bits};
            4'd3: read_value = config_sets[read_set].template_a[127:96];
            4'd4: read_value = config_sets[read_set].template_a[95:64];
            4'd5: read_value = config_sets[read_set].template_a[63:32];
            4'd6: read_value = config_sets[read_set].template_a[31:0];
            4'd7: read_value = config_sets[read_set].template_b;
            4'd8: read_value = {30'd0, in_use[read_set], committed[read_set]};
            default: read_value = 32'd0;
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
      axil_rdata  <= 32'd0;
    end else if (axil_arvalid && axil_arready) begin
      axil_rvalid <= 1'b1;
      axil_rdata  <= read_value;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

endmodule
