// Divide-by-two clock from a toggle flop.
module pfc_clk_div (
  input  logic clk,
  input  logic reset,
  output logic clk_out
);

  logic toggle;

  always_ff @(posedge clk) begin
    if (reset)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;
  end

  // The generated clock is defined on this buffer's output, because a clock
  // defined on the flop's own output crashes the tree builder.
  BUFx4_ASAP7_75t_R u_out_buf (
    .A (toggle),
    .Y (clk_out)
  );

endmodule
