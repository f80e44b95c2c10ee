// Reset synchronizer with a port stage and a logic stage

module hje_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_port,
  output logic reset_logic
);

  logic stage_first;
  logic stage_last;
  logic stage_last_n;
  logic pin_reset_n;
  logic reset_sync;

  // Pin synchronizer
  always_ff @(posedge clk) begin
    stage_first <= rst_n;
    stage_last <= stage_first;
  end

  // Test-mode bypass: reset_sync = test_mode ? !rst_n : !stage_last. It is built from kit
  // cells because synthesis otherwise adds a consensus term through which the raw pin
  // still reaches the logic reset in functional mode.
  assign stage_last_n = !stage_last;

  NAND2x1_ASAP7_75t_L u_bypass_pin (
    .A (test_mode),
    .B (rst_n),
    .Y (pin_reset_n)
  );

  OA21x2_ASAP7_75t_L u_bypass_select (
    .A1 (stage_last_n),
    .A2 (test_mode),
    .B  (pin_reset_n),
    .Y  (reset_sync)
  );

  // Logic reset one cycle later
  always_ff @(posedge clk) begin
    reset_logic <= reset_sync;
  end

  // The handshake outputs enter reset one cycle before the logic and leave it together.
  assign reset_port = reset_sync | reset_logic;

endmodule
