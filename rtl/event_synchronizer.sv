// Toggle-based single-cycle event crossing between unrelated clocks.
module event_synchronizer (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_event
);

  localparam int HOLDOFF_CYCLES = 3;

  // SOURCE RESET HANDSHAKE
  // A source reset returns the toggle to 0, which the destination would take for an event.
  // The reset flag is held until the destination echoes it, the toggle is cleared only then,
  // and the flag falls only after that, so a reset of any length is seen. The flag rises
  // only once the previous echo has fallen. Events offered during the handshake are dropped.
  logic source_flag;
  logic source_reset_pending;
  logic source_toggle;
  logic acknowledge_synchronized;
  logic source_ready;

  assign source_ready = !src_rst && !source_reset_pending && !source_flag && !acknowledge_synchronized;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      source_reset_pending <= 1'b1;
    end else if (source_flag) begin
      source_reset_pending <= 1'b0;
    end

    if (!source_flag && (src_rst || source_reset_pending) && !acknowledge_synchronized) begin
      source_flag <= 1'b1;
    end else if (source_flag && acknowledge_synchronized && !src_rst && !source_toggle) begin
      source_flag <= 1'b0;
    end

    if (source_flag && acknowledge_synchronized) begin
      source_toggle <= 1'b0;
    end else if (src_event && source_ready) begin
      source_toggle <= ~source_toggle;
    end
  end

  // CROSSINGS
  logic toggle_synchronized;
  logic flag_synchronized;

  // The toggle takes one stage more than the flag, so a toggle change made just before the
  // flag falls reaches the destination within its hold-off.
  synchronizer #(
    .WIDTH(1),
    .STAGES(3)
  ) u_toggle_synchronizer (
    .clk(dst_clk),
    .d(source_toggle),
    .q(toggle_synchronized)
  );

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_flag_synchronizer (
    .clk(dst_clk),
    .d(source_flag),
    .q(flag_synchronized)
  );

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acknowledge_synchronizer (
    .clk(src_clk),
    .d(flag_synchronized),
    .q(acknowledge_synchronized)
  );

  // DESTINATION
  logic       toggle_previous;
  logic [1:0] holdoff;
  logic       quiet;

  assign quiet = dst_rst || flag_synchronized || (holdoff != 2'd0);

  // The previous value reloads every cycle, so toggles seen while quiet are discarded.
  always_ff @(posedge dst_clk) begin
    toggle_previous <= toggle_synchronized;

    if (dst_rst || flag_synchronized) begin
      holdoff <= 2'(HOLDOFF_CYCLES);
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end

    dst_event <= !quiet && (toggle_synchronized != toggle_previous);
  end

endmodule
