.. ===========================================================================
.. route_congestion.rst : first global routes and the SRAM columns
.. ===========================================================================

===================================================
Runs g1 to g6: global routing over the SRAM columns
===================================================

1 Cause
=======

The first global route of the clock-tree database (commit 56fe72d with the
routing stage added, Metal2 to Metal5 at layer adjustments of 0.65, 0.5,
0.15 and 0.15) had not cleared its overflow after 24 extra iterations and
50 minutes, and then began to drop the trunk rule from clock nets one at a
time:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_16_0_clk_core_regs

It was stopped. The same database routed with one extra iteration and the
overflow allowed (run g1) showed where the overflow lay:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          225718        143326           63.50%             1 /  4 / 3988
   Metal3          434375        280974           64.68%             5 /  1 / 515
   Metal4          559811        188347           33.64%             1 /  6 / 17692
   Metal5          730132        163437           22.38%             6 /  0 / 85

Almost all of it was upright, in gcells of no upright capacity over the
macros of the sample and LLR columns and, to a lesser degree, the forward
metrics. No upright signal layer crosses a macro: the SRAMs block Metal1
to Metal4 and Metal5 is horizontal. The nets in those gcells joined cells
in two different channels of one column, or a cell in the column's middle
gap to a channel. The capture FIFO and the sample bank's read multiplexers
had been placed in the gap and in the channels, so their nets crossed the
macros that separate them, and repair buffers that the legalizer had moved
off a macro into a channel did the same.

2 Experiments
=============

Each run below was routed globally once from the placed database, with one
extra iteration, the overflow allowed and layer adjustments of 0.3 on
Metal2 and Metal3 and 0.15 above, so that the figures compare floorplans
and not router effort.

=====  ==============================================  ========  ========  ========
Run    Change                                          Metal2    Metal4    Total
=====  ==============================================  ========  ========  ========
g2     placement of commit 56fe72d plus the scan       4,700     12,389    17,511
       enable tree and wires buffered beyond 300 um
g3     as g2 without the wire-length buffering         4,412     11,688    16,433
g4     as g2, with channels of 110, 80 and 80 um,      3,722     10,159    14,017
       blockage 10% and via stacks four cuts wide
g5     as g2, with blockage 5% and the same stacks     5,912     11,084    17,737
g6     as g4, and the middle gaps of both columns      1,638     4,463     6,381
       blocked but for a 25 um port strip
=====  ==============================================  ========  ========  ========

Blocking the middle gaps took out most of the overflow. What remained in g6
was almost all on nets between two repair buffers of the wire-length rule,
one in the channel below a macro and one in the channel above it: the
buffers had been put on a straight line from the port strip to the logic,
and the legalizer moved them out of the blocked gap into the nearest
channel.

3 Fix
=====

The floorplan takes the channels and blockages of g6 (section 12.3 of the
datasheet), and placement no longer buffers wires by length. The two weak
drivers that the wire-length rule had been added for are left to a second
round of setup repair that may buffer, held to 1% of the instances.

4 Figures
=========

The run of the fixed floorplan is run r7 in the run table.

==============================================================
Runs g9 and g10: the forward-metric RAMs and the sample gap
==============================================================

5 Cause
=======

The overflow of run g7 (5,080) lay almost all in gcells of no upright
capacity over ``forward_ram[1]``. Its nets were those of ``forward_ram[0]``:
the two RAMs were stacked at the north edge, both facing down, so the
pins of the upper one opened into an 80 um channel whose only way to the
trellis led across the lower one.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          484105        216163           44.65%             0 /  5 / 939
   Metal4          596408        116342           19.51%             0 /  5 / 3890

6 Experiments
=============

Both runs were synthesized, placed and given a clock tree from scratch and
then routed globally with layer adjustments of 0.3 on Metal2 and Metal3
and 0.15 above.

=====  ==============================================  ===========  ============
Run    Change                                          1 extra      40 extra
                                                       iteration    iterations
=====  ==============================================  ===========  ============
g9     ``forward_ram[1]`` mirrored 250 um below        6,062        n/r
       ``forward_ram[0]``, both facing a band of
       trellis logic
g10    ``forward_ram[1]`` on the south edge facing     7,242        0
       up, ``param_ram`` moved into the middle gap
       of the sample column
=====  ==============================================  ===========  ============

In g9 the placer split the trellis between the band and the area below,
and its nets crossed ``forward_ram[1]`` instead. In g10 both forward RAMs
face the trellis from the die edges and no hot spot is left over them.
The overflow left after one iteration is the nets of the sample and LLR
columns that join cells in two channels of one column (the broadcast
write data, addresses and BIST controls). The router moves them off the
macros in its extra iterations: g10 reached zero overflow after 17 of
them, in 3 minutes 7 seconds at 4 threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          483502        232853           48.16%             0 /  0 /  0
   Metal3          593315        319896           53.92%             0 /  0 /  0
   Metal4          595545        150221           25.22%             0 /  0 /  0
   Metal5          712938        141718           19.88%             0 /  0 /  0

With adjustments of 0.65 on Metal2 and 0.5 on Metal3, g9 overflowed by
9,956 and g10 by 10,615 after one iteration.

7 Fix
=====

The floorplan takes the placement of g10 (section 12 of the datasheet).
The global-route stage runs up to 40 extra iterations with the overflow
still allowed and reported, and repairs antennas while the routes are
global, which the overflow had prevented before. The clock tree of g10
gave a setup WNS of -0.098 ns at the slow corner, against -0.179 ns in
run c7.
