.. ===========================================================================
.. control.rst : control and sequencing
.. ===========================================================================

9 Control and sequencing
========================

``eq_control`` holds the APB slave, the registers and the pass sequencer. The
APB slave runs in ``clk_apb`` and carries each access to the registers in
``clk_core`` through a four-phase request and acknowledge handshake. The
sequencer owns the eight sample buffers, starts the estimator, the trellis
and the extrinsic transfers, matches decoder returns to their blocks and runs
the memory BIST start. The rules that are seen at the ports are given in
*Bhaktapur-EQ ports and registers*, section 3. This section describes how the
unit carries them out.

The unit is built from the modules below.

========================  ============  ==================================================
Module                    Clock         Contents
========================  ============  ==================================================
``eq_control``            ``clk_core``  sample buffer owners, shared unit order, trellis
                                        burst loop, transfers, stalled returns, BIST
                                        start, status
``eq_control_apb``        ``clk_apb``   APB slave, request side of the handshake,
                                        interrupt synchronizer
``eq_control_regs``       ``clk_core``  acknowledge side of the handshake, registers,
                                        counters, interrupt status
``eq_control_block``      ``clk_core``  radio block state of one timeslot, two instances
========================  ============  ==================================================

9.1 Register access
-------------------

In the access phase of a mapped address the APB side loads the holding
registers (write flag, register index and write data bits 23:0) and raises
``request``. The core side synchronizes ``request`` with ``eq_sync``, carries
out the access in the first cycle in which it sees it, loads the read
holding register and raises ``acknowledge``. The APB side synchronizes
``acknowledge``, takes the read data, drops ``request`` and completes the
access with ``apb_pready``. The core drops ``acknowledge`` when it sees
``request`` low, and the APB side starts no new request until it sees
``acknowledge`` low.

The holding registers on both sides have no reset. The APB side changes its
holding registers only while ``request`` and the synchronized
``acknowledge`` are both low, and the core changes its read holding register
only in the cycle in which it carries out an access, so each side samples
data that has been stable for at least two cycles of the sampling clock.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` leave from flops.

The wait states of an access are listed below. The mapped figure was
measured in simulation at 50 MHz and 120 MHz and depends on the phase
between the clocks.

==============================  ===========  ========================================
Access                          Wait states  Path
==============================  ===========  ========================================
unmapped address                1            decode in ``clk_apb``
mapped address                  4 or 5       ``request`` synchronizer, access in
                                             ``clk_core``, ``acknowledge``
                                             synchronizer, response flop
first cycle after a core reset  8            core ready delay, then as mapped
core not ready                  12           fails with ``apb_pslverr``
==============================  ===========  ========================================

Two timing rules keep the handshake safe across a reset of one side.

* The core side raises ``core_ready`` only 8 cycles after its synchronized
  reset ends and with ``request`` seen low. The APB side therefore always
  sees ``core_ready`` low after a core reset, drops a request that was in
  flight and answers it with ``apb_pslverr``. A request left over from before
  the core reset is never carried out.
* After ``rst_apb_n`` ends, the APB side waits 4 ``clk_apb`` cycles (80 ns)
  before it loads the holding registers. A request that the reset dropped
  reaches the core at most 3 ``clk_core`` cycles (25 ns) later, so the core
  never samples holding registers that change under it. The core carries out
  such a request in full or not at all.

9.2 Registers
-------------

The register map is given in *Bhaktapur-EQ ports and registers*, section
2.2. ``eq_control_regs`` holds the settings, ``IRQ_STATUS``, ``IRQ_ENABLE``
and the four counters. The counters saturate at 65,535. An event pulse from
the sequencer sets its ``IRQ_STATUS`` bit in the next cycle, and a W1C write
in that cycle clears only bits without a new event. The core side's
interrupt flop is the OR of the bits of ``IRQ_STATUS`` AND ``IRQ_ENABLE``,
and ``apb_irq`` is that flop after a two-flop synchronizer in ``clk_apb``.

9.3 Radio block states
----------------------

Each timeslot has one ``eq_control_block`` with the states below.

===============  =======================================================  ===============
State            Work                                                     Next
===============  =======================================================  ===============
``IDLE``         waits for burst 3, the ``BLOCK_WAIT`` time-out or an     ``FRONT_WAIT``
                 overrun, with at least one captured burst
``FRONT_WAIT``   asks for the estimator and whitening                     ``FRONT``
``FRONT``        estimation and whitening of the present bursts           ``READY``
``READY``        pass p is ready and asks for the trellis                 ``PASS``
``PASS``         the trellis runs bursts 0 to 3 of pass p                 ``SEND_WAIT``
``SEND_WAIT``    asks for the extrinsic stream                            ``SEND``
``SEND``         the transfer of pass p is in progress                    ``AWAIT`` or
                                                                          ``IDLE``
``AWAIT``        waits for the return of pass p, or its time-out          ``READY`` or
                                                                          ``IDLE``
===============  =======================================================  ===============

At the start the block latches its present mask (the captured bursts of the
timeslot that no block holds), ``ITERATIONS`` as its last pass, the
timeslot's ``TSC`` and the block count. The estimator's decision is latched
as the modulation of the timeslot, which ``STATUS`` shows and which sets the
transfer length of 116 or 348 words. The a priori flag of the timeslot is
cleared when a transfer begins and set by a return of the expected length,
and it is passed to the trellis with every burst pass and to the LLR bank.

The ``BLOCK_WAIT`` timer is loaded at every captured burst of the timeslot and
counts down to zero. The block's ``DEC_TIMEOUT`` timer is loaded when the
transfer ends and again at ``return_started`` of the awaited return. If it
reaches zero before a return starts, the block ends on a time-out. The
return has passed its deadline (section 9.4) when the timer reaches one
during the return, or in the cycle of the reload when it is reloaded with
zero. The reload comes a cycle after the LLR bank matched the first word,
hence the count of one.

``await_valid`` is high in ``AWAIT`` except in the cycle in which the wait
ends by ``return_done``, a time-out or the deadline. The LLR bank matches a
first word one cycle before ``return_started`` reaches the block, so a return
whose first word is matched in that cycle is discarded.

An overrun sets the block's cut flag. The flag makes an ``IDLE`` block with
captured bursts start, makes a block in ``READY`` for a pass above 0 end at
once, and makes ``AWAIT`` end the block after the return. It is cleared when
the block ends. The overrun reaches the block one cycle after its burst start
was framed. One framed in the cycle of a block end belongs to the ended
block, so it neither cuts nor starts the next block.

9.4 Shared units
----------------

The estimator and whitening, the trellis and the extrinsic stream each serve
one block at a time, in the order in which the requests were made. Requests
that rise in the same cycle go to timeslot 0. No grant is given while the
block quiesces for the BIST.

A timeslot has one block, and that block waits for one shared unit at a time,
so the estimator and the trellis can only be busy with the other timeslot's
block. At most one request therefore waits for either of them, and it is
served when the unit becomes free. The extrinsic stream gives no grant while
an abort waits, so requests of both timeslots can wait for it. A flag keeps
the timeslot of the older stream request, which is served first.

A trellis grant starts the burst loop. The loop presents ``tr_start`` with
the timeslot, burst b, modulation, present bit and a priori flag for b = 0
to 3 in turn, and waits for ``tr_done`` each time. The fourth ``tr_done``
ends the pass. A burst counter of 24 bits runs from ``tr_start`` and is
copied to ``PASS_CYCLES`` at ``tr_done`` of a present burst.

An awaited return is timed from its first word, taken in cycle m, and its
deadline is cycle m + ``DEC_TIMEOUT``. A return whose last word is taken by
the deadline ends normally. Otherwise it is dropped at the deadline. The
block ends as on a time-out (``TIMEOUTS``, ``IRQ_STATUS.3`` and bit t), and
``await_valid`` falls in the cycle in which the LLR bank handles the word
taken in cycle m + ``DEC_TIMEOUT`` + 1. The bank writes no word taken after
the deadline and takes the rest as a return whose tag is not awaited
(section 8.5).

At the deadline the awaited tag is kept and an abort is queued for the
timeslot. The abort waits for a transfer in progress, goes ahead of waiting
transfers, and is issued as ``stream_abort`` with the kept tag and bit 7 set.
On an idle stream the abort word is offered 8 cycles after the deadline. A
transfer whose first word is offered up to 7 cycles after the deadline has
begun and goes first. Each timeslot holds at most one abort, because no
transfer is granted while an abort waits, and two aborts leave in the order
of their deadlines, timeslot 0 first when both fall in one cycle.

9.5 Memory BIST start
---------------------

The BIST start has four states. ``IDLE`` takes a start request, which is a
``CTRL.BIST_START`` write or a rising edge of the synchronized
``test_bist_en``. ``QUIESCE`` holds the capture and the return port and gives
no grants. It lasts at least 4 cycles, so that the capture has lost its burst
and reported it, and until the estimator, the trellis, the extrinsic stream
and any awaited return are idle. A trellis pass that is left after its
current burst pass is not finished. In the last ``QUIESCE`` cycle every block
is dropped and every buffer becomes empty, and ``bist_start`` is pulsed in
the next. ``RUN`` waits for ``bist_done`` and latches the result. ``TAIL``
keeps the quiesce and the unit clocks on for 4 more cycles, so that the BIST
bundle registers of every unit return to idle before their clocks stop.

9.6 Ports
---------

The ports of ``eq_control`` are listed below. The APB ports are those of the
block.

=======================  ====  ==========================================================
Port                     Dir   Description
=======================  ====  ==========================================================
``clk_apb``              in    APB clock
``rst_apb_n``            in    APB reset, synchronized
``apb_*``                      APB slave and ``apb_irq``
``clk``                  in    core clock, not gated
``rst_n``                in    core reset, synchronized
``bist_pin``             in    ``test_bist_en`` after ``eq_sync``
``test_bist_done``       out   BIST result held, also ``STATUS.2``
``test_bist_fail``       out   BIST result held, also ``STATUS.3``
``bist_active``          out   BIST running or in its tail, clock gate enable
``capture_enable``       out   ``CTRL.ENABLE`` and not quiescing
``capture_quiesce``      out   quiesce for the BIST
``buffer_empty[7:0]``    out   buffer b is empty
``capture_started``      in    capture into ``event_buffer`` began
``capture_done``         in    ``event_buffer`` captured
``capture_lost``         in    ``lost_buffer`` lost
``capture_overrun``      in    burst for ``event_buffer`` dropped
``event_buffer[2:0]``    in    buffer of the started, done or overrun event
``lost_buffer[2:0]``     in    buffer of the lost event
``front_start``          out   start estimation and whitening of a block
``front_slot``           out   timeslot, held
``front_present[3:0]``   out   present mask, held
``front_tsc[2:0]``       out   training sequence code, held
``front_done``           in    block estimated and whitened
``front_modulation``     in    decision, valid with ``front_done``
``front_busy``           in    estimator or whitening at work
``tr_start``             out   start a burst pass
``tr_slot``              out   timeslot, held
``tr_burst[1:0]``        out   burst, held
``tr_modulation``        out   modulation, held
``tr_present``           out   burst present, held
``tr_apriori``           out   a priori input valid, held
``tr_done``              in    burst pass ended
``tr_busy``              in    trellis at work
``stream_start``         out   start an extrinsic transfer
``stream_abort``         out   send the abort transfer
``stream_slot``          out   timeslot, held
``stream_words[8:0]``    out   116 or 348, held
``stream_tag[7:0]``      out   transfer tag, held
``stream_done``          in    last word of the transfer taken
``apriori_valid[1:0]``   out   a priori flag of each timeslot
``return_enable``        out   a new return may start
``await_valid[1:0]``     out   timeslot t awaits a return (section 9.3)
``await_tag[15:0]``      out   awaited tag, timeslot t in bits 8t + 7 to 8t
``await_words[17:0]``    out   expected length, timeslot t in bits 9t + 8 to 9t
``return_started``       in    first word of an awaited return
``return_done``          in    last word of an awaited return
``return_ok``            in    the return had the expected length, with ``return_done``
``return_slot``          in    timeslot of ``return_started`` or ``return_done``
``return_discarded``     in    first word of a return whose tag is not awaited
``bist_start``           out   start March C-
``bist_done``            in    March C- ended
``bist_result[14:0]``    in    fault per macro, with ``bist_done``
=======================  ====  ==========================================================

9.7 Assertions
--------------

The unit asserts that a capture starts only in an empty buffer (or in the
buffer whose burst is lost in the same cycle), that a capture ends only in a
capturing buffer, that ``front_done``, ``tr_done``, ``stream_done`` and
``bist_done`` arrive only while the sequencer waits for them, and that no
shared unit gives two grants in one cycle.
