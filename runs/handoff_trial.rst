Hand-off views on the routed database of full-8e54645
=====================================================

``make handoff`` and ``make check-handoff`` were run on the routed database of
run ``full-8e54645`` (its ``6_final.odb``, ``6_final.v``, ``6_final.gds`` and
``6_final.spef``, copied unchanged into a folder of their own and named by
``FLOW_RESULTS``), with the hand-off scripts of the working tree after commit
edaefb6. That database is not signed off (record "First make signoff from a
clean checkout"), so these views are a trial of the target, and the final
views will be built from the signed-off database by the same target. Sessions
ran three at a time on one thread each. The views took 9.4 minutes from an
empty folder, and a second run from another empty folder gave the same files.
The check took about 5 minutes, of which the four top sessions took 15
seconds, and ``make test-handoff`` about 20 seconds with the block's timing of
the check kept.

Views
-----

The LEF has the 234.32 x 157.68 um outline, 1,319 signal pins (west on M4 and
M6, north and south on M5 and M7), 21 ``VDD`` and 21 ``VSS`` straps on M9 as
pins, M1 to M7 obstructed over the outline and the 28 M8 straps. The SPEF of
both corners is the flow's extraction, because ASAP7's extraction rules hold
one RC corner and sign-off's own SS and FF extractions of this database are
the same file. Four models were written, one per mode and corner, each with
its minimum model beside it. OpenSTA reads every arc related to ``ctl_clk_o``
with the warning ``STA-1212 timing group from output port``.

The reference latencies that went into the hand-off constraints, in ps after
the clock at the block's pin, early / late:

==============  ==============  ==============
clock           SS              FF
==============  ==============  ==============
``core_clk``    348.4 / 401.9   206.7 / 237.4
``ctl_clk``     413.8 / 478.6   235.9 / 272.6
``lnk_clk``     262.1 / 305.4   157.9 / 183.8
``tst_clk``     359.9 / 414.4   212.9 / 243.7
``ctl_clk_o``   362.7 / 419.8   204.7 / 238.1
==============  ==============  ==============

From OpenSTA's model to the views
---------------------------------

The first models were OpenSTA's ``write_timing_model`` output from the flow's
func constraints without ``set_driving_cell``, at SS, read in a top with the
budgets counted from a reference latency measured in the model session. The
check then showed five faults, each fixed in the scripts:

- The AXI ports and chain 6 had no arc, and ``ctl_clk_o`` had only arcs from
  itself (``STA-1212 timing group from output port`` when read). OpenSTA
  writes an arc only for a clock defined on a port, and ``ctl_clk`` is
  defined on the divider. The model session now defines the ctl clock on the
  divider and ``ctl_clk_o`` together and moves the arcs by the forwarded
  clock's delay, and a second pass without a ctl clock gives the arc from
  ``core_clk`` to ``ctl_clk_o``. A source latency on the ctl clock, tried
  first for that move, was ignored by the model writer, and the AXI outputs
  then read 195 ps less setup and 225 ps more hold slack than in the block.
- Inputs read 30 to 66 ps more slack in the model than in the block. OpenSTA
  sets the timing derates aside while it writes a model, so its setup and
  hold margins carry none. The margins are now measured in the session with
  the derates in force and written into the check arcs.
- Outputs read 13 to 21 ps more hold slack in the model, since a model has
  only the late delay of each output. The minimum model now carries the early
  delay.
- Outputs read 55 to 66 ps less setup slack. The register that the flow's
  constraints take as the budgets' reference (``pf_addr[747]`` for
  ``core_clk`` at SS) is chosen on the block with its port drivers, and the
  session without them had chosen another, 57 ps earlier. The latencies now
  come from a session with the flow's constraints as they are, at the
  registers that those constraints chose, less the clock port's driver.
- The AXI inputs read up to 38 ps more setup slack and the AXI outputs up to
  32 ps more hold slack. The top credits the forwarded clock's whole latency
  as common to launch and capture, while the block credits only the part up
  to the divider, so the ctl arcs now count from the forwarded clock's late
  arrival where that is the pessimistic side and from the early one
  elsewhere.

Check
-----

Model minus block, in ps, for every timed port (inputs and outputs with a
load, less clocks, resets and mode pins), on the routed database with its
SPEF and the flow's constraints on the block's side:

=====  ======  =====================  =====================  =======
mode   corner  setup                  hold                   outside
=====  ======  =====================  =====================  =======
func   SS      -55.0 to +11.9         -69.8 to +8.0          0
func   FF      -32.9 to +9.4          -35.8 to +10.0         0
shift  SS      -10.1 to +11.6         -18.1 to +5.7          0
shift  FF      -7.1 to +2.7           -7.1 to +6.0           0
=====  ======  =====================  =====================  =======

Each view compared 2,572 slacks (1,286 ports, setup and hold). The check
allows the model 12 ps more and 75 ps less slack than the block, and no slack
fell outside. At the north and south ports, the only ones that the first
model timed at all, func SS went as follows:

=====  ==========================  ==================
       first model (OpenSTA's)     hand-off model
=====  ==========================  ==================
setup  -35.8 to +66.1 ps           -12.6 to +11.9 ps
hold   -7.5 to +63.1 ps            -15.6 to +8.0 ps
=====  ==========================  ==================

The first model's output figures also rested on a reference latency that
had not been taken from the flow's own reference registers (see above).

The outliers on the pessimistic side are the AXI ports and chain 6 against
``ctl_clk_o``. Inside the block their launch and capture share the core tree
up to the divider, and the block's check credits that part, while the model
counts the whole forwarded latency once and credits nothing. On the
optimistic side the largest figures are at inputs with a large pin load
(``mc_rsp_data``), whose margins were measured with an ideal edge at the pin,
where the block has the specified BUFx4 driver.

The layout part found no difference:
``RESULT layout outline 234.32 x 157.68 um, 1321 pins, 1361 pin shapes, 0
differences from the GDS``.

``tests/check_handoff_fails.sh`` gave the check a LEF with ``lnk_req_valid``
moved 0.08 um east and the SS func models in place of the FF ones. The
layout part reported the moved shape and label, and the FF func view had
2,361 slacks outside the window (setup -415.6 to +84.4 ps, hold -128.0 to
+314.9 ps, the hold figure being the slow clock-to-output that would hide
hold at a top), while the other three views stayed clean::

    FAIL LEF pin shape with no GDS pin shape: M7 (8656, 157611, 8688, 157680)
    FAIL GDS label lnk_req_valid on M7 at (8592, 157646) nm lies on no LEF shape of that pin
    FAIL axi_arready hold: block 90.1 ps, model 135.1 ps
    RESULT func ff 2572 slacks compared, 2361 outside +12 / -75 ps
    PASS: the hand-off check rejects a moved LEF pin and slow models given as the fast ones

Not checked
-----------

- The reset latencies in the integration notes are read from the RTL
  (``pfc_rst_sync``, ``pfc_clk_rst``, ``pfc_fifo_hold`` and the ready flops);
  no simulation measured them at the ports.
- The models were read only by OpenSTA. No other timer and no top-level flow
  (placement of the block as a macro, routing to its pins) has used the LEF or
  the models.
- The pin picture of the integration notes was drawn from this LEF and was
  looked at, nothing more.
