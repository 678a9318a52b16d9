// Forward 128-point transform of two samples per cycle into bin pairs.
module fft_forward (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [39:0] in_data,     // [19:0] x[2m], [39:20] x[2m+1], {Q, I} each
  output logic        bin_valid,
  output logic        bin_first,
  output logic [5:0]  bin_index,   // k
  output logic [31:0] bin_low,     // B[k] {Q, I}
  output logic [31:0] bin_high     // B[k+64] {Q, I}
);

  localparam int MULTIPLIER_LATENCY = 4;

  // INPUT REGISTER

  logic        block_start;
  logic [39:0] samples;

  assign block_start = in_valid & in_first;

  always_ff @(posedge clk) begin
    samples <= in_data;
  end

  // LANES
  // The two lanes share one control: position counts, start pipelines, twiddle registers and
  // delay memory addresses.

  logic        even_start;
  logic [33:0] even_bin;             // E[k]
  logic [33:0] odd_bin;              // O[k]
  logic [4:0]  delay_write_address;
  logic [91:0] delay_write_data;     // [45:0] lane 0, [91:46] lane 1
  logic [4:0]  delay_read_address;
  logic [91:0] delay_read_data;

  fft_forward_lane #(
    .LANES (2)
  ) u_lanes (
    .clk                 (clk),
    .rst                 (rst),
    .start_in            (block_start),
    .data_in             (samples),
    .start_out           (even_start),
    .data_out            ({odd_bin, even_bin}),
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

  // RADIX-2 TWIDDLE

  logic [5:0]  lane_position;      // t, lanes deliver bin k = bitrev6(t)
  logic [5:0]  lane_bin;
  logic [31:0] radix_twiddle;
  logic [65:0] odd_product;

  always_ff @(posedge clk) begin
    if (rst || even_start) begin
      lane_position <= '0;
    end else begin
      lane_position <= lane_position + 1'b1;
    end
  end

  assign lane_bin = {lane_position[0], lane_position[1], lane_position[2], lane_position[3], lane_position[4], lane_position[5]};

  twiddle_table_128 #(
    .INVERSE (1'b0)
  ) u_radix_table (
    .index   (lane_bin),
    .twiddle (radix_twiddle)
  );

  // The negated sine of a forward twiddle lies between -16384 and 0, so bit 31 of the twiddle
  // register repeats bit 30 and is not held.
  logic [30:0] radix_twiddle_held;

  always_ff @(posedge clk) begin
    radix_twiddle_held <= radix_twiddle[30:0];
  end

  complex_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .B_HELD  (1'b1)
  ) u_radix_multiplier (
    .clk     (clk),
    .a       (odd_bin),
    .b       ({radix_twiddle_held[30], radix_twiddle_held}),
    .product (odd_product)
  );

  logic [16:0] twiddled_real;
  logic [16:0] twiddled_imag;

  always_ff @(posedge clk) begin
    twiddled_real <= odd_product[30:14] + 17'(odd_product[13]);
    twiddled_imag <= odd_product[63:47] + 17'(odd_product[46]);
  end

  // Even bins wait for the odd product
  logic [33:0] even_pipe [MULTIPLIER_LATENCY+1];

  always_ff @(posedge clk) begin
    even_pipe[0] <= even_bin;
    for (int index = 1; index <= MULTIPLIER_LATENCY; index++) begin
      even_pipe[index] <= even_pipe[index-1];
    end
  end

  // RADIX-2 BUTTERFLY AND SCALING

  logic signed [17:0] even_real;
  logic signed [17:0] even_imag;
  logic signed [17:0] odd_real;
  logic signed [17:0] odd_imag;
  logic signed [17:0] low_real;
  logic signed [17:0] low_imag;
  logic signed [17:0] high_real;
  logic signed [17:0] high_imag;

  assign even_real = 18'($signed(even_pipe[MULTIPLIER_LATENCY][16:0]));
  assign even_imag = 18'($signed(even_pipe[MULTIPLIER_LATENCY][33:17]));
  assign odd_real = 18'($signed(twiddled_real));
  assign odd_imag = 18'($signed(twiddled_imag));

  // X[k] + 2 and X[k+64] + 2, so that bits 17:2 are the rounded bins
  assign low_real = even_real + odd_real + 18'sd2;
  assign low_imag = even_imag + odd_imag + 18'sd2;
  assign high_real = even_real - odd_real + 18'sd2;
  assign high_imag = even_imag - odd_imag + 18'sd2;

  always_ff @(posedge clk) begin
    bin_low <= {low_imag[17:2], low_real[17:2]};
    bin_high <= {high_imag[17:2], high_real[17:2]};
  end

  // OUTPUT FRAMING

  // Multiplier, rounding register and output register
  localparam int FRAMING_LATENCY = MULTIPLIER_LATENCY + 2;

  logic [FRAMING_LATENCY-1:0] output_start_pipe;
  logic                       output_start;
  logic [5:0]                 output_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_start_pipe <= '0;
    end else begin
      output_start_pipe <= FRAMING_LATENCY'({output_start_pipe, even_start});
    end
  end

  assign output_start = output_start_pipe[FRAMING_LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      output_position <= '0;
    end else if (output_start) begin
      bin_valid <= 1'b1;
      bin_first <= 1'b1;
      output_position <= '0;
    end else begin
      bin_first <= 1'b0;
      output_position <= output_position + 1'b1;
      if (output_position == 6'd63) begin
        bin_valid <= 1'b0;
      end
    end
  end

  assign bin_index = {output_position[0], output_position[1], output_position[2], output_position[3], output_position[4], output_position[5]};

endmodule
