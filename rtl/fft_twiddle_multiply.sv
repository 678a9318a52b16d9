// Twiddle multiplication by table position with rounding to 14 fraction bits.
module fft_twiddle_multiply #(
  parameter int INPUT_WIDTH = 13,
  parameter int OUTPUT_WIDTH = 13,
  parameter int TABLE_POINTS = 64,  // 64 or 16
  parameter bit INVERSE = 1'b0,
  parameter int LANES = 1           // lanes on one position count and one twiddle register
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            start_in,   // one cycle ahead of position 0
  input  logic [LANES*2*INPUT_WIDTH-1:0]  data_in,    // {Q, I} for each lane, lane 0 lowest
  output logic                            start_out,  // one cycle ahead of position 0
  output logic [LANES*2*OUTPUT_WIDTH-1:0] data_out    // {Q, I} for each lane, lane 0 lowest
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

  // TWIDDLE REGISTER
  // One register serves every lane as the multipliers' b input register. A bit that equals a
  // lower bit in every entry of the generated table reads that bit and has no flop of its own.
  // The negated forward sine lies between -16384 and 16383, so bit 31 repeats bit 30, and the
  // rounded constants of the 16-point table share bit patterns (bits 2 to 4 of every cosine
  // repeat bit 1). The map must follow the tables if they are generated again.

  function automatic int held_bit(input int index);
    held_bit = index;
    if (TABLE_POINTS == 16) begin
      case (index)
        2, 3, 4: held_bit = 1;
        12: held_bit = 5;
        15: held_bit = 7;
        13: held_bit = 8;
        19, 20: held_bit = 18;
        28: held_bit = 21;
        29: held_bit = 24;
        31: held_bit = INVERSE ? 23 : 30;
        default: held_bit = index;
      endcase
    end else if (!INVERSE && index == 31) begin
      held_bit = 30;
    end
  endfunction

  logic [31:0] twiddle_held;

  for (genvar index = 0; index < 32; index++) begin : g_twiddle_bit
    if (held_bit(index) == index) begin : g_flop
      always_ff @(posedge clk) begin
        twiddle_held[index] <= twiddle[index];
      end
    end else begin : g_copy
      assign twiddle_held[index] = twiddle_held[held_bit(index)];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // MULTIPLY

    logic [2*PRODUCT_WIDTH-1:0] product;

    complex_multiplier #(
      .A_WIDTH (INPUT_WIDTH),
      .B_WIDTH (16),
      .B_HELD  (1'b1)
    ) u_multiplier (
      .clk     (clk),
      .a       (data_in[2*INPUT_WIDTH*lane +: 2*INPUT_WIDTH]),
      .b       (twiddle_held),
      .product (product)
    );

    // ROUND

    logic [OUTPUT_WIDTH-1:0]   rounded_real;
    logic [OUTPUT_WIDTH-1:0]   rounded_imag;
    logic [2*OUTPUT_WIDTH-1:0] rounded_held;

    assign rounded_real = product[14 +: OUTPUT_WIDTH] + OUTPUT_WIDTH'(product[13]);
    assign rounded_imag = product[PRODUCT_WIDTH+14 +: OUTPUT_WIDTH] + OUTPUT_WIDTH'(product[PRODUCT_WIDTH+13]);

    always_ff @(posedge clk) begin
      rounded_held <= {rounded_imag, rounded_real};
    end

    assign data_out[2*OUTPUT_WIDTH*lane +: 2*OUTPUT_WIDTH] = rounded_held;
  end

endmodule
