.. ===========================================================================
.. clocks.rst : clocks, resets and modes
.. ===========================================================================

10 Clocks, resets and modes
===========================

The block has three mutually asynchronous clocks, each with its own reset.
Almost all logic and all 15 macros run on ``clk_core``. Only the write side
of the capture FIFO runs on ``clk_fe``, and only the APB slave runs on
``clk_apb``.

10.1 Clock domains
------------------

The domains are listed below.

=============  =========  ==============  ===================================================
Clock          Frequency  Reset port      Logic
=============  =========  ==============  ===================================================
``clk_core``   120 MHz    ``rst_core_n``  capture read side and framing, sample bank,
                                          estimator and whitening, parameter bank, trellis,
                                          LLR bank, registers, sequencer, memory BIST
``clk_fe``     26 MHz     ``rst_fe_n``    capture FIFO write side
``clk_apb``    50 MHz     ``rst_apb_n``   APB slave, request side of the register handshake
=============  =========  ==============  ===================================================

10.2 Resets
-----------

Each reset port drives one ``eq_reset_sync`` in its own domain. The reset is
asserted asynchronously and released after two flops of its own clock, and
every flop of that domain with a reset takes the synchronized reset as an
asynchronous active-low reset. In ``test_mode`` the synchronizer is bypassed
and the port drives the flops directly, so that the tester controls the
reset during scan.

A reset never reaches the flops of another domain directly. Its effect is
carried to the other side of the capture FIFO by the handshake of section 4
and to the other side of the register handshake by ``request`` and
``core_ready`` (section 9.1). The outcome of each reset alone is given in
*Bhaktapur-EQ ports and registers*, section 3.4.

10.3 Crossings
--------------

Every signal that crosses between domains is listed below. Each synchronized
signal is a flop output in its source domain, and each first synchronizer
stage takes exactly one such signal. Data that is not synchronized is held
stable by its qualifier for at least two cycles of the receiving clock
before it is sampled.

=====================================  ================  ==========================================
Signal                                 Direction         Scheme
=====================================  ================  ==========================================
``wr_gray[3:0]``                       fe to core        Gray code, ``eq_sync``
``rd_gray[3:0]``                       core to fe        Gray code, ``eq_sync``
FIFO words                             fe to core        qualified by the synchronized ``wr_gray``
capture reset requests and             both ways         ``eq_sync``, section 4
acknowledges, quiesce
``request``                            apb to core       ``eq_sync``
``hold_write``, ``hold_index``,        apb to core       qualified by the synchronized ``request``
``hold_wdata``
``acknowledge``, ``core_ready``,       core to apb       ``eq_sync``
``core_irq``
``core_rdata``                         core to apb       qualified by the synchronized
                                                         ``acknowledge``
``test_bist_en``                       port to core      ``eq_sync``
=====================================  ================  ==========================================

10.4 Clock gates
----------------

A clock gate (``eq_clock_gate``, the kit's ``sg13g2_slgcp_1``) is placed only
where a unit has long idle times that its own outputs reveal. Each enable
covers the start pulse that the control unit presents, the unit's ``busy``
output and its done pulse, so the unit's pulse flops return to zero before
the clock stops. A unit's ``busy`` must therefore stay high until its last
memory access and its last result have left. The test enable of every gate
is ``test_scan_en``, which opens every gate during scan shift.

The gated clocks are listed below.

===================  =========================  =================================================
Gate                 Clocks                     Enable
===================  =========================  =================================================
``u_front_gate``     ``eq_chest`` with its      ``front_start``, ``front_busy`` or ``front_done``
                     ``eq_whiten``
``u_trellis_gate``   ``eq_trellis`` and both    ``tr_start``, ``tr_busy``, ``tr_done`` or
                     ``forward_ram``            ``bist_active``
``u_param_gate``     ``eq_param_bank`` and      the front or the trellis enable
                     ``param_ram``
``u_mbist_gate``     ``eq_mbist``               ``bist_start``, ``bist_running`` or
                                                ``bist_done``
===================  =========================  =================================================

``bist_active`` is high from the BIST start to 4 cycles after its end, so the
units that hold macros keep their clock while the BIST bundle reaches them
and while their bundle registers return to idle.

The other units run on the free core clock because they are always needed or
their activity is not known ahead. The capture core side must take a word in
any cycle, and the sample bank macros are written by it. The LLR bank serves
the decoder streams at any time. The control unit holds the registers and
timers. The sample and LLR macros therefore hang on the free core clock,
while ``param_ram`` and the two ``forward_ram`` hang on gated clocks.

10.5 Modes
----------

The sign-off modes are listed below.

=========  ===========================  ====================================================
Mode       Clocks                       Held by case analysis
=========  ===========================  ====================================================
``func``   120, 26 and 50 MHz           ``test_mode`` = 0, ``test_scan_en`` = 0
``shift``  all three at 25 MHz (40 ns)  ``test_mode`` = 1, ``test_scan_en`` = 1
``bist``   120, 26 and 50 MHz           ``test_mode`` = 0, ``test_scan_en`` = 0,
                                        ``test_bist_en`` = 1
=========  ===========================  ====================================================

In the ``bist`` mode ``test_bist_en`` is held high from reset, and the BIST
runs once when the core reset ends (section 3.5 of *Bhaktapur-EQ ports and
registers*). ``test_scan_out`` is tied low in the RTL and is connected at
scan insertion.

10.6 Clock tree
---------------

Each clock has a tree of its own, built after placement from the kit's
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, because the kit
has no dedicated clock buffers. The ``clk_core`` port drives one root
``sg13g2_buf_16``, and its tree feeds the registers on the free core clock,
the SRAM clock pins and the four clock gates of section 10.4. Behind each
gate the gated clock has a subtree of its own. The builder balances the
branches with 19 delay buffers, so that every branch reaches its sinks at
about the same time. ``clk_fe`` and ``clk_apb``
have small trees of their own.

10.6.1 Structure
~~~~~~~~~~~~~~~~

The tree is an H-tree down to clusters of at most 8 sinks within 60 um, and
each cluster is driven by one leaf buffer. Buffers stand at most 200 um
apart along the branches. Both figures follow from the Liberty fanout limit
of 8, which binds clock nets too. A small tree whose root would drive more
than 8 clusters (``mbist_clk`` and ``clk_apb``) gets a copy of its root
buffer, and each copy drives a band of the clusters sorted by x.

The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) hang on the register tree
of their clock. They are taken off the clock net before the tree is built,
because the builder would otherwise put them on a macro tree balanced only
coarsely against the registers. Each macro then gets one ``sg13g2_buf_8``
beside its pins, driven from the branch that feeds the nearest register
leaf of its clock, or from the next branch up where that one has 8 loads.
The sample and LLR macros are on the free core clock, ``param_ram`` on
``param_clk`` and both ``forward_ram`` on ``trellis_clk``.

The builder's legalizer can leave a leaf buffer on the far side of a macro
from its registers. In run r12 the leaf of five ``tr_rdata`` registers of
``u_param_bank`` stood 250 um below ``param_ram`` with its registers above
it, and its net, routed round the macro, reached 0.230 ns of slew at the
typical corner against the limit of 0.150 ns. A leaf buffer more than
40 um from the centre of its registers is therefore moved to that centre
before the tree is legalized (27 leaves in run c13). The builder can also
hang registers on a branch net beside the buffers it drives. Such
registers get leaf buffers of their own, each for at most 8 registers
within 100 um, found by halving the registers' box along its longer side.

From release 1.2 each clock port drives an ``sg13g2_buf_16`` root buffer
beside its pin, so that the port's own net is a few microns long, and
long trunk nets get repeaters. A clock net that drives clock buffers over
a half-perimeter of more than 600 um is cut: its loads are split in two
along the longer side of their box until each group spans at most
300 um, and each group more than 300 um from the driver gets an
``sg13g2_buf_16`` halfway along an L from the driver to the group's
centre, or at the nearest point along either L that is not over a macro.
Where only one of the two Ls crosses no macro, the repeater stands on
that one. The repeaters' own nets are measured again, so a net longer than twice
the limit gets a chain. A clock gate whose loads take more than 20 fF
drives one ``sg13g2_buf_8`` beside it. In release 1.1 the clock ports'
nets, the parameter gate's output and trunk nets of 750 to 1,160 um had
transitions of 150 to 245 ps at the typical corner on extraction
(section 10.6.4). Runs r27 and r28 have 3 port buffers, no gate buffer
and 25 repeaters (``flow/cts.tcl``).

No clock net may have to run round a macro. A load lies behind a macro
when the macro spans the whole gap between the load and its driver in one
direction and the macro's side, widened by 20 um, holds both of them in
the other, so that no route of the half-perimeter's length exists. The
loads behind each side of a macro move to a copy of their driver placed
at their centre and fed from the driver's input, or the driver moves
there when no other load remains. The input net is then checked in turn,
so a whole branch can be copied on that side at the same depth. In run
r26 the trunk net ``clknet_5_17_0_front_clk`` drove two leaf buffers
above ``param_ram`` from below its east end and was routed in 1,621 um
for a half-perimeter of 518 um.

The detailed router can take a clock net far round a macro. After the
ECO, which holds every clock wire, the clock route stage
(``flow/clock_route.tcl``) routes again each clock net whose route is
more than 1.8 times its half-perimeter plus 20 um and longer than
300 um and which has a pin over 150 ps at the typical corner on the
ECO's extraction, with every other clock wire held, and moves a register
that stands across a macro from its leaf buffer to the nearest leaf of
its clock that has room; such a leaf is routed again too. A load whose
pin is over 150 ps on such a net, on the stage's own typical extraction
of its input, first moves to the net of the same clock root and the same
number of buffers below it whose driver is nearest to the load, if that
driver is nearer than its own, drives fewer than 8 loads and sees the
load past no macro; both nets are then routed again. The tree keeps its
depth, and the load's arrival moves by the difference between the two
nets, which the final stage times. In run r25 the stage routed six
nets again and moved one register of ``trellis_clk``
(``u_trellis/rotate_sum[9]``, whose leaf net had been routed 1,301 um
round ``param_ram`` and read 349.5 ps). In run r26 it routed none: of
eight detoured nets only ``clknet_5_17_0_front_clk`` had a pin over the
limit, and it was held, because routing it again made it longer. In run
r27 the trunk net ``clknet_6_18__leaf_clk_core_regs``, a ``buf_16``
above ``param_ram`` near its east end, drove two leaf buffers beside it
and ``clkbuf_leaf_27_clk_core_regs`` 327 um away below the macro's end;
the router took it 1,248 um east round the corridor at that end (a
half-perimeter of 579 um), and the far leaf buffer read 154.9 ps. The
stage moves that leaf buffer to ``clknet_6_7__leaf_clk_core_regs``,
whose driver stands 31 um from it. Run r28 built the same tree, and the
stage moved the same leaf buffer (151.5 ps on the ECO's extraction).

10.6.2 Buffer levels
~~~~~~~~~~~~~~~~~~~~

At a fanout of 8, a tree of n sinks needs at least the smallest L with
8^L >= n buffer levels. The H-tree branches by two and adds a buffer every
200 um, and the port buffers, the builder's delay buffers and the trunk
repeaters of section 10.6.1 add more, so the built trees are deeper. The
trees of release 1.5 are listed below, as the flow's clock check counts
them on the final database of run r28 (``make check-clock-final``): the
sinks are the register, latch and SRAM clock pins, and the levels are the
buffers from the tree's own root, the clock port or, for a gated clock,
the gate output, to each sink.

====================  ======  =============  =============
Tree                  Sinks   Least levels   Built levels
====================  ======  =============  =============
``clk_core``, free    1,693   4              15 to 16
``trellis_clk``       4,711   5              9 to 10
``front_clk``         1,104   4              7 to 8
``param_clk``         90      3              3 to 4
``mbist_clk``         59      2              4
``clk_fe``            442     3              6
``clk_apb``           80      3              3
====================  ======  =============  =============

The free ``clk_core`` tree counts from the port: its port buffer, three
delay buffers that the builder put ahead of the register tree to match
the gated trees, and the H-tree below. The four clock gates hang on a
small tree of their own from the port buffer, two of them behind delay
buffers. At the slow corner an
``sg13g2_buf_16`` stage with 200 um of wire takes about 0.11 ns and the
clock gate about 0.2 ns (section 10.6.4 gives the measured insertion).

10.6.3 Trunk rule
~~~~~~~~~~~~~~~~~

Every ``clk_core`` net that drives a clock buffer or a clock gate is a trunk
net, from the port down to the nets of the last buffers above the leaves,
below the gates as well. Each trunk net carries the non-default rule
``clock_trunk`` with twice the minimum width and twice the minimum spacing
on every layer that it can use: 0.32 um width and 0.36 um spacing on
Metal1, and 0.40 um width and 0.42 um spacing on Metal2 to Metal5. The
tree is routed on Metal3 to Metal5, and Metal1 and Metal2 carry the pin
access of its buffers and clock gates, which are padded by two sites on
each side so that the wide stubs fit among their neighbours' pins. Leaf
nets, which drive only registers and SRAM clock pins, keep the default
rule. The builder's own rule is not applied.

``check_clock`` holds every trunk net to the rule on Metal1 to Metal5
(``trunk_rule``) and, on a routed database, measures every routed segment
of every trunk net on each of those layers (``trunk_wires``). A segment
narrower than twice the layer's minimum width fails the rule. For such
segments it reports their length on each layer and the current of the
worst driver stub, C V f at 1.32 V and 120 MHz with the slow corner's
capacitance, against 60% of the layer's LEF ``DCCURRENTDENSITY``.

The detailed router keeps the rule's width along each wire but narrows it
to the default width near each pin, so the rule is not met at the pin
access on Metal2. The router of the flow has no command to keep the width
there. On the final database of run r28 (release 1.5), 307 of the 460
trunk nets carry such stubs, 991.4 um of single-width Metal2 in all,
none on Metal1 or Metal3 to Metal5 (run r27: 307 of 460 nets, 1,055.1
um; run r26: 318 of 451 nets, 1,107.3 um, in 755 segments each at most
2.72 um long and within 6.6 um of a pin on its routed database). The
worst driver stub, on ``clknet_5_2_0_clk_core_regs``, carries 31.7 uA
against the 240 uA that
60% of the LEF limit allows a 0.20 um Metal2 wire (13%). This exception
stands in ``signoff/pending``, and ``trunk_wires`` fails on it.

10.6.4 Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals are the late rising arrivals at every register clock pin and SRAM
clock pin of ``clk_core`` and its gated clocks, at the slow corner with
propagated clocks, derates and the port's driving cell. Insertion delay is
the latest arrival and skew the spread between the earliest and the latest.
From release 1.2 the transition is measured at every pin of every clock
net, from the three clock ports through the root, trunk and repeater
buffers and the clock gates to the register and macro clock pins, and
must be at most 150 ps at the typical corner; the slow and fast corners
are reported. The flow's clock check (``make check-clock-final``) reads
the final database with its extraction at the three corners and fails
when any target below is missed; on the placement estimate it prints the
transitions and does not judge them, since that estimate read two to
three times the extraction on trunk nets in release 1.1. The targets and
the figures of release 1.5 (run r28) are given below.

==========================  ===============  ================================
Quantity                    Target           Measured
==========================  ===============  ================================
insertion delay             3.0 ns at most   2.435 ns
skew                        0.6 ns at most   0.516 ns
register arrivals                            1.919 to 2.435 ns (7,627 pins)
SRAM clock pin arrivals                      1.975 to 2.403 ns (30 pins)
whole-tree transition,      150 ps at most   93.7 ps (``u_mbist/check_q[0]``
typical                                      clock pin), 0 pins over 150 ps
whole-tree transition,                       138.8 ps, 0 pins over 150 ps
slow
whole-tree transition,                       72.0 ps, 0 pins over 150 ps
fast
fanout of any clock net     8 at most        8 (1,860 clock nets)
trunk nets with the rule    all              460 of 460
trunk wires at the rule's   all              307 of 460 nets with
width                                        single-width pin stubs, missed
==========================  ===============  ================================

Release 1.2 gave 2.461 ns of insertion, 0.642 ns of skew and 152.9 ps
at the typical corner at one trunk buffer input (run r25), and release
1.3 2.515 ns, 0.590 ns and 240.3 ps at two leaf buffer inputs of a
trunk net routed round the east end of ``param_ram`` (run r26), and
release 1.4 2.436 ns, 0.517 ns and 93.8 ps (run r27). In releases 1.4
and 1.5 every pin of every clock net is within 150 ps at all three
corners; the trunk wires' pin stubs of section 10.6.3 stand in
``signoff/pending``.

From release 1.5 every SRAM clock pin has an antenna diode on its net
(section 12.7); the check counts a diode neither as a sink nor as a
load of the fanout rule, as the sign-off's fanout rule does not.

The check also fails when a flop or SRAM clock pin hangs on none of the
three trees. A database built to break each rule is kept with its generator
in the test cases: clusters of 16 without the root split, the root net of
``clk_core`` without the rule, eight delay cells ahead of one register, and
``A_BIST_CLK`` of ``param_ram`` left off the tree. The check fails it on all
five rules.

10.6.5 Timing after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so
the constraints are read again once the tree is built. Setup is then
repaired by sizing and pin swaps, and hold at both corners with a margin of
0.04 ns, with ``test_scan_en`` left free so that the shift paths between
neighbouring flops are repaired too. The slack after repair is given below.

======  ======  ==================  ==================
Mode    Corner  Setup WNS / TNS     Hold WNS / TNS
                (ns)                (ns)
======  ======  ==================  ==================
func    slow    -0.028 / -0.03      0.044 / 0.00
func    fast    2.808 / 0.00        0.040 / 0.00
bist    slow    -0.028 / -0.03      n/r
bist    fast    n/r                 0.040 / 0.00
shift   slow    1.619 / 0.00        n/r
shift   fast    n/r                 0.040 / 0.00
======  ======  ==================  ==================

These are the figures of run c12 on placement parasitics (n/r: not
reported by the flow's timing report). The one setup miss ends at the
sample bank's read registers. The extracted figures of the routed block
are those of the sign-off run (README, targets).
