# Hilversum-PFC

Hilversum-PFC is the device-side prefetch and request-tracking slice of a CXL Type 3 memory expander. It sits between the CXL.mem transaction layer (north, `lnk_clk`, 500 MHz) and the memory controller (south, `core_clk`, 850 MHz). Reads hit a 16 KiB prefetch buffer, attach to an in-flight prefetch or demand read, or go to the controller. A best-offset and a signature-path prefetcher propose lines, and a SARSA tuner sets the prefetch degree every 512 demand reads. The block is one flat level, `pfc`, in ASAP7 with 14 SRAM macros, following "CAPO: Enhancing CXL-based Memory Expanders with Adaptive Prefetching" (sections 4.2 and 4.3) in fixed point.

![pfc standard cells by unit, run full-a0a95d2](runs/pfc_units.png)

The picture shows the final database of run `full-a0a95d2` (release 1.2) with every standard cell coloured by its unit and the 14 macros outlined and named, drawn by `make pictures RUN=full-a0a95d2` (`scripts/unit_dump.tcl`, `scripts/unit_png.py`). A cell whose name begins with a unit instance (`u_track.`) takes that unit's colour, and every other cell takes the unit most common among its nearest named cells, counted in steps through signal nets of up to 40 pins. The response-FIFO row stands along the north edge, the tag SRAM west of the two line SRAMs in the centre, and the SPP tables and Q-table on the east edge. The three clock trees of the same run, with their buffers, clock gates and root muxes, are in `runs/pfc_clocks.png`.

**Release 1.2: commit a0a95d2, SIGNOFF FAIL on one item, not signed off.** `make signoff THREADS=14` ran from a clean clone of a0a95d2 with an empty build folder (run `full-a0a95d2`, `runs/full_a0a95d2.rst`). The sign-off command passed 27 checks and failed one item of `clocks`: register clock pin slew at TT is 61.1 ps against 60 on 3 of 14,936 pins. All three sit on one clock gate that drives its 16 registers directly. Three of the project's own checks in `make metrics` also miss: register skew at SS on `core_clk` (83.4 ps against 80), core insertion delay (364.1 ps against 350) and `tst_clk` skew in shift (98.4 ps). Each stands in `signoff/pending` with its cause. The hold-buffer share is met at 4.64% (9,779 buffers, 579.6 um2), against 11.27% in release 1.1. Register skew on `ctl_clk` (50.2 ps) and `lnk_clk` (56.7 ps) is met too. `make handoff` and `make check-handoff` ran on the same database, and all four views lie in the window. Since an item fails and items are pending, `signoff run --release` was not run.

The release 1.2 flow (commit ebe15a1) reworks hold repair and the clock trees at the causes that a hold table of the release 1.1 layout showed (`runs/hold_rework.rst`, `runs/clock_rework.rst`):
- Hold repair uses HB1xp67 in RVT.
- `scan_en` stays at 0 in func repair, as in sign-off.
- Scan chain links on one clock net are held to the flow's margin, since routing moved their hold by 5 ps at most.
- A last pass moves each domain's extreme clock units.
- Delay cells on the test legs of the root muxes bring the three `tst_clk` trees together.

The hold ECO stage then had 31 endpoints left, and it routed its 55 cells with no marker.

**After release 1.2 (no new release yet).** Commit a2e5f9d splits clock gates at 12 registers instead of 16, since every clock pin over 40 ps of routed slew at TT in release 1.2 sat behind a gate of 16. Its `make signoff THREADS=14` from a clean clone (run `full-a2e5f9d`, `runs/full_a2e5f9d.rst`) stopped after 4 hours in the hold ECO: the detailed router ended three attempts with DRT-1231 on scan enable pins away from the new cells. So it has no sign-off verdict. Before the stop, its routed database read 54.1 ps of worst clock pin slew at TT (own read, flow's extraction), core skew 87.3 ps and core insertion 370.3 ps at SS. Four south-west registers alone set both figures (core spans 62.0 ps and ends at 345.0 ps without them). Commits ff9fb31 and 1d09fbb change the flow again, and have not been run in full:
- The extreme-unit pass tries the three best nets in turn, where it tried only the best. On that run's clock stage this moved all four registers, and core went from 84.0 to 57.7 ps on the estimate.
- The test legs are aimed on latencies moved by the routed movement of two runs.
- The hold ECO gives its router six attempts where it had three. A scratch build on that run's database also rerouted every scan enable net. It got past the three pins but stopped on a scan input pin in its third iteration, after twice the time, so 1d09fbb dropped that part. Its second attempt was stopped unfinished. Whether six attempts are enough is not known.

**Release 1.1: commit 567c1c7, SIGNOFF PASS from the sign-off command, not signed off.** The sign-off command gave `SIGNOFF PASS` with 28 checks passed on runs `full-26d258c` and `signoff-567c1c7`. Four own checks missed: hold-buffer share 11.27%, register skew at SS of 94.2 ps on `core_clk` and 85.8 ps on `ctl_clk`, core insertion delay 369.2 ps, and `tst_clk` skew in shift of 163.1 ps (`runs/full_26d258c.rst`). Release 1.2 meets two of these and brings the other three closer. But it fails the clock pin slew item, which release 1.1 met (55.5 ps), so neither release is signed off. Release 1.0 (fd8d3da) had missed clock pin slew on two registers (63.5 ps).

**RTL freeze.** The RTL is frozen at commit f0ea674. From its synthesis the standard cells take 9,318 um2 and the macros 10,429 um2, so a starting utilization of 56% gives a core of 230.0 x 153.36 um (3:2, rows of 0.27 um) and a die of 234.32 x 157.68 um, 36,948 um2 ("Hilversum-PFC specification", section Core area). An RTL change now needs a reason from a report, a review or a failing test.

## Targets and measured results

Every figure is from the layout of run `full-a0a95d2` (commit a0a95d2, release 1.2), a clean `make signoff THREADS=14`, unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | **FAIL**, 27 checks passed, `clocks` failed on clock pin slew at TT (below); release 1.1 gave PASS with 28 (runs full-26d258c and signoff-567c1c7, 567c1c7) | full-a0a95d2, a0a95d2 |
| setup, both modes, SS, TT and FF | met at 850 MHz | func +17.9 ps at SS, +197.9 ps at TT, +274.5 ps at FF; shift over +1,049 ps | full-a0a95d2, a0a95d2 |
| hold, both modes, SS, TT and FF | met | func +23.3 ps at SS, +13.2 ps at TT, +3.7 ps at FF; shift +7.2, +4.9, +1.0 ps; output hold +36.7 ps at FF and above | full-a0a95d2, a0a95d2 |
| equivalence, final netlist | equal to synthesis and RTL | equal to both (9 of 47,646 RTL compare points rest on 20,000 random cycles) | full-a0a95d2, a0a95d2 |
| gate-level runs | pass | every test passes on the synthesized and the final netlist | full-a0a95d2, a0a95d2 |
| DRC and LVS | no class of error beyond a stock block's | the deck's 258 rules pass; LVS: every pin on its net | full-a0a95d2, a0a95d2 |
| power | (workload run) | 86.2 mW at TT on the workload (estimate: typical-only macro views) | full-a0a95d2, a0a95d2 |
| IR drop | 3% per rail | VSS 1.91%, VDD 1.83% (static) | full-a0a95d2, a0a95d2 |
| response rate, `bench_rsp_gbps` | at least 32.0 GB/s | 32.00 (workload), 32.00 (all-miss at the 40 ns round trip), on the RTL | full-a0a95d2, a0a95d2 |
| prefetch effectiveness | (sustained run, against the model) | accuracy 0.675, coverage 0.387, 405 useful prefetches, degree 8; best offset 3 | full-a0a95d2, a0a95d2 |
| tracking depth | 24 to 32, nearest 50,000 cells | 24 (all-miss rate at 16 entries: 23.87 GB/s) | runs/synth_depth.rst, 5aa661c |
| cells | about 50,000 | 65,826 after synthesis, 60,699 without buffers and ties (14,936 registers); 82,323 at the end (9,779 of them hold buffers) | full-a0a95d2, a0a95d2 |
| outline | 3:2 at 56% starting utilization | core 229.986 x 153.36 um, die 234.32 x 157.68 um (36,947.6 um2), 56.0% at the start, 64.9% at the end | full-a0a95d2, a0a95d2 |
| SLVT share | at most 35% of cells | 11.09% synthesized, 9.77% final | full-a0a95d2, a0a95d2 |
| hold-buffer share | under 10% of cell area | 4.64% (9,779 buffers, 579.6 um2); 11.27% in release 1.1 | full-a0a95d2, a0a95d2 |
| clock skew | 80 ps per domain | **core 83.4**, ctl 50.2, lnk 56.7 ps at SS; core 70.1, ctl 39.1, lnk 43.4 ps at TT (routed, extracted); tst_clk in shift **98.4** ps at SS, 70.1 at TT | full-a0a95d2, a0a95d2 |
| port register skew | core 58.8, ctl 117.6, lnk 100 ps | core 45.7, ctl 39.5, lnk 32.5 ps at SS | full-a0a95d2, a0a95d2 |
| insertion delay | 350 ps (420 ps on ctl_clk) | **core 364.1**, ctl 381.8, lnk 294.3 ps at SS; tst_clk 406.9 ps in shift (held to 420) | full-a0a95d2, a0a95d2 |
| clock pin slew | 60 ps at TT | **61.1 ps** on 3 of 14,936 register pins (55.5 ps in release 1.1) | full-a0a95d2, a0a95d2 |
| SRAM tap lead (DR-7) | at most 40 ps at SS | all 14 met, largest lead 17.9 ps (north FIFO bank 1 read clock) | full-a0a95d2, a0a95d2 |
| routing | M1 to M7 signals, M8 and M9 power, no violation | no global-route overflow, 717,580 um of wire, 0 router markers, 0 after the hold ECO | full-a0a95d2, a0a95d2 |
| electrical | slew at most 320 ps | no pin over (worst 224.7 ps at SS) | full-a0a95d2, a0a95d2 |
| scan | full scan, 8 chains | 14,935 of 14,936 flops (the divider flop is left out), all 8 chains shift on the routed netlist | full-a0a95d2, a0a95d2 |
| four-state run after reset (DR-6) | no unknown control output | 0 unknown samples on RTL and synthesized netlist | full-a0a95d2, a0a95d2 |
| coverage | 90% of lines and branches | 99.3% lines, 97.2% branches | full-a0a95d2, a0a95d2 |
| mutants | 85% (main), 70% (control) | 93% (28 of 30), 95% (19 of 20); the 3 survivors, in the tuner, change no output | full-a0a95d2, a0a95d2 |
| hand-off views | models within tolerance of the block | all four views within the window (model minus block -55.6 to +7.0 ps over 2,572 slacks each); LEF equals GDS | full-a0a95d2, a0a95d2 |
| buffer-hit latency | at most 7 core cycles | 5 cycles to the response-FIFO push, 6 to the macro write (by design, not measured at the ports) | |
| tracking protocol models | no error, no deadlock | both pass (2,183,998 and 1,017,837 states) | make model, a1ce7d5 |

Bold figures miss their target. Run names are explained in `runs/README.rst`, and the release's record is `runs/full_a0a95d2.rst` (release 1.1: `runs/full_26d258c.rst`). Every figure above comes from a run of the commit named.

## What is closed and what is open

Closed in release 1.1:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Murphi models of the tracking protocol and the Python reference models (`model/`).
- The whole RTL at full size with all 14 macros (`rtl/`, own macro models in `sram/`), frozen at f0ea674.
- The self-checking testbench with its runs, unit benches, coverage and mutants (all in CI).
- Constraints for `func` and `shift`, the sign-off configuration, and the flow from synthesis to GDS in `make signoff`: scan swap and stitch, clock gate cloning, three budgeted clock trees with SRAM taps, a leaf skew step and a limit on a leaf's far loads, scan chains reordered by clock net, timing repair, hold sessions by mode and corner, routing, fill, a setup ECO by Vt swaps and a hold ECO by delay cells on the routed block, and GDS.
- Every check of the sign-off command, which gave `SIGNOFF PASS` with 28 passed on runs `full-26d258c` and `signoff-567c1c7`. That block was not signed off, because own checks missed.
- Hand-off views from the final database (`make handoff`) and their check (`make check-handoff`), which passes on all four views of release 1.1 and of release 1.2.

Added in release 1.2: hold repair with HB1xp67, chain links on one clock net held to the flow's margin, a pass on each domain's extreme clock units, and delay cells on the test legs of the root muxes. Together they meet the hold-buffer share (4.64%) and the skew on `ctl_clk` and `lnk_clk`, and the hold ECO stage routes clean.

Open (figures and causes in `signoff/pending`, `runs/full_a0a95d2.rst`, `runs/full_a2e5f9d.rst`, `runs/hold_rework.rst` and `runs/clock_rework.rst`):
- Clock pin slew at TT: 61.1 ps against 60 on 3 register pins (sign-off item `clocks`, release 1.2). All three hang on one clock gate that drives its 16 registers directly, which the clock stage's slew step could not find on placement parasitics. The gate split at 12 registers (a2e5f9d) gave 54.1 ps on a routed database, but no run with it has reached sign-off.
- Register skew on `core_clk`: 83.4 ps at SS against 80 (70.1 at TT). Core insertion delay: 364.1 ps against 350. In both release 1.2 and run full-a2e5f9d, four south-west registers at the end of one subtree set both figures, 24 ps after all others. The extreme-unit pass kept no move for them, because it tried only the best net. The three-net trial (ff9fb31) moves them on the clock stage but has not been routed. No pin or root move was tried.
- `tst_clk` register skew in shift: 98.4 ps at SS (163.1 in release 1.1, 95.3 on run full-a2e5f9d's routed database). The lnk and ctl trees end up to 15 ps above the core tree's range after routing, because the test legs are balanced on the placement estimate. From ff9fb31 the legs are aimed on the measured movement; the skew then follows the core tree's own spread.
- Three mutants of signoff's draw survive in the tuner. They change no output, so no test can catch them, and they stay in signoff's count because its proof of no change does not finish on them. The `STEP_GAMMA` and `STEP_OLD` mutants load `gamma_q` and `q_old` in other steps of the same window-end program, but the registers that feed them are written only before step 9 or at step 41, so the values read at steps 37 and 40 are unchanged. Bit 13 of the TD error does not take part in its sign test, which is bit 19 alone (`runs/mutants_release.rst`). The fourth survivor of release 1.0, in lookup, is caught by `test=fill` now.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, plus OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `tclsh` and GNU make. `make model` also needs rumur and cpp (Debian packages `rumur` and `cpp`), and the own checks use `openroad`, `iverilog` and `klayout`.

## Test command

```
make check
```

This is what CI runs (`.ci/run` installs the packages and calls it): the unit tests, `signoff run signoff/pfc.toml --only lock,design,bench,mutants,coverage`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check with its failing case, and the chain reorder check (`make check-restitch`: the clock stage's reorder run on the placed database, every functional pin's driver compared) with its failing case. It ends with a line of passed and failed steps. For commit ff9fb31 it passed all eight steps in 32 min 48 s with `THREADS=4` from a clean clone with an empty HOME, beside a scratch hold ECO build on 14 threads. Commit 1d09fbb and the record commits after it change only `flow/eco_hold.tcl`, which CI does not run, and documents. For commit a2e5f9d it passed all eight steps in 32 min 38 s with `THREADS=4` from a clean clone with an empty HOME, beside that commit's full run (its synthesis and clock stage). For commit 7dab5a3 it passed all eight steps in 31 min 14 s with `THREADS=4` from a clean clone with an empty HOME, with no other run beside it (placement 21 minutes, the sign-off steps 25), so CI is now over the 20 minutes of earlier commits. For commit a0a95d2 (release 1.2) it passed all eight steps in 34 min 2 s with `THREADS=4` from a clean clone with an empty HOME. It ran beside the release's ECO stages, whose hold ECO routed on every thread, and the flow through placement took 25 minutes of that. For commit e055b2d it passed all eight steps in 19 min 32 s with `THREADS=4` from a clean clone with an empty HOME, beside another run's clock stage. For commit 567c1c7 (release 1.1) it passed all eight steps in 20 min 11 s with `THREADS=4` from a clean clone with an empty HOME, beside the release's sign-off run and another run's global route on the same machine; for fd8d3da (release 1.0) it took 20 min 47 s.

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
