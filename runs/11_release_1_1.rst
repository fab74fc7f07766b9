======================
Run 11: release 1.1
======================

1 Mutants at a higher patience
==============================

The configuration's ``patience`` multiplies every tool's time-out. Its value
of 3 left the command's proofs of the five surviving mutants (4, 8, 24, 27
and 29) without a result in run S4. Run M1 repeated the mutants check alone
at patience 30, from a copy of the configuration that differed in that line
only, with an output folder of its own:

.. code-block:: text

   signoff run COPY.toml --only mutants --out build/signoff/mut_p30

Each proof is one prover call on the whole flat design, and its command
line carries its CPU limit. The limits written in run M1 equal those of the
release run at patience 3, as counted below.

==============================  ============  =============
Proof command lines             Patience 3    Patience 30
==============================  ============  =============
``prlimit --cpu=20``            55            55
``prlimit --cpu=19``            18            18
==============================  ============  =============

The limit therefore does not follow patience, and no longer proof can be had
from the command. The survivors' proof logs were empty in both runs, so the
prover printed nothing before the limit stopped it. Run M1 ended as below,
in 314 s.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 314 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
     equivalent)

Patience stays at 3, with this reason in the configuration's comment. The
pending row keeps its 'tool:' reason and now says what was tried and what
the logs showed. The project's unit proofs of the five survivors
(``make formal``) are unchanged.

2 Shift-mode timing views
=========================

``make handoff`` now writes a Liberty view of shift mode at each corner,
``orris_ce.shift.CORNER.lib`` (library ``orris_ce_shift_CORNER``), in the
shift session of that corner. The hand-off check holds each to flat timing
of the standalone shift SDC on the routed netlist and SPEF, within the
check's 0.020 ns, in an item of its own. No port is waived in shift. The
unused ``smp_clk`` and ``reg_clk`` inputs are named on the line, and must
have no timed path in the netlist and in the view. The self-test now
plants three faults, and each fails the check as expected: the LEF with
three pin faults, the func view in place of the shift view, and a missing
shift view.

3 Release runs
==============

Release 1.1 is the layout of commit 7baabef, built and judged from a clean
checkout with ``build/`` pointing at an empty folder. Three commands ran one
after the other, as listed below. The layout stages gave the same final DEF
as release 1.0, byte for byte.

=====  ==================================================  ========================
Run    Command                                             Ended
=====  ==================================================  ========================
S5     ``make signoff``                                    exit 0, SIGNOFF OPEN
H2     ``make handoff``                                    exit 0, handoff PASS
R2     ``signoff run signoff/orris_ce.toml --release``     exit 1, SIGNOFF FAIL
=====  ==================================================  ========================

A first attempt of run S5 was stopped by hand 40 minutes in, while its
sign-off run was in progress, and the whole sequence was started again
from an empty folder. Run S5 ended as below, with every figure equal to
run S4's.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 943 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
     equivalent) [open: tool: 25 of 30 caught (26 needed). ...]
   PASS  lvs          11 of 11 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 3345 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN orris_ce (not signed off): 29 passed; open: mutants; not
   applicable: frozen, rebuilt, levels, faults

   own checks PASS (utilization, hold-buffers, withdrawn, cell-count,
   scan-enable, clock-slew, scan-shift, four-state)

The hand-off check of run H2 ended as below. The shift lines are the new
items.

.. code-block:: text

   ok   timing/shift/ss_100C_1v60 139 ports timed, worst difference setup
        -0.0103 ns (scan_out[4]), hold +0.0051 ns (reg_rdata[6]), tolerance
        0.020 ns; 16 ports drive nothing; 2 clock inputs deselected, untimed
        in both (reg_clk smp_clk); no port waived
   ok   timing/shift/tt_025C_1v80 139 ports timed, worst difference setup
        -0.0033 ns (scan_out[3]), hold -0.0041 ns (scan_out[3]), ...
   ok   timing/shift/ff_n40C_1v95 139 ports timed, worst difference setup
        -0.0021 ns (eq_data[15]), hold -0.0013 ns (scan_out[2]), ...
   handoff PASS 14 items: views, outline, pins, GDS, standalone SDC and
   port timing of both modes at 3 corners within 0.020 ns, with the waived
   ports named in the timing lines

Run R2 ended as below.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 359 s
   FAIL  mutants      1 of 2 items passed, 907 s
   PASS  lvs          11 of 11 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 3388 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL orris_ce (not signed off): 29 passed; failed: mutants; not
   applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the pending mutants row, which makes run
S5 OPEN, makes run R2 FAIL. Every other check passed in both runs.

4 Figures against run S4
========================

==========================================  ===================  ===================
Figure                                      Run S4               Run S5
==========================================  ===================  ===================
Setup, func / shift                         +0.727 / +22.253 ns  +0.727 / +22.253 ns
Hold, func and shift                        +0.112 ns            +0.112 ns
Standard cells, placed / final              61,248 / 70,088      61,248 / 70,088
Die                                         4,825,797 µm²        4,825,797 µm²
Power, workload, tt                         89.9 mW              89.9 mW
Testbench CPU, twelve runs, under load      18.2 s               21.7 s
Mutants, all / control                      25 of 30 / 17 of 20  25 of 30 / 17 of 20
Hand-off check                              PASS, 11 items       PASS, 14 items
==========================================  ===================  ===================

5 Open and not run
==================

The release is not signed off. The mutants bar stays open, for the reason
in section 1. The hand-off check still waives eleven ports of the func
views (the resets and ``scan_in``), as in release 1.0. Not run: LVS inside
a top level, any SRAM corner other than typical, and the command's own
power at the slow and fast corners.
