#!/usr/bin/env python3
import sys
from collections import defaultdict

FILL_LINES = 2
DEPTH = 24


class Violation(Exception):
    pass


class Track:
    def __init__(self):
        self.demand = {}
        self.prefetch = {}
        self.candidates = []
        self.buffer = {}
        self.controller = []
        self.memory = defaultdict(int)
        self.ordered = defaultdict(int)
        self.holder = None
        self.reserved = 0
        self.limit = DEPTH

    # SMALL FUNCTIONS
    def allocate(self, table):
        for index in range(DEPTH):
            if index not in table:
                return index
        raise Violation("table full")

    def attached(self, parent):
        return [d for d, e in self.demand.items() if e.get("parent") == parent]

    def cancel(self, line):
        if line in self.candidates:
            self.candidates.remove(line)
            return ["cancel"]
        return []

    def free_prefetch(self, p):
        entry = self.prefetch[p]
        if entry["state"] == "released" and not self.attached(("P", p)):
            if self.holder == ("P", p):
                self.holder = None
            del self.prefetch[p]
            return [f"release P{p}"]
        return []

    # TRK
    def read(self, line):
        self.reserved += 1
        need = self.ordered[line]
        if line in self.buffer:
            if self.buffer[line] != need:
                raise Violation(f"hit returns v{self.buffer[line]}, needs v{need}")
            self.reserved -= 1
            return f"hit v{need}"
        d = self.allocate(self.demand)
        entry = {"kind": "read", "line": line, "need": need, "orphan": False}
        for p, pf in sorted(self.prefetch.items()):
            if pf["line"] == line and pf["state"] in ("sent", "filling") and not pf["void"]:
                entry["parent"] = ("P", p)
                self.demand[d] = entry
                return f"attach P{p} D{d}"
        for e, dm in sorted(self.demand.items()):
            if (dm["line"] == line and dm["kind"] == "read" and dm.get("state") in ("queued", "sent")
                    and not dm["closed"]):
                entry["parent"] = ("D", e)
                self.demand[d] = entry
                return f"attach D{e} D{d}"
        entry.update(state="queued", closed=False)
        self.demand[d] = entry
        return " ".join([f"allocate D{d}"] + self.cancel(line))

    def write(self, line):
        self.ordered[line] += 1
        d = self.allocate(self.demand)
        self.demand[d] = {"kind": "write", "line": line, "need": self.ordered[line], "state": "queued"}
        outcome = [f"write D{d}"] + self.cancel(line)
        for p, pf in sorted(self.prefetch.items()):
            if pf["line"] == line and pf["state"] in ("sent", "filling"):
                pf["void"] = True
                outcome.append(f"void P{p}")
        if self.buffer.pop(line, None) is not None:
            outcome.append("clear")
        for e, dm in sorted(self.demand.items()):
            if dm["line"] == line and dm["kind"] == "read" and dm.get("state") in ("queued", "sent"):
                dm["closed"] = True
                outcome.append(f"close D{e}")
        return " ".join(outcome)

    def insert(self, line):
        busy = ([e["line"] for e in self.demand.values()] + [e["line"] for e in self.prefetch.values()]
                + self.candidates)
        if line in busy:
            return "discard"
        self.candidates.append(line)
        return "insert"

    def check(self, line):
        if not self.candidates or self.candidates[0] != line:
            raise Violation("check is not at the candidate head")
        if line in self.buffer:
            self.candidates.pop(0)
            return "discard"
        return "keep"

    # CONTROLLER PORT
    def promote(self, line):
        if not self.candidates or self.candidates[0] != line:
            raise Violation("promotion is not at the candidate head")
        if any(e.get("state") == "queued" for e in self.demand.values()):
            raise Violation("promotion ahead of a queued demand")
        if sum(1 for e in self.prefetch.values() if e["state"] == "sent") >= self.limit:
            raise Violation("promotion with PF_LIMIT entries sent")
        self.candidates.pop(0)
        p = self.allocate(self.prefetch)
        self.prefetch[p] = {"line": line, "state": "sent", "void": False}
        self.send(("P", p), line, self.ordered[line])
        return f"sent P{p}"

    def send(self, target, line, version):
        if target[0] != "W":
            for op in self.controller:
                if op[0][0] != "W" and op[1] == line and op[2] == version:
                    raise Violation(f"duplicate backend read of {line}")
        self.controller.append((target, line, version))

    def send_demand(self, d):
        entry = self.demand[d]
        if entry["state"] != "queued":
            raise Violation(f"D{d} is not queued")
        if entry["kind"] == "write":
            self.send(("W", d), entry["line"], entry["need"])
            del self.demand[d]
            return f"write release D{d}"
        entry["state"] = "sent"
        self.send(("D", d), entry["line"], entry["need"])
        return "read"

    def serve(self, name):
        index = next((i for i, op in enumerate(self.controller) if name in (f"{op[0][0]}{op[0][1]}", op[1])), None)
        if index is None:
            return "return drop"
        target, line, version = self.controller[index]
        if any(op[1] == line for op in self.controller[:index]):
            raise Violation(f"controller breaks same-line order on {line}")
        del self.controller[index]
        if target[0] == "W":
            self.memory[line] = version
            return f"written v{version}"
        if self.holder is not None:
            raise Violation("return register busy")
        data = self.memory[line]
        if target[0] == "D":
            self.demand[target[1]].update(state="returned", data=data)
        else:
            self.prefetch[target[1]].update(state="filling", data=data, where="register")
        self.holder = target
        return f"return v{data}"

    # FILL
    def move(self, p):
        entry = self.prefetch[p]
        in_buffer = sum(1 for e in self.prefetch.values() if e.get("where") == "buffer")
        if in_buffer < FILL_LINES:
            self.holder = None
            entry["where"] = "buffer"
            if entry["void"]:
                entry["state"] = "released"
                return " ".join(["no fill"] + self.free_prefetch(p))
            return "fill buffer"
        entry["state"] = "released"
        return " ".join(["fill drop"] + self.free_prefetch(p))

    def fill(self, step, p, victim=None):
        entry = self.prefetch[p]
        if entry["state"] != "filling" or entry.get("where") != "buffer":
            raise Violation(f"P{p} is not filling")
        if entry["void"]:
            entry["state"] = "released"
            return " ".join(["cancelled"] + self.free_prefetch(p))
        if step == "clear":
            self.buffer.pop(victim, None)
            return "cleared"
        if step == "line":
            return "written"
        self.buffer[entry["line"]] = entry["data"]
        entry["state"] = "released"
        return " ".join(["committed"] + self.free_prefetch(p))

    # RESPONSES
    def answer(self, d):
        entry = self.demand.get(d)
        if entry is None or entry["kind"] != "read":
            raise Violation(f"D{d} has nothing to answer")
        parent = entry.get("parent")
        if parent is None:
            if entry["state"] != "returned":
                raise Violation(f"D{d} has not returned")
            if self.attached(("D", d)):
                raise Violation(f"D{d} answered before its attached reads")
            data = entry["data"]
        elif parent[0] == "D":
            source = self.demand.get(parent[1], {})
            if source.get("state") != "returned":
                raise Violation(f"D{parent[1]} has not returned")
            data = source["data"]
        else:
            source = self.prefetch.get(parent[1])
            if source is None or source["state"] == "sent":
                raise Violation(f"P{parent[1]} holds no line for D{d}")
            data = source["data"]
        if data != entry["need"]:
            raise Violation(f"D{d} gets v{data}, needs v{entry['need']}")
        del self.demand[d]
        self.reserved -= 1
        outcome = ["dropped" if entry["orphan"] else f"v{data}", f"release D{d}"]
        if parent is None:
            self.holder = None
        elif parent[0] == "P":
            outcome += self.free_prefetch(parent[1])
        return " ".join(outcome)

    def set_limit(self, value):
        self.limit = value
        return f"limit {value}"

    def reset(self):
        for entry in self.demand.values():
            if entry["kind"] == "read":
                entry["orphan"] = True
        return f"orphan {sum(1 for e in self.demand.values() if e['kind'] == 'read')}"


def run(path):
    track = Track()
    failures = 0
    print(f"== {path}")
    for number, text in enumerate(open(path), 1):
        text = text.split("#")[0].strip()
        if not text:
            continue
        event, _, expected = (part.strip() for part in text.partition("->"))
        cycle, verb, *args = event.split()
        try:
            if verb in ("read", "write", "insert", "check", "promote"):
                outcome = getattr(track, verb)(args[0])
            elif verb == "send":
                outcome = track.send_demand(int(args[0][1:]))
            elif verb == "serve":
                outcome = track.serve(args[0])
            elif verb == "move":
                outcome = track.move(int(args[0][1:]))
            elif verb in ("clear", "line", "commit"):
                outcome = track.fill(verb, int(args[0][1:]), *args[1:])
            elif verb == "answer":
                outcome = track.answer(int(args[0][1:]))
            elif verb == "reset":
                outcome = track.reset()
            elif verb == "limit":
                outcome = track.set_limit(int(args[0]))
            else:
                raise Violation(f"unknown event {verb}")
        except Violation as error:
            outcome = f"VIOLATION {error}"
        bad = outcome.startswith("VIOLATION") or (expected and outcome != expected)
        failures += bad
        note = f"   expected: {expected}" if bad and expected else ""
        print(f"{cycle:>4} {verb:8} {' '.join(args):6} {outcome}{note}")
    if track.reserved != sum(1 for e in track.demand.values() if e["kind"] == "read"):
        print("VIOLATION reservations out of step with their holders")
        failures += 1
    return failures


if __name__ == "__main__":
    failed = sum(run(path) for path in sys.argv[1:])
    print(f"{failed} violation(s)")
    sys.exit(1 if failed else 0)
