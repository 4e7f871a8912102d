Run full-a2e5f9d: stopped in the hold ECO
=========================================

Run full-a2e5f9d is ``make signoff THREADS=14`` from a clean clone of commit
a2e5f9d with an empty build folder. Its only flow change against release
1.2 (a0a95d2) is the clock gate split: a gate takes at most 12 registers,
not 16 (``runs/clock_rework.rst``, section Clock pin slew behind clock
gates). It was meant as the next release run. It stopped after 4 hours in
the hold ECO stage, so it has no final database, no sign-off verdict and no
own checks. Release 1.2 (run full-a0a95d2) stays the latest release.

Times: synthesis to placement 23 minutes (CI ran beside it), the clock stage
and its hold sessions 51, global routing 24, detailed routing 68, the setup
ECO 8, the hold ECO's plan 4 and its build 61 until it stopped.

Where it stopped
----------------

The hold ECO's plan found 23 endpoints below its margin of 3 ps at FF: 6 in
func (3 failing, worst -13.2 ps) and 17 in shift (9 failing, worst -8.5 ps).
It put one HB1xp67 at each. The
build legalised them, rerouted 838 nets (their own and those of 514 cells
beside them) and ran the detailed router three times. Each time it stopped
with DRT-1231 on the scan enable pin of a flop that had no access point:
``pf_addr[917]``, ``u_lookup.used_bits[112]`` and ``u_csr.counter[194]``,
94, 14 and 6 um from the nearest new cell, although the router's own pin
access had just reported every pin with an access point. The stage removes
the wires of each such pin's net and tries again, at most three times, and
then stopped the flow (FLW-0977). Release 1.2's run had routed its 55 cells
at the first attempt.

Build again
-----------

The stage's build was run again by hand on this run's database, with the
plan unchanged and one change to ``flow/eco_hold.tcl`` (commit ff9fb31): the
wires of all 1,505 scan enable nets were removed as well, and the router had
six attempts. The first attempt got past the point where the run had
stopped. Its first iteration ended with 8,222 violations and its second with
805. In its third iteration it stopped with DRT-1231 on a scan input pin,
``u_track.cq_addr[191]/SI``, about 45 minutes after the build started,
where the run's three attempts had taken about 20 minutes each. The second
attempt was stopped unfinished in its first iteration, so this build has no
result. Commit
1d09fbb therefore drops the scan enable part and keeps the six attempts, so
that only the reported nets are routed again. Whether six attempts are
enough, and why the router finds pins without access points after its pin
access reported none, is open.

Figures before the stop
-----------------------

=====================================  =========================================
figure                                 full-a2e5f9d
=====================================  =========================================
clock gate clones                      1,287 (1,068 in release 1.2)
extreme-unit pass, clock stage, SS     core 84.7 ps, no move kept; lnk 56.9 to
                                       52.3 in 5 moves; ctl 87.5 to 53.8 in 5
test legs                              lnk 101.8 ps, ctl 96.7 ps; shift spread
                                       84.0 ps on the estimate
hold buffers in the clock stage        5,115, then 2,954 (func, FF) and 1,325
                                       (shift, FF)
global route                           no overflow, 881,316 um; setup +50.4 ps,
                                       hold +10.2 ps after repair
detailed route                         0 violations, 728,013 um
setup ECO                              0 swaps; func SS setup +24.3 ps, hold
                                       +12.9 ps
hold-buffer share, routed              4.47% (9,440 buffers, 562.1 um2)
SLVT share, routed                     10.09% of cells
=====================================  =========================================

Own reads of the routed database before the hold ECO (``5_3_fillcell.odb``
with the flow's extraction after the setup ECO), which the hold ECO would
not have changed on clock nets:

- Register clock pin slew at TT: worst 54.1 ps, on a lnk leaf buffer
  (BUFx16f, 2 loads). No clock gate drives a pin over 45 ps. Release 1.2
  had 61.1 ps, behind a gate of 16 registers.
- Register latency at SS: core 283.0 to 370.3 ps (87.3), ctl 329.8 to 384.1
  (54.3), lnk 240.2 to 295.4 (55.2). In shift, ``tst_clk`` 309.9 to 405.2
  ps (95.3): core tree 309.9 to 397.3, lnk 350.0 to 405.2, ctl 349.8 to
  404.0.
- The core figures are set by four registers alone: ``dm_sent[7]``,
  ``dm_valid[6]``, ``u_track.dm_closed[6]`` and ``pf_sent[5]`` (369.5 to
  370.3 ps, on leaf buffers 307 and 321 in the south-west corner). Without
  them core spans 283.0 to 345.0 ps (62.0). The same four were the latest on
  the clock stage's estimate (407.7 ps, 24 ps after the next), and the
  extreme-unit pass kept none of their moves (``runs/clock_rework.rst``).

These are reads of an unfinished database, not sign-off figures.
