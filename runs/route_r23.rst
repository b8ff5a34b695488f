.. ===========================================================================
.. route_r23.rst : closing layout r23 and its sign-off
.. ===========================================================================

=============================================
Run r23: closing layout from an empty folder
=============================================

1 Run
=====

Run r23 is ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean
clone of commit 224d4ba with an empty build folder (started 14:15 UTC).
It lays out the RTL of commit 2442f2b, the RTL of r22, on the flow of
commit c2dac48, which differs from r22b's flow only in the ECO's routes:
while the ECO routes, each wire of the 421 trunk nets on Metal3 to
Metal5 is drawn as an obstruction of its own size (``route_r22.rst``,
sections 7 and 10). The stages took these times at 11 threads:

.. code-block:: text

   stage                                 start   end
   synthesis                             14:16   14:18
   floorplan, scan, grid                 14:18   14:18
   global and detailed placement         14:18   14:26
   clock tree                            14:26   14:28
   global route                          14:28   14:38
   detailed route and extraction         14:38   15:34
   ECO on the routed database            15:34   16:21
   ECO on its own result                 16:21   16:39
   final, GDS and views                  16:39   16:47

Up to the main route r23 repeats r22 figure for figure: the global route
reads setup -0.451 ns before and -0.100 ns after repair with 0 overflow,
and the main route reaches 0 violations in its eighth pass, and its two
antenna rounds (82 and 4 nets) each end at 0. The ECO reads
the same misses on the extraction (setup +0.059 ns, hold -0.041 ns at
the fast corner, 37 slew pins and 1 capacitance pin) and makes the same
repairs as e22: 2 drivers sized up, 20 buffers at SRAM inputs, 8 hold
endpoints mended with delay cells and 77 nets routed again, with two
antenna passes (7 and 3 pins, where e22 had 6 and 2).

2 ECO routes beside the held trunk
==================================

Each of the ECO's three routes in the first run and one in the second
drew 3,671 trunk wire obstructions, and each detailed route ended at 0
violations (945, 183, 151, 18, 18, 0 in the first; 292 to 0 and 12 to 0
in the antenna passes).

.. code-block:: text

   class                          before    after e23    after e23b
   setup WNS func slow (ns)        0.059        0.059         0.059
   hold WNS func fast (ns)        -0.041        0.003         0.003
   slew pins                          37            1             0
   capacitance pins                    1            0             0
   router DRC                          0            0             0
   trunk nets intact                 421          421           421

3 Sign-off so23 and so23b
=========================

The run's first sign-off, so23 (16:47 UTC), was stopped after its routing
check and before its DRC had ended. It failed on two items that were
the project's files, not the layout: the committed timing models were
those of r22b (``rebuilt``: 8 to 13 entries per corner differ, pin
capacitances and constraint tables within a few per cent), and the
pending row for routing matched nothing (``routing``: "nothing fails
under the pending row bhaktapur_eq:routing: remove the row"). Every
rule item of the routing check passed: the six spacing markers of r22
beside the held trunk wires did not come back, and no other came.

Commit 30a006f takes in the views that r23 built and removes the routing
and DRC rows from the pending list. ``make signoff THREADS=11
SIGNOFF_ARGS=--record`` then ran again in the same checkout at that
commit (so23b, 17:07 to 18:01 UTC). The stage signatures were unchanged,
so no stage ran again; the views were written again and equal the
committed ones.

.. code-block:: text

   SIGNOFF PASS bhaktapur_eq: 30 passed; not applicable: frozen, levels, faults, record
   PASS  rebuilt      5 of 5 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2718 s

.. code-block:: text

   figure                          so22b             so23b
   setup, slow corner              +0.075 ns         +0.074 ns
   setup, shift, slow corner       +2.67 ns          +2.67 ns
   hold, fast corner               +0.00045 ns       +0.0003 ns
   slew, capacitance pins          0, 0              0, 0
   clock slew, typical             79.9 ps           79.9 ps
   routing, DRC markers            6, 6              0, 0
   placed cells                    102,184           102,186
   wire length                     6.085 m           6.084 m
   power at the workload           80.9 mW           80.9 mW
   IR drop VDD, VSS                1.81, 7.98 mV     1.81, 7.98 mV
   supply EM, worst                58.5%             58.5%

The project's own checks passed in the same ``make signoff``: the
floorplan check on the final database (utilization 65.8%, all 576
``A_DOUT`` nets with one register load within 50 um, eight scan chains
of 1,032 and 1,033 flops), the clock check (insertion 2.628 ns, skew
0.476 ns, 421 of 421 trunk nets at twice width and spacing, no register
or macro clock pin on a trunk net) and its bad case, the four-state
reset check and its self-test, the shift simulation through all eight
chains of the final netlist, the EM check and its bad cases, the maps and
the views check and its bad cases.

.. code-block:: text

   layer      kind      items     worst   over   worst at (um)
   Metal1     wire     770768     58.5%      0   VSS 623.24 238.14
   Via1       via       18848     18.0%      0   VSS 624.88 132.30
   TopVia1    via       21851      5.2%      0   VSS 624.88 132.30
   TopMetal1  wire      22168      3.0%      0   VDD 1210.78 852.94
   TopVia2    via        2752      4.6%      0   VSS 1834.48 1230.94

Hold at the fast corner is met by 0.3 ps. The ECO mends the hold
endpoints of its extraction with delay cells and keeps no margin beyond
zero; its own extraction read +0.003 ns at the end of the stage.

``make bist-final`` on r23's final database passed at both corners
(``bist_final.rst``). ``make route-picture`` drew ``route.png`` from
r23's GDS.

4 Release run
=============

``signoff run signoff/bhaktapur_eq.toml --release --out
build/signoff/release -j 11`` on the same build folder at commit 30a006f
(18:05 to 18:25 UTC) passed, with the recorded figures compared against
``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1077 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          13 of 13 items passed, 1091 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bhaktapur_eq: 31 passed; not applicable: frozen, levels, faults

The release's DRC ran 590 KLayout rules. The sign-off so23b ran 862,
the kit's extra rules included, with no marker.
