Core register branch upsized: a layout stopped in the hold ECO
==============================================================

Run full-46326dc lays out release 1.8's RTL (6066dc7's RTL, unchanged since)
with main's flow at 46326dc. Against run full-4c6a09e, whose flow it shares
up to the clock stage, it adds two changes to the clock stage:

- the mend of dropped clock pins (9ac7be9, 87a0f5e): every register and clock
  gate clock pin on a root net is noted before the tree, one that the tree
  builder leaves without a net joins the nearest leaf net of its root's
  ungated tree, and the stage stops if one is still without a net;
- the core tree's branch buffers are upsized down to the leaf buffers on each
  branch (46326dc), so that the register branch (``core_ck_regs``), which has a
  head of its own and so six branch levels, gets its sixth level of 32 BUFx12
  as BUFx16f too. In run full-4c6a09e one of those, ``clkbuf_5_5_0_core_ck_regs``,
  sat above the latest core registers (``runs/full_4c6a09e.rst``, section Core
  insertion delay).

It began at 23:05 as ``make signoff THREADS=12`` in a clean clone of 46326dc,
with run full-4c6a09e's build folder copied in, so that the stages whose
inputs had not changed were kept by content: synthesis ran again in the flow
and its stamp matched, and the floorplan and placement were kept (the same
placed database as run full-4c6a09e, 55.9% starting utilization). The clock
stage and everything after it ran afresh. The CI checks ran on 3 more threads
until 01:05.

The run was stopped at 04:26 in the second round's plan sessions of the hold
ECO, without a final database: it could not have reached sign-off in the time
that was left, and its clock tree had come out worse than run full-4c6a09e's
(below), so the flow went back to five upsized levels (684ab83).

Times on 12 threads: the clock stage 82 minutes and its hold sessions 15,
global routing 22, detailed routing 60, fill and the setup ECO 8, and the hold
ECO's first round 131 (its skew session 16, the legs and plan sessions 7, the
build 31 until the stop, the two repair attempts 33 and 34, the report
sessions 10).

Clock stage
-----------

The mend joined the one dropped clock pin, the same clone as in run
full-4c6a09e::

    [INFO FLW-1020] 5044 register and clock gate clock pins on the root nets before the tree
    [WARNING FLW-1022] _123408__clone927/CLK had no net after the tree builder; joined clknet_leaf_22_core_ck_regs, 4.3 um from its driver
    [INFO FLW-1024] 1 clock pins without a net after the tree builder joined a leaf net
    [INFO FLW-0989] 95 core tree branch buffers above the leaf buffers now BUFx16f
    [INFO FLW-0951] core_clk: 520 leaf units moved, 10 taken back for slew
    [INFO FLW-0957] core_clk: 56.8 ps of spread at SS, 56.8 ps after 13 moves of extreme units, 0 of them behind a new buffer

Run full-4c6a09e had 63 buffers upsized, 449 leaf units moved and 53.9 ps of
core spread after its extreme moves, on the same placement.

Routing and the setup ECO
-------------------------

Global routing left no overflow (926,467 um estimated). Detailed routing
ended with 0 violations and 763,556 um of wire. The setup ECO swapped no cell:
func setup at SS +16.6 ps on the routed extraction, hold at FF -4.9 ps in
func (1 endpoint) and -8.1 ps in shift (17), left to the hold ECO.

Hold ECO, first round
---------------------

The skew session read the trees in func at SS on the routed extraction::

    [INFO FLW-1002] core tree in func at SS before: registers 275.6 to 363.8 ps, spread 88.2
    [INFO FLW-1002] core tree in func at SS with the planned cells: registers 284.1 to 363.8 ps, spread 79.8
    [INFO FLW-1002] lnk tree in func at SS before: registers 224.4 to 263.6 ps, spread 39.2
    [INFO FLW-1002] ctl tree in func at SS before: registers 306.5 to 399.9 ps, spread 93.4
    [INFO FLW-1002] ctl tree in func at SS with the planned cells: registers 356.8 to 399.9 ps, spread 43.2

Run full-4c6a09e read 276.7 to 352.6 ps on the core tree at the same point.
The plan sessions put 75 endpoints in the plan (87 delay cells, 5.978 um2,
the skew cells among them). With those cells in place the func plan session
at SS read setup under zero for the first time in these runs::

    [INFO FLW-0974] before func slow setup: worst -3.7 ps, 1 failing endpoints

The plan sessions take delay back only from hold endpoints whose own setup
falls under the margin; the skew cells delay clock branches, and the paths
that their registers launch lose setup with no session judging them.

The build placed the cells, took 4,176 nets off their wires and stopped on
DRT-1231 at ``u_track.reserved[0]$_SDFFE_PN0P_/SI`` in the router's first
optimization iteration after the initial one. The first repair attempt routed the 4,177 nets without wires
again and stopped on DRT-1231 at
``u_rsp_cdc.g_bank[3].u_line.wdata[10]$_DFFE_PP_/SI``, in its first
iteration at 60%; the second routed the 4,178 nets to 0 markers. The report
sessions read::

    [INFO FLW-0974] after func fast hold: worst -1.5 ps, 2 failing endpoints
    [INFO FLW-0974] after shift fast hold: worst -1.5 ps, 2 failing endpoints
    [INFO FLW-0974] after func slow setup: worst -9.9 ps, 8 failing endpoints
    [INFO FLW-0974] after shift slow hold: worst 16.2 ps, 0 failing endpoints
    [INFO FLW-1002] core tree in func at SS after the build: registers 281.1 to 365.2 ps, spread 84.1
    [INFO FLW-1002] lnk tree in func at SS after the build: registers 224.7 to 263.9 ps, spread 39.2
    [INFO FLW-1002] ctl tree in func at SS after the build: registers 360.0 to 408.8 ps, spread 48.8

So a second round started, and the run was stopped in its plan sessions.
The eight setup endpoints were not read.

Core insertion delay
--------------------

A scratch walk of the clock paths of the latest core registers (func at SS,
on the setup ECO's routed extraction) found 28 registers above 350 ps, all
below ``clkbuf_5_5_0_core_ck_regs``:

- ``u_track.cq_addr[*]``, up to 363.8 ps, behind the clock gate clone
  ``_123268__clone148`` (an ICGx5 with 13 registers), whose clock pin the
  leaf skew step had moved onto ``clknet_5_5_0_core_ck_regs`` itself. In run
  full-4c6a09e it sat on ``clknet_leaf_299_core_ck`` of the gate tree. At
  (120.7, 9.7) it lies 11 um east of the net's farthest leaf buffer
  (``clkbuf_leaf_354_core_ck_regs`` at (109.6, 11.3)) and 48 um from the net's
  driver.
- ``u_track.trk_addr[*]`` and ``trk_set[2]``, up to 363.7 ps, on the net's
  leaf buffers 353 and 354, as in run full-4c6a09e.

The upsized level does what was asked of it: its output comes at 282.4 ps,
against 287.2 as a BUFx12 in run full-4c6a09e. From there to the output of
``clkbuf_leaf_354_core_ck_regs`` it took 80.7 ps, against 64.7 in run
full-4c6a09e, where the net had the same seven loads and no clone. The leaf
step judges a move by the arrival at a load of the target net, its distance
and the unit's own delay, and counts nothing for the wire and pin that the
moved unit adds to the other loads of that net; on a branch net those are
leaf buffers with every register below them. The step's choice was not
traced: the faster level makes that net's loads earlier, and an early load
within reach is what the step looks for when a unit is late.

With the five-level walk the clone does not move there (run full-4c6a09e), so
main's flow went back to it (684ab83). Keeping the leaf step off nets that
drive buffers would be the other mend; it was written and not run, because
it also takes away most of the nets with nine pins or fewer that the step
now chooses from.

Late setup stage
----------------

The plan's setup figure led to a stage after the hold ECO (``make eco_late``,
ebf0dd6 and 6363b49): the setup ECO's SLVT swap rounds run once more, in the
flow variant ``late``, on the hold ECO's database, which that stage now keeps
as ``5_5_eco_hold_final.odb``, and extracted once; the variant's database goes
to the final stage. A trial of the stage's swap rounds in a scratch build
folder, on run full-4c6a09e's final database, read::

    [INFO FLW-0960] before func slow setup: worst 0.7 ps, 0 failing endpoints
    [INFO FLW-0965] setup pass 1: 2 endpoints below 5 ps, 2 swaps, 2 in all
    [INFO FLW-0960] after func slow setup: worst 5.5 ps, 0 failing endpoints
    [INFO FLW-0960] after func fast hold: worst 3.7 ps, 0 failing endpoints
    [INFO FLW-0960] after shift fast hold: worst 0.4 ps, 0 failing endpoints
    [INFO FLW-0967] 2 cells swapped to SLVT

No hold session took a swap back. The stage has not yet run inside a whole
layout run, and whether it closes the -9.9 ps of this run's first round is not
known.

What this run shows and what it does not
----------------------------------------

- The clock stage's mend joins the dropped clone's clock pin (FLW-1022), and
  no register or clock gate was left without a clock net. No sign-off check
  ran on this layout, so ``structure``, ``crossings``, ``equiv`` and the rest
  are not shown to pass.
- The sixth upsized level on the register branch made core insertion worse
  (363.8 ps against 352.6 before the hold ECO) through the leaf step's move,
  and the skew cells of the hold ECO then took setup below zero.
