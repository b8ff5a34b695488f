.. ===========================================================================
.. verification.rst : reference model, test vectors and bit error rate
.. ===========================================================================

14 Verification
===============

The block is verified against a bit-true reference model written in Python
with numpy. For the same received sample words, register settings and decoder
returns, the model gives every word of every extrinsic transfer on
``dec_ext_``. The top-level testbench sends the model's bursts, answers with
the model's decoder returns, and compares the words that leave the block with
the model's.

14.1 Reference model
--------------------

The model is built from one file a unit, and the block model composes them.
The units are listed below.

==========================  ========================================================
File                        Contents
==========================  ========================================================
``model/eq_capture.py``     burst framing of section 4 into the eight sample buffers
``model/eq_chest.py``       training symbols, correlation, modulation decision, taps
``model/eq_whiten.py``      derotation, covariance, whitening, parameter words
``model/eq_trellis.py``     max-log-MAP of one burst pass, LLRs in burst order j
``model/eq_extrinsic.py``   word layout of the decoder streams, stand-in decoder
``model/bhaktapur_eq.py``   block starts and ends, passes, a priori input
``model/channel.py``        bursts, channels, interferer, noise and quantization
``model/gmsk_bursts.py``    GMSK bursts modulated from their data bits (section 14.2)
``model/make_cases.py``     case files of the testbench runs
``model/ber.py``            bit error rate of the hard decisions of pass 0
==========================  ========================================================

The block model applies the following rules of the operation described in
*Bhaktapur-EQ ports and registers*, section 3:

- A block holds the bursts of its timeslot that are captured when it starts.
  Its present mask has bit b set for burst b.
- The estimator and whitening run once over the present bursts and give one
  modulation for the block.
- Pass 0 has no a priori input. Pass p + 1 uses the decoder return of pass p
  when that return has the expected length, and zero a priori input
  otherwise.
- A missing burst gives zero LLRs in its byte of every word in every pass.
- LLR j of burst b is placed in byte b of word (49 j) mod M, as in section
  2.5. The a priori input of burst b is read back through the same map.
- A block gives ``ITERATIONS`` + 1 transfers. A decoder time-out, an overrun
  during a pass, a BIST start or a core reset ends it earlier, after the
  transfers that were already complete.

The model also gives the cycles of a block's estimation and whitening, from
``start`` to ``done`` of ``eq_chest`` without ``param_ram`` stalls. A block
takes 82 cycles, and each present burst adds 2,051 cycles (8PSK) or 2,075
cycles (GMSK), one cycle for each two-bit shift in the normalizations of
r11 and of the determinant, and one for each bit of the common scale (section
6.10). This count gives every block of the front unit bench exactly, from
82 cycles with no burst present to 8,470 for four GMSK bursts.

14.2 Test bursts
----------------

``model/channel.py`` generates the normal bursts of section 1.2 on two antenna
branches. The symbols are generated on the derotated channel and then rotated
by n x 3 pi/8 (8PSK) or n x pi/2 (GMSK) at symbol n.

8PSK symbols carry three data bits each, mapped by the Gray code of 3GPP TS
45.004 to exp(j pi v / 4) with symbol index v. The tail symbols are index 0
(bits 1, 1, 1). GMSK is linearized, and the derotated symbol n is
x(n) = 1 - 2 d(n) with the data bit d(n) of section 2.5. The tail bits are 0,
and d(n) of the training is the TSC bit.
For both modulations the training symbols 61 to 86 are the training symbols
of section 5.2. The guard symbols 148 to 155 carry no signal.

Each branch has its own multipath channel at symbol spacing with independent
Rayleigh taps. GMSK adds the main Laurent pulse C0 of BT = 0.3, sampled at the
symbol rate and normalized to unit energy, which is folded into the channel.
Its samples are 0.2811, 1.0 and 0.2809, and the outer samples, below 0.001,
are left out. The channels are given in the table below.

==========  ================================  =============================
Modulation  Multipath tap powers              Taps with the pulse
==========  ================================  =============================
8PSK        0.6, 0.3, 0.1                     3
GMSK        0.6, 0.3, 0.1                     5
==========  ================================  =============================

The interferer is a burst of the same modulation with TSC (C + 4) mod 8 for a
wanted TSC C, with its own data and its own channel on each branch, aligned
in time with the wanted burst. SNR and SIR are ratios of mean powers on each
branch, against the wanted signal's mean power. The noise is white and
complex Gaussian, independent on the two branches. The two branches are
scaled together to an RMS of 400 LSB a real dimension over the 156 samples,
rounded to the nearest integer and saturated to 12 bits.

Blocks 1 and 2 of the *gmsk* run come from ``model/gmsk_bursts.py``
instead, which modulates data bits as 3GPP TS 45.004 (Modulation, section 2)
does for GMSK. A burst holds random data bits d(n) in symbols 3 to 60 and 87
to 144, tail bits 0 in symbols 0 to 2 and 145 to 147, and the TSC bits of
section 5.2 in symbols 61 to 86. The bits are differentially encoded as
d^(n) = d(n) xor d(n - 1), with a 1 ahead of the burst, and symbol n
advances the phase by (1 - 2 d^(n)) pi/2. This envelope, at one sample a
symbol, passes each branch's own 5-tap channel (three Rayleigh paths of
the table above through the main Laurent pulse), and noise and quantization
follow as above. After derotation by n pi/2, symbol n is 1 - 2 d(n) times a
constant phase, so the LLR of symbol n must carry the data bit d(n). The
data bits are written into the case for the testbench to compare with.

Block 2 of the *edges* run tests the modulation decision near its
threshold. Each of its bursts holds a GMSK burst through the real channel
(1, 0.5) and an 8PSK burst of the same TSC through the imaginary channel
j g (1, -0.4), with the sign of the second tap turned on branch 1, and
white noise at 20 dB. The GMSK rotation then finds its taps mostly in I and
the 8PSK rotation mostly in Q, and the gain g = 1.036 brings the two
energies within 0.2% of each other.

Every burst is generated from a fixed seed with numpy's default generator,
so the case files are the same on every run.

14.3 Stand-in decoder
---------------------

The decoder is replaced by a fixed rule that makes the a priori path carry
values that differ from the extrinsic values. Each byte of a return word is
computed from the same byte of the extrinsic word:

    a = sat((3 e) >> 2)

with an arithmetic shift and saturation to -127 to 127. A zero byte, as given
by a missing burst, stays zero.

14.4 Case files
---------------

``python3 model/make_cases.py`` writes the case files of every run into
``tests/cases/<run>/``. It takes about 10 s. Each file is read with
``$readmemh`` and starts with the comment line
``// generated by model/make_cases.py``. Blocks are numbered N = 0, 1 and
so on in the order in which the testbench sends them. The files are listed
below.

=================  ========================================================
File               Contents
=================  ========================================================
``blocks.txt``     one line a block: ``block N slot T mod M tsc C iterations
                   I present P transfers X front F``, with P in hex
``blocks.hex``     one 32-bit word a block, fields below
``front.hex``      one word a block, the model's cycles F of its estimation
                   and whitening (section 14.1)
``burst_N_B.hex``  156 words of 12 hex digits, the samples of burst B of
                   block N
``ext_N_P.hex``    M words of 8 hex digits, the extrinsic transfer of pass P
                   of block N
``apr_N_P.hex``    M words of 8 hex digits, the decoder return for pass P of
                   block N, written for every pass P < I that has a transfer
``white_N_B.hex``  156 words of 12 hex digits, the whitened symbols 0 to 155
                   of burst B of block N, for a present burst
``bits_N.hex``     4 words of M/4 hex digits, for a block modulated from its
                   data bits: bit j of word B is the data bit of LLR j of
                   burst B
``param_N_B.hex``  8 words of 16 hex digits, the parameter words of burst B of
                   block N (section 6.7)
=================  ========================================================

Every block has four burst files, including bursts that are lost, dropped or
sent while capture is disabled. The fields of a ``blocks.hex`` word are given
below.

=======  ==============================================================
Bits     Field
=======  ==============================================================
0        timeslot
1        modulation as decided by the model (0 GMSK, 1 8PSK)
4:2      training sequence code, to be written to ``TSC``
6:5      iterations, to be written to ``ITERATIONS`` before the block
         starts
10:7     present mask as the model saw it
13:11    number of extrinsic transfers expected, passes 0 to X - 1
31:14    zero
=======  ==============================================================

14.5 Cases
----------

The blocks of each run are listed below. All blocks have SNR 20 dB and an
interferer at SIR 3 dB unless the conditions say otherwise.

===========  =====  ====  ====  ===  ==========  =======  =========  ==============================
Run          Block  Slot  Mod   TSC  Iterations  Present  Transfers  Conditions
===========  =====  ====  ====  ===  ==========  =======  =========  ==============================
workload     0      0     8PSK  2    3           f        4
gmsk         0      1     GMSK  3    1           f        2          SNR 10 dB, short return
gmsk         1      0     GMSK  6    0           f        1          SNR 35 dB, no interferer,
                                                                     bursts of section 14.2
gmsk         2      1     GMSK  1    0           f        1          as block 1
two_slots    0      0     8PSK  6    2           f        3          SIR 6 dB
two_slots    1      1     GMSK  3    2           f        3          SNR 10 dB
two_slots    2      0     GMSK  6    1           8        1          return dropped
two_slots    3      1     GMSK  3    0           8        1
two_slots    4      0     GMSK  6    1           8        1          return dropped
two_slots    5      0     GMSK  6    0           1        1
two_slots    6      1     GMSK  3    0           8        1
stalls       0      1     8PSK  5    1           f        2
stalls       1      1     GMSK  5    2           8        2          return of pass 1 dropped
stalls       2      1     GMSK  5    1           8        1          return dropped at its first
                                                                     word
stalls       3      1     GMSK  5    1           8        1          as block 2
stalls       4      1     GMSK  5    1           8        2          one-word return
registers    none
reset_core   0      0     8PSK  1    1           f        1          core reset in pass 1
reset_core   1      0     8PSK  4    1           f        2
reset_fe     0      0     8PSK  2    1           7        2          burst 3 cut by ``rst_fe_n``
reset_fe     1      1     8PSK  5    1           f        2
reset_apb    0      0     8PSK  7    2           f        3
overrun      0      0     8PSK  2    3           f        1          silent decoder
overrun      1      0     8PSK  2    1           e        2          burst 0 dropped
overrun      2      0     GMSK  4    1           8        1          silent decoder
overrun      3      0     GMSK  4    2           1        2          pass 1 not answered
overrun      4      0     GMSK  4    1           8        2
overrun      5      0     GMSK  4    1           1        2
overrun      6      0     GMSK  4    1           8        2
overrun      7      0     GMSK  4    0           1        1
bist         0      0     8PSK  3    1           f        1          BIST in the transfer
bist         1      0     GMSK  7    1           f        2          SNR 10 dB
bist_return  0      0     8PSK  1    1           f        1          BIST in the return
bist_return  1      1     8PSK  6    1           f        2
edges        0      0     8PSK  0    1           f        2          branch 1 = branch 0, no noise,
                                                                     no interferer
edges        1      1     8PSK  3    1           f        2          SNR 10 dB, no interferer,
                                                                     training of burst 1 at -20 dB,
                                                                     cut to 1 by the bench (14.7)
edges        2      0     GMSK  5    1           f        2          GMSK and 8PSK in each burst,
                                                                     no interferer (14.2)
edges        3      1     GMSK  3    2           8        2          pass 1 answered too late
===========  =====  ====  ====  ===  ==========  =======  =========  ==============================

The runs in which the block model needs more than its bursts are described
below.

*gmsk*. The decoder's return of pass 0 is sent one word short, so pass 1
has no a priori input and ``ext_0_1.hex`` equals ``ext_0_0.hex``. Blocks 1
and 2 are sent one after the other once block 0 has ended.

*reset_core*. Block 0 is sent and answered after pass 0, and ``rst_core_n`` is
asserted during its pass 1. Burst 0 of block 1 is offered in the first cycle
after the reset ends, while ``CTRL.ENABLE`` is still clear, so its words are
taken and discarded. The registers are then written and block 1 is sent in
full.

*reset_fe*. ``rst_fe_n`` cuts burst 3 of block 0. The model cuts it after 80
words, and any cut before symbol 155 gives the same result. Block 0 starts
when ``BLOCK_WAIT`` expires, with burst 3 as an erasure. Block 1, in
timeslot 1, offers its first word in the first cycle after the reset ends.

*overrun*. Block 0 is not answered, so it ends after pass 0. Burst 0 of
block 1 is sent while block 0 waits and is dropped. Bursts 1 to 3 of block 1
are sent after block 0 has ended and ``ITERATIONS`` is set to 1. The decoder
then sends ``apr_0_0.hex`` with block 0's tag, which is discarded, and then
block 1's return of pass 0. Blocks 2 to 7 hold one burst each, in buffers 3
and 0 by turns. The burst of each block is captured while the block before
it is in work, and it is sent again if it was counted as an overrun. The
model therefore sees the same bursts whichever way the testbench's burst
start meets a block end (section 14.7.2).

*two_slots*. Blocks 2 and 4 have a silent decoder in the model, because
their returns are dropped at the deadline. Block 5 holds burst 0 of
timeslot 0, which is captured while block 4 is in work.

*stalls*. The decoder's return of pass 1 of block 1 is dropped, so the
block ends after pass 1. The returns of blocks 2 and 3 are dropped at the
deadline, so their decoder is silent in the model. Block 4's return is
its first word alone, so pass 1 has no a priori input and
``ext_4_1.hex`` equals ``ext_4_0.hex``.

*bist* and *bist_return*. Block 0 gives its pass-0 transfer only. In
*bist_return* the decoder sends the first 100 words of ``apr_0_0.hex`` and
then stops. The one-word abort transfer is not counted in X.

*edges*. Block 0 has identical branches without noise, which puts both
whitening floors into use in every burst. In block 1, burst 1 alone would be
read as GMSK, and the block is still decided as 8PSK from the four bursts
together. Block 2 is decided as GMSK with energies of 23,805 (GMSK) and
23,757 (8PSK). Of these, 78% of the GMSK energy is in I and 85% of the 8PSK
energy in Q, so a square that is added at the wrong step or into the wrong
rotation turns the decision to 8PSK. The return of pass 1 of block 3 comes
after the time-out and is discarded, so the block ends after pass 1.

14.6 Bit error rate
-------------------

``python3 model/ber.py`` measures the raw bit error rate of the hard
decisions of pass 0 of the model. A bit is decided 0 for a positive LLR and 1
for a negative one, and a zero LLR counts as an error. Each row is measured
over 200 bursts (50 radio blocks) drawn from the same seeds, so the two rows
at 3 dB of one modulation see the same bursts. The conditions are listed
below:

- TSC 2 for the wanted burst, TSC 6 for the interferer
- SNR 20 dB a branch
- channels and interferer as in section 14.2
- no a priori input

The result for each row is given below. A row with diagonal whitening uses
the whitening of section 6 with the cross term of the residual covariance
set to zero, so each branch is only scaled by its own residual power. It
shows the gain of the spatial whitening against the interferer.

==========  ========  =========  ========  ======  ========
Modulation  SIR       Whitening  Errors    Bits    BER
==========  ========  =========  ========  ======  ========
8PSK        none      spatial    2         69600   2.9e-5
8PSK        3 dB      spatial    7623      69600   0.110
8PSK        3 dB      diagonal   10781     69600   0.155
GMSK        none      spatial    0         23200   0
GMSK        3 dB      spatial    811       23200   0.035
GMSK        3 dB      diagonal   1475      23200   0.064
==========  ========  =========  ========  ======  ========

The modulation of every block was decided correctly. The measurement takes
about one minute.

14.7 Testbench
--------------

The top-level testbench ``bhaktapur_eq_tb`` holds the block once as ``dut``
and reaches it through its ports only. It is built by Verilator with
``--binary --timing`` and runs once for each ``+test=NAME`` plusarg from the
root of the repository. ``clk_core`` runs at the period given by
``+period_ns`` (8.333 ns), ``clk_fe`` at 38.461 ns and ``clk_apb`` at
20.0 ns, and the three clocks start at different offsets. Inputs change
1 ns after the rising edge of their clock, so that flip-flops behind clock
gates inside the block sample them like the others. Each reset is asserted
between two edges of its clock and released 1 ns after a rising edge.

The testbench is built from the modules below.

======================  ===============================================================
Module                  Role
======================  ===============================================================
``bhaktapur_eq_tb``     clocks, resets, run sequences, register checks, verdict
``tb_apb_master``       APB4 accesses, abandoned when ``rst_apb_n`` falls
``tb_fe_driver``        bursts from ``burst_N_B.hex`` with optional random gaps
``tb_decoder``          extrinsic checker and stand-in decoder, holds of
                        ``dec_ext_ready``, returns at set cycles
``tb_bit_check``        hard decisions of pass 0 against ``bits_N.hex``
``tb_reset_checker``    port levels in and after each reset
``tb_checks``           package that counts the failures of the bound checkers
                        (section 14.7.3) into the verdict
``RM_IHPSG13_1P_*``     macro models of ``tb/models`` with an optional BIST fault
======================  ===============================================================

The macro models have the names and ports of the kit's four macros and hold
the kit's behavioural core, so they behave exactly as the kit's models. With
the plusarg ``+bist_fault``, BIST k after power-up (k = 0, 1 and so on) finds
bit 4k of the top word of a macro stuck at 1 while ``A_BIST_EN`` is high, if
the macro is wider than 4k bits. The read 0 elements of March C- see the
fault. Each BIST therefore has a single faulty bit in each macro, and over
16 BISTs that bit visits every group of four bits of the word, so every part
of a wrapper's compare must report a fault on its own. Functional reads are
never changed. Each model also checks the macro's enable rule: ``A_MEN``
and ``A_BIST_MEN`` must be low at the clock edges on each side of a change
of ``A_BIST_EN``, or the model prints a ``BENCH FAIL`` line. The wrappers
assert the same rule, but the mutant and gate-level runs leave assertions
out. The check begins at the second clock edge and judges a fall of
``A_BIST_EN`` only after a rise, so a random start is not judged. The expected ``BIST_RESULT`` of BIST k is given below.

==========  ===============  ================================================
BIST k      ``BIST_RESULT``  Macros with a fault
==========  ===============  ================================================
0 to 7      0x7FFF           all 15
8 to 11     0x07FF           ``sample_ram``, ``param_ram``, ``forward_ram``
12 to 15    0x0700           ``param_ram``, ``forward_ram``
==========  ===============  ================================================

The bench is built and run with the commands below. ``+cases=DIR`` reads the
case files from another directory than ``tests/cases``. ::

   verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
       --top-module bhaktapur_eq_tb rtl/*.sv \
       tb/models/*.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       -v $CELLS/sg13g2_stdcell.v -v $CELLS/sg13g2_udp.v tb/*.sv
   obj_dir/Vbhaktapur_eq_tb +test=workload +period_ns=8.333

``$SRAM`` and ``$CELLS`` stand for the ``sg13g2_sram/verilog`` and
``sg13g2_stdcell/verilog`` folders of the PDK.

14.7.1 Checks in every run
~~~~~~~~~~~~~~~~~~~~~~~~~~

A block of the case is armed when its last burst is sent. Its block count
is the number of blocks that its timeslot has started since the last core
reset. Each extrinsic transfer is matched to an armed block by its tag and
compared word by word with ``ext_N_P.hex``. A transfer must hold exactly M
words, with ``dec_ext_last`` on the final word only and a constant tag, and
the passes of a block must arrive in order. A transfer whose tag matches no
armed block, or a transfer beyond the X transfers of its block, fails the
run. Transfers of the two timeslots may interleave in any order. While
``dec_ext_valid`` waits for ``dec_ext_ready``, the four ``dec_ext_``
outputs must hold.

The stand-in decoder answers each transfer of a pass p below I with
``apr_N_P.hex`` under the transfer's tag, unless the run holds the return
back. The reset rules of *Bhaktapur-EQ ports and registers*, section 3.4,
are checked at every clock edge as listed below. The first edge of each
clock after power-up is not judged, because a flip-flop that starts in its
reset state sees no reset edge in simulation.

=====================  ===========================================================
Condition              Ports that must be low
=====================  ===========================================================
``rst_core_n`` low     ``dec_ext_valid``, ``dec_apr_ready``, ``test_bist_done``,
                       ``test_bist_fail``, and ``fe_ready`` from the fifth
                       ``clk_fe`` edge on
``rst_fe_n`` low       ``fe_ready``
first ``clk_fe``       ``fe_ready``
cycle after either
reset ends
``rst_apb_n`` low      ``apb_irq``
=====================  ===========================================================

At the end of every run the counters, ``IRQ_STATUS``, ``STATUS`` (busy
clear and the modulation of each timeslot that ran a block),
``BIST_RESULT`` and ``test_bist_fail`` are compared with the run's expected
values, ``apb_irq`` must equal the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE``,
and no transfer or return may stay open for 2,000 cycles.

The length of every BIST is checked against the 15,243 cycles of section
11.1 and the 4 cycles of the shortest quiesce. The start request reaches the
core two cycles after ``test_bist_en`` rises, or within the APB write of
``CTRL.BIST_START``. ``test_bist_done`` must rise no earlier than 15,247
cycles after the earliest time the request can have reached the core. A BIST
started while the block is idle must also end no later than 15,255 cycles
after the latest such time, which leaves 8 cycles for the flip-flops of the
request edge, the start pulse and the result.

14.7.2 Runs
~~~~~~~~~~~

The runs are listed below with the checks that each adds to those of
section 14.7.1.

===============  ==================================================  =====================================================
Run              Stimulus                                            Added checks
===============  ==================================================  =====================================================
``workload``     block 0, decoder answers at once                    ``FIGURE pass_cycles``, ``PASS_CYCLES`` within 25% of
                                                                     it and equal to the 8PSK burst pass of section 7.7,
                                                                     ``STATUS.0`` set while the block is in work,
                                                                     ``FIGURE front_cycles`` within the model's
                                                                     cycles plus 7 to 9
``gmsk``         the first 20 words of burst 2 ahead of the          the early burst is lost and the extra words are
                 block, bursts 1 and 3 with a 157th word, the        discarded, ``DISCARDS`` 1 and ``IRQ_STATUS.5``,
                 return of pass 0 one word short, then blocks 1      pass 1 has no a priori input and is compared with
                 and 2                                               ``ext_0_0.hex``, ``PASS_CYCLES`` equal to the GMSK
                                                                     burst pass of section 7.7, at most 2 of the 464
                                                                     hard decisions of pass 0 of block 1 and of block
                                                                     2 differ from ``bits_N.hex``
``two_slots``    bursts in frame order, ``dec_ext_ready`` low and    both blocks complete under their own tags, at least
                 high in stretches of 20 to 620 cycles, each         one return is answered ahead of an earlier one
                 return held 2,000 to 4,000 cycles and then until
                 the other timeslot's return is also due (at most
                 9,000 cycles more), the later one first

                 then ``DEC_TIMEOUT`` 150 and ``BLOCK_WAIT`` 500:    block 2's abort carries its awaited tag with bit 7,
                 block 2's last word held until block 3's pass has   block 2 gives no pass 1, ``TIMEOUTS`` and
                 ended, its return paused after 3 words until 170    ``DISCARDS`` count the dropped return, with
                 cycles after its first word while block 3's last    ``IRQ_STATUS`` bits 3 and 5
                 word is held

                 block 4's return paused likewise, its abort word    block 6's transfer leaves before block 5's, both
                 held 5,000 cycles while block 6 (timeslot 1) and    right behind the abort, ``TIMEOUTS`` 2,
                 then block 5 (timeslot 0) end pass 0                ``DISCARDS`` 2
``stalls``       1 to 6 idle cycles before 30% of the sample words,  ``PASS_CYCLES`` equal to the 8PSK burst pass of
                 ``dec_ext_ready`` high in 50% of cycles, 1 to 4     section 7.7
                 idle cycles before 30% of the return words,
                 seeded by ``+seed``

                 then block 1 on quiet streams with ``DEC_TIMEOUT``  pass 1 is compared with the model's, one abort
                 300, the last word of each return held back to      with pass 1's tag and bit 7, offered 308 cycles
                 300 cycles (pass 0) and 301 cycles (pass 1) after   after the first word of the return, no pass 2,
                 its first word                                      ``TIMEOUTS`` 1, ``DISCARDS`` 1, ``IRQ_STATUS``
                                                                     bits 3 and 5

                 then blocks 2 to 4, each with ``DEC_TIMEOUT`` 300   blocks 2 and 3 end at the first word m of the
                 at the end of its transfer and then written to 0,   return, the abort with the awaited tag and bit 7
                 and a return about 20 cycles after the transfer,    offered in cycle m + 8, no pass 1, ``TIMEOUTS``
                 one word a cycle, of 2 words (block 2), 116 words   and ``DISCARDS`` 1 more each, ``IRQ_STATUS``
                 (block 3) or 1 word (block 4)                       bits 1, 3 and 5, and block 4 ends normally with
                                                                     pass 1 compared with the model's, ``DISCARDS``
                                                                     1 more and ``TIMEOUTS`` unchanged
``registers``    register accesses and one return with tag 0 that    ``apb_pslverr`` and read 0 in core reset, reset
                 no block awaits                                     values, RW masks, RO writes ignored, byte address
                                                                     bits 1:0 ignored, unmapped addresses, ``DISCARDS``
                                                                     and ``IRQ_STATUS.5``, ``apb_irq`` against
                                                                     ``IRQ_ENABLE``, W1C, ``CTRL.BIST_START`` reads 0,
                                                                     BIST result, reset values after ``rst_core_n``
``reset_core``   ``rst_core_n`` in pass 1 of block 0 during a        ``apb_pslverr`` for the read in flight and for one
                 ``STATUS`` read, then in the first cycle after it   during the reset, ``CTRL`` reads 0 without error,
                 a ``CTRL`` read and burst 0 of block 1 with         reset values, no further transfer of block 0,
                 ``CTRL.ENABLE`` clear, then block 1                 block 1 with block count 0
``reset_fe``     ``BLOCK_WAIT`` 20,000, ``rst_fe_n`` after 80 words  burst 3 cut, block 0 with burst 3 as an erasure,
                 of burst 3 of block 0, block 1 in timeslot 1 from   ``ERASURES`` 1
                 the first cycle after the reset
``reset_apb``    ``rst_apb_n`` in an ``IRQ_ENABLE`` write (0x15 to   the write is cut, the ID read is served,
                 0x2A) during pass 1, an ``ID`` read in the first    ``IRQ_ENABLE`` reads 0x15 or 0x2A, other settings
                 cycle after                                         kept
``overrun``      ``DEC_TIMEOUT`` 30,000, no return for block 0,      ``OVERRUNS`` 1 and ``IRQ_STATUS.2`` after the dropped
                 burst 0 of block 1 in the wait, bursts 1 to 3       burst, ``TIMEOUTS`` 1 and ``IRQ_STATUS.3`` when block
                 after block 0 ends, then ``apr_0_0`` under block    0 ends, ``DISCARDS`` 1, ``ERASURES`` 1
                 0's tag before block 1's return

                 then ``DEC_TIMEOUT`` 200 and ``BLOCK_WAIT``         of the two offsets of each kind one gives an
                 1,000: the last word of the final transfer of       overrun and the other a capture, every block runs
                 blocks 2 to 5 held, and a burst start for the       all its passes, ``OVERRUNS`` and ``TIMEOUTS`` (3)
                 block's own buffer framed around its end, which is  as counted
                 a time-out for blocks 2 and 3 and a pass end for
                 blocks 4 and 5
``bist``         ``dec_ext_ready`` high in 50% of cycles,            the transfer completes and matches, ``STATUS.1``,
                 ``CTRL.BIST_START`` after 100 words of block 0's    ``fe_ready`` and ``dec_apr_ready`` low in the BIST,
                 pass-0 transfer, no return, then a BIST from        ``BIST_RESULT`` 0, ``STATUS`` 0x4, ``IRQ_STATUS``
                 ``test_bist_en``, then block 1                      0x10, ``test_bist_done`` cleared by the pin start,
                                                                     block 1 with the next block count
``bist_return``  ``+bist_fault``, ``DEC_TIMEOUT`` 20,000, 100        one-word abort transfer with pass 0's tag and bit 7,
                 words of ``apr_0_0`` then silence,                  data 0, no earlier than ``DEC_TIMEOUT`` after the
                 ``CTRL.BIST_START``, 15 BISTs from the pin          first return word, ``IRQ_STATUS`` 0x19 after the
                 ``test_bist_en`` while idle, then block 1           BIST, ``BIST_RESULT`` of each BIST as in section
                                                                     14.7, ``STATUS`` 0xC and ``test_bist_fail`` high
                                                                     to the end of the run, ``TIMEOUTS`` 1,
                                                                     ``DISCARDS`` 0
``edges``        blocks 0 to 3 one after the other, burst 0 of       ``OVERRUNS`` 1 and ``IRQ_STATUS.2``, block 1 ends
                 block 1 sent again once block 1 has started, a      after its pass 0 and that pass's return, block 2
                 second return of block 2's pass 0 with other        decided as GMSK (116-word transfers, ``STATUS.4``
                 words from the cycle after the first one ends,      clear), pass 1 of block 2 compared with the model's
                 block 3 with ``DEC_TIMEOUT`` 300 and its returns    from the first return, ``DISCARDS`` 1 and
                 begun 300 cycles (pass 0) and 301 cycles (pass 1)   ``IRQ_STATUS.5`` for the second, block 3 ends on
                 after the last word of the transfer                 the time-out of pass 1 with its late return
                                                                     counted in ``DISCARDS``
===============  ==================================================  =====================================================

The hard decisions of the *gmsk* run are judged at the port by
``tb_bit_check``. LLR j of burst b is byte b of word (49 j) mod 116 of the
block's pass-0 transfer, a negative LLR decides 1, and a zero LLR counts as
a wrong decision. The run prints ``bits block N`` with the count of wrong
decisions. At 35 dB the equalizer decides every symbol of these bursts
right, so the limit of 2 a block only allows for a change of rounding. An
LLR that carries d(n) xor d(n - 1) instead of d(n) is wrong in about half
of the bits.

The framing of a burst start is not seen at the ports, so in the *overrun*
run the testbench plans the ``clk_fe`` edge at which the burst start is
taken and releases the held word so that it is taken k ``clk_core`` cycles
after the first ``clk_core`` edge that follows. Each step of k moves the
block end one cycle against the framing. Of two offsets one cycle apart
that give an overrun and a capture, the overrun is therefore the one framed
in the cycle of the block end. Each kind first tries the offset of that
cycle in the present RTL, k = -198 for a time-out with ``DEC_TIMEOUT`` 200
and k = 3 for a pass end, and then the offset one cycle toward the other
outcome. A burst that was counted as an overrun is sent again, so the block
that follows holds the same burst either way.

A run passes when its last line is ``BENCH PASS``. A failed check prints a
line that starts with ``BENCH FAIL``, names the check and gives the time,
and the run then ends with ``BENCH FAIL``. Every wait has its own limit, a
run stops after 20 failures, and a watchdog ends it after 2,000,000
``clk_core`` cycles.

The workload run prints ``FIGURE pass_cycles N``, the mean length of one
burst pass measured at the ports. For p = 0 to I - 1 it takes the cycles
from the last word of the return of pass p to the first cycle in which
``dec_ext_valid`` offers the transfer of pass p + 1, and it divides their
sum by 4 I.

It also prints ``FIGURE front_cycles N``, the block's estimation and
whitening seen at the ports. N is the cycles from the last sample word of
the block to the first word of pass 0, less those from the last word of
the return of pass 0 to the first word of pass 1. Both spans hold the same
four burst passes, so N is the model's front cycles F plus a hand-over of
8 cycles in this run. The run requires F + 7 to F + 9, because the hand-over
moves by one cycle with the phase at which the last sample word crosses
from ``clk_fe``. The workload block has F = 8,363 and N = 8,371.

14.7.3 Bound checkers
~~~~~~~~~~~~~~~~~~~~~

Some rules of the units cannot be seen at the block's ports, or only as
wrong LLRs far from their cause: a clock gate that stays open, whitened
words that no pass reads (symbols 0 to 2 and 145 to 155), extra writes of
``param_ram`` that a later write corrects, a sample register loaded
in the wrong cycle, and a word of a dropped return written into
``apriori_ram``, which the next return of the expected length overwrites.
The checkers in ``tb/checks`` are bound into the units that carry these
rules, and ``tb/checks/run.sh`` (``make bench-checks``) builds the
top-level testbench with them and runs every run of ``design.json``. The
sign-off's bench rules allow no ``bind`` in the bench's own files, so this
is a build of its own. A checker's failure prints a ``BENCH FAIL`` line
and is counted through ``tb_checks``, so the run ends with ``BENCH FAIL``.
The checkers name signals inside their units, so they act on the RTL only,
and the sign-off's gate-level and mutant runs, which simulate flat
netlists, do not contain them.

The checkers are listed below.

====================  ===================  ================================================
Checker               Bound into           Checks
====================  ===================  ================================================
``tb_gate_check``     ``eq_clock_gate``,   no rising edge of the gated clock while the
                      all four             enable and the test enable were low through the
                                           low phase of ``clk`` (section 10.4)
``tb_whiten_check``   ``eq_whiten``        for a present burst, each of symbols 0 to 155
                                           read twice (four times in the residual window,
                                           symbols 65 to 86) and written once, after its
                                           reads, with the word of ``white_N_B.hex``; the
                                           whitened taps at the addresses of section 5.6
                                           with the words of ``param_N_B.hex``; no sample
                                           access for a missing burst

                                           for every burst, exactly eight parameter writes,
                                           words 0 to 7 in order at 8(4t + b) + w with the
                                           words of ``param_N_B.hex``; a request that is
                                           not granted stays unchanged; no parameter write
                                           between bursts
``tb_trellis_check``  ``eq_trellis``       for each recursion, one sample read between two
                                           of its steps, none during a step, and the word
                                           read for a step, as ``tr_rdata`` shows it at
                                           the bank's read latency (section 7.8), held by
                                           the recursion's sample register from after the
                                           last issue of the previous step through every
                                           issue of the step
``tb_apriori_check``  ``bhaktapur_eq``     no word of a return written into ``apriori_ram``
                                           that the ``dec_apr_`` port took after the
                                           return's deadline (the cycle of its first word
                                           plus ``DEC_TIMEOUT`` as read at
                                           ``return_started``, section 9.4)
====================  ===================  ================================================

The whitening of a timeslot's burst 0 begins the next block of that
timeslot in ``blocks.hex``, and the checker compares that block's files.

14.8 Unit benches
-----------------

Each unit bench holds one unit, or a few, with models of its neighbours, and
compares every word that leaves it with the model's. Sample reads are valid
three cycles after the read, parameter reads two. ``tb/unit/run.sh``
(``make unit``) builds the benches named in ``tb/unit/runs.txt`` and runs each
line of that file. A run passes only when its bench was built, it ends within
600 s with exit status 0, it prints no ``BENCH FAIL`` and no failed
assertion, and its last line before the simulator's report is
``BENCH PASS``. The runner fails when any run does not pass. The runs are
listed below.

=============  ===================================  ======================================================
Bench          Runs                                 Units and models
=============  ===================================  ======================================================
``capture``    ``stream``, ``rules``, ``resets``,   ``eq_capture`` and ``eq_sample_bank`` with the kit's
               ``slowcore``                         256x48 model (section 4)
``extrinsic``  ``streams``, ``returns``,            ``eq_extrinsic`` with the kit's 512x32 model
               ``drops``, ``reset``                 (section 8)
``mbist``      no fault, ``+bist_fault``            ``eq_mbist`` with ``eq_sample_bank``, ``eq_extrinsic``,
                                                    ``eq_param_bank`` and both forward wrappers behind the
                                                    trellis's register stages, macro models of
                                                    ``tb/models``; both BISTs of the fault run must report
                                                    all 15 macros (section 11.1)
``front``      without stalls, trellis reads on     ``eq_chest`` and ``eq_param_bank``, sample bank model;
               30% of cycles                        whitened words, parameter words, decision, and the
                                                    model's front cycles (exact without stalls, a lower
                                                    bound with them)
``trellis``    18 cases and a core reset in a       ``eq_trellis`` with its forward wrappers, so the
               pass                                 ``alpha_buffer`` read and its pin register are the
                                                    RTL's; sample, parameter and a priori models
=============  ===================================  ======================================================

``make unit-bad`` runs the lines of ``tests/cases/unit_bad/runs.txt`` and
requires the runner to fail on each of them: the trellis bench with its
sample model a cycle early and a cycle late (``+sample_latency=2`` and
``4``), the capture bench with a test name that it does not know, and the
front bench with a vector folder that does not exist. All 13 runs pass, and
the runner fails on all 4 bad runs with a ``BENCH FAIL`` line and exit
status 1.

14.9 Proof of the BIST clock gate
---------------------------------

``eq_mbist`` runs on a clock gate that is open while the BIST starts, runs,
or reports done. ``tb/formal`` (``make formal``) proves with SymbiYosys
(``abc pdr``, free inputs and a free clock) that a copy behind a gate held
open gives the same outputs as the gated copy. Every control output
(``running``, ``done``, ``result`` and every enable, write, read and check
bit) is equal in every cycle, and the address and data bits are equal
whenever the BIST enable is high. They may differ while it is low, because
a core reset in a BIST leaves the gated copy's address register, which has
no reset, at its last value. The units register these bits once more, and
they reach only the macros' BIST pins and the wrappers' compares, which act
only while the enable is high. The proof is run from a start of zeros and
from any start with a reset first. Two bad tasks leave ``start`` out of the
gated copy's enable and must fail, and they fail at step 2.

14.10 Sign-off of the RTL
-------------------------

The sign-off's checks of bench, coverage and mutants
(``signoff run signoff/bhaktapur_eq.toml --only bench,mutants,coverage -j 3``)
were last run as run v16, on commit bf3335d, whose RTL is that of 3c00045
with the pin registers of every sample, parameter and forward SRAM. Its
results are listed below.

=================  ==============================  ===========================================  ========
Check              Bar                             Result                                       Time (s)
=================  ==============================  ===========================================  ========
bench              every run passes                12 of 12 runs, 17 of 17 items;               189
                                                   ``pass_cycles`` 9,067, ``front_cycles``
                                                   8,371
coverage           90% of lines and of branches    lines 99.7% (2,508 of 2,516), branches       247
                                                   99.0% (1,066 of 1,077)
mutants, all       26 of 30                        29 of 30 caught                              517
mutants, control   14 of 20                        20 of 20 caught
=================  ==============================  ===========================================  ========

In the draw of all modules, one mutant was proved equivalent by the sign-off
and one set aside as a change of idle macro pins, and both were drawn again.
The one survivor is mutant 24, the enable of the BIST controller's clock gate
(``u_mbist_gate``) stuck at 1. The sign-off's own proof did not finish, and
the proof of section 14.9 shows that it changes no control output of
``eq_mbist`` and no address or data bit while a BIST runs, so no output of
the block. The three mutants that survived the previous run on this RTL are
caught: the whitening period that starts two slots late (91) by the
``workload`` run's front cycles, ``param_req`` held after its grant (94) by the
macro models' enable rule in the ``bist`` run, and the estimator's energy
term added at the wrong step (now 100) by block 2 of the ``edges`` run. The
lines and branches that no run reaches are listed in the coverage report
(``coverage/uncovered.txt``), among them the saturation of the 24-bit burst
counter and of the 16-bit counters.
