Trial of the hold sessions' margin at FF
========================================

Run full-507f305 measured a hold-buffer share of 11.29% already on its
global-route database (20,780 buffers named ``hold<number>``, 1,514.9 um2 of
13,418.3 um2 of standard cells; ``scripts/cell_mix.tcl`` with
``STAGE=final`` on ``5_1_grt.odb``), against the specification's limit of
10% (section Hold buffers and Vt). The buffers came from three repairs:

===========================================  ==========================  ==================
repair                                       margin                      hold buffers
===========================================  ==========================  ==================
clock stage, both corners in one session     10 ps                       7,169
hold session func FF                         20 ps (twice the margin)    9,448
hold session func SS                         10 ps                       0
hold session shift FF                        20 ps (twice the margin)    4,163
hold session shift SS                        10 ps                       0
===========================================  ==========================  ==================

The func FF session started at -29.9 ps. Its worst endpoint stood at
+4.2 ps (``u_csr.w_data[13]``) from its 400th to its 9,900th iteration while
it put in one buffer for nearly every iteration, so the buffers went to about
10,000 endpoints that the clock stage had left between +10 and +20 ps. The
fast sessions had been set to twice the margin because routing moved hold at
FF by up to 30 ps against placement parasitics in run full-8e54645, before
the hold ECO stage existed.

Trial at the flow's margin
--------------------------

The four hold sessions of ``flow/hold_corner.tcl`` were run again, in a
build folder of their own, on a copy of run full-507f305's clock-stage
database before its hold sessions (``4_1_cts.odb``), with every session at
the flow's margin of 10 ps, each on 1 thread beside the run's detailed
route:

================  ================  ================  ==================
session           worst before      worst after       hold buffers
================  ================  ================  ==================
func FF           -29.9 ps          +10.0 ps          172
func SS           +3.8 ps           +10.2 ps          28
shift FF          -98.8 ps          +10.0 ps          2,815
shift SS          +10.6 ps          +10.6 ps          0
================  ================  ================  ==================

``scripts/cell_mix.tcl`` on the result: 10,184 hold buffers, 742.4 um2,
5.94% of standard-cell area (SLVT 9.16% of cells). The clock stage's own
7,169 are the larger part.

Full run at the flow's margin
-----------------------------

Commit bb23f72 repaired to the flow's margin in every session and was built
with ``make signoff THREADS=14`` from a clean clone (run full-bb23f72). Its
hold sessions gave the same figures as the trial above. Global routing had
874,182 um of wire and no overflow, detailed routing ended with 0 markers,
and setup at SS after the ECO stage was +15.7 ps (against +9.8 ps in run
full-507f305). Hold after routing and the ECO stage:

================  =====================  =================================
session           worst, failing         endpoints planned by the hold ECO
================  =====================  =================================
func FF           -18.0 ps, 11           16
func SS           +13.2 ps, 0            0
shift FF          -10.0 ps, 41           63
shift SS          -4.4 ps, 2             0 (held by the FF cells: +16.2 ps)
================  =====================  =================================

The hold ECO stage inserted 81 delay cells (5.919 um2) and took func FF to
+3.5 ps and shift FF to +3.1 ps, with 160 split nets and the 2,896 nets of
the 1,840 cells beside the new ones to route again. The router went from
5,201 markers to 413, then 5,493, 703, 597, 298, and stayed at 294 from the
7th to the 64th iteration, where it stopped: 126 end-of-line keep-out, 70
metal spacing, 54 shorts, 25 end-of-line spacing, 8 cut spacing and 11
other markers, 211 of them on M2 and 14 on M1, spread over the core, and 63
of them against ``VDD`` or ``VSS``. The run was stopped there, before
sign-off.

So at the flow's margin the hold-buffer share would meet its limit, but the
hold ECO stage as it stands cannot route that many cells in one pass. The
flow went back to twice the margin at FF (commit fd8d3da), and the share
stands in ``signoff/pending`` at run full-507f305's 11.29%. Ways left open:
a margin between the two, the hold ECO stage routing in several smaller
passes, or delay cells kept off the M2 tracks beside the rails.

Trial at one and a half times the margin in func alone
-------------------------------------------------------

Commit cf77fcc (a side branch on 26d258c) repaired func at FF to 15 ps and
shift at FF to 20 ps. It was built with ``make signoff THREADS=14`` from a
clone whose build folder held a copy of run full-fd8d3da's results, so that
its stages ran again from synthesis where their inputs had changed (run
hold-cf77fcc), and was stopped as detailed routing began, once its hold sessions had
shown the outcome:

================  ==========================  ==================
session           margin                      hold buffers
================  ==========================  ==================
clock stage       10 ps                       7,071
func FF           15 ps                       1,706
shift FF          20 ps                       11,884
================  ==========================  ==================

The total stayed where it was (20,661 against 20,727 in run full-26d258c,
whose clock stage is the same). The func session at 20 ps had lifted about
7,700 endpoints between 15 and 20 ps, and with scan_en free in func those
are mostly the scan chain links, which the shift session then lifted to its
own 20 ps. The margin therefore has to come down in both fast sessions,
which commit 1dc836d does (run full-1dc836d, below).

Full run at one and a half times the margin
-------------------------------------------

Commit 1dc836d (a side branch on 26d258c) repairs both fast sessions to
15 ps. It was built with ``make signoff THREADS=14`` in a clone whose build
folder held a copy of run full-fd8d3da's results (run full-1dc836d). Its
detailed route was killed twice by the kernel's out-of-memory killer, once
beside run full-26d258c's hold ECO route and once beside its sign-off, and
on the third start its detailed route waited until run signoff-567c1c7's
sign-off had ended.

================  ==========================  ==================
session           margin                      hold buffers
================  ==========================  ==================
clock stage       10 ps                       7,071
func FF           15 ps                       1,706
shift FF          15 ps                       3,483
SS, both modes    10 ps                       0
================  ==========================  ==================

Global routing had 882,031 um of wire (907,111 um in run full-26d258c) and
no overflow, and detailed routing ended with 0 markers after the 7th
iteration. ``scripts/cell_mix.tcl`` on the routed database before the hold
ECO: 12,270 hold buffers, 894.5 um2, 6.99% of standard-cell area (SLVT
9.09% of cells). Setup at SS after the ECO stage was +26.9 ps. Hold after
routing and the ECO stage:

================  =====================
session           worst, failing
================  =====================
func FF           -5.7 ps, 8
func SS           +12.4 ps, 0
shift FF          -4.2 ps, 9
shift SS          +14.0 ps, 0
================  =====================

The hold ECO stage planned 32 endpoints (at its 3 ps margin at FF), put in
their delay cells, and routed 64 split nets and the 1,261 nets of the 750
cells beside the new ones again. The router went from 3,587 markers to 1,720, 1,671, 1,547
and 1,542, and stayed at 1,542 from the 5th to the 64th iteration: 646
shorts, 617 end-of-line keep-out, 136 metal spacing, 92 end-of-line
spacing, 31 cut spacing and 20 cut shorts, 715 of them on M2, 417 on M3 and
280 on M4, and 132 against ``VDD`` or ``VSS``. Nearly all lie in a band from
y = 80 to 120 um and x = 60 to 180 um, along the top of the line SRAMs. The
run was stopped there, before sign-off, and its cause was not looked into.

So one and a half times the margin brings the share to 7.0% on the routed
block and leaves the hold ECO 32 endpoints, but the stage's incremental
route cannot close them. The flow keeps twice the margin at FF, and the
share stands in ``signoff/pending`` at run full-26d258c's 11.27%. What is
left to try is the hold ECO itself: routing its cells in several smaller
passes, keeping them out of the crowded band above the line SRAMs, or
destroying every wire in a window around each new cell.
