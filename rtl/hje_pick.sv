// Head pick of one slice. Each cycle the pick pops the older of the R and S queue heads in
// (timestamp, stream) order, or a lone head that the other stream's watermark has passed,
// as long as a probe credit is left. The popped tuple is captured in the pick register,
// hashed to its bucket in the next cycle and sent to the slice from the dispatch register.

module hje_pick
  import hje_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_logic,
  input  logic                   scan_en,
  input  logic [63:0]            seed,

  // Queue heads
  input  logic                   r_head_valid,
  input  logic [TUPLE_BITS-1:0]  r_head_tuple,
  output logic                   r_pop,
  input  logic                   s_head_valid,
  input  logic [TUPLE_BITS-1:0]  s_head_tuple,
  output logic                   s_pop,

  // Watermarks, one stage short of QUEUE_LATENCY
  input  logic                   r_watermark_valid,
  input  logic [TS_BITS-1:0]     r_watermark,
  input  logic                   s_watermark_valid,
  input  logic [TS_BITS-1:0]     s_watermark,

  // Slice port
  output logic                   probe_valid,
  output logic                   probe_stream,
  output logic [TUPLE_BITS-1:0]  probe_tuple,
  output logic [BUCKET_BITS-1:0] probe_bucket,
  input  logic                   probe_credit,

  // Status
  output logic                   credit_available,
  output logic                   probe_event
);

  localparam int CREDIT_BITS = $clog2(PROBE_CREDITS + 1);

  logic                   r_watermark_valid_q;
  logic [TS_BITS-1:0]     r_watermark_q;
  logic                   s_watermark_valid_q;
  logic [TS_BITS-1:0]     s_watermark_q;
  logic [TS_BITS-1:0]     r_ts;
  logic [TS_BITS-1:0]     s_ts;
  logic                   s_before_r;
  logic                   r_covered;
  logic                   s_covered;
  logic                   r_wins;
  logic                   s_wins;
  logic                   select_s;
  logic                   pop;
  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credit_count;
  logic [CREDIT_BITS-1:0] credit_count_next;
  logic                   pick_valid;
  logic                   pick_stream;
  logic [TUPLE_BITS-1:0]  pick_tuple;
  logic [BUCKET_BITS-1:0] pick_bucket;
  logic                   pick_clk;
  logic                   dispatch_clk;

  // Last watermark delay stage, kept next to the compare
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      r_watermark_valid_q <= 1'b0;
      s_watermark_valid_q <= 1'b0;
    end else begin
      r_watermark_valid_q <= r_watermark_valid;
      s_watermark_valid_q <= s_watermark_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_watermark_q <= r_watermark;
    s_watermark_q <= s_watermark;
  end

  // Head pick
  assign r_ts = tuple_ts(r_head_tuple);
  assign s_ts = tuple_ts(s_head_tuple);
  assign s_before_r = ts_older(s_ts, r_ts);

  // R goes first on equal timestamps. S waits until the R watermark is strictly above it.
  assign r_covered = s_watermark_valid_q && !ts_older(s_watermark_q, r_ts);
  assign s_covered = r_watermark_valid_q && ts_older(s_ts, r_watermark_q);

  assign r_wins = r_head_valid && (s_head_valid ? !s_before_r : r_covered);
  assign s_wins = s_head_valid && (r_head_valid ? s_before_r : s_covered);

  assign r_pop = r_wins && credit_available;
  assign s_pop = s_wins && credit_available;
  assign pop = r_pop || s_pop;

  // Probe credits
  // A credit spent at the pop in cycle 0 comes back usable in cycle 6: dispatch register
  // in cycle 2, slice input register in cycle 3 (issue), slice probe_credit flop in cycle 4,
  // our input flop in cycle 5. Six credits (PROBE_CREDITS) let the pick pop every cycle.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= probe_credit;
    end
  end

  // The late pop only chooses between values made from the registered count.
  always_comb begin
    credit_count_next = credit_count;
    if (pop && !credit_return) begin
      credit_count_next = credit_count - 1'b1;
    end else if (!pop && credit_return) begin
      credit_count_next = credit_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      credit_count <= CREDIT_BITS'(PROBE_CREDITS);
      credit_available <= 1'b1;
    end else begin
      credit_count <= credit_count_next;
      credit_available <= credit_return ||
                          (pop ? credit_count >= CREDIT_BITS'(2) : credit_count != '0);
    end
  end

  // Pick register
  // The data select uses the head compare alone, so it settles before the pop does.
  assign select_s = !r_head_valid || (s_head_valid && s_before_r);

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pop;
    end
  end

  hje_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_stream <= select_s;
    pick_tuple <= select_s ? s_head_tuple : r_head_tuple;
  end

  // Bucket hash
  hje_hash #(
    .FIRST_ROW (SLICE_BITS),
    .ROWS      (BUCKET_BITS)
  ) u_bucket_hash (
    .key  (tuple_key(pick_tuple)),
    .seed (seed),
    .hash (pick_bucket)
  );

  // Dispatch register
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= pick_valid;
    end
  end

  hje_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    probe_stream <= pick_stream;
    probe_tuple <= pick_tuple;
    probe_bucket <= pick_bucket;
  end

  assign probe_event = pick_valid;

endmodule
