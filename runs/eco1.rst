Release 1.5: functional ECO 1 on release 1.4's routed block
===========================================================

Release 1.5 adds ``PF_LIMIT`` (0x01C) and the cap flop ``cap_open`` as an ECO
on the final database of release 1.4. The RTL, bench and flow scripts of
release 1.4 are unchanged, and the change is the patches in ``eco/``.

Release 1.4 still rebuilds
--------------------------

Run ``rebuild-f2cc82d`` is ``make signoff THREADS=14`` from a clean clone of
commit f2cc82d with an empty build folder (14:35 to 18:00). Its base stages
are those of every later commit, since no stage input changed. Its
``6_final.odb`` and ``6_final.v`` have the same SHA-256 as those of run
full-ce560e5 (``3a0d1dd5...`` for the database), and so do ``5_route.odb``
and the hold ECO's 53 delay cells. The GDS differs in its time stamps and the
synthesized netlist in the source paths of its attributes. Its sign-off run
was stopped after 7 minutes (``grid``, ``lvs`` and the first checks had
passed), because with it the ECO's router ran out of memory (below).

The ECO runs therefore start from the database of run full-ce560e5, in the
clone that built it, brought to the ECO's commit: ``make eco1 THREADS=14``,
then ``signoff run signoff/pfc_eco1.toml -j 14 --record``, ``make
metrics-eco1``, ``make handoff`` and ``make check-handoff``. The base stages
are kept by their stamps, so nothing of release 1.4 runs again.

Plan
----

``make eco-synth`` synthesized the patched copy with the frozen script:
65,840 to 66,677 cells (``make eco-synth-diff``), most of it remapped logic
around the change. The planner (``scripts/eco_cones.py``) simulated the routed
block and the patched netlist with 32,768 patterns and proved every endpoint
that they found alike on one ABC miter of the block::

    82 changed endpoints, 0 of them found by the proof
    cut points, attempt 1: 369 to prove, 9 not proved
    cut points, attempt 2: 362 to prove, 0 not proved
    patched block: 19279 endpoints agree with the new netlist
    82 changed endpoints, 11 new registers, 552 cells added, 336 removed

The 82 endpoints are ``mc_req_valid``, ``st_pf_sent``, ``pf_sent[0..23]``,
``pf_voided[0..23]``, the candidate queue's count, head and valid bits, AXI
read data bits 0 to 4 and the read and write response bits. The 11 new
registers are ``cap_open``, ``u_track.sent_count[4:0]`` and
``cfg_pf_limit[4:0]``. Each went into a chain of its clock after the chain
register nearest to it, on that register's clock leaf: the five
``cfg_pf_limit`` registers into chain 6 (ctl), the core ones into chains 2
and 3. No clock buffer was added.

A trial of the netlist stage alone on this plan (``PFC_ECO_STOP=netlist``)
passed ``equiv`` (6 of 6 items, 59 s). An earlier planner, which proved cut
points with internal pairs named alike in both cones, left three
``cq_valid`` registers unequal in that trial; the cut points are now proved
each from the sources of its cone.

Attempts
--------

- First ECO run (f6324c0, 17:50): killed by the kernel's out-of-memory killer
  in the build's detailed routing (29 GB), when the sign-off run of
  ``rebuild-f2cc82d`` started beside it. That sign-off run was stopped.
- Second ECO run (f6324c0, 18:07): the build routed with 0 markers and 0
  antenna violations (9,150 nets routed again), and then hung in
  ``filler_placement``, in ``dbHashTable::hasMember`` inside
  ``dbInst::create``, at row 1. The same hang came back in a fresh session on
  the placed database, while the netlist database filled in 1 s, and so did
  the netlist database placed without the slew repair. The slew repair
  (``repair_design`` with every start net held by dont_touch, 8 buffers on 4
  new nets) was therefore taken out, and the fill moved into a session of its
  own (e8a8317).
- Third ECO run (e8a8317, 19:38): the build placed the 552 cells and routed
  9,127 nets again. The router then stopped twice on DRT-1231 in its second
  iteration, on the scan pins of two flops that the build had not touched::

      [ERROR DRT-1231] Pin u_return.ret_data\[168\]$_DFFE_PP_/SE does not have access point
      [ERROR DRT-1231] Pin u_track.cq_addr\[59\]$_DFFE_PP_/SI does not have access point
      [WARNING FLW-0999] DRT-1231: every signal net is routed again

  The fallback routed every signal net again on its guides (43 minutes), and
  after 64 iterations 915 markers were left: 421 end-of-line keep-outs, 203
  shorts, 174 metal spacing, 77 end-of-line spacing, 38 cut spacing and 2 cut
  shorts, most on M3 beside the VDD and VSS rails, and the nets with most
  markers are net11433, net11426, net11428 (32, 29 and 27). The fill then hung
  again in a session of its own, in the same place as in the second run. The
  run was stopped there, so the setup and hold ECO stages, the final stage,
  the sign-off run on the final database, the own checks and the hand-off
  views of release 1.5 were not run.

Routed ECO database before repair
---------------------------------

A sign-off run of some checks on the third run's routed database before
fill (``5_3_eco1_route.odb``), with a scratch copy of ``signoff/pfc_eco1.toml``
that names it and an ``except`` list written by ``scripts/eco_frozen.py`` from
it (fillers included, since it is not filled), is below. It is not the
release's database: no setup or hold repair has run on it.

====================  ===========================================================
check                 result on ``5_3_eco1_route.odb`` (third run, before repair)
====================  ===========================================================
equiv                 PASS, 6 of 6 items: the final netlist equals the patched
                      synthesized netlist
placement             PASS, 4 of 4 items
frozen                PASS, 7 of 7 items, with an ``except`` list of the 336
                      removed cells and the 11 new registers; a first list that
                      also named the added cells and the fillers failed, since
                      the check fails on a name that matches no change
goals                 cells added 552 (at most 1,104), removed 336 (at most
                      672), moved 0, resized 0: met; nets rerouted 52,011
                      against 18,300: missed, because the DRT-1231 fallback
                      routed every signal net again
slack                 hold met in both modes at SS, TT and FF before any hold
                      ECO (worst +2.7 ps, func at FF); setup missed in func:
                      -709.3 ps at SS on 1,386
                      endpoints (``u_track.cq_head[0]`` to ``cq_count[4]``),
                      -197.2 ps at TT, -19.7 ps at FF (from ``mc_req_ready``);
                      shift setup met
clocks                14 of 16 items passed; clock pin slew missed at TT in
                      both modes: 154.9 ps against 60 on 10 of 14,947 pins,
                      worst ``cfg_pf_limit[1]/CLK``
electrical            12 of 13 items missed: 445 pins over the 320 ps slew limit
                      at SS, worst ``eco1_233/C`` at 1,312 ps, and 6 pins over
                      their capacitance limit, worst
                      ``u_clk_rst.u_core_rst_sync.released`` at 85.9 fF against
                      46.1 and ``eco1_450/Y`` at 40.8 against 23.0
====================  ===========================================================

Causes, as far as read:

- The slew and setup misses come from the copied cells at the sizes that
  synthesis gave them, on wires that the placement made long, now that the slew
  repair is out. The worst setup path is the candidate-queue count, whose new
  logic waits on the slow slews.
- The clock pin slew comes from the new registers: each hangs on the clock leaf
  of its chain neighbour, but is placed at the mean of its logic, which for
  ``cfg_pf_limit`` lies far from the ctl leaf it was given. A leaf chosen near
  the register's legal place, or the register held near its leaf, would avoid
  it. This was not tried.
- The capacitance misses come from the cut points: among routed nets of equal
  function the planner takes the one nearest the logic, so a copied gate can
  hang on the driver of a net that release 1.4 had buffered for its fanout (the
  core reset synchronizer's output). A cut on the buffered copy nearest the new
  cell would avoid it. This was not tried.
- The DRT-1231 stop and the 915 markers left by the fallback, and the
  filler_placement hang in the instance name table, were not diagnosed further.
  The second run, with the slew repair, routed with 0 markers.

Not run on release 1.5: the setup and hold ECO stages, the final stage and GDS,
``signoff run signoff/pfc_eco1.toml`` on a final database, ``make
metrics-eco1``, the hand-off views and their check, and coverage and mutants
on the patched design. The ECO's design and bench pass on the patched copy in
CI (step ``eco1-function``).
