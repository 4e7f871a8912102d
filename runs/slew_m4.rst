Slew misses and the M4 marker of run full-8e54645
=================================================

Run full-8e54645 failed two sign-off checks on layout alone: 11 pins over the
320 ps slew limit at SS (26 at FF), and one M4 spacing marker that the router
left from its fifth iteration to the end, as it did in run full-07751bd. Both
were traced on the databases of that run. Nothing here has been through a full
run.

Slew at the loads
-----------------

The 11 pins at SS are on two nets, not one. Two are on ``net12211`` and nine
on ``net9983``. At FF ``net9791`` joins them::

    place12218/A                            0.320000    0.351382   -0.031382 (VIOLATED)
    place12215/A                            0.320000    0.348265   -0.028265 (VIOLATED)
    _075356_/B                              0.320000    0.325940   -0.005940 (VIOLATED)

``net12211`` carries ``u_track.trk_addr[0]`` (the flop ``trk_set[0]``), the
TRK line address bit that every demand, prefetch and candidate entry compares
against, to XOR gates along the south edge. ``net9983`` is one branch of an
enable of about 550 loads from ``_073616_`` into AND gates in the south-west
corner (95 loads in a 16 x 21 um patch), and ``net9791`` feeds 36 AO21 gates
spread over 63 um.

All three buffer trees were built by the timing-driven global placement, whose
first timing iteration keeps its repair (``keep resizer changes at: 1``) at
63% overflow. The cells then spread, so the BUFx6f ``place12220`` at x = 168.8
um ended up driving ``place12218`` at x = 61.2 um. Repair after placement and
after global routing then left these nets alone, because SLEW_MARGIN lowers
the target at driver pins only and a load is repaired only once its estimated
slew passes the full limit. In a session on the placed database of the run,
``repair_design -slew_margin 35`` with ``set_max_transition 320`` repaired no
net although ``place12218/A`` stood at 248 ps, above the 208 ps that the
margin would give. With ``set_max_transition 200`` it buffered 66 nets.

Placement parasitics also read low against extraction, and more so on nets
with many loads. On the final database at SS:

==============  =====  ======================  =====================
net             loads  estimated (placement)   extracted (6_final)
==============  =====  ======================  =====================
``net12211``    8      288 ps                  351 ps
``net9791``     36     157 ps                  315 ps
``net9983``     95     114 ps                  326 ps
==============  =====  ======================  =====================

The estimated wire capacitance of ``net9983`` matches extraction (23 and 24
fF). Its resistance does not, and its 318 extracted resistors sum to 10.4
kOhm.

The fix is ``flow/slew_limit.tcl``, sourced before repair after placement
(``PRE_RESIZE_TCL``) and before repair after global routing
(``PRE_GLOBAL_ROUTE_TCL``). It sets a 200 ps limit at every pin. The placement
repair step of the flow, run with it on the run's global placement, found 439
slew violations and inserted 731 buffers in 376 nets (+1.0% of cell area), and
no pin outside the scan enable was then over 200 ps at SS (268 before, worst
289 ps). Setup and slew with placement parasitics at SS after detailed
placement (the slews of the second row before it):

===========================================  ========  =========  ========  ============  ==========
repair                                       buffers   WNS (ps)   TNS (ps)  TRK address   net9791
===========================================  ========  =========  ========  ============  ==========
as in the run                                .         -70.3      -1,007    248 ps        145 ps
flow step with the 200 ps limit              731       -63.3      -979      150 ps        145 ps
trial, 200 ps limit, no margin               100       -70.1      -1,003    99 ps         145 ps
trial, 200 ps limit and fanout 32            762       -255.2     -104,823  99 ps         48 ps
no kept buffers in global placement          5,377     -1,333.0   -784,541  97 ps         95 ps
===========================================  ========  =========  ========  ============  ==========

The slews are the worst estimated at SS on the tree from ``trk_set[0]`` and on
``net9791``. The trials ran ``repair_design`` on the run's placed database.
The last row reran global placement, repair and detailed placement with
``-keep_resize_below_overflow 0``.

A fanout limit and keeping no buffers from global placement
(``-keep_resize_below_overflow 0``) were both tried and dropped. The first
buffered critical nets, and the second left all buffering to the repair after
placement, which built chains of more than 15 buffers in series on the worst
paths. Nets that read low by a factor of two or three, such as ``net9983`` and
``net9791``, stay under 200 ps in the estimate, so their misses of 6 ps at SS
and up to 16 ps at FF may remain.

M4 marker at the Q-table
------------------------

The marker lies between the Q-table's ``rd_out[0]`` pin (net
``u_tuner.ram_rdata[0]``) and the pattern table, which stood flush below it::

    violation type: Metal Spacing
        srcs: inst:u_spp.u_pattern.g_256x64.u_macro net:u_tuner.ram_rdata\[0\]
        bbox = (215.4260, 102.1920) - (215.4500, 102.2400) on Layer M4

Both macros have an M4 obstruction over their whole outline, and the lowest
pin of the Q-table (``rd_out[0]``, 24 x 24 nm on the left edge) lies 48 nm
above the Q-table's bottom edge. M4 needs 72 nm between a minimum-width shape
and a wide one (the tech LEF's spacing table), so any wire or via landing on
that pin is 24 nm short of the pattern table's obstruction. No route can clear
it, which is why the marker stayed through every iteration of both runs. No
other macro pair stands edge to edge with pins on the shared edge.

``flow/macros.tcl`` now places the Q-table one M4 pitch (48 nm) above the
pattern table. The pin is then 96 nm from the obstruction and stays on an M4
track. The floorplan check still counts a gap under 0.1 um as flush. The macro
step with the new script placed the Q-table at y = 102.240 um and
``rd_out[0]`` at 102.288 to 102.312 um.

A small detailed-route case showed the cause and the fix. The two macros stood
at the run's track phase, with three buffers on ``rd_out[0]`` to ``rd_out[2]``
to the west and ports on the pattern table's control pins:

==============  ==============================================  ==========================
Q-table gap     markers at the end of detailed routing          router time (3 threads)
==============  ==============================================  ==========================
0 (as run)      1, Metal Spacing, ``rdata[0]`` and the pattern  6 min
48 nm           0                                               5 s
==============  ==============================================  ==========================

Not checked
-----------

No full routing or extraction was run with either change, so the sign-off slew
and routing figures with the fixes are not measured. The limit's effect on
setup was measured only with placement parasitics before the clock tree. The
FF slews of the sign-off run were not reproduced (a session on the final
database with its SPEF gave one pin over the limit at FF, sign-off 26).