Release 1.6 layout run
======================

Run full-7d42533 lays out the release's RTL. It began at 10:06 as
``make signoff THREADS=10`` from a clean clone of a79d294 with an empty
build folder, and was moved forward twice at the start of the hold ECO, when
only the flow after the setup ECO and the testbench had changed:

- At 12:30, when the hold ECO began, the make was stopped and the clone
  moved to 24a22ec (test legs finished on the routed extraction, the
  pipeline model and the testbench's joined tests). ``make signoff
  THREADS=10`` again kept every stage up to the setup ECO, whose inputs were
  unchanged, and ran the hold ECO from its start.
- At 13:40 the clone moved to 0f3a890 (the ``spp`` and ``spp_conf`` checks),
  which changes only the testbench.
- The hold ECO's first build ended with 2,485 router markers (below). The
  make was stopped in its second round, and the clone moved to 7d42533,
  which routes the marked nets again after each build. The first round's
  build was kept, since its inputs are the same at 7d42533. Its repair
  step, the four report sessions (the last three side by side) and the
  second round then ran from the command lines of 7d42533's recipe, the
  stage was stamped as done, and ``make signoff THREADS=14`` kept every
  stage and ran the final stage, sign-off and the own checks.

The RTL is the same in all four commits. Times: synthesis to placement 10
minutes, the clock stage and its hold sessions 58, global routing 15,
detailed routing 55, fill and the setup ECO 6, the hold ECO's first round 70
(its build 59), the repair 27, the second round 34 (its build 23), the final
stage 3, sign-off 38 on 14 threads and the own checks 8. Testbench builds of 2 to 3 threads and
CI (``THREADS=4``) shared the machine until 14:08.

Synthesis gave 67,554 cells (19,724 um2 with the macros), 323 more than run
full-2401ac3 for the second half of the lookahead mend. The clock stage's
timing repair reached +50.8 ps at SS against its 50 ps margin, and the hold
sessions inserted 4,026 buffers. Global routing had no overflow, and
detailed routing ended with 0 markers and 719,887 um of wire. On the routed
extraction before the ECOs func setup was +7.4 ps at SS; the setup ECO
found nothing to swap, and shift hold missed by 7.3 ps at FF on 19
endpoints.

Test legs
---------

The clock stage aimed the test legs on the placement estimate moved by the
movement of older runs, and left 74.8 ps of shift spread there. On the
routed extraction the hold ECO's new first session read::

    [INFO FLW-0991] core tree in shift at SS before: registers 286.4 to 332.6 ps, macros 305.9 to 347.4 ps
    [INFO FLW-0991] lnk tree in shift at SS before: registers 253.7 to 289.9 ps, macros 259.5 to 271.0 ps
    [INFO FLW-0991] ctl tree in shift at SS before: registers 281.1 to 286.2 ps
    [INFO FLW-0992] legs aimed at +0 ps core, +42 lnk, +6 ctl: registers spread 46.1 ps, macros 45.9 ps
    [INFO FLW-0994] lnk leg: 1 delay cells, +40.5 ps, aimed +42
    [INFO FLW-0994] ctl leg: 0 delay cells, +-0.5 ps, aimed +6

so that the routed block would have had 78.9 ps of register spread and 87.9
ps over the macros without it. The ctl leg took no cell, because the
smallest would have overshot by more than it added. After the build, the
repair and the second round the report session read::

    [INFO FLW-0991] core tree in shift at SS after the build: registers 286.7 to 332.4 ps, macros 306.4 to 351.2 ps
    [INFO FLW-0991] lnk tree in shift at SS after the build: registers 294.5 to 330.9 ps, macros 300.6 to 311.8 ps
    [INFO FLW-0991] ctl tree in shift at SS after the build: registers 279.7 to 286.3 ps

which is 52.7 ps over the registers and 50.6 ps over the macros.

With the lnk tree 40 ps later, shift hold at FF before the ECO went from
-7.3 ps on 19 endpoints to -11.4 ps on 54, and the plan repaired them with
90 delay cells. One input path into ``u_req_cdc.pin_entry[33]`` missed by
6.1 ps at SS after the first round and took one more cell in the second.

Router markers after the hold ECO's build
-----------------------------------------

The build placed 91 cells and routed 2,948 nets again. The router stopped
in its first iteration::

    [ERROR DRT-1231] Pin u_track.dm_addr\[803\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0988] DRT-1231 in attempt 1: every signal net is routed again, 85352 on their guides

and the full reroute went from 31,797 markers to 2,485 in five iterations,
where it stayed through the 64th, each of the last 59 taking no time::

    [INFO FLW-0978] 2485 router markers after the ECO

They were 1,123 shorts, 884 end-of-line keep-outs, 223 metal spacing, 130
end-of-line spacing, 89 cut spacing and 36 cut shorts, 1,180 of them on M2,
671 on M3 and 363 on M4, in clusters along the west edge and north of the
line SRAMs. Run full-2401ac3 had taken the same fallback and ended at 112.
The new repair step (``flow/eco_repair.tcl``) took the wires off the 1,559
signal nets that the report names and routed them again::

    [INFO FLW-0997] attempt 1: 1559 marked nets routed again
    [INFO FLW-0999] 0 router markers after the repair

in 22 minutes on 10 threads. Its comment was edited while that session
ran, and the session ended with a Tcl error on the last bytes of the edited
file (``invalid command name "oute.odb"``) after it had written its
database; ``global_connect``, ``check_placement`` and ``write_db`` were run
again on that database in a session of their own. The second round's build
placed one cell, routed 52 nets without a stop and left no marker, so its
repair step had nothing to do::

    [INFO FLW-0978] 0 router markers after the ECO
    [INFO FLW-0996] the hold ECO's router left no marker on a signal net

Its report sessions found hold met in every mode and corner (func +4.2 ps at
FF, shift +4.0 ps at FF and +6.6 ps at SS) and func setup at +19.2 ps at SS.
Why the full reroute stops at markers that routing the marked nets alone
clears was not found.

Sign-off
--------

::

    SIGNOFF FAIL pfc (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    fail slew/func/TT: 60.713 ps (at most 60), u_bop.rr_tag[704]$_DFFE_PP_/CLK; 1 of 15170 pins over
    fail slew/shift/TT: 60.713 ps (at most 60), u_bop.rr_tag[704]$_DFFE_PP_/CLK; 1 of 15170 pins over

The pin's clock gate is an ICGx5 driving 12 registers up to 38 um away on a
net without the tree's rule. Run full-2401ac3, whose route stage routed the
same kind of nets, had at most 53.9 ps; here every signal net was routed
again by the hold ECO's fallback. Every other check passed: ``bench``,
``gatesim`` (24 of 24), ``coverage`` (99.3% of lines, 97.3% of branches),
``mutants`` (28 of 30 and 19 of 20), ``equiv``, ``routing``, ``drc``,
``lvs``, ``ir`` and the timing checks.

Own checks (``make metrics``, run beside the end of sign-off on the same
database): the four-state run on the synthesized netlist, scan shift
through all 8 chains, skew, insertion delay and SRAM tap lead of the three
functional clocks at SS, TT and FF, the SLVT share (9.66% and 9.01%) and the
hold-buffer share (3.93%) pass. Three miss::

    METRIC skew_registers_tst_clk_ss 83.7 80 FAIL
    METRIC start_utilization_pct 56.5 56 FAIL
    METRIC xprop_rtl_unknown_samples none 0 FAIL

The clock report puts the earliest shift register at ``u_csr.w_strb[0]``
(263.2 ps) and the latest at ``u_track.dm_addr[562]`` (346.9 ps), while the
hold ECO's walk of the trees read 279.7 to 332.4 ps on its own extraction.
The difference was not read. Over the macros the shift spread is 50.6 ps
(103.2 in run full-2401ac3). The RTL four-state run stops in Icarus::

    rtl/pfc_return.sv:365: error: This assignment requires an explicit cast.

Against run full-2401ac3
------------------------

==============================  =======================  =======================
figure                          full-2401ac3             full-7d42533
==============================  =======================  =======================
setup, func, SS / TT / FF       +19.4 / +212.6 / +287.6  +19.2 / +212.2 / +286.1
hold, func, SS / TT / FF        +36.5 / +21.3 / +4.3     +37.3 / +20.8 / +4.2
hold, shift, SS / TT / FF       +25.8 / +13.4 / +2.4     +6.6 / +7.6 / +4.0
register clock pin slew, TT     53.9 ps                  60.7 ps
skew at SS, core / ctl / lnk    59.9 / 16.0 / 39.0 ps    63.1 / 24.7 / 47.9 ps
insertion at SS, core           342.8 ps                 328.1 ps
tst_clk skew in shift, SS       89.5 ps                  83.7 ps
tst_clk macro skew in shift     103.2 ps                 50.6 ps
hold-buffer share               4.22%                    3.93%
electrical slew, worst          283.3 ps                 226.8 ps
wire                            710,414 um               720,074 um
power at TT, workload           88.1 mW                  88.3 mW
IR drop, VSS / VDD              1.92% / 1.83%            1.91% / 1.83%
cell area                       12,610.5 um2             12,636.5 um2
==============================  =======================  =======================

Not run
-------

A clean ``make signoff`` of 7d42533, ``make handoff``, ``make
check-handoff``, ``make hold-table`` and ``signoff run --release`` were not
run, for lack of time, and no ECO was run on the slew miss.
