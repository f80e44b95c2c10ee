// Ways per table: 3 in the released engine, 4 in the four-way derivative. The design
// descriptions and the bench choose it with the define HJE_WAYS; no instance overrides it.
`ifndef HJE_WAYS
`define HJE_WAYS 3
`endif

package hje_pkg;

  // Table size
  localparam int WAYS = `HJE_WAYS;
  localparam int BUCKET_BITS = 8;
  localparam int BUCKETS = 1 << BUCKET_BITS;
  localparam int WAY_BITS = (WAYS > 4) ? 3 : 2;

  // Formats
  localparam int KEY_BITS = 64;
  localparam int TS_BITS = 32;
  localparam int PAYLOAD_BITS = 32;
  localparam int TUPLE_BITS = 128;
  localparam int RECORD_BITS = 192;
  localparam int RESULT_BITS = 2 * RECORD_BITS;

  // Partitioning
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 2;
  localparam int QUEUE_DEPTH = 64;

  // Flow control
  localparam int QUEUE_LATENCY = 3;
  localparam int PROBE_CREDITS = 6;
  localparam int MATCH_CREDITS = 6;
  localparam int BURST_BOUND = 8;

  // Scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 5 + SLICES * SLICE_SCAN_CHAINS;

  // Configuration after reset
  localparam logic [63:0] SEED_RESET = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_1000;

  // Hash rows: row j is the seed rotated left by HASH_ROTATE[j], XORed with HASH_CONSTANT[j]
  localparam int HASH_ROWS = 10;
  localparam logic [63:0] HASH_CONSTANT [HASH_ROWS] = '{
    64'hE220_A839_7B1D_CDAF,
    64'h6E78_9E6A_A1B9_65F4,
    64'h06C4_5D18_8009_454F,
    64'hF88B_B8A8_724C_81EC,
    64'h1B39_896A_51A8_749B,
    64'h53CB_9F0C_747E_A2EA,
    64'h2C82_9ABE_1F45_32E1,
    64'hC584_133A_C916_AB3C,
    64'h3EE5_7890_41C9_8AC3,
    64'hF3B8_488C_368C_B0A6
  };
  localparam int HASH_ROTATE [HASH_ROWS] = '{0, 9, 18, 27, 36, 45, 54, 63, 8, 17};

  // Tuple fields
  function automatic logic [KEY_BITS-1:0] tuple_key(input logic [TUPLE_BITS-1:0] tuple);
    return tuple[63:0];
  endfunction

  function automatic logic [TS_BITS-1:0] tuple_ts(input logic [TUPLE_BITS-1:0] tuple);
    return tuple[95:64];
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] tuple_payload(input logic [TUPLE_BITS-1:0] tuple);
    return tuple[127:96];
  endfunction

  // a is older than b: the signed difference a - b is negative
  function automatic logic ts_older(input logic [TS_BITS-1:0] a, input logic [TS_BITS-1:0] b);
    logic [TS_BITS-1:0] difference;
    difference = a - b;
    return difference[TS_BITS-1];
  endfunction

  // a leads b by more than 2^30. A lead can reach 2^31 and beyond in steps of 2^30 (one
  // step to exactly 2^30, which passes, then one more), so every difference up to 3 * 2^30
  // counts as a lead; the rules keep a true step back within 2^30.
  function automatic logic ts_leads(input logic [TS_BITS-1:0] a, input logic [TS_BITS-1:0] b);
    logic [TS_BITS-1:0] difference;
    difference = a - b;
    return (difference > 32'h4000_0000) && (difference < 32'hC000_0000);
  endfunction

endpackage
