// Register ring node that delays every word by sixteen ring_clk cycles and answers its own slice.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [5:0]  slice_id,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        bridge_request_event,
  output logic        bridge_request_write,
  output logic [7:0]  bridge_request_address,
  output logic [15:0] bridge_request_data,
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        bridge_response_event,
  input  logic        bridge_response_error,
  input  logic [15:0] bridge_response_data,
  input  logic        bridge_ready
);

  localparam int LATENCY = 16;

  localparam logic [1:0] OPCODE_WRITE = 2'b01;
  localparam logic [1:0] OPCODE_RESPONSE_OK = 2'b10;
  localparam logic [1:0] OPCODE_RESPONSE_ERROR = 2'b11;

  localparam logic [15:0] ERROR_NOT_READY = 16'd1;
  localparam logic [15:0] ERROR_BUSY = 16'd3;
  localparam logic [15:0] ERROR_TIMEOUT = 16'd5;

  // NODE RESET
  // The request synchronizer drops events until its reset handshake with the dsp side has
  // finished, up to about eight ring_clk cycles after ring_rst falls, so the node stays in reset
  // for fifteen cycles after ring_rst falls.
  localparam int HOLDOFF_CYCLES = 15;

  logic [3:0] holdoff;
  logic       node_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      holdoff <= 4'(HOLDOFF_CYCLES);
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  assign node_reset = ring_rst || (holdoff != 4'd0);

  // CROSSINGS
  logic dsp_ready;
  logic response_arrived;

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_ready_synchronizer (
    .clk(ring_clk),
    .d(bridge_ready),
    .q(dsp_ready)
  );

  event_synchronizer u_response_synchronizer (
    .src_clk(dsp_clk),
    .src_rst(dsp_rst),
    .src_event(bridge_response_event),
    .dst_clk(ring_clk),
    .dst_rst(ring_rst),
    .dst_event(response_arrived)
  );

  // INPUT DECODE
  logic [1:0]  in_opcode;
  logic [5:0]  in_slice;
  logic [7:0]  in_address;
  logic [15:0] in_data;
  logic        in_request;
  logic        outstanding;
  logic        execute;
  logic        reply_busy;
  logic        reply_not_ready;
  logic [31:0] in_word;

  assign in_opcode = ring_in_data[31:30];
  assign in_slice = ring_in_data[29:24];
  assign in_address = ring_in_data[23:16];
  assign in_data = ring_in_data[15:0];

  assign in_request = ring_in_valid && !in_opcode[1] && (in_slice == slice_id) && !node_reset;

  assign execute = in_request && !outstanding && dsp_ready;
  assign reply_busy = in_request && outstanding;
  assign reply_not_ready = in_request && !outstanding && !dsp_ready;

  always_comb begin
    if (reply_busy) begin
      in_word = {OPCODE_RESPONSE_ERROR, in_slice, in_address, ERROR_BUSY};
    end else if (reply_not_ready) begin
      in_word = {OPCODE_RESPONSE_ERROR, in_slice, in_address, ERROR_NOT_READY};
    end else begin
      in_word = ring_in_data;
    end
  end

  // REQUEST TO DSP SIDE
  // The held fields change only when a request is sent, and they have no reset, so the dsp side
  // always samples a stable word even across a ring reset.
  assign bridge_request_event = execute;

  always_ff @(posedge ring_clk) begin
    if (execute) begin
      bridge_request_write <= (in_opcode == OPCODE_WRITE);
      bridge_request_address <= in_address;
      bridge_request_data <= in_data;
    end
  end

  // ACCESS STATE
  // An access is outstanding while its word is in the delay line, so a lost event can never hold
  // the slice busy beyond one pass. The dsp side sends no response after its deadline, so every
  // response arrives while its own word is still in the line.
  logic               result_valid;
  logic               result_error;
  logic [15:0]        result_data;
  logic               not_ready_seen;
  logic [LATENCY-2:0] line_tag;
  logic               response_match;

  assign outstanding = (line_tag != '0);

  assign response_match = response_arrived && outstanding && !result_valid;

  always_ff @(posedge ring_clk) begin
    if (node_reset) begin
      result_valid <= 1'b0;
      not_ready_seen <= 1'b0;
      line_tag <= '0;
    end else begin
      line_tag <= {line_tag[LATENCY-3:0], execute};

      if (execute) begin
        result_valid <= 1'b0;
      end else if (response_match) begin
        result_valid <= 1'b1;
      end

      if (execute) begin
        not_ready_seen <= 1'b0;
      end else if (!dsp_ready) begin
        not_ready_seen <= 1'b1;
      end
    end
  end

  // The response data is held on the dsp side from before its event, so it is stable here.
  always_ff @(posedge ring_clk) begin
    if (response_match) begin
      result_error <= bridge_response_error;
      result_data <= bridge_response_data;
    end
  end

  // RESPONSE WORD
  logic [31:0] last_word;
  logic [5:0]  last_slice;
  logic [7:0]  last_address;
  logic [1:0]  arrived_opcode;
  logic [1:0]  result_opcode;
  logic [31:0] response_word;
  logic [31:0] out_word;

  assign last_slice = last_word[29:24];
  assign last_address = last_word[23:16];

  assign arrived_opcode = bridge_response_error ? OPCODE_RESPONSE_ERROR : OPCODE_RESPONSE_OK;
  assign result_opcode = result_error ? OPCODE_RESPONSE_ERROR : OPCODE_RESPONSE_OK;

  // A response that arrives in the last cycle goes straight to the output register.
  always_comb begin
    if (not_ready_seen || !dsp_ready) begin
      response_word = {OPCODE_RESPONSE_ERROR, last_slice, last_address, ERROR_NOT_READY};
    end else if (response_match) begin
      response_word = {arrived_opcode, last_slice, last_address, bridge_response_data};
    end else if (result_valid) begin
      response_word = {result_opcode, last_slice, last_address, result_data};
    end else begin
      response_word = {OPCODE_RESPONSE_ERROR, last_slice, last_address, ERROR_TIMEOUT};
    end
  end

  assign out_word = line_tag[LATENCY-2] ? response_word : last_word;

  // DELAY LINE
  // The valid bits are cleared in every cycle of the synchronized ring reset, so no word leaves
  // valid that did not enter after the reset, power-up contents included. The data stages have no
  // reset; from the reset's release on, words pass unchanged.
  logic        line_valid [LATENCY];
  logic [31:0] line_data [LATENCY];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        line_valid[stage] <= 1'b0;
      end
    end else begin
      line_valid[0] <= ring_in_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        line_valid[stage] <= line_valid[stage-1];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    line_data[0] <= in_word;

    for (int stage = 1; stage < LATENCY - 1; stage++) begin
      line_data[stage] <= line_data[stage-1];
    end

    line_data[LATENCY-1] <= out_word;
  end

  assign last_word = line_data[LATENCY-2];

  assign ring_out_valid = line_valid[LATENCY-1];
  assign ring_out_data = line_data[LATENCY-1];

endmodule
