// Iterative CORDIC for the update engine, rotation or vectoring, three cycles per iteration.
module engine_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        vectoring,     // 1 angle of (x_in, y_in), 0 unit vector at phase_in
  input  logic [15:0] x_in,
  input  logic [15:0] y_in,
  input  logic [19:0] phase_in,      // 2 pi = 2^20
  output logic        done,
  output logic [15:0] x_out,         // cosine, 14 fractional bits
  output logic [15:0] y_out,         // sine, 14 fractional bits
  output logic [19:0] phase_out
);

  localparam int ITERATIONS = 16;
  localparam logic signed [19:0] START_VALUE = 20'sd39797;
  localparam logic signed [19:0] HALF_TURN = 20'sh80000;

  // ARCTANGENT TABLE

  function automatic logic signed [19:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 20'sd131072;
      4'd1:    arctangent = 20'sd77376;
      4'd2:    arctangent = 20'sd40884;
      4'd3:    arctangent = 20'sd20753;
      4'd4:    arctangent = 20'sd10417;
      4'd5:    arctangent = 20'sd5213;
      4'd6:    arctangent = 20'sd2607;
      4'd7:    arctangent = 20'sd1304;
      4'd8:    arctangent = 20'sd652;
      4'd9:    arctangent = 20'sd326;
      4'd10:   arctangent = 20'sd163;
      4'd11:   arctangent = 20'sd81;
      4'd12:   arctangent = 20'sd41;
      4'd13:   arctangent = 20'sd20;
      4'd14:   arctangent = 20'sd10;
      default: arctangent = 20'sd5;
    endcase
  endfunction

  // STATE

  logic               running;
  logic [1:0]         phase;         // 0 shift, 1 low ten bits, 2 high ten bits
  logic               finishing;
  logic               mode_vectoring;
  logic [3:0]         iteration;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] z;

  // START VALUES

  logic signed [19:0] x_start;
  logic signed [19:0] y_start;
  logic signed [19:0] z_start;
  logic signed [19:0] x_scaled;
  logic signed [19:0] y_scaled;

  assign x_scaled = {{2{x_in[15]}}, x_in, 2'b00};
  assign y_scaled = {{2{y_in[15]}}, y_in, 2'b00};

  always_comb begin
    if (vectoring) begin
      if (x_scaled < 0) begin
        x_start = -x_scaled;
        y_start = -y_scaled;
        z_start = HALF_TURN;
      end else begin
        x_start = x_scaled;
        y_start = y_scaled;
        z_start = 20'sd0;
      end
    end else begin
      z_start = {2'b00, phase_in[17:0]};
      case (phase_in[19:18])
        2'd0: begin
          x_start = START_VALUE;
          y_start = 20'sd0;
        end
        2'd1: begin
          x_start = 20'sd0;
          y_start = START_VALUE;
        end
        2'd2: begin
          x_start = -START_VALUE;
          y_start = 20'sd0;
        end
        default: begin
          x_start = 20'sd0;
          y_start = -START_VALUE;
        end
      endcase
    end
  end

  // ITERATION
  // The shifted operands are registered first, inverted for a subtraction, whose carry in of one
  // is added with the low ten bits. The high ten bits follow in the next cycle.

  logic               counterclockwise;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [19:0]        x_operand;
  logic [19:0]        y_operand;
  logic [19:0]        z_operand;
  logic               x_carry;
  logic               y_carry;
  logic               z_carry;
  logic [9:0]         x_low;
  logic [9:0]         y_low;
  logic [9:0]         z_low;
  logic [10:0]        x_low_sum;
  logic [10:0]        y_low_sum;
  logic [10:0]        z_low_sum;

  assign counterclockwise = mode_vectoring ? y[19] : !z[19];
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign x_low_sum = {1'b0, x[9:0]} + {1'b0, x_operand[9:0]} + {10'd0, x_carry};
  assign y_low_sum = {1'b0, y[9:0]} + {1'b0, y_operand[9:0]} + {10'd0, y_carry};
  assign z_low_sum = {1'b0, z[9:0]} + {1'b0, z_operand[9:0]} + {10'd0, z_carry};

  always_ff @(posedge clk) begin
    done <= 1'b0;

    if (rst) begin
      running <= 1'b0;
      phase <= 2'd0;
      finishing <= 1'b0;
      iteration <= 4'd0;
    end else if (start) begin
      running <= 1'b1;
      phase <= 2'd0;
      finishing <= 1'b0;
      iteration <= 4'd0;
      mode_vectoring <= vectoring;
      x <= x_start;
      y <= y_start;
      z <= z_start;
    end else if (running && phase == 2'd0) begin
      x_operand <= counterclockwise ? ~y_shifted : y_shifted;
      y_operand <= counterclockwise ? x_shifted : ~x_shifted;
      z_operand <= counterclockwise ? ~arctangent(iteration) : arctangent(iteration);
      x_carry <= counterclockwise;
      y_carry <= !counterclockwise;
      z_carry <= counterclockwise;
      phase <= 2'd1;
    end else if (running && phase == 2'd1) begin
      x_low <= x_low_sum[9:0];
      y_low <= y_low_sum[9:0];
      z_low <= z_low_sum[9:0];
      x_carry <= x_low_sum[10];
      y_carry <= y_low_sum[10];
      z_carry <= z_low_sum[10];
      phase <= 2'd2;
    end else if (running) begin
      x <= {x[19:10] + x_operand[19:10] + {9'd0, x_carry}, x_low};
      y <= {y[19:10] + y_operand[19:10] + {9'd0, y_carry}, y_low};
      z <= {z[19:10] + z_operand[19:10] + {9'd0, z_carry}, z_low};
      iteration <= iteration + 4'd1;
      phase <= 2'd0;

      if (iteration == 4'(ITERATIONS - 1)) begin
        running <= 1'b0;
        finishing <= 1'b1;
      end
    end else if (finishing) begin
      finishing <= 1'b0;
      done <= 1'b1;
    end
  end

  // OUTPUTS
  // Rounded in the cycle before done and held until the next start.

  always_ff @(posedge clk) begin
    if (finishing) begin
      x_out <= 16'((x + 20'sd2) >>> 2);
      y_out <= 16'((y + 20'sd2) >>> 2);
    end
  end

  assign phase_out = z;

endmodule
