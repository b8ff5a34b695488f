.. ===========================================================================
.. interface.rst : ports, streams and registers
.. ===========================================================================

======================================
Bhaktapur-EQ ports and registers
======================================

1 Ports
=======

Every port belongs to one interface, and each interface has its own prefix,
clock, die edge and timing budget. Inputs are sampled and outputs launched on
the rising edge of the interface's clock.

1.1 Clocks and resets
---------------------

The three clocks are mutually asynchronous. Each clock runs at its listed
frequency or up to 3% slower, never faster. Each reset is active low, is
asserted asynchronously and is released synchronously to its own clock.

==============  ======  =========  ==================================================
Port            Dir     Edge       Description
==============  ======  =========  ==================================================
``clk_core``    in      south      core clock, 120 MHz
``rst_core_n``  in      south      core reset
``clk_fe``      in      west       front-end clock, 26 MHz
``rst_fe_n``    in      west       front-end reset
``clk_apb``     in      south      APB clock, 50 MHz
``rst_apb_n``   in      south      APB reset
==============  ======  =========  ==================================================

1.2 Sample stream
-----------------

The sample stream is a valid/ready stream in ``clk_fe``. A word is
transferred in each cycle in which ``fe_valid`` and ``fe_ready`` are both
high. ``fe_valid`` must stay high and the other inputs stable until the word
is transferred.

========================  ======  ===================================================
Port                      Dir     Description
========================  ======  ===================================================
``fe_valid``              in      a word is offered
``fe_ready``              out     the block takes the offered word
``fe_data[47:0]``         in      sample word, layout as in the datasheet section 2.2
``fe_burst_start``        in      this word is symbol 0 of a burst
``fe_slot``               in      timeslot of the burst (0 or 1), read with symbol 0
``fe_burst_index[1:0]``   in      position of the burst in its radio block, read with
                                  symbol 0
========================  ======  ===================================================

1.3 Decoder streams
-------------------

Both decoder streams are valid/ready streams in ``clk_core`` with the same
transfer rule as the sample stream. One transfer on ``dec_ext_`` carries the
extrinsics of one pass of one timeslot, 116 words for GMSK or 348 for 8PSK,
with ``dec_ext_last`` on the final word. The decoder returns its a priori
values on ``dec_apr_`` as one transfer of the same length, with
``dec_apr_tag`` equal to the tag of the extrinsic transfer it answers.

=========================  ======  ==================================================
Port                       Dir     Description
=========================  ======  ==================================================
``dec_ext_valid``          out     an extrinsic word is offered
``dec_ext_ready``          in      the decoder takes it
``dec_ext_data[31:0]``     out     four LLRs, byte b for burst b
``dec_ext_last``           out     final word of the transfer
``dec_ext_tag[7:0]``       out     transfer tag, constant within a transfer
``dec_apr_valid``          in      an a priori word is offered
``dec_apr_ready``          out     the block takes it
``dec_apr_data[31:0]``     in      four LLRs, byte b for burst b
``dec_apr_last``           in      final word of the return
``dec_apr_tag[7:0]``       in      tag of the extrinsic transfer that this answers
=========================  ======  ==================================================

1.4 APB
-------

The register interface is an APB4 slave in ``clk_apb`` without
``PSTRB`` and ``PPROT``.

========================  ======  ==================================================
Port                      Dir     Description
========================  ======  ==================================================
``apb_psel``              in      select
``apb_penable``           in      access phase
``apb_pwrite``            in      write
``apb_paddr[11:0]``       in      byte address, bits 1:0 ignored
``apb_pwdata[31:0]``      in      write data
``apb_prdata[31:0]``      out     read data
``apb_pready``            out     access completes
``apb_pslverr``           out     access failed
``apb_irq``               out     interrupt, level, in ``clk_apb``
========================  ======  ==================================================

1.5 Test
--------

=========================  ======  ==================================================
Port                       Dir     Description
=========================  ======  ==================================================
``test_mode``              in      scan test mode
``test_scan_en``           in      scan shift enable
``test_scan_in[7:0]``      in      scan chain inputs
``test_scan_out[7:0]``     out     scan chain outputs (low until scan insertion)
``test_bist_en``           in      memory BIST request, asynchronous; high, and
                                   then low, for at least 3 ``clk_core`` cycles
                                   (25 ns) each
``test_bist_done``         out     memory BIST finished, in ``clk_core``
``test_bist_fail``         out     memory BIST found a fault, in ``clk_core``
=========================  ======  ==================================================

2 Registers
===========

The registers are listed in section 2.2 and are held in ``clk_core``.

2.1 Access
----------

An access is a normal APB setup and access phase. The block holds
``apb_pready`` low while the access is carried to ``clk_core`` and back, which
takes up to about ten ``clk_apb`` cycles. Every access has at least one wait
state. Reads of reserved bits return 0 and writes to them are ignored. Only
bits 23:0 of ``apb_pwdata`` are carried to the core, because no register has
a writable bit above them.

An access to an unmapped address (0x03C and above) completes after one wait
state with ``apb_pslverr`` high, writes nothing and reads 0. An access to a
mapped address waits while the core side is not ready. The core side becomes
ready 8 ``clk_core`` cycles after its synchronized reset ends, and the APB
side sees this through a two-flop synchronizer. After the APB side has seen
the core not ready for 12 ``clk_apb`` cycles of the access phase, the access
completes with ``apb_pslverr`` high, writes nothing and reads 0. An access
that starts while ``rst_core_n`` is low and stays low for the next 12 cycles
therefore fails, and an access that starts in the first cycle after
``rst_core_n`` rises is served. An access that is in flight to the core when
the core is reset completes at once with ``apb_pslverr`` high. An access that
starts in the cycle in which ``rst_core_n`` falls fails by one of these rules.

After ``rst_apb_n`` ends, the APB side waits 4 ``clk_apb`` cycles before it
carries an access to the core, so that a request dropped by the reset has
left the core's synchronizer. An access in this time waits.

2.2 Register map
----------------

The register map is given below. RW is read and write, RO read only, W1C
write 1 to clear, and W1S write 1 to start (reads 0). A write to an RO
register completes without ``apb_pslverr`` and changes nothing.

=======  ================  ====  ======  ===================================================
Offset   Name              Type  Reset   Fields
=======  ================  ====  ======  ===================================================
0x000    ``ID``            RO    see     32'h4245_5131
0x004    ``CTRL``          RW    0       0 ``ENABLE``: the sequencer accepts bursts and runs
                                         passes; 1 ``BIST_START`` (W1S)
0x008    ``ITERATIONS``    RW    3       1:0 iterations after the first pass, 0 to 3
0x00C    ``TSC``           RW    0       2:0 training sequence code of timeslot 0, 6:4 of
                                         timeslot 1, bit 3 reserved
0x010    ``DEC_TIMEOUT``   RW    300000  23:0 cycles of ``clk_core`` to wait for a
                                         decoder return
0x014    ``BLOCK_WAIT``    RW    700000  23:0 cycles of ``clk_core`` after the last captured
                                         burst of an incomplete block before it starts
0x018    ``STATUS``        RO    0       0 busy (section 3.6); 1 BIST running; 2 BIST done;
                                         3 BIST fail; 4 modulation of timeslot 0 (1 8PSK);
                                         5 of timeslot 1
0x01C    ``IRQ_STATUS``    W1C   0       0 block done, timeslot 0; 1 block done, timeslot 1;
                                         2 overrun; 3 decoder time-out; 4 BIST done;
                                         5 return discarded
0x020    ``IRQ_ENABLE``    RW    0       as ``IRQ_STATUS``
0x024    ``OVERRUNS``      RO    0       15:0 bursts dropped for a busy buffer
0x028    ``TIMEOUTS``      RO    0       15:0 decoder waits ended by time-out
0x02C    ``DISCARDS``      RO    0       15:0 decoder returns discarded
0x030    ``BIST_RESULT``   RO    0       14:0 fault per macro: 7:0 ``sample_ram``, 8
                                         ``param_ram``, 10:9 ``forward_ram``, 12:11
                                         ``ext_ram``, 14:13 ``apriori_ram``
0x034    ``PASS_CYCLES``   RO    0       23:0 ``clk_core`` cycles of the last burst pass of
                                         a present burst (section 3.6)
0x038    ``ERASURES``      RO    0       15:0 bursts equalized as erasures
=======  ================  ====  ======  ===================================================

The counters saturate at their top value and are cleared by
``rst_core_n`` only.

3 Operation
===========

3.1 Capture
-----------

While ``CTRL.ENABLE`` is set, a burst is written into the sample buffer of its
timeslot t and index b, buffer 4t + b, if that buffer is empty. Symbols 0 to
155 are written at addresses 0 to 155. The buffer becomes captured when
symbol 155 is written. A 157th word is taken and discarded. Words that do not
belong to a burst in capture (before the first ``fe_burst_start``, after
symbol 156, or while ``CTRL.ENABLE`` is clear) are taken and discarded.

A ``fe_burst_start`` that arrives before symbol 155 of the burst in capture
ends that burst as lost, and its buffer returns to empty. A burst whose buffer
is not empty is taken and discarded whole, ``OVERRUNS`` counts it and
``IRQ_STATUS.2`` is set. The block in work of that timeslot, or the block
waiting to start if none is in work, then ends after the pass that it is in,
or at once with its first pass if it has not started.

3.2 Radio blocks
----------------

A timeslot's block starts when its burst with index 3 is captured, or when
``BLOCK_WAIT`` cycles have passed since its last captured burst without
another. Each captured burst of the timeslot restarts this wait and reads
``BLOCK_WAIT`` again. The default ``BLOCK_WAIT`` is 700,000 cycles (5.8 ms),
which is more than the 4.615 ms between the bursts of a block and leaves the
block's passes time to finish before the next block's first burst.

A timeslot has at most one block in work. A burst captured while its
timeslot's block is in work (into the buffer of a missing burst) belongs to
the next block, and that block starts as soon as the block in work has ended
and its own start condition holds. The bursts that are captured when a block
starts are its present bursts. A burst that is missing at the start is
equalized as an erasure: its LLRs are zero in every pass, and ``ERASURES``
counts it when the block starts. ``ITERATIONS`` and ``TSC`` are read when the
block starts, so a write while the block runs takes effect with the next
block. The block count of a timeslot is 0 for its first block after a core
reset and increases by one at every block start, dropped blocks included.

The estimator and whitening run over the block's present bursts, and then the
block is ready for pass 0. A pass runs the trellis over bursts 0 to 3 of the
timeslot in this order, one burst pass at a time. The trellis takes ready
passes in the order in which they became ready. After pass p of timeslot t
the extrinsics go out on ``dec_ext_`` with the tag below.

========  ===================================================
Tag bits  Field
========  ===================================================
0         timeslot t
2:1       pass p
6:3       block count of timeslot t, modulo 16
7         abort marker (section 3.5)
========  ===================================================

Passes 0 to ``ITERATIONS`` - 1 wait for the decoder's return with the same
tag, and pass ``ITERATIONS`` ends the block when its transfer has ended. A
return whose last word arrives with the expected word count is stored in
``apriori_ram`` of its timeslot and becomes the a priori input of the next
pass. A return of another length is taken, counted in ``DISCARDS`` with
``IRQ_STATUS.5``, and leaves the next pass with zero a priori input. A return
whose tag is not awaited is taken and discarded whole, and counted in
``DISCARDS`` with ``IRQ_STATUS.5``. If no return has started ``DEC_TIMEOUT``
cycles after the last word of the extrinsic transfer, the block ends,
``TIMEOUTS`` counts it and ``IRQ_STATUS.3`` is set. When a block ends, its
buffers return to empty and ``IRQ_STATUS`` bit t is set.

A return with an awaited tag that has not ended ``DEC_TIMEOUT`` cycles after
its first word is dropped. The block then sends the one-word abort transfer
of section 3.5, with bits 6:0 of its tag equal to the awaited tag, and the
block ends as on a time-out. Words of the dropped return that arrive later
are taken as a return whose tag is not awaited.

Extrinsic transfers leave one at a time, in the order in which their passes
end, and an abort transfer goes ahead of transfers that have not begun. The
decoder may return in any order, since each return is matched by its tag.

An overrun stops the block in work of its timeslot, or the block waiting to
start if none is in work, from starting a further pass. The
pass in work, or pass 0 if no pass has started, is completed with its
transfer and, if it awaits a return, with that return or its time-out, and
then the block ends. A block that is waiting for its start condition starts
at once with the bursts it has.

3.3 Register writes
-------------------

``DEC_TIMEOUT`` and ``BLOCK_WAIT`` are read when their timers start.
``CTRL.ENABLE`` gates capture only. Clearing it stops capture at the next
burst, and captured bursts still form blocks, which start and run to their
end. The counters and ``IRQ_STATUS`` are updated in the cycle of the event,
and a W1C write in the same cycle as a new event leaves the bit set.
``apb_irq`` is high while some bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It is registered once in ``clk_core`` and carried to
``clk_apb`` through a two-flop synchronizer.

3.4 Resets
----------

Each domain's reset clears its own logic. Its effect on the other domains is
taken there through a synchronizer, and the crossing logic of the surviving
domain is cleared synchronously, so no flip-flop of a running domain changes
asynchronously.

=================  ==============================================================
Reset alone        Outcome
=================  ==============================================================
``rst_core_n``     every buffer empty, every block dropped, registers and
                   counters at reset values; ``fe_ready``, ``dec_ext_valid`` and
                   ``dec_apr_ready`` low; APB accesses complete with
                   ``apb_pslverr``; the front-end side of the FIFO is cleared
``rst_fe_n``       ``fe_ready`` low; a burst in capture is lost and its buffer
                   returns to empty; the core side of the FIFO is cleared; other
                   buffers and blocks go on
``rst_apb_n``      an access in flight is abandoned, and the core carries out a
                   write that it had already taken in full, or none of it;
                   registers keep their values; ``apb_irq`` low
=================  ==============================================================

After a reset ends, ``fe_ready`` rises only when both sides of the FIFO are
out of reset, and the first word taken must carry ``fe_burst_start`` to
start a burst. An access in the first cycle after a reset ends is served
normally.

3.5 Memory BIST
---------------

A rising edge of ``test_bist_en`` (synchronized) or a write of
``CTRL.BIST_START`` starts the memory BIST. A ``test_bist_en`` that is high
when a core reset ends counts as a rising edge. A start while a BIST is
already requested or running is ignored. From the start request
``STATUS.1`` is set and ``STATUS`` bits 2 and 3, ``test_bist_done`` and
``test_bist_fail`` are cleared.

The block first quiesces. ``fe_ready`` falls and a burst in capture is lost,
no block starts, and no estimation, burst pass or extrinsic transfer begins.
``dec_apr_ready`` stays low between returns, so no new return starts. Work
that has begun is finished: the estimator and whitening complete the block in
work, the trellis completes the burst pass in work (the rest of that pass is
not run), an extrinsic transfer that has begun is completed through its last
word, and a return that has begun is taken through its last word. If a
return with an awaited tag does not end within ``DEC_TIMEOUT`` cycles of its
first word, a one-word abort transfer (tag bit 7 set, data 0,
``dec_ext_last`` high) is sent, telling the decoder to drop what it holds, and
its block ends as on a time-out (section 3.2). Of the rest of that return,
the words offered in the two cycles after the deadline may be taken and are
discarded, and the others are not taken before the BIST ends. A return whose
tag is not awaited writes no memory
and is taken through its last word whenever it comes.

When the block is quiet, every block is dropped without setting
``IRQ_STATUS`` bits 0 and 1, every buffer becomes empty, no return is
awaited, and the BIST runs March C- on every macro through its BIST port.
When it ends, ``BIST_RESULT`` holds the fault of each macro (it keeps the
previous result until then), ``STATUS.1`` is cleared, ``STATUS.2`` and
``IRQ_STATUS.4`` are set, ``STATUS.3`` is set if any macro failed, and
``test_bist_done`` and ``test_bist_fail``
hold the result until the next BIST start or core reset. Capture and returns
resume 4 ``clk_core`` cycles after the end. ``A_MEN`` and ``A_BIST_MEN`` are
low for at least one cycle on each side of every ``A_BIST_EN`` change.

3.6 Sequencer
-------------

Each sample buffer has one owner at a time, kept by the sequencer in the
states below.

============  ===========================================================
State         Entered when
============  ===========================================================
empty         core reset, lost burst, end of its block, BIST start
capturing     the capture of a burst into the buffer begins
captured      symbol 155 is written
estimated     estimation and whitening of its block have ended
equalizing    pass 0 of its block starts
done          the trellis has ended the block's pass ``ITERATIONS``
============  ===========================================================

Capture writes only a capturing buffer, the estimator and whitening access
only captured buffers of the block in work, and the trellis reads only
estimated and equalizing buffers. ``STATUS.0`` (busy) is set while any buffer
is not empty, a block is in work, an extrinsic transfer is in progress, or a
return with an awaited tag is in progress.

``PASS_CYCLES`` counts the ``clk_core`` cycles from the start of a burst
pass on the trellis to its end, and is loaded at the end of every burst pass
of a present burst. A missing burst's pass leaves it unchanged.

The outcomes where requests meet on one resource in the same cycle, or
overlap in time, are listed below.

==============================  ==========================================================
Requests                        Outcome
==============================  ==========================================================
estimation for both timeslots   the block that asked first, timeslot 0 in the same cycle
passes of both timeslots ready  the pass that became ready first, timeslot 0 in the same
                                cycle
two transfers, or a transfer    the transfer in progress ends first, then the abort
and an abort                    transfer, then the others in the order their passes ended
block starts of both timeslots  both start, ``ERASURES`` adds both counts
time-outs of both timeslots     ``TIMEOUTS`` increases by 2
burst captured in the cycle of  the burst belongs to the next block of the timeslot
its timeslot's block start
overrun in the cycle of its     the overrun is counted, the next block is not stopped
timeslot's block end
first word of a return in the   the return counts and the time-out does not
cycle of the time-out
BIST start and a block start    the block starts and is dropped at the BIST start
in the same cycle
``CTRL.BIST_START`` and a       one BIST runs
``test_bist_en`` edge together
==============================  ==========================================================
