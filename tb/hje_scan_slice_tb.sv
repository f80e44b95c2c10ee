// Scan shift of the slice netlist

`timescale 1ps/1ps

module hje_scan_slice_tb;

  localparam int CHAINS = 4;
  localparam int PERIOD_PS = 10000;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              event_overwrite;
  logic              match_valid;
  logic [191:0]      match_record;
  logic              probe_credit;

  always #(PERIOD_PS / 2) clk = !clk;

  hje_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .probe_valid     (1'b0),
    .probe_stream    (1'b0),
    .probe_tuple     (128'd0),
    .probe_bucket    (8'd0),
    .probe_credit    (probe_credit),
    .match_valid     (match_valid),
    .match_record    (match_record),
    .match_credit    (1'b0),
    .cfg_window      (32'd0),
    .event_overwrite (event_overwrite),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  hje_scan_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
