// Reference functions and join scoreboard for the engine testbench

package hje_tb_pkg;

  localparam int SLICES = 4;
  localparam int BUCKETS = 256;
  localparam int WAYS = hje_pkg::WAYS;
  localparam int COUNTERS = 10;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_SEED_LO = 12'h014;
  localparam logic [11:0] ADDR_SEED_HI = 12'h018;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h484A_0001;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_1000;
  localparam logic [63:0] SEED_RESET = 64'h9E37_79B9_7F4A_7C15;

  localparam int STATUS_SNAPSHOT_BUSY = 0;
  localparam int STATUS_CONFIG_BUSY = 1;
  localparam int STATUS_CORE_READY = 2;

  // Counter index, in register order
  localparam int R_TUPLES = 0;
  localparam int S_TUPLES = 1;
  localparam int R_PUNCT = 2;
  localparam int S_PUNCT = 3;
  localparam int R_LATE = 4;
  localparam int S_LATE = 5;
  localparam int PROBES = 6;
  localparam int RECORDS = 7;
  localparam int BEATS = 8;
  localparam int OVERWRITES = 9;

  localparam string COUNTER_NAME [COUNTERS] = '{
    "R_TUPLES", "S_TUPLES", "R_PUNCT", "S_PUNCT", "R_LATE", "S_LATE",
    "PROBES", "RECORDS", "BEATS", "OVERWRITES"
  };

  // Hash rows, typed in from the specification rather than taken from the RTL package
  localparam logic [63:0] HASH_CONSTANT [10] = '{
    64'hE220A8397B1DCDAF, 64'h6E789E6AA1B965F4, 64'h06C45D188009454F, 64'hF88BB8A8724C81EC,
    64'h1B39896A51A8749B, 64'h53CB9F0C747EA2EA, 64'h2C829ABE1F4532E1, 64'hC584133AC916AB3C,
    64'h3EE5789041C98AC3, 64'hF3B8488C368CB0A6
  };

  // Timestamp order
  function automatic bit older(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  // Seeded hash
  function automatic logic [9:0] hash(logic [63:0] key, logic [63:0] seed);
    logic [9:0] bits;
    logic [63:0] row;
    int rotation;
    for (int j = 0; j < 10; j++) begin
      rotation = (9 * j) % 64;
      row = (rotation == 0) ? seed : ((seed << rotation) | (seed >> (64 - rotation)));
      bits[j] = ^(key & (row ^ HASH_CONSTANT[j]));
    end
    return bits;
  endfunction

  function automatic logic [1:0] slice_of(logic [63:0] key, logic [63:0] seed);
    logic [9:0] bits;
    bits = hash(key, seed);
    return bits[1:0];
  endfunction

  function automatic logic [7:0] bucket_of(logic [63:0] key, logic [63:0] seed);
    logic [9:0] bits;
    bits = hash(key, seed);
    return bits[9:2];
  endfunction

  // Tuple fields
  function automatic logic [127:0] make_tuple(logic [63:0] key, logic [31:0] ts, logic [31:0] payload);
    return {payload, ts, key};
  endfunction

  function automatic logic [191:0] make_record(logic [127:0] r_tuple, logic [127:0] s_tuple);
    return {s_tuple[127:64], r_tuple[127:0]};
  endfunction

  // Bench random numbers (xorshift64), kept apart from the simulator's own generator
  class bench_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = (seed == 0) ? 64'h2545_F491_4F6C_DD1D : seed;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Uniform in [low, high]
    function int unsigned range(int unsigned low, int unsigned high);
      logic [63:0] value;
      value = next64();
      return low + int'(value[62:0] % (64'(high) - 64'(low) + 1));
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One accepted tuple waiting for its join
  typedef struct packed {
    logic [1:0] slice;
    logic stream;
    logic [63:0] order;
    logic [127:0] tuple;
  } pending_t;

  // Join scoreboard with the untimed behaviour of the engine, fed with the beats that the
  // ports accepted. Each slice joins its tuples in (timestamp, stream) order. Timestamps are
  // unwrapped to 64 bits per stream, which is exact as long as the streams keep the 2^30 rules.
  class join_scoreboard;
    logic [63:0] seed;
    logic [31:0] window_required;
    logic [31:0] window_allowed;

    bit started [2];
    logic [31:0] watermark [2];
    logic [63:0] watermark_order [2];
    logic [31:0] first_ts [2];
    logic [63:0] first_order [2];

    logic [31:0] counter [COUNTERS];
    pending_t pending [$];

    logic [127:0] entry [SLICES][2][BUCKETS][WAYS];
    int unsigned ring [SLICES][2][BUCKETS];
    bit full [SLICES][2][BUCKETS];

    int unsigned required [logic [191:0]];
    int unsigned allowed [logic [191:0]];
    int unsigned received [logic [191:0]];
    int unsigned required_total;
    int unsigned received_total;

    function new();
      restart(SEED_RESET, WINDOW_RESET);
    endfunction

    // Core reset: empty streams, tables and counters
    function void restart(logic [63:0] new_seed, logic [31:0] window);
      seed = new_seed;
      window_required = window;
      window_allowed = window;
      for (int x = 0; x < 2; x++) begin
        started[x] = 0;
        watermark[x] = 0;
        watermark_order[x] = 0;
        first_ts[x] = 0;
        first_order[x] = 0;
      end
      foreach (counter[i]) counter[i] = 0;
      pending.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int x = 0; x < 2; x++) begin
          for (int b = 0; b < BUCKETS; b++) begin
            ring[s][x][b] = 0;
            full[s][x][b] = 0;
          end
        end
      end
      clear_records();
    endfunction

    function void clear_records();
      required.delete();
      allowed.delete();
      received.delete();
      required_total = 0;
      received_total = 0;
    endfunction

    function void set_window(logic [31:0] low, logic [31:0] high);
      window_required = low;
      window_allowed = high;
    endfunction

    // Queue-write stage of one stream: late drop, punctuation, watermark
    function void ingest(bit stream, bit punctuation, logic [127:0] data);
      logic [31:0] ts;
      logic [31:0] difference;
      logic [63:0] order;
      ts = data[95:64];
      if (started[stream] && older(ts, watermark[stream])) begin
        if (punctuation) counter[R_PUNCT + stream]++;
        else counter[R_LATE + stream]++;
        return;
      end
      if (!started[stream]) begin
        // The first beat of the second stream is placed against the first beat of the
        // other one, since the other stream is held until both have started.
        difference = ts - first_ts[!stream];
        if (started[!stream]) order = first_order[!stream] + {{32{difference[31]}}, difference};
        else order = 64'h100_0000_0000 + 64'(ts);
        first_ts[stream] = ts;
        first_order[stream] = order;
        started[stream] = 1;
      end else begin
        difference = ts - watermark[stream];
        order = watermark_order[stream] + {32'd0, difference};
      end
      watermark[stream] = ts;
      watermark_order[stream] = order;
      if (punctuation) begin
        counter[R_PUNCT + stream]++;
        return;
      end
      counter[R_TUPLES + stream]++;
      pending.push_back('{slice: slice_of(data[63:0], seed), stream: stream, order: order, tuple: data});
    endfunction

    // One probe: read the other table, then write the own one
    function void probe(int slice, bit stream, logic [127:0] tuple);
      logic [7:0] bucket;
      logic [127:0] stored;
      logic [31:0] age;
      logic [191:0] record;
      int unsigned valid_ways;
      bucket = bucket_of(tuple[63:0], seed);
      valid_ways = full[slice][!stream][bucket] ? WAYS : ring[slice][!stream][bucket];
      for (int way = 0; way < valid_ways; way++) begin
        stored = entry[slice][!stream][bucket][way];
        if (stored[63:0] == tuple[63:0]) begin
          age = tuple[95:64] - stored[95:64];
          record = stream ? make_record(stored, tuple) : make_record(tuple, stored);
          if (age <= window_required) begin
            required[record]++;
            required_total++;
          end else if (age <= window_allowed) begin
            allowed[record]++;
          end
        end
      end
      if (full[slice][stream][bucket]) counter[OVERWRITES]++;
      entry[slice][stream][bucket][ring[slice][stream][bucket]] = tuple;
      ring[slice][stream][bucket]++;
      if (ring[slice][stream][bucket] == WAYS) begin
        ring[slice][stream][bucket] = 0;
        full[slice][stream][bucket] = 1;
      end
      counter[PROBES]++;
    endfunction

    // Join the pending tuples, slice by slice, in (timestamp, stream) order. A head whose
    // other queue is empty pops only once the other stream's watermark has passed it, so
    // tuples that are not passed yet stay pending, as they stay in the queues.
    function void join_pending();
      int r_list [$];
      int s_list [$];
      bit done [];
      pending_t kept [$];
      int r_index;
      int s_index;
      bit take_r;
      done = new[pending.size()];
      for (int slice = 0; slice < SLICES; slice++) begin
        r_list.delete();
        s_list.delete();
        foreach (pending[i]) begin
          if (pending[i].slice == slice) begin
            if (pending[i].stream) s_list.push_back(i);
            else r_list.push_back(i);
          end
        end
        r_index = 0;
        s_index = 0;
        forever begin
          if (r_index < r_list.size() && s_index < s_list.size()) begin
            take_r = pending[r_list[r_index]].order <= pending[s_list[s_index]].order;
          end else if (r_index < r_list.size()) begin
            if (!(started[1] && pending[r_list[r_index]].order <= watermark_order[1])) break;
            take_r = 1;
          end else if (s_index < s_list.size()) begin
            if (!(started[0] && pending[s_list[s_index]].order < watermark_order[0])) break;
            take_r = 0;
          end else begin
            break;
          end
          if (take_r) begin
            probe(slice, 0, pending[r_list[r_index]].tuple);
            done[r_list[r_index]] = 1;
            r_index++;
          end else begin
            probe(slice, 1, pending[s_list[s_index]].tuple);
            done[s_list[s_index]] = 1;
            s_index++;
          end
        end
      end
      foreach (pending[i]) if (!done[i]) kept.push_back(pending[i]);
      pending = kept;
    endfunction

    // Join only the count oldest pending tuples and keep the rest pending. A test that
    // counted the pops of one slice gives those probes a window of their own with it.
    function void join_oldest(int unsigned count);
      pending_t later [$];
      pending.sort() with (item.order);
      while (pending.size() > count) later.push_front(pending.pop_back());
      join_pending();
      foreach (later[i]) pending.push_back(later[i]);
    endfunction

    function void receive(logic [191:0] record);
      received[record]++;
      received_total++;
    endfunction

    // Replace the expected records by a given list (the model's)
    function void expect_list(logic [191:0] records [$]);
      required.delete();
      allowed.delete();
      required_total = 0;
      foreach (records[i]) begin
        required[records[i]]++;
        required_total++;
      end
    endfunction

    // Differences between the own expectation and a given list; returns the count
    function int unsigned compare_list(logic [191:0] records [$], string what);
      int unsigned listed [logic [191:0]];
      int unsigned differences;
      int unsigned own;
      differences = 0;
      foreach (records[i]) listed[records[i]]++;
      foreach (listed[record]) begin
        own = required.exists(record) ? required[record] : 0;
        if (own != listed[record]) begin
          if (differences < 5) $display("ERROR: %s: record %h listed %0d times, scoreboard %0d", what, record, listed[record], own);
          differences++;
        end
      end
      foreach (required[record]) begin
        if (!listed.exists(record)) begin
          if (differences < 5) $display("ERROR: %s: record %h only in the scoreboard (%0d)", what, record, required[record]);
          differences++;
        end
      end
      if (allowed.size() != 0) begin
        $display("ERROR: %s: the scoreboard has %0d records of uncertain window", what, allowed.size());
        differences++;
      end
      return differences;
    endfunction

    // Received records against the expectation. A subset check is for traffic cut by a reset.
    function int unsigned check(bit subset, string what);
      int unsigned errors;
      int unsigned count;
      int unsigned take;
      errors = 0;
      foreach (received[record]) begin
        count = received[record];
        take = required.exists(record) ? ((required[record] < count) ? required[record] : count) : 0;
        if (take != 0) required[record] -= take;
        count -= take;
        take = allowed.exists(record) ? ((allowed[record] < count) ? allowed[record] : count) : 0;
        if (take != 0) allowed[record] -= take;
        count -= take;
        if (count != 0) begin
          if (errors < 5) $display("ERROR: %s: unexpected record %h (%0d more than expected)", what, record, count);
          errors++;
        end
      end
      if (!subset) begin
        foreach (required[record]) begin
          if (required[record] != 0) begin
            if (errors < 5) $display("ERROR: %s: missing record %h (%0d)", what, record, required[record]);
            errors++;
          end
        end
      end
      clear_records();
      return errors;
    endfunction
  endclass

endpackage
