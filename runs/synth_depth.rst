Tracking depth against cell count
=================================

The full RTL was synthesized at each tracking depth with the same generic
Yosys script (``read_slang``, ``synth -flatten``, macros and kit cells as
black boxes) to see how ``TRACK_DEPTH`` moves the size. The run is repeated by
hand with ``-G TRACK_DEPTH=N`` on ``read_slang``; it is not a make target.

============  ============  ========
TRACK_DEPTH   cells         flops
============  ============  ========
16            59,382        13,810
24            66,223        14,885
28            69,938        15,405
32            73,232        15,926
============  ============  ========

Each step of four entries adds about 3,500 cells and 500 flops. Even the
smallest legal depth is over the planned 50,000 cells, so 24 is the depth
nearest the plan within 24 to 32 and stays. Depth 16 is below the floor that
the link rate sets at the 40 ns controller round trip (design review DR-3).
``make rate-depth16`` builds the bench on a copy of the top with 16 entries,
because the bench may not override the parameter. Its all-miss run holds
``lnk_rsp_ready`` high in every cycle of a 3,000-cycle window, with the
controller returning each read 34 core cycles (40 ns) after its ``mc_req``
transfer. On commit 2401ac3 it falls short, as expected::

    FIGURE rsp_miss_gbps 22.31
    BENCH ERROR at 7642.437 ns: 22.31 GB/s with lnk_rsp_ready held high, below the 32.0 GB/s link rate
    FIGURE rsp_miss_nt_gbps 22.36

At 24 entries the same run gives 32.00 GB/s with op 00 and op 10 reads.

The flow's own synthesis (ASAP7 mapping, clock gates, ABC timing script) gave
67,820 cells at depth 24, of which 14,891 flops, 266 clock gates and 8,700
SLVT cells (12.8%). The standard-cell area was 9,470 um2 before the scan swap.
The locked ceiling is 100,000 cells, and the size check allows 1.5 times that.

The flops that exceed the plan's 10,000 sit in four 512-bit line registers of
the return path (pin register, return register, two fill-buffer lines), the
response FIFO's write, skid and output registers and its 64x16 tag array,
and the tuner's window datapath.
