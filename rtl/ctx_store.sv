// Context store of one engine: two register-file banks of 59 words of eight states, with a
// live and a dirty bit per word in flops. The word of bin n+1 is read from both banks while
// bin n codes, and bin n's merged word is written at the end of that cycle, whole into the
// other bank on the first write after a checkpoint and masked into the live bank after that.
// When bin n+1 reads the word that bin n writes, the merged word and its new live bit reach
// bin n+1 through the forward register, whichever of the eight states it uses.
module ctx_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctx_read,
  input  logic [8:0]  ctx_read_index,
  output logic [6:0]  ctx_state,
  input  logic        ctx_update,
  input  logic [6:0]  ctx_update_state,

  input  logic        ctx_checkpoint,
  input  logic        ctx_restore,
  input  logic        ctx_reinit,
  input  logic [5:0]  ctx_reinit_qp,
  input  logic [1:0]  ctx_reinit_set,
  output logic        ctx_reinit_done,

  output logic        reinit_req,
  output logic [5:0]  reinit_qp,
  output logic [1:0]  reinit_set,
  input  logic        init_write,
  input  logic [5:0]  init_word,
  input  logic [55:0] init_states,
  input  logic        reinit_done
);

  localparam int WORDS = 59;

  logic [WORDS-1:0] live;
  logic [WORDS-1:0] dirty;

  // Word of the bin at the coder, registered at its read
  logic [5:0]  code_word;
  logic [2:0]  code_slot;
  logic        code_live;
  logic        code_dirty;
  logic        forward_valid;
  logic [55:0] forward_word;

  logic [5:0]  read_word;
  logic        read_hit;
  logic        written_live;

  assign read_word    = ctx_read_index[8:3];
  assign read_hit     = ctx_read && ctx_update && (read_word == code_word);
  assign written_live = code_dirty ? code_live : !code_live;

  // Banks. The top byte of each word is not used.
  logic        bank0_write;
  logic        bank1_write;
  logic [5:0]  write_address;
  logic [55:0] write_data;
  logic [55:0] write_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  regfile_64x64 u_bank0 (
    .clk           (clk),
    .read_enable   (ctx_read),
    .read_address  (read_word),
    .read_data     (bank0_data),
    .write_enable  (bank0_write),
    .write_address (write_address),
    .write_data    ({8'd0, write_data}),
    .write_mask    ({8'd0, write_mask})
  );

  regfile_64x64 u_bank1 (
    .clk           (clk),
    .read_enable   (ctx_read),
    .read_address  (read_word),
    .read_data     (bank1_data),
    .write_enable  (bank1_write),
    .write_address (write_address),
    .write_data    ({8'd0, write_data}),
    .write_mask    ({8'd0, write_mask})
  );

  // State of the coded bin. Registered one-hot selects of slot and bank make the
  // path from the register file outputs a single AND-OR.
  logic [7:0]  select_bank0;
  logic [7:0]  select_bank1;
  logic [6:0]  forward_state;
  logic [55:0] operand_word;

  assign forward_state = forward_word[7*code_slot +: 7];

  always_comb begin
    ctx_state = forward_valid ? forward_state : 7'd0;
    for (int k = 0; k < 8; k++) begin
      ctx_state = ctx_state | ({7{select_bank0[k]}} & bank0_data[7*k +: 7]) | ({7{select_bank1[k]}} & bank1_data[7*k +: 7]);
    end
  end

  always_comb begin
    if (forward_valid) begin
      operand_word = forward_word;
    end else if (code_live) begin
      operand_word = bank1_data[55:0];
    end else begin
      operand_word = bank0_data[55:0];
    end
  end

  // Merged word and write port
  logic [55:0] merged_word;
  logic [55:0] slot_mask;

  for (genvar k = 0; k < 8; k++) begin : g_slot
    assign merged_word[7*k +: 7] = (code_slot == 3'(k)) ? ctx_update_state : operand_word[7*k +: 7];
    assign slot_mask[7*k +: 7]   = (code_slot == 3'(k)) ? 7'h7f : 7'h00;
  end

  // Reinitialization writes both banks at once.
  assign bank0_write   = init_write || (ctx_update && !written_live);
  assign bank1_write   = init_write || (ctx_update && written_live);
  assign write_address = init_write ? init_word : code_word;
  assign write_data    = init_write ? init_states : merged_word;
  assign write_mask    = (init_write || !code_dirty) ? {56{1'b1}} : slot_mask;

  // Registers of the next bin, with the forward on a word hit
  logic [7:0] read_slot_select;
  logic       read_live;

  assign read_slot_select = 8'b1 << ctx_read_index[2:0];
  assign read_live        = live[read_word];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_word     <= 6'd0;
      code_slot     <= 3'd0;
      code_live     <= 1'b0;
      code_dirty    <= 1'b0;
      forward_valid <= 1'b0;
      forward_word  <= 56'd0;
      select_bank0  <= 8'd0;
      select_bank1  <= 8'd0;
    end else if (ctx_read) begin
      code_word     <= read_word;
      code_slot     <= ctx_read_index[2:0];
      code_live     <= read_hit ? written_live : read_live;
      code_dirty    <= read_hit || dirty[read_word];
      forward_valid <= read_hit;
      forward_word  <= merged_word;
      select_bank0  <= (read_hit || read_live) ? 8'd0 : read_slot_select;
      select_bank1  <= (read_hit || !read_live) ? 8'd0 : read_slot_select;
    end
  end

  // Live and dirty bits; checkpoint and restore are pointer flips
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live  <= '0;
      dirty <= '0;
    end else if (ctx_reinit) begin
      live  <= '0;
      dirty <= '0;
    end else if (ctx_restore) begin
      live  <= live ^ dirty;
      dirty <= '0;
    end else if (ctx_checkpoint) begin
      dirty <= '0;
    end else if (ctx_update && !code_dirty) begin
      live[code_word]  <= !code_live;
      dirty[code_word] <= 1'b1;
    end
  end

  // Reinitialization request to the shared initializer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinit_req <= 1'b0;
      reinit_qp  <= 6'd0;
      reinit_set <= 2'd0;
    end else if (ctx_reinit) begin
      reinit_req <= 1'b1;
      reinit_qp  <= ctx_reinit_qp;
      reinit_set <= ctx_reinit_set;
    end else if (reinit_done) begin
      reinit_req <= 1'b0;
    end
  end

  assign ctx_reinit_done = reinit_done;

endmodule
