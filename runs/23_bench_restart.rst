==========================================================
ECO 2's testbench and the restart in random traffic
==========================================================

Runs W1 and W2 (seed sweeps), B1 and B2 (broken copies) and N3 (sign-off
design, bench and mutants of the patched copy).

1 Cause
=======

Since ECO 2, a CTRL write with bit 3 set starts the tracking restart
(specification section 8.4 of the patched copy). The registers test wrote
random data to CTRL in its random accesses and then expected STATUS to
read 0, so a STATUS read inside the clear that such a write started failed.
The random host of reset_all also writes random CTRL data. Its own reads
are not checked, and the core reset clears the flag, but nothing showed
whether the checks after the resets hold when a reset falls while a
restart is pending or inside its clear.

Before the change, in the patched copy of commit e991e2c, the two seeds
named by the open item failed with these lines. The simulator ran at its
default seed, as when the item was found.

.. code-block:: text

   simulator, +seed=24, 12.5 ns
   ERROR: .../tb/tb_orris_ce.sv:103: random access: register 08 reads 00000002, expected 00000000
   BENCH FAIL (1 errors)
   Verilator, +seed=103, 10 ns
   %Error: tb_orris_ce.sv:103: Assertion failed in tb_orris_ce.fail: random access: register 08 reads 00000002, expected 00000000
   BENCH FAIL (1 errors)

Run W1 (``make eco2-sweep`` on that testbench, commit c9ad597) found the
miss at about one seed in four. reset_all passed every seed, its resets
falling while a restart was pending in 217 to 218 runs and inside a
restart's clear in 18 to 23.

A first try of the sweep in the simulator repeated one draw at every seed:
it failed registers at every seed at 12.5 ns and passed it at every seed at
10 ns. The testbench seeds only the process that draws the clock phases,
and in the simulator every other process takes its numbers from the
simulator's own seed, so ``+seed`` reached the clock phases alone. The
sweep now passes each seed to the simulator too (commit 828b89c). Verilator
keeps one sequence for all processes, which ``+seed`` sets.

2 Change
========

The patched testbench's register model now follows the restart (commit
3dcfed2; ``eco/README.rst``, section 2). It places every access between
the core cycles of its request and its ``reg_ack``, times a restart at idle
from those bounds, and checks STATUS bits 1 and 4 against it in
``check_all`` and in the random reads, taking either value only where an
edge may fall inside the read's span. Bit 3 stays random in the random
accesses and in the random host. The registers test adds two restarts at
idle, whose STATUS reads must be placed with certainty (0x0000_0002, then
0x0000_0012 with the second write inside the first clear), and reset_all
may end its random traffic with a restart written while the samples flow,
the resets falling inside its clear or up to 4,000 core cycles later. The
RTL, the cases, the model and the documents of the patched copy are
unchanged, and so are release 3.1's ``tb/`` and ``tests/cases/``. The miss
was listed in ``eco/README.rst`` alone, where it is replaced by the
weaknesses of the new model; ``signoff/pending`` held no row for it and is
unchanged.

3 Results
=========

After the change the same two runs pass.

.. code-block:: text

   simulator, +seed=24, 12.5 ns (default simulator seed)
   registers: 3 frames streamed, 0 errors, 1059761040
   BENCH PASS
   Verilator, +seed=103, 10 ns
   registers: 3 frames streamed, 0 errors, 930250920
   BENCH PASS

Run W2 (``make eco2-sweep``, commit 3dcfed2, seeds 1 to 200 at 10 and
12.5 ns, four runs at a time) passed every run. The table gives the failed
runs of 200 before and after, and W2's CPU time per group.

==============  =========  ===========  ===========  =========  ============
Test            Period     Simulator    Simulator    Verilator  Verilator
                           W1 failed    W2 failed    W1 failed  W2 failed
==============  =========  ===========  ===========  =========  ============
registers       10 ns      42           0 (946 s)    42         0 (332 s)
registers       12.5 ns    52           0 (956 s)    52         0 (286 s)
reset_all       10 ns      0            0 (658 s)    0          0 (179 s)
reset_all       12.5 ns    0            0 (614 s)    0          0 (149 s)
==============  =========  ===========  ===========  =========  ============

W2 took 452 s of wall time in the simulator and 251 s in Verilator. The
restart cover (``eco/restart_cover.sv``, bound in for the sweep only) read
the RTL's flag and clearing register as each core reset fell. In reset_all
the resets fell while a restart was pending in 239 runs (simulator) and
240 (Verilator) of 400, inside a restart's clear in 46 and 57, and with no
restart in 115 and 103; every one of them passed. Every registers run
cleared for restarts, the two directed ones among them (1,889 and 1,917
clears in all).

The two broken copies of the patched RTL (``make eco2-broken``) were run
in the simulator before the change (B1) and after it (B2).

=========================  =====================  ===================================
Broken copy                B1, old testbench      B2, commit 3dcfed2
=========================  =====================  ===================================
STATUS bit 4 tied to 0     registers passes,      registers fails, restart fails
                           restart fails
restart clears nothing     registers passes,      registers fails, restart fails
                           restart fails
=========================  =====================  ===================================

B2's registers lines are these.

.. code-block:: text

   restart twice at idle: register 08 reads 00000002, expected bit 4 set: the restart written
   between core cycles 14358 and 14378 is pending from between 14359 and 14379 until between
   14562 and 14582, and this read falls between 14394 and 14414 (the register port places an
   access only between its request and reg_ack)
   restart at idle: register 08 reads 00000000, expected bit 1 set: the restart written between
   core cycles 14302 and 14322 clears from between 14303 and 14323 until between 14561 and 14581,
   and this read falls between 14330 and 14350 (...)

The other runs keep their draws. The ten committed 10 ns runs other than
registers and reset_all and the five 12.5 ns runs of ``[[extra_bench]]``
other than those two print the same lines in Verilator with the old and
the new testbench, CPU times apart, and the restart run ends at
2302994400 ps as before (``make eco2-restart``); ``make
eco2-restart-released`` still fails on release 3.1's RTL with the missing
clear.

Run N3 was ``signoff run signoff/orris_ce_eco2.toml --only
design,bench,mutants`` at commit 3dcfed2 with an output folder of its own.
Its lines are given in section 4. The twelve bench runs took 33.1 s of CPU
time on a loaded machine (registers 1.38 s, reset_all 0.78 s).

4 Sign-off lines
================

N3 ended as below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 520 s
   OPEN  mutants      1 of 2 items passed, 1374 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
         note: control: 85.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL orris_ce_eco2 (not signed off): 2 passed; open: mutants; not run: lock, ...

The mutants are release 3.2's 55 with the same verdicts as in run N2: 24
of 30 caught in the whole draw and 17 of 20 in control logic, 3 and 1
proved equal, 1 set aside, and the same survivors 4, 11, 19, 24, 28 and 30
(the pending row of ``signoff/pending``) and 95, 99 and 108 in control
logic. No survivor is caught by the new checks, so the survivor list is
unchanged. Four mutants that the registers run caught first in N2 (12,
22, 97 and 111) are listed as caught by the modes run in N3.

``.ci/run`` in a clean clone of commit 3dcfed2 with an empty HOME ended
``9 passed, 0 failed`` in 22 min 43 s, its first ten minutes beside N3's
mutants. ``ci-eco2-function`` now also runs ``make eco2-broken`` and ten
seeds of the simulator's sweep (``SWEEP PASS simulator: 40 of 40 runs
passed``).

5 Not run
=========

``make signoff`` was not run. The change is confined to three testbench
files of the patch, the patched RTL is the same file for file (the two
copies' ``rtl/`` and ``tests/cases/`` compare equal), and neither the
ECO's synthesis, mapping and layout stages nor the release 3.1 flow read the
testbench, so release 3.2's layout, netlist and figures are those of run
N2. Not run either: the unit testbenches and ``make formal`` (their files
are unchanged), netlist simulations, and a sweep of the other bench runs.
