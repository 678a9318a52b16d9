// Update engine: transforms a capture, forms the constrained LMS gradient and applies it to the coefficients.
module update_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // CONTROL FROM RING TARGET
  input  logic        engine_start,
  input  logic        engine_freeze,
  input  logic [9:0]  capture_delay,
  input  logic        capture_wait_marker,
  input  logic [3:0]  step,

  // STATUS TO RING TARGET
  output logic        engine_busy,
  output logic        engine_frozen,
  output logic        engine_pass_b,
  output logic        engine_aborted,
  output logic        engine_timeout,
  output logic        update_done,
  output logic [15:0] delay_estimate,

  // REFERENCE MEMORY PORT
  input  logic        ref_request,
  input  logic        ref_write,
  input  logic [5:0]  ref_word_index,
  input  logic [63:0] ref_write_data,
  output logic        ref_done,
  output logic [63:0] ref_read_data,

  // COEFFICIENT PORT
  output logic        engine_coef_request,
  output logic        engine_coef_write,
  output logic [5:0]  engine_coef_index,
  output logic [63:0] engine_coef_write_data_low,
  output logic [63:0] engine_coef_write_mask_low,
  output logic [63:0] engine_coef_write_data_high,
  output logic [63:0] engine_coef_write_mask_high,
  input  logic        engine_coef_done,
  input  logic [63:0] engine_coef_read_data_low,
  input  logic [63:0] engine_coef_read_data_high,

  // CAPTURE CONTROL
  output logic        capture_request,
  output logic        capture_sequence,
  output logic [9:0]  capture_delay_held,
  output logic        capture_wait_marker_held,
  input  logic        capture_done,
  input  logic        capture_done_sequence,
  input  logic        monitor_in_reset,

  // CAPTURE MEMORY READ PORT
  output logic        capture_read_enable,
  output logic [5:0]  capture_read_address,
  input  logic [63:0] capture_read_data
);

  // Operands are held until the rounded product is taken, which covers a multiplier latency of up
  // to six cycles.
  localparam logic [3:0] MULTIPLY_WAIT = 4'd10;
  localparam logic [19:0] CENTRE_STEP = 20'hE0000;   // -pi/4, the phase step of a 16-sample delay
  localparam logic [15:0] TIMEOUT_LAST = 16'hFFFF;

  typedef enum logic [1:0] {
    TRANSFORM_FORWARD_SCALED,
    TRANSFORM_INVERSE,
    TRANSFORM_FORWARD_UNSCALED
  } transform_t;

  typedef enum logic [1:0] {
    ANGLE_COEFFICIENT,
    ANGLE_COARSE,
    ANGLE_FINE
  } angle_t;

  typedef enum logic [1:0] {
    SHIFT_6,
    SHIFT_10,
    SHIFT_14,
    SHIFT_15
  } shift_t;

  typedef enum logic [5:0] {
    IDLE,
    FROZEN,
    MEASURE_REQUEST,
    MEASURE_WAIT,
    MEASURE_MULTIPLY,
    NORMALIZE,
    VECTOR_WAIT,
    COMBINE_MEASURED,
    COMBINE_MEASURED_HIGH,
    COMBINE_STEP,
    COMBINE_STEP_HIGH,
    COMBINE_DELAY,
    CAPTURE_REQUEST,
    CAPTURE_WAIT,
    LOAD_READ,
    LOAD_WAIT,
    LOAD_WRITE,
    TRANSFORM_ADDRESS,
    TRANSFORM_TWIDDLE,
    TRANSFORM_TWIDDLE_WAIT,
    TRANSFORM_READ_FIRST,
    TRANSFORM_READ_SECOND,
    TRANSFORM_READ_WAIT,
    TRANSFORM_SELECT,
    TRANSFORM_LOAD,
    TRANSFORM_OPERANDS,
    TRANSFORM_MULTIPLY,
    TRANSFORM_RESULT,
    TRANSFORM_MERGE,
    TRANSFORM_WRITE_FIRST,
    TRANSFORM_WRITE_SECOND,
    TRANSFORM_NEXT,
    ESTIMATE_READ_SPECTRUM,
    ESTIMATE_READ_REFERENCE,
    ESTIMATE_READ_WAIT,
    ESTIMATE_SELECT,
    ESTIMATE_LOAD,
    ESTIMATE_CORRELATE,
    ESTIMATE_TERM,
    GRADIENT_READ,
    GRADIENT_READ_WAIT,
    GRADIENT_ROTATE,
    GRADIENT_ROTATE_WAIT,
    GRADIENT_DEROTATE,
    GRADIENT_READ_REFERENCE,
    GRADIENT_READ_MIRROR,
    GRADIENT_REFERENCE_WAIT,
    GRADIENT_SELECT,
    GRADIENT_ERROR,
    GRADIENT_LOAD,
    GRADIENT_PRODUCT,
    GRADIENT_WRITE,
    WINDOW_READ,
    WINDOW_READ_WAIT,
    WINDOW_WRITE,
    APPLY_READ_LOW,
    APPLY_READ_HIGH,
    APPLY_READ_WAIT,
    APPLY_SCALE,
    APPLY_COEFFICIENT_READ,
    APPLY_COEFFICIENT_READ_WAIT,
    APPLY_ADD,
    APPLY_COEFFICIENT_WRITE,
    APPLY_COEFFICIENT_WRITE_WAIT
  } state_t;

  // HELPERS

  function automatic logic [5:0] bitreverse(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      bitreverse[bit_index] = value[5-bit_index];
    end
  endfunction

  function automatic logic [31:0] half_of(input logic [63:0] word, input logic high);
    half_of = high ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [63:0] replace_half(input logic [63:0] word, input logic high, input logic [31:0] value);
    replace_half = high ? {value, word[31:0]} : {word[63:32], value};
  endfunction

  // {Q, I} 16-bit components to 17-bit components
  function automatic logic [33:0] widen(input logic [31:0] value);
    widen = {value[31], value[31:16], value[15], value[15:0]};
  endfunction

  function automatic logic [33:0] widen_conjugate(input logic [31:0] value);
    logic signed [16:0] imag;
    imag = -$signed({value[31], value[31:16]});
    widen_conjugate = {imag, value[15], value[15:0]};
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -34'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic logic [16:0] saturate17(input logic signed [33:0] value);
    if (value > 34'sd65535) begin
      saturate17 = 17'h0FFFF;
    end else if (value < -34'sd65536) begin
      saturate17 = 17'h10000;
    end else begin
      saturate17 = value[16:0];
    end
  endfunction

  // CLOCK GATE

  logic   gated_clk;
  logic   gate_enable;
  state_t state;
  logic   ring_active;
  logic   pulse_pending;

  // Inputs that can wake the engine enter the enable directly. The latch in the cell samples them
  // while clk is low, so the edge that registers them passes.
  assign pulse_pending = engine_aborted || engine_timeout || update_done;
  assign gate_enable = rst
                    || (state != IDLE && state != FROZEN)
                    || engine_start
                    || (engine_freeze != (state == FROZEN))
                    || ref_request
                    || ring_active
                    || ref_done
                    || pulse_pending;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // REFERENCE AND SCRATCH MEMORY

  logic        memory_enable;
  logic        memory_write_enable;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  sram_1p_128x64 u_scratch (
    .clk(gated_clk),
    .enable(memory_enable),
    .write_enable(memory_write_enable),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // MEMORY ARBITRATION
  // The ring is served first. An engine access waits in its state until it is granted. Read data
  // is registered at the second edge after the grant, into the word that the access's tag names.

  logic        engine_request;
  logic        engine_write;
  logic [6:0]  engine_address;
  logic [63:0] engine_write_data;
  logic [1:0]  engine_tag;
  logic        ring_launch;
  logic        engine_grant;
  logic        ring_stage;
  logic        ring_return;
  logic        engine_stage;
  logic [1:0]  engine_stage_tag;
  logic        engine_return;
  logic [1:0]  engine_return_tag;
  logic [1:0]  reads_pending;
  logic        reads_done;
  logic [63:0] word_first;
  logic [63:0] word_second;
  logic [63:0] word_third;
  logic [63:0] merged_first;
  logic [63:0] merged_second;

  assign ring_launch = ref_request && !ring_active && !ref_done;
  assign engine_grant = engine_request && !ring_launch;
  assign reads_done = (reads_pending == 2'd0);

  always_ff @(posedge gated_clk) begin
    memory_enable <= 1'b0;
    memory_write_enable <= 1'b0;
    ring_stage <= 1'b0;
    ring_return <= ring_stage;
    engine_stage <= 1'b0;
    engine_return <= engine_stage;
    engine_return_tag <= engine_stage_tag;
    ref_done <= 1'b0;

    if (rst) begin
      ring_active <= 1'b0;
      ring_return <= 1'b0;
      engine_return <= 1'b0;
      reads_pending <= 2'd0;
    end else begin
      if (ring_launch) begin
        memory_enable <= 1'b1;
        memory_write_enable <= ref_write;
        memory_address <= {1'b0, ref_word_index};
        memory_write_data <= ref_write_data;
        ring_stage <= 1'b1;
        ring_active <= 1'b1;
      end else if (engine_request) begin
        memory_enable <= 1'b1;
        memory_write_enable <= engine_write;
        memory_address <= engine_address;
        memory_write_data <= engine_write_data;
        engine_stage <= !engine_write;
        engine_stage_tag <= engine_tag;
      end

      if (ring_return) begin
        ring_active <= 1'b0;
        ref_done <= 1'b1;
        ref_read_data <= memory_read_data;
      end

      if (engine_return) begin
        case (engine_return_tag)
          2'd0:    word_first <= memory_read_data;
          2'd1:    word_second <= memory_read_data;
          default: word_third <= memory_read_data;
        endcase
      end else if (state == TRANSFORM_MERGE) begin
        word_first <= merged_first;
        word_second <= merged_second;
      end

      if (engine_grant && !engine_write && !engine_return) begin
        reads_pending <= reads_pending + 2'd1;
      end else if (engine_return && !(engine_grant && !engine_write)) begin
        reads_pending <= reads_pending - 2'd1;
      end
    end
  end

  // MULTIPLIER

  logic [33:0] multiplier_a;
  logic [31:0] multiplier_b;
  logic [65:0] product;

  complex_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16)
  ) u_multiplier (
    .clk(gated_clk),
    .a(multiplier_a),
    .b(multiplier_b),
    .product(product)
  );

  // PRODUCT ROUNDING
  // Free-running stages after the multiplier: conjugate, shift with the rounding bit kept aside,
  // add it back, then saturate. The conjugate and the shift are set together with the operands.
  // A value that does not fit 18 bits after the shift saturates by its sign.

  logic               product_conjugate;
  shift_t             product_shift;
  logic signed [32:0] product_real;  // no conjugate, so no sign copy
  logic signed [33:0] product_imag;
  logic signed [32:0] term_real;
  logic signed [33:0] term_imag;
  logic signed [33:0] floor_real_next;
  logic signed [33:0] floor_imag_next;
  logic               round_real_next;
  logic               round_imag_next;
  logic signed [26:0] floor_real;  // the shift is 6 bits or more
  logic signed [27:0] floor_imag;
  logic               round_real;
  logic               round_imag;
  logic signed [18:0] nearest_real;
  logic signed [18:0] nearest_imag;
  logic               wide_real;
  logic               wide_imag;
  logic               negative_real;
  logic               negative_imag;
  logic [15:0]        rounded16_real;
  logic [15:0]        rounded16_imag;
  logic [16:0]        rounded17_real;
  logic [16:0]        rounded17_imag;

  assign product_real = product[32:0];
  assign product_imag = {product[65], product[65:33]};

  always_comb begin
    case (product_shift)
      SHIFT_6: begin
        floor_real_next = term_real >>> 6;
        floor_imag_next = term_imag >>> 6;
        round_real_next = term_real[5];
        round_imag_next = term_imag[5];
      end
      SHIFT_10: begin
        floor_real_next = term_real >>> 10;
        floor_imag_next = term_imag >>> 10;
        round_real_next = term_real[9];
        round_imag_next = term_imag[9];
      end
      SHIFT_14: begin
        floor_real_next = term_real >>> 14;
        floor_imag_next = term_imag >>> 14;
        round_real_next = term_real[13];
        round_imag_next = term_imag[13];
      end
      default: begin
        floor_real_next = term_real >>> 15;
        floor_imag_next = term_imag >>> 15;
        round_real_next = term_real[14];
        round_imag_next = term_imag[14];
      end
    endcase
  end

  function automatic logic [15:0] limit16(input logic wide, input logic negative, input logic signed [18:0] value);
    if (wide) begin
      limit16 = negative ? 16'h8000 : 16'h7FFF;
    end else begin
      limit16 = saturate16(34'(value));
    end
  endfunction

  function automatic logic [16:0] limit17(input logic wide, input logic negative, input logic signed [18:0] value);
    if (wide) begin
      limit17 = negative ? 17'h10000 : 17'h0FFFF;
    end else begin
      limit17 = saturate17(34'(value));
    end
  endfunction

  always_ff @(posedge gated_clk) begin
    term_real <= product_real;
    term_imag <= product_conjugate ? -product_imag : product_imag;

    floor_real <= floor_real_next[26:0];
    floor_imag <= floor_imag_next[27:0];
    round_real <= round_real_next;
    round_imag <= round_imag_next;

    wide_real <= (floor_real[26:17] != {10{floor_real[17]}});
    wide_imag <= (floor_imag[27:17] != {11{floor_imag[17]}});
    negative_real <= floor_real[26];
    negative_imag <= floor_imag[27];
    nearest_real <= 19'($signed(floor_real[17:0])) + 19'(round_real);
    nearest_imag <= 19'($signed(floor_imag[17:0])) + 19'(round_imag);

    rounded16_real <= limit16(wide_real, negative_real, nearest_real);
    rounded16_imag <= limit16(wide_imag, negative_imag, nearest_imag);
    rounded17_real <= limit17(wide_real, negative_real, nearest_real);
    rounded17_imag <= limit17(wide_imag, negative_imag, nearest_imag);
  end

  // CORDIC

  logic        cordic_start;
  logic        cordic_vectoring;
  logic [15:0] cordic_x_in;
  logic [15:0] cordic_y_in;
  logic [19:0] cordic_phase_in;
  logic        cordic_done;
  logic [15:0] cordic_x_out;
  logic [15:0] cordic_y_out;
  logic [19:0] cordic_phase_out;

  engine_cordic u_cordic (
    .clk(gated_clk),
    .rst(rst),
    .start(cordic_start),
    .vectoring(cordic_vectoring),
    .x_in(cordic_x_in),
    .y_in(cordic_y_in),
    .phase_in(cordic_phase_in),
    .done(cordic_done),
    .x_out(cordic_x_out),
    .y_out(cordic_y_out),
    .phase_out(cordic_phase_out)
  );

  // SEQUENCER REGISTERS

  logic        pass_b;
  logic [3:0]  step_held;
  logic [17:0] step_bias;
  transform_t  transform;
  angle_t      angle_target;
  logic [2:0]  stage;
  logic [6:0]  count;
  logic        second_value;
  logic        fine;
  logic [3:0]  wait_count;
  logic [15:0] timeout_count;
  logic [5:0]  normalize_count;
  logic signed [39:0] accumulator_real;
  logic signed [39:0] accumulator_imag;
  logic [1:0]  accumulate_stage;  // chunks of the last term still to add
  logic [19:0] addend_real;       // bits 33:14 of the last term, the rest copy its sign
  logic [19:0] addend_imag;
  logic        carry_real;
  logic        carry_imag;
  logic [19:0] angle_offset;      // centre step minus the coefficient step
  logic [19:0] angle_coarse;
  logic [19:0] angle_difference;
  logic [19:0] fine_correction;
  logic [19:0] measured_step;
  logic [19:0] derotation_step;
  logic [19:0] phase_first;       // derotation phase of bin b
  logic [19:0] phase_second;      // derotation phase of bin b + 64
  logic [1:0]  phase_update;      // halves of the phase step still to subtract
  logic        phase_carry_first;
  logic        phase_carry_second;
  logic        combine_carry;
  logic [31:0] twiddle;
  logic [31:0] operand_first;
  logic [31:0] operand_second;
  logic        select_first;    // halves of the words read, registered ahead of the select
  logic        select_second;
  logic [31:0] value_current;
  logic [31:0] aligned;
  logic [33:0] error;
  logic [16:0] sum_real;
  logic [16:0] sum_imag;
  logic [33:0] difference;
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic        capture_stage;   // capture_read_enable one cycle later
  logic        apply_pass_b;
  logic        mask_pass_b;

  // TRANSFORM ADDRESSING
  // Butterfly n of a stage pairs positions g * 2 * span + t and that plus span, with group g and
  // offset t. The twiddle exponent is t times the number of groups. Registered once per butterfly.

  logic [2:0] group_bits;
  logic [5:0] group;
  logic [5:0] offset;
  logic [6:0] position_first_next;
  logic [6:0] position_second_next;
  logic [6:0] position_first;
  logic [6:0] position_second;
  logic [5:0] exponent;
  logic       new_twiddle;
  logic       same_word;

  assign group_bits = (transform == TRANSFORM_INVERSE) ? 3'd6 - stage : stage;
  assign group = count[5:0] & ((6'd1 << group_bits) - 6'd1);
  assign offset = count[5:0] >> group_bits;
  assign position_first_next = ({1'b0, group} << (3'd7 - group_bits)) | {1'b0, offset};
  assign position_second_next = position_first_next | (7'd1 << (3'd6 - group_bits));

  // Butterfly results
  // The inverse sums are registered first. The next cycle selects and saturates the results and
  // merges them into the words that were read, which are then written back.

  logic signed [17:0] dit_sum_real;
  logic signed [17:0] dit_sum_imag;
  logic signed [17:0] dit_difference_real;
  logic signed [17:0] dit_difference_imag;
  logic [15:0]        halved_sum_real;
  logic [15:0]        halved_sum_imag;
  logic [31:0]        result_first;
  logic [31:0]        result_second;
  logic               half_first;    // copies of the position bits for the merge
  logic               half_second;

  assign halved_sum_real = 16'($signed(sum_real + 17'd1) >>> 1);
  assign halved_sum_imag = 16'($signed(sum_imag + 17'd1) >>> 1);

  always_comb begin
    if (transform == TRANSFORM_INVERSE) begin
      result_first = {saturate16(34'(dit_sum_imag >>> 1)), saturate16(34'(dit_sum_real >>> 1))};
      result_second = {saturate16(34'(dit_difference_imag >>> 1)), saturate16(34'(dit_difference_real >>> 1))};
    end else if (transform == TRANSFORM_FORWARD_SCALED) begin
      result_first = {halved_sum_imag, halved_sum_real};
      result_second = {saturate16(34'($signed(rounded17_imag))), saturate16(34'($signed(rounded17_real)))};
    end else begin
      result_first = {saturate16(34'($signed(sum_imag))), saturate16(34'($signed(sum_real)))};
      result_second = {saturate16(34'($signed(rounded17_imag))), saturate16(34'($signed(rounded17_real)))};
    end
  end

  // With a span of one both values share a word, which is then written once.
  assign merged_first = same_word ? {result_second, result_first} : replace_half(word_first, half_first, result_first);
  assign merged_second = replace_half(word_second, half_second, result_second);

  // ANGLE COMBINATION

  assign fine_correction = 20'($signed(angle_difference) >>> 4);

  // ESTIMATE ADDRESSING
  // count runs over the signed bin plus 64, so the bin is count + 64 modulo 128.

  logic [6:0] estimate_lag;
  logic [6:0] estimate_bin;

  assign estimate_lag = fine ? 7'd16 : 7'd1;
  assign estimate_bin = second_value ? ((count - estimate_lag) ^ 7'd64) : (count ^ 7'd64);

  // GRADIENT ADDRESSING

  logic [6:0] gradient_bin;
  logic [5:0] mirror_word;

  assign gradient_bin = {second_value, count[5:0]};
  assign mirror_word = 6'((7'd0 - gradient_bin) >> 1);

  // WINDOW ADDRESSING
  // Taps 0..15 move to 16..31, taps 112..127 to 0..15, the rest are cleared.

  logic [5:0] window_source;
  logic [5:0] window_destination;

  always_comb begin
    if (count < 7'd8) begin
      window_source = count[5:0];
      window_destination = count[5:0] + 6'd8;
    end else if (count < 7'd16) begin
      window_source = count[5:0] + 6'd48;
      window_destination = count[5:0] - 6'd8;
    end else begin
      window_source = count[5:0];
      window_destination = count[5:0];
    end
  end

  // APPLY ARITHMETIC
  // The increment is rounded to 2^-STEP in two registered steps, then added with saturation.

  logic [31:0]        increment_low;
  logic [31:0]        increment_high;
  logic signed [17:0] biased [4];
  logic signed [17:0] scaled [4];
  logic signed [17:0] updated [4];
  logic [31:0]        field_low;
  logic [31:0]        field_high;
  logic [31:0]        write_field_low;
  logic [31:0]        write_field_high;

  assign increment_low = half_of(word_first, 1'b0);
  assign increment_high = half_of(word_second, 1'b1);

  // Both halves carry the new field and the mask selects the pass's half.
  assign engine_coef_write_data_low = {write_field_low, write_field_low};
  assign engine_coef_write_data_high = {write_field_high, write_field_high};
  assign engine_coef_write_mask_low = mask_pass_b ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;
  assign engine_coef_write_mask_high = engine_coef_write_mask_low;

  // CONTROL

  logic in_sweep;
  logic abandon;
  logic capture_matched;

  assign in_sweep = (state == APPLY_READ_LOW) || (state == APPLY_READ_HIGH) || (state == APPLY_READ_WAIT)
                 || (state == APPLY_SCALE)
                 || (state == APPLY_COEFFICIENT_READ) || (state == APPLY_COEFFICIENT_READ_WAIT) || (state == APPLY_ADD)
                 || (state == APPLY_COEFFICIENT_WRITE) || (state == APPLY_COEFFICIENT_WRITE_WAIT);
  assign abandon = engine_freeze && engine_busy && !in_sweep && !engine_coef_request;
  assign capture_matched = capture_done && (capture_done_sequence == capture_sequence);

  assign engine_busy = (state != IDLE) && (state != FROZEN);
  assign engine_frozen = (state == FROZEN);
  assign engine_pass_b = engine_busy && pass_b;

  // Engine memory requests by state
  always_comb begin
    engine_request = 1'b0;
    engine_write = 1'b0;
    engine_address = 7'd0;
    engine_write_data = 64'd0;
    engine_tag = 2'd0;

    case (state)
      LOAD_WRITE: begin
        engine_request = 1'b1;
        engine_write = 1'b1;
        engine_address = {1'b1, count[5:0]};
        engine_write_data = capture_read_data;
      end
      TRANSFORM_READ_FIRST: begin
        engine_request = 1'b1;
        engine_address = {1'b1, position_first[6:1]};
      end
      TRANSFORM_READ_SECOND: begin
        engine_request = 1'b1;
        engine_address = {1'b1, position_second[6:1]};
        engine_tag = 2'd1;
      end
      TRANSFORM_WRITE_FIRST: begin
        engine_request = 1'b1;
        engine_write = 1'b1;
        engine_address = {1'b1, position_first[6:1]};
        engine_write_data = word_first;
      end
      TRANSFORM_WRITE_SECOND: begin
        engine_request = 1'b1;
        engine_write = 1'b1;
        engine_address = {1'b1, position_second[6:1]};
        engine_write_data = word_second;
      end
      ESTIMATE_READ_SPECTRUM: begin
        engine_request = 1'b1;
        engine_address = {1'b1, bitreverse(estimate_bin[5:0])};
      end
      ESTIMATE_READ_REFERENCE: begin
        engine_request = 1'b1;
        engine_address = {1'b0, estimate_bin[6:1]};
        engine_tag = 2'd1;
      end
      GRADIENT_READ: begin
        engine_request = 1'b1;
        engine_address = {1'b1, bitreverse(count[5:0])};
      end
      GRADIENT_READ_REFERENCE: begin
        engine_request = 1'b1;
        engine_address = {1'b0, gradient_bin[6:1]};
        engine_tag = 2'd1;
      end
      GRADIENT_READ_MIRROR: begin
        engine_request = 1'b1;
        engine_address = {1'b0, mirror_word};
        engine_tag = 2'd2;
      end
      GRADIENT_WRITE: begin
        engine_request = 1'b1;
        engine_write = 1'b1;
        engine_address = {1'b1, bitreverse(count[5:0])};
        engine_write_data = {result_high, result_low};
      end
      WINDOW_READ: begin
        engine_request = (count < 7'd16);
        engine_address = {1'b1, window_source};
      end
      WINDOW_WRITE: begin
        engine_request = 1'b1;
        engine_write = 1'b1;
        engine_address = {1'b1, window_destination};
        engine_write_data = (count < 7'd16) ? word_first : 64'd0;
      end
      APPLY_READ_LOW: begin
        engine_request = 1'b1;
        engine_address = {1'b1, bitreverse(count[5:0])};
      end
      APPLY_READ_HIGH: begin
        engine_request = 1'b1;
        engine_address = {1'b1, bitreverse(6'd0 - count[5:0])};
        engine_tag = 2'd1;
      end
      default: begin
        engine_request = 1'b0;
      end
    endcase
  end

  // SEQUENCER

  // A term is added in chunks of 14, 13 and 13 bits over three cycles, the first here.
  task automatic accumulate(input logic signed [33:0] real_part, input logic signed [33:0] imag_part);
    logic [39:0] real_wide;
    logic [39:0] imag_wide;
    real_wide = 40'(real_part);
    imag_wide = 40'(imag_part);
    {carry_real, accumulator_real[13:0]} <= {1'b0, accumulator_real[13:0]} + {1'b0, real_wide[13:0]};
    {carry_imag, accumulator_imag[13:0]} <= {1'b0, accumulator_imag[13:0]} + {1'b0, imag_wide[13:0]};
    addend_real <= real_wide[33:14];
    addend_imag <= imag_wide[33:14];
    accumulate_stage <= 2'd2;
  endtask

  always_ff @(posedge gated_clk) begin
    cordic_start <= 1'b0;
    capture_request <= 1'b0;
    capture_read_enable <= 1'b0;
    engine_aborted <= 1'b0;
    engine_timeout <= 1'b0;
    update_done <= 1'b0;
    capture_stage <= capture_read_enable;

    if (rst) begin
      state <= IDLE;
      pass_b <= 1'b0;
      capture_sequence <= 1'b0;
      capture_delay_held <= 10'd0;
      capture_wait_marker_held <= 1'b0;
      capture_read_address <= 6'd0;
      capture_stage <= 1'b0;
      engine_coef_request <= 1'b0;
      engine_coef_write <= 1'b0;
      engine_coef_index <= 6'd0;
      mask_pass_b <= 1'b0;
      accumulate_stage <= 2'd0;
      phase_update <= 2'd0;
      delay_estimate <= 16'd0;
    end else if (abandon) begin
      state <= FROZEN;
      pass_b <= 1'b0;
      accumulate_stage <= 2'd0;
      phase_update <= 2'd0;
    end else begin
      if (accumulate_stage == 2'd2) begin
        {carry_real, accumulator_real[26:14]} <= {1'b0, accumulator_real[26:14]} + {1'b0, addend_real[12:0]} + {13'd0, carry_real};
        {carry_imag, accumulator_imag[26:14]} <= {1'b0, accumulator_imag[26:14]} + {1'b0, addend_imag[12:0]} + {13'd0, carry_imag};
        accumulate_stage <= 2'd1;
      end else if (accumulate_stage == 2'd1) begin
        accumulator_real[39:27] <= accumulator_real[39:27] + {{6{addend_real[19]}}, addend_real[19:13]} + {12'd0, carry_real};
        accumulator_imag[39:27] <= accumulator_imag[39:27] + {{6{addend_imag[19]}}, addend_imag[19:13]} + {12'd0, carry_imag};
        accumulate_stage <= 2'd0;
      end

      // Both derotation phases step down by the phase step after each gradient word, in halves.
      if (phase_update == 2'd2) begin
        {phase_carry_first, phase_first[9:0]} <= {1'b0, phase_first[9:0]} + {1'b0, ~derotation_step[9:0]} + 11'd1;
        {phase_carry_second, phase_second[9:0]} <= {1'b0, phase_second[9:0]} + {1'b0, ~derotation_step[9:0]} + 11'd1;
        phase_update <= 2'd1;
      end else if (phase_update == 2'd1) begin
        phase_first[19:10] <= phase_first[19:10] + ~derotation_step[19:10] + {9'd0, phase_carry_first};
        phase_second[19:10] <= phase_second[19:10] + ~derotation_step[19:10] + {9'd0, phase_carry_second};
        phase_update <= 2'd0;
      end

      case (state)

        // IDLE AND FREEZE

        IDLE: begin
          if (engine_freeze) begin
            state <= FROZEN;
          end else if (engine_start) begin
            step_held <= step;
            step_bias <= (step == 4'd0) ? 18'd0 : (18'd1 << (step - 4'd1));
            capture_delay_held <= capture_delay;
            capture_wait_marker_held <= capture_wait_marker;
            pass_b <= 1'b0;
            count <= 7'd0;
            accumulator_real <= 40'sd0;
            accumulator_imag <= 40'sd0;
            state <= MEASURE_REQUEST;
          end
        end

        FROZEN: begin
          if (!engine_freeze) begin
            state <= IDLE;
          end
        end

        // SLOPE OF THE A COEFFICIENTS

        MEASURE_REQUEST: begin
          engine_coef_request <= 1'b1;
          engine_coef_write <= 1'b0;
          engine_coef_index <= count[5:0];
          state <= MEASURE_WAIT;
        end

        MEASURE_WAIT: begin
          if (engine_coef_done) begin
            engine_coef_request <= 1'b0;
            value_current <= engine_coef_read_data_low[31:0];
            multiplier_a <= widen_conjugate(engine_coef_read_data_low[31:0]);
            multiplier_b <= value_current;
            product_conjugate <= 1'b1;
            wait_count <= MULTIPLY_WAIT;
            if (count == 7'd0) begin
              count <= 7'd1;
              state <= MEASURE_REQUEST;
            end else begin
              state <= MEASURE_MULTIPLY;
            end
          end
        end

        MEASURE_MULTIPLY: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            accumulate(term_real, term_imag);
            if (count == 7'd63) begin
              angle_target <= ANGLE_COEFFICIENT;
              normalize_count <= 6'd0;
              state <= NORMALIZE;
            end else begin
              count <= count + 7'd1;
              state <= MEASURE_REQUEST;
            end
          end
        end

        // PHASE OF AN ACCUMULATED SUM

        NORMALIZE: begin
          if (accumulate_stage != 2'd0) begin
            state <= NORMALIZE;
          end else if (normalize_count != 6'd39
              && accumulator_real[39] == accumulator_real[38]
              && accumulator_imag[39] == accumulator_imag[38]) begin
            accumulator_real <= accumulator_real <<< 1;
            accumulator_imag <= accumulator_imag <<< 1;
            normalize_count <= normalize_count + 6'd1;
          end else begin
            cordic_start <= 1'b1;
            cordic_vectoring <= 1'b1;
            cordic_x_in <= accumulator_real[39:24];
            cordic_y_in <= accumulator_imag[39:24];
            state <= VECTOR_WAIT;
          end
        end

        VECTOR_WAIT: begin
          if (cordic_done) begin
            accumulator_real <= 40'sd0;
            accumulator_imag <= 40'sd0;
            case (angle_target)
              ANGLE_COEFFICIENT: begin
                angle_offset <= CENTRE_STEP - cordic_phase_out;
                state <= CAPTURE_REQUEST;
              end
              ANGLE_COARSE: begin
                angle_coarse <= cordic_phase_out;
                fine <= 1'b1;
                second_value <= 1'b0;
                count <= 7'd16;
                state <= ESTIMATE_READ_SPECTRUM;
              end
              default: begin
                angle_difference <= cordic_phase_out - (angle_coarse << 4);
                state <= COMBINE_MEASURED;
              end
            endcase
          end
        end

        // The fine angle is 16 steps wrapped, so the coarse angle resolves its ambiguity. The
        // 20-bit sums take two cycles each, split at bit 10.
        COMBINE_MEASURED: begin
          {combine_carry, measured_step[9:0]} <= {1'b0, angle_coarse[9:0]} + {1'b0, fine_correction[9:0]};
          state <= COMBINE_MEASURED_HIGH;
        end

        COMBINE_MEASURED_HIGH: begin
          measured_step[19:10] <= angle_coarse[19:10] + fine_correction[19:10] + {9'd0, combine_carry};
          state <= COMBINE_STEP;
        end

        COMBINE_STEP: begin
          {combine_carry, derotation_step[9:0]} <= {1'b0, measured_step[9:0]} + {1'b0, angle_offset[9:0]};
          state <= COMBINE_STEP_HIGH;
        end

        COMBINE_STEP_HIGH: begin
          derotation_step[19:10] <= measured_step[19:10] + angle_offset[19:10] + {9'd0, combine_carry};
          state <= COMBINE_DELAY;
        end

        COMBINE_DELAY: begin
          delay_estimate <= 16'((20'd0 - derotation_step) >> 4);
          phase_first <= 20'd0;
          phase_second <= derotation_step << 6;
          second_value <= 1'b0;
          count <= 7'd0;
          state <= GRADIENT_READ;
        end

        // CAPTURE

        CAPTURE_REQUEST: begin
          capture_request <= 1'b1;
          capture_sequence <= !capture_sequence;
          timeout_count <= 16'd0;
          state <= CAPTURE_WAIT;
        end

        CAPTURE_WAIT: begin
          timeout_count <= timeout_count + 16'd1;
          if (capture_matched) begin
            count <= 7'd0;
            state <= LOAD_READ;
          end else if (monitor_in_reset) begin
            engine_aborted <= 1'b1;
            state <= IDLE;
          end else if (timeout_count == TIMEOUT_LAST) begin
            engine_timeout <= 1'b1;
            state <= IDLE;
          end
        end

        // CAPTURE INTO SCRATCH
        // The capture memory holds its read data, so the write takes it straight from the port.

        LOAD_READ: begin
          capture_read_enable <= 1'b1;
          capture_read_address <= count[5:0];
          capture_stage <= 1'b0;
          state <= LOAD_WAIT;
        end

        LOAD_WAIT: begin
          if (capture_stage) begin
            state <= LOAD_WRITE;
          end
        end

        LOAD_WRITE: begin
          if (engine_grant) begin
            if (count == 7'd63) begin
              transform <= TRANSFORM_FORWARD_SCALED;
              stage <= 3'd0;
              count <= 7'd0;
              state <= TRANSFORM_ADDRESS;
            end else begin
              count <= count + 7'd1;
              state <= LOAD_READ;
            end
          end
        end

        // TRANSFORMS

        TRANSFORM_ADDRESS: begin
          position_first <= position_first_next;
          position_second <= position_second_next;
          half_first <= position_first_next[0];
          half_second <= position_second_next[0];
          exponent <= offset << group_bits;
          new_twiddle <= (group == 6'd0);
          same_word <= (group_bits == 3'd6);
          state <= TRANSFORM_TWIDDLE;
        end

        TRANSFORM_TWIDDLE: begin
          if (new_twiddle) begin
            cordic_start <= 1'b1;
            cordic_vectoring <= 1'b0;
            if (transform == TRANSFORM_INVERSE) begin
              cordic_phase_in <= {1'b0, exponent, 13'd0};
            end else begin
              cordic_phase_in <= 20'd0 - {1'b0, exponent, 13'd0};
            end
            state <= TRANSFORM_TWIDDLE_WAIT;
          end else begin
            state <= TRANSFORM_READ_FIRST;
          end
        end

        TRANSFORM_TWIDDLE_WAIT: begin
          if (cordic_done) begin
            twiddle <= {cordic_y_out, cordic_x_out};
            state <= TRANSFORM_READ_FIRST;
          end
        end

        TRANSFORM_READ_FIRST: begin
          if (engine_grant) begin
            state <= TRANSFORM_READ_SECOND;
          end
        end

        TRANSFORM_READ_SECOND: begin
          if (engine_grant) begin
            state <= TRANSFORM_READ_WAIT;
          end
        end

        TRANSFORM_READ_WAIT: begin
          if (reads_done) begin
            state <= TRANSFORM_SELECT;
          end
        end

        TRANSFORM_SELECT: begin
          operand_first <= half_of(word_first, position_first[0]);
          operand_second <= half_of(word_second, position_second[0]);
          state <= TRANSFORM_LOAD;
        end

        TRANSFORM_LOAD: begin
          sum_real <= 17'($signed(operand_first[15:0]) + $signed(operand_second[15:0]));
          sum_imag <= 17'($signed(operand_first[31:16]) + $signed(operand_second[31:16]));
          difference <= {
            17'($signed(operand_first[31:16]) - $signed(operand_second[31:16])),
            17'($signed(operand_first[15:0]) - $signed(operand_second[15:0]))
          };
          state <= TRANSFORM_OPERANDS;
        end

        TRANSFORM_OPERANDS: begin
          if (transform == TRANSFORM_INVERSE) begin
            multiplier_a <= widen(operand_second);
          end else begin
            multiplier_a <= difference;
          end
          multiplier_b <= twiddle;
          product_conjugate <= 1'b0;
          product_shift <= (transform == TRANSFORM_FORWARD_SCALED) ? SHIFT_15 : SHIFT_14;
          wait_count <= MULTIPLY_WAIT;
          state <= TRANSFORM_MULTIPLY;
        end

        TRANSFORM_MULTIPLY: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            state <= TRANSFORM_RESULT;
          end
        end

        TRANSFORM_RESULT: begin
          dit_sum_real <= 18'($signed(operand_first[15:0])) + 18'($signed(rounded17_real)) + 18'sd1;
          dit_sum_imag <= 18'($signed(operand_first[31:16])) + 18'($signed(rounded17_imag)) + 18'sd1;
          dit_difference_real <= 18'($signed(operand_first[15:0])) - 18'($signed(rounded17_real)) + 18'sd1;
          dit_difference_imag <= 18'($signed(operand_first[31:16])) - 18'($signed(rounded17_imag)) + 18'sd1;
          state <= TRANSFORM_MERGE;
        end

        TRANSFORM_MERGE: begin
          state <= TRANSFORM_WRITE_FIRST;
        end

        TRANSFORM_WRITE_FIRST: begin
          if (engine_grant) begin
            state <= same_word ? TRANSFORM_NEXT : TRANSFORM_WRITE_SECOND;
          end
        end

        TRANSFORM_WRITE_SECOND: begin
          if (engine_grant) begin
            state <= TRANSFORM_NEXT;
          end
        end

        TRANSFORM_NEXT: begin
          if (count == 7'd63) begin
            count <= 7'd0;
            if (stage == 3'd6) begin
              case (transform)
                TRANSFORM_FORWARD_SCALED: begin
                  fine <= 1'b0;
                  second_value <= 1'b0;
                  count <= 7'd1;
                  state <= ESTIMATE_READ_SPECTRUM;
                end
                TRANSFORM_INVERSE: begin
                  state <= WINDOW_READ;
                end
                default: begin
                  apply_pass_b <= pass_b;
                  mask_pass_b <= pass_b;
                  state <= APPLY_READ_LOW;
                end
              endcase
            end else begin
              stage <= stage + 3'd1;
              state <= TRANSFORM_ADDRESS;
            end
          end else begin
            count <= count + 7'd1;
            state <= TRANSFORM_ADDRESS;
          end
        end

        // DELAY ESTIMATE
        // Each term recomputes Z at bin k and at bin k - lag, then adds Z[k] conj(Z[k - lag]).

        ESTIMATE_READ_SPECTRUM: begin
          select_first <= estimate_bin[6];
          select_second <= estimate_bin[0];
          if (engine_grant) begin
            state <= ESTIMATE_READ_REFERENCE;
          end
        end

        ESTIMATE_READ_REFERENCE: begin
          if (engine_grant) begin
            state <= ESTIMATE_READ_WAIT;
          end
        end

        ESTIMATE_READ_WAIT: begin
          if (reads_done) begin
            state <= ESTIMATE_SELECT;
          end
        end

        ESTIMATE_SELECT: begin
          operand_first <= half_of(word_first, select_first);
          operand_second <= half_of(word_second, select_second);
          state <= ESTIMATE_LOAD;
        end

        ESTIMATE_LOAD: begin
          multiplier_a <= widen_conjugate(operand_first);
          multiplier_b <= operand_second;
          product_conjugate <= 1'b1;
          product_shift <= SHIFT_10;
          wait_count <= MULTIPLY_WAIT;
          state <= ESTIMATE_CORRELATE;
        end

        ESTIMATE_CORRELATE: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (!second_value) begin
            value_current <= {rounded16_imag, rounded16_real};
            second_value <= 1'b1;
            state <= ESTIMATE_READ_SPECTRUM;
          end else begin
            multiplier_a <= widen_conjugate(value_current);
            multiplier_b <= {rounded16_imag, rounded16_real};
            wait_count <= MULTIPLY_WAIT;
            second_value <= 1'b0;
            state <= ESTIMATE_TERM;
          end
        end

        ESTIMATE_TERM: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            accumulate(term_real, term_imag);
            if (count == 7'd127) begin
              angle_target <= fine ? ANGLE_FINE : ANGLE_COARSE;
              normalize_count <= 6'd0;
              state <= NORMALIZE;
            end else begin
              count <= count + 7'd1;
              state <= ESTIMATE_READ_SPECTRUM;
            end
          end
        end

        // DEROTATION AND GRADIENT
        // One scratch word holds bins b and b + 64, and second_value selects the bin in work.

        GRADIENT_READ: begin
          if (engine_grant) begin
            state <= GRADIENT_READ_WAIT;
          end
        end

        GRADIENT_READ_WAIT: begin
          if (reads_done) begin
            state <= GRADIENT_ROTATE;
          end
        end

        GRADIENT_ROTATE: begin
          cordic_start <= 1'b1;
          cordic_vectoring <= 1'b0;
          cordic_phase_in <= second_value ? phase_second : phase_first;
          state <= GRADIENT_ROTATE_WAIT;
        end

        GRADIENT_ROTATE_WAIT: begin
          if (cordic_done) begin
            multiplier_a <= widen(half_of(word_first, second_value));
            multiplier_b <= {cordic_y_out, cordic_x_out};
            product_conjugate <= 1'b0;
            product_shift <= SHIFT_14;
            wait_count <= MULTIPLY_WAIT;
            state <= GRADIENT_DEROTATE;
          end
        end

        GRADIENT_DEROTATE: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            aligned <= {rounded16_imag, rounded16_real};
            state <= GRADIENT_READ_REFERENCE;
          end
        end

        GRADIENT_READ_REFERENCE: begin
          select_second <= gradient_bin[0];
          if (engine_grant) begin
            state <= pass_b ? GRADIENT_READ_MIRROR : GRADIENT_REFERENCE_WAIT;
          end
        end

        GRADIENT_READ_MIRROR: begin
          if (engine_grant) begin
            state <= GRADIENT_REFERENCE_WAIT;
          end
        end

        GRADIENT_REFERENCE_WAIT: begin
          if (reads_done) begin
            state <= GRADIENT_SELECT;
          end
        end

        GRADIENT_SELECT: begin
          // A bin and its mirror have the same parity, so one select serves both.
          operand_first <= half_of(word_second, select_second);
          operand_second <= half_of(word_third, select_second);
          state <= GRADIENT_ERROR;
        end

        GRADIENT_ERROR: begin
          error <= {
            17'($signed(operand_first[31:16]) - $signed(aligned[31:16])),
            17'($signed(operand_first[15:0]) - $signed(aligned[15:0]))
          };
          state <= GRADIENT_LOAD;
        end

        // Pass A forms E conj(R) as the conjugate of conj(E) R, pass B forms E R[-k] directly.
        GRADIENT_LOAD: begin
          if (pass_b) begin
            multiplier_a <= error;
            multiplier_b <= operand_second;
          end else begin
            multiplier_a <= {17'(-$signed(error[33:17])), error[16:0]};
            multiplier_b <= operand_first;
          end
          product_conjugate <= !pass_b;
          product_shift <= SHIFT_6;
          wait_count <= MULTIPLY_WAIT;
          state <= GRADIENT_PRODUCT;
        end

        GRADIENT_PRODUCT: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (second_value) begin
            result_high <= {rounded16_imag, rounded16_real};
            second_value <= 1'b0;
            state <= GRADIENT_WRITE;
          end else begin
            result_low <= {rounded16_imag, rounded16_real};
            second_value <= 1'b1;
            state <= GRADIENT_ROTATE;
          end
        end

        GRADIENT_WRITE: begin
          if (engine_grant) begin
            phase_update <= 2'd2;
            if (count == 7'd63) begin
              transform <= TRANSFORM_INVERSE;
              stage <= 3'd0;
              count <= 7'd0;
              state <= TRANSFORM_ADDRESS;
            end else begin
              count <= count + 7'd1;
              state <= GRADIENT_READ;
            end
          end
        end

        // TAP WINDOW

        WINDOW_READ: begin
          if (count >= 7'd16) begin
            state <= WINDOW_WRITE;
          end else if (engine_grant) begin
            state <= WINDOW_READ_WAIT;
          end
        end

        WINDOW_READ_WAIT: begin
          if (reads_done) begin
            state <= WINDOW_WRITE;
          end
        end

        WINDOW_WRITE: begin
          if (engine_grant) begin
            if (count == 7'd63) begin
              transform <= TRANSFORM_FORWARD_UNSCALED;
              stage <= 3'd0;
              count <= 7'd0;
              state <= TRANSFORM_ADDRESS;
            end else begin
              count <= count + 7'd1;
              state <= WINDOW_READ;
            end
          end
        end

        // APPLY SWEEP
        // Word pair k takes the increments of bin k (low) and of bin 128 - k, or 64 for k = 0 (high).

        APPLY_READ_LOW: begin
          if (engine_grant) begin
            state <= APPLY_READ_HIGH;
          end
        end

        APPLY_READ_HIGH: begin
          if (engine_grant) begin
            state <= APPLY_READ_WAIT;
          end
        end

        APPLY_READ_WAIT: begin
          if (reads_done) begin
            biased[0] <= 18'($signed(increment_low[15:0])) + $signed(step_bias);
            biased[1] <= 18'($signed(increment_low[31:16])) + $signed(step_bias);
            biased[2] <= 18'($signed(increment_high[15:0])) + $signed(step_bias);
            biased[3] <= 18'($signed(increment_high[31:16])) + $signed(step_bias);
            state <= APPLY_SCALE;
          end
        end

        APPLY_SCALE: begin
          for (int part = 0; part < 4; part++) begin
            scaled[part] <= biased[part] >>> step_held;
          end
          state <= APPLY_COEFFICIENT_READ;
        end

        APPLY_COEFFICIENT_READ: begin
          engine_coef_request <= 1'b1;
          engine_coef_write <= 1'b0;
          engine_coef_index <= count[5:0];
          state <= APPLY_COEFFICIENT_READ_WAIT;
        end

        APPLY_COEFFICIENT_READ_WAIT: begin
          if (engine_coef_done) begin
            engine_coef_request <= 1'b0;
            field_low <= half_of(engine_coef_read_data_low, apply_pass_b);
            field_high <= half_of(engine_coef_read_data_high, apply_pass_b);
            state <= APPLY_ADD;
          end
        end

        APPLY_ADD: begin
          updated[0] <= 18'($signed(field_low[15:0])) + scaled[0];
          updated[1] <= 18'($signed(field_low[31:16])) + scaled[1];
          updated[2] <= 18'($signed(field_high[15:0])) + scaled[2];
          updated[3] <= 18'($signed(field_high[31:16])) + scaled[3];
          state <= APPLY_COEFFICIENT_WRITE;
        end

        APPLY_COEFFICIENT_WRITE: begin
          engine_coef_request <= 1'b1;
          engine_coef_write <= 1'b1;
          write_field_low <= {saturate16(34'(updated[1])), saturate16(34'(updated[0]))};
          write_field_high <= {saturate16(34'(updated[3])), saturate16(34'(updated[2]))};
          state <= APPLY_COEFFICIENT_WRITE_WAIT;
        end

        APPLY_COEFFICIENT_WRITE_WAIT: begin
          if (engine_coef_done) begin
            engine_coef_request <= 1'b0;
            if (count == 7'd63) begin
              count <= 7'd0;
              if (pass_b) begin
                update_done <= 1'b1;
                pass_b <= 1'b0;
                state <= engine_freeze ? FROZEN : IDLE;
              end else if (engine_freeze) begin
                state <= FROZEN;
              end else begin
                pass_b <= 1'b1;
                state <= LOAD_READ;
              end
            end else begin
              count <= count + 7'd1;
              state <= APPLY_READ_LOW;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
