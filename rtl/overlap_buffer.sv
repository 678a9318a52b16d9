// Overlap-save input buffer that forms 64-word blocks with a 16-word overlap.
module overlap_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        accept_enable,

  input  logic        samp_valid,
  input  logic [39:0] samp_data,
  output logic        samp_ready,

  output logic        block_valid,
  output logic        block_first,
  output logic [39:0] block_data,
  output logic        launch,

  input  logic        test_enable
);

  // Beat b of the input stream is stored at address b mod 64. Block n reads the 64 beats
  // 48n - 16 to 48n + 47 in order, and its reads of words 0 to 47 are their last reads.

  localparam int NEW_WORDS = 48;
  localparam int OVERLAP_WORDS = 16;

  // INPUT REGISTERS

  logic        accept;
  logic        write_valid;
  logic [39:0] write_data;
  logic [5:0]  write_address;

  assign accept = samp_valid && samp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= samp_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 6'd0;
    end else if (write_valid) begin
      write_address <= write_address + 6'd1;
    end
  end

  // BLOCK SEQUENCER
  // stored counts accepted beats not yet claimed by a block. A block starts when its 48 new
  // beats are accepted and the previous block has issued its last read, and it reads word 0 in
  // the same cycle. Its last beat is written one cycle after its transfer and read 63 cycles
  // after the start. read_count and read_address hold the next read of a running block.

  logic [6:0] stored;
  logic [6:0] stored_keep;
  logic [6:0] stored_take;
  logic       read_active;
  logic [5:0] read_count;
  logic [5:0] read_address;
  logic [5:0] next_base;
  logic       block_start;
  logic       first_block;
  logic       issue;
  logic [5:0] issue_count;
  logic [5:0] issue_address;

  assign block_start = !read_active && stored >= 7'(NEW_WORDS);
  assign issue = block_start || read_active;
  assign issue_count = block_start ? 6'd0 : read_count;
  assign issue_address = block_start ? next_base : read_address;

  assign stored_keep = stored - (block_start ? 7'(NEW_WORDS) : 7'd0);
  assign stored_take = stored_keep + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 7'd0;
    end else begin
      stored <= accept ? stored_take : stored_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count <= 6'd0;
      read_address <= 6'd0;
      next_base <= 6'(64 - OVERLAP_WORDS);
      first_block <= 1'b1;
    end else if (issue) begin
      read_active <= issue_count != 6'd63;
      read_count <= issue_count + 6'd1;
      read_address <= issue_address + 6'd1;
      next_base <= block_start ? next_base + 6'(NEW_WORDS) : next_base;
      first_block <= first_block && issue_count != 6'd63;
    end
  end

  // FREE WORDS
  // After reset the 16 overlap words of the first block count as held, so the first 16 new
  // beats wait for them exactly as later beats wait for real overlap words. Both outcomes of
  // the transfer are prepared from registered state, so samp_valid reaches the samp_ready
  // flop through one gate and a multiplexer.

  logic       release_word;
  logic       zero_word;
  logic [6:0] held;
  logic [6:0] held_keep;
  logic [6:0] held_take;
  logic       room_keep;
  logic       room_take;
  logic       ready_flop;

  assign zero_word = first_block && issue_count < 6'(OVERLAP_WORDS);
  assign release_word = block_start || (read_active && read_count < 6'(NEW_WORDS));
  assign held_keep = held - 7'(release_word);
  assign held_take = held_keep + 7'd1;
  assign room_keep = held_keep < 7'd64;
  assign room_take = held_take < 7'd64;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 7'(OVERLAP_WORDS);
      ready_flop <= 1'b0;
    end else begin
      held <= accept ? held_take : held_keep;
      ready_flop <= accept_enable && (accept ? room_take : room_keep);
    end
  end

  // The reset flop masks the ready flop in the first reset cycle, so no beat is taken while the
  // buffer is in reset.
  assign samp_ready = ready_flop && !rst;

  // MACRO

  logic [63:0] read_data;

  sram_1r1w_64x64 #(
    .GATE_WRITE_CLOCK(1'b1)
  ) u_ram (
    .write_clk(clk),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data({24'd0, write_data}),
    .write_mask({24'd0, {40{1'b1}}}),
    .read_clk(clk),
    .read_enable(issue && !zero_word),
    .read_address(issue_address),
    .read_data(read_data),
    .test_enable(test_enable)
  );

  // OUTPUT
  // The forward transform registers block_data on entry, so the macro output drives it
  // directly. The first block after reset has no stored overlap, so its words 0 to 15 are zero.

  logic data_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block_first <= 1'b0;
    end else begin
      block_valid <= issue;
      block_first <= block_start;
    end
  end

  always_ff @(posedge clk) begin
    data_zero <= zero_word;
  end

  assign block_data = data_zero ? 40'd0 : read_data[39:0];
  assign launch = block_first;

endmodule
