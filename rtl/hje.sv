// Callicarpa-HJE engine top. Two ingests hash each tuple to a slice and write it into one
// of eight queues, one per slice and stream. Per slice a pick pops the queue heads in
// (timestamp, stream) order against probe credits and dispatches the probes to the slice,
// and the merge collects the slices' match records onto the result port. Every signal to or
// from a slice leaves a flop and enters a flop, and every port is registered next to its pin.

module hje
  import hje_pkg::*;
(
  // Clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // R ingest
  input  logic [TUPLE_BITS-1:0]      s_axis_r_tdata,
  input  logic                       s_axis_r_tvalid,
  output logic                       s_axis_r_tready,
  input  logic [0:0]                 s_axis_r_tuser,

  // S ingest
  input  logic [TUPLE_BITS-1:0]      s_axis_s_tdata,
  input  logic                       s_axis_s_tvalid,
  output logic                       s_axis_s_tready,
  input  logic [0:0]                 s_axis_s_tuser,

  // Results
  output logic [RESULT_BITS-1:0]     m_axis_res_tdata,
  output logic                       m_axis_res_tvalid,
  input  logic                       m_axis_res_tready,
  output logic [RESULT_BITS/8-1:0]   m_axis_res_tkeep,

  // APB
  input  logic [11:0]                apb_paddr,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // Scan
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Core reset
  logic                      core_reset_port;
  logic                      core_reset_logic;

  // Configuration
  logic [TS_BITS-1:0]        core_window;
  logic [63:0]               core_seed;
  logic                      core_ready;

  // Ingest to queues
  logic [SLICES-1:0]         r_write_valid;
  logic [TUPLE_BITS-1:0]     r_write_tuple;
  logic [SLICES-1:0]         r_queue_ready;
  logic [SLICES-1:0]         s_write_valid;
  logic [TUPLE_BITS-1:0]     s_write_tuple;
  logic [SLICES-1:0]         s_queue_ready;

  // Queue heads
  logic [SLICES-1:0]         r_head_valid;
  logic [TUPLE_BITS-1:0]     r_head_tuple [SLICES];
  logic [SLICES*TS_BITS-1:0] r_head_ts;
  logic [SLICES-1:0]         r_pop;
  logic [SLICES-1:0]         s_head_valid;
  logic [TUPLE_BITS-1:0]     s_head_tuple [SLICES];
  logic [SLICES*TS_BITS-1:0] s_head_ts;
  logic [SLICES-1:0]         s_pop;

  // Delayed watermarks
  logic                      r_watermark_valid;
  logic [TS_BITS-1:0]        r_watermark;
  logic                      s_watermark_valid;
  logic [TS_BITS-1:0]        s_watermark;

  // Slice ports
  logic [SLICES-1:0]         slice_reset_n;
  logic [SLICES-1:0]         probe_valid;
  logic [SLICES-1:0]         probe_stream;
  logic [TUPLE_BITS-1:0]     probe_tuple [SLICES];
  logic [BUCKET_BITS-1:0]    probe_bucket [SLICES];
  logic [SLICES-1:0]         probe_credit;
  logic [SLICES-1:0]         match_valid;
  logic [RECORD_BITS-1:0]    match_record [SLICES];
  logic [SLICES-1:0]         match_credit;
  logic [SLICES-1:0]         event_overwrite;

  // Counter events
  logic                      r_tuple_event;
  logic                      r_punct_event;
  logic                      r_late_event;
  logic                      s_tuple_event;
  logic                      s_punct_event;
  logic                      s_late_event;
  logic [SLICES-1:0]         probe_event;
  logic [SLICES-1:0]         overwrite_event;
  logic [1:0]                records_sent;
  logic                      beat_sent;
  logic                      snapshot_req;
  logic                      snapshot_ack;
  logic [31:0]               snapshot [10];

  // Pick status
  logic [SLICES-1:0]         credit_available;

  // Reset pipeline
  hje_reset_sync u_reset_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .reset_port  (core_reset_port),
    .reset_logic (core_reset_logic)
  );

  // The slices reset and release two cycles after the top logic, through this flop and
  // their own input flop.
  always_ff @(posedge clk) begin
    slice_reset_n <= {SLICES{!core_reset_logic}};
  end

  // Registers and crossings
  hje_apb_regs u_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .reset_logic  (core_reset_logic),
    .core_window  (core_window),
    .core_seed    (core_seed),
    .core_ready   (core_ready),
    .snapshot_req (snapshot_req),
    .snapshot_ack (snapshot_ack),
    .snapshot     (snapshot)
  );

  // Ingest
  hje_ingest u_ingest_r (
    .clk                   (clk),
    .reset_port            (core_reset_port),
    .reset_logic           (core_reset_logic),
    .scan_en               (scan_en),
    .core_ready            (core_ready),
    .seed                  (core_seed),
    .s_axis_tdata          (s_axis_r_tdata),
    .s_axis_tvalid         (s_axis_r_tvalid),
    .s_axis_tready         (s_axis_r_tready),
    .s_axis_tuser          (s_axis_r_tuser[0]),
    .queue_ready           (r_queue_ready),
    .write_valid           (r_write_valid),
    .write_tuple           (r_write_tuple),
    .watermark_valid       (r_watermark_valid),
    .watermark             (r_watermark),
    .other_watermark_valid (s_watermark_valid),
    .other_watermark       (s_watermark),
    .other_head_valid      (s_head_valid),
    .other_head_ts         (s_head_ts),
    .tuple_event           (r_tuple_event),
    .punct_event           (r_punct_event),
    .late_event            (r_late_event)
  );

  hje_ingest u_ingest_s (
    .clk                   (clk),
    .reset_port            (core_reset_port),
    .reset_logic           (core_reset_logic),
    .scan_en               (scan_en),
    .core_ready            (core_ready),
    .seed                  (core_seed),
    .s_axis_tdata          (s_axis_s_tdata),
    .s_axis_tvalid         (s_axis_s_tvalid),
    .s_axis_tready         (s_axis_s_tready),
    .s_axis_tuser          (s_axis_s_tuser[0]),
    .queue_ready           (s_queue_ready),
    .write_valid           (s_write_valid),
    .write_tuple           (s_write_tuple),
    .watermark_valid       (s_watermark_valid),
    .watermark             (s_watermark),
    .other_watermark_valid (r_watermark_valid),
    .other_watermark       (r_watermark),
    .other_head_valid      (r_head_valid),
    .other_head_ts         (r_head_ts),
    .tuple_event           (s_tuple_event),
    .punct_event           (s_punct_event),
    .late_event            (s_late_event)
  );

  // Queues
  hje_queue u_queue_r0 (
    .clk         (clk),
    .reset_logic (core_reset_logic),
    .scan_en     (scan_en),
    .write_valid (r_write_valid[0]),
    .write_tuple (r_write_tuple),
    .write_ready (r_queue_ready[0]),
    .head_valid  (r_head_valid[0]),
    .head_tuple  (r_head_tuple[0]),
    .pop         (r_pop[0])
  );

  hje_queue u_queue_r1 (
    .clk         (clk),
    .reset_logic (core_reset_logic),
    .scan_en     (scan_en),
    .write_valid (r_write_valid[1]),
    .write_tuple (r_write_tuple),
    .write_ready (r_queue_ready[1]),
    .head_valid  (r_head_valid[1]),
    .head_tuple  (r_head_tuple[1]),
    .pop         (r_pop[1])
  );

  hje_queue u_queue_r2 (
    .clk         (clk),
    .reset_logic (core_reset_logic),
    .scan_en     (scan_en),
    .write_valid (r_write_valid[2]),
    .write_tuple (r_write_tuple),
    .write_ready (r_queue_ready[2]),
    .head_valid  (r_head_valid[2]),
    .head_tuple  (r_head_tuple[2]),
    .pop         (r_pop[2])
  );

  hje_queue u_queue_r3 (
    .clk         (clk),
    .reset_logic (core_reset_logic),
    .scan_en     (scan_en),
    .write_valid (r_write_valid[3]),
    .write_tuple (r_write_tuple),
    .write_ready (r_queue_ready[3]),
    .head_valid  (r_head_valid[3]),
    .head_tuple  (r_head_tuple[3]),
    .pop         (r_pop[3])
  );

  hje_queue u_queue_s0 (
    .clk         (clk),
    .reset_logic (core_reset_logic),
    .scan_en     (scan_en),
    .write_valid (s_write_valid[0]),
    .write_tuple (s_write_tuple),
    .write_ready (s_queue_ready[0]),
    .head_valid  (s_head_valid[0]),
    .head_tuple  (s_head_tuple[0]),
    .pop         (s_pop[0])
  );

  hje_queue u_queue_s1 (
    .clk         (clk),
    .reset_logic (core_reset_logic),
    .scan_en     (scan_en),
    .write_valid (s_write_valid[1]),
    .write_tuple (s_write_tuple),
    .write_ready (s_queue_ready[1]),
    .head_valid  (s_head_valid[1]),
    .head_tuple  (s_head_tuple[1]),
    .pop         (s_pop[1])
  );

  hje_queue u_queue_s2 (
    .clk         (clk),
    .reset_logic (core_reset_logic),
    .scan_en     (scan_en),
    .write_valid (s_write_valid[2]),
    .write_tuple (s_write_tuple),
    .write_ready (s_queue_ready[2]),
    .head_valid  (s_head_valid[2]),
    .head_tuple  (s_head_tuple[2]),
    .pop         (s_pop[2])
  );

  hje_queue u_queue_s3 (
    .clk         (clk),
    .reset_logic (core_reset_logic),
    .scan_en     (scan_en),
    .write_valid (s_write_valid[3]),
    .write_tuple (s_write_tuple),
    .write_ready (s_queue_ready[3]),
    .head_valid  (s_head_valid[3]),
    .head_tuple  (s_head_tuple[3]),
    .pop         (s_pop[3])
  );

  for (genvar k = 0; k < SLICES; k++) begin : gen_head_ts
    assign r_head_ts[k*TS_BITS +: TS_BITS] = tuple_ts(r_head_tuple[k]);
    assign s_head_ts[k*TS_BITS +: TS_BITS] = tuple_ts(s_head_tuple[k]);
  end

  // Picks
  hje_pick u_pick0 (
    .clk               (clk),
    .reset_logic       (core_reset_logic),
    .scan_en           (scan_en),
    .seed              (core_seed),
    .r_head_valid      (r_head_valid[0]),
    .r_head_tuple      (r_head_tuple[0]),
    .r_pop             (r_pop[0]),
    .s_head_valid      (s_head_valid[0]),
    .s_head_tuple      (s_head_tuple[0]),
    .s_pop             (s_pop[0]),
    .r_watermark_valid (r_watermark_valid),
    .r_watermark       (r_watermark),
    .s_watermark_valid (s_watermark_valid),
    .s_watermark       (s_watermark),
    .probe_valid       (probe_valid[0]),
    .probe_stream      (probe_stream[0]),
    .probe_tuple       (probe_tuple[0]),
    .probe_bucket      (probe_bucket[0]),
    .probe_credit      (probe_credit[0]),
    .credit_available  (credit_available[0]),
    .probe_event       (probe_event[0])
  );

  hje_pick u_pick1 (
    .clk               (clk),
    .reset_logic       (core_reset_logic),
    .scan_en           (scan_en),
    .seed              (core_seed),
    .r_head_valid      (r_head_valid[1]),
    .r_head_tuple      (r_head_tuple[1]),
    .r_pop             (r_pop[1]),
    .s_head_valid      (s_head_valid[1]),
    .s_head_tuple      (s_head_tuple[1]),
    .s_pop             (s_pop[1]),
    .r_watermark_valid (r_watermark_valid),
    .r_watermark       (r_watermark),
    .s_watermark_valid (s_watermark_valid),
    .s_watermark       (s_watermark),
    .probe_valid       (probe_valid[1]),
    .probe_stream      (probe_stream[1]),
    .probe_tuple       (probe_tuple[1]),
    .probe_bucket      (probe_bucket[1]),
    .probe_credit      (probe_credit[1]),
    .credit_available  (credit_available[1]),
    .probe_event       (probe_event[1])
  );

  hje_pick u_pick2 (
    .clk               (clk),
    .reset_logic       (core_reset_logic),
    .scan_en           (scan_en),
    .seed              (core_seed),
    .r_head_valid      (r_head_valid[2]),
    .r_head_tuple      (r_head_tuple[2]),
    .r_pop             (r_pop[2]),
    .s_head_valid      (s_head_valid[2]),
    .s_head_tuple      (s_head_tuple[2]),
    .s_pop             (s_pop[2]),
    .r_watermark_valid (r_watermark_valid),
    .r_watermark       (r_watermark),
    .s_watermark_valid (s_watermark_valid),
    .s_watermark       (s_watermark),
    .probe_valid       (probe_valid[2]),
    .probe_stream      (probe_stream[2]),
    .probe_tuple       (probe_tuple[2]),
    .probe_bucket      (probe_bucket[2]),
    .probe_credit      (probe_credit[2]),
    .credit_available  (credit_available[2]),
    .probe_event       (probe_event[2])
  );

  hje_pick u_pick3 (
    .clk               (clk),
    .reset_logic       (core_reset_logic),
    .scan_en           (scan_en),
    .seed              (core_seed),
    .r_head_valid      (r_head_valid[3]),
    .r_head_tuple      (r_head_tuple[3]),
    .r_pop             (r_pop[3]),
    .s_head_valid      (s_head_valid[3]),
    .s_head_tuple      (s_head_tuple[3]),
    .s_pop             (s_pop[3]),
    .r_watermark_valid (r_watermark_valid),
    .r_watermark       (r_watermark),
    .s_watermark_valid (s_watermark_valid),
    .s_watermark       (s_watermark),
    .probe_valid       (probe_valid[3]),
    .probe_stream      (probe_stream[3]),
    .probe_tuple       (probe_tuple[3]),
    .probe_bucket      (probe_bucket[3]),
    .probe_credit      (probe_credit[3]),
    .credit_available  (credit_available[3]),
    .probe_event       (probe_event[3])
  );

  // Slices
  hje_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_reset_n[0]),
    .probe_valid     (probe_valid[0]),
    .probe_stream    (probe_stream[0]),
    .probe_tuple     (probe_tuple[0]),
    .probe_bucket    (probe_bucket[0]),
    .probe_credit    (probe_credit[0]),
    .match_valid     (match_valid[0]),
    .match_record    (match_record[0]),
    .match_credit    (match_credit[0]),
    .cfg_window      (core_window),
    .event_overwrite (event_overwrite[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8:5]),
    .scan_out        (scan_out[8:5])
  );

  hje_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_reset_n[1]),
    .probe_valid     (probe_valid[1]),
    .probe_stream    (probe_stream[1]),
    .probe_tuple     (probe_tuple[1]),
    .probe_bucket    (probe_bucket[1]),
    .probe_credit    (probe_credit[1]),
    .match_valid     (match_valid[1]),
    .match_record    (match_record[1]),
    .match_credit    (match_credit[1]),
    .cfg_window      (core_window),
    .event_overwrite (event_overwrite[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[12:9]),
    .scan_out        (scan_out[12:9])
  );

  hje_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_reset_n[2]),
    .probe_valid     (probe_valid[2]),
    .probe_stream    (probe_stream[2]),
    .probe_tuple     (probe_tuple[2]),
    .probe_bucket    (probe_bucket[2]),
    .probe_credit    (probe_credit[2]),
    .match_valid     (match_valid[2]),
    .match_record    (match_record[2]),
    .match_credit    (match_credit[2]),
    .cfg_window      (core_window),
    .event_overwrite (event_overwrite[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16:13]),
    .scan_out        (scan_out[16:13])
  );

  hje_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_reset_n[3]),
    .probe_valid     (probe_valid[3]),
    .probe_stream    (probe_stream[3]),
    .probe_tuple     (probe_tuple[3]),
    .probe_bucket    (probe_bucket[3]),
    .probe_credit    (probe_credit[3]),
    .match_valid     (match_valid[3]),
    .match_record    (match_record[3]),
    .match_credit    (match_credit[3]),
    .cfg_window      (core_window),
    .event_overwrite (event_overwrite[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[20:17]),
    .scan_out        (scan_out[20:17])
  );

  // Top chains are stitched after placement
  assign scan_out[4:0] = '0;

  // Merge
  hje_merge u_merge (
    .clk               (clk),
    .reset_port        (core_reset_port),
    .reset_logic       (core_reset_logic),
    .scan_en           (scan_en),
    .match_valid       (match_valid),
    .match_record      (match_record),
    .match_credit      (match_credit),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tkeep  (m_axis_res_tkeep),
    .records_sent      (records_sent),
    .beat_sent         (beat_sent)
  );

  // Counters
  always_ff @(posedge clk) begin
    if (core_reset_logic) begin
      overwrite_event <= '0;
    end else begin
      overwrite_event <= event_overwrite;
    end
  end

  hje_counters u_counters (
    .clk          (clk),
    .reset_logic  (core_reset_logic),
    .scan_en      (scan_en),
    .r_tuple      (r_tuple_event),
    .s_tuple      (s_tuple_event),
    .r_punct      (r_punct_event),
    .s_punct      (s_punct_event),
    .r_late       (r_late_event),
    .s_late       (s_late_event),
    .probes       (probe_event),
    .records      (records_sent),
    .beat         (beat_sent),
    .overwrites   (overwrite_event),
    .snapshot_req (snapshot_req),
    .snapshot_ack (snapshot_ack),
    .snapshot     (snapshot)
  );

  // Pick and dispatch checks
  // The checks start once the core reset has been held for four cycles, because a random
  // start state can break any invariant before the first reset, and a random start can
  // also pulse the reset pipeline for a cycle or two. Only the checks read these flags, so
  // synthesis drops them.
  logic [3:0] reset_history = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], core_reset_logic === 1'b1};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : gen_check
    one_pop_per_cycle: assert property (@(posedge clk) disable iff (!checks_armed || core_reset_logic !== 1'b0)
      !(r_pop[k] && s_pop[k]));

    pop_with_credit: assert property (@(posedge clk) disable iff (!checks_armed || core_reset_logic !== 1'b0)
      r_pop[k] || s_pop[k] |-> credit_available[k]);

    // The slice input register loads at the end of the cycle in which probe_valid is high.
    pop_to_slice_port: assert property (@(posedge clk) disable iff (!checks_armed || core_reset_logic !== 1'b0)
      $past(r_pop[k] || s_pop[k], 2) |-> probe_valid[k]);

    probe_from_pop: assert property (@(posedge clk) disable iff (!checks_armed || core_reset_logic !== 1'b0)
      probe_valid[k] |-> $past(r_pop[k] || s_pop[k], 2));

    // Back-to-back probes of a slice never step back in (timestamp, stream) order. Two
    // probes of one slice can lie any distance apart in time when the slice gets no tuple
    // in between, so only a step back of at most 2^30 is taken as a fault.
    probe_order: assert property (@(posedge clk) disable iff (!checks_armed || core_reset_logic !== 1'b0)
      probe_valid[k] && $past(probe_valid[k]) |->
        !(ts_older(tuple_ts(probe_tuple[k]), tuple_ts($past(probe_tuple[k]))) &&
          !ts_leads(tuple_ts($past(probe_tuple[k])), tuple_ts(probe_tuple[k]))) &&
        !(tuple_ts(probe_tuple[k]) == tuple_ts($past(probe_tuple[k])) &&
          !probe_stream[k] && $past(probe_stream[k])));
  end

endmodule
