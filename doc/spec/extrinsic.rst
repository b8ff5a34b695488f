.. ===========================================================================
.. extrinsic.rst : extrinsic exchange
.. ===========================================================================

8 Extrinsic exchange
====================

``eq_extrinsic`` holds the four 512x32 LLR macros and both decoder streams.
``ext_ram[t]`` receives the trellis extrinsics of timeslot t and is sent to
the decoder on ``dec_ext_``. ``apriori_ram[t]`` receives the decoder's
return for timeslot t on ``dec_apr_`` and is read by the trellis as a priori
input. The layout of both is given in section 2.5.

8.1 Ports
---------

The ports towards the trellis and control are listed below. The decoder
stream ports are given in *Bhaktapur-EQ ports and registers*, section 1.3.

=========================  ======  ============================================================
Port                       Dir     Description
=========================  ======  ============================================================
``ext_we``                 in      trellis write of ``ext_llr[7:0]`` to byte ``ext_burst`` of
                                   word ``ext_addr[8:0]`` in ``ext_ram[ext_slot]``
``apr_re``                 in      trellis read of byte ``apr_burst`` of word ``apr_addr``
                                   in ``apriori_ram[apr_slot]``
``apr_llr[7:0]``           out     a priori LLR, two cycles after ``apr_re``
``apriori_valid[1:0]``     in      timeslot t has valid a priori input, read with ``apr_re``
``stream_start``           in      pulse, send ``stream_words`` words of ``ext_ram[stream_slot]``
``stream_abort``           in      pulse, send the one-word abort transfer
``stream_slot``            in      timeslot of the transfer
``stream_words[8:0]``      in      116 or 348
``stream_tag[7:0]``        in      tag of the transfer, shown on ``dec_ext_tag``
``stream_done``            out     pulse, the last word of the transfer was taken
``return_enable``          in      new returns may start (low in reset and while quiescing)
``await_valid[1:0]``       in      timeslot t awaits a return, and a fall during its return
                                   drops the return
``await_tag[15:0]``        in      awaited tag of timeslot t in bits 8t+7:8t
``await_words[17:0]``      in      expected word count of timeslot t in bits 9t+8:9t
``return_started``         out     pulse, an awaited return began
``return_done``            out     pulse, the last word of an awaited return was taken
``return_ok``              out     with ``return_done``: the word count was as expected
``return_slot``            out     timeslot of ``return_started`` and ``return_done``
``return_discarded``       out     pulse, a return with a tag not awaited began
``bist_*``                 in/out  BIST bundle of 4 macros, ``bist_fail[3:0]`` in the order
                                   ``ext_ram[0]``, ``ext_ram[1]``, ``apriori_ram[0]``,
                                   ``apriori_ram[1]``
=========================  ======  ============================================================

8.2 Ownership
-------------

While the trellis works on timeslot t, it writes ``ext_ram[t]`` and reads
``apriori_ram[t]``, and the decoder streams read ``ext_ram[1-t]`` and write
``apriori_ram[1-t]``. Control guarantees this order. An immediate assertion
fails when one macro is accessed by two sources in one cycle. ``A_DOUT`` of
every macro goes straight into a register of its own, because the 512x32
leaves only about 1.2 ns after its access time at the slow corner.

8.3 Trellis access
------------------

A trellis write changes only the byte of its burst, through the bit mask
``A_BM``. An a priori read presents the address in cycle 0, the macro output
is registered at the end of cycle 1, and ``apr_llr`` is the selected byte in
cycle 2. ``apr_llr`` is zero when ``apriori_valid`` of the timeslot was low
in cycle 0 or when no read was made.

8.4 Extrinsic transfer
----------------------

``stream_start`` loads the timeslot, the word count and the tag, and the unit
reads ``ext_ram`` from word 0 upwards. A read is issued only while fewer than
four words are in the read pipeline or the skid buffer. The skid buffer has
four entries, and its entry 0 drives ``dec_ext_valid``, ``dec_ext_data`` and
``dec_ext_last`` directly from flip-flops. The credit of four covers the
three cycles from a read to its entry in the skid buffer, so the transfer
runs at one word a cycle while ``dec_ext_ready`` is high. ``dec_ext_ready``
drives only the skid buffer and the credit counter. ``stream_done`` pulses
one cycle after the last word is taken.

``stream_abort`` sends one word with data 0 and ``dec_ext_last`` high, tagged
with ``stream_tag``, without reading a macro. Control must not start a
transfer or an abort before ``stream_done`` of the previous one.

8.5 Decoder returns
-------------------

A word taken on ``dec_apr_`` is registered and handled in the next cycle. The
first word of a return is matched against the awaited tags. A return matches
timeslot t when ``await_valid[t]`` is set and ``dec_apr_tag`` equals the
awaited tag of t, and timeslot 0 is checked first. The outcome of a return is
given below.

=============================  ===============================================================
Return                         Outcome
=============================  ===============================================================
tag awaited by timeslot t      ``return_started``; word n is written at address n of
                               ``apriori_ram[t]``; ``return_done`` with the last word, and
                               ``return_ok`` when the return held exactly ``await_words`` of t
tag not awaited                ``return_discarded`` with the first word; every word is taken
                               and nothing is written
=============================  ===============================================================

A long return writes no further than address 511, and its count stops at
512, so it never ends with ``return_ok``. Control must hold the awaited tag
and word count of a timeslot stable while its return is in progress, and it
decides from ``return_ok`` whether the next pass has a priori input.

A return in progress is dropped when ``await_valid`` of its timeslot falls
before its last word. Control does this at the deadline of section 9.4, in
the cycle in which the bank handles the first word taken after the deadline.
No further word is written, and the next word of the return, in that cycle
or later, is handled as the first word of a return whose tag is not awaited.
The rest of the dropped return is therefore discarded and counted once.

``dec_apr_ready`` is driven by a flip-flop. It is high when ``return_enable``
is high or when a return has begun and its last word has not been taken, so a
return in progress is taken through its last word after control stops new
ones. A dropped return no longer counts as begun. While ``return_enable`` is
low, the words of its rest offered in the two cycles after the deadline can
still be taken and are discarded, and from the third cycle on its rest waits.

8.6 Reset
---------

``rst_core_n`` clears the skid buffer, the read pipeline and the return
state. ``dec_ext_valid`` and ``dec_apr_ready`` are low while the unit is in
reset. ``dec_apr_ready`` rises one cycle after the reset ends if
``return_enable`` is high, and a return offered in the first cycle after the
reset is then taken normally. The contents of the macros are kept, and
control treats them as invalid.

8.7 Size and testbench
----------------------

The cell count below is from Yosys with the slow liberty of the kit and the
SRAM wrappers as black boxes, and it is an estimate until the trial synthesis
of the block.

==================  ======  ===========  ==================
Module              Cells   Flip-flops   Area (um2)
==================  ======  ===========  ==================
``eq_extrinsic``    1,264   394          28,306
==================  ======  ===========  ==================

The unit testbench (``tb/unit/infra/extrinsic_tb.sv``) checks every word of
each transfer, the hold rule of ``dec_ext_``, and every a priori byte through
the trellis read port. Its runs are listed below.

============  =====================================================================
Run           Content
============  =====================================================================
``streams``   348 words at full rate (measured 348 cycles from first to last
              word), transfers with ``dec_ext_ready`` high 40% and 70% of cycles,
              both timeslots, the abort transfer
``returns``   returns of 116 and 348 words with random gaps read back by the
              trellis port, a priori invalid, short and long returns, tags not
              awaited, ``return_enable`` dropped in mid-return
``drops``     ``await_valid`` dropped after 30 words of a return, with
              ``return_enable`` high (the rest is taken at once) and low (the
              rest waits with ``dec_apr_ready`` low), the rest discarded once,
              only the first 30 words written
``reset``     ``rst_core_n`` in mid-transfer and mid-return, then a return offered
              at once and a new transfer
============  =====================================================================
