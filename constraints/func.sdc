source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name lnk_clk -period 2000 [get_ports lnk_clk]

# The divided clock is defined on the buffer after the toggle flop, because a clock on the flop's own output stops the tree builder.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clk_rst.u_ctl_div.u_out_buf/Y]

# The AXI master outside runs on the forwarded clock, so its port budgets count from this port.
create_generated_clock -name ctl_clk_o -source [get_pins u_clk_rst.u_ctl_mux.u_mux/Y] -master_clock ctl_clk -divide_by 1 [get_ports ctl_clk_o]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 70 [get_clocks {ctl_clk ctl_clk_o}]
set_clock_uncertainty -setup 60 [get_clocks lnk_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the tree roots take core_clk, lnk_clk and the divider, and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer does not follow test_mode through the AO22 of the ctl root mux, so core_clk would also reach the
# ctl registers through the test leg. That leg carries a clock only in shift mode.
set_disable_timing -from A1 -to Y [get_cells u_clk_rst.u_ctl_mux.u_mux]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# NORTH, CXL.MEM ON LNK_CLK
set lnk_edge [at_mean_arrival lnk_clk]
set lnk_inputs [get_ports {lnk_req_valid lnk_req_op* lnk_req_addr* lnk_req_tag* lnk_rsp_ready}]
set lnk_outputs [get_ports {lnk_req_ready lnk_rsp_valid lnk_rsp_data* lnk_rsp_tag*}]
set_input_delay {*}$lnk_edge -max 900 $lnk_inputs
set_input_delay {*}$lnk_edge -min 50 $lnk_inputs
set_output_delay {*}$lnk_edge -max 1000 $lnk_outputs
set_output_delay {*}$lnk_edge -min 0 $lnk_outputs

# SOUTH, MEMORY CONTROLLER ON CORE_CLK
set core_edge [at_mean_arrival core_clk]
set mc_inputs [get_ports {mc_req_ready mc_rsp_valid mc_rsp_id* mc_rsp_data*}]
set mc_outputs [get_ports {mc_req_valid mc_req_op* mc_req_addr* mc_req_id* mc_req_tag* mc_rsp_ready}]
set_input_delay {*}$core_edge -max 530 $mc_inputs
set_input_delay {*}$core_edge -min 40 $mc_inputs
set_output_delay {*}$core_edge -max 530 $mc_outputs
set_output_delay {*}$core_edge -min 0 $mc_outputs

# WEST, AXI4-LITE ON THE FORWARDED CTL_CLK
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay -clock ctl_clk_o -max 1060 $axi_inputs
set_input_delay -clock ctl_clk_o -min 0 $axi_inputs
set_output_delay -clock ctl_clk_o -max 1060 $axi_outputs
set_output_delay -clock ctl_clk_o -min 0 $axi_outputs

# SCAN PORTS
# Chains 0 to 5 run on the core tree, 6 on ctl and 7 on lnk. In this mode each scan port takes the budget of the
# interface on its own clock, although scan_in reaches only masked SI pins.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_edge -max 530 $core_scan
set_input_delay {*}$core_edge -min 40 $core_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_edge -max 530 $core_scan
set_output_delay {*}$core_edge -min 0 $core_scan
set ctl_edge [at_mean_arrival ctl_clk]
set_input_delay {*}$ctl_edge -max 1060 [get_ports {scan_in[6]}]
set_input_delay {*}$ctl_edge -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$ctl_edge -max 1060 [get_ports {scan_out[6]}]
set_output_delay {*}$ctl_edge -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$lnk_edge -max 900 [get_ports {scan_in[7]}]
set_input_delay {*}$lnk_edge -min 50 [get_ports {scan_in[7]}]
set_output_delay {*}$lnk_edge -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$lnk_edge -min 0 [get_ports {scan_out[7]}]

# RESETS
# Each reset port is asynchronous and enters only two-flop synchronizers, so it is bounded like a crossing and has no hold check.
set reset_ports [get_ports {core_rst_n ctl_rst_n lnk_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# LINK CROSSINGS
# Between lnk_clk and core_clk only Gray pointers into synchronizers and FIFO words qualified by them cross.
# They are bounded by one core period without clock latency, and have no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk]
