// Intra 4x4 and 8x8 luma mode flags of one block, ITU-T H.264, 8.3.1.1 and
// 8.3.2.1, in two stages: the block's mode and its neighbours' modes are
// picked and registered, and the prediction, flag and remainder follow.
module mb_intra_mode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  block,
  input  logic        transform_8x8,
  input  logic [63:0] modes,
  input  logic [31:0] neighbour_modes,
  input  logic        avail_left,
  input  logic        avail_top,
  output logic        predicted,
  output logic [2:0]  remainder
);

  // Position in 4x4 units. An 8x8 block b stands at (2 b[0], 2 b[1]), and its
  // neighbours inside the macroblock are 8x8 blocks too.
  logic [1:0] x;
  logic [1:0] y;
  logic [1:0] x_left;
  logic [1:0] y_top;
  logic [3:0] mode;
  logic [3:0] mode_left;
  logic [3:0] mode_top;
  logic       outside_left;
  logic       outside_top;

  assign x_left = {block[2], block[0]} - 2'd1;
  assign y_top = {block[3], block[1]} - 2'd1;

  always_comb begin
    if (transform_8x8) begin
      x = {block[0], 1'b0};
      y = {block[1], 1'b0};
      mode = modes[4 * block[1:0] +: 4];
      mode_left = modes[4 * (block[1:0] - 2'd1) +: 4];
      mode_top = modes[4 * (block[1:0] - 2'd2) +: 4];
    end else begin
      x = {block[2], block[0]};
      y = {block[3], block[1]};
      mode = modes[4 * block +: 4];
      mode_left = modes[4 * {y[1], x_left[1], y[0], x_left[0]} +: 4];
      mode_top = modes[4 * {y_top[1], x[1], y_top[0], x[0]} +: 4];
    end

    outside_left = x == 2'd0;
    outside_top = y == 2'd0;
    if (outside_left) begin
      mode_left = neighbour_modes[4 * y +: 4];
    end
    if (outside_top) begin
      mode_top = neighbour_modes[16 + 4 * x +: 4];
    end
  end

  // Picked modes
  logic [3:0] picked_mode;
  logic [3:0] picked_left;
  logic [3:0] picked_top;
  logic       picked_dc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_mode <= '0;
      picked_left <= '0;
      picked_top <= '0;
      picked_dc <= 1'b0;
    end else begin
      picked_mode <= mode;
      picked_left <= mode_left;
      picked_top <= mode_top;
      picked_dc <= (outside_left && !avail_left) || (outside_top && !avail_top);
    end
  end

  // Prediction and flags
  logic [3:0] prediction;

  always_comb begin
    if (picked_dc) begin
      prediction = 4'd2;
    end else begin
      prediction = (picked_left < picked_top) ? picked_left : picked_top;
    end
  end

  assign predicted = picked_mode == prediction;
  assign remainder = (picked_mode < prediction) ? picked_mode[2:0] : 3'(picked_mode - 4'd1);

endmodule
