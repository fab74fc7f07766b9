=====================================================
Run 08: planned size, exceptions and the scan enable
=====================================================

1 Run
=====

Run S3 is a clean rebuild of the frozen RTL in a build folder of its own:
synthesis, every layout stage to the ECO and a full sign-off run. The
specification's planned size (section 2.2) and exceptions table (section
9.4) are taken from it. The first estimate of about 38,000 placed cells had
been made before synthesis, and every run since has placed about 61,000 at
the minimum of 12 lanes (run records 01 and 06), so the cell-count check had
failed on every layout.

2 Unit table
============

The unit rows come from the synthesized netlist of run S3
(``build/synth/orris_ce.synth.v``, ``make unit-sizes``) and from its
detailed placement (``build/flow/6_place_detail.def``), which the cell-count
check prints. Synthesis keeps the instance path on registers, clock gates
and macros only. Its 42,939 numbered logic cells were given the unit of the
nearest named cell or net that they drive, by a backward search from all
named cells and nets at once. The 6,850 cells that placement and repair
added (6,675 ``load_slew``, 75 ``output``, 63 ``input`` and 37 ``max_cap``
buffers) have their own row. The totals agree with synthesis's own report
(54,398 cells and 535,301 µm² without the macros, 11,396 registers) and
with the utilization check (653,475 µm² of placed cells).

The rule is a choice, not a measurement. A numbered cell that drives two
units is counted in the nearer one, and logic between units is counted in
the unit that reads it. Repair renames some nets, so a row can move by a
few cells between synthesis and placement (29 at most, in ``ce_residual``).

3 Checks
========

The cell-count check now holds the placed count of the detailed placement
to 61,250 cells, failing above +5% and below −20%. The scan-enable check is
new (section 9.4 of the specification says what it stands behind). Both
were run on the layouts of run S3 and on the bad inputs below.

.. code-block:: text

   cell-count PASS 61248 placed cells (fill, tap and decap aside), -0.00%
              against the plan of 61250, within the bounds of -20% to +5%
   cell-count FAIL 61248 placed cells (fill, tap and decap aside), +61.18%
              against the plan of 38000, above the bounds of -20% to +5%
   cell-count FAIL 70088 placed cells (fill, tap and decap aside), +14.43%
              against the plan of 61250, above the bounds of -20% to +5%
   scan-enable PASS 0 of 11454 SCE pins (11396 scan flip-flops, 58 clock
               gates) not driven by scan_en alone, up to 14 buffer stages
   utilization PASS 47.08% of 4731442 um2 (cells 653475, taps 51596,
               macros 1522640 um2), target 48.0 +/- 2.0

The second line is the real placed DEF with the old plan
(``CELL_PLAN=38000``), and the third is the final layout, whose clock tree
and hold buffers put it above the plan. Neither is part of ``own-checks``.
``make own-checks-selftest`` passed with the new cases among the others:

.. code-block:: text

   selftest cell-count ok: cell-count FAIL 11 placed cells (fill, tap and
            decap aside), -99.98% against the plan of 61250, below the
            bounds of -20% to +5%
   selftest cell-count-above ok: cell-count FAIL 11 placed cells (fill,
            tap and decap aside), +10.00% against the plan of 10, above the
            bounds of -20% to +5%
   selftest scan-enable ok: scan-enable FAIL 1 of 5 SCE pins (4 scan
            flip-flops, 1 clock gates) not driven by scan_en alone, up to 2
            buffer stages
   own-checks selftest PASS

The scan-enable check also failed as it should when its port setting was
missing (``SCAN_ENABLE_PORT is not set``, no verdict, so ``run_check.sh``
reports it as not run).

4 Exceptions
============

``scripts/checks/exception_endpoints.tcl`` counted the endpoints of each
exception on the final DEF at the slow corner, in each mode. In shift it
also read the parasitics of the sign-off run and gave the worst slack at
the scan inputs at the slow and the fast corner. Its lines are below.

.. code-block:: text

   func: 25693 endpoints in the graph, 0 of them held constant by case analysis
   resets                        9 endpoints,      0 by a path inside one clock,      0 of those at an SCD pin
   synchronizer inputs          18 endpoints,      0 by a path inside one clock,      0 of those at an SCD pin
   held words                  168 endpoints,     57 by a path inside one clock,     57 of those at an SCD pin
   FIFO words                  481 endpoints,    416 by a path inside one clock,    416 of those at an SCD pin
   scan data                 11396 endpoints,  11393 by a path inside one clock,  11393 of those at an SCD pin
   union: 11599 endpoints, 473 of them under more than one exception
   shift: 37147 endpoints in the graph, 0 of them held constant by case analysis
   shift setup slack at 11396 SCD pins, ss_100C_1v60: 35.781 ns at u_gram_builder.gram_we$_DFF_PN0_/SCD
   shift hold slack at 11396 SCD pins, ss_100C_1v60: 0.501 ns at u_sequencer.frame_taps[3]$_DFF_P_/SCD
   shift setup slack at 11396 SCD pins, ff_n40C_1v95: 37.620 ns at u_gram_builder.gram_we$_DFF_PN0_/SCD
   shift hold slack at 11396 SCD pins, ff_n40C_1v95: 0.118 ns at u_gram_builder.row_even[111]$_DFF_P_/SCD

The five bounds cover 12,072 endpoints and their five hold false paths the
same again, 24,144 in all, which is exactly the command's figure of run S3
(``excepted_endpoints``, 24,146 on the layout of run S2, with ``exceptions``
13 in both). The command's report names the hold false paths of the held
words, the FIFO words and the scan data as false paths inside one clock in
need of a proof:

.. code-block:: text

   not proved here, and so in need of the project's proof or assertion: the
   multicycle paths, or false paths inside one clock, at
   constraints/orris_ce.sdc:184, constraints/orris_ce.sdc:190,
   constraints/orris_ce.sdc:200

The count shows that each such path ends at an SCD pin, so the scan-enable
check covers all three. Sign-off run S3 passed shift mode over every
endpoint, the scan links included:

.. code-block:: text

   setup/shift/ss_100C_1v60 22.253 ns (at least 0), u_gram.u_sram/dout0[1]
       to u_gram.rdata[1]$_DFF_P_/D
   hold/shift/ff_n40C_1v95 0.11201 ns (at least 0),
       u_gram_builder.window[130]$_DFF_P_/Q to u_gram_builder.row_odd[130]$_DFF_P_/D

5 Before and after
==================

The figures of the specification that follow from the size are compared
below.

==============================  ======================  =========================
Figure                          Before                  After (run S3)
==============================  ======================  =========================
Placed standard cells, plan     about 38,000            61,250
Flip-flops                      about 7,600             11,396
Scan chain length               about 950               1,424 to 1,425
Chain load at 20 MHz            47.5 µs                 71.25 µs
Core                            2,500 × 1,670 µm        2,663.86 × 1,776.16 µm
Logic band                      735 µm                  843 µm
Standard-cell power estimate    20 mW                   35 mW
IR-drop estimate, worst rail    5.6 mV                  6.5 mV
cell-count check                FAIL, +84.46% (F07)     PASS, −0.00% (placed)
==============================  ======================  =========================

6 Open
======

- Sign-off run S3 ended OPEN, not signed off, with the mutants bar of run
  record 05 as its only open check and no failed check. Its own figures
  agree with the count here: 54,398 synthesized cells, 11,396 registers,
  70,088 cells in the final layout and 13 exceptions.
- The power-grid structure of the specification's section 11.1 (met4 every 108.56 µm, met5
  3.2 µm wide every 54.4 µm) is not the grid that the flow builds (met4 and
  met5 both 1.6 µm wide every 27.2 µm). The IR-drop estimate of its section
  11.2 follows the specification and has not been redone for the built
  grid. The sign-off IR analysis (0.046% in runs S2 and S3) is the measured
  figure.
- The command counts 62,293 timed endpoints in run S3 (62,294 in run S2),
  and the two modes' timing graphs hold 62,840. The difference of 547 was
  not reconciled, and the specification's table of exceptions rests on the
  graphs.
- The unit rows rest on the attribution rule of section 2 above, which is a
  choice and not a measurement of the RTL's modules.
