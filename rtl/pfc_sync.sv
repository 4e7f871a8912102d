// Flip-flop chain that brings a signal into the clock domain of clk.
module pfc_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES < 2) begin : g_too_short
    $error("pfc_sync: STAGES must be at least 2");
  end

  // No reset, so that nothing but the foreign signal reaches the first stage.
  logic [WIDTH-1:0] first_stage;
  logic [STAGES-2:0][WIDTH-1:0] later_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    later_stage[0] <= first_stage;
    for (int stage = 1; stage < STAGES - 1; stage++)
      later_stage[stage] <= later_stage[stage - 1];
  end

  assign q = later_stage[STAGES-2];

endmodule
