// Join slice: bucket state, table access, key and window compare, match buffer

// Probes wait in the input buffer and issue into the table stage, one a cycle, while the
// match buffer can still take WAYS records for each probe in flight. The table stage reads
// both tables' bucket state, writes the probe into its own table at the ring pointer and
// reads every way of the other table. The way data is compared with the probe in the cycle
// after the read, and the records of a probe leave in way order through the output
// register, one a cycle, against match credits.

module hje_slice
  import hje_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Probes from the pick
  input  logic                         probe_valid,
  input  logic                         probe_stream,
  input  logic [TUPLE_BITS-1:0]        probe_tuple,
  input  logic [BUCKET_BITS-1:0]       probe_bucket,
  output logic                         probe_credit,

  // Records to the merge
  output logic                         match_valid,
  output logic [RECORD_BITS-1:0]       match_record,
  input  logic                         match_credit,

  // Configuration and events
  input  logic [TS_BITS-1:0]           cfg_window,
  output logic                         event_overwrite,

  // Scan
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int HALF_BITS = TS_BITS + PAYLOAD_BITS;
  localparam int PROBE_COUNT_BITS = $clog2(PROBE_CREDITS + 1);
  localparam int CREDIT_BITS = $clog2(MATCH_CREDITS + 1);
  localparam int RANK_BITS = $clog2(WAYS + 1);

  // Match buffer size
  // WAYS records are reserved at issue and released at emit, so three probes past issue
  // and the one being issued hold 4 * WAYS entries on top of the burst bound. The depth is
  // rounded up to whole rows of one entry per way (24 at four ways).
  localparam int MATCH_ROWS = 4 + (BURST_BOUND + WAYS - 1) / WAYS;
  localparam int MATCH_DEPTH = MATCH_ROWS * WAYS;
  localparam int MATCH_COUNT_BITS = $clog2(MATCH_DEPTH + 1);
  localparam int ROW_BITS = $clog2(MATCH_ROWS);
  localparam int BANK_BITS = $clog2(WAYS);

  // A probe carries the window that it took in the input register, so that its window
  // is fixed when it arrives, however long it waits in the input buffer.
  typedef struct packed {
    logic [TS_BITS-1:0]     window;
    logic                   stream;
    logic [BUCKET_BITS-1:0] bucket;
    logic [TUPLE_BITS-1:0]  tuple;
  } probe_t;

  // A buffered record keeps the probe's and the table entry's timestamp and payload apart
  // and is put into record order on its way to the output register.
  typedef struct packed {
    logic                 stream;
    logic [HALF_BITS-1:0] entry_half;
    logic [HALF_BITS-1:0] probe_half;
    logic [KEY_BITS-1:0]  key;
  } buffered_t;

  function automatic logic [RANK_BITS-1:0] count_ones(input logic [WAYS-1:0] bits);
    logic [RANK_BITS-1:0] total;
    total = '0;
    for (int index = 0; index < WAYS; index++) begin
      total = total + RANK_BITS'(bits[index]);
    end
    return total;
  endfunction

  // Reset register
  // The top sends its logic reset through one flop and we add the second one here.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Input register
  logic                 input_valid;
  probe_t               input_probe;
  logic                 credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      input_valid <= probe_valid;
      credit_return <= match_credit;
    end
  end

  always_ff @(posedge clk) begin
    input_probe.stream <= probe_stream;
    input_probe.bucket <= probe_bucket;
    input_probe.tuple <= probe_tuple;
    input_probe.window <= cfg_window;
  end

  // Issue
  // The head select and the match room both come from flops, so the issue decision adds
  // no logic ahead of the table stage.
  logic                        buffer_nonempty;
  logic [PROBE_COUNT_BITS-1:0] buffer_count;
  logic [PROBE_COUNT_BITS-1:0] buffer_count_next;
  probe_t                      buffer_entry [PROBE_CREDITS];
  logic                        match_room;
  logic                        head_valid;
  probe_t                      head;
  logic                        issue;
  logic                        buffer_pop;
  logic                        buffer_push;

  assign head_valid = input_valid || buffer_nonempty;
  assign head = buffer_nonempty ? buffer_entry[0] : input_probe;
  assign issue = head_valid && match_room;
  assign buffer_pop = issue && buffer_nonempty;
  assign buffer_push = input_valid && (buffer_nonempty || !match_room);

  // Input buffer
  // Entry 0 is always the oldest probe, and the others shift down on every issue.
  assign buffer_count_next = buffer_count + PROBE_COUNT_BITS'(buffer_push) - PROBE_COUNT_BITS'(buffer_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
      buffer_nonempty <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_nonempty <= buffer_count_next != '0;
    end
  end

  for (genvar index = 0; index < PROBE_CREDITS; index++) begin : g_probe_entry
    probe_t entry;
    logic shift;
    logic append;
    logic entry_clk;

    if (index + 1 < PROBE_CREDITS) begin : g_shift
      assign shift = buffer_pop && (PROBE_COUNT_BITS'(index + 1) < buffer_count);
    end else begin : g_last
      assign shift = 1'b0;
    end

    assign append = buffer_push && (PROBE_COUNT_BITS'(index) == buffer_count - PROBE_COUNT_BITS'(buffer_pop));

    hje_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift || append),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (index + 1 < PROBE_CREDITS) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        entry <= shift ? buffer_entry[index + 1] : input_probe;
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        entry <= input_probe;
      end
    end

    assign buffer_entry[index] = entry;
  end

  // Probe credit
  // Issue in cycle 3 reaches the pick's credit counter in cycle 5, in time for a pop in
  // cycle 6, so PROBE_CREDITS = 6 keeps one probe a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_credit <= 1'b0;
    end else begin
      probe_credit <= issue;
    end
  end

  // Bucket state
  // Index 0 is the R table and 1 the S table. Each bucket keeps its own increment, so the
  // update needs only the decoded bucket and not the value read below.
  logic [WAY_BITS-1:0] pointer [2][BUCKETS];
  logic                full [2][BUCKETS];

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_bucket
      logic write;
      logic wrap;

      assign write = issue && (head.stream == 1'(table_index)) && (head.bucket == BUCKET_BITS'(bucket));
      assign wrap = pointer[table_index][bucket] == WAY_BITS'(WAYS - 1);

      always_ff @(posedge clk) begin
        if (reset) begin
          pointer[table_index][bucket] <= '0;
          full[table_index][bucket] <= 1'b0;
        end else if (write) begin
          pointer[table_index][bucket] <= wrap ? '0 : pointer[table_index][bucket] + 1'b1;
          full[table_index][bucket] <= full[table_index][bucket] || wrap;
        end
      end
    end
  end

  // Bucket state read
  // The state is read for the input register and for the buffer head separately and
  // selected afterwards, so the head multiplexer and its fanout stay off the path from the
  // 256-to-1 read to the macro enables.
  logic [WAY_BITS-1:0] input_pointer [2];
  logic                input_full [2];
  logic [WAY_BITS-1:0] entry_pointer [2];
  logic                entry_full [2];
  logic [WAY_BITS-1:0] r_pointer;
  logic [WAY_BITS-1:0] s_pointer;
  logic                r_full;
  logic                s_full;
  logic [WAY_BITS-1:0] probed_pointer;
  logic                probed_full;
  logic                own_full;
  logic [WAYS-1:0]     valid_mask;

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_state_read
    assign input_pointer[table_index] = pointer[table_index][input_probe.bucket];
    assign input_full[table_index] = full[table_index][input_probe.bucket];
    assign entry_pointer[table_index] = pointer[table_index][buffer_entry[0].bucket];
    assign entry_full[table_index] = full[table_index][buffer_entry[0].bucket];
  end

  assign r_pointer = buffer_nonempty ? entry_pointer[0] : input_pointer[0];
  assign s_pointer = buffer_nonempty ? entry_pointer[1] : input_pointer[1];
  assign r_full = buffer_nonempty ? entry_full[0] : input_full[0];
  assign s_full = buffer_nonempty ? entry_full[1] : input_full[1];

  assign probed_pointer = head.stream ? r_pointer : s_pointer;
  assign probed_full = head.stream ? r_full : s_full;
  assign own_full = head.stream ? s_full : r_full;

  // The pointer never passes WAYS - 1, so the last way is valid only in a full bucket
  for (genvar way = 0; way < WAYS; way++) begin : g_valid_mask
    if (way + 1 < WAYS) begin : g_below
      assign valid_mask[way] = probed_full || (WAY_BITS'(way) < probed_pointer);
    end else begin : g_last
      assign valid_mask[way] = probed_full;
    end
  end

  // Table macros
  // Macros 0 to WAYS-1 hold the R table and the rest the S table. A probe writes its own
  // table at the pointer and reads every way of the other one.
  logic [2*WAYS-1:0]     sram_ce;
  logic [2*WAYS-1:0]     sram_we;
  logic [TUPLE_BITS-1:0] sram_rdata [2*WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_enable
    assign sram_we[way] = issue && !head.stream && (r_pointer == WAY_BITS'(way));
    assign sram_ce[way] = issue && (head.stream || (r_pointer == WAY_BITS'(way)));
    assign sram_we[WAYS + way] = issue && head.stream && (s_pointer == WAY_BITS'(way));
    assign sram_ce[WAYS + way] = issue && (!head.stream || (s_pointer == WAY_BITS'(way)));
  end

  for (genvar index = 0; index < 2 * WAYS; index++) begin : g_sram
    hje_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[index]),
      .we    (sram_we[index]),
      .addr  (head.bucket),
      .wdata (head.tuple),
      .rdata (sram_rdata[index])
    );
  end

  // Read stage
  logic                  read_valid;
  logic                  read_stream;
  logic [WAYS-1:0]       read_mask;
  logic [TUPLE_BITS-1:0] read_tuple;
  logic [TS_BITS-1:0]    read_window;
  logic                  read_clk;
  logic [TS_BITS-1:0]    read_oldest;
  logic                  read_interval_wraps;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      event_overwrite <= 1'b0;
    end else begin
      read_valid <= issue;
      event_overwrite <= issue && own_full;
    end
  end

  hje_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stream <= head.stream;
    read_mask <= valid_mask;
    read_tuple <= head.tuple;
    read_window <= head.window;
  end

  // Way data capture
  // An S probe reads the R table and an R probe the S table.
  logic [TUPLE_BITS-1:0] way_data [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way_data
    logic                  way_clk;
    logic [TUPLE_BITS-1:0] data;

    hje_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_valid),
      .scan_en   (scan_en),
      .gated_clk (way_clk)
    );

    always_ff @(posedge way_clk) begin
      data <= read_stream ? sram_rdata[way] : sram_rdata[WAYS + way];
    end

    assign way_data[way] = data;
  end

  // Live interval
  // An entry is live when its timestamp lies in the interval from the probe's timestamp
  // minus the window up to the probe's own, modulo 2^32. We find the lower end here, one
  // stage ahead, so the compare stage needs only two magnitude compares per way. The
  // interval wraps through zero when the window is larger than the probe's timestamp.
  assign read_oldest = tuple_ts(read_tuple) - read_window;
  assign read_interval_wraps = read_window > tuple_ts(read_tuple);

  // Compare stage
  logic                  compare_valid;
  logic                  compare_stream;
  logic [WAYS-1:0]       compare_mask;
  logic [TUPLE_BITS-1:0] compare_tuple;
  logic [TS_BITS-1:0]    compare_oldest;
  logic                  compare_interval_wraps;
  logic                  compare_clk;
  logic [WAYS-1:0]       match;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  hje_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_stream <= read_stream;
    compare_mask <= read_mask;
    compare_tuple <= read_tuple;
    compare_oldest <= read_oldest;
    compare_interval_wraps <= read_interval_wraps;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    logic key_equal;
    logic from_oldest;
    logic up_to_probe;
    logic live;

    assign key_equal = tuple_key(way_data[way]) == tuple_key(compare_tuple);
    assign from_oldest = tuple_ts(way_data[way]) >= compare_oldest;
    assign up_to_probe = tuple_ts(way_data[way]) <= tuple_ts(compare_tuple);
    assign live = compare_interval_wraps ? (from_oldest || up_to_probe) : (from_oldest && up_to_probe);
    assign match[way] = compare_valid && compare_mask[way] && key_equal && live;
  end

  // Emit stage
  logic                 emit_valid;
  logic [WAYS-1:0]      emit_match;
  logic                 emit_stream;
  logic [KEY_BITS-1:0]  emit_key;
  logic [HALF_BITS-1:0] emit_probe_half;
  logic [HALF_BITS-1:0] emit_entry_half [WAYS];
  logic                 emit_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
      emit_match <= '0;
    end else begin
      emit_valid <= compare_valid;
      emit_match <= match;
    end
  end

  hje_clock_gate u_emit_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit_stream <= compare_stream;
    emit_key <= tuple_key(compare_tuple);
    emit_probe_half <= compare_tuple[TUPLE_BITS-1:KEY_BITS];
    for (int way = 0; way < WAYS; way++) begin
      emit_entry_half[way] <= way_data[way][TUPLE_BITS-1:KEY_BITS];
    end
  end

  // Send decision
  // With the buffer empty the first record of the emitting probe goes straight to the
  // output register, and every other record is appended to the buffer in way order.
  logic                        credit_available;
  logic [CREDIT_BITS-1:0]      credit_count;
  logic [CREDIT_BITS-1:0]      credit_count_next;
  logic                        match_nonempty;
  logic [MATCH_COUNT_BITS-1:0] match_count;
  logic [MATCH_COUNT_BITS-1:0] match_count_next;
  logic                        match_any;
  logic                        send;
  logic                        bypass;
  logic                        buffer_read;
  logic [WAYS-1:0]             lowest_match;
  logic [WAYS-1:0]             append_match;
  logic [RANK_BITS-1:0]        rank [WAYS];
  logic [RANK_BITS-1:0]        write_count;
  logic [HALF_BITS-1:0]        first_entry_half;

  assign match_any = |emit_match;
  assign send = credit_available && (match_nonempty || match_any);
  assign bypass = send && !match_nonempty;
  assign buffer_read = send && match_nonempty;
  assign lowest_match = emit_match & ~(emit_match - 1'b1);
  assign append_match = bypass ? (emit_match & ~lowest_match) : emit_match;
  assign write_count = count_ones(append_match);

  always_comb begin
    first_entry_half = '0;
    for (int way = 0; way < WAYS; way++) begin
      rank[way] = count_ones(append_match & ((WAYS)'((1 << way) - 1)));
      first_entry_half = first_entry_half | (lowest_match[way] ? emit_entry_half[way] : '0);
    end
  end

  // Match buffer
  // Entry (bank, row) holds the record with sequence number row * WAYS + bank, so the
  // records of one probe always land in different banks and each bank needs only a
  // WAYS-to-1 multiplexer at its input. One clock gate per entry.
  logic [BANK_BITS-1:0] write_bank;
  logic [ROW_BITS-1:0]  write_row;
  logic [ROW_BITS-1:0]  write_row_next;
  logic [BANK_BITS-1:0] read_bank;
  logic [ROW_BITS-1:0]  read_row;
  buffered_t            match_entry [WAYS][MATCH_ROWS];
  buffered_t            match_head;

  assign write_row_next = (write_row == ROW_BITS'(MATCH_ROWS - 1)) ? '0 : write_row + 1'b1;

  for (genvar bank = 0; bank < WAYS; bank++) begin : g_match_bank
    logic [WAYS-1:0]      select;
    logic [HALF_BITS-1:0] entry_half;
    logic [ROW_BITS-1:0]  row;
    buffered_t            bank_data;

    // A bank below the write bank takes its record on the next row
    for (genvar way = 0; way < WAYS; way++) begin : g_select
      logic [RANK_BITS:0] position;

      assign position = (RANK_BITS + 1)'(write_bank) + (RANK_BITS + 1)'(rank[way]);
      assign select[way] = append_match[way] && ((position == (RANK_BITS + 1)'(bank)) || (position == (RANK_BITS + 1)'(bank + WAYS)));
    end

    always_comb begin
      entry_half = '0;
      for (int way = 0; way < WAYS; way++) begin
        entry_half = entry_half | (select[way] ? emit_entry_half[way] : '0);
      end
    end

    if (bank + 1 < WAYS) begin : g_row
      assign row = (BANK_BITS'(bank) < write_bank) ? write_row_next : write_row;
    end else begin : g_last_row
      assign row = write_row;
    end
    assign bank_data.stream = emit_stream;
    assign bank_data.entry_half = entry_half;
    assign bank_data.probe_half = emit_probe_half;
    assign bank_data.key = emit_key;

    for (genvar entry_row = 0; entry_row < MATCH_ROWS; entry_row++) begin : g_entry
      buffered_t entry;
      logic      entry_clk;

      hje_clock_gate u_gate (
        .clk       (clk),
        .enable    ((|select) && (row == ROW_BITS'(entry_row))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_data;
      end

      assign match_entry[bank][entry_row] = entry;
    end
  end

  // Head select as an AND-OR over the entries that exist, because the row index has
  // spare codes
  always_comb begin
    match_head = '0;
    for (int bank = 0; bank < WAYS; bank++) begin
      for (int entry_row = 0; entry_row < MATCH_ROWS; entry_row++) begin
        if ((read_bank == BANK_BITS'(bank)) && (read_row == ROW_BITS'(entry_row))) begin
          match_head = match_head | match_entry[bank][entry_row];
        end
      end
    end
  end

  // Buffer pointers and occupancy
  logic [RANK_BITS:0]    write_position;
  logic                  write_wraps;
  logic                  read_wraps;

  assign write_position = (RANK_BITS + 1)'(write_bank) + (RANK_BITS + 1)'(write_count);
  assign write_wraps = write_position >= (RANK_BITS + 1)'(WAYS);
  assign read_wraps = read_bank == BANK_BITS'(WAYS - 1);
  assign match_count_next = match_count + MATCH_COUNT_BITS'(write_count) - MATCH_COUNT_BITS'(buffer_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= '0;
      write_row <= '0;
      read_bank <= '0;
      read_row <= '0;
      match_count <= '0;
      match_nonempty <= 1'b0;
    end else begin
      if (write_wraps) begin
        write_bank <= BANK_BITS'(write_position - (RANK_BITS + 1)'(WAYS));
        write_row <= write_row_next;
      end else begin
        write_bank <= BANK_BITS'(write_position);
      end
      if (buffer_read) begin
        read_bank <= read_wraps ? '0 : read_bank + 1'b1;
        if (read_wraps) begin
          read_row <= (read_row == ROW_BITS'(MATCH_ROWS - 1)) ? '0 : read_row + 1'b1;
        end
      end
      match_count <= match_count_next;
      match_nonempty <= match_count_next != '0;
    end
  end

  // Match room for the next issue
  // Every probe from the table stage to emit holds WAYS entries, so the next issue needs
  // WAYS more on top of those and the records already buffered. The count takes every
  // match of the emitting probe as written, also one that bypasses the buffer, to keep the
  // send decision off this path. That overstates the buffer by one record at most, and
  // only in a cycle that starts with the buffer empty.
  logic [MATCH_COUNT_BITS+1:0] claimed_next;

  assign claimed_next = (MATCH_COUNT_BITS + 2)'(match_count) + (MATCH_COUNT_BITS + 2)'(count_ones(emit_match)) - (MATCH_COUNT_BITS + 2)'(buffer_read) + (MATCH_COUNT_BITS + 2)'(WAYS) * ((MATCH_COUNT_BITS + 2)'(issue) + (MATCH_COUNT_BITS + 2)'(read_valid) + (MATCH_COUNT_BITS + 2)'(compare_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      match_room <= 1'b1;
    end else begin
      match_room <= claimed_next <= (MATCH_COUNT_BITS + 2)'(MATCH_DEPTH - WAYS);
    end
  end

  // Match credits
  // A record sent at one edge returns its credit to this counter six edges later (merge
  // input register, FIFO, pop and credit flop, our credit input register, counter), so
  // MATCH_CREDITS = 6 lets one record leave every cycle.
  assign credit_count_next = credit_count - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= CREDIT_BITS'(MATCH_CREDITS);
      credit_available <= 1'b1;
    end else begin
      credit_count <= credit_count_next;
      credit_available <= credit_count_next != '0;
    end
  end

  // Output register
  buffered_t output_source;
  logic      output_clk;

  always_comb begin
    if (bypass) begin
      output_source.stream = emit_stream;
      output_source.entry_half = first_entry_half;
      output_source.probe_half = emit_probe_half;
      output_source.key = emit_key;
    end else begin
      output_source = match_head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= send;
    end
  end

  hje_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Record order is key, R half, S half from bit 0 up
  always_ff @(posedge output_clk) begin
    if (output_source.stream) begin
      match_record <= {output_source.probe_half, output_source.entry_half, output_source.key};
    end else begin
      match_record <= {output_source.entry_half, output_source.probe_half, output_source.key};
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Checks start once the reset has been held for four cycles, since a random start
  // state breaks them before the first reset and can pulse the reset for a cycle or two.
  // Only the checks read these flags, so synthesis drops them.
  logic [3:0] reset_history = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset === 1'b1};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  // Probe latency
  // A probe that finds the input buffer empty and room in the match buffer issues in the
  // cycle after the input register loads. Three cycles after issue the probe emits, and
  // with an empty match buffer and a credit its first record is on the port in the next
  // cycle: 4 cycles from issue, 7 from the pop. The checks stay off while the reset
  // register is unknown, as it is until the top's reset arrives.
  property issue_from_input_register;
    @(posedge clk) disable iff (!checks_armed || reset !== 1'b0)
    $past(probe_valid) && !$past(reset) && !buffer_nonempty && match_room |-> issue && (head.bucket == $past(probe_bucket)) && (head.tuple == $past(probe_tuple));
  endproperty

  property first_record_after_issue;
    @(posedge clk) disable iff (!checks_armed || reset !== 1'b0)
    $past(issue, 3) && emit_valid && match_any && !match_nonempty && credit_available |=> match_valid && (match_record[KEY_BITS-1:0] == $past(tuple_key(head.tuple), 4));
  endproperty

  assert property (issue_from_input_register);
  assert property (first_record_after_issue);
  cover property (first_record_after_issue);

  // Match buffer capacity
  // The buffered records plus WAYS for every probe from the read stage to emit must fit
  // the depth, with WAYS more to spare while the room flag is set, and only an emitting
  // probe may have matches. These bounds keep every buffer write within the depth. Reset
  // sets them up, and the check is that each cycle keeps them, whatever the neighbours
  // do. We check the step rather than the bounds themselves, so that a random start state
  // before the first reset does not fire it.
  logic [MATCH_COUNT_BITS+1:0] match_claimed;
  logic                        match_bounds;

  assign match_claimed = (MATCH_COUNT_BITS + 2)'(match_count) + (MATCH_COUNT_BITS + 2)'(WAYS) * ((MATCH_COUNT_BITS + 2)'(read_valid) + (MATCH_COUNT_BITS + 2)'(compare_valid) + (MATCH_COUNT_BITS + 2)'(emit_valid));
  assign match_bounds = (match_claimed <= (MATCH_COUNT_BITS + 2)'(MATCH_DEPTH)) && (!match_room || (match_claimed <= (MATCH_COUNT_BITS + 2)'(MATCH_DEPTH - WAYS))) && (emit_valid || (emit_match == '0));

  assert property (@(posedge clk) disable iff (!checks_armed) match_bounds |=> match_bounds);

endmodule
