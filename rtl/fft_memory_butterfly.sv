// Radix-2 single-path delay feedback butterfly of span 32 on a delay memory.
module fft_memory_butterfly #(
  parameter int INPUT_WIDTH = 10,
  parameter int OUTPUT_WIDTH = 11
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start_in,       // one cycle ahead of position 0
  input  logic [2*INPUT_WIDTH-1:0]  data_in,        // {Q, I}
  output logic                      start_out,      // one cycle ahead of position 0
  output logic [2*OUTPUT_WIDTH-1:0] data_out,       // {Q, I}
  output logic [4:0]                write_address,
  output logic [45:0]               write_data,     // [22:0] I, [45:23] Q
  output logic [4:0]                read_address,
  input  logic [45:0]               read_data
);

  localparam int SPAN = 32;
  localparam int LATENCY = SPAN + 1;

  // The memory word is written one cycle after it is formed, and read data is
  // registered once, so a word read 3 entries ahead of the write pointer comes
  // back exactly SPAN cycles after it was formed. Read and write addresses
  // therefore never meet.
  localparam logic [4:0] READ_AHEAD = 5'd3;

  // POSITION

  logic [5:0] position;
  logic       second_half;

  always_ff @(posedge clk) begin
    if (rst || start_in) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign second_half = position[5];

  logic [LATENCY-1:0] start_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= '0;
    end else begin
      start_pipe <= LATENCY'({start_pipe, start_in});
    end
  end

  assign start_out = start_pipe[LATENCY-1];

  // MEMORY ADDRESSES

  logic [4:0] pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  assign write_address = pointer;
  assign read_address = pointer + READ_AHEAD;

  // BUTTERFLY

  logic signed [OUTPUT_WIDTH-1:0] input_real;
  logic signed [OUTPUT_WIDTH-1:0] input_imag;
  logic signed [OUTPUT_WIDTH-1:0] delayed_real;
  logic signed [OUTPUT_WIDTH-1:0] delayed_imag;
  logic signed [OUTPUT_WIDTH-1:0] sum_real;
  logic signed [OUTPUT_WIDTH-1:0] sum_imag;
  logic signed [OUTPUT_WIDTH-1:0] difference_real;
  logic signed [OUTPUT_WIDTH-1:0] difference_imag;

  always_ff @(posedge clk) begin
    delayed_real <= read_data[OUTPUT_WIDTH-1:0];
    delayed_imag <= read_data[23+OUTPUT_WIDTH-1:23];
  end

  assign input_real = OUTPUT_WIDTH'($signed(data_in[INPUT_WIDTH-1:0]));
  assign input_imag = OUTPUT_WIDTH'($signed(data_in[2*INPUT_WIDTH-1:INPUT_WIDTH]));

  assign sum_real = delayed_real + input_real;
  assign sum_imag = delayed_imag + input_imag;
  assign difference_real = delayed_real - input_real;
  assign difference_imag = delayed_imag - input_imag;

  // MEMORY WRITE

  logic [OUTPUT_WIDTH-1:0] stored_real;
  logic [OUTPUT_WIDTH-1:0] stored_imag;

  always_ff @(posedge clk) begin
    stored_real <= second_half ? difference_real : input_real;
    stored_imag <= second_half ? difference_imag : input_imag;
  end

  assign write_data = {23'(stored_imag), 23'(stored_real)};

  // OUTPUT

  always_ff @(posedge clk) begin
    data_out <= second_half ? {sum_imag, sum_real} : {delayed_imag, delayed_real};
  end

endmodule
