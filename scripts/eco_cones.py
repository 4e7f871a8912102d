#!/usr/bin/env python3
"""Plans a functional ECO: the changed registers' fan-in cones of a new netlist, copied into a routed block."""
import argparse
import fnmatch
import gzip
import hashlib
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

WORDS = 512
MIN_ONES = 24
PREFIX = "eco1_"


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = {"pins": {}, "func": {}, "kind": "comb"}
            if re.search(r"\n\s*ff\s*\(", body):
                cell["kind"] = "ff"
            elif re.search(r"\n\s*latch\s*\(", body):
                cell["kind"] = "latch"
            elif "clock_gating_integrated_cell" in body:
                cell["kind"] = "icg"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_body = pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                cell["pins"][pin.group(1)] = direction.group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction.group(1) == "output":
                    cell["func"][pin.group(1)] = function.group(1)
            cells[name] = cell
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES", "ZERO"})
    return names, compile(expression, text, "eval")


# NETLISTS
def norm(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_verilog(path, library):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    insts = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{norm(name)}[{bit}]"] = head
            else:
                for name in rest.split(","):
                    ports[norm(name)] = head
            continue
        if head in ("module", "endmodule", "wire", "assign", "reg"):
            if head == "assign":
                fail(f"assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), norm(match.group(2)), match.group(3)
        conns = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                items = [norm(item) for item in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1])]
                for index, item in enumerate(items):
                    conns[f"{pin.group(1)}[{len(items) - 1 - index}]"] = item
            elif value:
                conns[pin.group(1)] = norm(value)
        insts.append((master, name, conns))
    return ports, insts


ORIGINAL = {}


def original(name):
    """The database's spelling of a name, with brackets escaped for names the database does not have yet."""
    if name in ORIGINAL:
        return ORIGINAL[name]
    if name.startswith(PREFIX):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def read_dump(path):
    ports = {}
    insts = []
    places = {}
    directions = {}
    current = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "I":
                current = (fields[2], norm(fields[1]), {})
                ORIGINAL[norm(fields[1])] = fields[1]
                insts.append(current)
                places[current[1]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "P" and len(fields) >= 4:
                current[2][fields[1]] = norm(fields[2])
                ORIGINAL[norm(fields[2])] = fields[2]
                directions[(current[0], fields[1])] = fields[3].lower()
            elif fields[0] == "T":
                ports[norm(fields[1])] = {"INPUT": "input", "OUTPUT": "output"}.get(fields[3], "inout")
                if norm(fields[1]) != norm(fields[2]):
                    fail(f"port {fields[1]} is on net {fields[2]}; port and net names must agree")
    return ports, insts, places, directions


# SIMULATION
class Netlist:
    def __init__(self, label, ports, insts, library, macro_dirs):
        self.label = label
        self.ports = ports
        self.insts = {name: (master, conns) for master, name, conns in insts}
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, conns) in self.insts.items():
            for pin, net in conns.items():
                direction = self.direction(master, pin, macro_dirs)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def direction(self, master, pin, macro_dirs):
        cell = self.library.get(master)
        if cell:
            if pin in ("VDD", "VSS"):
                return "supply"
            return cell["pins"].get(pin, "unknown")
        base = pin.split("[")[0]
        return macro_dirs.get((master, base), macro_dirs.get((master, pin), "unknown"))

    def kind(self, name):
        master = self.insts[name][0]
        cell = self.library.get(master)
        return cell["kind"] if cell else "macro"


def source_words(keys):
    rng = np.random.default_rng(1)
    values = {}
    modes = np.arange(WORDS) % 8
    for key in sorted(keys):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        generator = np.random.default_rng(seed)
        draws = generator.integers(0, 2**63, size=(6, WORDS), dtype=np.int64).astype(np.uint64)
        draws ^= generator.integers(0, 2, size=(6, WORDS), dtype=np.int64).astype(np.uint64) << np.uint64(63)
        word = draws[0].copy()
        quarter = draws[0] & draws[1]
        sixteenth = quarter & draws[2] & draws[3]
        low = sixteenth & draws[4] & draws[5]
        word = np.where(modes == 2, quarter, word)
        word = np.where(modes == 3, ~quarter, word)
        word = np.where(modes == 4, sixteenth, word)
        word = np.where(modes == 5, ~sixteenth, word)
        word = np.where(modes == 6, low, word)
        word = np.where(modes == 7, ~low, word)
        values[key] = word
    del rng
    return values


def simulate(netlist, sources, fixed):
    zero = np.zeros(WORDS, dtype=np.uint64)
    ones = ~zero
    value = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            value[port] = fixed.get(port, sources.get(f"port:{port}", zero))
    pending = {}
    users = defaultdict(list)
    compiled = {}
    for name, (master, conns) in netlist.insts.items():
        kind = netlist.kind(name)
        if kind in ("ff", "latch"):
            state = sources[f"reg:{name}"]
            for pin, net in conns.items():
                if pin in ("QN",):
                    value[net] = ~state
                elif pin in ("Q",):
                    value[net] = state
            continue
        if kind == "icg":
            if "GCLK" in conns:
                value[conns["GCLK"]] = sources[f"icg:{name}"]
            continue
        if kind == "macro":
            for pin, net in conns.items():
                if (name, pin) in netlist.macro_outputs:
                    value[net] = sources[f"mac:{name}/{pin}"]
            continue
        cell = netlist.library[master]
        if not cell["func"]:
            continue
        if master not in compiled:
            compiled[master] = {pin: compile_function(text) for pin, text in cell["func"].items()}
        inputs = [net for pin, net in conns.items() if cell["pins"].get(pin) == "input"]
        pending[name] = len(set(inputs))
        for net in set(inputs):
            users[net].append(name)
    undriven = [net for net in users if net not in value and net not in netlist.driver]
    for net in undriven:
        value[net] = zero
    if undriven:
        print(f"{netlist.label}: {len(undriven)} undriven nets read as 0: {' '.join(sorted(undriven)[:5])}")
    ready = [name for name, count in pending.items() if count == 0]
    known = set(value)
    for net in list(known):
        for user in users.get(net, []):
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, conns = netlist.insts[name]
        environment = {"ONES": ones, "ZERO": zero}
        for pin, net in conns.items():
            if netlist.library[master]["pins"].get(pin) == "input":
                environment[pin] = value.get(net, zero)
        for pin, (names, code) in compiled[master].items():
            if pin not in conns:
                continue
            result = eval(code, {"__builtins__": {}}, environment)
            if not isinstance(result, np.ndarray):
                result = ones if result else zero
            net = conns[pin]
            value[net] = result
            if net not in known:
                known.add(net)
                for user in users.get(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        fail(f"{netlist.label}: {len(stuck)} cells never evaluated (a combinational loop?), e.g. {stuck[:3]}")
    return value


def signature(array):
    return array.tobytes()


def ones_count(array):
    return int(np.unpackbits(array.view(np.uint8)).sum())


# PROOF OF CUT POINTS
# Each cut point is proved equal to its routed net from the sources of both cones, by ABC on a miter with one
# output for each pair. An output that ABC leaves unresolved counts as not proved.
def cone_verilog(netlist, library, module, outputs, inputs, shared):
    """A module that computes each output net from the sources of its cone, with the cells as assignments."""
    wires = {}
    lines = []
    seen = set()

    def wire(net):
        if net not in wires:
            wires[net] = shared.get(net, f"{module}_w{len(wires)}")
        return wires[net]

    def source(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return "1'b0"
        name, pin = driver
        if name == "":
            key = f"port:{pin}"
        elif netlist.kind(name) in ("ff", "latch", "macro", "icg"):
            key = f"{netlist.kind(name)}:{name}/{pin}"
        else:
            return None
        if key not in inputs:
            inputs[key] = f"i{len(inputs)}"
        return inputs[key]

    work = list(outputs)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        given = source(net)
        if given is not None:
            lines.append(f"  assign {wire(net)} = {given};")
            continue
        name, pin = netlist.driver[net]
        master, conns = netlist.insts[name]
        text = library[master]["func"][pin]
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: wire(conns[match.group(1)]), expression)
        expression = re.sub(r"\b([01])\b", lambda match: "1'b" + match.group(1), expression)
        lines.append(f"  assign {wire(net)} = {expression};")
        work.extend(conns[p] for p, d in library[master]["pins"].items() if d == "input")
    return wires, lines


def prove(pairs, new, routed, library, folder):
    """The new nets of the pairs whose cones ABC does not prove equal, each from the sources of its cone."""
    if not pairs:
        return set()
    inputs = {}
    modules = []
    for label, netlist, nets in (("gold", new, [a for a, b in pairs]), ("gate", routed, [b for a, b in pairs])):
        wires, lines = cone_verilog(netlist, library, label, nets, inputs, {})
        modules.append((label, wires, lines, nets))
    with open(f"{folder}/eco1_cuts.v", "w") as file:
        ports = [f"input {name}" for name in inputs.values()] + [f"output d{i}" for i in range(len(pairs))]
        file.write("module miter(\n  " + ",\n  ".join(ports) + "\n);\n")
        for label, wires, lines, nets in modules:
            for name in wires.values():
                file.write(f"  wire {name};\n")
            file.write("\n".join(lines) + "\n")
        gold, gate = modules[0][1], modules[1][1]
        for index, (a, b) in enumerate(pairs):
            file.write(f"  assign d{index} = {gold[a]} ^ {gate[b]};\n")
        file.write("endmodule\n")
    script = (f"read_verilog {folder}/eco1_cuts.v; hierarchy -top miter; proc; opt_clean; aigmap; "
              f"write_aiger {folder}/eco1_cuts.aig")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"Yosys could not write the cut-point miter: {result.stderr[-300:]}")
    commands = (f"&r {folder}/eco1_cuts.aig; &st; &fraig -x -C 10000; &sat -a -z -C 100000; "
                f"&w {folder}/eco1_cuts_rest.aig")
    result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True)
    with open(f"{folder}/eco1_cuts.log", "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(f"{folder}/eco1_cuts_rest.aig"):
        fail(f"ABC could not judge the cut points; see {folder}/eco1_cuts.log")
    with open(f"{folder}/eco1_cuts_rest.aig", "rb") as file:
        header = file.readline().split()
        if header[0] != b"aig":
            fail(f"unexpected AIGER header in {folder}/eco1_cuts_rest.aig")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            file.readline()
        literals = [int(file.readline()) for _ in range(outputs)]
    if outputs != len(pairs):
        fail(f"{outputs} miter outputs for {len(pairs)} cut points")
    return {pairs[index][0] for index, literal in enumerate(literals) if literal != 0}

# PLAN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="dump of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", help="synthesized netlist of the frozen RTL, for the synthesis diff")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan chain description of the routed database")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--work", required=True, help="folder for the cut-point proof")
    parser.add_argument("--inserted", nargs="+", default=[], help="ports that scan added or rewired")
    parser.add_argument("--scan-map", nargs="+", default=[], help="FROM=TO flop masters of the scan swap")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    for name in list(library):
        for suffix in ("_R", "_L", "_SL"):
            if name.endswith("_R"):
                library.setdefault(name[:-2] + suffix, library[name])
    scan_map = dict(item.split("=") for item in arguments.scan_map)

    routed_ports, routed_insts, places, routed_dirs = read_dump(arguments.routed)
    macro_dirs = {}
    for (master, pin), direction in routed_dirs.items():
        if master not in library:
            macro_dirs[(master, pin)] = direction
            macro_dirs[(master, pin.split("[")[0])] = direction
    new_ports, new_insts = read_verilog(arguments.new, library)

    # Registers that synthesis left unnamed are numbered in the order they were made: pair them in that order.
    def unnamed(insts):
        return sorted((name for master, name, conns in insts
                       if re.fullmatch(r"_\d+_", name) and library.get(master, {}).get("kind") in ("ff", "latch")),
                      key=lambda name: int(name[1:-1]))
    routed_unnamed = unnamed(routed_insts)
    new_unnamed = unnamed(new_insts)
    if len(routed_unnamed) != len(new_unnamed):
        fail(f"{len(routed_unnamed)} unnamed registers in the routed block, {len(new_unnamed)} in the new netlist")
    renamed = dict(zip(new_unnamed, routed_unnamed))
    new_insts = [(master, renamed.get(name, name) if name in new_unnamed else
                  (name if library.get(master, {}).get("kind", "macro") in ("ff", "latch", "macro") else f"new:{name}"),
                  conns) for master, name, conns in new_insts]
    routed = Netlist("routed", routed_ports, routed_insts, library, macro_dirs)
    new = Netlist("new", new_ports, new_insts, library, macro_dirs)
    for netlist in (routed, new):
        netlist.macro_outputs = {(name, pin) for name, (master, conns) in netlist.insts.items()
                                 if netlist.kind(name) == "macro"
                                 for pin in conns if macro_dirs.get((master, pin)) == "output"}

    # Sources by key: ports, registers, clock gates, macro outputs.
    keys = set()
    for netlist in (routed, new):
        keys.update(f"port:{port}" for port, direction in netlist.ports.items() if direction == "input")
        for name in netlist.insts:
            kind = netlist.kind(name)
            if kind in ("ff", "latch"):
                keys.add(f"reg:{name}")
            elif kind == "icg":
                keys.add(f"icg:{name}")
        keys.update(f"mac:{name}/{pin}" for name, pin in netlist.macro_outputs)
    sources = source_words(keys)
    fixed = {"scan_en": np.zeros(WORDS, dtype=np.uint64)}
    routed_values = simulate(routed, sources, fixed)
    new_values = simulate(new, sources, fixed)
    print(f"simulated {len(routed_values)} routed and {len(new_values)} new nets, {WORDS * 64} patterns")

    # Routed nets by signature, the one nearest the logic first.
    def rank(net):
        driver = routed.driver.get(net)
        if driver is None:
            return (3, net)
        name, pin = driver
        if name == "":
            return (2, net)
        master = routed.insts[name][0]
        cell = library.get(master)
        if cell and cell["kind"] == "comb":
            function = cell["func"].get(pin, "")
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            if len(inputs) == 1 and function.replace("(", "").replace(")", "").strip() in inputs:
                return (1, net)
        return (0, net)

    by_signature = {}
    clock_nets = set()
    for name, (master, conns) in routed.insts.items():
        for pin in ("CLK", "GCLK", "clk"):
            if pin in conns:
                clock_nets.add(conns[pin])
    for net, array in routed_values.items():
        if net in clock_nets:
            continue
        key = signature(array)
        best = by_signature.get(key)
        if best is None or rank(net) < rank(best):
            by_signature[key] = net

    # Endpoints of each netlist.
    def endpoints(netlist, values):
        ends = {}
        for name, (master, conns) in netlist.insts.items():
            kind = netlist.kind(name)
            if kind in ("ff", "latch") and "D" in conns:
                ends[f"reg:{name}"] = (name, "D", conns["D"])
            elif kind == "icg" and "ENA" in conns:
                ends[f"icg:{name}"] = (name, "ENA", conns["ENA"])
            elif kind == "macro":
                for pin, net in conns.items():
                    if macro_dirs.get((master, pin)) == "input" and not pin.startswith("clk"):
                        ends[f"mac:{name}/{pin}"] = (name, pin, net)
        for port, direction in netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, glob) for glob in inserted):
                ends[f"out:{port}"] = ("", port, port)
        return ends

    inserted = arguments.inserted
    routed_ends = endpoints(routed, routed_values)
    new_ends = endpoints(new, new_values)

    # Clock gates: a routed gate and its clones stand for the new gate that clocks the same registers.
    def gated_registers(netlist, gate):
        found = set()
        nets = [netlist.insts[gate][1]["GCLK"]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads.get(net, []):
                if name == "":
                    continue
                kind = netlist.kind(name)
                if kind in ("ff", "latch") and pin == "CLK":
                    found.add(name)
                elif kind == "comb":
                    master, conns = netlist.insts[name]
                    nets.extend(net2 for pin2, net2 in conns.items()
                                if library[master]["pins"].get(pin2) == "output")
        return found

    new_gate_of = {}
    for name in new.insts:
        if new.kind(name) == "icg":
            for register in gated_registers(new, name):
                new_gate_of[register] = name
    gate_map = {}
    for name in routed.insts:
        if routed.kind(name) == "icg":
            registers = gated_registers(routed, name)
            owners = {new_gate_of.get(register) for register in registers}
            if len(owners) != 1 or None in owners:
                fail(f"routed clock gate {name} clocks registers of {len(owners)} new gates: {sorted(map(str, owners))[:4]}")
            gate_map[name] = owners.pop()

    # Nets that a new register reaches are new logic, whatever the patterns showed.
    new_registers = sorted(name for name in new.insts if new.kind(name) in ("ff", "latch")
                           and name not in routed.insts)
    tainted = set()
    work = [net for name in new_registers for pin, net in new.insts[name][1].items() if pin in ("Q", "QN")]
    while work:
        net = work.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in new.loads.get(net, []):
            if name and new.kind(name) == "comb":
                master, conns = new.insts[name]
                work.extend(n for p, n in conns.items() if library[master]["pins"].get(p) == "output")

    changed = []
    alike = []
    for key, (name, pin, net) in sorted(routed_ends.items()):
        if key.startswith("icg:"):
            new_key = f"icg:{gate_map[name]}"
        else:
            new_key = key
        if new_key not in new_ends:
            fail(f"endpoint {key} of the routed block has no counterpart in the new netlist")
        new_net = new_ends[new_key][2]
        if new_net in tainted or signature(routed_values[net]) != signature(new_values[new_net]):
            changed.append((name, pin, new_net))
        else:
            alike.append((name, pin, new_net, net))
    # The patterns miss a difference that only a rare input shows, such as a compare with a constant of mixed
    # bits, so every endpoint that they found alike is proved, and one that is not proved counts as changed.
    failed = prove([(new_net, net) for name, pin, new_net, net in alike], new, routed, library, arguments.work)
    changed.extend((name, pin, new_net) for name, pin, new_net, net in alike if new_net in failed)
    changed.sort()
    print(f"{len(changed)} changed endpoints, {len(failed)} of them found by the proof: "
          + " ".join(f"{n}/{p}" for n, p, _ in changed[:20]))
    lost = sorted(name for name in routed.insts if routed.kind(name) in ("ff", "latch")
                  and name not in new.insts)
    if lost:
        fail(f"{len(lost)} registers of the routed block are not in the new netlist: {lost[:5]}")

    # Cones: copy each changed endpoint's fan-in up to nets that the routed block already has. Each such cut
    # point is then proved by Yosys, and one that is not proved is not used, so the copy goes deeper there.
    sys.setrecursionlimit(100000)
    rejected = set()
    for attempt in range(1, 21):
        made_cells = []
        made_nets = []
        net_map = {}

        def usable(net):
            if net in tainted or net in rejected:
                return None
            array = new_values[net]
            ones = ones_count(array)
            if ones < MIN_ONES or WORDS * 64 - ones < MIN_ONES:
                return None
            return by_signature.get(signature(array))

        def copy_net(net):
            if net in net_map:
                return net_map[net]
            found = usable(net)
            if found is not None:
                net_map[net] = found
                return found
            driver = new.driver.get(net)
            if driver is None:
                fail(f"new net {net} has no driver")
            name, pin = driver
            if name == "":
                fail(f"input port {net} has no routed counterpart")
            kind = new.kind(name)
            if kind in ("ff", "latch") and name in routed.insts:
                fail(f"output {pin} of register {name} has no routed counterpart")
            made = f"{PREFIX}n{len(made_nets)}"
            made_nets.append(made)
            net_map[net] = made
            master, conns = new.insts[name]
            cell_name = name if kind in ("ff", "latch") else f"{PREFIX}{len(made_cells)}"
            connections = {}
            made_cells.append([cell_name, master, connections, kind])
            for pin2, net2 in conns.items():
                direction = new.direction(master, pin2, macro_dirs)
                if direction == "output":
                    if net2 == net:
                        connections[pin2] = made
                    elif net2 in net_map:
                        connections[pin2] = net_map[net2]
                    else:
                        other = f"{PREFIX}n{len(made_nets)}"
                        made_nets.append(other)
                        net_map[net2] = other
                        connections[pin2] = other
                elif direction == "input" and pin2 != "CLK":
                    connections[pin2] = copy_net(net2)
            return made

        reconnect = []
        for name, pin, new_net in changed:
            reconnect.append((name, pin, copy_net(new_net)))

        def logic(netlist, net):
            driver = netlist.driver.get(net)
            return driver is not None and driver[0] != "" and netlist.kind(driver[0]) == "comb"

        cuts = sorted((a, b) for a, b in net_map.items()
                      if not b.startswith(PREFIX) and (logic(new, a) or logic(routed, b)))
        failed = prove(cuts, new, routed, library, arguments.work)
        print(f"cut points, attempt {attempt}: {len(cuts)} to prove, {len(failed)} not proved")
        rejected.update(failed)
        if not failed:
            break
    else:
        fail("cut points still unproved after 20 attempts")
    for name in new_registers:
        if not any(cell[0] == name for cell in made_cells):
            fail(f"new register {name} feeds no changed endpoint")

    # Dead logic: cells of the routed block whose loads all moved away.
    loads = {net: set(items) for net, items in routed.loads.items()}
    for name, pin, net in reconnect:
        old = routed.insts[name][1].get(pin) if name else None
        if old is not None:
            loads[old].discard((name, pin))
    for cell in made_cells:
        for pin, net in cell[2].items():
            if net in routed.driver and not net.startswith(PREFIX):
                loads.setdefault(net, set()).add((cell[0], pin))
    removed = set()
    work = [routed.insts[name][1].get(pin) for name, pin, net in reconnect if name]
    while work:
        net = work.pop()
        if net is None or loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in removed:
            continue
        name = driver[0]
        if routed.kind(name) != "comb":
            continue
        master, conns = routed.insts[name]
        outputs = [n for p, n in conns.items() if library[master]["pins"].get(p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.add(name)
        for pin, net2 in conns.items():
            if library[master]["pins"].get(pin) == "input":
                loads.get(net2, set()).discard((name, pin))
                work.append(net2)
    dead_nets = sorted({net for name in removed for pin, net in routed.insts[name][1].items()
                        if not loads.get(net) and routed.driver.get(net, ("", ""))[0] in removed | {None}})

    # Places: each new cell at the mean of what it connects to, new neighbours relaxed.
    position = {}
    neighbours = defaultdict(set)
    net_members = defaultdict(set)
    for cell in made_cells:
        for pin, net in cell[2].items():
            net_members[net].add(cell[0])
    for name, pin, net in reconnect:
        net_members[net].add(name)
    for cell in made_cells:
        for pin, net in cell[2].items():
            members = set(net_members[net])
            driver = routed.driver.get(net)
            if driver and driver[0]:
                members.add(driver[0])
            members.discard(cell[0])
            neighbours[cell[0]].update(members)
    fixed_places = {name: places[name] for name in places}
    for cell in made_cells:
        points = [fixed_places[n] for n in neighbours[cell[0]] if n in fixed_places]
        position[cell[0]] = tuple(np.mean(points, axis=0)) if points else None
    for _ in range(30):
        for cell in made_cells:
            points = [fixed_places.get(n) or position.get(n) for n in neighbours[cell[0]]]
            points = [p for p in points if p is not None]
            if points:
                position[cell[0]] = tuple(np.mean(points, axis=0))
    for cell in made_cells:
        if position[cell[0]] is None:
            fail(f"cell {cell[0]} connects to nothing placed")

    # Scan: each new register goes into a chain of its clock, after the chain register nearest to it.
    chains = []
    with open(arguments.chains) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                chains.append(line.split())
    chain_of = {}

    def single_input(name):
        master = routed.insts[name][0]
        cell = library.get(master)
        if not cell or cell["kind"] != "comb":
            return None
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return outputs[0], cell["func"][outputs[0]].lstrip("(").startswith("!")

    def next_in_chain(net, scan_out):
        """The next scan flop, lockup latch or scan_out port behind buffers and inverters."""
        work = [(net, 0)]
        seen = set()
        while work:
            net, inverted = work.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for name, pin in routed.loads.get(net, []):
                if name == "" and pin == scan_out:
                    return "out", None, inverted
                if not name:
                    continue
                if pin == "SI":
                    return "flop", name, inverted
                if routed.kind(name) == "latch" and pin == "D":
                    return "latch", name, inverted
                buffer = single_input(name)
                if buffer:
                    work.append((routed.insts[name][1][buffer[0]], inverted ^ buffer[1]))
        return None, None, 0

    for index, (number, scan_in, scan_out, count, inverts) in enumerate(chains):
        net = scan_in
        members = []
        inverted = 0
        while True:
            kind, name, flips = next_in_chain(net, scan_out)
            inverted ^= flips
            if kind is None:
                fail(f"chain {number} stops at net {net}")
            if kind == "out":
                break
            conns = routed.insts[name][1]
            if kind == "flop":
                members.append(name)
                chain_of[name] = index
            net = conns.get("QN") or conns.get("Q")
            inverted ^= 1 if "QN" in conns else 0
        if len(members) != int(count) or inverted != int(inverts):
            fail(f"chain {number}: traced {len(members)} registers, inverting {inverted}; described {count}, {inverts}")
        chains[index] = [number, scan_in, scan_out, count, inverts, members]

    def clock_root(name):
        net = new.insts[name][1].get("CLK")
        driver = new.driver.get(net)
        if driver is None or (driver[0] and new.kind(driver[0]) == "icg"):
            return None
        return net

    scan_plan = []
    added = defaultdict(int)
    for name in new_registers:
        root = clock_root(name)
        if root is None:
            fail(f"new register {name} is behind a clock gate")
        here = position[name]
        best = None
        for member, index in chain_of.items():
            if member not in new.insts or clock_root(member) != root:
                continue
            kind, successor, flips = next_in_chain(routed.insts[member][1]["QN"], chains[index][2])
            if kind != "flop":
                continue
            distance = math.dist(places[member], here)
            if best is None or distance < best[0]:
                best = (distance, member, successor, index)
        if best is None:
            fail(f"no chain register on clock {root} for {name}")
        distance, after, successor, index = best
        net = routed.insts[after][1]["CLK"]
        while routed.driver.get(net, ("", ""))[0]:
            driver = routed.driver[net][0]
            if routed.kind(driver) == "icg":
                fail(f"the clock of {after}, chosen for {name}, comes from clock gate {driver}")
            if not single_input(driver):
                break
            master, conns = routed.insts[driver]
            net = next(n for p, n in conns.items() if library[master]["pins"].get(p) == "input")
        scan_plan.append((name, after, successor, index))
        added[index] += 1

    # The patched block, simulated again: every endpoint must now agree with the new netlist.
    patched = {name: (master, dict(conns)) for name, (master, conns) in routed.insts.items() if name not in removed}
    for name, master, conns, kind in made_cells:
        patched[name] = (master, dict(conns))
    for name, pin, net in reconnect:
        patched[name][1][pin] = net
    patched_netlist = Netlist("patched", routed.ports, [(m, n, c) for n, (m, c) in patched.items()], library, macro_dirs)
    patched_netlist.macro_outputs = routed.macro_outputs
    patched_values = simulate(patched_netlist, sources, fixed)
    patched_ends = endpoints(patched_netlist, patched_values)
    disagree = []
    for key, (name, pin, net) in sorted(patched_ends.items()):
        new_key = f"icg:{gate_map[name]}" if key.startswith("icg:") else key
        if signature(patched_values[net]) != signature(new_values[new_ends[new_key][2]]):
            disagree.append(key)
    if disagree:
        fail(f"{len(disagree)} endpoints of the patched block differ from the new netlist: {disagree[:5]}")
    print(f"patched block: {len(patched_ends)} endpoints agree with the new netlist")

    # Plan for the database session.
    with open(arguments.plan, "w") as plan:
        plan.write("# Written by scripts/eco_cones.py\n")
        for net in made_nets:
            plan.write(f"net {original(net)}\n")
        for name, master, conns, kind in made_cells:
            if kind in ("ff", "latch"):
                master = scan_map.get(master, master)
            x, y = position[name]
            plan.write(f"cell {original(name)} {master} {int(x)} {int(y)}\n")
        for name, master, conns, kind in made_cells:
            for pin, net in sorted(conns.items()):
                plan.write(f"connect {original(name)} {pin} {original(net)}\n")
        for name, pin, net in reconnect:
            plan.write(f"connect {original(name)} {pin} {original(net)}\n")
        feeding = {}
        for name, after, successor, index in scan_plan:
            conns = routed.insts[after][1]
            source = feeding.get(successor, routed.insts[successor][1]["SI"])
            plan.write(f"connect {original(name)} CLK {original(conns['CLK'])}\n")
            plan.write(f"connect {original(name)} SE {original(conns['SE'])}\n")
            plan.write(f"connect {original(name)} SI {original(source)}\n")
            out = next(cell[2]["QN"] for cell in made_cells if cell[0] == name)
            plan.write(f"connect {original(successor)} SI {original(out)}\n")
            feeding[successor] = out
        for name in sorted(removed):
            plan.write(f"remove {original(name)}\n")
        for net in dead_nets:
            plan.write(f"removenet {original(net)}\n")

    with open(arguments.chains_out, "w") as file:
        for index, (number, scan_in, scan_out, count, inverts, members) in enumerate(chains):
            count = int(count) + added[index]
            inverts = (int(inverts) + added[index]) % 2
            file.write(f"{number} {scan_in} {scan_out} {count} {inverts}\n")

    by_master = defaultdict(int)
    for name, master, conns, kind in made_cells:
        by_master[master] += 1
    with open(arguments.report, "w") as report:
        report.write(f"patterns {WORDS * 64}\n")
        report.write(f"changed_endpoints {len(changed)}\n")
        for name, pin, net in changed:
            report.write(f"  changed {name}/{pin}\n")
        report.write(f"new_registers {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  new {name}\n")
        report.write(f"cells_added {len(made_cells)}\n")
        for master, count in sorted(by_master.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"cells_removed {len(removed)}\n")
        for name in sorted(removed):
            report.write(f"  removed {name} {routed.insts[name][0]}\n")
        report.write(f"nets_made {len(made_nets)}\n")
        report.write(f"nets_removed {len(dead_nets)}\n")
        for name, after, successor, index in scan_plan:
            report.write(f"  scan {name} after {after} before {successor} chain {chains[index][0]}\n")
    print(f"{len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(made_cells)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
