.. ===========================================================================
.. route_r20.rst : closing layout of the carry-select netlist, runs p20 on
.. ===========================================================================

=====================================================
Runs p20 on: closing layout of the carry-select RTL
=====================================================

1 Netlist and runs
==================

Runs p20 on lay out the RTL of commit d3efb88 (the whitening's
carry-select sums, synthesis s19: 77,443 cells, 1.012 mm2) from an empty
build folder, with the flow of the commits named in each section. The
placement is that of p19 (99,127 cells, 63.3%, worst slack -0.004 ns),
since no placement input changed.

2 Global route: one incremental session (trial g19b)
====================================================

Global route g19 had stopped at the start of its setup repair, before
any move, with an edge usage of -4 (GRT-0228). Its script repaired
slew and capacitance in one incremental session and setup and hold in a
second, after the first had ended and the parasitics had been estimated
again. The fault was only seen in that second session. The cause inside
the router was not found; the underflow has been reported against the
tool's incremental mode before, and the stock flow repairs in a single
session.

Commit 0d06dde puts every repair of the stage in one session (slew and
capacitance, setup, hold, then one legalization and one incremental
route). Trial g19b ran that script on c19's database and went through:

.. code-block:: text

   timing global route: setup WNS -1.058 ns TNS -49.52 ns, hold WNS -0.091 ns
   timing global route after repair: setup WNS -0.415 ns TNS -1.72 ns, hold WNS -0.008 ns
   timing global route after antennas: setup WNS -0.414 ns TNS -5.59 ns, hold WNS -0.009 ns

Its worst endpoints were an extrinsic read register
(``u_extrinsic/ext_dout_q[1][18]``, -0.41 ns) and the whitening's energy
registers (``e0_q``, ``e1_q``, -0.30 to -0.32 ns), and the only hold miss
was ``apriori_ram[0]`` ``A_DIN[12]`` at -0.01 ns. g18 had read -0.815 ns
after repair on the netlist before the carry-select sums.

3 Clock tree c20: read registers of the parameter and forward RAMs
==================================================================

In the sign-off of r18, four clock pins of the parameter RAM's read
registers saw 255 ps of slew at the typical corner (limit 150 ps). The
tree builder had put them on a leaf whose loads spread over 200 x 446 um.
The clock-tree stage gave only the sample RAMs' read registers a tree of
their own along their pin edge. Commit 0d06dde does the same for the
forward RAMs (64 registers each) and the parameter RAM (64), with a
warning for any read register on another clock than its macro (none).

The first tree c20 then failed the clock check:

.. code-block:: text

   FAIL insertion: 3.382 ns at u_param_bank/param_ram/dout_q[7]$_DFF_P_/CLK (limit 3.0 ns)
   FAIL skew: 1.314 ns, u_extrinsic/ext_ram[0].u_ram/u_macro/A_CLK at 2.069 ns to u_param_bank/param_ram/dout_q[7]$_DFF_P_/CLK at 3.382 ns (limit 0.6 ns)

The parameter RAM is clocked behind a clock gate (``u_param_gate``,
``sg13g2_slgcp_1``, the only size), and its tree's root was hung on the
gate's output. With 8 leaves and the macro's own clock buffer the root
had 9 loads, so the stage split it, and the copy was placed at the
centre of its leaves, 600 um from the gate. The gate then drove 0.19 pF
with 1.18 ns of slew. A root behind a clock gate now stands at the gate,
and so do its copies.

The second tree met the insertion limit (2.819 ns) and missed the skew
limit by 0.151 ns. The tree builder had delayed the gate's input by two
buffers (0.23 ns) to match the shallow tree it had built behind the
gate, and the read-register tree adds two levels there. The delay
buffers that feed only such a gate are now removed (commit a13545a),
which gives:

.. code-block:: text

   clock gates: 2 delay buffers removed ahead of gated read trees
   timing func slow setup WNS -0.179 ns TNS -0.71 ns, hold WNS 0.093 ns TNS 0.00 ns
   timing func fast setup WNS 2.947 ns TNS 0.00 ns, hold WNS 0.039 ns TNS 0.00 ns
   PASS insertion: 2.628 ns at u_param_bank/param_ram/dout_q[7]$_DFF_P_/CLK (limit 3.0 ns)
   PASS skew: 0.559 ns, u_extrinsic/ext_ram[0].u_ram/u_macro/A_CLK at 2.069 ns to u_param_bank/param_ram/dout_q[7]$_DFF_P_/CLK at 2.628 ns (limit 0.6 ns)
   PASS trunk_rule: 421 trunk nets, 0 without twice width and spacing

The register arrivals of the three trees are listed below (slow corner,
placement parasitics, ``clk_core`` pins).

.. code-block:: text

   tree                      earliest   latest    skew
   c18                       n/r        2.737     0.555
   c20, first                2.069      3.382     1.314
   c20, second               2.069      2.819     0.751
   c20                       2.069      2.628     0.559

The skew is measured from the two extrinsic SRAMs whose clock buffers
hang one level up the register tree, so it has 41 ps of margin.

4 Global route g20
==================

Global route g20 ran the one-session script on c20's tree with no
overflow left after its extra iterations. Repair took setup from -0.812
to -0.459 ns and hold from -0.012 to +0.043 ns:

.. code-block:: text

   timing global route: setup WNS -0.812 ns TNS -34.83 ns, hold WNS -0.012 ns
   timing global route after repair: setup WNS -0.459 ns TNS -2.06 ns, hold WNS 0.042 ns
   timing global route after antennas: setup WNS -0.459 ns TNS -2.09 ns, hold WNS 0.043 ns

The worst endpoints are the read paths of the extrinsic RAMs, whose
512x32 macros have read registers that the placer places, not fixed
along the pin edge, and one data input of ``sample_ram[6]``.

.. code-block:: text

   u_extrinsic/ext_dout_q[1][18]$_DFF_P_/D                -0.46
   u_extrinsic/ext_ram[1].u_ram/dout_q[18]$_DFF_P_/D     -0.34
   u_sample_bank/sample_ram[6].u_ram/u_macro/A_DIN[3]     -0.11
   u_control/u_regs/erasures[2]$_DFF_PN0_/D               -0.10

Detailed route r20 was started on g20 and stopped in its second pass,
since the tree below was better.

5 Clock tree c21 and global route g21: SRAM clocks near their branch
====================================================================

On c20 the read path of ``ext_ram[1]`` was the worst at global route.
Its macro was clocked at 2.586 ns and its read registers at 2.098 ns:

.. code-block:: text

   clkbuf_6_59__f_clk_core_regs/X (sg13g2_buf_16)   0.286 pF   2.057
   clkbuf_sram_8/X (sg13g2_buf_8)                   0.010 pF   2.585
   u_extrinsic/ext_ram[1].u_ram/u_macro/A_CLK                  2.586

The stage had hung the macro's clock buffer on the input net of the leaf
nearest its pins, but that net's driver stood 1 mm away, and its wire
took 0.4 ns. A macro without read registers now takes the branch with
room whose driver is nearest its clock pins (commit 4060eff). Tree c21
is that stage on p20's placement:

.. code-block:: text

   timing func slow setup WNS -0.138 ns TNS -0.76 ns, hold WNS 0.053 ns TNS 0.00 ns
   clk_core register  7738 pins, arrival 2.153 to 2.628 ns
   clk_core sram        30 pins, arrival 2.182 to 2.583 ns
   PASS insertion: 2.628 ns at u_param_bank/param_ram/dout_q[7]$_DFF_P_/CLK (limit 3.0 ns)
   PASS skew: 0.475 ns, u_capture/cap_data[3]$_DFF_P_/CLK at 2.153 ns to u_param_bank/param_ram/dout_q[7]$_DFF_P_/CLK at 2.628 ns (limit 0.6 ns)

The extrinsic and a-priori macros are now clocked at 2.18 to 2.31 ns,
the forward macros at 2.36 and 2.43 ns, and the sample and parameter
macros at 2.48 to 2.58 ns. Global route g21 on that tree gave:

.. code-block:: text

   timing global route: setup WNS -0.451 ns TNS -38.98 ns, hold WNS -0.052 ns
   timing global route after repair: setup WNS -0.302 ns TNS -1.32 ns, hold WNS 0.050 ns
   timing global route after antennas: setup WNS -0.302 ns TNS -1.32 ns, hold WNS 0.052 ns

The table compares the two global routes (slow corner for setup, fast
for hold, after antenna repair).

.. code-block:: text

   run   first route    after repair   TNS      hold     worst endpoint
   g20   -0.812         -0.459         -2.09    +0.043   ext_dout_q[1][18]
   g21   -0.451         -0.302         -1.32    +0.052   u_rotate/u_cos_q[16]

The extrinsic reads are off the list. The worst endpoints left are one
register of the whitening's rotation (-0.30 ns) and the erasure counter
of the register file (-0.10 ns).

6 Detailed route r21
====================

Detailed route r21 (``make route``, 11 threads) started from g21 at
21:08 and ended at 21:56 with no violation and no antenna net. The
router's count after each pass is listed below.

.. code-block:: text

   main route        50,332  25,892  23,246  1,018  82  5  5  0
   antenna round 1   76 nets marked, then 2,403  253  178  0
   antenna round 2   2 nets marked, then 31  3  2  0
   Found 0 net violations.
   Total wire length = 6082752 um.
   Total number of vias = 715323.

Run r18 had followed the same course (49,869 to 0 in 8 passes, 54
minutes at 10 threads).

7 Extraction of r21 and the ECO
===============================

The ECO stage's report before repair, on the extraction of r21's routed
database in every mode, gave:

.. code-block:: text

   eco before  setup WNS func slow (ns)         0.091
   eco before  setup WNS shift slow (ns)        2.645
   eco before  setup WNS bist slow (ns)         0.091
   eco before  hold WNS func fast (ns)          -0.015
   eco before  hold TNS func fast (ns)          -0.028
   eco before  slew pins                        37
   eco before  capacitance pins                 9
   eco before  fanout nets                      2
   eco before  size-1 drivers on long nets      302
   eco before  clock pins over 150 ps typical   10
   eco before  antenna nets                     0
   eco before  router DRC                       0
   eco before  trunk nets intact                421

Setup is met in every mode on extracted parasitics before any repair.
The ten clock pins over 150 ps are buffer inputs, not register or SRAM
clock pins. A session on the same extraction at the typical corner read
them as the parameter clock gate's output net (228 ps on the three
buffers it drives, since ``sg13g2_slgcp_1`` is the only size), the four
leaves driven by the split copy beside the gate (186 to 192 ps), and the
clock port's net (189 ps at ``clkbuf_0_clk_core``, 172 ps at
``delaybuf_11_clk_core``). No register or SRAM clock pin was above
150 ps.

8 ECO on r21: tool assertion
============================

The ECO stage stopped twice on r21's routed database, each time on an
assertion inside OpenSTA's timing graph, at 9 and 10 threads:

.. code-block:: text

   eco round_1: 7 size-1 drivers of long nets within 1 ns of a setup miss sized up
   [INFO RSZ-0098] No setup violations found
   eco: 0 new buffers stacked behind another taken out
   ... Assertion '__n < this->size()' failed.   (sta::TableBlock<sta::Edge>)

The first stop came in the path search for hold misses after
``repair_design`` had put in 3 buffers and resized 2 cells (42 slew and
40 capacitance violations, 80 nets). Commit 9585aec reads the hold
misses and the weak drivers before any edit of the round. The second
run then stopped in that first search, on the unedited graph, with the
same assertion on the vertex table (``sta::TableBlock<sta::Vertex>``),
right after the clock nets and their drivers were held. The same script
had run to its end on r18's database at 4 threads (``eco_r18.rst``).
The cause was not found at first. A third trial at 4 threads
(e21) was started on a copy of the routed database, and its outcome is
in section 9.

Since setup is met on r21's extraction before any repair, the sign-off
run of r21 (so21) was made on the routed database taken through the
final stage without the ECO, as for so18. The ECO's classes, hold at
the fast corner and the slew and capacitance pins, stay open there.

9 ECO trial e21 and the search that stops
=========================================

Trial e21 ran the stage of commit 9585aec on a copy of r21's routed
database at 4 threads, and stopped at the same point as the second run,
so the thread count is not the cause. Two read-only sessions on the
same database then repeated the stage's first steps with a path search
for hold misses after each:

.. code-block:: text

   session                                     hold misses found
   read, every mode and corner                 6 (2 endpoints in 3 modes)
   after the clock nets are held               6
   after the parasitics source is switched     6

The misses are ``ext_ram[1]`` ``A_ADDR[4]`` (-0.015 ns) and
``apriori_ram[1]`` ``A_DIN[16]`` (-0.014 ns) in every mode. Between the
last of these steps and the search that stops, the stage only sets the
routing layers and removes the filler cells, and reads the cells' and
nets' states.

10 ECO trial e21b: the stage runs to its end on r21
===================================================

The three stops share one pattern. In each, the stage walked the hold
paths that a search had returned and, for each of them, asked the timer
for the endpoint's setup slack. In the sessions of section 9 the same
queries were made one after the other and passed. Commit c6ddd47 takes
the endpoints' names from every path before any other timing query.
Trial e21b ran that stage on a copy of r21's routed database at 8
threads (00:11 to 00:47 UTC) and ended with the round kept:

.. code-block:: text

   eco round_1: 7 size-1 drivers of long nets within 1 ns of a setup miss sized up
   eco round_1: 2 hold endpoints mended with sg13g2_dlygate4sd3_1
   eco round_1: 30 nets to route again
   eco round_1 antenna pass 1: 2 pins over the ratio
   eco: round_1 kept
   eco: no class worse, 9_eco.odb written

Its report before and after, on the extraction of each state, is
summarized below (bist gives the func figures).

.. code-block:: text

   class                                before     after
   setup WNS func slow (ns)              0.091      0.144
   setup WNS shift slow (ns)             2.645      2.644
   hold WNS func fast (ns)              -0.015      0.005
   hold WNS shift fast (ns)             -0.015      0.005
   slew pins                                37         36
   capacitance pins                          9          7
   fanout nets                               2          2
   clock pins over 150 ps typical           10         10
   antenna nets, router DRC                  0          0
   trunk nets intact                       421        421

Hold is mended. The electrical class is not: ``repair_design`` found 42
slew and 40 capacitance violations on the resizer's own estimates and
repaired 80 nets, but the extraction still shows 36 slew and 7
capacitance pins, among them the trellis net of the sign-off's slew
list. The resizer times changed nets on Steiner estimates, and the nets
that extraction shows over the limit are not over it there. Repairing
them needs the extracted figures at the resizer (for example a margin
taken from the extraction, or buffers put in by the stage itself on the
listed nets), which is left open.

The final stage and the sign-off's slack and electrical checks
(``signoff run --only slack,electrical``, its own output folder) were
then run on e21b's database. No whole sign-off has run on it.

.. code-block:: text

   timing route slow setup WNS 0.144 ns TNS 0.00 ns, hold WNS 0.122 ns TNS 0.00 ns
   timing route fast setup WNS 3.333 ns TNS 0.00 ns, hold WNS 0.005 ns TNS 0.00 ns
   setup/func/slow_1p08V_125C 0.15436 ns (at least 0)
   hold/func/fast_1p32V_m40C 0.004353 ns (at least 0)
   slew/func/slow_1p08V_125C 29 pins over; worst u_trellis/u_forward/_13348_/B 2.662 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C 7 pins over; worst u_sample_bank/place41629/X 328.4 fF (at most 300)
   SIGNOFF FAIL bhaktapur_eq (not signed off): 0 passed; failed: slack; open: electrical

Every setup and hold item of the slack check passes in every mode and
corner. The check fails only on its pending row, which matched no
failing item. The electrical class stays open with 29 slew and 7
capacitance pins at the slow corner and the ``param_ram`` input slews
at the typical and fast corners.
