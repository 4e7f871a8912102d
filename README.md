# Hilversum-PFC

Hilversum-PFC is the device-side prefetch and request-tracking slice of a CXL Type 3 memory expander. It sits between the CXL.mem transaction layer (north, `lnk_clk`, 500 MHz) and the memory controller (south, `core_clk`, 850 MHz). Reads hit a 16 KiB prefetch buffer, attach to an in-flight prefetch or demand read, or go to the controller. A best-offset and a signature-path prefetcher propose lines, and a SARSA tuner sets the prefetch degree every 512 demand reads. The block is one flat level, `pfc`, in ASAP7 with 14 SRAM macros, following "CAPO: Enhancing CXL-based Memory Expanders with Adaptive Prefetching" (sections 4.2 and 4.3) in fixed point.

![pfc standard cells by unit, run full-fd8d3da](runs/pfc_units.png)

The picture shows the final database of run `full-fd8d3da` with every standard cell coloured by its unit and the 14 macros outlined and named, drawn by `make pictures RUN=full-fd8d3da` (`scripts/unit_dump.tcl`, `scripts/unit_png.py`). A cell whose name begins with a unit instance (`u_track.`) takes that unit's colour, and every other cell takes the unit most common among its nearest named cells, counted in steps through signal nets of up to 40 pins. The response-FIFO row stands along the north edge, the tag SRAM west of the two line SRAMs in the centre, and the SPP tables and Q-table on the east edge. The three clock trees of the same run, with their buffers, clock gates and root muxes, are in `runs/pfc_clocks.png`.

**Release 1.0: commit fd8d3da, not signed off.** Release 1.0 is commit fd8d3da. Its runs of record are `make signoff THREADS=14` (run `full-fd8d3da`, 2 h 11 min to the end of sign-off on 14 threads) and `make handoff` from a clean clone of exactly that commit; later commits change only records and documents. Sign-off ended `SIGNOFF OPEN` (not signed off): 27 checks passed and one is open, `clocks`: clock pin slew is 63.5 ps at TT against 60 on 2 of 14,936 register pins, which hang on one leaf net 45 to 57 um from its driver. Every other check passes: setup and hold in both modes at SS, TT and FF, equivalence with the synthesized netlist and the RTL, the gate-level runs, power (87.0 mW), IR drop (1.92%), slew and capacitance, routing with no marker, DRC and LVS. The hand-off check of the release failed on one of its four views (func SS, model up to 15.7 ps optimistic at the north ports); views rebuilt from the same database by the later hand-off scripts pass all four (`runs/handoff_reference.rst`). Of the project's own targets, register skew on `core_clk` (96.4 ps at SS) and `ctl_clk` (93.9 ps), core insertion delay (368.9 ps against 350) and the hold-buffer share (11.29% against 10%) are missed. Each miss stands in `signoff/pending` with its cause, after three clock structures and two hold-repair margins were built in full (`runs/`); the block is therefore released as not signed off.

**RTL freeze.** The RTL is frozen at commit f0ea674. From its synthesis the standard cells take 9,318 um2 and the macros 10,429 um2, so a starting utilization of 56% gives a core of 230.0 x 153.36 um (3:2, rows of 0.27 um) and a die of 234.32 x 157.68 um, 36,948 um2 ("Hilversum-PFC specification", section Core area). An RTL change now needs a reason from a report, a review or a failing test.

## Targets and measured results

Every figure is from run `full-fd8d3da` (commit fd8d3da, the release) unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, both modes, SS, TT and FF | met at 850 MHz | func +9.7 ps at SS, +192.0 ps at TT, +269.7 ps at FF; shift over +1,046 ps | full-fd8d3da, fd8d3da |
| hold, both modes, SS, TT and FF | met | func +23.6 ps at SS, +12.7 ps at TT, +2.6 ps at FF; shift +19.1, +10.3, +3.6 ps; output hold +31.5 ps at FF and above | full-fd8d3da, fd8d3da |
| equivalence, final netlist | equal to synthesis and RTL | equal to both (9 of 47,646 RTL compare points rest on 20,000 random cycles) | full-fd8d3da, fd8d3da |
| gate-level runs | pass | every test passes on the final netlist | full-fd8d3da, fd8d3da |
| DRC and LVS | no class of error beyond a stock block's | DRC: no marker outside the 17 rules that stock blocks break too (77 of 384 windows); LVS: every pin on its net | full-fd8d3da, fd8d3da |
| power | (workload run) | 87.0 mW at TT on the workload (estimate: typical-only macro views) | full-fd8d3da, fd8d3da |
| IR drop | 3% per rail | VSS 1.92%, VDD 1.83% (static) | full-fd8d3da, fd8d3da |
| response rate, `bench_rsp_gbps` | at least 32.0 GB/s | 32.00 (workload), 32.00 (all-miss at the 40 ns round trip), on the RTL | full-fd8d3da, fd8d3da |
| prefetch effectiveness | (sustained run, against the model) | accuracy 0.675, coverage 0.387, 405 useful prefetches, degree 8; best offset 3 | full-fd8d3da, fd8d3da |
| tracking depth | 24 to 32, nearest 50,000 cells | 24 (all-miss rate at 16 entries: 23.87 GB/s) | runs/synth_depth.rst, 5aa661c |
| cells | about 50,000 | 65,826 after synthesis, 60,699 without buffers and ties (14,936 registers); 93,350 at the end (20,792 of them hold buffers) | full-fd8d3da, fd8d3da |
| outline | 3:2 at 56% starting utilization | core 229.986 x 153.36 um, die 234.32 x 157.68 um (36,947.6 um2), 56.0% at the start, 67.6% at the end | full-fd8d3da, fd8d3da |
| SLVT share | at most 35% of cells | 11.09% synthesized, 8.31% final | full-fd8d3da, fd8d3da |
| hold-buffer share | under 10% of cell area | **11.29%** (20,792 buffers, 1,515.6 um2); 5.94% at the clock stage with half the fast-corner margin, whose hold ECO then did not route (run full-bb23f72) | full-fd8d3da, fd8d3da |
| clock skew | 80 ps per domain | **core 96.4**, **ctl 93.9**, lnk 75.6 ps at SS; core 81.7, ctl 75.5, lnk 59.9 ps at TT (routed, SPEF); tst_clk 165.0 ps across the three trees | full-fd8d3da, fd8d3da |
| port register skew | core 58.8, ctl 117.6, lnk 100 ps | core 48.8, ctl 50.6, lnk 34.3 ps at SS | full-fd8d3da, fd8d3da |
| insertion delay | 350 ps (420 ps on ctl_clk) | **core 368.9**, ctl 413.6, lnk 309.8 ps at SS | full-fd8d3da, fd8d3da |
| clock pin slew | 60 ps at TT | **63.5 ps** on 2 of 14,936 pins (`dm_orphan[12]`, `dm_attached[12]`) | full-fd8d3da, fd8d3da |
| SRAM tap lead (DR-7) | at most 40 ps at SS | all 14 met, largest lead 16.4 ps (north FIFO bank 7 read clock) | full-fd8d3da, fd8d3da |
| routing | M1 to M7 signals, M8 and M9 power, no violation | no global-route overflow, 744,100 um of wire, 0 router markers | full-fd8d3da, fd8d3da |
| electrical | slew at most 320 ps | no pin over (worst 305.9 ps at SS) | full-fd8d3da, fd8d3da |
| scan | full scan, 8 chains | 14,935 of 14,936 flops (the divider flop is left out), all 8 chains shift on the routed netlist | full-fd8d3da, fd8d3da |
| four-state run after reset (DR-6) | no unknown control output | 0 unknown samples on RTL and synthesized netlist | full-fd8d3da, fd8d3da |
| coverage | 90% of lines and branches | 99.3% lines, 97.0% branches | full-fd8d3da, fd8d3da |
| mutants | 85% (main), 70% (control) | 93% (28 of 30), 90% (18 of 20); 4 survivors listed by signoff, in the tuner and lookup | full-fd8d3da, fd8d3da |
| hand-off views | models within tolerance of the block | **func SS view fails**: 356 of 2,572 port slacks over the +12 ps window (model up to 15.7 ps optimistic, north ports); func FF, shift SS and FF pass; LEF equals GDS | full-fd8d3da, fd8d3da |
| buffer-hit latency | at most 7 core cycles | 5 cycles to the response-FIFO push, 6 to the macro write (by design, not measured at the ports) | |
| tracking protocol models | no error, no deadlock | both pass (2,183,998 and 1,017,837 states) | make model, a1ce7d5 |

Bold figures miss their target. Run names are explained in `runs/README.rst`, and the release run's record is `runs/full_fd8d3da.rst`. Every figure above comes from a run of the commit named.

## What is closed and what is open

Closed in release 1.0:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Murphi models of the tracking protocol and the Python reference models (`model/`).
- The whole RTL at full size with all 14 macros (`rtl/`, own macro models in `sram/`), frozen at f0ea674.
- The self-checking testbench with its runs, unit benches, coverage and mutants (all in CI).
- Constraints for `func` and `shift`, the sign-off configuration, and the flow from synthesis to GDS in `make signoff`: scan swap and stitch, clock gate cloning, three budgeted clock trees with SRAM taps and a leaf skew step, scan chains reordered by clock net, timing repair, hold sessions by mode and corner, routing, fill, a setup ECO by Vt swaps and a hold ECO by delay cells on the routed block, and GDS.
- Hand-off views from the final database (`make handoff`) and their check (`make check-handoff`).
- Every sign-off check but `clocks`, on run `full-fd8d3da`: 27 passed, `clocks` open on clock pin slew alone.

Open (figures and causes in `signoff/pending` and `runs/full_507f305.rst`):
- Clock pin slew on two core registers, `dm_orphan[12]` and `dm_attached[12]`, 63.5 ps at TT against 60: they hang on the leaf net `clknet_leaf_257_core_ck` 45 to 57 um from its BUFx8 driver. The clock stage estimates clock pin slew at SS with placement parasitics and M5 wire, and put them under 45 ps; the routed lower-layer wire gives 63.5 ps. This is the one item that keeps `signoff` from passing.
- Register skew on `core_clk` (96.4 ps at SS) and `ctl_clk` (93.9 ps) against 80, and core insertion delay (368.9 ps against 350). The leaf skew step judges latencies with placement parasitics and moves a unit at most 30 um.
- Hold-buffer share 11.29% against 10%: the fast-corner hold sessions repair to twice the flow's margin. At the flow's margin the share fell to 5.94%, but the hold ECO stage's incremental route could not close the 79 endpoints that routing then left (`runs/hold_margin_trial.rst`).
- tst_clk's register skew (165.0 ps at SS) in shift mode, where it drives all three trees; shift timing is met with over 1 ns of setup slack and positive hold.
- Four mutants survived the release bench (signoff's list). The one in lookup, the tag SRAM's write enable in the fill wait, switches off the fill starvation guard, and `test=fill` now catches it with a fill amid a stream of writes to its set. The three in the tuner change no output, so no test can catch them, and they stay in signoff's count because its proof of no change does not finish on them. The `STEP_GAMMA` and `STEP_OLD` mutants load `gamma_q` and `q_old` in other steps of the same window-end program, but the registers that feed them are written only before step 9 or at step 41, so the values read at steps 37 and 40 are unchanged. Bit 13 of the TD error does not take part in its sign test, which is bit 19 alone. Signoff's mutant check has not been run again since (`runs/mutants_release.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, plus OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `tclsh` and GNU make. `make model` also needs rumur and cpp (Debian packages `rumur` and `cpp`), and the own checks use `openroad`, `iverilog` and `klayout`.

## Test command

```
make check
```

This is what CI runs (`.ci/run` installs the packages and calls it): the unit tests, `signoff run signoff/pfc.toml --only lock,design,bench,mutants,coverage`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check with its failing case, and the chain reorder check (`make check-restitch`: the clock stage's reorder run on the placed database, every functional pin's driver compared) with its failing case. It ends with a line of passed and failed steps. For commit fd8d3da (release 1.0) it passed all eight steps in 20 min 47 s with `THREADS=4` from a clean clone with an empty HOME, beside the release run's clock and global-route stages on the same machine; for 507f305 it took 32 min 36 s beside a full run's routing.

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
