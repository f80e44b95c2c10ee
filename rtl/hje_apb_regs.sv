// APB register block with the configuration and snapshot crossings.
// WINDOW and the two seed halves live in the pclk domain and reach the core through a
// transfer register with a four-phase req/ack handshake. After every core reset the core
// raises need, and the seed is taken (and ingest opened) only from a transfer that was marked
// after the APB side saw that need rise. Counters are read from a snapshot that the core
// copies on a second four-phase handshake.

module hje_apb_regs
  import hje_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        reset_logic,
  output logic [31:0] core_window,
  output logic [63:0] core_seed,
  output logic        core_ready,

  output logic        snapshot_req,
  input  logic        snapshot_ack,
  input  logic [31:0] snapshot [10]
);

  localparam logic [31:0] ID_VALUE = 32'h484A_0001;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_SEED_LO = 12'h014;
  localparam logic [11:0] ADDR_SEED_HI = 12'h018;

  // APB reset
  logic apb_reset_port;
  logic apb_reset;

  hje_reset_sync u_reset_sync (
    .clk         (pclk),
    .rst_n       (presetn),
    .test_mode   (test_mode),
    .reset_port  (apb_reset_port),
    .reset_logic (apb_reset)
  );

  // Address decode
  logic       setup;
  logic       respond;
  logic       access;
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_window;
  logic       hit_seed_lo;
  logic       hit_seed_hi;
  logic       hit_counter;
  logic [3:0] counter_index;
  logic       read_hit;
  logic       write_hit;
  logic       access_error;

  assign setup = apb_psel && !apb_penable;
  assign respond = setup || (apb_psel && apb_penable && !apb_pready);
  assign access = apb_psel && apb_penable && apb_pready;

  assign hit_id = apb_paddr == ADDR_ID;
  assign hit_control = apb_paddr == ADDR_CONTROL;
  assign hit_status = apb_paddr == ADDR_STATUS;
  assign hit_window = apb_paddr == ADDR_WINDOW;
  assign hit_seed_lo = apb_paddr == ADDR_SEED_LO;
  assign hit_seed_hi = apb_paddr == ADDR_SEED_HI;
  assign counter_index = apb_paddr[5:2];
  assign hit_counter = apb_paddr[11:6] == 6'h01 && apb_paddr[1:0] == 2'b00 && counter_index < 4'd10;

  assign read_hit = hit_id || hit_status || hit_window || hit_seed_lo || hit_seed_hi || hit_counter;
  assign write_hit = hit_control || hit_window || hit_seed_lo || hit_seed_hi;
  assign access_error = apb_pwrite ? !write_hit : !read_hit;

  // Register writes
  logic        write_ok;
  logic        write_config;
  logic        snapshot_write;
  logic [31:0] window_reg;
  logic [31:0] seed_lo_reg;
  logic [31:0] seed_hi_reg;

  assign write_ok = access && apb_pwrite && !apb_pslverr;
  assign write_config = write_ok && (hit_window || hit_seed_lo || hit_seed_hi);
  assign snapshot_write = write_ok && hit_control && apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      window_reg <= WINDOW_RESET;
      seed_lo_reg <= SEED_RESET[31:0];
      seed_hi_reg <= SEED_RESET[63:32];
    end else if (write_ok) begin
      if (hit_window) begin
        window_reg <= apb_pwdata;
      end
      if (hit_seed_lo) begin
        seed_lo_reg <= apb_pwdata;
      end
      if (hit_seed_hi) begin
        seed_hi_reg <= apb_pwdata;
      end
    end
  end

  // Core handshake signals in the pclk domain
  logic config_req;
  logic config_ack;
  logic config_ack_sync;
  logic need;
  logic need_sync;
  logic need_seen;
  logic ready_sync;

  hje_sync u_sync_config_ack (
    .clk (pclk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  hje_sync u_sync_need (
    .clk (pclk),
    .d   (need),
    .q   (need_sync)
  );

  hje_sync u_sync_ready (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Transfer scheduling
  logic config_idle;
  logic config_load;
  logic dirty;
  logic mark_pending;

  assign config_idle = !config_req && !config_ack_sync;
  assign config_load = config_idle && (dirty || mark_pending);

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      need_seen <= 1'b0;
    end else begin
      need_seen <= need_sync;
    end
  end

  // A presetn release counts as a write, so the core gets the reset values.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      dirty <= 1'b1;
    end else if (write_config) begin
      dirty <= 1'b1;
    end else if (config_load) begin
      dirty <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      mark_pending <= 1'b0;
    end else if (!need_sync) begin
      mark_pending <= 1'b0;
    end else if (!need_seen) begin
      mark_pending <= 1'b1;
    end else if (config_load) begin
      mark_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      config_req <= 1'b0;
    end else if (config_ack_sync) begin
      config_req <= 1'b0;
    end else if (config_load) begin
      config_req <= 1'b1;
    end
  end

  // Transfer register
  // No reset on purpose: a presetn during a transfer must not change the data that the core
  // may be capturing. It only loads while the handshake is idle.
  logic        xfer_clk;
  logic        xfer_mark;
  logic [31:0] xfer_window;
  logic [63:0] xfer_seed;

  hje_clock_gate u_gate_xfer (
    .clk       (pclk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_mark <= mark_pending;
    xfer_window <= window_reg;
    xfer_seed <= {seed_hi_reg, seed_lo_reg};
  end

  // Core side of the configuration handshake
  logic config_req_sync;
  logic fresh;
  logic capture;
  logic take_seed;
  logic window_clk;
  logic seed_clk;

  hje_sync u_sync_config_req (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_sync)
  );

  assign capture = config_req_sync && !config_ack;
  assign take_seed = capture && xfer_mark && fresh && !core_ready;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      config_ack <= 1'b0;
    end else if (capture) begin
      config_ack <= 1'b1;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
  end

  // A request that was already up at reset release may carry an old mark, so the seed is
  // only taken once the core has seen req low after the release.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      fresh <= 1'b0;
    end else if (!config_req_sync) begin
      fresh <= 1'b1;
    end else if (capture) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      core_ready <= 1'b0;
    end else if (take_seed) begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      need <= 1'b0;
    end else begin
      need <= !core_ready && !take_seed;
    end
  end

  // Core copies of window and seed
  hje_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (reset_logic || capture),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  hje_clock_gate u_gate_seed (
    .clk       (clk),
    .enable    (reset_logic || take_seed),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset_logic) begin
      core_window <= WINDOW_RESET;
    end else begin
      core_window <= xfer_window;
    end
  end

  always_ff @(posedge seed_clk) begin
    if (reset_logic) begin
      core_seed <= SEED_RESET;
    end else begin
      core_seed <= xfer_seed;
    end
  end

  // Snapshot request
  logic snapshot_pending;
  logic snapshot_start;
  logic snapshot_ack_sync;
  logic snapshot_valid;
  logic snapshot_busy;

  hje_sync u_sync_snapshot_ack (
    .clk (pclk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  hje_sync u_sync_snapshot_req (
    .clk (clk),
    .d   (snapshot_start),
    .q   (snapshot_req)
  );

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_pending <= 1'b1;
    end else if (!snapshot_start && !snapshot_ack_sync) begin
      snapshot_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snapshot_start <= 1'b0;
    end else if (snapshot_ack_sync) begin
      snapshot_start <= 1'b0;
    end else if (snapshot_pending) begin
      snapshot_start <= 1'b1;
    end
  end

  // An ack from before presetn reads 0 here from pclk edge 9 after presetn falls at the latest,
  // and presetn lasts at least five pclk cycles, so the logic leaves reset at edge 9 or later.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_ack_sync) begin
      snapshot_valid <= 1'b1;
    end
  end

  assign snapshot_busy = snapshot_pending || snapshot_start || snapshot_ack_sync;

  // Read data
  logic [31:0] status;
  logic [31:0] read_data;
  logic        config_busy;

  assign config_busy = dirty || mark_pending || config_req || config_ack_sync;
  assign status = {29'd0, ready_sync, config_busy, snapshot_busy};

  always_comb begin
    read_data = 32'd0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_status) begin
      read_data = status;
    end
    if (hit_window) begin
      read_data = window_reg;
    end
    if (hit_seed_lo) begin
      read_data = seed_lo_reg;
    end
    if (hit_seed_hi) begin
      read_data = seed_hi_reg;
    end
    for (int index = 0; index < 10; index++) begin
      if (hit_counter && counter_index == index[3:0] && snapshot_valid && !snapshot_busy) begin
        read_data = snapshot[index];
      end
    end
  end

  // Response flops
  // They load in the setup phase, so every access completes with no wait state. An access
  // phase that a presetn left without pready gets its response one cycle later.
  always_ff @(posedge pclk) begin
    if (apb_reset_port) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_prdata <= (apb_pwrite || access_error) ? 32'd0 : read_data;
      apb_pslverr <= access_error;
    end
  end

endmodule
