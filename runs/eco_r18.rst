.. ===========================================================================
.. eco_r18.rst : ECO trials e18 and e18b on the routed database of r18
.. ===========================================================================

==========================================================
ECO trials e18 and e18b on the routed database of r18
==========================================================

1 Trial e18: the first round made setup worse
=============================================

Trial e18 ran the ECO stage of commit bb9e929 on a copy of r18's routed
database and its extraction, at 4 threads. Its first round repaired on
the extraction and ended with a clean route, but the extraction of that
route was far worse than the routed block it started from:

.. code-block:: text

   eco before  setup WNS func slow (ns)         -0.481
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.481 |     -105.7 |       -3.3 |     19 | u_sample_bank/sample_ram\[6\].u_ram/u_macro/A_DIN[9]
       final |       0 |       0 |       50 |      0 |     5 |    +0.0% |   -0.122 |     -104.9 |       -0.7 |      8 | u_chest/u_whiten/det\[57\]$_DFFE_PP_/D
   eco: 320 size-1 drivers of long nets sized up
   eco setup_1: 704 nets to route again
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.622 |     -132.2 |      -28.5 |     52 | u_chest/u_whiten/det\[14\]$_DFFE_PP_/D

The last line is the second round's repair table, read on the first
round's extraction. The stage was stopped in that second round's route.

2 Cause
=======

The worst path to ``u_chest/u_whiten/det[14]`` was timed in mode func at
the slow corner on each database with its own extraction. Before the ECO
it came from ``phase[2]`` through the ``place39578`` buffers and met
with 2.062 ns to spare. After the first round it came from ``negate2``
through ``_12486_`` and then through 43 size-1 buffers in series, each
on a net of one load, named ``rebuffer46717`` down to ``rebuffer46674``,
and missed by 1.622 ns. The chain alone took 5.69 ns.

All 50 of the round's new buffers were the resizer's buffer move, and 42
of them had been put on one spot (1462.212 um, 255.199 um), each new one
in front of the last, so that the side load ``det[14]`` was isolated
again and again from the critical net. The repair's own timing, taken
in a separate session on the state just after the repair, saw the chain
and placed ``det[14]`` at -0.095 ns, because its 0.094 ns per stage
has no wire between cells that sit on top of each other. Legalization
then spread them (largest move 130 um), and each stage took 0.10 to
0.17 ns after extraction.

.. code-block:: text

   det[14] path                          slack (ns)   chain delay (ns)
   routed block, extraction              2.062        none
   after repair, estimate                -0.095       4.01
   after round 1, extraction             -1.622       5.69

The other suspects were checked too. Legalization moved only the new and
resized cells: 376 moved, which is 4 and 2 of repair_design, the 50
buffers and the 320 size-ups. 640 of the 704 nets routed again belonged
to the 320 size-ups, and they had to be routed, because the pins of a
size-4 buffer are not where those of a size-1 buffer are (input ``A``
at x 0.29 to 0.68 um in ``sg13g2_buf_1``, 2.70 to 3.15 um in
``sg13g2_buf_4``). The load that the size-ups put on their fan-in nets
was not measured. It does not appear on the worst paths.

3 Fix
=====

The stage changed in four ways:

- A new buffer that drives only another new buffer on its own spot is
  taken out after the setup repair (41 in this case), and the first of
  each chain is kept. Repeaters that the repair spreads along a long wire
  are not affected.
- A net is routed again only where a pin's shape on the die moved, not
  whenever a cell on it changed master.
- Only size-1 drivers within 1 ns of a setup miss are sized up (6 of
  the 320), which cuts the routes from 704 nets to 61.
- The stage keeps the best state. A round that leaves any class worse
  than the best state so far is turned down, and the stage ends on the
  best state, which is the routed input when no round was kept. The
  figures of each state go to ``reports/eco_rounds.rpt``. Setup, hold
  and the electrical classes are repaired in one round with one route,
  so that the stage fits within an hour.

4 Trial e18b
============

Trial e18b ran the stage of commit be197fa on the same copy of r18's
routed database, at 4 threads, from 20:38 to 21:29 UTC (51 minutes). Its
one round:

.. code-block:: text

   eco round_1: 6 size-1 drivers of long nets within 1 ns of a setup miss sized up
   [INFO RSZ-0040] Inserted 50 buffers.
   eco: 41 new buffers stacked behind another taken out
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   eco round_1: 0 hold endpoints mended with sg13g2_dlygate4sd3_1
   eco round_1: 61 nets to route again
   eco round_1 antenna pass 1: 2 pins over the ratio
   eco round_1_antenna_1: 2 nets to route again
   eco round_1 antenna pass 2: 0 pins over the ratio
   eco: round_1 kept
   eco: no class worse, 9_eco.odb written

The route of the 61 nets went 527, 89, 68, 2, 2 and 0 violations in
12 minutes, and the antenna pass's route of 2 nets 1 and 0 in 9
minutes. The figures before load take 13 minutes. The classes that
changed are given below, from ``reports/eco_rounds.rpt``. Mode bist
gave the same setup figures as func, and every class not listed was
unchanged.

==============================  ==========  ==========
Class                           before      round 1
==============================  ==========  ==========
Setup WNS, func slow (ns)       -0.481      -0.145
Setup TNS, func slow (ns)       -3.325      -0.713
Hold WNS, func fast (ns)        -0.004      -0.004
Slew pins                       36          30
Capacitance pins                3           3
Fanout nets                     2           2
Size-1 drivers on long nets     320         314
Antenna nets                    0           0
Router DRC                      0           0
==============================  ==========  ==========

Round 1 was kept, so 9_eco.odb is its finished state. The following
were not fixed or not checked:

- Hold at the fast corner still misses by 0.004 ns at the two
  ``apriori_ram[1]`` data inputs. The hold repair reported 19 endpoints
  and then changed nothing, with a final figure of +0.051 ns, and the
  delay-cell pass after it found no miss. A session on the round's
  database with its extraction showed why: with the placement source,
  repair_timing -hold estimated every net again, so the net of
  ``u_extrinsic/word_data[15]`` went from its extracted 0.075 pF to
  0.118 pF, and the miss at ``A_DIN[15]`` read +0.092 ns without any
  change.
- The 3 capacitance pins and the 2 fanout nets were not repaired.
- The path by which a round is turned down and the stage ends on an
  earlier state did not run, since the round was kept. Only its class
  comparison is checked (``make eco-check-bad``).
- The sign-off was not run on this 9_eco.odb.
