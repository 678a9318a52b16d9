// Radix-2^2 single-path delay feedback lanes of the 64-point inverse transform on one control.
module fft_inverse_lane #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start_in,             // one cycle ahead of position 0
  input  logic [LANES*34-1:0] data_in,              // {Q, I} 17 bits each, bit-reversed order
  output logic                start_out,            // one cycle ahead of sample 0
  output logic [LANES*46-1:0] data_out,             // {Q, I} 23 bits each, natural order
  output logic [4:0]          delay_write_address,  // shared by the lanes' delay memories
  output logic [LANES*46-1:0] delay_write_data,
  output logic [4:0]          delay_read_address,
  input  logic [LANES*46-1:0] delay_read_data
);

  // STAGE 6, SPAN 1

  logic                start_butterfly_6;
  logic [LANES*36-1:0] data_butterfly_6;

  fft_butterfly #(
    .INPUT_WIDTH  (17),
    .OUTPUT_WIDTH (18),
    .SPAN         (1),
    .LANES        (LANES)
  ) u_butterfly_6 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_in),
    .data_in   (data_in),
    .start_out (start_butterfly_6),
    .data_out  (data_butterfly_6)
  );

  // STAGE 5, SPAN 2

  logic                start_twiddle_5;
  logic [LANES*38-1:0] data_twiddle_5;
  logic                start_butterfly_5;
  logic [LANES*38-1:0] data_butterfly_5;

  fft_rotate #(
    .INPUT_WIDTH  (18),
    .OUTPUT_WIDTH (19),
    .POSITION_BIT (1),
    .INVERSE      (1'b1),
    .LANES        (LANES)
  ) u_rotate_5 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_6),
    .data_in   (data_butterfly_6),
    .start_out (start_twiddle_5),
    .data_out  (data_twiddle_5)
  );

  fft_butterfly #(
    .INPUT_WIDTH     (19),
    .OUTPUT_WIDTH    (19),
    .SPAN            (2),
    .OUTPUT_REGISTER (1'b0),
    .LANES           (LANES)
  ) u_butterfly_5 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_twiddle_5),
    .data_in   (data_twiddle_5),
    .start_out (start_butterfly_5),
    .data_out  (data_butterfly_5)
  );

  // STAGE 4, SPAN 4

  logic                start_twiddle_4;
  logic [LANES*40-1:0] data_twiddle_4;
  logic                start_butterfly_4;
  logic [LANES*40-1:0] data_butterfly_4;

  fft_twiddle_multiply #(
    .INPUT_WIDTH  (19),
    .OUTPUT_WIDTH (20),
    .TABLE_POINTS (16),
    .INVERSE      (1'b1),
    .LANES        (LANES)
  ) u_twiddle_4 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_5),
    .data_in   (data_butterfly_5),
    .start_out (start_twiddle_4),
    .data_out  (data_twiddle_4)
  );

  fft_butterfly #(
    .INPUT_WIDTH  (20),
    .OUTPUT_WIDTH (20),
    .SPAN         (4),
    .LANES        (LANES)
  ) u_butterfly_4 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_twiddle_4),
    .data_in   (data_twiddle_4),
    .start_out (start_butterfly_4),
    .data_out  (data_butterfly_4)
  );

  // STAGE 3, SPAN 8

  logic                start_twiddle_3;
  logic [LANES*42-1:0] data_twiddle_3;
  logic                start_butterfly_3;
  logic [LANES*42-1:0] data_butterfly_3;

  fft_rotate #(
    .INPUT_WIDTH  (20),
    .OUTPUT_WIDTH (21),
    .POSITION_BIT (3),
    .INVERSE      (1'b1),
    .LANES        (LANES)
  ) u_rotate_3 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_4),
    .data_in   (data_butterfly_4),
    .start_out (start_twiddle_3),
    .data_out  (data_twiddle_3)
  );

  fft_butterfly #(
    .INPUT_WIDTH     (21),
    .OUTPUT_WIDTH    (21),
    .SPAN            (8),
    .OUTPUT_REGISTER (1'b0),
    .LANES           (LANES)
  ) u_butterfly_3 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_twiddle_3),
    .data_in   (data_twiddle_3),
    .start_out (start_butterfly_3),
    .data_out  (data_butterfly_3)
  );

  // STAGE 2, SPAN 16

  logic                start_twiddle_2;
  logic [LANES*44-1:0] data_twiddle_2;
  logic                start_butterfly_2;
  logic [LANES*44-1:0] data_butterfly_2;

  fft_twiddle_multiply #(
    .INPUT_WIDTH  (21),
    .OUTPUT_WIDTH (22),
    .TABLE_POINTS (64),
    .INVERSE      (1'b1),
    .LANES        (LANES)
  ) u_twiddle_2 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_3),
    .data_in   (data_butterfly_3),
    .start_out (start_twiddle_2),
    .data_out  (data_twiddle_2)
  );

  fft_butterfly #(
    .INPUT_WIDTH  (22),
    .OUTPUT_WIDTH (22),
    .SPAN         (16),
    .LANES        (LANES)
  ) u_butterfly_2 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_twiddle_2),
    .data_in   (data_twiddle_2),
    .start_out (start_butterfly_2),
    .data_out  (data_butterfly_2)
  );

  // STAGE 1, SPAN 32

  logic                start_twiddle_1;
  logic [LANES*46-1:0] data_twiddle_1;

  fft_rotate #(
    .INPUT_WIDTH  (22),
    .OUTPUT_WIDTH (23),
    .POSITION_BIT (5),
    .INVERSE      (1'b1),
    .LANES        (LANES)
  ) u_rotate_1 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_2),
    .data_in   (data_butterfly_2),
    .start_out (start_twiddle_1),
    .data_out  (data_twiddle_1)
  );

  fft_memory_butterfly #(
    .INPUT_WIDTH  (23),
    .OUTPUT_WIDTH (23),
    .LANES        (LANES)
  ) u_butterfly_1 (
    .clk           (clk),
    .rst           (rst),
    .start_in      (start_twiddle_1),
    .data_in       (data_twiddle_1),
    .start_out     (start_out),
    .data_out      (data_out),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data)
  );

endmodule
