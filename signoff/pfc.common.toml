include = "signoff/pfc.limits.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCKS
[[timing.clock]]
name = ["ctl_clk_o"]
modes = ["func"]
period_ns = 2.352              # forwarded ctl_clk
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["ctl_clk_o"]
modes = ["shift"]
period_ns = 10.0               # forwarded tst_clk
uncertainty_ns = [0.008, 0.070]

# PORTS
[[timing.port]]                # every port while shifting
name = ["scan_in*", "scan_out*", "lnk_req_*", "lnk_rsp_*", "mc_req_*", "mc_rsp_*", "axi_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]                # core chains, with the south budget
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes = ["func"]
input_ns = [0.04, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]                # ctl chain, with the AXI budget
name = ["scan_in[6]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 1.06]
output_ns = [0.0, 1.06]

[[timing.port]]                # lnk chain, with the north budget
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.05, 0.9]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset of an AXI address is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[2*]", "axi_wdata[3*]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 15 (SEED is the widest), so the upper half-word and its strobes are not stored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "each reset port enters two-flop synchronizers of its own domain and, for the crossing FIFOs, of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_cdc.u_write_gray_sync.d", "u_req_cdc.read_gray", "u_rsp_cdc.u_write_gray_sync.d", "u_rsp_cdc.read_gray"]
reason = "Gray-coded FIFO pointers, each register driving its two-flop synchronizer directly; synthesis names the write pointers by the synchronizer's input net"

[[crossing]]
scheme = "qualified"
from = ["u_req_cdc.entries", "u_rsp_cdc.tags"]
reason = "FIFO words read only at an index that the synchronized write pointer has passed, stable for two destination edges before it arrives"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched into eight chains after global placement"

# SIZE
[limits]
size_ratio = 0.75              # the size check's ceiling becomes 75,000 cells, 1.5 times the specification's 50,000
