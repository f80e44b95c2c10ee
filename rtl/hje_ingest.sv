// Ingest of one stream. Beats enter a two-entry skid buffer whose tready is a flop, and the
// head beat is judged at the queue write stage in stream order. A late tuple or punctuation
// is dropped at once, and any other beat is held by the lead rule (against the other
// stream's delayed watermark and queue heads) or, for a tuple, by a full target queue. A
// beat that passes raises the stream's watermark, and a tuple goes to its slice's queue
// through the write register.

module hje_ingest
  import hje_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_port,
  input  logic                      reset_logic,
  input  logic                      scan_en,
  input  logic                      core_ready,
  input  logic [63:0]               seed,

  // AXI4-Stream slave
  input  logic [TUPLE_BITS-1:0]     s_axis_tdata,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,
  input  logic                      s_axis_tuser,

  // Own queues
  input  logic [SLICES-1:0]         queue_ready,
  output logic [SLICES-1:0]         write_valid,
  output logic [TUPLE_BITS-1:0]     write_tuple,

  // Own watermark, QUEUE_LATENCY - 1 cycles after the write stage
  output logic                      watermark_valid,
  output logic [TS_BITS-1:0]        watermark,

  // Other stream
  input  logic                      other_watermark_valid,
  input  logic [TS_BITS-1:0]        other_watermark,
  input  logic [SLICES-1:0]         other_head_valid,
  input  logic [SLICES*TS_BITS-1:0] other_head_ts,

  // Counter events
  output logic                      tuple_event,
  output logic                      punct_event,
  output logic                      late_event
);

  localparam int DELAY_STAGES = QUEUE_LATENCY - 1;

  logic                      accept;
  logic                      write_index;
  logic                      read_index;
  logic                      head_valid;
  logic                      full;
  logic                      first_clk;
  logic                      first_punct;
  logic [TUPLE_BITS-1:0]     first_tuple;
  logic                      second_clk;
  logic                      second_punct;
  logic [TUPLE_BITS-1:0]     second_tuple;
  logic                      head_punct;
  logic [TUPLE_BITS-1:0]     head_tuple;
  logic                      consume;
  logic [1:0]                count_next;
  logic [TS_BITS-1:0]        head_ts;
  logic [SLICE_BITS-1:0]     head_slice;
  logic                      started;
  logic [TS_BITS-1:0]        stream_watermark;
  logic                      late;
  logic                      hold_start;
  logic                      hold_watermark;
  logic                      hold_heads;
  logic                      hold;
  logic                      queue_full;
  logic                      write;
  logic                      other_watermark_valid_q;
  logic [TS_BITS-1:0]        other_watermark_q;
  logic [SLICES-1:0]         other_head_valid_q;
  logic [SLICES*TS_BITS-1:0] other_head_ts_q;
  logic [SLICES-1:0]         head_leads;
  logic                      delay_valid [DELAY_STAGES];
  logic [TS_BITS-1:0]        delay_ts [DELAY_STAGES];

  // Skid buffer
  // The two entries form a ring, so the port data enters their flops with no logic ahead
  // of them and the head is selected behind them.
  assign accept = s_axis_tvalid && s_axis_tready;
  assign count_next = 2'(head_valid) + 2'(full) + 2'(accept) - 2'(consume);

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      write_index <= write_index ^ accept;
      read_index <= read_index ^ consume;
      head_valid <= count_next != 2'd0;
      full <= count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_port) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= core_ready && (count_next != 2'd2);
    end
  end

  hje_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (accept && !write_index),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_punct <= s_axis_tuser;
    first_tuple <= s_axis_tdata;
  end

  hje_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (accept && write_index),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_punct <= s_axis_tuser;
    second_tuple <= s_axis_tdata;
  end

  assign head_punct = read_index ? second_punct : first_punct;
  assign head_tuple = read_index ? second_tuple : first_tuple;

  // Slice hash
  hje_hash #(
    .FIRST_ROW (0),
    .ROWS      (SLICE_BITS)
  ) u_slice_hash (
    .key  (tuple_key(head_tuple)),
    .seed (seed),
    .hash (head_slice)
  );

  // Other stream's view, one cycle old
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      other_watermark_valid_q <= 1'b0;
      other_head_valid_q <= '0;
    end else begin
      other_watermark_valid_q <= other_watermark_valid;
      other_head_valid_q <= other_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    other_watermark_q <= other_watermark;
    other_head_ts_q <= other_head_ts;
  end

  // Write stage
  assign head_ts = tuple_ts(head_tuple);
  assign late = started && ts_older(head_ts, stream_watermark);

  // Lead rule
  for (genvar k = 0; k < SLICES; k++) begin : gen_lead
    assign head_leads[k] = other_head_valid_q[k] &&
                           ts_leads(head_ts, other_head_ts_q[k*TS_BITS +: TS_BITS]);
  end

  assign hold_start = started && !other_watermark_valid_q;
  assign hold_watermark = other_watermark_valid_q && ts_leads(head_ts, other_watermark_q);
  assign hold_heads = |head_leads;
  assign hold = hold_start || hold_watermark || hold_heads;

  assign queue_full = !queue_ready[head_slice];
  assign consume = head_valid && (late || (!hold && (head_punct || !queue_full)));
  assign write = head_valid && !late && !hold && !head_punct && !queue_full;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      started <= 1'b0;
    end else if (consume && !late) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !late) begin
      stream_watermark <= head_ts;
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      write_valid <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        write_valid[k] <= write && (head_slice == SLICE_BITS'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_tuple <= head_tuple;
  end

  // Watermark delay, the picks add the last stage
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      for (int i = 0; i < DELAY_STAGES; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= started;
      for (int i = 1; i < DELAY_STAGES; i++) begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_ts[0] <= stream_watermark;
    for (int i = 1; i < DELAY_STAGES; i++) begin
      delay_ts[i] <= delay_ts[i-1];
    end
  end

  assign watermark_valid = delay_valid[DELAY_STAGES-1];
  assign watermark = delay_ts[DELAY_STAGES-1];

  // Counter events
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      tuple_event <= 1'b0;
      punct_event <= 1'b0;
      late_event <= 1'b0;
    end else begin
      tuple_event <= write;
      punct_event <= consume && head_punct;
      late_event <= consume && late && !head_punct;
    end
  end

endmodule
