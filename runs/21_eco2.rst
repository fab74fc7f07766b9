=====================================================
ECO 2, the tracking restart in metal (K1 to K5, N1)
=====================================================

1 Change and start
==================

ECO 2 adds the tracking restart of the Orris-CE interface, section 10, to
release 3.1 in metal alone. Its start is release 3.1's routed layout, built
again from commit ad612ab's flow stages (the working folder's copy of run
S15's build, whose ``10_eco.def`` is S15's byte for byte). The function
side (``eco/eco2.patch``, ``eco/README.rst``) gives the RTL, model, cases
and testbench of the copy. This record gives the layout side: the change
written as a difference at named nets of release 3.1 (``eco/eco2_patch.txt``),
mapped onto the spares by ``scripts/eco/eco2_map.py`` and built by the ECO
2 stage (``make eco2``, specification section 14.7).

The patched synthesis was compared with release 3.1's end point by end
point (``make eco2-changed``).

.. code-block:: text

   25562 end points, 19857 with cones built alike, 5705 to prove, 6 new
   5653 proved equal by functional reduction, 52 left
   25510 end points equal, 52 changed, 6 new, 0 undecided
   58 end points changed, 817 cells in their cones

Of the 52, 39 are the window writer's (its port-0 registers, ``used``,
``filling``, ``bank_mode`` and ``drop_inc``), 3 the read data bits 0, 1
and 4, and 4 the sequencer's (``state[0]``, ``state[1]``, ``clear_start``
and ``win_take``). The six new end points are the pins of the two new
registers.

2 Runs
======

Each run below is the ECO 2 stage on the same start, one after the other
as the patch changed. Timing is the stage's own extraction at ss and ff
(the kit's maximum and minimum RC), against release 3.1's stage report of
the same extraction (setup +0.058 ns, hold +0.115 ns in func).

=====  =========================================  ===============  ============  ===============================
Run    Patch                                      Setup, func, ss  Max slew      Result
=====  =========================================  ===============  ============  ===============================
K1     every logic load of ``state[1]`` moved     −0.380 ns        not read      stopped at the leaf choice:
       to the seen state                          (placement                     the frame counter's carry path
                                                  estimate)                      starts at the TRACK decode
K2     the TRACK decode keeps ``state[1]``        −0.031 ns        0.52 ns       ``obs_addr[8]`` through the
                                                                                 clearing decode
K3     repeaters for the seen state's far loads   +0.049 ns        0.52 ns       the clearing decode's and2_2
                                                                                 over its limit, tapped from
                                                                                 group 27
K4     acceptance held by its own register        +0.059 ns        within 0.50   the layout judged by run N1
K5     K4 by ``make eco2 eco2-layout`` in a       +0.059 ns        within 0.50   equal to K4; equivalence and
       clean clone of the ECO commit                                             antenna audit passed
=====  =========================================  ===============  ============  ===============================

In K1 the change reached ``state1_seen`` 2.63 ns after the clock, 1.7 ns
later than the register itself, and the path from the restart flag to
``u_sequencer.frames[31]`` missed by 0.380 ns on placement estimates. Only
``state[1]`` differs between S_IDLE and S_RESET, and the TRACK decode
reads the same in both, so K2 left the inverter ``_050080_``, which feeds
that decode, on the register, and moved only the loads that steer the
control. The K2 report then gave this path and slew.

.. code-block:: text

   spare_g27_nand2/Y (sky130_fd_sc_hd__nand2_2)   slew 0.506   8.367
   _066431_/X (sky130_fd_sc_hd__and2_2)           slew 0.295   9.270
   ...
   u_obs_writer.obs_addr[8]$_DFF_PN0_/D                        13.648
   slack (VIOLATED)                                            -0.031

K3 gave the three far loads of the seen state's inverse and of the idle
decode a buffer of group 27 each, which recovered the setup, but the
clearing decode ``_066431_`` (an and2_2 beside the sequencer) still drove
0.52 ns, since its tap ran 225 µm to group 27 and no group lies nearer.
K4 holds acceptance off through the clear with the flip-flop of group 27
instead, set by the restart's clear and cleared after the first idle
cycle that follows it, so the clearing decode is not tapped. Its max-slew
report lists the four pins at −0.00 ns that release 3.1's report lists
too, and no other.

The reused flip-flops' clock leaves were ranked in K4 as below (worst
slack of the flip-flop's own paths, both modes, ss and ff, placement
estimates), and the first of each was taken.

===================  ==========================  =====  ========  ============
Flip-flop            Leaf                        Sinks  Distance  Worst slack
===================  ==========================  =====  ========  ============
``spare_g20_flop``   ``clknet_leaf_294_core_clk``   9   39.8 µm   +0.241 ns
(restart flag)       ``clknet_leaf_290_core_clk``   8   27.6 µm   +0.241 ns
                     ``clknet_leaf_292_core_clk``   9   41.8 µm   +0.240 ns
                     ``clknet_leaf_293_core_clk``   7   26.0 µm   +0.232 ns
``spare_g27_flop``   ``clknet_leaf_237_core_clk``   5   36.3 µm   +0.309 ns
(acceptance)         ``clknet_leaf_235_core_clk``  10   95.9 µm   +0.280 ns
                     ``clknet_leaf_231_core_clk``   7   47.0 µm   +0.263 ns
                     ``clknet_leaf_230_core_clk``   7   97.8 µm   +0.250 ns
===================  ==========================  =====  ========  ============

The worst path of each is a hold path of its scan link in shift at ff.

3 K4's layout
=============

The stage's own lines for K4 are these.

.. code-block:: text

   gates 20, repeaters 4, flip-flops 2, groups 3
   eco2: 50 nets to route, 2 cells freed
   eco2 route: 84984 nets held with 1214023 shapes, 50 nets to route
   eco2 route: 0 violations
   eco2 wiring: 0 faults, 0 antenna violations
   slack slow        setup    0.059 tns      0.000  hold    0.553 tns      0.000
   slack fast        setup    2.842 tns      0.000  hold    0.115 tns      0.000
   slack shift_slow  setup   22.177 tns      0.000  hold    0.506 tns      0.000
   slack shift_fast  setup   22.724 tns      0.000  hold    0.110 tns      0.000

Routing the 50 nets with every other net held took 13 s. The comparison of
the GDS with release 3.1's (``make eco2-masks``) found no library cell
moved and these layers changed.

.. code-block:: text

   via VIA_L1M1_PR: 120 instances differ, layers 67/20 67/44 68/20
   via VIA_M1M2_PR: 205 instances differ, layers 68/20 68/44 69/20
   via VIA_M2M3_PR: 194 instances differ, layers 69/20 69/44 70/20
   via VIA_M3M4_PR: 206 instances differ, layers 70/20 70/44 71/20
   top-cell instances: 1045105 before, 1045434 after, 733 differ, 0 of them library cells
   layers changed: 67/20 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20

These are li1, mcon, met1, via, met2, via2, met3, via3 and met4. via4
(71/44) and met5 (72/20) are unchanged. The netlist of K4 was proved equal
to the patched RTL (``make eco2-equivalence``, run Q1):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0

The change is marked in ``runs/eco2.png`` and, around its three groups, in
``runs/eco2_detail.png`` (``make eco2-layout``): the used spares and the two
freed clock buffers in green, their nets in yellow and the unused spares in
cyan.

4 Sign-off and own checks of K4 (N1, C7)
========================================

Run N1 was ``signoff run signoff/orris_ce_eco2.toml`` on K4's layout in the
working folder, with the patched copy of the sources then at hand and
without ``--record``. It ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1067 s
   FAIL  mutants      1 of 2 items passed, 1270 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   PASS  lvs          11 of 11 items passed, 2384 s
   PASS  drc          3 of 3 items passed, 4227 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for orris_ce_eco2: run once with --record, and commit it
   SIGNOFF FAIL orris_ce_eco2 (not signed off): 29 passed; failed: mutants, record

Every other check passed. The frozen table's figures were cells added,
removed, resized and moved 0 and nets rerouted 50, within the goals. Setup
at ss was +0.274 ns and hold at ff +0.103 ns (both modes), the power on the
workload at tt 71.65 mW (clock 15.08, flip-flops 15.33, logic 4.37, SRAMs
36.86, leakage 0.084 mW), the clock skew 0.380 ns and the latency 4.58 ns,
against release 3.1's 71.62 mW, 0.386 and 4.57 ns (run S15). The mutants'
survivors are release 3.1's six, and the bar has its own pending row since
N1. The record check failed because ECO 2 had no row in
``runs/signoff.csv`` yet, which the release run writes.

Run C7 was ``make own-checks`` with ECO 2's folder and list, and the
patched synthesis given as ``SYNTH_NETLIST``. Its first eight checks passed
(spares with 26 used spares checked, unloaded with 2 freed cells set aside,
scan-shift with 0 mismatches in 11,984 bits), but ``SYNTH_NETLIST`` is also
the floorplan's input, so the four-state check's prerequisites started
release 3.1's stages again from the patched netlist. The run was stopped
at the antenna audit of the finished stage, before release 3.1's ECO
stage, and the working folder's release build was restored from its copy.
``make eco2-checks`` now names the patched synthesis in the withdrawn and
four-state netlist lists alone.
