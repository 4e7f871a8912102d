# Hilversum-PFC

Hilversum-PFC is the device-side prefetch and request-tracking slice of a CXL Type 3 memory expander. It sits between the CXL.mem transaction layer (north, `lnk_clk`, 500 MHz) and the memory controller (south, `core_clk`, 850 MHz). Reads hit a 16 KiB prefetch buffer, attach to an in-flight prefetch or demand read, or go to the controller. A best-offset and a signature-path prefetcher propose lines, and a SARSA tuner sets the prefetch degree every 512 demand reads. The block is one flat level, `pfc`, in ASAP7 with 14 SRAM macros, following "CAPO: Enhancing CXL-based Memory Expanders with Adaptive Prefetching" (sections 4.2 and 4.3) in fixed point.

![pfc standard cells by unit, run full-6066dc7](runs/pfc_units.png)

The picture shows the final database of run `full-6066dc7` (release 1.8) with every standard cell coloured by its unit and the 14 macros outlined and named, drawn by `make pictures RUN=full-6066dc7` (`scripts/unit_dump.tcl`, `scripts/unit_png.py`). A cell whose name begins with a unit instance (`u_track.`) takes that unit's colour, and every other cell takes the unit most common among its nearest named cells, counted in steps through signal nets of up to 40 pins. The response-FIFO row stands along the north edge, the tag SRAM west of the two line SRAMs in the centre, and the SPP tables and Q-table on the east edge. The three clock trees of the same run, with their buffers, clock gates and root muxes, are in `runs/pfc_clocks.png`.

**Release 1.8: the candidate queue keeps pace with a fast sampled stream.** Release 1.8 mends what release 1.7 left of SPP lookahead at one sampled read every 2 link cycles ("Hilversum-PFC specification", sections Prefetch entries, Prefetchers and candidates, Reference model; `doc/design_review.rst`, row N2):
- the buffer check goes to the head of the candidate queue or, while the head's check is in flight or done, to the candidate behind it, so a check overlaps the head's wait for the controller port, and loads stay at least three cycles apart, the pace of one fill. One sampled stream read every 2 link cycles gets 177 prefetches sent in 256 reads with both prefetchers and 191 with SPP alone, against 180 from best-offset on unsampled pages (14 and 0 in release 1.7), so `spp_fast` passes;
- the reference model's delay from a candidate's insert to its acceptance is 5 cycles (6 before), and with it the model gives the RTL's degree after all 12 policy windows.

The flow places every clock gate at the centroid of its registers, cloned or not. In run `full-cf39a1d` a gate left at one corner of its 12 registers gave the 62.9 ps of clock pin slew at TT. After run `full-6066dc7` the core became the frozen die less five sites on the west and east and three rows on the south and north, since three rows on every side gave 56.1% at the start; run `full-b030006` lays it out. On that placement the clock stage left the ctl tree 96.8 ps wide and the core tree 75.9 ps on the routed extraction, so the hold ECO now starts with a skew session: while a tree spreads more than 60 ps in func at SS on the routed extraction, the earliest register's branch takes delay cells before its clock input, and the test legs are aimed with those delays counted ("Hilversum-PFC specification", section Clock trees and hold). In that run it took the ctl tree to 48.9 ps and the core tree to 66.5 ps on the next extraction, but the run stopped after the hold ECO's first round with hold misses and 489 router markers, and it has no final database (`runs/full_b030006.rst`). The hold ECO's repair step now reads the pin of a DRT-1231 stop from the router's log. A new test, `spp_backlog`, backs SPP's proposals up behind a full candidate queue and catches a mutant of the chain's in-flight count that had survived signoff's draw.

**Release 1.7: SPP lookahead for sampled streams.** Release 1.7 mends SPP lookahead where release 1.6 left sampled streams behind, and one line that the four-state run on the RTL could not compile ("Hilversum-PFC specification", sections Prefetchers and candidates, Port slots, Reference model; `doc/design_review.rst`, section Mends of release 1.7):
- SPP holds two lookahead chains and gives each training to the chain on its page, so two sampled streams read in turn get 225 useful prefetches in 256 reads (215 on unsampled pages), against 30 in release 1.6 (`spp_pair`);
- a lookahead step can issue in the read cycle of the step before it, so at one sampled read every 2 link cycles the chain stays 7 to 8 lines ahead of its base; its proposals still reach TRK only two to three lines ahead of the stream, and SPP sends 14 prefetches in 256 reads (0 with SPP alone) against 146 from best-offset on unsampled pages, so `spp_fast` fails and stays open;
- the fill state after a commit is written as an if and else, and the four-state run on the RTL passes (0 unknown samples, 805 of 805 reads answered).

The reference model holds the two chains and now simulates the return path, the two fill lines and the fill sequence's port waits. The flow takes the core as the frozen die less a margin of three rows (55.8% starting utilization, and a core within 1% of 3:2), the hold ECO's test-leg walk counts every register of the trees (it had found only the 125 registers without a bus index), and the hold ECO's full reroute after DRT-1231 keeps the clock nets' wires.

**Release 1.6: PF_LIMIT in the RTL and four mends, laid out afresh.** Release 1.6 takes `PF_LIMIT` into the RTL and mends four faults of release 1.5 that showed at the ports ("Hilversum-PFC specification", sections Request pipeline, Tracking depth, Prefetchers and candidates, Return path and fill buffer, CSR block; `doc/design_review.rst`, section Mends of release 1.6):
- RD admission counts an entry free when its answer is certain in the pop cycle or the next, so all-miss traffic keeps 32.00 GB/s up to a controller round trip of 35 core cycles (41.2 ns), against 31.85 GB/s at 34 cycles in release 1.5;
- SPP lookahead keeps its chain along the stream it follows and holds only its last step, and a fill commit held back by a read of its own line no longer stops the next fill, the buffer checks and the prefetch loads, so a sampled page read every 4 link cycles gets 205 useful prefetches in 256 reads, against 6 in release 1.5;
- the core-side event pair is held through a core reset, so no counter loses the events from before `core_rst_n` falls;
- a prefetch return and a fill line end in the cycle of their last answer, so back-to-back returns are taken at two in every three core cycles.

The testbench measures the response rate over a window in which `lnk_rsp_ready` is high in every cycle, with the controller returning each read 40 ns after its `mc_req` transfer (interface, section Latency and rate). Host back-pressure has a test of its own.

**Release 1.8: commit f1fe1b7, SIGNOFF PASS; one own check misses, so not signed off.** Run `full-6066dc7` (`runs/full_6066dc7.rst`) lays out the release's RTL with `make signoff THREADS=12` from a clean clone of 6066dc7, moved forward to e317371 during the run when only the testbench, documents and pending list had changed. Its first sign-off pass failed only because the pending list still held the clock pin slew row, which the layout meets; the row was removed (f1fe1b7) and `make signoff` was run again in the same clone, keeping every stage. The sign-off command gave `SIGNOFF PASS` with 27 checks passed (`lock` is not applicable in a clone outside the project's home), `bench`, `gatesim`, `coverage`, `mutants`, `equiv`, `clocks`, `drc`, `lvs`, `ir` and every timing check among them. Every own check passes but one: the starting utilization is 56.1% against 56, because the core was the frozen die less three rows on every side and the RTL has grown since the freeze. Main's flow now takes five sites off the west and east (55.9% by the own check on the floorplan of run `full-b030006`, core 1.498 to 1). `make handoff` and `make check-handoff` ran later on this run's final database (941688d): all four views lie within the window. `signoff run --release` was not run. What stays open is in `signoff/pending`.

**Main's flow (4c6a09e): run `full-4c6a09e` from an empty build folder, not signed off.** Run `full-4c6a09e` (`runs/full_4c6a09e.rst`) lays out release 1.8's RTL with main's flow, `make signoff THREADS=12` from a clean clone of 4c6a09e with an empty build folder, nothing seeded or moved forward. The starting utilization is 55.9% (floorplan report). The hold ECO's first build stopped on DRT-1231, and the repair routed the 3,714 nets that the stop left without wires to 0 router markers in one attempt of its own session (run `full-b030006`'s full reroute in the stopped session had left 5,751, and its repair 489). The hold ECO met hold in two rounds (func +3.7 ps at FF, shift +0.4 ps at FF, func setup +0.7 ps at SS by its report sessions), and the run reached its final database. Sign-off was run in partial passes only (`signoff run --only`), not as one whole pass: `design`, `bench`, `coverage` and `mutants` pass on the RTL (93.3% and 95.0% of mutants caught), and on the final database `slack` (func setup +0.7 ps at SS, hold +3.7 ps at FF; shift hold +0.4 ps at FF), `clocks`, `drc`, `lvs`, `routing`, `electrical`, `sdc` and the other layout checks pass, but `structure`, `crossings`, `equiv`, `constrained`, `gatesim`, `power`, `ir` and `rtl` fail: one clock gate clone, `_123408__clone927`, has had no net on its clock pin since the clock stage, so its two registers, `u_return.slot_index[6]` and `[9]`, take no clock. Run `full-b030006` had the same clock stage output (same inputs and figures), so it had the same fault; its database is gone and was not read. The tree builder drops it: a scratch session that ran the clock stage's pre-CTS hook and `clock_tree_synthesis` with the flow's arguments on the run's placed database found this clock pin, and no other, without a net after the tree builder and none before it. Main's clock stage now notes every register and clock gate clock pin on a root net before the tree, joins one that the tree builder leaves without a net to the nearest leaf net of its tree, and stops if any is still without one; on that placed database it joined the clone to a leaf net 4.4 um away and stopped on the clone when the note was left out. Run `full-46326dc` (next paragraph) ran it in its clock stage but did not reach sign-off. The block is not signed off; what stays open is in `signoff/pending`.

**Main's flow (46326dc): run `full-46326dc`, stopped in the hold ECO, not signed off.** Run `full-46326dc` (`runs/full_46326dc.rst`) lays out release 1.8's RTL with main's flow at 46326dc, on run `full-4c6a09e`'s placement (kept by content), with the mend of dropped clock pins and the core register branch's sixth level of branch buffers upsized as well. The mend joined the clone `_123408__clone927` to a leaf net and left no clock pin without a net. But the leaf skew step moved another clone onto the newly upsized level's net `clknet_5_5_0_core_ck_regs`, whose leaf buffers then came 16 ps later on the routed extraction, so core insertion came to 363.8 ps at SS before the hold ECO (352.6 in run `full-4c6a09e`); the hold ECO's skew cells took func setup at SS to -3.7 ps in its plan and -9.9 ps after its first build, with hold at FF at -1.5 ps. The run was stopped in the hold ECO's second round and has no final database and no sign-off. Main's clock stage went back to five upsized levels (684ab83), and a late setup stage (`make eco_late`) now runs the setup ECO's SLVT swaps once more on the hold ECO's database; in a trial on run `full-4c6a09e`'s final database it took func setup at SS from +0.7 to +5.5 ps with 2 swaps and no hold swap taken back. No layout of main's flow at 684ab83 or later has been run.

**Release 1.7: commit 4a3c493, SIGNOFF FAIL, not signed off.** Run `full-cf39a1d` (`runs/full_cf39a1d.rst`) lays out the release's RTL with `make signoff THREADS=12` from a clean clone of cf39a1d, moved forward to 4a3c493 in the hold ECO when only the testbench, model, documents and pending list had changed. It used a core margin of two rows (55.5% at the start), which the floorplan check fails because the core is 1.489 to 1, and main then moved to three rows, which run `full-6066dc7` laid out. The sign-off command gave `SIGNOFF FAIL` with 22 checks passed, every timing check, `equiv`, `routing`, `drc`, `lvs`, `ir` and `power` among them. `gatesim` failed on the run with `spp_fast` (now listed), `bench` is open on `spp_fast`, `coverage` and `mutants` cannot run while that run fails, and `clocks` failed register clock pin slew at TT (62.9 ps on 7 of 15,629 pins, in `u_bop`). The own checks miss `lnk_clk` skew (118.7 ps at SS) and `tst_clk` skew in shift (119.8 ps at SS), because the clock stage's pass on extreme units stopped after 2 moves on the lnk tree; every other own check passes, the four-state run on the RTL and the starting utilization among them. What stays open is in `signoff/pending`.

**Release 1.6: commit 7d42533, SIGNOFF FAIL on one clock slew item, not signed off.** Run `full-7d42533` (`runs/full_7d42533.rst`) lays out the release's RTL. It began as `make signoff THREADS=10` from a clean clone of a79d294 and was moved forward to 7d42533 in the hold ECO, when only that stage and the testbench had changed, so every earlier stage was kept; the first hold ECO round's build was kept too, and its repair step, reports and second round ran from 7d42533's recipe. A clean `make signoff` of 7d42533 has not been run. The sign-off command gave `SIGNOFF FAIL` with 26 checks passed, `bench`, `gatesim`, `coverage`, `mutants`, `equiv`, `routing`, `drc`, `lvs`, `ir` and every timing check among them. It failed one item of `clocks`: register clock pin slew at TT, 60.7 ps against 60 on one pin of 15,170 (`u_bop.rr_tag[704]`), after the hold ECO's router had routed every signal net again. The own checks meet skew and insertion delay on every functional tree and the `tst_clk` skew over the macros in shift (50.6 ps, 103.2 in run `full-2401ac3`), but three miss: `tst_clk` register skew in shift (83.7 ps at SS against 80, 89.5 in run `full-2401ac3`; the hold ECO's new test-leg step read 52.7 ps on its own walk of the trees, and the difference was not read), the starting utilization (56.5%), and the four-state run on the RTL, which cannot run because Icarus rejects one line of `rtl/pfc_return.sv` (the run on the synthesized netlist passes). What stays open is in `signoff/pending`.

**Release 1.5: PF_LIMIT as a functional ECO on release 1.4's routed block, not completed.** Release 1.5 added one register, `PF_LIMIT` at 0x01C (reset 24, ID revision 2), which caps the prefetch entries in state sent ("Hilversum-PFC specification", section Prefetch entries; interface, section Registers), as patches in `eco/` on release 1.4's frozen RTL and an ECO on its final database: a planner that copies the changed fan-in cones and proves the cut points (`scripts/eco_cones.py`), its placement and routing with every start cell locked (`flow/eco1_*.tcl`), and a sign-off configuration with a `[frozen]` table (`signoff/pfc_eco1.toml`). Its routed database passed `equiv`, `placement` and `frozen`, but routing, setup, slew and its fill step did not close, so it never reached a final database (`runs/eco1.rst`). Release 1.6 takes `PF_LIMIT` into the RTL and lays the block out again, so these patches and scripts stay in the tree outside the build and CI, and they run at commit 39dfd74 (`make eco1` there).

**Release 1.4: commit ce560e5, signed off: SIGNOFF PASS, the release bars pass, and every own check passes.** Run `full-ce560e5` (`runs/full_ce560e5.rst`) is `make signoff THREADS=14` from a clean clone of ce560e5 with an empty build folder, with nothing seeded or replaced. The sign-off command gave `SIGNOFF PASS` with 28 checks passed, `lock` among them, and every own check in `make metrics` passed, so `signoff/pending` is empty. `make handoff` and `make check-handoff` ran on the same database, and all four hand-off views lie in the window. `signoff run signoff/pfc.toml --release` then ran on the record commit 6d7d1ae, on the same build folder, and gave `SIGNOFF PASS` with 29 checks passed, its `record` check among them. Against release 1.3:
- core insertion delay went from 351.3 to 327.2 ps at SS, with the core tree's upper five levels as BUFx16f (ce560e5, `runs/clock_rework.rst`, section Upper core levels);
- `tst_clk` register skew in shift went from 82.7 to 63.9 ps, with the test legs' last delay cell taken out where it overshoots (0dd20ca);
- core skew went from 67.2 to 60.7 ps, and func setup at SS from +13.2 to +26.7 ps;
- the hold-buffer share went from 4.42% to 4.71%.

**Release 1.3: commit 8d63791, SIGNOFF PASS from the sign-off command, not signed off.** Run `full-233e33c` (`runs/full_233e33c.rst`) gave `SIGNOFF PASS` with 27 checks on its second pass, which kept the first pass's results up to the setup ECO, so it was not the clean run of one commit that a release asks for. Two own checks missed: core insertion delay (351.3 ps) and `tst_clk` skew in shift (82.7 ps). Against release 1.2 it met clock pin slew (53.0 ps) and core skew (67.2 ps).

**Release 1.2: commit a0a95d2, SIGNOFF FAIL on one item, not signed off.** Run `full-a0a95d2` (`runs/full_a0a95d2.rst`) failed one item of `clocks`: register clock pin slew at TT, 61.1 ps against 60 on 3 pins behind one clock gate of 16 registers. Own checks missed core skew (83.4 ps), core insertion (364.1 ps) and `tst_clk` skew (98.4 ps). Its flow (ebe15a1) reworked hold repair and the clock trees (`runs/hold_rework.rst`, `runs/clock_rework.rst`): HB1xp67 hold cells in RVT, `scan_en` at 0 in func repair, chain links held to the flow's margin, a pass on extreme clock units, and delay cells on the test legs of the root muxes. Run `full-a2e5f9d` (`runs/full_a2e5f9d.rst`), on the gate split alone, stopped in the hold ECO on DRT-1231. Since 11cb954 the hold ECO's router first reroutes every signal net on its guides after such a stop, but no run has taken that branch yet.

**Release 1.1: commit 567c1c7, SIGNOFF PASS from the sign-off command, not signed off.** The sign-off command gave `SIGNOFF PASS` with 28 checks passed on runs `full-26d258c` and `signoff-567c1c7`. Four own checks missed: hold-buffer share 11.27%, register skew at SS of 94.2 ps on `core_clk` and 85.8 ps on `ctl_clk`, core insertion delay 369.2 ps, and `tst_clk` skew in shift of 163.1 ps (`runs/full_26d258c.rst`). Release 1.2 met two of these and brought the other three closer, but failed the clock pin slew item, which release 1.1 met (55.5 ps). Release 1.3 met all but core insertion and `tst_clk` skew, and release 1.4 meets all. Release 1.0 (fd8d3da) had missed clock pin slew on two registers (63.5 ps).

**RTL freeze.** The RTL is frozen at commit f0ea674. From its synthesis the standard cells take 9,318 um2 and the macros 10,429 um2, so a starting utilization of 56% gives a core of 230.0 x 153.36 um (3:2, rows of 0.27 um) and a die of 234.32 x 157.68 um, 36,948 um2 ("Hilversum-PFC specification", section Core area). An RTL change now needs a reason from a report, a review or a failing test.

## Targets and measured results

Layout, sign-off, testbench and own-check figures are from run `full-6066dc7` (`runs/full_6066dc7.rst`), release 1.8's RTL (6066dc7), laid out on a core of the frozen die less three rows on every side and signed off at f1fe1b7. Main's flow takes five sites off the west and east instead and adds the hold ECO's skew session; its run `full-4c6a09e` (`runs/full_4c6a09e.rst`) reached a final database but fails `structure` and `crossings` on one clock gate clone without a clock, so it gives no row of this table but the starting utilization, and its run `full-46326dc` (`runs/full_46326dc.rst`) was stopped in the hold ECO and gives none. Release 1.4's figures, from its signed-off run `full-ce560e5`, are in `runs/full_ce560e5.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | PASS, 27 checks passed (`lock` not applicable in the run's clone) | full-6066dc7, f1fe1b7 |
| setup, both modes, SS, TT and FF | met at 850 MHz | func +9.1 ps at SS, +200.0 ps at TT, +264.7 ps at FF; shift over +1,040 ps | full-6066dc7, f1fe1b7 |
| hold, both modes, SS, TT and FF | met | func +21.3 ps at SS, +12.6 ps at TT, +2.0 ps at FF; shift +19.8, +10.6, +0.8 ps | full-6066dc7, f1fe1b7 |
| equivalence, final netlist | equal to synthesis and RTL | equal to both (`equiv`, 6 of 6 items) | full-6066dc7, f1fe1b7 |
| gate-level runs | pass | 24 of 24: every run passes on the synthesized and the final netlist | full-6066dc7, f1fe1b7 |
| DRC and LVS | no class of error beyond a stock block's | 0 violations of the judged rules; LVS: 0 opens, 0 shorts, every port labelled | full-6066dc7, f1fe1b7 |
| power | (workload run) | 89.5 mW at TT on the workload (estimate: typical-only macro views) | full-6066dc7, f1fe1b7 |
| IR drop | 3% per rail | 1.97% on the worse rail (static) | full-6066dc7, f1fe1b7 |
| response rate, `bench_rsp_gbps` | at least 32.0 GB/s with `lnk_rsp_ready` held high | 32.00 (workload); 32.00 all-miss at the 40 ns round trip with op 00 and with op 10 | full-6066dc7, f1fe1b7 |
| SPP lookahead on sampled streams | (prefetches ahead as best-offset's) | one stream every 4 link cycles: 210 useful of 256 reads; two in turn: 225 (230 unsampled); one every 2 link cycles: 177 sent, 191 with SPP alone (180 unsampled) | full-6066dc7, f1fe1b7 |
| prefetch effectiveness | (sustained run, against the model) | accuracy 0.803, coverage 0.409, 519 useful prefetches, 109 late, degree 12; best offset 3 | full-6066dc7, f1fe1b7 |
| tracking depth | 24 to 32, nearest 50,000 cells | 24 (all-miss rate at 16 entries: 22.31 GB/s, `make rate-depth16`) | runs/synth_depth.rst, 2401ac3 |
| cells | about 50,000 | 71,706 after synthesis; 87,339 placed at the end | full-6066dc7, f1fe1b7 |
| outline | 3:2 at 56% starting utilization | die 234.32 x 157.68 um (36,947.6 um2); core 232.69 x 156.06 um, 1.491 to 1; **56.1% at the start (miss)**, 65.2% at the end; main's margin: core 36,481.5 um2, 1.498 to 1, 55.9% at the start (floorplan report of runs full-b030006 and full-4c6a09e) | full-6066dc7, f1fe1b7; full-4c6a09e, 4c6a09e |
| SLVT share | at most 35% of cells | 9.17% synthesized, 8.99% final | full-6066dc7, f1fe1b7 |
| hold-buffer share | under 10% of cell area | 3.71% | full-6066dc7, f1fe1b7 |
| clock skew | 80 ps per domain | core 59.7, ctl 77.4, lnk 41.6 ps at SS; tst_clk in shift 77.4 ps at SS; over the macros 65.9 ps at SS | full-6066dc7, f1fe1b7 |
| port register skew | core 58.8, ctl 117.6, lnk 100 ps | at most 41.4 ps at SS | full-6066dc7, f1fe1b7 |
| insertion delay | 350 ps (420 ps on ctl_clk) | core 340.1, ctl 411.4, lnk 264.6 ps at SS; tst_clk 410.1 ps in shift (held to 420) | full-6066dc7, f1fe1b7 |
| clock pin slew | 60 ps at TT | met, worst 45.6 ps | full-6066dc7, f1fe1b7 |
| SRAM tap lead (DR-7) | at most 40 ps at SS | all 14 met, largest lead 13.4 ps (response-FIFO bank 7 read clock) | full-6066dc7, f1fe1b7 |
| routing | M1 to M7 signals, M8 and M9 power, no violation | no global-route overflow, 759,005 um of wire, 0 violations, opens or shorts; the hold ECO's router left no marker | full-6066dc7, f1fe1b7 |
| electrical | slew at most 320 ps | no pin over | full-6066dc7, f1fe1b7 |
| scan | full scan, 8 chains | 15,629 registers; all 8 chains shift on the routed netlist | full-6066dc7, f1fe1b7 |
| four-state run after reset (DR-6) | no unknown control output | 0 unknown samples on the RTL and on the synthesized netlist | full-6066dc7, f1fe1b7 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.4% of branches | full-6066dc7, f1fe1b7 |
| mutants | 85% (main), 70% (control) | 93.3% (main), 95.0% (control) | full-6066dc7, f1fe1b7 |
| hand-off views | models within tolerance of the block | all four views within +12 / -75 ps on 2,572 slacks each; the LEF equals the GDS (1,321 pins) | full-6066dc7, 941688d |
| buffer-hit latency | at most 7 core cycles | 5 cycles to the response-FIFO push, 6 to the macro write (by design, not measured at the ports) | |
| tracking protocol models | no error, no deadlock | both pass (2,183,998 and 1,209,323 states), the pipeline model with RD's look-ahead credit; its copy with the credit one cycle early fails as it must | make model, adb8d19 |

One own check, the starting utilization, misses on run `full-6066dc7` (`signoff/pending`). Run names are explained in `runs/README.rst`.

## What is closed and what is open

Closed in release 1.1:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Murphi models of the tracking protocol and the Python reference models (`model/`).
- The whole RTL at full size with all 14 macros (`rtl/`, own macro models in `sram/`), frozen at f0ea674.
- The self-checking testbench with its runs, unit benches, coverage and mutants (all in CI).
- Constraints for `func` and `shift`, the sign-off configuration, and the flow from synthesis to GDS in `make signoff`: scan swap and stitch, clock gate cloning, three budgeted clock trees with SRAM taps, a leaf skew step and a limit on a leaf's far loads, scan chains reordered by clock net, timing repair, hold sessions by mode and corner, routing, fill, a setup ECO by Vt swaps and a hold ECO by delay cells on the routed block, since 6363b49 a second setup ECO by Vt swaps after the hold ECO, and GDS.
- Every check of the sign-off command, which gave `SIGNOFF PASS` with 28 passed on runs `full-26d258c` and `signoff-567c1c7`. That block was not signed off, because own checks missed.
- Hand-off views from the final database (`make handoff`) and their check (`make check-handoff`), which passes on all four views of releases 1.1, 1.2, 1.3 and 1.4.

Added in release 1.2: hold repair with HB1xp67, chain links on one clock net held to the flow's margin, a pass on each domain's extreme clock units, and delay cells on the test legs of the root muxes. Together they meet the hold-buffer share (4.64%) and the skew on `ctl_clk` and `lnk_clk`, and the hold ECO stage routes clean.

Added in release 1.3: clock gates of at most 12 registers, an extreme-unit pass that tries three nets, test legs aimed on the routed movement, and a hold ECO in rounds. Together they meet clock pin slew (53.0 ps), core skew (67.2 ps) and sign-off in full.

Added for release 1.5, not completed: `PF_LIMIT` in the specification, interface, review, patches and bench, the ECO planner with its proofs and self-test, the ECO stages on the routed block and the sign-off configuration `pfc_eco1`, all at commit 39dfd74; the hold-buffer rise of release 1.4 explained (`runs/hold_rise.rst`).

Added in release 1.4: the core tree's upper five levels as BUFx16f and test legs whose last cell comes out where it overshoots. Together they meet core insertion delay (327.2 ps) and `tst_clk` skew in shift (63.9 ps), so every own check passes.

Added in release 1.6: `PF_LIMIT` in the RTL, the four mends above, the response rate measured with `lnk_rsp_ready` held high and a test of the bubble rule, and the tests `return_burst`, `rst_count`, `spp_ahead`, `spp_depth`, `set_fill`, `spp_owner` and `spp_conf`; rows M1 to M7 of the design review; the pin register and RD's look-ahead credit in the pipeline model; test legs finished by the hold ECO on the routed extraction (`flow/eco_hold.tcl`, section TEST LEGS), and the nets that the hold ECO's router marks routed again after each build (`flow/eco_repair.tcl`); testbench runs whose joined tests each start from the bench's settings, and `spp` and `spp_conf` checks that hold at every seed.

Open for release 1.8 (run `full-6066dc7`): the starting utilization, 56.1% against 56 (9,959.6 um2 of synthesized cells and 10,429.3 um2 of macros on a core of 36,313.0 um2). Main's flow takes five sites off the west and east and three rows off the south and north, which gives 55.9% (runs `full-b030006` and `full-4c6a09e`), so the row has left `signoff/pending`; no layout of main's flow has been signed off.

Open on main's flow, from run `full-4c6a09e` (`signoff/pending`):
- One clock gate clone, `_123408__clone927`, leaves the clock stage with no net on its clock pin, so `structure`, `crossings` and `equiv` fail and its two registers take no clock. It is the only register or clock gate clock pin without a net in the block. `flow/pre_cts.tcl` connects it to the clock when it makes the clone, and the tree builder (`clock_tree_synthesis` with the flow's arguments) leaves it without a net, as a scratch session on the run's placed database showed. Main's clock stage now mends such a pin and stops if one is left (`flow/post_cts.tcl`, section Dropped clock pins). In run `full-46326dc`'s clock stage it joined this pin to `clknet_leaf_22_core_ck_regs` and left none without a net, but that run stopped in the hold ECO, so no sign-off check has run on a layout with the mend.
- Core insertion delay is set by the tree's own latest registers, 352.6 ps at SS on the routed extraction before the hold ECO and 352.8 ps on the final database (`runs/full_4c6a09e.rst`, section Core insertion delay). With the routed parasitics kept, the level-5 BUFx12 above the latest `u_track.trk_addr` registers as a BUFx16f, and one leaf buffer of the `u_track.cq_addr` gates as a BUFx12, gave 348.8 ps in a scratch timing. Run `full-46326dc` upsized that level in the clock stage, and the leaf skew step then moved a clock gate clone onto its net, which made the net's leaf buffers 16 ps later: 363.8 ps before the hold ECO. The clock stage keeps five levels; a leaf skew step kept off nets that drive buffers was written and not run.
- In run `full-46326dc` the hold ECO's skew cells took func setup at SS from +16.6 ps to -9.9 ps after its first build (8 endpoints, not read). The late setup stage (`make eco_late`) is meant to close such a miss; it has run only as a trial on run `full-4c6a09e`'s final database (+0.7 to +5.5 ps).
- The hold ECO's router stopped on DRT-1231 on a scan input pin in run `full-46326dc`'s build and again in its first repair attempt (a different pin); the second attempt routed the 4,178 nets left without wires to 0 markers.
- `tst_clk` register skew in shift at FF is 80.4 ps against 80 (68.4 ps at SS, 74.2 at TT); the hold ECO aims the test legs at SS only.
- Sign-off has been run on this layout in partial passes only. Besides the clock fault, `rtl` finds 7 registers (`u_bop.t_offset[0]` to `[4]` and 2 more) whose next states differ from the RTL's; whether they follow from the unclocked registers was not read.

Also open:
- The clock stage's pass on extreme units stops when moving one of a group of early registers on one net makes another of the group earlier, as on release 1.7's placement (lnk_clk 130.5 ps on the estimate). On release 1.8's placement no such group formed (44.6 ps). A rule that judges such a group apart from the rest of the domain took release 1.7's clock stage to 65.8 ps in a scratch rerun, with core and ctl unchanged, but the project's own skew measure still read 96.9 ps on that database and the tst_clk skew over the macros rose, so it is not in the flow.
- Why the hold ECO's full reroute after DRT-1231 stops at markers that routing the marked nets alone then clears was not found (235 in release 1.7's first round, 2,485 in release 1.6's run). Release 1.8's hold ECO left no marker.
- Hold at FF in shift is met by 0.8 ps and core insertion delay at SS by 9.9 ps in run `full-6066dc7`; the clock gates at their registers' centroids moved the core median from 312.3 to 328.8 ps at SS on the estimate.

Closed in release 1.8: `spp_fast` (and with it `gatesim`, `coverage` and `mutants`), clock pin slew at TT (45.6 ps), `lnk_clk` skew (41.6 ps at SS) and `tst_clk` register skew in shift (77.4 ps at SS), all in run `full-6066dc7`. A new test, `spp_backlog`, catches a mutant of SPP's in-flight count that had survived signoff's draw (`doc/design_review.rst`, row N4).

Closed since release 1.6: the four-state run on the RTL passes (0 unknown samples, `make metrics-xprop-rtl`).

Weaknesses stated in the specification and not mended: all-miss traffic falls below 32 GB/s from a round trip of 36 core cycles (31.85 GB/s); at one sampled stream read every 2 link cycles SPP's proposals reach TRK only two to three lines ahead of the stream, so they are sent before their reads but arrive late, as best-offset's do at that rate; a third sampled stream read in turn with two others takes a chain from one of them at each training; above 425 M sampled reads per second lookahead takes no step; the prefetch phase of `+test=spp` run alone from power-up (`+test=prefetch`) takes another action than the reference model after policy window 7, so only the bench's `spp` run is compared with the model; the pipeline model leaves out a buffer check during a waiting commit, and with as many response places as demand entries it admits a read on the look-ahead credit only while a write holds one of the claims.

A run of the testbench may join several tests (`+test=rst_ctl,limit`). Each test after the first gets back the bench settings of a run's start and then a core and ctl reset. Of the 576 ordered pairs of the 24 tests that the runs name, each run as one run at seed 1 on release 1.8's RTL and bench (commit b030006), 575 pass (441 pairs of 21 tests on release 1.7's RTL gave 440). The failure, `spp,spp`, runs past the bench's watchdog at 150 us of simulated time: `spp` alone ends at 76 us, and the second `spp` had passed its SPP and prefetch phases and was in its best-offset phase when the watchdog stopped it, so the watchdog's length, not a state left by the first run, is what fails there. `spp` and `spp_conf` pass alone at seeds 1 to 30. `spp` draws its six pages from the sampled ones, each on its own signature-table row, and every page must prefetch along its delta in the slow pass. Its full-rate pass is judged over the six pages together, at 12 prefetches or more, because they share the tag port's room for prefetched lines through one candidate queue and a page's own read cancels its unsent candidates. At seeds 1 to 30 a page gets 0 to 3 prefetches there and the six pages 13 to 30. `spp_conf` keeps its own copy of SPP's tables and checks every prefetch against the chains walked from the page's reads. A fixed reach of eight lines does not hold, because a row trained on a single delta, as at the start of a page, gives a step confidence of 1.0 (11 lines ahead at seed 3 and 16 at seed 26).

Open since release 1.4:
- The `mc_rsp_data` pins lie under the line SRAMs at the south edge, with only 18 um of rows beneath the macros, and on release 1.3's clock-stage database (scratch read) their input buffers stood up to 111 um from the pins; bit 163's buffer and return register stood at (80, 78) um, west of the SRAMs. The plan puts the return register along the south edge under those pins. The worst electrical slew was 315.3 ps on such a buffer's input in release 1.3; in release 1.4 it is 255.6 ps, on another pin. The placement was not changed.
- The hold-buffer share rose from 4.42% to 4.71% between releases 1.3 and 1.4. Release 1.3's clock stage, rebuilt from release 1.4's placement, shows the cause (`runs/hold_rise.rst`): the BUFx16f levels sped up the clock-gate branch by about 10 ps at FF but the register branch, which clocks the SRAMs and the ungated registers, by only 5, and the shorter test legs moved the lnk and ctl trees 17 ps earlier in shift. The clock stage gained 701 buffers and the route stage 62 fewer. No remedy was tried.
- Three mutants of signoff's draw survive in the tuner. They change no output, so no test can catch them, and they stay in signoff's count because its proof of no change does not finish on them. The `STEP_GAMMA` and `STEP_OLD` mutants load `gamma_q` and `q_old` in other steps of the same window-end program, but the registers that feed them are written only before step 9 or at step 41, so the values read at steps 37 and 40 are unchanged. Bit 13 of the TD error does not take part in its sign test, which is bit 19 alone (`runs/mutants_release.rst`). The fourth survivor of release 1.0, in lookup, is caught by `test=fill` now.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, plus OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, `tclsh` and GNU make. The ECO planner of release 1.5 (`scripts/eco_cones.py`, at commit 39dfd74) also uses Yosys's ABC (`yosys-abc`). `make model` also needs rumur and cpp (Debian packages `rumur` and `cpp`), and the own checks use `openroad`, `iverilog` and `klayout`.

## Test command

```
make check
```

This is what CI runs (`.ci/run` installs the packages and calls it): the unit tests, `signoff run signoff/pfc.toml --only lock,design,bench,mutants,coverage`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check with its failing case, and the chain reorder check (`make check-restitch`) with its failing case. It ends with a line of passed and failed steps. For commit 0f3a890 it passed all eight steps in 55 min 1 s with `THREADS=4` from a clean clone with an empty HOME, beside the layout run `full-7d42533` (later commits change only the hold ECO stage, which CI does not run, and documents). For commit 869ee9a it passed all eight steps in 18 min 36 s with `THREADS=14` from a clean clone with an empty HOME, alone. For commit ca7b583 it passed all eight steps in 78 min 15 s with `THREADS=3` from a clean clone with an empty HOME, beside the layout run `full-b030006` on 12 threads. For commit 82372da it passed all eight steps in 43 min 47 s with `THREADS=4` from a clean clone with an empty HOME, beside the layout run `full-2401ac3` on 12 threads; for e64bf3f, in 31 min 38 s with `THREADS=6` beside testbench runs. Earlier figures are in the run records.

`make signoff` rebuilds the block to GDS and runs `signoff run signoff/pfc.toml` and the own checks (`make metrics`: four-state run, scan shift, skew, insertion delay, SRAM tap lead, utilization, SLVT and hold-buffer share). A stage of the flow runs again only when the content of its inputs changes. Other targets: `make model` (Murphi, outside CI), `make units`, `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make eco_hold`, `make gds`, `make handoff` (GDS, LEF, netlist, SPEF, and Liberty with `_min` twins and SDC for each mode and corner), `make check-handoff` and `make test-handoff` (the views against the routed block, and the check's failing case), `make pictures RUN=name`, `make rate-depth16`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sram/` | simulation models of the six macro types |
| `tb/` | top-level testbench, four-state and scan-shift benches |
| `tests/` | unit benches, directed cases and vectors |
| `model/` | Murphi models, line-outcome and tuner reference models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `mk/` | flow scripts and make fragments |
| `scripts/` | own checks and the layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration, design review |
| `runs/` | run table and run records |
