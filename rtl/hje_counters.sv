// Event counters and their snapshot copy for the APB block

module hje_counters (
  input  logic        clk,
  input  logic        reset_logic,
  input  logic        scan_en,

  input  logic        r_tuple,
  input  logic        s_tuple,
  input  logic        r_punct,
  input  logic        s_punct,
  input  logic        r_late,
  input  logic        s_late,
  input  logic [3:0]  probes,
  input  logic [1:0]  records,
  input  logic        beat,
  input  logic [3:0]  overwrites,

  input  logic        snapshot_req,
  output logic        snapshot_ack,
  output logic [31:0] snapshot [10]
);

  localparam int COUNTERS = 10;

  // Event register
  logic       r_tuple_q;
  logic       s_tuple_q;
  logic       r_punct_q;
  logic       s_punct_q;
  logic       r_late_q;
  logic       s_late_q;
  logic [3:0] probes_q;
  logic [1:0] records_q;
  logic       beat_q;
  logic [3:0] overwrites_q;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      r_tuple_q <= 1'b0;
      s_tuple_q <= 1'b0;
      r_punct_q <= 1'b0;
      s_punct_q <= 1'b0;
      r_late_q <= 1'b0;
      s_late_q <= 1'b0;
      probes_q <= 4'd0;
      records_q <= 2'd0;
      beat_q <= 1'b0;
      overwrites_q <= 4'd0;
    end else begin
      r_tuple_q <= r_tuple;
      s_tuple_q <= s_tuple;
      r_punct_q <= r_punct;
      s_punct_q <= s_punct;
      r_late_q <= r_late;
      s_late_q <= s_late;
      probes_q <= probes;
      records_q <= records;
      beat_q <= beat;
      overwrites_q <= overwrites;
    end
  end

  // Increments in register map order
  logic [2:0] increment [COUNTERS];

  assign increment[0] = {2'd0, r_tuple_q};
  assign increment[1] = {2'd0, s_tuple_q};
  assign increment[2] = {2'd0, r_punct_q};
  assign increment[3] = {2'd0, s_punct_q};
  assign increment[4] = {2'd0, r_late_q};
  assign increment[5] = {2'd0, s_late_q};
  assign increment[6] = 3'(probes_q[0]) + 3'(probes_q[1]) + 3'(probes_q[2]) + 3'(probes_q[3]);
  assign increment[7] = {1'b0, records_q};
  assign increment[8] = {2'd0, beat_q};
  assign increment[9] = 3'(overwrites_q[0]) + 3'(overwrites_q[1]) + 3'(overwrites_q[2]) + 3'(overwrites_q[3]);

  // Counters
  logic [31:0] count [COUNTERS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset_logic) begin
        count[index] <= 32'd0;
      end else begin
        count[index] <= count[index] + 32'(increment[index]);
      end
    end
  end

  // Snapshot handshake
  // A request that is up during reset is answered after release, because ack is held low
  // and the copy is taken again in the first cycle out of reset.
  logic snapshot_load;
  logic snapshot_clk;

  assign snapshot_load = snapshot_req && !snapshot_ack;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_req) begin
      snapshot_ack <= 1'b0;
    end
  end

  hje_clock_gate u_gate_snapshot (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      snapshot[index] <= count[index];
    end
  end

endmodule
