# Hilversum-PFC

Hilversum-PFC is the device-side prefetch and request-tracking slice of a CXL Type 3 memory expander. It sits between the CXL.mem transaction layer (north, `lnk_clk`, 500 MHz) and the memory controller (south, `core_clk`, 850 MHz). Reads hit a 16 KiB prefetch buffer, attach to an in-flight prefetch or demand read, or go to the controller. A best-offset and a signature-path prefetcher propose lines, and a SARSA tuner sets the prefetch degree every 512 demand reads. The block is one flat level, `pfc`, in ASAP7 with 14 SRAM macros, following "CAPO: Enhancing CXL-based Memory Expanders with Adaptive Prefetching" (sections 4.2 and 4.3) in fixed point.

![pfc standard cells by unit, run full-ce560e5](runs/pfc_units.png)

The picture shows the final database of run `full-ce560e5` (release 1.4) with every standard cell coloured by its unit and the 14 macros outlined and named, drawn by `make pictures RUN=full-ce560e5` (`scripts/unit_dump.tcl`, `scripts/unit_png.py`). A cell whose name begins with a unit instance (`u_track.`) takes that unit's colour, and every other cell takes the unit most common among its nearest named cells, counted in steps through signal nets of up to 40 pins. The response-FIFO row stands along the north edge, the tag SRAM west of the two line SRAMs in the centre, and the SPP tables and Q-table on the east edge. The three clock trees of the same run, with their buffers, clock gates and root muxes, are in `runs/pfc_clocks.png`.

**Release 1.5: PF_LIMIT by a functional ECO on release 1.4's routed block; see the status below.** Release 1.5 adds one register, `PF_LIMIT` at 0x01C (reset 24, ID revision 2), which caps the prefetch entries in state sent, so that firmware can bound the prefetch reads that stand in the memory controller's read queue ahead of demand reads ("Hilversum-PFC specification", section Prefetch entries; interface, section Registers). At its reset value the block behaves as release 1.4, cycle for cycle, and every bench figure is unchanged. The change is an ECO in the sense of the requirements:
- the RTL, bench, reference models and test cases of release 1.4 stay as they are, and `make gds` still rebuilds release 1.4's database: a clean clone of f2cc82d with an empty build folder (run `rebuild-f2cc82d`) gave a `6_final.odb` byte for byte equal to that of run `full-ce560e5`;
- the change is the patches in `eco/` (RTL, reference models, bench), which `make eco-src` applies to a copy and `make eco-synth` synthesizes with the frozen script;
- `make eco1` copies the fan-in cones of the 82 registers whose next state changed from that netlist into release 1.4's final database (552 cells in, 336 dead cells out, 11 new registers in the scan chains of their clocks), places the new cells with every start cell locked, routes the changed nets and their neighbours, and repairs setup and hold with the release's own ECO stages (`scripts/eco_cones.py`, `flow/eco1_build.tcl`, `mk/layout_eco1.mk`);
- `signoff/pfc_eco1.toml` judges it with the same locked limits, a `[frozen]` table that keeps ports, pins, pin order, outline, placement and clock tree of release 1.4, and goals on the cells added, removed and moved and the nets rerouted.

**Release 1.5 is not signed off: it has no final database yet.** What stands (`runs/eco1.rst`, `signoff/pending`):
- the specification and interface carry `PF_LIMIT`, and a fresh review of the change (findings R1 to R6 in `doc/design_review.rst`) was worked into the documents, the bench and the planner;
- on the patched copy the design and bench pass with release 1.4's figures (`bench_rsp_gbps` 32.0; accuracy 0.675, coverage 0.387, 405 useful, degree 8), and the cap tests at 0, 1 and 4, the cap lowered in flight and a ctl reset alone pass (CI step `eco1-function`); coverage and mutants were not run on the patched design;
- the ECO's routed database before repair (run `eco1-e8a8317`) passes `equiv` against the patched netlist, `placement`, and `frozen` (no start cell moved, ports, pins, pin order, outline and clock tree kept; 552 cells added and 336 removed, within the goals of 1,104 and 672);
- it misses routing (915 markers after the router's DRT-1231 fallback rerouted every net), setup in func (-709.3 ps at SS), slew (445 pins), clock pin slew on the new registers (154.9 ps at TT on 10 pins) and the rerouted-net goal (52,011 against 18,300), and its fill step hung, so the setup and hold ECO stages, the final stage, the sign-off run of `pfc_eco1`, its own checks and the hand-off views were not run. The hand-off views and integration notes therefore stay those of release 1.4.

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

Release 1.5 has no final database yet, so the table is release 1.4's. Every figure is from the layout of run `full-ce560e5` (release 1.4): a clean `make signoff THREADS=14` of ce560e5 with an empty build folder (`runs/full_ce560e5.rst`), unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | PASS, 28 checks passed (`lock` among them); with `--release` on the record commit 6d7d1ae, PASS with 29 (`record` among them); release 1.3 passed only on a second pass, release 1.2 failed clock pin slew | full-ce560e5, ce560e5 |
| setup, both modes, SS, TT and FF | met at 850 MHz | func +26.7 ps at SS, +183.5 ps at TT, +259.2 ps at FF; shift over +1,048 ps | full-ce560e5, ce560e5 |
| hold, both modes, SS, TT and FF | met | func +12.5 ps at SS, +7.0 ps at TT, +2.1 ps at FF; shift +3.2, +3.6, +2.1 ps; output hold +35.9 ps at FF and above | full-ce560e5, ce560e5 |
| equivalence, final netlist | equal to synthesis and RTL | equal to both (`equiv`, 6 of 6 items) | full-ce560e5, ce560e5 |
| gate-level runs | pass | every test passes on the synthesized and the final netlist (`gatesim`, 24 of 24 items) | full-ce560e5, ce560e5 |
| DRC and LVS | no class of error beyond a stock block's | the deck's 258 rules pass; LVS: every pin on its net | full-ce560e5, ce560e5 |
| power | (workload run) | 87.2 mW at TT on the workload (estimate: typical-only macro views) | full-ce560e5, ce560e5 |
| IR drop | 3% per rail | VSS 1.92%, VDD 1.83% (static) | full-ce560e5, ce560e5 |
| response rate, `bench_rsp_gbps` | at least 32.0 GB/s | 32.00 (workload), 32.00 (all-miss at the 40 ns round trip), on the RTL | full-ce560e5, ce560e5 |
| prefetch effectiveness | (sustained run, against the model) | accuracy 0.675, coverage 0.387, 405 useful prefetches, degree 8; best offset 3 | full-ce560e5, ce560e5 |
| tracking depth | 24 to 32, nearest 50,000 cells | 24 (all-miss rate at 16 entries: 23.87 GB/s) | runs/synth_depth.rst, 5aa661c |
| cells | about 50,000 | 65,826 after synthesis, 60,699 without buffers and ties (14,936 registers); 82,878 at the end (9,965 of them hold buffers) | full-ce560e5, ce560e5 |
| outline | 3:2 at 56% starting utilization | core 229.986 x 153.36 um, die 234.32 x 157.68 um (36,947.6 um2), 56.0% at the start, 65.3% at the end | full-ce560e5, ce560e5 |
| SLVT share | at most 35% of cells | 11.09% synthesized, 10.12% final | full-ce560e5, ce560e5 |
| hold-buffer share | under 10% of cell area | 4.71% (9,965 buffers, 592.7 um2); 11.27% in release 1.1 | full-ce560e5, ce560e5 |
| clock skew | 80 ps per domain | core 60.7, ctl 49.7, lnk 54.2 ps at SS; core 51.6, ctl 38.5, lnk 43.6 ps at TT (routed, extracted); tst_clk in shift 63.9 ps at SS, 54.9 at TT | full-ce560e5, ce560e5 |
| port register skew | core 58.8, ctl 117.6, lnk 100 ps | core 28.5, ctl 38.9, lnk 26.2 ps at SS | full-ce560e5, ce560e5 |
| insertion delay | 350 ps (420 ps on ctl_clk) | core 327.2, ctl 382.2, lnk 298.4 ps at SS; tst_clk 357.4 ps in shift (held to 420) | full-ce560e5, ce560e5 |
| clock pin slew | 60 ps at TT | 49.1 ps, 0 of 14,936 register pins over | full-ce560e5, ce560e5 |
| SRAM tap lead (DR-7) | at most 40 ps at SS | all 14 met, largest lead 27.6 ps (response-FIFO bank 6 read clock) | full-ce560e5, ce560e5 |
| routing | M1 to M7 signals, M8 and M9 power, no violation | no global-route overflow, 725,243 um of wire, 0 router markers, 0 after the hold ECO | full-ce560e5, ce560e5 |
| electrical | slew at most 320 ps | no pin over (worst 255.6 ps at SS; 315.3 ps on an input buffer in release 1.3) | full-ce560e5, ce560e5 |
| scan | full scan, 8 chains | 14,935 of 14,936 flops (the divider flop is left out), all 8 chains shift on the routed netlist | full-ce560e5, ce560e5 |
| four-state run after reset (DR-6) | no unknown control output | 0 unknown samples on RTL and synthesized netlist | full-ce560e5, ce560e5 |
| coverage | 90% of lines and branches | 99.3% lines, 97.2% branches | full-ce560e5, ce560e5 |
| mutants | 85% (main), 70% (control) | 93% (28 of 30), 95% (19 of 20); the 3 survivors, in the tuner, change no output | full-ce560e5, ce560e5 |
| hand-off views | models within tolerance of the block | all four views within the window (model minus block -53.9 to +5.4 ps over 2,572 slacks each); LEF equals GDS | full-ce560e5, ce560e5 |
| buffer-hit latency | at most 7 core cycles | 5 cycles to the response-FIFO push, 6 to the macro write (by design, not measured at the ports) | |
| tracking protocol models | no error, no deadlock | both pass (2,183,998 and 1,017,837 states) | make model, a1ce7d5 |

No figure misses its target. Run names are explained in `runs/README.rst`, and the release's record is `runs/full_ce560e5.rst` (release 1.3: `runs/full_233e33c.rst`, release 1.2: `runs/full_a0a95d2.rst`, release 1.1: `runs/full_26d258c.rst`). Every figure above comes from a run of the commit named.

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

Added for release 1.5, not signed off: `PF_LIMIT` in the specification, interface, review, patches and bench, the ECO planner with its proofs and self-test, the ECO stages on the routed block (`make eco1`) and the sign-off configuration `pfc_eco1`; the hold-buffer rise of release 1.4 explained (`runs/hold_rise.rst`).

Added in release 1.4: the core tree's upper five levels as BUFx16f and test legs whose last cell comes out where it overshoots. Together they meet core insertion delay (327.2 ps) and `tst_clk` skew in shift (63.9 ps), so every own check passes.

Open for release 1.5, in `signoff/pending`: the ECO's final database, its sign-off run and its own checks (above and `runs/eco1.rst`). Next steps there: the slew repair back in (the second ECO run routed with 0 markers with it), cut points on the buffered copy of a net nearest the new cell, and the cause of the fill step's hang.

Open in release 1.4, with nothing pending:
- The `mc_rsp_data` pins lie under the line SRAMs at the south edge, with only 18 um of rows beneath the macros, and on release 1.3's clock-stage database (scratch read) their input buffers stood up to 111 um from the pins; bit 163's buffer and return register stood at (80, 78) um, west of the SRAMs. The plan puts the return register along the south edge under those pins. The worst electrical slew was 315.3 ps on such a buffer's input in release 1.3; in release 1.4 it is 255.6 ps, on another pin. The placement was not changed.
- The hold-buffer share rose from 4.42% to 4.71% between releases 1.3 and 1.4. Release 1.3's clock stage, rebuilt from release 1.4's placement, shows the cause (`runs/hold_rise.rst`): the BUFx16f levels sped up the clock-gate branch by about 10 ps at FF but the register branch, which clocks the SRAMs and the ungated registers, by only 5, and the shorter test legs moved the lnk and ctl trees 17 ps earlier in shift. The clock stage gained 701 buffers and the route stage 62 fewer. No remedy was tried.
- The hold ECO's fallback after a DRT-1231 stop (every signal net rerouted on its guides, 11cb954) has not been taken by any run.
- Three mutants of signoff's draw survive in the tuner. They change no output, so no test can catch them, and they stay in signoff's count because its proof of no change does not finish on them. The `STEP_GAMMA` and `STEP_OLD` mutants load `gamma_q` and `q_old` in other steps of the same window-end program, but the registers that feed them are written only before step 9 or at step 41, so the values read at steps 37 and 40 are unchanged. Bit 13 of the TD error does not take part in its sign test, which is bit 19 alone (`runs/mutants_release.rst`). The fourth survivor of release 1.0, in lookup, is caught by `test=fill` now.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, plus OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, `tclsh` and GNU make. The ECO planner (`scripts/eco_cones.py`) also uses Yosys's ABC (`yosys-abc`). `make model` also needs rumur and cpp (Debian packages `rumur` and `cpp`), and the own checks use `openroad`, `iverilog` and `klayout`.

## Test command

```
make check
```

This is what CI runs (`.ci/run` installs the packages and calls it): the unit tests, the ECO planner's self-test (`make test-eco-cones`), `signoff run signoff/pfc.toml --only lock,design,bench,mutants,coverage`, the ECO's patched copy (`make eco-src`) with `signoff run signoff/pfc_eco1.toml --only design,bench`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check with its failing case, and the chain reorder check (`make check-restitch`) with its failing case. It ends with a line of passed and failed steps. For commit 53553c5 it passed all ten steps in 17 min 56 s with `THREADS=14` from a clean clone with an empty HOME, with no other run beside it; the ECO's step took 566 s of that. For commit e8a8317 it passed all ten steps in 31 min 47 s with `THREADS=4` from a clean clone with an empty HOME, beside the ECO run's router on 14 threads; the ECO's step took 583 s of that. For commit f2cc82d (release 1.4, eight steps) it took 12 min 10 s with `THREADS=14` alone. Earlier figures are in the run records.

`make signoff` rebuilds the block to GDS and runs `signoff run signoff/pfc.toml` and the own checks, then the ECO (`make eco1`), `signoff run signoff/pfc_eco1.toml` and the own checks on the ECO's database (`make metrics-eco1`) (`make metrics`: four-state run, scan shift, skew, insertion delay, SRAM tap lead, utilization, SLVT and hold-buffer share). A stage of the flow runs again only when the content of its inputs changes. Other targets: `make model` (Murphi, outside CI), `make units`, `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make eco_hold`, `make gds`, `make handoff` (GDS, LEF, netlist, SPEF, and Liberty with `_min` twins and SDC for each mode and corner), `make check-handoff` and `make test-handoff` (the views against the routed block, and the check's failing case), `make pictures RUN=name`, `make rate-depth16`.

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
