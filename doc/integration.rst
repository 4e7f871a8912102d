===============================
Hilversum-PFC integration notes
===============================

``pfc`` is delivered as one hardened block in ASAP7. Its link ports are on the
north edge, its memory-controller ports on the south edge, and its AXI4-Lite,
clock, reset and scan ports on the west edge. Every north and south port is
registered next to its pin. These notes give what the chip top has to provide
and what it gets.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Frequency
     - Source at the top
   * - ``core_clk``
     - in
     - 850 MHz
     - fabric PLL
   * - ``lnk_clk``
     - in
     - 500 MHz
     - link PLL, asynchronous to ``core_clk``
   * - ``tst_clk``
     - in
     - 100 MHz
     - tester, scan shift only
   * - ``ctl_clk_o``
     - out
     - 425 MHz
     - ``core_clk`` divided by 2 inside the block

The AXI master must be clocked from ``ctl_clk_o``, because our AXI registers
run on the divided clock and the port budgets are given against it.
``ctl_clk_o`` is held low while the core is in reset, so the master sees no
edge then and must keep its state until the clock returns. In ``shift`` mode
``ctl_clk_o`` carries ``tst_clk``.

Insertion delay inside the block is at most 350 ps on ``core_clk`` and
``lnk_clk`` and 420 ps on ``ctl_clk``, which includes the divider. The Liberty
views carry these delays, so the top balances its own registers against them.

Resets
======

``core_rst_n``, ``ctl_rst_n`` and ``lnk_rst_n`` are active low and may change
at any time. Both edges are synchronized inside the block. Each must be held
low for at least 16 ``core_clk`` cycles (19 ns) with all clocks running,
because a reset that no clock samples has no effect. ``ctl_rst_n`` is sampled
on ``core_clk``, so a ctl reset given during a core reset takes effect when
the ctl clock restarts. What each reset does alone is given in the
Hilversum-PFC specification.

Memory controller
=================

The controller must follow three rules, because the block's ordering and
rate rest on them:

- It keeps requests to the same line in order.
- It is reset with ``core_rst_n``. A return for an id that the block sent
  before a core reset could otherwise reach a new read that has taken the
  same id.
- Its round trip under load, from the ``mc_req`` transfer to the ``mc_rsp``
  transfer, is at most 40 ns. The link rate of 32 GB/s on all-miss traffic is
  only met within that figure.

It returns each read exactly once with the id it was sent with, and returns
nothing for a write. Write data reaches the controller outside the block and
is paired with the write by ``mc_req_tag``.

Port budgets
============

North and south budgets count from the mean clock arrival at the block's
port registers. AXI budgets count from ``ctl_clk_o`` at its pin, because the
master runs on the forwarded clock. Inputs take the input budget and outputs
the output budget, whatever the signal's role, so ``lnk_req_ready`` is held to
1,000 ps and ``mc_req_ready`` to 530 / 40 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay, max / min
     - Output delay, max
   * - ``lnk_req_*``, ``lnk_rsp_*``
     - north
     - ``lnk_clk``
     - 900 / 50 ps
     - 1,000 ps
   * - ``mc_req_*``, ``mc_rsp_*``
     - south
     - ``core_clk``
     - 530 / 40 ps
     - 530 ps
   * - ``axi_*``
     - west
     - ``ctl_clk_o``
     - 1,060 / 0 ps
     - 1,060 ps
   * - ``scan_in``, ``scan_out`` (``shift`` only)
     - west
     - ``tst_clk``
     - 4,000 / 0 ps
     - 4,000 ps

In ``shift`` the functional ports take the scan budget too, so that no port
is left untimed. ``test_mode`` and ``scan_en`` are static in each mode and
are not timed. The reset ports enter only synchronizers, so they are bounded
by one core period like a crossing and have no hold check.

Scan and modes
==============

``func`` has ``test_mode`` and ``scan_en`` low. ``shift`` has both high, and
``tst_clk`` drives all three trees. There are eight chains on ``scan_in[7:0]``
and ``scan_out[7:0]``: six on the core tree, one on the ctl tree and one on
the link tree. Capture with ``test_mode`` high and ``scan_en`` low is not a
timed mode, so it must be pulsed at the shift rate or slower.

Hand-off views
==============

``make`` builds these views from a clean checkout and the installed tools:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with its macros
   * - LEF
     - abstract with pins, obstructions and the M9 supply pins
   * - Liberty
     - SS and FF timing models, each written in a session with one corner
       loaded and from an SDC without a driving cell on the clock ports
   * - netlist
     - the final Verilog netlist, with scan stitched
   * - SPEF
     - parasitics of the routed block, one file per corner
   * - SDC
     - one file per mode (``func``, ``shift``)

The SRAM macro views are typical only (0.7 V, 25 C) and carry a 10% derate in
our timing. Figures that rest on them, including the Liberty arcs through the
macros, are estimates.

IR drop
=======

The block's static IR drop limit is 3% of the supply per rail, from its M9
supply pins to the cell rails. The drops of the levels add, so the chip top
must keep its own drop, from the bumps to our M9 pins, within the chip's total
minus our 3%. The figure assumes 3.0 mW per 256x256 macro, 1.0 mW per other
single-port macro, 0.8 mW per two-clock macro and about 30 mW of logic, about
46 mW in all.
