.. ===========================================================================
.. route_r27.rst : release 1.4, zero-timeout deadline and the rebuilt tree
.. ===========================================================================

====================================================
Run r27: release 1.4, deadline fix and rebuilt tree
====================================================

1 The run
=========

Run r27 is ``make gds THREADS=10`` from an empty build folder, in a clone
of commit 6ef2667: the RTL of commit 740c1c5 (change history 2.9) and the
clock tree stage of commits 793e5de and 6ef2667. Synthesis and placement
were made with ``make place`` at commit 740c1c5, whose flow up to
placement is the same. It started at 18:07 UTC.

.. code-block:: text

   stage              figure
   synthesis s27      77,598 cells, 8,147 flip-flops (make synth)
   spares             118 groups of 20 cells, 2,360 cells, 2.35% of
                      100,228 placed cells
   placement          102,446 cells, 2,360 of them spare, 64.2%;
                      worst slack +0.033 ns (func, slow)
   clock tree         3 port buffers, 25 repeaters, 60 leaves for branch
                      registers, 8 buffers copied and 1 moved for loads
                      behind a macro, 460 trunk nets with the rule;
                      setup -0.075 ns, hold +0.039 ns; insertion
                      2.473 ns, skew 0.516 ns (placement estimate)
   global route       overflow 0; setup -0.555 ns before repair,
                      +0.033 ns after, -0.200 ns (TNS -0.27 ns) after
                      the antenna diodes, hold +0.001 ns
   detailed route     0 violations in the 12th pass (50,783, 27,128,
                      24,524, 995, 50, 3, 2, 2, 1, 1, 1, 0) in 2 h 06 min,
                      antenna rounds of 77 and 3 nets (106 and 7 diodes)
                      to 0; 9_route written at 22:40 UTC

2 Clock tree
============

Run r26's transition miss was one trunk net, ``clknet_5_17_0_front_clk``,
whose ``buf_16`` below the east end of ``param_ram`` drove two leaf
buffers above it. The router took it 1,621 um for a half-perimeter of
518 um. Five of the eight nets that the router detoured in r26 were of
the same kind: the repeaters of ``param_ram``'s read tree stood below
``sample_ram[3]`` with their leaves above ``param_ram``, and repeaters
beside ``ext_ram[1]`` drove leaves across it.

The tree stage now finds every load that lies behind a macro as seen from
its driver (datasheet section 10.6.1) and builds the loads of each far
side on a copy of the driver placed among them, fed from the driver's
input. The copy's input net is checked in turn. Trunk repeaters stand on
an L from driver to loads that crosses no macro where one exists. A
script on the tree database counts, for every clock net, the loads that
are behind a macro by the same rule. The trial ran the stage of commit
793e5de on r26's placement at 4 threads:

.. code-block:: text

                                     r26 tree      trial on r26's placement
   loads behind a macro              25            0
   clock nets over 500 um            29            32

On r27's placement the first tree with these two rules left no load
behind a macro, but one leaf of the branch registers, built by bands of 8
sorted by x, took three registers 1,061 um apart (two of the stream skid
buffer and one BIST flag of ``sample_ram[0]``) and read 269.4 ps at the
typical corner on the placement estimate. Leaves for branch registers are
now built from groups that span at most 100 um, 60 leaves against 51.
``check_clock`` on the tree database, placement estimate:

.. code-block:: text

                                     first tree    r27 tree
   insertion (ns)                    2.473         2.473
   skew (ns)                         0.516         0.516
   worst transition, typical (ps)    269.4         111.8
   worst transition, slow (ps)       437.2         150.5 (1 pin over 150)
   loads behind a macro              0             0
   trunk nets with the rule          458           460

The placement estimate reads two to three times the extraction on trunk
nets, so the tree is judged on the final extraction.

3 Clock tree on the routed extraction
=====================================

``check_clock`` on the routed database with its extraction at the three
corners (``CHECK_ODB=build/pnr/9_route.odb CHECK_SPEF=build/pnr/9_route``,
before any ECO) reads:

.. code-block:: text

   PASS insertion: 2.435 ns at u_param_bank/param_ram/dout_q\[8\]$_DFF_P_/CLK (limit 3.0 ns)
   PASS skew: 0.517 ns, u_control/burst_cycles\[3\]$_DFFE_PN0P_/CLK at 1.918 ns to u_param_bank/param_ram/dout_q\[8\]$_DFF_P_/CLK at 2.435 ns (limit 0.6 ns)
   clock tree slow  11894 pins, worst 206.2 ps at clkbuf_leaf_27_clk_core_regs/A (clknet_6_18__leaf_clk_core_regs), 1 over 150 ps
   clock tree fast  11894 pins, worst 117.8 ps at clkbuf_leaf_27_clk_core_regs/A (clknet_6_18__leaf_clk_core_regs), 0 over 150 ps
   clock tree typ   11894 pins, worst 154.9 ps at clkbuf_leaf_27_clk_core_regs/A (clknet_6_18__leaf_clk_core_regs), 1 over 150 ps
   FAIL trunk_wires: 460 of 460 trunk nets routed, 307 with single-width wire; single width by layer: Metal1 0.0 um, Metal2 1053.2 um, Metal3 0.0 um, Metal4 0.0 um, Metal5 0.0 um; worst driver stub: clknet_5_2_0_clk_core_regs on Metal2, 0.200 um wide, 31.9 uA against 240.0 uA (13%)

The trunk net that missed in r26 is gone, and one pin is over the limit,
against two at 240.3 ps in r26's final extraction and one at 152.9 ps in
release 1.2's. The net ``clknet_6_18__leaf_clk_core_regs`` is a
``buf_16`` above ``param_ram`` (733, 830 um) that drives two leaf
buffers above the macro and ``clkbuf_leaf_27_clk_core_regs`` at
(852, 622 um), below and east of its end, a half-perimeter of 579 um;
no load of it is behind the macro by the rule of section 2, and it is
under the 600 um at which a trunk net gets a repeater. 154.9 ps is worse
than release 1.2's 152.9 ps, so this reading would miss the release's
target. The ECO and the clock route stage had not run on it when this
record was written, and the net's route length was not read.

4 ECO
=====

The first ECO ran from 00:00 to 01:47 UTC at 10 threads on the routed
database (the session that began it at 22:43 had ended before its first
reading). One round, kept:

.. code-block:: text

   eco round_1: 23 pins over an electrical limit on the extraction
   eco round_1: 8 size-1 drivers of long nets within 1 ns of a setup miss sized up
   eco round_1: 9 hold endpoints mended with sg13g2_dlygate4sd3_1, 1 of 9 below 0
   eco round_1: 5 drivers sized up, 18 buffers at SRAM inputs, 0 buffers at drivers, 0 left
   eco round_1: 82 nets to route again; antenna passes of 10 and 1 pins

                                       before     after
   setup WNS func/bist slow (ns)       +0.313     +0.321
   hold WNS func slow (ns)             +0.033     +0.113
   hold WNS func fast (ns)             -0.003     -0.002
   slew pins                           18         1
   capacitance pins                    5          0
   clock pins over 150 ps typical      1          1
   antenna nets, router DRC            3, 0       0, 0
   trunk nets with the rule, intact    460, 460   460, 460

The ECO holds every clock wire, so the clock pin over the limit stays
(155.1 ps on the ECO's extraction).

5 Clock route trial
===================

On the routed database the net ``clknet_6_18__leaf_clk_core_regs`` was
routed in 1,248 um for a half-perimeter of 579 um: from its ``buf_16``
at (727, 828) um above ``param_ram`` east to x 1,152 um and back west
to ``clkbuf_leaf_27_clk_core_regs`` at (846, 620) um, below the macro's
east end (x 795 um), round the corridor at that end. Routed again alone
with every other clock wire held (the clock route stage of commit
6ef2667 on a copy of ``9_route``, 4 threads), the router had 180, 119
and 84 violations after its first three passes, about an hour in, and
the trial was stopped.

The clock route stage of commit f00385e moves a load whose pin is over
150 ps on a detoured net to a nearer net of the same tree level
(datasheet section 10.6.1). The trial on a copy of ``9_route`` at 4
threads, followed by the extraction and ``check_clock``:

.. code-block:: text

   clock route: clkbuf_leaf_27_clk_core_regs/A at 154.9 ps typical moves from
                clknet_6_18__leaf_clk_core_regs (327 um) to clknet_6_7__leaf_clk_core_regs (31 um)
   clock route: clknet_6_18__leaf_clk_core_regs  half-perimeter 579 um, route 1248 um before, 246 um after
   clock route: clknet_6_7__leaf_clk_core_regs   route 195 um before, 232 um after
   clock route: 0 routing violations
   PASS insertion: 2.435 ns; PASS skew: 0.517 ns
   clock tree slow  11894 pins, worst 139.0 ps at u_mbist/check_q[0]$_DFF_PN0_/CLK, 0 over 150 ps
   clock tree fast  11894 pins, worst  74.1 ps at clkbuf_leaf_133_clk_core_regs/A, 0 over 150 ps
   clock tree typ   11894 pins, worst  93.8 ps at u_mbist/check_q[0]$_DFF_PN0_/CLK, 0 over 150 ps
   FAIL trunk_wires: 307 of 460 trunk nets with single-width wire, Metal2 1055.1 um; worst driver stub 13%

The three registers of the moved leaf had +0.126 ns of hold slack at the
fast corner and +0.385 ns at the slow corner on paths from them, and
+3.941 ns of setup on paths into them, on the routed extraction; the
leaf's arrival moves earlier by the difference between the two nets.

6 Second ECO
============

The second ECO ran from 01:47 to 02:38 UTC on the first one's result.
Its round mended the last slew pin (a buffer at an SRAM input) and two
hold endpoints, sized up one driver, routed 8 nets again and needed no
antenna diode; it was kept:

.. code-block:: text

                                       before     after
   setup WNS func/bist slow (ns)       +0.321     +0.321
   hold WNS func fast (ns)             -0.002     +0.020
   slew, capacitance pins              1, 0       0, 0
   fanout nets                         2          2
   clock pins over 150 ps typical      1          1 (155.1 ps)
   antenna nets, router DRC            0, 0       0, 0
   trunk nets with the rule, intact    460, 460   460, 460

The two fanout nets are counted by the ECO and mended by neither round;
the sign-off's electrical check judges them.

7 Clock route
=============

The clock route stage of commit f00385e ran from 02:38 to 03:00 UTC on
the second ECO's result, as in the trial of section 5:

.. code-block:: text

   clock route: 2 of 1860 clock nets detoured
   clock route: clkbuf_leaf_27_clk_core_regs/A at 155.1 ps typical moves from
                clknet_6_18__leaf_clk_core_regs (327 um) to clknet_6_7__leaf_clk_core_regs (31 um)
   clock route: clknet_clkbuf_repeat_10  half-perimeter 596 um, route 1139 um, no pin over the limit, kept
   clock route: clknet_6_18__leaf_clk_core_regs  half-perimeter 579 um, route 1248 um before, 246 um after
   clock route: clknet_6_7__leaf_clk_core_regs   route 195 um before, 237 um after
   clock route: 0 routing violations

8 Final database
================

The final stage reads setup +0.321 ns at the slow corner and hold
+0.020 ns at the fast corner on its extraction; the GDS was written at
03:07 UTC.

9 Checks of the final layout
============================

In r27's clone after the final stage (03:07 UTC), each on its own:

.. code-block:: text

   make check-clock-final
   PASS insertion: 2.436 ns at u_param_bank/param_ram/dout_q\[8\]$_DFF_P_/CLK (limit 3.0 ns)
   PASS skew: 0.517 ns, u_control/burst_cycles\[3\]$_DFFE_PN0P_/CLK at 1.918 ns to u_param_bank/param_ram/dout_q\[8\]$_DFF_P_/CLK at 2.436 ns (limit 0.6 ns)
   clock tree slow  11894 pins, worst 139.0 ps at u_mbist/check_q[0]$_DFF_PN0_/CLK (clknet_4_4__leaf_mbist_clk), 0 over 150 ps
   clock tree fast  11894 pins, worst  74.1 ps at clkbuf_leaf_133_clk_core_regs/A (clknet_6_15__leaf_clk_core_regs), 0 over 150 ps
   clock tree typ   11894 pins, worst  93.8 ps at u_mbist/check_q[0]$_DFF_PN0_/CLK (clknet_4_4__leaf_mbist_clk), 0 over 150 ps
   PASS tree_transition, fanout (1860 clock nets, 8), trunk_rule (460 nets), leaf_only, clock_pins, clock_reach
   FAIL trunk_wires: 460 of 460 trunk nets routed, 307 with single-width wire; Metal2 1055.1 um;
        worst driver stub: clknet_5_2_0_clk_core_regs on Metal2, 0.200 um wide, 31.9 uA against 240.0 uA (13%)
   levels: clk_core 15 to 16, trellis_clk 9 to 10, front_clk 7 to 8, param_clk 3 to 4,
           mbist_clk 4, clk_fe 6, clk_apb 3

   make check-floorplan-final        all rules passed; 105,452 placed cells, 66.7% of the core,
                                     spares 2,360 cells in 118 groups (2.24%), 8 chains of
                                     1,018 and 1,019 flops
   make check-interface-final        outline, 251 ports and every pin shape equal the released abstract
   make views                        abstract LEF and pin table written equal to the committed
                                     ones; the three timing models written anew and committed
   make scan-sim-final               FAIL (section 10)

10 Scan shift simulation
========================

``make scan-sim-final`` simulates the final netlist with the kit's cell
models and no delays. On r27 chain 4 fails and the other seven pass:

.. code-block:: text

   SCAN FAIL chain 4: bit 0 out after edge 1017 is 1, expected 0
   SCAN FAIL chain 4: first known output after edge 1016, expected 1017
   SCAN FAIL chain 4: 138 of 272 bits wrong
   SCAN FAIL 2 chain errors, lengths 1018 1018 1019 1018 1018 1019 1018 1019

The chain's bits come out one shift edge early, as if one flip-flop took
its predecessor's new value in the same edge. Without delays, a clock
edge reaches each register after as many zero-delay events as there are
buffers and gates on its clock path, and r27's chains step between
registers whose clock paths differ by two such cells. A partial trace of
the chains through their scan inputs found such a step in chain 4 (from
``u_trellis/u_backward/one_q[0][8]``, 14 cells behind the
``trellis_clk`` gate, to ``u_extrinsic/skid_data[1][20]``, 16 cells
behind a trunk repeater) and in five of the chains that pass, so the
step alone does not decide it; the flop that races was not located. The same netlist with
delays written in, as ``make bist-final`` writes them from the
extracted SDF of each corner (``tb/bist/delay_netlist.py``), was run
through ``tb/scan/run.sh`` by hand:

.. code-block:: text

   slow delays: scan: PASS chains 8 lengths 1018 1018 1019 1018 1018 1019 1018 1019, 8147 flops, 2 lockup latches, 236 spare flops off the chains (240 s)
   fast delays: scan: PASS chains 8 lengths 1018 1018 1019 1018 1018 1019 1018 1019, 8147 flops, 2 lockup latches, 236 spare flops off the chains (245 s)

The check is left as it is; its miss stands in ``signoff/pending``.

11 Sign-off so27
================

``make signoff SIGNOFF_ARGS=--record THREADS=12`` in a clean clone of
commit 5301cc6 (the views of r27 committed) on r27's build folder,
from 03:23 UTC. It redid no layout stage: ``make views`` wrote the
abstract and pin table equal to the committed ones and the timing
models equal to those just committed. The sign-off run took 5,339 s,
most of it in DRC:

.. code-block:: text

   PASS  rebuilt 5 of 5, design 14 of 14, size 2 of 2, placement 3 of 3, structure 7 of 7
   PASS  grid 7 of 7, antenna 1 of 1, equiv 6 of 6, crossings 13 of 13
   PASS  bench 17 of 17 (RTL simulation 34.4 s), coverage 3 of 3 (lines 99.7%, branches 98.7%)
   PASS  electrical 28 of 28, parasitics, corners, slack 60 of 60, routing 6 of 6
   PASS  exceptions 3 of 3, constrained 26 of 26, clocks 33 of 33, sdc 31 of 31, macros 19 of 19
   PASS  power 5 of 5 (81.44 mW), gatesim 24 of 24, mutants 2 of 2 (29 of 30, 20 of 20)
   PASS  ir 2 of 2 (VDD 1.84 mV, VSS 1.78 mV), rtl 7 of 7, lvs 13 of 13, drc 3 of 3
   figures: synth_cells=83483 cell_area_um2=1.4514e+06 wire_length_um=6.0964e+06 power_mw=81.439
            setup_slack_ns=0.32876 hold_slack_ns=0.021203 timed_endpoints=58091
   SIGNOFF PASS bhaktapur_eq: 30 passed; not applicable: frozen, levels, faults, record

Setup is +0.329 ns at the slow corner in func and bist (the flow's final
stage read +0.321 ns), and hold +0.021 ns at the fast corner (+0.020 ns
in the flow). The RTL comparison rests 2 of 27,871 compare points on
random runs, as in so26. ``make em`` reads 17.1% of the LEF limit at
worst, a ``VDD`` Metal1 rail at (1,266.4, 423.4) um, and the rail-feed
rule passes on 489 runs.

The project's checks that ``make signoff`` runs after the sign-off:

.. code-block:: text

   check-floorplan-final     all rules passed
   check-floorplan-bad       rejected on every rule
   check-clock-final         FAIL trunk_wires (307 of 460 nets, Metal2 1055.1 um, worst stub 13%);
                             every other rule passes (section 9)
   check-clock-bad           every rule fails on the bad tree
   check-interface-final     outline, ports and pins equal the released abstract
   check-interface-bad       rejected the moved pin and the unparsed abstract
   fourstate                 PASS 8482 samples, 7 reads; self-test fails as it must
   scan-sim-final            FAIL, chain 4 (section 10)
   em-bad, em                bad inputs rejected; PASS em: worst 17.1%; PASS feed: 489 rail runs
   maps                      ir_map.png (VDD 1.84 mV, VSS 1.78 mV), em_map.png (17.1%)
   check-views, -bad         PASS views; every fault rejected
   signoff: failed: check-clock-final scan-sim-final

``runs/signoff.csv`` is the record this run wrote.
