Make signoff with the budgeted clock trees
==========================================

Commit 507f305 was cloned into an empty folder and built with
``make signoff THREADS=14``: synthesis, floorplan, placement with the scan
swap and stitch, the clock stage with its skew step and hold sessions,
global and detailed routing, the Vt-swap ECO stage, the hold ECO stage, the
final report and GDS, then ``signoff run signoff/pfc.toml --record`` and
``make metrics``. Nothing was restored from an earlier run. The RTL is that
of f0ea674 (the frozen RTL), the core the frozen 230.0 x 153.36 um outline.
The same commit had been built once before to the end of the hold ECO stage
and was stopped there by a machine restart; every figure that both runs
reached was the same.

Stages
------

Wall-clock times on 14 threads (the ECO stage and the hold ECO's planning
sessions pin 4), with one-thread trials beside detailed routing and a second
full run beside it from the hold ECO stage on; 2 h 7 min from the clone to
the end of the own checks.

=============================  =========  ==========================================================
stage                          time       result
=============================  =========  ==========================================================
synthesis                      2          65,826 cells
floorplan                      1          14,935 flops swapped to scan flops, 264 clock gates take scan_en
placement                      6          eight chains stitched (6 x 2,110, 2,106, 577, 1,702)
clock stage                    8          1,068 gate clones, skew step, 7,169 hold buffers, see below
hold sessions                  6          func FF 9,448 buffers, func SS none, shift FF 4,163, shift SS none
global route and repair        10         no overflow, 907,497 um, 654 buffers for slew, setup repaired
detailed route                 31         0 markers after the 5th iteration, peak 33.2 GB
ECO (Vt swaps)                 5          no swap needed: func SS setup +9.8 ps, 0 slew or cap violations
hold ECO                       26         12 delay cells, 549 nets routed again, 0 markers
final report and GDS           4          GDS of 234.32 x 157.68 um
sign-off                       20         SIGNOFF FAIL, see below
own checks                     9          see below
=============================  =========  ==========================================================

Clock stage
-----------

The 14 SRAM clock pins were taken off the tree, 1,068 clock gate clones were
added, and after the tree was built 80 tree buffers whose loads spread over
more than 40 um were moved to the centroid of their loads. The chains were
reordered by clock group (14,849 flops moved). The leaf skew step then moved
leaf units towards each domain's median latency at SS with placement
parasitics::

    [INFO FLW-0950] core_clk: median 357.5 ps at slow, 4217 leaf units, 380 moved
    [INFO FLW-0950] core_clk: median 357.5 ps at slow, 4135 leaf units, 158 moved
    [INFO FLW-0951] core_clk: 538 leaf units moved, 12 taken back for slew
    [INFO FLW-0951] lnk_clk: 68 leaf units moved, 6 taken back for slew
    [INFO FLW-0951] ctl_clk: 8 leaf units moved, 2 taken back for slew
    [INFO FLW-0953] 5 clock drivers over 65 ps of slew at SS, 5 upsized
    [INFO FLW-0953] 1 clock drivers over 65 ps of slew at SS, 1 upsized
    [INFO FLW-0946] 0 SRAM taps moved, 0 of them behind a BUFx4

The medians were lnk 311.0 ps and ctl 380.6 ps. The north FIFO SRAMs' write
taps hang 22.0 to 33.4 um from their leaf drivers (``FLW-0935``), the other
taps 4.1 to 15.7 um. Repair with the SDC read again put in 7,169 hold
buffers at both corners (to +10.0 ps). The hold sessions, one mode and one
corner each, then found::

    func FF    worst -29.9 ps, repaired to +17.4 ps with 9,448 hold buffers
    func SS    worst +11.1 ps, nothing to repair
    shift FF   worst -99.7 ps, repaired to +20.0 ps with 4,163 hold buffers
    shift SS   worst +32.9 ps, nothing to repair

The fast sessions repaired to twice the flow's margin (20 ps). The func FF
session's 9,448 buffers are what took the hold-buffer share over its limit
(see below and ``hold_margin_trial.rst``).

Routing and ECO stages
----------------------

Global routing overflowed nowhere (M2 49.4%, M3 45.1%, M4 36.1%, M5 18.1%,
M6 18.4%, M7 5.7% of resources). Repair buffered 362 nets for slew (654
buffers) and repaired 683 setup endpoints with 24 buffers and 306 resized
cells (230 of them Vt swaps), and found no hold violation. Detailed routing
went from 32,932 markers after the first iteration to 5,427, 4,159, 217, 14
and 0, with 744,089 um of wire and 1,015,036 vias. The M4 marker at the SPP
pattern SRAM's corner of the two earlier runs is gone.

The ECO stage found setup at SS +9.8 ps in func with no slew or capacitance
violation, so it swapped nothing. Hold at FF stood at -5.4 ps on 3
``u_csr.counter`` endpoints. The hold ECO stage planned 12 endpoints (func
FF 8, all ``u_csr.counter``, and shift FF 4), inserted 12 delay cells
(0.729 um2), routed the 24 split nets and the nets of the 298 cells beside
them again (549 nets; markers 1,359, 114, 66, 6, 6, 0) and ended with::

    func FF    setup +269.7 ps   hold +2.6 ps
    func SS    setup +9.7 ps     hold +23.6 ps
    shift FF   setup +1,097.2    hold +3.6 ps
    shift SS   setup +1,046.2    hold +19.1 ps

Sign-off run
------------

``signoff run signoff/pfc.toml -j 14 --record`` (signoff 1.6d) with the
configuration of commit 507f305, 20 minutes::

    SIGNOFF FAIL pfc (not signed off): 18 passed; failed: gatesim, equiv, rtl,
    routing, power, ir, slack, electrical; open: clocks; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

Each of the eight checks marked failed passed every item of its own and
failed only on its row in ``signoff/pending``, which still described run
full-8e54645 (``nothing fails under the pending row pfc:equiv: remove the
row``). Those rows were removed in cbfc3ea. The lock check was not
applicable because the clone's folder had no locked limits beside it.

==========  ===========================================================================
check       result
==========  ===========================================================================
equiv       the final netlist equals the synthesized one (items pass)
rtl         equal to the RTL; 9 of 47,646 compare points rest on 20,000 random
            cycles, as the tool notes
gatesim     every test passes on the final netlist
power       87.0 mW at TT on the workload (internal 58.3, switching 10.3 mW)
ir          VSS 1.92%, VDD 1.83% (13.4 and 12.8 mV, at the north FIFO bank 7
            SRAM) against 3%
slack       setup func +9.7 ps at SS, +192.0 at TT, +269.7 at FF; shift over
            +1,046 ps. Hold func +23.6 ps at SS, +12.7 at TT, +2.6 at FF
            (``u_csr.ev_pair`` to ``u_csr.counter``); shift +19.1 at SS, +10.3
            at TT, +3.6 at FF (``mc_rsp_data`` into ``u_return.pin_data``);
            output hold +31.5 ps at FF and above
electrical  no pin over the 320 ps slew limit (worst 305.9 ps at SS) or over
            capacitance; every port meets a buffer
routing     0 violations, 0 opens, 0 shorts, no net above M7; 744,100 um
clocks      open: clock pin slew 63.5 ps at TT against 60 on 2 of 14,936 pins
            (``dm_orphan[12]``, ``dm_attached[12]``); port register skew met in
            every domain (core 48.8 ps at SS against 58.8, ctl 50.6 against
            117.6, lnk 34.3 against 100)
passed      design, bench, coverage, mutants, size, structure, crossings,
            placement, macros, grid, corners, parasitics, sdc, constrained,
            exceptions, goals, drc (on 77 of the die's 384 windows, no marker
            outside the 17 rules that stock blocks break too, whose 57,680
            markers are not judged), lvs (every pin on its net)
==========  ===========================================================================

The workload's prefetch figures, on the RTL: accuracy 0.675, coverage
0.387, stream coverage 0.48, 405 useful prefetches, degree 8, best offset 3.
``runs/signoff.csv`` was written by this run's ``--record`` and is replaced by
the release run's.

The two slow clock pins are a pair of core registers at about (56, 32) um on
the leaf net ``clknet_leaf_257_core_ck``, whose BUFx8 driver stands at
(96.8, 15.7) um beside the two clock gate clones that it also drives, so
their wire runs 45 to 57 um. The clock stage judged the pins at SS with
placement parasitics and clock wires at M5's resistance, and put both under
45 ps, below the 60 ps of the skew step's take-back and the 65 ps of the
weak-driver upsizing; the routed wire on the lower layers gives 63.5 ps at TT.

Own checks
----------

``make metrics`` ran after sign-off (``make`` ended with an error, from the
hold-buffer share):

- four-state runs: no unknown sample on the RTL or the synthesized netlist,
  805 of 805 reads and 8 of 8 AXI reads answered;
- scan shift through the routed netlist: all 14,935 flops described, no
  wrong bit in any of the eight chains;
- SRAM tap lead: every tap within 40 ps at SS (largest lead 16.4 ps, north
  FIFO bank 7 read clock);
- utilization 56.0% at the start and 67.6% of the core at the end; SLVT
  11.09% of the synthesized and 8.31% of the final cells;
- hold buffers 11.29% of standard-cell area (20,792 buffers, 1,515.6 um2),
  over the 10% limit.

Skew and insertion delay with the extracted layout:

=========  ===========  =============  ===========  =============  ===========  =============
clock      skew SS      insertion SS   skew TT      insertion TT   skew FF      insertion FF
=========  ===========  =============  ===========  =============  ===========  =============
core_clk   96.4 ps      368.9 ps       81.7 ps      295.5 ps       73.8 ps      255.7 ps
ctl_clk    93.9 ps      413.6 ps       75.5 ps      316.5 ps       65.0 ps      263.4 ps
lnk_clk    75.6 ps      309.8 ps       59.9 ps      241.6 ps       53.1 ps      205.3 ps
tst_clk    165.0 ps     395.7 ps       134.6 ps     314.6 ps       119.3 ps     270.5 ps
=========  ===========  =============  ===========  =============  ===========  =============

Macro clock pins: core 45.1 ps of skew at SS, lnk 25.7 ps; tst_clk's macro
pins 140.8 ps. The limits are 80 ps of skew and 350 ps of insertion (420 ps
on ctl_clk); tst_clk reaches its registers through all three trees.

Against run full-8e54645: core skew at SS from 188 to 96.4 ps, insertion
from 512 to 368.9 ps, ctl from 500 to 413.6 ps (now met), lnk skew from
151 to 75.6 ps (now met); clock pin slew from 148.9 ps on 36 pins to 63.5
ps on 2; port register skew met; hold met at every corner in both modes;
the functional fault, the slew net and the router marker are gone.
