.. ===========================================================================
.. signoff_r7.rst : first whole sign-off run, on run r7
.. ===========================================================================

=========================================
First whole sign-off run, on route run r7
=========================================

1 Run
=====

The sign-off command ran every check on the final database, DEF and GDS
of run r7 (flow commit a79c632, RTL d61eed9, three passes of the detailed
router) in all three modes at the slow, typical and fast corners, with
extracted parasitics, the workload's power, static IR drop, DRC and LVS.
The run took 53 minutes, most of it in DRC. Its verdict lines are below.

.. code-block:: text

   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 120 s
   OPEN  antenna      0 of 1 items passed, 122 s
   PASS  bench        17 of 17 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  crossings    13 of 13 items passed, 218 s
   PASS  parasitics   3 of 3 items passed, 607 s
   FAIL  electrical   13 of 28 items passed, 609 s
   OPEN  slack        49 of 60 items passed, 643 s
   PASS  corners      15 of 15 items passed, 716 s
   PASS  macros       19 of 19 items passed, 822 s
   PASS  clocks       33 of 33 items passed, 928 s
   PASS  constrained  26 of 26 items passed, 929 s
   PASS  exceptions   3 of 3 items passed, 932 s
   PASS  sdc          31 of 31 items passed, 932 s
   PASS  power        5 of 5 items passed, 936 s
   OPEN  gatesim      22 of 24 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 1020 s
   OPEN  routing      4 of 16 items passed, 1085 s
   PASS  ir           2 of 2 items passed, 1114 s
   OPEN  rtl          4 of 6 items passed, 1260 s
   OPEN  lvs          11 of 13 items passed, 1464 s
   OPEN  drc          3 of 14 items passed, 3180 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... power_mw=75.913 period_ns=8.333 setup_slack_ns=-0.87556 hold_slack_ns=-0.1209 ...

2 Findings
==========

Each miss was known before the run except the electrical one.

- Electrical: the pins of the forward-metric RAMs broke the slew and
  capacitance limits in every mode, up to 1.009 ns on ``A_DIN[51]``
  (limit 0.595 ns) and 156 fF on ``A_DOUT[43]`` (limit 64 fF). Nothing
  repaired the design on routed parasitics, and the stacked RAMs gave
  those nets detours across the trellis. The ECO stage now runs
  repair_design before its timing repair.
- Slack: setup -0.876 ns (``u_trellis/modulation`` to ``row_q``, 537
  endpoints) and hold -0.121 ns at the slow corner on the write data of
  ``apriori_ram[1]``, on extracted parasitics with no ECO run.
- Routing, DRC and LVS: 6,056 shorts and the Metal2 to Metal5 spacing
  faults of the unfinished route (DRC M2.b 6,911, M4.b 660, M5.b 365,
  V4.b 155, TopVia1 TV1.b 24), and a wire touching the inner Metal2 of a
  forward-metric RAM at (1337.57, 1284.56).
- Antenna: 265 nets over the ratio, none repaired.
- Gate-level simulation and RTL comparison: the two faults fixed since in
  commit 7972746.
- Record: the run was made without ``--record``.

The project's electromigration check on this run's current files passes
(``make em`` with ``SIGNOFF_OUT=build/so_full_r7``):

.. code-block:: text

   layer      kind      items     worst   over   worst at (um)
   Metal1     wire     730676     24.9%      0   VSS 829.42 517.86
   Metal5     wire      35191      6.6%      0   VDD 602.39 1202.70
   TopMetal2  wire       9912     12.8%      0   VSS 1225.38 852.94
   PASS em: worst 24.9% of limit on Metal1

Static IR drop was 0.15% on VDD with the supplies at the five TopMetal2
taps of each rail.
