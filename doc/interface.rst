==================
Orris-CE interface
==================

Orris-CE is seen through four interfaces on three asynchronous clocks. The
sample input takes symbol-rate samples with a header strobe on ``smp_clk``.
The equalizer stream sends a 256-tap channel estimate per frame on
``core_clk``. The register port configures the block and reports its status
on ``reg_clk``. The test port switches the block into scan shift. This
document gives what is seen at these ports. The estimator's arithmetic, the
memories and the frame budget are in the Orris-CE specification.

1 Ports
=======

The ports of ``orris_ce`` are listed below. Every input is sampled on the
rising edge of its clock, and every output is driven from a register
clocked by the rising edge of its clock.

==================  ====  =====  =========  ==================================================
Port                Dir   Width  Clock      Function
==================  ====  =====  =========  ==================================================
``core_clk``        in    1                 core clock, 100 MHz
``smp_clk``         in    1                 sample clock, 30.24 MHz
``reg_clk``         in    1                 register clock, 25 MHz
``core_rst_n``      in    1      async      core reset, active low
``smp_rst_n``       in    1      async      sample-side reset, active low
``reg_rst_n``       in    1      async      register-side reset, active low
``smp_valid``       in    1      smp_clk    a sample is present this cycle
``smp_i``           in    12     smp_clk    in-phase sample, two's complement
``smp_q``           in    12     smp_clk    quadrature sample, two's complement
``smp_hdr``         in    1      smp_clk    first sample of a PN guard
``smp_mode``        in    1      smp_clk    guard mode with ``smp_hdr`` (0 PN420, 1 PN945)
``eq_valid``        out   1      core_clk   stream word present
``eq_data``         out   32     core_clk   tap, I in 31:16 and Q in 15:0
``eq_last``         out   1      core_clk   with tap 255
``eq_ready``        in    1      core_clk   stream sink ready
``reg_req``         in    1      reg_clk    register request
``reg_we``          in    1      reg_clk    1 write, 0 read
``reg_addr``        in    6      reg_clk    word address
``reg_wdata``       in    32     reg_clk    write data
``reg_ack``         out   1      reg_clk    acknowledge
``reg_rdata``       out   32     reg_clk    read data, valid while ``reg_ack`` is high
``scan_mode``       in    1      static     0 functional, 1 scan shift
``scan_en``         in    1      static     0 functional, 1 scan shift
``scan_in``         in    8      core_clk   scan chain inputs (shift mode)
``scan_out``        out   8      core_clk   scan chain outputs (shift mode)
==================  ====  =====  =========  ==================================================

The input and output budgets against each clock are listed below. They are
the external delays assumed by the constraints.

=================================  ==========  ==========
Ports                              Input       Output
=================================  ==========  ==========
``smp_*``                          13.0 ns
``eq_*``                           5.6 ns      5.6 ns
``reg_*``                          20.0 ns     20.0 ns
=================================  ==========  ==========

2 Sample input
==============

A sample is present in a ``smp_clk`` cycle with ``smp_valid`` high, about
one cycle in four (7.56 MS/s). The spacing is free, and samples may come in
consecutive cycles. ``smp_i``, ``smp_q``, ``smp_hdr`` and
``smp_mode`` are looked at only in such cycles. ``smp_hdr`` is high with the
first sample of a PN guard, and ``smp_mode`` is valid with it.

At each header the capture unit fixes the frame's mode. The mode is
``smp_mode`` when CTRL.mode_src is 0, PN420 when it is 1 and PN945 when it
is 2. The mode sets the guard length G and the window length L given below.

=======  ======  ======  =====================
Mode     G       L       Window samples
=======  ======  ======  =====================
PN420    420     165     guard samples 255..419
PN945    945     256     guard samples 689..944
=======  ======  ======  =====================

The sample with ``smp_hdr`` is guard sample 0, and the samples that follow
are counted up from it. Guard samples G-L to G-1 form the window y(0) to
y(L-1). Every other sample is ignored. The window's samples go to the core
through the sample FIFO, and its first sample carries the mode. A sample
reaches the core two ``smp_clk`` cycles after the edge that samples it
(input and FIFO word registers) and then three or four ``core_clk`` cycles
later (the Gray pointer's synchronizer and its register), or five where the
synchronizer resolves late. The enable, the banks and the clearing are
judged when a window's first sample reaches the core. At 100 MHz the last
window sample is written into the observation memory 107 to 116 ns after
its ``smp_clk`` edge. The window is then complete, and its frame starts as
soon as the sequencer is free.
When the mode is forced, counting follows the forced mode's G and L,
whatever the frame on the input is. A forced PN945 on a PN420 frame
therefore takes guard samples 689 to 944 of the forced count, which lie in
the PN420 frame's body.

The sample input never stalls. Samples that arrive while the block cannot
take them are lost, as section 6 describes.

3 Equalizer stream
==================

Each processed frame gives 256 transfers, tap 0 first and tap 255 last,
with ``eq_last`` high on tap 255 only. A transfer is a ``core_clk`` cycle
with ``eq_valid`` and ``eq_ready`` both high. Once ``eq_valid`` is high, it
stays high and ``eq_data`` and ``eq_last`` stay unchanged until the
transfer. The block raises ``eq_valid`` without waiting for ``eq_ready``.
The sink may raise ``eq_ready`` at any time and may hold it low for any
number of cycles. The block may leave ``eq_valid`` low between the words of
a frame. Frames leave in the order of their windows.

Each word holds the tracked tap of the Orris-CE specification, section 3.10,
as a 16-bit two's complement I in bits 31:16 and Q in bits 15:0. The unit is
1/16 of an input LSB per chip. In PN420 frames, tap 255 is always 0.

A frame completes when its tap 255 is transferred. FRAMES then counts up,
and LATENCY is loaded with the number of ``core_clk`` cycles from the write
of the window's last sample to that transfer. With ``eq_ready`` held high,
LATENCY is below 40,000 for every frame that starts when its window is
complete. A frame whose window waits for the sequencer counts the wait too.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. It proceeds in
the following steps.

1. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four unchanged until it sees ``reg_ack``
   high.
2. The block executes the access in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` holds the register's value from
   the cycle in which ``reg_ack`` rises until it falls. At other times
   ``reg_rdata`` is not specified.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next request from
   the first ``reg_clk`` edge at which it samples ``reg_ack`` low.

The block samples the address, direction and write data at the edge that
first samples ``reg_req`` high and holds them until the core has answered.
When the core is running, ``reg_ack`` rises within 12 ``reg_clk`` cycles of
that edge (the crossing takes about five). ``reg_ack`` falls within 3
``reg_clk`` cycles of the edge that first samples ``reg_req`` low. A read
returns the value of the register at one ``core_clk`` edge within the
access. A write takes effect at one such edge, before ``reg_ack`` rises.

4.2 Register map
----------------

Registers are 32 bits wide at word addresses ``reg_addr[5:0]``. Reserved
bits read 0 and ignore writes. The registers are listed below. The reset
values are those after a core reset.

=======  ===========  ======  ==========================================  =============
Address  Name         Access  Fields                                      Reset value
=======  ===========  ======  ==========================================  =============
0x00     CTRL         rw      [0] enable, [2:1] mode_src                  0x0000_0000
0x01     TAPS         rw      [4:0] K                                     0x0000_0010
0x02     ITER         rw      [2:0] iteration cap                         0x0000_0006
0x03     LAMBDA       rw      [15:0] forgetting factor                    0x0000_F000
0x04     SEED420      rw      [7:0] PN420 LFSR seed                       0x0000_0001
0x05     SEED945      rw      [8:0] PN945 LFSR seed                       0x0000_0001
0x08     STATUS       ro      [0] busy, [1] clearing, [2] bank 0 in       0x0000_0000
                              use, [3] bank 1 in use
0x09     FRAMES       ro      [31:0] frames completed                     0x0000_0000
0x0A     DROPPED      ro      [31:0] windows dropped, both banks in use   0x0000_0000
0x0B     ABANDONED    ro      [31:0] windows cut by a new header          0x0000_0000
0x0C     LATENCY      ro      [31:0] last frame's latency, core cycles    0x0000_0000
0x0D     LANES        ro      [7:0] LANES parameter                       LANES
0x0F     ID           ro      [31:0] identification                       0x4F43_4501
=======  ===========  ======  ==========================================  =============

With LANES below 16, ITER resets to 5. The STATUS value after the reset is
the value once the clearing has ended, and STATUS.clearing reads 1 before
that.

4.3 Fields
----------

A written value out of range is stored clamped and reads back clamped. The
clamps are listed below, with the bits of the written word that are used.

==================  ===========  ==========================================
Field               Bits used    Clamp
==================  ===========  ==========================================
CTRL.mode_src       [2:1]        3 is stored as 2
TAPS.K              [4:0]        0 is stored as 1, 17 to 31 as 16
ITER                [2:0]        0 is stored as 1, 7 as 6 (6 and 7 as 5 if LANES < 16)
LAMBDA              [15:0]       values above 0xFEFF are stored as 0xFEFF
SEED420             [7:0]        0 is stored as 0x01
SEED945             [8:0]        0 is stored as 0x001
==================  ===========  ==========================================

CTRL.enable allows new windows. CTRL.mode_src selects the header mode
(0 follow ``smp_mode``, 1 force PN420, 2 force PN945). Every write of CTRL
sends mode_src to the capture unit, even if the value is unchanged.

LAMBDA is the forgetting factor as an unsigned fraction with 16 fractional
bits. The largest value, 0xFEFF, is 1 - 257 · 2^-16. Above it a tap that
settles from above can stay one LSB high, and a vanished path can leave a
tap of value 1 (the Orris-CE specification, section 3.10). A seed is the
LFSR state that gives chip index 0 (the Orris-CE specification, section 4).

STATUS.busy is high from a frame's start to its completion. STATUS.clearing
is high for 259 core cycles after a core reset ends, in which the sequencer
writes zero to the 256 words of ``u_gain`` and ``u_prior``. A bank is in
use from the first sample of the window written into it until its frame
completes, or until the window is abandoned or flushed.

FRAMES, DROPPED and ABANDONED count up by one and wrap at 2^32. A window is
counted in DROPPED when its first sample finds both banks in use while the
block accepts windows. A window is counted in ABANDONED when it was being
written into a bank and a new window's first sample arrives before it is
complete. A window that is ignored, dropped or flushed is never counted in
ABANDONED. A window cut before its first sample is counted nowhere.

4.4 Access rules
----------------

Any address not in the map reads 0, ignores writes and is acknowledged.
A write to a read-only register is ignored and acknowledged. Reads have no
side effects.

TAPS, ITER, LAMBDA, SEED420 and SEED945 are latched when a frame starts, so
a write never changes a frame in progress. The mode is fixed at each
header from the mode_src that the capture unit holds. CTRL.enable is looked
at when a window's first sample reaches the core.

5 Frame operation
=================

A window is accepted if its first sample reaches the core while
CTRL.enable is 1, the clearing after a core reset has ended and a bank is
free. It is written into a free bank. Which bank is taken when both are free
is not specified, and the stream does not depend on it. A complete window
starts its frame as soon as the sequencer has finished the previous frame.
At that moment the frame latches TAPS, ITER, LAMBDA and the seed of its
mode. Note that a frame that waits for the sequencer latches the
configuration present when it starts, not the one present at its header.

The estimate depends on the window, on the latched configuration and on the
state left by the previous completed frame (prior support flags and tracked
gains). Windows that are ignored, dropped or abandoned change no state.
After a core reset the state is zero.

6 Concurrent events
===================

The outcomes where requests meet on one address or resource are listed
below. Where the order is free, the table says so, and either outcome is
correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - Write of TAPS, ITER, LAMBDA or a seed while a frame is in progress
     - Stored and read back at once. The frame in progress keeps its latched
       values. The next frame to start uses the new value.
   * - Write of CTRL.mode_src inside a guard
     - The frame whose header has passed keeps its mode. The new value
       applies to every header sampled at least 8 ``smp_clk`` cycles after
       ``reg_ack`` rises for the write. It never applies to a header sampled
       before ``reg_req`` rises. For a header in between the order is free.
   * - CTRL.enable written 0 while a window is being written
     - The window completes, and its frame runs and streams. Frames
       already accepted also complete.
   * - CTRL.enable written 1 during a window that was ignored
     - The rest of that window stays ignored. The next window is accepted.
   * - New header before the window is complete
     - The partial window is abandoned and never processed. Its bank is
       freed, and ABANDONED counts up when the new window's first sample
       reaches the core. The new window's first sample finds that bank
       free. If the new header comes before guard sample G-L,
       nothing of the old window was sent and nothing is counted.
   * - Window whose first sample finds both banks in use
     - The whole window is discarded and DROPPED counts up, even if a bank
       is freed before the window ends.
   * - A bank freed in the cycle in which a window's first sample arrives
     - Order free. The window is either accepted or dropped and counted.
   * - Complete window while the sequencer is busy
     - The window waits in its bank. Frames run in window order.
   * - Read of a counter or STATUS in the cycle in which it changes
     - Order free. The old or the new value is returned, never a mix.
   * - Two frames completing with ``eq_ready`` low
     - Cannot happen. A frame completes only when its last word is
       transferred, and the next frame waits for it. The windows behind it
       wait in the banks or are dropped.
   * - ``smp_hdr`` with ``smp_valid`` low
     - Ignored.
   * - ITER written 6 with LANES < 16
     - Stored and read back as 5.

7 Resets
========

7.1 Each reset alone
--------------------

The three resets are asserted asynchronously and released through a
synchronizer in their own domains. Each reaches the other side of the
crossings that it touches through a two-flop synchronizer on that side's
clock. A reset must be held for at least the minimum length given in the
Orris-CE specification, section 8 (120 ns for ``core_rst_n`` and
``reg_rst_n``, 100 ns for ``smp_rst_n``). What each reset alone does at the
ports is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The core returns to its reset state, with registers and counters at
       their reset values. While the core is in reset, ``eq_valid`` is 0 and
       samples are dropped at the FIFO's write side. ``reg_ack`` is low from
       the third ``reg_clk`` edge after ``core_rst_n`` falls, and an
       acknowledge at the first two edges answers an access executed before
       the reset. A frame in progress is lost. A stream cut by the reset is
       not completed, and no ``eq_last`` is sent for it. After the reset the
       sequencer clears ``u_gain`` and ``u_prior`` (STATUS.clearing), and
       windows are not accepted until the clearing has ended. The core
       sends mode_src (reset value 0) to the capture unit, and the capture
       unit ignores ``smp_hdr`` until it has received it. Samples of a
       window that was in flight at the reset are discarded up to the next
       window's first sample. A guard whose header was sampled before the
       reset is not captured, even where its window begins after the
       clearing.
   * - ``smp_rst_n``
     - The capture unit and the FIFO's write side are reset. The core side
       flushes the FIFO, and a partial window is dropped and its bank freed
       without being counted. A complete window and the frames in the core
       are not affected. The core then sends mode_src again, and the capture
       unit ignores ``smp_hdr`` until it has received it. A header sampled
       at least 16 ``smp_clk`` cycles after ``smp_rst_n`` rises is captured.
   * - ``reg_rst_n``
     - The register side of the handshake is reset, and ``reg_ack`` is 0.
       The core side drops a request that it has not yet executed. A write
       that the core received before it saw the reset has taken effect, so
       after a register reset the host must read back or repeat the last
       write. The register file and the rest of the block are not affected.
       The core sends mode_src to the capture unit again, which changes
       nothing there.

7.2 Resets during transfers
---------------------------

A core reset during a register access clears only the crossing's state.
``reg_ack`` is low from the third ``reg_clk`` edge after ``core_rst_n``
falls. An acknowledge at the first two edges answers an access that the
core executed before the reset, and the reset then undoes a write so
acknowledged. If
``reg_req`` is still high once the core reset has ended on both sides of
the crossing, the access is issued again, executed on the reset register
file and acknowledged. A write is therefore executed once after the reset
ends, and a read returns the value after the reset. If the host lowers
``reg_req`` during the reset, nothing is issued.

The address, direction and write data of a request are held in
register-domain flip-flops without reset. They are loaded only when a
request starts, and stay unchanged until the core has answered it or has
seen a reset. Their content before the first request is never used.

A sample reset or a core reset during a window drops the window, as listed
in section 7.1. A sample reset or a register reset never touches the
stream. A register reset or a sample reset during a frame does not change
its estimate.

7.3 First access after a reset
------------------------------

The first access after each reset is served as follows.

- After ``reg_rst_n`` rises, a request whose ``reg_req`` is high at the
  first ``reg_clk`` edge after the reset synchronizer releases is served
  normally. A ``reg_req`` held high across the reset counts as a new
  request.
- After ``core_rst_n`` rises, a request is acknowledged once the core
  reset has been released on both sides of the crossing, within 12
  ``reg_clk`` cycles of that release. Register accesses are served during
  the clearing.
- After ``core_rst_n`` rises, the first stream word belongs to the first
  window accepted after the clearing. Its estimate equals the model's
  estimate started from zero state.
- After ``smp_rst_n`` rises, a header is captured if it is sampled at least
  16 ``smp_clk`` cycles later and the core is not in reset.

8 Enable and idle
=================

CTRL.enable is 0 after a core reset. While it is 0, windows whose first
sample reaches the core are ignored, neither written nor counted. Frames
already accepted run to completion and stream. The registers, the stream
and the capture unit keep working.

9 Test port
===========

In functional mode ``scan_mode`` and ``scan_en`` are both 0. In shift mode
both are 1. ``smp_clk`` and ``reg_clk`` are then replaced by ``core_clk``
inside the block, every synchronized reset follows its raw pin, and the
flip-flops form eight scan chains from ``scan_in[k]`` to ``scan_out[k]``,
shifted at up to 20 MHz. In the RTL, before the chains are stitched,
``scan_out`` is tied to 0.

With ``scan_mode`` at 1 and ``scan_en`` at 0 the clocks and resets are
replaced as in shift mode while the flip-flops keep their function, so a
register access completes its handshake with the register side on
``core_clk`` and each reset acts from its pin without a synchronizer.
