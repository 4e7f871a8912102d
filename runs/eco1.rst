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
- Third ECO run (e8a8317, 19:38): in progress at the time of this record.
