// Pipelined complex multiplier with exact products.
module complex_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16
) (
  input  logic                           clk,
  input  logic [2*A_WIDTH-1:0]           a,       // {Q, I}
  input  logic [2*B_WIDTH-1:0]           b,       // {Q, I}
  output logic [2*(A_WIDTH+B_WIDTH)-1:0] product  // {Q, I}
);

  // Input registers, slice products, pair sums and final sum
  localparam int LATENCY = 4;

  // The wider operand is cut into four slices, three unsigned and a signed top
  // slice, so that the product stage holds only multiplies of the narrower
  // operand by ROW_COUNT bits and short carry chains.
  localparam bit SLICE_A = A_WIDTH > B_WIDTH;
  localparam int SLICED_WIDTH = SLICE_A ? A_WIDTH : B_WIDTH;
  localparam int WHOLE_WIDTH = SLICE_A ? B_WIDTH : A_WIDTH;

  // Slice widths are rounded down or up, whichever gives fewer product rows.
  localparam int NARROW_SLICE = SLICED_WIDTH / 4;
  localparam int WIDE_SLICE = (SLICED_WIDTH + 3) / 4;
  localparam int NARROW_TOP = SLICED_WIDTH - 3 * NARROW_SLICE;
  localparam int WIDE_TOP = SLICED_WIDTH - 3 * WIDE_SLICE;
  localparam int NARROW_ROWS = NARROW_TOP > NARROW_SLICE + 1 ? NARROW_TOP : NARROW_SLICE + 1;
  localparam int WIDE_ROWS = WIDE_TOP > WIDE_SLICE + 1 ? WIDE_TOP : WIDE_SLICE + 1;
  localparam bit USE_WIDE = WIDE_TOP > 0 && WIDE_ROWS < NARROW_ROWS;
  localparam int SLICE_WIDTH = USE_WIDE ? WIDE_SLICE : NARROW_SLICE;
  localparam int TOP_WIDTH = USE_WIDE ? WIDE_TOP : NARROW_TOP;
  localparam int ROW_COUNT = USE_WIDE ? WIDE_ROWS : NARROW_ROWS;  // signed width of every slice

  localparam int PARTIAL_WIDTH = WHOLE_WIDTH + ROW_COUNT;
  localparam int PAIR_WIDTH = WHOLE_WIDTH + SLICE_WIDTH + ROW_COUNT + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // INPUT REGISTERS

  logic signed [A_WIDTH-1:0] a_real;
  logic signed [A_WIDTH-1:0] a_imag;
  logic signed [B_WIDTH-1:0] b_real;
  logic signed [B_WIDTH-1:0] b_imag;

  always_ff @(posedge clk) begin
    a_real <= a[A_WIDTH-1:0];
    a_imag <= a[2*A_WIDTH-1:A_WIDTH];
    b_real <= b[B_WIDTH-1:0];
    b_imag <= b[2*B_WIDTH-1:B_WIDTH];
  end

  // OPERAND ROLES

  logic signed [WHOLE_WIDTH-1:0]  whole_real;
  logic signed [WHOLE_WIDTH-1:0]  whole_imag;
  logic signed [SLICED_WIDTH-1:0] sliced_real;
  logic signed [SLICED_WIDTH-1:0] sliced_imag;

  if (SLICE_A) begin : g_slice_a
    assign whole_real = b_real;
    assign whole_imag = b_imag;
    assign sliced_real = a_real;
    assign sliced_imag = a_imag;
  end else begin : g_slice_b
    assign whole_real = a_real;
    assign whole_imag = a_imag;
    assign sliced_real = b_real;
    assign sliced_imag = b_imag;
  end

  // SLICE PRODUCTS

  logic signed [ROW_COUNT-1:0] real_slice [4];
  logic signed [ROW_COUNT-1:0] imag_slice [4];

  for (genvar slice = 0; slice < 3; slice++) begin : g_low_slice
    assign real_slice[slice] = ROW_COUNT'({1'b0, sliced_real[slice*SLICE_WIDTH +: SLICE_WIDTH]});
    assign imag_slice[slice] = ROW_COUNT'({1'b0, sliced_imag[slice*SLICE_WIDTH +: SLICE_WIDTH]});
  end

  assign real_slice[3] = ROW_COUNT'($signed(sliced_real[SLICED_WIDTH-1 -: TOP_WIDTH]));
  assign imag_slice[3] = ROW_COUNT'($signed(sliced_imag[SLICED_WIDTH-1 -: TOP_WIDTH]));

  logic signed [PARTIAL_WIDTH-1:0] real_real [4];
  logic signed [PARTIAL_WIDTH-1:0] imag_imag [4];
  logic signed [PARTIAL_WIDTH-1:0] real_imag [4];
  logic signed [PARTIAL_WIDTH-1:0] imag_real [4];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      real_real[slice] <= whole_real * real_slice[slice];
      imag_imag[slice] <= whole_imag * imag_slice[slice];
      real_imag[slice] <= whole_real * imag_slice[slice];
      imag_real[slice] <= whole_imag * real_slice[slice];
    end
  end

  // SLICE PAIR SUMS

  logic signed [PAIR_WIDTH-1:0] low_real;
  logic signed [PAIR_WIDTH-1:0] low_imag;
  logic signed [PAIR_WIDTH-1:0] high_real;
  logic signed [PAIR_WIDTH-1:0] high_imag;

  always_ff @(posedge clk) begin
    low_real <= PAIR_WIDTH'(real_real[0]) - PAIR_WIDTH'(imag_imag[0])
              + (PAIR_WIDTH'(real_real[1]) <<< SLICE_WIDTH)
              - (PAIR_WIDTH'(imag_imag[1]) <<< SLICE_WIDTH);
    low_imag <= PAIR_WIDTH'(real_imag[0]) + PAIR_WIDTH'(imag_real[0])
              + (PAIR_WIDTH'(real_imag[1]) <<< SLICE_WIDTH)
              + (PAIR_WIDTH'(imag_real[1]) <<< SLICE_WIDTH);
    high_real <= PAIR_WIDTH'(real_real[2]) - PAIR_WIDTH'(imag_imag[2])
               + (PAIR_WIDTH'(real_real[3]) <<< SLICE_WIDTH)
               - (PAIR_WIDTH'(imag_imag[3]) <<< SLICE_WIDTH);
    high_imag <= PAIR_WIDTH'(real_imag[2]) + PAIR_WIDTH'(imag_real[2])
               + (PAIR_WIDTH'(real_imag[3]) <<< SLICE_WIDTH)
               + (PAIR_WIDTH'(imag_real[3]) <<< SLICE_WIDTH);
  end

  // FINAL SUM

  // The imaginary part wraps in one case only, when all four operand
  // components are at their most negative value.
  logic signed [PRODUCT_WIDTH-1:0] product_real;
  logic signed [PRODUCT_WIDTH-1:0] product_imag;

  always_ff @(posedge clk) begin
    product_real <= PRODUCT_WIDTH'(low_real) + (PRODUCT_WIDTH'(high_real) <<< (2 * SLICE_WIDTH));
    product_imag <= PRODUCT_WIDTH'(low_imag) + (PRODUCT_WIDTH'(high_imag) <<< (2 * SLICE_WIDTH));
  end

  assign product = {product_imag, product_real};

endmodule
