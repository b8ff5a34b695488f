.. ===========================================================================
.. route_r28.rst : release 1.5, antenna diodes at the SRAM pins
.. ===========================================================================

====================================================
Run r28: release 1.5, antenna diodes at the SRAMs
====================================================

1 The run
=========

Run r28 lays out release 1.4's RTL (commit 740c1c5) with the antenna
diodes of datasheet section 12.7, from an empty build folder. ``make
cts THREADS=12`` ran at commit 47ac241, whose flow up to the clock tree
is that of commit 7f9d5cd; ``make gds THREADS=12`` continued from the
tree database at commit 7f9d5cd and, after the first ECO stopped, at
commit 896df55 (section 5). It started at 07:27 UTC.

Synthesis, placement and the tree gave the figures of run r27 to the
last digit: 102,446 placed cells, 2,360 of them spare, 64.2%; tree
setup -0.075 ns and hold +0.039 ns (the stages and their inputs are
the same).

.. code-block:: text

   stage              figure
   global route       overflow 0; setup -0.555 ns before repair, +0.020 ns
                      after, +0.004 ns after the antenna repair; hold
                      +0.000 ns; 3,914 diodes at SRAM pins, 527 from the
                      router's antenna repair (210, 15 and 1 nets)
   detailed route     0 violations in the 9th pass (51,003, 27,362,
                      24,229, 1,147, 111, 50, 3, 3, 0) in 43 min, antenna
                      rounds of 61 and 4 nets (106 and 4 diodes) to 0;
                      9_route written at 08:51 UTC

2 Diodes at the SRAM pins
=========================

The global route stage found 3,914 pins under the rule of datasheet
section 12.7 on the repaired netlist: 3,210 SRAM inputs (clock, BIST and
tied pins included) and 704 gates that the SRAMs drive, none with a
diode. It put one beside each, and after legalization every pin had its
diode within the 40 um radius:

.. code-block:: text

   macro diodes before insertion: 3914 pins (3210 block inputs, 704 driven gates), 3914 without a diode within 40.0 um
   macro diodes: 3914 inserted
   macro diodes after placement: 3914 pins (3210 block inputs, 704 driven gates), 0 without a diode within 40.0 um

The same insertion on the tree database, in a scratch session, gave the
distances: SRAM inputs 4 to 36 um from their diodes (most 8 to 16 um),
driven gates 2 to 26 um; the legalizer moved the diodes 0.3 um on
average and at most 33.8 um. The floorplan check on that database
passed every rule, the channel keep-outs at 19.5% to 28.1% cells
against 30%.

3 Global route
==============

The repair before the diodes left setup at +0.020 ns and hold at
+0.023 ns; after the diodes and the router's antenna repair (527 diodes
and 121 jumpers) setup read +0.004 ns and hold +0.000 ns on the
global-route estimate. Run r27 read -0.200 ns at the same point.

4 Strict antenna deck on the routed database
============================================

A GDS written from ``9_route.odb`` (before any ECO, in a scratch folder)
was read by the strict antenna deck of ``make check-antenna-strict``
with 3 threads in 22 min:

.. code-block:: text

   marker: Ant.b_Metal4 in cell bhaktapur_eq, polygon: (876.19,1106.21;...;876.32,1106.21) (ratio 200.0)
   marker: Ant.b_Metal4 in cell bhaktapur_eq, polygon: (876.19,1104.36;...;876.32,1104.36) (ratio 200.0)
   FAIL antenna_strict: 2 gates over an antenna rule, worst ratio 200.0

(The script printed one decimal then; the report holds 200.044.)

No gate of an SRAM and no gate that an SRAM drives is marked. The two
gates are the two transistors of input A of ``u_trellis/_27057_``
(``sg13g2_nand2_1`` at 875.04, 1,103.76 um) on ``u_trellis/net36589``,
a net of standard cells only, 0.02% over the limit (the deck fails a
ratio of 200 and above). ``check_antennas -verbose`` on the same
database reads that pin at a cumulative ratio of 199.46 on Metal4
against 200, and counts the driver's diffusion from Metal5 up, as the
deck does; the two differ by 0.3% in the area they count, and the
router's repair, which acts only on nets over its own count of the
limit, left it.

5 ECO
=====

The first ECO, at commit 7f9d5cd, stopped in its first round with
``FLW-0045``: the round would have routed the clock net
``clknet_leaf_4_front_clk`` again. That net's loads are eight
``u_chest/u_whiten`` registers and its driver is held, so only a change
of a register's master moves one of its pins, and the electrical repair
had sized up 3 drivers by the next larger master of their family,
registers not excepted. Commit 896df55 gives a register driver a buffer
instead. The ECO ran again from 09:16 to 09:50 UTC at 12 threads; its
round, kept:

.. code-block:: text

   eco round_1: 53 pins over an electrical limit on the extraction
   eco round_1: 9 size-1 drivers of long nets within 1 ns of a setup miss sized up
   eco round_1: 5 hold endpoints mended with sg13g2_dlygate4sd3_1, 1 of 7 below 0
   eco round_1: 35 nets: 1 driver sized up, 32 buffers at SRAM inputs, 2 buffers at drivers, 0 left
   eco round_1: 103 nets to route again
   eco round_1 antenna pass 1: 64 pins, 3 over the ratio and 61 at SRAM pins without a diode
   eco round_1 antenna pass 2: 0 pins

                                       before     after
   setup WNS func/bist slow (ns)       +0.230     +0.247
   hold WNS func slow (ns)             +0.108     +0.113
   hold WNS func fast (ns)             -0.001     +0.004
   slew pins                           50         1
   capacitance pins                    3          0
   fanout nets                         2          2
   clock pins over 150 ps typical      1          1
   antenna nets, router DRC            0, 0       0, 0
   trunk nets with the rule, intact    460, 460   460, 460

Of the 53 pins over a slew or capacitance limit on the extraction
before the ECO (run r27: 23), 50 are SRAM inputs (``A_DIN`` and
``A_BIST_DIN`` of ``sample_ram`` 1, 3, 5 and 6 and of ``param_ram``, up
to 0.63 ns against 0.60 ns), whose nets now carry a diode and its wire. The antenna pass put in 64 diodes; by their nets and
drivers in the final database, 50 stand beside SRAM pins that the 32
buffers at SRAM inputs had moved to new nets, 5 on nets of the new hold
delay cells, 6 on tie nets of SRAM pins whose first diode a later
legalization of the global or detailed route stage (the router's antenna
repair places its diodes with one) had moved more than 40 um from the
pin, and 3 on nets of other buffers.

6 Second ECO, clock route and final
===================================

The second ECO ran from 09:50 to 10:16 UTC. Its round mended the last
slew pin with a buffer at an SRAM input, three hold endpoints with delay
cells, routed 8 nets again and put 4 diodes in (1 behind the buffer, 3
on the delay cells' nets); kept:

.. code-block:: text

                                       before     after
   setup WNS func/bist slow (ns)       +0.247     +0.247
   hold WNS func fast (ns)             +0.004     +0.027
   slew, capacitance pins              1, 0       0, 0
   fanout nets                         2          2
   clock pins over 150 ps typical      1          1
   antenna nets, router DRC            0, 0       0, 0
   trunk nets with the rule, intact    460, 460   460, 460

The clock route stage (10:16 to 10:23) found the same leaf as in run
r27 over the limit and moved it:

.. code-block:: text

   clock route: 2 of 1860 clock nets detoured
   clock route: clkbuf_leaf_27_clk_core_regs/A at 151.5 ps typical moves from
                clknet_6_18__leaf_clk_core_regs (327 um) to clknet_6_7__leaf_clk_core_regs (31 um)
   clock route: clknet_clkbuf_repeat_10  half-perimeter 596 um, route 1139 um, no pin over the limit, kept
   clock route: clknet_6_18__leaf_clk_core_regs  half-perimeter 579 um, route 1230 um before, 247 um after
   clock route: clknet_6_7__leaf_clk_core_regs   route 194 um before, 226 um after
   clock route: 0 routing violations

The final stage (10:25) reads setup +0.247 ns at the slow corner and
hold +0.027 ns at the fast corner on its extraction, and no antenna
violation; the GDS was written at 10:26 UTC.

7 Checks on the final layout
============================

The project's own checks on the final database and its extraction
(``make check-macro-diodes``, ``check-clock-final``,
``check-floorplan-final``, ``check-interface-final``, 2 threads each):

.. code-block:: text

   PASS macro_diodes: 3914 pins (3210 block inputs, 704 driven gates), 0 without a diode within 40.0 um; farthest diode that counts 39.6 um
   PASS insertion: 2.435 ns; PASS skew: 0.516 ns
   clock tree slow  11924 pins, worst 138.8 ps at u_mbist/check_q[0]$_DFF_PN0_/CLK, 0 over 150 ps
   clock tree fast  11924 pins, worst  72.0 ps at clkbuf_leaf_115_clk_core_regs/A, 0 over 150 ps
   clock tree typ   11924 pins, worst  93.7 ps at u_mbist/check_q[0]$_DFF_PN0_/CLK, 0 over 150 ps
   PASS fanout: 1860 clock nets, largest fanout 8; PASS trunk_rule: 460 trunk nets
   FAIL trunk_wires: 307 of 460 trunk nets with single-width wire, Metal2 991.4 um; worst driver stub
        clknet_5_2_0_clk_core_regs, 31.7 uA against 240.0 uA (13%)
   PASS utilization: 67.2% of the core
   PASS keepout: channel cells 20.0% to 28.3%
   PASS macro_read: 704 A_DOUT nets, 0 with other than one register load within 50 um
   PASS macro_tie: 2066 tie nets at macro pins and pin registers, 0 longer than 50 um
   PASS spares: 118 of 118 groups, 2360 cells, 2.16% of 109400 placed cells
   PASS interface: outline, ports and pins equal the released abstract

The first reading of ``macro_tie`` failed on 7 tie nets of
``forward_ram[1]`` (55 to 62 um): the rule measured the span of every
pin on the net, the new diodes included. Five of the seven were traced:
their tie cells stand 12.7 to 15.7 um from their SRAM pins (pin boxes),
and each net carries a second diode from the ECO, since the first had
been moved more than 40 um from its pin before the ECO (for example
``macro_diode_3646`` stands 46 um from ``A_BIST_BM[24]``). Commit
f6641df measures a tie cell against its loads without the diodes, as
``macro_read`` does; the diodes are held to their pins by
``macro_diodes``.

8 Strict antenna deck on the final GDS
======================================

``make check-antenna-strict THREADS=3`` on the final GDS (10:30 to
10:54 UTC, beside the sign-off), its report read again by the script
of the next commit, which prints two decimals:

.. code-block:: text

   marker: Ant.b_Metal4 in cell bhaktapur_eq, polygon: (876.19,1106.21;876.19,1106.95;876.32,1106.95;876.32,1106.21) (ratio 200.04)
   marker: Ant.b_Metal4 in cell bhaktapur_eq, polygon: (876.19,1104.36;876.19,1105.48;876.32,1105.48;876.32,1104.36) (ratio 200.04)
   FAIL antenna_strict: 2 gates over an antenna rule, worst ratio 200.04 (Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)

The same two gates as on the routed database (section 4), input A of
``u_trellis/_27057_``, which the ECOs did not touch. No gate inside an
SRAM, at an SRAM pin or driven by an SRAM is marked. The check fails on
this net and stands in ``signoff/pending``. A diode there would need a
flow whose antenna repair acts below the limit as the router counts it
(199.46 on this pin), with the margin for the 0.3% by which the deck's
count exceeds it; none was made in this run.

9 Sign-off so28 and the checks beside it
========================================

The sign-off ran in a clean clone of commit f6641df whose build folder
was r28's, after ``make views THREADS=10`` there (the views of commit
f6641df are the ones it wrote), as ``signoff run
signoff/bhaktapur_eq.toml --out build/signoff/bhaktapur_eq -j 10
--record``, from 10:37 to 11:24 UTC (2,422 s); it redid no layout
stage. A first start was stopped after three checks, since the committed
timing models were still release 1.4's. The steps of ``make signoff``
after the sign-off run were made in the main checkout on the same build
folder, beside it:

.. code-block:: text

   SIGNOFF PASS bhaktapur_eq: 30 passed; not applicable: frozen, levels, faults, record
   setup +0.254 ns (func and bist, slow), hold +0.025 ns (fast); power 81.47 mW; IR 1.836 mV
   bench 17 of 17 (RTL simulation 10.2 s), coverage 99.7% lines, 98.7% branches,
   mutants 29 of 30 and 20 of 20, gatesim 24 of 24, drc 3 of 3, lvs 13 of 13
   placed cells 109,400, cell area 1.473 mm2, utilization 67.2%

   make em          PASS em: worst 17.0% of the LEF limit on Metal1; PASS feed: 489 rail runs
   make maps        worst drop VDD 1.84 mV, VSS 1.78 mV; worst 17.0% of the LEF limit
   make em-bad      check_em passed the grid within its limit and rejected every bad input
   make fourstate   PASS 8482 samples, 7 reads; PASS selftest
   make check-views PASS views: LEF, 3 Liberty, 2 netlists and 3 SDC agree on every port, direction and width
   make check-floorplan-bad, check-clock-bad, check-macro-diodes-bad, check-antenna-strict-bad,
        check-views-bad, check-interface-bad: each fails its bad case as it must
   make scan-sim-final   FAIL chain 4 (138 of 272 bits), the other seven pass

``make bist-final`` on r28's final database (1,461 s for the four runs,
542 s for the self-test):

.. code-block:: text

   BIST_FINAL PASS slow clean, slow stuck, fast clean, fast stuck on build/pnr/9_final.odb
   pin BIST: test_bist_done 15249 cycles after the request; stuck: BIST_RESULT 0x00000020, test_bist_fail 1
   bist-final: PASS selftest, the stuck bit with a clean expectation failed

The delayed netlists that it wrote for each corner were run through
``tb/scan/run.sh``, as for release 1.4:

.. code-block:: text

   slow delays: scan: PASS chains 8 lengths 1018 1018 1019 1018 1018 1019 1018 1019, 8147 flops, 2 lockup latches, 236 spare flops off the chains (118 s)
   fast delays: scan: PASS chains 8 lengths 1018 1018 1019 1018 1018 1019 1018 1019, 8147 flops, 2 lockup latches, 236 spare flops off the chains (114 s)
