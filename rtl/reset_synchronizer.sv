// Synchronous release and assertion of one domain's reset pin.
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The sign-off crossing list names these registers, so keep the names.
  logic              reset_first_stage;
  logic [STAGES-2:0] reset_later_stages;

  // SYNCHRONIZER CHAIN
  // No asynchronous reset on these flops because the kit's scan flops have none. The domain's
  // clock must run for STAGES cycles before reset reaches the logic.
  always_ff @(posedge clk) begin
    reset_first_stage <= rst_n;
    reset_later_stages[0] <= reset_first_stage;
    for (int index = 1; index < STAGES - 1; index++) begin
      reset_later_stages[index] <= reset_later_stages[index-1];
    end
  end

  assign rst = ~reset_later_stages[STAGES-2];

endmodule
