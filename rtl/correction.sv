// Widely linear per-bin correction of a bin and its mirror bin.
module correction (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [5:0]  in_index,
  input  logic [31:0] bin_low,
  input  logic [31:0] mirror_low,
  input  logic [31:0] bin_high,
  input  logic [31:0] mirror_high,
  input  logic [63:0] coef_low,
  input  logic [63:0] coef_high,

  output logic        out_valid,
  output logic        out_first,
  output logic [5:0]  out_index,
  output logic [31:0] y_low,
  output logic [31:0] y_high
);

  // Multiplier latency of complex_multiplier, then the sum stage. The saturation after the
  // sum register is combinational and drives the Y macro write data directly.
  localparam int MULTIPLIER_LATENCY = 4;
  localparam int LATENCY = MULTIPLIER_LATENCY + 1;

  // OPERANDS
  // B conj(Xm) equals -j times B (Xm_Q + j Xm_I), so the image multiplier takes the mirror bin
  // with swapped components and its product is rotated in the sum stage. This keeps a negation
  // off the SRAM read path. Bins are held as 16 bits and widened to 17 after the multiplier's
  // input register, so that every product is exact without a register for the sign copy.

  logic [31:0] swapped_low;
  logic [31:0] swapped_high;

  assign swapped_low = {mirror_low[15:0], mirror_low[31:16]};
  assign swapped_high = {mirror_high[15:0], mirror_high[31:16]};

  // MULTIPLIERS

  logic [65:0] direct_low_product;
  logic [65:0] image_low_product;
  logic [65:0] direct_high_product;
  logic [65:0] image_high_product;

  complex_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .A_INPUT_WIDTH(16)
  ) u_direct_low (
    .clk(clk),
    .a(bin_low),
    .b(coef_low[31:0]),
    .product(direct_low_product)
  );

  complex_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .A_INPUT_WIDTH(16)
  ) u_image_low (
    .clk(clk),
    .a(swapped_low),
    .b(coef_low[63:32]),
    .product(image_low_product)
  );

  complex_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .A_INPUT_WIDTH(16)
  ) u_direct_high (
    .clk(clk),
    .a(bin_high),
    .b(coef_high[31:0]),
    .product(direct_high_product)
  );

  complex_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .A_INPUT_WIDTH(16)
  ) u_image_high (
    .clk(clk),
    .a(swapped_high),
    .b(coef_high[63:32]),
    .product(image_high_product)
  );

  // SUM STAGE
  // Y = direct + (image_Q, -image_I), plus the rounding constant of the 14-bit shift.

  localparam logic signed [33:0] ROUNDING = 34'sd8192;

  logic signed [33:0] sum_low_real;
  logic signed [33:0] sum_low_imag;
  logic signed [33:0] sum_high_real;
  logic signed [33:0] sum_high_imag;

  always_ff @(posedge clk) begin
    sum_low_real <= 34'(signed'(direct_low_product[32:0])) + 34'(signed'(image_low_product[65:33])) + ROUNDING;
    sum_low_imag <= 34'(signed'(direct_low_product[65:33])) - 34'(signed'(image_low_product[32:0])) + ROUNDING;
    sum_high_real <= 34'(signed'(direct_high_product[32:0])) + 34'(signed'(image_high_product[65:33])) + ROUNDING;
    sum_high_imag <= 34'(signed'(direct_high_product[65:33])) - 34'(signed'(image_high_product[32:0])) + ROUNDING;
  end

  // SATURATION

  function automatic logic [15:0] saturate(input logic signed [33:0] sum);
    logic [19:0] shifted;
    shifted = sum[33:14];
    if (shifted[19:15] == 5'b00000 || shifted[19:15] == 5'b11111) begin
      saturate = shifted[15:0];
    end else begin
      saturate = shifted[19] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  assign y_low = {saturate(sum_low_imag), saturate(sum_low_real)};
  assign y_high = {saturate(sum_high_imag), saturate(sum_high_real)};

  // SIDEBAND DELAY

  logic       valid_delay [LATENCY];
  logic       first_delay [LATENCY];
  logic [5:0] index_delay [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        valid_delay[stage] <= 1'b0;
        first_delay[stage] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= in_valid;
      first_delay[0] <= in_valid && in_first;
      for (int stage = 1; stage < LATENCY; stage++) begin
        valid_delay[stage] <= valid_delay[stage-1];
        first_delay[stage] <= first_delay[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    index_delay[0] <= in_index;
    for (int stage = 1; stage < LATENCY; stage++) begin
      index_delay[stage] <= index_delay[stage-1];
    end
  end

  assign out_valid = valid_delay[LATENCY-1];
  assign out_first = first_delay[LATENCY-1];
  assign out_index = index_delay[LATENCY-1];

endmodule
