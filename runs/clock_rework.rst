Clock tree rework for release 1.2
=================================

Release 1.1 missed register skew on ``core_clk`` (94.2 ps at SS) and
``ctl_clk`` (85.8 ps), core insertion delay (369.2 ps against 350) and
``tst_clk`` skew in shift mode (163.1 ps). We read the clock stage of run
full-717e92d, a clean build of the release's flow, register by register.

What sets the skew
------------------

At the clock stage, after the leaf skew step and repair, 12,656 core
registers lie between 313.0 and 406.9 ps at SS on the placement estimate,
but only eight of them lie outside 324 to 385 ps: three early ones on two
leaf nets above the line SRAMs and five late ones in the south-west corner.
The late ones are clocked through a path that runs from the root mux on the
west edge to the register tree's root at (153, 69) um, back west through
four levels of BUFx12 and then through two repair buffers on a 100 um wire.

``ctl_clk`` has two groups of registers, about 470 by the AXI port on the
west edge and about 105 (``cfg_*`` and ``axi_rdata``) at x = 140 to 160 um.
The tree's root stands between them at (79, 86) um. Its skew of 87.7 ps is
set by four clock gates by the port, two of them 40 ps early and two 30 ps
late. The registers behind the leaf buffers of both groups lie within
380 to 400 ps.

The leaf skew step moves a unit toward the median only onto nets of at most
nine loads within 30 um. The right nets for those gates had twelve loads,
and for the core outliers there was none within reach.

Latencies from the placement estimate, global routing and extraction
----------------------------------------------------------------------

Register latencies at SS (least to most, and their spread, in ps) on run
full-717e92d, from the clock stage's placement estimate (clock nets at the
platform's M5 values), from a global route of the clock-stage database and
from the flow's extraction of the final database. The divider flop is left
out as in the own skew script.

=========  =======================  =======================  =======================
domain     clock stage, estimate    global route             extracted
=========  =======================  =======================  =======================
core_clk   313.0 to 406.9 (93.9)    303.7 to 392.3 (88.6)    275.0 to 369.2 (94.2)
ctl_clk    330.8 to 418.5 (87.7)    338.2 to 427.4 (89.2)    322.2 to 408.0 (85.8)
lnk_clk    275.1 to 353.4 (78.3)    282.9 to 363.2 (80.3)    235.7 to 311.1 (75.4)
tst_clk    249.0 to 435.0 (186.0)   256.1 to 412.6 (156.5)   232.5 to 395.6 (163.1)
=========  =======================  =======================  =======================

The spread is within 5 ps across the three for each functional domain, so
the clock stage can judge skew on its own estimate. The latencies themselves
fall by 10 to 40 ps from the estimate to the extraction, because the router
puts clock nets on M4 to M7 and the estimate uses M5 throughout. So the core
insertion delay of 369.2 ps on the routed block stood at 406.9 ps at the
clock stage. The skew step was therefore left on the placement estimate.

Trials
------

Figures at SS on the placement estimate after the hold sessions, and after a
global route of that database, in ps:

==============  ===============================  ======================  ======================
run             flow                             clock stage             global route
==============  ===============================  ======================  ======================
full-717e92d    release 1.1                      93.9 / 87.7 / 78.3      88.6 / 89.2 / 80.3
cts-a8d1241     skew step with 13 loads, 40 um   92.0 / 93.4 / 80.5      .
cts-0008f70     first extreme-unit pass          81.7 / 58.2 / 58.2      73.2 / 62.3 / 58.4
route-ebe15a1   release 1.2's flow               .                       74.3 / 56.7 / 61.6
==============  ===============================  ======================  ======================

The columns give core, ctl and lnk register skew. Run cts-a8d1241 was read
before its hold sessions. In run cts-0008f70 the pass kept three moves in
each domain (core 94.3 to 82.4, ctl 87.5 to 60.4, lnk 78.3 to 50.2 ps as it
ran). Its acceptance then asked for the domain's spread to shrink, which a
unit that shares its edge with another cannot do. Release 1.2 keeps a move
where the unit comes nearer the median and the range does not widen. On the
clock-stage database of run cts-a8d1241 that took core from 91.9 to 53.0 ps
in 30 moves, ctl from 93.5 to 83.1 in 4 and lnk from 80.5 to 80.1 in 5
(scratch test of the pass alone on 1 thread). In the flow of runs
full-6f2278b and route-ebe15a1 it took core from 94.3 to 82.6 ps in 9 moves,
ctl from 87.5 to 53.8 in 5 and lnk from 78.3 to 50.3 in 7. None of the runs
used the BUFx4 in front of an early unit. The routed and extracted run of
the pass is at the end of this record.

Core insertion stays over 350 ps. At the global route of run cts-0008f70 the
latest core register stood at 388.6 ps against 392.3 in run full-717e92d, so
the pass moves the early end more than the late one. The late end is the
depth of the tree below the register root at (153, 69) um, which the
builder reaches from the root mux on the west edge, and the pin move that
would shorten it was not tried.

- A repeater at the middle of each root net (a BUFx16f halfway between the
  root buffer and its loads, scratch test on the clock-stage database of run
  full-717e92d) moved core latencies by -3 ps and ctl by +10 ps. The trunk's
  delay is in the root buffer and the tree's first levels, not in the wire.
- The leaf skew step with up to 13 loads on a target net, 40 um of reach and
  three rounds (run cts-a8d1241) gave core 92.0, ctl 93.4 and lnk 80.5 ps at
  the clock stage, no better than the release's step. It moved 931 core
  units, and the moves make new outliers.
- A last pass on the extreme units (``flow/cts_extremes.tcl``, run
  cts-0008f70) moves the earliest or latest unit onto the tree net within
  50 um that brings it nearest the median, times the move at once and keeps
  it only if the unit comes nearer and the domain's range does not widen. An
  early unit with no such net gets a BUFx4 in front of it.

``tst_clk``
-----------

In shift mode ``tst_clk`` enters the core and lnk root muxes on their test
legs, and the ctl mux takes it from the core root, so the ctl tree skips the
divider. At the clock stage of run full-717e92d the lnk and ctl trees took
it 92 ps before the core tree. ``flow/tst_balance.tcl`` puts delay cells on
the lnk and ctl test legs, which carry a clock only in shift mode, so that
the spread over all registers in shift equals the core tree's own.

==========================  ======================  ======================
run                         clock stage             global route
==========================  ======================  ======================
full-717e92d                249.0 to 435.0 (186.0)  256.1 to 412.6 (156.5)
cts-0008f70, legs balanced  353.9 to 435.7 (81.8)   344.8 to 442.7 (97.9)
==========================  ======================  ======================

The step aimed 104 ps on the lnk leg and 92 ps on the ctl leg and put in two
delay cells on each (101.8 and 97.0 ps). The shift session at FF then took
1,126 buffers against 4,193 in run full-717e92d.

Routed result
-------------

Run full-a0a95d2 (``runs/full_a0a95d2.rst``), the release 1.2 run of
record, read by ``make metrics`` on its extraction, at SS (earliest to
latest register, and the spread), in ps:

=========  ==========================  ==========================
domain     release 1.1, full-26d258c   release 1.2, full-a0a95d2
=========  ==========================  ==========================
core_clk   275.0 to 369.2 (94.2)       280.7 to 364.1 (83.4)
ctl_clk    322.2 to 408.0 (85.8)       331.6 to 381.8 (50.2)
lnk_clk    235.7 to 311.1 (75.4)       237.6 to 294.3 (56.7)
tst_clk    232.5 to 395.6 (163.1)      308.5 to 406.9 (98.4)
=========  ==========================  ==========================

The ctl and lnk domains meet 80 ps. Core misses by 3.4 ps at SS and meets at
TT (70.1 ps). Its latest register, ``dm_sent[7]``, and the insertion delay
(364.1 ps against 350) are still set by the deep south-west end of the
register tree. ``tst_clk`` in shift spreads 98.4 ps, against 81.9 ps on the clock stage's
estimate. Sign-off failed one clock item that release 1.1 met: register clock
pin slew at TT is 61.1 ps on 3 pins, all three behind one ICGx5 that
drives its registers directly.
