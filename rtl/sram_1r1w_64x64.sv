// 64-word by 64-bit register file with one write and one read port.
module sram_1r1w_64x64 #(
  parameter bit SAME_CLOCK = 1'b1,
  parameter bit GATE_WRITE_CLOCK = 1'b0,  // gate wclk with write_enable
  parameter bit GATE_READ_CLOCK = 1'b0    // gate rclk with read_enable
) (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        test_enable
);

  // PORT CLOCK GATES
  // The macro draws its clock energy on every edge of a port clock, whatever the enable. A gated
  // port sees an edge only in cycles in which its enable is high, which are the only cycles in
  // which the macro acts on it. In shift test_enable opens the gate, so every edge passes.
  logic macro_write_clk;
  logic macro_read_clk;

  generate
    if (GATE_WRITE_CLOCK) begin : g_write_gate
      clock_gate u_write_gate (
        .clk(write_clk),
        .enable(write_enable),
        .test_enable(test_enable),
        .gated_clk(macro_write_clk)
      );
    end else begin : g_write_clock
      assign macro_write_clk = write_clk;
    end

    if (GATE_READ_CLOCK) begin : g_read_gate
      clock_gate u_read_gate (
        .clk(read_clk),
        .enable(read_enable),
        .test_enable(test_enable),
        .gated_clk(macro_read_clk)
      );
    end else begin : g_read_clock
      assign macro_read_clk = read_clk;
    end
  endgenerate

  // MACRO
  fakeregfile_64x64 u_macro (
    .wclk(macro_write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rclk(macro_read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

  // COLLISION CHECK
  // The macro gives no defined result for a read of the word being written. The check is
  // meaningful only when both ports share one clock net. It arms in the first cycle with both
  // enables low, which every reset gives, because the contents mean nothing before then. The flag
  // feeds only the assertion, so it vanishes once synthesis drops the assertion.
  generate
    if (SAME_CLOCK) begin : g_collision_check
      logic armed = 1'b0;

      always_ff @(posedge read_clk) begin
        if (!write_enable && !read_enable) begin
          armed <= 1'b1;
        end

        if (armed && write_enable && read_enable) begin
          assert (write_address != read_address)
          else $error("%m: read and write of word %0d in one cycle", read_address);
        end
      end
    end
  endgenerate

endmodule
