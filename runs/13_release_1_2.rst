======================
Run 13: release 1.2
======================

1 Scope
=======

Release 1.2 is release 1.1 and its ECO 1 (the LAMBDA clamp at 0xFEFF,
``eco/README.rst``), built and judged from a clean checkout of commit
93557e1 with ``build/`` pointing at an empty folder. The commands below ran
one after the other.

=====  ===========================================================  ===================================
Run    Command                                                      Ended
=====  ===========================================================  ===================================
S8     ``make signoff``, its run of ``signoff/orris_ce.toml``       SIGNOFF OPEN
S9     ``make signoff``, its run of ``signoff/orris_ce_eco1.toml``  SIGNOFF OPEN
C1     ``make signoff``, own checks on both layouts                 own checks PASS, twice
H4     ``make eco1-handoff``, after run S9                          handoff PASS
R3     ``signoff run signoff/orris_ce_eco1.toml --release``         exit 1, SIGNOFF FAIL
H5     ``make handoff``, after run S8                               exit 0, handoff PASS
=====  ===========================================================  ===================================

``make signoff`` started at 18:12 UTC and exited 0 at 20:49. The released
layout's final DEF was written 6 minutes in, the ECO's after the released
hand-off views, 19 minutes in, and both hand-off checks had passed 30
minutes in. Run S8 then took 58 minutes and run S9 61, DRC being most of
each, and the own checks 8. The final DEF
of the released design equals that of releases 1.0 and 1.1, byte for byte,
and the ECO's DEF equals that of run E5 (commit 1051d12), byte for byte. The
ECO's GDS differs from run E5's only in its time stamps, record by record.
The ECO stage reported as below.

.. code-block:: text

   25572 end points, 18327 with cones built alike, 7245 to prove
   7227 proved equal by functional reduction, 18 left
   18 end points changed, 56 cells in their cones
   eco1: 123 added, 61 removed, 0 moved, 0 resized, 328660 kept,
         142 fill_added, 176 fill_removed, 64 fill_changed, 30 nets rewired
   eco1 route: 0 violations
   eco1 wiring: 0 faults, 0 antenna violations

2 Verdicts
==========

Run S8, the released design, ended as below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 780 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
     equivalent) [open: tool: 25 of 30 caught (26 needed). ...]
   PASS  lvs          11 of 11 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 3456 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN orris_ce (not signed off): 29 passed; open: mutants; not
   applicable: frozen, rebuilt, levels, faults

Run S9, ECO 1, ended as below. Every check that run S8 passed passed here
too, and the frozen check as well, so that 30 passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 729 s
     note: placement: frozen.except allows 61 changes
   OPEN  mutants      1 of 2 items passed, 815 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved
     equivalent) [open: tool: 25 of 30 caught (26 needed) on ECO 1's
     patched copy, ...]
   PASS  lvs          11 of 11 items passed, 1896 s
   PASS  drc          3 of 3 items passed, 3581 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN orris_ce_eco1 (not signed off): 30 passed; open: mutants;
   not applicable: rebuilt, levels, faults

Run R3 ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 615 s
     note: placement: frozen.except allows 61 changes
   FAIL  mutants      1 of 2 items passed, 708 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved
     equivalent) [open: tool: 25 of 30 caught (26 needed) on ECO 1's
     patched copy, ...]
   PASS  lvs          11 of 11 items passed, 1706 s
   PASS  drc          3 of 3 items passed, 3359 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL orris_ce_eco1 (not signed off): 30 passed; failed: mutants;
   not applicable: rebuilt, levels, faults

A release allows no open item, so the pending mutants row, which makes run
S9 OPEN, makes run R3 FAIL. Every other check passed, with the same
figures as run S9 (setup +0.718 ns, hold +0.112 ns, 123 cells added, 61
removed, 0 moved or resized, 290 nets rerouted); the testbench took 22.4 s
of CPU in this run.

The mutants rows of ``signoff/pending`` keep their 'tool:' reasons. Runs
S8, S9 and R3 tried the mutants check again, with the same command at
version 1.6d, and gave the same five survivors (4, 8, 24, 27 and 29) with
the same fixed CPU limit on their proofs, as counted below from the proof
command lines.

=====================  ======  ======  ======
Proof command lines    S8      S9      R3
=====================  ======  ======  ======
``prlimit --cpu=20``   55      56      56
``prlimit --cpu=19``   18      20      20
=====================  ======  ======  ======

3 Frozen check
==============

The frozen check of run S9 starts from the released DEF of run S8's
layout. Its items and figures, with the goals that bound them, are below.

=================  ===========  ====================================================
Item or figure     Run S9       Goal or reason
=================  ===========  ====================================================
ports              0 changes    kept
pins               0 changes    kept
pin_order          0 changes    kept
outline            0 changes    kept
clock_tree         0 changes    kept
placement          0 changes    the 61 removed cells of the old cones are excepted
listed             0 unmatched  every excepted name matches a removed cell
cells_added        123          at most 140: 56 patch cells and their buffers
cells_removed      61           at most 61: the old cones
cells_moved        0            0
cells_resized      0            0
nets_rerouted      290          at most 500: the patch's nets and neighbours
=================  ===========  ====================================================

4 Timing and figures before and after the ECO
=============================================

Slacks are sign-off's, in ns, from runs S8 (released) and S9 (ECO 1).

=========================================  ============  ============
Figure                                     S8, released  S9, ECO 1
=========================================  ============  ============
Setup, func, ss_100C_1v60                  +0.727        +0.718
Setup, func, tt_025C_1v80                  +3.816        +3.814
Setup, func, ff_n40C_1v95                  +4.937        +4.937
Hold, func, ss_100C_1v60                   +0.455        +0.455
Hold, func, tt_025C_1v80                   +0.208        +0.208
Hold, func, ff_n40C_1v95                   +0.112        +0.112
Setup, shift, ss_100C_1v60                 +22.253       +22.254
Hold, shift, ff_n40C_1v95                  +0.112        +0.112
Placed cells, final                        70,088        70,150
Cell area, µm²                             744,243       744,788
Wire length, m                             2.852         2.866
Vias                                       507,494       508,467
Power, workload, tt, mW                    89.9          89.9
IR drop, worst rail                        0.046%        0.046%
Synthesized cells                          54,398        54,194
Lines covered                              98.41%        98.41%
Branches covered                           97.86%        97.86%
Mutants caught, all                        25 of 30      25 of 30
Mutants caught, control                    17 of 20      17 of 20
Testbench CPU, twelve runs, under load, s  23.0          27.1
DRC markers                                0             0
Router violations                          0             0
=========================================  ============  ============

The ECO's worst setup path lies in the solver's multiplier, away from the
patch, as in run S7; it lost 9 ps to the rerouting of neighbouring nets.
The figures of run S9 equal those of run S7 on the working folder's layout,
and the record check compared them with ``runs/signoff.csv``.

5 Own checks and hand-off views
===============================

Run C1 is the own checks that ``make signoff`` ran after the two sign-off
runs: ``make own-checks`` on the released layout and ``make eco1-checks`` on
the ECO's. Both ended ``own checks PASS``; their lines are below (released
first, then ECO 1 where it differs).

.. code-block:: text

   utilization PASS 47.08% of 4731442 um2 (cells 653475, taps 51596,
       macros 1522640 um2), target 48.0 +/- 2.0
   hold-buffers PASS 1.69% of standard-cell area (3064 hold buffers, 12598
       of 744243 um2), limit 8.0%
   withdrawn PASS 0 withdrawn instances in 11 netlists
   cell-count PASS 61248 placed cells (fill, tap and decap aside), -0.00%
       against the plan of 61250, within the bounds of -20% to +5%
   scan-enable PASS 0 of 11454 SCE pins (11396 scan flip-flops, 58 clock
       gates) not driven by scan_en alone, up to 14 buffer stages
   clock-slew PASS no clock-path transition limit: none of
       constraints/orris_ce.sdc /opt/signoff/sdc.tcl mentions -clock_path
   scan-shift PASS 8 chains (lengths 1425 1425 1425 1425 1424 1424 1424
       1424), 11924 bits compared, 0 mismatches
   four-state PASS RTL, orris_ce.synth.v and layout.v: 0 unknown of 652
       output samples after reset, 3 of 3 register reads answered
   own checks PASS

   ECO 1:
   hold-buffers PASS 1.69% of standard-cell area (3061 hold buffers, 12587
       of 744788 um2), limit 8.0%
   withdrawn PASS 0 withdrawn instances in 2 netlists
   own checks PASS

The ECO's utilization and cell-count checks read the released placed
layout, which the ECO does not change, and its withdrawn-cell check reads
the ECO's synthesis and final DEF.

``make signoff`` wrote both sets of hand-off views before the sign-off
runs, and each check passed then. Run H4 (``make eco1-handoff`` after run
S9) wrote the ECO's power note from run S9's report and the corner powers
from its activity, and checked the views again:

.. code-block:: text

   ok   timing/ss_100C_1v60 127 ports timed, worst difference setup
        -0.0102 ns (scan_out[4]), hold +0.0039 ns (reg_rdata[7]), ...
   ok   timing/shift/ss_100C_1v60 139 ports timed, worst difference setup
        -0.0102 ns (scan_out[4]), hold +0.0051 ns (reg_rdata[6]), ...
   handoff PASS 14 items: views, outline, pins, GDS, standalone SDC and
   port timing of both modes at 3 corners within 0.020 ns, with the waived
   ports named in the timing lines

   Power at each corner (ECO 1, power note)
     corner          cells mW   SRAM mW  total mW
     ss_100C_1v60       24.89     59.26     84.15
     tt_025C_1v80       30.41     59.26     89.68
     ff_n40C_1v95       34.64     59.26     93.90

Run H5 (``make handoff`` after the release run) did the same for the
released design, with its power note from run S8's report, and ended
``handoff PASS 14 items`` with the figures of release 1.1's run H2:

.. code-block:: text

   ok   timing/ss_100C_1v60 127 ports timed, worst difference setup
        -0.0103 ns (scan_out[4]), hold +0.0039 ns (reg_rdata[28]), ...
   handoff PASS 14 items: views, outline, pins, GDS, standalone SDC and
   port timing of both modes at 3 corners within 0.020 ns, with the waived
   ports named in the timing lines

   Power at each corner (released design, power note)
     corner          cells mW   SRAM mW  total mW
     ss_100C_1v60       24.88     59.26     84.14
     tt_025C_1v80       30.41     59.26     89.67
     ff_n40C_1v95       34.63     59.26     93.89

The worst differences between view and flat timing are those of the
released views to within 0.1 ps. The ECO's Liberty views were not compared
arc by arc with the released ones.

6 Landing checks
================

``.ci/run`` ran in a clean clone of the "Release 1.2" commit 1821ce3 with
an empty ``HOME``, from 22:06 to 22:24 UTC, with nothing else running.
It installed what it uses and ran ``make ci``, which ended as below; the
steps include design and bench on ECO 1's patched copy.

.. code-block:: text

   own-checks selftest PASS
   8 passed, 0 failed

7 Open and not run
==================

- The mutants bar of both designs, in ``signoff/pending`` with its 'tool:'
  reason, so neither design is signed off and run R3 fails.
- The hand-off check waives eleven ports of the func views (the resets and
  ``scan_in``), as in releases 1.0 and 1.1.
- The sequencer's second clamp can never act, since the register already
  clamps, and its branch stays uncovered.
- Not run: LVS inside a top level, any SRAM corner other than typical, the
  command's own power at the slow and fast corners, and a ``--release`` run
  of the released design's configuration in this release (run R2 of release
  1.1 judged the same layout).
