// Banked bin buffer between the forward transform, the correction and the inverse transform.
module bin_buffer (
  input  logic        clk,
  input  logic        rst,

  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic [5:0]  bin_index,
  input  logic [31:0] bin_low,
  input  logic [31:0] bin_high,

  output logic        sweep_read,
  output logic [5:0]  sweep_index,
  output logic        x_valid,
  output logic        x_first,
  output logic [5:0]  x_index,
  output logic [63:0] x_low_word,
  output logic [63:0] x_high_word,

  input  logic        y_valid,
  input  logic        y_first,
  input  logic [5:0]  y_index,
  input  logic [31:0] y_low,
  input  logic [31:0] y_high,

  output logic        spec_valid,
  output logic        spec_first,
  output logic [5:0]  spec_index,
  output logic [31:0] spec_low,
  output logic [31:0] spec_high
);

  // Start lags in cycles. The correction reads its first pair CORRECTION_LAG cycles after the
  // first X write of a block, and the inverse reads its first pair INVERSE_LAG cycles after the
  // first Y write. model/bin_schedule.py derives both and checks them against this file.
  localparam int CORRECTION_LAG = 17;
  localparam int INVERSE_LAG = 32;

  // Position p of a bank shares a word with position 64 - p (0 with 32), so a correction read
  // of pair k finds bins k and 128 - k at one address in both X banks.
  function automatic logic [4:0] word_of(input logic [5:0] position);
    logic [5:0] negated;
    negated = 6'd0 - position;
    word_of = position[5] ? negated[4:0] : position[4:0];
  endfunction

  function automatic logic [63:0] half_mask(input logic upper);
    half_mask = upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  endfunction

  function automatic logic [5:0] bitreverse6(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      bitreverse6[bit_index] = value[5-bit_index];
    end
  endfunction

  // X WRITES
  // Block n uses address half n mod 2. The first block after reset uses half 0.

  logic       x_bank;
  logic       x_write_bank;
  logic [5:0] x_write_address;
  logic [63:0] x_write_mask;

  assign x_write_bank = bin_first ? !x_bank : x_bank;
  assign x_write_address = {x_write_bank, word_of(bin_index)};
  assign x_write_mask = half_mask(bin_index[5]);

  always_ff @(posedge clk) begin
    if (rst) begin
      x_bank <= 1'b1;
    end else if (bin_valid) begin
      x_bank <= x_write_bank;
    end
  end

  // CORRECTION SEQUENCER
  // x_age counts cycles since the first X write and saturates, so each block starts one sweep.

  logic [5:0] x_age;
  logic       correction_active;
  logic [5:0] correction_slot;
  logic       correction_bank;
  logic [5:0] correction_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_age <= 6'd63;
    end else if (bin_valid && bin_first) begin
      x_age <= 6'd1;
    end else if (x_age != 6'd63) begin
      x_age <= x_age + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      correction_active <= 1'b0;
      correction_slot <= 6'd0;
    end else if (x_age == 6'(CORRECTION_LAG - 2)) begin
      correction_active <= 1'b1;
      correction_slot <= 6'd0;
    end else if (correction_active) begin
      correction_active <= correction_slot != 6'd63;
      correction_slot <= correction_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (x_age == 6'(CORRECTION_LAG - 2)) begin
      correction_bank <= x_bank;
    end
  end

  bin_order_table u_order_table (
    .slot(correction_slot),
    .pair(correction_pair)
  );

  // X READS

  logic       x_read_valid;
  logic       x_read_first;
  logic [5:0] x_read_pair;
  logic [5:0] x_read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_read_valid <= 1'b0;
      x_read_first <= 1'b0;
    end else begin
      x_read_valid <= correction_active;
      x_read_first <= correction_active && correction_slot == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    x_read_pair <= correction_pair;
    x_read_address <= {correction_bank, word_of(correction_pair)};
  end

  assign sweep_read = x_read_valid;
  assign sweep_index = x_read_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_first <= 1'b0;
    end else begin
      x_valid <= x_read_valid;
      x_first <= x_read_first;
    end
  end

  always_ff @(posedge clk) begin
    x_index <= x_read_pair;
  end

  sram_1r1w_64x64 u_x_low (
    .write_clk(clk),
    .write_enable(bin_valid),
    .write_address(x_write_address),
    .write_data({bin_low, bin_low}),
    .write_mask(x_write_mask),
    .read_clk(clk),
    .read_enable(x_read_valid),
    .read_address(x_read_address),
    .read_data(x_low_word),
    .test_enable(1'b0)
  );

  sram_1r1w_64x64 u_x_high (
    .write_clk(clk),
    .write_enable(bin_valid),
    .write_address(x_write_address),
    .write_data({bin_high, bin_high}),
    .write_mask(x_write_mask),
    .read_clk(clk),
    .read_enable(x_read_valid),
    .read_address(x_read_address),
    .read_data(x_high_word),
    .test_enable(1'b0)
  );

  // Y WRITES
  // Y-low takes Y[k] at position k, Y-high takes Y[128 - k] at position 64 - k.

  logic        y_bank;
  logic        y_write_bank;
  logic [5:0]  y_mirror;
  logic [5:0]  y_low_address;
  logic [5:0]  y_high_address;

  assign y_write_bank = y_first ? !y_bank : y_bank;
  assign y_mirror = 6'd0 - y_index;
  assign y_low_address = {y_write_bank, word_of(y_index)};
  assign y_high_address = {y_write_bank, word_of(y_mirror)};

  always_ff @(posedge clk) begin
    if (rst) begin
      y_bank <= 1'b1;
    end else if (y_valid) begin
      y_bank <= y_write_bank;
    end
  end

  // INVERSE SEQUENCER

  logic [5:0] y_age;
  logic       inverse_active;
  logic [5:0] inverse_step;
  logic       inverse_bank;
  logic [5:0] inverse_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      y_age <= 6'd63;
    end else if (y_valid && y_first) begin
      y_age <= 6'd1;
    end else if (y_age != 6'd63) begin
      y_age <= y_age + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_active <= 1'b0;
      inverse_step <= 6'd0;
    end else if (y_age == 6'(INVERSE_LAG - 2)) begin
      inverse_active <= 1'b1;
      inverse_step <= 6'd0;
    end else if (inverse_active) begin
      inverse_active <= inverse_step != 6'd63;
      inverse_step <= inverse_step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (y_age == 6'(INVERSE_LAG - 2)) begin
      inverse_bank <= y_bank;
    end
  end

  assign inverse_position = bitreverse6(inverse_step);

  // Y READS

  logic       y_read_valid;
  logic       y_read_first;
  logic [5:0] y_read_position;
  logic [5:0] y_read_address;
  logic       y_data_valid;
  logic       y_data_first;
  logic [5:0] y_data_position;
  logic [63:0] y_low_word;
  logic [63:0] y_high_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      y_read_valid <= 1'b0;
      y_read_first <= 1'b0;
      y_data_valid <= 1'b0;
      y_data_first <= 1'b0;
    end else begin
      y_read_valid <= inverse_active;
      y_read_first <= inverse_active && inverse_step == 6'd0;
      y_data_valid <= y_read_valid;
      y_data_first <= y_read_first;
    end
  end

  always_ff @(posedge clk) begin
    y_read_position <= inverse_position;
    y_read_address <= {inverse_bank, word_of(inverse_position)};
    y_data_position <= y_read_position;
  end

  sram_1r1w_64x64 u_y_low (
    .write_clk(clk),
    .write_enable(y_valid),
    .write_address(y_low_address),
    .write_data({y_low, y_low}),
    .write_mask(half_mask(y_index[5])),
    .read_clk(clk),
    .read_enable(y_read_valid),
    .read_address(y_read_address),
    .read_data(y_low_word),
    .test_enable(1'b0)
  );

  sram_1r1w_64x64 u_y_high (
    .write_clk(clk),
    .write_enable(y_valid),
    .write_address(y_high_address),
    .write_data({y_high, y_high}),
    .write_mask(half_mask(y_mirror[5])),
    .read_clk(clk),
    .read_enable(y_read_valid),
    .read_address(y_read_address),
    .read_data(y_high_word),
    .test_enable(1'b0)
  );

  // INVERSE OUTPUT
  // The inverse transform registers its inputs, so the half select follows the macro output.

  assign spec_valid = y_data_valid;
  assign spec_first = y_data_first;
  assign spec_index = y_data_position;
  assign spec_low = y_data_position[5] ? y_low_word[63:32] : y_low_word[31:0];
  assign spec_high = y_data_position[5] ? y_high_word[63:32] : y_high_word[31:0];

  // OCCUPANCY CHECK
  // One flag per bin and address half, set by the write and cleared by the read that uses the
  // bin. A write that finds its flag set would overwrite a bin of block n before its last read.
  // The flags feed only the assertions, so they vanish once synthesis drops the assertions. The
  // checks arm at the first reset, because the flags mean nothing before it.
  logic        checks_armed = 1'b0;
  logic [63:0] x_low_pending [2];
  logic [63:0] x_high_pending [2];
  logic [63:0] y_low_pending [2];
  logic [63:0] y_high_pending [2];
  logic [5:0]  x_write_count;
  logic [5:0]  x_read_mirror;

  assign x_read_mirror = 6'd0 - x_read_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int half = 0; half < 2; half++) begin
        x_low_pending[half] <= 64'd0;
        x_high_pending[half] <= 64'd0;
        y_low_pending[half] <= 64'd0;
        y_high_pending[half] <= 64'd0;
      end
      x_write_count <= 6'd0;
      checks_armed <= 1'b1;
    end else begin
      if (bin_valid) begin
        assert (!checks_armed || bin_index == bitreverse6(bin_first ? 6'd0 : x_write_count))
        else $error("%m: forward bin %0d out of bit-reversed order", bin_index);
        assert (!checks_armed || !x_low_pending[x_write_bank][bin_index] && !x_high_pending[x_write_bank][bin_index])
        else $error("%m: X position %0d rewritten before its last read", bin_index);
        x_low_pending[x_write_bank][bin_index] <= 1'b1;
        x_high_pending[x_write_bank][bin_index] <= 1'b1;
        x_write_count <= bin_first ? 6'd1 : x_write_count + 6'd1;
      end
      if (x_read_valid) begin
        assert (!checks_armed || x_low_pending[x_read_address[5]][x_read_pair]
                && x_high_pending[x_read_address[5]][x_read_mirror])
        else $error("%m: X pair %0d read before it was written", x_read_pair);
        x_low_pending[x_read_address[5]][x_read_pair] <= 1'b0;
        x_high_pending[x_read_address[5]][x_read_mirror] <= 1'b0;
      end
      if (y_valid) begin
        assert (!checks_armed || !y_low_pending[y_write_bank][y_index] && !y_high_pending[y_write_bank][y_mirror])
        else $error("%m: Y pair %0d rewritten before its last read", y_index);
        y_low_pending[y_write_bank][y_index] <= 1'b1;
        y_high_pending[y_write_bank][y_mirror] <= 1'b1;
      end
      if (y_read_valid) begin
        assert (!checks_armed || y_low_pending[y_read_address[5]][y_read_position]
                && y_high_pending[y_read_address[5]][y_read_position])
        else $error("%m: Y position %0d read before it was written", y_read_position);
        y_low_pending[y_read_address[5]][y_read_position] <= 1'b0;
        y_high_pending[y_read_address[5]][y_read_position] <= 1'b0;
      end
    end
  end

endmodule
