diff --git a/model/lines.py b/model/lines.py
index f3504be..fb82aa0 100644
--- a/model/lines.py
+++ b/model/lines.py
@@ -21,6 +21,7 @@ class Track:
         self.ordered = defaultdict(int)
         self.holder = None
         self.reserved = 0
+        self.limit = DEPTH
 
     # SMALL FUNCTIONS
     def allocate(self, table):
@@ -112,6 +113,8 @@ class Track:
             raise Violation("promotion is not at the candidate head")
         if any(e.get("state") == "queued" for e in self.demand.values()):
             raise Violation("promotion ahead of a queued demand")
+        if sum(1 for e in self.prefetch.values() if e["state"] == "sent") >= self.limit:
+            raise Violation("promotion with PF_LIMIT entries sent")
         self.candidates.pop(0)
         p = self.allocate(self.prefetch)
         self.prefetch[p] = {"line": line, "state": "sent", "void": False}
@@ -221,6 +224,10 @@ class Track:
             outcome += self.free_prefetch(parent[1])
         return " ".join(outcome)
 
+    def set_limit(self, value):
+        self.limit = value
+        return f"limit {value}"
+
     def reset(self):
         for entry in self.demand.values():
             if entry["kind"] == "read":
@@ -253,6 +260,8 @@ def run(path):
                 outcome = track.answer(int(args[0][1:]))
             elif verb == "reset":
                 outcome = track.reset()
+            elif verb == "limit":
+                outcome = track.set_limit(int(args[0]))
             else:
                 raise Violation(f"unknown event {verb}")
         except Violation as error:
diff --git a/model/prefetch.py b/model/prefetch.py
index 0908df3..f0e2990 100644
--- a/model/prefetch.py
+++ b/model/prefetch.py
@@ -18,6 +18,7 @@ SPP_DELAY = 11                       # training queue, both table steps, first l
 SPP_STEP = 5                         # one more lookahead step
 SEND_DELAY = 6                       # TRK slot, buffer check (tag slot, compare), queue head, mc_req load, acceptance
 FILL_DELAY = 1 + 5                   # acceptance, then pin register, routing and the three fill steps
+SENT_SPAN = ROUND_TRIP + 1           # state sent, acceptance to the return routed
 DEMAND_WAIT = ROUND_TRIP + 2         # outstanding count of a demand read, mc_req to return routed
 UPDATE_DELAY = 44                    # window close to the new degree at the candidate unit
 PROBE_GAP = 1000.0 / CORE_NS         # drain and counter reads between the probe and policy phases
@@ -218,8 +219,9 @@ class Window:
 
 
 class PrefetchPath:
-    def __init__(self, config, spp_sample=8, spp_on=True):
+    def __init__(self, config, spp_sample=8, spp_on=True, limit=TRACK_DEPTH):
         self.config = config
+        self.limit = limit
         self.spp_on = spp_on
         self.tuner = tuner.CapoTuner(config)
         self.bop = BestOffset()
@@ -274,21 +276,32 @@ class PrefetchPath:
     def entries_busy(self, at):
         return sum(1 for sent, filled in self.entries() if sent <= at < filled)
 
+    def entries_sent(self, at):
+        return sum(1 for sent, _ in self.entries() if sent <= at < sent + SENT_SPAN)
+
     # CANDIDATES
     def offer(self, line, ready):
         # A candidate is discarded when its line is tracked, queued or buffered, and waits for a free
-        # prefetch entry and its turn at the controller port.
+        # prefetch entry, for fewer than PF_LIMIT entries in state sent and for its turn at the controller
+        # port. At PF_LIMIT 0 it is never sent and holds its queue place until a read cancels it.
         if (line in self.prefetches or line in self.candidates or line in self.demands
                 or self.buffer.find(line) is not None):
             return
         if sum(1 for send, _ in self.candidates.values() if send > ready) >= CANDIDATES:
             return
         send = max([ready + SEND_DELAY] + [other + 1 for other, _ in self.entries()])
-        while self.entries_busy(send) >= TRACK_DEPTH:
-            send = min(filled for sent, filled in self.entries() if filled > send)
+        while send < float("inf"):
+            if self.entries_busy(send) >= TRACK_DEPTH:
+                send = min(filled for sent, filled in self.entries() if filled > send)
+            elif self.entries_sent(send) >= self.limit:
+                send = min([sent + SENT_SPAN for sent, _ in self.entries() if sent + SENT_SPAN > send],
+                           default=float("inf"))
+            else:
+                break
         self.candidates[line] = (send, send + ROUND_TRIP + FILL_DELAY)
         self.trigger[line] = self.totals["reads"]
-        heapq.heappush(self.sends, (send, line))
+        if send < float("inf"):
+            heapq.heappush(self.sends, (send, line))
 
     def propose(self, line, now):
         page, offset = line >> 6, line & 63
@@ -366,9 +379,9 @@ def read_trace(path):
     return rows
 
 
-def replay(path, window, probe_reads):
+def replay(path, window, probe_reads, limit=TRACK_DEPTH):
     config = tuner.Config(window=window)
-    path_model = PrefetchPath(config)
+    path_model = PrefetchPath(config, limit=limit)
     now = 0.0
     totals_at_probe = None
     for index, (gap, stream, op, line) in enumerate(read_trace(path)):
@@ -388,9 +401,9 @@ def replay(path, window, probe_reads):
 
 # The best-offset phase runs with SPP and the tuner off, so the degree is the DEGREE setting throughout and
 # every prefetch is BOP's.
-def replay_offset(path, degree):
+def replay_offset(path, degree, limit=TRACK_DEPTH):
     config = tuner.Config(degree=degree, tuner_en=0)
-    path_model = PrefetchPath(config, spp_on=False)
+    path_model = PrefetchPath(config, spp_on=False, limit=limit)
     path_model.degree = path_model.tuner.output_degree()
     now = 0.0
     for index, (gap, stream, op, line) in enumerate(read_trace(path)):
@@ -448,12 +461,15 @@ def main():
     parser.add_argument("--probe-reads", type=int, default=256)
     parser.add_argument("--offset-trace", help="trace of the best-offset phase, replayed with SPP and the tuner off")
     parser.add_argument("--offset-degree", type=int, default=16, help="DEGREE setting of that phase, Q4")
+    parser.add_argument("--pf-limit", type=int, default=TRACK_DEPTH, help="PF_LIMIT setting of both phases")
     parser.add_argument("--out", help="write the figures file")
     parser.add_argument("--check", help="compare a figures file with the model")
     parser.add_argument("-v", "--verbose", action="store_true")
     args = parser.parse_args()
 
-    policy, degrees, records = replay(args.trace, args.window, args.probe_reads)
+    if not 0 <= args.pf_limit <= 31:
+        parser.error("PF_LIMIT is a 5-bit field")
+    policy, degrees, records = replay(args.trace, args.window, args.probe_reads, args.pf_limit)
     if args.verbose:
         for index, record in enumerate(records):
             s = record["stats"]
@@ -470,7 +486,7 @@ def main():
     offset_figures = None
     traces = [args.trace]
     if args.offset_trace:
-        offset_figures, phases = replay_offset(args.offset_trace, args.offset_degree)
+        offset_figures, phases = replay_offset(args.offset_trace, args.offset_degree, args.pf_limit)
         traces.append(args.offset_trace)
         if args.verbose:
             for reads, offset, score in phases:
