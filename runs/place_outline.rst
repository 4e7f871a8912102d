First placements and the outline
================================

Run 2 placed the block on the planned 216 x 144 um core, and run 3 on a core
derived from the first synthesis. Both ran synthesis through detailed
placement with 8 threads, the scan swap and stitch, timing-driven global
placement and repair. Timing is at SS with ideal clocks and placement
parasitics, with 5% OCV, 10% on the macros and the specified uncertainties.

Run 2
-----

The planned outline was too small for the synthesized design. The floorplan
report gave::

    Design area 21119 um^2 68% utilization.

Utilization after placement was 67.4% (10,537 um2 of cells and 10,429 um2 of
macros over 31,085 um2). Setup met (+15 ps on core_clk), hold at FF missed by
10.8 ps with ideal clocks, and 1.8% of the placer's tiles overflowed.

The run also found two faults of the flow. Repair buffers had no supply
connection after detailed placement::

    [WARNING FLW-0910] place10788/VDD has no supply net
    [ERROR FLW-0911] 9190 supply pins are unconnected

because the flow connects supplies only at its final report. The hook after
detailed placement now runs ``global_connect`` before it checks. The floorplan
check first failed every scan chain because repair buffers sit on the scan
nets, and it now follows a chain through buffers and inverters.

Run 3
-----

The outline is derived from synthesis: 9,470 um2 of cells and 10,430 um2 of
macros is 19,900 um2, which is 35,536 um2 at 56%, a 3:2 core of 230.9 x 153.9
um. ``PFC_CORE_WIDTH`` is 231 and the height follows at whole rows. The RTL
between the runs changed in the lookup, tracking and return units.

Placed utilization was 59.7% with taps. The floorplan check passed, and
``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions, constrained and sdc. The core clock missed by 61 ps::

    trk_set[1]$_DFF_P_/QN  ->  u_sched.count[3]$_SDFFE_PN0P_/D   slack -61

The TRK set index selected the set's valid and PLRU bits out of 64 sets
(370 ps of buffering), then the match and the enqueue decision ran into the
demand queue. The fix is in the RTL: see the next record.

===  ===========  =====  ======  =========  ==========  =========  ==============
run  outline      util   cells   WNS (ps)   TNS (ps)    hold (ps)  GP overflow
===  ===========  =====  ======  =========  ==========  =========  ==============
2    216 x 144    67.4%  67,075  +15        0           -10.8      1.8% of tiles
3    231 x 154    59.7%  67,588  -61.3      -2,313      -9.3       1.4% of tiles
===  ===========  =====  ======  =========  ==========  =========  ==============

Not checked in these runs: global and detailed routing, the clock tree and
every check that needs them.
