// Static clock select at the root of a clock tree.
module pfc_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // Kit cells, so that the root keeps fixed instance and pin names for the
  // clock constraints. test_mode never changes while either clock runs.
  logic func_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
