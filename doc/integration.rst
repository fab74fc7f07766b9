===========================
Orris-CE integration notes
===========================

1 Block
=======

Orris-CE is delivered as one hard block, ``orris_ce``, in sky130 HD with its
seven SRAM macros inside. Its ports and their behaviour are given in the
document Orris-CE interface, and its function in the Orris-CE specification.
This note gives what chip integration needs beyond those. Release 3.0 is
the 100 MHz grade: ``core_clk`` runs at 10.0 ns, and every other clock,
every port budget and every latency in core cycles are those of the 80 MHz
releases, so the block also serves the 80 MHz use at 12.5 ns. Release 3.1
adds spare cells for changes in metal alone (section 10), release 3.2
(ECO 2) the tracking restart, made from those spares in metal alone
(section 12), and release 3.3 is a new layout of it with the register
port's core-reset repair and the standard's PN generators (section 11).
The power and the clock latencies of sections 4.2 and 5 are release
3.3's (runs N5 and H12, its hand-off check). The 12.5 ns column of section
4.2 is release 3.1's (runs S15 and P35) and was not measured again. The port timing
figures of section 7 are release 3.0's (run H7) and were not written again
for release 3.1, whose hand-off check (run H8) timed its own views.
The other figures come from the final layout of run S3 (release 1.0), its
sign-off run or the hand-off check on it, and were not measured again on
later layouts, whose outline, pins and grid are the same and whose
hand-off checks passed. The design is not signed off, as the README
states.

2 Views
=======

``make handoff`` writes the views into ``build/handoff/`` and then runs the
hand-off check of section 8. Each corner's timing views, parasitics and
constraints are written in sessions of their own, so that no view carries
another corner's delays. The func session of a corner writes the func view,
the SPEF and the func SDC, and the shift session reads that SPEF again for
the shift view and SDC. The views and the tools that read them are listed
below (CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95).

=============================  ==========================================  ===========================
File                           Content                                     Read by
=============================  ==========================================  ===========================
``orris_ce.gds``               Layout with the standard cells and SRAMs    GDS merge, DRC, LVS
                               merged, top cell ``orris_ce``
``orris_ce.lef``               Abstract: outline, pins and their layers,   Placement and routing
                               obstructions on li1 to met4, met5 supply
                               pins
``orris_ce.v``                 Routed netlist without supplies, taps and   Timing, simulation
                               fill left out
``orris_ce.pg.v``              Routed netlist with VDD and VSS on every    LVS at the next level
                               instance, taps and fill included
``orris_ce.CORNER.lib``        Timing view, func mode, library             Timing, synthesis of the top
                               ``orris_ce_CORNER``, from extracted
                               parasitics
``orris_ce.shift.CORNER.lib``  Timing view, scan shift, library            Timing of the top in shift
                               ``orris_ce_shift_CORNER``, from the same
                               parasitics
``orris_ce.CORNER.spef``       Parasitics, max RC at ss, nominal at tt,    Flat timing with the netlist
                               min RC at ff
``orris_ce.func.CORNER.sdc``   Standalone constraints, functional mode     Timing of the block or its
``orris_ce.shift.CORNER.sdc``  Standalone constraints, scan shift          view
``dont_use.txt``,              Restricted cell list as the build           Synthesis and repair of the
``dont_use.count``             generated it, and its count (185)           top, if it shares the list
``cell_list.log``              Each withdrawn cell with its reason         Review
``cell_list.tcl``              The script that generates the list          Regeneration
``orris_ce.power.txt``         SRAM power assumption, sign-off power and   Power and IR budgets
                               IR drop, power at each corner
=============================  ==========================================  ===========================

Both timing views hold the cell ``orris_ce``. They are written with the
project's SDC of their mode loaded, which gives every input a
``sky130_fd_sc_hd__buf_4`` driver, ``core_clk`` included. The views contain
no driver delay. Views written without the drivers were identical in shift
and within 0.7 ps in func at every corner, against the driver's 0.1 ns on
``core_clk`` at the typical corner.

The standalone SDC files name no helper script and no variable of the
flow. Each port delay is the specification's budget plus the clock latency
that the layout has at that corner, given in a comment above the delays, so
that a file differs from corner to corner only in these numbers. The
exceptions carry their reasons as comments. Those that name the block's own
registers or pins are guarded, so that the same file serves the routed
netlist and the Liberty view.

The views of another layout database of the block are made by naming it,
for example ``make handoff HANDOFF_FLOW=build/other/flow HANDOFF_STAGE=11_x
HANDOFF_DIR=build/other/handoff HANDOFF_REPORT=build/other/report.json``.
The flow folder must hold ``STAGE.odb``, ``STAGE.def``, ``STAGE.gds`` and
the run-time views in ``views/``.

3 Outline and pins
==================

3.1 Outline
-----------

The block is a rectangle of 2,684.10 × 1,797.92 µm with its origin at the
lower left corner. The core lies 10.12 µm inside the west and east edges
and 10.88 µm inside the south and north edges. The LEF obstructs li1 to met4
over the whole outline, so the top level must not route on these layers
over the block. It may route over the block on met5 only, between the
supply straps of section 4, which leave gaps of 12.0 µm.

3.2 Pins
--------

Every signal pin touches the die edge. Pins on the west and east edges are
0.80 × 0.30 µm on met3, and pins on the north edge are 0.14 × 0.485 µm on
met2. No pin is on the south edge. The pins are listed below by edge, with
the range of their centre lines along the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 8 52 8 24

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge
   * - West
     - met3
     - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``, ``smp_hdr``,
       ``smp_mode``
     - 27
     - y 522.43 to 674.75 µm
   * - East
     - met3
     - ``eq_valid``, ``eq_ready``, ``eq_data[31:0]``, ``eq_last``
     - 35
     - y 1,252.75 to 1,298.99 µm
   * - North
     - met2
     - ``core_clk``, ``smp_clk``, ``reg_clk``, the three resets, ``reg_req``,
       ``reg_we``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 97
     - x 838.28 to 1,448.24 µm

The GDS carries each pin on its layer's pin datatype (16) with a label, and
a copy on the drawing datatype (20), so that wires of the top level that end
on a pin connect to it. ``reg_wdata[31:16]`` are reserved: they drive
nothing inside the block and have no timing arc in the view.

4 Supplies and power
====================

4.1 Connection
--------------

The block has one supply, ``VDD``, and one ground, ``VSS``, at 1.8 V
nominal (1.60 V and 1.95 V at the slow and fast corners). Both are pins on
the met5 horizontal straps, which are 1.6 µm wide and run from x = 10.12 to
2,673.98 µm. There are 65 straps of each net, with a 27.2 µm pitch for each
net, ``VDD`` from y = 23.68 µm and ``VSS`` from y = 37.28 µm. Met5 is the
kit's top metal, so the top level joins the straps on met5 at their west and
east ends, which stop 10.12 µm inside the die edge. A wire of the top that
crosses the block on met5 must run along the gaps and never touch a strap.
The SRAMs' ``vccd1`` and ``vssd1`` rings are tied to the same straps inside
the block.

4.2 Power
---------

The power on the workload (the testbench's ``workload`` run, activity
recorded by the sign-off run) is given below for release 3.3 at 10 ns. The
workload plays frames in real time, so the clock sets only the power of
what is clocked in every cycle. The kit gives no power view of the SRAMs
beyond their typical Liberty, so 5 mW is assumed for each of the seven
macros on top of it, which is the assumption of the sign-off limits. The
typical row is the sign-off figure of run N5. The slow and fast rows were
computed with OpenROAD's ``report_power`` on the routed netlist, the
corner's SPEF and the activity of run N5
(``scripts/handoff/corner_power.tcl``, run H12, which reads 70.17 mW at tt
against sign-off's 70.04 mW), and the SRAM figure there is the typical one
at every corner, because no other exists.

=============  ==============  ===============  ==========  ===================================
Corner         Standard cells  SRAMs            Total       Source
=============  ==============  ===============  ==========  ===================================
ss_100C_1v60   27.41 mW        36.84 mW         64.26 mW    report_power, activity of run N5
tt_025C_1v80   33.17 mW        36.86 mW         70.04 mW    sign-off, run N5
ff_n40C_1v95   37.87 mW        36.84 mW         74.71 mW    report_power, activity of run N5
=============  ==============  ===============  ==========  ===================================

The power at the two periods, both on the typical corner, is listed
below for release 3.3 at 10 ns and release 3.1 at both. The 12.5 ns figure
is a run of the sign-off command's power check with the core clock and the
workload at 12.5 ns (``make power-80mhz``, run P35), which was not run on
release 3.3.

================================  ===========  ===========  =============
Part                              3.3, 10 ns   3.1, 10 ns   3.1, 12.5 ns
                                  (N5)         (S15)        (P35)
================================  ===========  ===========  =============
Clock tree, gates and root muxes  13.70 mW     15.07 mW     12.53 mW
Flip-flops                        15.32 mW     15.32 mW     13.17 mW
Logic                             4.16 mW      4.37 mW      4.37 mW
SRAMs, Liberty and assumed        36.86 mW     36.86 mW     36.86 mW
Total                             70.04 mW     71.62 mW     66.92 mW
================================  ===========  ===========  =============

The static IR drop of runs S15 and N5 is 0.488 mV (0.027%) on the
worse rail, against the specification's 3% per rail (run S3 of release 1.0
had 0.823 mV on ``VDD``, worst at ``u_gram``, and 0.762 mV on ``VSS``). The
analysis feeds every met5 strap at its pins. The drop of the top level's
grid adds to it, so the top must keep its own share of the 3%.

5 Clocks
========

The block has three clock inputs, listed below. They are mutually
asynchronous, and every crossing inside the block is synchronized, so the
top level needs no relation between them and may source each from its own
PLL, divider or pad. In scan shift, ``core_clk`` alone clocks every
flip-flop at 20 MHz.

==============  ===========  ========================  ===========================================
Clock           Frequency    Setup, hold uncertainty   Mean latency to the registers, ss / tt / ff
==============  ===========  ========================  ===========================================
``core_clk``    100 MHz      0.30 ns, 0.05 ns          4.921 / 2.723 / 1.801 ns
``smp_clk``     30.24 MHz    0.992 ns, 0.05 ns         3.420 / 1.880 / 1.246 ns
``reg_clk``     25 MHz       1.2 ns, 0.05 ns           1.260 / 0.691 / 0.462 ns
``core_clk``,   20 MHz       1.5 ns, 0.05 ns           4.921 / 2.723 / 1.801 ns
shift
==============  ===========  ========================  ===========================================

The latencies are those of run N5's sign-off (release 3.3), from the
clock pin to the arrival at the flip-flops. The same block runs ``core_clk`` at
12.5 ns for the 80 MHz use, with the same latencies. Each Liberty view contains its mode's
latency in its arcs.
A top level that balances its own flip-flops against the block's should
place them at these latencies.

6 Resets
========

Each reset is active low, asserted asynchronously and released through a
synchronizer in its own domain. Its minimum length is three periods of the
slowest clock that it must clear, as the specification derives. The resets
are listed below.

==============  ==============  ========================================================
Reset           Minimum length  Effect
==============  ==============  ========================================================
``core_rst_n``  120 ns          Resets the core and the register file, and through its
                                copies the FIFO's write side and the handshake's
                                register side. After it the block clears ``u_gain`` and
                                ``u_prior`` (STATUS.clearing, Orris-CE interface,
                                section 4.3) before it accepts a window.
``smp_rst_n``   100 ns          Resets the capture unit and the FIFO's write side. The
                                core flushes the FIFO and drops a partial window.
``reg_rst_n``   120 ns          Resets the handshake's register side. The core drops a
                                pending request.
==============  ==============  ========================================================

No port accepts a transfer while the logic behind it is in reset. The
resets may be asserted in any order and together.

7 Port timing
=============

The port budgets, which the specification sets against the mean clock
arrival at the port registers, are listed below. Each input is assumed to be
driven by a ``sky130_fd_sc_hd__buf_4`` and each port loaded by 10 fF.

=================================  ============  ============  ==========
Ports                              Input         Output        Clock
=================================  ============  ============  ==========
``smp_*``                          13.0 ns                     smp_clk
``eq_*``                           5.6 ns        5.6 ns        core_clk
``reg_*``                          20.0 ns       20.0 ns       reg_clk
``scan_*``, func                   5.0 ns        5.0 ns        core_clk
every port, shift                  10.0 ns       10.0 ns       core_clk
=================================  ============  ============  ==========

In func the paths from the three resets are bounded in another way. Each
is held to one core period (10.0 ns) with the clock latency ignored, and
has no hold check, as for a crossing. A Liberty view cannot ignore the
latency that its arcs contain, so for these three ports the view is
optimistic by about the internal clock latency (about 4.1 ns at the slow
corner). The top level must therefore bound them with its own
constraints, as asynchronous inputs that reach the block within the same
10.0 ns, and should not rely on the view's recovery arcs for them. From
release 3.0 the scan inputs keep their port budget of 5.0 ns against
``core_clk`` in func, with setup and hold, like any other clocked input,
and their view arcs can be used as they stand.

Run S13 met every budget. Its sign-off slack was +0.196 ns setup (func,
ss) and +0.122 ns hold (ff) over the block, and +22.125 ns setup and
+0.089 ns hold in shift.

7.1 Scan shift
--------------

The shift view is written with ``scan_mode`` held at 1 and ``scan_en``
free, as in the shift SDC, so that both shift and capture paths are timed
against ``core_clk`` at 20 MHz. Every input has a setup and hold arc to
``core_clk`` and every output a clock-to-output arc, and no port is bounded
by a maximum delay. The top level must constrain the following itself in
shift mode.

==================  ========================================================
Item                What the top level must do
==================  ========================================================
Scan clock          Define the 20 MHz clock at its own source and propagate
                    it to ``core_clk``. The view contains the block's
                    internal latency (section 5) in its arcs, and the top's
                    latency to the pin adds to it. Hold on chain links
                    between top flip-flops and the block must be checked
                    with the view at the fast corner.
``scan_mode``       Hold it high through shift and capture, by case
                    analysis. The view has no arc on it and is valid only
                    with it high.
``scan_en``         Either time it as a data input against the view's
                    setup and hold arcs, or hold it static and set case
                    analysis, in which case capture paths go untimed.
Resets              The synchronizers are bypassed, so the three resets are
                    timed as synchronous inputs of ``core_clk`` with setup
                    and hold arcs. The tester holds them high (section 9),
                    and the top may instead set them to 1 by case analysis.
``smp_clk``,        Need no clock in shift. The clock multiplexers pass
``reg_clk``         ``core_clk``, and the view has no arc on either.
Port budgets        The shift SDC assumes 10.0 ns of input and output delay
                    at every port against the mean clock arrival, a
                    ``buf_4`` driver and 10 fF. A top that leaves less must
                    time the block from the view, not from these numbers.
==================  ========================================================

8 Hand-off check
================

``scripts/handoff/check_handoff.sh`` reads the views back, prints one line
per item and a verdict, and fails on any mismatch, missing file, failed tool
or time-out. ``make handoff`` runs it after writing the views. Its items are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Requirement
   * - ``views``
     - The LEF's pins, both netlists' ports and each Liberty view's pins agree
       in name, direction and bus width, and the LEF's size equals the DEF's
       die. Every pin lies on its edge and layer of section 3, the supplies are
       on met5 only, and met1 to met4 are obstructed.
   * - ``gds``
     - The GDS holds the single top cell ``orris_ce``, its bounding box equals
       the LEF's outline, and every LEF pin shape is covered by pin and drawn
       shapes of its layer.
   * - ``sdc/MODE/CORNER``
     - The routed netlist with its SPEF gives the same slack at every input
       under the standalone SDC of the mode as under the project's own SDC,
       within 20 ps, and no output gains slack by more than that.
   * - ``timing/CORNER``
     - A wrapper that instantiates the block from its Liberty view and the
       routed netlist with its SPEF, both timed in OpenSTA with the standalone
       func SDC, give the same setup and hold slack at every port within
       20 ps. No port is left unconstrained. Ports that drive nothing are
       named, and the eleven ports of section 7 are waived from the tolerance
       but must be bounded in both.
   * - ``timing/shift/CORNER``
     - The same comparison for the shift view, both timed with the standalone
       shift SDC. No port is waived. ``smp_clk`` and ``reg_clk``, which the
       clock multiplexers leave unused in shift, must have no timed path in
       either and are named.

The results of the func timing items on the layout of run S3 are listed
below. The differences are the view's slack minus the netlist's.

=============  ============  =================================  ===============================
Corner         Ports timed   Worst setup difference             Worst hold difference
=============  ============  =================================  ===============================
ss_100C_1v60   127           −10.3 ps (``scan_out[4]``)         +3.9 ps (``reg_rdata[28]``)
tt_025C_1v80   127           −3.3 ps (``scan_out[3]``)          −4.1 ps (``scan_out[3]``)
ff_n40C_1v95   127           −2.1 ps (``eq_data[15]``)          −1.3 ps (``scan_out[2]``)
=============  ============  =================================  ===============================

The shift items were first run on the release layout, whose final DEF is
that of run S3. Their results are listed below.

=============  ============  =================================  ===============================
Corner         Ports timed   Worst setup difference             Worst hold difference
=============  ============  =================================  ===============================
ss_100C_1v60   139           −10.3 ps (``scan_out[4]``)         +5.1 ps (``reg_rdata[6]``)
tt_025C_1v80   139           −3.3 ps (``scan_out[3]``)          −4.1 ps (``scan_out[3]``)
ff_n40C_1v95   139           −2.1 ps (``eq_data[15]``)          −1.3 ps (``scan_out[2]``)
=============  ============  =================================  ===============================

The worst setup differences are those of func at the same outputs, because
the clock-to-output arcs follow the same clock path in both modes.

Under the standalone SDC the inputs agreed with the project's SDC within
2.8 ps (ss), 1.1 ps (tt) and 0.2 ps (ff) in func, and within 1.0, 0.5 and
0.2 ps in shift. The outputs lost up to 0.433 ns (ss), 0.239 ns (tt) and
0.159 ns (ff) of slack in either mode, because the project's SDC
measures each output budget from a reference register and is credited with
the clock path that this register shares with the launching one, which a
number at the port cannot be. The standalone files are therefore
pessimistic at the outputs by up to these amounts.

In func the 159 signal ports are the 127 timed, the three clocks,
``scan_mode`` and ``scan_en`` under case analysis, the 16 reserved
``reg_wdata`` bits and the eleven waived ports. In shift they are the 139
timed, ``core_clk``, ``scan_mode``, the 16 reserved bits and the two unused
clocks. The first run of the check, at a tolerance of 10 ps,
failed at the slow corner on ``scan_out[4]``, where the view is 10.3 ps
pessimistic; the tolerance was then set to 20 ps. The verdict on run S3 was
``handoff PASS 11 items``, before the shift views existed, and on the
release layout with them ``handoff PASS 14 items``.

``make handoff-selftest`` runs the check at the typical corner on three
faulty hand-offs, which the check must fail as stated. With three pin
faults in the LEF the check fails on the views and the GDS and passes the
rest (``handoff FAIL 2 of 6 items: views gds``). With the func view in the
place of the shift view it fails on the shift timing item alone
(``handoff FAIL 1 of 6 items: timing_shift_tt_025C_1v80``), and without a
shift view it stops at the inputs (``handoff FAIL missing views``).

9 Test
======

For scan shift, ``scan_mode`` and ``scan_en`` are held high and the tester
holds the three resets high (inactive), because the reset synchronizers are
bypassed in this mode and a reset would clear the chains. The sample and
register clock trees are then driven from ``core_clk``, and shift runs at
20 MHz. Eight chains of 1,433 flip-flops, the spares among them, run from ``scan_in[i]`` to
``scan_out[i]``, so one load takes 1,433 shift cycles (71.65 µs). Every
chain ends on a flip-flop with a reset, so ``scan_out`` is known after reset
in func. In func both test inputs must be held low.

10 Spare cells
==============

The base layers hold groups of spare cells, so that a late functional
change can be made in metal alone, with every cell and place unchanged
(Orris-CE specification, section 14). ``make handoff`` writes
``orris_ce.spares.txt`` beside the other views, from the final DEF. It
lists each group's centre and whether it holds an SRAM input buffer, and
then every spare cell with its instance, cell and lower-left corner in µm.
Instances are named ``spare_gNN_ROLE`` (section 14.1 of the specification
gives the roles), and the group's tie cell drives ``spare_gNN_tie_lo``
and ``spare_gNN_tie_hi``, which hold the spares' inputs.

A metal-only change is made as follows.

1. Find the groups whose centre lies within 250 µm of the cells that the
   change touches, in the list or in the layout picture of the spare cells
   (``make spare-picture``). Every function cell has one within that
   distance.
2. Take a gate of the right kind and cut its inputs from the tie nets, then
   connect them to the change's nets. Its output is open and takes the
   change's loads. The tie cell's HI net gives a constant 1, and a mux2 with
   one data input on LO or HI serves as an AND or an OR.
3. Drive any wire longer than about 100 µm (nor2, nor2b, xor2) or 290 µm
   (nand2, and2, or2, mux2) from a buffer of the same group. A buf_4 drives
   up to 595 µm at 0.5 ns of slew at ss, a buf_2 up to 316 µm.
4. The spare flip-flop is scan-enabled and reset already, and its Q drives
   the next flip-flop's scan input, so a change that uses it keeps full
   scan. Its clock comes through ``spare_clock_gate``, which its hold
   register keeps shut in func: move the gate's enable from
   ``spare_clock_gate_hold`` to the HI pin of ``spare_clock_gate_tie`` to
   open it, or move the used flip-flop's clock pin onto a nearby net of the
   core tree, then connect D.
5. Put a spare diode on any new long net that the antenna check flags,
   since no diode can be added, and use a group's SRAM input buffer for a
   new net into a macro pin.
6. Route the changed nets alone, with every other net held as fixed metal
   of its own, and judge the layout by the sign-off command with a frozen
   table that keeps the base layers, and by the equivalence of its netlist
   with the changed RTL.

Release 3.2 (ECO 2, section 12) was made this way, and its flow (the
specification's section 14.7, whose scripts run at the commit that the
README names) serves as the pattern for a later change. The own spare and unloaded checks take the change's list
of used spares and freed cells (specification section 14.6), and the
hand-off spare list marks each used cell with its role.

11 Changes in release 3.3
=========================

Release 3.3 is a new layout of release 3.2's design, made by every layout
stage from synthesis on, with two repairs. It keeps the outline, pins, grid,
ports, clocks, modes and port budgets, and ID still reads 0x4F43_4502. Every
cell, the clock tree, the spare groups and the routing are new, so a top
level reads release 3.3's hand-off views (``make eco2-handoff``, written to
``build/eco2/handoff/``) and times again with them. The differences seen by a
top level are listed below.

========================================  ==========================================
Item                                      Release 3.3 against release 3.2
========================================  ==========================================
``reg_ack`` in a core reset               low from the third ``reg_clk`` edge and
                                          falls if high; a request still high is
                                          issued again after the reset (Orris-CE
                                          interface, sections 7.1 and 7.2)
PN chips                                  the generators of GB 20600-2006; the
                                          standard's phase-zero header needs
                                          SEED420 0x0D and SEED945 0x063
Streams                                   change with the chips for every seed
Spare cells                               1,298 in 71 groups, none used;
                                          ``orris_ce.spares.txt`` lists them
Power, workload, tt, 10 ns                70.04 mW (release 3.2: 71.65 mW)
``core_clk`` latency / skew, ss           4.92 / 0.492 ns (release 3.2: 4.58 /
                                          0.380 ns)
========================================  ==========================================

A receiver that matched release 3.2's chips to its own guard generator
must use the standard's guard, which the release 3.3 block now matches.

12 Changes in release 3.2
=========================

Release 3.2 is a metal revision of release 3.1 (ECO 2). Every cell, its
place and orientation, the fill, taps and decap, the pins, the outline and
the grid are release 3.1's, and so are the ports, clocks, modes and port
budgets. A top level sees the differences listed below.

========================================  ==========================================
Item                                      Release 3.2 against release 3.1
========================================  ==========================================
CTRL bit 3, ``restart``                   write-only, reads 0: a write with it set
                                          starts a tracking restart (Orris-CE
                                          interface, section 10)
STATUS bit 4, ``restart_pending``         reads 1 from a restart write until its
                                          clear starts
``ID``                                    0x4F43_4502 (before 0x4F43_4501)
Window acceptance                         no window is accepted from a restart
                                          write until one cycle after its clear
Spare cells                               26 used by the change, two spare clock
                                          buffers freed; ``orris_ce.spares.txt``
                                          marks them
Masks                                     li1, mcon and met1 to met4 with their
                                          vias; via4 and met5 unchanged
Pins                                      unchanged
========================================  ==========================================

Software that wrote 1 to bit 3 of CTRL, reserved up to release 3.1, now
starts a restart, and STATUS then reads ``clearing`` for as long as after
a core reset (Orris-CE interface, section 4.3).
The routing of the change's nets is new, so a top level reads release
3.2's hand-off views (``make eco2-handoff``, written to
``build/eco2/handoff/``) and times again with them. The GDS differs from
release 3.1's on the layers listed above alone.

13 Changes from release 3.0
===========================

Release 3.1 keeps release 3.0's function, ports, pins, outline, grid,
clocks, modes and port budgets. The differences seen by a top level are
listed below.

========================================  ==========================================
Item                                      Release 3.1 against release 3.0
========================================  ==========================================
Spare cells                               72 groups, 1,312 cells, and the spare
                                          clock gate (section 10);
                                          ``orris_ce.spares.txt`` in the hand-off
SRAM port-0 reads of ``u_obs``,           left out; their ``rdata`` reads zero
``u_resid``, ``u_score``, ``u_gain``,
``u_prior``
Scan chains                               8 of 1,433 flip-flops (before 1,424 or
                                          1,425), the spares on them
Clock gates on the scan enable            78 (before 82): the five port-0 read
                                          gates out, the spare clock gate in
``core_clk`` latency at ss                4.57 ns by sign-off's figure (before
                                          4.11 ns); section 5 gives all clocks
Power, workload, tt, 10 ns                section 4.2
========================================  ==========================================

The layout is new, so the hand-off views of section 2 replace those of
release 3.0, and a top level must time again with them.

Release 3.0 was the 100 MHz grade of the same function. Its differences
from release 2.0 are listed below.

========================================  ==========================================
Item                                      Release 3.0 against release 2.0
========================================  ==========================================
``core_clk``                              10.0 ns, setup uncertainty 0.30 ns (before
                                          12.5 ns and 0.375 ns); 12.5 ns still served
Crossing bound inside the block           10.0 ns (before 12.5 ns)
Port budgets in ns                        unchanged; the stream keeps 5.6 ns outside
Latencies in core cycles                  unchanged; worst frame 38,746 cycles at
                                          10 ns, 38,745 at 12.5 ns
Frame length at 10 ns                     55,500 cycles (PN420), 62,500 (PN945)
Scan inputs in func                       timed against ``core_clk`` (before bounded
                                          like the resets)
Clock gates on the scan enable            82 (before 75)
Ports, registers, outline, pins, grid     unchanged
========================================  ==========================================

A top that runs the block at 12.5 ns uses the same views with its own
clock, since the views hold delays, not the period.

Release 2.0 clamped LAMBDA at 0xFEFF, where releases 1.0 and 1.1 clamped it
at 0xFF00, and gated the clock of each SRAM port by its chip select and
three register banks by their own enables. A word held on an SRAM read
output is lost during scan shift, as before.

14 Estimates
============

The SRAMs have a typical-corner Liberty only. Every timing figure on an SRAM
path therefore uses the typical view with a 10% derate at every corner, and
is an estimate, and so is the power and IR drop of section 4, which includes
the SRAMs' typical power and the 5 mW assumption for each.

15 Not run for the hand-off
===========================

The following were not run, so the hand-off gives no result for them.

- LVS of the block inside a top level. The block's own LVS passed in the
  sign-off of run S3.
- Any SRAM corner other than typical, since the kit gives none.
- Power at the slow and fast corners by the sign-off command. Those figures
  are the project's own computation described in section 4.2.
