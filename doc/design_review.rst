=======================
Orris-CE design review
=======================

1 Result
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that was worked
through the plan and shown to fail, with its severity, the fix that the
plan took and the test or run in this repository that covers it. Rows R1
to R10 come from the first review. Rows S1 to S5 come from a second review
of the plan, in which the cases were found by reading alone and each was
then run against the design as it stands. Rows C1 to C14 come from a review
of the power revision's clock structure (release 2.0), by a reviewer who had
only the requirements and the changed sections of the specification
(sections 5, 9.1 and 11.3). Rows G1 to G5 come from the review of the
100 MHz grade's plan, before its work began, against the requirements and
release 2.0's records. Rows D1 to D12 come from a review of the 100 MHz
grade's changes (sections 6, 9 and 11 of the specification, the RTL and
the constraints) by a reviewer who had only the requirements and those
sections. Rows B1 to B5 come from the review of release 3.1's plan for
spare cells, the 10 ns planned size and the port-0 read gates, against the
requirements and release 3.0's specification, flow scripts, own checks and
run records. Rows T1 to T4 come from the review of release 3.2's plan for
the tracking restart as a metal-only change (ECO 2), against the
requirements, release 3.1's RTL and its run records.

Bench runs are named after their plusargs (``test=workload`` and so on) and
are listed in the design description (``design.json``). Own scripts are
named by their path or make target.

2 Findings
==========

The findings of both reviews are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - PN420 delays 0 and 255 have the same chip window, so one path at
       delay 0 is selected twice and split into two half gains.
     - high
     - Delay 255 is never a candidate in PN420 and tap 255 is streamed as
       zero (specification section 3.6 and 3.10).
     - Bench ``test=r1_r2`` (case r1): tap 0 equals the model's full gain
       and tap 255 is zero.
   * - R2
     - A winner that is also carried appears twice in the merged support,
       and empty slots at delay 0 share the main path.
     - high
     - Winners already carried are not added again, each slot has a valid
       flag, an invalid slot has a zero row and column with a unit
       diagonal and a zero right-hand side.
     - Bench ``test=r1_r2`` (case r2, K = 1 at iteration caps 1 and 6);
       ``model/selftest.py`` (duplicate and empty slots);
       ``tests/unit/run_datapath.sh`` (merged slots against the model).
   * - R3
     - ``u_gain`` and ``u_prior`` are not cleared by reset, so the first
       frame starts from random priors and gains.
     - high
     - After core reset the sequencer writes zero to all 256 words of
       both memories before it starts the first frame.
     - Bench ``test=reset_core`` and ``test=reset_all`` (first frame after
       reset equals the model started from zero); sign-off ``gatesim``
       (random and all-ones starts); own four-state check
       (``make four-state``).
   * - R4
     - A forced header mode latched at frame start disagrees with the
       mode that capture used at ``smp_hdr``.
     - high
     - Capture fixes each window's mode at ``smp_hdr`` and sends it with
       the window-start marker; the core takes L, chips and seed from it.
     - Bench ``test=modes`` (mode changes, a forced mode against the
       opposite ``smp_mode``, a mode write inside a guard).
   * - R5
     - A remote reset applied directly cuts a crossing in the middle of
       a cycle of the other clock.
     - high
     - Each remote reset enters through a two-flop synchronizer on the
       local clock; the consumer flushes a partial window or a pending
       request; minimum lengths of three periods of the slowest clock.
     - Bench ``test=reset_core``, ``test=reset_smp``, ``test=reset_reg``,
       ``test=reset_phase`` and ``test=reset_all``; sign-off
       ``crossings``.
   * - R6
     - The 12-lane budget was added up wrongly (38,700 cycles, not
       34,900).
     - high
     - Budget corrected; 12 lanes only below 39,000 measured cycles,
       otherwise 13 is the floor.
     - Bench ``test=workload`` (``FIGURE estimate_cycles``);
       ``tests/unit/run_smoke.sh`` at the lane counts considered.
   * - R7
     - A conjugate-gradient step did not fit its cycle budget.
     - medium
     - Radix-4 divider, pᴴq accumulated during the product, q in
       registers, x update deferred into the next product.
     - Bench ``test=workload`` cycle figure; per-step cycle counts in the
       trial run record.
   * - R8
     - With LANES other than 16 the last group holds delays of 256 and up,
       whose score address wraps onto delays 0 to 7.
     - medium
     - A lane whose delay is 256 or more is neither written nor offered.
     - ``tests/lanes/run_lanes.sh`` at 12, 13, 16, 20 and 24 lanes.
   * - R9
     - A 16-bit tracked gain stops following x once the step rounds to
       zero.
     - medium
     - Eight more fractional bits in ``u_prior``, rounding, and λ clamped
       to at most 1 − 2⁻⁸.
     - Bench ``test=r9_carry255`` (case r9, λ at its maximum and a new echo).
   * - R10
     - The SRAM port-1 address pins lie on the port-0 edge, and the read
       data pins drive only about 28 fF.
     - note
     - Only read data, clock and select use the edge channel; read
       registers are placed within about 150 µm of their pins.
     - ``make check-floorplan`` (macro orientation, halos, channels);
       placed timing of the SRAM read paths in the trial run record.
   * - S1
     - A delay 255 carried from a PN945 frame into a PN420 frame has the
       same column as delay 0 and halves tap 0 in every later frame.
     - high
     - In PN420 delay 255 is removed from the carried support when the
       priors are read, and its flag is stored as 0.
     - Bench ``test=r9_carry255`` (case carry255).
   * - S2
     - After a reset of one domain alone, capture and the core disagree on
       the forced header mode until the host writes it again.
     - high
     - After either domain's reset the core sends the mode setting again,
       and capture ignores ``smp_hdr`` until it has received it.
     - Bench ``test=reset_core`` (PN945 forced, a PN420 header soon after
       the release) and ``test=reset_smp`` (a forced mode opposite to
       ``smp_mode`` across a sample reset).
   * - S3
     - A core reset during a register access leaves ``reg_req`` high with
       no acknowledge, and the port hangs.
     - high
     - Only the crossing's state is cleared; a request still high after
       the core reset has ended on both sides is issued again and
       acknowledged.
     - Bench ``test=reset_core``, whose request is held across core resets
       of four phases and lengths, with ``reg_ack`` required low from the
       third ``reg_clk`` edge and the write read back; the register unit's
       testbench (``tb/unit/regs_tb.sv``), which sweeps the reset's phase
       and length against a held write.
   * - S4
     - Hold on crossing paths is never checked for the scan capture cycle,
       when all trees run from ``core_clk``.
     - high
     - In shift mode only ``scan_mode`` is held by case analysis and the
       scan enable is left free; the crossing exceptions apply in func
       only, so hold on the former crossings is checked in shift.
     - Sign-off ``slack`` (hold, mode shift, fast corner).
   * - S5
     - A register-domain reset just before the core loads a write corrupts
       the held address or data.
     - high
     - Address, direction and write data are held in register-domain
       flip-flops without reset, loaded only when a request starts.
     - Bench ``test=reset_reg``; ``tb/unit`` register-port test.
   * - C1
     - The gates are tree sinks, so everything behind a gate is clocked later
       by the gate's delay and its subtree. Hold from ungated flip-flops into
       gated ones (scan links included) and into the SRAM inputs can fail at
       ff, and paths out of a gated bank lose setup.
     - medium
     - The tree builder balances every branch behind a gate against the rest
       of the tree, through the gate, to the flip-flops and SRAM clock pins
       behind it (section 9.1). Hold repair then covers what is left.
     - Sign-off slack of release 2.0 at ff in func and shift, and at ss; own
       checks hold-buffers and scan-shift on the final layout; ``make gate-
       timing`` (SRAM inputs at ff).
   * - C2
     - An SRAM chip select that settles after the gate's latch closes at the
       slow corner gives no access, while ``read0`` still opens the read-data
       register, which then loads a stale word.
     - low
     - The budget is the gate's own setup at ss; the enables are timed as
       data into the GATE pins.
     - ``make gate-timing`` at ss (every GATE pin); sign-off slack at ss;
       unit test ``sram_gated`` for selects in consecutive cycles.
   * - C3
     - The estimate leaves the new gates' own power out.
     - low
     - Section 11.3 counts the 17 new gates, about 0.1 mW in all.
     - Sign-off power of release 2.0 against the estimate.
   * - C4
     - Section 5 said the read registers load the macro outputs during shift,
       but under full scan they shift scan data.
     - low
     - Section 5 corrected: in shift they are scan flip-flops, and a held
       word is lost until the next read.
     - Unit test ``sram_gated`` (held words not judged after a scan_en edge);
       own check scan-shift.
   * - C5
     - The saving rests on the typical-only SRAM view and was not marked as
       an estimate.
     - low
     - Section 11.3 marks it as an estimate, with the case of a 10% smaller
       saving (68.1 mW).
     - Sign-off power of release 2.0, whose activity covers the gated clock
       pins.
   * - C6
     - With its clock held low, a macro keeps the last access latched.
       Whether the access then ends by itself is not given by the SRAM views.
     - note
     - Not changed. The behavioral model performs each access once, after the
       falling edge.
     - Not run: no transistor-level simulation of a macro with its clock held
       low.
   * - C7
     - The half-cycle read path now runs between two separately gated clocks.
     - note
     - None needed in the text; the path is timed.
     - ``make gate-timing`` (read registers at ss and ff); sign-off slack;
       min_pulse_width in the sign-off timing.
   * - C8
     - Slew behind the new gates is not given.
     - note
     - The tree is built to the slew limit behind every gate.
     - Own check clock-slew on every clock pin in both modes and three
       corners.
   * - C9
     - The cell list might withdraw the sdlclkp gates.
     - note
     - The cell list keeps sdlclkp_1, _2 and _4.
     - Own check withdrawn (0 withdrawn cells in every netlist).
   * - C10
     - If scan_en is not timed to the SCE pins, a gate may still be open in
       the capture cycle.
     - note
     - Shift mode leaves scan_en free, so its paths to every SCE pin are
       timed.
     - Sign-off slack in shift; own check scan-enable.
   * - C11
     - The 72 mW goal and its workload are not defined in the changed
       sections.
     - note
     - The goal is the sign-off configuration's, at tt on the locked
       testbench's workload run.
     - Sign-off goals of release 2.0.
   * - C12
     - The bank figures are not labelled.
     - note
     - They are each bank's flip-flop power in release 1.2, mostly clock-pin
       internal power.
     - Power record of release 1.2 and of release 2.0.
   * - C13
     - A reset that asserts inside a gate's latch setup window can give a
       runt clock pulse.
     - note
     - As in release 1.2; every macro is written before it is read after a
       core reset, and the sequencer clears u_gain and u_prior (R3).
     - Bench reset runs (zero-delay simulation cannot show metastability).
   * - C14
     - A gate model with a delay could shift data by a cycle in RTL
       simulation.
     - note
     - The gate is the kit's cell model in RTL and netlist alike.
     - Sign-off gatesim (the bench on the synthesized and final netlists);
       unit test ``sram_gated``.
   * - G1
     - Power at 10 ns. The workload plays frames in real time, so only
       what is clocked in every cycle grows with the clock. Release 2.0's
       netlist is about 70 mW at 10 ns, and one register level of ungated
       flip-flops on the named multipliers (about 460 at 6 µW) would take
       it over 72 mW.
     - high
     - A power budget at 10 ns in section 11.4 before any RTL change. No
       pipeline stage was added, because the layout meets 10 ns without
       one, and the ring gates add no flip-flop.
     - Sign-off power on the workload at 10 ns, runs P7 and S13; the
       budget's table in section 11.4.
   * - G2
     - A first record at placement has ideal clocks, and a path at +0.5
       ns there can end near −0.4 ns after the tree.
     - medium
     - The record was taken at the tree stage with propagated clocks,
       before and after its repair, with recovery and removal.
     - ``make endpoint-record``, runs F12, F13 and F17 in the record of
       timing at 10 ns.
   * - G3
     - The margin at 12 lanes is 255 cycles under the 39,000 rule, so one
       more cycle in a division costs about 350 cycles over that rule.
     - medium
     - Each change costed in cycles before the RTL; none adds a cycle, so
       12 lanes stay.
     - Bench ``test=workload`` at 10 ns (38,746 cycles) and the extra
       bench's workload at 12.5 ns (38,745 cycles).
   * - G4
     - An extra bench counts for coverage and mutants but not at a
       release, and twelve runs repeated at 12.5 ns would double the
       bench time.
     - medium
     - Only the workload, the register run and the five reset runs are
       repeated at 12.5 ns.
     - Sign-off coverage and mutants with the extra bench (run M2); bench
       and CI times in the release record.
   * - G5
     - The tree baseline of 964 buffers is the working layout F10's, and
       the stream leaves 4.1 ns, not 4.4 ns.
     - low
     - The baseline was measured on release 2.0's final layout, and 4.1
       ns is stated in section 9.1.
     - ``make tree-report`` on run S11's layout, section 1 of the record
       of timing at 10 ns.
   * - D1
     - The SRAM read data has 5.0 ns after the falling edge at 10 ns
       instead of 6.25 ns, and the plan gave it no budget, no target at
       the SRAM clock pins and no named measurement.
     - high
     - Section 9.5 gives the read budget, counts the 14 SRAM clock pins
       in the latency and skew targets, marks every read slack as an
       estimate, and names the fallback stage.
     - ``make gate-timing`` at ss and ff on the final layout, every read-
       data load timed; sign-off slack.
   * - D2
     - The clock-path limit had no named measurement at each corner and
       mode.
     - medium
     - Section 9.5 names the own clock-slew check, which reads every tree
       pin at ss, tt and ff in both modes and fails where one is over.
     - ``make own-checks-clock-slew`` in ``make signoff``; its self-test
       fails on a 1 ps limit and on an SDC without a limit.
   * - D3
     - If sign-off's 150 ps at tt covered every clock pin, a pin at 0.40
       ns at ss (about 0.27 ns at tt) would fail it.
     - medium
     - Sign-off's 150 ps holds the register clock pins, which the builder
       keeps at 0.19 ns at ss. Section 9.5 says so.
     - Sign-off clocks check (clock-pin slew at tt).
   * - D4
     - The power at 10 ns was a scaled estimate with 1.1 mW of headroom,
       and the new gates put the ring's distribution above the gates.
     - medium
     - Power measured at 10 ns on each candidate layout. The budget is
       marked as an estimate.
     - Sign-off power with its goal of 72 mW, runs P7 and S13.
   * - D5
     - A port path gets no credit for a shared clock path, so 5% of the
       latency comes off the stream's 4.1 ns.
     - low
     - Section 9.5 gives about 3.7 ns after the derate and the spread.
     - Sign-off port budgets (slack, output and input groups) and port
       skew.
   * - D6
     - A chain head on another clock than ``core_clk`` would be timed
       from ``scan_in`` between unrelated clocks in ``func``.
     - low
     - The stitch puts the other domains in the middle of the last chain,
       so every head and tail is a ``core_clk`` flip-flop.
     - ``flow/scan_stitch.tcl`` (its chain list, ``scan_chains.txt``);
       sign-off slack in ``func``.
   * - D7
     - The exception counts of section 9.4 describe release 2.0's
       constraints.
     - low
     - The counts are said to be release 2.0's, and the release record
       gives the command's count of excepted endpoints at 10 ns.
     - Sign-off exceptions and record (figure ``excepted_endpoints``).
   * - D8
     - Section 6 gave frame lengths at 80 MHz only.
     - low
     - Section 6.2 gives 55,500 and 62,500 cycles at 10 ns.
     - Specification, section 6.2.
   * - D9
     - 254 cycles allow six or seven extra pipeline cycles, not six.
     - note
     - Corrected in section 6.2.
     - Specification, section 6.2.
   * - D10
     - A skew target of 0.45 ns lets release 2.0's 0.44 ns grow.
     - note
     - The target is 0.44 ns.
     - ``make tree-report`` on the final layout.
   * - D11
     - With ``scan_en`` high the removed hold arms act in the RTL, so a
       proof that frees ``scan_en`` would see the banks load.
     - note
     - Section 11.3 says so. The project's proofs hold ``scan_en`` at 0,
       as sign-off's equivalence does.
     - ``make formal``; sign-off equiv (compared with ``scan_en`` = 0).
   * - D12
     - The 8.8 ns left for data is a derated figure.
     - note
     - Section 9.5 gives about 8.4 ns of underated delay.
     - Specification, section 9.5.
   * - B1
     - A spare flip-flop with a tied clock is an unclocked register, which
       the flow's constraint check rejects. A plain flip-flop loses full
       scan once a metal-only change uses it, and a scan flip-flop off the
       chains fails the scan-enable, scan-shift and chain checks.
     - high
     - The spare flip-flop is an sdfrtp clocked from the core tree, with
       SCE on ``scan_en`` and RESET_B on the synchronized core reset, only
       D tied, placed before the scan stitch (section 14.1).
     - CI constraint check (``make ci-flow``, no unclocked register); own
       checks scan-enable and scan-shift with the spares on the chains;
       sign-off power at 10 ns (run S14).
   * - B2
     - ECO 1 added 67 buffers among its 123 cells, and its first layout
       failed slew from one nor2b driving a long wire. A group with one
       buffer would leave such a change far short.
     - medium
     - Each group holds seven buffers and inverters beside seven gates,
       with drives up to 4 (section 14.1), and the specification works
       ECO 1's change through the groups within reach (section 14.4).
     - ``make spare-eco1`` on the final layout; own check spares (count,
       mix, reach), which fails on a layout with one group taken out.
   * - B3
     - A metal-only change can add no diode, and met4 is the top signal
       layer, so a long new wire has no antenna remedy.
     - medium
     - Two diodes in every group, dont_touch, and an SRAM input buffer in
       the groups along each macro's long edges.
     - Own check spares (mix and macro edges). The antenna check of the
       next metal-only change is not run yet.
   * - B4
     - Setting the planned size from the 10 ns units makes the cell-count
       check compare the design with itself.
     - medium
     - Answered: the planned size is an estimate corrected by measurement,
       unit by unit, with LANES at its minimum and no unit padded or cut.
       Both grades' tables are kept (section 2.2), and the spares are
       counted apart.
     - Run Z1 (record of the spare cells, section 2); own check cell-count
       on the release layout.
   * - B5
     - ``u_gram`` and ``u_vec`` share the wrappers with the five memories
       whose port-0 read gates drive no load, and the solver reads port 0
       of both.
     - low
     - ``PORT0_READ`` leaves out the port-0 read for the five memories
       only (section 5).
     - Unit tests ``sram`` and ``sram_gated`` in both settings; the
       top-level testbench; equivalence of the placed netlist in CI.
   * - T1
     - Copying the changed cones from the patched synthesis, as ECO 1 did,
       changes about 45 end points behind the window acceptance and the read
       multiplexer's bits, about a hundred gates where a group holds seven.
       No cell can be removed, so the old cones would stay without a load.
     - high
     - The change is a difference at named nets of release 3.1's netlist
       (``eco/eco2_patch.txt``, specification section 14.7), so every old
       net keeps its loads: 20 gates, four repeaters and two flip-flops,
       counted by kind against the groups within reach before the layout.
     - ``make eco2-changed`` (52 changed and 6 new end points, 817 cells in
       their cones); ``build/eco2/map/mapping.rpt``; sign-off equiv on the
       ECO's layout; ``make eco2-equivalence``; own check unloaded on the
       ECO's layout.
   * - T2
     - Release 3.1's window writer has no clearing term in its enable, so a
       gate on the pending flag alone accepts a window whose first sample
       falls in the restart's clear.
     - medium
     - The writer's enable itself is gated from the write to the first idle
       cycle after the clear, by the flag and by a register that holds
       acceptance through the clear (specification section 8.4 of the
       patched copy), so neither accept nor drop counts.
     - Bench ``test=restart`` (a window's first sample inside the clear,
       DROPPED unchanged), which also fails on a copy with the writer
       enabled during the clear (``eco/README.rst``).
   * - T3
     - A leaf chosen by load, slew and added skew alone can be a gated leaf,
       which leaves the flag unclocked when the clear starts, and no hold
       buffer can be added.
     - medium
     - Only leaves of the free-running core tree qualify, every cell up to
       ``core_clk`` a clock buffer, ranked by the reused flip-flop's own
       setup and hold, scan links included, in both modes at ss and ff
       (``flow/eco2.tcl``).
     - Sign-off slack of the ECO's layout in both modes at ss and ff; own
       check scan-shift on the ECO's layout; bench ``test=restart``.
   * - T4
     - The branch buffer of the spare clock above the reused flip-flop may
       drive it alone, and cutting its clock leaves it without a load.
     - medium
     - In each of the six groups within reach of the change, the spare
       branch buffer above the flip-flop drives it alone, so the two freed
       buffers are listed
       with their reason beside the used spares, and the unloaded check
       sets them aside.
     - Own checks spares and unloaded on the ECO's layout with its list;
       self-test cases spares-eco-unlisted, spares-eco-tied,
       spares-eco-wrong, unloaded-eco-unfreed and unloaded-eco-stale.
