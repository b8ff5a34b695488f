.. ===========================================================================
.. numbers.rst : data formats and memories
.. ===========================================================================

2 Data formats and memories
===========================

2.1 Number formats
------------------

Every number is two's complement unless marked unsigned. Rounding is by
truncation toward minus infinity (an arithmetic right shift) unless a unit's
section says otherwise, and every narrowing step saturates to the target
width.

The formats that cross a unit boundary are listed below.

=====================  ======  ==================================================
Quantity               Bits    Meaning
=====================  ======  ==================================================
received sample        12      I or Q of one branch, as delivered by the front end
whitened sample        12      I or Q of one branch after derotation and whitening
whitened tap           12      I or Q of one tap of one branch, same scale as the
                               whitened samples
LLR                    8       log P(bit = 0) / P(bit = 1), saturated to -127..127;
                               -128 is never produced; positive favours 0
=====================  ======  ==================================================

2.2 Sample word
---------------

A 48-bit word holds one symbol of both branches. The front end delivers it in
this layout, and whitening overwrites it in place in the same layout.

=======  =================
Bits     Field
=======  =================
11:0     branch 0, I
23:12    branch 0, Q
35:24    branch 1, I
47:36    branch 1, Q
=======  =================

2.3 Memories
------------

The 15 macros are the kit's single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` SRAMs
with their BIST ports. ``A_DLY`` is tied to 1. Read data appears on
``A_DOUT`` after the clock edge that samples the read. The wrappers of the
sample, parameter and forward macros hold ``A_DOUT`` in a pin register
(``dout_q``), which is the only load of the bus. The 512x32 wrappers
register ``A_DOUT`` for their BIST compare, and the LLR bank registers it
once more for its own use. The read latency of each macro, from the cycle
that presents the address to the cycle in which the word can be used, is
listed below.

=====================  =======  ============================================
Macro                  Cycles   Registers after ``A_DOUT``
=====================  =======  ============================================
``sample_ram[0..7]``   3        pin register, port select (section 3.3)
``param_ram``          2        pin register (section 3.4)
``forward_ram[0..1]``  3        pin register, row buffer select (section 7.6)
``ext_ram[0..1]``      2        read register of the LLR bank
``apriori_ram[0..1]``  2        read register of the LLR bank
=====================  =======  ============================================

The access of a sample macro takes 5.4 to 5.7 ns of the 8.33 ns period at
the slow corner, which leaves too little for logic or long wire in the
access cycle. The timing of run r14 at the slow corner showed three such
reads: the eight-way sample select into ``fr_rdata[45]`` from
``sample_ram[4]`` (-5.611 ns after the ECO), the BIST byte compare of
``param_ram`` on its raw ``A_DOUT`` while the read register stood 580 um
from the macro (-3.342 ns before the ECO), and the two-way select of the
backward recursion into its row buffer beside ``forward_ram[0]`` in the
north, 1.3 to 1.4 mm from ``forward_ram[1]`` on the south edge (-0.457 ns
on 26 endpoints before the ECO, -0.90 ns on 192 after it). Each select and
compare therefore reads the pin registers in the cycle after the access.
The pin registers of each macro are placed, fixed, in two rows along its
pin edge.

The macros and their contents are listed below.

=====================  ========  =======================================================
Instance               Size      Contents
=====================  ========  =======================================================
``sample_ram[0..7]``   256x48    burst b of timeslot t at index 4t + b; address = symbol;
                                 words 156 to 165 hold the raw taps between estimation
                                 and whitening
``param_ram``          64x64     8 words a burst at address 8(4t + b) + w
``forward_ram[0..1]``  256x64    forward state metrics of one window each, ping-pong
``ext_ram[0..1]``      512x32    equalizer extrinsics of timeslot t, deinterleaved order
``apriori_ram[0..1]``  512x32    decoder returns for timeslot t, deinterleaved order
=====================  ========  =======================================================

2.4 Parameter words
-------------------

Each burst has eight 64-bit words in ``param_ram``. Word 0 is written by the
estimator, words 1 to 7 by whitening. The trellis reads words 0 to 5 at the
start of each pass of the burst.

====  =======  ===============================================================
Word  Bits     Field
====  =======  ===============================================================
0     0        burst present (0: missing, equalized as erasures)
0     1        modulation of the radio block (0 GMSK, 1 8PSK)
0     4:2      training sequence code
0     63:5     zero
1-5   23:0     whitened tap k = w - 1 of branch 0 (I in 11:0, Q in 23:12)
1-5   47:24    whitened tap k = w - 1 of branch 1 (I in 35:24, Q in 47:36)
1-5   63:48    zero
6-7   63:0     covariance and whitening terms, defined in section 6
====  =======  ===============================================================

With 8PSK only taps 0 to 2 are used, and words 4 and 5 are zero.

2.5 LLR order and deinterleaving
--------------------------------

The LLRs of one burst are numbered j = 0 to M - 1 in symbol order, with M =
116 for GMSK and 348 for 8PSK. The first half-burst gives j = 0 to M/2 - 1
(symbols 3 to 60) and the second the rest (symbols 87 to 144). An 8PSK symbol
gives three LLRs, j = 3s, 3s + 1 and 3s + 2 for its bits d(3s), d(3s+1) and
d(3s+2) in the Gray mapping of 3GPP TS 45.004, where s counts the equalized
symbols from 0. A GMSK symbol n gives one LLR, for its data bit d(n) ahead of
the differential encoding of 3GPP TS 45.004. That encoding and the phase steps
of the modulator cancel in the derotation, so the derotated symbol n is
1 - 2 d(n), up to a sign common to the burst, and carries d(n) itself.

The four bursts of a radio block are interleaved over the block. LLR j of
burst b goes to the deinterleaved index

    k = 4 ((49 j) mod M) + b

which is a bijection onto 0 to 4M - 1 because 49 is prime to 116 and to 348.
Index k is held in word k / 4 of the timeslot's ``ext_ram``, in byte k mod 4
(byte 0 in bits 7:0). The decoder sees the words in address order, 116 words
for a GMSK block and 348 for an 8PSK block, and returns its a priori values in
the same layout.
