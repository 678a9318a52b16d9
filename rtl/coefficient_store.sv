// Correction coefficients in two banks, with identity fill and a shared access port.
module coefficient_store (
  input  logic        clk,
  input  logic        rst,

  output logic        fill_done,

  input  logic        sweep_read,
  input  logic [5:0]  sweep_index,
  output logic [63:0] coef_low,
  output logic [63:0] coef_high,

  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [5:0]  coef_index,
  input  logic [63:0] coef_write_data_low,
  input  logic [63:0] coef_write_mask_low,
  input  logic [63:0] coef_write_data_high,
  input  logic [63:0] coef_write_mask_high,
  output logic        coef_done,
  output logic [63:0] coef_read_data_low,
  output logic [63:0] coef_read_data_high,

  input  logic        test_enable
);

  // IDENTITY VALUES
  // A[k] = Wf(128, 16k) depends on k mod 8, B[k] = 0. C-high word k holds bin 128 - k, or bin
  // 64 for word 0, so its phase index is -k mod 8.

  function automatic logic [63:0] identity_word(input logic [2:0] phase);
    case (phase)
      3'd0: identity_word = {32'd0, 16'sd0, 16'sd16384};
      3'd1: identity_word = {32'd0, -16'sd11585, 16'sd11585};
      3'd2: identity_word = {32'd0, -16'sd16384, 16'sd0};
      3'd3: identity_word = {32'd0, -16'sd11585, -16'sd11585};
      3'd4: identity_word = {32'd0, 16'sd0, -16'sd16384};
      3'd5: identity_word = {32'd0, 16'sd11585, -16'sd11585};
      3'd6: identity_word = {32'd0, 16'sd16384, 16'sd0};
      default: identity_word = {32'd0, 16'sd11585, 16'sd11585};
    endcase
  endfunction

  // IDENTITY FILL

  logic       fill_active;
  logic [5:0] fill_index;
  logic [2:0] fill_mirror_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b1;
      fill_index <= 6'd0;
      fill_done <= 1'b0;
    end else if (fill_active) begin
      fill_active <= fill_index != 6'd63;
      fill_index <= fill_index + 6'd1;
      fill_done <= fill_index == 6'd63;
    end
  end

  assign fill_mirror_phase = 3'd0 - fill_index[2:0];

  // ACCESS ARBITRATION
  // The correction owns the read port in every cycle of a sweep. A read waits for the sweep to
  // read its word and takes that data, or reads directly in a cycle without a sweep read. A
  // write waits only while the sweep reads the same word, because the macro gives no defined
  // result for a read of the word being written.

  logic access_pending;
  logic sweep_match;
  logic read_issue;
  logic write_issue;

  assign access_pending = coef_request && fill_done && !coef_done;
  assign sweep_match = sweep_read && sweep_index == coef_index;
  assign read_issue = access_pending && !coef_write && (!sweep_read || sweep_match);
  assign write_issue = access_pending && coef_write && !sweep_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_done <= 1'b0;
    end else begin
      coef_done <= read_issue || write_issue;
    end
  end

  // MACRO PORTS

  logic        read_enable;
  logic [5:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data_low;
  logic [63:0] write_data_high;
  logic [63:0] write_mask_low;
  logic [63:0] write_mask_high;

  assign read_enable = sweep_read || read_issue;
  assign read_address = sweep_read ? sweep_index : coef_index;

  assign write_enable = fill_active || write_issue;
  assign write_address = fill_active ? fill_index : coef_index;
  assign write_data_low = fill_active ? identity_word(fill_index[2:0]) : coef_write_data_low;
  assign write_data_high = fill_active ? identity_word(fill_mirror_phase) : coef_write_data_high;
  assign write_mask_low = fill_active ? {64{1'b1}} : coef_write_mask_low;
  assign write_mask_high = fill_active ? {64{1'b1}} : coef_write_mask_high;

  sram_1r1w_64x64 #(
    .GATE_WRITE_CLOCK(1'b1)
  ) u_c_low (
    .write_clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data_low),
    .write_mask(write_mask_low),
    .read_clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(coef_low),
    .test_enable(test_enable)
  );

  sram_1r1w_64x64 #(
    .GATE_WRITE_CLOCK(1'b1)
  ) u_c_high (
    .write_clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data_high),
    .write_mask(write_mask_high),
    .read_clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(coef_high),
    .test_enable(test_enable)
  );

  // Read data is valid in the cycle of coef_done and is the macro output itself.
  assign coef_read_data_low = coef_low;
  assign coef_read_data_high = coef_high;

endmodule
