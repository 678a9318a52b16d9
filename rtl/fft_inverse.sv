// Inverse 128-point transform of bin pairs into two time samples per cycle.
module fft_inverse (
  input  logic        clk,
  input  logic        rst,
  input  logic        spec_valid,
  input  logic        spec_first,
  input  logic [5:0]  spec_index,  // k, arriving in order bitrev6(u)
  input  logic [31:0] spec_low,    // Y[k] {Q, I}
  input  logic [31:0] spec_high,   // Y[k+64] {Q, I}
  output logic        time_valid,
  output logic        time_first,
  output logic [5:0]  time_index,  // m
  output logic [91:0] time_data    // [45:0] y[2m], [91:46] y[2m+1], {Q, I} 23 bits each
);

  localparam int MULTIPLIER_LATENCY = 4;

  // Multiplier stages and the rounding register
  localparam int SPLIT_LATENCY = MULTIPLIER_LATENCY + 1;

  // INPUT REGISTER

  logic        block_start;
  logic [31:0] low_bin;
  logic [31:0] high_bin;
  logic [5:0]  bin_index;

  assign block_start = spec_valid & spec_first;

  always_ff @(posedge clk) begin
    low_bin <= spec_low;
    high_bin <= spec_high;
    bin_index <= spec_index;
  end

  // SPLIT

  logic signed [16:0] low_real;
  logic signed [16:0] low_imag;
  logic signed [16:0] high_real;
  logic signed [16:0] high_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;

  assign low_real = 17'($signed(low_bin[15:0]));
  assign low_imag = 17'($signed(low_bin[31:16]));
  assign high_real = 17'($signed(high_bin[15:0]));
  assign high_imag = 17'($signed(high_bin[31:16]));

  assign sum_real = low_real + high_real + 17'sd1;
  assign sum_imag = low_imag + high_imag + 17'sd1;
  assign difference_real = low_real - high_real;
  assign difference_imag = low_imag - high_imag;

  // Sum half a[k] waits for the difference product. The halved sums fit 16 bits and are
  // sign extended to the lane's 17 bits after the delay.
  logic [31:0] sum_pipe [SPLIT_LATENCY];
  logic [31:0] sum_delayed;
  logic [33:0] sum_extended;

  always_ff @(posedge clk) begin
    sum_pipe[0] <= {sum_imag[16:1], sum_real[16:1]};
    for (int index = 1; index < SPLIT_LATENCY; index++) begin
      sum_pipe[index] <= sum_pipe[index-1];
    end
  end

  assign sum_delayed = sum_pipe[SPLIT_LATENCY-1];
  assign sum_extended = {sum_delayed[31], sum_delayed[31:16], sum_delayed[15], sum_delayed[15:0]};

  // Difference half, b[k], rounded to 15 fraction bits
  logic [31:0] split_twiddle;
  logic [65:0] difference_product;

  twiddle_table_128 #(
    .INVERSE (1'b1)
  ) u_split_table (
    .index   (bin_index),
    .twiddle (split_twiddle)
  );

  complex_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_split_multiplier (
    .clk     (clk),
    .a       ({difference_imag, difference_real}),
    .b       (split_twiddle),
    .product (difference_product)
  );

  logic [16:0] rotated_real;
  logic [16:0] rotated_imag;

  always_ff @(posedge clk) begin
    rotated_real <= difference_product[31:15] + 17'(difference_product[14]);
    rotated_imag <= difference_product[64:48] + 17'(difference_product[47]);
  end

  logic [SPLIT_LATENCY-1:0] split_start_pipe;
  logic                     lane_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_start_pipe <= '0;
    end else begin
      split_start_pipe <= SPLIT_LATENCY'({split_start_pipe, block_start});
    end
  end

  assign lane_start = split_start_pipe[SPLIT_LATENCY-1];

  // LANES
  // The two lanes share one control: position counts, start pipelines, twiddle registers and
  // delay memory addresses.

  logic        output_start;
  logic [4:0]  delay_write_address;
  logic [91:0] delay_write_data;     // [45:0] lane 0, [91:46] lane 1
  logic [4:0]  delay_read_address;
  logic [91:0] delay_read_data;

  fft_inverse_lane #(
    .LANES (2)
  ) u_lanes (
    .clk                 (clk),
    .rst                 (rst),
    .start_in            (lane_start),
    .data_in             ({rotated_imag, rotated_real, sum_extended}),
    .start_out           (output_start),
    .data_out            (time_data),
    .delay_write_address (delay_write_address),
    .delay_write_data    (delay_write_data),
    .delay_read_address  (delay_read_address),
    .delay_read_data     (delay_read_data)
  );

  // DELAY MEMORIES

  sram_1r1w_32x46 u_lane0_delay (
    .write_clk     (clk),
    .write_enable  (1'b1),
    .write_address (delay_write_address),
    .write_data    (delay_write_data[45:0]),
    .write_mask    ({46{1'b1}}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data[45:0])
  );

  sram_1r1w_32x46 u_lane1_delay (
    .write_clk     (clk),
    .write_enable  (1'b1),
    .write_address (delay_write_address),
    .write_data    (delay_write_data[91:46]),
    .write_mask    ({46{1'b1}}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data[91:46])
  );

  // OUTPUT FRAMING

  always_ff @(posedge clk) begin
    if (rst) begin
      time_valid <= 1'b0;
      time_first <= 1'b0;
      time_index <= '0;
    end else if (output_start) begin
      time_valid <= 1'b1;
      time_first <= 1'b1;
      time_index <= '0;
    end else begin
      time_first <= 1'b0;
      time_index <= time_index + 1'b1;
      if (time_index == 6'd63) begin
        time_valid <= 1'b0;
      end
    end
  end

endmodule
