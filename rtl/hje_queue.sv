// Tuple queue of one slice and stream. Tuples are stored in two 64x64 register files side
// by side and read ahead into three stages (the head, a spare register and the macros' own
// read register), so that the head can pop every cycle. The read enable is a flop computed
// from the next prefetch state, so every macro pin is driven by a flop. A tuple written
// into an empty queue reaches the head three cycles later (QUEUE_LATENCY), after the write
// edge, the read edge and the head load.

module hje_queue
  import hje_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_logic,
  input  logic                  scan_en,

  // Write side
  input  logic                  write_valid,
  input  logic [TUPLE_BITS-1:0] write_tuple,
  output logic                  write_ready,

  // Head
  output logic                  head_valid,
  output logic [TUPLE_BITS-1:0] head_tuple,
  input  logic                  pop
);

  localparam int ADDRESS_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = ADDRESS_BITS + 1;

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   stored_next;
  logic                    stored_any;
  logic                    stored_any_next;
  logic                    head_valid_next;
  logic                    read_valid_next;
  logic                    read_enable;
  logic [TUPLE_BITS-1:0]   read_data;
  logic                    read_valid;
  logic                    spare_valid;
  logic                    spare_valid_next;
  logic                    spare_select;
  logic [TUPLE_BITS-1:0]   spare_tuple;
  logic                    shift;
  logic                    head_load;
  logic                    spare_load;
  logic                    read_taken;
  logic                    head_clk;
  logic                    spare_clk;

  // Storage, low and high halves of the tuple
  hje_regfile_64x64 u_regfile_low (
    .clk   (clk),
    .wen   (write_valid),
    .waddr (write_address),
    .wdata (write_tuple[63:0]),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

  hje_regfile_64x64 u_regfile_high (
    .clk   (clk),
    .wen   (write_valid),
    .waddr (write_address),
    .wdata (write_tuple[127:64]),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

  // Stored entries
  always_comb begin
    stored_next = stored;
    if (write_valid && !read_enable) begin
      stored_next = stored + 1'b1;
    end else if (!write_valid && read_enable) begin
      stored_next = stored - 1'b1;
    end
  end

  // The write register in the ingest may hold one more tuple for this queue when ready
  // is sampled, so ready leaves room for two. The flags compare the registered count and
  // are only chosen by the enables, which keeps the count adder off the late paths.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      stored_any <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      write_address <= write_address + ADDRESS_BITS'(write_valid);
      read_address <= read_address + ADDRESS_BITS'(read_enable);
      stored <= stored_next;
      stored_any <= stored_any_next;
      if (write_valid == read_enable) begin
        write_ready <= stored <= COUNT_BITS'(QUEUE_DEPTH - 2);
      end else if (write_valid) begin
        write_ready <= stored <= COUNT_BITS'(QUEUE_DEPTH - 3);
      end else begin
        write_ready <= stored <= COUNT_BITS'(QUEUE_DEPTH - 1);
      end
    end
  end

  // Prefetch stage moves
  assign shift = pop || !head_valid;
  assign head_load = shift && (spare_valid || read_valid);
  assign spare_load = read_valid && (shift ? spare_valid : !spare_valid);
  assign read_taken = read_valid && (shift || !spare_valid);
  assign head_valid_next = !shift || spare_valid || read_valid;
  assign spare_valid_next = shift ? (spare_valid && read_valid) : (spare_valid || read_valid);
  assign read_valid_next = read_enable || (read_valid && !read_taken);

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      spare_select <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      spare_select <= spare_valid_next;
      read_valid <= read_valid_next;
    end
  end

  // Read ahead while a prefetch stage is free
  assign stored_any_next = write_valid || (read_enable ? stored >= COUNT_BITS'(2) : stored_any);

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= stored_any_next && !(head_valid_next && spare_valid_next && read_valid_next);
    end
  end

  // Prefetch data
  hje_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // spare_select is a copy of spare_valid that drives only the head data select, which
  // keeps its fanout of 128 off the read enable.
  always_ff @(posedge head_clk) begin
    head_tuple <= spare_select ? spare_tuple : read_data;
  end

  hje_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_tuple <= read_data;
  end

  // Queue checks
  // They start once the reset has been held for four cycles, since a random start
  // state breaks them before the first reset and can pulse the reset for a cycle or two.
  // Only the checks read these flags, so synthesis drops them.
  logic [3:0] reset_history = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset_logic === 1'b1};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || reset_logic !== 1'b0)
    write_valid |-> stored_next <= COUNT_BITS'(QUEUE_DEPTH));

  pop_from_head: assert property (@(posedge clk) disable iff (!checks_armed || reset_logic !== 1'b0)
    pop |-> head_valid);

  latency_to_head: assert property (@(posedge clk) disable iff (!checks_armed || reset_logic !== 1'b0)
    $past(write_valid && !stored_any && !head_valid && !spare_valid && !read_valid, QUEUE_LATENCY)
      |-> head_valid);

endmodule
