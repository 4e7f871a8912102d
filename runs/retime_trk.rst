TRK set index off the long paths
================================

Run 3 missed the core clock by 61 ps at SS, placed, with ideal clocks. Every
violating path started at ``trk_set``, which selected the set's valid and
PLRU bits out of 64 sets in TRK, and ended in the demand queue::

    trk_set[1]$_DFF_P_/QN                    57
    place12928/Y (BUFx2)   fanout 9        282
    place12927/Y (BUFx3)   fanout 16       369
    ...   compare, OR reduction, enqueue decision
    u_sched.count[3]$_SDFFE_PN0P_/D       1180   required 1119, slack -61

About 370 ps went into buffering the set index, 400 ps into the compare and
its OR reduction and 150 ps into driving the enqueue decision out to the
queue registers. Two RTL changes followed:

- The set's valid and used bits are registered in TAG beside the way match,
  with a bypass for each change to that set in the same cycle, so the set
  index drives only a few loads in TRK.
- Pushes into the demand queue go through a register, which is the queue
  head while the queue is empty. A miss still reaches ``mc_req`` in the cycle
  after TRK when the queue is empty.

The bench passed unchanged, and a side-by-side simulation of the old and new
lookup unit over 1.6 M random cycles showed equal ports and bits.

===  ======  ===========  =========  ==========  ============================
run  RTL     outline      WNS (ps)   TNS (ps)    worst endpoint
===  ======  ===========  =========  ==========  ============================
3    before  231 x 154    -61.3      -2,313      ``u_sched.count``
4    part    231 x 154    -11.5      -34         ``u_track.dm_used``
6    after   231 x 154    -38        -219        ``u_track``, ``u_lookup``
===  ======  ===========  =========  ==========  ============================

Runs 4 and 6 were made on working trees while the change was in progress,
so they are not tied to a commit. The placement at the commit that carries
the change is in the README's table. Placement noise between runs of the
same RTL is of the order of these differences, and every violating path still
starts in TRK. With a clock tree these paths lose up to the 80 ps skew
budget, so they need more margin than placement shows.
