#!/usr/bin/env python3
import argparse
import bisect
import heapq
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tuner  # noqa: E402

# TIMING, CORE CYCLES
# Events are placed on the core clock from the trace's issue times. The constants count the pipeline steps
# between a read at TRK and the events that it causes, with no wait for a port outside the return path and the
# fill sequence, whose waits for the reads of the trace are simulated. Lookahead steps can issue in
# consecutive cycles, but a chain's output register loads only when empty, so a new chain's proposals reach
# the candidate unit two cycles apart.
CORE_NS = 1.176
LINK_NS = 2.0
ROUND_TRIP = round(40.0 / CORE_NS)   # controller acceptance to return at the pins
BOP_DELAY = 4                        # training flop, trigger, proposal register, TRK slot of the insert
SPP_DELAY = 13                       # training queue, both table steps, first lookahead step, TRK slot
SPP_PENDING = 1                      # a new chain replacing an active one, through the pending slot
SPP_KEPT = 4                         # read at TRK to a kept chain's next insert, as for best-offset
SPP_STEP = 2                         # one more proposal of a new chain
SEND_DELAY = 5                       # TRK slot, buffer check (tag slot, compare), mc_req load, acceptance
SEND_GAP = 3                         # loads at least three cycles apart, the pace of one fill
SENT_SPAN = ROUND_TRIP + 1           # state sent, acceptance to the return routed
FILL_START = 2                       # routing to the tag read of an idle fill sequence
FILL_STEPS = 3                       # tag read, line write, commit
FILL_DELAY = SENT_SPAN - ROUND_TRIP + FILL_START + FILL_STEPS
RD_AHEAD = 2                         # a read's lookup in RD, cycles before its TRK
DAT_BEHIND = 1                       # a hit's line read in DAT, cycles after its TRK
DEMAND_WAIT = ROUND_TRIP + 2         # outstanding count of a demand read, mc_req to return routed
UPDATE_DELAY = 44                    # window close to the new degree at the candidate unit
PROBE_GAP = 1000.0 / CORE_NS         # drain and counter reads between the probe and policy phases

# SIZES
TRACK_DEPTH = 24
CANDIDATES = 16
SETS = 64
WAYS = 4
PAGE_LINES = 64
TOKENS_MAX = 8
FILL_LINES = 2

# BEST-OFFSET
BOP_MAGNITUDES = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36, 40, 45, 48, 50, 54, 60)
BOP_OFFSETS = [sign * m for m in BOP_MAGNITUDES for sign in (1, -1)]
BOP_TABLE = 64
BOP_KEY_BITS = 18
SCORE_MAX = 31
ROUND_MAX = 100
BAD_SCORE = 1

# SIGNATURE PATH
SIGNATURE_BITS = 12
CONF_ONE = 256
CONF_MIN = 64
COUNT_MAX = 15
SLOTS = 4
CHAINS = 2


def page_fold(page):
    value = 0
    for byte in range(5):
        value ^= (page >> (8 * byte)) & 0xFF
    return value


def page_sample(page):
    fold = page_fold(page)
    return (fold >> 4) ^ (fold & 0xF)


class BestOffset:
    def __init__(self):
        self.valid = [False] * BOP_TABLE
        self.tags = [0] * BOP_TABLE
        self.scores = [0] * len(BOP_OFFSETS)
        self.test = 0
        self.round = 0
        self.best = 0
        self.best_score = 0
        self.on = False
        self.offset = 0
        self.score = 0
        self.trained = 0
        self.phases = []            # (reads trained, offset, score) at each phase end

    @staticmethod
    def slot(key):
        return (key & 63) ^ ((key >> 6) & 63), key >> 6

    def train(self, line):
        self.trained += 1
        index = self.test
        self.test = (self.test + 1) % len(BOP_OFFSETS)
        key = (line - BOP_OFFSETS[index]) & ((1 << BOP_KEY_BITS) - 1)
        row, tag = self.slot(key)
        if self.valid[row] and self.tags[row] == tag:
            self.scores[index] += 1
            if self.scores[index] > self.best_score:
                self.best, self.best_score = index, self.scores[index]
        if index == len(BOP_OFFSETS) - 1:
            self.round += 1
        if self.best_score == SCORE_MAX or self.round == ROUND_MAX:
            self.on = self.best_score > BAD_SCORE
            self.offset = BOP_OFFSETS[self.best]
            self.score = self.best_score
            self.phases.append((self.trained, self.offset, self.score))
            self.scores = [0] * len(BOP_OFFSETS)
            self.round = self.best = self.best_score = 0
        row, tag = self.slot(line & ((1 << BOP_KEY_BITS) - 1))
        self.valid[row] = True
        self.tags[row] = tag


class SignaturePath:
    def __init__(self, sample):
        self.sample = sample
        self.signatures = {}
        self.patterns = [[[0, 0] for _ in range(SLOTS)] + [0] for _ in range(256)]
        self.chains = [None] * CHAINS
        self.recent = 0             # chain given the latest training
        self.kept = False
        self.replaced = False

    @staticmethod
    def pattern_row(signature):
        return (signature & 0xFF) ^ (signature >> 8)

    def sampled(self, page):
        return page_sample(page) < self.sample

    def learn(self, signature, delta):
        row = self.patterns[self.pattern_row(signature)]
        slots = row[:SLOTS]
        halve = row[SLOTS] == COUNT_MAX
        match = next((i for i, s in enumerate(slots) if s[1] and s[0] == delta), None)
        victim = min(range(SLOTS), key=lambda i: slots[i][1])
        if halve:
            for s in slots:
                s[1] >>= 1
        row[SLOTS] = (row[SLOTS] >> 1 if halve else row[SLOTS]) + 1
        if match is not None:
            slots[match][1] += 1
        else:
            slots[victim][0] = delta
            slots[victim][1] = 1

    def step(self, chain):
        # Returns the chain's next (offset, confidence, delta), or None when the step finds no delta, leaves the
        # page or falls below the threshold, which ends the chain.
        pattern = self.patterns[self.pattern_row(chain["signature"])]
        best = max(range(SLOTS), key=lambda i: (pattern[i][1], -i))
        delta, count = pattern[best]
        if count == 0:
            return None
        confidence = chain["confidence"] * (16 * count // pattern[SLOTS]) // 16
        offset = chain["reach"] + delta
        if confidence < CONF_MIN or not 0 <= offset < PAGE_LINES:
            return None
        return offset, confidence, delta

    def walk(self, index, depth):
        # Extends the chain to depth steps ahead of its base and returns the new proposals. The step beyond the
        # depth is taken and held, so it too can end the chain.
        chain = self.chains[index]
        proposals = []
        while True:
            step = self.step(chain)
            if step is None:
                self.chains[index] = None
                break
            if len(chain["path"]) >= depth:
                break
            offset, confidence, delta = step
            chain["confidence"] = confidence
            chain["reach"] = offset
            chain["path"].append(offset)
            chain["signature"] = ((chain["signature"] << 3) ^ (delta & 0x7F)) & ((1 << SIGNATURE_BITS) - 1)
            proposals.append(((chain["page"] << 6) | offset, confidence))
        return proposals

    def choose(self, page):
        # The chain on the page, else an idle chain, else the one not given the latest training.
        for index, chain in enumerate(self.chains):
            if chain is not None and chain["page"] == page:
                return index
        if None in self.chains:
            return self.chains.index(None)
        return 1 - self.recent

    def train(self, page, offset, depth):
        # Returns the lookahead proposals of chain self.recent as (line, confidence), nearest first. A training
        # on the chain's page that reads its base again or the first offset on its path keeps the chain, and any
        # other starts a new chain from the training.
        row = page_fold(page)
        tag = (page >> 8) & 0x1FFF
        entry = self.signatures.get(row)
        if entry is None or entry[0] != tag:
            self.signatures[row] = (tag, offset, 0)
            return []
        _, last, signature = entry
        delta = offset - last
        if delta:
            self.learn(signature, delta)
            signature = ((signature << 3) ^ (delta & 0x7F)) & ((1 << SIGNATURE_BITS) - 1)
        self.signatures[row] = (tag, offset, signature)
        # The tables train at degree 0, which clears both chains.
        if depth == 0:
            self.chains = [None] * CHAINS
            return []
        self.recent = self.choose(page)
        chain = self.chains[self.recent]
        self.kept = chain is not None and chain["page"] == page
        if self.kept and offset == chain["base"]:
            return []
        if self.kept and chain["path"] and offset == chain["path"][0]:
            chain["base"] = chain["path"].pop(0)
        else:
            self.kept = False
            self.replaced = chain is not None
            self.chains[self.recent] = {"page": page, "base": offset, "reach": offset, "path": [],
                                        "signature": signature, "confidence": CONF_ONE}
        return self.walk(self.recent, depth)


class Buffer:
    def __init__(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.used = [[False] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS

    def touch(self, index, way):
        bits = self.plru[index]
        bits = bits | 1 if way < 2 else bits & ~1
        if way < 2:
            bits = bits | 2 if way == 0 else bits & ~2
        else:
            bits = bits | 4 if way == 2 else bits & ~4
        self.plru[index] = bits

    def victim(self, index):
        for way in range(WAYS):
            if self.tags[index][way] is None:
                return way
        bits = self.plru[index]
        if bits & 1:
            return 2 + ((bits >> 2) & 1)
        return (bits >> 1) & 1

    def find(self, line):
        index = line % SETS
        for way in range(WAYS):
            if self.tags[index][way] == line // SETS:
                return index, way
        return None

    def hit(self, line):
        # Returns None on a miss, else whether this was the first hit on the line after its fill.
        place = self.find(line)
        if place is None:
            return None
        index, way = place
        first = self.used[index][way]
        self.used[index][way] = False
        self.touch(index, way)
        return first

    def fill(self, line):
        index = line % SETS
        way = self.victim(index)
        self.tags[index][way] = line // SETS
        self.used[index][way] = True
        self.touch(index, way)


class Window:
    def __init__(self):
        self.reads = self.hits = self.late = self.sent = self.lines = self.integral = 0


class PrefetchPath:
    def __init__(self, config, spp_sample=8, spp_on=True, limit=TRACK_DEPTH):
        self.config = config
        self.limit = limit
        self.spp_on = spp_on
        self.tuner = tuner.CapoTuner(config)
        self.bop = BestOffset()
        self.spp = SignaturePath(spp_sample)
        self.buffer = Buffer()
        self.degree = 0
        self.degree_due = []
        self.fraction = 0
        self.tokens = 0
        self.spp_last = [0] * CHAINS          # confidence of each chain's last proposal
        self.spp_last_page = [None] * CHAINS
        self.candidates = {}        # line: (send, filled), not yet sent
        self.prefetches = {}        # line: (sent, filled)
        self.demands = {}           # line: returned
        self.sends = []
        self.returns = []           # (due at the pins, line, prefetch)
        self.transfers = [(float("-inf"), False)] * 2   # the last two returns taken, (cycle, to the return register)
        self.fills = []             # (time, line, kept), the commit or the release of a dropped fill
        self.fill_free = [float("-inf")] * FILL_LINES
        self.fill_next = float("-inf")
        self.lookups = ([], [])     # TRK cycle and line of every read of the trace
        self.hit_reads = []         # TRK cycles of buffer hits
        self.window = Window()
        self.window_start = 0.0
        self.records = []
        self.trigger = {}           # candidate line: count of reads up to its trigger
        self.first_trigger = None   # that count for the first prefetch sent
        self.totals = {"reads": 0, "useful": 0, "late": 0, "sent": 0, "stream_reads": 0, "stream_served": 0,
                       "fill_drops": 0}

    # FILLS AND ENTRIES
    def advance(self, now):
        while self.sends and self.sends[0][0] <= now:
            _, line = heapq.heappop(self.sends)
            if line in self.candidates:
                send, filled = self.candidates.pop(line)
                self.prefetches[line] = (send, filled)
                if self.first_trigger is None:
                    self.first_trigger = self.trigger[line]
                heapq.heappush(self.returns, (send + ROUND_TRIP, line, True))
                self.window.sent += 1
                self.window.lines += 1
                self.totals["sent"] += 1
        while self.returns and self.returns[0][0] <= now:
            self.take(*heapq.heappop(self.returns))
        while self.fills and self.fills[0][0] <= now:
            _, line, kept = heapq.heappop(self.fills)
            if line in self.prefetches:
                del self.prefetches[line]
                if kept and self.buffer.find(line) is None:
                    self.buffer.fill(line)
        for line in [line for line, done in self.demands.items() if done <= now]:
            del self.demands[line]
        while self.degree_due and self.degree_due[0][0] <= now:
            self.degree = heapq.heappop(self.degree_due)[1]
            if self.degree == 0:
                self.tokens = self.fraction = 0

    # RETURN PORT AND FILL BUFFER
    def take(self, due, line, prefetch):
        # Returns are taken in the order they fall due, one a cycle. mc_rsp_ready is low for a cycle after one
        # that was taken while the return before it was routed to the return register.
        (earlier, to_ret), (last, _) = self.transfers
        taken = max(due, last + 1)
        if to_ret and last - earlier < 1.5 and taken - last < 1.5:
            taken = last + 2
        to_ret = not prefetch or not self.route(taken + 1, line)
        self.transfers = [self.transfers[1], (taken, to_ret)]

    def route(self, now, line):
        # A prefetch return takes a free fill line, else it goes to the return register, which releases its entry
        # in the next cycle, and the fill is dropped. One fill sequence runs at a time, and a line is free again
        # one cycle after its commit has been seen, or two when a dropped fill releases its entry in that cycle.
        sent = self.prefetches[line][0]
        free = [index for index, at in enumerate(self.fill_free) if at <= now]
        if not free:
            self.totals["fill_drops"] += 1
            self.prefetches[line] = (sent, now + 1)
            heapq.heappush(self.fills, (now + 1, line, False))
            self.fill_free = [at + 1 if abs(at - (now + 2)) < 0.5 else at for at in self.fill_free]
            return False
        start = max(now + FILL_START, self.fill_next)
        tag_read = start
        while self.meets(self.lookups[0], tag_read + RD_AHEAD):
            tag_read += 1
        line_write = tag_read + 1
        while self.meets(self.hit_reads, line_write - DAT_BEHIND):
            line_write += 1
        commit = line_write + 1
        while self.meets(self.lookups[0], commit + RD_AHEAD) or self.same_set(line, commit):
            commit += 1
        filled = commit + 1
        self.fill_next = filled
        self.fill_free[free[0]] = filled + 1
        self.prefetches[line] = (sent, filled)
        heapq.heappush(self.fills, (filled, line, True))
        return True

    # A fill step yields the tag port to the lookup of a read in RD and the line SRAMs to a hit read in DAT, and
    # the commit waits while a read of its set is in TAG or TRK.
    @staticmethod
    def meets(times, cycle):
        index = bisect.bisect_left(times, cycle - 0.5)
        return index < len(times) and times[index] < cycle + 0.5

    def same_set(self, line, cycle):
        times, lines = self.lookups
        first = bisect.bisect_left(times, cycle - 0.5)
        last = bisect.bisect_left(times, cycle + RD_AHEAD - 1 + 0.5)
        return any(lines[index] % SETS == line % SETS for index in range(first, last))

    def entries(self):
        return list(self.prefetches.values()) + list(self.candidates.values())

    def entries_busy(self, at):
        return sum(1 for sent, filled in self.entries() if sent <= at < filled)

    def entries_sent(self, at):
        return sum(1 for sent, _ in self.entries() if sent <= at < sent + SENT_SPAN)

    # CANDIDATES
    def offer(self, line, ready):
        # A candidate is discarded when its line is tracked, queued or buffered, and waits for a free
        # prefetch entry, for fewer than PF_LIMIT entries in state sent and for its turn at the controller
        # port. At PF_LIMIT 0 it is never sent and holds its queue place until a read cancels it.
        if (line in self.prefetches or line in self.candidates or line in self.demands
                or self.buffer.find(line) is not None):
            return
        if sum(1 for send, _ in self.candidates.values() if send > ready) >= CANDIDATES:
            return
        send = max([ready + SEND_DELAY] + [other + SEND_GAP for other, _ in self.entries()])
        while send < float("inf"):
            if self.entries_busy(send) >= TRACK_DEPTH:
                send = min(filled for sent, filled in self.entries() if filled > send)
            elif self.entries_sent(send) >= self.limit:
                send = min([sent + SENT_SPAN for sent, _ in self.entries() if sent + SENT_SPAN > send],
                           default=float("inf"))
            else:
                break
        self.candidates[line] = (send, send + ROUND_TRIP + FILL_DELAY)
        self.trigger[line] = self.totals["reads"]
        if send < float("inf"):
            heapq.heappush(self.sends, (send, line))

    def propose(self, line, now):
        page, offset = line >> 6, line & 63
        self.fraction += self.degree
        self.tokens = min(TOKENS_MAX, self.tokens + self.fraction // 4)
        self.fraction %= 4
        depth = (self.degree + 3) // 4
        sampled = self.spp_on and self.spp.sampled(page)
        proposals = self.spp.train(page, offset, depth) if sampled else []
        bop_on = self.bop.on
        self.bop.train(line)
        if self.degree == 0:
            return

        # Best-offset runs first, one cycle after training, and SPP's lookahead delivers later. A page is
        # left to SPP once a chain has proposed a line of it, while that chain's last confidence is at least the
        # trigger's score.
        stream_conf = self.bop.score << 3
        owned = sampled and any(last_page == page and last >= stream_conf
                                for last_page, last in zip(self.spp_last_page, self.spp_last))
        if bop_on and not owned:
            target = offset + self.bop.offset
            step = 0
            while self.tokens and 0 <= target < PAGE_LINES:
                self.tokens -= 1
                self.offer((page << 6) | target, now + BOP_DELAY + step)
                target += self.bop.offset
                step += 1
        for step, (candidate, confidence) in enumerate(proposals):
            self.spp_last[self.spp.recent] = confidence
            self.spp_last_page[self.spp.recent] = candidate >> 6
            if self.tokens:
                self.tokens -= 1
                delay = SPP_KEPT if self.spp.kept else SPP_DELAY + SPP_PENDING * self.spp.replaced
                self.offer(candidate, now + delay + SPP_STEP * step)

    # DEMAND READ AT TRK
    def read(self, line, now, stream):
        self.advance(now)
        self.totals["reads"] += 1
        self.totals["stream_reads"] += stream
        first = self.buffer.hit(line)
        if first is not None:
            self.hit_reads.append(now)
            self.window.hits += int(first)
            self.totals["useful"] += int(first)
            self.totals["stream_served"] += stream
        elif line in self.prefetches and self.prefetches[line][0] <= now:
            self.window.late += 1
            self.totals["late"] += 1
            self.totals["stream_served"] += stream
        else:
            self.candidates.pop(line, None)
            if line not in self.demands:
                heapq.heappush(self.returns, (now + DEMAND_WAIT, line, False))
            self.demands[line] = now + 1 + DEMAND_WAIT
            self.window.lines += 1
            self.window.integral += DEMAND_WAIT
        self.propose(line, now)
        self.window.reads += 1

    def close(self, now):
        w = self.window
        stats = tuner.Stats(reads=w.reads, cycles=int(now - self.window_start), writes=0, hits=w.hits, late=w.late,
                            sent=w.sent, lines=w.lines, stalls=0, integral=w.integral)
        record = self.tuner.close(stats)
        record["stats"] = stats
        self.records.append(record)
        heapq.heappush(self.degree_due, (now + UPDATE_DELAY, record["degree"]))
        self.window = Window()
        self.window_start = now


# TRACE
def read_trace(path):
    rows = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                value = int(text, 16)
                rows.append((value >> 56, (value >> 49) & 1, (value >> 47) & 3, value & ((1 << 46) - 1)))
    return rows


def schedule(rows, probe_reads=None):
    # TRK cycle of every read
    now = 0.0
    times = []
    for index, (gap, _, op, _) in enumerate(rows):
        if op != 0:
            raise ValueError(f"trace row {index}: only op 00 reads are modelled")
        if index == probe_reads:
            now += PROBE_GAP
        now += gap * LINK_NS / CORE_NS
        times.append(now)
    return times


def replay(path, window, probe_reads, limit=TRACK_DEPTH):
    config = tuner.Config(window=window)
    path_model = PrefetchPath(config, limit=limit)
    rows = read_trace(path)
    times = schedule(rows, probe_reads)
    path_model.lookups = (times, [row[3] for row in rows])
    totals_at_probe = None
    for index, ((_, stream, _, line), now) in enumerate(zip(rows, times)):
        if index == probe_reads:
            totals_at_probe = dict(path_model.totals)
        path_model.read(line, now, stream)
        if path_model.window.reads == tuner.window_length(window):
            path_model.close(now)
    policy = {name: value - totals_at_probe[name] for name, value in path_model.totals.items()}
    degrees = [record["degree"] for record in path_model.records[2:]]
    return policy, degrees, path_model


# The best-offset phase runs with SPP and the tuner off, so the degree is the DEGREE setting throughout and
# every prefetch is BOP's.
def replay_offset(path, degree, limit=TRACK_DEPTH):
    config = tuner.Config(degree=degree, tuner_en=0)
    path_model = PrefetchPath(config, spp_on=False, limit=limit)
    path_model.degree = path_model.tuner.output_degree()
    rows = read_trace(path)
    times = schedule(rows)
    path_model.lookups = (times, [row[3] for row in rows])
    for (_, stream, _, line), now in zip(rows, times):
        path_model.read(line, now, stream)
    path_model.advance(float("inf"))
    phases = path_model.bop.phases
    offset = next((phase[1] for phase in phases if phase[2] > BAD_SCORE), 0)
    figures = {"reads": path_model.totals["reads"], "switch_on": path_model.first_trigger or 0, "offset": offset,
               "sent": path_model.totals["sent"], "useful": path_model.totals["useful"],
               "late": path_model.totals["late"], "fill_drops": path_model.totals["fill_drops"]}
    return figures, phases


# FIGURES FILE
# One value a row in hex, as the testbench reads it with $readmemh.
FIGURES = ("reads", "sent", "useful", "late", "stream_reads", "stream_served")
OFFSET_FIGURES = (("reads", "reads"), ("switch_on", "reads up to the first prefetch's trigger"),
                  ("offset", "learned offset"), ("sent", "prefetches sent"), ("useful", "useful hits"),
                  ("late", "late hits"))


def figure_rows(policy, degrees, offset_figures=None):
    rows = [(policy[name], name) for name in FIGURES]
    rows += [(degree, f"degree after policy window {index + 1}") for index, degree in enumerate(degrees)]
    if offset_figures is not None:
        rows += [(offset_figures[name] & 0xFFFFFFFF, f"best-offset phase, {label}")
                 for name, label in OFFSET_FIGURES]
    return rows


def write_figures(path, traces, rows):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/prefetch.py from {' and '.join(traces)}. Do not edit.\n")
        for value, name in rows:
            handle.write(f"{value:08x}  // {name}\n")


def read_figures(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description="transaction-level model of the prefetch path on a read trace")
    parser.add_argument("trace")
    parser.add_argument("--window", type=int, default=128)
    parser.add_argument("--probe-reads", type=int, default=256)
    parser.add_argument("--offset-trace", help="trace of the best-offset phase, replayed with SPP and the tuner off")
    parser.add_argument("--offset-degree", type=int, default=16, help="DEGREE setting of that phase, Q4")
    parser.add_argument("--pf-limit", type=int, default=TRACK_DEPTH, help="PF_LIMIT setting of both phases")
    parser.add_argument("--out", help="write the figures file")
    parser.add_argument("--check", help="compare a figures file with the model")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    if not 0 <= args.pf_limit <= 31:
        parser.error("PF_LIMIT is a 5-bit field")
    policy, degrees, path_model = replay(args.trace, args.window, args.probe_reads, args.pf_limit)
    if args.verbose:
        for index, record in enumerate(path_model.records):
            s = record["stats"]
            print(f"window {index + 1}: reads {s.reads} cycles {s.cycles} useful {s.hits} late {s.late} "
                  f"sent {s.sent} lines {s.lines} state {record['state']} action {record['action']} "
                  f"explored {record['explored']} reward {record['reward']} degree {record['degree']}")
    accuracy = policy["useful"] / policy["sent"] if policy["sent"] else 0.0
    coverage = (policy["useful"] + policy["late"]) / policy["reads"]
    stream = policy["stream_served"] / policy["stream_reads"] if policy["stream_reads"] else 0.0
    print(f"model: {policy['reads']} reads, {policy['sent']} sent, {policy['useful']} useful, {policy['late']} late, "
          f"accuracy {accuracy:.3f}, coverage {coverage:.3f}, stream coverage {stream:.3f}, "
          f"{path_model.totals['fill_drops']} fill drops in the trace")
    print("model: degree after each policy window " + ",".join(str(d) for d in degrees))

    offset_figures = None
    traces = [args.trace]
    if args.offset_trace:
        offset_figures, phases = replay_offset(args.offset_trace, args.offset_degree, args.pf_limit)
        traces.append(args.offset_trace)
        if args.verbose:
            for reads, offset, score in phases:
                print(f"best offset: learning phase ends after {reads} reads, offset {offset}, score {score}")
        f = offset_figures
        accuracy = f["useful"] / f["sent"] if f["sent"] else 0.0
        print(f"model: best-offset phase {f['reads']} reads, on from read {f['switch_on']}, offset {f['offset']}, "
              f"{f['sent']} sent, {f['useful']} useful, {f['late']} late, accuracy {accuracy:.3f}, "
              f"{f['fill_drops']} fill drops")

    rows = figure_rows(policy, degrees, offset_figures)
    if args.out:
        write_figures(args.out, traces, rows)
    if args.check:
        found = read_figures(args.check)
        expected = [value for value, _ in rows]
        if found != expected:
            for (value, name), other in zip(rows, found + [None] * len(rows)):
                if other != value:
                    print(f"FAIL {args.check}: {name} is {other}, the model gives {value}")
            if len(found) != len(expected):
                print(f"FAIL {args.check}: {len(found)} values, the model gives {len(expected)}")
            return 1
        print(f"PASS {args.check} holds the model's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
