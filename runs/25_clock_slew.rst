=================================================
Clock-path slew of the design without the patch
=================================================

Runs P44 to P48, F45 to F47, S19, N6, S20, N7, C14 to C20, H13 and H14.

The SDC holds every pin of the clock trees to 0.40 ns at the slow corner
(``set_max_transition -clock_path``). The sign-off command's electrical
check passed the design without the patch with clock pins over that limit
(runs S18 and P44), so the own clock-slew check judges it, on the final
layout with sign-off's parasitics. Its items are the clock pins at
ss_100C_1v60 in func and in shift (``orris_ce:electrical:slew/func/ss_100C_1v60``
and ``orris_ce:electrical:slew/shift/ss_100C_1v60`` for the design without
the patch). The ECO 2 copy, release 3.3, passed it (C13) and is not
changed here.

1 The pins over the limit
=========================

The layouts of commit cdd6ec4 were built again in the working folder and
``signoff run --only electrical`` wrote their parasitics (P44 for the
design without the patch, P45 for the copy). The own clock-slew check of
the design without the patch on P44's parasitics (C16) found the five pins
of C12, in func and in shift alike.

.. code-block:: text

   over 424 ps at antload7/A (core_clk rise, limit 400 ps)
   over 400 ps at clkbuf_2_0_0_core_clk/A (core_clk rise, limit 400 ps)
   over 400 ps at clkbuf_2_1_0_core_clk/A (core_clk rise, limit 400 ps)
   over 423 ps at clkbuf_4_1_0_spare_clock/X (core_clk rise, limit 400 ps)
   over 424 ps at clkbuf_5_2_0_spare_clock/A (core_clk rise, limit 400 ps)
   func ss_100C_1v60: FAIL 5 of 14328 clock-tree pins over, worst 424 ps at antload7/A (core_clk rise, limit 400 ps)

They lie on two nets. ``clknet_4_1_0_spare_clock``, a trunk net behind
the spare flip-flops' clock gate, is driven by a ``clkbuf_4``, and the
router's antenna repair hung ``antload7`` (``clkinv_1``) on it after the
tree was built. ``clknet_1_0_0_core_clk`` runs 1.3 mm from a ``clkbuf_16``
at (1187.7, 1531.4) µm to its two loads at (789, 650) µm, 243 fF on
sign-off's extraction; it was over by less than 1 ps. The pin
``antload7/A`` is the antenna load's, which leaves four pins of the tree.

The tree is built to 0.36 ns, 90% of the limit, and the closing ECO stage
did not read clock slews. Timed on the flow's own extraction at the slow
scenes, the two nets read 0.370 and 0.385 ns. Over every clock pin of
0.30 ns and more, sign-off's extraction read 1.01 to 1.14 times the flow's
on the design without the patch and 1.02 to 1.17 times on the copy; the
spare-clock net read 0.0847 pF and 182 Ω there against 0.0722 pF and
161 Ω on the flow's extraction.

2 Repair in the ECO stage
=========================

The closing ECO stage (``flow/eco.tcl``) now lists every clock net with a
pin over 0.36 ns on its extracted wires at the slow scenes. Each such net
gets the next larger clock buffer as its driver, in up to four rounds, and
a net whose driver is already a ``clkbuf_16`` gets a ``clkbuf_16``
repeater for all its loads at the Manhattan midpoint between the driver's
output and the loads' centre, on a new net marked as a clock net. This
comes ahead of the setup repair of the same round, so that the repair
times the new clock arrivals. After the routing the stage lists the clock
nets still over 0.36 ns on its new extraction.

Each run was judged by ``signoff run --only electrical,slack,clocks`` (P46
to P48) and by the own clock-slew check on that run's parasitics (C17 for
F46, C18 for F47; F45's layout is S19's, judged by C14).

===================================  ==============  ==============  ==============
Figure, sign-off (ss, func)          F45             F46             F47 (trial)
===================================  ==============  ==============  ==============
Change in the ECO stage              drivers sized   F45 and a       F45 and the
                                                     repeater        driver moved
Worst clock pin                      400 ps, 2 over  359 ps          372 ps
Setup slack                          +0.100 ns       +0.019 ns       +0.237 ns
Hold slack, worst mode (ff)          +0.104 ns       +0.103 ns       +0.058 ns
Latency / skew                       4.34 / 0.563    4.38 / 0.609    4.46 / 0.685
Port-register skew                   0.338 ns        0.382 ns        0.376 ns
Registers given a clock delay        2               7               27
===================================  ==============  ==============  ==============

F45 sized ``clkbuf_4_1_0_spare_clock`` to ``clkbuf_8`` (the spare-clock
net then read 0.241 ns on sign-off's extraction) and
``clkbuf_3_1_0_core_clk``, whose net read 0.361 ns, to ``clkbuf_4``, and
left ``clknet_1_0_0_core_clk`` as it was. F46 added the repeater
``clkrep_eco93640``, legalized at (993.1, 1088.0) µm. F47 moved the
``clkbuf_16`` to the midpoint in place of a repeater: its input net then
went over and its driver was moved too, and it gave the most skew and
the least hold, so it was not taken. F46's repeater adds a stage to the
registers below ``clkbuf_1_0_0_core_clk``, which the skew shows; the
gram builder's distance path, launched late, is then the worst setup
path. The ECO 2 copy has no clock net over 0.36 ns on the flow's
extraction, and its final DEF after either change equals the one before
byte for byte.

3 Release runs
==============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
b5f2200 (F45's stage; runs S19, N6, C14, C15) and of commit 3c5784a
(F46's; runs S20, N7, C19, C20), each with an empty ``build/``.

.. code-block:: text

   S19  SIGNOFF OPEN orris_ce (not signed off): 28 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record
   N6   SIGNOFF OPEN orris_ce_eco2 (not signed off): 28 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record
   C14  func ss_100C_1v60: FAIL 2 of 14320 clock-tree pins over, worst 400 ps at clkbuf_2_1_0_core_clk/A (core_clk rise, limit 400 ps)
        own checks FAIL: clock-slew
   C15  own checks PASS

S19's layout equals F45's byte for byte, and C14 found the two pins of
the long trunk net over the limit that F45 left.

.. code-block:: text

   S20  SIGNOFF OPEN orris_ce (not signed off): 28 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record
   N7   SIGNOFF OPEN orris_ce_eco2 (not signed off): 28 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record
   C19  func ss_100C_1v60: ok 0 of 14332 clock-tree pins over, worst 359 ps at clkbuf_2_0__f__000477_/A (core_clk rise, limit 400 ps)
        shift ss_100C_1v60: ok 0 of 14326 clock-tree pins over, worst 359 ps at clkbuf_2_0__f__000477_/A (scan_clk rise, limit 400 ps)
        clock-slew PASS every clock-tree pin within the limit in 6 mode and corner pairs
        own checks PASS
   C20  clock-slew PASS every clock-tree pin within the limit in 6 mode and corner pairs
        own checks PASS

S20's layout equals F46's byte for byte. N6's and N7's final DEF equal the
copy's of commit cdd6ec4 built in the working folder, and their sign-off
figures in ``runs/signoff.csv`` are N5's. The open item of each run is the
mutants bar of the pending list, with the same six survivors. Both release
runs wrote their figures with ``--record``, so the record checks compared
nothing; ``runs/signoff.csv`` holds S20's and N7's.

========================================  =====================  =====================  =====================
Figure, sign-off                          S18 (fd9bd4b)          S20                    N7 (= N5)
========================================  =====================  =====================  =====================
Worst clock pin, ss (own check)           424 ps, 5 over         359 ps                 380 ps
Setup, func / shift, ss                   +0.100 / +22.155 ns    +0.019 / +22.154 ns    +0.131 / +22.337 ns
Hold, func / shift, ff                    +0.120 / +0.104 ns     +0.124 / +0.103 ns     +0.130 / +0.114 ns
Latency / skew                            4.36 / 0.563 ns        4.38 / 0.609 ns        4.92 / 0.492 ns
Port-register skew                        0.360 ns               0.382 ns               0.272 ns
Power, workload, tt, 10 ns                69.22 mW               69.25 mW               70.04 mW
Clock power                               12.71 mW               12.74 mW               13.70 mW
Placed cells (sign-off)                   80,985                 81,386                 81,911
Hold buffers                              1.70%, 3,201 (a)       1.90%, 3,598           1.47%, 2,782
Wire length                               3.086 m                3.089 m                3.077 m
========================================  =====================  =====================  =====================

(a) From the same stage built again from commit cdd6ec4, whose own
clock-slew check (C16) read C12's five pins.

The placed function cells (64,875), the spare groups and their reach
(240.8 µm) are the placement's and did not change. The 401 placed cells
over S18 are the repeater, one more register with a delayed clock (7
against 6), two antenna diodes of the router and 397 hold buffers: the
ECO stage's hold repair, which pads ends that meet hold narrowly at ff,
found 386 such ends and added 445 buffers in S20's stage, against 64 ends
and 49 buffers in S18's.

4 Hand-off (H13, H14)
=====================

``make handoff`` (H13) and ``make eco2-handoff`` (H14) ran again in the
same checkout after the release run of commit 3c5784a, so that the power
notes read its sign-off figures. Both ended ``handoff PASS 14 items``.
H13's power note gives 63.56 mW at ss, 69.29 mW at tt and 73.71 mW at ff
for the design without the patch (69.25 mW on sign-off's workload at tt),
and H14's gives release 3.3's 64.26, 70.17 and 74.71 mW, as H12 did.

5 Not run and weaknesses
========================

Not run: the release bars (``--release``), the 12.5 ns power of either
design, ``make formal`` and the unit benches on these commits (no RTL or
testbench changed), and a second attempt on the skew of the design
without the patch. ``.ci/run`` ran in a clean clone of commit a3d038e with
an empty HOME: 9 passed, 0 failed, in 16 min 43 s; its flow stops at
detailed placement, before the ECO stage.

- The ECO stage judges clock slew on the flow's own extraction, which read
  clock pins of 0.30 ns and more up to 17% under sign-off's on these
  layouts. Its trigger is the tree's build slew of 0.36 ns, so a pin under
  it there may still reach 0.40 ns on sign-off's; only the own check, on
  sign-off's parasitics, shows it.
- The repeater adds a clock stage to the registers below
  ``clkbuf_1_0_0_core_clk``: the skew of the design without the patch rose
  from 0.563 to 0.609 ns, further from the target of 0.44 ns, and its setup
  slack fell from +0.100 to +0.019 ns.
- The repeater is placed at the Manhattan midpoint of the driver and the
  loads' centre, not on the routed wire, and legalization may move it.
- The router's antenna repair can still hang load cells on clock nets;
  the ECO stage repairs their slew afterwards, it does not prevent them.
- The ECO 2 copy's worst clock pin reads 380 ps at
  ``u_smp_clk_mux.u_mux/A1``, under the build slew on the flow's
  extraction (0.335 ns there), so the stage leaves it as it is.
