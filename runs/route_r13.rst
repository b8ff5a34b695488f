.. ===========================================================================
.. route_r13.rst : run r13, make signoff from a clean checkout
.. ===========================================================================

==============================================
Run r13: ``make signoff`` from a clean checkout
==============================================

1 Run
=====

Run r13 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of the repository, on the freeze RTL (ab0a302). It started at flow
commit 9247c13; the stages from extraction on ran from commit 134183f,
which was pulled into the clone while the detailed router was running and
changed no stage before it. Its stages are s13 to r13 in ``index.rst``.
The changes against run r12 are:

- Power grid: the rail stacks that clashed with the SRAM grid's TopVia1
  arrays where a TopMetal1 strap crosses a macro edge are removed (24
  stacks). A scan of every TopVia1 cut of the new grid found no two cuts
  of different vias closer than 0.42 um, against 62 pairs before, at the
  places where the first routed database of r12 had its TV1.a and TV1.b
  faults.
- Clock tree: leaf buffers more than 40 um from the centre of their
  registers are moved to it (27 leaves).
- Global route: slew, capacitance, setup and hold are repaired on
  global-route parasitics before antenna repair.
- ECO: every clock trunk net is routed again whole, setup repair is
  sizing and pin swaps only, and the antenna rounds of the detailed route
  are repeated.
- Extraction: each corner is timed on its own scaled extraction.

2 Placement and clock tree
==========================

Synthesis gave the same netlist as run s11 (same digest). Placement
(p13): 96,649 cells, 1.259 mm2, 61.7%, setup +0.013 ns. Clock tree (c13):
setup -0.112 ns (TNS -0.15 ns), hold +0.040 ns at the fast corner.

3 Global route
==============

The global router cleared all overflow after 9 of its 40 extra
iterations. On its parasitics setup was -1.209 ns (TNS -303.82 ns) and
hold -0.017 ns. Repair then ran:

.. code-block:: text

   [INFO RSZ-0038] Inserted 79 buffers in 97 nets.
   [INFO RSZ-0059] Removed 36 buffers.
   [INFO RSZ-0040] Inserted 438 buffers.
   [INFO RSZ-0051] Resized 548 instances: 548 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 45 hold buffers.
   timing global route after repair: setup WNS -0.411 ns TNS -18.26 ns, hold WNS 0.050 ns

Antenna repair while global inserted 176 jumpers and 219 diodes. After
fill, setup was -0.411 ns (TNS -19.15 ns) at the slow corner and hold
+0.011 ns at the fast corner, on global-route parasitics.
