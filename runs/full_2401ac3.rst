Release 1.6 layout run on the first mends
=========================================

Run full-2401ac3 is ``make signoff THREADS=12`` from a clean clone of commit
2401ac3 with an empty build folder, from 05:33 to 09:09 on the same day,
with nothing seeded or replaced. Commit 2401ac3 holds ``PF_LIMIT`` in the RTL,
the admission, return and event-pair mends, and the first lookahead mend
(842ea58). The later lookahead and fill-sequence mends (6a09f6f, 2cb3e3c),
which the testbench's ``spp_ahead`` and ``spp_depth`` tests need, came while
it ran, so this run is not a layout of the release's RTL. It shows how the
mended block closes with the flow of release 1.4, which is unchanged.

Times: synthesis to placement 11 minutes, the clock stage and its hold
sessions 55, global routing 10, detailed routing 38, fill and the setup ECO
3, the hold ECO 57 (its build 48), the final stage 3 and sign-off 31, and the own checks 8.
CI (``.ci/run``, ``THREADS=4``) and testbench runs of 2 to 4 threads shared
the machine with it.

Synthesis gave 67,259 cells (19,718 um2 with the macros), against 66,677 for
release 1.5's patched copy. The clock stage's timing repair reached +50.3 ps
at SS on the placement estimate with 66 buffers, and hold repair inserted
4,405 buffers there and 1,466 more in the hold sessions. Global routing had
no overflow, and detailed routing ended with 0 markers and 710,399 um of
wire. On the routed extraction before the ECOs, func setup was +11.4 ps at
SS, and shift hold missed by 1.0 ps at FF on one endpoint.

Hold ECO and its markers
------------------------

The hold ECO planned 9 delay cells on 9 endpoints and routed 496 nets again
(18 of the endpoints' own, the rest beside the new cells). Its router
stopped in the second iteration::

    [ERROR DRT-1231] Pin u_return.pin_data\[234\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0988] DRT-1231 in attempt 1: every signal net is routed again, 85203 on their guides

This is the first run that took the fallback of 11cb954. The full reroute
went from 29,696 markers to 112 in its third iteration and stayed at 112
through the 64th::

    [INFO FLW-0978] 112 router markers after the ECO

The first attempt had also reached 112 after its first iteration, before
the stop. The markers are spread over the core: 51 metal spacing, 21
end-of-line keep-out, 10 cut spacing, 10 shorts, 2 end-of-line spacing and 18
rechecks. Most are on M1 and M2 between a power rail and a clock net with
the tree's non-default rule (``clknet_0_lnk_ck``, ``clknet_1_1_0_core_ck``),
and the shorts are between signal nets on M2. The route stage's own
detailed routing of the same nets had ended with 0. On the final database the
sign-off command's routing check found 0 violations, 0 opens and 0 shorts,
its note says that nets with a non-default rule were held to the LEF's
spacing, and the DRC deck's 258 rules passed. Why the ECO's router reports
these markers was not found in this run.

Sign-off
--------

::

    SIGNOFF FAIL pfc (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every failure is the run ``tuner,spp_ahead``, which this RTL misses::

    BENCH ERROR at 64113.168 ns: PF_USEFUL 47 on 256 stream reads of SPP-sampled pages
    (238 prefetches sent), below three quarters

``coverage`` and ``mutants`` need every run to pass, so they measured
nothing, and ``gatesim`` passed the other 11 runs on both netlists. On the
release's RTL (82372da) CI ran the same testbench with the run passing (206),
coverage at 99.3% of lines and 97.3% of branches, and mutants at 26 of 30 and
18 of 20. ``lock`` is not applicable in the clone, which has no locked copy
beside it.

Own checks (``make metrics``): the four-state runs, scan shift through all 8
chains, the skew, insertion delay and SRAM tap lead of the three functional
clocks at SS, TT and FF, the SLVT share and the hold-buffer share pass. Two
miss::

    METRIC skew_registers_tst_clk_ss 89.5 80 FAIL
    METRIC skew_macros_tst_clk_ss 103.2 80 FAIL
    METRIC start_utilization_pct 56.5 56 FAIL

The test legs were aimed on the placement estimate, which gave 64.9 ps of
shift spread at SS, and the routed spread was not read path by path. The
starting utilization follows the synthesis, 67,245 cells against 65,826 in
release 1.4, in the core sized for release 1.1.

Against release 1.4
-------------------

==============================  =======================  =======================
figure                          full-ce560e5 (1.4)       full-2401ac3
==============================  =======================  =======================
setup, func, SS / TT / FF       +26.7 / +183.5 / +259.2  +19.4 / +212.6 / +287.6
hold, func, SS / TT / FF        +12.5 / +7.0 / +2.1      +36.5 / +21.3 / +4.3
hold, shift, SS / TT / FF       +3.2 / +3.6 / +2.1       +25.8 / +13.4 / +2.4
register clock pin slew, TT     49.1 ps                  53.9 ps
skew at SS, core / ctl / lnk    60.7 / 49.7 / 54.2 ps    59.9 / 16.0 / 39.0 ps
insertion at SS, core           327.2 ps                 342.8 ps
tst_clk skew in shift, SS       63.9 ps                  89.5 ps
hold-buffer share               4.71%                    4.22%
electrical slew, worst          255.6 ps                 283.3 ps
wire                            725,243 um               710,414 um
power at TT, workload           87.2 mW                  88.1 mW
IR drop, VSS / VDD              1.92% / 1.83%            1.92% / 1.83%
cell area                       12,465.1 um2             12,610.5 um2
==============================  =======================  =======================

The workload run changed with the rate measure, so the power figures are not
of the same activity.

Not run
-------

``make handoff``, ``make check-handoff``, ``make hold-table`` and
``signoff run --release`` were not run, because the run is not of the
release's RTL and its routing does not pass.
