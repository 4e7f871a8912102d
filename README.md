# Hilversum-PFC

Hilversum-PFC is the device-side prefetch and request-tracking slice of a CXL Type 3 memory expander. It sits between the CXL.mem transaction layer (north, `lnk_clk`, 500 MHz) and the memory controller (south, `core_clk`, 850 MHz). Reads hit a 16 KiB prefetch buffer, attach to an in-flight prefetch or demand read, or go to the controller. A best-offset and a signature-path prefetcher propose lines, and a SARSA tuner sets the prefetch degree every 512 demand reads. The block is one flat level, `pfc`, in ASAP7 with 14 SRAM macros, following "CAPO: Enhancing CXL-based Memory Expanders with Adaptive Prefetching" (sections 4.2 and 4.3) in fixed point.

![pfc standard cells by unit, run full-2401ac3](runs/pfc_units.png)

The picture shows the final database of run `full-2401ac3` (release 1.6, on the first lookahead mend) with every standard cell coloured by its unit and the 14 macros outlined and named, drawn by `make pictures RUN=full-2401ac3` (`scripts/unit_dump.tcl`, `scripts/unit_png.py`). A cell whose name begins with a unit instance (`u_track.`) takes that unit's colour, and every other cell takes the unit most common among its nearest named cells, counted in steps through signal nets of up to 40 pins. The response-FIFO row stands along the north edge, the tag SRAM west of the two line SRAMs in the centre, and the SPP tables and Q-table on the east edge. The three clock trees of the same run, with their buffers, clock gates and root muxes, are in `runs/pfc_clocks.png`.

**Release 1.6: PF_LIMIT in the RTL and four mends, laid out afresh.** Release 1.6 takes `PF_LIMIT` into the RTL and mends four faults of release 1.5 that showed at the ports ("Hilversum-PFC specification", sections Request pipeline, Tracking depth, Prefetchers and candidates, Return path and fill buffer, CSR block; `doc/design_review.rst`, section Mends of release 1.6):
- RD admission counts an entry free when its answer is certain in the pop cycle or the next, so all-miss traffic keeps 32.00 GB/s up to a controller round trip of 35 core cycles (41.2 ns), against 31.85 GB/s at 34 cycles in release 1.5;
- SPP lookahead keeps its chain along the stream it follows and holds only its last step, and a fill commit held back by a read of its own line no longer stops the next fill, the buffer checks and the prefetch loads, so a sampled page read every 4 link cycles gets 206 useful prefetches in 256 reads, against 6 in release 1.5;
- the core-side event pair is held through a core reset, so no counter loses the events from before `core_rst_n` falls;
- a prefetch return and a fill line end in the cycle of their last answer, so back-to-back returns are taken at two in every three core cycles.

The testbench measures the response rate over a window in which `lnk_rsp_ready` is high in every cycle, with the controller returning each read 40 ns after its `mc_req` transfer (interface, section Latency and rate). Host back-pressure has a test of its own.

**Release 1.6 is not signed off.** Run `full-2401ac3` (`runs/full_2401ac3.rst`) is `make signoff THREADS=12` from a clean clone of 2401ac3 with an empty build folder. That commit holds `PF_LIMIT` and the first three mends but only the first half of the lookahead mend, and the second half (6a09f6f, 2cb3e3c) came while it ran, so no layout of the release's RTL exists yet. On that layout the sign-off command gave `SIGNOFF FAIL` with 23 checks passed: every physical check passed (timing in both modes at SS, TT and FF, clocks, electrical, routing, DRC, LVS, equivalence, crossings, power, IR drop), and `bench`, `gatesim`, `coverage` and `mutants` failed only on the run `tuner,spp_ahead`, which that RTL misses (47 useful prefetches where 192 are needed). Two own checks miss: `tst_clk` register skew in shift (89.5 ps at SS against 80) and the starting utilization (56.5% against the specification's 56%, since the mends and `PF_LIMIT` add cells to a core sized for the frozen RTL of release 1.1). On the release's RTL, CI passed on commit 82372da with every testbench run passing and coverage and mutants over their bars. What stays open is in `signoff/pending`.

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

Layout figures are from run `full-2401ac3` (`runs/full_2401ac3.rst`), the newest layout, of commit 2401ac3, whose lookahead mend is not the release's. Testbench, coverage and mutant figures are from CI on commit 82372da, which has the release's RTL. Release 1.4's figures, from its signed-off run `full-ce560e5`, are in `runs/full_ce560e5.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | FAIL, 23 checks passed; `bench`, `gatesim`, `coverage` and `mutants` failed on that RTL's miss of `tuner,spp_ahead` only (release 1.4: PASS with 28) | full-2401ac3, 2401ac3 |
| setup, both modes, SS, TT and FF | met at 850 MHz | func +19.4 ps at SS, +212.6 ps at TT, +287.6 ps at FF; shift over +1,023 ps | full-2401ac3, 2401ac3 |
| hold, both modes, SS, TT and FF | met | func +36.5 ps at SS, +21.3 ps at TT, +4.3 ps at FF; shift +25.8, +13.4, +2.4 ps | full-2401ac3, 2401ac3 |
| equivalence, final netlist | equal to synthesis and RTL | equal to both (`equiv`, 6 of 6 items) | full-2401ac3, 2401ac3 |
| gate-level runs | pass | 22 of 24: every run but `tuner,spp_ahead` passes on the synthesized and the final netlist | full-2401ac3, 2401ac3 |
| DRC and LVS | no class of error beyond a stock block's | the deck's 258 rules pass; LVS: 0 opens, 0 shorts, every port labelled | full-2401ac3, 2401ac3 |
| power | (workload run) | 88.1 mW at TT on the workload (estimate: typical-only macro views) | full-2401ac3, 2401ac3 |
| IR drop | 3% per rail | VSS 1.92%, VDD 1.83% (static) | full-2401ac3, 2401ac3 |
| response rate, `bench_rsp_gbps` | at least 32.0 GB/s with `lnk_rsp_ready` held high | 32.00 (workload); 32.00 all-miss at the 40 ns round trip with op 00 and with op 10 | CI, 82372da |
| SPP lookahead on a sampled stream | (prefetches ahead as best-offset's) | 206 useful of 256 reads at one read every 4 link cycles (best-offset pages: 204) | CI, 82372da |
| prefetch effectiveness | (sustained run, against the model) | accuracy 0.762, coverage 0.409, 488 useful prefetches, degree 12; best offset 3 | CI, 82372da |
| tracking depth | 24 to 32, nearest 50,000 cells | 24 (all-miss rate at 16 entries: 22.31 GB/s, `make rate-depth16`) | runs/synth_depth.rst, 2401ac3 |
| cells | about 50,000 | 67,245 after synthesis, 62,022 without buffers and ties (15,076 registers); 83,651 placed at the end | full-2401ac3, 2401ac3 |
| outline | 3:2 at 56% starting utilization | core 229.986 x 153.36 um, die 234.32 x 157.68 um (36,947.6 um2); **56.5% at the start (miss)**, 65.7% at the end | full-2401ac3, 2401ac3 |
| SLVT share | at most 35% of cells | 10.63% synthesized, 9.52% final | full-2401ac3, 2401ac3 |
| hold-buffer share | under 10% of cell area | 4.22% | full-2401ac3, 2401ac3 |
| clock skew | 80 ps per domain | core 59.9, ctl 16.0, lnk 39.0 ps at SS; **tst_clk in shift 89.5 ps at SS, 82.6 at TT (miss)** | full-2401ac3, 2401ac3 |
| port register skew | core 58.8, ctl 117.6, lnk 100 ps | core 22.8, ctl 10.0, lnk 17.0 ps at SS | full-2401ac3, 2401ac3 |
| insertion delay | 350 ps (420 ps on ctl_clk) | core 342.8, ctl 360.0, lnk 285.0 ps at SS; tst_clk 375.4 ps in shift (held to 420) | full-2401ac3, 2401ac3 |
| clock pin slew | 60 ps at TT | 53.9 ps, 0 of 15,076 register pins over | full-2401ac3, 2401ac3 |
| SRAM tap lead (DR-7) | at most 40 ps at SS | all 14 met, largest lead 28.0 ps (response-FIFO bank 3 read clock) | full-2401ac3, 2401ac3 |
| routing | M1 to M7 signals, M8 and M9 power, no violation | no global-route overflow, 710,414 um of wire, 0 violations, opens or shorts in sign-off's check (the hold ECO's router reported 112 markers of its own) | full-2401ac3, 2401ac3 |
| electrical | slew at most 320 ps | no pin over (worst 283.3 ps at FF) | full-2401ac3, 2401ac3 |
| scan | full scan, 8 chains | 15,075 flops in the chains, all 8 chains shift on the routed netlist | full-2401ac3, 2401ac3 |
| four-state run after reset (DR-6) | no unknown control output | 0 unknown samples on RTL and synthesized netlist | full-2401ac3, 2401ac3 |
| coverage | 90% of lines and branches | 99.3% lines, 97.3% branches | CI, 82372da |
| mutants | 85% (main), 70% (control) | 93% (28 of 30), 95% (19 of 20); the 3 survivors, in the tuner, change no output (82372da: 26 of 30 and 18 of 20, before the tests of 43b9b4d) | CI, 869ee9a |
| hand-off views | models within tolerance of the block | not made for release 1.6 (release 1.4: all four views within the window) | full-ce560e5, ce560e5 |
| buffer-hit latency | at most 7 core cycles | 5 cycles to the response-FIFO push, 6 to the macro write (by design, not measured at the ports) | |
| tracking protocol models | no error, no deadlock | both pass (2,183,998 and 1,209,323 states), the pipeline model with RD's look-ahead credit; its copy with the credit one cycle early fails as it must | make model, adb8d19 |

Two own checks miss on run `full-2401ac3`, and no layout of the release's RTL exists yet (`signoff/pending`). Run names are explained in `runs/README.rst`.

## What is closed and what is open

Closed in release 1.1:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Murphi models of the tracking protocol and the Python reference models (`model/`).
- The whole RTL at full size with all 14 macros (`rtl/`, own macro models in `sram/`), frozen at f0ea674.
- The self-checking testbench with its runs, unit benches, coverage and mutants (all in CI).
- Constraints for `func` and `shift`, the sign-off configuration, and the flow from synthesis to GDS in `make signoff`: scan swap and stitch, clock gate cloning, three budgeted clock trees with SRAM taps, a leaf skew step and a limit on a leaf's far loads, scan chains reordered by clock net, timing repair, hold sessions by mode and corner, routing, fill, a setup ECO by Vt swaps and a hold ECO by delay cells on the routed block, and GDS.
- Every check of the sign-off command, which gave `SIGNOFF PASS` with 28 passed on runs `full-26d258c` and `signoff-567c1c7`. That block was not signed off, because own checks missed.
- Hand-off views from the final database (`make handoff`) and their check (`make check-handoff`), which passes on all four views of releases 1.1, 1.2, 1.3 and 1.4.

Added in release 1.2: hold repair with HB1xp67, chain links on one clock net held to the flow's margin, a pass on each domain's extreme clock units, and delay cells on the test legs of the root muxes. Together they meet the hold-buffer share (4.64%) and the skew on `ctl_clk` and `lnk_clk`, and the hold ECO stage routes clean.

Added in release 1.3: clock gates of at most 12 registers, an extreme-unit pass that tries three nets, test legs aimed on the routed movement, and a hold ECO in rounds. Together they meet clock pin slew (53.0 ps), core skew (67.2 ps) and sign-off in full.

Added for release 1.5, not completed: `PF_LIMIT` in the specification, interface, review, patches and bench, the ECO planner with its proofs and self-test, the ECO stages on the routed block and the sign-off configuration `pfc_eco1`, all at commit 39dfd74; the hold-buffer rise of release 1.4 explained (`runs/hold_rise.rst`).

Added in release 1.4: the core tree's upper five levels as BUFx16f and test legs whose last cell comes out where it overshoots. Together they meet core insertion delay (327.2 ps) and `tst_clk` skew in shift (63.9 ps), so every own check passes.

Added in release 1.6: `PF_LIMIT` in the RTL, the four mends above, the response rate measured with `lnk_rsp_ready` held high and a test of the bubble rule, and the tests `return_burst`, `rst_count`, `spp_ahead`, `spp_depth`, `set_fill`, `spp_owner` and `spp_conf`; rows M1 to M7 of the design review; the pin register and RD's look-ahead credit in the pipeline model.

Open for release 1.6, in `signoff/pending`:
- No layout of the release's RTL: `make signoff` has not run on a commit with the second half of the lookahead mend. Run `full-2401ac3` shows the flow of release 1.4 closing timing and every physical check on the mended block without change, but its placement WNS was -25.3 ps and that of CI's placement of 82372da -37.8 ps (ideal clocks, placement parasitics, the same `mc_req` address path), so the release's RTL may need more of the clock stage's repair.
- `tst_clk` register skew in shift, 89.5 ps at SS against 80 (release 1.4: 63.9 ps). The test legs were aimed on the placement estimate (64.9 ps of spread); the routed spread was not read path by path.
- The starting utilization, 56.5% against the specification's 56%. The core was sized for the frozen RTL of release 1.1, and `PF_LIMIT` and the mends add 1,419 cells to the synthesis (67,245 against 65,826); a larger core changes the floorplan.
- The hold ECO's router stopped on DRT-1231 and took the fallback that routes every signal net again. It reported 112 markers of its own (mostly clock nets with the tree's non-default rule beside the rails), while the sign-off command's routing check found 0 violations, opens and shorts and the DRC deck passed. The difference was not explained.

Weaknesses stated in the specification and not mended: all-miss traffic falls below 32 GB/s from a round trip of 36 core cycles (31.85 GB/s); a single sampled stream read every 2 link cycles restarts SPP's chain at almost every training; two sampled streams read in turn never keep a chain; above 425 M sampled reads per second lookahead takes no step; the pipeline model leaves out a buffer check during a waiting commit, and with as many response places as demand entries it admits a read on the look-ahead credit only while a write holds one of the claims.

A run of the testbench may join several tests (`+test=rst_ctl,limit`). Each test after the first gets back the bench settings of a run's start and then a core and ctl reset. Of the 441 ordered pairs of the 21 tests that the runs name, each run as one run at seed 1 on the RTL of this release, 440 pass. The failure, `spp,spp`, runs past the bench's 150 us watchdog, and its cause was not read. `spp` and `spp_conf` pass alone at seeds 1 to 30. `spp` draws its six pages from the sampled ones, each on its own signature-table row, and every page must prefetch along its delta in the slow pass. Its full-rate pass is judged over the six pages together, at 12 prefetches or more, because they share the tag port's room for prefetched lines through one candidate queue and a page's own read cancels its unsent candidates. At seeds 1 to 30 a page gets 0 to 3 prefetches there and the six pages 13 to 30. `spp_conf` keeps its own copy of SPP's tables and checks every prefetch against the chains walked from the page's reads. A fixed reach of eight lines does not hold, because a row trained on a single delta, as at the start of a page, gives a step confidence of 1.0 (11 lines ahead at seed 3 and 16 at seed 26).

Open since release 1.4:
- The `mc_rsp_data` pins lie under the line SRAMs at the south edge, with only 18 um of rows beneath the macros, and on release 1.3's clock-stage database (scratch read) their input buffers stood up to 111 um from the pins; bit 163's buffer and return register stood at (80, 78) um, west of the SRAMs. The plan puts the return register along the south edge under those pins. The worst electrical slew was 315.3 ps on such a buffer's input in release 1.3; in release 1.4 it is 255.6 ps, on another pin. The placement was not changed.
- The hold-buffer share rose from 4.42% to 4.71% between releases 1.3 and 1.4. Release 1.3's clock stage, rebuilt from release 1.4's placement, shows the cause (`runs/hold_rise.rst`): the BUFx16f levels sped up the clock-gate branch by about 10 ps at FF but the register branch, which clocks the SRAMs and the ungated registers, by only 5, and the shorter test legs moved the lnk and ctl trees 17 ps earlier in shift. The clock stage gained 701 buffers and the route stage 62 fewer. No remedy was tried.
- The hold ECO's fallback after a DRT-1231 stop (every signal net rerouted on its guides, 11cb954) has not been taken by any run.
- Three mutants of signoff's draw survive in the tuner. They change no output, so no test can catch them, and they stay in signoff's count because its proof of no change does not finish on them. The `STEP_GAMMA` and `STEP_OLD` mutants load `gamma_q` and `q_old` in other steps of the same window-end program, but the registers that feed them are written only before step 9 or at step 41, so the values read at steps 37 and 40 are unchanged. Bit 13 of the TD error does not take part in its sign test, which is bit 19 alone (`runs/mutants_release.rst`). The fourth survivor of release 1.0, in lookup, is caught by `test=fill` now.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, plus OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, `tclsh` and GNU make. The ECO planner of release 1.5 (`scripts/eco_cones.py`, at commit 39dfd74) also uses Yosys's ABC (`yosys-abc`). `make model` also needs rumur and cpp (Debian packages `rumur` and `cpp`), and the own checks use `openroad`, `iverilog` and `klayout`.

## Test command

```
make check
```

This is what CI runs (`.ci/run` installs the packages and calls it): the unit tests, `signoff run signoff/pfc.toml --only lock,design,bench,mutants,coverage`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check with its failing case, and the chain reorder check (`make check-restitch`) with its failing case. It ends with a line of passed and failed steps. For commit 869ee9a it passed all eight steps in 18 min 36 s with `THREADS=14` from a clean clone with an empty HOME, alone. For commit 82372da it passed all eight steps in 43 min 47 s with `THREADS=4` from a clean clone with an empty HOME, beside the layout run `full-2401ac3` on 12 threads; for e64bf3f, in 31 min 38 s with `THREADS=6` beside testbench runs. Earlier figures are in the run records.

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
