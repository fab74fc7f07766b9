=====================
Run 10: release 1.0
=====================

1 Runs
======

Release 1.0 is the layout of commit 07204db, built and judged from a clean
checkout with ``build/`` pointing at an empty folder. Three commands ran one
after the other, as listed below. Run S4 is the full sign-off of ``make
signoff``, and run R1 the command's release bars on the same build.

=====  ==================================================  ========================
Run    Command                                             Ended
=====  ==================================================  ========================
S4     ``make signoff``                                    exit 0, SIGNOFF OPEN
H1     ``make handoff``                                    exit 0, handoff PASS
R1     ``signoff run signoff/orris_ce.toml --release``     exit 1, SIGNOFF FAIL
=====  ==================================================  ========================

The layout stages gave the same final DEF as run S3, byte for byte, and so
the same layout (flow run F09 in the run table). The later commits up to the
one titled "Release 1.0" change the README, the records, the pending row's
wording and the unit proofs only, none of which the runs read.

2 Verdicts
==========

Run S4 ended as below, with the record check passing against the figures
that run S3 wrote.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 309 s
   PASS  lvs          11 of 11 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 3594 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN orris_ce (not signed off): 29 passed; open: mutants; not
   applicable: frozen, rebuilt, levels, faults

   mutants: all 83.333 % (at least 85), 25 of 30 caught (3 others proved
   equivalent); control 85 % (at least 70), 17 of 20 caught

   own checks PASS (utilization, hold-buffers, withdrawn, cell-count,
   scan-enable, clock-slew, scan-shift, four-state)

The hand-off check of ``make handoff`` ended as below.

.. code-block:: text

   handoff PASS 11 items: views, outline, pins, GDS, standalone SDC and
   port timing at 3 corners within 0.020 ns, with the waived ports named in
   the timing lines

Run R1 ended as below.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 293 s
   FAIL  mutants      1 of 2 items passed, 763 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
     equivalent) [open: tool: 25 of 30 caught (26 needed); ...]
   PASS  lvs          11 of 11 items passed, 1742 s
   PASS  drc          3 of 3 items passed, 3321 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL orris_ce (not signed off): 29 passed; failed: mutants; not
   applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the pending mutants row, which makes run
S4 OPEN, makes run R1 FAIL. Every other check passed in both runs.

3 Figures
=========

The main figures of run S4 are listed below. Slacks are the command's, setup
at ss_100C_1v60 and hold at ff_n40C_1v95.

==========================================  ===========================
Figure                                      Run S4
==========================================  ===========================
Setup, func / shift                         +0.727 ns / +22.253 ns
Hold, func and shift                        +0.112 ns
Clock skew, func, ss                        0.439 ns
Register clock-pin slew                     120 ps
Standard cells, placed / final              61,248 / 70,088
Cell area / utilization, final              744,243 µm² / 49.0%
Die                                         2,684.10 × 1,797.92 µm
Wire length                                 2.852 m
Power, workload, tt                         89.9 mW
IR drop, VDD / VSS                          0.046% / 0.042%
DRC markers, router violations              0, 0
Testbench CPU, twelve runs, under load      18.2 s
Lines / branches covered                    98.41% / 97.86%
Mutants, all / control                      25 of 30 / 17 of 20
==========================================  ===========================

4 Views
=======

``make handoff`` wrote the views below into ``build/handoff/``.

- ``orris_ce.gds``, the layout merged with the SRAMs, top cell ``orris_ce``.
- ``orris_ce.lef``, the abstract with the outline, pins, obstructions on li1
  to met4 and the met5 supply pins.
- ``orris_ce.v`` without supplies and ``orris_ce.pg.v`` with them.
- ``orris_ce.CORNER.lib`` and ``orris_ce.CORNER.spef`` at ss_100C_1v60,
  tt_025C_1v80 and ff_n40C_1v95.
- ``orris_ce.func.CORNER.sdc`` and ``orris_ce.shift.CORNER.sdc``, standalone.
- ``dont_use.txt``, ``dont_use.count`` (185 withdrawn cells),
  ``cell_list.log`` and ``cell_list.tcl``.
- ``orris_ce.power.txt``, with the SRAM assumption of 5 mW for each of the
  seven macros beside run S4's power and IR drop, and the power at each
  corner: 84.1 mW at ss, 89.7 mW at tt and 93.9 mW at ff.

5 Open and not run
==================

The release is not signed off. The items below were left open or not run.

- The mutants bar, 25 of 30 where 26 are needed. The five survivors change
  no port. Each is proved equal to the RTL on its unit (``make formal``,
  ``FORMAL PASS 10 of 10 proofs as expected``), but the command counts only
  its own proofs, which stop at their time limit on the flat design. This
  is the release bar that failed in run R1.
- The hand-off check waives eleven ports from its timing tolerance: the
  three resets and, in func, the eight ``scan_in`` ports. They are bounded by
  a delay that ignores clock latency, which a Liberty view cannot hold, so
  the view is optimistic for them by up to 4.64 ns at ss. The integration
  notes tell the top level to constrain them itself.
- No LVS of the block inside a top level, and no SRAM corner other than
  typical, which the kit does not give. Figures on SRAM paths and every
  power figure are estimates.
