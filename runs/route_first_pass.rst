.. ===========================================================================
.. route_first_pass.rst : first detailed route and sign-off of the block
.. ===========================================================================

==============================================
Run r7: first detailed route to GDS
==============================================

1 Runs
======

Run r7 is the flow at commit a79c632 on the freeze RTL (d61eed9): the
floorplan of runs/route_congestion.rst, the grid with 8 um top straps, the
clock tree, and global routing at layer adjustments of 0.3 on Metal2 and
Metal3 and 0.15 above, with one extra iteration and the overflow allowed.
The stages before detailed routing gave the figures below.

======================  ==================================================
Stage                   Result
======================  ==================================================
placement               96,360 cells, 1.257 mm2, 62.1% of the core,
                        setup WNS -0.075 ns (ideal clocks)
clock tree              insertion 2.204 ns, skew 0.319 ns, fanout 8 at
                        most, 432 trunk nets with the double rule, setup
                        WNS -0.179 ns, TNS -0.51 ns, hold +0.040 ns
global route            overflow 5,080 (Metal4 3,890, Metal2 939), setup
                        WNS -0.814 ns, TNS -194.93 ns, hold -0.059 ns on
                        global-route parasitics
======================  ==================================================

2 Detailed route
================

The first pass of the detailed router ended with 66,603 violations,
almost all on Metal2 to Metal4, where the router had put most of the
wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 66603.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        4      0  14008      0    490      0   3300      0   1164
   Short                0    146  18044    268   4105    183   9123    243    998
   Total wire length on LAYER Metal2 = 1598102 um.
   Total wire length on LAYER Metal3 = 2207954 um.
   Total wire length on LAYER Metal4 = 867797 um.
   Total wire length on LAYER Metal5 = 896334 um.

A run of twelve passes would not have ended in the time available, so it
was stopped after its first pass. Run r7 routed the same global route with
a copy of the stage script held to passes 0 to 2 (``-droute_end_iter 2``)
and without the antenna rounds. Its second and third passes brought the
count to 35,669 and 33,580:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 66603.
   [INFO DRT-0199]   Number of violations = 35669.
   [INFO DRT-0199]   Number of violations = 33580.

The final stage wrote the database, DEF and netlist of r7, and KLayout
streamed its GDS (``runs/route.png``). Its timing report on extracted
parasitics was made without propagated clocks, which final.tcl and eco.tcl
now set, so its figures are not recorded.

3 Diagnosis
===========

The layer adjustments of 0.3 on Metal2 and Metal3 left the global router
room to put 1.6 m of wire on Metal2, where the detailed router then meets
the pin access of every cell. The same clock-tree database routed globally
with 0.65 on Metal2 and 0.5 on Metal3 (run g8) put 37% less demand on
Metal2 (135,033 against 216,163) and moved it to Metal4 and Metal5, at a
higher overflow over the SRAM columns:

=======  =========  =========  =========  =========  =========
Run      Metal2     Metal3     Metal4     Metal5     Total
         overflow   overflow   overflow   overflow   overflow
=======  =========  =========  =========  =========  =========
g7       939        192        3,890      59         5,080
g8       2,005      477        7,251      169        9,902
=======  =========  =========  =========  =========  =========

The overflow that remains lies over the macros of the two columns and the
forward metrics (section 12.3 of the datasheet), on nets between repair
buffers and registers in different channels of one column. Both runs show
that the next pass needs the Metal2 reservation and less logic in the
channels, not more router effort.

4 Not done in this run
======================

- Setup and hold repair after routing (eco.tcl) was not run on r7, whose
  database went to the final stage unchanged.
- Antenna repair was not run: at global route, repair_antennas put diodes
  on 781 nets and did not finish their incremental route through the
  overflow in 17 minutes, and r7's two-pass route skipped the rounds after
  detailed routing.
- The whole sign-off run was not made on r7. Its logic and gate-level
  checks were run on the clock-tree database, whose netlist is that of r7
  less the fill (no repair ran after the tree): size, equivalence and
  crossings pass, structure passes once the ten unread APB input bits are
  listed, and gatesim and rtl fail (``signoff/pending``).
