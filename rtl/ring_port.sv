// The dsp_clk end of the ring bridge, serving one register access at a time.
module ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        bridge_request_event,
  input  logic        bridge_request_write,
  input  logic [7:0]  bridge_request_address,
  input  logic [15:0] bridge_request_data,
  output logic        bridge_response_event,
  output logic        bridge_response_error,
  output logic [15:0] bridge_response_data,
  output logic        bridge_ready,
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        test_enable,
  input  logic        fill_done,
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [15:0] response_data
);

  localparam logic [15:0] ERROR_NOT_READY = 16'd1;
  localparam logic [15:0] ERROR_BUSY = 16'd3;

  // A response sent 93 or more cycles after its request was accepted could reach the ring node
  // after its word has left, allowing one metastable cycle in each synchronizer, and could
  // overwrite the held response before the node has sampled it. Such a response is dropped.
  localparam int SERVICE_DEADLINE = 93;

  // CROSSING
  logic request_arrived;

  event_synchronizer u_request_synchronizer (
    .src_clk(ring_clk),
    .src_rst(ring_rst),
    .src_event(bridge_request_event),
    .dst_clk(dsp_clk),
    .dst_rst(dsp_rst),
    .dst_event(request_arrived)
  );

  // READINESS
  // Low from reset entry to the end of the identity fill, which takes at least 64 cycles, so the
  // ring side always sees it.
  logic ready;

  always_ff @(posedge dsp_clk) begin
    ready <= !dsp_rst && fill_done;
  end

  assign bridge_ready = ready;

  // REQUEST
  logic       accept;
  logic       busy;
  logic [6:0] service_count;
  logic       overdue;

  assign overdue = (service_count == 7'(SERVICE_DEADLINE));

  assign accept = request_arrived && ready && !busy;

  // CLOCK GATE
  // The request and response fields and the service count change only in the cycle in which a
  // request arrives and while one is served, so they run on a gated clock. The reset term is
  // needed because the count resets synchronously. Readiness, the busy flag and both event pulses
  // stay on dsp_clk, because a request can arrive in any cycle and a pulse must fall at the next
  // edge.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = dsp_rst || request_arrived || busy;

  clock_gate u_clock_gate (
    .clk(dsp_clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // The ring word is held from before its event, so it is stable when the event arrives.
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      request_write <= bridge_request_write;
      request_address <= bridge_request_address;
      request_data <= bridge_request_data;
    end
  end

  // An access past its deadline still completes at the target, because a coefficient store
  // request cannot be withdrawn, but its response is dropped. The ring side has stopped waiting
  // for it by then, after its own latency or after a ring reset.
  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      request_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      request_valid <= accept;

      if (accept) begin
        busy <= 1'b1;
      end else if (response_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dsp_rst) begin
      service_count <= 7'd0;
    end else if (accept) begin
      service_count <= 7'd0;
    end else if (busy && !overdue) begin
      service_count <= service_count + 7'd1;
    end
  end

  // RESPONSE
  logic send_not_ready;
  logic send_busy;
  logic send_result;

  assign send_not_ready = request_arrived && !ready;
  assign send_busy = request_arrived && ready && busy;
  assign send_result = response_valid && busy && !overdue && !send_busy;

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      bridge_response_event <= 1'b0;
    end else begin
      bridge_response_event <= send_not_ready || send_busy || send_result;
    end
  end

  // Held until the next response, with no reset, so a dsp reset never changes a word in flight.
  always_ff @(posedge gated_clk) begin
    if (send_not_ready) begin
      bridge_response_error <= 1'b1;
      bridge_response_data <= ERROR_NOT_READY;
    end else if (send_busy) begin
      bridge_response_error <= 1'b1;
      bridge_response_data <= ERROR_BUSY;
    end else if (send_result) begin
      bridge_response_error <= response_error;
      bridge_response_data <= response_data;
    end
  end

endmodule
