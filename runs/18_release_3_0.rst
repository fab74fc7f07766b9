==================================
Release 3.0 (S13, C4, H7, R5, P11)
==================================

1 Runs
======

Release 3.0 was built from a clean checkout of commit 5c4dece with an
empty ``build/`` folder: ``make signoff`` (run S13 of the sign-off command
and run C4 of the own checks), then ``make handoff`` (run H7, views at
10 ns) and ``make power-80mhz`` (run P11), one after the other. The
release bars (run R5, ``signoff run signoff/orris_ce.toml --release``) ran
in a clean checkout of commit e367d40 with an empty ``build/``, directly
after its ``make signoff``, which had stopped at the hand-off views: the
hand-off SDC writer could not read the scan-data bound that now starts at
registers (``standalone_sdc: an exception with more than one point
list``). Commit 5c4dece mends the writer, and the commits between change
only documents. The final DEF of both checkouts equals that of run F19 in
the working folder byte for byte, and R5's figures equal S13's. In the
first checkout ``make handoff`` and ``make power-80mhz`` had been started
side by side and both stopped, the first on the same writer and the second
on a stage checksum that the first was rewriting, so the second checkout
runs them one after the other. The
layout picture is ``runs/layout.png`` and the tree's is ``runs/tree.png``.
The verdicts are listed below.

==========================  ================================================
Run                         Verdict
==========================  ================================================
S13, ``make signoff``       SIGNOFF OPEN, 29 passed (goals and record among
                            them), open: mutants
C4, own checks              own checks FAIL on cell-count alone: 65,255
                            placed cells (+6.54%); utilization 48.01%,
                            hold buffers 1.06%, 0 withdrawn in 11 netlists,
                            11,478 SCE pins on scan_en, clock slew at most
                            353 ps (limit 400 ps), 8 chains shifted with 0
                            mismatches, four-state 0 unknown
H7, ``make handoff``        handoff PASS 14 items, 3 func ports waived
R5, ``--release``           SIGNOFF FAIL, 29 passed, failed: mutants
P11, ``make power-80mhz``   power 65.50 mW at 12.5 ns (PARTIAL, power only)
==========================  ================================================

The last lines of runs S13 and R5 were these.

.. code-block:: text

   S13  PASS  drc          3 of 3 items passed, 3860 s
   S13  PASS  goals        3 of 3 items passed, 0 s
   S13  PASS  record       17 of 17 items passed, 0 s
   S13  SIGNOFF OPEN orris_ce (not signed off): 29 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults
   R5   FAIL  mutants      1 of 2 items passed
   R5        fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   R5   SIGNOFF FAIL orris_ce (not signed off): 29 passed; failed: mutants;
        not applicable: frozen, rebuilt, levels, faults

2 Against release 2.0
=====================

The figures of run S13 against run S11 of release 2.0 are listed below.
Tree figures are those of ``make tree-report`` on each final layout with
sign-off's extraction at ss, and the sign-off command's own latency and
skew figures are given beside them.

==================================  =====================  ======================================
Item                                Release 2.0 (S11, C2)  Release 3.0 (S13, C4)
==================================  =====================  ======================================
Core clock                          12.5 ns                10.0 ns (12.5 ns served)
Power, workload, tt                 65.8 mW                69.9 mW at 10 ns, 65.5 mW at 12.5 ns
Power, clock tree and gates         11.50 mW               13.56 mW at 10 ns, 11.27 mW at 12.5 ns
Power, flip-flops                   13.33 mW               15.49 mW
Power, logic                        4.14 mW                4.04 mW
Power, SRAMs (Liberty and assumed)  36.86 mW               36.86 mW
Setup, func / shift, ss             +0.535 / +22.008 ns    +0.196 / +22.125 ns
Hold, func / shift, ff              +0.112 / +0.104 ns     +0.122 / +0.089 ns
Clock latency / skew, sign-off      4.33 / 0.44 ns         4.11 / 0.61 ns
Tree buffers, levels                946, 16                1,021, 14
Tree latency / skew, tree report    4.72 / 0.41 ns         4.61 / 0.64 ns
Port-register skew, sign-off        0.268 ns               0.324 ns
Worst clock-tree pin, ss            no limit set           353 ps, limit 400 ps
Clock gates                         75                     82
Cells, placed / final               61,506 / 67,927        65,255 / 76,469
Utilization, placed / final         47.2% / 49.3%          48.0% / 49.2%
Hold buffers                        3,991 (2.19%)          1,945 (1.06%)
Worst workload frame                38,745 cycles          38,746 cycles (38,745 at 12.5 ns)
IR drop, worst rail                 0.488 mV (0.027%)      0.488 mV (0.027%)
Wire length                         3.023 m                3.034 m
Mutants, all / control              24 of 30 / 17 of 20    24 of 30 / 17 of 20
Layout picture                      release 2.0's commit   ``runs/layout.png``, ``runs/tree.png``
==================================  =====================  ======================================

Setup at ss fell from +0.535 ns at 12.5 ns to +0.196 ns at 10 ns. The
period is 2.5 ns shorter, which synthesis for the 10 ns clock (3,890 more
cells) and the repair behind the tree made up. The final layout has
76,469 standard cells against release 2.0's 67,927, most of the rise in
small buffers that the repair put in, for 0.6% less cell area. Hold at ff changed little. The
power rose by 4.1 mW, less than the 5.1 mW that release 2.0's
parts, scaled to 10 ns, would add, because the new tree's clock power
(13.56 mW) lies 0.8 mW under the scaled 14.38 mW. At 12.5 ns on the
same layout the block draws 65.5 mW, about as release 2.0 did.

``make gate-timing`` on the layout of S13 gave, at ss, +1.715 ns of setup
at the clock-gate enables, +6.157 ns at the SRAM inputs and +3.325 ns at
the 320 read-data loads at the half cycle (an estimate, on the typical
SRAM view), and at ff +0.150, +0.155 and +5.088 ns of hold. The hand-off's
corner script gave 64.09 mW at ss and 74.55 mW at ff.

3 Not met, not run and weaknesses
=================================

The block is not signed off. Three items are open in
``signoff/pending``. The mutants bar is the command's fault, as in every
release: the same six survivors, each proved equal to the RTL by ``make
formal`` (13 of 13 as expected on release 3.0's RTL). The placed cell
count is over the planned size's bound by 1.5 points (+6.5% against +5%), after three attempts
(record of timing at 10 ns, section 2). The clock skew, 0.61 ns by
sign-off's figure, misses the specification's 0.44 ns (section 3 of that
record).

No bank without a gate was gated for power, since the goal is met. Five
SRAM port-0 read gates drive no load. The hand-off check now waives only
the three reset inputs in func, where release 2.0's waived eleven ports,
since the scan inputs are timed against ``core_clk``. Not run: LVS inside a top level, any SRAM corner other
than typical, and the command's power at ss and ff (the hand-off's corner
script gives those). The weaknesses listed in earlier releases stand.

4 Landing checks
================

``.ci/run``, which calls ``make ci``, gave 8 passed and 0 failed in a clean
clone of commit 5c4dece with an empty HOME, in 18 minutes 23 seconds, and
in a clone of e367d40 in 20 minutes 57 seconds, each while release runs
shared the machine. The commit titled "Release 3.0" adds documents and
pictures only.
