.. ===========================================================================
.. bist_final.rst : memory BIST simulation ahead of the final netlist
.. ===========================================================================

===================================================
Memory BIST simulation ahead of the final netlist
===================================================

1 Runs
======

``make bist-final`` simulates the memory BIST on a netlist with the kit's
SRAM models. OpenSTA writes the flat netlist and the SDF of both corners
from the database, ``tb/bist/delay_netlist.py`` writes the SDF's delays into
a copy of the netlist, and Icarus runs the bench of ``tb/bist``. A clean run
starts the BIST by ``test_bist_en`` and again by ``CTRL.BIST_START``,
checks ``test_bist_done``, ``test_bist_fail``, ``STATUS``, ``BIST_RESULT``,
the interrupt and the length of each BIST, and then captures one burst
into ``sample_ram[6]``. The stuck run makes bit 17 of word 200 of
``sample_ram[5]`` read 1 and expects ``BIST_RESULT`` = 0x0020, then the
same burst.

No final routed netlist existed on this machine, so the runs below used
the RTL of commit 3c00045 (pin registers on every SRAM) at three earlier
stages. None of them is the hand-off run on extracted delays.

The designs and delays of the runs are listed below.

======  ====================================  ==========================  ==========
Run     Design                                Delays                      Clocks
======  ====================================  ==========================  ==========
unit    synthesized netlist, 82,778           0.1 ns on every register    ideal
        instances after flattening            and SRAM output, and no
                                              other delay
loads   the same                              Liberty delays on pin       ideal
                                              loads, no wires
place   placed database of ``make place``,    estimated from placement    ideal
        100,019 instances                     (``flow/wire_rc.tcl``)
cts     ``flow/cts.tcl`` run on that          estimated from placement    propagated
        database, 102,187 instances, 1,388
        clock buffers
spef    the cts database                      the estimate written as     propagated
                                              SPEF and read as an
                                              extraction
======  ====================================  ==========================  ==========

2 Results
=========

The outcome of every run is given below. "Pass" means that the bench's
verdict line and every check in it passed.

======  ======  ====================  ====================  ===========
Run     Corner  Clean                 Stuck bit             vvp (s)
======  ======  ====================  ====================  ===========
unit    n/a     pass                  pass (0x0020)         62, 34
loads   slow    fail, 0x7fff          fail, 0x7fff          114, 56
loads   fast    fail, 0x7f00          fail, 0x7f20          88, 41
place   slow    fail, 0x0400          fail, 0x0420          138, 76
place   fast    pass                  pass (0x0020)         117, 44
cts     slow    pass                  pass (0x0020)         848, 387
cts     fast    pass                  pass (0x0020)         764, 452
spef    slow    fail, 0x2a18          fail, 0x2a38          n/r
======  ======  ====================  ====================  ===========

In every run that passed, ``test_bist_done`` rose 15,249 cycles after the
pin request and 15,239 to 15,258 cycles after the first and last cycle of
the register write, within the bench's bounds, and all 256 words of
``sample_ram[6]`` held the burst or 0 after it. The spef run was stopped
after its slow corner, and its run times were not recorded. The unit,
loads and place runs were repeated with the runner as committed, and their
figures are from that repetition. The unit run passed as follows:

.. code-block:: text

   BIST_FINAL unit clean: pin BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL unit clean: register BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL PASS unit clean on build/synth/1_2_yosys.v
   BIST_FINAL unit stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL unit stuck: functional check: 256 of 256 words of sample_ram[6] as expected, 156 words taken
   BIST_FINAL PASS unit stuck on build/synth/1_2_yosys.v

3 Failures and their causes
===========================

The failures of the place and spef runs were traced to paths that OpenSTA
also fails on the same design and parasitics, and those of the loads run at
the slow corner to an SDF delay longer than the period. No failure was
traced to the bench or to the delay copy.

In the loads run at the slow corner every macro failed. The synthesized
netlist has no repair buffers, and ``u_sample_bank/bist_data_q`` drives the
384 ``A_BIST_DIN`` pins of the sample bank unbuffered. Its clock-to-output
delay is 4.04 ns and the macros' setup at that slew 5.60 ns, together more
than the period, so each write took the previous background. The placement
stage's repair buffers this net. The failures of the other seven macros at
the fast corner were not traced.

In the place run at the slow corner ``forward_ram[1]`` failed. With ideal
clocks the simulation moves each SRAM clock pin by the most negative setup
time of the macro (0.826 ns here), and ``A_BIST_ADDR[7]`` arrived at
0.798 ns, so the macro took the next address. OpenSTA reports the same
path as a hold violation on this database:

.. code-block:: text

   0.367    0.367 ^ u_trellis/bist_addr_q[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.001    0.369 ^ u_trellis/g_ram[1].u_forward_ram/u_macro/A_BIST_ADDR[7] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.629    0.679   library hold time
           -0.311   slack (VIOLATED)

Hold is repaired in the clock-tree stage. At the fast corner the negative
setup times are smaller and the run passed.

In the spef run at the slow corner five macros failed. The SPEF that
``estimate_parasitics -spef_file`` writes carries much less capacitance
than the estimate itself (0.010 pF against 0.074 pF on ``bist_data_q`` of
the trellis), and on it OpenSTA reports ``A_BIST_DIN[22]`` of
``forward_ram[0]`` at -0.431 ns hold slack, where the estimate gives
+0.688 ns. The simulation took the next background on exactly the bits
that this buffer drives (22 to 27). The run was stopped after the slow
corner. It served to try the reading of a SPEF per corner, which the
final run uses.

4 Clock-tree database
=====================

The cts run is the closest to the final netlist, with propagated clocks,
repair buffers and hold repair, but with the flow's estimated wires. Its
clock-tree stage reported setup -0.710 ns at the slow corner (``func``)
and hold +0.069 ns and +0.033 ns at the slow and fast corners. It was run
with ``make bist-final BIST_DESIGN=<cts database> BIST_DELAYS=placement``,
which took 29.5 min for both corners and 9 min for the self-test. The
first self-test failed although the bench had failed as intended, because
the runner looked for the result printed with four digits where the bench
prints eight. The pattern was corrected and the self-test passed. The
excerpt of both corners is given below:

.. code-block:: text

   bist-final: build/pnr/7_cts.odb; sdf delays: parasitics estimated from placement; placed 1; clock buffers 1388
   delay_netlist: slow corner, 102187 instances (93908 gates, 8279 sequential, 15 SRAM and 0 register clocks shifted, 2 latches), 275898 IOPATH, 216144 INTERCONNECT, 55868 SETUP and 8260 RECOVERY entries read, 8968 output and 215215 input delays written, propagated clocks
   BIST_FINAL slow clean: pin BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL slow clean: register BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL PASS slow clean on build/pnr/7_cts.odb
   BIST_FINAL slow stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS slow stuck on build/pnr/7_cts.odb
   BIST_FINAL fast clean: register BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL PASS fast clean on build/pnr/7_cts.odb
   BIST_FINAL fast stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS fast stuck on build/pnr/7_cts.odb
   bist-final: PASS slow fast, clean and stuck-bit runs (1772 s)

An earlier cts run wrote the SDF with ideal clocks, so the tree's cells saw
no input slew. It passed as well, and ``flow/sdf.tcl`` now propagates the
clocks of any database that has a tree.

5 Checks of the runner
======================

The runner was run on bad inputs, and it stopped with a non-zero exit and
the message listed in each case.

======================================================  ======================================================
Input                                                   Message
======================================================  ======================================================
a database that does not exist                          ``FAIL missing build/try/none.odb``
a database without its extraction files                 ``FAIL missing build/place/6_place_slow.spef``
``iverilog`` not on the path                            ``FAIL iverilog not found``
``PDK_ROOT`` unset                                      ``FAIL PDK_ROOT is not set``
an unknown delay kind or corner                         ``FAIL unknown delays 'fancy'``, ``unknown corner 'typ'``
placement delays on a netlist                           ``FAIL placement delays need a database``
extracted delays on a database without a clock tree     ``FLW-0050``, then ``FAIL netlist and SDF not written``
placement delays on an unplaced database                ``FLW-0051``, then the same
an extraction file that is not SPEF                     ``STA-1670 ... syntax error``, then the same
a SPEF that annotates one net of the database           ``FLW-0053 ... leaves drivers of 103038 nets
                                                        unannotated``, then the same
the stuck bit with the expectation of a clean result    the bench fails on ``BIST_RESULT reads 0x00000020,
                                                        expected 0x0000`` (self-test)
the stuck run's log with its verdict lines removed      no verdict, fails (self-test)
======================================================  ======================================================

6 Not checked
=============

The final routed netlist and its extraction did not exist, so the runs on
extracted delays at both corners, the hand-off result, are still to be
made. Hold is simulated only at the SRAM inputs and only as far as their
negative setup times reach, which is less than their hold times. The stuck
bit is a read fault of the kit's model, made in a copy of it in the build
folder, and no other fault was simulated.
