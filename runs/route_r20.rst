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
