# Hilversum-PFC

Hilversum-PFC is the device-side prefetch and request-tracking slice of a CXL Type 3 memory expander. It sits between the CXL.mem transaction layer (north, `lnk_clk`, 500 MHz) and the memory controller (south, `core_clk`, 850 MHz). Reads hit a 16 KiB prefetch buffer, attach to an in-flight prefetch or demand read, or go to the controller. A best-offset and a signature-path prefetcher propose lines, and a SARSA tuner sets the prefetch degree every 512 demand reads. The block is one flat level, `pfc`, in ASAP7 with 14 SRAM macros, following "CAPO: Enhancing CXL-based Memory Expanders with Adaptive Prefetching" (sections 4.2 and 4.3) in fixed point.

![pfc standard cells by unit, run full-8e54645](runs/pfc_units.png)

The picture shows the final database of run `full-8e54645` with every standard cell coloured by its unit and the 14 macros outlined and named, drawn by `make pictures RUN=full-8e54645` (`scripts/unit_dump.tcl`, `scripts/unit_png.py`). A cell whose name begins with a unit instance (`u_track.`) takes that unit's colour, and every other cell takes the unit most common among its nearest named cells, counted in steps through signal nets of up to 40 pins. The response-FIFO row stands along the north edge, the tag SRAM west of the two line SRAMs in the centre, and the SPP tables and Q-table on the east edge. The three clock trees of the same run, with their buffers, clock gates and root muxes, are in `runs/pfc_clocks.png`.

**Status: not signed off.** `make signoff` has run once from a clean checkout (run `full-8e54645`, commit 8e54645, 3 h 50 min on 14 threads, 1 h 31 min of it in detailed routing). It ended `SIGNOFF FAIL` with 18 checks passed. Setup is met in both modes at every corner, DRC and LVS are clean, and all eight chains shift. The final netlist is functionally wrong on the request CDC's read side: the chain reorder of the clock stage rewired a repair buffer on a chain's last flop, so equivalence, the RTL comparison and the gate-level runs fail, and power and IR drop could not be measured. Commit ff8a6ba fixes the reorder and checks it in CI, but no full run has taken the fix yet. Also open: hold in shift mode (-27 ps at FF, 16 endpoints) and in func mode (-1.4 ps at FF, 3 endpoints), core port skew and clock pin slew, slew on one net, one router marker, and the own skew and insertion targets (`signoff/pending`, `runs/full_8e54645.rst`).

**RTL freeze.** The RTL is frozen at commit f0ea674. From its synthesis the standard cells take 9,318 um2 and the macros 10,429 um2, so a starting utilization of 56% gives a core of 230.0 x 153.36 um (3:2, rows of 0.27 um) and a die of 234.32 x 157.68 um, 36,948 um2 ("Hilversum-PFC specification", section Core area). An RTL change now needs a reason from a report, a review or a failing test.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, both modes, SS, TT and FF | met at 850 MHz | func +5.9 ps at SS, +213.6 ps at TT, +284.1 ps at FF; shift over +968 ps | full-8e54645, 8e54645 |
| hold, both modes, SS, TT and FF | met | func +0.8 ps at SS, +0.6 ps at TT, -1.4 ps at FF (3 endpoints); shift +9.7 ps at SS, -4.8 ps at TT, -27.2 ps at FF (16 endpoints, `mc_rsp_data` into `u_return.pin_data`); shift output hold -2.8 ps at FF | full-8e54645, 8e54645 |
| equivalence, final netlist | equal to synthesis and RTL | fails: 72 registers differ from synthesis, 79 from the RTL, all on the request CDC's read side (chain reorder fault, fixed in ff8a6ba, not yet run) | full-8e54645, 8e54645 |
| DRC and LVS | no class of error beyond a stock block's | DRC: no marker outside the stock rules; LVS: every pin on its net | full-8e54645, 8e54645 |
| power | (workload run) | not measured: the workload fails on the final netlist; 83.1 mW at TT on the earlier GDS of full-07751bd (estimate from typical views) | full-8e54645, 8e54645 |
| response rate, `bench_rsp_gbps` | at least 32.0 GB/s | 32.00 (workload), 32.00 (all-miss at the 40 ns round trip), on the RTL | full-8e54645, 8e54645 |
| tracking depth | 24 to 32, nearest 50,000 cells | 24 (all-miss rate at 16 entries: 23.87 GB/s) | runs/synth_depth.rst, 5aa661c |
| cells | about 50,000 | 65,826 after synthesis, 60,699 without buffers and ties (14,936 registers); 79,238 placed at the end | full-8e54645, 8e54645 |
| outline | 3:2 at 56% starting utilization | core 229.986 x 153.36 um, die 234.32 x 157.68 um (36,947.6 um2), 56.0% at the start, 64.3% at the end | full-8e54645, 8e54645 |
| SLVT share | at most 35% of cells | 11.1% synthesized, 6.8% routed | full-8e54645, 8e54645 |
| hold-buffer share | under 10% of cell area | 5.49% (9,225 buffers, 672.5 um2, routed) | full-8e54645, 8e54645 |
| clock skew | 80 ps per domain | core 188, ctl 87, lnk 151 ps at SS; 153, 67, 110 ps at TT (routed, SPEF); core port registers 101.5 ps at SS against the specification's 58.8 | full-8e54645, 8e54645 |
| insertion delay | 350 ps (420 ps on ctl_clk) | core 512, ctl 500, lnk 382 ps at SS; 390, 366, 282 ps at TT | full-8e54645, 8e54645 |
| clock pin slew | 60 ps at TT | 148.9 ps (36 of 14,936 pins, gated leaves) | full-8e54645, 8e54645 |
| SRAM tap lead (DR-7) | at most 40 ps at SS | all 14 met, largest lead 20.0 ps (high line SRAM) | full-8e54645, 8e54645 |
| IR drop | 3% per rail | not measured: the workload fails on the final netlist; VSS 3.07% on the earlier GDS of full-07751bd | full-8e54645, 8e54645 |
| routing | M1 to M7 signals, M8 and M9 power, no violation | routed on M2 to M7, no global-route overflow, 731,207 um of wire, 1 router marker (M4 spacing at the SPP pattern SRAM's corner) | full-8e54645, 8e54645 |
| electrical | slew at most 320 ps | 11 pins over at SS, 26 at FF, all on one net (worst 351 ps) | full-8e54645, 8e54645 |
| scan | full scan, 8 chains | 14,935 of 14,936 flops (the divider flop is left out), all 8 chains shift on the routed netlist | full-8e54645, 8e54645 |
| four-state run after reset (DR-6) | no unknown control output | 0 unknown samples on RTL and synthesized netlist | full-8e54645, 8e54645 |
| coverage | 90% of lines and branches | 99.3% lines, 97.0% branches | full-8e54645, 8e54645 |
| mutants | 85% (main), 70% (control) | 93% (28 of 30), 90% (18 of 20) | full-8e54645, 8e54645 |
| buffer-hit latency | at most 7 core cycles | 5 cycles to the response-FIFO push, 6 to the macro write (by design, not measured at the ports) | |
| tracking protocol models | no error, no deadlock | both pass (2,183,998 and 1,017,837 states) | make model, a1ce7d5 |

Run names are explained in `runs/README.rst`. Every figure above comes from a run of the commit named; "not measured" means the check has not run.

## What is closed and what is open

Closed in this state:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Murphi models of the tracking protocol and the Python reference models (`model/`).
- The whole RTL at full size with all 14 macros (`rtl/`, own macro models in `sram/`), frozen at f0ea674.
- The self-checking testbench with 12 runs, unit benches, coverage and mutants (all in CI).
- Constraints for `func` and `shift`, the sign-off configuration, and the flow from synthesis to GDS in `make signoff`: scan swap and stitch, clock gate cloning, three clock trees with SRAM taps, scan chains reordered by clock net, timing repair, hold sessions by mode and corner, routing, fill, a setup ECO by Vt swaps on the routed block, and GDS.
- Setup in both modes at every corner, DRC, LVS, the scan shift through all eight chains, the SRAM tap lead and the SLVT and hold-buffer shares, on run `full-8e54645`.

Open (figures and causes in `signoff/pending` and `runs/full_8e54645.rst`):
- The final netlist of run `full-8e54645` differs from synthesis on the request CDC's read side, because the chain reorder moved a repair buffer that also drove functional logic. The reorder is fixed and checked in CI (`make check-restitch`), and the clock-stage database built with the fix passes signoff's equivalence check; the block must be routed and signed off again from there; until then equivalence, the gate-level runs, power and IR drop stand failed or unmeasured.
- Hold in shift mode at FF (-27 ps on 16 `mc_rsp_data` inputs into `u_return.pin_data`) and core port skew (101.5 ps): those registers sit behind a clock gate clone that is 87 ps slow at FF. Func hold -1.4 ps at FF on 3 endpoints. The ECO stage swaps Vt only and adds no hold buffer.
- Clock skew and insertion delay over the own targets in every domain (core 188 ps and 512 ps at SS), and clock pin slew on gated leaves (148.9 ps at TT).
- Slew over 320 ps on one net (`net12211`, one BUFx6f driving loads across 110 um of the south edge).
- One router marker (M4 spacing between `u_tuner.ram_rdata[0]` and the SPP pattern SRAM's top-left corner), in both full runs.
- IR drop, last measured at 3.07% on VSS on the GDS of `full-07751bd`, before the M8 and M9 straps went to half the pitch.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, plus OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `tclsh` and GNU make. `make model` also needs rumur and cpp (Debian packages `rumur` and `cpp`), and the own checks use `openroad`, `iverilog` and `klayout`.

## Test command

```
make check
```

This is what CI runs (`.ci/run` installs the packages and calls it): the unit tests, `signoff run signoff/pfc.toml --only lock,design,bench,mutants,coverage`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check with its failing case, and the chain reorder check (`make check-restitch`: the clock stage's reorder run on the placed database, every functional pin's driver compared) with its failing case. It ends with a line of passed and failed steps. For commit ff8a6ba, the last one that changes the flow or the checks, it passed all eight steps in 43 minutes on 8 threads from a clean clone with an empty HOME, while the clock stage was being rebuilt on the same machine.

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
