.. ===========================================================================
.. capture.rst : sample capture and sample bank
.. ===========================================================================

4 Sample capture
================

``eq_capture`` takes the sample stream in ``clk_fe``, carries each word to
``clk_core`` through an asynchronous FIFO of eight words, frames the words
into bursts and writes each burst into its sample buffer. ``eq_sample_bank``
holds the eight ``sample_ram`` macros and gives capture, the estimator and
whitening, and the trellis their own ports to them.

4.1 Ports
---------

The ports of ``eq_capture`` beyond the sample stream of *Bhaktapur-EQ ports
and registers*, section 1.2, are listed below. All of them are in
``clk_core``. ``rst_fe_n`` and ``rst_core_n`` arrive already synchronized in
their own domains.

=======================  ======  ==========================================================
Port                     Dir     Description
=======================  ======  ==========================================================
``enable``               in      ``CTRL.ENABLE`` and not quiescing, read at each burst start
``quiesce``              in      BIST quiesce: ``fe_ready`` low, burst in capture lost
``buffer_empty[7:0]``    in      ownership state of each buffer is empty
``cap_write``            out     write to the sample bank
``cap_buffer[2:0]``      out     buffer 4t + b
``cap_addr[7:0]``        out     symbol, 0 to 155
``cap_data[47:0]``       out     sample word
``capture_started``      out     pulse, a burst took buffer ``event_buffer``
``capture_done``         out     pulse, symbol 155 of ``event_buffer`` was written
``capture_overrun``      out     pulse, a burst for busy ``event_buffer`` was dropped
``capture_lost``         out     pulse, the burst in ``lost_buffer`` was lost
``event_buffer[2:0]``    out     buffer of a start, done or overrun (slot in bit 2)
``lost_buffer[2:0]``     out     buffer of a lost burst
=======================  ======  ==========================================================

``capture_lost`` can be pulsed in the same cycle as ``capture_started`` or
``capture_overrun``. Control must apply the lost event first, so that a new
burst for the same buffer leaves it in the capturing state.

4.2 FIFO
--------

Each FIFO word holds 52 bits, as given below.

=======  ======================
Bits     Field
=======  ======================
47:0     ``fe_data``
48       ``fe_burst_start``
49       ``fe_slot``
51:50    ``fe_burst_index``
=======  ======================

The eight words are registers in ``clk_fe`` without reset, so a reset of
either side never changes a word that the core side may be reading. The
pointers are 4 bits wide. The write pointer is kept in Gray code in
``wr_gray`` and the read pointer in ``rd_gray``. Each crosses through an
``eq_sync`` instance. The core side registers the synchronized ``wr_gray``
once more before it compares it with ``rd_gray``, for the reason given in
section 4.4. A word is taken into the core word register only when the two
pointers differ, so every FIFO word read by the core is qualified by the
synchronized pointer.

``fe_ready`` is high when the front-end side is running, the FIFO is not full
and the synchronized ``quiesce`` is low. It is derived from flip-flops of
``clk_fe`` only. The core side takes one word a cycle and never stalls, so
at 120 MHz the FIFO never fills and a burst goes through at the full rate of
one word per ``clk_fe`` cycle. A word taken on ``fe_`` reaches
the sample bank write port 5 to 6 ``clk_core`` cycles later.

4.3 Burst framing
-----------------

The core side frames one word per cycle. The outcome of each word is given
below, in order of priority. A buffer is free when ``buffer_empty`` is set
for it or when it is the buffer of the burst in capture.

=============================================  ==============================================
Word                                           Outcome
=============================================  ==============================================
any word during a clear (section 4.4) or       discarded; the burst in capture is lost
while ``quiesce`` is high
``fe_burst_start``, ``enable`` high,           the burst in capture, if any, is lost; the new
buffer 4t + b free                             burst starts, symbol 0 is written at address 0
``fe_burst_start``, ``enable`` high,           the burst in capture, if any, is lost; the new
buffer 4t + b not free                         burst is dropped whole and counted as overrun
``fe_burst_start``, ``enable`` low             the burst in capture, if any, is lost; the new
                                               burst is discarded without an event
no ``fe_burst_start``, a burst in capture      written at the next address; symbol 155 ends
                                               the capture with ``capture_done``
no ``fe_burst_start``, no burst in capture     discarded (words before the first burst
                                               start, the 157th word, the rest of a dropped
                                               or lost burst)
=============================================  ==============================================

The events are pulsed one cycle after the word is framed, in the same cycle
as the matching write on ``cap_write``. ``buffer_empty`` is read when the
burst start is framed. It must show a started buffer as not empty from the
second cycle after ``capture_started``.

4.4 Resets
----------

Each side carries its reset to the other side through a four-phase
handshake. A reset sets the side's own clear request, which is held until the
synchronized acknowledge of the other side arrives, so a reset of any length
is seen by the other side. The other side acknowledges by registering the
synchronized request, and while the request is high it clears its own
pointer synchronously. A side runs, that is takes or pops words, only when
neither its own request nor the other side's request is pending and both
acknowledges are low. No flip-flop of the surviving domain is reset
asynchronously by the other domain's reset.

A reset of the front end moves ``wr_gray`` to zero and raises the clear
request at the same instant. The extra register on the synchronized
``wr_gray`` makes the pointer take one stage more than the request, so the
clear reaches the core side no later than the reset pointer does. In a cycle
in which both arrive, the clear wins.

The outcome of a reset of one domain alone is given below.

================  ==============================================================
Reset alone       Outcome
================  ==============================================================
``rst_fe_n``      ``fe_ready`` low at once; the core side clears its read pointer,
                  the burst in capture is lost (``capture_lost``); ``fe_ready``
                  rises after the handshake, a few ``clk_fe`` cycles after the
                  reset ends
``rst_core_n``    all core state reset, no events; the front-end side sees the
                  request within 3 ``clk_fe`` cycles, drops ``fe_ready`` and
                  clears its write pointer; ``fe_ready`` rises after the
                  handshake, a few ``clk_fe`` cycles after the reset ends
================  ==============================================================

``rst_core_n`` must be held low for at least 4 ``clk_fe`` cycles (154 ns).
The front end learns of a core reset only through the synchronizer, so a word
taken in the first 3 ``clk_fe`` cycles of a core reset is discarded. With a
shorter core reset such a word can be one offered after the reset has ended.
A word offered in the first cycle after a reset of the minimum length waits
for ``fe_ready`` and is then taken normally.

4.5 Sample bank
---------------

``eq_sample_bank`` holds ``sample_ram[0..7]`` as a generate array. Its ports
are listed below.

==========================  ======  =======================================================
Port                        Dir     Description
==========================  ======  =======================================================
``cap_write``               in      capture write, with ``cap_buffer``, ``cap_addr``,
                                    ``cap_data``
``fr_en``                   in      front port access, with ``fr_buffer`` and ``fr_addr``
``fr_write``                in      the front port access is a write of ``fr_wdata``
``fr_rdata[47:0]``          out     front port read data
``tr_en``                   in      trellis read, with ``tr_buffer`` and ``tr_addr``
``tr_rdata[47:0]``          out     trellis read data
``bist_*``                  in/out  BIST bundle of 8 macros, ``bist_fail[7:0]``
==========================  ======  =======================================================

Each port decodes its buffer to a one-hot select. Each macro takes its
enables, address and write data from the port that selects it. Every
macro's ``A_DOUT`` is registered at its pins in the wrapper. Each read path
delays its one-hot select by two cycles and then forms an AND-OR of the
eight pin registers into its own data register, so read data is valid three
cycles after the cycle that presents the read. With no read the register
loads zero. An immediate assertion fails when two ports select the same
macro in one cycle. The BIST bundle is registered once before the wrappers
and ``bist_fail`` once after them, as given in section 3.2.

4.6 Size and testbench
----------------------

The cell counts below are from the synthesis of release 1.2 (run s25,
``make synth``, cells per unit), with the SRAM macros as black boxes.
The sample bank's flip-flops include the 416 pin and select registers
of the sample read (section 2.3).

==================  ======  ===========  ==================
Module              Cells   Flip-flops   Area (um2)
==================  ======  ===========  ==================
``eq_capture``      2,515   597          45,275
``eq_sample_bank``  3,927   613          56,344
==================  ======  ===========  ==================

The unit testbench (``tb/unit/infra/capture_tb.sv``) runs capture with the
sample bank and reads every captured buffer back through the front port. Its
runs are listed below.

============  =================================================================
Run           Content
============  =================================================================
``stream``    8 bursts at full rate (no ``fe_ready`` stall), 8 with random gaps
``rules``     leading words, early burst start, overrun, ``enable`` low at a
              burst start, quiesce in mid-burst
``resets``    ``rst_fe_n`` alone (300 ns and 1 ns) and ``rst_core_n`` alone
              (200 ns and 160 ns) in mid-burst, each followed by a burst
              offered in the first cycle after the reset; a 2 ns core reset
              glitch followed by recovery
``slowcore``  ``clk_core`` at 8.2 MHz, so the FIFO fills and ``fe_ready`` falls
============  =================================================================

Every run checks that ``wr_gray`` and ``rd_gray`` change one bit at a time,
and that each word popped is the oldest word pushed since the last clear.
