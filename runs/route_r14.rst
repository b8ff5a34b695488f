.. ===========================================================================
.. route_r14.rst : run r14, make signoff on the RTL of commit 209d05e
.. ===========================================================================

======================================================
Run r14: ``make signoff`` on the RTL of commit 209d05e
======================================================

1 Run
=====

Run r14 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh
clone of the repository at flow commit ab442f3, on the RTL of commit
209d05e (the tap rotation in two steps). Its build folder started with
the outputs of runs s14 to c14 (synthesis, floorplan, scan, power grid,
placement and clock tree), which the same committed files had made: each
stage's signature is a digest of its inputs' content, so make went on
from the global-route stage, the first whose script had changed. Its
stages are g14b to f14 in ``index.rst``.

The changes against run g14, which had stopped in the global-route
stage, are:

- Global route: antenna repair allows congestion. With overflow left
  after the global router's 40 iterations, the repair's own reroute
  otherwise left no global routes, and the stage's closing report
  stopped on EST-0005 (run g14). Should the routes still be missing, the
  stage now routes the design again with a warning (FLW-0032).
- Detailed route: the main route is held to passes 0 to 8 and each
  antenna round's route to passes 0 to 4; the ECO's route to passes 0 to
  8. In run r13, passes 9 to 12 of the main route took 74 minutes for 46
  fewer violations, and the first antenna round stayed at 190 to 198
  violations from its fourth pass on.

2 Global route
==============

The first global route left 4 overflow after its 40 extra iterations,
all at the left end of the sample column (x about 600 um, y 1,015 to
1,138 um), one of them in a tile with no capacity. Repair on its
parasitics:

.. code-block:: text

   timing global route: setup WNS -2.322 ns TNS -299.41 ns, hold WNS -0.035 ns
   [INFO RSZ-0038] Inserted 125 buffers in 131 nets.
   [INFO RSZ-0059] Removed 60 buffers.
   [INFO RSZ-0040] Inserted 245 buffers.
   [INFO RSZ-0051] Resized 529 instances: 529 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   timing global route after repair: setup WNS -0.227 ns TNS -1.19 ns, hold WNS -0.023 ns

Antenna repair found 263 violations, inserted 163 jumpers and 271
diodes in three iterations, and ended with none; the global routes were
kept (no FLW-0032). After fill the stage's closing report read:

.. code-block:: text

   timing global route slow setup WNS -1.392 ns TNS -2.64 ns, hold WNS 0.035 ns TNS 0.00 ns
   timing global route fast setup WNS 2.950 ns TNS 0.00 ns, hold WNS -0.023 ns TNS -0.04 ns

The -1.392 ns is one endpoint, ``u_param_bank/param_ram/bist_mismatch[7]``:
a size-1 NAND3 in the BIST compare of ``param_ram`` drives 248 fF
(fanout 2) with a 3.36 ns slew. The net's three pins (the NAND3, the
NOR2B it drives and the diode ``ANTENNA_23`` that antenna repair put on
it) lie within 100 um of each other, but its global route runs about
1.4 mm, up to y = 965 um, out to x = 1,224 um and down to y = 547 um,
from pins at x = 729 to 735 um and y = 699 to 799 um. The path was not
among the misses after timing repair, so the detour most likely came
with the reroute after the diode went in; the incremental router was not
examined further. The next endpoints are the sample bank's reads
into ``tr_rdata`` (-0.23 ns). The ECO's repair_design sees the slew.

3 Detailed route
================

The detailed router ran passes 0 to 8 at 14 threads in 1 h 18 min to 141
violations (r13: 2 h 29 min for 13 passes to 107, 153 after its pass 8).
The route has 6.35 m of wire (Metal2 1.56 m, Metal3 2.26 m, Metal4
1.34 m, Metal5 1.20 m) and 719,573 vias.

=====  ==========  =======
Pass   Violations  Minutes
=====  ==========  =======
0      53,319      15.7
1      28,220      14.9
2      26,121      15.0
3      1,612       8.0
4      599         6.0
5      288         5.9
6      225         4.5
7      169         3.5
8      141         4.9
=====  ==========  =======

Of the 141 violations, 139 are on Metal2 (87 spacing, 52 shorts), and
112 involve a clock net, mostly trunk nets with the double-width rule:
``clknet_0_param_clk`` and ``clknet_2_1_0_param_clk`` 15 each,
``clknet_5_3_0_clk_core_regs`` 14. They cluster at x = 750 to 900 um,
y = 550 to 850 um, and x = 1,500 to 1,600 um, y = 400 to 500 um. Of run
r13's 107, 94 involved a clock net in the same way. The wide trunk nets
reach the pins of their buffers on Metal2 among dense logic; these tiles
are the slow last passes. (Read from the router's report after pass 8.)

Two antenna rounds followed. check_antennas found 48 nets over the
ratio; the first round inserted 96 diodes and its route went 1,972, 551,
486, 257 and 242 violations in passes 0 to 4; the second found 2 nets,
inserted 4 diodes and ended at 327 violations (512, 362, 351, 329, 327),
with 1 net left over the ratio. Each round took about 15 minutes. Each
round thus traded antenna violations for spacing and shorts; the
detailed route stage took 1 h 55 min in all.

4 ECO
=====

Extraction of the three corners took about a minute. The ECO read on the
scaled extraction:

.. code-block:: text

   timing route before eco slow setup WNS -3.342 ns TNS -206.59 ns, hold WNS -0.067 ns TNS -0.10 ns
   timing route before eco fast setup WNS 3.092 ns TNS 0.00 ns, hold WNS -0.130 ns TNS -0.77 ns
   eco: 275 slew and capacitance misses before repair

The worst endpoint is again ``u_param_bank/param_ram/bist_mismatch[7]``
(section 2). repair_design resized 34 cells and inserted 65 buffers in
268 nets (146 slew, 126 capacitance and 28 fanout misses). Setup repair
by sizing and pin swaps (428 cells sized up, 108 pin swaps) took the
other endpoints' total from -197.9 ns to -11.3 ns, and left 31 endpoints
against its margin with the worst at -3.151 ns on that one path, whose
new buffer the ECO's timer sees without parasitics. Hold repair inserted
62 buffers (hold +0.051 ns against the margin in the timer). 4,456 nets,
the 428 trunk nets among them, were routed again.

The ECO's detailed route, with those nets and the trunk nets routed
again, went 27,493, 4,960, 4,102, 668, 310, 210, 144, 123 and 97
violations in passes 0 to 8 and took 41 minutes at 14 threads. The wire
grew from 6.354 m to 6.483 m. check_antennas on the final database
found 49 nets over the ratio (1 before the ECO): the ECO has no antenna
round.

5 Final stage
=============

The final stage (extraction of the three corners, the final database,
DEF, netlist and GDS) read:

.. code-block:: text

   timing route slow setup WNS -5.729 ns TNS -233.29 ns, hold WNS -0.206 ns TNS -0.41 ns
   timing route fast setup WNS 3.074 ns TNS 0.00 ns, hold WNS -0.203 ns TNS -0.50 ns

So the ECO made setup worse, from -3.342 ns (one endpoint below -0.5 ns)
to -5.729 ns. The worst paths, read with ``report_checks`` on the final
database and its slow extraction:

- ``u_sample_bank/fr_rdata[45]`` (-5.729 ns): the SRAM output of
  ``sample_ram[4]`` into a size-1 inverter that drives 0.849 pF (5.27 ns
  slew).
- ``u_trellis/rotated[0][34]`` (-2.695 ns): 4.5 ns of logic from
  ``rotate_sum`` as planned, then an XNOR2 driving 0.157 pF and a size-1
  inverter driving 0.511 pF to five loads.
- Recovery at ``u_sample_bank/bist_men_q[4..7]/RESET_B`` (-2.862 ns): the
  core reset through a chain of size-1 buffers driving 0.54 and 0.57 pF.

Comparing the slow extraction of the final database with that of the
routed one before the ECO: 131 nets gained more than 50 fF, most of them
in the sample bank, and the 127 nets that the ECO made include the four
largest, 0.54 to 1.20 pF each, on the outputs of size-1 buffers named
``fanout*``, whose loads spread over the sample column (y = 170 to
1,387 um) or across the core. A count on the routed database found 30
nets with more than 8 loads when antenna diodes are counted, 28 of them
with at most 8 without (up to 16 diodes on one net), which is the ECO's
RSZ-0035 count of 28 fanout misses: repair_design split nets that meet
the sign-off's fanout rule (antenna diodes aside) with size-1 fanout
buffers, whose new nets its timer had no parasitics for (EST-0027).
The ECO now holds such nets from repair_design (run r14e, section 7).

Hold at the fast corner went from +0.051 ns in the ECO's timer after hold
repair to -0.203 ns, on scan data inputs (``SCD``) in ``u_param_bank``.
The ECO routes the trunk nets again after its hold repair, so the clock
arrivals that the repair saw may have moved; that was not measured.

6 Sign-off
==========

``make signoff`` then streamed the GDS and ran the whole sign-off
(``signoff run signoff/bhaktapur_eq.toml -j 14 --record``, about 65
minutes, DRC the longest at 63) and the project's own checks. The
verdict line:

.. code-block:: text

   SIGNOFF FAIL bhaktapur_eq (not signed off): 21 passed; failed: routing, lvs, parasitics, record; open: antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

parasitics and record failed only because their pending rows no longer
applied: every loaded net now has parasitics (the ECO's trunk reroute
left no open net, against 287 in r12e), and the record was written by
this run (``runs/signoff.csv``). Both rows are removed. The tool's own
lines for the rest:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.6106 ns (at least 0), u_sample_bank/sample_ram[4].u_ram/u_macro/A_DOUT[45] to u_sample_bank/fr_rdata[45]$_DFF_P_/D; 358 of 17197 endpoints miss, by 211.9 ns in all
   fail recovery/func/slow_1p08V_125C: -2.8443 ns (at least 0), u_core_reset/released$_DFF_PN0_/Q to u_sample_bank/bist_men_q[6]$_DFF_PN0_/RESET_B; 5 of 1143 endpoints miss, by 13.3 ns in all
   fail recovery/shift/slow_1p08V_125C: -4.8526 ns (at least 0), rst_core_n to u_sample_bank/bist_men_q[5]$_DFF_PN0_/RESET_B; 5 of 1143 endpoints miss, by 23.2 ns in all
   fail setup/shift/slow_1p08V_125C: -2.8708 ns (at least 0), rst_core_n to ANTENNA_244/A; 4 of 17198 endpoints miss, by 8.788 ns in all
   fail hold/func/fast_1p32V_m40C: -0.24465 ns (at least 0), u_param_bank/param_ram/bist_mismatch[3]$_DFF_PN0_/Q to u_param_bank/param_ram/bist_mismatch[2]$_DFF_PN0_/SCD; 4 of 17173 endpoints miss, by 0.627 ns in all
   fail slew/func/slow_1p08V_125C: 206 pins over; worst u_sample_bank/_4589_/B 9.521 ns (at most 2.507), u_sample_bank/_2960_/A 9.476 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 82 pins over; worst u_sample_bank/fanout41150/X 1232 fF (at most 300), fanout41155/X 923.4 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 397.18 ps (at most 150), u_chest/u_whiten/u_rotate/out_q[12]$_SDFF_PN1_/CLK; 5 of 7696 pins over
   fail nets: 49 nets break an antenna rule: net37360 on Metal4 at u_extrinsic/word_tag[4]$_DFF_P_/D (ratio 488.66, at most 200.00), net37480 on Metal3 at output37480/A (ratio 598.88, at most 200.00), net37500 on Metal3 at output37500/A (ratio 450.25, at most 200.00) and 46 more
   fail rules/Metal_Spacing/Metal2: 35
   fail rules/Metal_Spacing/Metal3: 2
   fail rules/Short/Metal2: 28
   fail shorts: 11 shorts: clknet_6_5__leaf_clk_core_regs to u_sample_bank/_1774_ on Metal2 at 686.778 622.232 um, clknet_4_15_0_front_clk to fr_addr[3] on Metal2 at 702.245 361.620 um, ...
   fail rule/M2.b: 24 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
   fail rule/M3.b: 2 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.'
   fail shorts: 9 shorts: VSS [_08_/VSS (1528.08, 296.73)] with clknet_7_114__leaf_trellis_clk [clkbuf_leaf_362_trellis_clk/A (1764.24, 1264.41)], ...

The DRC has no TopVia1 or Metal5 fault, where the first routed database
of r12 had 81: the power-grid change of ``flow/pdn.tcl`` holds. The
clock slew of ``u_param_bank`` (r12e) passes after the leaf move; the
five pins of ``u_chest/u_whiten/u_rotate`` are new: read afterwards with
``report_net`` on the final database, ``out_q[12]`` and ``out_i[3]``
hang directly on ``clknet_5_19__leaf_front_clk``, a branch net of the
whitening clock whose ``sg13g2_buf_16`` also drives three leaf buffers
from y = 433 to 962 um, with 343 fF of wire (slow extraction). Registers
on a branch net share its long wire and slow edge. The other three
pins were not read.
Passed: lock, design, bench (17 of 17, 9,067 cycles a pass), coverage
(99.7% lines, 99.0% branches), mutants (29 of 30, 17 of 20), gatesim (24
of 24), size, equiv, rtl (7,745 of 7,746 registers proved, no difference
in 64 random runs), structure, crossings, placement, macros, grid,
power (76.4 mW), ir (2.02 mV, 0.17%), corners, sdc, constrained,
exceptions, goals. The shift-mode setup endpoint is an antenna diode's
input; it was not looked into further.

The project's own checks on the final layout all passed: utilization
64.0%, outline, macros, keep-outs, pins, eight scan chains of 961 to 962
flops (``check_floorplan``); 7,724 clock pins on the tree, insertion
2.325 ns, skew 0.362 ns, largest clock fanout 8, 428 trunk nets all with
the double-width rule (``check_clock``); the scan shift simulation
through every chain of the final netlist; the four-state reset
simulation; supply electromigration, worst 36.2% of the limit on Metal1
at 1.25 times the workload's current; and the IR and electromigration
maps (``ir_map.png``, ``em_map.png``). Each check's bad-input case
failed as it should.

7 ECO trial r14e
================

Run r14e is the ECO and the final stage of commit 281cc8c run by hand,
at 6 threads, on the routed database and scaled extractions of r14, in a
build folder of its own, while r14's sign-off ran. The ECO now holds the
nets that break the fanout limit only by their antenna diodes from
repair_design (section 4). Its log:

.. code-block:: text

   eco: 28 nets over the fanout limit only by their antenna diodes, held from repair_design
   [INFO RSZ-0034] Found 145 slew violations.
   [INFO RSZ-0036] Found 124 capacitance violations.
   [INFO RSZ-0039] Resized 34 instances.
   [INFO RSZ-0038] Inserted 20 buffers in 240 nets.
   eco: 428 trunk nets to route again whole
   eco: 3696 nets to route again

No fanout miss was left for repair_design, which now inserted 20 buffers
(65 in r14), and 3,696 nets were routed again (4,456). The ECO's route
went 25,050, 5,045, 4,008, 663, 299, 185, 136, 101 and 69 violations in
passes 0 to 8 (59 minutes at 6 threads); the wire came to 6.444 m
(r14: 6.483 m). check_antennas found 35 nets over the ratio (r14: 49).
The final stage read:

.. code-block:: text

   timing route slow setup WNS -6.455 ns TNS -108.19 ns, hold WNS 0.057 ns TNS 0.00 ns
   timing route fast setup WNS 2.702 ns TNS 0.00 ns, hold WNS -0.059 ns TNS -0.09 ns

Against r14 (-5.729 ns, TNS -233.29 ns, hold -0.203 ns) the total and the
hold misses fell by more than half, and the recovery misses at
``bist_men_q`` are gone from the report, but the worst path is worse:
``fr_rdata[45]`` at -6.455 ns, through the same size-1 inverter. Its net
is not one that repair made: comparing the slow extractions before and
after the ECO, existing sample-bank nets that the ECO routed again grew
several times over, ``u_sample_bank/_0833_`` from 0.158 to 0.879 pF,
``net38551`` from 0.193 to 0.887 pF and ``_0979_`` from 0.136 to
0.775 pF; 101 nets gained more than 50 fF. Only the nets that the ECO
routes again lose their wires, so these are nets of cells that repair
resized or swapped pins on; the incremental global route, in a fabric
that the detailed routes already fill, sent them round the crowded
sample column. Whether the 428 wide trunk nets, routed again at the same
time, take the room they need was not measured. That is the second fault
of the ECO, still open: the reroute itself, not only the repair, costs
the timing.

The sign-off's timing group on r14e's final database
(``signoff run`` on a copy of the configuration whose ``odb`` names it,
``--only timing``, not a whole run):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -6.2144 ns (at least 0), u_sample_bank/sample_ram[4].u_ram/u_macro/A_DOUT[45] to u_sample_bank/fr_rdata[45]$_DFF_P_/D; 130 of 17197 endpoints miss, by 103 ns in all
   fail hold/func/fast_1p32V_m40C: -0.085013 ns (at least 0), u_param_bank/param_ram/bist_mismatch[3]$_DFF_PN0_/Q to u_param_bank/param_ram/bist_mismatch[2]$_DFF_PN0_/SCD; 2 of 17173 endpoints miss, by 0.1265 ns in all
   fail slew/func/slow_1p08V_125C: 141 pins over; worst u_sample_bank/_3947_/A2 6.57 ns (at most 2.507), u_sample_bank/_3174_/A1 6.57 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 75 pins over; worst u_sample_bank/_3171_/Y 885.9 fF (at most 300), u_sample_bank/wire41110/X 762.7 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 363.23 ps (at most 150), u_chest/u_whiten/u_rotate/out_i[3]$_SDFF_PN1_/CLK; 5 of 7696 pins over
   SIGNOFF PARTIAL bhaktapur_eq (not signed off): 5 passed; open: slack, clocks, electrical

Against r14's sign-off: 130 setup endpoints missing (358), no recovery
miss (-2.844 ns in func, -4.853 ns in shift), shift setup met (-2.871 ns),
hold -0.085 ns on 2 endpoints (-0.245 ns on 4), 141 slew and 75
capacitance pins (206 and 82); parasitics, sdc, constrained, exceptions
and corners pass. The worst setup endpoint is 0.6 ns worse, for the
reason above.
