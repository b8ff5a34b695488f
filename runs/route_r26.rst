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
05:08 UTC. The build machine was replaced in the second ECO round; the
run went on from that stage on the kept build folder, with the clock
route stage of commit 121eb7f (section 4) and the final stage and GDS at
10 threads in place of 14. Trial t26, the same flow on release 1.2's RTL, had reached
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
   ECO e26            6 hold endpoints mended, 11 weak drivers sized up,
                      17 pins over a limit mended, 67 nets routed again;
                      setup +0.128 ns, hold +0.025 ns, 1 slew pin
   ECO e26b           1 buffer at an SRAM input, 2 nets routed again;
                      setup +0.128 ns, hold +0.025 ns, 0 slew pins
   clock route        8 detoured clock nets, none routed again (section 4)
   final f26          setup +0.128 ns (slow), hold +0.025 ns (fast);
                      clock insertion 2.515 ns, skew 0.590 ns, whole tree
                      240.3 ps typical at 2 pins (section 5)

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

On the final database (section 5) the rule reads the same 318 nets and
1,107.3 um, and the worst driver stub is that of
``clknet_5_17_0_front_clk``, 50.0 uA against 240 uA (21%), since the
second ECO round and the clock route left that net's stubs as they were
and its extraction gives it more capacitance than the routed estimate.

The narrowing is the router's own: OpenROAD's detailed router tapers every
net with a non-default rule to the default width near its pins, and the
installed version (26Q2) has no command that keeps the rule's width
there (``set_routing_disable_auto_taper`` is not in it; the taper is a
setting fixed when the router is built). Making the stubs wide would need
a router with that command, or pin shapes and wires drawn by a script of
the project's own and proved by DRC; neither was tried in this run.

3 The ECO rounds
===============

The first ECO round (e26) mended 6 hold endpoints, 2 of them below 0,
sized up 11 weak drivers of long nets and mended 17 pins over an
electrical limit, and routed 67 nets again with two antenna passes. The
second (e26b) put one buffer at an SRAM input over its slew limit and
routed 2 nets again with no antenna pin left. Each round's own reading of
each corner's extraction, before and after:

.. code-block:: text

                                            e26 before  e26 after  e26b after
   eco setup WNS func slow (ns)              0.057      0.128      0.128
   eco hold WNS func fast (ns)              -0.024      0.025      0.025
   eco slew pins                                13          1          0
   eco capacitance pins                          4          0          0
   eco fanout nets                               2          2          2
   eco clock pins over 150 ps typical            2          2          2
   eco router DRC                                0          0          0
   eco trunk nets intact                       451        451        451

The two fanout nets are counted by the ECO and mended by neither round;
the sign-off's electrical check judges them (section 6).

4 Clock route
=============

The clock route stage of run r25 routed again every clock net whose
route is over 1.8 times its half-perimeter plus 20 um and over 300 um.
On r26's second ECO result that gave 8 nets, of which only the trunk net
``clknet_5_17_0_front_clk`` had a pin over 150 ps at the typical corner
(240.3 ps). Two attempts, neither kept:

.. code-block:: text

   all 8 nets routed again (32 min of detailed route at 14 threads)
   clock route: clknet_clkbuf_repeat_26   half-perimeter 515 um, route 1072 um before,  816 um after
   clock route: clknet_clkbuf_repeat_18   half-perimeter 419 um, route 1164 um before,  459 um after
   clock route: clknet_clkbuf_repeat_12   half-perimeter 503 um, route 1000 um before,  580 um after
   clock route: clknet_5_17_0_front_clk   half-perimeter 518 um, route 1621 um before,  788 um after
   clock route: clknet_2_3_0_param_clk    half-perimeter 291 um, route  690 um before, 1488 um after
   clock route: 1 routing violations      (short of clknet_clkbuf_repeat_26 to VSS on Metal4)
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_17_0_front_clk
   (the same for clknet_clkbuf_repeat_26 and clknet_5_12_0_clk_core_regs)

   clknet_5_17_0_front_clk alone, every other clock wire held
   clock route: clknet_5_17_0_front_clk   half-perimeter 518 um, route 1621 um before, 2041 um after
   clock route: 0 routing violations

The net's ``buf_16`` stands below the east end of ``param_ram`` (x 795
um) and drives three leaf buffers below the macro and two above it
(``clkbuf_leaf_4`` and ``clkbuf_leaf_35_front_clk``). The corridor at
that end also carries ``clknet_clkbuf_repeat_26`` and
``clknet_2_3_0_param_clk``, and with the trunk wires held as
obstructions the router found no short way through it. The stage of
commit 121eb7f therefore routes again only detoured nets with a pin over
the limit in the ECO's clock transition report, or whose register it
moves across a macro, and keeps ``clknet_5_17_0_front_clk``'s route by
name, with the reason in the script. In r26 it routed no net:

.. code-block:: text

   clock route: 8 of 1839 clock nets detoured
   clock route: clknet_5_17_0_front_clk   half-perimeter 518 um, route 1621 um, 2 pins over the limit, kept (keep_routes)
   clock route: 0 detoured nets with a pin over the limit or a moved register, routed again

(the seven other nets print "no pin over the limit, kept").

5 Final database and its clock tree
===================================

The final stage gives setup +0.128 ns at the slow corner and hold
+0.025 ns at the fast corner on its extraction. ``make
check-clock-final``:

.. code-block:: text

   PASS clock_pins: 8177 of 8177 flop and SRAM clock pins on a tree, 236 spare flops tied off
   PASS clock_reach: 7657 sinks timed, 0 without a clk_core arrival
   clk_core register  7627 pins, arrival 1.925 to 2.515 ns
   clk_core sram        30 pins, arrival 1.999 to 2.483 ns
   PASS insertion: 2.515 ns at u_sample_bank/sample_ram\[1\].u_ram/dout_q\[7\]$_DFF_P_/CLK (limit 3.0 ns)
   PASS skew: 0.590 ns, u_control/u_regs/dec_timeout\[4\]$_DFFE_PN0P_/CLK at 1.925 ns to u_sample_bank/sample_ram\[1\].u_ram/dout_q\[7\]$_DFF_P_/CLK at 2.515 ns (limit 0.6 ns)
   clock tree slow  11853 pins, worst 313.7 ps at clkbuf_leaf_4/A (clknet_5_17_0_front_clk), 16 over 150 ps
   clock tree fast  11853 pins, worst 184.7 ps at clkbuf_leaf_4/A (clknet_5_17_0_front_clk), 2 over 150 ps
   clock tree typ   11853 pins, worst 240.3 ps at clkbuf_leaf_4/A (clknet_5_17_0_front_clk), 2 over 150 ps
   FAIL tree_transition: 240.3 ps typical worst over 11853 clock tree pins, extracted, build/pnr/9_final (limit 150 ps)
   PASS fanout: 1839 clock nets, largest fanout 8 (limit 8)
   PASS trunk_rule: 451 trunk nets, 0 without twice width and spacing
   FAIL trunk_wires: 451 of 451 trunk nets routed, 318 with single-width wire; single width by layer: Metal1 0.0 um, Metal2 1107.3 um, Metal3 0.0 um, Metal4 0.0 um, Metal5 0.0 um; worst driver stub: clknet_5_17_0_front_clk on Metal2, 0.200 um wide, 50.0 uA against 240.0 uA (21%)
   PASS leaf_only: 0 register or macro clock pins on trunk nets

The skew is within the specification's 0.6 ns by 10 ps (release 1.2:
0.642 ns). The tree of r26 has 28 repeaters against r25's 45, and its
earliest sink is a register clock pin at 1.925 ns where r25's was an
SRAM clock pin at 1.819 ns; which change of the tree gave the 52 ps was
not studied.
The whole-tree transition misses 150 ps at the two far leaf buffers of
``clknet_5_17_0_front_clk`` (section 4); every register and SRAM clock
pin is within it. Both misses stand in ``signoff/pending``.

6 Sign-off so26
===============

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of
commit 094bf0d beside the project, on r26's build folder, redid no
layout stage (it wrote the views again, equal to the committed ones) and
gave:

.. code-block:: text

   figures: bench_front_cycles=8371 bench_pass_cycles=9067 synth_cells=83884 die_area_um2=3.9514e+06 core_area_um2=3.8605e+06 cell_area_um2=1.4283e+06 wire_length_um=6.0401e+06 power_mw=80.57 period_ns=8.333 setup_slack_ns=0.13564 hold_slack_ns=0.01283 timed_endpoints=58092 exceptions=39 excepted_endpoints=3582 max_delays_ns=14
   SIGNOFF PASS bhaktapur_eq: 30 passed; not applicable: frozen, levels, faults, record

Its DRC passed 3 of 3 items with no marker (5,522 s; density not
checked, the SRAMs as the kit's black boxes), LVS 13 of 13, the RTL
comparison 7 of 7 with 2 of 27,871 compare points
(``u_chest.u_whiten.training_q[15]`` and ``u_control.abort_tag[0][0]``)
matched in 20,000 random cycles and the rest proved, mutants 29 of 30
and 20 of 20 (the survivor holds the BIST clock gate open), the
gate-level bench 24 of 24, and the static IR drop 1.84 mV on ``VDD`` and
1.89 mV on ``VSS``. Hold is +0.013 ns at the fast corner, within the
block's own margin of 10 ps, against the flow's +0.025 ns on its own
extraction.

The project's own checks that ``make signoff`` runs after the sign-off:

.. code-block:: text

   check_floorplan: all rules passed   (spares: 118 of 118 groups, 2360 cells, 2.28% of 103589 placed cells;
                                         scan_balance: lengths 1018/1018/1019/1018/1018/1019/1018/1019, spread 0.1%)
   check_floorplan rejected the bad floorplan on every rule
   check_clock: 2 rules failed          (tree_transition, trunk_wires: section 5)
   PASS interface: outline, ports and pins equal the released abstract
   check_interface rejected the moved pin and the unparsed abstract
   fourstate: FAIL FOURSTATE PASS 8482 samples, 7 reads, 9488.3 ns
   scan: PASS chains 8 lengths 1018 1018 1019 1018 1018 1019 1018 1019, 8147 flops, 2 lockup latches, 236 spare flops off the chains
   PASS em: worst 17.4% of the LEF limit on Metal1
   PASS feed: 489 rail runs, 0 explained stretches beyond the pitch
   picture runs/ir_map.png: worst drop VDD 1.84 mV, VSS 1.89 mV
   PASS views: LEF, 3 Liberty, 2 netlists and 3 SDC agree on every port, direction and width
   check_views passed the small block's views and rejected every fault
   signoff: failed: check-clock-final fourstate

The bad-input cases of the clock check, the scan simulation and the EM
check passed as well (each fails its bad input). ``make fourstate``
fails on three assertions of ``eq_control.sv`` (lines 670 to 672, no two
timeslots granted one unit), added with the transfer-order fix: the
simulator reports them at 4.167 ns, the first ``clk_core`` edge, while
``rst_core_n`` is held low and the inputs are unknown, so the grants are
unknown. The bench's own verdict line is ``FOURSTATE PASS``, but the
check counts the three errors and fails. The assertions are simulation
checks and not in the netlist; guarding them by the reset changes the
RTL and waits for the next layout. The item stands in
``signoff/pending``.
7 What was not run
==================

``make bist-final`` was started on r26's final netlist after the
sign-off's DRC began and stopped unfinished, 45 minutes in, when these
records were written; release 1.3 has no BIST simulation with extracted
delays. The release run (``signoff run --release``) was not made. The
power share of the spare cells, repeaters and hold cells (``make
power-share``) was not read on r26.
