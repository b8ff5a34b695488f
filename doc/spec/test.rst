.. ===========================================================================
.. test.rst : memory BIST
.. ===========================================================================

11 Test
=======

The block is tested by full scan of its standard cells and by a memory BIST
of its 15 macros. Scan is described in section 11.2.

11.1 Memory BIST
----------------

``eq_mbist`` runs March C- on every macro through the macros' own BIST
ports. It is started by control after the block has quiesced (*Bhaktapur-EQ
ports and registers*, section 3.5), and it reports one fault bit per macro.

The ports of ``eq_mbist`` are listed below. The controller drives one bundle
of section 3.2 to each unit that holds macros.

==============================  ======  =====================================================
Port                            Dir     Description
==============================  ======  =====================================================
``start``                       in      pulse, start a run (ignored while running)
``running``                     out     high from the cycle after ``start`` to ``done``
``done``                        out     pulse, the run has ended and ``result`` is final
``result[14:0]``                out     fault per macro, order of ``BIST_RESULT``; cleared
                                        by ``start``, held until the next start
``sample_bist_*``               out/in  bundle of ``eq_sample_bank``, 8 macros
``param_bist_*``                out/in  bundle of ``eq_param_bank``, 1 macro
``forward_bist_*``              out/in  bundle of ``eq_trellis``, 2 macros
``extrinsic_bist_*``            out/in  bundle of ``eq_extrinsic``, 4 macros
==============================  ======  =====================================================

11.1.1 Algorithm
~~~~~~~~~~~~~~~~

The March C- elements are run in the order below, on every address of a
macro.

=======  ==========  ==========================  ==============
Element  Order       Operations                  Cycles a word
=======  ==========  ==========================  ==============
0        up          write 0                     1
1        up          read 0, write 1             3
2        up          read 1, write 0             3
3        down        read 0, write 1             3
4        down        read 1, write 0             3
5        up          read 0                      1
=======  ==========  ==========================  ==============

A read and write element takes three cycles a word. The bundle has one
background bit (``bist_data``), which is both the write data and the
expected value of the check, and the check of a read falls in the cycle after
it. The cycle after each read therefore carries only the check, and the
write follows in the next cycle.

The four groups are tested one after the other, in the order sample bank,
``param_ram``, ``forward_ram``, LLR bank. All macros of a group are tested
at once, since they have the same depth and share the bundle. A run of N
words takes 14N cycles, so the whole run takes 14 x (256 + 64 + 256 + 512) =
15,232 cycles for the elements and 15,243 cycles from ``start`` to ``done``,
or 127 us at 120 MHz. At most eight macros, those of the sample bank, are
enabled in one cycle.

11.1.2 Timing of the bundle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bundle output of ``eq_mbist`` comes from a flip-flop. Each unit
registers the bundle once beside its macros and returns ``bist_fail``
registered once more. The controller raises ``bist_check`` of a group in the
cycle after the read, with ``bist_data`` at the expected value, and the
fault bit arrives five cycles after that, because every wrapper registers
the macro output before the compare. ``result`` is the OR of every fault bit
that arrives while the run is in progress. The fault bits of the first three
groups arrive while the next group runs, and the drain after the LLR bank,
the last group, takes the seven cycles from its last read to its last fault
bit. A group's ``bist_check`` is raised only after a read of that group,
because an idle macro's output would otherwise be compared.

``bist_en`` rises two cycles after ``start`` with every enable low, and
falls eight cycles after the last operation. The cycles before and after each
change carry no enable. At the macros, after the unit registers, ``A_MEN``
and ``A_BIST_MEN`` are therefore low for one cycle on each side of every
``A_BIST_EN`` change. The functional enables are low because the block has
quiesced, and the wrappers assert the rule.

11.1.3 Size and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~

The cell count below is from Yosys with the slow liberty of the kit, and it is
an estimate until the trial synthesis of the block.

==============  ======  ===========  ==================
Module          Cells   Flip-flops   Area (um2)
==============  ======  ===========  ==================
``eq_mbist``    260     59           4,697
==============  ======  ===========  ==================

The unit testbench (``tb/unit/infra/mbist_tb.sv``) connects the controller to
``eq_sample_bank``, ``eq_extrinsic``, ``eq_param_bank`` and the two forward
wrappers behind the trellis's register stages, and runs the BIST twice in a
row. Its results are listed below. The faults were injected into a copy of
the kit's behavioural SRAM model, kept out of the repository, as a read of a
stuck bit at one address of one instance. These single faults were measured
before the pin registers and were not repeated on them. On the pin-register
RTL the bench's fault run (``+bist_fault``, section 14.8) reports all 15
macros in both BISTs, and the run without a fault reports none in 15,243
cycles.

=========================================  ===============  ================
Fault                                      Expected result  Measured
=========================================  ===============  ================
none                                       0                0, 15,243 cycles
``sample_ram[5]``, word 200, bit 17 at 1   bit 5            bit 5 only
``param_ram``, word 63, bit 0 at 0         bit 8            bit 8 only
``forward_ram[1]``, word 0, bit 63 at 1    bit 10           bit 10 only
``ext_ram[0]``, word 300, bit 9 at 1       bit 11           bit 11 only
``apriori_ram[1]``, word 511, bit 31 at 0  bit 14           bit 14 only
=========================================  ===============  ================
