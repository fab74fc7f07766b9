=============================
Release 2.0 (S11, C2, H6, R4)
=============================

1 Runs
======

Release 2.0 was built from a clean checkout of commit 0b91394 with an empty
``build/`` folder: ``make signoff`` (run S11 of the sign-off command and run
C2 of the own checks), then ``make handoff`` (run H6) and ``signoff run
signoff/orris_ce.toml --release`` (run R4), these two side by side. The
final DEF equals that of run F11 in the working folder byte for byte, and
so does the layout picture, which is ``runs/layout.png``. The verdicts are
listed below.

==========================  ==================================================
Run                         Verdict
==========================  ==================================================
S11, ``make signoff``       SIGNOFF OPEN, 29 passed (goals and record among
                            them), open: mutants
C2, own checks              own checks PASS: utilization 47.16%, hold buffers
                            2.19%, 0 withdrawn in 11 netlists, 61,506 placed
                            cells (+0.42%), 11,471 SCE pins on scan_en, 8
                            chains shifted with 0 mismatches, four-state 0
                            unknown on RTL, synthesis and layout
H6, ``make handoff``        handoff PASS 14 items
R4, ``--release``           SIGNOFF FAIL, 29 passed, failed: mutants
==========================  ==================================================

The last lines of runs S11 and R4 were these.

.. code-block:: text

   S11  OPEN  mutants      1 of 2 items passed, 801 s
   S11  PASS  goals        3 of 3 items passed, 0 s
   S11  PASS  record       17 of 17 items passed, 0 s
   S11  SIGNOFF OPEN orris_ce (not signed off): 29 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults
   R4   FAIL  mutants      1 of 2 items passed, 777 s
   R4        fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   R4   SIGNOFF FAIL orris_ce (not signed off): 29 passed; failed: mutants;
        not applicable: frozen, rebuilt, levels, faults

2 Against release 1.2
=====================

The figures of run S11 against run S8 of release 1.2 are listed below.

==============================  ==============================  ==============================
Item                            S8, C1 (release 1.2)            S11, C2 (release 2.0)
==============================  ==============================  ==============================
Power, workload, tt             89.889 mW                       65.828 mW
Clock (tree, gates, muxes)      11.429 mW                       11.500 mW
Sequential                      14.882 mW                       13.326 mW
Combinational                   4.200 mW                        4.139 mW
Macro (Liberty and assumed)     59.378 mW                       36.863 mW
Setup, func, ss_100C_1v60       +0.727 ns                       +0.535 ns
Setup, shift, ss_100C_1v60      +22.253 ns                      +22.008 ns
Hold, func, ff_n40C_1v95        +0.112 ns                       +0.112 ns
Hold, shift, ff_n40C_1v95       +0.112 ns                       +0.104 ns
Clock latency / skew            4.35 / 0.44 ns                  4.33 / 0.44 ns
Clock-pin slew, tt              120.4 ps                        124.6 ps
Cells, placed / final           61,248 / 70,088                 61,506 / 67,927
Utilization, placed / final     47.1% / 49.0%                   47.2% / 49.3%
Hold buffers                    3,064 (1.69%)                   3,991 (2.19%)
Worst workload frame            38,745 cycles                   38,745 cycles
IR drop, worst rail             0.823 mV (0.046%)               0.488 mV (0.027%)
Wire length                     2.852 m                         3.023 m
Mutants, all / control          25 of 30 / 17 of 20             24 of 30 / 17 of 20
Coverage, lines / branches      98.4% / 97.9%                   98.4% / 97.7%
Testbench CPU, twelve runs      23.0 s                          24.8 s
==============================  ==============================  ==============================

The power fell by 24.1 mW, 22.5 mW of it at the SRAMs' clock pins and
1.6 mW at the flip-flops. The clock tree's power did not change (11.29 mW
of buffers in S8, 11.32 mW in S11): the tree of run F10 drew 0.5 mW less,
but the tree that the builder made on F11's placement did not keep it (run
record of the power revision, section 3). The power tables of S11 are in
``runs/16_power_tables_2_0.rst``.

Setup at ss fell from +0.727 ns to +0.535 ns. The worst path is the
solver's auxiliary square in S11 (``aux_r[7]`` to ``square_aux[46]``) and
its auxiliary product in S8 (``aux_a[2]`` to ``product_aux[35]``), the same
multiplier block. Its data delay grew by 0.05 ns, and the capture clock
arrives 0.12 ns earlier against a launch clock 0.02 ns later, so the skew
between the two flip-flops grew by 0.14 ns. The tree and the placement were
built anew on the new netlist, and nothing in the multiplier's own logic
changed.

3 Not run
=========

The mutants bar is open: 24 of 30 are caught where 26 are needed, and
the command's proofs of the six survivors end without a result under their
fixed 20 s limit. The project's unit proofs (``make formal``) show each
equal to the RTL; the new survivor's proof rests on an input rule that is
argued from the observation writer's RTL, not proved. The release bars fail
on this item alone (R4).

The new gates made two branch arms unreachable: the hold arm of the
divider's operands (``ce_cg_divider.v``, ``else if (running)``) and of the
norm accumulator (``ce_cg_solver.v``, ``else if (square_valid)``), since
each gate opens only under the conditions of those branches. Branch
coverage is 97.7% against the 90% bar, and the arms were left in the RTL.

The own clock-slew check has no limit to judge, because the SDC sets no
``-clock_path`` transition limit; the sign-off clocks check holds the
clock-pin slew at tt to 150 ps, and S11 reads 124.6 ps. The tree's cause of
depth (section 3 of the power revision's record) is left open. Two of the
255 loads of the SRAM read-data nets are not timed in ``make gate-timing``
and were not traced. A macro's behaviour with its clock held low after an
access rests on the behavioral model (review row C6).

Not run: LVS inside a top level, any SRAM corner other than typical, and
the command's power at ss and ff (the hand-off's corner script gives those
figures). The other figures of the integration notes, beyond power, are
release 1.0's and were not measured again. The weaknesses listed in
earlier releases stand: the hand-off check waives eleven func ports, the
ghost-tap case depends on the model's solver values, the reset tests'
offsets are set for 12 lanes, the silent case runs one seed, and the
solver's negative clamp is not covered.

4 Landing checks
================

``make ci``, called by ``.ci/run`` in a clean clone of the commit titled
"Release 2.0" with an empty HOME, gave 8 passed and 0 failed in 918 s
(03:21 to 03:37 UTC, with nothing else running).
