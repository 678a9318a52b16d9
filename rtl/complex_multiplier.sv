// Pipelined complex multiplier with exact products.
module complex_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16,
  parameter int A_INPUT_WIDTH = A_WIDTH,  // a at the port, sign extended after its register
  parameter bit B_HELD = 1'b0             // b comes from a register that other multipliers share
) (
  input  logic                           clk,
  input  logic [2*A_INPUT_WIDTH-1:0]     a,       // {Q, I}
  input  logic [2*B_WIDTH-1:0]           b,       // {Q, I}
  output logic [2*(A_WIDTH+B_WIDTH)-1:0] product  // {Q, I}
);

  // Input registers, carry-save rows, low half sum and output registers
  localparam int LATENCY = 4;

  // The narrower operand is Booth recoded and the wider one is selected into the rows.
  localparam bit RECODE_A = A_WIDTH < B_WIDTH;
  localparam int RECODED_WIDTH = RECODE_A ? A_WIDTH : B_WIDTH;
  localparam int SELECTED_WIDTH = RECODE_A ? B_WIDTH : A_WIDTH;
  localparam int DIGITS = (RECODED_WIDTH + 1) / 2;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // Both products of a component share one tree, plus the constant row and one sign row
  localparam int ROWS = 2 * DIGITS + 2;

  function automatic int level_rows(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (level_rows(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Inverting the sign bit of a row adds the weight of that bit to the row. One constant
  // row takes these biases off again for every row of both products.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant = constant - (PRODUCT_WIDTH'(2) << (2 * digit + SELECTED_WIDTH));
    end
    return constant;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // INPUT REGISTERS

  logic [A_INPUT_WIDTH-1:0] a_real;
  logic [A_INPUT_WIDTH-1:0] a_imag;
  logic [A_WIDTH-1:0]       a_real_extended;
  logic [A_WIDTH-1:0]       a_imag_extended;
  logic [B_WIDTH-1:0]       b_real;
  logic [B_WIDTH-1:0]       b_imag;

  always_ff @(posedge clk) begin
    a_real <= a[A_INPUT_WIDTH-1:0];
    a_imag <= a[2*A_INPUT_WIDTH-1:A_INPUT_WIDTH];
  end

  assign a_real_extended = A_WIDTH'($signed(a_real));
  assign a_imag_extended = A_WIDTH'($signed(a_imag));

  if (B_HELD) begin : g_b_held
    assign b_real = b[B_WIDTH-1:0];
    assign b_imag = b[2*B_WIDTH-1:B_WIDTH];
  end else begin : g_b_register
    always_ff @(posedge clk) begin
      b_real <= b[B_WIDTH-1:0];
      b_imag <= b[2*B_WIDTH-1:B_WIDTH];
    end
  end

  // OPERAND ROLES

  logic [SELECTED_WIDTH-1:0] selected [2];  // real, imaginary
  logic [RECODED_WIDTH-1:0]  recoded [2];   // real, imaginary

  if (RECODE_A) begin : g_recode_a
    assign selected[0] = b_real;
    assign selected[1] = b_imag;
    assign recoded[0] = a_real_extended;
    assign recoded[1] = a_imag_extended;
  end else begin : g_recode_b
    assign selected[0] = a_real_extended;
    assign selected[1] = a_imag_extended;
    assign recoded[0] = b_real;
    assign recoded[1] = b_imag;
  end

  // BOOTH RECODING

  logic booth_one [2][DIGITS];
  logic booth_two [2][DIGITS];
  logic booth_negative [2][DIGITS];

  for (genvar part = 0; part < 2; part++) begin : g_recode
    logic [2*DIGITS:0] extended;  // sign extended, with a zero below bit 0

    assign extended = {(2 * DIGITS)'($signed(recoded[part])), 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0] window;

      assign window = extended[2*digit +: 3];
      assign booth_one[part][digit] = window[1] ^ window[0];
      assign booth_two[part][digit] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      assign booth_negative[part][digit] = window[2];
    end
  end

  // PARTIAL PRODUCT ROWS

  // Products 0 and 1 form the real part (ar*br and -ai*bi), products 2 and 3 the imaginary
  // part (ar*bi and ai*br). The subtracted product uses the negated Booth digits.
  logic [PRODUCT_WIDTH-1:0] first_row [2][ROWS];
  logic                     row_negative [4][DIGITS];

  for (genvar term = 0; term < 4; term++) begin : g_term
    localparam int COMPONENT = term / 2;
    localparam int SELECTED_PART = term % 2;
    localparam int RECODED_PART = (term == 0 || term == 3) ? 0 : 1;
    localparam bit NEGATE = term == 1;
    localparam int FIRST_ROW = SELECTED_PART * DIGITS;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [SELECTED_WIDTH:0]  magnitude;
      logic [SELECTED_WIDTH:0]  partial;
      logic [PRODUCT_WIDTH-1:0] placed;
      logic [PRODUCT_WIDTH-1:0] previous_negative;

      assign row_negative[term][digit] = booth_negative[RECODED_PART][digit] ^ NEGATE;

      assign magnitude = booth_one[RECODED_PART][digit] ? {selected[SELECTED_PART][SELECTED_WIDTH-1], selected[SELECTED_PART]}
                       : booth_two[RECODED_PART][digit] ? {selected[SELECTED_PART], 1'b0}
                       : '0;

      assign partial = magnitude ^ {(SELECTED_WIDTH + 1){row_negative[term][digit]}};

      assign placed = PRODUCT_WIDTH'({~partial[SELECTED_WIDTH], partial[SELECTED_WIDTH-1:0]}) << (2 * digit);

      // The +1 that completes a negated row sits in the free bits below the next row
      if (digit == 0) begin : g_first
        assign previous_negative = '0;
      end else begin : g_next
        assign previous_negative = PRODUCT_WIDTH'(row_negative[term][digit-1]) << (2 * digit - 2);
      end

      assign first_row[COMPONENT][FIRST_ROW + digit] = placed | previous_negative;
    end
  end

  // The sign constant has no bits below the lowest row sign, so one last +1 shares its row
  for (genvar component = 0; component < 2; component++) begin : g_last_negative
    assign first_row[component][2*DIGITS] = SIGN_CONSTANT | (PRODUCT_WIDTH'(row_negative[2*component+1][DIGITS-1]) << (2 * DIGITS - 2));
    assign first_row[component][2*DIGITS+1] = PRODUCT_WIDTH'(row_negative[2*component][DIGITS-1]) << (2 * DIGITS - 2);
  end

  // CARRY-SAVE TREE

  // Rows are reduced three to two per level with full adders. Carries out of the top bit
  // are dropped because every sum is taken modulo the product width. The four rows left
  // before the last two levels are registered, because the whole tree, the selection and
  // the input fanout do not fit one cycle at the slow corner. The final addition is split
  // over the last two stages, since a full width add after the last tree levels maps to a
  // long carry chain that misses the cycle at the slow corner.
  localparam int HELD_LEVEL = LEVELS - 2;
  localparam int HELD_ROWS = level_rows(HELD_LEVEL);
  localparam int LOW_WIDTH = PRODUCT_WIDTH / 2;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;

  logic [PRODUCT_WIDTH-1:0] total [2];

  for (genvar component = 0; component < 2; component++) begin : g_tree
    logic [PRODUCT_WIDTH-1:0] held_row [HELD_ROWS];
    logic [LOW_WIDTH:0]       low_sum;          // with carry out
    logic [HIGH_WIDTH-1:0]    high_sum_row;
    logic [HIGH_WIDTH-1:0]    high_carry_row;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int CURRENT = level_rows(level);
      localparam int GROUPS = CURRENT / 3;
      localparam int NEXT = CURRENT - GROUPS;

      logic [PRODUCT_WIDTH-1:0] source [CURRENT];
      logic [PRODUCT_WIDTH-1:0] result [NEXT];

      if (level == HELD_LEVEL) begin : g_held
        assign source = held_row;
      end else if (level == 0) begin : g_first
        for (genvar row = 0; row < CURRENT; row++) begin : g_row
          assign source[row] = first_row[component][row];
        end
      end else begin : g_combinational
        for (genvar row = 0; row < CURRENT; row++) begin : g_row
          assign source[row] = g_level[level-1].result[row];
        end
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [PRODUCT_WIDTH-1:0] first;
        logic [PRODUCT_WIDTH-1:0] second;
        logic [PRODUCT_WIDTH-1:0] third;
        logic [PRODUCT_WIDTH-1:0] majority;

        assign first = source[3*group];
        assign second = source[3*group+1];
        assign third = source[3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign result[2*group] = first ^ second ^ third;
        assign result[2*group+1] = majority << 1;
      end

      for (genvar rest = 0; rest < CURRENT - 3 * GROUPS; rest++) begin : g_rest
        assign result[2*GROUPS+rest] = source[3*GROUPS+rest];
      end
    end

    // CARRY-SAVE REGISTERS

    always_ff @(posedge clk) begin
      for (int row = 0; row < HELD_ROWS; row++) begin
        held_row[row] <= g_level[HELD_LEVEL-1].result[row];
      end
    end

    // LOW HALF SUM

    always_ff @(posedge clk) begin
      low_sum <= (LOW_WIDTH + 1)'(g_level[LEVELS-1].result[0][LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(g_level[LEVELS-1].result[1][LOW_WIDTH-1:0]);
      high_sum_row <= g_level[LEVELS-1].result[0][PRODUCT_WIDTH-1:LOW_WIDTH];
      high_carry_row <= g_level[LEVELS-1].result[1][PRODUCT_WIDTH-1:LOW_WIDTH];
    end

    // HIGH HALF SUM AND OUTPUT REGISTERS

    // The imaginary part of the single case with all four components at their most negative
    // value is +2**(A_WIDTH+B_WIDTH-1), one past the port range. It leaves modulo the port
    // width as the most negative value, the same bits that any narrower wrap of it keeps.
    always_ff @(posedge clk) begin
      total[component][LOW_WIDTH-1:0] <= low_sum[LOW_WIDTH-1:0];
      total[component][PRODUCT_WIDTH-1:LOW_WIDTH] <= high_sum_row + high_carry_row + HIGH_WIDTH'(low_sum[LOW_WIDTH]);
    end
  end

  assign product = {total[1], total[0]};

endmodule
