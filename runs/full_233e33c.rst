Release 1.3 run of record
=========================

Run full-233e33c is ``make signoff THREADS=14`` from a clean clone of commit
233e33c with an empty build folder. Its flow is that of commits a2e5f9d
(clock gates of at most 12 registers), ff9fb31 (the extreme-unit pass tries
three nets, the test legs are aimed on the routed movement) and 1d09fbb
(the hold ECO's router retries). Before its hold ECO stage began, the
clone's ``flow/eco_hold.tcl`` was replaced by that of commit 11cb954, whose
only change is what the router does after a second DRT-1231 stop. The
router routed at its first attempt, so that branch was not taken and the
stage ran the code of 233e33c.

The sign-off command then failed two items (below). Commit 8d63791 adds
rounds to the hold ECO and removes the pending row on clock pin slew. The
clone was brought to 8d63791 and ``make signoff THREADS=14`` ran again in the
same build folder. The stage check (``scripts/flow_keep.sh``) found the
inputs of synthesis to the setup ECO unchanged, so it kept those results. It
ran the hold ECO stage again from its start, then the final stage, sign-off
and the own checks. Its first round repeated the first pass's figures
exactly (82 endpoints, the same two misses), and its second round closed
them. Every figure below is from this second pass unless it names the
first. ``make handoff``, ``make check-handoff`` and ``make pictures
RUN=full-233e33c`` ran on its final database.

Times, first pass: synthesis to placement 9 minutes, the clock stage 60, its
hold sessions 10, global routing 13, detailed routing 39, fill and the setup
ECO 6, the hold ECO 26, the final stage 4, and sign-off with the own checks
26. Second pass: the hold ECO's first round 30 minutes (its build 22), its
second round 26 (build 18), and the final stage, sign-off and the own checks
33. CI ran beside the second pass's first round.

Verdict
-------

First pass: ``SIGNOFF FAIL``, 25 checks passed. ``slack`` failed on hold in
shift at FF: -2.4 ps from ``lnk_req_addr[1]`` to
``u_req_cdc.pin_entry[17]``, 2 of 32,910 endpoints (the other is
``pin_entry[30]``). ``clocks`` failed only because nothing failed under the
pending row for clock pin slew, which had to go. The hold ECO's plan had
left both endpoints at 3.1 ps or more, and had not planned them. Its build
then rerouted 2,517 nets, the nets of its 82 delay cells and of 1,595 cells
beside them, among them the nets into these two registers. The flow's report
after the build read the same -2.4 ps as sign-off.

Second pass: ``SIGNOFF PASS``, 27 checks passed::

    SIGNOFF PASS pfc: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

``lock`` is not applicable here because the clone had no locked limits
beside it, so nothing was compared. ``signoff run signoff/pfc.toml
--release`` was not run, since two own checks miss (below) and stand in
``signoff/pending``. Nor is the run the clean run of one commit that a
release asks for, since its second pass kept the first pass's results up to
the setup ECO. A clean ``make signoff`` of 8d63791 or later has not been
run.

==============================  ==============================================
figure                          full-233e33c, second pass
==============================  ==============================================
setup, func                     +13.2 ps at SS, +193.2 at TT, +269.9 at FF
hold, func                      +22.2 ps at SS, +11.9 at TT, +3.3 at FF
hold, shift                     +16.1 ps at SS, +8.1 at TT, +3.0 at FF
shift setup                     +1,035.6 ps at SS and above
output hold                     +38.6 ps at FF and above
register clock pin slew, TT     53.0 ps, 0 of 14,936 pins over 60
port register skew at SS        core 31.8, ctl 39.5, lnk 27.5 ps
electrical slew                 0 pins over; worst 315.3 ps at SS against 320
                                (``input1090/A``)
routing                         0 violations, 0 opens, 0 shorts, 724,725 um
DRC and LVS                     258 rules run, pass; every pin on its net
power                           87.05 mW at TT on the workload
IR drop                         VSS 1.92%, VDD 1.83% (static)
cell area                       12,422.5 um2 (12,348.6 in release 1.2)
==============================  ==============================================

The worst electrical slew is an input buffer's pin at 315.3 ps, within 5 ps
of the limit (release 1.2: 224.7 ps). Its cause was not read.

Own checks
----------

``make metrics`` on the final database, with the flow's extraction:

=================================  ============================================
check                              full-233e33c, second pass
=================================  ============================================
four-state run after reset         0 unknown samples on RTL and netlist
scan shift                         all 8 chains, no bad bit
register skew at SS                core 67.2, ctl 50.4, lnk 55.5 ps
register skew at TT                core 59.0, ctl 39.2, lnk 43.4 ps
tst_clk skew in shift, SS          **82.7 ps** (59.0 at TT)
insertion delay at SS              **core 351.3**, ctl 382.9, lnk 297.1,
                                   tst_clk 393.4 ps
SRAM tap lead at SS                all 14 within 40 ps, largest 26.4 ps
hold-buffer share                  4.42% of cell area (9,326 buffers, 554.9 um2)
SLVT share                         11.09% synthesized, 10.24% final
utilization                        56.0% at the start, 65.2% at the end
cells                              82,245 at the end
=================================  ============================================

Bold figures miss the specification's targets (80 ps skew, 350 ps
insertion). Against release 1.2, core skew fell from 83.4 to 67.2 ps,
``tst_clk`` skew from 98.4 to 82.7 ps and core insertion from 364.1 to
351.3 ps. The first pass read the same clock figures within 0.6 ps (core
67.6 and 351.0, ``tst_clk`` 83.3), before the second round rerouted clock
nets beside its cells.

Flow stages
-----------

Clock stage: 1,287 clock gate clones. The extreme-unit pass took core from
84.7 to 59.0 ps in 15 moves, lnk from 56.9 to 52.3 in 5 and ctl from 87.5 to
46.2 in 22, all on the placement estimate at SS. Run full-a2e5f9d had kept no
core move; trying three nets kept 15 here. The test legs were aimed at 76 ps
(lnk) and 64 ps (ctl) and got 92.1 and 78.3 ps, since the last delay cell
overshoots. The shift spread on the estimate was 66.9 ps (84.0 in run
full-a2e5f9d). Hold repair added 5,101 buffers in the clock stage, 2,971 in
the func session at FF, 1,109 in the shift session at FF and 12 in the shift
session at SS. Global routing: no overflow, 877,220 um, setup +50.1 ps and
hold +10.1 ps after repair (45 hold buffers). Detailed routing ended with 0
violations after its fourth optimization iteration, 727,603 um. The setup
ECO made no swap (func SS setup +13.2 ps).

Hold ECO, round 1: on the routed extraction 60 endpoints missed, 4 in func
at FF (worst -4.4 ps) and 56 in shift at FF (worst -12.2 ps), most of them
on ``u_req_cdc.pin_entry``. The plan put one delay cell at each of 82
endpoints under its margins, 5.3 um2. The router routed at its first
attempt, with 0 markers. The report then found the two misses above. Round
2 planned on round 1's extraction: 6 endpoints, among them both misses, one
delay cell each (0.35 um2), 330 nets rerouted, 0 markers. Its report found
no endpoint under zero (worst hold at FF 3.3 ps in func and 3.0 ps in
shift), so no third round ran.

Hand-off views
--------------

``make handoff THREADS=3`` (4 min 37 s) and ``make check-handoff`` (1 min
53 s) with ``FLOW_RESULTS`` set to this run's results: the LEF equals the
GDS (234.32 x 157.68 um, 1,321 pins, 1,361 pin shapes, no difference), and
all four views lie within the window of +12 / -75 ps on all 2,572 slacks
each. Model minus block, in ps:

==========  ==================  ==================
view        setup               hold
==========  ==================  ==================
func SS     -34.5 to +3.7       -57.7 to +2.9
func FF     -20.6 to +5.1       -30.5 to +1.0
shift SS    +0.0 to +6.4        -19.3 to +1.4
shift FF    +0.0 to +7.0        -7.8 to +0.5
==========  ==================  ==================

Hold buffers
------------

``make hold-table`` with ``FLOW_RESULTS`` set to this run's results gives,
by endpoint class (buffers and um2; release 1.1 is run full-717e92d, as in
``runs/hold_rework.rst``):

================  ================  ================  ================
class             release 1.1       release 1.2       release 1.3
================  ================  ================  ================
link, same net    6,031, 439.7      0, 0.0            0, 0.0
link, other net   1,747, 127.4      1,681, 98.0       1,879, 109.6
SRAM pin          2,251, 164.1      1,671, 104.6      1,493, 95.6
output port       546, 39.8         13, 0.8           60, 3.5
register D        969, 70.6         1,121, 66.8       984, 59.2
other logic       6,223, 453.7      4,839, 282.7      4,435, 259.2
mixed             2,972, 216.7      454, 26.6         475, 27.8
all               20,739, 1,511.9   9,779, 579.5      9,326, 554.8
share             11.27%            4.64%             4.42%
================  ================  ================  ================

By session, the 9,326 buffers came from the clock stage (5,101), func FF
(2,971), shift FF (1,109), shift SS (12) and the stages after the clock
stage (133: global-route repair and the hold ECO's two rounds). Hold slack
at FF moved from the placement estimate to the extraction by -36.6 to
+41.7 ps per endpoint (median +0.7 to +2.0 ps by class, +24.6 ps on output
ports).
