// Four-state reset check of the engine top: control outputs stay known after every reset

`timescale 1ps/1ps

module hje_reset_check_tb;
  import hje_pkg::*;

  localparam int CLK_HIGH_PS = 416;
  localparam int CLK_LOW_PS = 417;
  localparam int PCLK_HALF_PS = 5000;
  localparam int PCLK_PERIOD_PS = 2 * PCLK_HALF_PS;

  // Minimum reset lengths
  localparam int CORE_RESET_PS = 50000;
  localparam int APB_RESET_PS = 50000;

  // The port flops and the logic behind them are in reset from the fourth edge of their own
  // clock after the pin falls, or the fifth when the first synchronizer sample goes
  // metastable, which a simulation never does. The checks start at that edge.
  localparam int RESET_EDGES = 4;

  // The ingest ports open within this many pclk periods of the later release
  localparam int OPEN_PCLK_PERIODS = 12;

  localparam int TRAFFIC_CYCLES = 1500;
  localparam int REPORT_LIMIT = 20;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_SEED_LO = 12'h014;
  localparam logic [11:0] ADDR_SEED_HI = 12'h018;
  localparam logic [11:0] ADDR_R_TUPLES = 12'h040;
  localparam logic [11:0] ADDR_RECORDS = 12'h05C;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h0FC;
  localparam logic [11:0] READ_ADDRESSES [8] = '{ADDR_ID, ADDR_STATUS, ADDR_WINDOW, ADDR_SEED_LO,
                                                 ADDR_SEED_HI, ADDR_R_TUPLES, ADDR_RECORDS, ADDR_UNMAPPED};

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
  logic                       m_axis_res_tready = 1'b0;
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
    .m_axis_res_tready (m_axis_res_tready),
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
  // Each clock starts at a random phase, so seeds differ in where the reset edges fall.
  initial begin
    #($urandom_range(CLK_HIGH_PS + CLK_LOW_PS - 1));
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
      #(CLK_LOW_PS);
    end
  end

  initial begin
    #($urandom_range(PCLK_PERIOD_PS - 1));
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_PS);
      pclk = 1'b0;
      #(PCLK_HALF_PS);
    end
  end

  // Unknown outputs
  bit   core_armed;
  bit   apb_armed;
  bit   prdata_armed;
  int   errors;
  int   core_samples;
  int   apb_samples;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("reset check error at %0t ps: %s", $time, message);
    end
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(s_axis_r_tready)) report("s_axis_r_tready is unknown");
      if ($isunknown(s_axis_s_tready)) report("s_axis_s_tready is unknown");
      if ($isunknown(m_axis_res_tvalid)) report("m_axis_res_tvalid is unknown");
      if ($isunknown(m_axis_res_tkeep)) report($sformatf("m_axis_res_tkeep is %h", m_axis_res_tkeep));
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) report("apb_pslverr is unknown");
      if (prdata_armed && $isunknown(apb_prdata)) report($sformatf("apb_prdata is %h", apb_prdata));
    end
  end

  // Reset pulses
  // The watchers check that each reset reached the port flops, and the first of each arms
  // the unknown-value checks for the rest of the run.
  int core_resets;
  int apb_resets;

  task automatic watch_core_reset();
    repeat (RESET_EDGES) @(posedge clk);
    #1;
    if (s_axis_r_tready !== 1'b0 || s_axis_s_tready !== 1'b0 || m_axis_res_tvalid !== 1'b0) begin
      report($sformatf("core reset %0d not seen at the ports: tready %b %b, tvalid %b",
                       core_resets, s_axis_r_tready, s_axis_s_tready, m_axis_res_tvalid));
    end
    core_armed = 1'b1;
  endtask

  task automatic watch_apb_reset();
    repeat (RESET_EDGES) @(posedge pclk);
    #1;
    if (apb_pready !== 1'b0) begin
      report($sformatf("APB reset %0d not seen at the port: pready %b", apb_resets, apb_pready));
    end
    apb_armed = 1'b1;
  endtask

  task automatic core_reset(int length_ps);
    rst_n = 1'b0;
    core_resets++;
    fork
      watch_core_reset();
    join_none
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int length_ps);
    presetn = 1'b0;
    apb_resets++;
    fork
      watch_apb_reset();
    join_none
    #(length_ps);
    presetn = 1'b1;
  endtask

  // Ingest opens after a core reset
  task automatic wait_ingest_open(string name);
    fork : wait_open
      begin
        wait (s_axis_r_tready === 1'b1 && s_axis_s_tready === 1'b1);
      end
      begin
        #(OPEN_PCLK_PERIODS * PCLK_PERIOD_PS);
        report($sformatf("ingest still closed %0d pclk periods after %s", OPEN_PCLK_PERIODS, name));
      end
    join_any
    disable wait_open;
  endtask

  // Ingest sources
  // Keys come from a small set, so most probes match. Timestamps of both streams climb
  // together and a few beats are punctuation.
  bit          traffic_on;
  int          ingest_beats;
  int          result_beats;
  logic [31:0] r_timestamp = 32'd100;
  logic [31:0] s_timestamp = 32'd100;

  function automatic logic [TUPLE_BITS-1:0] next_tuple(inout logic [31:0] timestamp);
    timestamp = timestamp + $urandom_range(3);
    return {$urandom(), timestamp, 64'hA5A5_0000_0000_0000 | 64'($urandom_range(7))};
  endfunction

  always @(posedge clk) begin
    if (s_axis_r_tvalid && s_axis_r_tready === 1'b1) begin
      ingest_beats++;
      s_axis_r_tvalid <= 1'b0;
    end
    if ((!s_axis_r_tvalid || s_axis_r_tready === 1'b1) && traffic_on && $urandom_range(3) != 0) begin
      s_axis_r_tvalid <= 1'b1;
      s_axis_r_tdata <= next_tuple(r_timestamp);
      s_axis_r_tuser <= ($urandom_range(31) == 0);
    end
  end

  always @(posedge clk) begin
    if (s_axis_s_tvalid && s_axis_s_tready === 1'b1) begin
      ingest_beats++;
      s_axis_s_tvalid <= 1'b0;
    end
    if ((!s_axis_s_tvalid || s_axis_s_tready === 1'b1) && traffic_on && $urandom_range(3) != 0) begin
      s_axis_s_tvalid <= 1'b1;
      s_axis_s_tdata <= next_tuple(s_timestamp);
      s_axis_s_tuser <= ($urandom_range(31) == 0);
    end
  end

  // Result sink
  always @(posedge clk) begin
    if (m_axis_res_tvalid === 1'b1 && m_axis_res_tready) begin
      result_beats++;
    end
    m_axis_res_tready <= ($urandom_range(3) != 0);
  end

  // APB master
  // A transfer caught by presetn waits through it, since pready stays low in the reset.
  int apb_accesses;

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
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
    prdata_armed = 1'b1;
  endtask

  initial begin
    wait (apb_armed);
    forever begin
      repeat ($urandom_range(3)) @(posedge pclk);
      case ($urandom_range(3))
        0: apb_transfer(1'b1, ADDR_WINDOW, 32'h0000_0800 + $urandom_range(32'h1000));
        1: apb_transfer(1'b1, ADDR_CONTROL, 32'd1);
        default: apb_transfer(1'b0, READ_ADDRESSES[$urandom_range(7)], 32'd0);
      endcase
    end
  end

  // Sequence
  task automatic run_traffic();
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
  endtask

  initial begin
    int result_mark;

    // Power-up, both resets from time 0
    fork
      core_reset(CORE_RESET_PS);
      apb_reset(APB_RESET_PS);
    join
    wait_ingest_open("power-up");
    run_traffic();

    // Core reset alone, in traffic
    #($urandom_range(PCLK_PERIOD_PS));
    core_reset(CORE_RESET_PS);
    wait_ingest_open("rst_n alone");
    run_traffic();

    // APB reset alone, in traffic
    #($urandom_range(PCLK_PERIOD_PS));
    apb_reset(APB_RESET_PS);
    run_traffic();

    // Both together; presetn is released first
    #($urandom_range(PCLK_PERIOD_PS));
    fork
      begin
        #(1000);
        core_reset(CORE_RESET_PS);
      end
      apb_reset(APB_RESET_PS);
    join
    wait_ingest_open("both resets, presetn released first");
    run_traffic();

    // Both overlapping, presetn later so that rst_n is released first
    #($urandom_range(PCLK_PERIOD_PS));
    fork
      core_reset(CORE_RESET_PS);
      begin
        #(2 * PCLK_PERIOD_PS);
        apb_reset(APB_RESET_PS);
      end
    join
    wait_ingest_open("both resets, rst_n released first");
    result_mark = result_beats;
    run_traffic();

    // A check that saw no traffic proves nothing
    if (result_beats == result_mark) report("no result beat after the last reset");
    if (apb_accesses == 0) report("no APB access completed");
    $display("reset check: %0d core and %0d APB resets, %0d ingest beats, %0d result beats, %0d APB accesses",
             core_resets, apb_resets, ingest_beats, result_beats, apb_accesses);
    $display("reset check: %0d clk and %0d pclk samples, %0d errors", core_samples, apb_samples, errors);
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
