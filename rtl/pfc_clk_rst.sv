// Clock tree roots, the control clock divider and the reset synchronizers.
module pfc_clk_rst (
  input  logic core_clk,
  input  logic lnk_clk,
  input  logic tst_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic lnk_rst_n,
  output logic core_ck,
  output logic ctl_ck,
  output logic lnk_ck,
  output logic ctl_clk_o,
  output logic core_reset,
  output logic ctl_reset,
  output logic lnk_reset,
  output logic lnk_reset_core,   // lnk_rst_n in the core domain
  output logic core_reset_lnk    // core_rst_n in the link domain
);

  // TREE ROOTS
  logic ctl_divided;

  pfc_clk_mux u_core_mux (
    .clk_func  (core_clk),
    .clk_test  (tst_clk),
    .test_mode (test_mode),
    .clk_out   (core_ck)
  );

  pfc_clk_mux u_lnk_mux (
    .clk_func  (lnk_clk),
    .clk_test  (tst_clk),
    .test_mode (test_mode),
    .clk_out   (lnk_ck)
  );

  // The divider stops low while the core is in reset, so the control domain
  // keeps its state and the AXI port sees no edge.
  pfc_clk_div u_ctl_div (
    .clk     (core_ck),
    .reset   (core_reset),
    .clk_out (ctl_divided)
  );

  pfc_clk_mux u_ctl_mux (
    .clk_func  (ctl_divided),
    .clk_test  (core_ck),
    .test_mode (test_mode),
    .clk_out   (ctl_ck)
  );

  assign ctl_clk_o = ctl_ck;

  // RESETS OF EACH DOMAIN
  pfc_rst_sync u_core_rst_sync (
    .clk   (core_ck),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  // The control reset is synchronized on core_ck, which runs during a core
  // reset, and held until a control edge has taken it, so that one ending
  // inside a core reset (at power-up) still reaches the stopped control clock.
  // ctl_reset changes only at core edges that carry no control edge.
  logic ctl_reset_request;
  logic ctl_phase;               // equals the divider flop

  pfc_rst_sync u_ctl_rst_sync (
    .clk   (core_ck),
    .rst_n (ctl_rst_n),
    .reset (ctl_reset_request)
  );

  always_ff @(posedge core_ck) begin
    if (core_reset)
      ctl_phase <= 1'b0;
    else
      ctl_phase <= ~ctl_phase;

    if (ctl_reset_request && (core_reset || ctl_phase))
      ctl_reset <= 1'b1;
    else if (!ctl_reset_request && ctl_phase)
      ctl_reset <= 1'b0;
  end

  pfc_rst_sync u_lnk_rst_sync (
    .clk   (lnk_ck),
    .rst_n (lnk_rst_n),
    .reset (lnk_reset)
  );

  // CROSSING FIFO RESETS
  pfc_rst_sync u_lnk_rst_core_sync (
    .clk   (core_ck),
    .rst_n (lnk_rst_n),
    .reset (lnk_reset_core)
  );

  pfc_rst_sync u_core_rst_lnk_sync (
    .clk   (lnk_ck),
    .rst_n (core_rst_n),
    .reset (core_reset_lnk)
  );

endmodule
