// Radix-2^2 single-path delay feedback lanes of the 64-point forward transform on one control.
module fft_forward_lane #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start_in,             // one cycle ahead of sample 0
  input  logic [LANES*20-1:0] data_in,              // {Q, I} 10 bits each, natural order
  output logic                start_out,            // one cycle ahead of bin position 0
  output logic [LANES*34-1:0] data_out,             // {Q, I} 17 bits each, bit-reversed order
  output logic [4:0]          delay_write_address,  // shared by the lanes' delay memories
  output logic [LANES*46-1:0] delay_write_data,
  output logic [4:0]          delay_read_address,
  input  logic [LANES*46-1:0] delay_read_data
);

  // STAGE 1, SPAN 32

  logic                start_butterfly_1;
  logic [LANES*22-1:0] data_butterfly_1;
  logic                start_stage_1;
  logic [LANES*24-1:0] data_stage_1;

  fft_memory_butterfly #(
    .INPUT_WIDTH  (10),
    .OUTPUT_WIDTH (11),
    .LANES        (LANES)
  ) u_butterfly_1 (
    .clk           (clk),
    .rst           (rst),
    .start_in      (start_in),
    .data_in       (data_in),
    .start_out     (start_butterfly_1),
    .data_out      (data_butterfly_1),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data)
  );

  fft_rotate #(
    .INPUT_WIDTH  (11),
    .OUTPUT_WIDTH (12),
    .POSITION_BIT (5),
    .INVERSE      (1'b0),
    .LANES        (LANES)
  ) u_rotate_1 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_1),
    .data_in   (data_butterfly_1),
    .start_out (start_stage_1),
    .data_out  (data_stage_1)
  );

  // STAGE 2, SPAN 16

  logic                start_butterfly_2;
  logic [LANES*26-1:0] data_butterfly_2;
  logic                start_stage_2;
  logic [LANES*26-1:0] data_stage_2;

  fft_butterfly #(
    .INPUT_WIDTH     (12),
    .OUTPUT_WIDTH    (13),
    .SPAN            (16),
    .OUTPUT_REGISTER (1'b0),
    .LANES           (LANES)
  ) u_butterfly_2 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_stage_1),
    .data_in   (data_stage_1),
    .start_out (start_butterfly_2),
    .data_out  (data_butterfly_2)
  );

  fft_twiddle_multiply #(
    .INPUT_WIDTH  (13),
    .OUTPUT_WIDTH (13),
    .TABLE_POINTS (64),
    .INVERSE      (1'b0),
    .LANES        (LANES)
  ) u_twiddle_2 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_2),
    .data_in   (data_butterfly_2),
    .start_out (start_stage_2),
    .data_out  (data_stage_2)
  );

  // STAGE 3, SPAN 8

  logic                start_butterfly_3;
  logic [LANES*28-1:0] data_butterfly_3;
  logic                start_stage_3;
  logic [LANES*28-1:0] data_stage_3;

  fft_butterfly #(
    .INPUT_WIDTH  (13),
    .OUTPUT_WIDTH (14),
    .SPAN         (8),
    .LANES        (LANES)
  ) u_butterfly_3 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_stage_2),
    .data_in   (data_stage_2),
    .start_out (start_butterfly_3),
    .data_out  (data_butterfly_3)
  );

  fft_rotate #(
    .INPUT_WIDTH  (14),
    .OUTPUT_WIDTH (14),
    .POSITION_BIT (3),
    .INVERSE      (1'b0),
    .LANES        (LANES)
  ) u_rotate_3 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_3),
    .data_in   (data_butterfly_3),
    .start_out (start_stage_3),
    .data_out  (data_stage_3)
  );

  // STAGE 4, SPAN 4

  logic                start_butterfly_4;
  logic [LANES*30-1:0] data_butterfly_4;
  logic                start_stage_4;
  logic [LANES*30-1:0] data_stage_4;

  fft_butterfly #(
    .INPUT_WIDTH     (14),
    .OUTPUT_WIDTH    (15),
    .SPAN            (4),
    .OUTPUT_REGISTER (1'b0),
    .LANES           (LANES)
  ) u_butterfly_4 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_stage_3),
    .data_in   (data_stage_3),
    .start_out (start_butterfly_4),
    .data_out  (data_butterfly_4)
  );

  fft_twiddle_multiply #(
    .INPUT_WIDTH  (15),
    .OUTPUT_WIDTH (15),
    .TABLE_POINTS (16),
    .INVERSE      (1'b0),
    .LANES        (LANES)
  ) u_twiddle_4 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_4),
    .data_in   (data_butterfly_4),
    .start_out (start_stage_4),
    .data_out  (data_stage_4)
  );

  // STAGE 5, SPAN 2

  logic                start_butterfly_5;
  logic [LANES*32-1:0] data_butterfly_5;
  logic                start_stage_5;
  logic [LANES*32-1:0] data_stage_5;

  fft_butterfly #(
    .INPUT_WIDTH  (15),
    .OUTPUT_WIDTH (16),
    .SPAN         (2),
    .LANES        (LANES)
  ) u_butterfly_5 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_stage_4),
    .data_in   (data_stage_4),
    .start_out (start_butterfly_5),
    .data_out  (data_butterfly_5)
  );

  fft_rotate #(
    .INPUT_WIDTH  (16),
    .OUTPUT_WIDTH (16),
    .POSITION_BIT (1),
    .INVERSE      (1'b0),
    .LANES        (LANES)
  ) u_rotate_5 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_butterfly_5),
    .data_in   (data_butterfly_5),
    .start_out (start_stage_5),
    .data_out  (data_stage_5)
  );

  // STAGE 6, SPAN 1

  fft_butterfly #(
    .INPUT_WIDTH  (16),
    .OUTPUT_WIDTH (17),
    .SPAN         (1),
    .LANES        (LANES)
  ) u_butterfly_6 (
    .clk       (clk),
    .rst       (rst),
    .start_in  (start_stage_5),
    .data_in   (data_stage_5),
    .start_out (start_out),
    .data_out  (data_out)
  );

endmodule
