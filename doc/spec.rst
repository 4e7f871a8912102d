===========================
Hilversum-PFC specification
===========================

Hilversum-PFC is the prefetch and request-tracking slice of our CXL Type 3
memory expander. It sits between the CXL.mem transaction layer at the north
edge and the memory controller at the south edge. A read is served from a
16 KiB prefetch buffer when it hits, attaches to an in-flight prefetch or
demand read when one covers the line, and otherwise goes to the controller.
Two prefetchers (best-offset and signature-path) propose lines, and a SARSA
tuner sets how many of them are issued. Writes pass through to the controller
as addresses only, because write data bypasses the slice.

The behaviour follows "CAPO: Enhancing CXL-based Memory Expanders with
Adaptive Prefetching" (section 4.2 for the tracking rules, sections 4.3 and
5.1 for the tuner), in fixed point. The block is built flat in ASAP7 as one
level with top module ``pfc``, with 14 SRAM macros, and runs at 850 MHz. It
was planned at about 50,000 cells, and the first synthesis gave about 68,000.

Signals, handshakes, ordering rules and the register map are specified in the
Hilversum-PFC interface document. Port budgets and the hand-off are in the
Hilversum-PFC integration notes.

Clocks
======

============  ==========================  ===========  ================  ====================================
Clock         Source                      Period       Setup / hold      Use
                                                       uncertainty
============  ==========================  ===========  ================  ====================================
``core_clk``  port, fabric PLL            1,176 ps     35 / 8 ps         pipeline, tracking, buffer,
                                                                         prefetchers, tuner
``ctl_clk``   ``core_clk`` divided by 2   2,352 ps     70 / 8 ps         AXI4-Lite, settings, counters
``lnk_clk``   port, link PLL              2,000 ps     60 / 8 ps         link side of both crossing FIFOs
``tst_clk``   port                        10,000 ps    70 / 8 ps         scan shift only
============  ==========================  ===========  ================  ====================================

``pfc_clk_rst`` builds the root of each tree from kit cells. The ``core_clk``
and ``lnk_clk`` roots are clock muxes that select ``tst_clk`` when
``test_mode`` is high, and their outputs are the RTL signals ``core_ck`` and
``lnk_ck``. The ``ctl_clk`` root is a third mux, whose output ``ctl_ck``
follows ``core_ck`` in test mode and the divider otherwise. The divider
(``pfc_clk_div``) is a toggle flop on ``core_ck`` followed by a buffer, and
``ctl_clk`` is defined on the buffer's output. ``ctl_ck`` leaves the block on
``ctl_clk_o`` so that the AXI master at the chip top runs on the same edge as
our registers.

The core and ctl domains are synchronous, and paths between them are timed in
one core period in both directions. The link domain is asynchronous to both.
Every link crossing is a two-flop synchronizer (``pfc_sync``, without reset)
or a FIFO word qualified by a synchronized Gray pointer. Each such path is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``. The constraints use no clock groups.

Ports
=====

====================  ======  ============  ==================================================
Interface             Edge    Clock         Signals
====================  ======  ============  ==================================================
CXL.mem requests      north   ``lnk_clk``   ``lnk_req_*`` (valid, ready, op[1:0],
                                            addr[45:0], tag[15:0])
CXL.mem responses     north   ``lnk_clk``   ``lnk_rsp_*`` (valid, ready, data[511:0],
                                            tag[15:0])
controller requests   south   ``core_clk``  ``mc_req_*`` (valid, ready, op[1:0], addr[45:0],
                                            id[5:0], tag[15:0])
controller returns    south   ``core_clk``  ``mc_rsp_*`` (valid, ready, id[5:0], data[511:0])
AXI4-Lite             west    ``ctl_clk``   ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``,
                                            ``axi_r*``
link clock, reset     north                 ``lnk_clk``, ``lnk_rst_n``
clocks, resets, test  west                  ``core_clk``, ``tst_clk``, ``core_rst_n``,
                                            ``ctl_rst_n``, ``test_mode``, ``scan_en``,
                                            ``scan_in[7:0]``, ``scan_out[7:0]``,
                                            ``ctl_clk_o``
====================  ======  ============  ==================================================

Every north and south port is registered next to its pins. Write data never
enters the block. ``mc_req_id`` is the tracking index (0 to 31 for the demand
table, 32 to 63 for the prefetch table), and ``mc_req_tag`` carries the host
tag of a write so that the controller can pair it with the bypassed data.

The memory controller is outside the block, and the design relies on three
rules for it:

- It keeps requests to the same line in order. A read sent after a write of
  its line then sees the write, and a prefetch sent before a write returns the
  line from before it.
- It shares the core reset, so that no return from before a core reset can
  reach an id that has been reused since.
- Its round trip under load, from the ``mc_req`` transfer to the ``mc_rsp``
  transfer, is 40 ns. The link rate on all-miss traffic is specified at that
  figure (see Tracking depth).

Resets
======

Each domain has its own active-low reset port (``core_rst_n``, ``ctl_rst_n``,
``lnk_rst_n``), asynchronous to every clock. ``pfc_rst_sync`` synchronizes
both edges of it with two flops and gives an active-high ``*_reset``, which is
asserted two to three destination edges after the port falls and released two
to three edges after it rises. The ctl reset is the exception described
below: it is synchronized on ``core_clk``, so its two to three edges are core
edges, and the AXI readies follow at the next ctl edge. Every flop behind it
uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
An unsynchronized assertion would reach those flops inside their setup
window, so the assertion is synchronized as well. The link reset is also
synchronized into the core domain (``lnk_reset_core``) and the core reset into
the link domain (``core_reset_lnk``).

A reset port must stay low for at least 16 core cycles with all clocks
running, so that every synchronizer sees it. The crossing FIFOs need more than
about 10 ns. The testbench holds each reset low for at least 40 ns.

The divider flop is cleared by ``core_reset``, so ``ctl_clk`` is held low
while the core is in reset. The ctl domain then keeps its state and the AXI
port sees no edge. A synchronizer on ``ctl_clk`` would therefore miss a ctl
reset that ends inside a core reset, and in a four-state simulation with all
resets released together the ctl registers stayed unknown. So ``ctl_rst_n`` is
synchronized on ``core_clk`` instead, and ``ctl_reset`` is a core flop that
changes only at core edges that carry no ctl edge. It is set while the
synchronized ``ctl_rst_n`` is low and cleared only at a core edge just after a
ctl edge, so at least one ctl edge always sees it. A ctl reset asserts three to
five core cycles after ``ctl_rst_n`` falls. A ctl reset that falls inside a
core reset takes effect at the first ctl edge after the core reset ends.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 10 50 40

   * - Reset
     - Cleared
     - Kept
   * - core
     - Demand and prefetch tables, candidate queue, demand queue, pipeline,
       return register, fill buffer, buffer valid, used and PLRU bits,
       prefetcher and tuner state, and both crossing FIFOs with the lines in
       them. After release a 256-cycle walk clears the SPP tables and the
       Q-table.
     - Settings and counters, because ``ctl_clk`` is stopped.
   * - ctl
     - Settings return to their reset values and counters to zero. Pending
       AXI responses are dropped.
     - Everything in the core and link domains. The core runs on with the
       default settings.
   * - lnk
     - Both crossing FIFOs with the lines in them. Every read that entered
       before the reset is orphaned and gets no response.
     - Tracking, prefetch entries, candidates, buffer contents and tuner
       state.

Crossing FIFOs
--------------

Each crossing FIFO is reset as a unit. Each side has a stop condition, its own
reset or the other side's reset synchronized into it. While stop is high the
side neither pushes nor pops. Its pointers are cleared three of its own cycles
after stop rises and stay cleared until three cycles after stop falls, and the
side stays stopped until then. The delay is needed because the two sides learn
of a reset through separate synchronizers, up to two periods apart, and a
pointer cleared on one side must not reach the other through its pointer
synchronizer while that side is still live. A Gray pointer therefore never
moves backwards in a live side.

The core counts response-FIFO reservations itself (see Request pipeline).
Every reserved read is eventually pushed or dropped, so the count stays exact
across a flush. It is only conservative until the orphaned reads have drained.
The FIFO's one-cycle ``rsp_flush`` pulse is not used.

A core reset discards every read in flight, so the host sees the same loss as
after a link reset. The memory controller shares the core reset, and any
return whose id is not outstanding is dropped and counted.

Link epoch
----------

A read from before a link reset must not be answered afterwards, because the
host may already have reused its tag. Two mechanisms drop such reads:

- The core keeps a one-bit link epoch that toggles on every rising edge of
  ``lnk_reset_core``. Each request in RD to WR carries the epoch with which it
  was popped. A hit whose epoch differs from the current one in WR is dropped
  in place of the push, though it still takes the write port for that cycle.
- Every demand entry has a sticky orphan bit. It is set on every rising edge
  of ``lnk_reset_core``, and at allocation when the request's epoch differs
  from the current one. An answer to an orphaned entry is dropped.

A dropped read releases its response-FIFO reservation. The pipeline drains
within four cycles, far inside one reset pulse, so the epoch on the stages
cannot alias. A demand entry, on the other hand, can wait for its return
across two link resets, which would bring a one-bit epoch back to its old
value, and that is why the entries keep a sticky bit. The request FIFO's core
side stays stopped for three cycles after ``lnk_reset_core`` falls, so no
read can enter with the old epoch.

Orphaned entries stay allocated until their return arrives, and new reads may
attach to them. The orphan bit belongs to each entry, so an attached read from
after the reset is answered normally.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset. Every ready
and valid at the pins is a flop with a synchronous reset, so it falls at the
first edge at which its internal reset is sampled:

- ``lnk_req_ready`` is low while the request FIFO's link side is stopped.
- ``lnk_rsp_valid`` is low while the response FIFO's link side is stopped.
- ``mc_req_valid`` and ``mc_rsp_ready`` are low while ``core_reset`` is
  asserted.
- ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
  ``ctl_reset`` is asserted, and no AXI edge occurs during a core reset.

Modes and scan
==============

==========  =============  ===========  =======================================
Mode        ``test_mode``  ``scan_en``  Tree roots
==========  =============  ===========  =======================================
``func``    0              0            ``core_clk``, divider, ``lnk_clk``
``shift``   1              1            ``tst_clk`` on all three
==========  =============  ===========  =======================================

Both modes are timed at the SS, TT and FF corners. In ``shift`` the reset
synchronizers are ordinary scan flops under the control of the chains.

Scan is full scan with eight chains ordered by location, each inside one clock
tree: six on ``core_clk``, one on ``ctl_clk`` and one on ``lnk_clk``. A chain
that has to cross trees gets a lockup latch at the crossing. Flops are swapped
to scan flops and stitched by our own odb script, because ``scan_replace``
fails on ASAP7. In the RTL ``scan_in`` and ``scan_en`` drive nothing and
``scan_out`` is tied low until stitching. Clock gates take ``scan_en`` on
their test input. No chain ends on the first stage of a synchronizer.

Request pipeline
================

The request path is a five-stage pipeline on ``core_clk``:

1. RD. The request FIFO output register is popped, and the tag SRAM row of
   the set (``addr[5:0]``) is addressed in the same cycle.
2. TAG. The four 40-bit way tags are compared with ``addr[45:6]``. The
   way-match vector is registered without the valid bits. The set's valid
   and used bits are registered beside it, with a bypass for every change to
   that set in the same cycle (a write in TRK clearing a way, a hit touching
   the used bit, a fill clearing its victim), so the TRK set index has a small
   fanout.
3. TRK. Match and merge in one cycle. The 46-bit line address is compared
   with every valid demand entry, prefetch entry and candidate, the valid bits
   are applied to the registered way match, and the outcome is written back in
   the same cycle. A new demand entry enters the demand queue through a push
   register, which serves as the queue head while the queue is empty, so a
   miss can still be loaded into ``mc_req`` in the cycle after TRK.
4. DAT. On a buffer hit both line SRAMs are read at ``{way, set}``.
5. WR. The 512-bit line and the host tag are pushed into the response FIFO.

Because TRK reads and writes the tracking state and the valid bits in one
cycle, the next request sees the previous one. No stage after RD ever
stalls. Instead RD pops a request only when, counting the requests already
in TAG and TRK:

- a demand entry is free, and
- for a read, a response-FIFO place is free. The count of reserved places
  covers reads popped whose response has not yet been pushed or dropped.

A request popped in RD allocates in TRK two cycles later, so an entry
whose answer is certain in the pop cycle or the next one is counted as free.
An answer is certain in the next cycle when the pin register holds a known
demand return and no buffer hit is in DAT, because the return register then
holds a demand return or a prefetch return with reads still attached. A
write's entry is counted as free once it has been released. A buffer hit in
WR has priority at the response-FIFO write port, so WR never waits.

A request has TRK to itself. A candidate promotion and a candidate insert
use TRK only in cycles without a request, and may share such a cycle. A
candidate of the line being promoted in that cycle is then discarded as a
duplicate of the queue head.

TRK outcomes
------------

A read (``op`` 00 or 10) takes the first outcome that applies:

1. Buffer hit (registered way match and valid bit). The line is read in DAT
   and no entry is allocated.
2. A matching prefetch entry that is sent or filling and not voided. A demand
   entry is allocated and attached to it. It is never sent.
3. A matching root demand read, meaning one that is queued or sent, not
   attached itself, not yet returned and not closed by a later write. A
   demand entry is allocated and attached to it, and is never sent. So no line
   is read twice from the backend while one read covers it.
4. Otherwise a demand entry is allocated and enqueued, and a matching
   candidate is cancelled.

A write (``op`` 01 or 11) cancels a matching candidate, voids a matching
prefetch entry, clears the valid bit of a buffered copy, closes matching
demand reads for attaching, and allocates a demand entry that is enqueued.
The write's demand entry is released when the write is loaded into the
``mc_req`` output register.

Tracking tables
---------------

The demand table and the prefetch table have ``TRACK_DEPTH`` entries each, and
their indices are the controller ids (0 to ``TRACK_DEPTH`` - 1 and 32 up). The
candidate queue has 16 entries in flops and is the prefetch queue. The demand
queue has ``TRACK_DEPTH`` places and never overflows, because every queued
request holds a demand entry.

``TRACK_DEPTH`` is legal from 16 to 32 and set to 24. The rule was to bring
the cell count nearest 50,000 within 24 to 32 (see Sizes and margins). The
first synthesis at 24 already gave 67,820 cells, so 24 stands.

Prefetch entries
----------------

The candidate queue holds prefetches that have not been sent. A candidate
passes a buffer check in a free tag SRAM slot before it is loaded, and one
found in the buffer leaves the queue. The check is granted to the head, or to
the candidate behind the head while the head's own check is in flight or done,
so the next check runs while the head waits for the controller port. A
prefetch counts as sent when it is loaded into the ``mc_req`` output
register, and its prefetch entry is created through TRK in that cycle. The
head is loaded only when the demand queue and its push register are empty,
no request is in TRK, its buffer check has passed, a prefetch entry is free,
fewer than ``PF_LIMIT`` prefetch entries are in state sent and the last load
was at least three cycles before. The three cycles are the pace of one fill,
so that a burst of prefetch returns does not overrun the two fill lines. A demand
therefore attaches only to a sent prefetch, as section 4.2 of the reference
requires, and a demand or write that meets an unsent one cancels it. Fills do
not hold the head back. A load does not use the tag port, and the line of a
queued candidate never has a filling entry, because TRK discards such a
candidate.

===========  ==============================================  ==============================================
State        Entered when                                    Left when
===========  ==============================================  ==============================================
sent         the candidate is loaded into the ``mc_req``     its return is routed
             output register
filling      the return moves into the fill buffer           the fill commits, or ends after a void
released     the fill commits or ends, or the return goes    no read is attached any longer
             to the return register
free         the last attached read has been answered        the entry is reused
===========  ==============================================  ==============================================

A write to the line of a sent or filling entry sets its voided flag. A voided
entry takes no new attachments, and its fill is skipped. Reads attached before
the write still receive the line, because they were ordered before it. The
entry keeps its id until the return arrives. A released entry is no longer
matched for attachments, but it keeps its fill-buffer line or the return
register until every attached read has been answered, and only then becomes
free, one entry per cycle. Sent, filling and released entries all discard a
candidate of their line, so a line never has two prefetch entries while one
still answers its reads.

Prefetch reads share the controller's read queue with demand reads, and at
degree 8 up to ``TRACK_DEPTH`` of them can be outstanding ahead of later
demand reads. ``PF_LIMIT`` caps the number of entries in state sent, which a
core reset returns to 0. The load condition ends the block's worst setup
path, so the cap reaches it from a flop (``cap_open``) computed one core cycle
ahead. At every core edge ``cap_open`` is set when the count after the edge
is below ``PF_LIMIT`` as it stood before the edge. The count is therefore
exact, including a load and a routed return of the cycle before, while the
setting lags by one core cycle. A new value applies to loads from the core
cycle that starts one core edge after the ctl edge that writes it.

- At 0 no candidate is loaded, and entries already sent complete normally.
- At 24 to 31 the cap never binds at the built depth of 24, because with
  every entry sent no entry is free. At its reset value the cap has no
  effect.
- The reset value of 24 and the five-bit field are sized for
  ``TRACK_DEPTH`` = 24 and do not follow the parameter. At a larger depth the
  reset value would bind, and at 32 every value would. The RTL keeps them as
  they are, since no other depth is built.
- Lowering the cap below the count in flight drops and cancels nothing. Sent
  entries complete as usual, queued candidates wait, and loads resume once
  the count falls below the cap.

While the cap holds candidates back, both prefetchers train on demand reads
as before and the budget grows at the degree in force. The tuner closes its
windows on demand reads and picks the degree from its own counts, which
simply see fewer prefetches sent (``PF_SENT`` counts loaded candidates only).
Held candidates wait in the queue, where a demand read or write of their line
cancels them as usual. The places behind a held head stay counted, so the
queue frees a place only when its head is loaded or cancelled. Once no place
is free, the candidate unit waits as for any full queue (see Prefetchers and
candidates).

``PF_LIMIT`` is a ctl-domain setting like ``DEGREE``. A core reset leaves it
alone. A ctl reset alone returns it to 24, so the cap stops binding one core
cycle later, while prefetch entries, candidates and requests in flight are
kept.

Return path and fill buffer
---------------------------

A return is captured in a pin register at the south edge and routed in the
next cycle:

- Unknown id (no entry of that id in state sent, so not outstanding at the
  ports). Dropped and counted (``EV_RETURN_DROP``).
  This covers ids above the table depth, ids of writes and ids from before a
  core reset.
- Prefetch return, not voided, with a fill-buffer line free. The line moves
  into the two-line fill buffer and the entry becomes filling. Attached reads
  are answered from there, and the fill sequence below starts.
- Any other return goes to the 512-bit return register when it is free. A
  demand return is answered to every entry attached to it and then to its
  own entry, so that the root index is not reused while others point at it.
  Orphaned entries are answered (that is, dropped) before live ones, lowest
  index first in each group, which keeps the push decision off the pick
  logic. A prefetch return in the return register
  releases its entry at once, and counts ``EV_FILL_DROP`` unless it was
  voided.
- A return leaves the return register in the cycle of its last answer, or at
  once if nothing is attached to a prefetch return. A fill line leaves in the
  cycle of its last answer if its fill has finished. A fill line whose reads
  were all answered before its fill finished is freed in the cycle after the
  fill, or one cycle later when the return register frees a prefetch entry
  in that cycle.

``mc_rsp_ready`` is a flop that is high when the pin register or the return
register will be free after the edge. Back-to-back returns with one answer
each are taken at 567 M lines per second, against 500 M needed.

The response-FIFO write port serves, in this order: a hit in WR, an answer
from the return register, an answer from fill line 0, then from fill line 1.
One line is written per cycle.

The fill writes a prefetched line into the buffer in three steps. Only one
fill runs at a time in the whole buffer, taking the two fill lines in turn:

1. The tag row of the set is read (one tag slot). The victim is the lowest
   invalid way, otherwise the tree-PLRU way, and its valid and used bits are
   cleared in that cycle. The PLRU bits are touched by every buffer hit and by
   every commit.
2. Both line SRAMs are written at ``{way, set}`` in a cycle without a hit
   read in DAT.
3. The tag row is written back with the new tag in the victim way (one tag
   slot). In the same cycle the valid and used bits are set, the PLRU bits
   are touched and the prefetch entry is released.

The commit of step 3 is granted only in a cycle with no pop in RD and no
request of the same set in TAG or TRK. The tag row is sampled at the end of
RD, so a request in TAG during the commit would carry a way match from the old
row and reach TRK after the valid bit is set. With several ways it could then
match the victim's old tag in the way that has just received the new line. A
request in TRK would meet the entry in the commit cycle. Any request of the line therefore reaches TRK while the entry
is still filling, where a read attaches and is answered from the fill buffer
and a write voids the entry. A voided entry skips the remaining fill steps,
and if step 1 is already done the victim way just stays invalid. A read whose
TRK saw the victim still valid has its DAT read before step 2, because hit
reads have priority at the line SRAM port.

When a fill commits, or ends after a void, a fill waiting in the other fill
line asks for step 1 in the next cycle, with no idle cycle between, and step 1
is granted in a cycle without a pop. A candidate buffer check may take the tag
port while a commit waits for its set. A commit held back by a read of its own
line therefore delays the next fill only by the cycles it is held, and holds
back neither the checks nor the prefetch loads. Otherwise, on a stream
whose prefetches arrive just in time, each commit would wait for its own read
and make the next fill late as well, and every later prefetch of the stream
would be a late hit.

A fill step that has waited seven cycles for the tag port stops RD from
popping until it is granted, so a steady stream of lookups cannot starve the
fills. Only prefetched lines are filled. A buffer hit leaves the line in
place.

SRAM ports
----------

==============================  =====================================================
Port                            Priority, highest first
==============================  =====================================================
tag SRAM, one port, no mask     lookup (addressed in RD), fill step 1 or 3, candidate
                                buffer check
line SRAMs, one address         hit read in DAT, fill write
response-FIFO write port        hit in WR, return register, fill line 0, fill line 1
SPP tables                      clear walk, training, lookahead
Q-table                         clear walk, window-end update
==============================  =====================================================

Buffer organization
-------------------

The buffer holds 16 KiB in 4 ways by 64 sets. The set is ``addr[5:0]`` and
the tag ``addr[45:6]``. A tag row (64x256) holds way ``w`` in bits
``[64w+39:64w]`` and zeros elsewhere. The two 256x256 line SRAMs are
addressed by ``{way, set}``. Bytes 0 to 31 of a line (``data[255:0]``) are in
line SRAM 0 and bytes 32 to 63 in line SRAM 1. Valid, used and tree-PLRU bits
are flops. A write clears only the valid bits of matching ways, so the unknown
tags of never-written rows cannot reach the valid flops in a four-state
simulation.

Prefetchers and candidates
==========================

Both prefetchers train on every op 00 read, whether it hits, attaches or
misses, through ``train_valid`` and ``train_addr`` from flops one cycle after
TRK. Op 10 reads do not train. Candidates stay inside the 4 KiB page of
their trigger.

- Best-offset (``pfc_bop``) keeps a 64-entry recent-request table and its
  offset scores in flops, so it sees every demand read. It tests 52 offsets,
  plus and minus every line distance below 64 with no prime factor above 5. A
  learning phase ends when an offset reaches a score of 31 or after 100
  rounds. Prefetching is on when the best score is above 1. Without feedback
  from fills every multiple of a stride scores alike, so a stride of 3 can
  learn an offset of 6.
- Signature-path (``pfc_spp``) keeps its signature table in a 256x32 macro and
  its pattern table in a 256x64 macro. A training step reads and writes each
  table, at most one step every two cycles. SPP trains only on
  pages whose 4-bit page hash (the page number folded by XOR) is below
  ``SPP_SAMPLE``. A sampled access that finds the four-entry training queue
  full is dropped, and that table row's page history starts again, so no
  delta that skips an access is learned. Turning ``spp_en`` off restarts
  every page history. The signature is 12 bits.

SPP follows up to two streams, each with a lookahead chain of its own. A
chain starts from a training with a signature-table hit, at the trained
offset (the chain's base) with a path confidence of 1.0. Each lookahead step reads the pattern-table row of
the chain's signature, takes the delta with the highest count, and proposes
the line at that delta from the last one proposed. Lookahead runs to a depth
of the degree rounded up to whole lines ahead of the base, while the path
confidence stays at 0.25 or more and inside the page, and is off at degree 0.
A step that fails either test ends the chain.

A training with a signature-table hit goes to the chain on its page, which is
the chain that runs there or has a new chain for that page waiting in its
pending slot. Otherwise it goes to an idle chain, chain 0 first, and when
both chains are busy, to the chain that was given a training least recently.
Everything below applies to each chain and the trainings given to it.

The chain computes one step more than its depth and holds that step's proposal
until the stream moves the base. The step beyond the depth is issued only when
no earlier step is before its decision, so the held step is always the last
one in flight and every proposal before it has been made. A lower degree takes
effect at the next training that keeps the chain, but while more than one step
is in flight the depth falls no lower than one line below the newest step.

A read on a chain's page that reads the first line proposed beyond the base
makes that line the base in the cycle after TRK, from the training flops. This
releases the held proposal in the same cycle and lets the chain take its next
step, with its path confidence and last proposed line kept. A kept chain's new
proposal thus reaches TRK four cycles after its read, as a best-offset
candidate does. The base moves even when the read finds the training queue
full. The read's own training then keeps the chain, as does a training on the
chain's page that reads the base again. A read that meets another training in
stage C in that cycle, or one that arrives before the step for its line has
read the pattern table, is checked in its own stage C instead, and only when
its training hits the signature table. Any other training given to the chain
starts a new chain there. When steps of the old chain are still in flight,
the new chain waits for them in the chain's pending slot, and the old chain's
steps propose nothing if the new one is on the same page.

A lookahead step is issued in a cycle in which no training is in stage B or C,
whether or not that training uses the pattern table. A chain can issue a step
in the read cycle of its last one, because the next signature is formed from
the read data in that cycle, and a step's confidence product takes the
decision register of the step ahead of it. When both chains have a step to
issue, they take the free cycles in turn. A step takes five cycles from its
read to its decision. In each chain, steps in flight and proposals waiting in
its two output places are at most three before an issue, and a step that
finds both places full waits in its decision cycle. The two chains' proposals
are offered to ``pfc_cand`` in turn.

On a single sampled stream read every 4 link
cycles (125 M reads per second) or more slowly, a new chain reaches the full
depth within about as many reads as the depth and then stays there. A
prefetch is in the buffer before its read when the depth in read intervals
covers about 51 core cycles at the 40 ns round trip. That is about 48 cycles
from a read at TRK to the fill commit of the prefetch it releases (insert at
4, acceptance at about 9, return at about 43), plus three cycles, because the
commit must come before the later read pops from RD, two cycles ahead of its
TRK. So the depth of 8 lines at degree 32 covers one read every 4 link cycles
(54.4 core cycles) with about three cycles to spare. Two sampled streams read
in turn keep a chain each, so the depth covers each of them at one read every
8 link cycles. At one read every 2 link cycles the pattern table has about
1.4 free cycles per read (see Port slots), and the chain reaches the depth
ahead of its base within a page. The base is then three to four reads behind
the read at TRK, since every read reaches the base only in its stage C, so
the proposals reach TRK two to three lines ahead of the stream. The
candidate queue checks each of them while the one ahead waits for the port
(see Prefetch entries), so they are sent before their reads, though late
at the 40 ns round trip, as best-offset's are at this rate. A third sampled stream read in turn with two
others takes a chain from one of them at each training. Above 425 M sampled
reads per second, which the full request rate reaches on a single sampled
page or over many pages at ``SPP_SAMPLE`` 14 or more, the training queue
overflows and lookahead takes no step.

``pfc_cand`` turns the degree into a budget. Each op 00 demand read adds the
degree in quarter lines, and a candidate is issued for every whole line, up
to eight in hand. An SPP proposal is preferred when its path confidence is at
least the best-offset score. A best-offset trigger on a page that SPP
samples is left to SPP once the last proposal taken from one of SPP's chains
was a line of that page, while that proposal's confidence is at least the
trigger's score. Best-offset
thus serves the first reads of each new page while SPP's chain there gets
ahead.
Otherwise best-offset issues the trigger plus one, two and more offsets while
the budget lasts. A proposal that finds no budget is dropped. At degree 0
nothing new is offered, but a candidate already offered stays valid until TRK
takes it.

The candidate queue counts its places from head to tail, so a cancelled
candidate keeps its place until the head passes it. When no place is free,
``pfc_cand`` holds the candidate in its output register and offers no other.
The budget still grows with every op 00 read, up to its eight lines. An SPP
proposal waits while budget remains, and lookahead stops behind it as
described above. A waiting best-offset stream is replaced by the next
best-offset trigger. Training never waits for the queue.

TRK discards a candidate whose line is in any demand entry, in a prefetch
entry that is not free, or in the candidate queue. ``CTRL.prefetch_en`` low forces the degree to
zero, and ``CTRL.bop_en`` and ``CTRL.spp_en`` turn each prefetcher off.

Tuner
=====

``pfc_tuner`` follows section 4.3 of the reference, with the values of
section 5.1 (table 3), in fixed point. The Python reference model
(``model/tuner.py``) gives the same results bit for bit and produces the unit
test vectors. Every product by a constant is a sum of shifts, and terms that
can be negative are formed on the magnitude, so all rounding is toward zero.
Each ratio is a restoring division whose quotient saturates at its width.

Windows
-------

A window closes in the core cycle in which the count of demand reads (op 00
and 10) reaches ``WINDOW``, clamped to 64 to 4,096, and that cycle's events
belong to it. If ``WINDOW`` is lowered to or below the reads already counted,
the window closes without waiting for another read. Counting starts when the
clear walk ends. Over a window the tuner counts reads, core cycles (20 bits,
saturating), writes, useful hits (first hits on a line after its fill), late
hits (reads attached to a prefetch entry), prefetches sent, backend busy
cycles (``mc_req`` transfers or stall cycles) and the outstanding sum. The
outstanding sum is the sum per cycle of demand reads loaded into the
``mc_req`` output register whose return has not yet been routed. When the
cycle count saturates, the other per-cycle counts stop with it. The event
inputs are registered once at the tuner. The update is a fixed program of 42
steps with two restoring dividers, and the new degree reaches the candidate
unit 44 cycles after the closing read. A window has at least 64 reads, so an
update always ends before the next close.

The window phase counts 0 to 31. Phase 0 is a warm-up window and phase 1 a
measurement window, both at degree 0 and without Q update, random draw or
epsilon decay. Phases 2 to 31 are policy windows. The degree chosen at the
end of phase 31 is held over the two probes and applied from phase 2, and the
SARSA chain steps over them, so a probe's reward is never credited to an
action. The first window after a core reset is a warm-up. The first policy
window after a core reset, or after a window that closed while ``tuner_en`` or
``prefetch_en`` was low, runs at the ``DEGREE`` setting and records no action.

State and reward
----------------

The latency L is ``min(65535, floor(16 x outstanding sum / reads))`` in core
cycles Q4. By Little's law this is the backend wait averaged over all demand
reads, with hits and attached reads counted as zero, which is what
prefetching improves. The state is 7 bits, ``{band, accuracy, coverage,
front, back}`` from bit 6 down:

==========  =====  ==================================================================
Field       Bits   Rule
==========  =====  ==================================================================
band        2      degree in force (Q4): 0 for 0, 1 for 1 to 4, 2 for 5 to 12,
                   3 for 13 to 32
accuracy    2      0 when no prefetch was sent, else 1 below 3/8 useful hits per
                   prefetch sent, 2 below 3/4, 3 otherwise
coverage    1      (useful + late hits) x 4 >= reads
front       1      reads x 16 >= cycles x 7
back        1      busy cycles x 4 >= cycles x 3
==========  =====  ==================================================================

The reward is Q12 (4096 is 1.0), with the weights of the reference as
multiples of 1/128 (0.35 as 45/128, 0.15 as 19/128, 0.10 as 13/128, 0.04 as
5/128):

- Latency term. When the baseline B is valid and not zero,
  ``sign(B - L) x min(1440, floor(|B - L| x 1440 / B))``, else zero. This is
  0.35 (B - L) / B, limited to plus or minus 0.35.
- Use and waste term. With useful = hits + late and waste = max(0, sent -
  useful), X = 19 useful - 5 waste and the term is ``sign(X) x min(2047,
  floor(|X| x 32 / reads))``.
- Cost term. With o the count of k in 1 to 4 for which 4 busy >= k cycles, and
  w the count of k in 1 to 4 for which 8 writes >= k cycles, the term is
  ``min(1024, floor(8 x sent x (19 o + 13 w) / cycles))``. It weights the
  prefetch share of the controller port by backend load and write load.
- The reward is latency plus use minus cost.

Q-values and degree
-------------------

A Q-table row holds Low in bits [15:0], Moderate in [31:16], Aggressive in
[47:32] and a spare field in [63:48]. Q-values are signed 16-bit Q12 and
saturate. At the end of a policy window that ran action A chosen in state S',
the tuner encodes S, chooses A' from the row of S as read, and adds alpha
(R + gamma Q(S, A') - Q(S', A)) to Q(S', A). Gamma is 0.8984 (m - m/8 + m/64
+ m/128) and alpha 0.0996 (m/16 + m/32 + m/256 + m/512).

- Greedy choice takes Moderate if it is at least both others, else Low if it
  is at least Aggressive, else Aggressive.
- Epsilon is a 24-bit fraction, starting at 1,677,722 (0.10) with a floor of
  167,772 (0.01). After each policy window it decays by e/1024 + e/65536 +
  e/131072, each term truncated, which is about 0.9990 of e.
- The 16-bit Fibonacci LFSR (x^16 + x^14 + x^13 + x^11 + 1) shifts right, and
  bit 15 takes the XOR of bits 0, 2, 3 and 5. It is loaded from ``SEED`` at
  core reset and whenever the setting changes, with 0 loading 0xACE1. Each
  policy window draws two words of 16 steps each. The first explores when it
  is below epsilon[23:8], and bits [7:0] of the second choose Low below 85,
  Moderate below 170 and Aggressive otherwise.
- The confidence c is 0 when the margin of A' over the better of the other two
  is not positive, else ``floor(16 x margin / (|Q(A')| + |runner-up|))``.
- The degree in Q4 is c/4 for Low (0 to 4), 8 + c/4 for Moderate (8 to 12)
  and 16 + c for Aggressive (16 to 32), after the degree ranges of section 5.4
  of the reference.

Baseline and micro-explore
--------------------------

Only the measurement window updates the baseline. The first one sets B = L,
and later ones move B towards L by d/8 + d/16 + d/128 + d/256 with
``d = |L - B|``, each term truncated (51/256 of d, about 0.2). The reference
keeps a baseline table indexed by read and write pressure. The block keeps one value, which
``BASELINE`` shows.

Consecutive policy windows at degree 0 are counted (probes neither count nor
break the run, saturating at 63). When ``EXPLORE`` is not zero, the count has
reached it and the chosen degree is 0, the next window runs at degree 1 (Q4
value 4), the top of the Low range. ``EXPLORE`` = 0 turns micro-explore off.

With ``CTRL.prefetch_en`` low the degree is 0, and with ``CTRL.tuner_en`` low
it is the ``DEGREE`` setting clamped to 32. While either is low, windows still
close and are counted, but no update runs. The phase returns to 0 and the
chain and the degree-0 count are cleared, while Q-values, epsilon, LFSR and
baseline are kept. The degree output is registered.

CSR block
=========

``pfc_csr`` is an AXI4-Lite slave with a 12-bit address and 32-bit data on
``ctl_clk``. The settings are ctl-domain registers that the core reads as
synchronous paths, and their consumers apply the clamps. A core flop that
toggles with the divider gives the ctl phase. Each core event of the cycle
that ends on a ctl edge is held and added to the event of the next core cycle,
so every counter receives an increment of 0 to 2 per ctl cycle, and every
event is counted once. The status values are copied into core flops in the
same phase, so a ctl edge always reads a stable value.

The pair registers have no core reset. A core reset stops the divider before
the ctl edge that would take the last pair, so that pair is held through the
reset and added at the first ctl edge after it. Only a half pair loaded at
the first core edge that samples ``core_reset`` can be dropped, and it holds
events caused after ``core_rst_n`` fell. At power-up the pair is unknown until
its first load. The ctl reset, applied with the core reset at power-up,
covers the first ctl edge after the core reset and keeps that value out of
the counters.

==================  =================================================================
Addresses           Group
==================  =================================================================
0x000               identification
0x004 to 0x01C      settings (``CTRL``, ``DEGREE``, ``WINDOW``, ``EXPLORE``,
                    ``SPP_SAMPLE``, ``SEED``, ``PF_LIMIT``)
0x020 to 0x028      status (``STATUS``, ``BASELINE``, ``WINDOWS``)
0x040 to 0x074      fourteen 32-bit event counters, in the order of the ``EV_*``
                    indices
==================  =================================================================

Fields, access and reset values are in the register map of the interface
document. ``PF_LIMIT`` exists from release 1.5, together with revision 2 of
the register map in ``ID[7:0]``. Release 1.4 reads revision 1 and leaves
0x01C unmapped.

Memories
========

=====================================  ==============================  =====  ============
Use                                    Macro                           Count  Size (um)
=====================================  ==============================  =====  ============
buffer lines, 32 bytes of each line    ``fakeram7_256x256``            2      33.25 x 84.0
buffer tags, one set per row           ``fakeram7_64x256``             1      33.25 x 46.8
SPP signature table                    ``fakeram7_256x32``             1      8.36 x 42.0
SPP pattern table                      ``fakeram_256x64``              1      16.72 x 42.0
Q-table                                ``fakeram7_128x64``             1      16.72 x 21.6
response FIFO, 64 bits of each line    ``fakeregfile_64x64``           8      8.36 x 28.0
=====================================  ==============================  =====  ============

Every macro sits behind a wrapper (``pfc_sram_sp``, ``pfc_sram_rf``) whose
macro instance is ``u_macro``. A response-FIFO macro is written on ``core_clk``
and read on ``lnk_clk``, and its write mask is tied high. The macro views are
typical only (0.7 V, 25 C), so the macros carry a 10% derate and every figure
that rests on them is an estimate. The project has its own models of the 128x64, the
64x256 and the two-clock macro, because the shipped ones are empty or have the
wrong ports. The kit's models of the other three drive unknown read data in
every cycle without a read, so their read data is used only in the cycle after
the read.

Floorplan
=========

Requests enter at the north and leave at the south as addresses. Lines return
at the south and leave at the north. The 512-bit paths therefore run north to
south through a column of data macros, and the address logic sits beside it.

- North edge. The eight response-FIFO macros stand in a row flush with the
  edge, a little east of the middle, under the ``lnk_rsp_*`` pins (64 bits of
  the line each). The FIFO's write register, output register and 64x16 tag
  array are below them. The ``lnk_req_*``, ``lnk_clk`` and ``lnk_rst_n`` pins
  are to the west of the row, over the request FIFO.
- South centre. The two line SRAMs stand back to back on the centre line,
  above a 16 um strip along the south edge that holds the pin and return
  registers under the ``mc_rsp_*`` pins. Line SRAM 0 shows its pins to the
  west and line SRAM 1 (flipped) to the east. The fill buffer is above the
  return strip, and the read data runs up to the response FIFO.
- Tracking region. A 20 um channel west of line SRAM 0 holds the TRK logic.
  The tag SRAM (flipped) stands on its west side, halfway up the core, so the
  tag SRAM and line SRAM 0 both show their pins to the TRK region.
- East edge. The SPP signature table sits flush in the south-east corner. The
  pattern table and the Q-table, of equal width, are stacked flush with the
  edge one channel above it. All three show their pins to the west, where the
  prefetcher, candidate and tuner logic sits.
- South-east. ``pfc_sched`` under the ``mc_req_*`` pins, which lie between
  the line SRAMs and the signature table.
- West edge. AXI pins, ``pfc_csr``, ``pfc_clk_rst``, and the clock, reset and
  scan ports.

All macro pins are on the left edge on M4. A macro is flipped (MY) where that
turns its pins towards its logic. Every macro is placed flush with the core
edge or with at least 14 um of rows beside it, and channels between macro
groups are 16 um wide. The response-FIFO macros stand back to back in pairs,
one of each pair flipped, so that the pin edges of neighbouring pairs face one
channel. Rows are cut back 3 um beside every macro and 2 um above and below
it, for pin access and for the hold buffers at its inputs. Placement is
scripted by instance query, not by the macro placer, and the pin regions
follow the placed macros.

The 512-bit return bus fans into ten data macros (two line SRAMs and eight
response-FIFO macros). It is registered at the south edge, so no port drives
a macro directly, and each response-FIFO macro is written from the FIFO's own
write register next to it.

Power
=====

The grid has M1 and M2 follow-pins, M5 and M6 straps at 5.4 um as in the
platform's grid, M7 straps at 10.8 um, and M8 and M9 straps at 21.6 um up to
the block's supply pins on M9. M8 and M9 carry power only, and signals are
routed on M1 to M7. The SRAM supply pins are M4 bars, which the M5 straps
cross.

The static IR drop limit is 3% of the supply on each rail. The budget assumes 3.0 mW
for each 256x256 macro, 1.0 mW for each other single-port macro and 0.8 mW
for each two-clock macro, which gives 16.4 mW of SRAM. Logic adds about
30 mW, and the mesh is sized for about 46 mW in total. Both power figures are
estimates, and the drop is measured by the sign-off run.

Clock trees and hold
====================

There are three functional trees, one per domain, each with its test mux at
the root. Skew is at most 80 ps per domain. Insertion delay is at most 350 ps
on ``core_clk`` and ``lnk_clk`` and 420 ps on ``ctl_clk``, which includes the
divider.

Delay budget
------------

The trees are built to the following SS budget, counted from the clock port.
Each level's figure is the delay allowed from its input to the input of the
next level, wire included. The ``ctl_clk`` tree starts at the core root mux,
so its first row holds the core port, the core mux and the divider (flop,
inverter, output buffer and ctl mux).

======================================  ============  ============  ============
Level                                   ``core_clk``  ``lnk_clk``   ``ctl_clk``
======================================  ============  ============  ============
Port and root mux                       45            85            150
Root buffer and trunk to the tree root  95            90            55
Branches (H-tree, five levels at most)  140           70            80
Leaf buffer                             35            55            60
Clock gate                              35            35            40
Total (at most)                         350           335           385
======================================  ============  ============  ============

- Every tree cell is SLVT: the root muxes, the root buffers, the divider
  cells, the tree buffers and the clock gates. With LVT cells the same tree
  took 440 ps on the core registers at SS, and 345 ps in SLVT.
- The link clock enters on the north edge and its mux sits with the other
  two in ``pfc_clk_rst`` on the west edge, so about 50 ps of its first row is
  the port's wire.
- Gated and ungated registers hang from one structure. The clock gates are
  sinks of the root tree like the registers, and the tree builder balances
  their subtree against the register subtree by the gate's delay.
- Skew comes from what the builder leaves uneven around the macros, about
  150 ps on the core tree. A leaf skew step after the tree moves each leaf
  unit (a leaf buffer, a clock gate, or a register on a branch net) to another
  net of its own tree within 30 um whose arrival brings its registers nearest
  the domain's median latency at SS. A net takes at most two new units, and a
  move that leaves a clock pin over 60 ps of slew at SS is taken back.
- A tree buffer whose loads span more than 40 um, or lie more than 20 um from
  it on average, is moved to their centroid before the skew step. After it,
  a leaf buffer with a load over 40 um away is moved to the middle of its
  loads, and a driver whose clock pins see more than 58 ps of slew at SS is
  upsized. The clock pin slew limit is 60 ps at TT, and the placement
  estimate at SS read up to 16 ps under the routed slew at TT on a clock
  gate's net and 29 ps under it on a 57 um leaf.

The clock stage is built as follows.

- Each root mux drives a BUFx16f beside it, and the tree is built on the
  three buffered root nets only. The AO22 mux alone drove the trunk with a
  slew of about 200 ps at SS.
- Synthesis gives one clock gate to each enable, and some held over 500
  registers. Every gate of more than 12 registers is cloned, the registers
  are split among the clones by location, and every gate is an ICGx5 that
  drives its registers directly. The tree builder takes the gates as sinks,
  in clusters of at most four gates within 40 um.
- Every register and clock gate clock pin on a root net is noted before the
  tree is built. One that has no net after the tree builder joins the
  nearest leaf net of its root's ungated tree, and the stage stops if any
  register or clock gate is still without a clock net.
- The divider flop is clocked from the core root net and sits beside the
  root mux. Its flop, inverter and output buffer are upsized, since the ctl
  tree starts only after them.
- SRAM write clocks are taken off the tree before it is built and hung on
  the nearest leaf net of the ungated core tree afterwards. A tap may lead
  the registers that launch into its SRAM by at most 40 ps at SS (about 26 ps
  at FF), so that register skew plus the offset stays within 80 ps.
- The response FIFO's read clocks stay on the link tree as sinks. Nearly
  every link register is gated, so no register leaf lies near them.
- In ``shift`` each root mux takes ``tst_clk`` on its test leg, and delay
  cells on the legs line the three trees up under one clock. The clock stage
  aims them on the placement estimate. The hold ECO then measures each tree's
  registers and macros at SS on the routed extraction and adds cells to the
  legs where that narrows the spread, before it repairs hold.
- Routing moves a tree's ends after the clock stage has judged them on the
  placement estimate. So the hold ECO first measures each tree's registers in
  ``func`` at SS on the routed extraction, and while a tree spreads more than
  60 ps, the earliest register's branch takes delay cells (HB1xp67 to
  HB4xp67 in RVT, or BUFx2 in SLVT) before its clock input: the highest cell
  of its path whose registers can move 15 ps or more toward the median
  without passing the tree's latest register, else its leaf buffer or clock
  gate, else the register itself. No branch that clocks a macro is moved,
  and the legs are then aimed with these delays counted.
- Those delay cells also delay what their registers launch, and no session
  of the hold ECO judges those paths' setup. So after the hold ECO the
  setup ECO's rounds run once more on its database: cells on the paths under
  5 ps of setup at SS take their SLVT twins, which keep every wire, and a
  swap that breaks hold in any mode and corner is taken back.
- After the tree, the scan chains are reordered so that flops on one clock
  net follow each other. Each chain keeps its flops, ends and length, and
  shift paths then cross between gated nets about 1,500 times instead of
  11,100.
- At FF a scan flop's clock-to-output is about 37 ps with derate, 21 ps short
  of the 50 ps macro hold time plus 8 ps of uncertainty. The macro hold time
  comes from the typical views, so this is an estimate.
- Timing is repaired after the tree with the constraints read again, so that
  port budgets follow the tree. With both corners loaded, OpenSTA gives the
  divided clock the slow corner's latency up to the divider at the fast
  corner too, and the forwarded ``ctl_clk_o`` the fast corner's latency at
  the slow one. The flow therefore counts the AXI budgets from the mean ctl
  register arrival, leaves core-to-ctl hold out of the two-corner repair and
  repairs hold again in sessions with one corner each: func at FF, and
  shift at FF and SS, where the inputs' 0 ps budgets against ``tst_clk``
  meet late capture clocks.
- Our skew script reports each domain at every corner, for register clock
  pins and macro clock pins both, and the lead of every SRAM tap.

Flops use LVT, logic uses LVT and RVT, clock tree cells use SLVT, and SLVT
is also used on the TRK cone and other critical paths.

Sizes and margins
=================

Figures in this section are planned unless they are marked as from the first
synthesis. The outline is fixed at RTL freeze from the synthesized area, by
the method given here.

Tracking depth
--------------

On all-miss traffic each read holds its demand entry, as RD counts it, for
the controller round trip plus five core cycles (5.9 ns) of pipeline. These
are the four cycles from the pop to the ``mc_req`` transfer and the cycle
from the ``mc_rsp`` transfer to the pop that may reuse the entry. One line
per 2 ns link cycle needs ``TRACK_DEPTH`` x 2 ns to cover that time.

===============  ===============  ==================  ================
``TRACK_DEPTH``  Entries x 2 ns   Round trip covered  Against 40 ns
===============  ===============  ==================  ================
16               32 ns            26 ns               fails
24               48 ns            42 ns               meets
32               64 ns            58 ns               meets
===============  ===============  ==================  ================

At depth 24 the full rate holds up to a round trip of 35 core cycles
(41.2 ns) and falls below it at 36.

The smallest depth that covers the 40 ns round trip is 23, so the choice by
cell count is made within 24 to 32.

Queues and buffers
------------------

- Request FIFO, 8 entries, plus the link pin register and the core output
  register, so at most 10 requests are in the crossing. The pointer loop (Gray
  pointer to the core, pop, pointer back to the link) takes about five to six
  link cycles, so eight entries keep one request per link cycle flowing.
- Response FIFO, 64 lines, the depth of the two-clock macro. A place is freed
  when its macro read is issued, and up to three more lines can be in the
  read pipeline behind it. At the link rate a 40 ns round trip plus 5 ns of
  pipeline and about 10 ns of pointer loop needs about 28 reserved places. The
  worst case of 32 demand entries, five pipeline stages and the loop needs
  about 42.
- Fill buffer, 2 lines. A fill needs at least three port cycles, and each
  step yields to lookups and hits. At the tag budget below prefetched lines
  arrive at most every 8.5 ns, so two lines absorb the usual spread, and a
  burst beyond that drops fills instead of holding ``mc_rsp_ready`` low.
- Candidate queue, 16 entries. Demand queue, ``TRACK_DEPTH`` places.

Port slots
----------

- Tag SRAM. 850 M slots per second, of which lookups at the link rate take
  500 M. A prefetched line costs three slots (buffer check and fill steps 1
  and 3), so the remaining 350 M bound the tag port at 117 M prefetched lines
  per second (7.5 GB/s) at the full request rate, and more at lower request
  rates. While reads miss at the full link rate no prefetch is loaded, since
  each cycle without a request in TRK follows a miss that holds the push
  register. The commit also needs a cycle without a request of its set in TAG
  or TRK, which costs little with 64 sets.
- Line SRAMs and the response-FIFO write port. 500 M of 850 M slots per
  second at the link rate.
- SPP tables. 850 M slots per second each, and a training step uses two
  slots of each table. With the default ``SPP_SAMPLE`` of 8 about half of
  500 M demand reads train, which uses 500 M slots and leaves 350 M
  pattern-table slots for lookahead. Training has priority, and a lookahead
  step is blocked in both training stages of every sampled read. A chain
  needs one step for every read of the stream it follows, and more to get
  ahead. A single stream read every 4 link cycles (125 M reads per second)
  leaves about 4.8 of every 6.8 cycles to lookahead, so a new chain takes
  two to three steps per read until it is the full depth ahead. A single
  stream read every 2 link cycles (250 M) leaves about 1.4 of every 3.4
  cycles. Since a chain can take two free cycles in a row, it can gain up
  to 0.4 lines per read.

Timing margins
--------------

- TRK is the critical path. The compare is a flat XOR-reduce tree per entry
  over 64 entries (24 + 24 + 16), estimated at 1,000 ps in LVT at SS against
  1,131 ps available. It gets its own placement region beside the tag SRAM,
  and its cone uses LVT and SLVT.
- A buffer hit is pushed into the response FIFO in WR, five cycles after RD,
  and the FIFO writes its macros from its own write register one cycle later.
  That is six of the seven cycles allowed, so one stage is spare for timing.

Core area
---------

The core area is the synthesized standard-cell area plus the macro area,
divided by the starting utilization of 56%. The outline is a 3:2 rectangle,
wider than high, snapped to the placement grid.

=======================================  ====================  ====================  ====================
Item                                     Plan                  First synthesis       Frozen RTL
=======================================  ====================  ====================  ====================
cells                                    about 50,000          67,820                65,840
flops                                    about 10,000          14,891                14,936
macro area                               10,430 um\ :sup:`2`   10,430 um\ :sup:`2`   10,429 um\ :sup:`2`
standard-cell area after synthesis       7,000 um\ :sup:`2`    9,470 um\ :sup:`2`    9,318 um\ :sup:`2`
core area at 56%                         31,100 um\ :sup:`2`   35,500 um\ :sup:`2`   35,263 um\ :sup:`2`
core outline                             216 x 144 um          231 x 154 um          230.0 x 153.36 um
die outline (2.16 um margin)             .                     235.32 x 158.22 um    234.32 x 157.68 um
die area                                 .                     37,232 um\ :sup:`2`   36,948 um\ :sup:`2`
standard-cell density at the start       34%                   38%                   38%
=======================================  ====================  ====================  ====================

The synthesized columns are at ``TRACK_DEPTH`` = 24, before the scan swap.
The frozen column is the flow's synthesis of the RTL at RTL freeze (commit
f0ea674), with the macro area from their LEF outlines. Its core height is
rounded to whole rows of 0.27 um. The first full run was still laid out on
the 231 um core derived from the first synthesis, 0.4% wider than the frozen
outline, which the flow uses from commit b874714 on.

The die stays at the frozen outline. The RTL has grown since the freeze, to
9,960 um\ :sup:`2` of synthesized standard cells in release 1.8, so the core
is the die less five sites on the west and east and three rows on the south
and north (233.78 x 156.06 um, 1.498 to 1), which gives 55.9% at the start.

The plan put about 3,600 flops in the tables, 1,100 in the link domain and
1,000 in the CSR block. Synthesis shows about 2,200 in the response FIFO
alone, because its tag array, write register, skid register and output
register are all flops. The north and south edges each carry about 600 pins,
one every 0.36 um at the planned width.

Hold buffers and Vt
-------------------

Hold buffers must stay under 10% of standard-cell area on the signed-off
database. The plan budgeted against about 7,700 um\ :sup:`2` after the scan
swap:

==================================  ==========================
Source                              Budget
==================================  ==========================
SRAM inputs (about 1,600 pins)      240 um\ :sup:`2`
scan chains                         200 um\ :sup:`2`
ports and core-to-ctl paths         100 um\ :sup:`2`
total                               540 um\ :sup:`2` (7%)
==================================  ==========================

The budget is set by pin counts, not by logic area, so against the
synthesized area of about 11,500 um\ :sup:`2` after the scan swap the same
buffers come to under 5%.

SLVT is planned at about 18% of cells, on the TRK cone and other critical
paths, against the limit of 35%. The first synthesis gave 12.8%.

Hold repair at the clock stage inserts one kind of delay cell, HB1xp67 in
RVT. The hold ECO stage on the routed block keeps its own LVT delay cells. The table gives
each candidate's delay at FF, the lesser of rise and fall at the first slew
index with the cell's own input as its load, as the resizer judges it:

.. include:: delay_cells.rst

By delay per area HB4xp67 ranks first, and the resizer picks the best of the
free buffers of its least leaky Vt, which was BUFx2 while the platform bars
every delay cell. Almost every endpoint that repair reaches needs a single
cell, however much delay that cell gives, so the smallest cell gives the
least area. The func session at FF of run cts-72d1e63, repeated with each
cell, put in 8,517 HB4xp67, 8,656 HB2xp67, 8,774 BUFx2 or 8,789 HB1xp67
cells, for 870, 631, 640 and 512 um\ :sup:`2`.

The sessions at FF repair to twice the flow's margin of 10 ps, because
routing moved FF hold slack by up to 25 ps below the placement estimate at
register inputs and by 13 ps at SRAM pins (extraction of the release 1.1
layout). Scan chain links between registers on one clock net moved by 5 ps
at most, so they are repaired to the flow's margin alone. The figures come
from run full-717e92d (``runs/hold_rework.rst``).

Protocol models
===============

The tracking rules (attach, cancel, void, fill and release) were model-checked
with rumur before ``pfc_track`` was written. ``make model`` builds and runs
both models, each with a limit of five minutes, and the pipeline model's
copy that must fail (below), and then runs the line model
(``model/lines.py``) over the nine case files. The whole target takes about
four minutes on four threads.

.. list-table::
   :header-rows: 1
   :widths: 16 52 14 18

   * - Model
     - Sizes
     - States
     - Time, 4 threads
   * - message level
     - 2 lines, 2 demand and 2 prefetch entries, 1 candidate, 1 set of 1 way,
       3 controller slots, 2 writes per line
     - 2,183,998
     - 35 s
   * - pipeline, cycle level
     - 2 lines, 2 demand and 2 prefetch entries, 1 candidate, 1 set of 1 way,
       1 fill-buffer line, 2 response places, 2 controller slots, 1 write per
       line
     - 1,209,323
     - 178 s, with the liveness pass

The message model merges RD, TAG and TRK into one atomic step, and a message
that a state does not expect is an error. The pipeline model takes one rule
per core cycle, with TAG, TRK, DAT and WR, the pin and return registers, the
fill buffer and sequence, both SRAM ports, the response-FIFO port,
reservations, the demand queue, the ``mc_req`` register and a link reset. The
controller keeps same-line order and may delay any operation without bound,
and it hands over a read return only while the pin or the return register is
free, as ``mc_rsp_ready`` allows. Both models
check that every read returns the version of the last write before it in TRK
order, that a valid buffer line holds the latest version, that no backend read
is sent while an outstanding read covers the same line and version, that an
attached entry always has a live parent, and that every demand entry can be
released. The pipeline model also checks reservations, response-FIFO overflow
and the dropping of orphaned reads. Its RD admits by the rule of the Request
pipeline section, with the credit for an answer that is certain in the next
cycle taken from the pin register as in the design, and the model checks that
a request in TRK always finds a demand entry free and that every answer
counted as certain is given in its cycle. A copy built with
``-DCREDIT_EARLY`` takes that credit one cycle early, from a demand return
that the controller hands over rather than one in the pin register, and
``make model`` requires it to fail the demand entry check. The model's tag
port is taken in TAG, where the design's is taken in RD, so a commit in the
model waits only while the port is busy, and the model leaves out a buffer
check that takes the port while a commit waits for a request of its set.

The models found six faults in the plan as first written. Each has a case
file of the same name in tests/cases/, which gives the events cycle by cycle
and the expected outcomes. Three more cases cover the other collisions of the
review (``murphi_fill_drop``, ``murphi_write_after_send`` and
``murphi_victim_hit``).

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Case
     - Failing case
     - Rule now in the design
   * - F1
     - ``murphi_write_at_commit``. A write of line A reaches TRK in the cycle
       in which the fill of A commits. Its way match was taken before the tag
       write, so it misses, and the commit sets valid on the pre-write line.
     - The commit is granted only in a cycle without a pop and without a
       request of its set in TAG or TRK, so the write voids the filling
       entry first. The pipeline model uses another rule: the void also
       clears the valid bit of the fill's way, and a clear beats a set. The
       design's rule is the stricter one, because with several ways a
       request in TAG during the commit could match the old tag in the new
       line's way, which the one-way model cannot show.
   * - F2
     - ``murphi_two_link_resets``. A read is attached to a prefetch whose
       return is held over two link resets. A one-bit epoch matches again,
       and the host receives a tag from before both resets.
     - Sticky orphan bits in the demand entries, with the epoch kept only on
       the pipeline stages.
   * - F3
     - ``murphi_attach_at_commit``. A read attaches to a filling entry in the
       commit cycle, or waits for the response-FIFO port. The release frees
       the entry and its fill line, and the read is never answered.
     - At the commit the entry stops matching, but it keeps its fill line
       until every attached read has been answered.
   * - F4
     - ``murphi_demand_attach_order``. A read attaches to a demand entry in
       the cycle its return is accepted. Answering the root first frees it,
       and it is reallocated while the other entry still names it as parent.
     - Attached reads are answered first and the root last.
   * - F5
     - ``murphi_demand_merge``. Two back-to-back reads of one line both go to
       the controller.
     - Reads attach to an open root demand read (TRK outcome 3). The
       reference leaves demand merging to the host LLC, but our rule that no
       line is read twice needs it.
   * - F6
     - ``murphi_flush_reservations``. A flush at a link reset that also zeroes
       the reservation count releases the reservations of orphaned reads a
       second time, and the FIFO can be pushed when full.
     - A reservation is released exactly once, when its read is pushed or
       dropped. The flush clears only the count of written places.

The message model has no pipeline, ports, fill-buffer size, response FIFO or
link reset, and answers reads atomically. Both models leave out core reset,
unknown return ids, the tuner, prefetcher
training, PLRU and the used bit, more than one way and one set, the contents
and tags of the crossing FIFOs, the crossings themselves, and the duration of
a link reset, which is one atomic step. The pipeline model has one write per
line and one fill-buffer line, because with two prefetch entries a two-line
fill buffer can never be full. It has as many response places as demand
entries, so a read is admitted on the credit only while a write holds one of
the claims. Liveness is checked as AG EF (a state with the
entry free is always reachable), so a fill starved by an endless stream of
hits would pass. The fill starvation guard is covered by the ``+test=fill``
run instead, in which a read of a prefetched line reaches TRK well after its
return amid writes to other lines of its set in every link cycle, and must
hit the buffer.

Prefetch effectiveness run
==========================

The ``+test=spp`` run replays a fixed read trace after its directed part,
from a core reset and a ctl reset, with both prefetchers and the tuner at
their reset settings and ``WINDOW`` at 128. The trace
(``tests/cases/prefetch_trace.hex``) is written by
``tests/cases/prefetch_trace.py`` with seed 1. It holds 1,792 op 00 reads,
one every six link cycles. Four streams of strides 1, 2, 3 and -1 walk
through fresh 4 KiB pages and take 80% of the reads, and the rest read fresh
random lines. Each stream is then read about every 60 ns, so a prefetch two
lines ahead returns before its read at the 40 ns controller round trip. The
same phase runs alone as ``+test=prefetch``.

The first 256 reads fill the warm-up and measurement windows. The figures
are taken from the event counters over the twelve policy windows that follow:

========================  ========================================  ========
Figure                    Definition                                Minimum
========================  ========================================  ========
``pf_accuracy``           ``PF_USEFUL`` / ``PF_SENT``               0.375
``pf_coverage``           (``PF_USEFUL`` + ``PF_ATTACHES``) /       0.25
                          ``DEMAND_READS``
``pf_useful``             ``PF_USEFUL``
``pf_late``               ``PF_ATTACHES``
``pf_stream_coverage``    stream reads answered with a prefetched
                          line, over all stream reads
``pf_degree``             degree (Q4) after the last window
========================  ========================================  ========

The minimums are the tuner's own thresholds (accuracy code 2 or 3 and the
coverage bit), so a pass means that the tuner sees useful prefetching. The
run also requires the ``DEGREE`` setting in the first policy window, twelve
policy windows, and a non-zero degree after at least ten of them.

Reference model
---------------

``model/prefetch.py`` replays the same trace file at transaction level. It
holds the signature-path and best-offset prefetchers with the table sizes,
thresholds and page rules of Prefetchers and candidates, the degree budget
and candidate discards, the prefetch and demand tables, the buffer with its
used bits and tree-PLRU victims, and the tuner of ``model/tuner.py``, which
receives the statistics of each window. Its figures for the policy windows
are kept in ``tests/cases/prefetch_model.txt``, which ``make units`` checks
against the model and the testbench reads.

Time is counted in core cycles from the trace's issue times. Each read is
handled whole at its TRK cycle. The events that it causes follow after fixed
delays, with no wait for a port outside the return path and the fill
sequence:

=============================================  ==============
Step                                           Core cycles
=============================================  ==============
read at TRK to a best-offset candidate insert  4
read at TRK to the first SPP candidate insert  13 (14 when the new chain
                                               replaces an active one), then
                                               2 per lookahead step
read at TRK to a kept chain's next insert      4
candidate insert to controller acceptance      5, at least 3 after the
                                               previous send
acceptance to the return at the pins           34 (40 ns)
return to the fill commit                      6 with the fill sequence idle
window close to the new degree                 44
=============================================  ==============

A read that reaches TRK after the acceptance and before the commit is a late
hit, and one before the acceptance cancels the candidate. Best-offset
candidates are issued ahead of SPP's in the budget of each read, because
SPP's lookahead delivers later. The model gives trainings to SPP's two
chains and keeps and starts them as SPP does, and a chain always takes its
steps up to the depth, since free pattern-table slots are not counted. A new
chain's proposals reach the candidate unit two cycles apart, because a
chain's output register loads only when empty. The SPP training queue never
overflows at this read rate.

The return path and the fill sequence are simulated. Returns are taken one
per cycle in the order they fall due, a prefetch return that finds both fill
lines busy is dropped (``FILL_DROPS``), and one fill runs at a time, its
steps giving way to the lookups, line reads and same-set requests of the
trace's reads. A later read of a dropped line misses, and the line can be
sent again. Writes, stalls longer than a cycle and fill reads that hold back
buffer checks are left out, since the trace has no writes and leaves the
ports mostly idle.

The testbench compares its figures with the model's:

=================================================  ======================
Figure                                             Tolerance
=================================================  ======================
reads and stream reads                             exact
prefetches sent (``PF_SENT``)                      5%
reads served by a prefetch (useful and late hits)  5%
accuracy                                           0.10
late hits over reads served by a prefetch          0.10
tuner action after each policy window              exact
=================================================  ======================

Reads reach TRK every 10.2 core cycles, so the split between useful and
late hits moves in steps of one read interval. In the model, a fill commit
10 cycles later moves 48 reads from useful to late hits, which lowers the
accuracy by 0.078 and raises the late share by 0.078. The tolerances of 0.10
cover one read interval of error in the fixed delays, which leave out the
waits for tag slots, fill commits and idle SPP slots. Moving the insert to
acceptance delay by 3 cycles changes the count of sent prefetches by 22
(3.6%), because candidates then meet the next read of their line before or
after they are sent, so sent and served reads are allowed 5%. The action
(Low, Moderate or Aggressive) must match in every policy window, including
the exploring ones, which the shared LFSR fixes. Inside the Moderate range
the degree follows the margin between Q-values, which moves with the use
term of the reward, so it is printed but not judged.

Best-offset phase
-----------------

Best-offset prefetching stays off through the first trace. A learning phase
ends only when an offset reaches a score of 31, which takes at least 31
rounds of 52 reads, and in the model the best score is 16 (offset 6) when
that trace ends, so every prefetch in it is SPP's. The ``+test=spp`` run
therefore resets the core and the ctl domain once more and replays a second
trace with ``CTRL`` at 0x3. SPP and the tuner are then off, the degree is
the ``DEGREE`` reset value of 16, and every prefetch is BOP's. The same
phase runs alone as ``+test=bop``.

The trace (``tests/cases/prefetch_offset_trace.hex``) is written by
``tests/cases/prefetch_trace.py`` with seed 2, four streams of stride 3 and 10% random reads. It holds 2,560 op 00
reads, one every six link cycles. Four ascending streams of stride 3 walk
through fresh pages and take 90% of the reads, and the rest read fresh
random lines. In the model the first learning phase ends after read 1,825
with an offset of 3 lines, and BOP prefetches for the remaining 735 reads.
``model/prefetch.py`` replays this trace with SPP and the tuner off, and
its figures follow those of the first trace in
``tests/cases/prefetch_model.txt``.

=====================  ============================================  ================================
Figure                 Definition                                    Tolerance
=====================  ============================================  ================================
``bop_offset``         distance from the first read of a page to     exact
                       the first prefetch of that page, over pages
                       with one read accepted when that prefetch is
                       presented
``bop_switch_on``      reads of the trace up to the trigger of the   2 reads
                       first prefetch
``bop_sent``           ``PF_SENT``                                   5%
``bop_useful``         ``PF_USEFUL``                                 useful plus late hits, 5%
``bop_late``           ``PF_ATTACHES``                               late share of those hits, 0.10
``bop_accuracy``       ``PF_USEFUL`` / ``PF_SENT``                   0.10
=====================  ============================================  ================================

Every page that gives a distance must give the same one. The testbench
takes the trigger to be the last read of the prefetch's page accepted before
the prefetch is presented on ``mc_req``. When a second read of that page is
accepted in between, which happens when the trace picks one stream twice in
a row, the figure runs one or two reads past the model's.

In this phase BOP sends up to eight prefetches in a row for the first read
of a fresh page, the testbench's controller returns them back to back, and
a return that finds both fill lines taken is dropped. The model drops more
of them than the RTL (121 against 73 on this trace), because it leaves out
the buffer checks that fill reads hold back, and a later trigger can send the
same line again. Sent prefetches and useful hits stay inside the
tolerances.

``tests/prefetch_model_fails.sh`` shows both checks failing on
``tests/cases/prefetch_model_bad.txt``, whose degree after policy window 5
is 8 in place of 16 and whose learned offset is 6 in place of 3. The
testbench rejects it in ``+test=spp`` on the action and on the offset. The
prefetch phase run alone from power-up (``+test=prefetch``) takes another
action than the model after policy window 7 (degree 32 against 8), so it
is not compared.
