// Twiddle multiplication by table position with rounding to 14 fraction bits.
module fft_twiddle_multiply #(
  parameter int INPUT_WIDTH = 13,
  parameter int OUTPUT_WIDTH = 13,
  parameter int TABLE_POINTS = 64,  // 64 or 16
  parameter bit INVERSE = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start_in,   // one cycle ahead of position 0
  input  logic [2*INPUT_WIDTH-1:0]  data_in,    // {Q, I}
  output logic                      start_out,  // one cycle ahead of position 0
  output logic [2*OUTPUT_WIDTH-1:0] data_out    // {Q, I}
);

  // Multiplier stages and the rounding register. A hierarchical reference to the
  // multiplier's own LATENCY is not a constant, so its value is repeated here.
  localparam int MULTIPLIER_LATENCY = 4;
  localparam int LATENCY = MULTIPLIER_LATENCY + 1;
  localparam int INDEX_WIDTH = $clog2(TABLE_POINTS);
  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 16;

  // POSITION

  logic [INDEX_WIDTH-1:0] position;

  always_ff @(posedge clk) begin
    if (rst || start_in) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  logic [LATENCY-1:0] start_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= '0;
    end else begin
      start_pipe <= LATENCY'({start_pipe, start_in});
    end
  end

  assign start_out = start_pipe[LATENCY-1];

  // TWIDDLE TABLE

  logic [31:0] twiddle;

  if (TABLE_POINTS == 64) begin : g_table_64
    twiddle_table_64 #(
      .INVERSE (INVERSE)
    ) u_table (
      .index   (position),
      .twiddle (twiddle)
    );
  end else begin : g_table_16
    twiddle_table_16 #(
      .INVERSE (INVERSE)
    ) u_table (
      .index   (position),
      .twiddle (twiddle)
    );
  end

  // MULTIPLY

  logic [2*PRODUCT_WIDTH-1:0] product;

  complex_multiplier #(
    .A_WIDTH (INPUT_WIDTH),
    .B_WIDTH (16)
  ) u_multiplier (
    .clk     (clk),
    .a       (data_in),
    .b       (twiddle),
    .product (product)
  );

  // ROUND

  logic [OUTPUT_WIDTH-1:0] rounded_real;
  logic [OUTPUT_WIDTH-1:0] rounded_imag;

  assign rounded_real = product[14 +: OUTPUT_WIDTH] + OUTPUT_WIDTH'(product[13]);
  assign rounded_imag = product[PRODUCT_WIDTH+14 +: OUTPUT_WIDTH] + OUTPUT_WIDTH'(product[PRODUCT_WIDTH+13]);

  always_ff @(posedge clk) begin
    data_out <= {rounded_imag, rounded_real};
  end

endmodule
