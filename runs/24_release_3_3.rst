==================================================================
Release 3.3 (F35 to F44, S17, N4, S18, N5, C10 to C13, H11, H12)
==================================================================

Release 3.3 repairs two faults of release 3.2 in one new layout: a core
reset during a register access lost an acknowledged write, and the PN
generators were not those of the DTMB standard. Runs U1 (estimation
quality), W3 (seed sweep of the patched copy) and X1 (seed sweep of the
locked testbench) are recorded here too.

1 Register port in a core reset
===============================

The locked testbench's monitor now requires ``reg_ack`` low from the third
``reg_clk`` edge of a core reset, and ``reset_core`` holds a LAMBDA write's
request across core resets of four phases and lengths and reads it back.
On the RTL of release 3.2 (commit 80e0c53) two runs at 10 ns failed.

.. code-block:: text

   reset_core +seed=6:  [29154000] reg_ack high from the third reg_clk edge of a core reset
   reset_phase +seed=9: [161578000] reg_ack high from the third reg_clk edge of a core reset

The core reset clears the core side's acknowledge level at once, but the
register side's synchronizer still held the old 1. The crossing took it as
an answer in the edge before the reset became visible there and reported
it one edge later, at the third edge, and ``reg_ack`` was then cleared only
by ``reg_req``. The write had been executed before the reset, which undid
it, and was never issued again.

The repair (commits 2e6ca52 and 7dac1c5) has four parts:

- ``ce_regs`` clears ``reg_ack`` while the core reset is seen, ahead of its
  set, so ``reg_ack`` is low from the third edge and falls in the reset.
- ``ce_handshake`` reports an answer only if the peer's reset has not
  become visible since it was taken. A request so withdrawn is issued again
  once the core runs.
- The source loads no request while an answer is being reported.
- After its own reset the destination takes a request only once it has seen
  the request level low through a settled synchronizer.

The last two came from the register unit's testbench, whose new sweep holds
a write or a read across core resets of 120 and 400 ns in 5 ns steps, with
a synchronizer model that may resolve one edge late. With the first two
parts alone, seed 3 failed: a write answered at the third edge of a reset
seen one edge late was loaded again at that edge and executed after the
reset, although the host had dropped ``reg_req``, and 11 of seeds 4 to 30
failed. Seed 17 at 12.5 ns showed a read of TAPS answered 0: after a 120 ns
reset the old request level was still high when the core left reset, so the
core executed it, and the register side took that acknowledge as the
answer to its re-issued read.

===================================  ===========================  ===========================
Run                                  Before the repair            After it
===================================  ===========================  ===========================
reset_core +seed=6, 10 ns            FAIL, line above             PASS
reset_phase +seed=9, 10 ns           FAIL, line above             PASS
Twelve runs at 10 ns, seven at       the two above fail           all PASS
12.5 ns
Register unit bench, seeds 1 to 3    every seed FAIL (80e0c53)    PASS
Register unit bench, seeds 1 to 40,  —                            40 of 40 PASS at each
12.5 and 10 ns                                                    period
X1: reset_core, reset_phase,         —                            600 of 600 PASS
registers, reset_reg, reset_all,
seeds 101 to 160, 10 and 12.5 ns
===================================  ===========================  ===========================

The unit bench's failing lines before the repair were of this kind.

.. code-block:: text

   FAIL 95280000: reg_ack high after reg_clk edge 3 of a core reset (0 after its release)
   FAIL 1940040000: write to 03, core reset of 120 ns at 61 ns, hold 40: not acknowledged again after the reset
   FAIL 1940040000: write to 03, core reset of 120 ns at 61 ns, hold 40: read 0000f000, expected 00001234

A copy of the repaired unit that keeps ``reg_ack`` through the core reset
fails every seed too. The longest request-to-acknowledge in the unit bench
rose from 18 to 20 register cycles, for requests issued just after a core
reset. The interface's bound of 12 ``reg_clk`` cycles after the release
(section 7.3) is the locked testbench's, and it passes.

2 PN generators
===============

The specification gave x^8 + x^4 + x^3 + x^2 + 1 and x^9 + x^4 + 1, and no
seed of either reproduces the DTMB standard's frame headers. The chip store
(``lfsr_step``, ``lfsr_back``), the residual unit (``lfsr_step``) and the
model now use the standard's feedbacks, masks 0x8D and 0x087 in the
specification's convention (commits eb8df07 and c5a4aff). The model's new
check ``standard_headers`` failed on the former model with this line.

.. code-block:: text

   FAIL standard_headers: PN420 header differs in 120 of 255 chips, first chips 10110000;
   PN945 header differs in 248 of 511 chips, first chips 000011010

Every frame case was regenerated. The generator's assertions held for all
of them but the silent case, whose stream no longer changed under the
divider that drops the numerator's low bits, so its channel now comes from
generator seed 1763 in place of 1020.

The new standard case has four frames whose guards are written out from the
standard's chip recurrences and header chips, not from the model: PN420 and
PN945 at phase zero (SEED420 0x0D, SEED945 0x063), noiseless channels of
two to four paths with gains up to 480 a component, K 16, five iterations,
LAMBDA 0. The generator requires each frame within −30 dB of 16·h. The
smoke testbench plays it through the ports, and CI runs it.

=====  =====  ===============================  ======================
Frame  Mode   Normalized error against 16·h    Former generators
=====  =====  ===============================  ======================
0      PN420  −58.2 dB                         +2.0 dB
1      PN945  −64.4 dB                         +1.0 dB
2      PN420  −61.7 dB                         +1.6 dB
3      PN945  −67.7 dB                         +1.0 dB
=====  =====  ===============================  ======================

On the repaired RTL the smoke testbench ends ``PASS smoke LANES=12, 4
frames, worst 38742 cycles``, bit-exact with the model. On the RTL of
commit 2e6ca52, with the former generators, it ends ``FAIL smoke LANES=12,
122 mismatches``. Run U1 (``model/quality.py``) renewed the specification's
quality table, section 3.12: the model stays within 0.5 dB of float least
squares on its own support.

The workload's frame budget does not depend on the chips: 38,746 cycles at
10 ns (LATENCY 38,734) and 38,745 at 12.5 ns, as before.

3 Patched copy
==============

ECO 2's patch was made again against the repaired sources, with its restart
case regenerated from the repaired model and its documents carrying the
same corrections. ``make eco2-src`` applies it with no offset or fuzz and
finds only the restart case changed. On the copy the twelve committed runs
at 10 ns, the seven at 12.5 ns and restart at both periods pass, the
register unit bench passes seeds 1 to 3, and the unit proofs end
``FORMAL PASS 13 of 13 proofs as expected`` on both the copy and the design
without the patch. Run W3 (``make eco2-sweep-verilator`` over seeds 1 to
60) ended ``SWEEP PASS verilator: 240 of 240 runs passed``, with reset_all's
resets falling while a restart was pending in 73 runs and inside its clear
in 19.

4 Layout
========

The PN generators' eight-step network feeds every lane of the chip store,
which no metal change on release 3.2's spares can reach. Release 3.3 is
therefore a new run of every layout stage on the patched copy (run F36),
beside the same stages on the design without the patch (run F35). Both
reuse release 3.1's floorplan, settings and constraints unchanged.

The first release run, S17 and N4, ran ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 3ea0ae3. Its layouts
equal F35's and F36's byte for byte. Both designs passed 27 and 26 checks,
with the mutants bar open as in every release, but the ECO 2 copy failed
its power goal.

.. code-block:: text

   SIGNOFF OPEN orris_ce (not signed off): 27 passed; open: mutants;
   not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  goals        2 of 3 items passed
   SIGNOFF FAIL orris_ce_eco2 (not signed off): 26 passed; failed: goals;
   open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no locked files beside that checkout, and ``signoff
run --only lock`` of both configurations passed in the same checkout once
they were in place. The own checks (C10, C11) failed ``unloaded`` on one
cell each, and C11 also failed ``spares``.

=================================  ===================  ===================  ===========
Figure, sign-off                   S17 (no patch)       N4 (ECO 2 copy)      Target
=================================  ===================  ===================  ===========
Power, workload, tt, 10 ns         70.65 mW             72.03 mW             at most 72
Clock power                        14.03 mW             15.54 mW             —
Clock tree (tree report)           1,264 buffers, 16    1,507 buffers, 19    —
                                   levels               levels
Latency / skew, ss                 4.99 / 0.509 ns      4.76 / 0.606 ns      4.8 / 0.44
Setup, func, ss                    +0.137 ns            +0.255 ns            ≥ 0
Hold, ff                           +0.094 ns            +0.101 ns            ≥ 0
Spare reach (own check)            238.3 µm             316.9 µm             250 µm
=================================  ===================  ===================  ===========

The cell without a load was an antenna load of the router's repair in the
route stage, an inverter (``antload19``, ``inv_1``, and ``antload17``,
``clkinv_1``, each on a clock net), where release 3.1's were all buffers.
The check set aside only buffers under that name, and now sets aside both
(commit ebc7736). The far cell of the copy was ``clkbuf_2_2_0_core_clk``,
a trunk buffer in the north channel at (1257.2, 1785.7) µm.

The copy's tree was the cause of the power miss. The tree builder had
switched to its deep form, joining far cells in twos to fours, and padded
the trunk with 71 buffers under 10 fF, because the reserve that it keeps
for routing (462 ps) took up the whole 0.20 ns limit. Three attempts were
made on the copy, each judged by sign-off's parasitics, slack, clocks and
power (runs F37 to F39 with P36 to P38), two more on the first (F41 and
F43), and three on the design without the patch (F40, F42 and F44, with P39
to P43 for these five).

=======================================  ========  ======  ==============  ==============  ==============
Run, change                              Power     Clock   Tree buffers    Latency / skew  Spare reach
=======================================  ========  ======  ==============  ==============  ==============
N4, builder's skew limit 0.20 ns         72.03     15.54   1,564           4.76 / 0.606    316.9 µm
F37, limit 0.30 ns                       70.04     13.70   1,268           4.92 / 0.492    235.9 µm
F38, no early-branch delays              71.78     15.28   1,564 (N4's)    4.73 / 0.643    316.9 µm
F39, rows beside macros sampled every    71.38     14.90   1,342           5.10 / 0.460    234.5 µm
40 µm by the spare stage
F41, limit 0.30 and the denser rows      70.08     13.61   1,008           4.93 / 0.508    236.1 µm
F43, limit 0.30, early limit 0.10 ns     70.03     13.80   1,268 (F37's)   4.96 / 0.485    not run
F40, no patch, limit 0.30                69.22     12.71   1,323           4.36 / 0.563    240.8 µm
F42, no patch, limit 0.30, denser rows   69.91     13.48   1,571           4.97 / 0.676    237.8 µm
F44, no patch, limit 0.30, early 0.10    69.27     12.74   1,323 (F40's)   4.34 / 0.594    not run
=======================================  ========  ======  ==============  ==============  ==============

Power in mW and latency and skew in ns, all by sign-off's figures; the
tree buffers are those that the builder made, before the repair behind
it. The
limit of 0.30 ns was taken (commit fd9bd4b): it meets the power goal with
2 mW to spare and gives the lowest skew of the copy after F43, which gained
nothing for its 20 more delay buffers. No attempt met the skew target of
0.44 ns on both designs, and those with the limit of 0.30 ns missed the
latency target of 4.8 ns on the copy by 0.12 to 0.16 ns. The spread over
these runs is that of the tree builder on small changes of placement, as
release 3.1's record found for skew (0.33 to 0.55 ns over its runs).

5 Release run
=============

Release 3.3 was built and judged in one clean checkout of commit fd9bd4b
with an empty ``build/``: ``make signoff SIGNOFF_FLAGS=--record`` built
both layouts and their hand-off views, proved the copy's final netlist
equal to its RTL, ran the sign-off command on the design without the
patch (run S18) and on the ECO 2 copy (run N5) side by side, and then the
own checks on both (runs C12 and C13). ``make handoff`` (H11) and ``make
eco2-handoff`` (H12) were run again in the same checkout afterwards, so
that the power notes read the sign-off figures. The layouts equal those
of F40 and F37, and the sign-off figures theirs.

.. code-block:: text

   SIGNOFF OPEN orris_ce (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN orris_ce_eco2 (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2540 s
   PASS  goals        3 of 3 items passed, 0 s

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), so
their record checks compared nothing. The mutants bar is the pending row
of the command's proofs, with release 3.2's six survivors at the same
lines (``last_3`` now at line 269 of the residual unit). C13 ended ``own
checks PASS``, and C12 failed one check.

.. code-block:: text

   func ss_100C_1v60: FAIL 5 of 14328 clock-tree pins over, worst 424 ps at antload7/A (core_clk rise, limit 400 ps)
   clock-slew FAIL 2 of 6 mode and corner pairs over the limit, 0 not finished
   own checks FAIL: clock-slew

The five pins hang on one trunk net, whose load the router's antenna
repair raised with ``antload7``. The design without the patch is not
released, so this was not repaired, and it is listed in
``signoff/pending``. The figures of both layouts are given in the README.

H11 and H12 ended ``handoff PASS 14 items`` each. H12's power note gives
64.26 mW at ss, 70.17 mW at tt and 74.71 mW at ff (``report_power`` with
N5's activity, the SRAMs' assumption added). ``.ci/run`` in a clean clone
of commit fd9bd4b with an empty HOME ended ``9 passed, 0 failed`` in 16 min
21 s.

6 Not run and weaknesses
========================

Not run: the release bars (``--release``) of release 3.3, its power at
12.5 ns, ``make formal`` and the unit benches at any other commit than
those named above, the sweep of the patched copy in the simulator beyond
CI's ten seeds, and a metal change from release 3.3's spares.

- The clock skew (0.492 ns) and, on the copy, the latency (4.92 ns) miss
  the specification's targets, and the tree builder's spread over small
  changes is as large as every change tried.
- The register crossing's hazards were found with a synchronizer model
  that resolves one edge late; the locked testbench has no such model, so
  only the unit bench covers them.
- The silent case protects the divider's low bits through one channel
  (generator seed 1763, one hit in about 2,400 draws) after the new chips;
  its assertion holds, but a small change of the model may need it drawn
  again.
- The standard case runs on the smoke testbench only, since the locked
  top-level testbench plays only the cases that its tests name.
- The stage targets of the Makefile take ``build/flow``; called with only
  ``FLOW_BUILD=build/eco2/flow`` they take the copy's stages again from the
  design's netlist, which once overwrote the copy's layout in the first
  release checkout after its sign-off had run, so C11's result may rest on
  a layout in change; C13 ran in a checkout without it.
