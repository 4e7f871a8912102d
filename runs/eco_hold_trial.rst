Trial of the hold ECO stage
===========================

The hold ECO stage (``make eco_hold``, ``flow/eco_hold.tcl``) ran on a copy of
the routed results of run ``full-8e54645``, outside the committed flow's build
folder. It plans delay cells at the failing endpoints in one OpenROAD session
for each mode and corner, then places them with every other cell locked and
routes the split nets again. Every session pinned 4 threads. The planning
worked and the routing did not finish, so the stage is not yet fit for
``make signoff``.

Planning
--------

Each planning session read ``5_3_fillcell.odb`` with the setup ECO's 11 SLVT
swaps, the extraction ``5_4_eco.spef`` and one mode's SDC at one corner. An
endpoint under the margin (10 ps at FF, 0 ps at SS) took HB1, HB2 or HB3 cells
(LVT) in front of its register pin or output port until it held, and the SS
sessions would have taken cells back where setup fell under 5 ps. None had to.
The new short nets carry no parasitics in these sessions.

================  ===================  ===================  ==========  ===============
session           setup before (ps)    hold before (ps)     endpoints   hold after (ps)
================  ===================  ===================  ==========  ===============
func FF           +284.1               -1.4 (3 failing)     117         +8.3
shift FF          +1,061.2             -27.2 (19 failing)   278         +10.0
func SS           +5.9                 +20.9                0           +20.9
shift SS          +968.2               +22.3                0           +22.3
================  ===================  ===================  ==========  ===============

The hold before in the SS rows already includes the FF sessions' cells. Setup
at SS stayed at +5.9 ps in func and +968.2 ps in shift. The plan holds 395
endpoints and 411 cells (363 HB1, 31 HB2, 17 HB3, 24.9 um2). The 16
``u_return.pin_data`` registers take two cells each, for example::

    [INFO FLW-0979] u_return.pin_data[62]$_DFFE_PP_/D: 2 delay cells, hold 13.8 ps

Of the 395 endpoints, 240 are output ports in shift mode (``lnk_rsp_data``
among them) and most of the rest are scan inputs and the ``u_csr.counter``
registers. A planning session took 1 min 40 s to 2 min with a peak of 1.9 GB.
The typical corner was not run, since the flow has no typical views. Its 4
shift misses (-4.8 ps) are on the ``u_return.pin_data`` registers that FF
now holds by 10 ps.

Routing
-------

The build session placed the 411 cells at their endpoints, legalised them
(largest move 15.1 um) and marked 795 nets for routing. The router could not
be confined to those nets:

- With ``-no_pin_access`` it aborted in ``GuideProcessor::processGuides`` on
  a vector index, because the new cells have no access points.
- Without it, pin access ran over all 48,658 instance groups in 23 min 16 s,
  track assignment over every wire in 51 s, and the first search iteration
  reached 13.3 GB after 5 minutes without reporting 10% of its tiles. It was
  stopped there, short of the 16 GB limit.

So a whole-block detailed route on 4 threads would take well over an hour
and more than 16 GB, as the earlier trial of ``flow/eco_route.tcl`` found.
Routing only the split nets needs another route, for example the other nets
held as special wires in a DEF session, or access points given to the new
cells.

Not checked
-----------

No routed database was written, so the report sessions, the extraction of
the ECO'd block, ``signoff run --only slack``, the final stage and the rerun
at a fixed thread count for determinism were not run.
