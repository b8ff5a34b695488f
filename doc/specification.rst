.. ===========================================================================
.. specification.rst : Bhaktapur-EQ block datasheet
.. ===========================================================================

==============================
Bhaktapur-EQ block datasheet
==============================

1 Design
========

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem. It is one flat hardened block, ``bhaktapur_eq``, in IHP
SG13G2 at 120 MHz, with 15 single-port SRAM macros. At 16 lanes it holds
about 77,000 logic cells at synthesis (52,000 of them in the trellis) and
about 102,000 placed cells with scan, repair buffers, the clock tree and
antenna diodes (run s19: 77,443 logic cells, trellis 51,935; run r22:
102,183 placed cells, 617 of them antenna diodes). The ceiling is
160,000 cells, twice the synthesized netlist of about 80,000 cells with
its buffers.

A normal burst from each of the two receive antennas enters from the receive
front end in the west, one 48-bit word a symbol. The block stores the burst,
estimates the channel of each antenna branch over the training sequence,
whitens both branches against a cochannel interferer, and then equalizes the
burst with a sliding-window max-log-MAP trellis. The extrinsic log-likelihood
ratios go east to the convolutional decoder in deinterleaved order, and the
decoder's returns come back as a priori input for up to three further passes.

The number of parallel branch-metric lanes, ``LANES``, is the main sizing
parameter. It is 16 in this implementation and may be set from 16 to 20.

1.1 Processing steps
--------------------

The steps below are listed in the order in which a burst passes through them.

====  ================  =====================================================  ==========================
Step  Unit              Work                                                   Rate
====  ================  =====================================================  ==========================
1     ``eq_capture``    clock-domain crossing from ``clk_fe``, burst framing,  one word a symbol
                        write into the burst's sample SRAM
2     ``eq_chest``      training correlation at both rotations, modulation     once a burst
                        decision per radio block, least-squares taps
3     ``eq_whiten``     derotation, residual covariance, Cholesky factor and   once a burst
                        its inverse, whitening of samples and taps
4     ``eq_trellis``    sliding-window max-log-MAP with a priori input         every pass
5     ``eq_extrinsic``  deinterleaved LLR store, decoder streams               every pass
====  ================  =====================================================  ==========================

1.2 Burst format
----------------

A burst is 156 or 157 symbols. Symbol positions are counted from the word that
carries ``fe_burst_start``, which is symbol 0. Both modulations use the same
positions.

=============  ===================  =========================================
Symbols        GMSK                 8PSK
=============  ===================  =========================================
0 to 2         tail                 tail
3 to 59        data bits            data symbols (3 bits each), 3 to 60
60             stealing flag        (data)
61 to 86       training sequence    training sequence
87             stealing flag        (data), data symbols 87 to 144
88 to 144      data bits            (data)
145 to 147     tail                 tail
148 to 156     guard period         guard period
=============  ===================  =========================================

The equalized part of a burst is therefore symbols 3 to 60 and 87 to 144, 116
symbols. A GMSK burst gives 116 LLRs and an 8PSK burst 348.

.. include:: spec/numbers.rst

.. include:: spec/units.rst

.. include:: spec/capture.rst

.. include:: spec/chest.rst

.. include:: spec/whiten.rst

.. include:: spec/trellis.rst

.. include:: spec/extrinsic.rst

.. include:: spec/control.rst

.. include:: spec/clocks.rst

.. include:: spec/test.rst

.. include:: spec/scan.rst

.. include:: spec/floorplan.rst

.. include:: spec/power.rst

.. include:: spec/verification.rst
