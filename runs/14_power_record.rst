==============================
Power record of release 1.2
==============================

1 Source
========

The figures are read from the sign-off power of run S8 (release 1.2, commit
93557e1), the workload on the final netlist at tt_025C_1v80 with extracted
parasitics. ``scripts/power/power_record.py`` sorts every instance of
``power/instances.tsv`` into a kind, traces each flip-flop's clock pin back
through the netlist to its clock gate or clock root, and takes chip-select
and enable duties from the workload's activity. Its tables are in
``runs/14_power_tables.rst``. The script fails when the kinds do not add up
to the sign-off figure within 0.1%, when an instance cannot be classified
or traced, or when an input is missing or malformed. A copy of the run with
a truncated ``instances.tsv`` made it fail ("70060 netlist instances have no
power").

2 Where the power goes
======================

The block draws 89.9 mW. The kinds are listed below.

=================================  =========  ========  =======
Kind                               Instances  Power mW  Share %
=================================  =========  ========  =======
Macros, assumed (7 × 5 mW)                 7    35.000     38.9
Macros, Liberty (clock pins)               7    24.181     26.9
Macros, switching and leakage              7     0.197      0.2
Clock tree buffers and root muxes      1,103    11.299     12.6
Ungated flip-flops                     2,986    10.490     11.7
Flip-flops behind clock gates          8,410     4.392      4.9
Logic                                 57,496     4.199      4.7
Clock gates                               58     0.131      0.1
Fill, tap, decap, diode              258,901     0.001      0.0
=================================  =========  ========  =======

The macros' Liberty charges 13.81 pJ (512 × 32) or 9.59 pJ (256 × 32) on
each edge of ``clk0`` and ``clk1``, whatever ``csb0``, ``csb1`` and
``web0`` are, so all 14 macro ports draw their full clock power in every
cycle. The share of workload cycles in which each port's chip select is
asserted is listed below.

=============  =========  =========  =========  =========  =========
Macro          Port 0 mW  Port 0 %   Written %  Port 1 mW  Port 1 %
=============  =========  =========  =========  =========  =========
``u_gram``         2.209       15.3        5.1      2.209       10.2
``u_obs``          2.209        0.5        0.5      2.209       13.3
``u_resid``        1.534        2.0        2.0      1.534       42.9
``u_vec``          1.534        5.1        4.2      1.534        2.4
``u_score``        1.534        2.6        2.6      1.534        0.3
``u_prior``        1.534        0.6        0.6      1.534        1.0
``u_gain``         1.534        0.6        0.6      1.534        0.5
=============  =========  =========  =========  =========  =========

An ungated flip-flop draws 3.5 µW on average and one behind a gate 0.52 µW.
The 58 gates have enables from 0.01% (register crossing) to 77% (a
sequencer counter bank), and the largest, ``u_cg_solver.u_ring_gate``,
clocks 3,072 flip-flops in 14.4% of the cycles. Of the 2,986 ungated
flip-flops, 33 banks draw over 0.1 mW each while their outputs change in
fewer than 10% of the cycles. Five port-0 output-register gates (``u_gain``,
``u_obs``, ``u_prior``, ``u_resid``, ``u_score``) drive no flip-flop,
because port 0 of those macros is never read.

The clock tree of ``core_clk`` has 1,097 buffers on 16 levels for 11,415
sinks, 423 of them clkbuf_16 (5.41 mW) and 553 clkbuf_8 (5.29 mW). Its
latency at ss_100C_1v60 runs from 1.55 ns at the SRAM clock pins to 4.67 ns
at the flip-flops, and the gates are reached at about 2.2 ns. The tree
builder balances every branch behind a gate against the rest, so the
flip-flops behind the large gates set the latency, and the ungated
flip-flops' branches are delayed to match.

3 Planned changes
=================

The changes below follow from the tables. Each saving is estimated from run
S8's figures as the power of the clocked load times the share of cycles in
which the new gate is closed. The figures leave out the new gates' own
power (about 2 to 7 µW each) and any change of the clock tree.

=====  ==========================================  ==================================  ===========
No.    Change                                      Basis of the estimate               Saving mW
=====  ==========================================  ==================================  ===========
P1     A clock gate on each macro port, enabled    Σ port power × (1 − port share)     22.4
       by that port's chip select                  over the 14 ports
P2     ``u_gram_builder.window`` (256 flip-flops)  0.830 mW × (1 − about 2%)           0.8
       on a gate enabled by the run bit of the
       stage that loads it
P3     The divider's ``divisor``, ``remainder``,   0.581 mW × (1 − about 2%)           0.6
       ``feed``, ``digits`` and ``overflow`` on a
       gate enabled by ``start | running``, the
       block's own load condition
P4     ``u_cg_solver.norm_acc`` on a gate enabled  0.192 mW × (1 − about 3%)           0.2
       by ``acc_clear | square_valid``
P5     Clock tree built at cause: the gates'       measured at the tree stage          see below
       fan-out, buffer sizes and levels
=====  ==========================================  ==================================  ===========

P1 to P4 together are expected to take the block from 89.9 mW to about
65.9 mW, against the goal of 72 mW. P1 alone would give about 67.5 mW.

The other flagged banks were not gated, for the reasons below.

- The solver's operand and stage registers (``a_op``, ``b_op``,
  ``step_term``, ``gain_term``, ``product_aux``, ``square_aux``, ``aux_a``,
  ``aux_b``, ``aux_r``; about 1.5 mW) and the tracker's pipeline
  (``x_gain``, ``stage_delay``, ``difference``, ``scaled``, ``state_new``;
  about 0.9 mW) load in every cycle, with no enable in the RTL. A gate would
  need a new enable aligned with each pipeline stage.
- ``u_cg_solver.rr``, the tracker's FIFO pointers and the status counters
  (``u_regs.dropped``, ``u_regs.abandoned``, ``u_sequencer.frames``,
  ``u_sequencer.latency``) have an asynchronous reset, and flip-flops on a
  gated clock carry none in this design, because a reset that begins while
  the gate is closed is not seen in simulation.
- The nine memory write-data registers (0.12 mW each) load their word or
  0 in every cycle, because the OR of the units at each macro port needs an
  idle unit to drive 0. A gate would need a new enable (a write or a
  non-zero word), which the RTL does not have.

4 Not done
==========

The saving of the clock tree (P5) is not estimated here, because it depends
on how the tree builder places the gates. The activity of run S8 comes from
a simulation without cell delays, so glitch power is not counted, and every
macro figure rests on the typical Liberty view and the assumption of 5 mW a
macro, so it is an estimate.
