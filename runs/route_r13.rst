.. ===========================================================================
.. route_r13.rst : run r13, make signoff from a clean checkout
.. ===========================================================================

==============================================
Run r13: ``make signoff`` from a clean checkout
==============================================

1 Run
=====

Run r13 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of the repository, on the freeze RTL (ab0a302). It was stopped in
the antenna rounds of its detailed route (section 4), and the stages after
the route were run by hand as run r13t (section 5). It started at flow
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

4 Detailed route
================

The detailed router ran 13 passes at 12 threads in 2 h 29 min and left
107 violations; the last six passes, on stubborn tiles, took 3 to 20
minutes each with under two cores busy. Run r12 had taken 85 minutes to
65 violations.

=====  ==========
Pass   Violations
=====  ==========
0      56,569
1      29,505
2      26,364
3      1,795
4      440
5      311
6      232
7      180
8      153
9      144
10     118
11     107
12     107
=====  ==========

The route has 6.16 m of wire (Metal2 1.74 m, Metal3 2.29 m, Metal4
1.11 m, Metal5 1.02 m) and 701,503 vias. check_antennas then found 54
nets over the ratio, and the first repair round began.

The first round inserted 72 diodes and routed again; its passes went
1,774, 384, 329, 198, 198, 195, 190, 190, 190, at 3 to 20 minutes each.
The run was stopped in that round, 3 h 3 min after the detailed route
began, since the second round, the ECO, the final stage and a sign-off
of about 90 minutes would not have finished in the time the machine had
left for it. The
routed database before the antenna rounds (``9_route_unrepaired.odb``)
was kept for the ECO trial in section 5.

5 ECO trial on the routed database of r13
=========================================

The stages after the detailed route were run by hand, at 8 threads and
with the scripts of the flow as committed, on r13's routed database
before its antenna rounds (run r13t): extraction of the nominal and both
scaled corners, the ECO and the final stage. The ECO read on the scaled
extraction:

.. code-block:: text

   timing route before eco slow setup WNS -1.390 ns TNS -392.40 ns, hold WNS 0.062 ns TNS 0.00 ns
   timing route before eco fast setup WNS 3.120 ns TNS 0.00 ns, hold WNS -0.083 ns TNS -0.36 ns
   eco: 187 slew and capacitance misses before repair

The worst setup endpoint was the write data of ``sample_ram[6]``
(``A_DIN[6]``). repair_design inserted 40 buffers in 215 nets and resized
23 cells; setup repair by sizing and pin swaps took setup from -1.390 ns
to -0.500 ns against its margin (281 cells sized up, 114 pin swaps; 24
endpoints left, the worst ``u_sample_bank/tr_rdata[35]``), and hold
repair inserted 72 buffers. 3,917 nets, the 433 trunk nets among them,
were routed again.

The ECO's detailed route, with the trunk nets routed whole, went 21,640,
3,980, 3,378, 440, 213, 146, 118, 116, 112 and 104 violations in its
first ten passes at 8 threads, the later passes again slow on stubborn
tiles.

6 The new RTL to global route
=============================

Runs s14 to g14 take the RTL with the tap rotation in two steps (commit
209d05e) through the flow in the build folder of the repository, at 4
threads and then 6. Synthesis gave 76,868 logic cells (trellis 52,170,
with 17 more registers), placement 96,172 cells at 61.6% with setup
+0.024 ns, and the clock tree setup -0.043 ns and hold +0.040 ns. The
global router left 4 overflow after its 40 extra iterations, and the
first incremental update in the repair stopped on it (GRT-0232), since
every ``global_route`` call resets whether congestion is allowed; the
incremental starts now allow it (commit e921334). In the rerun, the
repair on global-route parasitics took setup from -2.322 ns (TNS
-299.41 ns) to -1.349 ns after slew and capacitance repair, and to
-0.244 ns against its margin of 0.05 ns after setup repair (245 buffers,
529 cells sized, 60 buffers removed, 189 pin swaps), with 7 endpoints
left, the worst ``u_sample_bank/tr_rdata[9]``. The tap rotation is no
longer among the worst paths. After hold repair (1 buffer) and the
incremental route:

.. code-block:: text

   timing global route after repair: setup WNS -0.227 ns TNS -1.19 ns, hold WNS -0.023 ns

Antenna repair and fill followed, and the stage then stopped on its
closing report (``EST-0005 Run global_route before estimating parasitics
for global routing``), which had passed in r13 with no overflow left; no
global-route database of g14 was written. That fault is open.

The ECO of r13t was in its eleventh pass at 94 violations when these
records were closed, so r13t has no final-stage figures.
