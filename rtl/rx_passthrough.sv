// Two-stage register pipeline for the receive symbol bus.
module rx_passthrough (
  input  logic         clk,
  input  logic [255:0] rx_in,
  output logic [255:0] rx_out
);

  // The stages have no reset, so rx_out follows rx_in by two cycles in every state.

  logic [255:0] north_stage;
  logic [255:0] south_stage;

  always_ff @(posedge clk) begin
    north_stage <= rx_in;
    south_stage <= north_stage;
  end

  assign rx_out = south_stage;

endmodule
