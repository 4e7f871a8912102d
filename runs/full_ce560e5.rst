Release 1.4 run of record
=========================

Run full-ce560e5 is ``make signoff THREADS=14`` from a clean clone of
commit ce560e5 with an empty build folder, from 04:16 to 07:37 on the same
machine, with nothing seeded and nothing replaced during the run. Its flow
is that of release 1.3 (run full-233e33c) with three changes: the hold ECO
in rounds (8d63791), the test legs' last delay cell taken out where it
overshoots (0dd20ca), and the core tree's upper five levels as BUFx16f
(ce560e5, ``runs/clock_rework.rst``, section Upper core levels).

A clean run of 0dd20ca had been started an hour earlier and was stopped in
its clock stage, when the scratch trial of the upper levels showed the core
range 18.5 ps earlier; it decided nothing and left no result.

Times: synthesis to placement 11 minutes, the clock stage 59, its test legs
and hold sessions 10, global routing 12, detailed routing 38, fill and the
setup ECO 7, the hold ECO 28 (one round, its build 20), the final stage 4,
sign-off 22 and the own checks 9. CI (``.ci/run`` on ce560e5) ran beside the
clock stage.

``make handoff THREADS=3``, ``make check-handoff``, ``make pictures
RUN=full-ce560e5`` and ``make hold-table`` ran in the same clone on the
final database. ``make handoff`` was called without ``FLOW_RESULTS`` on the
command line, so it ran the flow's stage chain first; the stage check kept
every stage, but the final stage's report step ran again and wrote
``6_final.odb``, ``.def``, ``.v`` and ``.spef`` anew while ``make metrics``
was running. The rewritten ``6_final.odb`` and ``6_final.gds`` have the
SHA-256 that sign-off recorded for its inputs, so they are the same files.

Verdict
-------

``SIGNOFF PASS``, 28 checks passed::

    SIGNOFF PASS pfc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``lock`` passed (3 of 3 items): the project's locked copies equal the lock.

With ``runs/signoff.csv`` from this run committed (6d7d1ae) and the pending
list empty, ``signoff run signoff/pfc.toml -j 14 --release`` ran in the same
clone at commit 6d7d1ae on the same build folder (17 minutes)::

    SIGNOFF PASS pfc: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Its ``record`` check passed 29 of 29 items (the run's main figures within
2% of ``runs/signoff.csv``), and its report marks the run as a release.

==============================  ==============================================
figure                          full-ce560e5
==============================  ==============================================
setup, func                     +26.7 ps at SS, +183.5 at TT, +259.2 at FF
hold, func                      +12.5 ps at SS, +7.0 at TT, +2.1 at FF
hold, shift                     +3.2 ps at SS, +3.6 at TT, +2.1 at FF
shift setup                     +1,048.9 ps at SS and above
output hold                     +35.9 ps at FF and above
register clock pin slew, TT     49.1 ps, 0 of 14,936 pins over 60
port register skew at SS        core 28.5, ctl 38.9, lnk 26.2 ps
electrical slew                 0 pins over; worst 255.6 ps at SS against 320
routing                         0 violations, 0 opens, 0 shorts, 725,243 um
DRC and LVS                     258 rules run, pass; every pin on its net
power                           87.21 mW at TT on the workload
IR drop                         VSS 1.92%, VDD 1.83% (static)
cell area                       12,465.1 um2 (12,422.5 in release 1.3)
==============================  ==============================================

The worst setup path at SS runs from ``u_track.trk_addr[17]`` to
``u_sched.push_valid``, inside the core domain. The worst electrical slew
is no longer an input buffer's pin (315.3 ps in release 1.3) but
``_071587_/B``.

Own checks
----------

``make metrics`` on the final database, with the flow's extraction; every
line passed:

=================================  ============================================
check                              full-ce560e5
=================================  ============================================
four-state run after reset         0 unknown samples on RTL and netlist
scan shift                         all 8 chains, no bad bit
register skew at SS                core 60.7, ctl 49.7, lnk 54.2 ps
register skew at TT                core 51.6, ctl 38.5, lnk 43.6 ps
register skew at FF                core 48.3, ctl 32.1, lnk 38.8 ps
tst_clk skew in shift              63.9 ps at SS, 54.9 at TT, 59.0 at FF
insertion delay at SS              core 327.2, ctl 382.2, lnk 298.4,
                                   tst_clk 357.4 ps
SRAM tap lead at SS                all 14 within 40 ps, largest 27.6 ps
hold-buffer share                  4.71% of cell area (9,965 buffers, 592.7 um2)
SLVT share                         11.09% synthesized, 10.12% final
utilization                        56.0% at the start, 65.3% at the end
cells                              82,878 at the end
=================================  ============================================

Against release 1.3, core insertion fell from 351.3 to 327.2 ps and
``tst_clk`` skew in shift from 82.7 to 63.9 ps, both now within the
specification; core skew went from 67.2 to 60.7 ps. The hold-buffer share
rose from 4.42% to 4.71%.

Flow stages
-----------

Clock stage: 1,287 clock gate clones; 71 core buffers of the upper five
levels swapped to BUFx16f (FLW-0989). The extreme-unit pass took core from
83.2 to 56.9 ps in 14 moves, lnk from 56.9 to 52.3 in 5 and ctl from 87.5 to
46.2 in 22, on the placement estimate at SS. In shift the trees stood at
core 333.6 to 390.3, lnk 254.5 to 307.2 and ctl 263.4 to 309.6 ps; the legs
were aimed at 56 ps (lnk) and 44 ps (ctl) and got 54.9 and 43.4 ps, one cell
each, which left core 322.9 to 379.7, lnk 310.2 to 363.0 and ctl 300.8 to
347.0 ps (78.9 ps of spread on the estimate). Moved by the mean routed
movement (core -32.3, lnk -6.2, ctl +0.3 ps) that predicts 65.9 ps; the
extraction gave 63.9. Hold sessions: 3,090 buffers in func at FF, 1,386 in
shift at FF, none at SS. Global routing: no overflow, 879,553 um, setup
+50.2 ps and hold +10.2 ps after repair (18 hold buffers). Detailed routing
ended with 0 violations, 725,245 um. The setup ECO made no swap (func SS
setup +26.5 ps).

Hold ECO, round 1: on the routed extraction 9 endpoints missed in func at
FF (worst -8.6 ps) and 21 in shift at FF (worst -8.5 ps). The plan put one
delay cell at each of 53 endpoints under its margins (3.19 um2), the build
rerouted 1,628 nets (those of the new cells and of 1,035 cells beside
them) with 0 markers, and its report found no endpoint under zero (worst
hold 2.1 ps at FF in both modes), so no second round ran.

Hand-off views
--------------

``make handoff THREADS=3`` (10 min 13 s, of which the final stage's report
step about 4) and ``make check-handoff`` (2 min 7 s): the LEF equals the GDS
(234.32 x 157.68 um, 1,321 pins, 1,361 pin shapes, no difference), and all
four views lie within the window of +12 / -75 ps on all 2,572 slacks each.
Model minus block, in ps:

==========  ==================  ==================
view        setup               hold
==========  ==================  ==================
func SS     -35.3 to +3.7       -53.9 to +2.8
func FF     -20.4 to +5.4       -27.2 to +1.0
shift SS    +0.0 to +4.5        -16.1 to +1.4
shift FF    +0.0 to +5.4        -8.2 to +0.5
==========  ==================  ==================

The reference registers' latency after the clock at the block's pin, which
the hand-off constraints carry, early / late: ``core_clk`` 250.9 / 293.5 ps
at SS and 174.1 / 201.8 ps at FF (270 / 313 and 181 / 207 ps in release
1.2), ``ctl_clk`` 319.0 / 369.2 and 204.1 / 235.1 ps, ``lnk_clk`` 219.8 /
254.7 and 151.3 / 174.0 ps, ``tst_clk`` in shift 273.6 / 320.0 and 184.8 /
214.7 ps.

Hold buffers
------------

``make hold-table`` (5 min 44 s) on the final database gives, by endpoint
class (buffers and um2; release 1.1 is run full-717e92d, as in
``runs/hold_rework.rst``):

================  ================  ================  ================  ================
class             release 1.1       release 1.2       release 1.3       release 1.4
================  ================  ================  ================  ================
link, same net    6,031, 439.7      0, 0.0            0, 0.0            0, 0.0
link, other net   1,747, 127.4      1,681, 98.0       1,879, 109.6      1,976, 115.2
SRAM pin          2,251, 164.1      1,671, 104.6      1,493, 95.6       1,568, 100.9
output port       546, 39.8         13, 0.8           60, 3.5           146, 8.5
register D        969, 70.6         1,121, 66.8       984, 59.2         1,046, 62.7
other logic       6,223, 453.7      4,839, 282.7      4,435, 259.2      4,785, 279.3
mixed             2,972, 216.7      454, 26.6         475, 27.8         444, 25.9
all               20,739, 1,511.9   9,779, 579.5      9,326, 554.8      9,965, 592.7
share             11.27%            4.64%             4.42%             4.71%
================  ================  ================  ================  ================

By session, the 9,965 buffers came from the clock stage (5,418), func FF
(3,090), shift FF (1,386) and the stages after the clock stage (71: 18 in
global-route repair and 53 in the hold ECO). The clock stage put in 317
more than in release 1.3 and the shift session at FF 277 more; the output
ports took 146 (60 in release 1.3), all in the shift session. The cause of
the rise was not read endpoint by endpoint.
