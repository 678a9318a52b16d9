// Radix-2 single-path delay feedback butterfly with a flop delay line.
module fft_butterfly #(
  parameter int INPUT_WIDTH = 12,
  parameter int OUTPUT_WIDTH = 13,
  parameter int SPAN = 16,
  parameter bit OUTPUT_REGISTER = 1'b1,  // 0 where a multiplier input register follows
  parameter int LANES = 1                // lanes on one position count
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            start_in,   // one cycle ahead of position 0
  input  logic [LANES*2*INPUT_WIDTH-1:0]  data_in,    // {Q, I} for each lane, lane 0 lowest
  output logic                            start_out,  // one cycle ahead of position 0
  output logic [LANES*2*OUTPUT_WIDTH-1:0] data_out    // {Q, I} for each lane, lane 0 lowest
);

  localparam int LATENCY = SPAN + int'(OUTPUT_REGISTER);
  localparam int COUNT_WIDTH = $clog2(SPAN) + 1;

  // POSITION

  logic [COUNT_WIDTH-1:0] position;
  logic                   second_half;

  always_ff @(posedge clk) begin
    if (rst || start_in) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign second_half = position[COUNT_WIDTH-1];

  logic [LATENCY-1:0] start_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= '0;
    end else begin
      start_pipe <= LATENCY'({start_pipe, start_in});
    end
  end

  assign start_out = start_pipe[LATENCY-1];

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
    logic [2*OUTPUT_WIDTH-1:0]      delay [SPAN];

    assign input_real = OUTPUT_WIDTH'($signed(data_in[2*INPUT_WIDTH*lane +: INPUT_WIDTH]));
    assign input_imag = OUTPUT_WIDTH'($signed(data_in[2*INPUT_WIDTH*lane+INPUT_WIDTH +: INPUT_WIDTH]));
    assign delayed_real = delay[SPAN-1][OUTPUT_WIDTH-1:0];
    assign delayed_imag = delay[SPAN-1][2*OUTPUT_WIDTH-1:OUTPUT_WIDTH];

    assign sum_real = delayed_real + input_real;
    assign sum_imag = delayed_imag + input_imag;
    assign difference_real = delayed_real - input_real;
    assign difference_imag = delayed_imag - input_imag;

    // DELAY LINE

    // Inputs in the first half, differences in the second
    always_ff @(posedge clk) begin
      delay[0] <= second_half ? {difference_imag, difference_real} : {input_imag, input_real};
      for (int index = 1; index < SPAN; index++) begin
        delay[index] <= delay[index-1];
      end
    end

    // OUTPUT

    logic [2*OUTPUT_WIDTH-1:0] result;

    assign result = second_half ? {sum_imag, sum_real} : delay[SPAN-1];

    if (OUTPUT_REGISTER) begin : g_output_register
      logic [2*OUTPUT_WIDTH-1:0] result_held;

      always_ff @(posedge clk) begin
        result_held <= result;
      end

      assign data_out[2*OUTPUT_WIDTH*lane +: 2*OUTPUT_WIDTH] = result_held;
    end else begin : g_output_direct
      assign data_out[2*OUTPUT_WIDTH*lane +: 2*OUTPUT_WIDTH] = result;
    end
  end

endmodule
