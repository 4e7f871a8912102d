// Reset synchronizer from an active-low port to an active-high reset of one clock.
module pfc_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // Both edges of the port are synchronized, because every flop behind it
  // has a synchronous reset and an asynchronous assertion could land inside
  // their setup window.
  logic released;

  pfc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign reset = ~released;

endmodule
