.. ===========================================================================
.. route_r24.rst : release 1.1, rail stacks added by metal only
.. ===========================================================================

================================================
Run r24: release 1.0 rebuilt and its grid ECO
================================================

1 Release 1.0 rebuilt
=====================

Run r24 is ``make gds THREADS=11`` at commit 8e37af5, the release 1.0
commit, with an empty build folder (started 02:59 UTC). It repeats r23
figure for figure at every stage that reports one.

.. code-block:: text

   stage              r23                                r24
   floorplan          56.9% utilization, 8,258 flops     the same
   grid               24 rail stacks removed             the same
   global route       setup -0.451 ns, after repair      the same
                      -0.100 ns, overflow 0
   detailed route     0 violations in the 8th pass       the same
   ECO e24, e24b      setup +0.059 ns, hold +0.003 ns,   the same
                      slew and capacitance pins 0
   final              setup +0.059 ns, hold +0.003 ns    the same

The sign-off's power and IR checks on r24's final database
(``signoff run ... -D final=9_final --only power,ir``) give 80.945 mW and
drops of 1.81 mV on ``VDD`` and 7.98 mV on ``VSS``, as in so23b, so the
rebuilt database stands for release 1.0's in what follows.

2 Release 1.0's grid
====================

``make em`` on that run reads the worst element at 35.1% of the LEF
limit, which is the 58.5% of the specification's 60% limit that release
1.0 reported. The whole table, with the tap currents, is given below.

.. code-block:: text

   layer      kind      items     worst  > 45%  > 60%   worst at (um)
   Metal1     wire     770768     35.1%      0      0   VSS 623.24 238.14
   Via1       via       18848     10.8%      0      0   VSS 624.88 132.30
   Via2       via       18848     10.8%      0      0   VSS 624.88 132.30
   Via3       via       18848     10.8%      0      0   VSS 624.88 132.30
   Metal4     wire       5320      1.8%      0      0   VSS 584.46 441.66
   Via4       via       28360     10.8%      0      0   VSS 624.88 132.30
   Metal5     wire      35446      4.4%      0      0   VDD 602.39 461.66
   TopVia1    via       21851      3.1%      0      0   VSS 624.88 132.30
   TopMetal1  wire      22168      1.8%      0      0   VDD 1210.78 852.94
   TopVia2    via        2752      2.7%      0      0   VSS 1834.48 1230.94
   TopMetal2  wire      10234      8.6%      0      0   VDD 1820.75 1193.14

   net  tap layer      x (um)     y (um) current (mA)   x1.25 (mA)
   VDD  TopMetal2      608.64     437.14       10.416       13.020
   VDD  TopMetal2     1825.92     437.14       14.941       18.676
   VDD  TopMetal2     1217.28     815.14       14.864       18.580
   VDD  TopMetal2      608.64    1193.14       11.433       14.291
   VDD  TopMetal2     1825.92    1193.14       15.800       19.750
   VDD  all taps                               67.454       84.317
   VSS  TopMetal2      608.64     474.94       10.377       12.971
   VSS  TopMetal2     1825.92     474.94       15.801       19.751
   VSS  TopMetal2     1217.28     852.94       14.301       17.876
   VSS  TopMetal2      608.64    1230.94       10.977       13.721
   VSS  TopMetal2     1825.92    1230.94       16.000       20.000
   VSS  all taps                               67.456       84.320

The new feed rule of the check (every run of rail has a stack within one
TopMetal1 pitch, 37.8 um, of each end and between stacks) fails on
release 1.0 on 26 of 489 runs, which is the check's first failing input:

.. code-block:: text

   feed: VDD rail at y 1587.60 from x 1701.60 to 2004.96 hangs 38.38 um beyond its west stack
   feed: VDD rail at y 476.28 from x 609.12 to 2424.48 hangs 419.90 um beyond its east stack
   feed: VSS rail at y 487.62 from x 10.08 to 2424.48 hangs 614.80 um beyond its west stack
   feed: VSS rail at y 238.14 from x 10.08 to 2424.48 hangs 614.80 um beyond its west stack
   feed: VSS rail at y 132.30 from x 10.08 to 2004.96 hangs 614.80 um beyond its west stack
   FAIL feed: 26 of 489 rail runs not fed at both ends

The other 21 are ``VDD`` runs that end 38.18 or 38.38 um from a stack,
beside the side edges of the LLR macros and ``forward_ram[0]``.

3 Cause
=======

The release 1.0 datasheet put the three ``VSS`` rails' missing stacks
down to the 24 stacks that the grid stage takes out for Metal5 and TopVia1
spacing. A run of the grid stage up to pdngen, compared with its result,
shows otherwise. The 24 stacks taken out are all partial ``VDD`` stacks
where a TopMetal1 strap crosses a side edge of an LLR macro (x = 2002.77
um), ``forward_ram[0]`` (x = 1703.89 um) or ``param_ram`` (x = 798.13 um).
The three ``VSS`` rails never had stacks over the sample column: each
reaches 0.04 to 0.12 um into its sample macro's 2 um grid halo (rail
132.08 to 132.52 um against a halo that ends at 132.12 um), and pdngen
connects no rail inside an SRAM grid's region. The rail at y = 132.30 um
also runs along ``forward_ram[1]``, which leaves a gap of 831.6 um
between its stacks, and the ``VDD`` rail at y = 476.28 um has none over
the LLR column.

4 Design of the stacks
======================

The picture ``channel_release_1.0.png`` shows the west end of the channel
between ``sample_ram[0]`` and ``sample_ram[1]`` in release 1.0, with
Metal1 and the TopVia1 cuts only. Every rail of the channel carries its
TopVia1 marks at the TopMetal1 straps, except the lowest and the highest,
which run beside the two macros' pin edges and carry the rows of pin
registers. The nearest SRAM grid strap along those rails is a Metal5
strap of the other net 4.7 um away, with no TopVia1 on the rails'
straps, so the core's own stack fits at every crossing of a strap of the
rail's net. That is the stack chosen for these rails.

Where the 24 stacks were taken out, the SRAM grid's Metal5 strap of the
rail's own net reaches over the rail's end from the macro side, 0 to 0.9
um from the rail. A stack there stops on a lower layer instead: Via1 to
Via3 on the rail, a Metal4 landing, and Via4 inside the Metal5 strap,
with no TopVia1 (a bridge). A short strap in the channel was not needed.

The stage (``flow/grid_eco.tcl``) finds both kinds of place from the
database, not from a list. For each place it builds candidates: the core's
stack at the strap centre, then stacks moved along the strap in steps of
0.24 um with three or four cuts a level and two TopVia1 cuts, and bridges
moved along the rail's end. A candidate is ruled out by any supply shape
of the other net within 0.42 um, a same-net shape near it that it does not
touch, a macro, a clock wire, or a net kept as released. Of the rest, the
one that blocks the fewest signal nets is taken. A blocked net that ends a
path within 20 ps of hold or 30 ps of setup, or runs within 1 um of such
a net, costs a thousand, and a place whose every candidate costs that much
keeps release 1.0's grid. The blocked nets are routed again with every
clock wire held FIXED and the trunk drawn as obstructions, as in the ECO
stage, and the stage compares every class before and after.

5 Runs of the stage
===================

Four runs led to the release. Each took 26 to 36 minutes at 11 threads
(4 for t24).

.. code-block:: text

   run    database               stacks  nets routed  result
   t24    r24 before antennas    104     47           stopped: hold -0.003 to -0.008 ns, antenna nets 82 to 84
   ge24a  r24 final (9_final)    104     53           stopped: antenna nets 0 to 1
   ge24b  r24 final              103     52           passed; 21 gaps of 38.0 to 42.1 um between stacks
   ge24c  r24 final              103     86           passed; release 1.1

Trial t24 ran on a copy of r24's database before its antenna rounds and
ECO, on that database's own extraction, while the flow went on. It read
hold 5 ps worse at the fast corner. The path into ``A_DIN[9]`` of
``apriori_ram[1]`` lost 22 fF: a net that a bridge had blocked,
``ext_ram[1]``'s ``net39102``, had run 0.28 um beside it and was routed
again 2.2 um away, and the sharper input slew raised the macro's hold time
by 12 ps. From then on a blocked net within 1 um of a net near a timing
limit costs a thousand. The router's changes were first told by each
wire's length and code count, which named every net, since
``dbWire::getLength`` returns a pointer in Tcl and the router writes every
wire back; the stage now compares the wires' shapes, and t24's route had
changed 50 nets, 47 of them blocked.

In ge24a the new route of ``forward_ram[1]``'s ``A_BIST_WEN`` net broke
the antenna rule (Metal4 cumulative ratio 246 against 200), and the stage
stopped on ``antenna nets 0 to 1``. Every candidate of its place, on the
``VSS`` rail at y = 132.30 um at x = 1,191.88 um, blocks that net, so the
net is kept as released and the place with it. ge24b then passed every
class, but its stacks moved along their straps left 21 gaps of 38.0 to
42.1 um between stacks on the three ``VSS`` rails, which the feed rule
reports. Its sign-off was stopped, and in ge24c every full stack stands at
its strap's centre.

6 Run ge24c
===========

ge24c added 79 full stacks (66 with four cuts a level and four TopVia1
cuts, 13 with three and two) and 24 bridges (9 with four cuts, 15 with
three), routed 86 blocked nets again, and the router changed 7 more. The
detailed route ended at 0 violations (431, 22, 8, 0). Every class is as
before or better, to the picosecond.

.. code-block:: text

   class                          before   after
   setup WNS func slow (ns)        0.059   0.056
   setup WNS shift slow (ns)       2.648   2.648
   hold WNS func fast (ns)         0.003   0.003
   hold WNS shift fast (ns)        0.003   0.003
   slew, capacitance pins          0, 0    0, 0
   antenna nets                    0       0
   router DRC                      0       0
   trunk nets intact               421     421

The LLR read paths (design review, finding 28) have 0.059 ns before and
0.056 ns after at the slow corner, to ``ext_ram[1]``'s ``dout_q[23]``, and
are the block's worst setup paths in the flow's own timing. The whole
clock tree's worst transition is unchanged by the stage:

.. code-block:: text

   corner   worst      pins over 150 ps   at
   slow     335.4 ps   26                 clkbuf_split_1/A
   typ      245.0 ps   11                 clkbuf_read_12_4/A
   fast     189.4 ps    8                 clkbuf_read_12_4/A

These are trunk nets into buffer inputs and the clock ports' nets. The
sign-off holds register and macro clock pins to 150 ps at the typical
corner, which they meet (section 7).

The feed rule passes with one stretch explained:

.. code-block:: text

   Rail feed: 489 runs of follow-pin rail, stack pitch 37.80 um
   farthest rail end from a stack 34.66 um, widest gap between stacks 75.60 um
   feed: explained: VSS rail at y 132.30 from x 10.08 to 2004.96: gap between stacks of 75.60 um from x 1154.08 to 1229.68
   PASS feed: 489 rail runs, 1 explained stretches beyond the pitch

The pictures ``channel_release_1.0.png`` and ``channel.png`` show the
channel's west end before and after, with the new stacks on its lowest
and highest rails. The abstract LEF is the same as release 1.0's, since
the abstract obstructs Metal1 to TopMetal1 over the whole outline, and the
three timing models differ in the fifth digit of a few arcs.

7 Sign-off so24
===============

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean clone of
commit 51f87b5 on r24's build folder (07:07 to 08:07 UTC) redid no stage,
since every stage's input signature was unchanged, wrote the views again
and ran the whole sign-off and the project's checks. Every check passed,
``frozen`` among them.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 467 s
   PASS  frozen       10 of 10 items passed, 516 s
   PASS  routing      6 of 6 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  lvs          13 of 13 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 2907 s
   SIGNOFF PASS bhaktapur_eq: 31 passed; not applicable: levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=95

The sign-off counts 95 nets routed again against release 1.0's database,
the stage's 86 blocked nets and 7 neighbours among them. Its figures
against release 1.0's sign-off so23b are given below.

.. code-block:: text

   figure                          so23b (1.0)       so24 (1.1)
   setup, slow corner              +0.074 ns         +0.072 ns
   setup, shift, slow corner       +2.67 ns          +2.67 ns
   hold, fast corner               +0.0003 ns        +0.0003 ns
   slew, capacitance pins          0, 0              0, 0
   clock slew, typical             79.9 ps           79.9 ps
   routing, DRC markers            0, 0              0, 0
   wire length                     6.084 m           6.084 m
   power at the workload           80.94 mW          80.95 mW
   IR drop VDD, VSS                1.81, 7.98 mV     1.80, 1.99 mV
   supply EM, worst (LEF limit)    35.1%             16.1%

``make em`` in the same run gives the whole table and the tap currents:

.. code-block:: text

   layer      kind      items     worst  > 45%  > 60%   worst at (um)
   Metal1     wire     770778     16.1%      0      0   VSS 928.79 517.86
   Via1       via       18951      2.4%      0      0   VDD 1475.38 113.40
   Via2       via       18951      2.4%      0      0   VDD 1475.38 113.40
   Via3       via       18951      2.4%      0      0   VDD 1475.38 113.40
   Metal4     wire       5320      1.9%      0      0   VSS 584.46 441.66
   Via4       via       28463      2.4%      0      0   VDD 1475.38 113.40
   Metal5     wire      35446      4.4%      0      0   VDD 602.39 461.66
   TopVia1    via       21930      1.6%      0      0   VDD 605.98 461.66
   TopMetal1  wire      22247      1.8%      0      0   VDD 1210.78 852.94
   TopVia2    via        2752      2.7%      0      0   VSS 1834.48 1230.94
   TopMetal2  wire      10234      8.6%      0      0   VDD 1820.75 1193.14

   net  tap layer      x (um)     y (um) current (mA)   x1.25 (mA)
   VDD  TopMetal2      608.64     437.14       10.418       13.023
   VDD  TopMetal2     1825.92     437.14       14.942       18.678
   VDD  TopMetal2     1217.28     815.14       14.864       18.580
   VDD  TopMetal2      608.64    1193.14       11.433       14.291
   VDD  TopMetal2     1825.92    1193.14       15.800       19.750
   VDD  all taps                               67.457       84.321
   VSS  TopMetal2      608.64     474.94       10.392       12.990
   VSS  TopMetal2     1825.92     474.94       15.782       19.728
   VSS  TopMetal2     1217.28     852.94       14.298       17.873
   VSS  TopMetal2      608.64    1230.94       10.988       13.735
   VSS  TopMetal2     1825.92    1230.94       15.995       19.994
   VSS  all taps                               67.455       84.319

   PASS em: worst 16.1% of the LEF limit on Metal1
   PASS feed: 489 rail runs, 1 explained stretches beyond the pitch

The project's other checks passed in the same run: the floorplan check on
the final database (utilization 65.8%, 576 ``A_DOUT`` nets with one
register load within 50 um), the clock check (insertion 2.628 ns, skew
0.476 ns, 421 of 421 trunk nets at twice width and spacing), the
four-state reset check, the shift simulation through all eight chains of
the final netlist, the views check, the maps and every check's bad
cases. ``make bist-final`` on ge24c's final database passed at both
corners with its extracted delays (``bist_final.rst``).

8 Release run
=============

``signoff run signoff/bhaktapur_eq.toml --release --out
build/signoff/release -j 8`` in a clean clone of commit 60aa475, which adds
so24's record, on the same build folder (08:01 to 08:26 UTC), passed with
the recorded figures compared against ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 378 s
   PASS  lvs          13 of 13 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1091 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bhaktapur_eq: 32 passed; not applicable: levels, faults

The release's DRC ran 590 KLayout rules. The sign-off so24 ran 862, the
kit's extra rules included, with no marker.

9 Not done
==========

The stage's runs ge24a and ge24b, and trial t24, were not signed off.
No run of the grid ECO kept a stack that blocks a net within 20 ps of a
timing limit, so the effect of routing such a net again was not measured
on the final database. The TopMetal2 density over the block is not
checked by the deck, as in release 1.0.
