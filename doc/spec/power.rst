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
                            four cuts a level
Metal1 rail end to an SRAM  Via1 to Via4 on the rail, landing inside the
Metal5 strap                strap (a bridge), four cuts a level
SRAM Metal4 pin to Metal5   Via4 array where a Metal5 strap crosses a pin
Metal5 to TopMetal1         TopVia1 array at each crossing over an SRAM
TopMetal1 to TopMetal2      TopVia2 array at each crossing
==========================  ==================================================

The SRAMs' supply pins are upright Metal4 bars, 2.81 um wide and 11.24 um
apart for each net. The Metal5 straps cross every bar of every macro, so no
macro depends on the standard-cell rails. Signals are routed on Metal2 to
Metal5 and never above.

13.1.1 Rails beside the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run of Metal1 rail is fed by stacks no more than one TopMetal1 pitch
(37.8 um) apart, and each of its ends lies within that pitch of a stack.
Two places beside the SRAMs need more than the core grid gives them.

Where a TopMetal1 strap crosses a macro's side edge, the SRAM grid joins
its Metal5 strap to the TopMetal1 strap with a TopVia1 array, and a rail
stack in the same strap would put its TopVia1 cuts within the cut
spacing of that array or on it (TV1.b). The first routed database of run
r12 gave 79 TopVia1 and 2 Metal5 faults at such places, and releases 1.0
and 1.1 removed the whole stack there. From release 1.2 the grid stage
keeps such a stack's Via1 to Via4, which land in the SRAM grid's Metal5
strap of the rail's own net (a bridge), and removes only its TopVia1; it
stops with an error if no strap of that net is there. Where a full
stack's Metal5 landing stops short of a strap of its net by less than
the Metal5 spacing (M5.b), a Metal5 patch as wide as the landing joins
the two. Run r25 has 9 bridges, 3 of them with a patch
(``flow/pdn.tcl``).

Rows stop 2 um from a macro, but the rail on a row's edge reaches
0.22 um further. In releases 1.0 and 1.1 the SRAM grid's halo was 2 um
on every side, so a rail above or below a macro reached 0.04 to 0.12 um
into it, and pdngen made no stack on such a rail: three ``VSS`` rails
beside ``sample_ram[0]`` to ``[2]`` (y = 132.30, 238.14 and 487.62 um,
the first also along ``forward_ram[1]``) and the ``VDD`` rail at
y = 476.28 um above ``apriori_ram[0]``. From release 1.2 the halo is
1.5 um above and below a macro, inside the 1.78 um that such a rail
leaves, and stays 2 um at the sides, where the rows stop. Those rails
take a full stack at every crossing of a TopMetal1 strap of their net.

Release 1.2's grid stage makes 104 more stacks than release 1.1's: 80
full stacks on the four rails, 15 at macro side edges and the 9
bridges. Release 1.1 had added 79 full stacks and 24 bridges to release
1.0's final layout by metal only, in a grid ECO stage that release 1.2
no longer has; its one place left, on the ``VSS`` rail at y = 132.30 um
along ``forward_ram[1]`` at x = 1,191.88 um, now has its stack, and the
``A_BIST_WEN`` net of ``forward_ram[1]`` is routed round it by the
flow, with antenna repair as for any net.

The rail-feed rule (``make feed``, ``flow/check_em.py --feed-only``)
reads the grid stage's DEF before placement and fails unless every run
of rail has a stack within the pitch of each end and no two stacks
farther apart than the pitch. On release 1.1's grid stage it fails on
27 stretches; on run r25's and run r26's it passes: 489 runs of rail,
the farthest end 34.66 um from a stack, the widest gap 37.80 um, and no
stretch explained. ``make em`` applies the same rule to the final layout.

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

13.3 Peak power
---------------

Peak power is that of the sustained 8PSK workload: one burst through four
passes with every lane busy, which is the bench's ``workload`` run (9,067
cycles a burst pass in the sign-off of r22). The sign-off simulates that
run on the final netlist and annotates every pin of the netlist with the
toggle rate and duty it had over the run, 1.343 ms of simulated time. The
power is then computed by OpenSTA at the typical corner (1.2 V, 25 C) on
the typical extraction of the final layout. In the sign-off of r22 all
318,790 pins of the netlist were annotated from the run (100%, with none
left at a default activity), and the block drew the power below.

==========================  ===========  ==========================  ===========
Part                        Power (mW)   Part                        Power (mW)
==========================  ===========  ==========================  ===========
clock network               34.5         internal                    59.2
sequential cells            32.6         switching                   21.7
combinational cells         13.2         leakage                     0.02
SRAMs                       0.74
**total**                   **80.9**     **total**                   **80.9**
==========================  ===========  ==========================  ===========

Two parts are undercounted. The simulation has no cell delays, so glitch
power is left out. The SRAM figure comes from the macros' access energies,
which depend on their enables, and OpenSTA takes the enables as
independent signals. From the enables' duty in the workload run of r14
(each forward-metric RAM enabled in 14% of the cycles, half of them
writes) and the kit's access energies of 36 to 63 pJ, the SRAMs draw about
2.7 mW, so about 2 mW more than counted. That estimate was not made again
on r22. Before the layout the peak had been estimated at 92 mW from cell
counts and the kit's energies, and the grid was first sized on that
estimate.

The specification sets the grid's limits at 1.25 times peak power, which
covers these omissions and a workload heavier than the bench's. At peak
power each rail carries 80.95 mW / 1.2 V = 67.5 mA, and at 1.25 times
84.3 mA. The static analysis in the sign-off of r22 gives this current
through the ten taps (*Bhaktapur-EQ integration notes*, section 2.2), and
``make em`` scales each element's current by 1.25 before it compares it
with the limits below.

13.4 Current limits
-------------------

The specification holds every grid segment and via to 60% of the
technology LEF's ``DCCURRENTDENSITY`` at 1.25 times peak power. From
release 1.1 the block keeps a quarter of that in reserve and is held to
45% of the LEF limit. The resulting limits are listed below.

==============  ==================  ==================  ==================
Layer           LEF limit           Specification       Block (45%)
                                    (60%)
==============  ==================  ==================  ==================
Metal1          1.0 mA/um           0.6 mA/um           0.45 mA/um
Metal2-Metal5   2.0 mA/um           1.2 mA/um           0.9 mA/um
TopMetal1       15 mA/um            9 mA/um             6.75 mA/um
TopMetal2       16 mA/um            9.6 mA/um           7.2 mA/um
Via1-Via4       0.4 mA a cut        0.24 mA a cut       0.18 mA a cut
TopVia1         1.4 mA a cut        0.84 mA a cut       0.63 mA a cut
TopVia2         10 mA a cut         6 mA a cut          4.5 mA a cut
==============  ==================  ==================  ==================

Figures of use in this section and the next are shares of the LEF limit.
Release 1.0 stated them as shares of the specification's 60% limit, so its
58.5% for the worst Metal1 rail is 35.1% of the LEF limit.

13.5 Strap and via sizing
-------------------------

The currents below are the largest that the static analysis in the
sign-off of release 1.1 (run so24 on ge24c) gave each element, scaled by 1.25
(``make em``). The least width or cut count follows from each current
and the block's limit of section 13.4, and the margin is the block's
limit over the use. Release 1.0's use is given beside it, and release
1.2's (sign-off so25 on run r25, ``make em``) after it: Metal1 rail
14.2%, rail stacks 2.7%, Metal4 landings 1.9%, Metal5 4.3%, TopVia1 1.6%,
TopMetal1 1.7%, TopVia2 2.7% and TopMetal2 8.5%. Release 1.3's (sign-off
so26 on run r26, ``make em``): Metal1 rail 17.4%, Via1 to Via4 2.7%,
Metal4 1.9%, Metal5 4.4%, TopVia1 1.9%, TopMetal1 1.7%, TopVia2 2.7% and
TopMetal2 8.4%. Release 1.4's (sign-off so27 on run r27, ``make em``):
Metal1 rail 17.1%, Via1 to Via4 2.6%, Metal4 1.9%, Metal5 4.4%, TopVia1
1.6%, TopMetal1 1.8%, TopVia2 2.7% and TopMetal2 8.6%. Release 1.5's (sign-off
so28 on run r28, ``make em``): Metal1 rail 17.0%, Via1 to Via4 2.6%,
Metal4 1.9%, Metal5 4.4%, TopVia1 1.6%, TopMetal1 1.8%, TopVia2 2.7% and
TopMetal2 8.6%.

==============================  ===========  ===========  ========  =========  =========  ======
Element                         Current at   Least width  Chosen    Use, 1.0   Use, 1.1   Margin
                                1.25 x peak  or cuts
==============================  ===========  ===========  ========  =========  =========  ======
Metal1 rail                     0.071 mA     0.16 um      0.44 um   35.1%      16.1%      2.8
Via1 to Via4 stack at a rail    0.038 mA     1 cut        3 or 4    10.8%      2.4%       19
                                                          cuts
Metal4 landings on SRAM pins                                        1.8%       1.9%       24
Metal5 over an SRAM             0.18 mA      0.20 um      2.0 um    4.4%       4.4%       10
TopVia1                         0.20 mA      1 cut        2 to 9    3.1%       1.6%       28
                                                          cuts
TopMetal1 strap                 2.2 mA       0.32 um      8.0 um    1.8%       1.8%       25
TopVia2 at a crossing           4.3 mA       1 cut        16 cuts   2.7%       2.7%       17
TopMetal2 strap at a tap        11.0 mA      1.5 um       8.0 um    8.6%       8.6%       5.2
==============================  ===========  ===========  ========  =========  =========  ======

The Metal1 rails remain the elements nearest their limit. Their width is
the kit's follow-pin width, and their current is set by the length of
rail that each stack feeds. In release 1.0 the worst segment was on the
``VSS`` rail at y = 238.14 um beside the first stack at x = 623.2 um,
which fed 615 um of rail along the sample column, and the worst stack
was the one at (624.9, 132.3) um. With the stacks of section 13.1.1 in
place, the worst segment is a ``VSS`` rail in dense logic at (928.8,
517.9) um, and no rail beside an SRAM comes near it.

A tap's current leaves it three ways, along its strap to either side and
down the TopVia2 arrays beneath it, so the busiest tap (20.0 mA at 1.25
times peak) puts 11.0 mA into one TopMetal2 segment. The 8 um top
straps, sized for the early estimate, are therefore five times wider than
the current needs. They are kept, because their width costs no signal
track (signals stay below TopMetal1) and leaves room for a heavier
workload. Every via array has its cut count from the via rules and the
width of the straps it joins, and none needs more than one cut for its
current.

13.6 Static IR drop
-------------------

The requirement of 2% at 1.25 times peak power is 1.6% at peak power, or
19.2 mV at 1.2 V, on each rail. The sign-off holds all ten taps at 1.2 V
and solves the grid with the workload's power of each instance. The worst
drops are listed below.

=========  =========================================  =========================================
Rail       Release 1.0 (run r24 before the grid ECO)  Release 1.1 (run ge24c)
=========  =========================================  =========================================
``VDD``    1.81 mV (0.15%), ``trellis_clk`` buffer    1.80 mV (0.15%), ``trellis_clk`` buffer
           at (1,799.8, 1,511.5) um                   at (1,718.2, 1,511.5) um
``VSS``    7.98 mV (0.67%), ``sample_ram[0]``         1.99 mV (0.17%), ``clk_core`` leaf
           ``dout_q[0]`` at (21.1, 132.6) um          buffer at (2,418.5, 745.0) um
=========  =========================================  =========================================

In release 1.2 (sign-off so25 on run r25) the worst drops are 1.91 mV
(0.16%) on ``VDD`` and 1.81 mV (0.15%) on ``VSS``, in release 1.3
(sign-off so26 on run r26) 1.84 mV (0.15%) and 1.89 mV (0.16%), and in
release 1.4 (sign-off so27 on run r27) 1.84 mV (0.15%) and 1.78 mV
(0.15%), and in release 1.5 (sign-off so28 on run r28) 1.84 mV (0.15%)
and 1.78 mV (0.15%).

In release 1.0 the worst ``VSS`` drop was at the west end of the rail at
y = 132.30 um, 615 um from its first stack. The margin on the limit is
now 8.0. The drop in the chip's grid up to the taps adds to these figures
(*Bhaktapur-EQ integration notes*, section 7.2).

13.7 Analysis at placement
--------------------------

The placed design was analysed with OpenROAD's grid analysis at the slow
corner (1.08 V), fed from the ten taps, with the power of its own timer at
a toggle rate of 0.15 on every net. That power, 147 mW, is above the
estimate of 92 mW (section 13.3), so it bounds the peak from above. The results are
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
45% of the LEF limit and on any input it can't read. It also fails on a
stretch of rail longer than the TopMetal1 pitch, between a run's end and
its nearest stack or between two stacks, unless the stretch is named with
the reason that metal alone cannot feed it. It also gives each
tap's current, the current that crosses the tap's edge, and fails on a
rail without a tap in the DEF or a tap that carries nothing. ``make
em-bad`` shows it failing on a set of bad inputs. ``make maps`` draws the IR drop and the
current density of both rails as pictures.
