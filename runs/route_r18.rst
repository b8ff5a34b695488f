.. ===========================================================================
.. route_r18.rst : layout of the pin-register netlist, runs p17 to r18
.. ===========================================================================

=========================================================
Runs p17 to r18: layout of the pin-register netlist
=========================================================

1 Netlist and runs
==================

The RTL of commit 3c00045 registers every read of the sample, parameter
and forward SRAMs at the macro pins. Synthesis s17 gave 76,922 logic
cells (trellis 51,843) and 8,258 flip-flops in 1.006 mm2. Runs p17 to
r18 lay it out on the flow of commits f4c785a (p17), 652b05f (p18 and
c18) and 33facdb (g18 and r18), with the wire RC of ``flow/wire_rc.tcl``
in every stage. Trials t15 to t15d and the clock-tree runs r15 and r16
came before, on the same floorplan, and are listed in ``runs/index.rst``.

2 Placement p17: ties outside the channels, rebuffer chains
===========================================================

Trial t15d had left 98 overflow after 8 global-route iterations, most of
it on Metal5 and Metal3 at the east mouth of the sample_ram 4/5 channel.
On the placement p17 the nets that leave each sample channel were
counted: a net leaves when it has a pin in the channel and another east
of the column or outside the channel's height.

.. code-block:: text

   channel            nets leaving  of them tie nets
   sample_ram 0/1     401           not counted
   sample_ram 2/3     425           not counted
   sample_ram 4/5     378           130
   sample_ram 6/7     440           not counted

The mouth is 110 um high, which gives about 262 level tracks on each of
Metal3 and Metal5, or about 430 after the layer adjustments. Of the 290
tie cells of sample_ram 4 and 5 (bit masks, BIST masks, delay select and
the pin registers' resets), 130 had been placed east of the column, where
the channel's 3% density had pushed them, so their nets crossed the
mouth beside the macros' own. The global placement stage now places the
tie cells of every macro pin and pin-register reset in the two rows
behind the pin registers, or beside the pin edge of a macro without
them, and fixes them (1,938 cells). The floorplan check's rule
``macro_tie`` holds each within 50 um of its load, and its bad case (a
mask tie 1.8 mm from its macro) fails it.

.. code-block:: text

   channel            p17   p18
   sample_ram 0/1     401   241
   sample_ram 2/3     425   243
   sample_ram 4/5     378   283
   sample_ram 6/7     440   242

The placement's setup report read -1.933 ns at
``u_chest/u_whiten/product[7]``, where the repair's own table had ended
at -0.375 ns. The path held 46 size-1 buffers in series, named
``rebuffer46110`` to ``rebuffer46155``, all within 20 um and each on a
net of one load: 4.6 ns. The resizer's buffer move had put 324 such
cells into the placement, 321 of them size 1. An unbuffer pass on p17
removed 77 of them and took setup to -0.663 ns. The buffer move is now
left out of the placement and global-route repair, which size and swap
only; buffers still come from repair_design for slew, capacitance and
fanout.

3 Placement p18 and clock tree c18
==================================

.. code-block:: text

   placed 99843 cells, 1.330 mm2, utilization 63.5%
   worst slack max -0.506
   timing func slow setup WNS -0.343 ns TNS -2.06 ns, hold WNS 0.048 ns TNS 0.00 ns
   timing func fast setup WNS 2.949 ns TNS 0.00 ns, hold WNS 0.040 ns TNS 0.00 ns

``make check-clock`` on c18 passed every rule: 8,288 clock pins on a
tree, insertion 2.737 ns at a sample pin register, skew 0.555 ns against
0.6 ns (from ``ext_ram[0]``'s clock pin at 2.182 ns), largest fanout 8,
436 trunk nets with twice width and spacing, and no register on a trunk
net. The skew margin is small: the read registers' own trees in the
sample channels are the late end.

4 Global route g18
==================

The first route reached 0 overflow after 8 of its 40 iterations (t15d:
98 after 8):

.. code-block:: text

   Total          2516670        844730           33.57%             0 /  0 /  0
   timing global route: setup WNS -0.800 ns TNS -44.67 ns, hold WNS -0.092 ns

The stage then stopped twice in repair_design with EST-0104
(inconsistent parasitics state), after antenna repair: once with a full
reroute between the two and once with the nets over the fanout limit
only by their diodes marked before the estimate. Trial t15 had stopped
the same way. No resizer command could follow repair_antennas in one session, so
the diodes now go in after repair, timing is read again after them, and
the ECO repairs what a diode's reroute detours. The stage ran to its
end:

.. code-block:: text

   timing global route after repair: setup WNS -0.815 ns TNS -9.58 ns, hold WNS 0.047 ns
   timing global route after antennas: setup WNS -0.815 ns TNS -9.58 ns, hold WNS 0.047 ns

The misses are the whitening determinant (``u_chest/u_whiten/det[52]``
to ``det[57]``, -0.76 to -0.81 ns): from ``product[1]`` through the
28-bit low half of the carry-select adder, about 40 gates of ripple
carry as ABC maps it, 7.7 ns of logic. Sizing can't recover that, so the
adder is split further in the RTL (*Bhaktapur-EQ change history*,
section 2.4). Detailed route r18 was started on g18 to judge the router
with the trunk rule off Metal2.

5 Detailed route r18
====================

With the trunk rule on Metal3 to Metal5 and the trunk buffers padded,
the main route of r18 ended clean after 8 of its 20 allowed passes, in
54 minutes at 10 threads (r14: 141 violations after 9 passes, 112 of
them beside trunk wires on Metal2):

=====  ==========  =======
Pass   Violations  Minutes
=====  ==========  =======
0      49,869      17.9
1      25,581      15.9
2      23,303      13.0
3      728         6.1
4      49          0.9
5      4           0.1
6      4           0.0
7      0           0.3
=====  ==========  =======

The route has 6.09 m of wire (Metal2 1.61 m, Metal3 2.27 m, Metal4
1.21 m, Metal5 0.99 m) and 714,913 vias. check_antennas then found 68
nets over the ratio. The first round's diodes and route went 2,415, 387,
266, 10 and 0 violations; the second round found 3 nets and its route
ended at 0 too, with no net left over the ratio.

The slow and fast extractions of the routed database (``flow/extract.tcl``,
the sign-off's 1.12 and 0.88 scaling) read, in mode func before any ECO:

.. code-block:: text

   timing route slow setup WNS -0.481 ns TNS -3.33 ns, hold WNS 0.140 ns TNS 0.00 ns
   timing route fast setup WNS 3.212 ns TNS 0.00 ns, hold WNS -0.004 ns TNS -0.01 ns
   slew misses 36 cap misses 3

against -3.342 ns and -206.59 ns in r14 at the same point. The setup
misses are 11 sample-macro data inputs (``sample_ram[6]`` ``A_DIN[9]``
worst, -0.48 ns, behind the capture write path) and the whitening
determinant (-0.21 ns, changed in the RTL since). The slew misses are
the loads of one net in ``u_trellis/u_forward`` (3.05 ns against 2.51 ns)
and inputs of ``param_ram``. Hold misses by 0.004 ns at two data inputs
of ``apriori_ram[1]``.

6 Sign-off of the routed database
=================================

The ECO stage was still being rewritten, so the routed database of r18
went through the final stage as it was (copied to ``9_eco.odb``), KLayout
streamed its GDS, and the whole sign-off ran on it by hand as run so18
(``signoff run signoff/bhaktapur_eq.toml -j 10``, sign-off 1.6d). The
final stage's own timing on its extraction:

.. code-block:: text

   timing route slow setup WNS -0.481 ns TNS -3.33 ns, hold WNS 0.140 ns TNS 0.00 ns
   timing route fast setup WNS 3.212 ns TNS 0.00 ns, hold WNS -0.004 ns TNS -0.01 ns

The sign-off's lines for the checks that did not pass outright:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.built: there is no file build/pnr/views/bhaktapur_eq.lef
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row bhaktapur_eq:antenna: remove the row
   OPEN  electrical   16 of 28 items passed
           fail slew/func/slow_1p08V_125C: 33 pins over; worst u_trellis/u_forward/_13712_/B 3.069 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst input43726/X 303.2 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 6 pins over; worst u_param_bank/param_ram/u_macro/A_DIN[1] 0.7961 ns (at most 0.476)
   OPEN  slack        55 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.4493 ns (at least 0), u_capture/cap_buffer[2]$_DFFE_PN0P_/Q to
                u_sample_bank/sample_ram[6].u_ram/u_macro/A_DIN[9]; 15 of 18325 endpoints miss, by 3.04 ns in all
           fail hold/func/fast_1p32V_m40C: -0.002124 ns (at least 0), u_extrinsic/word_data[15]$_DFF_P_/Q to
                u_extrinsic/apriori_ram[1].u_ram/u_macro/A_DIN[15]; 2 of 18301 endpoints miss
   OPEN  clocks       30 of 33 items passed
           fail slew/func/typ_1p20V_25C: 255.06 ps (at most 150), u_param_bank/param_ram/dout_q[33]$_DFF_P_/CLK; 4 of 8260 pins over
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row bhaktapur_eq:routing: remove the row
   FAIL  lvs          13 of 14 items passed
           fail pending/*: nothing fails under the pending row bhaktapur_eq:lvs: remove the row

Routing, antennas and LVS are clean, and their pending rows are removed.
The rebuilt check had no views to compare because ``make views`` was
not run on this layout. Bench (17 of 17), gate-level simulation (24 of
24), equivalence, the RTL comparison (7 of 7), crossings, coverage,
mutants, power, IR drop (VDD 2.08 mV, VSS 7.44 mV, 0.62%), grid,
macros, placement, SDC, constraints and exceptions pass. The kit's DRC deck found no fault (its
pending row is removed too); it does not check density. The verdict
line:

.. code-block:: text

   SIGNOFF FAIL bhaktapur_eq (not signed off): 22 passed; failed: routing, antenna, drc, lvs, rebuilt, record; open: slack, clocks, electrical; not applicable: frozen, levels, faults

routing, antenna, drc and lvs failed only on their pending rows, which
no longer apply. The record check compares with ``runs/signoff.csv``,
which still holds r14's figures, since so18 was not run with
``--record``: power 81.467 mW against 76.366 mW recorded, setup
-0.449 ns against -5.611 ns, and the new figure ``bench_front_cycles``.

Compared with r14, which had its ECO:

==============================  ===================  ===================
Class                           r14 (with ECO)       so18 (no ECO)
==============================  ===================  ===================
Setup, slow corner              -5.611 ns, 358       -0.449 ns, 15
Recovery                        -2.844 ns            met
Hold, fast corner               -0.245 ns            -0.002 ns, 2
Slew pins, slow corner          206                  33
Capacitance pins, slow corner   82                   3
Clock slew, typical corner      397 ps, 5 pins       255 ps, 4 pins
Antenna nets                    49                   0
Routing violations              65 (11 shorts)       0
DRC faults                      26                   0
LVS                             9 shorts             clean
==============================  ===================  ===================

The worst clock pin hangs on ``clknet_4_3__leaf_param_clk``, a buf_16 at
x 523 um, y 571 um, whose 5 loads spread over 200 x 446 um: the tree
stage gives the sample macros' pin registers trees of their own in their
channels, but leaves the parameter and forward pin registers to the tree
builder.

7 ECO trial e18
===============

The rewritten ECO stage (``flow/eco.tcl`` and ``flow/eco_check.tcl``)
was tried on a copy of r18's routed database and its extraction. It
first reports every class it must not worsen, in every mode at the slow
and fast corners:

.. code-block:: text

   eco before  setup WNS func slow (ns)         -0.481
   eco before  setup TNS func slow (ns)         -3.325
   eco before  hold WNS func fast (ns)          -0.004
   eco before  slew pins                        36
   eco before  capacitance pins                 3
   eco before  fanout nets                      2
   eco before  size-1 drivers on long nets      320
   eco before  clock pins over 150 ps typical   9
   eco before  antenna nets                     0
   eco before  router DRC                       0
   eco before  trunk nets intact                436
   eco: 1808 clock nets and the 1805 cells that drive them held
   eco: 320 size-1 drivers of long nets sized up
   eco setup_1: 704 nets to route again

Its incremental detailed route of the 704 changed nets went 7,805, 773,
609, 4 and 0 violations, and the stage then stopped on a fault in its
own script (``invalid command name "NULL"``) before its hold repair. A
second trial with that fault mended was running when this record was
written. The ECO has therefore not yet given an after figure, and the
sign-off of r18 (section 6) is of the routed database without it.

8 Runs s19 to g19: the whitening's carry-select sums
====================================================

The RTL of commit d3efb88 splits the whitening's determinant sum into six
carry-select segments and its other four sums into two halves each.
Synthesis s19 gave 77,443 cells (521 more than s17) and 1.012 mm2. On
the same flow as r18:

.. code-block:: text

   placed 99127 cells, 1.323 mm2, utilization 63.3%
   worst slack max -0.004
   timing func slow setup WNS -0.174 ns TNS -0.25 ns, hold WNS 0.096 ns TNS 0.00 ns
   timing func fast setup WNS 2.878 ns TNS 0.00 ns, hold WNS 0.040 ns TNS 0.00 ns
   Total          2516670        845834           33.61%             0 /  0 /  0
   timing global route: setup WNS -1.058 ns TNS -49.52 ns, hold WNS -0.091 ns

The determinant is off the list of misses from placement on. Global
route g19 routed clean in its first route, and then stopped at the
start of its setup repair, before any move:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (278, 147) usage=65532 limit=3400

A usage of 65,532 is a count of -4 in 16 bits, so the incremental
router's count on that edge went below zero after the slew repair and
its reroute. The same script ran through on g18. The cause was not
found in this session and g19 has no repaired database.

9 Other closure items
=====================

The sign-off command (version 1.6d) refuses a second run on an output
folder that another run is using::

   SIGNOFF ERROR: another run is using ...; give another --out

so two concurrent runs can't overwrite each other's results. The two
runs of r12 had used different folders, so a shared folder was not the
cause of the 593 registers that r12's RTL comparison reported; that
cause is still unexplained, and every concurrent run in the flow has an
``--out`` of its own.

The SRAM LEF files of the kit give antenna data for every signal pin:
gate area on the inputs, diffusion area on the outputs and the partial
metal area inside the macro. The flow's and the sign-off's antenna checks
therefore judge nets at the macro pins; the earlier note that the LEF had
none was wrong.
