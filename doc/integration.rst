.. ===========================================================================
.. integration.rst : placing the block in the chip
.. ===========================================================================

====================================
Bhaktapur-EQ integration notes
====================================

1 Block
=======

``bhaktapur_eq`` is a flat hard block in IHP SG13G2 that equalizes the
GSM/EDGE bursts of two receive antennas and exchanges LLRs with the
convolutional decoder. It holds 15 SRAM macros and about 105,000 placed
cells (2,360 of them spare cells), has one supply pair (``VDD`` and
``VSS``, 1.2 V nominal) and runs from three mutually asynchronous
clocks. Its ports and registers are
specified in *Bhaktapur-EQ ports and registers* and its design in the
*Bhaktapur-EQ block datasheet*.

The figures below are from release 1.5, run r28: the RTL of commit
740c1c5 laid out by the flow of commit f6641df (its layout stages are
those of commit 896df55) from an empty build folder, with its sign-off
run so28, unless they name an earlier run. Release 1.5 is a new layout
of release 1.4's RTL with an antenna diode beside every SRAM input and
every gate that an SRAM drives (datasheet section 12.7). Its ports, pins
and outline are those of releases 1.1 to 1.4. Releases 1.0, 1.1, 1.2,
1.3 and 1.4 are runs r23, ge24c, r25, r26 and r27, with sign-off runs
so23b, so24, so25, so26 and so27.
Each measured figure names the run that made it.

1.1 Outline and orientation
---------------------------

The outline is a rectangle of 2,434.56 um by 1,623.04 um (3.951 mm2) with
its origin at the lower left corner, unchanged since the freeze outline.
The project's interface check (``make check-interface-final``) finds the
die, the 251 ports and every pin shape of run r28's final database equal
to release 1.1's committed abstract. Coordinates in this document
are in the block's own frame, orientation R0. The signal pins are on the
west, south and east edges, and the north edge has none. The block's top
straps run horizontally on TopMetal2 (section 2.3), so only orientations
that keep them horizontal (R0, MX, MY and R180) fit a chip grid whose
TopMetal2 runs horizontally.

2 Pins and supply
=================

2.1 Signal pins
---------------

The 249 signal pins stand on the die edge in groups by interface, at the
places that the floorplan has given them since run r14. A pin is
0.20 um wide and 0.72 um deep into the block, on Metal2 on the south edge
and on Metal3 on the west and east edges. The groups are listed below, with
their span along the edge in um, as read from the abstract of run r22.

==========================================  ======  ======  =====  =====================
Ports                                       Edge    Layer   Pins   Span
==========================================  ======  ======  =====  =====================
``fe_*``, ``clk_fe``, ``rst_fe_n``          west    Metal3  56     y 791.70 to 861.00
``apb_*``, ``test_*``, ``clk_core``,        south   Metal2  107    x 1,454.88 to 1,607.52
``rst_core_n``, ``clk_apb``, ``rst_apb_n``
``dec_*``                                   east    Metal3  86     y 757.68 to 864.78
==========================================  ======  ======  =====  =====================

The abstract gives the pins no antenna values, so a top's router can't
count the block's side of a net across its edge. Put an antenna diode
beside each of the block's input pins and beside each gate that one of
its outputs drives, as the block does at its own SRAMs (datasheet section
12.7).

The position of every pin is listed in the tables below. They are
generated from the abstract LEF by ``flow/pin_table.py`` (``make views``),
and each sign-off run proves them equal to the tables built from the
current layout.

.. include:: integration_pins.rst

2.2 Supply taps
---------------

Each rail enters the block at five taps on TopMetal2, which are its only
supply pins. A tap is 20 um long and 8 um wide, centred on one of the
block's TopMetal2 straps, and the chip's TopMetal2 strap of the same net
lands on it. The taps are listed below with the current that each carried
at peak power in the static analysis of release 1.5 (the sign-off's power
and IR checks in so28 on run r28), with all ten taps held at 1.2 V. The
currents are read by ``make em`` from the analysis's current files and
add up to 67.89 mA on ``VDD`` and 67.89 mA on ``VSS``, the workload's
81.5 mW at 1.2 V.

========  ========  ==========  ==========  ===========  ===============
Rail      Place     x (um)      y (um)      Peak (mA)    1.25 x peak
                                                         (mA)
========  ========  ==========  ==========  ===========  ===============
``VDD``   SW        608.64      437.14      10.44        13.05
``VDD``   SE        1,825.92    437.14      15.06        18.83
``VDD``   centre    1,217.28    815.14      14.99        18.74
``VDD``   NW        608.64      1,193.14    11.53        14.41
``VDD``   NE        1,825.92    1,193.14    15.87        19.84
``VDD``   all                               67.89        84.87
``VSS``   SW        608.64      474.94      10.42        13.02
``VSS``   SE        1,825.92    474.94      15.92        19.90
``VSS``   centre    1,217.28    852.94      14.39        17.99
``VSS``   NW        608.64      1,230.94    11.10        13.87
``VSS``   NE        1,825.92    1,230.94    16.07        20.09
``VSS``   all                               67.89        84.87
========  ========  ==========  ==========  ===========  ===============

The western taps carry less, since the sample bank under them draws little
at the workload. The chip's grid must bring each rail to the taps with no
more drop than its own share of section 7.2, and must hold every tap, not
only the nearest, since the block's grid is sized for the current shared
out as above.

2.3 Routing over the block
--------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip routes nothing over the block on those layers. The block uses
Metal2 to Metal5 for signals, Metal5 and TopMetal1 for its grid, and
TopMetal1 carries upright straps 8 um wide every 18.9 um.

On TopMetal2 the abstract obstructs only the block's straps, which are
8 um wide and run across the block on a 37.8 um pitch, ``VSS`` at
y = 21.34 + 75.6 k um and ``VDD`` at y = 59.14 + 75.6 k um. The chip may
route horizontal TopMetal2 wires in the 29.8 um between two straps, at the
kit's TopMetal2 spacing from them. Upright TopMetal2 can't cross the block.
The straps cover 21% of the block's area on TopMetal2, under the kit's
minimum density of 25%, so the chip's fill has to make up the layer's
density over the block.

3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are mutually asynchronous, and the block carries every
signal between them through its own synchronizers. Each clock runs at its
listed frequency or up to 3% slower, never faster, because sign-off times
exactly these periods. They are listed below
with the clock insertion from the clock pin to the block's registers at
the slow and the fast corner, as given by the timing models of release
1.5, written from run r28 (section 8).

=============  =========  ===============  =======================  =======================
Clock          Frequency  Logic            Insertion, slow (ns)     Insertion, fast (ns)
=============  =========  ===============  =======================  =======================
``clk_core``   120 MHz    all but the two  1.77 to 2.32             0.78 to 1.02
                          below, 15 SRAMs
``clk_fe``     26 MHz     capture FIFO     0.82 to 0.89             0.36 to 0.39
                          write side
``clk_apb``    50 MHz     APB slave        0.39 to 0.42             0.17 to 0.19
=============  =========  ===============  =======================  =======================

The core clock's tree is built inside the block, so the chip delivers
``clk_core`` at its pin, where a root buffer stands beside the pin from
release 1.2. On the final extraction of release 1.5 (run r28) the
project's clock check finds an insertion of at most 2.435 ns and a skew
of 0.516 ns over the 7,657 core sinks at the slow corner, against the
specification's 3.0 ns and 0.6 ns. Over the whole tree, from the clock
pins through every buffer to the register and macro clock pins, the
worst transitions are those below.

========  ==============  ===================  ======================
Corner    Worst           Pins over 150 ps     Worst at
========  ==============  ===================  ======================
slow      138.8 ps        0                    ``u_mbist/check_q[0]``, CLK
typical   93.7 ps         0                    ``u_mbist/check_q[0]``, CLK
fast      72.0 ps         0                    ``clkbuf_leaf_115_clk_core_regs/A``
========  ==============  ===================  ======================

Every pin of every clock net is within 150 ps at the three corners.
Release 1.4 read 139.0 ps, 93.8 ps and 74.1 ps; release 1.3 313.7 ps, 240.3 ps and 184.7 ps, with 2 pins over
150 ps at the typical corner on a trunk net of ``front_clk`` routed
round the east end of ``param_ram``; release 1.2 152.9 ps typical with 1,
and release 1.1 245.0 ps typical with 11. The duty cycle is not
constrained beyond the kit's minimum pulse widths, which sign-off checks.
In scan shift the tester drives all three clock pins from one clock of
25 MHz (section 6.1).

3.2 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and
released after two flops of its own clock, so each reset's clock must run
for the release to take effect. The resets may be applied and released in
any order. ``rst_core_n`` must be held low for at least four ``clk_fe``
cycles (154 ns) so that the front-end side sees it. The outcome of each
reset alone, while the other domains run, is seen at the ports as listed
below.

=================  ============================================================
Reset alone        Outcome at the ports
=================  ============================================================
``rst_core_n``     ``fe_ready``, ``dec_ext_valid`` and ``dec_apr_ready`` low; an
                   APB access waits up to 12 ``clk_apb`` cycles for the core and
                   then completes with ``apb_pslverr``; every buffer and block
                   dropped, registers and counters at reset values;
                   ``test_bist_done`` and ``test_bist_fail`` cleared
``rst_fe_n``       ``fe_ready`` low; a burst in capture is lost; other bursts,
                   blocks and both decoder streams go on
``rst_apb_n``      an access in flight is abandoned, and the core carries out a
                   write it had already taken in full or none of it; registers
                   keep their values; ``apb_irq`` low
=================  ============================================================

After any reset, ``fe_ready`` rises a few ``clk_fe`` cycles after both
sides of the capture FIFO are out of reset, and the first word taken must
carry ``fe_burst_start``. After ``rst_apb_n`` ends, the APB side waits
4 ``clk_apb`` cycles before it carries an access to the core, and an access
in that time waits. An access in the first cycle after any reset ends is
served normally. The full rules are in *Bhaktapur-EQ ports and registers*,
section 3.4.

4 Port timing
=============

The block is signed off against the port budgets below. A budget is the
share of the period that the chip may use outside the block: an input
arrives at most that long after the clock edge, and an output is taken at
least that long before the next edge. Both count from the mean clock
arrival at the block's port registers, so the chip's flops that face the
block must be clocked in step with them (the insertion of section 3.1).
Every input is driven by the equivalent of ``sg13g2_buf_4`` and every
output drives 10 fF.

==========================================  ============  ===========  ======================
Ports                                       Clock         Budget (ns)  Modes
==========================================  ============  ===========  ======================
``fe_*``                                    ``clk_fe``    17.0         every mode
``dec_*``                                   ``clk_core``  3.3          every mode
``apb_*``                                   ``clk_apb``   10.0         every mode
``test_scan_in``, ``test_scan_out``,        ``clk_core``  3.3          every mode
``test_bist_done``, ``test_bist_fail``
``rst_*``, ``test_bist_en``                 none          6.0 to the   every mode
                                                          first flop
``test_mode``, ``test_scan_en``             none          static       held by case analysis
==========================================  ============  ===========  ======================

The budgets of ``fe_*``, ``dec_*`` and ``apb_*`` in the functional and BIST
modes are the specification's. Those of the test ports and of the shift
mode are the block's own, since the specification gives none. Hold is
checked with a budget of 0 ns on every input and output.

The budgets count from the mean clock arrival at the port registers, so
those registers must be clocked close to their mean. Their largest offset
from the mean in the sign-off of r22 (slow corner, mode ``func``) is
listed below. The arrivals include the delay of the driver on each clock
pin, which the timing models leave to the chip. The sign-off so23b of
release 1.0 finds every port register within 0.067 ns of its clock's
mean arrival, as r22 did, but its means and offsets by clock were not
recorded.

============  ==============  ============  ==============  ==========
Clock         Port registers  Mean (ns)     Offset (ns)     Limit (ns)
============  ==============  ============  ==============  ==========
``clk_core``  209             2.016         0.067           0.5
``clk_fe``    432             0.894         0.017           1.15
``clk_apb``   69              0.421         0.014           0.6
============  ==============  ============  ==============  ==========

The timing models of section 8 give what the chip's timing analysis needs
at each corner. The figures of the release 1.5 models, written from run
r28 and kept in ``views/``, are summarized below. Setup and clock to
output are at the slow corner, hold and the fastest clock to output at
the fast corner, all at the pin and with a 10 fF load.

=========================  ==============  ==============  ======================
Ports                      Setup, slow     Hold, fast      Clock to output
                           (ns)            (ns)            (ns)
=========================  ==============  ==============  ======================
``fe_*``                   4.38            0.03            1.11 to 3.17
``dec_*``                  1.47            0.66            1.10 to 3.55
``apb_*``                  2.40            -0.03           0.39 to 1.10
``test_scan_in``           0.41            0.57            (input)
``test_scan_out``,         (output)        (output)        1.11 to 3.67
``test_bist_*``
=========================  ==============  ==============  ======================

The ``dec_*`` inputs thus leave the chip 8.33 - 1.47 - 0.25 = 6.61 ns for
the path from the decoder's flops, against the 3.3 ns budget, and the
outputs are valid at most 3.55 ns after the edge at the pin.

``python3 flow/model_figures.py views`` prints the figures of this table
and the insertion of section 3.1 from the committed models. Release 1.4's
models (run r27) gave 4.30, 1.50, 2.38 and 0.28 ns of setup and clock to
output up to 3.17, 3.58, 1.10 and 3.65 ns, release 1.3's
models (run r26) 4.32, 1.82, 2.45 and 0.35 ns of setup and clock to
output up to 3.88, 3.32, 1.08 and 3.71 ns, release 1.2's
models (run r25) 4.07, 1.82, 1.93 and 0.05 ns of setup and clock to
output up to 4.16, 3.33, 1.05 and 3.56 ns for the four groups, and
release 1.1's (run ge24c) 4.59, 1.43, 2.47 and 0.49 ns and up to 3.03,
3.15, 0.97 and 3.21 ns; the root buffers at the clock pins from release
1.2 move the clock insertion that the models give, and with it every
arc.

5 Decoder streams
=================

Both decoder streams are valid/ready streams in ``clk_core``. A transfer
on ``dec_ext_`` carries the extrinsics of one pass of one timeslot, 116
words for GMSK or 348 for 8PSK, with ``dec_ext_last`` on the last word. The
decoder answers on ``dec_apr_`` with a transfer of the same length and the
same tag. Each transfer's tag, constant within the transfer, is made up as
below.

========  ============================================
Tag bits  Field
========  ============================================
0         timeslot
2:1       pass, 0 to 3
6:3       block count of the timeslot, modulo 16
7         abort
========  ============================================

The decoder may answer in any order, since each return is matched by its
tag. A return of the wrong length is taken and discarded, and so is a return
whose tag the block does not await. When no return has started
``DEC_TIMEOUT`` cycles after the last word of a transfer, the block ends
that radio block without one.

The abort rule is as follows. When a return with an awaited tag has started
but has not ended ``DEC_TIMEOUT`` cycles after its first word, the block
drops it and sends a one-word transfer with data 0, ``dec_ext_last`` high and
a tag of bit 7 set over bits 6:0 of the awaited tag. The decoder must then
drop what it holds for that tag. Words of the dropped return that arrive
later are taken and discarded. An abort goes ahead of transfers that have
not begun, never into the middle of one. The rules are given in full in
*Bhaktapur-EQ ports and registers*, sections 3.2 and 3.5.

6 Test
======

6.1 Scan
--------

Every functional flip-flop of the block is in one of eight scan chains,
chain k from ``test_scan_in[k]`` to ``test_scan_out[k]``. Release 1.5
(run r28) has 8,147 scan flip-flops, in chains 2, 5 and 7 of 1,019 and in
the other five of 1,018; the 236 spare flip-flops (section 6.3) are on no
chain. Chain 0 begins with the ``clk_fe`` and ``clk_apb`` flip-flops,
with a lockup latch at each of its two changes of clock, and the other
chains are on ``clk_core`` alone. The shift mode is set as below, and a
full shift takes 1,019 cycles, 40.8 us at 25 MHz.

================  =======  =====================================================
Port              Value    Effect
================  =======  =====================================================
``test_mode``     1        reset ports drive the flip-flops past their
                           synchronizers
``test_scan_en``  1        every flip-flop shifts, every clock gate is open
``rst_*_n``       1        held inactive by the tester
``clk_*``         25 MHz   all three driven from one tester clock
================  =======  =====================================================

In functional use ``test_mode`` and ``test_scan_en`` must be tied low and
``test_scan_in`` may be left low. The shift simulation of release 1.5's
final netlist (run r28) passes every chain with the extracted delays of
the slow and of the fast corner written into the netlist; the project's
own shift simulation without delays (``make scan-sim-final``) brings
chain 4 out one shift edge early and fails (section 9).

6.2 Memory BIST
---------------

The BIST runs March C- on all 15 macros through their own BIST ports. It is
started by a rising edge of ``test_bist_en`` (asynchronous, synchronized in
the block) or by a write of ``CTRL.BIST_START``, and a ``test_bist_en`` that
is high when the core reset ends counts as an edge. ``test_bist_en`` must be
high, and then low, for at least 3 ``clk_core`` cycles (25 ns) each, since a
shorter pulse can fall between two edges of the synchronizer and be lost. The block first
finishes the work in hand and stops taking bursts and returns, then runs
15,243 ``clk_core`` cycles (127 us at 120 MHz). At the end
``test_bist_done`` rises, ``test_bist_fail`` shows whether any macro
failed, and ``BIST_RESULT`` holds one bit per macro. Both pins hold until
the next start or core reset. The bench's BIST tests passed on the final
netlist of run r28 in its sign-off so28, which simulates without cell
delays, and ``make bist-final``, with the extracted delays of the slow
and fast corners, passed on it, clean and with a stuck bit.

A tester can run the BIST with the three clocks running, ``clk_core`` at
120 MHz, ``test_bist_en`` held high from reset and the other inputs idle,
and read the two pins at the end. This is the ``bist`` mode that sign-off
times.

6.3 Spare cells
---------------

Release 1.2 carries 118 groups of spare cells for a later fix by metal
only: 115 on a grid of about 142 um by 145 um over the core and one
each beside the APB registers, the pass sequencer and the BIST
controller, so that any point of the standard-cell area has a group
within about 110 um. Each group holds two ``inv_2``, two ``nand2_1``,
two ``nor2_1``, one each of ``a21oi_1``, ``a22oi_1``, ``o21ai_1``,
``mux2_1``, ``xor2_1`` and ``buf_4``, two scan flip-flops with reset
(``sdfrbpq_1``), and one ``tiehi`` and five ``tielo`` that tie every
input; the outputs are open (*Bhaktapur-EQ block datasheet*, section
12.6). The cells are named ``spare_<group>_<role>``, for example
``spare_grid_5_10_mux`` or ``spare_apb_flop_0``, and are fixed in place.
The 2,360 spare cells are part of the placed cell count and of the
netlists in the views, and are an ECO reserve, not function. A fix takes
a cell's inputs off its tie nets and drives its output into the
function; a spare flip-flop takes its clock from a leaf of its domain's
tree, and its scan pins stay tied unless the fix stitches it into a
chain.

7 Power
=======

7.1 Power at the workload
-------------------------

The block draws 81.5 mW at the typical corner (1.2 V, 25 C) on the
sustained 8PSK workload, one burst through four passes with every lane
busy, in the sign-off so28 of release 1.5 (81.4 mW in release 1.4,
80.6 mW in release 1.3, 80.4
mW in release 1.2, 80.9 mW in release 1.1). In release 1.2 (so25) the 2,360 spare cells drew
0.4 uW, the 3 clock port buffers and 45 trunk repeaters 1.24 mW, and the
50 hold delay cells 0.6 uW, by the sign-off's power of each instance;
that share was not read again for releases 1.3 to 1.5. The power is derived and its margins
given in the *Bhaktapur-EQ block datasheet*, section 13.

7.2 IR drop
-----------

The specification allows each rail a static drop of 2% at 1.25 times peak
power, that is 1.6% (19.2 mV) at peak power. Drops in the chip's grid and
in the block's add up, so this limit is to be shared between them. In
release 1.5 (sign-off so28) the block's own grid, fed from ideal taps,
drops 1.84 mV (0.15%) on ``VDD`` and 1.78 mV (0.15%) on ``VSS`` at peak
power, which is 0.19% and 0.19% at 1.25 times peak (release 1.4: the
same; release 1.3: 1.84 mV
and 1.89 mV; release 1.2: 1.91 mV and 1.81 mV; release 1.1: 1.80 mV and
1.99 mV). Release 1.0 dropped 7.98 mV
on ``VSS``, at the west end of a rail along ``sample_ram[0]`` that was
fed from one end only (*Bhaktapur-EQ block datasheet*, section 13.1.1).
The block takes a share of 0.2% of the 2% on each rail, and the chip's
grid may use the rest up to the taps, 1.8%.

7.3 Electromigration
--------------------

The specification holds every segment and via of the block's grid to 60%
of the technology LEF's DC current limit at 1.25 times peak power, which
derates the kit's limit for 15 years at 125 C junction, and the block
holds itself to 45%. In release 1.5 (sign-off so28, ``make em``) the
worst element is a ``VDD`` Metal1 rail in the core at (1,266.4, 423.4)
um, at 17.0% of the LEF limit, and the worst on TopMetal2 is a ``VDD``
strap at 8.6% (release 1.4: 17.1% and 8.6%; release 1.3: 17.4% and 8.4%; release 1.2: 14.2% and 8.5%;
release 1.1: 16.1% and 8.6%). Release 1.0's worst element was a ``VSS`` rail
beside the sample column at 35.1%, which its documents gave as 58.5% of
the specification's 60%. The chip's straps that land on the taps must
carry the tap currents of section 2.2 at 1.25 times under the same rule,
at least 20.1 mA each.

8 Views
=======

``make views`` writes the hand-off views from the final layout into
``build/pnr/views``. Each timing model is written in a session of its own
from the extraction of its corner, with no driving cell on the inputs, so
its arcs start at the pins. The views are listed below.

=============================  ==================================================  ===========
File                           Contents                                            Kept in
=============================  ==================================================  ===========
``bhaktapur_eq.gds``           layout, SRAM and standard cells included            build
``bhaktapur_eq.lef``           abstract: size, pins, taps, obstructions            ``views/``
``bhaktapur_eq_slow.lib``      timing model, 1.08 V, 125 C, max RC                 ``views/``
``bhaktapur_eq_typ.lib``       timing model, 1.2 V, 25 C, nominal RC               ``views/``
``bhaktapur_eq_fast.lib``      timing model, 1.32 V, -40 C, min RC                 ``views/``
``bhaktapur_eq.v``             netlist without supply pins                         build
``bhaktapur_eq.pg.v``          netlist with supply pins                            build
``bhaktapur_eq_slow.spef``     parasitics at max RC                                build
``bhaktapur_eq_typ.spef``      parasitics at nominal RC                            build
``bhaktapur_eq_fast.spef``     parasitics at min RC                                build
``bhaktapur_eq_func.sdc``      constraints, functional mode                        build
``bhaktapur_eq_shift.sdc``     constraints, scan shift mode                        build
``bhaktapur_eq_bist.sdc``      constraints, memory BIST mode                       build
=============================  ==================================================  ===========

The models give setup and hold at the inputs, clock to output, the clock
insertion, pin capacitance and the area of the outline, with ``VDD`` and
``VSS`` as supply pins. The max and min RC are the nominal extraction scaled
by 1.12 and 0.88. The SDC of each mode refers its port budgets to a
register clock pin near the mean arrival, chosen on the slow extraction.
``make check-views`` fails unless the abstract, the three models, both
netlists and the three SDC files agree on every port, direction, bus width
and supply pin. The timing models kept in ``views/`` are those of
release 1.5 (run r28), each written in a session with one corner
loaded, and the abstract and the pin table are release 1.1's: ``make
views`` on r28 wrote them again byte for byte, since the abstract
obstructs Metal1 to TopMetal1 over the whole outline and the pins have
not moved. The sign-off so28 finds the committed abstract, timing models and pin
table equal to those that ``make views`` wrote from its final layout. The model figures of sections 3.1 and 4 are read
from the models of r28.

9 Open items
============

Release 1.5 is not signed off. Its sign-off so28, ``signoff run
--record -j 10`` at commit f6641df on run r28's build folder after
``make views``, ends with ``SIGNOFF PASS bhaktapur_eq: 30 passed``:
setup and hold in every mode and corner (worst setup +0.254 ns at the
slow corner, worst hold +0.025 ns at the fast corner), slew,
capacitance and fanout, clocks, antennas, routing, DRC, LVS, the grid,
IR drop, power and the rebuilt views. Three of the block's own checks
fail on it: the strict antenna deck on the GDS, on one standard-cell
input at a ratio of 200.04 against 200 (no gate inside, at or driven by
an SRAM is marked; the block's diodes at the SRAM pins are described in
datasheet section 12.7), the clock check on the final extraction, on the
single-width trunk wire at the pins (every pin of every clock net is
within 150 ps, and insertion and skew are met), and the zero-delay shift
simulation of the final netlist, in which chain 4 comes out one shift
edge early while every chain shifts correctly with the extracted delays
of either corner. The BIST simulation with extracted delays (``make
bist-final``) passes at both corners, clean and with a stuck bit, and
its self-test fails as it must. The release run (``signoff run
--release``) has not been made on releases 1.2 to 1.5. Releases 1.4
(run r27, sign-off so27, commit 5301cc6), 1.3 (run r26, sign-off so26,
commit 094bf0d) and 1.2 (run r25, sign-off so25, commit bb9267a) were
not signed off either.

What the chip team should still know:

- Release 1.2's GMSK LLRs carry the differential bit d(n) xor d(n-1),
  not the data bit, and its decoder port breaks four rules of
  *Bhaktapur-EQ ports and registers*, sections 3.2 and 3.6 (a return
  just after a wait ends, a stalled return that ends before its abort
  leaves, an overrun in the cycle of a block end, and the order of
  transfers behind a held abort). Release 1.3 mends them, and release
  1.4 drops a return whose timer is loaded with ``DEC_TIMEOUT`` 0 at its
  deadline, which release 1.3 did one cycle late. The ports, pins and
  outline of releases 1.2 to 1.5 are the same; release 1.5 adds antenna
  diodes at the SRAM pins and changes no function.
- Release 1.4's GDS was not read with the strict antenna deck. Its SRAM
  nets have no diodes by the rule of datasheet section 12.7, only those
  of the router's repair, and a net across an SRAM edge can break the
  kit's ratio there while the router's and the sign-off's checks pass
  it.
- The clock trunk nets carry twice the minimum width and spacing on
  Metal1 to Metal5 except at their pins, where the router leaves
  single-width Metal2 stubs (991.4 um on 307 of 460 nets); the worst
  driver stub carries 13% of the derated current limit.
- Hold inside the block is met by 25 ps at the fast corner (sign-off
  so28), against the block's own target of 10 ps; the ECO mends every
  endpoint within 20 ps of hold on its extraction.
- The scan chains shift correctly in a simulation with the extracted
  delays of the slow and of the fast corner; the block's zero-delay shift
  simulation fails on chain 4 (section 6.1).
- The TopMetal2 density over the block (section 2.3) is not checked by
  the block's DRC deck; the SRAMs are the kit's black boxes in DRC and
  LVS.
- The 2,360 spare cells are in every netlist of the views; they drive
  nothing and take no part in the function (section 6.3).
