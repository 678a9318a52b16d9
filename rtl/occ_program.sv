// Scan-loaded capture pulse counts for the two OCCs.
module occ_program (
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,
  output logic [1:0] dsp_pulse_count,
  output logic [1:0] mon_pulse_count
);

  // PROGRAM CHAIN
  // Bit 0 is nearest scan_out, so the first bit shifted in lands in dsp_pulse_count[0].
  logic [3:0] program_bits;

  always_ff @(posedge scan_clk) begin
    if (scan_en) begin
      program_bits <= {scan_in, program_bits[3:1]};
    end
  end

  assign scan_out = program_bits[0];
  assign dsp_pulse_count = program_bits[1:0];
  assign mon_pulse_count = program_bits[3:2];

endmodule
