// Radix-2 single-path delay feedback butterfly of span 32 on a delay memory.
module fft_memory_butterfly #(
  parameter int INPUT_WIDTH = 10,
  parameter int OUTPUT_WIDTH = 11,
  parameter int LANES = 1  // lanes on one position count
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            start_in,       // one cycle ahead of position 0
  input  logic [LANES*2*INPUT_WIDTH-1:0]  data_in,        // {Q, I} for each lane, lane 0 lowest
  output logic                            start_out,      // one cycle ahead of position 0
  output logic [LANES*2*OUTPUT_WIDTH-1:0] data_out,       // {Q, I} for each lane, lane 0 lowest
  output logic [4:0]                      write_address,  // one address for every lane's memory
  output logic [LANES*46-1:0]             write_data,     // [22:0] I, [45:23] Q for each lane
  output logic [4:0]                      read_address,
  input  logic [LANES*46-1:0]             read_data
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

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
      delayed_real <= read_data[46*lane +: OUTPUT_WIDTH];
      delayed_imag <= read_data[46*lane+23 +: OUTPUT_WIDTH];
    end

    assign input_real = OUTPUT_WIDTH'($signed(data_in[2*INPUT_WIDTH*lane +: INPUT_WIDTH]));
    assign input_imag = OUTPUT_WIDTH'($signed(data_in[2*INPUT_WIDTH*lane+INPUT_WIDTH +: INPUT_WIDTH]));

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

    assign write_data[46*lane +: 46] = {23'(stored_imag), 23'(stored_real)};

    // OUTPUT

    logic [2*OUTPUT_WIDTH-1:0] result_held;

    always_ff @(posedge clk) begin
      result_held <= second_half ? {sum_imag, sum_real} : {delayed_imag, delayed_real};
    end

    assign data_out[2*OUTPUT_WIDTH*lane +: 2*OUTPUT_WIDTH] = result_held;
  end

endmodule
