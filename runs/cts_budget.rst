Clock tree budget trials
========================

The trees were rebuilt nine times on the placed database of run full-8e54645
(``3_place.odb``, copied to a scratch folder), to find a structure that meets
the delay budget of the specification. Each trial ran the clock stage's pre-tree
script, the tree builder and the post-tree steps up to the chain reorder, with
no timing repair and no SRAM tap step. Figures are register clock pin latencies
at SS with placement parasitics and the M5 clock wire model, read by a session
that loads the SS libraries alone. Macro clock pins and the divider flop are
left out of the ranges.

The first trial reproduced the committed clock stage. Its clock paths showed
where the time went on the core tree::

    u_clk_rst.u_core_mux.u_mux/Y (AO22x2_ASAP7_75t_R)        60.4   63.7
    u_clk_rst.u_core_mux.u_mux.root_buf/Y (BUFx12_ASAP7_75t_L) 45.9  109.5
    clkbuf_regs_0_/Y (BUFx12_ASAP7_75t_L)                     69.2  178.7
    clkbuf_0_core_ck_regs/Y ... clkbuf_5_26__f_core_ck_regs/Y  5 levels, 30 to 38 each
    clkbuf_leaf_126_core_ck_regs/Y (BUFx8_ASAP7_75t_L)        46.8  399.8

The builder clustered the clock gates, which it takes as macro sinks, in
groups of four with a diameter of up to 168 um, and one H-tree buffer at
x = 80 um drove twelve leaf buffers and a register between x = 154 and 174 um
(157 ps of clock slew at SS on ``st_mc_line``).

=====  ==============================================  ===============  ==============  =============  ========
trial  change                                          core (ps)        lnk (ps)        ctl (ps)       slew (ps)
=====  ==============================================  ===============  ==============  =============  ========
A      committed clock stage                           364 to 510       276 to 436      429 to 515     157
B      A, gate clusters of 8 within 30 um              364 to 510       275 to 435      429 to 515     157
C      every tree cell in SLVT                         280 to 428       223 to 356      333 to 406     164
D      C, gate clusters of 8 within 50 um              281 to 429       223 to 338      333 to 406     163
E      C, leaf skew step, no slew guard                322 to 406       253 to 346      373 to 432     365
F      C, leaf skew step, slew guard                   247 to 416       220 to 371      329 to 416     143
G      C, buffers moved to their loads, skew step      287 to 410       272 to 339      322 to 429     100
H      C, buffers moved to their loads                 292 to 419       237 to 359      329 to 404     101
I      G, gate clusters within 40 um, weak drivers     see below
=====  ==============================================  ===============  ==============  =============  ========

Median core latencies were 429 ps in A, 345 ps in C and 359 ps in G. The slew
column is the worst register or macro clock pin at SS, against about 75 ps
for the 60 ps limit at TT.

- SLVT took about a fifth off every level and is the largest single gain.
- The leaf skew step moved 800 to 1,100 units in trials E and F. Without a
  slew guard it loaded nets up to 365 ps of slew. With the guard and the
  restriction to nets of at most nine loads (G), it narrowed the core range
  from 132 to 123 ps only, because the late leaves have no early net within
  30 um.
- Moving far buffers to their loads' centroid removed the 94 um net of trial
  A, and upsizing the three drivers left over 65 ps took the worst clock pin
  slew of trial H from 101 to 61 ps at SS (68 ps on an SRAM read clock).

The clock stage of commit f75cc52 takes trial I's settings. Not reached at the
clock stage: the core range of 80 ps and the core insertion delay of 350 ps.
The late core leaves (400 to 440 ps) all hang from one subtree of the register
H-tree, and the trunk from the west edge to the tree's root takes about 95 ps.
