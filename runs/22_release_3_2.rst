=================================================
Release 3.2 (S16, N2, C8, C9, H9, H10, R7, K6)
=================================================

1 Release run
=============

Release 3.2 and release 3.1 were built and judged in one clean checkout of
commit a1f2e94 with an empty ``build/``: ``make signoff
SIGNOFF_FLAGS=--record`` built release 3.1's layout and hand-off, ECO 2 and
its hand-off, ran the sign-off command on release 3.1 (run S16) and on ECO 2
(run N2) side by side, and then the own checks on both layouts (runs C8 and
C9). When N2 had written its figures to ``runs/signoff.csv``, ``signoff run
signoff/orris_ce_eco2.toml --release`` (run R7) was started in the same
checkout with an output folder of its own, beside the own checks, and
``make handoff`` (run H9) and ``make eco2-handoff`` (run H10) followed the
own checks, so that the power notes read the runs' figures. The two
sign-off runs side by side took up to 45 GB of the machine's 47 GB.

Release 3.1's ``10_eco.def`` from this checkout equals run S15's byte for
byte, and ECO 2's ``11_eco2.def`` equals that of run K4 in the working
folder. The verdict lines are these.

.. code-block:: text

   SIGNOFF OPEN orris_ce (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN orris_ce_eco2 (not signed off): 29 passed; open: mutants;
   not applicable: rebuilt, levels, faults, record

S16's record check passed 17 of 17 against S15's figures. N2 wrote its 15
figures to ``runs/signoff.csv`` (``--record``), so its record check had
nothing to compare, and R7 compared against them. The mutants bar of both
is the pending row of the command's proofs: 24 of 30 caught, 3 proved
equal, the six survivors of release 3.1 at the same lines.

The release bars of ECO 2 (R7) ran on the same layout and ended as below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4204 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL orris_ce_eco2 (not signed off): 30 passed; failed: mutants;
   not applicable: rebuilt, levels, faults

Its record check found N2's figures again, and the mutants bar, which the
release bars do not let stay open, is its one failure.

2 The frozen table
==================

ECO 2's frozen check and goals ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1287 s
   PASS  goals        8 of 8 items passed, 0 s

Its figures were cells added 0, removed 0, resized 0 and moved 0, and nets
rerouted 50, each within its goal, with base layers, ports, pins, pin order
and outline kept and met5 and via4 held. The GDS comparison (``make
eco2-masks``) lists li1, mcon, met1, via, met2, via2, met3, via3 and met4
as changed, through 733 via instances and the top cell's wires, and no
library cell.

3 Before and after
==================

The figures of release 3.1 (S16) and release 3.2 (N2) are listed below.

==================================  ========================  ========================
Item                                Release 3.1 (S16)         Release 3.2 (N2)
==================================  ========================  ========================
Setup, func / shift, ss             +0.274 / +22.219 ns       +0.274 / +22.216 ns
Hold, func / shift, ff              +0.108 / +0.103 ns        +0.108 / +0.103 ns
Power, workload, tt, 10 ns          71.62 mW                  71.65 mW
Power, clock / flip-flops / logic   15.07 / 15.32 / 4.37 mW   15.08 / 15.33 / 4.37 mW
Power, SRAMs / leakage              36.86 / 0.084 mW          36.86 / 0.084 mW
Clock latency / skew, sign-off      4.57 / 0.386 ns           4.58 / 0.380 ns
Port-register skew, sign-off        0.262 ns                  0.262 ns
Clock tree                          1,342 buffers, 16 levels  the same cells, 2 leaves
                                                              with one more sink each
Cells, placed / synthesized         83,750 / 59,047           83,750 / 58,855 (patched)
Spare cells used                    0                         26, 2 clock buffers freed
Nets rerouted                       —                         50
Wire length                         3.118 m                   3.122 m
Masks changed                       —                         li1, mcon, met1 to met4
                                                              and vias 1 to 3
Frame latency, workload             38,746 cycles             38,746 cycles
IR drop, worst rail                 0.027%                    0.027%
Mutants, all / control              24 of 30 / 17 of 20       24 of 30 / 17 of 20
==================================  ========================  ========================

The power rose by 0.02 mW, the new gates' and flip-flops' own, and the
margin to the 72 mW goal is 0.35 mW. The patched synthesis has 192 cells
fewer than release 3.1's synthesis, because it was synthesized afresh from
the patched RTL for the equivalence check alone; the layout keeps release
3.1's cells.

4 Own checks (C8, C9)
=====================

Both ended ``own checks PASS``. C9 judged ECO 2's layout with its list of
used spares against release 3.1's placement, and its lines that differ
from C8's are these.

.. code-block:: text

   withdrawn PASS 0 withdrawn instances in 13 netlists
   spares PASS 1312 spare cells in 72 groups, 1.59% of 82438 function cells within 1% to 2%,
          0 of 72 groups with a wrong mix (0 faults), 0 of 14 macro edges without an SRAM buffer
          group, reach 237.8 um within the limit of 250 um, 26 used spares checked (0 on a wrong
          net, 0 still on a tie, 0 on the spare clock), 0 unlisted spares in use, 0 listed cells
          not spares of their group
   unloaded PASS 0 of 82399 function cells and used spares drive no load (ties, antenna diodes
          and load buffers, unused spares, fill, tap and decap aside), 2 freed cells set aside,
          0 freed entries stale
   scan-shift PASS 8 chains (lengths 1433 1433 1433 1433 1433 1433 1433 1433), 11984 bits
          compared, 0 mismatches
   four-state PASS layout.v: 0 unknown of 652 output samples after reset, 3 of 3 register reads
          answered

The spare check's bad inputs for a change (a used spare missing from the
list, a listed spare still on its tie, a listed pin on another net) and the
unloaded check's (a freed cell not listed, a listed one that still drives a
load) fail as they must in ``make own-checks-selftest``, which CI runs.

5 Hand-off (H9, H10)
====================

``make handoff`` (H9, release 3.1) and ``make eco2-handoff`` (H10, release
3.2) both ended ``handoff PASS 14 items``, after the sign-off runs, so that
the power notes read their figures. H10's views come from ECO 2's layout
into ``build/eco2/handoff/``, with the same outline, pins, supplies and
obstructions as release 3.1's, and its spare list marks the 26 used cells
with their roles. The power note of H10 gives these totals at each corner
(report_power on the routed netlist with the workload's activity, the
SRAMs' assumption added).

.. code-block:: text

   corner          cells mW   SRAM mW  total mW
   ss_100C_1v60       28.75     36.84     65.60
   tt_025C_1v80       34.91     36.84     71.76
   ff_n40C_1v95       39.68     36.84     76.53

The tt figure differs from sign-off's 71.65 mW by the tools' power models;
the bound is sign-off's.

6 Not run
=========

The 12.5 ns power of release 3.2 (``make power-80mhz`` reads release 3.1's
layout), LVS of the block inside a top level, the SRAMs at corners other
than typical, the command's own power at ss and ff, and a second metal
change made from ECO 2's layout were not run. The restart test checks the
length of each clear against bounds and not cycle by cycle, and the
register test's random CTRL writes can set bit 3 (``eco/README.rst``,
section 5).
