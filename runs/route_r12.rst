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
