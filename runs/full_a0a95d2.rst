Release 1.2 run of record
=========================

Run full-a0a95d2 is ``make signoff THREADS=14`` from a clean clone of commit
a0a95d2, the release 1.2 commit, with an empty build folder. Its flow is that
of commit ebe15a1, the last commit before it that changes the flow. It took 5 hours
9 minutes:
synthesis to placement 20 minutes, the clock stage and its hold sessions 62,
global routing 25, detailed routing 74, the setup ECO 10, the hold ECO 62
(CI ran beside the two ECO stages), the final stage 8, sign-off 35 and the
own checks 9. ``make handoff`` and ``make
check-handoff`` then ran on its final database, as did ``make hold-table``
and ``make pictures RUN=full-a0a95d2``.

Verdict
-------

``SIGNOFF FAIL``, 27 checks passed. One check failed, ``clocks``, on one
item in two modes: register clock pin slew at TT is 61.1 ps against 60 on 3
of 14,936 pins (worst ``u_rsp_cdc.tags[1021]``). All three pins hang on the
net of the ICGx5 clock gate ``_112529_``, which drives its 16 registers
directly, the farthest 25.6 um away. An own read of that net at TT with the
flow's extraction gives the same 61.08 ps on ``tags[1021]``, 60.86 on
``tags[1020]`` and 60.54 on ``tags[1010]``, and 33.6 to 60.0 ps on the other
13 pins, so the slew follows each pin's place on the routed net. The clock stage's slew step reads
drivers at SS on placement parasitics and mends them by upsizing. A later
read (``runs/clock_rework.rst``, section Clock pin slew behind clock gates)
found that it had not flagged this gate, which read 52.1 ps on its estimate,
and that it had upsized two other gates of 16 registers to ICGx8DC (58.2 and
57.8 ps routed). An earlier version of this record called the ICGx5 the
largest gate, which was wrong. The routed net's shape was not examined further. The item
stands in ``signoff/pending``. Release 1.1 had no pin over (55.5 ps).

Not applicable: frozen, antenna, rebuilt, levels, faults and record (the
run wrote its figures to ``runs/signoff.csv``).

==============================  ==============================================
figure                          full-a0a95d2
==============================  ==============================================
setup, func                     +17.9 ps at SS, +197.9 at TT, +274.5 at FF
hold, func                      +23.3 ps at SS, +13.2 at TT, +3.7 at FF
hold, shift                     +7.2 ps at SS, +4.9 at TT, +1.0 at FF
shift setup                     +1,049.5 ps at SS and above
output hold                     +36.7 ps at FF and above
port register skew at SS        core 45.7, ctl 39.5, lnk 32.5 ps
routing                         0 violations, 0 opens, 0 shorts, 717,580 um
DRC and LVS                     258 rules run, pass; every pin on its net
power                           86.16 mW at TT on the workload
IR drop                         VSS 1.91%, VDD 1.83% (static)
cell area                       12,348.6 um2 (13,289.5 in release 1.1)
==============================  ==============================================

Own checks
----------

``make metrics`` on the final database, with the flow's extraction:

=================================  ============================================
check                              full-a0a95d2
=================================  ============================================
four-state run after reset         0 unknown samples on RTL and netlist
scan shift                         all 8 chains, 14,935 flops, no bad bit
register skew at SS                **core 83.4**, ctl 50.2, lnk 56.7 ps
register skew at TT                core 70.1, ctl 39.1, lnk 43.4 ps
tst_clk skew in shift, SS          **98.4 ps** (70.1 at TT)
insertion delay at SS              **core 364.1**, ctl 381.8, lnk 294.3,
                                   tst_clk 406.9 ps
SRAM tap lead at SS                all 14 within 40 ps, largest 17.9 ps
hold-buffer share                  4.64% of cell area (9,779 buffers, 579.6 um2)
SLVT share                         11.09% synthesized, 9.77% final
utilization                        56.0% at the start, 64.9% at the end
cells                              82,323 at the end
=================================  ============================================

Bold figures miss the specification's targets (80 ps skew, 350 ps
insertion, 420 ps on ``ctl_clk`` and ``tst_clk``).

Flow stages
-----------

The clock stage repeated run full-6f2278b's figures: the extreme-unit pass
took core from 94.3 to 82.6 ps in 9 moves, ctl from 87.5 to 53.8 in 5 and
lnk from 78.3 to 50.3 in 7, all on the placement estimate at SS. The test
legs took 101.8 ps (lnk) and 97.0 ps (ctl) of delay cells, for a shift
spread of 81.9 ps. Hold repair added 5,540 buffers in the clock stage, 3,064
in the func session at FF and 1,085 in the shift session at FF, and held
12,499 chain links on one clock net to 10 ps. Global routing gave the same
figures as run route-ebe15a1: no overflow, 869,952 um, setup +50.1 ps and
hold +10.2 ps after repair.

Detailed routing ended with 0 violations after its fourth optimization
iteration. The setup ECO made one SLVT swap (func SS setup +19.0 ps). On the
routed extraction 31 hold endpoints missed: 2 in func at FF (worst -6.1 ps)
and 29 in shift at FF (worst -7.2 ps), most of them on ``u_return.pin_data``.
The hold ECO put in 55 HB cells (3.4 um2), freed 977 cells beside them and
rerouted 1,616 nets. The router ended with 0 markers, so the stage that
stayed at 294 and 1,542 markers in runs full-bb23f72 and full-1dc836d, with
hundreds of endpoints, closed here with the few that release 1.2's clock
stage left it.

Hand-off views
--------------

``make handoff`` and ``make check-handoff`` with ``FLOW_RESULTS`` set to
this run's results: the LEF equals the GDS (234.32 x 157.68 um, 1,321 pins,
1,361 pin shapes, no difference), and all four views lie within the window
of +12 / -75 ps on all 2,572 slacks each. Model minus block, in ps:

==========  ==================  ==================
view        setup               hold
==========  ==================  ==================
func SS     -34.7 to +3.9       -55.6 to +2.9
func FF     -20.7 to +5.5       -30.7 to +1.0
shift SS    +0.0 to +6.5        -17.0 to +1.5
shift FF    +0.0 to +7.0        -8.0 to +0.5
==========  ==================  ==================

Since the run failed one sign-off item and misses own checks, ``signoff run
signoff/pfc.toml --release`` was not run.
