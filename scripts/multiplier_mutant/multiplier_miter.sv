module multiplier_miter (
  input  logic        clk,
  input  logic [29:0] a,            // {Q, I}, 15 bits each
  input  logic        table_b,      // b from the 16-point forward table, else free
  input  logic [3:0]  position,
  input  logic [31:0] b,
  output logic        differ,       // any product bit
  output logic        differ_read   // bits that the stage rounds
);

  logic [31:0] twiddle;
  logic [31:0] b_operand;
  logic [61:0] product_original;
  logic [61:0] product_mutated;

  twiddle_table_16 #(
    .INVERSE (1'b0)
  ) u_table (
    .index   (position),
    .twiddle (twiddle)
  );

  assign b_operand = table_b ? twiddle : b;

  complex_multiplier #(
    .A_WIDTH (15),
    .B_WIDTH (16),
    .B_HELD  (1'b1)
  ) u_original (
    .clk     (clk),
    .a       (a),
    .b       (b_operand),
    .product (product_original)
  );

  complex_multiplier_mutated #(
    .A_WIDTH (15),
    .B_WIDTH (16),
    .B_HELD  (1'b1)
  ) u_mutated (
    .clk     (clk),
    .a       (a),
    .b       (b_operand),
    .product (product_mutated)
  );

  assign differ = product_original != product_mutated;
  assign differ_read = {product_original[59:44], product_original[28:13]} != {product_mutated[59:44], product_mutated[28:13]};

endmodule
