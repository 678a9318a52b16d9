// Multiplication by -j or +j at positions whose two selected bits are set.
module fft_rotate #(
  parameter int INPUT_WIDTH = 11,
  parameter int OUTPUT_WIDTH = 12,
  parameter int POSITION_BIT = 5,  // upper bit of the selecting pair
  parameter bit INVERSE = 1'b0     // 0: -j, 1: +j
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start_in,   // one cycle ahead of position 0
  input  logic [2*INPUT_WIDTH-1:0]  data_in,    // {Q, I}
  output logic                      start_out,  // one cycle ahead of position 0
  output logic [2*OUTPUT_WIDTH-1:0] data_out    // {Q, I}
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

  logic signed [OUTPUT_WIDTH-1:0] input_real;
  logic signed [OUTPUT_WIDTH-1:0] input_imag;
  logic signed [OUTPUT_WIDTH-1:0] negated_real;
  logic signed [OUTPUT_WIDTH-1:0] negated_imag;
  logic [2*OUTPUT_WIDTH-1:0]      rotated;

  assign input_real = OUTPUT_WIDTH'($signed(data_in[INPUT_WIDTH-1:0]));
  assign input_imag = OUTPUT_WIDTH'($signed(data_in[2*INPUT_WIDTH-1:INPUT_WIDTH]));
  assign negated_real = -input_real;
  assign negated_imag = -input_imag;

  // -j maps (I, Q) to (Q, -I), +j maps it to (-Q, I)
  assign rotated = INVERSE ? {input_real, negated_imag} : {negated_real, input_imag};

  always_ff @(posedge clk) begin
    data_out <= rotate ? rotated : {input_imag, input_real};
  end

endmodule
