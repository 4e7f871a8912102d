import fnmatch
import json
import re
import sys
import tomllib

mode, corner, work, netlist_path, output_path = sys.argv[1:]

# SPECIFIED CLOCKS AND BUDGETS
# The sign-off configuration and every file that it includes, in turn; their [[timing.clock]] and [[timing.port]]
# entries add up, the included file's first.
def timing_entries(path, key):
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    entries = []
    for name in [included] if isinstance(included, str) else included:
        entries += timing_entries(name, key)
    return entries + config.get("timing", {}).get(key, [])


clock_entries = timing_entries("signoff/pfc.toml", "clock")
port_entries = timing_entries("signoff/pfc.toml", "port")
if not clock_entries or not port_entries:
    raise SystemExit("handoff_sdc: no [[timing.clock]] or [[timing.port]] in signoff/pfc.toml and its includes")


def names(entry):
    value = entry["name"]
    return value if isinstance(value, list) else [value]


def first_entry(entries, name, key):
    for entry in entries:
        if key not in entry or mode not in entry.get("modes", [mode]):
            continue
        patterns = [re.sub(r"([\[\]])", r"[\1]", pattern) for pattern in names(entry)]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return entry
    raise SystemExit(f"handoff_sdc: no {key} for {name} in {mode}")


# PORTS OF THE NETLIST
text = open(netlist_path).read(400000)
ports = []
for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", text, re.M):
    if width:
        high, low = map(int, width[1:-1].split(":"))
        ports += [(direction, f"{name}[{bit}]", name) for bit in range(low, high + 1)]
    else:
        ports.append((direction, name, name))

latency = json.load(open(f"{work}/reference.json"))
forwarded_early, forwarded_late = json.load(open(f"{work}/forwarded.json"))

# The clock that each port's budget counts from, and its offset from the clock at the block's pin: the reference
# register's arrival for a port clock, and the gap between the ctl registers and the forwarded clock for scan
# chain 6, which is stated against ctl_clk_o because ctl_clk does not leave the block.
STATIC = {"core_clk", "lnk_clk", "tst_clk", "ctl_clk_o", "core_rst_n", "ctl_rst_n", "lnk_rst_n", "test_mode", "scan_en"}


def reference(name):
    if mode == "shift":
        return "tst_clk", latency["tst_clk"]
    if name.startswith("lnk_") or name in ("scan_in[7]", "scan_out[7]"):
        return "lnk_clk", latency["lnk_clk"]
    if name.startswith("axi_"):
        return "ctl_clk_o", [0.0, 0.0]
    if name in ("scan_in[6]", "scan_out[6]"):
        early, late = latency["ctl_clk"]
        return "ctl_clk_o", [early - forwarded_early, late - forwarded_late]
    return "core_clk", latency["core_clk"]


lines = []
add = lines.append

# CLOCKS
add("# CLOCKS")
if mode == "func":
    add("create_clock -name core_clk -period 1176 [get_ports core_clk]")
    add("create_clock -name lnk_clk -period 2000 [get_ports lnk_clk]")
    add("create_generated_clock -name ctl_clk_o -source [get_ports core_clk] -divide_by 2 [get_ports ctl_clk_o]")
    clocks = {"core_clk": "core_clk", "lnk_clk": "lnk_clk", "ctl_clk_o": "ctl_clk_o"}
else:
    add("create_clock -name tst_clk -period 10000 [get_ports tst_clk]")
    add("create_generated_clock -name ctl_clk_o -source [get_ports tst_clk] -divide_by 1 [get_ports ctl_clk_o]")
    clocks = {"tst_clk": "tst_clk", "ctl_clk_o": "ctl_clk_o"}
for clock in clocks:
    entry = first_entry(clock_entries, clock, "uncertainty_ns")
    hold, setup = (round(value * 1000) for value in entry["uncertainty_ns"])
    add(f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]")
    add(f"set_clock_uncertainty -hold {hold} [get_clocks {clock}]")
add("")

# MODE
add("# MODE")
level = 0 if mode == "func" else 1
add(f"set_case_analysis {level} [get_ports test_mode]")
add(f"set_case_analysis {level} [get_ports scan_en]")
add("")

# VARIATION
add("# VARIATION")
add("# The model's delay arcs carry no derate and its check arcs carry the block's own, so these apply to the")
add("# delay arcs and to the paths outside the block.")
add("set_timing_derate -early -cell_delay 0.95")
add("set_timing_derate -late -cell_delay 1.05")
add("set_timing_derate -early -net_delay 0.95")
add("set_timing_derate -late -net_delay 1.05")
add("")

# LATENCY
add("# LATENCY")
add("# Budgets count from the block register nearest the mean clock arrival, which lies this many ps after the")
add(f"# clock at the block's pin ({corner.upper()}, measured on the routed database). Like the block's own timing,")
add("# the maximum delays take the late arrival and the minimum delays the early one.")
for clock in sorted(latency):
    early, late = latency[clock]
    add(f"set {clock}_early {early:.1f}")
    add(f"set {clock}_late {late:.1f}")
if mode == "func":
    add(f"set ctl_clk_o_early {forwarded_early:.1f}")
    add(f"set ctl_clk_o_late {forwarded_late:.1f}")

# PORT BUDGETS
SECTIONS = [("lnk_", "NORTH, CXL.MEM"), ("mc_", "SOUTH, MEMORY CONTROLLER"), ("axi_", "WEST, AXI4-LITE"),
            ("scan_", "SCAN PORTS")]
groups = {}
for direction, name, bus in ports:
    if name in STATIC:
        continue
    clock, offset = reference(name)
    entry = first_entry(port_entries, name, "input_ns" if direction == "input" else "output_ns")
    low, high = (round(value * 1000) for value in entry["input_ns" if direction == "input" else "output_ns"])
    sign = "+" if direction == "input" else "-"
    other = "-" if direction == "input" else "+"
    if name.startswith("axi_") and mode == "func":
        terms = {"early": "", "late": ""}
    elif name in ("scan_in[6]", "scan_out[6]") and mode == "func":
        terms = {side: f" {sign} $ctl_clk_{side} {other} $ctl_clk_o_{side}" for side in ("early", "late")}
    else:
        terms = {side: f" {sign} ${clock}_{side}" for side in ("early", "late")}
    delays = (("-max", high, terms["late"]), ("-min", low, terms["early"]))
    section = next(index for index, (prefix, title) in enumerate(SECTIONS) if name.startswith(prefix))
    group = groups.setdefault((section, direction, clock, delays), [])
    member = name if name == bus or name.startswith("scan_") else f"{bus}[*]"
    if member not in group:
        group.append(member)
shown = None
for (section, direction, clock, delays), members in sorted(groups.items(), key=lambda item: item[0][:2]):
    if section != shown:
        add("")
        add(f"# {SECTIONS[section][1]}")
        shown = section
    command = "set_input_delay" if direction == "input" else "set_output_delay"
    ports_text = " ".join("{" + member + "}" if "[" in member else member for member in members)
    for side, value, term in delays:
        value_text = f"[expr {{{value}{term}}}]" if term else str(value)
        add(f"{command} -clock {clock} {side} {value_text} [get_ports {{{ports_text}}}]")
add("")

open(output_path, "w").write("\n".join(lines))
