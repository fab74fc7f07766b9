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
