// Two-flop synchronizer into the clk domain

module hje_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // These flops stay out of scan and carry no reset, so keep their names.
  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_last <= stage_first;
  end

  assign q = stage_last;

endmodule
