==================================================
Timing at 10 ns and the clock tree (F12 to F22)
==================================================

1 Baseline tree
===============

Release 2.0's final layout (run S11) was read by ``make tree-report``
with the flow's maximum-RC extraction of that layout. The report walks
``core_clk`` from its port through the clock gates to every flip-flop,
gate and SRAM clock pin. The figures are listed below.

=====================================  =========================================
Figure, release 2.0, ss_100C_1v60      Value
=====================================  =========================================
Buffers and inverters on the tree      946 (453 clkbuf_16, 396 clkbuf_8, 52 clkbuf_4, 44 clkbuf_2, 1 clkinv_1)
Clock cells of all three trees         1,105, by their names
Levels, sinks at level 11 to 16        16 (10,820 flip-flops, 56 gates, 14 SRAM pins)
Chains of one or two loads             150 cells down to level 15, 64 of them driving under 10 fF
Latency, min / mean / max              4.205 / 4.494 / 4.639 ns
Skew over all register clock pins      0.435 ns
Spread of the stream's port registers  0.055 ns (70 registers)
Clock power, workload at tt            11.50 mW at 12.5 ns
=====================================  =========================================

The ring gate ``u_cg_solver.u_ring_gate`` drove 3,072 flip-flops through
five levels. The tree reached it at level 7 after 2.24 ns and its sinks
after 4.48 ns, while every other gate was reached 0.8 to 1.4 ns later
than it and its branch was delayed to match. The other gates had one to
four levels below them. The power revision's record counted 1,064 buffers
for the trees, which is neither of the two counts above. The power
revision's F10 tree had 964 buffers on 16 levels.

2 Where the time goes
=====================

Run F12 is release 2.0's netlist, synthesized for 12.5 ns (commit
0b91394), laid out with the 10 ns constraints (commit 1d3188e) through the
clock tree and its repair, with propagated clocks. Run F13 is the same RTL
synthesized for 10 ns. ``make endpoint-record`` reads the tree stage
before any repair (``7_cts_tree``) and after it (``7_cts``), on the
placement's wire estimate. The setup endpoints of the functional mode at
ss are listed below. Shift mode has none under +2 ns in any run.

==================  =========  =========  =========  =========  =========
Slack at ss         F12 tree   F12 after  F13 tree   F17 tree   F17 after
==================  =========  =========  =========  =========  =========
below 0             1,414      0          173        12         0
0 to +0.3 ns        149        1          158        128        0
+0.3 to +1.0 ns     626        766        916        591        617
worst               −2.605     +0.283     −1.031     −0.261     +0.354
==================  =========  =========  =========  =========  =========

F12 at the tree, before repair, failed in these units, worst path first,
with its cells and, among them, buffers.

==================  =======  ========  =================================================  =======
Unit                Below 0  Worst ns  Worst path                                         Cells
==================  =======  ========  =================================================  =======
``u_cg_solver``     633      −2.605    ``a_op[1][7]`` to ``mac_acc[1][30]``               22 (6)
``u_gram_builder``  12       −2.392    ``desc2[0]`` to ``distance[7]`` (popcount)         18 (3)
``u_residual``      187      −1.935    ``u_pruner.keep_valid[15]`` to ``part_i[3][16]``   24 (4)
``u_tracker``       173      −1.853    ``lambda_held[13]`` to ``scaled[1][40]``           23 (3)
``u_correlator``    223      −1.819    ``abs_q[0]`` to ``offer_mag[14]``                  17 (1)
``u_pruner``        5        −1.656    ``mag_q[0]`` to ``mag[15]``                        19 (2)
``u_selector``      154      −0.876    ``offer_in`` to ``u_top.entry_tag[5][4]``          25 (6)
``u_sequencer``     4        −0.852    ``state[0]`` to ``frames[31]``                     24 (4)
``u_tracker``       67       −0.720    port ``eq_ready`` to ``fifo_head[9]``              11 (5)
``u_regs``          6        −0.377    ``u_obs_writer.abandon_inc`` to ``abandoned[31]``  24 (1)
``u_obs_writer``    17       −0.300    ``u_sample_fifo.rd_gray[4]`` to ``obs_wdata[7]``   23 (11)
==================  =======  ========  =================================================  =======

Only the register-to-register and port groups failed. The worst paths of
the other groups at the tree, before repair, were crossings +1.845 ns
(FIFO words into the observation writer), clock-gate enables +2.550 ns,
recovery of the synchronized resets +3.221 ns, SRAM inputs +5.651 ns and
SRAM read data at the half cycle +3.598 ns. At the fast corner every hold
and removal endpoint met after repair (worst removal +0.42 ns in F17).

Most of F12's failing paths are short sums and compares that the 12.5 ns
synthesis built as ripple chains (the correlator's 17-bit magnitude sum
has 17 cells). Synthesized for 10 ns (F13), the same RTL misses only at
173 endpoints before repair, worst −1.031 ns (the solver's control into
the divider's overflow flag, 33 cells) and −0.717 ns (the Gram popcount,
32 cells), and every endpoint meets after the tree's repair (+0.305 ns).
The layout therefore closes 10 ns without a pipeline stage, and the RTL
took none: each stage would cost cycles (about 35 to 40 a frame in the
solver's pass, against 254 left under the 39,000 rule for 12 lanes) and,
ungated, about 6 µW per flip-flop against 1.1 mW of power headroom.

The changes that this record led to, and those weighed and not taken, are
listed below with the gain expected, the cost in frame cycles and the
cost in power at 10 ns.

===========================================  ===============================  ============  ==================
Change                                       Expected gain                    Cycles        Power at 10 ns
===========================================  ===============================  ============  ==================
Ring gate in eight slices (taken)            no gate with over 640 sinks,     0             7 gates, 0.04 mW
                                             two or three levels below each
Clock-path slew limit (taken)                a bounded tree above the leaves  0             measured, section 3
Two gated banks' hold arms dropped (taken)   two unreachable branch arms      0             0
Solver multiply stage (not taken)            about 2 ns on the MAC paths      35 to 40      about 2.8 mW if
                                                                              a frame       ungated
Gram popcount in two cycles (tried, Y3)      about 2 ns on the popcount       5 a frame     about 0.01 mW gated
Tracker and correlator stages (not taken)    1.8 ns each                      1 to 5        about 1 mW ungated
===========================================  ===============================  ============  ==================

No bank without a gate was gated for power, since the power goal is met
with 2.1 mW to spare (section 3); the record of release 2.0's power names
the candidates.

The price is size. Synthesis for 10 ns gives 57,960 to 58,770 cells where
12.5 ns gave 54,063, most of it in the solver (+1,833), the Gram builder
(+995), the residual (+497), the tracker (+480) and the correlator
(+417), and the placed count rises to 65,519 (F13), +7.0% on the planned
61,250, over the +5% bound. Three attempts were made to bring it back,
each a full synthesis of the RTL at 10 ns (runs Y1 to Y3, Y3 on the RTL
with the ring gates of section 3).

====  ================================================  =======  =====================================
Run   Change                                            Cells    Result
====  ================================================  =======  =====================================
F13   as release 2.0                                    58,289   clock missed by 0.04 ns (estimate)
Y1    synthesis goal area                               58,766   met by 0.001 ns, 477 more cells
Y2    synthesis effort high                             58,603   met by 0.02 ns, 314 more cells
Y3    Gram popcount in two cycles (+5 cycles a frame)   58,614   against 58,311 without it, Gram −888, solver +615
====  ================================================  =======  =====================================

Synthesis spends the slack that a pipeline stage frees on the next paths,
so the total does not fall. Y3 was taken back, and the placed count stays
over the bound; it is listed in ``signoff/pending``.

3 Clock tree
============

The tree's depth had two causes: the ring gate's five levels, which every
other branch waited for, and the builder's aim on the nets above the
leaves, which the SDC did not bound. Run F14 split the ring gate into
eight gates of 384 flip-flops (commit 379d7d2). The later runs gave the SDC
a clock-path slew limit, which the builder also aims at on the nets above
the leaves, and tried three ways of meeting it after routing. The trees
are listed below (``make tree-report`` at ss, with the flow's maximum-RC
extraction of the final layout unless stated).

====  ==========================================  =======  ======  =======  =====
Run   Change                                      Buffers  Levels  Latency  Skew
====  ==========================================  =======  ======  =======  =====
S11   release 2.0                                 946      16      4.639    0.435
F14   ring in eight gates                         773      13      5.676    0.557
F15   F14, limit 0.30 ns (tree stage, estimate)   1,034    16      5.647    0.164
F16   F14, limit 0.45 ns                          994      15      4.631    0.440
F17   F14, limit 0.40 ns                          884      13      4.366    0.408
F18   F16, tree built on the extraction rules     1,342    14      4.224    0.313
F19   F17, tree built to 0.36 ns                  1,021    14      4.453    0.480
F20   F17, tree built to 0.38 ns                  832      14      4.464    0.461
F21   F20, clock wires buffered beyond 700 µm     842      14      5.326    1.279
F22   F17, clock wires buffered beyond 700 µm     898      16      5.307    1.396
====  ==========================================  =======  ======  =======  =====

F14 alone took 173 buffers and three levels out, but with no bound above
the leaves the builder drove 12 leaf buffers from one clkbuf_16 under the
hold bank's gate and lost time in every slow stage: latency rose by
1.04 ns and skew to 0.557 ns. At 0.45 ns (F16) that net still read
0.46 ns once routed, and at 0.30 ns (F15) the builder added 261 buffers.
Building the tree on the extraction rules (F18) met every limit and cut
latency to 4.22 ns, with 1,342 buffers, 42% more than release 2.0, which
the power headroom does not allow.

F17 met 0.40 ns by the flow's extraction, and its sign-off partial run
S12 gave +0.462 ns of setup, +0.095 ns of hold and 70.50 mW (65.98 mW at
12.5 ns, run P8). Under
sign-off's extraction, though, 14 pins of two nets read 0.402 to
0.403 ns at ss (a gated branch's first buffer into 24 leaf buffers, and a
trunk wire), and the own clock-slew check failed. Building the tree to
90% of the limit (F19) left every pin at 0.353 ns or less under sign-off's
extraction. At 95% (F20) a long trunk wire still read 0.404 ns, and
buffering the long clock wires after the tree (F21, F22) unbalanced it,
with 1.3 to 1.4 ns of skew. F19 was taken (commit 4abee91). Its sign-off
partial run P9, on the worktree of that layout, gave the figures below
against release 2.0's run S11.

=========================================  ===============  ===============
Figure, sign-off                           S11, 12.5 ns     F19, 10 ns
=========================================  ===============  ===============
Clock power, workload at tt                11.50 mW         13.56 mW
Power, workload at tt                      65.83 mW         69.94 mW
Latency / skew (sign-off figures)          4.33 / 0.44 ns   4.11 / 0.61 ns
Port-register skew (sign-off figure)       0.268 ns         0.324 ns
Clock-pin slew at tt                       124.6 ps         124.6 ps
Worst tree pin at ss (own check)           no limit         353 ps, limit 400 ps
Setup at ss / hold at ff, func             +0.535 / +0.112  +0.196 / +0.089
=========================================  ===============  ===============

The clock tree draws 13.56 mW at 10 ns where release 2.0's, scaled to
10 ns, would draw 14.38 mW, so the rebuilt tree saves 0.8 mW (6%). No gate
now sets the latency: every large gate is reached at 2.7 to 3.3 ns with
two to four levels below it, and the latest sinks lie behind the
pruner's, the residual's, the configuration's and an SRAM port's gates at
4.46 to 4.52 ns. The skew grew, however, from 0.41 ns to 0.64 ns by the
tree report under sign-off's extraction, because the branches of
``u_gram``'s read port and a few small gates are reached 0.3 ns early,
which the builder, balancing gated branches coarsely, left. This misses
the specification's skew target of 0.44 ns and is listed in
``signoff/pending``. The picture ``runs/tree.png`` shows the tree on the
final layout (``make tree-picture``), the nets and buffers of
``core_clk`` in green and yellow and the gates in cyan.

4 Not run and weaknesses
========================

The figures of sections 2 and 3 are the flow's, on its wire estimate or
its own extraction, not sign-off's. F15 was judged at the tree stage only,
and F16 and F18 were not signed off. The builder's result moved by up to
1 ns of latency between runs that differ in little, so the tree figures
of one run do not carry over to another netlist. Five SRAM port-0 read
gates (``u_gate0`` of ``u_obs``, ``u_resid``, ``u_score``, ``u_gain`` and
``u_prior``) drive no load, since synthesis removed the read registers
behind them and kept the gates.
