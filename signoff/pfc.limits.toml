kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power.macro_mw]               # static IR assumption for each instance
fakeram7_256x256 = 3.0
fakeram7_64x256 = 1.0
fakeram7_256x32 = 1.0
fakeram_256x64 = 1.0
fakeram7_128x64 = 1.0
fakeregfile_64x64 = 0.8

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.352              # core_clk divided by 2
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["lnk_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["tst_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]   # no shift figure is given: the largest tree's

# PORTS
[[timing.port]]                # north, CXL.mem
name = ["lnk_req_*", "lnk_rsp_*"]
modes = ["func"]
input_ns = [0.05, 0.9]
output_ns = [0.0, 1.0]

[[timing.port]]                # south, memory controller
name = ["mc_req_*", "mc_rsp_*"]
modes = ["func"]
input_ns = [0.04, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]                # west, AXI4-Lite
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.06]
output_ns = [0.0, 1.06]

# THROUGHPUT
[[goal]]
figure = "bench_rsp_gbps"      # FIGURE rsp_gbps of the workload run
min = 32.0

# OUTLINE
[[goal]]
figure = "die_area_um2"        # 3:2 at 56% starting utilization, fixed at RTL freeze: 234.32 x 157.68 um
max = 36948.0
