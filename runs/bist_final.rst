.. ===========================================================================
.. bist_final.rst : memory BIST simulation of the final netlist
.. ===========================================================================

=============================================
Memory BIST simulation of the final netlist
=============================================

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

The final netlists simulated are those of run r18 (RTL of commit
3c00045), of run r21 (RTL of commit d3efb88), of runs r22b, r23 and
ge24c (RTL of commit 2442f2b), of run r25 (RTL of commit c629ea3) and of
run r27 (RTL of commit 740c1c5), each read where the flow
left it with the slow and fast extraction beside it. The runs made before
a routed database existed are in section 4.

On the final database of run r27, release 1.4 (RTL of commit 740c1c5),
``make bist-final`` in r27's clone passed at both corners, clean and
with the stuck bit (2,940 s, while the sign-off so27 and two hand-made
scan simulations ran beside it), and its self-test passed: the stuck-bit run with a clean expectation failed on 4 errors (994 s). The
1,712 unannotated drivers were not sorted again (r25: 1,709, the spare
cells' open outputs and 56 older ones). On release 1.3's final netlist (run r26) the
script was started and stopped before its end.

On the final database of run r28, release 1.5 (the same RTL, with the
antenna diodes at the SRAM pins), ``make bist-final`` in the main
checkout passed at both corners, clean and with the stuck bit (1,461 s,
beside the sign-off so28), and its self-test passed: the stuck-bit run
with a clean expectation failed (542 s). The delays came from 1,712
unannotated drivers at each corner, as in r27.

.. code-block:: text

   bist-final: build/pnr/9_final.odb; sdf delays: extracted parasitics of each corner, unannotated drivers slow 1712, fast 1712; placed 1; clock buffers 1376
   BIST_FINAL slow clean: pin BIST: test_bist_done 15249 to 15249 clk_core cycles after the request
   BIST_FINAL slow clean: pin BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL slow clean: register BIST: test_bist_done 15239 to 15258 clk_core cycles after the request
   BIST_FINAL slow clean: functional check: 256 of 256 words of sample_ram[6] as expected, 156 words taken
   BIST_FINAL PASS slow clean on build/pnr/9_final.odb
   BIST_FINAL slow stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS slow stuck on build/pnr/9_final.odb
   BIST_FINAL fast clean: register BIST: test_bist_done 15241 to 15258 clk_core cycles after the request
   BIST_FINAL PASS fast clean on build/pnr/9_final.odb
   BIST_FINAL fast stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS fast stuck on build/pnr/9_final.odb
   bist-final: PASS slow fast, clean and stuck-bit runs (2940 s)

On the final database of run r25, release 1.2 (RTL of commit c629ea3),
``make bist-final`` passed at both corners, clean and with the stuck bit
(``tb/bist/run.sh`` run directly, 1,630 s), and its self-test passed: the stuck bit run with a clean expectation failed on 4 errors (470 s).
The 1,709 unannotated drivers are the outputs of the spare cells, which
drive no net (118 groups of 14 gates and flip-flops, 1,652 pins), and the
56 that r21 had already.

.. code-block:: text

   bist-final: build/pnr/9_final.odb; sdf delays: extracted parasitics of each corner, unannotated drivers slow 1709, fast 1709; placed 1; clock buffers 1347
   BIST_FINAL slow clean: pin BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL slow clean: register BIST: test_bist_done 15239 to 15258 clk_core cycles after the request
   BIST_FINAL PASS slow clean on build/pnr/9_final.odb
   BIST_FINAL slow stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS slow stuck on build/pnr/9_final.odb
   BIST_FINAL PASS fast clean on build/pnr/9_final.odb
   BIST_FINAL fast stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS fast stuck on build/pnr/9_final.odb
   bist-final: PASS slow fast, clean and stuck-bit runs (1630 s)

On r21's final database (the routed database taken through the final
stage without the ECO, as signed off in run so21), ``make bist-final
BIST_DESIGN=build/pnr/9_final.odb`` passed at both corners and its
self-test passed:

.. code-block:: text

   bist-final: build/pnr/9_final.odb; sdf delays: extracted parasitics of each corner, unannotated drivers slow 56, fast 56; placed 1; clock buffers 1371
   delay_netlist: slow corner, 102107 instances (93828 gates, 8279 sequential, 15 SRAM and 0 register clocks shifted, 2 latches), 276500 IOPATH, 216518 INTERCONNECT (216465 with a delay), 55867 SETUP and 8260 RECOVERY entries read, 8968 output and 214584 input delays written, propagated clocks
   BIST_FINAL PASS slow clean on build/pnr/9_final.odb
   BIST_FINAL slow stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS slow stuck on build/pnr/9_final.odb
   BIST_FINAL PASS fast clean on build/pnr/9_final.odb
   BIST_FINAL fast stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS fast stuck on build/pnr/9_final.odb
   bist-final: PASS slow fast, clean and stuck-bit runs (1347 s)
   bist-final: PASS selftest, the stuck bit with a clean expectation failed (398 s)

On r22b's final database (the closing layout, with both ECO runs; the
final netlist of sign-off so22b), ``make bist-final`` passed at both
corners and its self-test passed:

.. code-block:: text

   delay_netlist: slow corner, 102199 instances (93920 gates, 8279 sequential, 15 SRAM and 0 register clocks shifted, 2 latches), 276579 IOPATH, 216610 INTERCONNECT (216551 with a delay), 55868 SETUP and 8260 RECOVERY entries read, 8968 output and 214670 input delays written, propagated clocks
   BIST_FINAL slow clean: register BIST: test_bist_done 15239 to 15258 clk_core cycles after the request
   BIST_FINAL PASS slow clean on build/pnr/9_final.odb
   BIST_FINAL PASS slow stuck on build/pnr/9_final.odb
   BIST_FINAL PASS fast clean on build/pnr/9_final.odb
   BIST_FINAL fast stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS fast stuck on build/pnr/9_final.odb
   bist-final: PASS slow fast, clean and stuck-bit runs (1762 s)
   bist-final: PASS selftest, the stuck bit with a clean expectation failed (612 s)

On r23's final database (the closing layout, made by ``make signoff``
from an empty build folder; the final netlist of sign-off so23b),
``make bist-final BIST_DESIGN=<r23 build>/pnr/9_final.odb``, run from a
second checkout on that database, passed at both corners and its
self-test passed:

.. code-block:: text

   delay_netlist: slow corner, 102201 instances (93922 gates, 8279 sequential, 15 SRAM and 0 register clocks shifted, 2 latches), 276579 IOPATH, 216612 INTERCONNECT (216553 with a delay), 55868 SETUP and 8260 RECOVERY entries read, 8968 output and 214671 input delays written, propagated clocks
   BIST_FINAL slow clean: pin BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL slow clean: register BIST: test_bist_done 15239 to 15258 clk_core cycles after the request
   BIST_FINAL slow clean: functional check: 256 of 256 words of sample_ram[6] as expected, 156 words taken
   BIST_FINAL PASS slow clean
   BIST_FINAL slow stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS slow stuck
   BIST_FINAL fast clean: register BIST: test_bist_done 15241 to 15258 clk_core cycles after the request
   BIST_FINAL PASS fast clean
   BIST_FINAL fast stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS fast stuck
   bist-final: PASS slow fast, clean and stuck-bit runs (1296 s)
   bist-final: PASS selftest, the stuck bit with a clean expectation failed (400 s)

On the final database of release 1.1 (run ge24c, release 1.0's netlist
with rail stacks added and 86 nets routed again), ``make bist-final``
passed at both corners with that layout's extracted delays, and its
self-test passed:

.. code-block:: text

   delay_netlist: slow corner, 102201 instances (93922 gates, 8279 sequential, 15 SRAM and 0 register clocks shifted, 2 latches), 276579 IOPATH, 216612 INTERCONNECT (216553 with a delay), 55867 SETUP and 8260 RECOVERY entries read, 8968 output and 214672 input delays written, propagated clocks
   BIST_FINAL PASS slow clean on build/pnr/10_final.odb
   BIST_FINAL PASS slow stuck on build/pnr/10_final.odb
   BIST_FINAL fast clean: register BIST: test_bist_done 15241 to 15258 clk_core cycles after the request
   BIST_FINAL PASS fast clean on build/pnr/10_final.odb
   BIST_FINAL fast stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS fast stuck on build/pnr/10_final.odb
   bist-final: PASS slow fast, clean and stuck-bit runs (1581 s)
   bist-final: PASS selftest, the stuck bit with a clean expectation failed (369 s)

The SDF session left 56 drivers without parasitics at each corner in
r21, r22b, r23 and ge24c (10 on r18), and they were not listed. ``test_bist_done`` rose 15,249 cycles
after the pin request at both corners, as on r18.

2 Results on run r18
====================

The first run on r18 failed at both corners, and the cause was the SDF,
not the layout (section 3). The runs before and after the fix are listed
below. "Pass" means that the bench's verdict line and every check in it
passed.

============  ======  ==========================  ==========================  =========
SDF           Corner  Clean                       Stuck bit                   vvp (s)
============  ======  ==========================  ==========================  =========
no wires      slow    fail, 0x5300                fail, 0x5320                417, 214
no wires      fast    fail, 0x0100                fail, 0x0120                398, 239
extracted     slow    pass                        pass (0x0020)               735, 370
extracted     fast    pass                        pass (0x0020)               414, 218
============  ======  ==========================  ==========================  =========

In the failing runs the bits of ``param_ram`` (8), ``forward_ram[0]`` (9),
``ext_ram[1]`` (12) and ``apriori_ram[1]`` (14) were set, the stuck bit of
``sample_ram[5]`` was found, and the burst after the BIST was stored
correctly. The clean run's ``STATUS`` read 0xd after the burst where 0x5
was expected, which is bit 3 (BIST fail) left from the BIST before it.
With the fix the runner gave the following lines:

.. code-block:: text

   bist-final: /var/cache/bhaktapur_eq/build/pnr/9_final.odb; sdf delays: extracted parasitics of each corner, unannotated drivers slow 10, fast 10; placed 1; clock buffers 1351
   delay_netlist: slow corner, 102667 instances (94388 gates, 8279 sequential, 15 SRAM and 0 register clocks shifted, 2 latches), 275886 IOPATH, 216624 INTERCONNECT (216571 with a delay), 55868 SETUP and 8260 RECOVERY entries read, 8968 output and 214670 input delays written, propagated clocks
   BIST_FINAL slow clean: pin BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL slow clean: register BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL PASS slow clean on /var/cache/bhaktapur_eq/build/pnr/9_final.odb
   BIST_FINAL slow stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS slow stuck on /var/cache/bhaktapur_eq/build/pnr/9_final.odb
   BIST_FINAL fast clean: pin BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL fast clean: register BIST: BIST_RESULT 0x00000000, STATUS 0x00000004, test_bist_done 1, test_bist_fail 0
   BIST_FINAL PASS fast clean on /var/cache/bhaktapur_eq/build/pnr/9_final.odb
   BIST_FINAL fast stuck: pin BIST: BIST_RESULT 0x00000020, STATUS 0x0000000c, test_bist_done 1, test_bist_fail 1
   BIST_FINAL PASS fast stuck on /var/cache/bhaktapur_eq/build/pnr/9_final.odb
   bist-final: PASS slow fast, clean and stuck-bit runs (1354 s)

The self-test that ``make bist-final`` runs next passed in 419 s, with the
stuck run failing on ``BIST_RESULT reads 0x00000020, expected 0x0000``
at the slow corner. The whole target took 29.6 min with two threads.

In every run ``test_bist_done`` rose 15,249 cycles after the pin request,
and 15,239 (15,241 in the fast clean run) to 15,258 cycles after the first
and last cycle of the register write. All 256 words of ``sample_ram[6]``
held the burst or 0.

3 Failure on r18: an SDF without wires
======================================

The first failing compare of ``param_ram`` was the read of word 0 in the
third March element (up, read 1, write 0). The pin register held
0x8003ffffffffffff where every bit should have been 1. The write of
word 0 in the second element had already taken that value, and so had
every other write of that element: bits 50 to 62 took the data of the
cycle after the write. These 13 inputs hang on ``net42603`` and
``net42602``, the first two buffers of the chain that carries
``u_param_bank/bist_data_q`` along the macro's pins. The other three
macros showed the same race on address bits (bits 6 and 7 of
``forward_ram[0]``, bit 1 of ``ext_ram[1]`` and ``apriori_ram[1]``). The
first element then wrote word 127 in place of word 63 of
``forward_ram[0]`` and word 3 in place of word 1 of ``apriori_ram[1]``,
and words that were never written read unknown.

The waveform of that write is given below, in ns of simulation time. The
macro clock pin is shown as the model sees it, delayed by the macro's
most negative setup time (0.840 ns), and ``A_BIST_DIN[62]`` by that
amount plus its own setup time (-0.729 ns). The model therefore takes a
change that arrives up to 0.729 ns after the real clock edge in the same
cycle, as the timer's setup check allows.

==========================================  ==============  ==============
Event, write of word 0 in element 2         SDF no wires    SDF extracted
==========================================  ==============  ==============
``bist_data_q`` clock pin                   31224.988       31225.693
real clock at the macro (pin less 0.840)    31224.991       31225.562
next data at ``net42603``                   31225.462       31227.692
next data after the real macro clock        0.471           2.130
next data at ``A_BIST_DIN[62]`` as seen     31225.573       31227.921
macro clock pin as seen                     31225.831       31226.403
write takes                                 the next data   the right data
==========================================  ==============  ==============

The clocks of the launching register and of the macro arrived within
0.14 ns of each other in both runs, and the difference lies in the data
path. The SDF of the failing run gave the register's clock-to-output arc
0.306 ns and the first buffer 0.171 ns, with no wire delay, where the
extracted net carries 0.28 pF over about 440 um:

.. code-block:: text

   SDF without wires (slow)
     (IOPATH CLK Q (0.3059::0.3059) (0.3138::0.3138))           u_param_bank/bist_data_q$_DFF_P_
     (IOPATH A X (0.1705::0.1705) (0.1599::0.1599))             u_param_bank/param_ram/place42603
     (INTERCONNECT ...bist_data_q$_DFF_P_/Q ...place42603/A (0.0000::0.0000))
   SDF with the extraction (slow)
     (IOPATH CLK Q (1.5283::1.5283) (1.3516::1.3516))
     (IOPATH A X (0.5550::0.5550) (0.4838::0.4838))
     (INTERCONNECT ...bist_data_q$_DFF_P_/Q ...place42603/A (0.1643::0.1643) (0.1633::0.1633))

The SDF session read each corner's SPEF with ``read_spef -name``. A named
parasitic set is not bound to the corner of ``define_corners``, so the
annotation report of that set found only 10 unannotated drivers while the
delay calculation saw pin loads only. In one OpenSTA session on r18 the
named read left 103,024 drivers unannotated for the corner and 0.00 pF of
wire on ``u_param_bank/bist_data_q``, and a plain ``read_spef -corner
slow`` gave 0.28 pF. Only 160 of the 216,624 INTERCONNECT entries of the
failing SDF had a delay, all of them from input ports.

The layout has no such fault. With the extraction read plainly, OpenSTA
gives the path from ``bist_data_q`` to ``A_BIST_DIN[62]`` in mode
``bist`` a hold slack of +1.216 ns at the slow corner (data at 4.143 ns,
clock at 2.208 ns after pessimism removal, hold time 0.718 ns), and the
sign-off so18 reports +1.209 ns. The address path into ``ext_ram[1]``
(``bist_addr_q[1]`` to ``A_BIST_ADDR[1]``) has +1.171 ns.

Two changes fixed the simulation. ``flow/sdf.tcl`` reads each SPEF with
``-corner`` only and makes each corner the command scene before its
annotation report, which otherwise covers the slow corner alone (a SPEF
of one net passed as the fast one). ``delay_netlist.py`` now fails on an
SDF in which
fewer than half of the INTERCONNECT entries have a delay, whenever the
runner asks for extracted or estimated wires. The SDF of the failing run
fails that check (section 5), and the corrected one has a delay on
216,571 entries at the slow corner and 216,499 at the fast one.

4 Runs ahead of the final netlist
=================================

Before a routed database existed, the runs below used the RTL of commit
3c00045 at three earlier stages.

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

Their outcomes are given below.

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

In the loads run at the slow corner every macro failed. The synthesized
netlist has no repair buffers, and ``u_sample_bank/bist_data_q`` drives the
384 ``A_BIST_DIN`` pins of the sample bank unbuffered. Its clock-to-output
delay is 4.04 ns and the macros' setup at that slew 5.60 ns, together more
than the period, so each write took the previous background. The failures
of the other seven macros at the fast corner were not traced.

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

Hold is repaired in the clock-tree stage, and the cts runs passed. The
cts run took 29.5 min for both corners and 9 min for the self-test.

In the spef run at the slow corner five macros failed on bits driven
near the start of their BIST data chains. It was put down at the time to
the SPEF that ``estimate_parasitics -spef_file`` writes, because OpenSTA
then showed 0.010 pF on ``bist_data_q`` of the trellis against 0.074 pF in
the estimate. That figure is the pin load alone, which is the symptom of
section 3, so the run most likely read its SPEF the same way. It was not
repeated.

5 Checks of the runner
======================

The runner was run on bad inputs, and it stopped with a non-zero exit and
the message listed in each case. The two SPEF cases and the check on wire
delays were run on r18 with the fixed session, and the SDF of the failing
r18 run was the bad input of the latter. The other cases were run before
the fix.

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
r18's slow SPEF cut to one net                          ``FLW-0053 ... one_slow.spef leaves drivers of
                                                        103026 nets unannotated`` (SDF session alone)
r18's slow SPEF whole and its fast one cut to one net   ``FLW-0053 ... two_fast.spef leaves drivers of
                                                        103026 nets unannotated`` (SDF session alone)
the failing r18 slow SDF, delay netlist with --wires    ``FAIL ... 160 of 216624 INTERCONNECT entries have a
                                                        delay, fewer than 50%; the SDF was written without
                                                        wires``
the stuck bit with the expectation of a clean result    the bench fails on ``BIST_RESULT reads 0x00000020,
                                                        expected 0x0000`` (self-test)
the stuck run's log with its verdict lines removed      no verdict, fails (self-test)
======================================================  ======================================================

The SDF session of the committed ``flow/sdf.tcl`` was run once more on r18
after the last change, and it wrote the same netlist and SDF files as the
session of the passing runs.

6 Not checked
=============

Hold is simulated only at the SRAM inputs and only as far as their
negative setup times reach, which is less than their hold times. Every
gate takes the larger of its rise and fall arcs at the slow corner and
the smaller at the fast one, with no on-chip variation. The stuck bit is
a read fault of the kit's model, made in a copy of it in the build
folder, and no other fault was simulated. The wire check was not tried
on placement delays, whose SDF session did not change. The results hold
for r18's layout only.
