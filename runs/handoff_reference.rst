Hand-off reference latencies and output load
============================================

The func SS view of release 1.0 failed ``make check-handoff`` with 356 of
2,572 slacks outside the window, the model optimistic at the north ports by
12 to 15 ps (record "Hand-off views of release 1.0"). We rebuilt the four
views with the changed scripts on that run's final database
(``6_final.odb``, ``6_final.spef``, ``6_final.v``, ``6_final.gds``, copied
into a folder of their own and named by ``FLOW_RESULTS``), with
``make handoff-files -j2`` and then ``make check-handoff``. The block's own
timing tables of that run were kept, since they do not depend on the views.

Cause
-----

We compared ``report_checks`` in the block, in the model session and in the
check's top for ``lnk_rsp_data[0]`` hold and ``lnk_req_addr[0]`` setup at SS.
The block credits no clock reconvergence on either path (``clock
reconvergence pessimism 0.00``). Two faults were found.

The model's output arcs carried the 4 fF load twice. OpenSTA takes up a port
load that changes after the delays were computed only when the SPEF is read
again, and its model writer sets the load aside and then adds it back from
the output driver's table. In the model session the late arrival at
``lnk_rsp_data[0]`` stayed at 443.4 ps after ``set_load 0`` and fell to
431.2 ps once the SPEF was read again. The model's ``cell_rise`` at 1.44 fF
fell from 424.70 to 412.95 ps. The top then read the output 12 ps late for
setup, and the minimum model, which moves the late arc to the early delay,
12 ps late for hold::

    block  lnk_rsp_data[0] (out)   404.00  (early, from the clock at the port 27.20)
    top    u_pfc/lnk_rsp_data[0]   388.72  (early, from the clock at the pin)

The reference latencies were the block's arrival at the reference register
less the clock port driver's delay. The block's BUFx4 on ``lnk_clk`` drives
11.8 fF of wire with a 56 ps slew, and its delay takes in the wire, while the
model and the top have an ideal edge at the pin, where the wire shows 7 ps
and the clock mux 2 ps less. The model's lnk registers were therefore 4 ps
later than the latency in the hand-off constraints::

    block  u_clk_rst.u_lnk_mux.u_mux/B1   27.20    u_mux/Y   49.65   (early)
    model  u_clk_rst.u_lnk_mux.u_mux/B1    6.36    u_mux/Y   26.61

The rest of the lnk input offset was the input pins' ideal edge (4 ps) and
the block's clock port driver, early 27.20 and late 30.38 ps, which the top
does not have (3 ps).

Fix
---

The reference registers still come from a session with the flow's
constraints as signed off, and their latency is now measured in the model
session, from the ideal edge at the pin. The model session removes the
output load and reads the SPEF again before it writes the model. The
reference latencies moved by +4.2 ps on ``lnk_clk``, -1.5 ps on ``core_clk``
and ``ctl_clk`` and -4.6 ps on ``tst_clk`` at SS.

Check
-----

Model minus block, in ps:

=====  ======  ====================  ====================  ===========
mode   corner  setup                 hold                  outside
=====  ======  ====================  ====================  ===========
func   SS      -37.7 to +14.6        -50.0 to +15.7        356
func   SS      -34.8 to +15.5        -52.7 to +0.0         22
func   FF      -22.9 to +10.3        -23.2 to +11.7        0
func   FF      -19.1 to +5.3         -26.6 to +1.0         0
shift  SS      -10.2 to +11.3        -15.1 to +7.6         0
shift  SS      +0.0 to +15.9         -17.1 to +0.0         24
shift  FF      -4.8 to +2.4          -4.4 to +4.1          0
shift  FF      -1.5 to +6.2          -8.5 to +1.2          0
=====  ======  ====================  ====================  ===========

The first line of each pair is release 1.0, the second the new views. At
``lnk_req_addr[0]`` setup went from +11.6 to +1.5 and at ``lnk_rsp_data[0]``
hold from +11.9 to -1.9. Every slack still outside is setup at an
``mc_rsp_data`` input at SS, and the shift SS view, which passed before,
now fails on them. Those inputs have over 20 fF of wire to their first
buffer. The block's BUFx4 drives it with its parasitics (58.62 ps at
``mc_rsp_data[170]``), the top drives the model's lumped pin capacitance
(43.58 ps), and the model's margin was measured from an ideal edge. The
``tst_clk`` latency, 4.6 ps too late before, had hidden that at shift SS.
A margin measured with the driver in place, less the driver's own delay at
the port, was tried and read -43 ps of setup and +35 ps of hold at
``mc_rsp_data[170]``, because the delay at the port is not what the top
adds. The integration notes ask the top for 16 ps of setup margin there.

``make test-handoff`` now also moves the early arcs of ``lnk_rsp_data[0]``
in the func SS minimum model by 20 ps. The check read that port's hold at
+17.1 ps against the block, and the test passed::

    RESULT func ff 2572 slacks compared, 1519 outside +12 / -75 ps
    PASS: the hand-off check rejects a moved LEF pin, slow models given as the fast ones and a moved output arc

Input margins with the port driver
----------------------------------

We then rebuilt the four views on the same database with the input margins
measured with the port driver in place (``make handoff-files -j2`` with
``FLOW_RESULTS`` as above, then ``make check-handoff`` and
``make test-handoff``), keeping the block's own timing tables.

The block drives each input through the specified BUFx4 on the extracted
wire, and the top drives the model's pin capacitance, the same 23.18 fF at
``mc_rsp_data[170]``, as a lumped load. With the wire's resistance the
block's driver is 15 ps slower, and its edge reaches the first cell at
124 ps, while the margin in the model had been measured from an ideal edge
at the pin. Late, rising, at SS::

    block  mc_rsp_data[170] (in)   23.18 fF  slew 102.39  58.62
           hold35225/A                       slew 124.28
    top    mc_rsp_data[170] (in)   23.18 fF  slew  91.11  43.58

The fix tried above took the driver's delay as the arrival at the port's
vertex, which OpenSTA gives without the driver (its delay sits on the edge
to the pins of the net). It therefore took off nothing, and the top added
the driver a second time, which fits the -43 and +35 ps read then.

The model session now sets the driver from the flow's constraints on the
data inputs, measures each margin for a rising and a falling input, and
writes the driver's name with the margins. A short OpenSTA run then reads
the first-pass model in a top with the hand-off constraints and that driver,
and takes the driver's delay as the arrival at the model's pin less the
arrival at the port. The Liberty edit takes the late delay off each setup
margin and adds the early delay to each hold margin, with separate rise and
fall values. The pin capacitance stays the whole net's, because that is the
load on a top's driver. At ``mc_rsp_data[170]`` in func SS the setup margin
went from -89.51 ps to -79.96 (rise) and -83.14 (fall), the hold margin from
171.07 to 152.62 and 164.79, and the check's difference from +10.4 to +0.8
ps for setup and from -5.5 to +0.8 for hold. The output arcs, the minimum
models' output offsets and the hand-off constraints are unchanged.

Model minus block, in ps, before (the views of the first section) and after:

=====  ======  ==============  ==============  ==============  ==============  ===========
mode   corner  input setup     input hold      output setup    output hold     outside
=====  ======  ==============  ==============  ==============  ==============  ===========
func   SS      -19.9 to +15.5  -30.3 to -0.4   -34.8 to +4.0   -52.7 to -0.3   22
func   SS      -24.8 to +3.3   -24.8 to +3.3   -34.8 to +4.0   -52.7 to -0.3   0
func   FF      -12.0 to +3.9   -16.0 to +1.0   -19.1 to +5.3   -26.6 to -0.2   0
func   FF      -13.8 to +1.3   -13.8 to +1.2   -19.1 to +5.3   -26.6 to -0.2   0
shift  SS      +5.3 to +15.9   -9.7 to -2.4    +0.2 to +5.4    -17.1 to -0.3   24
shift  SS      +1.1 to +1.1    +1.2 to +1.3    +0.2 to +5.4    -17.1 to -0.3   0
shift  FF      -1.5 to +4.1    -3.0 to +1.2    +0.2 to +6.2    -8.5 to -0.2    0
shift  FF      +0.5 to +0.5    +0.4 to +0.4    +0.2 to +6.2    -8.5 to -0.2    0
=====  ======  ==============  ==============  ==============  ==============  ===========

Every ``mc_rsp_data`` setup difference now lies between +0.3 and +1.1 ps.
The AXI inputs in func moved by up to 5 ps towards pessimism for setup and
by 5 ps towards optimism for hold, to -24.8 ps for both. ``make
test-handoff`` still passes, and in its func SS views only the moved arc now
lies outside::

    RESULT func ss 2572 slacks compared, 1 outside +12 / -75 ps
    RESULT func ff 2572 slacks compared, 1504 outside +12 / -75 ps
    RESULT shift ff 2572 slacks compared, 0 outside +12 / -75 ps
    PASS: the hand-off check rejects a moved LEF pin, slow models given as the fast ones and a moved output arc

The margins hold for the specified BUFx4. No top with another driver or
with wire ahead of the pin was tried.
