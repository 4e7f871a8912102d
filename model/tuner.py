#!/usr/bin/env python3
import argparse
import sys

# ACTIONS AND DEGREE RANGES (Q4)
LOW = 0
MODERATE = 1
AGGRESSIVE = 2
DEGREE_MAX = 32
EXPLORE_DEGREE = 4

# WINDOW KINDS
WARMUP = 0
MEASURE = 1
POLICY = 2
OFF = 3

# FIXED-POINT CONSTANTS
Q_MIN = -32768
Q_MAX = 32767
EPSILON_START = 1677722   # 0.10 in units of 2^-24
EPSILON_FLOOR = 167772    # 0.01
LAT_WEIGHT = 1440         # 0.35 x 4096, as 45/128
LAT_LIMIT = 1440
USE_WEIGHT = 19           # 0.15 as 19/128
WASTE_WEIGHT = 5          # 0.04 as 5/128
LOAD_WEIGHT = 19          # 0.15 as 19/128
WRITE_WEIGHT = 13         # 0.10 as 13/128
COST_LIMIT = 1024
PROBE_PERIOD = 32
SEED_DEFAULT = 0xACE1


def window_length(setting):
    return min(4096, max(64, setting))


def divide(numerator, denominator, bits):
    # Restoring divider with a saturating quotient of the given width.
    if (numerator >> bits) >= denominator:
        return (1 << bits) - 1
    return numerator // denominator


def signed_scale(value, shifts, subtract=()):
    # Constant product on the magnitude, so that rounding is toward zero.
    magnitude = abs(value)
    total = sum(magnitude >> s for s in shifts) - sum(magnitude >> s for s in subtract)
    return -total if value < 0 else total


def gamma(value):
    return signed_scale(value, (0, 6, 7), (3,))


def alpha(value):
    return signed_scale(value, (4, 5, 8, 9))


def ema(value):
    return signed_scale(value, (3, 4, 7, 8))


def lfsr_step(state):
    bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (state >> 1) | (bit << 15)


def lfsr_draw(state):
    for _ in range(16):
        state = lfsr_step(state)
    return state


def quarters(numerator_scaled, denominator):
    # Count of the thresholds 1/4 .. 4/4 that the ratio reaches.
    return sum(1 for k in (1, 2, 3, 4) if numerator_scaled >= k * denominator)


class Stats:
    FIELDS = ("reads", "cycles", "writes", "hits", "late", "sent", "lines", "stalls", "integral")

    def __init__(self, **values):
        for name in self.FIELDS:
            setattr(self, name, values.get(name, 0))

    def check(self):
        busy = self.lines + self.stalls
        for name in ("writes", "sent"):
            if getattr(self, name) > self.cycles:
                raise ValueError(f"{name} exceeds cycles")
        if busy > self.cycles or self.reads > self.cycles:
            raise ValueError("more events than cycles")
        if self.hits + self.late > self.reads:
            raise ValueError("useful prefetches exceed demand reads")
        if self.integral > 63 * self.cycles:
            raise ValueError("outstanding count above 63")
        if self.cycles >= (1 << 20):
            raise ValueError("cycle counter saturates")

    def values(self):
        return [getattr(self, name) for name in self.FIELDS]


class Config:
    FIELDS = ("window", "explore", "seed", "degree", "tuner_en", "prefetch_en")

    def __init__(self, window=512, explore=8, seed=SEED_DEFAULT, degree=16, tuner_en=1, prefetch_en=1):
        self.window = window
        self.explore = explore
        self.seed = seed
        self.degree = degree
        self.tuner_en = tuner_en
        self.prefetch_en = prefetch_en

    def values(self):
        return [getattr(self, name) for name in self.FIELDS]


class CapoTuner:
    def __init__(self, config):
        self.config = config
        self.table = [[0, 0, 0] for _ in range(128)]
        self.phase = 0
        self.degree = 0
        self.pending_degree = 0
        self.chain_valid = False
        self.state_prev = 0
        self.action_prev = 0
        self.zero_run = 0
        self.epsilon = EPSILON_START
        self.lfsr = config.seed if config.seed else SEED_DEFAULT
        self.baseline = 0
        self.baseline_valid = False
        self.windows = 0
        self.q_row = [0, 0, 0]
        self.q_new = 0

    def enabled(self):
        return self.config.tuner_en and self.config.prefetch_en

    def output_degree(self):
        if not self.config.prefetch_en:
            return 0
        if not self.config.tuner_en:
            return min(self.config.degree, DEGREE_MAX)
        return self.degree

    # STATISTICS TO STATE
    def latency(self, s):
        return divide(s.integral << 4, s.reads, 16)

    def encode(self, s):
        degree = self.degree
        if degree == 0:
            band = 0
        elif degree <= 4:
            band = 1
        elif degree <= 12:
            band = 2
        else:
            band = 3
        if s.sent == 0:
            accuracy = 0
        elif 8 * s.hits < 3 * s.sent:
            accuracy = 1
        elif 4 * s.hits < 3 * s.sent:
            accuracy = 2
        else:
            accuracy = 3
        coverage = int(4 * (s.hits + s.late) >= s.reads)
        front = int(16 * s.reads >= 7 * s.cycles)
        occupancy = quarters(4 * (s.lines + s.stalls), s.cycles)
        back = int(occupancy >= 3)
        state = (band << 5) | (accuracy << 3) | (coverage << 2) | (front << 1) | back
        return state, occupancy

    # REWARD, Q12
    def reward(self, s, latency, occupancy):
        if self.baseline_valid and self.baseline > 0:
            difference = self.baseline - latency
            gain = min(LAT_LIMIT, divide(abs(difference) * LAT_WEIGHT, self.baseline, 11))
            reward_latency = -gain if difference < 0 else gain
        else:
            reward_latency = 0
        useful = s.hits + s.late
        waste = max(0, s.sent - useful)
        usefulness = USE_WEIGHT * useful - WASTE_WEIGHT * waste
        magnitude = divide(abs(usefulness) << 5, s.reads, 11)
        reward_use = -magnitude if usefulness < 0 else magnitude
        write_rate = quarters(8 * s.writes, s.cycles)
        weight = LOAD_WEIGHT * occupancy + WRITE_WEIGHT * write_rate
        cost = min(COST_LIMIT, divide((s.sent * weight) << 3, s.cycles, 11))
        return reward_latency + reward_use - cost, (reward_latency, reward_use, cost)

    # ACTION AND DEGREE
    def greedy(self, q):
        if q[MODERATE] >= q[LOW] and q[MODERATE] >= q[AGGRESSIVE]:
            return MODERATE
        if q[LOW] >= q[AGGRESSIVE]:
            return LOW
        return AGGRESSIVE

    def refine(self, q, action):
        others = [q[a] for a in (LOW, MODERATE, AGGRESSIVE) if a != action]
        runner_up = max(others)
        margin = q[action] - runner_up
        if margin <= 0:
            confidence = 0
        else:
            confidence = divide(margin << 4, abs(q[action]) + abs(runner_up), 5)
        if action == LOW:
            return confidence >> 2, confidence
        if action == MODERATE:
            return 8 + (confidence >> 2), confidence
        return 16 + confidence, confidence

    # WINDOW END
    def close(self, s):
        s.check()
        self.windows = (self.windows + 1) & 0xFFFF
        record = {"kind": OFF, "state": -1, "action": -1, "q": [-1, -1, -1], "updated": 0, "q_new": 0,
                  "latency": -1, "micro_explore": 0, "explored": 0, "reward": None}
        if not self.enabled():
            self.phase = 0
            self.degree = 0
            self.chain_valid = False
            self.zero_run = 0
            return self.finish(record)

        latency = self.latency(s)
        record["latency"] = latency
        if self.phase == 0:
            record["kind"] = WARMUP
            self.phase = 1
            self.degree = 0
            return self.finish(record)

        if self.phase == 1:
            record["kind"] = MEASURE
            if self.baseline_valid:
                self.baseline += ema(latency - self.baseline)
            else:
                self.baseline = latency
                self.baseline_valid = True
            self.degree = self.pending_degree if self.chain_valid else min(self.config.degree, DEGREE_MAX)
            self.phase = 2
            return self.finish(record)

        record["kind"] = POLICY
        state, occupancy = self.encode(s)
        reward, parts = self.reward(s, latency, occupancy)
        q = list(self.table[state])

        draw_explore = lfsr_draw(self.lfsr)
        draw_action = lfsr_draw(draw_explore)
        self.lfsr = draw_action
        explore = draw_explore < (self.epsilon >> 8)
        if explore:
            sample = draw_action & 0xFF
            action = LOW if sample < 85 else (MODERATE if sample < 170 else AGGRESSIVE)
        else:
            action = self.greedy(q)
        next_degree, _ = self.refine(q, action)

        self.zero_run = min(63, self.zero_run + 1) if self.degree == 0 else 0
        if self.config.explore and self.zero_run >= self.config.explore and next_degree == 0:
            next_degree = EXPLORE_DEGREE
            record["micro_explore"] = 1

        decayed = self.epsilon - (self.epsilon >> 10) - (self.epsilon >> 16) - (self.epsilon >> 17)
        self.epsilon = max(EPSILON_FLOOR, decayed)

        if self.chain_valid:
            row = self.table[self.state_prev]
            old = row[self.action_prev]
            delta = reward + gamma(q[action]) - old
            new = max(Q_MIN, min(Q_MAX, old + alpha(delta)))
            row[self.action_prev] = new
            record["updated"] = 1
            record["q_new"] = new

        self.state_prev = state
        self.action_prev = action
        self.chain_valid = True
        if self.phase == PROBE_PERIOD - 1:
            self.pending_degree = next_degree
            self.degree = 0
            self.phase = 0
        else:
            self.degree = next_degree
            self.phase += 1

        record.update(state=state, action=action, q=q, explored=int(explore), reward=(reward, parts))
        return self.finish(record)

    def finish(self, record):
        record["baseline"] = self.baseline
        record["degree"] = self.output_degree()
        record["windows"] = self.windows
        return record


# VECTOR FILES
def format_window(stats, record):
    fields = ["win"] + stats.values()
    fields += [record["kind"], record["state"], record["action"]] + record["q"]
    fields += [record["updated"], record["q_new"], record["baseline"], record["degree"], record["windows"]]
    return " ".join(str(v) for v in fields)


def read_vectors(path):
    config = None
    windows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cfg":
                config = Config(*[int(w, 0) for w in words[1:7]])
            elif words[0] == "win":
                numbers = [int(w) for w in words[1:]]
                stats = Stats(**dict(zip(Stats.FIELDS, numbers[:9])))
                windows.append((stats, numbers[9:]))
    return config, windows


def main():
    parser = argparse.ArgumentParser(description="CapoTuner window-end reference model")
    parser.add_argument("vectors", nargs="+", help="vector files (cfg and win lines)")
    parser.add_argument("--check", action="store_true", help="compare with the expected fields in the files")
    args = parser.parse_args()
    failures = 0
    for path in args.vectors:
        config, windows = read_vectors(path)
        tuner = CapoTuner(config)
        for index, (stats, expected) in enumerate(windows):
            line = format_window(stats, tuner.close(stats))
            if not args.check:
                print(line)
            elif [int(w) for w in line.split()[10:]] != expected:
                failures += 1
                print(f"{path}: window {index} differs: {line}")
    if args.check:
        print(f"{failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
