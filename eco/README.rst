=====================================
Orris-CE ECO 2: tracking restart
=====================================

1 Change
========

The receiver's control software changes channel by retuning. The tracked
gains in ``u_gain`` and the prior flags in ``u_prior`` then still describe
the old channel and bias the first frames of the new one. At LAMBDA 0xFEFF a
full-scale tap needs about 2,600 frames to fall below one LSB. In release
3.1 only a core reset clears that state, and it also resets the
configuration and the counters.

ECO 2 adds a tracking restart. A CTRL write with bit 3 set (write-only,
reads 0) sets ``restart_pending``, which STATUS bit 4 shows. From then on no
new window is accepted. The windows already accepted run and stream with the
old state, and when the sequencer is idle and no bank is in use it clears
``u_gain`` and ``u_prior`` with the clear that follows a core reset
(STATUS.clearing, the Orris-CE interface, section 4.3). Windows are
accepted again one core cycle after the clear ends. The registers, the
counters and the capture unit's mode keep their values, so the first frame
after the clear streams what the same window streams after a core reset. ID
reads 0x4F43_4502 (release 3.1: 0x4F43_4501). The timing in core cycles is
given in the Orris-CE specification, section 8.4, and the outcome at the
ports in the Orris-CE interface, sections 4 to 6 and 10.

The design's files stay without the restart, and the top-level testbench
that judges them stays as it is locked. The change is the patch
``eco2.patch``, which make applies to a copy. It was written with ``git
diff`` from an edited copy of the sources, under a banner that ``patch`` and
``git apply`` skip. Release 3.2 made the change in metal on release 3.1's
layout (section 6). Since release 3.3 the patched copy is the released
design and is laid out in a full run of the layout stages.

2 Contents of the patch
=======================

The patch changes the files listed below and nothing else.

====================================  ==============================================
File                                  Change
====================================  ==============================================
``rtl/ce_regs.v``                     ``restart_pending``, cleared by
                                      ``restart_clear`` and by reset, STATUS bit 4,
                                      ID 0x4F43_4502
``rtl/ce_sequencer.v``                ``restart_clear`` from IDLE with no bank in
                                      use, read as S_RESET for that cycle, and
                                      ``restart_clearing`` for the writer
``rtl/orris_ce.v``                    writer enabled by ``cfg_enable &
                                      ~restart_pending & ~restart_clearing``
``model/orris_model.py``              ``Registers`` (ID, STATUS bit 4, restart
                                      request), ``Estimator.restart``, frames with
                                      ``restart`` and ``lost``
``model/selftest.py``                 the restart clears the tracked state alone
``model/README.rst``                  the register file and the restart
``tests/gen_cases.py``                word B bits 25 and 26, new restart case
``tests/cases/restart.*.hex``         the restart case, 22 frames
``tests/cases/README.rst``            word B bits 25 and 26, the restart case
``tb/tb_orris_ce_cases.svh``          ``restart_of`` and ``lost_of``, and no expected
                                      window while the model's restart refuses it
``tb/tb_orris_ce_host.svh``           expected ID 0x4F43_4502, the restart in the
                                      register model, STATUS checked against it
``tb/tb_orris_ce_tests.svh``          the restart test, two restarts at idle in
                                      registers, a restart last in reset_all
``tb/unit/regs_tb.sv``                the restart request, ID 0x4F43_4502
``tests/formal/sequencer_miter.sv``   new sequencer ports shared by both copies,
                                      ``restart_clear`` compared
``tests/unit/tb_datapath.sv``         new sequencer inputs tied to 0
``tests/unit/tb_smoke.sv``            expected ID 0x4F43_4502
Orris-CE specification, 2.1, 7        the clear for a restart, CTRL bit 3, ID
Orris-CE specification, 8.4           the restart, its reason and timing
Orris-CE interface, 4.2 to 6, 10      CTRL bit 3, STATUS bit 4, ID, acceptance,
                                      concurrent events, the restart sequence
====================================  ==============================================

The restart test plays the restart case and writes the restart at idle,
during an estimate, with the stream stalled by ``eq_ready`` low (where a
window that arrives meanwhile must be neither accepted nor dropped), while a
window is written, twice during an estimate (one clear), twice at idle (two
clears), with enable 0, eight samples before a window so that its first
sample falls in the clear, in the clear after a core reset (two clears),
and before a core reset and a sample reset. After each it checks STATUS
with bits 1 and 4, the length of the clear in core cycles, every
configuration register, ID, FRAMES, DROPPED, ABANDONED and LATENCY, and the
stream of the next frame against the model's words. The sign-off command
takes at most twelve bench runs and the release uses twelve, so the copy
runs the restart test after reset_reg, the shortest run whose next test
starts from all resets together (``+test=reset_reg,restart``).

The testbench's register model also knows the restart, because the
registers test and the random host of reset_all write CTRL with random data
and so set bit 3 in about half of those writes. The host notes for every
access the core cycle in which it raises ``reg_req`` and the one in which it
sees ``reg_ack``, and the write strobe or read sample lies between them.
While no sample has reached the core since its reset, a restart write is
timed as at idle: the clear starts one cycle after the write, a write inside
a clear chains a second clear, and a write while the flag is set adds
nothing. A STATUS read must then show bit 1 or bit 4 set where its span
certainly covers the read, clear where it certainly misses it, and either
value where an edge may fall inside the read's span, and the failure
message gives those bounds. A restart on a busy core, one whose write
straddles a limit, a cut restart write and a core reset leave the model
open until a STATUS read shows neither bit, since the two bits cover every
clear without a gap. STATUS is checked against the model in ``check_all``
and in the random reads. The model also tells whether a window that
starts at a given cycle is refused, and the sample source fails a window
whose stream is expected while a restart certainly refuses it.

The registers test adds two restarts at idle after its random accesses.
STATUS must read 0x0000_0002 after the first and 0x0000_0012 after the
second, which falls inside the first clear, and the test fails if the model
cannot place either read with certainty, so that those checks never pass
by taking either value. Both clears must end within the restart test's
bounds, and the configuration and the counters must be unchanged. In two
runs of three, reset_all ends its random traffic with a restart write while
the samples keep flowing, and starts the resets either inside the clear
that the write starts at idle or up to 4,000 core cycles later.

3 Make targets
==============

The targets are defined in ``eco2.mk``, which the top Makefile includes
with ``-include eco/eco2.mk``. Without that line, both files are named
(``make -f Makefile -f eco/eco2.mk eco2-src``). They are listed below.

=======================  ================================================================
Target                   Result
=======================  ================================================================
eco2-src                 ``build/eco2/src``: the committed rtl, tb, tests, model, doc and
                         design.json, patched without fuzz, with the cases regenerated,
                         and ``build/eco2/design.json`` pointing into the copy with the
                         restart test after reset_reg
eco2-restart             the restart test on the patched RTL, which must pass
eco2-restart-released    the patched testbench and cases on the released RTL, which must
                         fail with no clear after the first restart write
eco2-function            sign-off lock, design and bench of the copy
eco2-sweep               registers and reset_all over seeds 1 to 200 at 10 and 12.5 ns, in
                         Verilator (``eco2-sweep-verilator``) and in the simulator
                         (``eco2-sweep-simulator``), with the restart cover bound in
eco2-broken              two broken copies of the patched RTL, which the registers test
                         (and the restart test) must fail
=======================  ================================================================

eco2-src stops when the patch does not apply cleanly, when the regenerated
cases differ from those that the patch carries, and when they differ from
the committed ones in any other case than restart. The first and last
stops were seen, with a damaged patch and with ``ECO2_CHANGED=ghost``. The
configuration
``signoff/orris_ce_eco2.toml`` that eco2-function reads belongs to the
layout part of the ECO. Its ``[[extra_bench]]`` runs must name the copy's
testbench, whose expected ID is the new one.

4 Results
=========

The figures of this section are release 3.2's, from the runs of the patch
on release 3.1's sources. Release 3.3's runs of the copy are given in the
run record of release 3.3.

The targets eco2-src, eco2-restart and eco2-restart-released were run in a
clean clone of release 3.1 with ``build/`` linked to a folder of its own.
eco2-src printed ``eco2: cases changed by the patch: restart``, and the
other 14 cases come out byte-identical to the committed files.

On the patched RTL the restart run ends with these lines.

::

    restart: 13 restart writes, each next frame as after a core reset
    restart: 17 frames streamed, 0 errors, 2302994400
    BENCH PASS
    - Verilator: cpu 2.557 s on 1 threads; allocated 8 MB

On the released RTL it stops at the first restart, which starts no clear.

::

    restart at idle: STATUS after the write: register 08 reads 00000000, expected 00000002
    restart: 2 frames streamed, 1 errors, 189314400
    BENCH FAIL (1 errors)

The twelve runs of the copy's design description and the seven 12.5 ns
runs of ``[[extra_bench]]`` were built as sign-off builds the bench and run
four at a time. Every one passed on the patched RTL. On the released RTL
the patched testbench fails the runs that read ID, and the restart test
stops as above. The CPU times are listed below.

======================  ==============  ==================  ===================
Run                     Patched, CPU    Released RTL        Simulator, patched
======================  ==============  ==================  ===================
workload                PASS, 5.08 s    PASS                PASS
pn420                   PASS, 4.01 s    PASS                PASS
modes                   PASS, 1.86 s    PASS                PASS
registers               PASS, 1.40 s    FAIL, ID            PASS
counters                PASS, 2.32 s    PASS                PASS
reset_core              PASS, 3.41 s    FAIL, ID            PASS
reset_smp               PASS, 1.01 s    PASS                PASS
reset_reg,restart       PASS, 3.84 s    FAIL, ID            PASS
reset_phase             PASS, 2.16 s    FAIL, ID            PASS
reset_all               PASS, 0.74 s    FAIL, ID            PASS
r1_r2                   PASS, 1.90 s    PASS                PASS
r9_carry255,ghost       PASS, 4.21 s    PASS                PASS
Twelve runs             31.9 s
Seven runs at 12.5 ns   all PASS                            six PASS, registers
                                                            FAIL, passes since
                                                            3dcfed2 (section 5)
======================  ==============  ==================  ===================

With the testbench of commit 3dcfed2 the twelve runs took 33.1 s of CPU
time in the sign-off command's bench check, on a loaded machine (run N3),
registers 1.38 s and reset_all 0.78 s of it.

The same twelve runs took 28.4 s without the restart test, and the restart
test takes 2.6 to 4.6 s of CPU time alone (twelve seeds at 10 and 12.5 ns,
all passing, on a loaded machine). The simulator also passed the restart test on the
patched RTL and failed it on the released RTL with the same line. The
restart test failed, each with its own line, on three broken copies of the
patched RTL: a writer enabled during the clear (a window accepted in it), a
writer enabled while the restart is pending (a window taken into the
second bank during a stalled stream), and a request kept across a core
reset.

The model's self-test passes its 17 checks, and the restart check fails
when the restart leaves the state alone. On the patched copy every unit
testbench of ``tb/unit/run_unit.sh`` passes for seeds 1 to 3, the lane
test ends ``PASS lanes 12 13 16 20 24`` and the smoke test ``PASS smoke
LANES=12, 1 frames, worst 38742 cycles``. The unit proofs (``make formal``)
ended ``FORMAL PASS 13 of 13 proofs as expected`` on the patched copy, with
the miter's new inputs shared by both copies. The miter does not compare
``restart_clearing``.

5 Open items
============

A probe of the patched RTL found STATUS.clearing high from cycle C, not
C + 1, and a window refused in the first idle cycle after the clear
(C + 259). Both follow from the layout's form of the change (section 6):
the control reads S_RESET in cycle C, and acceptance is held by a register
of its own. The specification and the interface were corrected to follow
the RTL. The restart test cannot see either cycle, because it observes the
core only through the register port.

Host software that wrote ones to bit 3 of CTRL, reserved up to release
3.1, now starts a restart.

The registers test used to expect STATUS = 0 after its random CTRL writes,
and failed at seed 24 and 12.5 ns in the simulator and at seed 103 and
10 ns in Verilator once bit 3 started a clear. The register model now
follows the restart (section 2), and both seeds pass. The record of the
change and of its seed sweep is ``runs/23_bench_restart.rst``. Its
weaknesses are these.

- In the simulator, ``+seed`` sets only the clock phases. The testbench
  seeds the random numbers of the process that draws those phases alone,
  and the simulator gives every other process a sequence from its own seed,
  as the language defines it, so two runs there that differ in ``+seed``
  alone repeat the test's draws. Verilator keeps one sequence for all
  processes, which ``+seed`` sets. The
  sweep passes each seed to the simulator as well; the testbench is left
  as it is, since seeding every process would change the draws of every
  run at its committed seed.
- The model times a restart only while no sample has reached the core since
  its reset, that is in the registers test before its frames. Everywhere
  else it stays open until a STATUS read shows neither bit, with no upper
  bound in time beyond the 200 reads of each poll.
- Bit 4 is required set only for a second restart inside a clear, because
  at idle it is high for one cycle. A restart write while the flag is set,
  or in the cycle that starts a clear, is not reached in the registers test.
- The window check of the sample source never fires in the present tests,
  since every window that they send during a restart expects no stream,
  and it takes the sample crossing as at most 64 core cycles, a bound of
  the testbench's, not of the specification.
- reset_all cannot tell through the register port whether its resets fell
  while a restart was pending or inside its clear. The sweep counts both
  with a module bound into the testbench for its runs only
  (``eco/restart_cover.sv``), which reads the RTL's ``restart_pending`` and
  ``restart_clearing``.

The bench observes the write cycle W only between the request and
``reg_ack``, so it checks the clear's length against bounds of 450 and 320
core cycles, not cycle by cycle. A restart write in the cycle that starts a
clear is covered by the register unit testbench alone.

6 Layout
========

Since release 3.3 the patched copy is synthesized and laid out by the same
stages as the design without the patch, into ``build/eco2/flow``. The top
Makefile's targets ``eco2``, ``eco2-layout``, ``eco2-equivalence``,
``eco2-handoff`` and ``eco2-checks`` build and judge it, and ``make
signoff`` runs the sign-off command on both layouts side by side with
``signoff/orris_ce_eco2.toml`` for the copy.

Release 3.2 made the change in metal alone on release 3.1's routed layout,
as the Orris-CE specification, section 14.7, gives it. Its files stay in
the tree, outside the build and CI, and run at commit b1652e1, whose ``make
signoff`` builds release 3.1 and the metal change and judges both. They are
listed below.

==================================  ==================================================
File                                Content
==================================  ==================================================
``eco2_patch.txt``                  the change as a difference at named nets of release
                                    3.1's netlist: 20 gates and two flip-flops
``scripts/eco/eco2_map.py``         maps the gates onto spares in reach, adds repeaters
``flow/eco2.tcl``                   rewires the spares, picks the flip-flops' clock
                                    leaves, unroutes the changed nets
``flow/eco2_settings.tcl``          the metal change's settings
``flow/eco2_route.tcl``             routes them with every other net held
``scripts/eco/splice_routes.py``    splices their wiring into the patched DEF
``flow/eco2_finish.tcl``            checks and saves the layout, writes its netlist
``scripts/eco/draw_eco2.tcl``       the change's pictures
``scripts/eco/mask_diff.py``        the GDS layers that the change altered
``scripts/eco/changed_logic.py``    the end points that the patched RTL changes
==================================  ==================================================

At that commit ``signoff/orris_ce_eco2.toml`` holds the frozen table and
the metal change's goals, and the runs are recorded in
``runs/21_eco2.rst`` and ``runs/22_release_3_2.rst``.
