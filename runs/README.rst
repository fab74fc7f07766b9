=============
Orris-CE runs
=============

1 Run table
===========

Every run that decided something is listed below, failed ones too. Slacks
are in ns: setup at ss_100C_1v60, hold at ff_n40C_1v95, func mode unless
stated; TNS was 0 wherever the worst slack was positive. Runs F are flow
runs, judged by the flow's own timing (extraction with the kit's maximum
and minimum RC rules once routed); runs S are sign-off runs of the
``signoff`` command on a flow run's layout. Cells are standard cells
without taps, fill and decap.

.. list-table::
   :header-rows: 1
   :widths: 7 10 14 9 6 8 9 6 11 20

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - F01
     - 6a8dc54
     - synthesis
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - 59,023
     - 01_trial_synthesis
   * - F02
     - 6a8dc54
     - placement
     - −3.342
     - not read
     - not read
     - not run
     - not run
     - 65,458
     - 02_trial_placement
   * - F03
     - 4227b83
     - placement
     - +1.007
     - 0
     - +0.063
     - none (estimate)
     - not run
     - 65,458
     - 02_trial_placement
   * - F04
     - dc67c9b
     - placement
     - +0.568
     - 0
     - +0.061
     - none (estimate)
     - not run
     - 66,682
     - 02_trial_placement
   * - F05
     - 029a417
     - routed, 16 lanes
     - +0.832
     - 0
     - +0.108
     - 0
     - 0
     - about 76,500
     - 05_first_signoff
   * - F06
     - 60363e3
     - routed, ECO
     - +0.540
     - 0
     - +0.105
     - 0
     - 0
     - 70,063
     - 03_rtl_freeze
   * - S1
     - 60363e3
     - sign-off of F06
     - +0.728
     - 0
     - +0.102
     - 0
     - 0 (deck)
     - 70,063
     - 05_first_signoff
   * - F07
     - d0b03a4
     - routed, antenna ECO
     - +0.540
     - 0
     - +0.105
     - 0
     - 0
     - 70,091
     - 04_antenna_eco
   * - S2
     - d0b03a4
     - sign-off of F07
     - +0.728
     - 0
     - +0.102
     - 0
     - see record
     - 70,091
     - 06_second_signoff
   * - F08
     - 8d1a04b
     - clean rebuild, routed
     - +0.541
     - 0
     - +0.104
     - 0
     - 0
     - 70,088
     - 09_third_signoff
   * - S3
     - 8d1a04b
     - sign-off of F08
     - +0.727
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,088
     - 09_third_signoff
   * - F09
     - 07204db
     - clean rebuild for the release, routed
     - +0.541
     - 0
     - +0.104
     - 0
     - 0
     - 70,088
     - 10_release
   * - S4
     - 07204db
     - sign-off of F09
     - +0.727
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,088
     - 10_release
   * - R1
     - 07204db
     - release bars on F09
     - +0.727
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,088
     - 10_release
   * - S5
     - 7baabef
     - sign-off of F09, release 1.1
     - +0.727
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,088
     - 11_release_1_1
   * - R2
     - 7baabef
     - release bars on F09
     - +0.727
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,088
     - 11_release_1_1
   * - E1
     - 00c20d8
     - ECO 1 on F09, no repair
     - +0.539
     - 0
     - +0.104
     - not run
     - 0 (router)
     - 70,083
     - 12_eco1
   * - S6
     - 00c20d8
     - sign-off of E1, stopped
     - passed
     - 0
     - passed
     - 0
     - not run
     - 70,083
     - 12_eco1
   * - E5
     - 1051d12
     - ECO 1 on F09, repaired
     - +0.534
     - 0
     - +0.104
     - not run
     - 0 (router)
     - 70,150
     - 12_eco1
   * - S7
     - 1051d12
     - sign-off of E5, ECO config
     - +0.718
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,150
     - 12_eco1
   * - S8
     - 93557e1
     - sign-off of F09, release 1.2
     - +0.727
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,088
     - 13_release_1_2
   * - S9
     - 93557e1
     - sign-off of the ECO 1 layout, release 1.2
     - +0.718
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,150
     - 13_release_1_2
   * - R3
     - 93557e1
     - release bars on the ECO 1 layout
     - +0.718
     - 0
     - +0.112
     - 0
     - 0 (deck)
     - 70,150
     - 13_release_1_2
   * - F10
     - a59b4b5
     - power revision RTL, routed, working folder
     - +0.702
     - 0
     - +0.114
     - 0
     - 0
     - 71,409
     - 15_power_revision
   * - S10
     - a59b4b5
     - sign-off of F10 (record failed on power and wire length)
     - +0.858
     - 0
     - +0.108
     - 0
     - 0 (deck)
     - 71,409
     - 15_power_revision
   * - F11
     - e41208f
     - F10 with setup repair at placement on failing paths alone
     - +0.310
     - 0
     - +0.115
     - 0
     - 0
     - 67,927
     - 15_power_revision
   * - S11
     - 0b91394
     - clean rebuild and sign-off, release 2.0
     - +0.535
     - 0
     - +0.104
     - 0
     - 0 (deck)
     - 67,927
     - 16_release_2_0
   * - R4
     - 0b91394
     - release bars on the layout of S11
     - +0.535
     - 0
     - +0.104
     - 0
     - 0 (deck)
     - 67,927
     - 16_release_2_0
   * - F12
     - 1d3188e
     - release 2.0's netlist at 10 ns, to the tree and its repair
     - +0.283 (estimate)
     - 0
     - +0.128
     - not run
     - not run
     - not counted
     - 17_timing_at_10ns
   * - F13
     - 1d3188e
     - release 2.0's RTL synthesized for 10 ns, to the tree
     - +0.305 (estimate)
     - 0
     - +0.123
     - not run
     - not run
     - 65,519 placed
     - 17_timing_at_10ns
   * - F14
     - 379d7d2
     - ring in eight gates, routed
     - +0.076
     - 0
     - +0.118
     - 0
     - 0 (router)
     - not counted
     - 17_timing_at_10ns
   * - F15
     - 18d2f43
     - F14, clock-path limit 0.30 ns, to the tree
     - +0.502 (estimate)
     - 0
     - +0.120
     - not run
     - not run
     - not counted
     - 17_timing_at_10ns
   * - F16
     - 18d2f43
     - F14, clock-path limit 0.45 ns, routed
     - +0.217
     - 0
     - +0.112
     - 0
     - 0 (router)
     - not counted
     - 17_timing_at_10ns
   * - F17
     - 8f062ce
     - F14, clock-path limit 0.40 ns, routed
     - +0.229
     - 0
     - +0.122
     - 0
     - 0 (router)
     - 80,845
     - 17_timing_at_10ns
   * - S12
     - 8f062ce
     - sign-off of F17 without DRC and LVS
     - +0.462
     - 0
     - +0.095
     - 0
     - not run
     - 80,845
     - 17_timing_at_10ns
   * - F18
     - 18d2f43
     - F16, tree built on the extraction rules, routed
     - +0.179
     - 0
     - +0.129
     - 0
     - 0 (router)
     - not counted
     - 17_timing_at_10ns
   * - F19
     - 4abee91
     - F17, tree built to 0.36 ns, routed
     - +0.000 after ECO
     - 0
     - +0.127
     - 0
     - 0 (router)
     - 76,469
     - 17_timing_at_10ns
   * - F20
     - 8f062ce
     - F17, tree built to 0.38 ns, routed
     - +0.162
     - 0
     - +0.108
     - 0
     - 0 (router)
     - not counted
     - 17_timing_at_10ns
   * - F21
     - 8f062ce
     - F20, clock wires buffered beyond 700 µm, routed
     - +0.079
     - 0
     - +0.108
     - 0
     - 0 (router)
     - not counted
     - 17_timing_at_10ns
   * - F22
     - 8f062ce
     - F17, clock wires buffered beyond 700 µm, routed
     - +0.006 after ECO
     - 0
     - +0.123
     - 0
     - 0 (router)
     - not counted
     - 17_timing_at_10ns
   * - F23
     - 76eb3c9 +
     - spares, first stage, routed
     - +0.325 (S)
     - 0
     - +0.095 (S)
     - 0
     - 0 (router)
     - 77,666
     - 19_spare_cells
   * - F24
     - 76eb3c9 +
     - no spares (release 3.0 flow), routed
     - +0.350 (S)
     - 0
     - +0.093 (S)
     - 0
     - 0 (router)
     - not counted
     - 19_spare_cells
   * - F25
     - 76eb3c9 +
     - F23 with pins, early branches, routed
     - +0.239 (S)
     - 0
     - +0.089 (S)
     - 0
     - 0 (router)
     - 83,869
     - 19_spare_cells
   * - F26
     - 76eb3c9 +
     - early-branch step on, routed
     - not kept
     - not kept
     - not kept
     - 0
     - 0 (router)
     - not counted
     - 19_spare_cells
   * - F27
     - 76eb3c9 +
     - F26 with the step off, routed
     - not kept
     - not kept
     - not kept
     - 0
     - 0 (router)
     - not counted
     - 19_spare_cells
   * - F28
     - 76eb3c9 +
     - repair without rebuilt logic, routed
     - +0.146 (S)
     - 0
     - +0.096 (S)
     - 0
     - 0 (router)
     - 83,341
     - 19_spare_cells
   * - F29
     - c36e8c7 +
     - band rows and strips covered, slew margin
     - +0.161 (S)
     - 0
     - +0.110 (S)
     - 0
     - 0 (router)
     - 81,116
     - 19_spare_cells
   * - F30
     - c36e8c7 +
     - strip ends, built to 235 µm
     - +0.191 (S)
     - 0
     - +0.089 (S)
     - 0
     - 0 (router)
     - 81,263
     - 19_spare_cells
   * - F31
     - c36e8c7 +
     - spare flip-flops behind one gate
     - −0.0004 (S)
     - −0.0004
     - +0.093 (S)
     - 0
     - 0 (router)
     - not counted
     - 19_spare_cells
   * - F32
     - c36e8c7 +
     - F31 without the early-branch step, stopped
     - −0.243 (route)
     - not read
     - not read
     - 0
     - not run
     - not counted
     - 19_spare_cells
   * - F33
     - c36e8c7 +
     - setup repair on global routes to +0.10 ns
     - −0.001 (S)
     - −0.001
     - not read
     - 0
     - 0 (router)
     - not counted
     - 19_spare_cells
   * - F34
     - a8f1473
     - ECO delays six registers' clocks, routed
     - +0.147 (S)
     - 0
     - +0.096 (S)
     - 0
     - 0 (router)
     - 81,703
     - 19_spare_cells
   * - S13
     - 5c4dece
     - clean rebuild and sign-off, release 3.0
     - +0.196
     - 0
     - +0.089
     - 0
     - 0 (deck)
     - 76,469
     - 18_release_3_0
   * - R5
     - e367d40
     - release bars on the same layout
     - +0.196
     - 0
     - +0.089
     - 0
     - 0 (deck)
     - 76,469
     - 18_release_3_0
   * - S14
     - 77dd282
     - clean rebuild and sign-off, release 3.1 (first)
     - +0.147
     - 0
     - +0.096
     - 0
     - 2 (deck, ct.2)
     - 81,703
     - 20_release_3_1
   * - S15
     - ad612ab
     - clean rebuild and sign-off, release 3.1
     - +0.274
     - 0
     - +0.103
     - 0
     - 0 (deck)
     - 82,438
     - 20_release_3_1
   * - R6
     - ad612ab
     - release bars on the same layout
     - +0.274
     - 0
     - +0.103
     - 0
     - 0 (deck)
     - 82,438
     - 20_release_3_1
   * - K1
     - e444022 +
     - ECO 2 stage, stopped at the leaf choice
     - −0.380 (est.)
     - —
     - —
     - —
     - —
     - 82,438
     - 21_eco2
   * - K2
     - e444022 +
     - ECO 2 stage, routed
     - −0.031
     - −0.031
     - +0.115
     - 0
     - 0 (router)
     - 82,438
     - 21_eco2
   * - K3
     - e444022 +
     - ECO 2 stage, routed
     - +0.049
     - 0
     - +0.115
     - 0
     - 0 (router)
     - 82,438
     - 21_eco2
   * - K4
     - e444022 +
     - ECO 2 stage, routed
     - +0.059
     - 0
     - +0.115
     - 0
     - 0 (router)
     - 82,438
     - 21_eco2
   * - N1
     - e444022 +
     - sign-off of K4
     - +0.274 (S)
     - 0
     - +0.103 (S)
     - 0
     - 0 (deck)
     - 82,438
     - 21_eco2
   * - K5
     - 80c163e
     - ECO 2 by make in a clean clone
     - +0.059
     - 0
     - +0.115
     - 0
     - 0 (router)
     - 82,438
     - 21_eco2
   * - S16
     - a1f2e94
     - release 3.1, ``make signoff`` in a clean checkout
     - +0.274
     - 0
     - +0.103
     - 0
     - 0 (deck)
     - 82,438
     - 22_release_3_2
   * - N2
     - a1f2e94
     - ECO 2 (release 3.2), the same ``make signoff``
     - +0.274
     - 0
     - +0.103
     - 0
     - 0 (deck)
     - 82,438
     - 22_release_3_2
   * - R7
     - a1f2e94
     - ECO 2's release bars on the same layout
     - +0.274
     - 0
     - +0.103
     - 0
     - 0 (deck)
     - 82,438
     - 22_release_3_2
   * - K6
     - c2121e6
     - ECO 2 by make in the working folder
     - +0.059
     - 0
     - +0.115
     - 0
     - 0 (router)
     - 82,438
     - 22_release_3_2
   * - F35
     - 600c5ff
     - design without the patch, to GDS
     - +0.021
     - 0
     - +0.102
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - F36
     - 600c5ff
     - ECO 2 copy, full run, to GDS
     - +0.071
     - 0
     - +0.091
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - S17
     - 3ea0ae3
     - F35's layout, ``make signoff`` in a clean checkout
     - +0.137
     - 0
     - +0.094
     - 0
     - 0 (deck)
     - 80,229
     - 24_release_3_3
   * - N4
     - 3ea0ae3
     - F36's layout, the same ``make signoff``; failed the power goal
     - +0.255
     - 0
     - +0.101
     - 0
     - 0 (deck)
     - 85,609
     - 24_release_3_3
   * - F37
     - ebc7736 +
     - copy, builder's skew limit 0.30 ns (P36)
     - +0.131 (S)
     - 0
     - +0.115 (S)
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - F38
     - ebc7736 +
     - copy, no early-branch delays (P37)
     - +0.234 (S)
     - 0
     - +0.097 (S)
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - F39
     - ebc7736 +
     - copy, denser spare rows (P38)
     - +0.236 (S)
     - 0
     - +0.113 (S)
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - F40
     - ebc7736 +
     - no patch, limit 0.30 ns (P39)
     - +0.100 (S)
     - 0
     - +0.104 (S)
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - F41
     - ebc7736 +
     - copy, limit 0.30 ns and denser rows (P40)
     - +0.178 (S)
     - 0
     - +0.105 (S)
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - F42
     - ebc7736 +
     - no patch, limit 0.30 ns and denser rows (P41)
     - +0.178 (S)
     - 0
     - +0.102 (S)
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - F43
     - ebc7736 +
     - copy, limit 0.30 ns, early limit 0.10 ns (P42)
     - +0.138 (S)
     - 0
     - +0.109 (S)
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - F44
     - ebc7736 +
     - no patch, limit 0.30 ns, early limit 0.10 ns (P43)
     - +0.094 (S)
     - 0
     - +0.108 (S)
     - 0
     - 0 (router)
     - —
     - 24_release_3_3
   * - S18
     - fd9bd4b
     - release 3.3's design without the patch, ``make signoff`` in a clean checkout
     - +0.100
     - 0
     - +0.104
     - 0
     - 0 (deck)
     - 80,985
     - 24_release_3_3
   * - N5
     - fd9bd4b
     - ECO 2 copy, release 3.3, the same ``make signoff``
     - +0.131
     - 0
     - +0.114
     - 0
     - 0 (deck)
     - 81,911
     - 24_release_3_3
   * - F45
     - cdd6ec4 +
     - no patch, ECO stage sizes clock drivers (P46)
     - +0.100 (S)
     - 0
     - +0.104 (S)
     - 0
     - 0 (router)
     - —
     - 25_clock_slew
   * - S19
     - b5f2200
     - design without the patch, ``make signoff`` in a clean checkout
     - +0.100
     - 0
     - +0.104
     - 0
     - 0 (deck)
     - 80,932
     - 25_clock_slew
   * - N6
     - b5f2200
     - ECO 2 copy, release 3.3, the same ``make signoff``
     - +0.131
     - 0
     - +0.114
     - 0
     - 0 (deck)
     - 81,911
     - 25_clock_slew
   * - F46
     - b5f2200 +
     - no patch, and a repeater on a long clock net (P47)
     - +0.019 (S)
     - 0
     - +0.103 (S)
     - 0
     - 0 (router)
     - —
     - 25_clock_slew
   * - F47
     - b5f2200 +
     - no patch, the driver moved in place of a repeater, trial (P48)
     - +0.237 (S)
     - 0
     - +0.058 (S)
     - 0
     - 0 (router)
     - —
     - 25_clock_slew
   * - S20
     - 3c5784a
     - design without the patch, ``make signoff`` in a clean checkout
     - +0.019
     - 0
     - +0.103
     - 0
     - 0 (deck)
     - 81,386
     - 25_clock_slew
   * - N7
     - 3c5784a
     - ECO 2 copy, release 3.3, the same ``make signoff``
     - +0.131
     - 0
     - +0.114
     - 0
     - 0 (deck)
     - 81,911
     - 25_clock_slew

Partial runs P1 to P4 (``--only`` runs of the bench and the mutants) are
listed in ``07_mutants_and_bench.rst``, and P5 and P6 (``--record`` runs
that renewed ``signoff.csv`` for F10 and F11) in ``15_power_revision.rst``, and run M1 (``--only mutants`` at
patience 30) in ``11_release_1_1.rst``. Runs E1 to E5 are ECO runs on the
routed layout of F09, judged by the flow's extracted timing; E2 to E4 are
listed in ``12_eco1.rst``. The flow's slacks of E1 and E5 are those of its
own extraction, not sign-off's. Release 1.2's own checks (run C1)
and hand-off runs (H4 for ECO 1, H5 for the released design) are listed
in ``13_release_1_2.rst``.

Runs F12 to F22 are the 100 MHz grade's working runs, judged by the
flow's slack (the estimate at the tree stage, or its own extraction once
routed; ECO marks a layout that the closing stage repaired). Run S12 is a
sign-off run of F17 without DRC and LVS, and runs P7 to P10 and M2 are
partial runs of the same grade: P7 the power of F14 (68.91 mW), P8 the
power of F17 at 12.5 ns (65.98 mW), P9 the parasitics, slack, clocks,
electrical and power of F19 (69.94 mW) on its own worktree, P10 the
sign-off of F19 without DRC, LVS, mutants and the gate-level runs, which
renewed ``signoff.csv``, and M2 the coverage and mutants of the 10 ns RTL
with the 12.5 ns extra bench. Synthesis trials Y1 to Y3 are in
``17_timing_at_10ns.rst``.

Runs F23 to F34 are release 3.1's working runs, all from the same
synthesis of release 3.1's RTL, each to the final layout unless stated.
A commit with ``+`` marks a working tree on that commit with the changes
that the record names. Slacks marked (S) are sign-off's, from partial runs
P12 to P34 (parasitics, slack, clocks, electrical and power) on each
layout: P12 on F23, P13 on F24, P14 on F25, P28 to P31 on F28 to F31, P33
on F33 and P34 on F34. The others are the flow's own extraction, and
F26 and F27, judged by their tree reports alone, kept no slack figure.
Their cells are final function cells, spares apart. Run Z1 is
the synthesis of release 3.1's RTL at 12.5 ns and 10 ns for the planned
size, and run M3 the coverage and mutants of release 3.1's RTL
(``19_spare_cells.rst``).

The layout picture ``layout.png`` is drawn by ``scripts/draw_layout.tcl``
and ``tree.png`` by ``scripts/clock/draw_tree.tcl``. Release 3.0's
pictures, of run S13, are kept in that release's commit, release 2.0's, of run
S11, is kept in that release's commit, and release 1.2's, of run F08, and
ECO 1's, of run E5, in release 1.2's. Release 2.0's own checks (run C2)
and hand-off (run H6) are listed in ``16_release_2_0.rst``, and release
3.0's (runs C4, H7 and the 12.5 ns power run P11) in
``18_release_3_0.rst``. Release 3.1's runs S14 and S15 are recorded in
``20_release_3_1.rst``, and the spare groups' picture (``spares.png``,
``make spare-picture``) is of run S15's layout (release 3.1); release
3.1's layout and tree pictures are kept in commit b1652e1.

Runs K1 to K5 are ECO 2's stage runs on release 3.1's routed layout, each
judged by the stage's own extraction; K1 stopped before routing, on the
placement estimate of its clock-leaf choice. Run N1 is the sign-off run of
K4's layout in the working folder, Q1 the equivalence proof of K4's
netlist and C7 the own checks of K4's layout, stopped after scan-shift
because the run named the patched synthesis as ``SYNTH_NETLIST`` and so
started release 3.1's stages again (``runs/21_eco2.rst``, section 4).
Their cells are release 3.1's final function cells, which the change keeps.

Release 3.2's runs are recorded in ``22_release_3_2.rst``: S16 and N2 ran
side by side in one ``make signoff`` of a clean checkout of a1f2e94, with
the own checks C8 (release 3.1) and C9 (ECO 2), the release bars R7 of ECO
2, and the hand-off runs H9 (release 3.1) and H10 (ECO 2). Run K6 rebuilt
ECO 2's layout after the mapping record and the close-up picture were
added (c2121e6), and its DEF equals N2's. The pictures ``eco2.png`` and
``eco2_detail.png`` are of N2's layout, drawn by
``scripts/eco/draw_eco2.tcl``.

Runs W1 and W2 are seed sweeps of the patched testbench's registers and
reset_all runs (``make eco2-sweep``), before and after its register model
followed the restart, B1 and B2 the runs of the two broken copies of the
patched RTL (``make eco2-broken``), and N3 the sign-off command's design,
bench and mutants checks of the patched copy, all recorded in
``23_bench_restart.rst``. They judge no layout, so the table above has no
row for them.

Release 3.3's runs are recorded in ``24_release_3_3.rst``. F35 and F36 are
the first full runs of the design without the patch and of the ECO 2 copy
in the working folder, and S17 and N4 their first sign-off in a clean
checkout, with the own checks C10 and C11. F37 to F44 are the attempts on
the clock tree, each on its own worktree and judged by sign-off's
parasitics, slack, clocks and power (partial runs P36 to P43, slacks
marked (S)). S18 and N5 are the release run of commit fd9bd4b, with the own
checks C12 and C13 and the hand-off runs H11 and H12; their layouts equal
F40's and F37's. Cells in this group are sign-off's placed cells, taps
and fill apart. Run U1 is ``model/quality.py`` on the repaired model, W3
the patched copy's sweep over seeds 1 to 60 in Verilator, and X1 a sweep
of the locked testbench's reset and register runs over seeds 101 to 160;
they judge no layout. The pictures ``layout.png`` and ``tree.png`` are of
N5's layout, ``spares.png`` of release 3.1's.

Runs P44 to P48, F45 to F47, S19, N6, S20, N7 and C14 to C20 are recorded
in ``25_clock_slew.rst``. P44 and P45 are ``--only electrical`` runs on the
layouts of commit cdd6ec4 built again in the working folder (the design
without the patch and the copy), and C16 the own clock-slew check of the
first on P44's parasitics. F45 to F47 are ECO stages of the design without
the patch from that build's finished layout, each judged by sign-off's
electrical, slack and clocks checks (P46 to P48, slacks marked (S)) and,
for F46 and F47, the own clock-slew check (C17, C18). S19 and N6 are the
release run of commit b5f2200 with the own checks C14 and C15, and S20 and
N7 that of commit 3c5784a with C19 and C20 and the hand-off runs H13 and
H14. S19's layout equals F45's and S20's F46's; N6's and N7's equal N5's
figures. Cells in this group are sign-off's placed cells, taps and fill
apart.
