Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV, 10% on the typical-only macros and the specified uncertainties, with
ideal clocks and placement parasitics until a tree exists. Hold is at FF with
ideal clocks and no hold repair. Overflow is the placer's estimate of
overflowed routing tiles until a global route exists. Runs 2 to 6 were made on
working trees during the day's changes and are not tied to a commit.

================  ==================  =========  ==========  =========  =================  =====  ===========================  ==========================
run               stage reached       WNS (ps)   TNS (ps)    hold (ps)  overflow           DRC    area                         record
================  ==================  =========  ==========  =========  =================  =====  ===========================  ==========================
synth-1           synthesis           .          .           .          .                  .      9,470 um2 cells, 67,820      synth_depth.rst
place-2           detailed placement  +15        0           -10.8      1.8% of tiles      .      216 x 144 um, 67.4%          place_outline.rst
place-3           detailed placement  -61.3      -2,313      -9.3       1.4% of tiles      .      231 x 154 um, 59.7%          place_outline.rst
place-4           detailed placement  -11.5      -34         -10.5      .                  .      231 x 154 um, 59.6%          retime_trk.rst
cts-trial-5       clock tree (trial)  -207       -81,000     .          .                  .      231 x 154 um                 cts_trial.rst
place-6           detailed placement  -38.2      -219        .          .                  .      231 x 154 um, 59.1%          retime_trk.rst
ci-5aa661c        detailed placement  -23.2      -254        -10.4      .                  .      231 x 154 um, 59.1%          this table
cts-trials        clock tree (trial)  -146/-518  .           .          .                  .      231 x 154 um                 cts_structure.rst
full-07751bd      GDS                 +0.05      0           +10.0      none               1      231 x 154 um, 60,699 cells   full_07751bd.rst
full-8e54645      GDS, sign-off       +5.9       0           -27.2      none               1      230 x 153 um, 79,238 placed  full_8e54645.rst
full-507f305      GDS, sign-off       +9.7       0           +2.6       none               0      230 x 153 um, 67.6%          full_507f305.rst
hold-margin       hold sessions       .          .           +10.0      .                  .      5.94% hold buffers           hold_margin_trial.rst
full-bb23f72      hold ECO            +15.7      0           +3.1       none               294    230 x 153 um                 hold_margin_trial.rst
full-fd8d3da      GDS, sign-off       +9.7       0           +2.6       none               0      230 x 153 um, 67.6%          full_fd8d3da.rst
hold-cf77fcc      hold sessions       .          .           +15.0      .                  .      20,661 hold buffers          hold_margin_trial.rst
full-26d258c      GDS, sign-off       +23.2      0           +2.9       none               0      230 x 153 um, 67.6%          full_26d258c.rst
signoff-567c1c7   sign-off            +23.2      0           +2.9       none               0      layout of full-26d258c       full_26d258c.rst
full-1dc836d      hold ECO            +26.9      0           -5.7       none               1,542  7.0% hold buffers            hold_margin_trial.rst
full-717e92d      GDS                 +23.2      0           +3.9       none               0      11.27% hold buffers          hold_rework.rst
cts-72d1e63       hold sessions       .          .           +10.0      .                  .      8.13% hold buffers           hold_rework.rst
cts-a8d1241       clock tree          .          .           .          .                  .      core skew 92.0 ps            clock_rework.rst
cts-0008f70       hold sessions       .          .           +10.0      .                  .      4.75%, core skew 81.7 ps     hold_rework.rst
full-6f2278b      global route        .          .           .          .                  .      stopped in antenna check     full_6f2278b.rst
route-ebe15a1     global route        +50.1      .           +10.2      none               .      4.62% hold buffers           full_6f2278b.rst
full-a0a95d2      GDS, sign-off       +17.9      0           +1.0       none               0      4.64% hold buffers           full_a0a95d2.rst
full-a2e5f9d      hold ECO            +24.3      0           -13.2      none               1231   4.47% hold buffers           full_a2e5f9d.rst
full-233e33c      GDS, sign-off       +13.2      0           +3.0       none               0      4.42% hold buffers           full_233e33c.rst
levels-233e33c    clock tree (trial)  .          .           .          .                  .      core latest 365.0 ps         clock_rework.rst
full-ce560e5      GDS, sign-off       +26.7      0           +2.1       none               0      4.71% hold buffers           full_ce560e5.rst
rebuild-f2cc82d   GDS                 .          .           .          none               .      6_final.odb as full-ce560e5  eco1.rst
hold-233e33c      hold sessions       .          .           .          .                  .      9,326 to 9,965 explained     hold_rise.rst
eco1-f6324c0      ECO detailed route  .          .           .          .                  .      552 cells in, 336 out        eco1.rst
eco1-e8a8317      ECO detailed route  -709.3     -200,200    +2.7       .                  915    552 in, 336 out, no fill     eco1.rst
full-2401ac3      GDS, sign-off       +19.4      0           +2.4       none               0      4.22% hold buffers           full_2401ac3.rst
full-7d42533      GDS, sign-off       +19.2      0           +4.0       none               0      3.93% hold buffers           full_7d42533.rst
full-cf39a1d      GDS, sign-off       +33.0      0           +4.1       none               0      4.22% hold buffers           full_cf39a1d.rst
full-6066dc7      GDS, sign-off       +9.1       0           +0.8       none               0      3.71% hold buffers           full_6066dc7.rst
full-b030006      hold ECO, round 1   +3.7       0           -7.7       none               489    55.9% at the start           full_b030006.rst
full-4c6a09e      final database      +0.7       0           +0.4       none               0      55.9% at the start           full_4c6a09e.rst
full-46326dc      hold ECO, round 1   -9.9       .           -1.5       none               0      core latest 365.2 ps         full_46326dc.rst
================  ==================  =========  ==========  =========  =================  =====  ===========================  ==========================

Run ci-5aa661c is the placement that ``make check`` made from a clean clone of
commit 5aa661c (42 minutes in all, global placement on 8 threads). Its worst
core path no longer starts in TRK. It runs from the demand-queue head pointer
through the selection of the head entry's address into the ``mc_req`` output
register::

    u_sched.head[0]$_SDFFE_PN0P_/QN        71
    place9451/Y (BUFx5)                   527
    ...
    mc_req_addr[40]$_DFFE_PP_/D          1135   required 1112, slack -23.2

A dot means the figure does not exist at that stage or was not taken. For
run full-07751bd the WNS, TNS and hold columns are the flow's figures after
global-route repair (setup at SS, hold at FF, both corners in one session);
the sign-off figures on the routed GDS are in its record. For run
full-8e54645 they are the sign-off figures on its GDS (setup at SS, hold at
FF in shift mode). The DRC column of both is the router's marker count.

Runs full-507f305, full-bb23f72 and full-fd8d3da are ``make signoff
THREADS=14`` from a clean clone of their commits; full-fd8d3da is the run of
record of release 1.0. For full-507f305 and full-fd8d3da the WNS, TNS and
hold columns are sign-off's figures (setup at SS in func, the worst hold of
both modes at FF) and the DRC column the router's markers after the hold ECO
stage. Run full-bb23f72 repaired hold to the flow's margin at FF; it was
stopped after the hold ECO stage left 294 router markers, and its columns
are the flow's figures after that stage. A clean clone of cbfc3ea, whose
flow is that of bb23f72, was stopped in global routing when that showed.
Run hold-margin is the four hold sessions at the flow's margin on a copy of
full-507f305's clock-stage database.

Run full-26d258c is ``make signoff THREADS=14`` in a clone of 26d258c whose
build folder held a copy of run full-fd8d3da's results, so that the flow's
stamps kept floorplan and placement, whose inputs had not changed. Run
signoff-567c1c7 is ``make signoff THREADS=14`` in a clone of the release
commit 567c1c7 whose build folder held a copy of full-26d258c's flow
results: every stage's stamp matched, so only sign-off and the own checks
ran. Both give sign-off's figures in the WNS, TNS and hold columns, and
both give ``SIGNOFF PASS`` from the sign-off command. On both the own checks
still miss on skew, insertion delay and hold-buffer share, so the block is
not signed off. Run hold-cf77fcc repaired func hold at FF to 15 ps and
shift to 20 ps, and was stopped as detailed routing began; its hold column
is the flow's figure after the hold sessions. Run full-1dc836d repaired both fast sessions to
15 ps; it was stopped after the hold ECO stage left 1,542 router markers,
and its columns are the flow's figures after the ECO stage and before the
hold ECO (hold at FF in func).

Run full-8e54645 is ``make signoff THREADS=14`` from a clean clone of commit
8e54645: 3 h 50 min to the end of the own checks, 1 h 31 min of it in
detailed routing. Its GDS is functionally wrong on the request CDC's read
side because of the chain reorder (fixed in ff8a6ba, not yet run in full);
its record gives the rest.

Other runs:

- ``.ci/run`` from a clean clone with an empty HOME and ``THREADS=4``: 8 of
  8 steps passed on 567c1c7 (release 1.1) in 20 min 11 s beside run
  signoff-567c1c7's sign-off, and on a6a5e8d in 18 min 13 s with the machine
  otherwise idle.
- ``make handoff`` and ``make check-handoff`` in the clone of run
  signoff-567c1c7: all four views and the LEF against the GDS pass, see
  full_26d258c.rst.
- The bench on the RTL with each of the four mutants that survived release
  1.0 applied by hand: the fill run now catches the lookup mutant, and the
  three tuner mutants give the RTL's logs, see mutants_release.rst.
- ``signoff run signoff/pfc.toml -j 14 --record`` within run full-fd8d3da
  (release 1.0, commit fd8d3da): SIGNOFF OPEN, 27 checks passed, clocks open
  on clock pin slew, see full_fd8d3da.rst. ``runs/signoff.csv`` holds the
  figures that it wrote.
- ``make handoff`` and ``make check-handoff`` in the clone of run
  full-fd8d3da: the views build; the check fails on the func SS view, see
  handoff_fd8d3da.rst.
- ``make handoff-files`` and ``make check-handoff`` on the database of run
  full-fd8d3da with the reference latencies measured in the model session
  and the output load taken off the model: the north ports pass, 22 and 24
  ``mc_rsp_data`` setup slacks fail the func and shift SS views, see
  handoff_reference.rst.
- The same with the input margins measured with the port driver on the
  block's wire, less its delay on the model's pin: all four views pass, and
  ``make test-handoff`` passes, see handoff_reference.rst.
- ``.ci/run`` from a clean clone of fd8d3da with an empty HOME and
  ``THREADS=4``: 8 of 8 steps passed in 20 min 47 s, beside run full-fd8d3da.
- ``signoff run signoff/pfc.toml -j 14 --record`` within run full-507f305:
  SIGNOFF FAIL with every check passing on its own items and failing only on
  stale pending rows, see full_507f305.rst.
- ``signoff run signoff/pfc.toml --record`` within run full-8e54645
  (configuration of commit 8e54645): SIGNOFF FAIL, 18 checks passed, see
  full_8e54645.rst.
- ``signoff run signoff/pfc.toml --record`` on the GDS of full-07751bd
  (configuration of commit 31aaea7): SIGNOFF FAIL, 21 checks passed, see
  full_07751bd.rst.
- ``signoff run --only lock,design,bench,coverage,mutants,size`` (commit
  31aaea7): all pass, ``bench_rsp_gbps`` 32.00, lines 99.3%, branches 97.0%,
  mutants 28 of 30 (main) and 18 of 20 (control), 65,826 cells after
  synthesis (60,699 without buffers and ties).
- ``make metrics-xprop metrics-xprop-rtl`` (commit 31aaea7): no unknown
  sample on the RTL or the synthesized netlist, 805 of 805 reads answered.

- ``make model`` (commit a1ce7d5): both Murphi models pass, 2,183,998 and
  1,017,837 states, 3 min 48 s on 4 threads.
- ``signoff run --only lock,design,bench,mutants`` (commit 5aa661c, in CI
  form): lock, design and bench pass, ``bench_rsp_gbps`` 32.00, mutants open
  at 24 of 30 (main draw) and 17 of 20 (control), see mutants_first.rst.
- ``make rate-depth16`` (commit 5aa661c): 23.87 GB/s on all-miss traffic at 16
  entries, counted only in cycles with ``lnk_rsp_ready`` high while the host
  refused 10% of cycles. Measured again with ``lnk_rsp_ready`` held high on
  commit 2401ac3: 22.31 GB/s, see synth_depth.rst.

Run full-717e92d is ``make gds THREADS=11`` from a clean clone of 717e92d,
stopped after GDS, to read the release's layout again. Its WNS and hold
columns are the flow's figures after the hold ECO stage on the flow's
extraction (setup at SS and hold at FF in func), and they, the wire length
and the hold buffers equal those of run full-26d258c. Runs cts-72d1e63,
cts-a8d1241 and cts-0008f70 are ``make cts THREADS=4`` on side branches of
those names, each started from a copy of run full-717e92d's placed
database. Their hold column is the flow's figure after the hold sessions,
and the area column the hold-buffer share or the core register skew at SS
on the placement estimate.

Run full-6f2278b is ``make signoff THREADS=14`` from a clean clone of
6f2278b with an empty build folder, stopped after 40 minutes in the global
router's antenna check. Run route-ebe15a1 is ``make route THREADS=14`` on
ebe15a1 in a clone whose build folder held full-6f2278b's synthesis,
floorplan and placement; its WNS and hold columns are the flow's figures
after global-route repair (setup at SS, hold at FF, both corners in one
session).

Run full-a0a95d2 is ``make signoff THREADS=14`` from a clean clone of
a0a95d2, the release 1.2 commit, with an empty build folder; its WNS and
hold columns are the sign-off figures (setup at SS in func, hold at FF in
shift), and it gives ``SIGNOFF FAIL`` on one item, register clock pin slew
at TT (61.1 ps on 3 pins against 60). ``make handoff``, ``make
check-handoff``, ``make hold-table`` and ``make pictures`` ran on its final
database. Its global route gave the same figures as run route-ebe15a1.

Run full-a2e5f9d is ``make signoff THREADS=14`` from a clean clone of
a2e5f9d with an empty build folder. It stopped in the hold ECO's build, whose
detailed router ended three attempts with DRT-1231 (its DRC column) on scan
enable pins away from the new cells. Its WNS column is func setup at SS after
the setup ECO, and its hold column the worst FF hold before the hold ECO
(func). The routed database's own reads (clock pin slew, latencies) are in
its record.

Run full-233e33c is ``make signoff THREADS=14`` from a clean clone of
233e33c with an empty build folder (``flow/eco_hold.tcl`` of 11cb954 copied
in before its hold ECO, whose changed branch was not taken). Its first pass
gave ``SIGNOFF FAIL`` on hold in shift at FF (-2.4 ps on 2 endpoints) and on
a pending row with nothing under it. The same clone at 8d63791 then ran
``make signoff THREADS=14`` again in its build folder: synthesis to the
setup ECO were kept by the stage check, and the hold ECO (two rounds), the
final stage, sign-off and the own checks ran again. Its WNS and hold
columns are the sign-off figures of that second pass (setup at SS in func,
hold at FF in shift), and it gives ``SIGNOFF PASS`` with 27 checks. ``make
handoff``, ``make check-handoff`` and ``make pictures`` ran on its final
database.

Run levels-233e33c is a set of scratch sessions on run full-233e33c's
clock-stage database that swapped the core tree's upper levels to larger
buffers and read the core range on the placement estimate (its area column
is the latest core register at SS with the five levels as BUFx16f, against
383.5 ps before). It led to commit ce560e5.

Run full-ce560e5 is ``make signoff THREADS=14`` from a clean clone of
ce560e5 with an empty build folder, the run of record of release 1.4. Its
WNS and hold columns are the sign-off figures (setup at SS in func, the
worst hold at FF, in both modes), and it gives ``SIGNOFF PASS`` with 28
checks, every own check passing. ``make handoff``, ``make check-handoff``,
``make pictures`` and ``make hold-table`` ran on its final database, and
``signoff run signoff/pfc.toml --release`` on the record commit gave
``SIGNOFF PASS`` with 29 checks. A clean
run of 0dd20ca started before it was stopped in its clock stage, when the
trial above came in, and left no result.

Run full-2401ac3 is ``make signoff THREADS=12`` from a clean clone of
2401ac3 with an empty build folder, the first layout with ``PF_LIMIT`` in the
RTL and the release 1.6 mends, before the second half of the lookahead mend.
Its WNS and hold columns are the sign-off figures. Its router column is the
sign-off command's count on the final database; the hold ECO's router
reported 112 markers of its own (``full_2401ac3.rst``).

Run full-cf39a1d is ``make signoff THREADS=12`` from a clean clone of
cf39a1d, release 1.7's RTL on a core margin of two rows. Its WNS and hold
columns are the sign-off figures (``full_cf39a1d.rst``).

Run full-6066dc7 is ``make signoff THREADS=12`` from a clean clone of
6066dc7, release 1.8's RTL on a core margin of three rows, run again in the
same clone for its sign-off pass at f1fe1b7. Its WNS column is the sign-off
figure at SS, and its hold column the worst over the three corners, in shift
at FF (``full_6066dc7.rst``).

Run full-b030006 is ``make signoff THREADS=12`` from a clean clone of
b030006, release 1.8's RTL on main's core margin, moved forward in the hold
ECO to d45a956 (skew session) and fcdaf57 (repair), and stopped after the hold
ECO's first round. Its WNS and hold columns are that round's report sessions
(func setup at SS, the worst hold, in shift at FF), and its router column
the repair's markers (``full_b030006.rst``).

Run full-4c6a09e is ``make signoff THREADS=12`` from a clean clone of
4c6a09e with an empty build folder, stopped when it reached sign-off and
judged by partial sign-off passes. Its WNS and hold columns are the hold
ECO's last report sessions (func setup at SS, the worst hold, in shift at
FF), and its router column the hold ECO's markers (``full_4c6a09e.rst``).

Run full-46326dc is ``make signoff THREADS=12`` from a clean clone of
46326dc, which upsizes the core register branch's sixth level too, with run
full-4c6a09e's build folder copied in (placement kept by content), stopped in
the hold ECO's second round. Its WNS and hold columns are the first round's
report sessions (func setup at SS, the worst hold, at FF in both modes), its
router column the repair's markers, and its area column the core tree's
latest register in func at SS after that round (``full_46326dc.rst``).
