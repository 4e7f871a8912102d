Hold-buffer rise from release 1.3 to release 1.4
================================================

The hold-buffer share rose from 4.42% (9,326 buffers) in release 1.3 to 4.71%
(9,965) in release 1.4, 639 more. Release 1.3's database no longer exists, so we
rebuilt its clock stage. ``make cts THREADS=14`` ran in a clone of commit 233e33c
whose build folder held the synthesis, floorplan and placement of run
full-ce560e5. The stage check kept all three, and only the clock stage ran (78
minutes on the shared machine). We call the result "release 1.3 clock stage
rebuilt from release 1.4's placement (commit 233e33c)". It repeats release 1.3's
clock stage figure for figure: 5,101 / 2,971 / 1,109 / 12 hold buffers in the
clock stage and the func FF, shift FF and shift SS sessions, core extremes 84.7 to
59.0 ps in 15 moves, test legs 92.1 and 78.3 ps, and 66.9 ps of shift spread. We
compare it with the clock-stage database (``4_cts.odb`` and the ``*.names`` lists)
of run full-ce560e5.

Every timing figure below comes from a single-corner openroad session at FF with
the flow's ``constraints/func.sdc`` or ``shift.sdc``, propagated clocks and the
placement estimate, loaded the way ``scripts/hold_table.tcl`` loads a database.
"Before repair" means that every ``hold<n>`` cell was taken out, as in that
script's ``before`` step. Chains and classes are those of ``scripts/hold_table.tcl``.
Each chain's launch and capture clock trees come from the worst hold path through
its end pins, read in the mode of the session that added the buffers.

Where the buffers came in
-------------------------

================================  ==============  ==============  =======
session                           release 1.3     release 1.4     change
================================  ==============  ==============  =======
clock stage (func, both corners)  5,101           5,418           +317
func at FF                        2,971           3,090           +119
shift at FF                       1,109           1,386           +277
shift at SS                       12              0               -12
global-route repair               45              18              -27
hold ECO (5_5)                    88 (82 + 6)     53              -35
all                               9,326           9,965           +639
================================  ==============  ==============  =======

The first four rows are the ``*.names`` counts of the two clock-stage databases,
and every one of those buffers is still in the final databases. The last two
rows come from the run records and release 1.4's logs. The route-stage hold ECO
did not rise. It put in 53 delay cells in one round in release 1.4, against 82
and 6 in two rounds in release 1.3 (``5_5_eco_hold_plan.txt``, 53 lines). With
global-route repair, the stages after the clock stage added 62 fewer buffers, so
none of the 639 comes from them. The clock-stage database alone gained 701.

By endpoint class (``make hold-table`` classes) on the clock-stage databases,
release 1.3 / release 1.4:

================  ===============  ==============  ==============  ===========  =============
class             clock stage      func FF         shift FF        shift SS     change
================  ===============  ==============  ==============  ===========  =============
link, other net   579 / 648        1,284 / 1,311   15 / 16         0 / 0        +97
SRAM pin          1,400 / 1,490    90 / 77         0 / 1           0 / 0        +78
output port       0 / 0            0 / 0           60 / 146        0 / 0        +86
register D        88 / 95          265 / 281       577 / 651       12 / 0       +85
other logic       2,778 / 2,952    1,131 / 1,226   443 / 557       0 / 0        +383
mixed             256 / 233        201 / 195       14 / 15         0 / 0        -28
all               5,101 / 5,418    2,971 / 3,090   1,109 / 1,386   12 / 0       +701
================  ===============  ==============  ==============  ===========  =============

By launch and capture tree (the tree that clocks the launching and the capturing
register or SRAM pin, or the port):

===============  ===============  ==============  ==============  ===========  ======
launch, capture  clock stage      func FF         shift FF        shift SS     change
===============  ===============  ==============  ==============  ===========  ======
core, core       4,982 / 5,312    2,617 / 2,662   9 / 5           0 / 0        +371
lnk, core        0 / 0            0 / 0           77 / 178        0 / 0        +101
lnk, port        0 / 0            0 / 0           60 / 146        0 / 0        +86
port, core       19 / 11          38 / 111        842 / 943       0 / 0        +166
port, lnk        0 / 0            0 / 0           98 / 86         12 / 0       -24
ctl, core        4 / 0            2 / 0           15 / 24         0 / 0        +3
core, lnk        0 / 0            0 / 0           7 / 3           0 / 0        -4
core, ctl        0 / 0            0 / 2           0 / 0           0 / 0        +2
port, ctl        51 / 51          142 / 142       0 / 0           0 / 0        0
lnk, lnk         39 / 38          136 / 137       1 / 1           0 / 0        0
ctl, ctl         6 / 6            36 / 36         0 / 0           0 / 0        0
===============  ===============  ==============  ==============  ===========  ======

In shift mode all trees carry ``tst_clk``. Their rows name the tree that
``tst_clk`` reaches the register through.

Endpoint by endpoint, with each chain's buffers counted at the endpoint of its
worst hold path (register D, register SI, SRAM pin or output port), the main
movements are:

============  ====================  ========================  ================
session       endpoints, trees      endpoints up / down       buffers
============  ====================  ========================  ================
clock stage   SRAM pin, core        465 / 197 (623 same)      4,210 to 4,459
clock stage   register SI, core     192 / 144 (262 same)      615 to 671
clock stage   register D, core      70 / 62 (60 same)         157 to 182
func FF       register D, port      71 / 1 (35 same)          36 to 106
func FF       register D, core      163 / 125 (216 same)      367 to 406
func FF       register SI, core     214 / 193 (988 same)      1,183 to 1,208
shift         register D, lnk       42 / 0 (4 same)           77 to 178
shift         register D, port      131 / 31 (349 same)       826 to 925
shift         output port, lnk      86 / 0 (60 same)          60 to 146
shift         register D, port      0 / 24 (40 same)          109 to 85
              into the lnk tree
============  ====================  ========================  ================

Of the clock stage's 317, 249 end on SRAM write pins (class SRAM pin, or other
logic in front of one), and all of those paths run from a gated core register.
The ctl tree contributes nothing. Core-to-ctl hold is not repaired in the clock
stage, and the func session added two buffers there.

Why
---

The five upper levels of BUFx16f do not move every core sink by the same amount.
In the clock-gate branch, which clocks the 10,078 gated registers, each swapped
level gained 1.6 to 2.3 ps at FF in the example below, 10.2 ps down to the gate.
The register branch feeds the SRAM clock pins and the 2,578 ungated registers. Its
head lost 1.2 ps, because the 47 ps trunk wire to it became 5.7 ps slower under
the larger input pin. Its lower swapped levels gained less, so it gained
about 5 ps in all. Clock arrival, median change from release 1.3 to release 1.4
(early arrival, late in brackets):

====================  ====================  ====================  ==================
sinks                 func at FF            func at SS            shift at FF
====================  ====================  ====================  ==================
gated core (10,078)   -10.5 (-9.0)          -25.7 (-25.8)         -10.6 (-9.2)
ungated core (2,578)  -8.6 (-6.6)           -21.6 (-20.9)         -8.7 (-6.8)
core SRAM clocks      -7.6 (-5.6)           -19.9 (-18.9)         -7.7 (-5.8)
lnk registers         0.0                   0.0                   -17.7 (-20.3)
ctl registers         -0.2                  -0.2                  -16.7 (-19.3)
====================  ====================  ====================  ==================

At SS the core sinks moved 20 to 26 ps earlier. The scratch trial's 18.5 ps was
read on the range ends of release 1.3's finished tree, without the skew passes
run again. At FF the core tree moved only about 9 to 10 ps. A hold path launches
on the early clock and captures on the late one. So a path from a gated register
into an SRAM pin or an ungated register lost about 5 ps of FF hold. So did an
input whose budget counts from the mean core arrival into a core register. The
SRAM tap pass (``FLW-0946``) judges the lead at SS against its 20 ps ceiling, and
it moved no tap in either run.

In shift mode a second change adds to this one. The test legs were aimed on the
earlier core range at 56 and 44 ps, against 76 and 64, and 0dd20ca no longer lets
the last delay cell overshoot, so the legs added 54.9 and 43.4 ps at SS where
release 1.3's added 92.1 and 78.3. At FF the lnk and ctl trees moved 17.7 and
16.7 ps earlier in shift while the core tree moved about 9 ps. The ``tst_clk``
reference of the port budgets (the register nearest the mean of all three trees)
arrives 14.7 ps earlier. This costs hold on lnk-to-core paths, on
inputs into core registers and on outputs launched from lnk registers. Inputs
into lnk registers gain, which removed release 1.3's 12 buffers at shift SS and
12 at shift FF.

Endpoints before repair, FF, placement estimate (ps):

.. list-table::
   :header-rows: 1

   * - path and session
     - release 1.3: launch / capture / slack
     - release 1.4: launch / capture / slack
     - buffers
   * - ``u_rsp_cdc.g_bank[0].u_line.wdata[14]`` (gated) to the bank's
       ``wdata_in[14]``, func, clock stage
     - 214.8 / 254.6 / -10.5
     - 204.5 / 249.1 / -15.5
     - 2 to 3
   * - ``mc_rsp_data[116]`` to ``u_return.pin_data[116]/D``, func FF
       (input 40 ps after the core reference register)
     - 254.4 / 243.2 / +21.3
     - 241.0 / 234.5 / +16.6
     - 0 to 1
   * - ``u_req_cdc.entries[384]`` (lnk) to ``req_tag[0]/D`` (core), shift FF
     - 207.2 / 260.0 / +21.5
     - 189.6 / 251.1 / +12.6
     - 0 to 4
   * - ``mc_rsp_data[129]`` to ``u_return.pin_data[129]/D``, shift FF
       (input at the ``tst_clk`` reference register)
     - 231.8 / 258.1 / -8.4
     - 217.1 / 249.2 / -14.2
     - 1 to 2
   * - ``lnk_rsp_data[279]`` register to its output port, shift FF
       (required at the ``tst_clk`` reference register)
     - 202.9 / 231.8 / +22.8
     - 185.3 / 217.1 / +19.9
     - 0 to 1

Launch is the early clock arrival at the launching register (or the input's
arrival), and capture is the late clock arrival at the capturing pin (or the
reference register for an output port). Both clock paths of the first example
share only the root buffer, and the reconvergence credit is the same in both
releases (4.9 and 4.8 ps). The difference is in the branches:

=======================================================  ===========  ===========
arrival at FF, first example (ps)                        release 1.3  release 1.4
=======================================================  ===========  ===========
root buffer to clock-gate branch head, wire              35.0         38.1
clock-gate branch, ICG clock pin (early)                 200.7        190.5
root buffer to register branch head, wire                47.2         52.9
register branch head, output                             106.6        107.5
SRAM ``wclk`` through two BUFx12 below the swap (late)   254.6        249.1
=======================================================  ===========  ===========

The output ports show how close many endpoints sit to a margin. Before repair,
55 of the 146 ``lnk`` outputs lay under the 20 ps to which the fast session
repairs in release 1.3, and 142 in release 1.4 (median +20.9 against +18.1 ps).
Each took one buffer. Sign-off reads output hold in release 1.4 at +35.9 ps and
above.

Cause
-----

The five upper core levels as BUFx16f sped up the clock-gate branch by about 10 ps
at FF, but the register branch, which feeds the SRAM clock pins and the ungated
registers, by only 5 to 7 ps. So hold at FF fell by about 5 ps from gated
registers into SRAM write pins and ungated registers, and from the mean-referenced
``mc_rsp_data`` inputs into core registers, which gave 317 more buffers in the
clock stage and 119 more in the func session. In shift mode the shorter test legs
moved the lnk and ctl trees about 17 ps earlier at FF against 9 ps for the core.
That cost hold from lnk into core, from inputs into core and from lnk registers to
output ports, for 265 more buffers net at shift FF and SS. The route stage added
62 fewer.

What was not checked
--------------------

- The analysis uses one corner at FF, the plain mode constraints and the
  placement estimate. The clock stage repairs with both corners loaded, with its
  own AXI budgets and without core-to-ctl hold. So the attribution of its
  buffers to paths is close but not exact. Extracted parasitics were not read
  for release 1.3, since its routed database is gone and we did not route.
- The rebuild assumes that release 1.3's synthesis, floorplan and placement equal
  release 1.4's. The stage stamps match, and every clock-stage figure of the
  release 1.3 record came out again, but the placement itself could not be
  compared.
- The route-stage counts of release 1.3 (45 and 88) come from its run record,
  since its logs are gone.
- A chain with several end pins is counted under its worst path, and a buffer
  that serves several endpoints under one of them. The endpoint table therefore
  shows movements, not exact per-endpoint needs.
- We did not show why the register-branch trunk slows by 5.7 ps for every branch
  head, and tried no remedy, such as swapping only the clock-gate levels or
  aiming the SRAM taps at FF.
