// Pairs each X bin with its mirror bin for the correction.
module mirror_crossbar (
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [5:0]  in_index,
  input  logic [63:0] low_word,
  input  logic [63:0] high_word,

  output logic        out_valid,
  output logic        out_first,
  output logic [5:0]  out_index,
  output logic [31:0] bin_low,
  output logic [31:0] mirror_low,
  output logic [31:0] bin_high,
  output logic [31:0] mirror_high
);

  // HALF SELECT
  // Pair k reads X-low position k and X-high position 64 - k from one word address.

  logic [5:0]  high_position;
  logic [31:0] low_bin;
  logic [31:0] high_bin;
  logic        self_pair;

  assign high_position = 6'd0 - in_index;
  assign low_bin = in_index[5] ? low_word[63:32] : low_word[31:0];
  assign high_bin = high_position[5] ? high_word[63:32] : high_word[31:0];

  // PAIRING
  // Slot 0 holds bins 0 and 64, which are their own mirrors.

  assign self_pair = in_index == 6'd0;

  assign bin_low = low_bin;
  assign mirror_low = self_pair ? low_bin : high_bin;
  assign bin_high = high_bin;
  assign mirror_high = self_pair ? high_bin : low_bin;

  assign out_valid = in_valid;
  assign out_first = in_first;
  assign out_index = in_index;

endmodule
