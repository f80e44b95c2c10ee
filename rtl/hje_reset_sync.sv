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
  logic reset_sync;

  // Pin synchronizer
  always_ff @(posedge clk) begin
    stage_first <= rst_n;
    stage_last <= stage_first;
  end

  // In test mode the pin drives the reset directly, so the scan tester controls it.
  assign reset_sync = test_mode ? !rst_n : !stage_last;

  // Logic reset one cycle later
  always_ff @(posedge clk) begin
    reset_logic <= reset_sync;
  end

  // The handshake outputs enter reset one cycle before the logic and leave it together.
  assign reset_port = reset_sync | reset_logic;

endmodule
