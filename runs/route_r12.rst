.. ===========================================================================
.. route_r12.rst : run r12, the freeze netlist routed to GDS
.. ===========================================================================

=========================================
Run r12: the freeze netlist routed to GDS
=========================================

1 Run
=====

Run r12 takes the RTL of the freeze commit (ab0a302), synthesized as run
s11, through the floorplan of commit e0292bb: the forward-metric RAMs on
the north and south edges, ``param_ram`` in the sample column's middle
gap, the sample channels at 3% and the port strip at 1% during global
placement. Every stage ran at 12 threads except placement, the clock tree
and global routing, which ran at 3 (runs p12, c12, g12).

2 Global route
==============

The global router cleared all overflow after 9 of its 40 extra iterations,
in under 2 minutes, and repaired antennas on 208 nets with diodes and
jumpers while the routes were global.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          490417        236925           48.31%             0 /  0 /  0
   Metal3          597762        317642           53.14%             0 /  0 /  0
   Metal4          604140        147456           24.41%             0 /  0 /  0
   Metal5          717573        140133           19.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7774279 um
   timing global route slow setup WNS -1.981 ns TNS -306.78 ns, hold WNS 0.028 ns TNS 0.00 ns

3 Detailed route
================

The detailed router converged in its fourth pass, where run r7 had
stalled over the overflow. It was held to 12 passes, which took 85
minutes, and left 65 violations, all Metal2 spacing and shorts at pin
access, most of them near the east end of ``param_ram``.

=====  ==========
Pass   Violations
=====  ==========
0      55,198
1      29,367
2      27,078
3      1,586
4      251
5      201
8      123
11     65
=====  ==========

The route has 6.16 m of wire (Metal2 1.60 m, Metal3 2.29 m, Metal4
1.23 m, Metal5 1.01 m) and 700,015 vias. check_antennas then found 59
nets over the ratio, and the first round of repair inserted 81 diodes and
routed again (71 violations left after 12 passes), and a second round
found 5 nets.

4 Extracted timing and the ECO
==============================

The ECO stage read the routed database after both antenna rounds and
extracted it:

.. code-block:: text

   timing route before eco slow setup WNS -2.023 ns TNS -104.23 ns, hold WNS -0.052 ns TNS -0.06 ns
   timing route before eco fast setup WNS 3.050 ns TNS 0.00 ns, hold WNS -0.053 ns TNS -0.18 ns
   eco: 192 slew and capacitance misses before repair

The setup misses are the sample bank's reads into ``tr_rdata`` and
``fr_rdata``: the SRAM's clock-to-output is 5.6 ns at the slow corner, and
the read nets and their multiplexers run out of the column through the
channels. repair_design inserted 43 buffers and resized 18 cells,
repair_timing took setup from -1.139 ns to -0.370 ns against its margin
of 0.05 ns (218 resized, 117 pin swaps) and added 57 hold buffers, and
1,429 nets were marked to route again. The detailed router then stopped
on 55 nets, ports among them, with non-orthogonal wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2433.6, 759.78) end=(2434.08, 760.2), layer Metal3 on net dec_ext_data[9]
   Error: eco.tcl, 113 DRT-1010

The cause has not been found. The final stage was run on the routed
database without the ECO, so the final layout of r12 carries the slack
above. A first final stage, run on the database before the antenna
rounds, reported setup +0.55 ns and hold -0.80 ns at the slow corner with
the extraction used in place. Sign-off gave -2.45 ns and -0.001 ns on the
same database, so that figure was wrong, and the final stage now writes
and reads back the extracted parasitics for each corner as the ECO stage
does.

5 The ECO rerun on r12
======================

With extraction in a session of its own (``flow/extract.tcl``), the ECO
stage of flow commit 542eb91 ran through on the routed database of r12 at
12 threads. It started from the same slack and made the same repair
(43 buffers for slew and capacitance, 218 cells resized and 117 pin swaps
for setup, to -0.370 ns against its margin, and 57 hold buffers), routed
2,892 nets again and brought the detailed route to zero violations in 19
minutes:

=====  ==========
Pass   Violations
=====  ==========
0      13,197
1      4,868
2      4,685
3      521
4      74
5      8
6      8
7      0
=====  ==========

It left 27 nets over the antenna ratio, since it had no repair round. The
final stage read setup -0.704 ns (TNS -30.57 ns) and hold -0.019 ns on
its extraction. The sign-off's timing checks on that layout
(``signoff run --only timing,clocks``) found:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 287 of 99516 loaded nets have no or partial parasitics (unrouted or open?): clk_core, clknet_5_3__leaf_front_clk, ...
         fail capacitance/func/slow_1p08V_125C: 106 pins over; worst fanout40708/X 723 fF (at most 300)
         fail setup/func/slow_1p08V_125C: -1.0472 ns (at least 0), u_trellis/counter[3]$_DFFE_PN0P_/Q to u_trellis/rotated[2][49]$_DFFE_PP_/D; 587 of 17163 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.032038 ns (at least 0), u_extrinsic/word_data[24]$_DFF_P_/Q to u_extrinsic/apriori_ram[0].u_ram/u_macro/A_DIN[24]; 5 of 17139 endpoints miss
         fail slew/func/typ_1p20V_25C: 233.3 ps (at most 150), u_param_bank/tr_rdata[25]$_DFF_P_/CLK; 14 of 7679 pins over

Three faults of the flow were read from it, and each has a change:

- Opens on the clock trunk. A connectivity scan of the extracted SPEF
  (every pin of a net reached through its resistors) found no split net
  before the ECO and 286 after, all clock trunk nets with the
  double-width rule, none of them on a cell that the ECO moved. The
  detailed router, started on a routed database, left them in pieces
  (``clknet_4_12_0_front_clk`` lost its Metal2 segment from y 293.58 to
  302.82 um). The ECO now takes the wires off every trunk net and routes
  them again whole, as the first detailed route does.
- Unmodelled nets. The ECO's timer has extracted parasitics for the nets
  that existed when it started and none for the nets that repair makes
  (EST-0027: wire load models); ``fanout40708``, a buffer of the ECO's
  own repair_design, drives 723 fF. Buffering moved to the global-route
  stage, where the router's estimates cover every new net, and the ECO's
  setup repair is sizing and pin swaps only.
- Corner parasitics. The sign-off's wire capacitance is 1,225.4 pF at
  the slow corner, 1,094.1 pF at the typical and 962.8 pF at the fast,
  12% over and under nominal, where the flow had timed both corners on
  the nominal extraction. The slack of the tap rotation path above was
  -0.704 ns in the flow and -1.047 ns in sign-off. The flow now writes
  and reads a scaled extraction for each corner (``flow/parasitics.tcl``).

The worst setup path after the ECO is the tap rotation in the trellis
(``counter`` through the tap multiplexer, the add and the five-term
multiply by 181 into ``rotated``): 36 cells and 7.63 ns of logic at the
slow corner, against a period of 8.333 ns. Of the 109 endpoints that
miss in a timing report on the final stage's extraction, 86 are
``rotated`` registers.

A second rerun of the ECO on r12, with every trunk net routed again whole
and two antenna rounds after the route (4 threads), took the detailed
route from 16,760 violations to none in its first call and left 23 nets
over the antenna ratio. The first antenna round then stopped at 376
violations after 12 passes (364 shorts, to the SRAMs' Metal4 supply bars
in the sample column on sample-bank nets that repair had made), and the
second at 747. A connectivity scan of its extraction found no split net,
against 286 in the first rerun. The ECO keeps the whole rerouting of the
trunk nets and has no antenna round.
