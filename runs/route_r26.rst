.. ===========================================================================
.. route_r26.rst : release 1.3, the port fixes and the trunk rule
.. ===========================================================================

=====================================================
Run r26: release 1.3, port fixes and the trunk rule
=====================================================

1 The run
=========

Run r26 is ``make gds THREADS=14`` from an empty build folder, in a clone
of commit 35f30d9: the RTL with the GMSK data-bit rule and the four
control fixes (change history 2.7 and 2.8), and the flow of commit
cee7cc5, which puts the trunk rule on Metal1 to Metal5 and pads the
clock gates on trunk nets as well as the trunk buffers. It started at
05:08 UTC. Trial t26, the same flow on release 1.2's RTL, had reached
global route with a clock tree that passed ``trunk_rule``; it was
stopped when r26 began.

.. code-block:: text

   stage              figure
   synthesis s26      77,889 cells, 8,147 flip-flops (make synth)
   spares             118 groups of 20 cells, 2,360 cells, 2.40% of
                      98,315 placed cells
   placement          100,532 cells, 2,360 of them spare, 63.6%;
                      worst slack -0.111 ns (func, slow)
   clock tree         3 port buffers, 1 gate buffer, 28 repeaters, 451
                      trunk nets with the rule on Metal1 to Metal5, 1,730
                      trunk buffers and clock gates padded; setup
                      -0.118 ns, hold +0.036 ns; insertion 2.503 ns,
                      skew 0.558 ns (placement estimate)
   global route       overflow 0; setup -0.392 ns before repair,
                      -0.301 ns (TNS -5.64 ns) after, hold -0.006 ns
   detailed route     0 violations in the 11th pass (50,994, 26,881,
                      24,210, 1,365, 107, 52, 22, 9, 5, 5, 0) in 1 h 33
                      min, antenna rounds of 70 and 4 nets (119 diodes)
                      to 0
   extraction         setup +0.057 ns (func, slow), hold -0.024 ns
                      (fast, every mode), 17 pins over an electrical
                      limit, 2 clock pins over 150 ps typical

2 Trunk rule on Metal1 and Metal2
=================================

The detailed router took the double-width rule on Metal2 without the
leftovers of runs r13 and r14: its first passes are within 4% of run
r25's (50,994 against 51,997, 26,881 against 27,311), and it reached 0
in the 11th pass against r25's 8th. Metal2 carries 1.62 m of wire after
the 3rd pass, against 1.56 m in r14.

The router narrows a rule's wire to the default width where it enters a
pin. ``check_clock`` on the routed database, before the ECO, reads:

.. code-block:: text

   PASS trunk_rule: 451 trunk nets, 0 without twice width and spacing
   FAIL trunk_wires: 451 of 451 trunk nets routed, 318 with single-width wire; single width by layer: Metal1 0.0 um, Metal2 1107.3 um, Metal3 0.0 um, Metal4 0.0 um, Metal5 0.0 um; worst driver stub: clknet_5_2_0_clk_core_regs on Metal2, 0.200 um wide, 40.3 uA against 240.0 uA (17%)

The 755 narrow segments are pin stubs: the longest is 2.72 um, and every
one has its centre within 6.6 um of a pin of its net (read by a script on
the same database). Every other routed segment of the 451 nets, and
every segment on Metal3 to Metal5, has twice the minimum width. The
worst driver stub carries 40.3 uA of charging current at 1.32 V and
120 MHz with the slow corner's capacitance, 17% of the specification's
derated limit for a 0.20 um Metal2 wire (60% of 2 mA/um).

The segments were read before the ECO and the clock route stage; the
figures of the final database are still to be read. Making the stubs
wide needs a router that keeps the rule's width into the pin, or pin
shapes that take it; neither was tried.

3 What was not run
==================

The first ECO round (e26) mended 6 hold endpoints, 2 of them below 0,
sized up 11 weak drivers of long nets and mended 17 pins over an
electrical limit, and routed 67 nets again with two antenna passes. Its
own reading of each corner's extraction, before and after:

.. code-block:: text

   eco setup WNS func slow (ns)              0.057      0.128
   eco hold WNS func fast (ns)              -0.024      0.025
   eco slew pins                                13          1
   eco capacitance pins                          4          0
   eco fanout nets                               2          2
   eco clock pins over 150 ps typical            2          2
   eco router DRC                                0          0
   eco trunk nets intact                       451        451

At 10:00 UTC the run was in its second ECO round. That round, the clock
route stage, the final database, the GDS, the hand-off views and the sign-off
of release 1.3 had not run when these records were written, so no
figure of the final layout is recorded here: the clock skew and
whole-tree transition on the final extraction, the power, IR drop and
electromigration, DRC and LVS, and the gate-level, equivalence and RTL
comparison checks of the new netlist are all open.
