Release 1.8 layout run on the new core margin (stopped in the hold ECO)
======================================================================

Run full-b030006 lays out release 1.8's RTL (6066dc7's RTL, unchanged since)
on the core that main's flow has taken since 38417df: the frozen die less
five sites on the west and east and three rows on the south and north. It
began at 07:04 as ``make signoff THREADS=12`` from a clean clone of b030006
with an empty build folder. It did not reach a final database: it was
stopped after the first round of the hold ECO, so it has no sign-off pass
and no own-check pass on a final database. The figures below are the flow's
and the own scripts' on the stages that it reached.

What was run
------------

- 07:04 to 09:16: synthesis to the setup ECO of b030006, uninterrupted.
- The clock stage left the ctl tree wide (below). The make was stopped in the
  hold ECO's first session, and the clone was moved forward to d45a956, which
  adds the skew session to the hold ECO (``flow/eco_hold.tcl``, section CLOCK
  SKEW). No input of an earlier stage had changed, so ``make signoff
  THREADS=12`` kept every earlier stage by content and ran the hold ECO stage
  from its start at 09:41.
- The stage's build stopped on DRT-1231, routed every signal net but the
  clocks again on their guides (39 minutes), and left 5,751 router markers.
  The repair step, which routes the marked nets again, stopped on DRT-1231
  in its first attempt and failed, because it read the stopping pin from the
  error's message, which holds only the error's number.
- The repair was mended to read the router's log (fcdaf57) and the clone was
  moved forward to it. The rest of the first round, the repair and the four
  report sessions, was run by hand from the build's database with the
  commands of the stage's recipe (11:20 to 12:28). The report sessions found
  hold misses, so the stage would go on to a second round; that round, the
  final stage and sign-off were not run, for want of time in the session.

Times on 12 threads: synthesis to placement 10 minutes, the clock stage and
its hold sessions 65, global routing 13, detailed routing 38, fill and the
setup ECO 6; the hold ECO's skew, legs and plan sessions 18, its build 57
(the full reroute 39 of them), its first repair 22 until it failed, and the
mended repair 63.

Floorplan and placement
-----------------------

::

    [INFO IFP-0102] Core area:                        36481.522 um^2
    [INFO IFP-0104] Effective utilization:                0.559

The own check (``scripts/cell_mix.tcl`` on ``2_floorplan.odb`` and the
synthesized netlist) gives::

    METRIC start_utilization_pct 55.9 56 PASS
    METRIC slvt_cell_share_pct 9.17 35 PASS

Clock stage
-----------

::

    [INFO FLW-0936] 1326 clock gate clones added
    [INFO FLW-0957] core_clk: 57.4 ps of spread at SS, 53.9 ps after 17 moves of extreme units, 0 of them behind a new buffer
    [INFO FLW-0957] lnk_clk: 43.6 ps of spread at SS, 34.9 ps after 17 moves of extreme units, 0 of them behind a new buffer
    [INFO FLW-0957] ctl_clk: 122.5 ps of spread at SS, 80.6 ps after 5 moves of extreme units, 0 of them behind a new buffer

The ctl pass spent its 40 trials on 5 kept moves. The clock report on the
clock stage's database (placement estimate, func at SS) read 97.3 ps of ctl
register skew, against 72.0 ps on run full-6066dc7's database read the same
way: four clock gates of the CSR and their clones took the clock at 318 to
333 ps, and their registers (``aw_word``, ``w_data``, ``w_strb``,
``ar_word``) at 348 to 365 ps, where the rest of the tree lay at 400 to 445
ps.

Routing
-------

Global routing had no overflow (30.8% of the resources used). Detailed
routing ended with 0 violations and 764,032 um of wire. The setup ECO
swapped no cell (func setup at SS +21.2 ps on the routed extraction).

Hold ECO, first round
---------------------

The skew session measured the trees in func at SS on the routed extraction,
core 75.9, lnk 39.7 and ctl 96.8 ps, and planned 32 moves::

    [INFO FLW-1004] clkbuf_0_net1598/A, 310.2 to 328.1 ps below it, aimed +56.6: 1 delay cells, +51.3 ps, slew 35.8 ps; ctl spread 73.4 ps
    [INFO FLW-1004] _123420_/CLK, 333.6 to 334.1 ps below it, aimed +33.5: 2 delay cells, +39.8 ps, slew 15.5 ps; ctl spread 45.5 ps
    [INFO FLW-1002] core tree in func at SS with the planned cells: registers 288.0 to 353.0 ps, spread 65.0
    [INFO FLW-1002] ctl tree in func at SS with the planned cells: registers 361.5 to 407.0 ps, spread 45.5

The core tree took its 30 moves, the session's limit, on early branches and
leaf buffers, and stopped at 65.0 ps by its measure. The legs session, with
these delays counted, needed no leg cell (registers 65.1 ps and macros 56.8
ps in shift at SS). The plan sessions put 72 endpoints in the plan (83 delay
cells, 5.774 um2, skew cells among them).

After the build and the repair, the report sessions read, on the new
extraction::

    [INFO FLW-0974] after func fast hold: worst -0.9 ps, 2 failing endpoints
    [INFO FLW-0974] after func slow setup: worst 3.7 ps, 0 failing endpoints
    [INFO FLW-0974] after shift fast hold: worst -7.7 ps, 10 failing endpoints
    [INFO FLW-1002] core tree in func at SS after the build: registers 287.1 to 353.6 ps, spread 66.5
    [INFO FLW-1002] lnk tree in func at SS after the build: registers 220.9 to 260.1 ps, spread 39.2
    [INFO FLW-1002] ctl tree in func at SS after the build: registers 357.5 to 406.4 ps, spread 48.9

The project's clock report (``scripts/clock_report.tcl``) on the same
database and extraction, at SS:

====================================  ===========  ======  ======
figure                                measured     limit   result
====================================  ===========  ======  ======
core_clk register skew                66.5 ps      80 ps   pass
ctl_clk register skew                 48.9 ps      80 ps   pass
lnk_clk register skew                 39.2 ps      80 ps   pass
tst_clk register skew in shift        66.5 ps      80 ps   pass
tst_clk skew over the macros          54.6 ps      80 ps   pass
core_clk insertion delay              353.6 ps     350 ps  miss
ctl_clk insertion delay               406.4 ps     420 ps  pass
tst_clk insertion delay in shift      396.9 ps     420 ps  pass
====================================  ===========  ======  ======

The core insertion miss is the tree's own latest register
(``u_track.trk_addr[27]``, 352.6 ps before the skew session, which adds no
delay above a tree's latest register); run full-6066dc7 had 340.1 ps.

The repair left 489 router markers that its three attempts did not clear (the
second and third attempts both ended at 489): 203 end-of-line keep-out, 98
shorts, 82 metal spacing (many to VDD on M3 and M4), 55 rechecks, 37
end-of-line spacing, 12 cut spacing and 2 cut shorts. Run full-6066dc7's hold
ECO, with 60 delay cells and no skew session, left no marker and did not stop
on DRT-1231. Whether the skew cells, placed at leaf buffers and clock gates in
the dense clock areas, made the stop more likely was not read.

Not run on this layout: the hold ECO's second round, the final stage,
sign-off, ``make metrics`` on a final database, hand-off views, ``make
hold-table`` and the pictures. The README's table keeps run full-6066dc7's
figures.
