# Hilversum-PFC

Hilversum-PFC is the device-side prefetch and request-tracking slice of a CXL Type 3 memory expander. It sits between the CXL.mem transaction layer (north, `lnk_clk`, 500 MHz) and the memory controller (south, `core_clk`, 850 MHz). Reads hit a 16 KiB prefetch buffer, attach to an in-flight prefetch or demand read, or go to the controller. A best-offset and a signature-path prefetcher propose lines, and a SARSA tuner sets the prefetch degree every 512 demand reads. The block is one flat level, `pfc`, in ASAP7 with 14 SRAM macros, following "CAPO: Enhancing CXL-based Memory Expanders with Adaptive Prefetching" (sections 4.2 and 4.3) in fixed point.

![Placed pfc block](runs/pfc_placed.png)

The picture shows the placed block of run `ci-5aa661c`: macros dark, other cells grey, flops coloured by unit (orange response FIFO, blue request FIFO, green lookup, red tracking, brown return path, pink scheduler, light blue tuner, dark grey best-offset, olive SPP, light orange CSR). The response-FIFO row stands along the north edge, the tag SRAM west of the two line SRAMs in the centre, and the SPP tables and Q-table on the east edge.

**Status: not signed off.** The RTL, the testbench and the flow through placement are in place. No clock tree, routing or GDS exists yet, so every sign-off check that needs them has not run.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, OCV 5% | met at 1,176 ps | -23.2 ps WNS, -254 ps TNS (placed, ideal clocks, placement parasitics; limit for this stage about -59 ps) | ci-5aa661c, 5aa661c |
| setup and hold, all modes, SS, TT and FF | met | not measured: no clock tree yet | |
| response rate, `bench_rsp_gbps` | at least 32.0 GB/s | 32.00 (workload), 32.00 (all-miss at the 40 ns round trip) | signoff bench, 5aa661c |
| tracking depth | 24 to 32, nearest 50,000 cells | 24 (all-miss rate at 16 entries: 23.87 GB/s) | runs/synth_depth.rst, 5aa661c |
| cells | about 50,000 (ceiling 100,000) | 66,333 after synthesis (14,911 flops, 266 clock gates) | ci-5aa661c, 5aa661c |
| outline | 3:2 at 56% starting utilization | core 231.0 x 153.9 um, 55.6% starting, 59.1% placed | ci-5aa661c, 5aa661c |
| SLVT share | at most 35% of cells | 10.8% (synthesized netlist) | ci-5aa661c, 5aa661c |
| hold-buffer share | under 10% of cell area | not measured: no hold repair yet | |
| clock skew | 80 ps per domain | not measured: no clock tree yet | |
| insertion delay | 350 ps (420 ps on ctl_clk) | not measured: no clock tree yet | |
| IR drop | 3% per rail | not measured: no routed database yet | |
| routing layers | M1 to M7 signals, M8 and M9 power | set in the flow, not routed yet | |
| buffer-hit latency | at most 7 core cycles | 5 cycles to the response-FIFO push, 6 to the macro write (by design, not measured at the ports) | |
| mutants | 85% (main), 70% (control) | 80% (24 of 30), 85% (17 of 20); listed in signoff/pending | signoff mutants, 5aa661c |
| tracking protocol models | no error, no deadlock | both pass (2,183,998 and 1,017,837 states) | make model, a1ce7d5 |

Run names are explained in `runs/README.rst`. Every figure above comes from a run of the commit named; "not measured" means the check has not run.

## What is closed and what is open

Closed in this state:
- Specification, interface, integration notes and the design-review table (`doc/`).
- Murphi models of the tracking protocol and the Python reference models (`model/`).
- The whole RTL at full size with all 14 macros (`rtl/`, own macro models in `sram/`).
- The self-checking testbench, 11 runs that pass on the RTL (`tb/pfc_tb.sv`), and unit benches (`tests/units/`).
- Constraints for `func` and `shift`, the sign-off configuration, and the flow through placement with scan swap and eight stitched chains.

Open, in the order we expect to work on them:
- Clock trees: SRAM clock taps, the divider on the core root, the wire model on M5. A trial with the stock tree builder gave 538 ps of core skew.
- Timing after the tree, hold repair at FF in both modes, routing, GDS and the full `signoff run`.
- Mutants: six survivors in the main draw (signoff/pending).
- Prefetch effectiveness at the link rate: in the workload run most candidates are cancelled by the demand reads they were meant to precede (152 prefetches sent, 268 candidates cancelled, 9 useful hits in 2,911 reads). The rate target is met without them.
- A request can still be accepted on `lnk_req` in the two to four link edges between `lnk_rst_n` falling and the synchronized reset, and is then dropped with the rest of the link state.
- Coverage and gate-level simulation have not run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, plus OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. `make model` also needs rumur (Debian package `rumur`), and the own checks use `openroad` and `iverilog`.

## Test command

```
make check
```

This is what CI runs (`.ci/run` installs the packages and calls it): the unit tests, `signoff run signoff/pfc.toml --only lock,design,bench,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check with its failing case. It ends with a line of passed and failed steps and took 42 minutes on 8 threads for commit 5aa661c.

Other targets: `make model` (Murphi, outside CI), `make units`, `make synth`, `make place`, `make metrics` (four-state run, scan shift, skew, insertion delay, cell mix), `make rate-depth16`.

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
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration, design review |
| `runs/` | run table and run records |
