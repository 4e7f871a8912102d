===========================
Hilversum-PFC design review
===========================

The plan was reviewed before design work by reviewers who had not written it
and who had only the requirements and the plan. Each row below is a fault that
they showed with a concrete case, with the fix now in the specification and
the test or run that covers it. Rows DR-12 to DR-15 are cases found after that
review, whose fixes changed the plan. Rows DR-16 to DR-23 are cases found in a
review of the budgeted clock structure of the specification's section Clock
trees and hold, made from the requirements and the specification alone.

Test names are runs of the top-level testbench (``+test=NAME``). A cover
marked planned does not exist yet. From release 1.5 the ctl reset test runs
first in ``test=rst_ctl,limit`` and the prefetch cap test follows it in the
same run, because the testbench has twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A prefetch for line L is released as its line lands in the return
       register. A write to L in the next cycle finds no entry and no valid
       way, and the fill then installs the pre-write line, which a later read
       hits. A read in that gap sends a second backend read. With tag and line
       written on separate ports, a hit can also see the new tag over the
       evicted line.
     - critical
     - The entry stays filling until the fill commits, and attached reads are
       answered from the held line. A write voids the entry and ends the
       fill. The fill clears the victim, writes the line, then writes the tag
       row, sets valid and releases the entry in one cycle without a request
       of its set in TAG or TRK. The line is kept until the attached reads
       are answered. One fill runs at a time.
     - cycle-level Murphi model (``make model``) with the cases
       ``murphi_write_at_commit`` and ``murphi_attach_at_commit``,
       ``test=fill``
   * - DR-2
     - A prefetch entry created at promotion, before sending, takes an
       attached read. A write to the line is sent first, so the read gets
       post-write data, or never gets an answer if the void discards the
       return. With the demand queue kept busy the read waits without bound,
       and 24 such reads deadlock the demand table.
     - high
     - A prefetch entry is created only when the prefetch is sent. A demand or
       write that meets an unsent prefetch cancels the candidate. A void
       suppresses only the fill. The controller keeps same-line order.
     - Murphi liveness (every demand entry can be released), case
       ``murphi_write_after_send``, ``test=sameline``
   * - DR-3
     - On all-miss traffic a miss holds a demand entry for the round trip
       plus about 5 ns, so the link rate needs depth x 2 ns above that (27 ns
       at 16 entries). The plan gave no controller latency, and the cell-count
       rule could choose 16.
     - high
     - The controller round trip is specified as 40 ns under load, and
       ``TRACK_DEPTH`` is chosen by cell count within 24 to 32 only.
     - ``test=allmiss`` (at least 32 GB/s at 40 ns), ``test=workload``, and
       ``make rate-depth16``, whose all-miss run at 16 entries falls to
       23.9 GB/s (runs/synth_depth.rst)
   * - DR-4
     - With both request-FIFO pointers at 11, a link reset zeroes the write
       pointer and the core sees five entries and replays served requests. A
       core reset of the response FIFO's write pointer against a read pointer
       of 37 shows 91 entries in 64 places.
     - high
     - Each crossing FIFO is reset as a unit. Either side's reset clears
       both sides, and each side stays not ready while either is in reset.
       Reads from before a link reset are orphaned.
     - ``test=rst_core``, ``test=rst_lnk``
   * - DR-5
     - After a core reset a new read takes demand entry 0, which the
       controller still owes a return for, and the old line reaches the host
       under the new tag. An old prefetch return fills the buffer under a new
       entry's line.
     - high
     - The controller shares the core reset. A return whose id is not
       outstanding is dropped and counted.
     - ``test=csr`` (unknown and stale ids, ``RETURN_DROPS``),
       ``test=rst_core``
   * - DR-6
     - After a core reset the first SPP training step reads unwritten rows,
       which are unknown in a four-state simulation. The candidate address
       goes unknown and the next TRK compare spreads it to the tables and
       ``mc_req_valid``. The Q-table does the same at the first window end.
     - high
     - A 256-cycle walk clears the SPP tables and the Q-table after a core
       reset. Requests are served meanwhile, and training and window
       updates wait.
     - four-state Icarus run (``scripts/xprop_run.sh``), ``test=rst_core``
   * - DR-7
     - A scan flop's clock-to-output at FF is about 37 ps against 58 ps of
       macro hold and uncertainty. A tap sized at FF grows about 1.5 times at
       SS and eats 60 of the 80 ps skew budget. Five buffers on each of about
       1,600 SRAM inputs come to 11% of standard-cell area.
     - medium-high
     - A tap leads its launching registers' leaf buffers by at most 40 ps at
       SS, the launching registers share those leaf buffers, and about two
       buffers per SRAM input cover the rest. The hold-buffer budget is split
       by source (7% in total).
     - skew script (``scripts/clock_report.tcl``, tap lead per SRAM) and
       hold-buffer share (``scripts/cell_mix.tcl``) on the routed database of
       run full-8e54645: all 14 taps within 40 ps at SS (largest lead 20.0
       ps, the high line SRAM, after the clock stage put a BUFx4 in front of
       the low line SRAM's tap), hold buffers 5.49% of cell area; in run
       full-07751bd three taps led by 47 to 61 ps
   * - DR-8
     - Q-values updated in the two probe windows credit a zero-prefetch
       reward to an action that did not run. Accuracy is 0/0 in a degree-0
       window. Without micro-explore the tuner can stay at degree 0 once
       epsilon has decayed.
     - medium
     - Probe windows update no Q-value. Accuracy has its own code when no
       prefetch was sent. Micro-explore runs after ``EXPLORE`` degree-0
       windows.
     - ``make units-tuner`` against reference-model vectors, ``test=tuner``
   * - DR-9
     - 200 M prefetch-served reads per second use 94% of tag slots at
       12.8 GB/s of backend load, while 200 M misses and 300 M writes at
       degree 0 use 59% at 32 GB/s. Tag occupancy as back pressure cuts the
       degree where prefetching pays and misses write congestion.
     - medium
     - Back pressure is backend load (``mc_req`` transfers and stall cycles).
       Tag-port occupancy limits promotion separately.
     - ``make units-tuner`` (write-heavy and prefetch-heavy windows),
       ``test=tuner``
   * - DR-10
     - 500 M requests per second meet 425 M ctl edges per second, so a
       counter that adds one per ctl cycle loses at least 15%, and half of an
       eight-request burst.
     - medium
     - Core events are summed in pairs into increments of 0 to 2 per ctl
       cycle.
     - ``test=csr`` (a full request FIFO drained back to back, counters
       against the testbench count)
   * - DR-11
     - An SPP table gives 850 M slots per second. Two slots per training
       step allow 425 M steps against 500 M demand reads, before lookahead.
       A small queue that drops on overflow breaks delta histories, so the
       pattern table learns deltas that never occur.
     - medium
     - SPP trains on a page-hash sample sized to its slots, so a sampled
       page keeps its whole history. Lookahead runs in idle slots.
     - ``test=spp`` (a sampled page learns its delta at the full request
       rate)
   * - DR-12
     - A write waits in TRK for a free demand entry while a fill in its set
       commits. The write's way match was taken in TAG before the commit, so
       it sees no buffered copy, and the pre-write line stays valid.
     - critical
     - Demand entries and response-FIFO places are reserved at RD, no stage
       after RD stalls, and a hit has priority at the response-FIFO write
       port, so WR never waits.
     - cycle-level Murphi model, ``test=fill``, ``test=sameline``
   * - DR-13
     - Reads in the pipeline or in demand entries when the link is reset are
       answered after the reset with their old tags, which the host may have
       given to new reads.
     - high
     - A one-bit link epoch toggles at each link reset and is carried by the
       requests in RD to WR. Demand entries get a sticky orphan bit at each
       link reset, because a one-bit epoch aliases after two resets. Responses
       of an old epoch or an orphaned entry are dropped.
     - ``test=rst_lnk``, Murphi case ``murphi_two_link_resets``
   * - DR-14
     - With a single return register, a prefetch return holds it for the
       whole fill while each fill step waits behind lookups and hits.
       ``mc_rsp_ready`` stays low, and demand returns fall below the link
       rate.
     - high
     - A prefetch return moves at once into a two-line fill buffer. When the
       fill buffer is full the attached reads are answered from the return
       register and the fill is dropped.
     - ``test=fill`` (fill buffer full, ``FILL_DROPS``), ``test=workload``
   * - DR-15
     - A reset port asserted asynchronously reaches flops with a synchronous
       reset inside their setup window. Some flops of a pointer or state
       register clear a cycle later than others, and the logic that still
       runs (the other domain, the other side of a FIFO) sees a half-reset
       value.
     - high
     - Both edges of every reset are synchronized, and the reset must be
       held for 16 core cycles with all clocks running.
     - ``test=rst_core``, ``test=rst_lnk``, ``test=rst_ctl,limit``
   * - DR-16
     - With both corners loaded, OpenSTA gives the divided ``ctl_clk`` the
       slow corner's latency up to the divider at the fast corner too. A
       two-corner hold repair then sees core-to-ctl hold misses at FF that a
       one-corner session does not, and misses the ones that it does.
     - high
     - Core-to-ctl hold is left out of the two-corner repair. Hold is
       repaired after the tree in sessions with one corner loaded each (func
       at FF, shift at FF and SS), and after routing the hold ECO stage plans
       its buffers in the same one-corner sessions on the routed parasitics.
     - signoff's timing check, one corner at a time, on run full-fd8d3da: hold
       met in both modes at SS, TT and FF (func +2.6 ps at FF, +12.7 ps at
       TT, +23.6 ps at SS)
   * - DR-17
     - Only a tap's lead over its launching registers is bounded. The leaf
       skew step runs after the taps are hung and may move the leaf unit that
       feeds a tap, so that the tap lags its registers and eats the SRAM
       inputs' hold margin, or leads them by more than 40 ps.
     - high
     - The skew script reports the lead of every tap on the routed database,
       after every clock step, and a lag is timed as hold at the SRAM's
       inputs by sign-off and repaired by the hold sessions and the hold ECO
       stage.
     - skew script (tap lead per SRAM) and signoff's timing check on run
       full-fd8d3da: largest lead 16.4 ps at SS (north FIFO bank 7 read clock),
       largest lag 35.9 ps (high line SRAM); hold at every SRAM input met
   * - DR-18
     - The write taps of the north FIFO SRAMs land on leaf nets whose drivers
       stand 22 to 33 um away, since no ungated core leaf lies near the north
       edge, so their clock pins see more wire and slew than the registers
       that launch into them.
     - medium
     - A tree buffer whose loads span more than 40 um or lie more than 20 um
       from it on average is moved to their centroid. After the skew step a
       leaf buffer with a load over 40 um away is moved to the middle of its
       loads, and a driver whose clock pins see more than 58 ps of slew at SS
       is upsized.
     - signoff's clock check (clock pin slew at TT) and the skew script's
       macro figures on run full-fd8d3da: the write taps lag their registers by
       at most 19.2 ps at SS (bank 0) and meet hold; core macro pins' skew
       45.1 ps at SS. Clock pin slew missed 60 ps there on 2 register pins
       (63.5 ps) on a leaf net 57 um from its driver. On run full-26d258c,
       with the far-load move and the lower upsizing threshold, clock pin
       slew is 55.5 ps at TT with no pin over, and core macro pins' skew
       45.4 ps at SS
   * - DR-19
     - The leaf skew step moves leaf buffers between nets of their own tree.
       Two buffers moved in one round onto each other's nets close a clock
       loop, and the registers behind it are unclocked (81 core registers in
       trial I of the clock budget trials).
     - high
     - A move onto a net below the moving unit is refused, the slew take-back
       obeys the same rule, and the clock stage stops with an error on any
       loop of buffers after the step.
     - signoff's clock check on run full-fd8d3da: all 14,950 clock pins on a
       tree in both modes, and the skew script leaves out no sink; the stop
       on a loop, run once on a database with a buffer looped onto its own
       output, in ``runs/cts_loop_check.rst``
   * - DR-20
     - The core tree's budget leaves 5 ps between the SLVT tree's median
       register latency at the clock stage (345 ps in trial C) and the 350 ps
       limit, and routed wire adds to it.
     - medium
     - The trunk and branches are SLVT and the root buffer is a BUFx16f
       beside the root mux, and from release 1.4 the five core levels below
       it are BUFx16f (``flow/post_cts.tcl``); the figure is measured on the
       routed block and stands in the pending list if it misses.
     - insertion delay from the skew script on run full-fd8d3da: core 368.9 ps
       at SS, over the limit by 18.9 ps; on run full-233e33c (release 1.3)
       351.3 ps, over by 1.3 ps; on run full-ce560e5 (release 1.4, the upper
       five core levels as BUFx16f) 327.2 ps, 22.8 ps under the limit
   * - DR-21
     - The core port registers of the memory-controller side stand in a
       strip along the south edge, far from the tree's root, so they arrive
       late as a region against the reference register of their port
       budgets.
     - medium
     - Port budgets are counted from the tree as built: timing is repaired
       after the tree with the constraints read again, and the leaf skew
       step pulls each late leaf towards the domain's median.
     - signoff's clock check (port register skew) on run full-fd8d3da: core
       48.8 ps at SS against 58.8, ctl 50.6 against 117.6, lnk 34.3 against
       100
   * - DR-22
     - ``ctl_clk_o`` leaves from the ctl root, about 195 ps ahead of the ctl
       registers at SS. An AXI master at the chip top that runs on
       ``ctl_clk_o`` then sees our registers' late clock in every AXI budget,
       and a timing model that leaves it out hides it.
     - high
     - The AXI budgets are counted from the mean ctl register arrival, the
       hand-off constraints state the block's clock latencies, and the
       integration notes give the offset of ``ctl_clk_o``.
     - signoff's timing check of the AXI ports on run full-fd8d3da, and the
       hand-off check (port slacks from the timing models against the
       block's own timing, both modes, SS and FF): sign-off's setup and
       hold pass at every AXI port; in the hand-off check the models read
       15.6 to 37.3 ps less slack than the block at the AXI ports at SS and
       8.9 to 19.6 ps less at FF, inside the check's window (the check
       fails on the func SS view at other ports, see the integration
       notes)
   * - DR-23
     - In shift mode ``tst_clk`` drives all three trees through the root
       muxes, so shift paths that cross from one tree to another see the
       difference of their insertion delays, and the ctl tree, which follows
       the core mux in test mode, is longer than both.
     - high
     - The chains are reordered after the tree so that flops on one clock net
       follow each other, and shift hold is repaired in one-corner sessions
       at FF and SS after the tree and again after routing.
     - ``make check-restitch``, scan shift through every chain, and
       signoff's shift-mode hold on run full-fd8d3da: all eight chains shift with
       no wrong bit, shift hold +3.6 ps at FF and +19.1 ps at SS; tst_clk's
       register skew is 165.0 ps at SS, over the 80 ps that the skew script
       applies to every clock

Prefetch cap (release 1.5)
==========================

Release 1.5 added ``PF_LIMIT`` as a functional ECO on release 1.4's routed
block, and release 1.6 takes it into the RTL and lays the block out again.
Rows R1 to R6 are the findings of a review of its specification, its
interface and the ECO plan. R1, R5 and R6 changed the ECO planner and its
make targets, which stay in ``eco/`` and run at commit 39dfd74, and R2 to R4
changed only the documents.

The cap test, ``limit``, also runs alone as ``test=limit``. A port monitor
in every run counts the prefetch ids outstanding at the controller and fails
when a new one appears while the count is not below ``PF_LIMIT``. Every
check was seen to fail on release 1.4's RTL or on a testbench copy broken on
purpose.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Each new flop was to be clocked from the leaf net of its nearest chain
       register, and many leaves near the new flops come from clock gates
       (entry and ``mc_req`` address registers, ``WINDOW``, ``SEED``). With
       ``pf_limit`` on the ``SEED`` gate's leaf, a write of 2 without a
       ``SEED`` write gives no edge, so ``PF_LIMIT`` reads 24 and nothing is
       capped. With ``cap_open`` on an entry-address gate's leaf and
       ``PF_LIMIT`` at 2, a third prefetch is presented. Equivalence finds
       it only after the whole ECO has been routed.
     - serious
     - The planner takes the nearest chain register on the new flop's own
       ungated clock, and stops with an error before placement if the
       routed clock leaf of that register has a clock gate above it.
     - ``scripts/eco_cones.py`` clock-gate check, and ``test=csr`` and
       ``test=rst_ctl,limit`` on the ECO's final netlist
   * - R2
     - ``TRACK_DEPTH`` is legal from 16 to 32, but ``PF_LIMIT`` has five
       bits and resets to 24. At depth 32, with 24 entries sent and 8 free,
       release 1.4 loads the head candidate and release 1.5 holds it. So the
       reset value does not give release 1.4's behaviour above depth 24, and
       at 32 no value does.
     - minor
     - None in the RTL, because only depth 24 is built. The specification
       states that the reset value and the field are sized for depth 24 and
       that at a larger depth the reset value would bind.
     - none, since the testbench runs at depth 24 only
   * - R3
     - The interface defined an outstanding prefetch id twice, from the
       ``mc_req`` transfer and from the first cycle in which the id is
       presented. A return of id 40 between its presentation and its
       transfer is then a drop counted in ``RETURN_DROPS`` under one and the
       entry's return under the other, so one of two testbench checks fails
       whatever the RTL does.
     - minor
     - Id use defines an outstanding read id once, from the first cycle in
       which ``mc_req_valid`` presents it until its return is transferred,
       and the cap uses that definition. A return of an id presented but not
       yet transferred is taken as that read's return, and the controller
       must not send one.
     - the port monitor of every run, which counts from the first
       ``mc_req`` cycle. No test returns an id before its transfer.
   * - R4
     - The cap was bounded from above only. A mutant that closes the cap
       one entry early stops at 3 prefetch ids outstanding with
       ``PF_LIMIT`` at 4, and meets every stated port rule. The interface
       did not say that a return stays counted until the cycle after its
       transfer.
     - minor
     - The interface states that with returns withheld and candidates
       waiting, outstanding prefetch ids reach min(``PF_LIMIT``, 24), and
       that a return counts until it is routed, in the cycle after its
       transfer at the earliest.
     - ``test=rst_ctl,limit`` and ``test=limit``, in which caps 4 and 1
       load prefetches and reach the cap, cap 0 loads none, and a write of
       3 in the first cycle after a ctl reset reaches exactly 3. The monitor
       bounds from above only, so the two-edge delay after a return is not
       checked.
   * - R5
     - A cone was cut wherever a patched net matched a routed net on 32,768
       random patterns. A net ``X & any_free``, where ``any_free`` is 0 only
       with all 24 entry-free bits 0, matches ``X`` on every pattern, so the
       cut drops the free-entry term and a prefetch can be loaded with no
       free entry. Equivalence finds it only after the routed ECO.
     - minor
     - The simulation only proposes cut points. ABC proves each one equal
       to its routed net, with registers, ports and SRAM outputs as free
       inputs, and a cut point that is not proved is not used, so the copy
       goes deeper there. The same holds for endpoints: the planner's
       self-test showed a register whose new input differs only under a
       16-input compare with mixed bits, which the patterns judged
       unchanged. Every endpoint that the patterns find alike is now proved
       the same way, on one miter of the whole block, and one that is not
       proved counts as changed.
     - cut-point and endpoint proofs in ``scripts/eco_cones.py``, the
       self-test ``make test-eco-cones`` (cases false-cut and
       false-endpoint, in CI up to commit 39dfd74), and equivalence in the
       ECO's sign-off
   * - R6
     - The plan drew its patterns with no stated seed, so a net near the
       filter's threshold can change the cut between runs. The copied and
       removed cells then change, and a clean ``make signoff`` fails
       [frozen] on a fixed ``except`` list. The plan also started from the
       database of run full-ce560e5, not from the one that ``make``
       rebuilds.
     - minor
     - Each source's patterns are seeded from its name. ``make`` writes
       the ``except`` list (``signoff/pfc_eco1.except.toml``) from the start
       and final databases of the same run and says when it differs from
       the committed list. [frozen] starts from the database that the same
       ``make signoff`` rebuilds.
     - ``make eco1-frozen``

Mends of release 1.6
====================

Release 1.6 mends four faults of release 1.5's RTL that were shown at the
ports: the all-miss rate at the 40 ns round trip (RD admission now counts an
answer that is certain in the pop cycle or the next), SPP lookahead that
never got ahead of a stream, counter events lost at a core reset, and a
prefetch return that held the return register one cycle after its last
answer. The lookahead mend also needed the fill sequence: a fill commit held
back by a read of its own line had stopped the next fill, the buffer checks
and every prefetch send until it was granted, which kept each later prefetch
of a stream late. The changed sections of the specification and interface
were then
reviewed from the requirements and the plan alone. The review worked the
admission rule through writes, link resets with orphan answers, core reset,
returns with several attached reads, buffer hits on the response port,
``fill_hold`` and ``PF_LIMIT``, recomputed the Tracking depth figures, and
worked the early end of returns and fill lines and the event pair across
power-up, a core reset alone and a core reset during a ctl reset. It found no
fault there. Rows M1 to M6 are its findings. M7 is the finding of a review of
the fill-sequence change made the same way, which found no fault in its
hazards.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - The hold of the step beyond the lookahead depth was decided for the
       whole chain. At depth 3 (degree 9 to 12) steps issue at k, k+2, k+6
       and k+8, step 3 decides at k+10 while step 4 is in flight, is held,
       and is overwritten by step 4 at k+11, so line base+3 is never
       proposed and step 4 carries too high a path confidence. At depth 1
       with two sampled streams read in turn, SPP proposes nothing, and
       best-offset leaves those pages to SPP.
     - serious
     - The step beyond the depth is issued only when no earlier step is
       before its decision, so the held step is always the last one in
       flight. A lower degree lowers the depth no further than one line
       below the newest step while several are in flight.
     - ``test=spp_depth`` (degree 4 and 12, and two sampled streams at
       degree 4), and the model comparison of ``test=spp``, which ends at
       degree 12
   * - M2
     - A kept chain's proposal reached TRK six cycles after its read, two
       after a best-offset candidate, where the specification and the
       reference model said five and one.
     - minor
     - A read of the first line on the chain's path releases the held step
       from the training flops, one cycle after TRK, so the proposal reaches
       TRK four cycles after its read, as a best-offset candidate does. The
       specification and the model's delay table give 13, 2 and 4 cycles.
     - the model comparison of ``test=spp``
   * - M3
     - "The chain stays the full depth ahead" held only for one sampled
       stream at about 125 M reads per second. At 250 M the chain stays one
       line ahead, above 425 M sampled reads per second training drops and
       lookahead takes no step, and two sampled streams read in turn never
       keep a chain. A step was also blocked in every training cycle, not
       only in the pattern-table slots that training uses.
     - minor
     - The specification states these limits and the slot rule as built.
     - ``test=tuner,spp_ahead``, one sampled stream read every 4 link
       cycles at the 40 ns round trip
   * - M4
     - A read that entered the training queue beside another training was
       checked against the chain's path in its own last stage only when its
       training hit the signature table, and otherwise renewed the chain.
     - minor
     - The specification states both conditions of the late check.
     - none beyond the specification
   * - M5
     - The specification did not say in which cycle a fill line whose reads
       were all answered before its fill finished is freed, which shows in
       ``FILL_DROPS``, and the two-in-three return rate assumed that no
       buffer hit takes the response-FIFO write port.
     - minor
     - Both are stated: such a line is freed in the cycle after the fill, or
       one cycle later when the return register frees a prefetch entry then,
       and the rate holds while no buffer hit takes the port.
     - ``test=fill,return_burst``
   * - M6
     - The interface said that every counter equals its events since the
       last ctl reset, and also that events of the two core cycles after
       ``core_rst_n`` falls may be counted or not. The power-up order of the
       resets, on which the unknown event pair depends, was given only in
       the specification.
     - minor
     - The interface gives the exception of the two cycles at each core
       reset, and states that ``ctl_rst_n`` is low while ``core_rst_n`` is
       low at power-up.
     - ``test=rst_core,rst_count`` at both divider phases
   * - M7
     - After the fill-sequence part of the lookahead mend, the specification
       said that a commit held back by a read of its own line delays neither
       the next fill nor the candidate queue. It still delays the next fill by
       the cycles it is held (a commit refused in cycles 10 and 11 moves the
       next commit request from 13 to 15). The interface still said that
       fills go before checks at the tag port, and a check now takes the port
       while a commit waits for its set.
     - minor
     - Both documents state the rule as built, and the specification states
       that the pipeline model leaves out a check during a waiting commit.
     - ``test=tuner,spp_ahead`` and ``test=fill,return_burst``; the pipeline
       model does not reach the case

Mends of release 1.7
====================

Release 1.7 mends SPP lookahead for sampled streams that release 1.6 left
behind, and one line of ``pfc_return`` that the four-state run on the RTL
could not compile. Rows N1 to N3 give the faults as they showed at the ports
of release 1.6's RTL. Row N4 is a gap in the testbench that a surviving mutant
of signoff's draw showed on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - N1
     - Two sampled streams read in turn, one read every 4 link cycles in
       all. SPP held one chain, and each stream's training replaced the
       other's chain after one or two steps, so 30 of 256 reads found
       their line prefetched, against 218 on unsampled pages.
     - serious
     - SPP holds two chains. A training goes to the chain on its page, or
       else to an idle chain, or else to the chain trained least recently,
       and ``pfc_cand`` keeps the last page and confidence of each chain.
     - ``test=csr,spp_pair``, 225 against 215 in that run
   * - N2
     - One sampled stream read every 2 link cycles. A step could issue only
       every two cycles, so the chain took one step per training and never
       got ahead; 15 prefetches were sent in 256 reads, 0 with SPP alone,
       against 146 on unsampled pages.
     - serious
     - A step can issue in the read cycle of the one before it, from the
       signature formed from the read data, so the chain stays 7 to 8 lines
       ahead of its base. The base trails the read at TRK by three to four
       reads, so the proposals reach TRK two to three lines ahead, and the
       candidate queue checked only its head, one candidate in three cycles
       or more, so each head met its read first. The buffer check now also
       takes the candidate behind the head, and loads stay three cycles
       apart, the pace of one fill.
     - ``test=rst_core,rst_count,spp_fast``, 177 sent with both prefetchers
       and 191 with SPP alone against 180 unsampled (quick bench, seed 1)
   * - N3
     - The four-state run on the RTL stopped at compile, because Icarus
       needs a cast where the fill state was assigned from a conditional.
     - minor
     - The assignment is written as an if and else.
     - ``make metrics-xprop-rtl``, 0 unknown samples and 805 of 805 reads
       answered
   * - N4
     - No test backed SPP's proposals up. A mutant of chain 0 counts a step
       in its decision cycle as out of flight, and one step too many while
       no step is there. It issues a step while the held step waits with
       both output places full, and each such step overwrites the held one,
       so lines of the path are never proposed. Every run passed with it.
     - minor
     - None in the RTL. The testbench fills the candidate queue with
       ``PF_LIMIT`` at 0, starts chain 0 on a fresh page behind it and,
       once the cap is raised, requires every line of the path to be sent
       exactly once.
     - ``test=sameline,spp_depth,spp_backlog``. With the mutant, 5 lines
       of the path from line 4 on are never sent, and on the RTL every line
       from 2 to 24 is sent once (quick bench, seeds 1 to 3)
