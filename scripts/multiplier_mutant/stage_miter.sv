module stage_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_in,
  input  logic [59:0] data_in,
  output logic        differ
);

  logic        start_original;
  logic        start_mutated;
  logic [59:0] data_original;
  logic [59:0] data_mutated;

  fft_twiddle_multiply #(
    .INPUT_WIDTH  (15),
    .OUTPUT_WIDTH (15),
    .TABLE_POINTS (16),
    .INVERSE      (1'b0),
    .LANES        (2)
  ) u_original (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_in),
    .data_in   (data_in),
    .start_out (start_original),
    .data_out  (data_original)
  );

  fft_twiddle_multiply_mutated #(
    .INPUT_WIDTH  (15),
    .OUTPUT_WIDTH (15),
    .TABLE_POINTS (16),
    .INVERSE      (1'b0),
    .LANES        (2)
  ) u_mutated (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_in),
    .data_in   (data_in),
    .start_out (start_mutated),
    .data_out  (data_mutated)
  );

  assign differ = {start_original, data_original} != {start_mutated, data_mutated};

endmodule
