==============================
Orris-CE ECO 1: LAMBDA clamp
==============================

1 Change
========

The tracker updates each tap as H' = 256·x + rnd(λ · e, 16), where
e = H − 256·x, and streams x + floor((e' + 128) / 256) (the Orris-CE
specification, section 3.10). In the released design LAMBDA is clamped at
0xFF00. At that value a tap that settles from above can stop at e = +128
and stream x + 1, so a path that has vanished leaves a tap of value 1 at
its delay for as long as LAMBDA stays at 0xFF00.

The ECO clamps LAMBDA at 0xFEFF instead. A write above 0xFEFF is stored as
0xFEFF, and the sequencer clamps the value that a frame latches to 0xFEFF
as well. The reset value stays 0xF000. With d = 65536 − λ, a positive
error stays put when e · d ≤ 32768 and a negative one when
abs(e) · d < 32768. The resulting stopping points are listed below.

==========  =====  ===========  ===========  ===========================
λ           d      Largest e    Smallest e   Tap at the largest e
==========  =====  ===========  ===========  ===========================
0xFF00      256    +128         −127         x + 1
0xFEFF      257    +127         −127         x
==========  =====  ===========  ===========  ===========================

The released design's files stay as they are, so that make rebuilds its
database. The change is the patch ``eco1.patch``, which make applies to a
copy. The patch was written with ``git diff`` from an edited copy of the
release, under a banner that ``patch`` and ``git apply`` skip.

2 Contents of the patch
=======================

The patch changes the files listed below and nothing else.

==================================  ==============================================
File                                Change
==================================  ==============================================
``rtl/ce_regs.v``                   LAMBDA_MAX is 0xFEFF
``rtl/ce_sequencer.v``              the frame latch clamps LAMBDA at 0xFEFF
``model/orris_model.py``            LAMBDA_MAX is 0xFEFF
``model/selftest.py``               exact steady state at LAMBDA_MAX, and a
                                    ghost one step above it
``tests/gen_cases.py``              clamp and r9 assertions follow LAMBDA_MAX,
                                    new ghost case
``tests/cases/README.rst``          the clamp of word A, the ghost case
``tb/tb_orris_ce_cases.svh``        cases read from ``+case_dir=DIR/``
                                    (default ``tests/cases/``)
``tb/tb_orris_ce_host.svh``         the register model clamps at 0xFEFF
``tb/tb_orris_ce_tests.svh``        LAMBDA 0xFEFF in the register test, the
                                    ghost test, lists of tests in one run
``tb/unit/regs_tb.sv``              expected LAMBDA clamps
Orris-CE specification, 3.10        the derivation and the new clamp
Orris-CE interface, 4.3             the LAMBDA clamp and its description
==================================  ==============================================

The ghost test plays the ghost case with LAMBDA written as 0xFF00 and
checks the stream at two delays, apart from the comparison with the model's
words. A path at delay 40 is settled at LAMBDA 0 and then left at e = +129
by one silent frame at LAMBDA 0x00AD. In the second and third of the
silent frames that follow at 0xFF00, tap 40 must be exactly 0. A steady path at delay 77 is treated
in the same way from a stronger gain, and its tap must then equal the tap
of its own LAMBDA 0 frame. The sign-off command takes at most twelve bench
runs and the release uses twelve, so the copy runs the ghost test after
r9_carry255 in that run (``+test=r9_carry255,ghost``).

3 Make targets
==============

The targets are defined in ``eco1.mk``, which the top Makefile includes
with ``-include eco/eco1.mk``. Without that line, both files are named
(``make -f Makefile -f eco/eco1.mk eco1-src``). They are listed below.

=======================  ================================================================
Target                   Result
=======================  ================================================================
eco1-src                 ``build/eco1/src``: the committed rtl, tb, tests, model, doc and
                         design.json, patched without fuzz, with the cases regenerated,
                         and ``build/eco1/design.json`` pointing into the copy
eco1-ghost               the ghost test on the patched RTL, which must pass
eco1-ghost-released      the ghost test on the released RTL, which must fail with the
                         ghost tap at delay 40
eco1-function            sign-off lock, design and bench of the copy
=======================  ================================================================

eco1-src stops when the patch does not apply cleanly, and when the
regenerated cases differ from the committed ones in any other cases than
clamp, ghost and r9. Both stops were seen, with a damaged patch and with
``ECO1_CHANGED=ghost``.

4 Results
=========

On the released RTL the ghost run stops at frame 3 with these lines.

::

    ghost tap: frame 3 tap 40 streams 00010001 (I 1, Q 1) with the path gone since frame 1, expected 0
    case ghost frame 3 tap 40: eq_data 00010001 (I 1, Q 1), expected 00000000 (I 0, Q 0)
    BENCH FAIL (2 errors)

On the patched RTL it ends with these lines.

::

    ghost: steady tap 01400140 (I 320, Q 320), vanished tap 0 at LAMBDA 0xFF00
    ghost: 11 frames streamed, 0 errors, 929156250
    BENCH PASS

The runs of the patched testbench and cases on both RTL versions are
compared below.

======================================  ==============================================  =========================
Run                                     Released RTL                                    Patched RTL
======================================  ==============================================  =========================
ghost                                   FAIL, tap 40 is (1, 1) in frame 3               PASS
registers                               FAIL, LAMBDA reads 0xFF00 after writing 0xFF00  PASS
r9_carry255                             FAIL, r9 frame 0 tap 20 is (50, −12)            PASS
Sign-off lock, design, bench            PASS, 17 of 17 (release configuration)          PASS, 17 of 17
Sign-off coverage, lines and branches   98.41% and 97.86% (release run)                  98.41% and 97.86%
======================================  ==============================================  =========================

The patched model self-test passes its 16 checks. With LAMBDA_MAX set back
to 0xFF00 it fails two of them, the exact steady state and the clamp
check. The unit register testbench passes on the patched RTL for seeds 1
to 3.

Three cases change when they are regenerated, and the other eleven come
out byte-identical to the committed files. They are listed below.

========  =====================================  ============================================
Case      Words changed                          Cause
========  =====================================  ============================================
clamp     1 of 512 (frame 0, tap 5)              LAMBDA 0xFFFF is stored as 0xFEFF
r9        7 of 1,792 (frames 0 and 2 to 6)       LAMBDA 0xFF00 is stored as 0xFEFF
ghost     new, 11 frames                         the ghost test
========  =====================================  ============================================

The ghost test adds 0.93 ms of simulated time and about 0.8 s of CPU time
to the r9_carry255 run (0.75 to 1.2 s measured alone on a loaded machine).

5 Open items
============

The layout part of the ECO is not done: the script on the frozen database,
the ``[frozen]`` table and the ECO's own targets in its sign-off
configuration. Mutants, gate-level simulation and every layout check were
not run on the copy. The then-arm of the sequencer's clamp cannot be
reached, because the register never holds more than 0xFEFF, and it stays
uncovered as it was in the release. On the released RTL the run stops at
the ghost tap, so the steady-tap check is not reached there. It failed on
the released RTL with tap 77 at (321, 321) in an earlier order of the case,
in which the steady tap came first. Software that reads LAMBDA back after
writing 0xFF00 sees 0xFEFF.
