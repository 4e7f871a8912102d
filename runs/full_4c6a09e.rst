Main's flow laid out from an empty build folder
===============================================

Run full-4c6a09e lays out release 1.8's RTL (6066dc7's RTL, unchanged since)
with main's flow at 4c6a09e: the core is the frozen die less five sites on
the west and east and three rows on the south and north, and the hold ECO
starts with its skew session and routes what a router stop leaves in
sessions of their own. It began at 16:43 as ``make signoff THREADS=12`` from
a clean clone of 4c6a09e with an empty build folder, and nothing was seeded,
replaced or moved forward.

The make reached sign-off at 21:38. A whole sign-off pass takes about an
hour; the make was stopped there instead, and the checks were run in three
partial passes with
``signoff run signoff/pfc.toml --only ...``, each in a folder of its own:
the function checks (``design``, ``bench``, ``coverage``, ``mutants``) on 3
threads while the layout ran (their inputs are the RTL and bench, which the
layout does not change), and from 21:39 the checks of the final database in
two passes beside ``make metrics``. A partial pass ends in ``SIGNOFF
PARTIAL`` where all that it ran passed, and in ``SIGNOFF FAIL`` otherwise;
neither is a sign-off. ``--record`` and ``--release`` were not run.

Times on 12 threads, with the CI checks on 3 more threads until 18:40:
synthesis to placement 14 minutes, the clock stage and its hold sessions 78,
global routing 18, detailed routing 58, fill and the setup ECO 10, the hold
ECO 112 (its skew session 18, the first build 19 until the stop, the first
repair 25, the second build 26), and the final stage 6.

Floorplan and placement
-----------------------

::

    [INFO IFP-0102] Core area:                        36481.522 um^2
    [INFO IFP-0104] Effective utilization:                0.559

Clock stage
-----------

The clock stage gave the same figures as run full-b030006's on the same
inputs::

    [INFO FLW-0936] 1326 clock gate clones added
    [INFO FLW-0957] core_clk: 57.4 ps of spread at SS, 53.9 ps after 17 moves of extreme units, 0 of them behind a new buffer
    [INFO FLW-0957] lnk_clk: 43.6 ps of spread at SS, 34.9 ps after 17 moves of extreme units, 0 of them behind a new buffer
    [INFO FLW-0957] ctl_clk: 122.5 ps of spread at SS, 80.6 ps after 5 moves of extreme units, 0 of them behind a new buffer

Routing and the setup ECO
-------------------------

Detailed routing ended with 0 violations and 764,032 um of wire. The setup
ECO swapped no cell (func setup at SS +21.2 ps on the routed extraction).

Hold ECO
--------

The skew session read the trees in func at SS on the routed extraction and
planned delay cells before the earliest branches; the core tree took the
session's 30 moves::

    [INFO FLW-1002] core tree in func at SS before: registers 276.7 to 352.6 ps, spread 75.9
    [INFO FLW-1002] core tree in func at SS with the planned cells: registers 288.0 to 353.0 ps, spread 65.0
    [INFO FLW-1002] lnk tree in func at SS before: registers 221.0 to 260.7 ps, spread 39.7
    [INFO FLW-1002] ctl tree in func at SS before: registers 310.2 to 407.0 ps, spread 96.8
    [INFO FLW-1002] ctl tree in func at SS with the planned cells: registers 361.5 to 407.0 ps, spread 45.5

With those delays counted, the legs session needed no leg cell (registers
65.1 ps and macros 56.8 ps in shift at SS).

The plan sessions put 72 endpoints in the first round's plan (83 delay cells,
5.774 um2, the skew cells among them). The build placed them, took 3,713
nets beside them off their wires, and stopped in the router's first
iteration on DRT-1231::

    [WARNING FLW-0988] DRT-1231 at u_return.slot_data\[707\]$_DFFE_PP_/SE: the nets without wires are left to the repair sessions
    [INFO FLW-0997] attempt 1: 0 marked nets and 3714 nets without wires routed again

The first repair session routed them with no marker left, so no further
attempt was asked for. The report sessions read::

    [INFO FLW-0974] after func fast hold: worst -0.1 ps, 1 failing endpoints
    [INFO FLW-0974] after func slow setup: worst 1.7 ps, 0 failing endpoints
    [INFO FLW-0974] after shift fast hold: worst -5.8 ps, 8 failing endpoints
    [INFO FLW-1002] core tree in func at SS after the build: registers 286.8 to 353.0 ps, spread 66.3
    [INFO FLW-1002] lnk tree in func at SS after the build: registers 221.5 to 261.2 ps, spread 39.7
    [INFO FLW-1002] ctl tree in func at SS after the build: registers 358.0 to 411.9 ps, spread 53.9

The second round planned 23 delay cells (1.545 um2), routed 1,198 nets
again around them with no router stop and no marker, and met every hold
figure::

    [INFO FLW-0978] 0 router markers after the ECO
    [INFO FLW-0974] after func fast hold: worst 3.7 ps, 0 failing endpoints
    [INFO FLW-0974] after func slow setup: worst 0.7 ps, 0 failing endpoints
    [INFO FLW-0974] after shift fast hold: worst 0.4 ps, 0 failing endpoints

Func setup at SS is +0.7 ps by the report session's figure (+21.2 ps after
the setup ECO, +1.7 after the first round); the path behind that figure was
not read.

Sign-off
--------

The function checks, on 3 threads while the layout ran
(``--only design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        17 of 17 items passed, 4158 s
    PASS  coverage     3 of 3 items passed, 4162 s
    PASS  mutants      2 of 2 items passed, 4555 s
    SIGNOFF PARTIAL pfc (not signed off): 4 passed

Lines 99.36%, branches 97.39%; mutants 28 of 30 (93.3%) and 19 of 20 in
control (95.0%), the three survivors the tuner's as before.

The checks of the final database, from 21:39 in two passes (``--only`` the
logic, layout and timing checks on 5 threads, and ``clocks``, ``drc``,
``lvs`` and ``gatesim`` on 8)::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  placement    4 of 4 items passed, 53 s
    FAIL  structure    6 of 7 items passed, 56 s
    FAIL  crossings    4 of 5 items passed, 140 s
    PASS  grid         7 of 7 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  slack        36 of 36 items passed, 445 s
    PASS  corners      11 of 11 items passed, 445 s
    FAIL  equiv        5 of 6 items passed, 1730 s
    ERROR power        0 of 1 items passed, 1777 s
    ERROR ir           0 of 1 items passed, 1777 s
    PASS  routing      6 of 6 items passed, 1977 s
    PASS  macros       27 of 27 items passed, 1983 s
    PASS  exceptions   3 of 3 items passed, 2044 s
    FAIL  constrained  14 of 19 items passed, 2044 s
    PASS  sdc          22 of 22 items passed, 2046 s
    FAIL  rtl          4 of 6 items passed, 2257 s
    ERROR goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL pfc (not signed off): 11 passed; failed: equiv, rtl, structure, crossings, power, ir, constrained, goals; not applicable: frozen, antenna
    PASS  lvs          7 of 7 items passed, 244 s
    FAIL  gatesim      14 of 24 items passed, 2107 s
    PASS  drc          3 of 3 items passed, 2200 s
    PASS  clocks       16 of 16 items passed, 2414 s
    SIGNOFF FAIL pfc (not signed off): 3 passed; failed: gatesim; not run: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,

``structure``, ``crossings`` and ``equiv`` fail on one fault: the clock pin
of the clock gate clone ``_123408__clone927`` has no net, so its two
registers, ``u_return.slot_index[6]`` and ``[9]``, take no clock::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": _123408__clone927.CLK
    fail clocked/func: 2 registers whose clock pin can switch and takes no clock of the SDC: u_return.slot_index[6], u_return.slot_index[9]
    fail clocks: 2 of 15629 registers' clocks and edges differ from the synthesised netlist: u_return.slot_index[6], u_return.slot_index[9]

The same two registers explain ``constrained`` (no clock in either mode),
``gatesim`` (10 of 24 runs fail on the final netlist, reads answered with
another line's data), and ``power`` and ``ir``, whose workload run fails on
the final netlist. ``rtl`` fails on their clocks and also on the next states
of 7 registers, ``u_bop.t_offset[0]`` to ``[4]`` and 2 more; run
full-6066dc7's final netlist passed ``rtl``, and whether these 7 follow from
the unclocked registers was not read. ``goals`` found no response rate,
because ``bench`` was not in that pass. ``clocks``, ``drc``, ``lvs``,
``routing``, ``slack``, ``electrical``, ``sdc`` and the rest pass.

The pin has had no net since the clock stage: it has none in ``4_1_cts.odb``,
where it is the only register or clock gate clock pin without one. A scratch
session (``make run`` of the flow with a probe script) loaded the run's
``3_place.odb``, ran the clock stage's pre-CTS hook (``flow/pre_cts.tcl``),
which makes the clone and connects its clock pin to ``core_ck``, and then
``clock_tree_synthesis`` with the flow's ``CTS_ARGS``: after the hook no
clock gate lacked a clock net, and after the tree builder this one did. So
the tree builder leaves it without a net, and no later step of the clock
stage checked for it. Since this run, the clock stage notes every register
and clock gate clock pin on a root net before the tree
(``flow/pre_cts.tcl``), joins one that has no net after the tree builder to
the nearest leaf net of its root's ungated tree, and stops if any register
or clock gate is still without one (``flow/post_cts.tcl``). In a second
scratch session on the same ``3_place.odb`` (the hook, the tree builder and
that section) it stopped with FLW-1023 on the clone when the noted pins were
emptied, and with them it joined the clone to ``clknet_leaf_22_core_ck_regs``,
4.4 um from that net's driver, leaving no clock pin without a net. No
layout has been run with it. The same fault stops the own scan
flush on chain 2 (96 bad bits).

Worst slack by the ``slack`` check's timing, in ps:

==========  =======================  =======================
mode        setup, SS / TT / FF      hold, SS / TT / FF
==========  =======================  =======================
func        +0.7 / +168.1 / +237.3   +16.6 / +7.6 / +3.7
shift       +1,065.0 / +1,097.7 /    +16.6 / +7.6 / +0.4
            +1,114.9
==========  =======================  =======================

Own checks
----------

``make metrics`` ran on the final database at 21:39 without ``-k`` and
stopped at the scan flush; its clock and cell parts then ran as ``make -k
metrics-clock metrics-cells``.

=======================================  ==========================  ================  ======
figure                                   measured                    limit             result
=======================================  ==========================  ================  ======
core_clk register skew, SS / TT / FF     66.1 / 60.6 / 57.7 ps       80 ps             pass
ctl_clk register skew, SS / TT / FF      53.1 / 44.3 / 44.1 ps       80 ps             pass
lnk_clk register skew, SS / TT / FF      39.7 / 32.7 / 30.2 ps       80 ps             pass
tst_clk register skew in shift, SS / TT  68.4 / 74.2 ps              80 ps             pass
tst_clk register skew in shift, FF       80.4 ps                     80 ps             miss
tst_clk skew over the macros, SS         58.9 ps                     80 ps             pass
insertion at SS, core / ctl / lnk        352.8 / 411.3 / 260.7 ps    350 / 420 / 350   miss (core)
tst_clk insertion in shift at SS         397.7 ps                    420 ps            pass
SRAM tap lead at SS                      at most 22.2 ps             40 ps             pass
clock pins that no clock reaches         2 in every mode and corner  0                 miss
four-state run, RTL and netlist          0 unknown samples           0                 pass
scan shift, 8 chains                     96 bad bits on chain 2      0                 miss
starting utilization                     55.9%                       56%               pass
SLVT share, synthesized and final        9.17%, 9.53%                35%               pass
hold-buffer share                        4.01%                       10%               pass
=======================================  ==========================  ================  ======

The two clock pins and the scan chain are the clone without a clock (above).
The core insertion miss is the tree's own latest registers (below). The
``tst_clk`` register skew at FF in shift is 0.4 ps over; it was not read
further.

Core insertion delay
--------------------

The latest core registers are the tree's own, not the skew session's: on the
routed extraction before the hold ECO (func at SS, read with a scratch walk
of the clock paths) 127 core registers lie above 345 ps, all in two groups.

- ``u_track.trk_addr[*]`` and ``trk_set[2]``, up to 352.6 ps, on leaf
  buffers 353 to 355 of the register tree. Their level-5 driver,
  ``clkbuf_5_5_0_core_ck_regs``, is a BUFx12 with seven leaf buffers on its
  net: 54.7 ps from the output of the level-3 buffer above it to its own
  output, and 64.7 ps from there to the leaf buffers' outputs, where a
  BUFx16f level-5 branch of the gated tree (``clkbuf_5_16_0_core_ck``) takes
  42.8 ps to its leaf buffer's output.
- ``u_track.cq_addr[*]``, up to 352.0 ps, behind the clones of its clock
  gates (``_123270__clone156`` and others, 13 registers each) on leaf buffer
  ``clkbuf_leaf_280_core_ck`` (a BUFx8).

With the routed parasitics kept as they were, ``clkbuf_5_5_0_core_ck_regs``
as a BUFx16f takes every ``trk_addr`` register below 345 ps, and
``clkbuf_leaf_280_core_ck`` as a BUFx12 as well gives a latest core register
of 348.8 ps (a scratch timing with ``replace_cell``; the new cells were
neither placed nor routed). Neither change is in the flow: on a routed
block both cells would need legal sites and new wires, and the ECO router
made the root net's two halves slower than the whole net in run
full-b030006's root-repeater trial, so the change belongs to the clock stage,
where the upper levels are already made BUFx16f.
