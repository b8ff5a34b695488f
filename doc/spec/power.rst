.. ===========================================================================
.. power.rst : power grid, supply taps and strap sizing
.. ===========================================================================

13 Power grid
=============

The block has one supply pair, ``VDD`` and ``VSS``. The ``VDD!`` and
``VDDARRAY!`` pins of every SRAM are tied to ``VDD`` and ``VSS!`` to ``VSS``.
The grid uses Metal1, Metal5 over the SRAMs, TopMetal1 and TopMetal2, and
each rail enters the block only at five taps on TopMetal2.

13.1 Grid structure
-------------------

The layers of the grid are listed below. Widths and pitches are in um, and
the pitch is the distance between two straps of the same net. The ``VSS``
strap of each pair lies half a pitch from its ``VDD`` strap.

==========  ==========  ===================================  =======  =======
Layer       Direction   Use                                  Width    Pitch
==========  ==========  ===================================  =======  =======
Metal1      horizontal  follow-pin rails of every row        0.44     7.56
Metal5      horizontal  straps over each SRAM                2.0      20.0
TopMetal1   vertical    core straps                          8.0      37.8
TopMetal2   horizontal  core straps and supply taps          8.0      75.6
==========  ==========  ===================================  =======  =======

The connections are made as follows.

==========================  ==================================================
Connection                  Vias
==========================  ==================================================
Metal1 rail to TopMetal1    stack of Via1 to Via4 and TopVia1 at each crossing,
                            at most four cuts wide
SRAM Metal4 pin to Metal5   Via4 array where a Metal5 strap crosses a pin
Metal5 to TopMetal1         TopVia1 array at each crossing over an SRAM
TopMetal1 to TopMetal2      TopVia2 array at each crossing
==========================  ==================================================

Where a TopMetal1 strap crosses a macro edge, the SRAM grid's TopVia1
array and a rail stack would land in the same strap a few tenths of a
micron apart, against the TopVia1 size and spacing rules (TV1.a, TV1.b)
and the Metal5 spacing. The rail stack is left out there (24 stacks on
the block; ``flow/pdn.tcl``), and the rail is fed from its other straps.
The first routed database of run r12, which still had them, gave 79
TopVia1 and 2 Metal5 faults at these places.

The SRAMs' supply pins are upright Metal4 bars, 2.81 um wide and 11.24 um
apart for each net. The Metal5 straps cross every bar of every macro, so no
macro depends on the standard-cell rails. Signals are routed on Metal2 to
Metal5 and never above.

13.2 Supply taps
----------------

Each rail has five taps, which are the block's only supply pins. They stand
at the centre of the die and at the centres of its four quadrants, where the
chip's TopMetal2 straps drop in. A ``VDD`` tap lies on the ``VDD`` strap
nearest its point, and the ``VSS`` tap on the next strap above, one strap
pitch (37.8 um) higher. A tap is 20 um long and as wide as the strap.

The tap centres of the current floorplan are listed below, in um.

============================  ========  ==========  ==========
Place                         x         ``VDD`` y   ``VSS`` y
============================  ========  ==========  ==========
die centre                    1,217.3   815.1       852.9
south-west quadrant           608.6     437.1       474.9
south-east quadrant           1,825.9   437.1       474.9
north-west quadrant           608.6     1,193.1     1,230.9
north-east quadrant           1,825.9   1,193.1     1,230.9
============================  ========  ==========  ==========

13.3 Peak power estimate
------------------------

Peak power is the sustained 8PSK run with every lane busy. Until the
workload is run on the placed netlist, the peak is estimated from the cell
counts of an early synthesis (9,836 flip-flops and 73,624 other cells) and
from energies of the kit's typical Liberty at 1.2 V. The estimate is listed
below.

=========================  ===============================================  ========
Part                       Basis                                            Power
=========================  ===============================================  ========
flip-flop clock pins       9,836 x 26 fJ a cycle (22 fJ internal, 2.9 fF)   30.7 mW
clock tree                 40% of the clock pin power                       12.3 mW
logic                      73,624 cells x 0.15 toggles x 10 fJ a cycle      13.3 mW
flip-flop outputs          9,836 x 0.15 toggles x 20 fJ a cycle             3.5 mW
SRAMs                      2 sample and 2 forward-metric accesses a         31.5 mW
                           cycle, 0.1 parameter and 0.8 LLR accesses
                           (37 to 63 pJ an access)
leakage                    typical corner                                   1.0 mW
**peak estimate**                                                           **92 mW**
=========================  ===============================================  ========

All figures are at 120 MHz. The toggle rate of 0.15 a cycle is an
assumption for the trellis data paths, whose metrics change every cycle.
The estimate is replaced by the sign-off power of the workload once the
block is routed.

13.4 Current limits
-------------------

The grid is held to 60% of the technology LEF's ``DCCURRENTDENSITY`` at 1.25
times peak power. The resulting limits are listed below.

==============  ==================  =====================
Layer           LEF limit           Limit in this block
==============  ==================  =====================
Metal1          1.0 mA/um           0.6 mA/um
Metal2-Metal5   2.0 mA/um           1.2 mA/um
TopMetal1       15 mA/um            9 mA/um
TopMetal2       16 mA/um            9.6 mA/um
Via1-Via4       0.4 mA a cut        0.24 mA a cut
TopVia1         1.4 mA a cut        0.84 mA a cut
TopVia2         10 mA a cut         6 mA a cut
==============  ==================  =====================

At 1.25 times the 92 mW estimate, each rail carries 115 mW / 1.2 V = 96 mA.

13.5 Strap sizing
-----------------

The straps are sized where the current gathers. The taps share the rail
current unevenly, because the centre tap sits among the trellis, so a tap
is sized for two fifths of it.

======================  ==============================================  =========  ==========
Element                 Worst current at 1.25 x peak                    Capacity   Chosen
======================  ==============================================  =========  ==========
TopMetal2 tap strap     2/5 x 96 mA = 38.4 mA, all in one direction     77 mA      8.0 um
TopVia2 at a tap        38.4 mA over the two nearest TopMetal1          2 x 96 mA  2 x 16 cuts
                        crossings
TopMetal1 strap         38.4 mA from one tap                            72 mA      8.0 um
Metal5 over an SRAM     7.9 mA of one 256x64 access a cycle over six    2.4 mA     2.0 um
                        straps a net: 1.3 mA
Via4 at an SRAM pin     1.3 mA                                          5.8 mA     24 cuts
TopVia1 over an SRAM    1.3 mA                                          4.2 mA     5 cuts
Metal1 rail             96 mA over 3.0 mm2 of rows, 37.8 um of rail     0.26 mA    0.44 um
                        between straps: 4.5 uA
Via1 to Via4 stack      4.5 uA at each rail crossing                    0.96 mA    4 cuts
======================  ==============================================  =========  ==========

The top straps are 8 um wide, which gives a margin of two at the busiest
tap. The mean rail current has a large margin, but the rails are the
first elements over their limit where the power is dense (section 13.7),
so the TopMetal1 pitch is half that of TopMetal2, which halves the length
of rail that each via stack feeds. The stacks are held to four cuts,
because a wider stack only takes upright Metal2 and Metal4 tracks from
the router.

13.6 Static IR drop
-------------------

The requirement of 2% at 1.25 times peak power is 1.6% at peak power, or
19.2 mV at 1.2 V, on each rail. The top metals form a mesh of 0.32 ohm a
square across the TopMetal1 straps and 0.22 ohm a square across the
TopMetal2 straps, and each tap feeds about a fifth of the die. Spreading
15.4 mA from a 20 um tap over a region 500 to 750 um across drops about
3 mV in the mesh, so the grid is sized by electromigration at the taps and
not by drop.

13.7 Analysis at placement
--------------------------

The placed design was analysed with OpenROAD's grid analysis at the slow
corner (1.08 V), fed from the ten taps, with the power of its own timer at
a toggle rate of 0.15 on every net. That power, 147 mW, is above the
estimate of section 13.3, so it bounds the peak from above. The results are
listed below.

=====================================  ==============  =================
Figure                                 At 147 mW       Limit
=====================================  ==============  =================
mean drop on ``VDD``                   3.6 mV (0.3%)   (none)
worst drop, outside the hot spot       8.1 mV (0.8%)   1.6% at peak
worst drop at the hot spot             88 mV (8.1%)    1.6% at peak
TopMetal2 strap at a tap               15.0 mA         48 mA / 1.25
TopVia2 array at the centre tap        9.5 mA          24 mA / 1.25
TopMetal1 strap                        6.1 mA          45 mA / 1.25
Metal1 rail, outside the hot spot      0.23 mA         0.26 mA / 1.25
=====================================  ==============  =================

The hot spot is the trellis clock gate, which drives the whole trellis clock
net before the clock tree is built, and the 12 cells beside it on its rail.
The tree will spread that current, and the drop and the rail current there
must be measured again after clock tree synthesis. Outside it every element
meets its limit at 147 mW except the Metal1 rails, which would exceed 60% of
the LEF limit at 1.25 times that power. At the estimated peak of 92 mW they
keep a margin of 1.7.

A second analysis was made after the clock tree, on the grid of 5 um top
straps at a TopMetal1 pitch of 75.6 um, with the power of OpenROAD's timer
at its default activity (422 mW at the slow corner, an upper bound well
above any workload). At 1.25 times that power the project's current check
found the Metal1 rails up to 8.9 times over their limit on 1,046
segments, all in dense trellis logic, and TopMetal2, TopVia2 and TopVia1
up to 2.2 times over next to the taps and over the SRAMs. The grid was
then given the 8 um straps and the halved TopMetal1 pitch of section 13.1.

On that grid the routed block of run r12 draws 75.8 mW at the workload
(sign-off power check, slow corner). The results are listed below.

=====================================  ================  =================
Figure                                 Run r12           Limit
=====================================  ================  =================
worst static drop on ``VDD``           1.78 mV (0.15%)   1.6% at peak
worst static drop on ``VSS``           1.70 mV (0.14%)   1.6% at peak
worst element at 1.25 times power      30.8% of limit    60% of the LEF
                                       (Metal1 rail)     limit
worst TopMetal2 strap                  13.7% of limit    60% of the LEF
                                                         limit
=====================================  ================  =================

A row closer to a macro than the SRAM grid's 2 um halo gets no vias to its
rails. Such a row under ``sample_ram[5]`` showed a drop of 34 mV in an
earlier run, and rows are now cut 2 um from every macro edge.

13.8 Checks
-----------

The flow checks after the grid and after placement that both nets are in
one piece (``check_power_grid``), that every supply pin of every instance is
on its net, and that every macro carries Via4 cuts of both nets onto its
Metal4 pins. Sign-off measures the power of the workload, the static drop
from the ten taps and the grid's connectivity. Current density against
section 13.4 is the project's own check on sign-off's current maps
(``make em``). It scales each segment's and via's current by 1.25, takes
widths and cut counts from the routed DEF, and fails on any element over
60% of the LEF limit and on any input it can't read; ``make em-bad`` shows
it failing on a set of bad inputs. ``make maps`` draws the IR drop and the
current density of both rails as pictures.
