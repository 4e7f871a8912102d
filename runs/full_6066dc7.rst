Release 1.8 layout run
======================

Run full-6066dc7 lays out release 1.8's RTL (commit 6066dc7: the candidate
queue checks the candidate behind its head and paces its loads three cycles
apart). It began at 01:05 as ``make place THREADS=12`` and at 01:21
``make signoff THREADS=12`` from a clean clone of 6066dc7 with an empty build
folder. The clone was moved forward while the layout ran, to 7a07141 in the
clock stage and to e317371 at the end of the hold ECO. These commits change
only the testbench, ``design.json``'s bench runs, the documents, the model's
check script and ``signoff/pending``. No stage input changed, so the make
went on.

The first sign-off pass (from 04:02) failed ``clocks`` on one item only, because
the pending list still held the clock pin slew row and nothing failed under
it. The row was removed (f1fe1b7), the pass was stopped at 04:41 and
``make signoff THREADS=12`` was run again in the clone. Every stage was kept
by its inputs' content, the final stage's report ran again, and the second
sign-off pass gives the figures below.

Its flow differs from release 1.7's run in two places: the core is the
frozen die less a margin of three rows (0.81 um), and every clock gate goes to
the centroid of its registers at the clock stage, cloned or not.

Times on 12 threads: synthesis to placement 13 minutes, the clock stage and
its hold sessions 67 (the pass on extreme units took 40 of them), global
routing 13, detailed routing 39, fill and the setup ECO 8, the hold ECO 30
(one round, its build 21), the final stage 4, sign-off 61 minutes and the own checks 5.

Synthesis and placement
-----------------------

Synthesis gave 20,191.4 um2 with the macros, 108.8 um2 more than release
1.7 for the second check of the candidate queue. The floorplan read::

    [INFO IFP-0102] Core area:                        36312.977 um^2
    [INFO IFP-0103] Total instances area:             20388.894 um^2
    [INFO IFP-0104] Effective utilization:                0.561

The own check takes the synthesized cells and macros against the core,
55.6%; the floorplan's figure also counts the tap cells.

Clock stage
-----------

::

    [INFO FLW-0936] 1272 clock gate clones added
    [INFO FLW-0957] core_clk: 83.7 ps of spread at SS, 56.7 ps after 24 moves of extreme units, 0 of them behind a new buffer
    [INFO FLW-0957] lnk_clk: 52.2 ps of spread at SS, 44.6 ps after 9 moves of extreme units, 0 of them behind a new buffer
    [INFO FLW-0957] ctl_clk: 105.4 ps of spread at SS, 63.9 ps after 11 moves of extreme units, 0 of them behind a new buffer

The lnk tree has no group of early crossing registers beside its root on
this placement, so the pass that stopped at 130.5 ps in release 1.7's run
reaches 44.6 ps. The core median moved from 312.3 to 328.8 ps at SS, and core
and ctl end wider on the estimate than in release 1.7's run (43.1 and 42.8
ps); the gates at their registers' centroids lie further from the leaf
buffers that drive them. The rule of the extreme-unit pass was not changed.

Routing and ECOs
----------------

Global routing had no overflow (30.6% of the resources used). Detailed
routing ended with 0 violations and 758,852 um of wire. The setup ECO found
one endpoint at -2.9 ps on the routed estimate and took it back with one SLVT
swap. The hold ECO's test-leg step aimed the core leg at +20 ps and left the
registers of the three trees within 77.1 ps in shift on the routed
extraction::

    [INFO FLW-0991] core tree in shift at SS after: registers 334.5 to 393.9 ps, macros 358.8 to 395.8 ps
    [INFO FLW-0991] lnk tree in shift at SS after: registers 331.0 to 372.6 ps, macros 332.1 to 341.9 ps
    [INFO FLW-0991] ctl tree in shift at SS after: registers 328.9 to 406.0 ps

It planned 60 delay cells, and its build left no router marker, so no full
reroute was needed and one round met every hold figure::

    [INFO FLW-0978] 0 router markers after the ECO
    [INFO FLW-0975] 60 delay cells inserted, 4.112 um2
    [INFO FLW-0974] after func fast hold: worst 2.0 ps, 0 failing endpoints
    [INFO FLW-0974] after shift fast hold: worst 0.8 ps, 0 failing endpoints
    [INFO FLW-0974] after func slow setup: worst 9.1 ps, 0 failing endpoints

Sign-off
--------

``SIGNOFF PASS`` with 27 checks passed. ``lock`` is not applicable in the
run's clone, which lies outside the project's home::

    PASS  slack        36 of 36 items passed, 173 s
    PASS  bench        17 of 17 items passed, 1351 s
    PASS  coverage     3 of 3 items passed, 1746 s
    PASS  clocks       16 of 16 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2519 s
    PASS  gatesim      24 of 24 items passed, 2730 s
    PASS  mutants      2 of 2 items passed, 3417 s
    SIGNOFF PASS pfc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
setup, func, SS / TT / FF              +9.1 / +200.0 / +264.7 ps
hold, func, SS / TT / FF               +21.3 / +12.6 / +2.0 ps
hold, shift, SS / TT / FF              +19.8 / +10.6 / +0.8 ps
worst register clock pin slew          45.6 ps
wire                                   759,005 um, 0 router violations
power at TT on the workload            89.5 mW (typical-only macro views)
IR drop, worse rail                    1.97%
coverage, lines / branches             99.4% / 97.4%
mutants caught, main / control         93.3% / 95.0%
=====================================  ==========================================

The three surviving mutants are the tuner's, which change no output
(``runs/mutants_release.rst``). The one in SPP's in-flight count that survived
a draw on release 1.8's RTL before ``spp_backlog`` was added is caught.

Own checks
----------

====================================  ======================  ================  ======
figure                                measured                limit             result
====================================  ======================  ================  ======
core_clk skew at SS                   59.7 ps                 80 ps             pass
ctl_clk skew at SS                    77.4 ps                 80 ps             pass
lnk_clk skew at SS, TT, FF            41.6, 32.9, 30.3 ps     80 ps             pass
tst_clk register skew in shift at SS  77.4 ps                 80 ps             pass
tst_clk skew over the macros at SS    65.9 ps                 80 ps             pass
insertion at SS, core, ctl, lnk       340.1, 411.4, 264.6 ps  350, 420, 350 ps  pass
tst_clk insertion in shift at SS      410.1 ps                420 ps            pass
largest SRAM tap lead at SS           13.4 ps                 40 ps             pass
four-state run, RTL and netlist       0 unknown               0                 pass
scan shift, 8 chains                  0 bad bits              0                 pass
starting utilization                  56.1%                   56%               miss
SLVT share, synthesized and final     9.17%, 8.99%            35%               pass
hold-buffer share                     3.71%                   10%               pass
====================================  ======================  ================  ======

The starting utilization takes 9,959.6 um2 of synthesized cells and
10,429.3 um2 of macros against the core of 36,313.0 um2. The core was the
frozen die less three rows on every side; five sites on the west and east
would give 55.9% with the core at 1.498 to 1, and main's flow now does so
(not laid out).

Later, in the same clone with the hand-off SDC writer and check of 941688d
copied in, ``make handoff THREADS=3`` (5 min 37 s), ``make check-handoff``
(2 min 16 s), ``make test-handoff`` and ``make hold-table`` (5 min 19 s) ran
on this database. The LEF equals the GDS (234.32 x 157.68 um, 1,321 pins,
1,362 pin shapes), and all four views lie within +12 / -75 ps on all 2,572
slacks each. Model minus block, in ps:

==========  ==================  ==================
view        setup               hold
==========  ==================  ==================
func SS     -38.3 to +6.4       -42.2 to +2.5
func FF     -22.4 to +8.1       -24.4 to +0.9
shift SS    +0.0 to +6.4        -23.7 to +1.7
shift FF    +0.0 to +8.0        -9.2 to +0.6
==========  ==================  ==================

``signoff run --release`` was not run on this database.
