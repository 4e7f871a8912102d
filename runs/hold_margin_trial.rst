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

What routing then leaves under the hold ECO stage's margin of 3 ps at FF
was not measured in this trial; in run full-8e54645, whose sessions
repaired to 10 ps, 117 func and 278 shift endpoints at FF were under 10 ps
after routing and 22 under 0 ps. The flow now repairs to the flow's margin
in every session (``flow/hold_corner.tcl``) and leaves the rest to the hold
ECO stage.
