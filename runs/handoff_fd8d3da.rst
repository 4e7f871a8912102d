Hand-off views of release 1.0
=============================

``make handoff`` and then ``make check-handoff`` ran in the clean clone of
commit fd8d3da after its ``make signoff THREADS=14`` (run
``full-fd8d3da``), on that run's final database. The views took 7 min 21 s and the
check 2 min 17 s, three sessions at a time on one thread each.

Views
-----

``build/handoff`` holds ``pfc.gds``, ``pfc.lef``, ``pfc.v``, ``pfc_ss.spef``
and ``pfc_ff.spef``, and for each of func and shift at SS and FF a timing
model, its minimum twin and its SDC. The LEF has the 234.32 x 157.68 um
outline and 1,319 signal pins (west on M4 and M6, north and south on M5 and
M7), spread along the edges as in the integration notes' pin table. The
reference latencies written into the hand-off constraints, in ps after the
clock at the block's pin, early / late:

==============  ==============  ==============
clock           SS              FF
==============  ==============  ==============
``core_clk``    274.9 / 315.0   183.3 / 208.9
``ctl_clk``     321.0 / 371.8   204.9 / 236.3
``lnk_clk``     207.1 / 243.3   138.4 / 159.2
``tst_clk``     288.6 / 331.7   189.5 / 217.1
``ctl_clk_o``   258.1 / 295.5   159.2 / 181.5
==============  ==============  ==============

Against the trial on full-8e54645 the latencies fell by 55 to 107 ps at SS,
with the budgeted trees.

Check
-----

``RESULT layout outline 234.32 x 157.68 um, 1321 pins, 1361 pin shapes, 0
differences from the GDS``. Model minus block, in ps, for every timed port:

=====  ======  =====================  =====================  ===================
mode   corner  setup                  hold                   outside +12 / -75
=====  ======  =====================  =====================  ===================
func   SS      -37.7 to +14.6         -50.0 to +15.7         356 of 2,572
func   FF      -22.9 to +10.3         -23.2 to +11.7         0
shift  SS      -10.2 to +11.3         -15.1 to +7.6          0
shift  FF      -4.8 to +2.4           -4.4 to +4.1           0
=====  ======  =====================  =====================  ===================

So ``make check-handoff`` fails, on the func SS view alone. By a count
over the check's own comparison table (``compare_func_ss.tsv``, the column
of model minus block), 314 of the slacks outside are hold at ``lnk_rsp_data``
outputs and 10 at ``lnk_rsp_tag``, 8 are setup at ``lnk_req_addr`` and 7 at
``lnk_req_tag`` inputs, 8 setup at ``mc_rsp_data`` inputs, and one each at
``lnk_rsp_valid``, ``lnk_rsp_ready``, ``lnk_req_valid`` and a scan input
(351 by that count, against the check's 356, which was not reconciled). On
the trial database the same view stayed within +11.9 ps. In every case the
model is the optimistic side, as if it put the north registers' clock later
than the block does by about 15 ps at SS; the cause was not looked for in
this run. The integration notes tell the top to keep 16 ps of margin at
the ports at SS until it is found.

The check's failing case (``make test-handoff``) was not run again here; its
record is "Hand-off views on the routed database of full-8e54645".
