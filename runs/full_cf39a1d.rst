Release 1.7 layout run
======================

Run full-cf39a1d lays out release 1.7's RTL (commit fc88420, the two SPP
chains and the fill-state line). It began at 17:56 as
``make signoff THREADS=12`` from a clean clone of cf39a1d with an empty build
folder. At 20:56, in the hold ECO's first repair step, the clone was moved to
ff97ce5 and at 21:15 to 4a3c493, which change only the testbench, the
prefetch model, the documents and ``signoff/pending``; no stage input
changed, so the make went on.

Its flow differs from release 1.6's run in three places: the core is the
frozen die less a margin of two rows (0.54 um), the hold ECO's test-leg walk
finds registers by the timer's pin names, and the hold ECO's full reroute
after DRT-1231 keeps the clock nets' wires. The two-row margin gives a core
of 233.24 x 156.6 um, 1.489 to 1, which the project's floorplan check fails
(at most 1% from 3:2). Main moved to a margin of three rows (2962d32) after
this run had passed placement, so the run's floorplan is not the one on
main.

Times on 12 threads: synthesis to placement 10 minutes, the clock stage and
its hold sessions 41, global routing 13, detailed routing 34, fill and the
setup ECO 6, the hold ECO's first round 81 (its build 55 with the reroute
below, its repair 18).

Synthesis and placement
-----------------------

Synthesis gave 70,666 cells and 20,082.6 um2 with the macros, 3,112 cells
more than release 1.6 for the second SPP chain. The floorplan read::

    [INFO IFP-0102] Core area:                        36523.192 um^2
    [INFO IFP-0103] Total instances area:             20280.098 um^2
    [INFO IFP-0104] Effective utilization:                0.555

A first start at 17:30 on a margin of four rows read 0.562 and was stopped
at the clock stage.

Clock stage
-----------

The pass on extreme clock units left ``lnk_clk`` at 130.5 ps of spread on
the placement estimate::

    [INFO FLW-0957] core_clk: 53.9 ps of spread at SS, 43.1 ps after 23 moves of extreme units, 0 of them behind a new buffer
    [INFO FLW-0957] lnk_clk: 133.2 ps of spread at SS, 130.5 ps after 2 moves of extreme units, 0 of them behind a new buffer
    [INFO FLW-0957] ctl_clk: 81.0 ps of spread at SS, 42.8 ps after 12 moves of extreme units, 0 of them behind a new buffer

Release 1.6's run started from 134.6 ps and ended at 44.3 after 6 moves. A
rerun of the clock stage from this run's placement on 4 threads, with a
print of each trial (scratch, not in the tree), shows why. The earliest
units are a group of ``u_req_cdc`` and ``u_rsp_cdc`` registers at 187 to
190 ps against a median of 304. The first two moves were kept. The third
unit, ``u_req_cdc.lnk_clear``, came to 1.1 ps from the median on its first
net, but the move made another register of the group 0.7 ps earlier, and a
move that widens the range by more than 0.5 ps is taken back. Its other nets
failed the same way or broke the slew limit. The latest units, clock gate
clones of ``lnk_rsp_data``, found no net that kept the slew limit. With
every unit at either end tried, the pass stopped. Allowing 1.0 ps in the
same rerun took ``lnk_clk`` to 65.8 ps after 9 moves, but ``core_clk`` to
52.0 ps after 37 moves, against 43.1 with 0.5, so it is not in the flow.

Routing and ECOs
----------------

Global routing had no overflow. Detailed routing ended with 0 markers and
731,397 um of wire. The setup ECO found nothing to swap (func setup +22.6 ps
at SS on the routed extraction).

The hold ECO's test-leg step counted every register of the three trees on
the routed extraction::

    [INFO FLW-0991] core tree in shift at SS before: registers 293.3 to 347.9 ps, macros 313.4 to 353.9 ps
    [INFO FLW-0991] lnk tree in shift at SS before: registers 245.4 to 364.2 ps, macros 312.3 to 329.2 ps
    [INFO FLW-0991] ctl tree in shift at SS before: registers 276.1 to 330.0 ps
    [INFO FLW-0992] legs aimed at +0 ps core, +48 lnk, +18 ctl: registers spread 118.9 ps, macros 63.9 ps

The lnk tree alone spans 118.8 ps, so no leg delay brings the shift spread
under 80 ps. Both builds of the hold ECO stopped on DRT-1231 and routed every
signal net but the clocks again on its guides::

    [ERROR DRT-1231] Pin u_rsp_cdc.tags\[64\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0988] DRT-1231 in attempt 1: every signal net but the clocks is routed again, 86218 on their guides
    [INFO FLW-0978] 235 router markers after the ECO
    [INFO FLW-0997] attempt 1: 137 marked nets routed again
    [INFO FLW-0999] 0 router markers after the repair

After the first round shift hold missed by 5.4 ps at SS on 3 endpoints, so a
second round ran (build 21:04 to 22:00, again through the full reroute, and a
repair of 5 nets to 0 markers). Its reports met every hold and setup figure,
with shift hold at +4.1 ps at SS. The final stage, sign-off on 12 threads (40
minutes) and the own checks followed, and the run ended at 23:18.

Sign-off
--------

``SIGNOFF FAIL`` with 22 checks passed, every timing check, ``equiv``,
``routing`` (728,960 um, 0 violations), ``drc``, ``lvs``, ``ir`` (VSS 1.69%,
VDD 1.94%) and ``power`` (89.1 mW) among them::

    OPEN  clocks       14 of 16 items passed, 1720 s
            fail slew/func/TT: 62.89 ps (at most 60), u_bop.rr_tag[551]$_DFFE_PP_/CLK; 7 of 15629 pins over
    OPEN  coverage     1 of 2 items passed, 2209 s
    OPEN  mutants      0 of 1 items passed, 2336 s
    OPEN  bench        16 of 17 items passed, 2352 s
    FAIL  gatesim      22 of 24 items passed, 2511 s

The bench, gate-level, coverage and mutant items all come from the run with
``spp_fast``, which fails on the RTL and both netlists, so coverage and
mutants cannot start. The gate-level items were not yet on the pending list
of 4a3c493. Clock pin slew missed on 7 pins behind ``u_bop`` clock gates,
although the hold ECO's reroutes kept the clock nets' wires; where it arises
was not read.

Own checks
----------

====================================  ======================  ================  ======
figure                                measured                limit             result
====================================  ======================  ================  ======
core_clk skew at SS                   55.1 ps                 80 ps             pass
ctl_clk skew at SS                    53.0 ps                 80 ps             pass
lnk_clk skew at SS, TT, FF            118.7, 93.4, 80.6 ps    80 ps             miss
tst_clk register skew in shift at SS  119.8 ps                80 ps             miss
tst_clk skew over the macros at SS    64.5 ps                 80 ps             pass
insertion at SS, core, ctl, lnk       325.0, 401.6, 282.3 ps  350, 420, 350 ps  pass
largest SRAM tap lead at SS           16.0 ps                 40 ps             pass
four-state run, RTL and netlist       0 unknown               0                 pass
scan shift, 8 chains                  0 bad bits              0                 pass
starting utilization                  55.5%                   56%               pass
SLVT share, synthesized and final     9.22%, 8.51%            35%               pass
hold-buffer share                     4.22%                   10%               pass
====================================  ======================  ================  ======

Not run on this database: hand-off views, ``make hold-table`` and
``signoff run --release``.
