.. ===========================================================================
.. route_r25.rst : release 1.2, the base-layer revision
.. ===========================================================================

=========================================================
Run r25: release 1.2, spares, LLR read register and grid
=========================================================

1 The run
=========

Run r25 is ``make gds THREADS=11`` from an empty build folder, on the
RTL of commit c629ea3 (the LLR read register) and the flow of commits
d0ecc74 to 85a8f81, started at 11:48 UTC. Its first clock tree put one
repeater on each clock net over 700 um. The placement estimate of that
tree still read 368.5 ps at the typical corner at ``clkbuf_read_7/A``,
on a repeater's own net of 942 um, and 35 pins over 150 ps, so the run
was stopped in detailed routing (r25a) at 13:11 and restarted from the
clock tree with the repeaters by load group of commit 138a19d (trial
ck2 on a copy of r25's placement at 4 threads, then r25 itself at 11
threads, the same figures). The stages up to placement were not redone.

.. code-block:: text

   stage              figure
   synthesis s25      77,057 cells, 8,130 flip-flops (make synth)
   floorplan          die 2,434.56 x 1,623.04 um, utilization 56.6%
   grid               9 rail stacks end in an SRAM grid's Metal5 strap
                      (bridges), 3 of them joined to it on Metal5;
                      make feed: 489 runs of rail, farthest end 34.66 um
                      from a stack, widest gap 37.80 um, none explained
   spares             118 groups of 20 cells, 2,360 cells, 2.43% of
                      97,248 placed cells
   placement          99,443 cells, 2,360 of them spare, 63.4%
   clock tree r25a    16 repeaters, setup -0.244 ns, hold +0.038 ns
                      (func, placement estimate); whole tree 368.5 ps
                      typical, 35 pins over 150 ps; skew 0.663 ns
   clock tree r25     3 port buffers, 45 repeaters, setup -0.127 ns,
                      hold +0.038 ns; whole tree 171.9 ps typical,
                      4 pins over 150 ps; skew 0.628 ns (estimate)
   global route r25   overflow 0; setup -0.488 ns before repair,
                      -0.422 ns (TNS -6.40 ns) after, hold +0.035 ns
   detailed route     0 violations in the 8th pass (51,997, 27,311,
                      24,228, 1,210, 53, 22, 4, 0), antenna rounds to 0
                      (2,204, 336, 180, 7, 0 and one more)
   extraction         setup -0.119 ns (func and bist, slow), hold
                      -0.001 ns (fast), 31 slew pins, 4 clock pins over
                      150 ps typical, 2 antenna nets
   ECO e25            5 weak drivers and 1 driver sized up, 14 buffers at
                      SRAM inputs, 4 hold endpoints mended (1 below 0, 3
                      within the 20 ps target), 67 nets routed again with
                      two antenna passes (8 and 1 pins); setup +0.085 ns,
                      hold +0.024 ns, slew pins 0 after e25b
   ECO e25b           1 buffer at an SRAM input, 4 nets routed again; no
                      class worse
   clock route        6 detoured clock nets, 1 register moved to another
                      leaf; 7 nets routed again, 0 violations
   final              setup +0.085 ns (slow), hold +0.012 ns (fast),
                      102,546 placed cells (2,360 spare), 8,366 flip-flops
                      (236 spare), 678 antenna diodes

The two ECO runs keep 14 buffers in front of SRAM inputs over their slew
limit on the extraction, and the hold target of 20 ps mends 3 endpoints
that met hold by less than it; their delay cells are the margin's whole
cost in cells. ``make power-share`` on the final database gives the
added cells' power at the typical corner, at the timing tool's default
data activity (one toggle in ten cycles), not the workload's:

.. code-block:: text

   power total at this activity 176.152 mW (internal 146.277, switching 29.808, leakage 0.0658)
   power spares         2360 cells, leakage 0.0008 mW (tied: no switching)
   power clock_roots      48 cells, 1.323 mW (0.75% of that), leakage 0.0002 mW
   power hold_cells       50 cells, 0.025 mW (0.01% of that), leakage 0.0001 mW

The hold cells counted there are every cell that the hold repairs of the
clock tree, global route and ECO stages inserted (names ``hold*`` and
``eco_hold*``), of which the ECO's margin added 3.

2 Clock route
=============

The extraction of the routed database showed 349.5 ps of transition at
the typical corner at ``u_trellis/rotate_sum[9]``'s clock pin, on the
leaf net ``clknet_leaf_32``: a ``buf_4`` above ``param_ram`` and two
registers, one above the macro and one below, routed round it over
1,301 um. Five trunk nets of the repeaters were routed over 1.8 times
their half-perimeter. The ECO holds every clock wire, so the clock route
stage (``flow/clock_route.tcl``) follows it. Trial cr, on a copy of the
routed database at 4 threads, routed the six nets again without the
register move and left ``clknet_leaf_32`` at 1,238 um; the stage in r25
moves the register to the nearest ``trellis_clk`` leaf below the macro.

.. code-block:: text

   clock route: 6 of 1842 clock nets detoured
   clock route: u_trellis/rotate_sum\[9\]$_DFFE_PP_ moves from clknet_leaf_32 to clknet_leaf_36_trellis_clk, 108 um from its buffer
   clock route: clknet_clkbuf_repeat_25    half-perimeter 675 um, route 1362 um before,  743 um after
   clock route: clknet_leaf_32             half-perimeter 120 um, route 1301 um before,   32 um after
   clock route: clknet_clkbuf_repeat_43    half-perimeter 388 um, route 1159 um before,  448 um after
   clock route: clknet_clkbuf_repeat_41    half-perimeter 263 um, route  862 um before,  865 um after
   clock route: clknet_clkbuf_repeat_22    half-perimeter 616 um, route 1279 um before,  690 um after
   clock route: clknet_clkbuf_repeat_16    half-perimeter 478 um, route 1000 um before,  919 um after
   clock route: clknet_leaf_36_trellis_clk route 27 um before, 130 um after
   clock route: 0 routing violations

(The stage prints a half-perimeter of 0 for the leaf that takes the
moved register, whose route before is its own.)

3 Clock tree on the final extraction
====================================

``check_clock`` on the final database with its extraction
(``make check-clock-final``):

.. code-block:: text

   PASS clock_pins: 8160 of 8160 flop and SRAM clock pins on a tree, 236 spare flops tied off
   PASS clock_reach: 7640 sinks timed, 0 without a clk_core arrival
   clk_core register  7610 pins, arrival 1.842 to 2.461 ns
   clk_core sram        30 pins, arrival 1.819 to 2.425 ns
   PASS insertion: 2.461 ns at u_param_bank/param_ram/dout_q\[8\]$_DFF_P_/CLK (limit 3.0 ns)
   FAIL skew: 0.642 ns, u_extrinsic/apriori_ram\[0\].u_ram/u_macro/A_CLK at 1.819 ns to u_param_bank/param_ram/dout_q\[8\]$_DFF_P_/CLK at 2.461 ns (limit 0.6 ns)
   clock tree slow  11840 pins, worst 195.5 ps at clkbuf_read_12/A (clknet_clkbuf_repeat_16), 8 over 150 ps
   clock tree fast  11840 pins, worst 120.8 ps at clkbuf_read_12/A (clknet_clkbuf_repeat_16), 0 over 150 ps
   clock tree typ   11840 pins, worst 152.9 ps at clkbuf_read_12/A (clknet_clkbuf_repeat_16), 1 over 150 ps
   FAIL tree_transition: 152.9 ps typical worst over 11840 clock tree pins, extracted, build/pnr/9_final (limit 150 ps)
   PASS fanout: 1842 clock nets, largest fanout 8 (limit 8)
   PASS trunk_rule: 469 trunk nets, 0 without twice width and spacing
   PASS leaf_only: 0 register or macro clock pins on trunk nets

Two rules fail. The whole tree is within 150 ps at the typical corner
but for one pin, the input of the parameter bank's read root
``clkbuf_read_12`` at 152.9 ps, on the repeater net
``clknet_clkbuf_repeat_16`` that is routed 919 um for a half-perimeter
of 478 um round ``param_ram``. The skew is 0.642 ns: the repeaters were
added after the builder balanced the tree, and the latest sinks are
behind them (the parameter bank's read registers behind
``clkbuf_repeat_16``, the sample read registers of ``sample_ram[1]``
behind ``clkbuf_repeat_14`` and ``clkbuf_repeat_41``, whose net is
routed 865 um for a half-perimeter of 263 um), while
``apriori_ram[0]``'s clock pins arrive first at 1.819 ns. This was
read as the reason, not tested by a tree built the other way. On the routed database before the clock route the
same check read 349.5 ps and 0.722 ns. Both need the clock tree built
again with the repeaters inside the balancing, a base-layer change.

4 Sign-off so25
===============

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean clone of
commit bb9267a beside the project, on r25's build folder, redid no stage
and gave:

.. code-block:: text

   figures: bench_front_cycles=8371 bench_pass_cycles=9067 synth_cells=82950 die_area_um2=3.9514e+06 core_area_um2=3.8605e+06 cell_area_um2=1.4216e+06 wire_length_um=6.0455e+06 power_mw=80.444 period_ns=8.333 setup_slack_ns=0.096119 hold_slack_ns=0.018944 timed_endpoints=57980 exceptions=39 excepted_endpoints=3574 max_delays_ns=14
   SIGNOFF PASS bhaktapur_eq: 30 passed; not applicable: frozen, levels, faults, record

Its DRC ran 862 KLayout rules with no marker (4,285 s), LVS passed 13 of
13 items, mutants were caught 29 of 30 and 20 of 20, and coverage is
99.7% of lines and 99.0% of branches. A first start of the same run from
a clone outside the project's folder found no lock to compare and was
stopped. ``make em`` and ``make maps`` on its current files give the
worst EM element at 14.2% of the LEF limit and the rail feed of 489 of
489 runs with none explained; the sign-off's IR check gives 1.91 mV on
``VDD`` and 1.81 mV on ``VSS``. Per instance, the sign-off's power at
the workload (80.44 mW) gives the 2,360 spare cells 0.4 uW, the 48 port
buffers and repeaters 1.24 mW and the 50 hold cells 0.6 uW.

The project's own checks that ``make signoff`` runs after the sign-off
all passed on the final layout except ``check-clock-final`` (section 3),
and the target ended with ``signoff: failed: check-clock-final``: the
floorplan check and its bad case, the clock check's bad case, the
interface check (outline, 251 ports and every pin shape equal to release
1.1's abstract) and its moved-pin and unreadable-abstract cases, the
four-state reset check and its self-test, the scan shift simulation of
all eight chains of the final netlist (1,016 and 1,017 flops, 236 spare
flops off the chains) and its self-test, ``make em-bad``, ``make em``,
``make maps``, ``make check-views`` and ``make check-views-bad``.
