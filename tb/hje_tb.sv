// Self-checking testbench of the join engine

`timescale 1ns/1ps

module hje_tb;
  import hje_tb_pkg::*;

  // Design ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic [127:0] port_data [2] = '{128'd0, 128'd0};
  logic port_valid [2] = '{1'b0, 1'b0};
  logic port_user [2] = '{1'b0, 1'b0};
  wire port_ready [2];
  wire s_axis_r_tready;
  wire s_axis_s_tready;
  wire [383:0] m_axis_res_tdata;
  wire m_axis_res_tvalid;
  logic m_axis_res_tready = 0;
  wire [47:0] m_axis_res_tkeep;
  logic [11:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [20:0] scan_in = 0;
  wire [20:0] scan_out;

  hje dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_r_tdata(port_data[0]),
    .s_axis_r_tvalid(port_valid[0]),
    .s_axis_r_tready(s_axis_r_tready),
    .s_axis_r_tuser(port_user[0]),
    .s_axis_s_tdata(port_data[1]),
    .s_axis_s_tvalid(port_valid[1]),
    .s_axis_s_tready(s_axis_s_tready),
    .s_axis_s_tuser(port_user[1]),
    .m_axis_res_tdata(m_axis_res_tdata),
    .m_axis_res_tvalid(m_axis_res_tvalid),
    .m_axis_res_tready(m_axis_res_tready),
    .m_axis_res_tkeep(m_axis_res_tkeep),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign port_ready[0] = s_axis_r_tready;
  assign port_ready[1] = s_axis_s_tready;

  // Run state
  string test_name = "";
  logic [63:0] run_seed = 0;
  bench_random random;
  join_scoreboard board;
  int unsigned errors = 0;
  longint unsigned cycle = 0;
  bit checks_on = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR: %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Clocks
  real period_ns = 0.833;
  real clk_high_ns = 0.417;
  real clk_low_ns = 0.416;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  // APB clock at 10 ns, at an arbitrary phase to the core clock
  initial begin
    #(3.1);
    forever begin
      pclk = 1;
      #(5.0) pclk = 0;
      #(5.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Reset pipelines as the specification gives them, with two synchronizer flops and the
  // logic stage one cycle later. The logic is in reset at an edge where *_logic is set.
  logic core_first = 0;
  logic core_last = 0;
  logic core_logic = 1;
  logic apb_first = 0;
  logic apb_last = 0;
  logic apb_logic = 1;
  wire core_port_reset = !core_last || core_logic;
  wire apb_port_reset = !apb_last || apb_logic;

  always @(posedge clk) begin
    core_first <= rst_n;
    core_last <= core_first;
    core_logic <= !core_last;
  end

  always @(posedge pclk) begin
    apb_first <= presetn;
    apb_last <= apb_first;
    apb_logic <= !apb_last;
  end

  // Edges since the APB reset pin rose, as the specification counts them
  int unsigned apb_edges_high = 0;
  int unsigned apb_reset_count = 0;

  always @(posedge pclk) begin
    if (!presetn) apb_edges_high <= 0;
    else if (apb_edges_high < 1000) apb_edges_high <= apb_edges_high + 1;
  end

  always @(negedge presetn) apb_reset_count++;

  // Ingest drivers
  logic [128:0] feed [2][$];
  int unsigned valid_percent [2] = '{100, 100};
  bit feed_stalled [2] = '{1'b0, 1'b0};
  bit window_starved [2] = '{1'b0, 1'b0};
  longint unsigned accepted_beats [2] = '{0, 0};
  longint unsigned accept_cycle [2] = '{0, 0};
  longint unsigned tuples_accepted = 0;
  longint unsigned first_accept_cycle = 0;
  longint unsigned measure_start = 0;
  longint unsigned measure_end = 0;
  longint unsigned measure_tuples = 0;
  logic [31:0] payload_sequence = 0;
  logic [6:0] phase_tag = 0;

  always @(posedge clk) begin
    logic [128:0] beat;
    for (int x = 0; x < 2; x++) begin
      if (port_valid[x] && port_ready[x]) begin
        board.ingest(x[0], port_user[x], port_data[x]);
        accepted_beats[x]++;
        accept_cycle[x] = cycle;
        if (!port_user[x]) begin
          tuples_accepted++;
          if (first_accept_cycle == 0) first_accept_cycle = cycle;
          if (cycle >= measure_start && cycle < measure_end) measure_tuples++;
        end
      end
      if (port_valid[x] && !port_ready[x] && accepted_beats[x] != 0) feed_stalled[x] = 1;
      if (!port_valid[x] && cycle >= measure_start && cycle < measure_end) window_starved[x] = 1;
      if (!port_valid[x] || port_ready[x]) begin
        if (feed[x].size() != 0 && random.chance(valid_percent[x])) begin
          beat = feed[x].pop_front();
          port_valid[x] <= 1;
          port_user[x] <= beat[128];
          port_data[x] <= beat[127:0];
        end else begin
          port_valid[x] <= 0;
          port_user[x] <= random.next64() > 64'h8000_0000_0000_0000;
          port_data[x] <= {random.next64(), random.next64()};
        end
      end
    end
  end

  function automatic logic [127:0] feed_push(bit stream, bit punctuation, logic [31:0] ts, logic [63:0] key);
    logic [127:0] data;
    data = {stream, phase_tag, payload_sequence[23:0], ts, punctuation ? random.next64() : key};
    payload_sequence++;
    feed[stream].push_back({punctuation, data});
    return data;
  endfunction

  // Result port
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  int ready_mode = READY_ALWAYS;
  int unsigned ready_percent = 100;
  int unsigned stall_left = 0;
  longint unsigned records_seen = 0;
  longint unsigned beats_seen = 0;
  longint unsigned last_record_cycle = 0;
  logic [191:0] watched_record = 0;
  bit watching = 0;
  longint unsigned watched_cycle = 0;

  always @(posedge clk) begin
    if (checks_on && m_axis_res_tvalid && m_axis_res_tready) begin
      beats_seen++;
      records_seen++;
      board.receive(m_axis_res_tdata[191:0]);
      if (watching && m_axis_res_tdata[191:0] == watched_record) begin
        watched_cycle = cycle;
        watching = 0;
      end
      if (m_axis_res_tkeep[47:24] != 0) begin
        records_seen++;
        board.receive(m_axis_res_tdata[383:192]);
        if (watching && m_axis_res_tdata[383:192] == watched_record) begin
          watched_cycle = cycle;
          watching = 0;
        end
      end
      last_record_cycle = cycle;
    end
    case (ready_mode)
      READY_ALWAYS: m_axis_res_tready <= 1;
      READY_RANDOM: m_axis_res_tready <= random.chance(ready_percent);
      default: begin
        if (stall_left != 0) begin
          stall_left--;
          m_axis_res_tready <= 0;
        end else begin
          m_axis_res_tready <= 1;
          if (random.chance(8)) stall_left = random.range(20, 300);
        end
      end
    endcase
  end

  // Port checks in the core domain
  bit result_stalled = 0;
  logic [383:0] stalled_data = 0;
  logic [47:0] stalled_keep = 0;
  bit port_reset_before = 1;

  always @(posedge clk) begin
    if (checks_on) begin
      if (core_logic && (s_axis_r_tready || s_axis_s_tready)) fail("an ingest tready is high while the core logic is in reset");
      if (core_logic && m_axis_res_tvalid) fail("m_axis_res_tvalid is high while the core logic is in reset");
      if (result_stalled && !port_reset_before && !core_port_reset) begin
        if (!m_axis_res_tvalid) fail("m_axis_res_tvalid fell before the beat was taken");
        else if (m_axis_res_tdata != stalled_data || m_axis_res_tkeep != stalled_keep) fail("result tdata or tkeep changed while stalled");
      end
      if (m_axis_res_tvalid && !core_port_reset) begin
        if (m_axis_res_tkeep[23:0] != '1) fail($sformatf("tkeep %h: record 0 is not whole", m_axis_res_tkeep));
        if (m_axis_res_tkeep[47:24] != '1 && m_axis_res_tkeep[47:24] != 0) fail($sformatf("tkeep %h: record 1 is partial", m_axis_res_tkeep));
      end
    end
    result_stalled <= m_axis_res_tvalid && !m_axis_res_tready;
    stalled_data <= m_axis_res_tdata;
    stalled_keep <= m_axis_res_tkeep;
    port_reset_before <= core_port_reset;
  end

  // Port checks in the APB domain
  always @(posedge pclk) begin
    if (checks_on && apb_logic && apb_pready) fail("apb_pready is high while the APB logic is in reset");
    if (checks_on && apb_pready && !(apb_psel && apb_penable)) fail("apb_pready is high outside an access phase");
  end

  // Register model
  logic [31:0] reg_window = WINDOW_RESET;
  logic [63:0] reg_seed = SEED_RESET;
  logic [31:0] core_window = WINDOW_RESET;
  logic [63:0] core_seed = SEED_RESET;

  // APB master. Inputs change 1 ns after a pclk edge, and the design's outputs are sampled
  // at the falling edge, where they are stable. With chain set the bus stays selected for
  // a following access that starts at once (chained), so the two run back to back.
  logic [31:0] apb_read_data = 0;
  bit apb_error = 0;
  int unsigned apb_waits = 0;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, bit chained = 0, bit chain = 0);
    bit ready;
    bit setup_in_reset;
    int unsigned completion_edge;
    if (!chained) @(posedge pclk);
    #(1.0);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(random.next64());
    // Wait states are allowed when the setup phase ends in reset or before edge 5 after
    // the reset release, since the synchronizer may resolve late.
    setup_in_reset = apb_port_reset || apb_edges_high + 1 < 5;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1;
    apb_waits = 0;
    forever begin
      @(negedge pclk);
      ready = apb_pready;
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
      if (apb_port_reset) setup_in_reset = 1;
      completion_edge = apb_edges_high + 1;
      @(posedge pclk);
      if (ready) break;
      apb_waits++;
      if (apb_waits == 40) begin
        fail($sformatf("APB %s of %h got no apb_pready in 40 cycles", write ? "write" : "read", address));
        break;
      end
    end
    if (!chain) begin
      #(1.0);
      apb_psel = 0;
      apb_penable = 0;
    end
    if (apb_waits != 0 && !setup_in_reset) fail($sformatf("APB access to %h took %0d wait states", address, apb_waits));
    if (apb_waits != 0 && ready && completion_edge > 6)
      fail($sformatf("APB access to %h completed at pclk edge %0d after the APB reset release, not by edge 6", address, completion_edge));
    if (ready && write && !apb_error) begin
      if (address == ADDR_WINDOW) reg_window = data;
      if (address == ADDR_SEED_LO) reg_seed[31:0] = data;
      if (address == ADDR_SEED_HI) reg_seed[63:32] = data;
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0, bit chained = 0, bit chain = 0);
    apb_access(1, address, data, chained, chain);
    if (apb_error != expect_error) fail($sformatf("APB write of %h: pslverr %0d, expected %0d", address, apb_error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, bit expect_error = 0, bit chained = 0);
    apb_access(0, address, 0, chained);
    if (apb_error != expect_error) fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, apb_error, expect_error));
    if (apb_error && apb_read_data != 0) fail($sformatf("APB read of %h: prdata %h with pslverr", address, apb_read_data));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, bit chained = 0);
    apb_read(address, 0, chained);
    if ((apb_read_data & mask) != (expected & mask))
      fail($sformatf("APB read of %h: %h, expected %h (mask %h)", address, apb_read_data, expected, mask));
  endtask

  // Wait until the core runs with the configuration that the registers hold
  task automatic wait_config(string what, int unsigned limit = 60);
    int unsigned polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS);
      if (apb_read_data[STATUS_CORE_READY] && !apb_read_data[STATUS_CONFIG_BUSY]) break;
      polls++;
      if (polls == limit) begin
        fail($sformatf("%s: STATUS %h, the configuration did not reach the core", what, apb_read_data));
        break;
      end
    end
  endtask

  // Counter snapshot
  logic [31:0] snapshot [COUNTERS];

  task automatic wait_snapshot(string what);
    int unsigned polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS);
      if (!apb_read_data[STATUS_SNAPSHOT_BUSY]) break;
      polls++;
      if (polls == 40) begin
        fail($sformatf("%s: the counter snapshot stays busy", what));
        break;
      end
    end
  endtask

  task automatic read_counters(string what);
    apb_write(ADDR_CONTROL, 1);
    wait_snapshot(what);
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * i));
      snapshot[i] = apb_read_data;
    end
  endtask

  task automatic check_counters(string what, logic [31:0] expected [COUNTERS]);
    read_counters(what);
    for (int i = 0; i < COUNTERS; i++) begin
      if (expected[i] != 32'hFFFF_FFFF && snapshot[i] != expected[i])
        fail($sformatf("%s: counter %s reads %0d, expected %0d", what, COUNTER_NAME[i], snapshot[i], expected[i]));
    end
  endtask

  task automatic check_board_counters(string what);
    logic [31:0] expected [COUNTERS];
    for (int i = 0; i < COUNTERS; i++) expected[i] = board.counter[i];
    expected[RECORDS] = 32'(records_seen);
    expected[BEATS] = 32'(beats_seen);
    check_counters(what, expected);
  endtask

  // Resets
  task automatic core_reset_begin();
    @(posedge clk);
    #(real'(random.range(20, 380)) / 1000.0);
    rst_n = 0;
  endtask

  // After the core reset: judge what the cut traffic gave, then start a new epoch
  task automatic core_reset_end();
    rst_n = 1;
    $display("%0.1f ns: core reset released", $realtime);
    core_seed = reg_seed;
    core_window = reg_window;
    board.join_pending();
    errors += board.check(1, "traffic cut by the core reset");
    board.restart(core_seed, core_window);
    records_seen = 0;
    beats_seen = 0;
    fork
      watch_ingest_open();
    join_none
  endtask

  // The ingest ports open no later than 12 pclk periods after the release, with presetn high
  task automatic watch_ingest_open();
    realtime released;
    int unsigned resets_before;
    released = $realtime;
    resets_before = apb_reset_count;
    forever begin
      @(negedge clk);
      if (!rst_n || !presetn || apb_reset_count != resets_before) return;
      if (s_axis_r_tready || s_axis_s_tready) return;
      if ($realtime - released > 120.0) begin
        fail("the ingest ports are still closed 12 pclk periods after the core reset release");
        return;
      end
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_begin();
    #(length_ns);
    core_reset_end();
  endtask

  task automatic apb_reset_begin();
    @(posedge pclk);
    #(real'(random.range(200, 9800)) / 1000.0);
    presetn = 0;
    reg_window = WINDOW_RESET;
    reg_seed = SEED_RESET;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_reset_begin();
    #(length_ns);
    presetn = 1;
    $display("%0.1f ns: APB reset released", $realtime);
  endtask

  // Both resets, each at its own length, overlapped and released in either order
  task automatic both_resets_pulse(real core_ns, real apb_ns);
    real lead;
    bit core_first;
    lead = real'(random.range(0, 20000)) / 1000.0;
    core_first = random.chance(50);
    fork
      begin
        if (!core_first) #(lead);
        core_reset_begin();
        #(core_ns);
        rst_n = 1;
      end
      begin
        if (core_first) #(lead);
        apb_reset_begin();
        #(apb_ns);
        presetn = 1;
      end
    join
    core_reset_end();
  endtask

  // Bring the engine up with both resets from time zero
  task automatic start_engine(logic [31:0] window, logic [63:0] seed);
    rst_n = 0;
    presetn = 0;
    #(35.0);
    checks_on = 1;
    #(15.3);
    presetn = 1;
    repeat (2) @(posedge pclk);
    if (window != reg_window) apb_write(ADDR_WINDOW, window);
    if (seed[31:0] != reg_seed[31:0]) apb_write(ADDR_SEED_LO, seed[31:0]);
    if (seed[63:32] != reg_seed[63:32]) apb_write(ADDR_SEED_HI, seed[63:32]);
    wait ($realtime > 100.0);
    @(posedge clk);
    #(0.2);
    core_reset_end();
    wait_config("start");
  endtask

  // Traffic plans: tuples by timestamp offset, sent in timestamp order per stream
  typedef struct packed {
    logic [31:0] offset;
    logic stream;
    logic [63:0] key;
  } plan_t;

  plan_t plan [$];
  logic [31:0] plan_span = 0;
  logic [63:0] key_list [$];

  function automatic void plan_tuple(bit stream, logic [31:0] offset, logic [63:0] key);
    plan.push_back('{offset: offset, stream: stream, key: key});
    if (offset > plan_span) plan_span = offset;
  endfunction

  // Two tuples of one key, delta apart
  function automatic void plan_pair(logic [31:0] at, logic [31:0] delta, bit first, logic [63:0] key);
    plan_tuple(first, at, key);
    plan_tuple(!first, at + delta, key);
  endfunction

  // Several tuples of one stream and then probes of the other, all of one key
  function automatic void plan_fan(logic [31:0] at, int entries, int probes, bit first, logic [63:0] key);
    for (int i = 0; i < entries; i++) plan_tuple(first, at + i, key);
    for (int i = 0; i < probes; i++) plan_tuple(!first, at + entries + i, key);
  endfunction

  // Keys that share one slice and bucket under a seed. The hash is linear in the key, so
  // adding keys that hash to zero keeps the bucket.
  function automatic void make_colliding_keys(logic [63:0] seed, int count);
    logic [63:0] base;
    logic [63:0] null_key;
    key_list.delete();
    base = random.next64();
    key_list.push_back(base);
    while (key_list.size() < count) begin
      null_key = random.next64();
      if (null_key != 0 && hash(null_key, seed) == 0) key_list.push_back(base ^ null_key);
    end
  endfunction

  // Six R tuples into one bucket, then an S probe of each key: the first two are overwritten
  // under the given seed, but would still match under another.
  function automatic void plan_collision(logic [31:0] at, logic [63:0] seed);
    make_colliding_keys(seed, WAYS + 2);
    for (int i = 0; i < WAYS + 2; i++) plan_tuple(0, at + i, key_list[i]);
    for (int i = 0; i < WAYS + 2; i++) plan_tuple(1, at + WAYS + 2 + i, key_list[i]);
  endfunction

  // One key more than there are ways for every slice and bucket, on both streams, so that
  // every bucket of every table fills, wraps and overwrites once. The second stream then
  // reads the first stream's table, and one more tuple of the first stream reads the
  // second stream's table. It matches the entry in the last way, which is valid only while
  // the bucket is full. Odd buckets take S first.
  logic [63:0] bucket_keys [SLICES * BUCKETS][$];

  function automatic void plan_sweep(logic [31:0] at, bit same_keys = 0);
    logic [63:0] key;
    logic [9:0] bin;
    bit first;
    int filled;
    int count;
    int stride;
    count = WAYS + 1;
    stride = 2 * count + 1;
    if (!same_keys) for (int i = 0; i < SLICES * BUCKETS; i++) bucket_keys[i].delete();
    filled = same_keys ? SLICES * BUCKETS : 0;
    while (filled < SLICES * BUCKETS) begin
      key = random.next64();
      bin = hash(key, core_seed);
      if (bucket_keys[bin].size() < count) begin
        bucket_keys[bin].push_back(key);
        if (bucket_keys[bin].size() == count) filled++;
      end
    end
    for (int i = 0; i < SLICES * BUCKETS; i++) begin
      first = i[2];
      for (int j = 0; j < count; j++) begin
        plan_tuple(first, at + 32'(stride * i + j), bucket_keys[i][j]);
        plan_tuple(!first, at + 32'(stride * i + count + j), bucket_keys[i][j]);
      end
      plan_tuple(first, at + 32'(stride * i + 2 * count), bucket_keys[i][WAYS - 1]);
    end
  endfunction

  // Random keys from a small pool on both streams. The pool stays in mix_keys.
  logic [63:0] mix_keys [$];

  function automatic void plan_mix(logic [31:0] at, int count, int pool, int step);
    logic [63:0] keys [$];
    logic [31:0] time_r;
    logic [31:0] time_s;
    for (int i = 0; i < pool; i++) keys.push_back(random.next64());
    mix_keys = keys;
    time_r = at;
    time_s = at;
    for (int i = 0; i < count; i++) begin
      time_r += random.range(0, step);
      time_s += random.range(0, step);
      plan_tuple(0, time_r, keys[random.range(0, pool - 1)]);
      plan_tuple(1, time_s, keys[random.range(0, pool - 1)]);
    end
  endfunction

  // Tuple pairs around a window edge: deltas of 0, w - 1, w and w + 1, both ways round
  function automatic void plan_edges(logic [31:0] at, logic [31:0] window);
    logic [31:0] deltas [4];
    logic [31:0] time_now;
    deltas = '{0, window - 1, window, window + 1};
    time_now = at;
    for (int i = 0; i < 4; i++) begin
      plan_pair(time_now, deltas[i], 0, random.next64());
      plan_pair(time_now + 1, deltas[i], 1, random.next64());
      time_now += 3;
    end
  endfunction

  // Send the plan, close both streams one above its last timestamp, return the next base
  function automatic logic [31:0] plan_send(logic [31:0] base, bit close = 1);
    logic [31:0] next_base;
    plan.sort() with (item.offset);
    foreach (plan[i]) void'(feed_push(plan[i].stream, 0, base + plan[i].offset, plan[i].key));
    if (close) begin
      void'(feed_push(0, 1, base + plan_span + 1, 0));
      void'(feed_push(1, 1, base + plan_span + 1, 0));
    end
    next_base = base + plan_span + 2;
    plan.delete();
    plan_span = 0;
    phase_tag++;
    return next_base;
  endfunction

  // Waits
  task automatic wait_drained(string what, int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (feed[0].size() != 0 || feed[1].size() != 0 || port_valid[0] || port_valid[1]) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: the ingest ports left %0d R and %0d S beats untaken after %0d cycles",
                       what, feed[0].size() + port_valid[0], feed[1].size() + port_valid[1], limit));
        break;
      end
    end
  endtask

  task automatic wait_records(string what, int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (board.received_total < board.required_total || cycle - last_record_cycle < 64) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        if (board.received_total < board.required_total)
          fail($sformatf("%s: %0d of %0d records after %0d cycles", what, board.received_total, board.required_total, limit));
        break;
      end
    end
  endtask

  // Join what was sent and compare every record
  task automatic finish_phase(string what, logic [31:0] window_low, logic [31:0] window_high, int unsigned limit = 20000);
    wait_drained(what, limit);
    board.set_window(window_low, window_high);
    board.join_pending();
    wait_records(what, limit);
    $display("%0.1f ns: %s, %0d records", $realtime, what, board.received_total);
    errors += board.check(0, what);
  endtask

  // Model vectors
  logic [31:0] vector_count [4];
  logic [31:0] vector_cfg [3];
  logic [131:0] vector_r [0:8191];
  logic [131:0] vector_s [0:8191];
  logic [191:0] vector_expected [0:16383];
  logic [31:0] vector_counters [COUNTERS];
  logic [191:0] expected_list [$];

  task automatic load_vectors(string name);
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    folder = {folder, "/", name, "/"};
    foreach (vector_count[i]) vector_count[i] = 0;
    $readmemh({folder, "count.hex"}, vector_count);
    if (vector_count[0] == 0 || vector_count[1] == 0 || vector_count[3] != COUNTERS || vector_count[0] > 8192 ||
        vector_count[1] > 8192 || vector_count[2] > 16384) begin
      fail($sformatf("vectors %s: counts %h %h %h %h are missing or out of range", name,
                     vector_count[0], vector_count[1], vector_count[2], vector_count[3]));
      finish_run();
    end
    $readmemh({folder, "cfg.hex"}, vector_cfg);
    $readmemh({folder, "r.hex"}, vector_r);
    $readmemh({folder, "s.hex"}, vector_s);
    if (vector_count[2] != 0) $readmemh({folder, "expected.hex"}, vector_expected);
    $readmemh({folder, "counters.hex"}, vector_counters);
    expected_list.delete();
    for (int i = 0; i < vector_count[2]; i++) expected_list.push_back(vector_expected[i]);
  endtask

  task automatic send_vectors();
    for (int i = 0; i < vector_count[0]; i++) feed[0].push_back(vector_r[i][128:0]);
    for (int i = 0; i < vector_count[1]; i++) feed[1].push_back(vector_s[i][128:0]);
  endtask

  // Results of vector traffic against the model, and the scoreboard against the model
  task automatic finish_vectors(string name);
    logic [31:0] expected [COUNTERS];
    wait_drained(name, 40000);
    board.set_window(core_window, core_window);
    board.join_pending();
    errors += board.compare_list(expected_list, {"scoreboard against the model, ", name});
    for (int i = 0; i < COUNTERS; i++) begin
      if (i != RECORDS && i != BEATS && vector_counters[i] != board.counter[i])
        fail($sformatf("%s: the model counts %0d %s, the scoreboard %0d", name, vector_counters[i], COUNTER_NAME[i], board.counter[i]));
    end
    board.expect_list(expected_list);
    wait_records(name, 40000);
    errors += board.check(0, name);
    for (int i = 0; i < COUNTERS; i++) expected[i] = vector_counters[i];
    expected[BEATS] = 32'(beats_seen);
    if (records_seen != vector_count[2]) fail($sformatf("%s: %0d records seen, the model gives %0d", name, records_seen, vector_count[2]));
    check_counters(name, expected);
  endtask

  // Tuples accepted over 1,000 cycles once both ingest ports are held up by full queues
  bit measure_done = 0;

  task automatic measure_throughput(string figure);
    int unsigned waited;
    waited = 0;
    while (!(feed_stalled[0] && feed_stalled[1] && first_accept_cycle != 0 && cycle > first_accept_cycle + 200)) begin
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail("the ingest ports were never held up, so no steady state was reached");
        measure_done = 1;
        return;
      end
    end
    window_starved = '{1'b0, 1'b0};
    measure_start = cycle + 2;
    measure_end = measure_start + 1000;
    wait (cycle > measure_end + 1);
    if (window_starved[0] || window_starved[1]) fail("an ingest port ran out of vectors inside the measuring window");
    $display("FIGURE %s %0d", figure, measure_tuples);
    measure_done = 1;
  endtask

  task automatic test_vectors(string name, string figure = "");
    load_vectors(name);
    start_engine(vector_cfg[0], {vector_cfg[2], vector_cfg[1]});
    send_vectors();
    if (figure != "") begin
      fork
        measure_throughput(figure);
      join_none
    end
    finish_vectors(name);
    if (figure != "") wait (measure_done);
  endtask

  // Result port held up under probes that match every way
  task automatic test_backpressure();
    logic [31:0] base;
    logic [63:0] key;
    logic [127:0] entry;
    logic [31:0] sweep_base;
    start_engine(WINDOW_RESET, SEED_RESET);
    base = 32'h7FFF_F000;

    // Latency of one probe through an idle engine
    key = random.next64();
    entry = feed_push(0, 0, base, key);
    void'(feed_push(1, 1, base, 0));
    void'(feed_push(0, 1, base + 10, 0));
    wait_drained("latency", 200);
    repeat (40) @(posedge clk);
    watched_record = make_record(entry, {feed_payload(1, payload_sequence), base + 5, key});
    watching = 1;
    void'(feed_push(1, 0, base + 5, key));
    repeat (100) @(posedge clk);
    if (watching) fail("latency: the probe gave no record");
    else $display("FIGURE probe_latency_cycles %0d", watched_cycle - accept_cycle[1]);
    void'(feed_push(1, 1, base + 11, 0));
    finish_phase("latency", core_window, core_window);
    base += 16;

    // A full bucket and then probes that match every way, spread over the slices
    ready_mode = READY_STALLS;
    stall_left = 400;
    for (int group = 0; group < 24; group++) plan_fan(32'(group * 12), WAYS, 2, group[0], random.next64());
    base = plan_send(base);
    finish_phase("four-match probes", core_window, core_window, 60000);

    // A long run of such probes into one slice
    key = random.next64();
    while (slice_of(key, core_seed) != 1) key = random.next64();
    stall_left = 300;
    plan_fan(0, WAYS, 40, 0, key);
    base = plan_send(base);
    finish_phase("one slice, forty four-match probes", core_window, core_window, 60000);

    // Random stalls with mixed traffic
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    plan_mix(0, 150, 12, 3);
    base = plan_send(base);
    finish_phase("random stalls", core_window, core_window, 60000);

    // Every bucket of every slice filled and overwritten
    ready_percent = 60;
    plan_sweep(0);
    sweep_base = base;
    base = plan_send(base);
    finish_phase("every bucket overwritten", core_window, core_window, 15000);
    check_board_counters("backpressure");

    // The same keys at nearly the same timestamps after a core reset, which must have
    // emptied every bucket
    core_reset_pulse(60.0);
    wait_config("core reset after the bucket sweep");
    plan_sweep(0, 1);
    void'(plan_send(sweep_base + 1));
    finish_phase("every bucket again after a core reset", core_window, core_window, 15000);
    ready_mode = READY_ALWAYS;
    check_board_counters("bucket sweep after a core reset");
  endtask

  function automatic logic [31:0] feed_payload(bit stream, logic [31:0] sequence_number);
    return {stream, phase_tag, sequence_number[23:0]};
  endfunction

  // Each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic test_resets();
    logic [31:0] base;
    start_engine(WINDOW_RESET, SEED_RESET);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    base = 32'h1000_0000;

    for (int round = 0; round < 2; round++) begin
      // Core reset in mid-traffic
      plan_mix(0, 200, 16, 4);
      base = plan_send(base);
      wait (records_seen > 20);
      core_reset_begin();
      if (round == 1) begin
        feed[0].delete();
        feed[1].delete();
      end
      #(60.0 + real'(random.range(0, 40000)) / 1000.0);
      core_reset_end();

      // A tuple offered and an APB access in the first cycle after the release
      fork
        begin
          // Going below the cut traffic shows that the watermarks were reset, unless a
          // beat from before the reset is still offered on a port.
          if (round == 1 && !port_valid[0] && !port_valid[1]) base -= 32'h0010_0000;
          plan_edges(0, core_window);
          plan_collision(16, core_seed);

          // The keys of the cut traffic again, within the window of its entries, which
          // the reset must have removed from the tables
          foreach (mix_keys[i]) plan_pair(32'(40 + 2 * i), 1, i[0], mix_keys[i]);
          base = plan_send(base);
        end
        apb_expect(ADDR_STATUS, 0, 32'h1 << STATUS_CORE_READY, 1);
      join
      apb_expect(ADDR_ID, ID_VALUE);
      finish_phase("first traffic after the core reset", core_window, core_window);
      plan_mix(0, 100, 16, 4);
      base = plan_send(base);
      finish_phase("traffic after the core reset", core_window, core_window);
      check_board_counters("after the core reset");

      // APB reset in mid-traffic, which the core runs through without loss
      plan_mix(0, 300, 16, 4);
      base = plan_send(base);
      wait (records_seen > 20);
      apb_reset_pulse(50.0 + real'(random.range(0, 30000)) / 1000.0);
      fork
        begin
          plan_edges(0, core_window);
          base = plan_send(base);
        end
        apb_expect(ADDR_STATUS, 32'h6, 32'h6, 1);
      join
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_WINDOW, WINDOW_RESET);
      apb_expect(ADDR_COUNTERS + 12'(4 * R_TUPLES), 0);
      finish_phase("traffic across the APB reset", core_window, core_window);
      wait_config("after the APB reset");
      check_board_counters("after the APB reset");
    end
  endtask

  // Stream gaps of 2^30 and the stream that ends early, then a beat that leads a stalled
  // queue head by more than 2^30
  task automatic test_gap();
    logic [31:0] base;
    logic [31:0] head_ts;
    logic [63:0] key_fan;
    logic [63:0] key_head;
    logic [63:0] key_other;
    test_vectors("gap");

    // Records of twenty-four probes of WAYS matches fill slice 0, its credits and its input
    // buffer while the result port is stalled, so that the R tuple behind them waits at its
    // queue head. S then climbs 2^31 past it through punctuation, and its next tuple to
    // slice 0 must wait until the head has gone.
    key_fan = random.next64();
    while (slice_of(key_fan, core_seed) != 0) key_fan = random.next64();
    key_head = random.next64();
    while (slice_of(key_head, core_seed) != 0) key_head = random.next64();
    key_other = random.next64();
    while (slice_of(key_other, core_seed) != 1) key_other = random.next64();

    // With a window of 2^31 the pair of key_head joins only in the wrong order: the S
    // probe sees the R entry 2^31 + 5 behind it (outside), but an R probe that came second
    // would see the S entry at 2^31 - 5 (inside). So a missing hold shows as a record.
    apb_write(ADDR_WINDOW, 32'h8000_0000);
    wait_config("window for the head hold");
    core_window = 32'h8000_0000;
    base = base_above();
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    plan_fan(0, WAYS, 24, 0, key_fan);
    base = plan_send(base, 0);
    head_ts = base + 100;
    void'(feed_push(0, 0, head_ts, key_head));
    void'(feed_push(1, 0, head_ts + 1, key_other));
    void'(feed_push(0, 1, head_ts + 32'h4000_0000, 0));
    void'(feed_push(1, 1, head_ts + 32'h4000_0000, 0));
    void'(feed_push(0, 1, head_ts + 32'h8000_0000, 0));
    void'(feed_push(1, 1, head_ts + 32'h8000_0000, 0));
    void'(feed_push(1, 0, head_ts + 32'h8000_0005, key_head));
    void'(feed_push(0, 1, head_ts + 32'h8000_000A, 0));
    void'(feed_push(1, 1, head_ts + 32'h8000_000A, 0));
    repeat (400) @(posedge clk);
    ready_percent = 100;
    finish_phase("a beat 2^31 ahead of a stalled queue head", core_window, core_window);
    check_board_counters("lead hold against a queue head");

  endtask

  // Slice 0 is stalled with R probes and an R tuple behind them, R climbs through
  // punctuation while no S tuple waits, so only the S ingest's head hold keeps S's beats
  // back. The S punctuation at head_ts + 1 keeps every step of S within 2^30, as the
  // stream rules ask.
  task automatic test_gap_own_head();
    logic [31:0] base;
    logic [31:0] head_ts;
    logic [63:0] key_fan;
    logic [63:0] key_head;
    test_vectors("gap");
    key_fan = random.next64();
    while (slice_of(key_fan, core_seed) != 0) key_fan = random.next64();
    key_head = random.next64();
    while (slice_of(key_head, core_seed) != 0) key_head = random.next64();
    apb_write(ADDR_WINDOW, 32'h8000_0000);
    wait_config("window for the head hold");
    core_window = 32'h8000_0000;
    ready_mode = READY_RANDOM;
    base = base_above();
    ready_percent = 0;
    plan_fan(0, WAYS, 24, 1, key_fan);
    base = plan_send(base, 0);
    head_ts = base + 100;
    void'(feed_push(0, 0, head_ts, key_head));
    void'(feed_push(1, 1, head_ts + 1, 0));
    void'(feed_push(0, 1, head_ts + 32'h4000_0000, 0));
    void'(feed_push(1, 1, head_ts + 32'h4000_0000, 0));
    void'(feed_push(0, 1, head_ts + 32'h8000_0000, 0));
    void'(feed_push(1, 1, head_ts + 32'h8000_0000, 0));
    void'(feed_push(1, 0, head_ts + 32'h8000_0005, key_head));
    void'(feed_push(0, 1, head_ts + 32'h8000_000A, 0));
    void'(feed_push(1, 1, head_ts + 32'h8000_000A, 0));
    repeat (400) @(posedge clk);
    ready_percent = 100;
    finish_phase("an S beat 2^31 ahead of a stalled R head", core_window, core_window);
    check_board_counters("S lead hold against an R head");
  endtask

  // A timestamp base above both watermarks, or anywhere for streams that have not started
  function automatic logic [31:0] base_above();
    logic [31:0] newest;
    if (!board.started[0] && !board.started[1]) return 32'(random.next64() >> 40);
    if (!board.started[1]) newest = board.watermark[0];
    else if (!board.started[0]) newest = board.watermark[1];
    else newest = older(board.watermark[0], board.watermark[1]) ? board.watermark[1] : board.watermark[0];
    return newest + 32'h100;
  endfunction

  // Minimum reset lengths, alone and together, from a random start and across a transfer
  task automatic quick_check(string what);
    logic [31:0] base;
    base = base_above();
    plan_edges(0, core_window);
    plan_collision(20, core_seed);
    base = plan_send(base);
    finish_phase(what, core_window, core_window);
  endtask

  task automatic test_reset_min();
    logic [31:0] window;
    // Random start with both resets high and nothing judged, then both at minimum length
    rst_n = 1;
    presetn = 1;
    #(21.3);
    fork
      begin
        rst_n = 0;
        #(50.0);
        rst_n = 1;
      end
      begin
        #(4.4);
        presetn = 0;
        #(24.0);
        checks_on = 1;
        #(26.0);
        presetn = 1;
      end
    join
    reg_window = WINDOW_RESET;
    reg_seed = SEED_RESET;
    core_reset_end();
    wait_config("random start");
    apb_expect(ADDR_ID, ID_VALUE);
    quick_check("after both resets from a random start");

    // A new seed and window, taken by a minimum core reset
    apb_write(ADDR_WINDOW, 32'h0000_0120);
    apb_write(ADDR_SEED_LO, 32'h1357_9BDF);
    apb_write(ADDR_SEED_HI, 32'h0246_8ACE);
    core_reset_pulse(50.0);
    wait_config("new seed");
    quick_check("new seed after a minimum core reset");

    // Minimum resets alone in mid-traffic
    plan_mix(0, 200, 16, 4);
    void'(plan_send(base_above()));
    wait (records_seen > 10);
    core_reset_pulse(50.0);
    wait_config("core reset in traffic");
    quick_check("after a minimum core reset in traffic");
    plan_mix(0, 200, 16, 4);
    void'(plan_send(base_above()));
    wait (records_seen > 10);
    apb_reset_pulse(50.0);
    finish_phase("across a minimum APB reset", (core_window < WINDOW_RESET) ? core_window : WINDOW_RESET,
                 (core_window < WINDOW_RESET) ? WINDOW_RESET : core_window);
    wait_config("APB reset in traffic");
    core_window = WINDOW_RESET;
    quick_check("after a minimum APB reset in traffic");

    // Each reset in every part of a window transfer
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        window = 32'h0000_0200 + 32'(offset * 16 + kind);
        apb_write(ADDR_WINDOW, window);
        #(real'(offset) * 7.5 + real'(random.range(0, 2000)) / 1000.0);
        case (kind)
          0: core_reset_pulse(50.0);
          1: apb_reset_pulse(50.0);
          default: both_resets_pulse(50.0, 50.0);
        endcase
        wait_config($sformatf("reset kind %0d at offset %0d", kind, offset));
        core_window = reg_window;
        apb_expect(ADDR_WINDOW, reg_window);
        quick_check($sformatf("reset kind %0d at %0d ns into a transfer", kind, offset * 15 / 2));
      end
    end
    check_board_counters("reset_min");

    // In test mode the reset pins act without the synchronizers. The reset pipeline model
    // does not hold then, so the port checks pause until the pins are back in control.
    @(posedge clk);
    #(0.1);
    checks_on = 0;
    test_mode = 1;
    rst_n = 0;
    presetn = 0;
    reg_window = WINDOW_RESET;
    reg_seed = SEED_RESET;
    repeat (2) @(negedge clk);
    if (s_axis_r_tready || s_axis_s_tready || m_axis_res_tvalid) fail("in test mode the core reset pin did not act at once");
    repeat (2) @(negedge pclk);
    if (apb_pready) fail("in test mode the APB reset pin did not act at once");
    #(50.0);
    rst_n = 1;
    presetn = 1;
    repeat (4) @(posedge pclk);
    #(0.1);
    test_mode = 0;
    core_reset_end();
    repeat (4) @(posedge pclk);
    checks_on = 1;
    wait_config("test mode reset");
    quick_check("after a reset in test mode");
  endtask

  // Window writes under traffic, back-to-back writes, APB reset during a transfer
  task automatic test_window();
    logic [31:0] base;
    logic [63:0] key;
    logic [31:0] pops_before;
    logic [31:0] pops;
    logic [31:0] pops_later;
    start_engine(32'h0000_01FF, SEED_RESET);
    base = 32'hFFFF_FF00;

    // Probes at exactly w and w - 1 after zero, against entries on both sides of zero
    for (int probe = 0; probe < 2; probe++) begin
      for (int age = 0; age < 2; age++) begin
        plan_pair(32'h0000_0100 - 32'(probe) - 32'(age), 32'h1FF + 32'(age), probe[0], random.next64());
      end
    end
    plan_edges(0, 32'h1FF);
    plan_mix(20, 100, 24, 6);
    base = plan_send(base);
    finish_phase("window 1ff across zero", core_window, core_window);

    // Two writes back to back while traffic runs, of which only the second may stay
    valid_percent = '{50, 50};
    for (int group = 0; group < 300; group++) begin
      plan_pair(32'(group * 4), random.chance(50) ? random.range(0, 32'h7F) : random.range(32'h301, 32'h400), group[0], random.next64());
    end
    base = plan_send(base, 0);
    repeat (30) @(posedge clk);
    apb_write(ADDR_WINDOW, 32'h0000_0080, 0, 0, 1);
    apb_write(ADDR_WINDOW, 32'h0000_0300, 0, 1);
    apb_expect(ADDR_WINDOW, 32'h0000_0300);
    wait_config("back-to-back window writes");
    void'(feed_push(0, 1, base, 0));
    void'(feed_push(1, 1, base, 0));
    base += 1;
    finish_phase("window change under traffic", 32'h80, 32'h300);
    valid_percent = '{100, 100};
    core_window = 32'h0000_0300;

    plan_edges(0, 32'h300);
    plan_edges(20, 32'h80);
    base = plan_send(base);
    finish_phase("window 300", core_window, core_window);

    // APB reset in the middle of a transfer, after which the registers and then the core
    // return to the reset window
    valid_percent = '{50, 50};
    for (int group = 0; group < 300; group++) begin
      plan_pair(32'(group * 4), random.chance(50) ? random.range(0, 32'h3F) : random.range(32'h1001, 32'h1200), group[0], random.next64());
    end
    base = plan_send(base, 0);
    repeat (30) @(posedge clk);
    apb_write(ADDR_WINDOW, 32'h0000_0040);
    #(real'(random.range(0, 30000)) / 1000.0);
    apb_reset_pulse(50.0);
    apb_expect(ADDR_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, 1);
    wait_config("APB reset during a transfer");
    void'(feed_push(0, 1, base, 0));
    void'(feed_push(1, 1, base, 0));
    base += 1;
    finish_phase("APB reset during a window transfer", 32'h40, 32'h1000);
    valid_percent = '{100, 100};
    core_window = WINDOW_RESET;

    plan_edges(0, WINDOW_RESET);
    plan_edges(20, 32'h40);
    base = plan_send(base);
    finish_phase("window back at its reset value", core_window, core_window);

    // A window write while probes that popped before it wait in a stalled slice. PROBES
    // counts those pops, and each of them keeps the old window however late it issues.
    // Probes that pop 10 pclk periods or more after the write take the new one, and any
    // that pop in between may take either.
    key = random.next64();
    while (slice_of(key, core_seed) != 0) key = random.next64();
    read_counters("pops before the stall");
    pops_before = snapshot[PROBES];
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    plan_fan(0, WAYS, 48, 0, key);
    base = plan_send(base);
    wait_drained("window against waiting probes", 2000);
    repeat (200) @(posedge clk);
    read_counters("pops into the stalled slice");
    pops = snapshot[PROBES] - pops_before;
    apb_write(ADDR_WINDOW, 32'h0000_0000);
    wait_config("window write against waiting probes");
    repeat (10) @(posedge pclk);
    read_counters("pops up to 10 pclk after the write");
    pops_later = snapshot[PROBES] - pops_before;
    board.set_window(core_window, core_window);
    board.join_oldest(pops);
    board.set_window(0, core_window);
    board.join_oldest(pops_later - pops);
    board.set_window(0, 0);
    board.join_pending();
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    wait_records("window against waiting probes", 20000);
    $display("%0.1f ns: window write against %0d popped probes, %0d records", $realtime, pops, board.received_total);
    errors += board.check(0, "window write against waiting probes");
    core_window = 32'h0000_0000;
    check_board_counters("window");
  endtask

  // Seed change by two writes and a core reset, then the model's vectors under the new seed
  task automatic test_seed();
    logic [31:0] base;
    load_vectors("seed");
    start_engine(vector_cfg[0], SEED_RESET);
    core_window = vector_cfg[0];
    base = 32'h4000_0000;
    plan_collision(0, SEED_RESET);
    plan_collision(20, SEED_RESET);
    plan_mix(40, 60, 8, 5);
    base = plan_send(base);
    finish_phase("reset seed", core_window, core_window);
    check_board_counters("reset seed");

    apb_write(ADDR_SEED_LO, vector_cfg[1]);
    apb_write(ADDR_SEED_HI, vector_cfg[2]);
    core_reset_pulse(50.0);
    wait_config("seed change");
    send_vectors();
    finish_vectors("seed");
  endtask

  // Late tuples and punctuation in the model's mixed vectors, with gaps on every port,
  // then own cases
  task automatic test_late_punct();
    logic [31:0] base;
    logic [63:0] key;
    load_vectors("mixed");
    start_engine(vector_cfg[0], {vector_cfg[2], vector_cfg[1]});
    valid_percent = '{70, 55};
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_vectors();
    finish_vectors("mixed");
    valid_percent = '{100, 100};
    ready_mode = READY_ALWAYS;

    // Continue above both watermarks
    base = older(board.watermark[0], board.watermark[1]) ? board.watermark[1] : board.watermark[0];
    base += 32'h100;
    key = random.next64();
    void'(feed_push(0, 0, base + 10, key));
    void'(feed_push(0, 0, base + 5, random.next64()));
    void'(feed_push(0, 0, base + 10, random.next64()));
    void'(feed_push(0, 1, base + 3, 0));
    void'(feed_push(0, 0, base + 9, random.next64()));
    void'(feed_push(1, 1, base + 20, 0));
    void'(feed_push(1, 1, base + 15, 0));
    void'(feed_push(1, 0, base + 15, key));
    void'(feed_push(1, 0, base + 20, key));
    void'(feed_push(1, 0, base + 21, key));
    void'(feed_push(0, 1, base + 30, 0));
    void'(feed_push(1, 1, base + 30, 0));
    finish_phase("late tuples and punctuation", core_window, core_window);
    check_board_counters("late tuples and punctuation");
  endtask

  // APB accesses while the core is in reset, and every register's value
  task automatic test_apb_reset();
    logic [31:0] base;
    rst_n = 0;
    presetn = 0;
    #(35.0);
    checks_on = 1;
    #(12.0);
    presetn = 1;
    repeat (2) @(posedge pclk);

    // Reset values, with the core still in reset
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_WINDOW, WINDOW_RESET);
    apb_expect(ADDR_SEED_LO, SEED_RESET[31:0]);
    apb_expect(ADDR_SEED_HI, SEED_RESET[63:32]);
    for (int i = 0; i < COUNTERS; i++) apb_expect(ADDR_COUNTERS + 12'(4 * i), 0);

    // Refused accesses
    apb_read(ADDR_CONTROL, 1);
    apb_read(12'h00C, 1);
    apb_read(12'h01C, 1);
    apb_read(12'h03C, 1);
    apb_read(12'h068, 1);
    apb_read(12'hFFC, 1);
    apb_read(12'h011, 1);
    apb_read(12'h042, 1);
    apb_write(12'h00C, 32'hFFFF_FFFF, 1);
    apb_write(12'h020, 32'hFFFF_FFFF, 1);
    apb_write(12'h012, 32'h0000_0001, 1);
    apb_write(12'h015, 32'h0000_0001, 1);
    apb_write(ADDR_ID, 32'h0, 1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    apb_write(ADDR_COUNTERS, 32'h1234_5678, 1);
    apb_write(ADDR_COUNTERS + 12'h24, 32'h1234_5678, 1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_WINDOW, WINDOW_RESET);
    apb_expect(ADDR_SEED_LO, SEED_RESET[31:0]);
    apb_expect(ADDR_COUNTERS, 0);

    // Window and both seed halves written during the core reset
    apb_write(ADDR_WINDOW, 32'h0000_0333);
    apb_write(ADDR_SEED_LO, 32'hA5A5_0F0F);
    apb_write(ADDR_SEED_HI, 32'h3C3C_5A5A);
    apb_expect(ADDR_WINDOW, 32'h0000_0333);
    apb_expect(ADDR_SEED_LO, 32'hA5A5_0F0F);
    apb_expect(ADDR_SEED_HI, 32'h3C3C_5A5A);

    // A snapshot asked for during the core reset completes after the release
    apb_write(ADDR_CONTROL, 1);
    repeat (8) @(posedge pclk);
    apb_expect(ADDR_STATUS, 32'h3);
    apb_expect(ADDR_COUNTERS + 12'(4 * PROBES), 0);
    apb_read(ADDR_CONTROL, 1);
    wait ($realtime > 600.0);
    core_reset_end();
    wait_config("release after APB writes");
    wait_snapshot("snapshot asked for during the core reset");
    apb_expect(ADDR_STATUS, 32'h4);
    for (int i = 0; i < COUNTERS; i++) apb_expect(ADDR_COUNTERS + 12'(4 * i), 0);

    // The core runs on the new seed and window
    base = 32'h8000_0000;
    plan_collision(0, core_seed);
    plan_collision(16, core_seed);
    plan_edges(40, core_window);
    plan_mix(60, 60, 10, 4);
    base = plan_send(base);
    finish_phase("new seed and window from the core reset", core_window, core_window);
    check_board_counters("new seed and window");
    apb_write(ADDR_CONTROL, 0);
    apb_expect(ADDR_STATUS, 32'h4);
    apb_expect(ADDR_COUNTERS + 12'(4 * PROBES), board.counter[PROBES]);

    // Only the low seed half written during a second core reset
    core_reset_begin();
    #(20.0);
    apb_write(ADDR_SEED_LO, 32'h0F0F_A5A5);
    #(40.0);
    core_reset_end();
    wait_config("second release");
    plan_collision(0, core_seed);
    plan_edges(20, core_window);
    base = plan_send(base - 32'h10_0000);
    finish_phase("half of the seed rewritten", core_window, core_window);
    check_board_counters("half of the seed rewritten");
  endtask

  // Test selection
  initial begin
    longint unsigned watchdog_ns;
    board = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 64'h1234_5678;
      foreach (test_name[i]) run_seed = run_seed * 131 + 64'(test_name[i]);
    end
    random = new(run_seed);
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = (test_name == "reset_min") ? 60000 : 30000;
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_vectors("workload", "slice_tuples_per_kcycle");
      "random02": test_vectors("random02", "slice_tuples_random_per_kcycle");
      "skew": test_vectors("skew");
      "gap": test_gap();
      "gap_own_head": test_gap_own_head();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "window": test_window();
      "seed": test_seed();
      "late_punct": test_late_punct();
      "apb_reset": test_apb_reset();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
