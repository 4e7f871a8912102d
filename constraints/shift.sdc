source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode tst_clk drives all three trees, the ctl root through the core root.
create_clock -name tst_clk -period 10000 [get_ports tst_clk]

# The forwarded clock port carries tst_clk in this mode.
create_generated_clock -name ctl_clk_o -source [get_pins u_clk_rst.u_ctl_mux.u_mux/Y] -master_clock tst_clk -divide_by 1 [get_ports ctl_clk_o]

set_clock_uncertainty -setup 70 [get_clocks {tst_clk ctl_clk_o}]
set_clock_uncertainty -hold 8 [get_clocks {tst_clk ctl_clk_o}]

# MODE
# Shift mode: the tree roots take tst_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The timer does not follow test_mode through the AO22 of the ctl root mux, so the divider output would reach the
# ctl registers through the functional leg. That leg carries a clock only in functional mode.
set_disable_timing -from B1 -to Y [get_cells u_clk_rst.u_ctl_mux.u_mux]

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

# SCAN PORTS
set test_edge [at_mean_arrival tst_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$test_edge -max 4000 $scan_inputs
set_input_delay {*}$test_edge -min 0 $scan_inputs
set_output_delay {*}$test_edge -max 4000 $scan_outputs
set_output_delay {*}$test_edge -min 0 $scan_outputs

# FUNCTIONAL PORTS
# While shifting, the functional inputs reach only masked D pins and the outputs follow the chains. They get the
# scan budget so that no port is left untimed.
set data_inputs [get_ports {lnk_req_valid lnk_req_op* lnk_req_addr* lnk_req_tag* lnk_rsp_ready mc_req_ready mc_rsp_valid mc_rsp_id* mc_rsp_data* axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set data_outputs [get_ports {lnk_req_ready lnk_rsp_valid lnk_rsp_data* lnk_rsp_tag* mc_req_valid mc_req_op* mc_req_addr* mc_req_id* mc_req_tag* mc_rsp_ready axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$test_edge -max 4000 $data_inputs
set_input_delay {*}$test_edge -min 0 $data_inputs
set_output_delay {*}$test_edge -max 4000 $data_outputs
set_output_delay {*}$test_edge -min 0 $data_outputs

# RESETS
# Each reset port is asynchronous and enters only two-flop synchronizers, so it is bounded by one core period and
# has no hold check.
set reset_ports [get_ports {core_rst_n ctl_rst_n lnk_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
