=======================
Hilversum-PFC interface
=======================

This note gives what can be seen at the ports and registers of ``pfc``, in
enough detail to verify the block from its pins. The design behind it is in
the Hilversum-PFC specification.

Ports
=====

The top module is ``pfc`` with the parameter ``TRACK_DEPTH`` (24, legal 16 to
32). Every north and south port is registered next to its pins.

=================  ===  =====  =======  ==================================================
Port               Dir  Width  Clock    Meaning
=================  ===  =====  =======  ==================================================
``core_clk``       in   1               850 MHz
``lnk_clk``        in   1               500 MHz, asynchronous
``tst_clk``        in   1               scan shift clock
``core_rst_n``     in   1      async    core reset, active low
``ctl_rst_n``      in   1      async    ctl reset, active low
``lnk_rst_n``      in   1      async    link reset, active low
``test_mode``      in   1               0 in ``func``, 1 in ``shift``
``scan_en``        in   1               0 in ``func``, 1 in ``shift``
``scan_in``        in   8      tst      chain inputs
``scan_out``       out  8      tst      chain outputs
``ctl_clk_o``      out  1               forwarded ``ctl_clk``
``lnk_req_valid``  in   1      lnk
``lnk_req_ready``  out  1      lnk
``lnk_req_op``     in   2      lnk      00 read, 01 write, 10 read without training, 11 write
``lnk_req_addr``   in   46     lnk      line address
``lnk_req_tag``    in   16     lnk      host tag
``lnk_rsp_valid``  out  1      lnk
``lnk_rsp_ready``  in   1      lnk
``lnk_rsp_data``   out  512    lnk      line, byte 0 in bits [7:0]
``lnk_rsp_tag``    out  16     lnk      tag of the read answered
``mc_req_valid``   out  1      core
``mc_req_ready``   in   1      core
``mc_req_op``      out  2      core     00 demand read, 01 write, 10 prefetch read
``mc_req_addr``    out  46     core     line address
``mc_req_id``      out  6      core     0 to 31 demand table, 32 to 63 prefetch table
``mc_req_tag``     out  16     core     host tag of a write, 0 for reads
``mc_rsp_valid``   in   1      core
``mc_rsp_ready``   out  1      core
``mc_rsp_id``      in   6      core     id of the read returned
``mc_rsp_data``    in   512    core     line
``axi_aw*``        \-   \-     ctl      ``awvalid``, ``awready``, ``awaddr[11:0]``
``axi_w*``         \-   \-     ctl      ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``axi_b*``         \-   \-     ctl      ``bvalid``, ``bready``, ``bresp[1:0]``
``axi_ar*``        \-   \-     ctl      ``arvalid``, ``arready``, ``araddr[11:0]``
``axi_r*``         \-   \-     ctl      ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
=================  ===  =====  =======  ==================================================

The AXI4-Lite port has no ``awprot`` or ``arprot``. Its clock is
``ctl_clk_o``.

Handshakes
==========

Every channel is valid/ready. A transfer happens on a rising edge of the
channel's clock at which valid and ready are both high. Once valid is high it
stays high, with its payload stable, until the transfer. The block keeps this
rule on its outputs and expects it on its inputs. The only exception is a
reset, after which an output valid can fall without a transfer (see Resets).
No port has a combinational path from an input to an output.

Host requests and responses
===========================

The block accepts at most one request per link cycle on ``lnk_req``. Ops 01
and 11 are writes and get no response, because write data and completion
bypass the block. Ops 00 and 10 are reads. Every read gets exactly one
response on ``lnk_rsp``, carrying its tag, unless a reset drops it.

Responses can come out of order relative to requests. A buffer hit can
overtake an earlier miss, and reads attached to one backend return are
answered in a free order. The tag identifies each response. The block does
not rely on tags being unique.

Every read returns the line as it stands at its place in the request order.
The data includes every write accepted on ``lnk_req`` before the read and no
write accepted after it. With the controller keeping same-line order, this
holds whether the read hits the buffer, attaches to a prefetch, attaches to
another read or goes to the backend.

Latency and rate
----------------

- A buffer hit is pushed into the response FIFO five core cycles after it is
  popped from the request FIFO, and the FIFO's macros are written one cycle
  later, at six. The specification's limit is seven.
- A miss takes the controller round trip on top of the pipeline and the two
  crossings. No further bound is specified.
- The block returns one 64-byte line per link cycle (32 GB/s) on all-miss
  traffic with a controller round trip of 40 ns, and on mixed traffic, while
  ``lnk_rsp_ready`` stays high. After a cycle with ``lnk_rsp_ready`` low
  there is one empty cycle before the rate returns.
- The request FIFO holds 8 requests, and with its pin and output registers
  at most 10 requests are in the crossing.

The testbench's workload run prints ``FIGURE rsp_gbps``. In its window the
host offers one read per link cycle (stream reads, reads of fresh lines and
op 10 reads, with the writes of the mix kept before and after the window)
and holds ``lnk_rsp_ready`` high in every cycle from the warm-up on. The
controller returns each read 40 ns (34 core cycles) after its ``mc_req``
transfer. The figure is 64 bytes times the lines transferred on ``lnk_rsp``
in a steady window of 2,000 link cycles, divided by the whole window at 2 ns
per cycle. The all-miss run measures the same way over 3,000 link cycles,
once with op 00 and once with op 10 reads of fresh lines at the reset
settings (``rsp_miss_gbps``, ``rsp_miss_nt_gbps``). The target is 32.0 for
every one of them. Host back-pressure is tested apart, against the rule for
the empty cycle after ``lnk_rsp_ready`` was low.

Controller port
===============

The block sends at most one request per core cycle on ``mc_req``. Demand reads
and writes leave in the order in which they passed TRK, which is the host's
request order. A prefetch read is sent only when no demand read or write is
queued. ``mc_req_tag`` carries the host tag of a write so that the
controller can pair it with the bypassed data.

Id use
------

- A demand read or write uses its demand table index as id (0 to
  ``TRACK_DEPTH`` - 1). A prefetch uses 32 plus its prefetch table index.
- A read id is outstanding from the first cycle in which ``mc_req_valid``
  presents it until its return is transferred on ``mc_rsp``, or until a core
  reset. The block does not reuse it before then.
- The controller must not return a read before its ``mc_req`` transfer. The
  block checks a return's id in the cycle after the return's transfer, so a
  return of an id that is presented but not yet transferred is taken as that
  read's return and is not counted in ``RETURN_DROPS``. This includes a
  return transferred at the edge at which the id is first presented.
- A write's id is freed when the write is loaded into the output register,
  so the next request on ``mc_req`` may carry the same id. The controller
  must return nothing for a write.
- The controller returns each read exactly once, with the id it was sent
  with, in any order across lines.

The controller must keep requests to the same line in order, and it shares
the core reset. Under load its round trip, from the ``mc_req`` transfer to
the ``mc_rsp`` transfer, is specified as 40 ns.

Prefetch cap
------------

``PF_LIMIT`` bounds the prefetch ids (32 and up) outstanding at the
controller, as defined in Id use. A new prefetch id is presented at a core
edge only if fewer than ``PF_LIMIT`` prefetch ids were outstanding in the
cycle before that edge. Outstanding prefetch ids therefore never exceed the
cap, except that ids already outstanding when the cap is lowered complete
normally.

The block counts a prefetch read against the cap until its return is routed,
which is in the cycle after the return's transfer at the earliest. A new
prefetch id that the return makes room for is therefore presented two core
edges after that transfer at the earliest. If the controller takes every
request and withholds its returns, and candidates wait with no demand read
or write queued, outstanding prefetch ids reach min(``PF_LIMIT``, 24).

A change of ``PF_LIMIT`` applies from one core cycle after the ctl edge that
makes it, which for a write is the edge that presents its B response on
``axi_bvalid``. A prefetch id presented at the first core edge after that ctl
edge may therefore still be admitted under the old value. At the reset value
and the built depth of 24, ``mc_req`` and ``mc_rsp`` behave exactly as in
release 1.4 (the specification's Prefetch entries covers other depths).

Dropped returns
---------------

A return is taken into a pin register and routed in the next cycle.
``mc_rsp_ready`` is a flop that is high when the pin register or the return
register will be free after the edge. With one response per return, and
while no buffer hit takes the response-FIFO write port, back-to-back returns
are taken at two in every three core cycles.

A return whose id is not outstanding is accepted, dropped and counted in
``RETURN_DROPS``. This covers an unknown id, the id of a write, an id above
the table depth (24 to 31 and 56 to 63 at depth 24) and an id from before a
core reset that has not been presented again. A return for a read orphaned by a link reset is outstanding, so
it is accepted and releases its entries without a response and without a
count. Reads from after the reset that attached to it are answered.

Requests on one line
====================

The block decides the outcome wherever two requests meet on one line. The
tables below give that outcome, with first and second meaning the order of
arrival at TRK. Where the order between two actions is free, the table says
so.

Pairs of requests
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - First
     - Second
     - Outcome
   * - read, hit
     - read
     - The second hits too, unless a write came between or a fill evicted
       the line.
   * - read, sent to the backend
     - read
     - The second attaches to the first's demand entry. Both are answered
       from one return, and the order between them is free.
   * - read, attached
     - read
     - The second attaches to the same prefetch or demand entry.
   * - read, any outcome
     - write
     - The read gets the data from before the write. The write closes the
       read's demand entry for attaching, voids its prefetch entry and clears
       the buffered copy.
   * - write
     - read
     - The read misses, allocates a new demand entry and is sent after the
       write, so it sees the write.
   * - write
     - write
     - Both are sent in order.
   * - queued candidate
     - read or write
     - The candidate is cancelled (``CAND_CANCELS``).
   * - any demand entry, a prefetch entry that is not free, or a queued
       candidate
     - candidate insert
     - The candidate is discarded.
   * - buffered line
     - candidate insert
     - The candidate is queued and discarded at its buffer check.
   * - queued candidate at the head
     - read in TRK in the cycle the candidate could be promoted
     - No promotion takes place in a cycle with a request in TRK. The read
       cancels the candidate.

Returns, fills and releases
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome for a request of the same line
   * - prefetch return
     - A read that reaches TRK before the entry is released attaches and gets
       the line. A write voids the entry, so no fill is done, while reads
       attached before it still get the line.
   * - demand return
     - A read that reaches TRK before the demand entry is released attaches
       and is answered from the return register. A write closes the entry,
       and the reads already attached get the pre-write line.
   * - fill step 1 (victim cleared)
     - A read that saw the victim valid reads it in DAT before the line is
       overwritten.
   * - fill step 3 (commit)
     - Never in the same cycle as a pop or a request of its set in TAG or
       TRK. A request that reaches TRK before the commit meets a filling
       entry (a read attaches, a write voids it). One that does its TAG after
       the commit meets the buffered line (a read hits, a write clears it).
   * - voided entry, or fill buffer full
     - No fill is done, and attached reads are answered from the return
       register or the fill buffer. Later reads miss. A victim way already
       cleared stays invalid.
   * - release of a demand entry
     - A later read allocates a new demand entry and reads the backend again.
   * - second prefetch return while a fill runs
     - It waits in the other fill line. Only one fill runs at a time.

Prefetch-entry states
---------------------

A prefetch entry is sent, then filling while its line is in the fill buffer,
then released at the commit, at the end of a voided fill or when its return
goes to the return register, and free once no read is attached to it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - State
     - Read in TRK
     - Write in TRK
     - Candidate insert
   * - sent
     - attaches
     - voids the entry, attached reads still get the line
     - discarded
   * - sent, voided
     - does not attach, takes the next outcome (new demand entry sent after
       the write)
     - no further effect on the entry
     - discarded
   * - filling
     - attaches, answered from the fill buffer
     - voids the entry, the fill stops
     - discarded
   * - filling, voided
     - does not attach, takes the next outcome
     - no further effect on the entry
     - discarded
   * - released
     - hits if the fill committed, otherwise takes the next outcome
     - clears the buffered copy if there is one
     - discarded
   * - free
     - as for any other line
     - as for any other line
     - queued, then checked against the buffer

Internal ports
==============

These are not pins, but their outcomes show in timing and in the counters.

- Tag SRAM. A lookup is never delayed. A fill step or a candidate buffer check
  waits for a cycle without a lookup. Fills go before checks, except that a
  check takes the port while a commit waits for a request of its set in TAG
  or TRK. A
  prefetched line uses three slots. When a fill step has waited seven cycles,
  RD stops popping until the step is granted.
- Line SRAMs. A hit read is never delayed. A fill write waits for a cycle
  without a hit read.
- Response-FIFO write port. A hit in WR is never delayed. Answers take the
  other cycles, from the return register first and then from fill lines 0
  and 1, one line per cycle. A dropped answer (old epoch or orphaned entry)
  still takes its cycle. Every push has a place reserved at RD, so the FIFO never overflows.
  When it is full of unread lines, RD stops popping reads and
  ``lnk_req_ready`` falls once the request FIFO fills.
- Controller request port. A candidate is promoted only in a cycle with an
  empty demand queue, no request in TRK, a passed buffer check, a free
  prefetch entry and the prefetch cap open, and at least three cycles after
  the last promotion.

Resets
======

Each reset port is held low for at least the minimum pulse given in the
specification, with all clocks running. At power-up ``ctl_rst_n`` must be low
while ``core_rst_n`` is low, so that the counters start at zero. The internal reset is asserted and released two to three edges of
its clock after the port changes (core edges for the ctl reset, which is
synchronized on the core clock). Every ready and valid at the pins falls at
the first edge at which its internal reset is sampled.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Reset
     - In mid-traffic
     - First cycle after release
   * - core
     - ``mc_req_valid`` and ``mc_rsp_ready`` fall. Both crossing FIFOs are
       flushed, so ``lnk_req_ready`` and ``lnk_rsp_valid`` fall. Every read
       accepted before the reset gets no response, and every write not yet
       sent on ``mc_req`` is lost. ``ctl_clk_o`` stops low, so the AXI port
       freezes with its state.
     - A request presented in the first link cycle after ``core_rst_n``
       rises is held until ``lnk_req_ready`` rises, and is then served as a
       miss on an empty buffer. ``ctl_clk_o`` restarts with the settings
       that it held, and the counters go on from their values before the
       reset.
   * - lnk
     - ``lnk_req_ready`` and ``lnk_rsp_valid`` fall and both crossing FIFOs
       are flushed. Reads accepted before the reset get no response. Writes
       already popped into the core still reach ``mc_req``, while writes still
       in the request FIFO are lost. Returns of orphaned reads are accepted
       and dropped.
     - A request presented in the first link cycle is held until
       ``lnk_req_ready`` rises and is then served normally. It may hit a line
       prefetched before the reset, or attach to an orphaned read of the same
       line.
   * - ctl
     - The AXI ready signals fall, and pending B and R responses are dropped.
       Settings return to their reset values and counters to zero. The core
       keeps running with the default settings.
     - An AXI access presented in the first ctl cycle is held until its
       ready rises, and then reads the reset values.

The figures for the link port are these:

- ``lnk_req_ready`` is low at most 4 link edges after ``lnk_rst_n`` or
  ``core_rst_n`` falls. A request accepted before then is dropped with the
  FIFO.
- ``lnk_rsp_valid`` falls one link cycle after the response FIFO's link side
  stops. A line transferred before then is a complete response. Every line
  still in the FIFO is lost.
- ``lnk_req_ready`` is high again within 10 link cycles after the later of
  ``lnk_rst_n`` and ``core_rst_n`` rises, when the FIFO has room.

The ctl reset is asserted three to five core cycles after ``ctl_rst_n``
falls. The AXI ready signals are low from the first ctl edge at which it is
sampled until one ctl cycle after it is released, within 4 ctl cycles after
``ctl_rst_n`` rises. Core events in that time are not counted. If
``ctl_rst_n`` was low during a core reset and rose no later than
``core_rst_n``, the ctl reset acts at the first ctl edge after the core reset
ends, and the AXI ready signals are high from the second, so the first
transfer can be at the third.

Registers
=========

The register file is 32 bits wide with word addresses, and ``addr[11:2]`` is
decoded. The write address and data channels may arrive in either order or
together. Each is held in a one-entry register, and its ready stays low from
the transfer until the write has been performed. The write is performed when
both are held and the B slot is free, so no response is ever dropped. Read
data is loaded at the first ctl edge after the AR transfer at which the R
channel is free (``axi_rvalid`` low or ``axi_rready`` high), and holds the
register as it stood before that edge. The block takes one write and one read
every two ctl cycles.

- ``wstrb`` lanes 0 and 1 are honoured. No setting has bits above 15, so
  lanes 2 and 3 have no effect. A write with ``wstrb`` of zero to a RW
  register returns ``OKAY`` and changes nothing.
- A write to a read-only or unmapped address has no effect and returns
  ``SLVERR``, whatever ``wstrb`` is.
- A read of an unmapped address (0x02C to 0x03C, 0x078 and above) returns
  zero with ``SLVERR``.
- Every other access returns ``OKAY``. Reads of RW registers return the
  written bits, and unimplemented bits read zero.

=========  ================  ==========  ==========  ===========================================================
Address    Name              Access      Reset       Fields
=========  ================  ==========  ==========  ===========================================================
0x000      ``ID``            RO          0x50464302  [7:0] register-map revision
0x004      ``CTRL``          RW          0xF         [0] prefetch_en, [1] bop_en, [2] spp_en, [3] tuner_en
0x008      ``DEGREE``        RW          16          [5:0] degree in Q4 used when tuner_en is 0. A value above
                                                     32 reads back as written and is used as 32.
0x00C      ``WINDOW``        RW          512         [12:0] demand reads per tuner window, used clamped to 64
                                                     to 4,096
0x010      ``EXPLORE``       RW          8           [5:0] consecutive degree-0 windows before a micro-explore
                                                     window
0x014      ``SPP_SAMPLE``    RW          8           [3:0] SPP trains on pages whose 4-bit page hash is below
                                                     this value
0x018      ``SEED``          RW          0xACE1      [15:0] exploration LFSR seed, loaded at core reset and
                                                     when the value changes (0 loads 0xACE1)
0x01C      ``PF_LIMIT``      RW          24          [4:0] cap on outstanding prefetch reads (see Prefetch
                                                     cap). 0 sends no new prefetch, and at depth 24 the
                                                     values 24 to 31 never bind.
0x020      ``STATUS``        RO                      [5:0] current degree, [8] clear walk busy (SPP or tuner)
0x024      ``BASELINE``      RO                      [15:0] latency baseline in core cycles, Q4
0x028      ``WINDOWS``       RO                      [15:0] windows closed since core reset
0x040      ``DEMAND_READS``  RO          0           reads (op 00 and 10) at TRK
0x044      ``WRITES``        RO          0           writes at TRK
0x048      ``BUFFER_HITS``   RO          0           reads served from the buffer
0x04C      ``PF_ATTACHES``   RO          0           reads attached to a prefetch entry
0x050      ``DM_ATTACHES``   RO          0           reads attached to a demand entry
0x054      ``PF_SENT``       RO          0           prefetches loaded into the ``mc_req`` output register
0x058      ``PF_USEFUL``     RO          0           hits on a way whose used bit is set (first hit on a line
                                                     after its fill)
0x05C      ``CAND_CANCELS``  RO          0           TRK cycles in which a read miss or a write cancelled a candidate
0x060      ``PF_VOIDS``      RO          0           writes that voided a prefetch entry not voided before
0x064      ``FILL_DROPS``    RO          0           prefetch returns not voided but not filled, fill buffer full
0x068      ``RETURN_DROPS``  RO          0           returns with an id that is not outstanding
0x06C      ``MC_STALLS``     RO          0           cycles with ``mc_req_valid`` high and ``mc_req_ready`` low
0x070      ``RESPONSES``     RO          0           lines pushed into the response FIFO (not those dropped)
0x074      ``MC_READS``      RO          0           reads (op 00 and 10) transferred on ``mc_req``
=========  ================  ==========  ==========  ===========================================================

The status registers have no reset value of their own. They show core state,
which a core reset clears, as it stood 2 to 3 core cycles before the read's
ctl edge. The counters are 32 bits, wrap, and are cleared by a ctl reset
only. Each counts one core-domain event per core cycle at most, and an event
reaches its counter within 4 core cycles after the pipeline stage that causes
it. A core reset keeps the counters. Every event caused up to the core cycle
in which ``core_rst_n`` falls is counted, and events of the next two core
cycles may be counted or not, depending on the phase of ``ctl_clk_o`` and on
the reset synchronizer. Once the block has been idle for 16 ctl cycles, every
counter equals the number of its events since the last ctl reset, modulo
2\ :sup:`32`, give or take those two cycles at each core reset.
