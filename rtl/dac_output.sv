// Rounds inverse transform samples to 8 bits and drops the overlap positions.
module dac_output (
  input  logic        clk,
  input  logic        rst,

  input  logic        time_valid,
  input  logic        time_first,
  input  logic [5:0]  time_index,
  input  logic [91:0] time_data,

  output logic        dac_valid,
  output logic [31:0] dac_data,
  output logic [2:0]  clip_count      // components saturated in the beat on dac_data
);

  // Positions 0 to 15 of each block are the overlap and are never sent.
  localparam int OVERLAP_POSITIONS = 16;

  // ROUNDING
  // out = sat8((y + 32) >>> 6) on each 23-bit component.

  function automatic logic [7:0] round_saturate(input logic [22:0] sample);
    logic [23:0] rounded;
    logic [17:0] shifted;
    rounded = {sample[22], sample} + 24'd32;
    shifted = rounded[23:6];
    if (shifted[17:7] == 11'h000 || shifted[17:7] == 11'h7ff) begin
      round_saturate = shifted[7:0];
    end else begin
      round_saturate = shifted[17] ? 8'h80 : 8'h7f;
    end
  endfunction

  // A component clips when its upper bits after the rounding add are not all equal.
  function automatic logic clipped(input logic [22:0] sample);
    logic [23:0] rounded;
    rounded = {sample[22], sample} + 24'd32;
    clipped = !(rounded[23:13] == 11'h000 || rounded[23:13] == 11'h7ff);
  endfunction

  // OUTPUT REGISTERS

  logic keep;

  assign keep = time_valid && time_index >= 6'(OVERLAP_POSITIONS);

  always_ff @(posedge clk) begin
    if (rst) begin
      dac_valid <= 1'b0;
      dac_data <= 32'd0;
      clip_count <= 3'd0;
    end else begin
      dac_valid <= keep;
      dac_data <= {round_saturate(time_data[91:69]),
                   round_saturate(time_data[68:46]),
                   round_saturate(time_data[45:23]),
                   round_saturate(time_data[22:0])};
      clip_count <= keep ? 3'(clipped(time_data[91:69])) + 3'(clipped(time_data[68:46]))
                           + 3'(clipped(time_data[45:23])) + 3'(clipped(time_data[22:0]))
                         : 3'd0;
    end
  end

endmodule
