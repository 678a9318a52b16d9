// Register map of the slice behind the ring port, with the coefficient port arbiter.
module ring_target (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [15:0] response_data,
  input  logic        fill_done,
  output logic        engine_start,
  output logic        engine_freeze,
  output logic [9:0]  capture_delay,
  output logic        capture_wait_marker,
  output logic [3:0]  step,
  input  logic        engine_busy,
  input  logic        engine_frozen,
  input  logic        engine_pass_b,
  input  logic        engine_aborted,
  input  logic        engine_timeout,
  input  logic        update_done,
  input  logic [15:0] delay_estimate,
  output logic        ref_request,
  output logic        ref_write,
  output logic [5:0]  ref_word_index,
  output logic [63:0] ref_write_data,
  input  logic        ref_done,
  input  logic [63:0] ref_read_data,
  input  logic        engine_coef_request,
  input  logic        engine_coef_write,
  input  logic [5:0]  engine_coef_index,
  input  logic [63:0] engine_coef_write_data_low,
  input  logic [63:0] engine_coef_write_mask_low,
  input  logic [63:0] engine_coef_write_data_high,
  input  logic [63:0] engine_coef_write_mask_high,
  output logic        engine_coef_done,
  output logic [63:0] engine_coef_read_data_low,
  output logic [63:0] engine_coef_read_data_high,
  output logic        coef_request,
  output logic        coef_write,
  output logic [5:0]  coef_index,
  output logic [63:0] coef_write_data_low,
  output logic [63:0] coef_write_mask_low,
  output logic [63:0] coef_write_data_high,
  output logic [63:0] coef_write_mask_high,
  input  logic        coef_done,
  input  logic [63:0] coef_read_data_low,
  input  logic [63:0] coef_read_data_high,
  input  logic [2:0]  dac_clip_count
);

  // ADDRESSES
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_CAPTURE_DELAY = 8'h03;
  localparam logic [7:0] ADDRESS_CAPTURE_MODE = 8'h04;
  localparam logic [7:0] ADDRESS_STEP = 8'h05;
  localparam logic [7:0] ADDRESS_COEF_INDEX = 8'h06;
  localparam logic [7:0] ADDRESS_COEF_A_I = 8'h07;
  localparam logic [7:0] ADDRESS_COEF_B_Q = 8'h0A;
  localparam logic [7:0] ADDRESS_REF_INDEX = 8'h0B;
  localparam logic [7:0] ADDRESS_REF_I = 8'h0C;
  localparam logic [7:0] ADDRESS_REF_Q = 8'h0D;
  localparam logic [7:0] ADDRESS_DELAY_ESTIMATE = 8'h0E;
  localparam logic [7:0] ADDRESS_DAC_CLIPS = 8'h0F;

  localparam logic [15:0] IDENTIFIER = 16'h1C01;

  localparam logic [15:0] ERROR_REFUSED = 16'd2;
  localparam logic [15:0] ERROR_BAD_ADDRESS = 16'd4;

  // DECODE
  logic is_coef_field;
  logic is_ref_field;
  logic is_register;
  logic engine_owns;
  logic coef_refused;
  logic ref_refused;
  logic refuse;
  logic coef_claim;
  logic ref_start;
  logic register_access;
  logic bad_access;

  assign is_coef_field = (request_address >= ADDRESS_COEF_A_I) && (request_address <= ADDRESS_COEF_B_Q);
  assign is_ref_field = (request_address == ADDRESS_REF_I) || (request_address == ADDRESS_REF_Q);
  assign is_register = (request_address <= ADDRESS_DAC_CLIPS) && !is_coef_field && !is_ref_field;

  // A coefficient field access must finish within one store access, so it is refused, read or
  // write, while the engine may hold the port. An engine access followed by the ring's would
  // overrun the node latency.
  assign coef_refused = engine_busy || engine_owns;
  assign ref_refused = request_write && engine_busy;
  assign refuse = request_valid && ((is_coef_field && coef_refused) || (is_ref_field && ref_refused));

  assign coef_claim = request_valid && is_coef_field && !coef_refused;
  assign ref_start = request_valid && is_ref_field && !ref_refused;
  assign register_access = request_valid && is_register;
  assign bad_access = request_valid && !is_coef_field && !is_ref_field && !is_register;

  // CLOCK GATE
  // The configuration, request field, coefficient port, reference and response data registers
  // run on the gated clock. They load only in the cycle of a ring request, while the coefficient
  // port is requested or held, and when the reference memory answers. The reset term is needed
  // because the registers reset synchronously. Engine control, status, the clip count, the
  // arbiter and the reference sequencer stay on clk, because their inputs can change in any cycle.
  logic   gated_clk;
  logic   gate_enable;
  logic   ring_pending;

  assign gate_enable = rst
                    || request_valid
                    || ring_pending
                    || coef_request
                    || engine_coef_request
                    || ref_done;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // CONFIGURATION REGISTERS
  logic       freeze;
  logic [9:0] capture_delay_register;
  logic       capture_mode_register;
  logic [3:0] step_register;
  logic [6:0] coef_bin;
  logic [6:0] ref_bin;
  logic       register_write;

  assign register_write = register_access && request_write;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      freeze <= 1'b0;
      capture_delay_register <= 10'd0;
      capture_mode_register <= 1'b1;
      step_register <= 4'd4;
      coef_bin <= 7'd0;
      ref_bin <= 7'd0;
    end else if (register_write) begin
      case (request_address)
        ADDRESS_CONTROL: freeze <= request_data[1];
        ADDRESS_CAPTURE_DELAY: capture_delay_register <= request_data[9:0];
        ADDRESS_CAPTURE_MODE: capture_mode_register <= request_data[0];
        ADDRESS_STEP: step_register <= request_data[3:0];
        ADDRESS_COEF_INDEX: coef_bin <= request_data[6:0];
        ADDRESS_REF_INDEX: ref_bin <= request_data[6:0];
        default: ;
      endcase
    end
  end

  // ENGINE CONTROL
  logic start_write;
  logic clear_write;

  assign start_write = register_write && (request_address == ADDRESS_CONTROL) && request_data[0];
  assign clear_write = register_write && (request_address == ADDRESS_CONTROL) && request_data[2];

  assign engine_freeze = freeze;

  // Parameters follow their registers only while the engine is not busy, so they hold during an
  // update even if firmware rewrites them.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_start <= 1'b0;
      capture_delay <= 10'd0;
      capture_wait_marker <= 1'b1;
      step <= 4'd4;
    end else begin
      engine_start <= start_write;

      if (!engine_busy) begin
        capture_delay <= capture_delay_register;
        capture_wait_marker <= capture_mode_register;
        step <= step_register;
      end
    end
  end

  // STATUS
  logic       capture_aborted;
  logic       capture_timeout;
  logic       write_refused;
  logic [7:0] update_count;
  logic       refuse_write;

  assign refuse_write = refuse && request_write;

  // A flag raised in the cycle of a clear survives it.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_aborted <= 1'b0;
      capture_timeout <= 1'b0;
      write_refused <= 1'b0;
      update_count <= 8'd0;
    end else begin
      if (engine_aborted) begin
        capture_aborted <= 1'b1;
      end else if (clear_write) begin
        capture_aborted <= 1'b0;
      end

      if (engine_timeout) begin
        capture_timeout <= 1'b1;
      end else if (clear_write) begin
        capture_timeout <= 1'b0;
      end

      if (refuse_write) begin
        write_refused <= 1'b1;
      end else if (clear_write) begin
        write_refused <= 1'b0;
      end

      if (update_done) begin
        update_count <= update_count + 8'd1;
      end
    end
  end

  // DAC CLIP COUNT
  // Two stages carry the count from the DAC stage at the east edge to the register map. A read
  // restarts the count from the clips that arrive in its own cycle, so none is lost to the clear.
  logic [2:0]  clip_transit_east;
  logic [2:0]  clip_transit_north;
  logic [15:0] dac_clips;
  logic [16:0] dac_clips_sum;
  logic        dac_clips_read;

  assign dac_clips_read = register_access && !request_write && (request_address == ADDRESS_DAC_CLIPS);
  assign dac_clips_sum = {1'b0, dac_clips} + 17'(clip_transit_north);

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_transit_east <= 3'd0;
      clip_transit_north <= 3'd0;
      dac_clips <= 16'd0;
    end else begin
      clip_transit_east <= dac_clip_count;
      clip_transit_north <= clip_transit_east;

      if (dac_clips_read) begin
        dac_clips <= 16'(clip_transit_north);
      end else if (dac_clips_sum[16]) begin
        dac_clips <= 16'hFFFF;
      end else begin
        dac_clips <= dac_clips_sum[15:0];
      end
    end
  end

  // STATUS WORD
  // The engine is idle in the cycle of its outcome pulse, and the flags and the count take the
  // pulse one cycle later. BUSY is held in that cycle so that no read sees it fall before them.
  logic        status_busy;
  logic [15:0] status_value;

  assign status_busy = engine_busy || engine_timeout || engine_aborted || update_done;
  assign status_value = {update_count, 1'b0, write_refused, capture_timeout, capture_aborted, engine_pass_b, engine_frozen, status_busy, fill_done};

  // STATUS CHECK
  // A read that finds BUSY fallen must also find how the update ended. The copies feed only the
  // assertion, so they vanish once synthesis drops it.
  logic       status_busy_previous;
  logic [7:0] update_count_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy_previous <= 1'b0;
      update_count_previous <= 8'd0;
    end else begin
      if (status_busy_previous && !status_busy) begin
        assert (capture_timeout || capture_aborted || engine_frozen || (update_count != update_count_previous))
        else $error("%m: STATUS %h shows BUSY fallen without the update's outcome", status_value);
      end
      status_busy_previous <= status_busy;
      update_count_previous <= update_count;
    end
  end

  // REGISTER READ
  logic [15:0] register_value;

  always_comb begin
    case (request_address)
      ADDRESS_ID: register_value = IDENTIFIER;
      ADDRESS_CONTROL: register_value = {14'd0, freeze, 1'b0};
      ADDRESS_STATUS: register_value = status_value;
      ADDRESS_CAPTURE_DELAY: register_value = {6'd0, capture_delay_register};
      ADDRESS_CAPTURE_MODE: register_value = {15'd0, capture_mode_register};
      ADDRESS_STEP: register_value = {12'd0, step_register};
      ADDRESS_COEF_INDEX: register_value = {9'd0, coef_bin};
      ADDRESS_REF_INDEX: register_value = {9'd0, ref_bin};
      ADDRESS_DELAY_ESTIMATE: register_value = delay_estimate;
      ADDRESS_DAC_CLIPS: register_value = dac_clips;
      default: register_value = 16'd0;
    endcase
  end

  // COEFFICIENT PORT ARBITER
  // Ring first: a ring claim holds off an engine request raised in the same cycle or later, and
  // the ring takes the port in the next cycle. An access, once granted, keeps the port until the
  // store's done.
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_RING,
    OWNER_ENGINE
  } owner_t;

  owner_t owner;
  logic   ring_owns;

  assign ring_owns = (owner == OWNER_RING);
  assign engine_owns = (owner == OWNER_ENGINE);

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWNER_NONE;
      coef_request <= 1'b0;
      ring_pending <= 1'b0;
    end else begin
      if (coef_claim) begin
        ring_pending <= 1'b1;
      end else if (owner == OWNER_NONE) begin
        ring_pending <= 1'b0;
      end

      case (owner)
        OWNER_NONE: begin
          if (ring_pending) begin
            owner <= OWNER_RING;
            coef_request <= 1'b1;
          end else if (engine_coef_request && !coef_claim) begin
            owner <= OWNER_ENGINE;
            coef_request <= 1'b1;
          end
        end
        default: begin
          if (coef_done) begin
            owner <= OWNER_NONE;
            coef_request <= 1'b0;
          end
        end
      endcase
    end
  end

  // RING COEFFICIENT ACCESS
  // Bin 0 to 63 is word k of C-low, bin 64 is word 0 of C-high, bin 128-k is word k of C-high.
  logic        ring_coef_write;
  logic        ring_coef_high;
  logic [5:0]  ring_coef_index;
  logic [1:0]  ring_coef_field;
  logic [15:0] ring_coef_data;
  logic [3:0]  ring_coef_fields;

  always_ff @(posedge gated_clk) begin
    if (coef_claim) begin
      ring_coef_write <= request_write;
      ring_coef_high <= coef_bin[6];
      ring_coef_index <= coef_bin[6] ? 6'd0 - coef_bin[5:0] : coef_bin[5:0];
      ring_coef_field <= 2'(request_address - ADDRESS_COEF_A_I);
      ring_coef_data <= request_data;
    end
  end

  assign ring_coef_fields = 4'b0001 << ring_coef_field;

  // PORT REGISTERS
  // The store takes the port signals into its macros and its sweep compare in the same cycle, so
  // they come from registers here. They follow the ring from its claim to its done and the engine
  // otherwise. Each requester holds its values until done, so the registers hold too. A write word
  // repeats its low half and a mask covers whole 16-bit fields, from the ring and the engine alike,
  // so only one half and one mask bit per field are registered. The store reads them only while
  // coef_request is high. The gate opens in the cycle before it rises, for the pending ring claim
  // or the engine's request, so the registers are loaded at the edge that raises it.
  logic        ring_selected;
  logic [31:0] write_half_low;
  logic [31:0] write_half_high;
  logic [3:0]  write_fields_low;
  logic [3:0]  write_fields_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_selected <= 1'b0;
    end else if (coef_claim) begin
      ring_selected <= 1'b1;
    end else if (ring_owns && coef_done) begin
      ring_selected <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ring_selected) begin
      coef_write <= ring_coef_write;
      coef_index <= ring_coef_index;
      write_half_low <= {2{ring_coef_data}};
      write_half_high <= {2{ring_coef_data}};
      write_fields_low <= ring_coef_high ? 4'd0 : ring_coef_fields;
      write_fields_high <= ring_coef_high ? ring_coef_fields : 4'd0;
    end else begin
      coef_write <= engine_coef_write;
      coef_index <= engine_coef_index;
      write_half_low <= engine_coef_write_data_low[31:0];
      write_half_high <= engine_coef_write_data_high[31:0];
      write_fields_low <= {engine_coef_write_mask_low[48], engine_coef_write_mask_low[32], engine_coef_write_mask_low[16], engine_coef_write_mask_low[0]};
      write_fields_high <= {engine_coef_write_mask_high[48], engine_coef_write_mask_high[32], engine_coef_write_mask_high[16], engine_coef_write_mask_high[0]};
    end
  end

  assign coef_write_data_low = {2{write_half_low}};
  assign coef_write_data_high = {2{write_half_high}};
  assign coef_write_mask_low = {{16{write_fields_low[3]}}, {16{write_fields_low[2]}}, {16{write_fields_low[1]}}, {16{write_fields_low[0]}}};
  assign coef_write_mask_high = {{16{write_fields_high[3]}}, {16{write_fields_high[2]}}, {16{write_fields_high[1]}}, {16{write_fields_high[0]}}};

  assign engine_coef_done = coef_done && engine_owns;
  assign engine_coef_read_data_low = coef_read_data_low;
  assign engine_coef_read_data_high = coef_read_data_high;

  logic [63:0] coef_read_word;
  logic [15:0] coef_read_field;

  assign coef_read_word = ring_coef_high ? coef_read_data_high : coef_read_data_low;
  assign coef_read_field = coef_read_word[{ring_coef_field, 4'd0} +: 16];

  // REFERENCE ACCESS
  // Word j holds bin 2j in its low half and bin 2j+1 in its high half, each {Q, I}. A field write
  // reads the word, replaces sixteen bits and writes the word back.
  typedef enum logic [1:0] {
    REF_IDLE,
    REF_READ,
    REF_WRITE_START,
    REF_WRITE
  } ref_state_t;

  ref_state_t  ref_state;
  logic        ref_access_write;
  logic [1:0]  ref_field;
  logic [15:0] ref_access_data;
  logic [63:0] ref_field_mask;
  logic [63:0] ref_field_data;
  logic [63:0] ref_merged;
  logic [15:0] ref_read_field;

  // The merge is a mask and a left shift. An indexed part-select on the left becomes a shift by a
  // negative amount in Yosys, which Verilator evaluates wrongly in the flattened netlist.
  assign ref_field_mask = 64'hFFFF << {ref_field, 4'd0};
  assign ref_field_data = 64'(ref_access_data) << {ref_field, 4'd0};
  assign ref_merged = (ref_read_data & ~ref_field_mask) | ref_field_data;

  assign ref_read_field = ref_read_data[{ref_field, 4'd0} +: 16];

  always_ff @(posedge gated_clk) begin
    if (ref_start) begin
      ref_access_write <= request_write;
      ref_field <= {ref_bin[0], request_address == ADDRESS_REF_Q};
      ref_access_data <= request_data;
      ref_word_index <= ref_bin[6:1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ref_state == REF_READ && ref_done) begin
      ref_write_data <= ref_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_state <= REF_IDLE;
      ref_request <= 1'b0;
      ref_write <= 1'b0;
    end else begin
      case (ref_state)
        REF_IDLE: begin
          if (ref_start) begin
            ref_state <= REF_READ;
            ref_request <= 1'b1;
            ref_write <= 1'b0;
          end
        end
        REF_READ: begin
          if (ref_done) begin
            ref_request <= 1'b0;
            ref_state <= ref_access_write ? REF_WRITE_START : REF_IDLE;
          end
        end
        REF_WRITE_START: begin
          ref_state <= REF_WRITE;
          ref_request <= 1'b1;
          ref_write <= 1'b1;
        end
        REF_WRITE: begin
          if (ref_done) begin
            ref_state <= REF_IDLE;
            ref_request <= 1'b0;
            ref_write <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE
  logic coef_finish;
  logic ref_finish;

  assign coef_finish = ring_owns && coef_done;
  assign ref_finish = ref_done && ((ref_state == REF_WRITE) || (ref_state == REF_READ && !ref_access_write));

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= register_access || bad_access || refuse || coef_finish || ref_finish;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_valid) begin
      if (bad_access) begin
        response_error <= 1'b1;
        response_data <= ERROR_BAD_ADDRESS;
      end else if (refuse) begin
        response_error <= 1'b1;
        response_data <= ERROR_REFUSED;
      end else begin
        response_error <= 1'b0;
        response_data <= request_write ? request_data : register_value;
      end
    end else if (coef_finish) begin
      response_error <= 1'b0;
      response_data <= ring_coef_write ? ring_coef_data : coef_read_field;
    end else if (ref_finish) begin
      response_error <= 1'b0;
      response_data <= ref_access_write ? ref_access_data : ref_read_field;
    end
  end

endmodule
