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

Clock pin slew behind clock gates
---------------------------------

Release 1.2 failed the sign-off item on register clock pin slew at TT (61.1
ps on 3 pins, run full-a0a95d2). An own read of every clock driver of that
run's routed block at TT, with sign-off's TT extraction, by the number of
registers that a clock gate drives directly:

=========  =====  ==================  =============
registers  gates  worst pin slew, ps  gates over 40
=========  =====  ==================  =============
1 to 4     233    21.5                0
5 to 8     411    26.0                0
9 to 12    469    30.5                0
13 to 15   20     31.9                0
16         199    61.1                16
=========  =====  ==================  =============

Every pin over 40 ps sat behind a gate of 16 registers (16 gates, among them
two ICGx8DC that the slew step had upsized, at 58.2 and 57.8 ps). The worst
gate, ``_112529_``, read 52.1 ps at SS on the clock stage's placement
estimate, under the step's 58 ps threshold, and the estimate did not change
when the clock wire layer was set to M2, M3, M4 or M5 or left at the
platform's value. The step cannot find such a net, so the cause was removed
in the clock gate split instead: a gate now takes at most 12 registers
(``flow/pre_cts.tcl``), which added 219 clones (1,287 against 1,068). On
the routed database of run full-a2e5f9d (before its hold ECO, with the
flow's extraction) the worst register clock pin slew at TT was 54.1 ps, on
a lnk leaf buffer, and no clock gate drove a pin over 45 ps. That run
stopped in the hold ECO (``runs/full_a2e5f9d.rst``), so sign-off has not
judged it.

Late south-west subtree
-----------------------

On the extracted block of run full-a0a95d2, 4 core registers lie above
356.3 ps at SS and set the skew (without them it would be 75.6 ps), and all
88 core registers later than 340 ps sit in the south-west corner, on leaf
buffers 307 to 321 of one subtree. The clock path to the latest,
``dm_sent[7]`` (364.1 ps), runs from the root buffer through seven BUFx12
levels; below the fifth level it takes a 16.5 ps wire to a BUFx12 that
drives 29.7 fF in 36.0 ps, a 13.2 ps wire to a repair buffer (BUFx16f) and
the leaf buffer, 115 ps from the fourth level's output against 46 ps on the
path to the earliest register.

The same four registers were the latest on the clock-stage estimate of run
full-a2e5f9d (407.7 ps at SS, 24 ps after the next), so the estimate saw
them, and the extreme-unit pass picked them first. For each, the best net
within reach was a level-five net 44 um away or the subtree's own upper net;
its move broke the clock slew limit on the estimate or made the range wider,
the move was taken back, and the unit was not tried again. No core move was
kept (84.7 ps at the clock stage).

Two remedies were tried on that run's clock-stage database, with the pass
alone on the core domain (scratch runs, placement estimate at SS, every
move timed on a new estimate):

- Upsizing the drivers above a late unit that cannot move. The subtree's
  BUFx12 at the second level to BUFx16f took the latest register from 407.0
  to 402.4 ps, the leaf buffer from BUFx8 to BUFx12 from 407.0 to 406.5 ps,
  and the repair buffer from BUFx16f to BUFx24 made it later (406.5 to
  412.1 ps). The resizer's own cell swap without a new estimate read 8.1 and
  33.4 ps of gain on the last two, because the swapped nets lost their
  parasitics. This was not taken into the flow: the late end is set by the
  subtree's wires, not its drivers.
- Trying the three best nets in turn. The second net took each of the four
  late registers (onto ``clknet_leaf_303_core_ck_regs`` and the leaf net of
  the clock gate tree beside them), and the pass then moved the earliest
  units. In 10 picks and 25 trials the core range went from 322.9 to 407.0
  ps (84.0) to 325.5 to 383.2 ps (57.7) on the estimate. This is in the flow
  from commit ff9fb31 (``flow/cts_extremes.tcl``), with at most 40 trials a
  domain, since each trial takes about a minute. It has not been routed yet.

``tst_clk`` after routing
-------------------------

From the clock stage's report after the test-leg delay cells to the routed
extraction, shift latencies at SS moved as follows (earliest and latest
register of each tree, in ps):

=========  ======================  ======================
tree       full-a0a95d2            full-a2e5f9d
=========  ======================  ======================
core       -35.4, -33.9            -31.5, -28.2
lnk        -5.8, -8.9              -6.3, -3.8
ctl        +3.3, +1.7              -3.1, -0.8
=========  ======================  ======================

The test legs are balanced on the estimate, so the lnk and ctl trees ended
7 to 15 ps above the core tree's range on the routed blocks, and
``tst_clk`` skew came out at 98.4 and 95.3 ps against the core tree's own
83.4 and 87.4 ps. From commit ff9fb31, ``flow/tst_balance.tcl`` aims the
legs on ranges moved by each tree's mean movement (core -32.3, lnk -6.2,
ctl +0.3 ps) and, among equal spreads, puts each tree's range nearest the
middle of the whole. A scratch clock stage of the same placement, with the
first movement figures (run full-a0a95d2 alone), aimed 88 ps on the lnk leg
and 68 on the ctl leg (92.1 and 78.3 ps put in). With the mean movement its
estimate gives core 308.8 to 392.8, lnk 340.3 to 386.9 and ctl 334.8 to
386.8 ps, both trees inside the core tree's range. ``tst_clk`` skew then
follows the core tree's own spread.

Release 1.3
-----------

Run full-233e33c (``runs/full_233e33c.rst``) is the first full run with the
gate split at 12 registers, the three-net extreme-unit pass and the aimed
test legs. On the placement estimate at SS the pass took core from 84.7 to
59.0 ps in 15 moves (run full-a2e5f9d: no move kept), lnk from 56.9 to 52.3
and ctl from 87.5 to 46.2. The legs were aimed at 76 ps (lnk) and 64 ps
(ctl) and got 92.1 and 78.3 ps, the same cells as the scratch stage above.
After them the estimate gave core 342.4 to 401.3, lnk 345.4 to 398.1 and ctl
334.5 to 380.7 ps in shift (66.9 ps spread).

On the final database with the flow's extraction (``make metrics``), core
skew is 67.2 ps and core insertion 351.3 ps at SS (83.4 and 364.1 in
release 1.2), and clock pin slew at TT 53.0 ps (sign-off). ``tst_clk`` skew
in shift is 82.7 ps at SS, 15.5 ps over the core domain's spread in func, so the
aimed legs did not bring it down to that spread. The trees' routed shift
ranges were not read one by one on this run. Moved by the mean routed
movement that aimed the legs (core -32.3, lnk -6.2, ctl +0.3 ps), the
estimate after the legs predicts core 310.1 to 369.0, lnk 339.2 to 391.9 and
ctl 334.8 to 381.0 ps, a spread of 81.8 ps, against the 82.7 ps measured. So
the lnk and ctl legs' overshoot (16.1 and 14.3 ps) would account for the
excess.

From the commit after this run, ``flow/tst_balance.tcl`` takes the last
delay cell out again where it overshoots by more than it was to add. Run on
this run's clock-stage database (``4_1_cts.odb``, scratch folder, about 2.5
minutes) it ended the legs at 72.0 ps (lnk, aim 76) and 58.8 ps (ctl, aim
64), one cell each, and with the same movement predicts core 310.1 to 369.0,
lnk 321.5 to 374.2 and ctl 317.3 to 363.5 ps, a spread of 64.1 ps. That is a
prediction on the estimate; it has not been routed.

Upper core levels
-----------------

Scratch sessions on run full-233e33c's clock-stage database (after the
test-leg step of the next commit), placement estimate at SS, func mode.
The core tree's latest register there was at 383.5 ps, and 189 registers
lay within 10 ps of it, 1,812 within 15 and 5,397 within 20, so the late end
is not a few units that a move could take. The path to the latest runs from
the root mux (30.0 ps) and the root buffer (24.9 ps) over the trunk (47.6 ps
of wire, 144.7 ps of slew at its end) into the head of the register branch
(40.5 ps) and then six BUFx12 and BUFx8 levels of 27 to 43 ps each, with
wires of 3 to 23 ps between them. Global routing of the same database, with
its parasitics, read the latest register at 378.8 ps.

Below the root buffer, each of the tree's two branches (registers, and the
clock gates) has a head and four levels of H-tree branch buffers, all
BUFx12 with 6 to 26 fF of load, and every core register sits below exactly
five of them. Swapping those buffers, level by level from the second:

=========================================  ==========================
cells swapped                              core range at SS, ps
=========================================  ==========================
none                                       324.6 to 383.5 (58.9)
level 2, to BUFx16f                        319.5 to 378.4 (58.9)
levels 2 and 3                             315.5 to 374.4 (58.9)
levels 2 to 4                              311.2 to 370.9 (59.6)
levels 2 to 5                              309.3 to 368.3 (59.1)
levels 1 to 5 (71 cells)                   305.9 to 365.0 (59.1)
levels 1 to 5, to BUFx24                   329.7 to 389.6 (59.9)
every BUFx12 that drives only buffers      301.6 to 366.4 (64.8)
(69 core cells)
=========================================  ==========================

BUFx16f on the five levels moves the whole core range 18.5 ps earlier and
leaves its spread as it was. BUFx24's input load costs more than its drive
gains. The rule by load type also takes some buffers of the sixth level and
misses some of the fifth, and widens the spread by 5.9 ps. On the same
database it moved ctl by 5 ps and lnk by 11 ps, whose insertion delays are
within their limits, so only the core tree is swapped. The core range moving
earlier against ctl leaves ctl-to-core setup at +269 ps and makes
core-to-ctl setup better; core-to-ctl hold is repaired at FF by the clock
stage's single-corner session as before.

From the next commit, ``flow/post_cts.tcl`` swaps the five levels right
after the tree is built, before the timing repair and the skew passes.

Release 1.4
-----------

Run full-ce560e5 (``runs/full_ce560e5.rst``) is the first full run with the
upper core levels as BUFx16f (71 cells) and with the test legs' last cell
taken out where it overshoots. On the final database with the flow's
extraction (``make metrics``), at SS:

=========================  ==============  ==============
figure                     release 1.3     release 1.4
=========================  ==============  ==============
core insertion             351.3           327.2
core skew                  67.2            60.7
ctl skew                   50.4            49.7
lnk skew                   55.5            54.2
``tst_clk`` skew, shift    82.7            63.9
ctl insertion              382.9           382.2
lnk insertion              297.1           298.4
``tst_clk`` insertion      393.4           357.4
=========================  ==============  ==============

The core range moved 24.1 ps earlier at its late end on the extraction,
against 18.5 ps on the scratch estimate, and its spread fell by 6.5 ps
(the extreme-unit pass kept 14 moves, 83.2 to 56.9 ps on the estimate). A
read of the routed database before the hold ECO (the setup ECO's
extraction, scratch session) gave the core registers at 265.7 to 326.5 ps,
with 139 of them within 10 ps of the latest. The test legs got 54.9 ps (lnk,
aim 56) and 43.4 ps (ctl, aim 44). The estimate after them, moved by the
mean routed movement, predicted 65.9 ps of ``tst_clk`` spread; the
extraction gave 63.9 ps. The trees' routed shift ranges were not read one
by one.
