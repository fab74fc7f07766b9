=======================================
Run 07: mutant survivors and bench time
=======================================

1 Runs
======

Runs P1 to P4 are partial sign-off runs on the RTL of run S2. The RTL was
not changed. P1 and P2 judged the testbench of commit 7ca5bb3, and P3 and
P4 the final one of commit 5c25e64, which adds one reset point and the
spread samples of reset_smp. The runs are listed below.

====  =======  ================================================================  ========
Run   Commit   Command                                                           Time
====  =======  ================================================================  ========
P1    7ca5bb3  ``signoff run signoff/orris_ce.toml --only mutants -j 3``         816 s
P2    7ca5bb3  ``signoff run signoff/orris_ce.toml --only bench,coverage -j 4``  139 s
P3    5c25e64  ``signoff run signoff/orris_ce.toml --only mutants -j 3``         860 s
P4    5c25e64  ``signoff run signoff/orris_ce.toml --only bench,coverage -j 3``  169 s
====  =======  ================================================================  ========

Between the two, each survivor was judged against the testbench in a
scratch build under ``build/sim``, made as the command's own bench build
(its ``mutants/bench0/build.log.cmd`` and ``compile.log.cmd`` lines) from
the command's mutated netlist, and run with ``+signoff_mutant=N`` from a
zero start and from all ones, as the command runs a survivor. The 41
mutants that S2 had caught were run the same way, and all were still
caught before P1 was started.

2 Mutants
=========

The verdicts of the two pools are compared below.

========  ==========  ==========  ==========  =======
Pool      S2          P1          P3          Bar
========  ==========  ==========  ==========  =======
all       25 of 30    25 of 30    25 of 30    26
control   16 of 20    17 of 20    17 of 20    14
========  ==========  ==========  ==========  =======

P3 gave every mutant the verdict of P1. The report's lines of run P3
follow.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 860 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
     pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
   111,control,caught,"test=pn420,seed=2,...","rtl/ce_cg_divider.v:63: u_cg_solver.u_divider.running
     inverted as the condition of 'end else if (running) begin', in the logic of u_cg_solver.u_divider.feed"

Control mutant 111 keeps the divider's dividend tail still while the
divider runs, so bits 3:2 of the numerator are shifted in ten times in
place of bits 3:0 and zeros. The quotient then changes only for divisors
below about 2^18, and a solved gain only for divisors of a few hundred,
which occur in the last solver steps of a window whose residual has almost
gone. The new case ``silent`` (a PN420
window of five paths of about one LSB under 0.3 LSB of noise, LAMBDA 0) has
divisors down to 462, and its generator asserts that such a divider changes
the stream. The pn420 run plays it after fullscale and fails under mutant
111 from tap 5 on (the model gives 20 changed words of 256). A search of
the model found a changed stream in about one such window of 400, so the
case keeps its fixed seed, and the generator stops if a model change takes
the effect away.

3 Survivors of the all pool
===========================

The five survivors change no port in any cycle of a functional run. The
command ran each of them against all twelve runs of the bench, and none of
the runs exposed it. The tests aimed at each survivor, and what settled
it, are listed below.

======  ====================================  ==================================================  =================
Number  Mutant                                Tests tried, none exposing it                       Settled by
======  ====================================  ==================================================  =================
4       ``lfsr_delay`` never reset            core reset of 120 ns during the tap seeding, with   proof ``delay``
                                              ``lfsr_delay`` at 153 or 193
8       ``u_vec_gate`` SCE stuck at 1         samples every 2 to 6 ``smp_clk`` cycles in the      proof ``vecsce``
                                              modes and reset_smp runs
24      Q write window past cycle 298         the existing full-support runs at the iteration     proof ``cnt298``
                                              cap (workload, merged support of 32 slots)
27      ``entry_valid`` never reset           core resets of 120 ns among the first iteration's   proof ``novalid``
                                              offers and during the pruner's ranking, each
                                              with all 16 entries valid
29      ``last_3`` never reset                core reset of 120 ns in the cycle with ``last_3``   proof ``last3``
                                              high, tried at two offsets
======  ====================================  ==================================================  =================

Each reset in the table is a core reset of the specification's minimum
length, asserted at a fixed number of core cycles after the guard's last
sample (3,000, 5,720, 5,748, 5,924 and 5,925 in a PN420 window at two
iterations),
followed by a read of LAMBDA in the first cycle after the release and by a
frame checked against the model from zero state (``reset_core`` run). A
scratch probe showed that the registers held the values above when the
reset fell. The frame starts one cycle earlier or later with the phase of
the sample crossing, so the last point is tried twice.

A lost reset cannot act here, because in functional mode ``ce_reset_sync``
releases the core reset only at the second rising edge after the pin rises,
so the internal reset spans at least one rising edge of ``core_clk``
whatever the pulse on the pin. At that edge the mutated flop loads its input, whose source is in
reset:

- 29: ``last_3 <= last_2`` (``rtl/ce_residual.v``, line 291), and
  ``last_2`` is 0 in reset, so ``last_3`` is 0 from the first edge in
  reset.
- 4: ``lfsr_delay <= seeding ? seed_delay : 8'd0`` (line 83), and
  ``seeding`` is 0 in reset. Before that edge the only reader, the chip
  store's ``seed_coarse`` and ``seed_fine`` (``rtl/ce_chip_store.v``, lines
  210 to 214), is on a clock gate enabled by ``lfsr_req | seed_req_d``,
  both 0 in reset.
- 27: ``entry_valid`` keeps a stale value through the reset, since its
  clear and insert inputs are 0 there. Its readers are the merge
  (``pick_ok`` in ``rtl/ce_selector.v``, line 242, read only while
  ``merging``) and the pruner's ranking, and both come after the
  ``iter_start`` of the first iteration, which clears the list
  (``top_clear``, line 199). The correlator's first offer also follows
  that clear.

The two survivors of ``ce_residual`` are proved by the project's own
miter (``tests/formal/run_formal.sh``): the unit with the chip store and the
reset synchronizer, the original against a copy without the reset, every
input free in every cycle (the reset pin and the clock included), from a
zero start. A copy with ``last_3`` stuck at 0 is found different, which
shows that the method can fail. The script prints the lines below and takes
45 s. Mutants 8, 24 and 27 are proved in section 6, each under a stated
rule on its inputs.

.. code-block:: text

     last3: equal, as expected
     delay: equal, as expected
     stuck3: different, as expected
   FORMAL PASS 3 of 3 proofs as expected

Mutant 8 lets the chip vector register load on every edge, but its input
is read only at an edge with ``vec_step`` high. ``vec_step`` is the
correlator's ``in_valid`` (``rtl/ce_correlator.v``, lines 152 and 177),
which comes from the continuous reads of a group or from the residual
stream, so it never has a gap inside a group. Between groups ``in_n`` is 0,
so ``vec_first`` reloads the vector from ``span`` before the group's first
sample. Gaps at the sample port end at the FIFO and never reach the
correlator. A scratch probe of all twelve runs found no cycle with
``in_valid`` low and ``in_n`` above 0.

Mutant 24 keeps the Q write window open past cycle 298 of a step, but its
next write cycles are 322 to 329, while a step ends at cycle 301 or 303.
The step ends when the pq count is full (``step_end``, line 567 of
``rtl/ce_cg_solver.v``). Every state of the solver has a fixed length and
the divider takes ten cycles whatever its operands, so the step end does
not depend on the data, the support or the iteration cap. The probe saw
all 624 step ends of the twelve runs at cycle 301 or 303.

The all pool therefore stays at 25 of 30 unless the command proves these
mutants equivalent itself, since the project's own proofs do not enter its
count. Its own proof (``mutants/proofs``) runs on the
whole flat design and times out after 20 s. The row in
``signoff/pending`` stands, with the reasons given here.

4 Bench time
============

The runs were shortened without dropping a run or a check. Frames whose
run does not measure the frame period now end at their guard, and the last
frame of every such run too. The reset runs take the pn420 frames at two
iterations (case ``resets``), and modes, r1, r9, carry255 and skip run two
iterations, since none of their checks depends on the count. Case r2 keeps
the iteration caps 1 and 6 with two frames at each. Case backpressure has
bodies of 1,200 samples at two iterations. The workload and pn420 cases and
their timing are unchanged, and so are ``bench_estimate_cycles`` (38,745)
and ``bench_pn420_cycles`` (28,734). The command's bench build takes no
options from the project, so only the runs themselves were changed.

The CPU seconds of each run are compared below. S2 and P4 are the
command's figures (``cpu`` in each ``bench/run.*.log``) under the load of
the other jobs on the machine. The quiet columns come from one run at a
time, on the same machine at a load under 1, with the command's bench
build of commits 8d1a04b and 5c25e64. Each ``design.json`` plusargs entry
was run as the command's ``bench/run.*.log.cmd`` lines give it
(``obj/bench +verilator+seed+1 ARGS +period_ns=12.5`` from the top of the
tree), and the ``cpu`` line that the simulator prints was read.

===========  =======  =======  ============  ============
Run          S2       P4       Quiet before  Quiet after
===========  =======  =======  ============  ============
workload     3.33     3.08     3.11          2.64
pn420        4.02     3.97     3.33          2.18
modes        4.78     1.68     3.63          0.92
registers    3.12     1.27     2.26          0.77
counters     4.87     2.32     4.62          1.44
reset_core   2.54     3.09     2.21          1.65
reset_smp    2.22     0.98     1.47          0.69
reset_reg    1.01     0.45     0.97          0.38
reset_phase  2.10     1.58     2.49          1.20
reset_all    1.16     0.90     1.14          0.39
r1_r2        2.98     2.85     3.70          1.85
r9_carry255  6.19     2.92     4.13          2.42
Total        38.31    25.08    33.05         16.53
===========  =======  =======  ============  ============

Two earlier pairs at a load of about 3 gave 27.30 s and 32.70 s before,
and 20.83 s and 19.83 s after (the latter two without the reset point at
3,000). The command's ``rtl_simulation_s`` fell from 38.3 s in S2 to
22.3 s in P2 and 25.1 s in P4, under load, against its limit of 40 s, and
``design.json`` now declares 25 s. The pn420 and reset_core runs take a
larger share than before, because they now hold the near-silent case and
the resets inside an estimate.

5 Coverage
==========

Runs P2 and P4 passed with lines at 98.41% (1,484 of 1,508) and branches at
97.86% (687 of 702), against 98.54% and 98.01% in S2. The one branch lost is the
negative clamp of the solver's gain update (``rtl/ce_cg_solver.v``, line
347), which the model reaches in no case of either testbench, so it was
hit by a window that no case holds.

6 Unit proofs of survivors 8, 24 and 27
=======================================

The three survivors are proved by miters of one unit, the original against
a copy with the mutation of the command's list (``mutants.csv``), in the
method of the residual proofs: a zero start, the reset synchronizer in
front, and every input free in every cycle, the clock and the reset pin
included. Where the unit's driver never produces some input sequence, the
miter holds that input at 0 there, and the rule is stated below. Each proof
has a broken copy that must be found different. The proofs are listed
below.

=========  ========  ==========  ===============================================  =========
Survivor   Proof     Unit        Input rule                                       Result
=========  ========  ==========  ===============================================  =========
24         cnt298    solver      none                                             equal
8          vecsce    chip store  a step with ``vec_first`` low follows a step     equal
27         novalid   top-K list  no insert from a core reset to the first clear   equal
=========  ========  ==========  ===============================================  =========

Survivor 24 removes ``cnt < 9'd298`` from ``q_write``. The write registers
of the vector port are the only readers of ``q_write``, and the data that
they take beside it are ``q_word`` and ``x_new``. The miter cuts both
copies at these two signals and feeds them the same free values, after a
Yosys check that ``q_write`` is not in their input cone. The datapath then
drops out, and every output port is compared in every cycle. What remains
is the control: the state, ``cnt``, the phase, the pq count and the
divider's counter, 51 registers after ``dprove``'s reductions. ``dprove``
left it open after 60 s (its ``pdr`` reached frame 235), and BDD
reachability proved it in 3,505 iterations and 13 s. The extra window is
therefore never open in a step, whatever the inputs, which confirms the
argument of section 3 without resting on the probe's twelve runs. A copy whose
window ends at 297 (``cnt297``) is found different.

Survivor 8 lets the chip vector load on every edge. The miter compares
``chip_vec`` on the edge after each step, when the correlator's
``sample_valid`` loads its broadcast registers, and the other outputs in
every cycle. The rule comes from the correlator's RTL, where ``in_valid`` is
the continuous reads of a group or the residual stream, so a sample with
``in_n`` above 0 always follows a sample on the previous edge. Without the
rule the miter is found different (``vecgap``), so the rule is needed, and
a gate stuck open on the chip register (``chipsce``) is found different as
well.

Survivor 27 was first tried on the whole selector, with offers, merge
starts and ranking inserts held at 0 until the first clear. Signal
correspondence merged few registers (2,898 to 2,729), because the valid
flags of the two copies agree only after the clear. ``dprove`` (60 s),
``pdr`` on the full and the reduced miter (600 s each, frames 55 and 16)
and BDD reachability on the reduced miter of 1,574 registers (no result in
6 minutes) left it undecided. The proof was then taken on ``ce_topk``, with
the mutant's ``entry_valid`` starting from any value. It compares
``list_valid`` and the tag of every valid entry once the list has been
cleared, which is what the merge (``pick_ok``) and the pruner
(``read_ok``) read. The rule holds because the sequencer issues
``iter_start`` in ``S_ITER``, together with the correlator's start, before
any offer, merge or ranking. ``pdr`` proved it in 209 s. A copy whose flags
are never cleared (``noclear``) is found different.

The lines of ``sh tests/formal/run_formal.sh`` follow. It took 9 min 17 s,
with at most four proofs side by side, and the solver miters take about
two minutes each to build in Yosys.

.. code-block:: text

     last3: equal, as expected
     delay: equal, as expected
     stuck3: different, as expected
     cnt298: equal, as expected
     cnt297: different, as expected
     vecsce: equal, as expected
     chipsce: different, as expected
     vecgap: different, as expected
     novalid: equal, as expected
     noclear: different, as expected
   FORMAL PASS 10 of 10 proofs as expected

7 Not checked
=============

- The all pool still fails at 25 of 30. Mutants 8, 24 and 27 are proved
  by the project's miters (section 6), which the command does not count.
- The input rules of proofs ``vecsce`` and ``novalid`` rest on the
  correlator's and the sequencer's RTL as read, not on a proof of those
  units.
- Survivor 27 is proved on ``ce_topk``. That the merge and the pruner read
  an entry only with its flag is read from the selector's and the pruner's
  RTL, and the miter of the whole selector stayed undecided.
- The proofs model the clocks as logic (``clk2fflogic``), in which a
  register with an asynchronous reset can load on the edge that releases
  it. Both copies are modelled alike, but that edge is not timed as the
  hardware times it.
- gatesim was not run on the shortened bench, because this worktree has no
  synthesized or routed netlist. Its runs are shorter than before, so its
  time-outs are further off, but the runs were not judged on the netlists.
- The reset points are counted from the guard's last sample and hold for the
  PN420 schedule at two iterations with 12 lanes. Another lane count moves
  them, and the reset_core run would then reset elsewhere in the estimate
  without failing.
- The near-silent case exposes mutant 111 through one seed. Another lane
  count can lose the effect, and the generator then stops with an
  assertion.
- The CPU figures vary by about a third with the machine's load, and the
  bench's declared 25 s is the loaded figure of P4.
