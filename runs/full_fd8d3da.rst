Release 1.0: make signoff from a clean clone of fd8d3da
=======================================================

Commit fd8d3da, release 1.0, was cloned into an empty folder and built with
``make signoff THREADS=14``, then ``make handoff`` and ``make
check-handoff`` ran in the same clone (record "Hand-off views of release
1.0"). Nothing was restored from an earlier run. The flow of fd8d3da is that
of 507f305 (only comments in ``flow/hold_corner.tcl`` differ), and its
``signoff/pending`` lists what run full-507f305 left open.

Every figure of the flow, of sign-off and of the own checks equals that of
run full-507f305 (``runs/full_507f305.rst``, which gives the stages in
detail): the detailed router's marker counts by iteration, the clock and
hold ECO stages' figures, and every item text of sign-off's report apart
from the pending rows and the lock check. The run is deterministic at a
fixed thread count.

Stages
------

Wall-clock times on 14 threads, with CI (``.ci/run`` on 4 threads) beside
the placement, clock and global-route stages; 2 h 11 min from the clone to
the end of sign-off and 2 h 21 min to the end of the own checks.

=============================  =========  ==========================================================
stage                          time       result
=============================  =========  ==========================================================
synthesis                      2          65,826 cells
floorplan and placement        9          14,935 scan flops, eight chains
clock stage                    10         1,068 gate clones, skew step, 7,169 hold buffers
hold sessions                  7          func FF 9,448 hold buffers, shift FF 4,163
global route and repair        13         no overflow, 654 buffers for slew, setup repaired
detailed route                 36         0 markers after the 5th iteration, peak 33.4 GB
ECO (Vt swaps)                 7          no swap needed, setup at SS +9.8 ps
hold ECO                       26         12 delay cells, 549 nets routed again, 0 markers
final report and GDS           4          GDS of 234.32 x 157.68 um
sign-off                       18         SIGNOFF OPEN, 27 passed, clocks open
own checks                     8          see below
=============================  =========  ==========================================================

Sign-off run
------------

``signoff run signoff/pfc.toml -j 14 --record`` (signoff 1.6d)::

    SIGNOFF OPEN pfc (not signed off): 27 passed; open: clocks; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The lock check compared the project's copy of the locked limits and passed.
``clocks`` is open on one item in each mode, its row in ``signoff/pending``::

    fail slew/func/TT: 63.525 ps (at most 60), dm_orphan[12]$_SDFFE_PN0P_/CLK; 2 of 14936 pins over

Its other 14 items pass: every clock pin on a tree in both modes, and the
port register skew of every domain. The figures of the other checks (setup,
hold, equivalence, gate-level runs, power 87.0 mW, IR drop 1.92% and 1.83%,
electrical, routing, DRC, LVS, coverage, mutants) are in the README's table
and in the record of full-507f305.

``runs/signoff.csv`` is the file that this run's ``--record`` wrote.

Own checks
----------

``make metrics`` printed every METRIC line of run full-507f305 unchanged and
ended with an error from the hold-buffer share:

- four-state runs: no unknown sample on the RTL or the synthesized netlist;
- scan shift: all 14,935 flops described, no wrong bit in the eight chains;
- SRAM tap lead: all 14 within 40 ps (largest lead 16.4 ps);
- utilization 56.0% at the start, 67.6% at the end; SLVT 11.09% and 8.31%;
- hold buffers 11.29% of standard-cell area (20,792, 1,515.6 um2), over 10%;
- skew at SS: core 96.4 ps and ctl 93.9 ps over 80, lnk 75.6 ps; at TT core
  81.7 ps over 80; tst_clk 165.0 ps at SS across the three trees;
- insertion at SS: core 368.9 ps over 350, ctl 413.6 ps (420), lnk 309.8 ps.

The misses stand in ``signoff/pending`` with their causes.
