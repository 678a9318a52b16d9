// Multiplication by -j or +j at positions whose two selected bits are set.
module fft_rotate #(
  parameter int INPUT_WIDTH = 11,
  parameter int OUTPUT_WIDTH = 12,
  parameter int POSITION_BIT = 5,  // upper bit of the selecting pair
  parameter bit INVERSE = 1'b0,    // 0: -j, 1: +j
  parameter int LANES = 1          // lanes on one position count
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            start_in,   // one cycle ahead of position 0
  input  logic [LANES*2*INPUT_WIDTH-1:0]  data_in,    // {Q, I} for each lane, lane 0 lowest
  output logic                            start_out,  // one cycle ahead of position 0
  output logic [LANES*2*OUTPUT_WIDTH-1:0] data_out    // {Q, I} for each lane, lane 0 lowest
);

  // POSITION

  logic [POSITION_BIT:0] position;
  logic                  rotate;

  always_ff @(posedge clk) begin
    if (rst || start_in) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign rotate = position[POSITION_BIT] & position[POSITION_BIT-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_out <= 1'b0;
    end else begin
      start_out <= start_in;
    end
  end

  // ROTATION
  // -j maps (I, Q) to (Q, -I), +j maps it to (-Q, I). The component that is only moved keeps the
  // input width in its register and is sign extended after it, so that no flop holds a sign copy.

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [INPUT_WIDTH-1:0]  input_real;
    logic signed [INPUT_WIDTH-1:0]  input_imag;
    logic signed [OUTPUT_WIDTH-1:0] negated_real;
    logic signed [OUTPUT_WIDTH-1:0] negated_imag;
    logic signed [INPUT_WIDTH-1:0]  moved;    // real part forward, imaginary part inverse
    logic signed [OUTPUT_WIDTH-1:0] negated;  // imaginary part forward, real part inverse

    assign input_real = data_in[2*INPUT_WIDTH*lane +: INPUT_WIDTH];
    assign input_imag = data_in[2*INPUT_WIDTH*lane+INPUT_WIDTH +: INPUT_WIDTH];
    assign negated_real = -OUTPUT_WIDTH'(input_real);
    assign negated_imag = -OUTPUT_WIDTH'(input_imag);

    if (INVERSE) begin : g_inverse
      always_ff @(posedge clk) begin
        moved <= rotate ? input_real : input_imag;
        negated <= rotate ? negated_imag : OUTPUT_WIDTH'(input_real);
      end

      assign data_out[2*OUTPUT_WIDTH*lane +: 2*OUTPUT_WIDTH] = {OUTPUT_WIDTH'(moved), negated};
    end else begin : g_forward
      always_ff @(posedge clk) begin
        moved <= rotate ? input_imag : input_real;
        negated <= rotate ? negated_real : OUTPUT_WIDTH'(input_imag);
      end

      assign data_out[2*OUTPUT_WIDTH*lane +: 2*OUTPUT_WIDTH] = {negated, OUTPUT_WIDTH'(moved)};
    end
  end

endmodule
