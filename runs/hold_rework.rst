Hold repair rework for release 1.2
==================================

Release 1.1 ended with 20,739 hold buffers, 11.27% of standard-cell area
against the limit of 10%. Every earlier attempt had moved the margin of the
fast hold sessions. For release 1.2 we first measured where the buffers go,
and then changed the repair at those places.

Where the buffers went
----------------------

Run full-717e92d is ``make gds THREADS=11`` from a clean clone of 717e92d,
whose flow is that of release 1.1, stopped after GDS. Its final database has
the release's 20,739 hold buffers (1,511.9 um2, 11.27%), its clock stage the
20,727 that the issue's reading gave, and its extraction the release's clock
figures. The tables come from ``make hold-table`` (``scripts/hold_table.tcl``
and ``scripts/hold_table.py``) on that final database. A chain is a run of
hold buffers from one driver, counted under the class of the pins it ends
on, followed through buffers and inverters: a scan input whose launching
register is on the same clock net (link_same_net) or on another
(link_other_net), an SRAM input, an output port, a register D pin, other
logic, or several of these (mixed). The session that added each buffer comes
from copies of the database saved after each session. The clock stage is
the repair inside the clock-tree step (both corners, 10 ps), and the func SS
and shift SS sessions added none.

==============  =======  ======  ===========  =======  ========  ============
class           buffers  um2     clock stage  func FF  shift FF  later stages
==============  =======  ======  ===========  =======  ========  ============
link_same_net   6031     439.7   0            5903     128       0
link_other_net  1747     127.4   563          1172     12        0
sram            2251     164.1   2057         193      0         1
output_port     546      39.8    0            0        546       0
register_d      969      70.6    78           134      747       10
logic           6223     453.7   2781         722      2719      1
mixed           2972     216.7   1592         1339     41        0
all             20739    1511.9  7071         9463     4193      12
==============  =======  ======  ===========  =======  ========  ============

The second table gives the hold slack at FF of the chains' endpoints, the
worst of both modes, in ps as worst/median: with every hold buffer taken out
and the placement estimate (before), on the placement estimate that repair
used, after a global route of the same database, and on the flow's
extraction. The last two columns give the change from the placement
estimate as least/median/most.

==============  =========  ===========  =========  ============  =========  =================  =====================
class           endpoints  before       placement  global route  extracted  route - placement  extracted - placement
==============  =========  ===========  =========  ============  =========  =================  =====================
link_same_net   6031       12.8/18.0    26.6/31.7  26.6/32.7     24.0/31.9  -5.1/1.0/6.0       -5.0/0.1/9.4
link_other_net  1327       -57.7/13.8   20.0/28.8  13.6/29.9     12.7/29.9  -9.2/0.9/9.1       -11.1/0.7/16.5
sram            1266       -63.7/-28.8  17.6/26.2  14.8/26.4     12.7/28.6  -18.3/0.1/9.1      -13.2/2.4/14.1
output_port     544        -22.1/-0.2   20.5/29.7  33.1/46.7     34.8/46.6  9.7/17.1/24.0      8.5/17.4/23.9
register_d      808        -95.2/-7.7   15.8/27.4  8.6/31.2      5.3/33.2   -29.1/2.8/58.7     -24.6/6.1/67.2
logic           4019       -95.2/-14.0  15.8/29.6  14.1/35.0     9.9/37.2   -29.1/3.4/58.7     -23.2/6.3/67.2
mixed           2500       -82.6/15.2   17.6/28.3  15.2/29.2     14.1/29.4  -18.3/0.9/37.3     -10.8/0.5/51.8
==============  =========  ===========  =========  ============  =========  =================  =====================

Three things stand out:

- 6,031 buffers, 440 um2 or 3.3 points of the share, sit on chain links
  between registers of one clock net, and every one of those links had at
  least 12.8 ps of hold slack before repair. They took a buffer only because
  the func session at FF repairs to twice the flow's margin. Routing moved
  their slack by -5.1 to +6.0 ps (global route) and -5.0 to +9.4 ps
  (extraction), against up to -29.1 and -24.6 ps at register D pins.
- The SI pins keep a hold check in func mode with ``scan_en`` at 0, because
  the kit's scan flops carry an unconditional hold arc on SI beside the two
  conditional ones. So the links are timed, and repaired, in both modes.
- Every buffer was a BUFx2 in RVT. The resizer takes the buffer with the best
  delay per area among the free buffers of the least leaky Vt, and the
  platform bars every delay cell.

Changes
-------

- The func sessions keep ``scan_en`` at 0 as sign-off's func mode does, and
  so does the clock stage's repair. With ``scan_en`` free the conditional SI
  arcs also applied in func.
- One RVT delay cell is freed for repair. The choice was made on the func
  session at FF of run cts-72d1e63, repeated on its database with each cell
  (table below). Nearly every endpoint takes one cell, so the smallest cell
  gives the least area, and HB1xp67 is used.
- The sessions at FF leave the chain links of one clock net out of the first
  pass at twice the margin and take them in at the flow's margin of 10 ps in
  a second pass (``flow/hold_corner.tcl``). The exclusion exists only inside
  that session, and sign-off times the links as before.
- The test legs of the root muxes are balanced in shift mode
  (``flow/tst_balance.tcl``), so that the three trees take ``tst_clk`` within
  the spread of the core tree. This took the shift session at FF from 4,193
  buffers to about 1,000.

The cell trial repeated the func session at FF of run cts-72d1e63 on its
database before that session (1 to 2 threads each, ``PFC_HOLD_CELL`` of that
commit), and the shift session at FF on its database before that one:

================  ========  ==========  ==========  ==========
cell (RVT)        func FF   um2         shift FF    um2
================  ========  ==========  ==========  ==========
HB4xp67           8,517     869.6       .           .
HB2xp67           8,656     631.0       1,027       74.9
BUFx2             8,774     639.6       .           .
HB1xp67           8,789     512.4       1,362       79.4
================  ========  ==========  ==========  ==========

The func session at FF with the same-net links held to 10 ps in a second pass
put in 2,296 HB1xp67 (133.9 um2) instead of 8,789, on the same database, and
its second pass found nothing to repair: all 12,497 such links already had
10 ps.

Trials at the clock stage
-------------------------

Each trial ran ``make cts`` from the placed database of run full-717e92d, on
4 threads.

==============  ===========================================  =============================  =======  ==========  =====
run             flow                                         hold buffers by session        buffers  um2         share
==============  ===========================================  =============================  =======  ==========  =====
full-717e92d    release 1.1                                  7,071 / 9,463 / 0 / 4,193 / 0  20,727   1,511.0     11.38%
cts-72d1e63     scan_en at 0, HB2xp67, test legs balanced    4,168 / 8,656 / 0 / 1,027 / 0  13,851   1,009.7     8.13%
cts-0008f70     as release 1.2, first extreme-unit pass      5,555 / 2,993 / 0 / 1,126 / 0  9,674    569.1       4.75%
==============  ===========================================  =============================  =======  ==========  =====

The sessions are the clock stage, func FF, func SS, shift FF and shift SS, and
the share is that of ``scripts/cell_mix.tcl`` on the database after the hold
sessions. The clock stage's repair took more cells with HB1xp67 than with
HB2xp67 (5,555 against 4,168, 324 against 304 um2), since it also repairs
at SS with both corners loaded, where misses are larger.

Routed result
-------------

Run full-6f2278b, ``make signoff THREADS=14`` from a clean clone of 6f2278b,
stopped at global routing because the clock stage had left ``scan_en``
unbuffered (``runs/full_6f2278b.rst``). With that fixed (commit ebe15a1),
run route-ebe15a1 gave 9,724 hold buffers, 576.2 um2 or 4.62% of cell area,
at global route, and +10.2 ps of hold at FF there.

Run full-a0a95d2, ``make signoff THREADS=14`` from a clean clone of the
release 1.2 commit, is the routed run of record (``runs/full_a0a95d2.rst``).
The hold ECO stage found 31 endpoints under the margin on the routed
extraction, put in 55 HB cells and routed them with no marker. ``make
hold-table`` on its final database gives, by endpoint class (buffers, with
release 1.1's layout, run full-717e92d, beside it):

================  ==============  ============  ==============  ============
class             before, count   before, um2   after, count    after, um2
================  ==============  ============  ==============  ============
link, same net    6,031           439.7         0               0.0
link, other net   1,747           127.4         1,681           98.0
SRAM pin          2,251           164.1         1,671           104.6
output port       546             39.8          13              0.8
register D        969             70.6          1,121           66.8
other logic       6,223           453.7         4,839           282.7
mixed             2,972           216.7         454             26.6
all               20,739          1,511.9       9,779           579.5
share             11.27%                        4.64%
================  ==============  ============  ==============  ============

By session, the 9,779 buffers came from the clock stage (5,540), func FF
(3,064), shift FF (1,085) and the stages after the clock stage (90, the
hold ECO's 55 among them); the slow sessions added none. The share is that
of ``scripts/cell_mix.tcl`` in ``make metrics``. In the table's slack part,
hold slack at FF moved from the placement estimate to the extraction by
-35.1 to +40.7 ps per endpoint (median +0.7 to +3.4 ps by class). Register
and logic endpoints moved by -35.1 ps at worst, against -24.6 ps on the
release 1.1 layout, so the 20 ps margin for them was left as it is. No
endpoint missed on the signed-off extraction: sign-off reads hold at FF
+3.7 ps in func and +1.0 ps in shift.
