======================================
Power revision (F10, S10, F11, P5, P6)
======================================

1 Changes
=========

The power record of release 1.2 planned four changes, and three were made
in the RTL (commits 71543a0 and a59b4b5): a clock gate on each of the 14
SRAM ports, enabled by the port's chip select, and gates on three register
banks that hold in over 97% of the cycles (the Gram builder's window, the
divider's operands and the solver's norm accumulator). The ECO 1 clamp was
folded into the RTL first (commit a568044), and the sequencer's second
LAMBDA clamp, which could never act, was dropped. Run F10 is the flow on
this RTL in the working folder, and run S10 its sign-off (SIGNOFF FAIL on
the figures record alone, whose power and wire length had moved, and OPEN
on the mutants bar). Run P5 (``--only power,routing --record``) then
renewed those two figures in ``runs/signoff.csv``.

The own cell-count check then failed on F10: 66,754 placed cells, 9.0%
over the planned 61,250 (the bound is +5%). On the new netlist, placement
met 35 endpoints at −0.66 ns, and the setup repair there resized 22,613
cells and added 6,995 buffers, where release 1.2's placement had needed
none. With the repair held to the cells of failing paths
(``repair_timing -few_cells``), 34 resized cells met them (+0.247 ns), and
run F11 has 61,506 placed cells (+0.4%). Run P6 (``--only
placement,routing,power,slack,constrained,exceptions --record``) renewed
the figures of F11, whose wire length was 2.2% over S10's. The release
(run S11) judges F11's layout; the figures of S10 below are of F10.

2 Power
=======

The power on the workload at tt fell from 89.9 mW (run S8) to 65.2 mW (run
S10), against the goal of 72 mW. The kinds are listed below, from
``runs/14_power_tables.rst`` and ``runs/15_power_tables_2_0.rst``.

=================================  =========  =========  ==========
Kind                               S8 mW      S10 mW     Change mW
=================================  =========  =========  ==========
Macros, Liberty                       24.378      1.863     −22.515
Macros, assumed (7 × 5 mW)            35.000     35.000       0
Clock tree buffers and root muxes     11.299     10.817      −0.482
Clock gates                            0.131      0.170      +0.039
Flip-flops behind clock gates          4.392      4.440      +0.048
Ungated flip-flops                    10.490      8.879      −1.611
Logic                                  4.199      4.026      −0.173
Total                                 89.889     65.194     −24.695
=================================  =========  =========  ==========

The macro ports saved 22.5 mW against the estimate of 22.4 mW, since each
port's clock now toggles in exactly the share of cycles in which it is
selected (the gates' enables are 0.32% to 42.9%). The three banks saved
1.6 mW as estimated: the window bank draws 56 µW where it drew 830 µW,
although its gate is open in 5.1% of the cycles and not the 2% assumed.
The sign-off groups are clock 10.986 mW, sequential 13.319 mW,
combinational 4.027 mW and macro 36.863 mW. On F11's layout (runs P6 and
S11) the block draws 65.8 mW, with 11.5 mW of clock: the tree that the
builder made on F11's placement has 1,064 buffers and did not keep F10's
saving of 0.5 mW. The macro figures rest on the
typical SRAM view and on the assumption of 5 mW a macro, so they are
estimates.

3 Clock tree
============

The tree of ``core_clk`` in run F10 has 964 buffers on 16 levels. It
starts with a trunk of about ten levels of one or two buffers from the
north pin, several of them clkbuf_16 cells that drive a single buffer
(under 10 fF), which are the builder's delay cells. The latency at the
flip-flops (4.49 ns in S10) is set by the sinks behind the large gates, in
particular ``u_cg_solver.u_ring_gate`` with 3,072 flip-flops, which the
builder reaches about 2.2 ns before its last register, and the ungated
branches are delayed to match. The variants below were each built from
run F10's placement (before the change to the placement repair) through
the tree stage and its repairs, and compared
there with OpenROAD's report_power at the slow corner with default
activity. Setup slack and hold buffers are those at the end of the tree
stage.

=========  ============================  =======  ======  ========  ========  ============
Variant    Change                        Buffers  Levels  Clock mW  Setup ns  Hold buffers
=========  ============================  =======  ======  ========  ========  ============
F10        as built                          964      16      7.79    +0.518         1,095
F10a       gates may be cloned               953      14      8.09    +0.399         1,517
F10b       no clkbuf_16 in the tree        1,856      31       n/a    −3.186         5,800
F10c       skew limit 0.40 ns, not 0.20    1,124      14      7.40    +0.327           998
F10d       insertion delays ignored          815      16       n/a    +0.000        16,093
=========  ============================  =======  ======  ========  ========  ============

Cloned gates (F10a) added 59 gate copies and more power. Without clkbuf_16
(F10b) the builder needed twice the buffers on 31 levels and missed setup
by 3.2 ns. The clock power of F10b and F10d was not estimated. Ignoring the
delay behind the gates (F10d) needed 815 buffers, but broke the hold-buffer
limit (9.2% of cell area). A wider skew limit (F10c) saved 0.39 mW in this
estimate, 5% of the tree, for 0.19 ns of setup slack, and it leaves the
port registers' skew, which sign-off holds to 300 ps, less margin (285 ps
in S10). It was not taken: the goal is met by 6.2 mW without it (S11), and the
change would have gone into the release unjudged by a sign-off run. The
tree of run F10 stands, and its cause (a deep gated subtree setting the
latency of every branch) is left open.

4 Timing
========

Sign-off run S10 passes setup and hold in both modes at the three
corners. The worst slacks against release 1.2 are listed below.

=============================  ==============  ==============
Item                           S8              S10
=============================  ==============  ==============
Setup, func, ss_100C_1v60      +0.727 ns       +0.858 ns
Setup, shift, ss_100C_1v60     +22.253 ns      +21.906 ns
Hold, func, ff_n40C_1v95       +0.112 ns       +0.110 ns
Hold, shift, ff_n40C_1v95      +0.112 ns       +0.108 ns
Clock latency / skew           4.35 / 0.44 ns  4.49 / 0.48 ns
Clock-pin slew, tt             120.4 ps        120.9 ps
Port skew                      0.259 ns        0.285 ns
=============================  ==============  ==============

Setup improved by 0.131 ns on F10. In S8 the worst path was the solver's
auxiliary multiplier (``aux_a`` to ``product_aux``); in S10 that path has
+0.872 ns, since the new netlist was placed and repaired afresh, and the
worst is now the Gram builder's popcount (``desc2`` through the row window
and ``window`` to ``distance``) at +0.858 ns. On F11, whose placement
repair touched only the failing paths, run P6 gives +0.535 ns setup and
+0.104 ns hold, so the cells that the full repair had resized gave F10 its
extra 0.3 ns. ``make gate-timing`` on F11 with P6's parasitics gave the
worst slacks below.

=========================  ======================  ======================
Group                      Setup, ss_100C_1v60     Hold, ff_n40C_1v95
=========================  ======================  ======================
Clock-gate enables (75)    +4.859 ns               +0.173 ns
SRAM inputs (389 pins)     +8.026 ns               +0.140 ns
SRAM read data (253 pins)  +4.383 ns               +6.406 ns
=========================  ======================  ======================

The enables have over 4.8 ns to spare at the gates, which the tree reaches
about 2.2 ns before the flip-flops. Two of the 255 loads of the read-data
nets are not timed; they were not traced further.

5 Function
==========

The locked testbench passes its 17 items on the new RTL, with 38,745 cycles
for the worst workload frame as before. The unit test of the gated SRAM
wrappers (``tb/unit/sram_gated_tb.sv``) passes three seeds, and its
self-test catches seven broken gates. A first version of the test also
required a held read word to survive scan shift; the read registers are
scan flip-flops, so the word is lost there, as it was in release 1.2, and
the specification now says so (section 5). Equivalence, gate-level
simulation, coverage and crossings pass in S10.

The mutants were drawn again, because the new gates change the RTL's
expressions: 24 of 30 are caught (3 more proved equal by the command) and
17 of 20 in control logic. Survivor 11 is release 1.2's survivor 8 (the
chip-vector gate's SCE stuck at 1) under a new number, and survivor 19 (a
counter bank's ``counting`` flag stuck at 1, which only opens the bank's
clock gate) is new. ``make formal`` proves 19 equal to the RTL with an
input rule from the observation writer, and finds two broken copies
different, with the ten earlier proofs unchanged (13 of 13 as expected, 12
minutes). The item stays open with its 'tool:' reason.

6 Not done
==========

The tree's cause was found but not removed (section 3). The macro
behaviour with its clock held low after an access rests on the behavioral
model, since no transistor-level run of a macro was made (review row C6).
The activity comes from a simulation without cell delays, so glitch power
is left out.
