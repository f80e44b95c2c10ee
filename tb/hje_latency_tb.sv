// Probe latency of the engine top, from the pop in a pick to the first record at its slice port

`timescale 1ps/1ps

module hje_latency_tb;
  import hje_pkg::*;

  localparam int CLK_HIGH_PS = 416;
  localparam int CLK_LOW_PS = 417;
  localparam int PCLK_HALF_PS = 5000;

  // The specification's bound
  localparam int LATENCY_MAX_CYCLES = 8;

  localparam int DRAIN_CYCLES = 40;
  localparam int RECORD_TIMEOUT_CYCLES = 100;
  localparam int CONFIG_POLLS = 60;
  localparam longint RUN_LIMIT_PS = 64'd50_000_000;

  // Register offsets and STATUS bits
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_SEED_LO = 12'h014;
  localparam logic [11:0] ADDR_SEED_HI = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h484A_0001;
  localparam int STATUS_CONFIG_BUSY = 1;
  localparam int STATUS_CORE_READY = 2;

  logic                       clk = 1'b0;
  logic                       pclk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       presetn = 1'b0;

  logic [TUPLE_BITS-1:0]      s_axis_r_tdata = '0;
  logic                       s_axis_r_tvalid = 1'b0;
  logic                       s_axis_r_tready;
  logic [0:0]                 s_axis_r_tuser = '0;
  logic [TUPLE_BITS-1:0]      s_axis_s_tdata = '0;
  logic                       s_axis_s_tvalid = 1'b0;
  logic                       s_axis_s_tready;
  logic [0:0]                 s_axis_s_tuser = '0;

  logic [RESULT_BITS-1:0]     m_axis_res_tdata;
  logic                       m_axis_res_tvalid;
  logic [RESULT_BITS/8-1:0]   m_axis_res_tkeep;

  logic [11:0]                apb_paddr = '0;
  logic                       apb_psel = 1'b0;
  logic                       apb_penable = 1'b0;
  logic                       apb_pwrite = 1'b0;
  logic [31:0]                apb_pwdata = '0;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;

  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // The result port is always ready, so the merge never holds a slice back
  hje dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axis_r_tdata    (s_axis_r_tdata),
    .s_axis_r_tvalid   (s_axis_r_tvalid),
    .s_axis_r_tready   (s_axis_r_tready),
    .s_axis_r_tuser    (s_axis_r_tuser),
    .s_axis_s_tdata    (s_axis_s_tdata),
    .s_axis_s_tvalid   (s_axis_s_tvalid),
    .s_axis_s_tready   (s_axis_s_tready),
    .s_axis_s_tuser    (s_axis_s_tuser),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (1'b1),
    .m_axis_res_tkeep  (m_axis_res_tkeep),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(CLK_LOW_PS);
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
    end
  end

  initial begin
    #(3100);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_PS);
      pclk = 1'b0;
      #(PCLK_HALF_PS);
    end
  end

  // Pops and records by slice
  logic [SLICES-1:0]      pop;
  logic [SLICES-1:0]      record_valid;
  logic [RECORD_BITS-1:0] record [SLICES];

  assign pop = dut.r_pop | dut.s_pop;
  assign record_valid = {dut.u_slice3.match_valid, dut.u_slice2.match_valid,
                         dut.u_slice1.match_valid, dut.u_slice0.match_valid};
  assign record[0] = dut.u_slice0.match_record;
  assign record[1] = dut.u_slice1.match_record;
  assign record[2] = dut.u_slice2.match_record;
  assign record[3] = dut.u_slice3.match_record;

  // Cycle count
  // We count the latency as the specification does. A pop is taken at the rising edge that
  // ends the cycle in which r_pop or s_pop is high (cycle 0), and the record is valid at the
  // rising edge that ends the first cycle in which the slice's match_valid is high, where
  // the merge's input register takes it. The figure is the number of edges from the first
  // to the second, so the specification's cycle 7 and the RTL comments' 7 cycles from the
  // pop read as 7 here. Both signals are sampled in the middle of the cycle, at the falling
  // edge, and edge_count then holds the number of rising edges so far.
  longint unsigned edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Watch of one probe
  bit              watching = 1'b0;
  int              watched_slice;
  logic [RECORD_BITS-1:0] expected_record;
  longint unsigned pop_edge;
  longint unsigned record_edge;
  int              pops_seen;
  int              records_seen;
  int              other_pops;
  int              other_records;
  int              wrong_records;

  always @(negedge clk) begin
    if (watching) begin
      for (int k = 0; k < SLICES; k++) begin
        if (pop[k] === 1'b1) begin
          if (k == watched_slice && pops_seen == 0) begin
            pop_edge = edge_count + 1;
          end else begin
            other_pops++;
          end
          if (k == watched_slice) pops_seen++;
        end
        if (record_valid[k] === 1'b1) begin
          if (k != watched_slice) begin
            other_records++;
          end else begin
            if (records_seen == 0) record_edge = edge_count + 1;
            records_seen++;
            if (record[k] !== expected_record) begin
              wrong_records++;
              $display("latency: slice %0d record %h, expected %h", k, record[k], expected_record);
            end
          end
        end
      end
    end
  end

  // Slice of a key under a seed: row j is the seed rotated left by HASH_ROTATE[j], XORed with
  // HASH_CONSTANT[j], and bit j of the hash is the parity of the key AND row j
  function automatic logic [SLICE_BITS-1:0] slice_of(logic [63:0] key, logic [63:0] seed);
    logic [SLICE_BITS-1:0] slice;
    logic [63:0] row;
    for (int j = 0; j < SLICE_BITS; j++) begin
      row = (HASH_ROTATE[j] == 0) ? seed : ((seed << HASH_ROTATE[j]) | (seed >> (64 - HASH_ROTATE[j])));
      slice[j] = ^(key & (row ^ HASH_CONSTANT[j]));
    end
    return slice;
  endfunction

  // Run verdict
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("latency: FAIL %s", message);
  endfunction

  // APB master
  logic [31:0] apb_read_data;
  logic        apb_error;

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (apb_error !== 1'b0) fail($sformatf("APB write of %h: pslverr %b", address, apb_error));
  endtask

  // Ingest beats
  // A beat is driven after a falling edge and held until a rising edge finds tready high.
  task automatic send_beat(bit stream, bit punctuation, logic [TUPLE_BITS-1:0] tuple);
    @(negedge clk);
    if (stream) begin
      s_axis_s_tdata = tuple;
      s_axis_s_tuser = punctuation;
      s_axis_s_tvalid = 1'b1;
      do @(posedge clk); while (s_axis_s_tready !== 1'b1);
      @(negedge clk);
      s_axis_s_tvalid = 1'b0;
    end else begin
      s_axis_r_tdata = tuple;
      s_axis_r_tuser = punctuation;
      s_axis_r_tvalid = 1'b1;
      do @(posedge clk); while (s_axis_r_tready !== 1'b1);
      @(negedge clk);
      s_axis_r_tvalid = 1'b0;
    end
  endtask

  function automatic logic [TUPLE_BITS-1:0] make_tuple(logic [31:0] payload, logic [31:0] timestamp, logic [63:0] key);
    return {payload, timestamp, key};
  endfunction

  // Start as the sign-off testbench does: both resets at once, the configuration written
  // while the core is still in reset, then STATUS polled until the core has it
  task automatic start_engine(logic [31:0] window, logic [63:0] seed);
    int polls;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(50300);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    apb_transfer(1'b0, ADDR_ID, 32'd0);
    if (apb_read_data !== ID_VALUE) fail($sformatf("ID reads %h", apb_read_data));
    apb_write(ADDR_WINDOW, window);
    apb_write(ADDR_SEED_LO, seed[31:0]);
    apb_write(ADDR_SEED_HI, seed[63:32]);
    wait ($realtime > 100000);
    @(posedge clk);
    #(200);
    rst_n = 1'b1;
    polls = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'd0);
      if (apb_read_data[STATUS_CORE_READY] === 1'b1 && apb_read_data[STATUS_CONFIG_BUSY] === 1'b0) break;
      polls++;
      if (polls == CONFIG_POLLS) begin
        fail($sformatf("STATUS %h, the configuration did not reach the core", apb_read_data));
        break;
      end
    end
  endtask

  // One probe with one match
  // An R tuple of the key is stored first, with an S punctuation that lets it pop and an R
  // punctuation above the S tuple that lets the S tuple pop as soon as it reaches its head.
  // Once the engine has drained, the S tuple of the same key probes the R table alone.
  int latency [SLICES];
  bit measured [SLICES];

  task automatic measure(int slice, logic [63:0] key, logic [31:0] timestamp);
    logic [TUPLE_BITS-1:0] entry;
    logic [TUPLE_BITS-1:0] probe;
    entry = make_tuple(32'hA000_0000 | 32'(slice), timestamp, key);
    probe = make_tuple(32'hB000_0000 | 32'(slice), timestamp + 5, key);

    send_beat(1'b0, 1'b0, entry);
    send_beat(1'b1, 1'b1, make_tuple(32'd0, timestamp, 64'd0));
    send_beat(1'b0, 1'b1, make_tuple(32'd0, timestamp + 10, 64'd0));
    repeat (DRAIN_CYCLES) @(posedge clk);

    watched_slice = slice;
    expected_record = {tuple_payload(probe), tuple_ts(probe), tuple_payload(entry), tuple_ts(entry), key};
    pops_seen = 0;
    records_seen = 0;
    other_pops = 0;
    other_records = 0;
    wrong_records = 0;
    @(negedge clk);
    watching = 1'b1;
    send_beat(1'b1, 1'b0, probe);
    repeat (RECORD_TIMEOUT_CYCLES) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;

    if (pops_seen != 1) begin
      fail($sformatf("slice %0d popped %0d times for one probe", slice, pops_seen));
    end else if (records_seen != 1) begin
      fail($sformatf("slice %0d sent %0d records for one match", slice, records_seen));
    end else begin
      latency[slice] = int'(record_edge - pop_edge);
      measured[slice] = 1'b1;
      $display("latency: slice %0d key %h pop at edge %0d, record at edge %0d, %0d cycles",
               slice, key, pop_edge, record_edge, latency[slice]);
    end
    if (wrong_records != 0) fail($sformatf("slice %0d sent a wrong record", slice));
    if (other_pops != 0 || other_records != 0) begin
      fail($sformatf("slice %0d: %0d other pops and %0d other records while the probe was watched",
                     slice, other_pops, other_records));
    end
  endtask

  // Main sequence
  initial begin
    logic [63:0] key;
    logic [31:0] timestamp;
    int worst;
    bit complete;

    start_engine(WINDOW_RESET, SEED_RESET);

    // One key for each slice
    key = 64'h0123_4567_89AB_CDEF;
    timestamp = 32'h0000_0100;
    for (int slice = 0; slice < SLICES; slice++) begin
      while (slice_of(key, SEED_RESET) != SLICE_BITS'(slice)) key = key + 64'h9E37_79B9_7F4A_7C15;
      measure(slice, key, timestamp);
      timestamp = timestamp + 32'h100;
    end

    worst = 0;
    complete = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!measured[slice]) complete = 1'b0;
      else if (latency[slice] > worst) worst = latency[slice];
    end
    if (complete) begin
      $display("FIGURE probe_pop_to_record_cycles %0d", worst);
      if (worst > LATENCY_MAX_CYCLES) fail($sformatf("%0d cycles from pop to slice port, at most %0d allowed", worst, LATENCY_MAX_CYCLES));
    end else begin
      fail("a slice gave no latency figure");
    end
    finish_run();
  end

  task automatic finish_run();
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
      $error("%0d probe latency failures", failures);
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_PS);
    fail("run limit reached");
    finish_run();
  end

endmodule
