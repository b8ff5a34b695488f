.. ===========================================================================
.. signoff_r12.rst : sign-off runs on run r12
.. ===========================================================================

============================
Sign-off runs on route r12
============================

1 Runs
======

Two sign-off runs were made on run r12 (RTL ab0a302, flow 89e914e):

- The whole run, every check in every mode and corner with DRC, on the
  first routed database of r12: the detailed router's 12 passes, with 65
  violations left, before the two antenna rounds. The final stage and the
  GDS were made from that database for the run.
- Every check but DRC, the RTL bench, coverage, mutants and the record on
  the final layout: the routed database after both antenna rounds, with no
  ECO (the ECO stage stopped, see ``route_r12.rst``). Bench, coverage and
  mutants judge the RTL and ran in the whole run and in CI.

2 Final layout
==============

The verdict lines of the run on the final layout are below. The routing
and LVS checks failed only because their open items had nothing left
under them, and the items have been removed. Goals failed because the
bench did not run in it.

.. code-block:: text

   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 92 s
   OPEN  antenna      0 of 1 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  crossings    13 of 13 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 431 s
   FAIL  electrical   10 of 28 items passed, 432 s
   PASS  corners      15 of 15 items passed, 434 s
   OPEN  slack        49 of 60 items passed, 434 s
   PASS  macros       19 of 19 items passed, 707 s
   PASS  constrained  26 of 26 items passed, 762 s
   FAIL  clocks       30 of 33 items passed, 762 s
   PASS  sdc          31 of 31 items passed, 763 s
   PASS  exceptions   3 of 3 items passed, 763 s
   PASS  power        5 of 5 items passed, 774 s
   FAIL  routing      6 of 7 items passed, 784 s
   PASS  ir           2 of 2 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 956 s
   PASS  rtl          7 of 7 items passed, 1126 s
   FAIL  lvs          13 of 14 items passed, 1262 s
   figures: synth_cells=83113 ... wire_length_um=6.1188e+06 power_mw=75.758 period_ns=8.333 setup_slack_ns=-2.4455 hold_slack_ns=-0.067909

The misses, each in the open items with its figure:

- Slack: setup -2.446 ns at the slow corner in func and bist (1,299 of
  17,163 endpoints, 455 ns in all), from ``A_DOUT`` of the sample RAMs into
  ``tr_rdata``; hold -0.068 ns at the fast corner (19 endpoints) on the
  write data of ``apriori_ram[1]``. Shift meets setup by 4.025 ns.
- Electrical: 217 pins over the slew limit and 118 over the capacitance
  limit at the slow corner, on the same sample bank nets.
- Clocks: slew 0.230 ns at the typical corner on 15 clock pins of
  ``u_param_bank`` (limit 0.150 ns); insertion, skew and port skew pass.
- Antenna: one net, ``u_trellis/net37804``, at ratio 224 on Metal2.

LVS found no open, no short and no port fault, and the GDS holds every
shape of the database. The project's own checks on the same layout: the
floorplan check and the clock check pass (63.8% utilization without fill,
insertion 2.328 ns, skew 0.378 ns, 433 trunk nets with the rule), the scan
shift simulation passes through all eight chains, and electromigration
at 1.25 times the analysed power is at most 30.8% of the limit:

.. code-block:: text

   layer      kind      items     worst   over   worst at (um)
   Metal1     wire     741560     30.8%      0   VSS 700.25 790.02
   TopMetal2  wire      10234     13.7%      0   VDD 1820.75 1193.14
   PASS em: worst 30.8% of limit on Metal1

The IR map gives a worst static drop of 1.78 mV on VDD and 1.70 mV on VSS
(``runs/ir_map.png``, ``runs/em_map.png``).

3 Whole run on the first routed database
========================================

The whole run on the first routed database gave the same slack,
electrical and clock figures (setup -2.447 ns, hold -0.068 ns at the fast
corner, 217 slew pins) and the lines below for the checks that differ.
Gate-level simulation passed 24 of 24. The RTL comparison of that run
reported 593 registers, the output ``fe_ready`` and 24 SRAM inputs
differing from the RTL; run again alone on the same files it passed 7 of
7 (``signoff run ... --only rtl``, 581 s), as it did on the final layout.
The two sign-off runs' RTL comparisons had run at the same time. The
cause of the first result was not established. Mutants and the record
check had not reported when this record was written.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 293 s
   OPEN  lvs          12 of 13 items passed, 1633 s
   PASS  bench        17 of 17 items passed, 1831 s
   PASS  coverage     3 of 3 items passed, 3509 s
   OPEN  drc          3 of 8 items passed, 5059 s
   OPEN  routing      4 of 8 items passed, 5121 s

Before the antenna rounds 59 nets broke the antenna ratio, the router's
65 violations gave 7 shorts in the sign-off's routing check and 6 in LVS,
and DRC found 103 faults in five rules:

==========  ======  ==============================================
Rule        Count   Where
==========  ======  ==============================================
M2.a        3       (838.6, 697.4), a Metal2 jog at a pin
M2.b        19      Metal2 at pins, e.g. (712.6, 396.2)
M5.b        2       (2002.8, 1451.9), at the west edge of the LLR
                    column
TV1.a       12      TopVia1 at (2001.4 to 2003.9, 377.8), beside the
                    LLR column
TV1.b       67      TopVia1 spacing, e.g. (797.8, 756.3), at the east
                    end of ``param_ram``
==========  ======  ==============================================

The TopVia1 faults lie in the power grid next to macro edges, where the
via arrays of the core grid and of the SRAM grid meet, so the final layout
has them too. The Metal2 faults were at the router's open violations,
which the sign-off's routing check no longer finds on the final layout.
DRC of the final layout was not run.
