// Scan shift of the top netlist with the slice netlists in place

`timescale 1ps/1ps

module hje_scan_top_tb;

  localparam int CHAINS = 21;
  localparam int PERIOD_PS = 10000;

  // Both clocks shift at 10 ns, in phase
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic              s_axis_r_tready;
  logic              s_axis_s_tready;
  logic [383:0]      m_axis_res_tdata;
  logic              m_axis_res_tvalid;
  logic [47:0]       m_axis_res_tkeep;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  always #(PERIOD_PS / 2) clk = !clk;

  hje dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .pclk              (clk),
    .presetn           (1'b1),
    .s_axis_r_tdata    (128'd0),
    .s_axis_r_tvalid   (1'b0),
    .s_axis_r_tready   (s_axis_r_tready),
    .s_axis_r_tuser    (1'b0),
    .s_axis_s_tdata    (128'd0),
    .s_axis_s_tvalid   (1'b0),
    .s_axis_s_tready   (s_axis_s_tready),
    .s_axis_s_tuser    (1'b0),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (1'b0),
    .m_axis_res_tkeep  (m_axis_res_tkeep),
    .apb_paddr         (12'd0),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  hje_scan_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
