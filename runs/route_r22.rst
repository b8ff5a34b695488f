.. ===========================================================================
.. route_r22.rst : closing layout r22 and its electrical repair
.. ===========================================================================

=================================================
Run r22: closing layout with extracted repair
=================================================

1 Netlist and runs
==================

Run r22 lays out the RTL of commit 2442f2b from an empty build folder
(``make route THREADS=11`` in a clean clone at commit 0cab5b4, 01:23 to
02:45 UTC). The RTL differs from that of r21 (d3efb88) only in how the
whitening's detector boundaries are written for the four-state check,
and Yosys elaborates both to the same RTLIL. Synthesis took 1 min 45 s,
and placement p22 and clock tree c22 give the figures of p20 and c21
(99,127 placed cells, worst slack -0.138 ns after the tree, hold
+0.053 ns), since the netlist is the same.

2 Global route: repair margins of 20%
=====================================

The sign-off of r21 (so21) found nets over their limits that the
global-route repair had passed with margins of 10%: one
``u_trellis/u_forward`` net at 2.662 ns against 2.507 ns and sample RAM
data inputs at up to 0.735 ns against 0.595 ns. On those nets the
extraction is 18% to 37% above the 90% that the estimate was held to.
Commit 0cab5b4 repairs slew and capacitance at global route with
margins of 20%.

.. code-block:: text

   timing global route: setup WNS -0.451 ns TNS -38.98 ns, hold WNS -0.052 ns
   [INFO RSZ-0034] Found 111 slew violations.
   [INFO RSZ-0036] Found 99 capacitance violations.
   [INFO RSZ-0038] Inserted 171 buffers in 196 nets.
   timing global route after repair: setup WNS -0.100 ns TNS -1.01 ns, hold WNS -0.028 ns

The table compares g22 with g21, which ran the same tree with margins of
10%. Overflow is 0 in both.

.. code-block:: text

   run   margins   setup after repair   TNS       hold     extracted slew / capacitance pins
   g21   10%       -0.302 ns            -1.32 ns  +0.052   37 / 9   (r21, ECO report before)
   g22   20%       -0.100 ns            -1.01 ns  -0.028   37 / 1   (r22, ECO report before)

The wider margin cleared eight of the nine capacitance pins. The slew
pins are the same in number. Most of them are SRAM inputs, which the
flow can meet only with a buffer at the pin (section 4).

3 Detailed route r22
====================

The main route reached 0 violations in eight passes, and the two antenna
rounds (82 and 4 violations) each ended at 0, in 60 minutes at 11
threads. On the extraction the ECO stage reads setup +0.059 ns at the
slow corner, hold -0.041 ns (TNS -0.108 ns) at the fast corner, 37 slew
pins and 1 capacitance pin.

4 ECO: electrical repair on the extraction
==========================================

In trial e21b the ECO's ``repair_design`` found the extracted misses but
judged each net on its Steiner estimate, inside the limits, and left 36
slew and 7 capacitance pins. The stage now reads the pins over a limit
from the extracted timing of every mode and corner before any edit, and
mends each net by rule (commits de6e281 and fc2c680). Three trials ran
on a copy of r21's routed database at 4 threads.

Trial e22t stopped after its round's extraction. The buffer and net
counters of ``insert_buffer`` are shared, and one new net was named
like a new buffer (``u_sample_bank/eco_split45705``). The SPEF reader
then took the net's nodes for pins of that buffer (STA-1652) and left
two drivers partly annotated, and the stage's annotation report, which
lists their loads on lines of their own, was not understood (FLW-0040).
New cells and nets are now named apart, and the report's load lines
are read.

Trial e22t2 ran to its end. Its rules were a buffer at each SRAM input
over its slew limit and, for every other net, the farther half of the
loads behind a buffer at their centre. The SRAM inputs were mended, but
the split nets were not. Their drivers were size-1 buffers at one end of
nets 600 to 700 um long, so the new buffer stood at the far end and the
driver's wire kept its length.

.. code-block:: text

   net driver                     before     after e22t2
   u_sample_bank/place41629/X     328 fF     370 fF
   u_sample_bank/_3575_/Y         316 fF     420 fF
   u_sample_bank/place42681/X     317 fF     340 fF

The limit of 300 fF at the slow corner is the size-1 cells' own, so the
stage of commit fc2c680 sizes such a driver up to at least four times
its drive, and puts a buffer at the pin of a driver that has no larger
size and of an SRAM output. Trial e22t3 ran this stage (03:22 to
04:15 UTC) and kept its round:

.. code-block:: text

   eco round_1: 46 pins over an electrical limit on the extraction
   eco round_1: 30 nets over an electrical limit on the extraction: 8 drivers sized up,
                20 buffers at SRAM inputs, 2 buffers at drivers, 0 left
   eco round_1: 83 nets to route again

   class                          before   after e22t3
   setup WNS func slow (ns)        0.091     0.144
   hold WNS func fast (ns)        -0.015     0.005
   slew pins                          37         0
   capacitance pins                    9         0

No sign-off ran on e22t3, which served to judge the rules on the layout
whose misses were known.

5 ECO e22 in the flow
=====================

A first ECO run in r22 used the splitting rules and was stopped when
e22t2 showed their fault. The ECO of commit fc2c680 then ran in
``make signoff THREADS=11`` (03:22 to 04:10 UTC). It sized up 2 drivers,
buffered 20 SRAM inputs, mended 8 hold endpoints with delay cells and
routed 77 nets again, with two antenna passes (6 and 2 pins).

.. code-block:: text

   class                          before   after e22
   setup WNS func slow (ns)        0.059     0.059
   hold WNS func fast (ns)        -0.041     0.002
   hold TNS func fast (ns)        -0.108     0.000
   slew pins                          37         1
   capacitance pins                    1         0
   router DRC, antenna nets            0         0
   trunk nets intact                 421       421

6 Sign-off so22
===============

``make signoff SIGNOFF_ARGS=--record THREADS=11`` then ran the final
stage, the GDS, the views and the sign-off on e22's database. Setup
and hold are met in every mode and corner, and the slack check failed
only because its pending row matched nothing. Three checks did not pass:

.. code-block:: text

   FAIL  rebuilt      2 of 5 items passed    views/ held r21's Liberty files
   OPEN  electrical  25 of 28 items passed   sample_ram[2] A_DIN[45] 0.6002 ns (at most 0.5952)
   FAIL  routing      5 of 7 items passed    6 spacing markers on Metal4 and Metal5

The SRAM input was not over its limit on the extraction that the ECO
read before its edits, so its list did not name the pin. Its neighbours
``A_DIN[43]`` and ``A_DIN[44]`` were buffered. The routing markers are
in section 7.

7 Routing markers beside held trunk wires
=========================================

Each of the six markers lies between a clock trunk net, which carries
the double-width rule, and a signal net that the ECO had routed again
(the wires of both signal nets differ between r22's routed database and
the final one, and the trunk wires are the same code for code).

.. code-block:: text

   Metal Spacing/Metal4: clknet_6_18__leaf_clk_core_regs and u_sample_bank/tr_rdata_next[2] at 796.128 785.820 um
   Metal Spacing/Metal4: clknet_6_19__leaf_clk_core_regs and u_param_bank/param_ram/net41667 at 797.470 791.462 um
   Metal Spacing/Metal5: clknet_6_19__leaf_clk_core_regs and u_param_bank/param_ram/net41667 at 797.492 791.440 um

At the first place the trunk runs on Metal4 at x = 795.84 um, 0.4 um
wide, and the signal wire at x = 796.32 um, 0.2 um wide, so the gap is
0.18 um against the layer's 0.21 um. The gap would be 0.28 um beside a
wire of the default width. The ECO holds the clock wires by making them
FIXED, so that the router does not route them again. The gap fits a
router that spaces new wires from such a held wire as if it had the
default width. That was read from the geometry and not confirmed inside
the router. The
main route, where the trunk nets are routed with their rule, left no
such marker (r21 and so21). The ECO's own figures, which count the
router's markers, stayed at 0.

The repair is open. The held trunk wires need their full width in the
router's view during the ECO's routes, for example as obstructions of
the rule's width on Metal3 to Metal5 taken off after the route, and a
check of the rerouted nets against them. That changes both ECO runs, and
a run of both with a sign-off after them did not fit this working
session.


8 Second ECO run e22b
=====================

Commit 8a1e0db runs the ECO stage a second time, on its own result
(``flow/eco2.tcl``, ``9_eco2.odb``), so that pins that the first run's
edits and routes moved over a limit are read from that run's extraction.
The first run's file names follow the run and are otherwise unchanged,
so its result in r22 was carried over: its signature was renewed by
hand, without running it again, in a copy of r22's build folder (run
r22b). The second run took 04:30 to 04:52 UTC at 8 threads. It buffered
``sample_ram[2]`` ``A_DIN[45]`` and routed 2 nets again.

.. code-block:: text

   class                          before   after e22b
   setup WNS func slow (ns)        0.059     0.059
   hold WNS func fast (ns)         0.003     0.003
   slew pins                           1         0
   capacitance pins                    0         0
   router DRC, antenna nets            0         0
   trunk nets intact                 421       421

The sign-off's electrical, routing and rebuilt checks then ran alone on
r22b's final layout (``signoff run --only electrical,routing,rebuilt``,
its own output folder). Electrical passes at every corner in every mode,
the rebuilt views pass with the views of r22b committed, and routing
still finds the six markers of section 7 and no others.

9 Sign-off so22b
================

``make signoff SIGNOFF_ARGS=--record THREADS=11`` at commit bde9714 ran
on r22b (05:19 to 06:24 UTC; DRC alone took 53 minutes), with the views
of r22b committed and the pending rows for slack and electrical taken
out, since both checks pass on r22b.

.. code-block:: text

   SIGNOFF OPEN bhaktapur_eq (not signed off): 28 passed; open: routing, drc; not applicable: frozen, levels, faults, record
   OPEN  routing      5 of 7 items passed    the six markers of section 7
   OPEN  drc          3 of 5 items passed    4 M4.b and 2 M5.b at the same two places

Every other check passes. The table gives the main figures beside those
of so21, the sign-off of the layout without the ECO.

.. code-block:: text

   figure                          so21              so22b
   setup, slow corner              +0.102 ns         +0.075 ns
   hold, fast corner               -0.010 ns         +0.00045 ns
   slew, capacitance pins          39, 10            0, 0
   routing, DRC markers            0, 0              6, 6
   placed cells                    102,092           102,184
   power at the workload           80.9 mW           80.9 mW
   IR drop VSS                     0.67%             0.67%
   supply EM, worst                58.2%             58.5%

The project's own checks passed in the same run: floorplan, clock tree
(insertion 2.628 ns, skew 0.476 ns, 421 trunk nets with the rule), the
four-state reset check, shift through all eight chains of the final
netlist, supply EM and the views check. ``make bist-final`` on r22b's
final database passed at both corners (``bist_final.rst``).

10 Trial t22: trunk wires as obstructions
=========================================

A script outside the flow tested the repair of section 7 on a copy of
r22b's second ECO result (``9_eco2.odb``), with the ECO's own commands
at 4 threads. It held the 1,814 clock nets as the ECO does (dont_touch,
wires FIXED), drew each wire shape of the 421 trunk nets on Metal3 to
Metal5 as an obstruction of the same size (3,671 shapes), took off the
wires of the two signal nets of the markers, and ran the global and
detailed router as the ECO does. The router went from 44 violations in
its first pass to 0 in its sixth. The obstructions were then taken off
and the clock wires given their type back.

The sign-off's routing check alone on that database, as the final
layout (``signoff run --only routing``, its own output folder), passed
all its rule items: the six markers are gone and no other came. It
failed only on the pending row for routing, which then matched nothing.
DRC, timing and extraction were not run on it.

Commit c2dac48 puts the obstructions into the ECO's routes. The
stage has not been run with it, and the closing layout r22b and its
sign-off so22b were made without it.
