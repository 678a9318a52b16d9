// Level synchronizer for quasi-static or Gray-coded signals.
module synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The sign-off crossing list names these registers, so keep the names.
  logic [WIDTH-1:0]              synchronizer_first_stage;
  logic [STAGES-2:0][WIDTH-1:0] synchronizer_later_stages;

  // SYNCHRONIZER CHAIN
  always_ff @(posedge clk) begin
    synchronizer_first_stage <= d;
    synchronizer_later_stages[0] <= synchronizer_first_stage;
    for (int index = 1; index < STAGES - 1; index++) begin
      synchronizer_later_stages[index] <= synchronizer_later_stages[index-1];
    end
  end

  assign q = synchronizer_later_stages[STAGES-2];

endmodule
