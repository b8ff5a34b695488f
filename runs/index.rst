.. ===========================================================================
.. index.rst : table of flow runs
.. ===========================================================================

======================
Bhaktapur-EQ flow runs
======================

Every synthesis and placement run is listed below. Setup slack is at the slow
corner (1.08 V, 125 C) in mode ``func`` (``bist`` gave the same figures in
every run), hold slack at the fast corner, with ideal clocks before the
clock tree and propagated clocks after it, on placement parasitics up to
the clock tree, global-route parasitics at global route and extracted
parasitics after detailed routing. Overflow is the global router's total
after one extra iteration up to run g10 and after at most 40 from run g11,
and DRC is the detailed router's violation count. Cells are logic cells
without ABC's buffers up to run p6 and all placed cells from run p7, and
area is the standard-cell area in the stage named. The flow commit of runs
p7 to r7 is a79c632, of runs g9 and g10 the working tree before 70095c3,
of runs s11 to r11 70095c3, of runs p12 to r12 e0292bb to 89e914e, of
run r12e 542eb91, and of the runs from s13 on 134183f and the commits
named in ``route_r13.rst``. RTL freeze is declared at ab0a302.

=====  ===========  ==========  =========  =========  =========  ========  =======  ========  ==========
Run    RTL commit   Stage       WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC      Cells     Area (mm2)
=====  ===========  ==========  =========  =========  =========  ========  =======  ========  ==========
s1     65d4be5 (1)  synthesis   n/a        n/a        n/a        n/a       n/a      83,165    1.128
p1     e0a6a5c      placement   -1.536     -53.52     -0.196     n/a       n/a      83,460    n/r
p2     e0a6a5c      placement   -0.975     -5.31      -0.196     n/a       n/a      83,460    n/r
s3     50f3bf4      synthesis   n/a        n/a        n/a        n/a       n/a      76,438    0.970
p3     50f3bf4      placement   -0.401     -1.34      -0.204     n/a       n/a      76,438    n/r
p4     50f3bf4      placement   -0.253     -0.47      -0.212     n/a       n/a      76,438    1.239
s5     b4a5a8a      synthesis   n/a        n/a        n/a        n/a       n/a      76,562    0.971
p5     b4a5a8a      placement   -0.180     -0.54      -0.197     n/a       n/a      76,562    1.241
s6     d61eed9      synthesis   n/a        n/a        n/a        n/a       n/a      76,696    0.978
p6     d61eed9      placement   -0.145     -0.26      -0.218     n/a       n/a      76,696    1.248
c6     d61eed9      clock tree  -0.184     -0.33      +0.040     n/a       n/a      76,696    n/r
g1     d61eed9      global      n/r        n/r        n/r        22,280    n/a      n/r       n/r
                    route
p7     d61eed9      placement   -0.075     -0.08      n/r        n/a       n/a      96,360    1.257
c7     d61eed9      clock tree  -0.179     -0.51      +0.040     n/a       n/a      n/r       n/r
g7     d61eed9      global      -0.814     -194.93    -0.059     5,080     n/a      n/r       n/r
                    route
g8     d61eed9      global      n/r        n/r        n/r        9,902     n/a      n/r       n/r
                    route
r7     d61eed9      detailed    n/r        n/r        n/r        5,080     33,580   96,360    1.257
                    route
c9     d61eed9      clock tree  -0.178     -0.44      +0.041     n/a       n/a      95,602    1.246
g9     d61eed9      global      n/r        n/r        n/r        6,062     n/a      n/r       n/r
                    route
c10    7972746 (2)  clock tree  -0.098     -0.10      +0.040     n/a       n/a      96,839    1.259
g10    7972746 (2)  global      n/r        n/r        n/r        7,242;    n/a      n/r       n/r
                    route                                        0 (3)
s11    ab0a302      synthesis   n/a        n/a        n/a        n/a       n/a      77,203    0.982
p11    ab0a302      placement   -0.632     -1.19      n/r        n/a       n/a      96,806    1.258
c11    ab0a302      clock tree  -0.770     -1.39      +0.040     n/a       n/a      n/r       n/r
g11    ab0a302      global      -3.153     -339.99    -0.356     0         n/a      n/r       n/r
                    route
r11    ab0a302      detailed    n/r        n/r        n/r        0         56,207   n/r       n/r
                    route (4)
p12    ab0a302      placement   +0.019     0.00       n/r        n/a       n/a      96,664    1.259
c12    ab0a302      clock tree  -0.028     -0.03      +0.040     n/a       n/a      n/r       n/r
g12    ab0a302      global      -1.981     -306.78    -0.035     0         n/a      n/r       n/r
                    route
r12    ab0a302      detailed    -2.446     -455.2     -0.068     0         71       n/r       n/r
                    route (5)
r12e   ab0a302      ECO (6)     -1.047     -127.5     -0.032     n/a       0        n/r       n/r
s13    ab0a302      synthesis   n/a        n/a        n/a        n/a       n/a      77,203    0.982
p13    ab0a302      placement   +0.013     0.00       n/r        n/a       n/a      96,649    1.259
c13    ab0a302      clock tree  -0.112     -0.15      +0.040     n/a       n/a      n/r       n/r
g13    ab0a302      global      -0.411     -19.15     +0.011     0         n/a      n/r       n/r
                    route (7)
r13    ab0a302      detailed    n/r        n/r        n/r        0         107      n/r       n/r
                    route (8)
s14    209d05e      synthesis   n/a        n/a        n/a        n/a       n/a      76,868    0.981
p14    209d05e      placement   +0.024     0.00       n/r        n/a       n/a      96,172    1.256
c14    209d05e      clock tree  -0.043     -0.09      +0.040     n/a       n/a      n/r       n/r
g14    209d05e      global      -0.227     -1.19      -0.023     4         n/a      n/r       n/r
                    route (9)
g14b   209d05e      global      -1.392     -2.64      -0.023     4         n/a      n/r       n/r
                    route (10)
r14    209d05e      detailed    -3.342     -206.59    -0.130     4         327      n/r       n/r
                    route (11)
e14    209d05e      ECO and     -5.729     -233.29    -0.203     n/a       97       n/r       n/r
                    final (12)
t15    209d05e      global      n/r        n/r        n/r        2 to 4    n/a      n/r       n/r
                    route (13)
t15b   209d05e      global      n/r        n/r        n/r        0         n/a      n/r       n/r
                    route (13)
r15    e5e6f0c      clock tree  -0.666     -33        n/r        n/a       n/a      n/r       n/r
                    (14)
t15d   e5e6f0c      global      n/r        n/r        n/r        98        n/a      n/r       n/r
                    route (14)
r16    3c00045      clock tree  n/r        n/r        n/r        n/a       n/a      n/r       n/r
                    (15)
s17    3c00045      synthesis   n/a        n/a        n/a        n/a       n/a      76,922    1.006
p17    3c00045      placement   -1.933     n/r        n/r        n/a       n/a      100,004   1.332
p18    3c00045      placement   -0.506     -2.84      n/r        n/a       n/a      99,843    1.330
c18    3c00045      clock tree  -0.343     -2.06      +0.040     n/a       n/a      n/r       n/r
g18    3c00045      global      -0.815     -9.58      +0.047     0         n/a      n/r       n/r
                    route
r18    3c00045      detailed    -0.481     -3.33      -0.004     0         0        n/r       n/r
                    route (16)
e18    3c00045      ECO (18)    -0.481     -3.33      -0.004     n/a       0        n/r       n/r
so18   3c00045      sign-off    -0.449     -3.04      -0.002     n/a       n/r      n/r       n/r
                    (19)
e18b   3c00045      ECO (22)    -0.145     -0.71      -0.004     n/a       0        n/r       n/r
s19    d3efb88      synthesis   n/a        n/a        n/a        n/a       n/a      77,443    1.012
p19    d3efb88      placement   -0.004     -0.00      n/r        n/a       n/a      99,127    1.323
c19    d3efb88      clock tree  -0.174     -0.25      +0.040     n/a       n/a      n/r       n/r
g19    d3efb88      global      -1.058     -49.52     -0.091     0         n/a      n/r       n/r
                    route (17)
g19b   d3efb88      global      -0.414     -5.59      -0.009     0         n/a      n/r       n/r
                    route (20)
p20    d3efb88      placement   -0.004     -0.00      n/r        n/a       n/a      99,127    1.323
c20    d3efb88      clock tree  -0.179     -0.71      +0.039     n/a       n/a      n/r       n/r
                    (21)
g20    d3efb88      global      -0.459     -2.09      +0.043     0         n/a      99,459    n/r
                    route
c21    d3efb88      clock tree  -0.138     -0.76      +0.053     n/a       n/a      n/r       n/r
g21    d3efb88      global      -0.302     -1.32      +0.052     0         n/a      n/r       n/r
                    route
r21    d3efb88      detailed    +0.091     0.00       -0.015     0         0        n/r       n/r
                    route (16)
e21    d3efb88      ECO (23)    +0.091     0.00       -0.015     n/a       n/a      n/r       n/r
so21   d3efb88      sign-off    +0.102     0.00       -0.010     n/a       0        102,092   1.416
                    (24)
e21b   d3efb88      ECO (25)    +0.144     0.00       +0.005     n/a       0        n/r       n/r
s22    2442f2b      synthesis   n/a        n/a        n/a        n/a       n/a      77,443    1.012
                    (26)
p22    2442f2b      placement   n/r        n/r        n/r        n/a       n/a      99,127    1.323
c22    2442f2b      clock tree  -0.138     -0.76      +0.053     n/a       n/a      n/r       n/r
g22    2442f2b      global      -0.100     -1.01      -0.028     0         n/a      n/r       n/r
                    route (27)
r22    2442f2b      detailed    +0.059     0.00       -0.041     0         0        n/r       n/r
                    route
e22t3  d3efb88      ECO (28)    +0.144     0.00       +0.005     n/a       0        n/r       n/r
e22    2442f2b      ECO (29)    +0.059     0.00       +0.002     n/a       0        n/r       n/r
so22   2442f2b      sign-off    +0.075     0.00       +0.000     n/a       6        102,183   1.417
                    (30)
e22b   2442f2b      ECO (31)    +0.059     0.00       +0.003     n/a       0        n/r       n/r
so22b  2442f2b      sign-off    +0.075     0.00       +0.000     n/a       6        102,184   1.417
                    (32)
t22    2442f2b      routing     n/a        n/a        n/a        n/a       0        n/r       n/r
                    trial (33)
s23    2442f2b      synthesis   n/a        n/a        n/a        n/a       n/a      77,443    n/r
                    (34)
g23    2442f2b      global      -0.100     -1.01      -0.028     0         n/a      n/r       n/r
                    route (27)
r23    2442f2b      detailed    +0.059     0.00       -0.041     0         0        n/r       n/r
                    route
e23    2442f2b      ECO (35)    +0.059     0.00       +0.003     n/a       0        n/r       n/r
e23b   2442f2b      ECO (35)    +0.059     0.00       +0.003     n/a       0        n/r       n/r
so23   2442f2b      sign-off    n/r        n/r        n/r        n/a       0        n/r       n/r
                    (36)
so23b  2442f2b      sign-off    +0.074     0.00       +0.000     n/a       0        102,186   1.417
                    (37)
rel23  2442f2b      release     +0.074     0.00       +0.000     n/a       0        102,186   1.417
                    (38)
r24    2442f2b      detailed    +0.059     0.00       +0.003     0         0        n/r       n/r
                    route (39)
t24    2442f2b      grid ECO    +0.089     0.00       -0.008     n/a       0        n/r       n/r
                    trial (40)
ge24a  2442f2b      grid ECO    n/r        n/r        n/r        n/a       0        n/r       n/r
                    (41)
ge24b  2442f2b      grid ECO    +0.071     0.00       +0.000     n/a       0        102,186   n/r
                    (42)
ge24c  2442f2b      grid ECO    +0.056     0.00       +0.003     n/a       0        102,186   n/r
                    (43)
so24   2442f2b      sign-off    +0.072     0.00       +0.000     n/a       0        102,186   1.417
                    (44)
rel24  2442f2b      release     +0.072     0.00       +0.000     n/a       0        102,186   1.417
                    (45)
s25    c629ea3      synthesis   n/a        n/a        n/a        n/a       n/a      77,057    1.003
p25    c629ea3      placement   n/r        n/r        n/r        n/a       n/a      99,443    1.326
c25a   c629ea3      clock tree  -0.244     -1.75      +0.038     n/a       n/a      n/r       n/r
                    (46)
c25    c629ea3      clock tree  -0.127     -1.63      +0.038     n/a       n/a      n/r       n/r
                    (47)
g25    c629ea3      global      -0.422     -6.40      +0.035     0         n/a      n/r       n/r
                    route
r25    c629ea3      detailed    -0.119     -0.65      -0.001     0         0        n/r       n/r
                    route
e25    c629ea3      ECO         +0.085     0.00       +0.024     n/a       0        n/r       n/r
e25b   c629ea3      ECO         +0.085     0.00       +0.024     n/a       0        n/r       n/r
cr25   c629ea3      clock       n/r        n/r        n/r        n/a       0        n/r       n/r
                    route (48)
f25    c629ea3      final       +0.085     0.00       +0.012     n/a       n/a      102,546   n/r
so25   c629ea3      sign-off    +0.096     0.00       +0.019     n/a       0        102,546   1.422
                    (49)
t26    c629ea3      global      n/r        n/r        n/r        n/r       n/a      n/r       n/r
                    route (50)
s26    38d14b4,     synthesis   n/a        n/a        n/a        n/a       n/a      77,889    1.009
       607124b
       (51)
p26    (51)         placement   -0.111     n/r        n/r        n/a       n/a      100,532   1.334
c26    (51)         clock tree  -0.118     -0.52      +0.036     n/a       n/a      n/r       n/r
                    (52)
g26    (51)         global      -0.301     -5.64      -0.006     0         n/a      n/r       n/r
                    route
r26    (51)         detailed    +0.057     0.00       -0.024     0         0        n/r       n/r
                    route (53)
e26    (51)         ECO         +0.128     0.00       +0.025     n/a       0        n/r       n/r
e26b   (51)         ECO         +0.128     0.00       +0.025     n/a       0        n/r       n/r
cr26   (51)         clock       n/r        n/r        n/r        n/a       n/a      n/r       n/r
                    route (54)
f26    (51)         final       +0.128     0.00       +0.025     n/a       n/a      n/r       n/r
so26   (51)         sign-off    +0.136     0.00       +0.013     n/a       0        103,589   1.428
                    (55)
s27    740c1c5      synthesis   n/a        n/a        n/a        n/a       n/a      77,598    1.005
       (56)
p27    (56)         placement   +0.033     n/r        n/r        n/a       n/a      102,446   1.358
c27    (56)         clock tree  -0.075     -0.17      +0.039     n/a       n/a      n/r       n/r
                    (57)
g27    (56)         global      -0.200     -0.27      +0.001     0         n/a      n/r       n/r
                    route
r27    (56)         detailed    +0.313     0.00       -0.003     0         0        n/r       n/r
                    route (58)
e27    (56)         ECO         +0.321     0.00       -0.002     n/a       0        n/r       n/r
e27b   (56)         ECO         +0.321     0.00       +0.020     n/a       0        n/r       n/r
cr27   (59)         clock       n/r        n/r        n/r        n/a       0        n/r       n/r
                    route
f27    (59)         final       +0.321     0.00       +0.020     n/a       n/a      105,452   n/r
so27   (59)         sign-off    +0.329     0.00       +0.021     n/a       0        105,452   1.451
                    (60)
s28    740c1c5      synthesis   n/a        n/a        n/a        n/a       n/a      77,598    n/r
       (61)
p28    (61)         placement   +0.033     n/r        n/r        n/a       n/a      102,446   1.358
c28    (61)         clock tree  -0.075     -0.17      +0.039     n/a       n/a      n/r       n/r
g28    (61)         global      +0.004     0.00       +0.000     0         n/a      n/r       n/r
                    route (62)
r28    (61)         detailed    +0.230     0.00       -0.001     0         0        n/r       n/r
                    route (63)
e28    (64)         ECO         +0.247     0.00       +0.004     n/a       0        n/r       n/r
e28b   (64)         ECO         +0.247     0.00       +0.027     n/a       0        n/r       n/r
cr28   (64)         clock       n/r        n/r        n/r        n/a       0        n/r       n/r
                    route
f28    (64)         final       +0.247     0.00       +0.027     n/a       n/a      109,400   n/r
so28   (64)         sign-off    +0.254     0.00       +0.025     n/a       0        109,400   1.473
                    (65)
=====  ===========  ==========  =========  =========  =========  ========  =======  ========  ==========

Notes to the table:

- (1) working tree after that commit, with the trellis still being
  written.
- (2) the RTL of that commit, synthesized with an earlier draft of its
  synthesis script.
- (3) 7,242 after one extra iteration, 0 after 17.
- (4) stopped in the second pass of the detailed router, in favour of run
  p12.
- (5) slack from the sign-off run on the final layout, which has no ECO
  (the ECO stage stopped in its detailed route); DRC is the detailed
  router's last count, where the sign-off's routing check found none.
- (6) the ECO stage rerun on the routed database of r12 (flow commit
  542eb91), timed by the sign-off's timing checks; 287 clock trunk nets
  had opens, so the slack is not a clean figure (``route_r12.rst``,
  section 5).
- (7) after repair on global-route parasitics; before it, setup -1.209 ns
  (TNS -303.82 ns) and hold -0.017 ns.
- (8) stopped in the first antenna round at 190 violations; run r13t
  takes its routed database before the rounds through the ECO and the
  final stage (``route_r13.rst``).
- (9) after repair on global-route parasitics, at the slow corner for
  setup and hold; the stage then stopped before writing its database
  (``route_r13.rst``, section 6).
- Runs s14 to g14 are of the RTL with the tap rotation in two steps
  (commit 209d05e), on the flow of commit a9d6677, and g14 of e921334.
- (10) run r14, ``make signoff`` at flow commit ab442f3, from the
  outputs of s14 to c14 (``route_r14.rst``): the global-route stage's
  closing report after antenna repair and fill; after timing repair it
  read -0.227 ns, as in g14. Hold is at the fast corner.
- (11) on the scaled extraction of the routed database, as the ECO read
  it; DRC after the main route's passes 0 to 8 was 141, after two antenna
  rounds 327.
- (12) the final stage's report on its own extraction; DRC is the ECO
  route's last count. The sign-off figures of r14 are in
  ``route_r14.rst``, section 6.
- (13) trials on the clock-tree database of c14 with the trunk rule on
  Metal3 to Metal5: t15 with 15% of Metal5 kept (overflow after 40
  iterations; its repair after antenna repair stopped with EST-0104),
  t15b with 5% (0 after 9 iterations).
- (14) the first pin-register RTL (sample macros only), on the flow of
  commit 13bac22 with the read registers' own clock trees; check-clock
  passed (insertion 2.568 ns, skew 0.395 ns). t15d is a global route of
  r15 stopped after 8 iterations; the overflow was Metal5 71 and Metal3
  24, at the mouths of the sample channels.
- (15) stopped in its clock-tree stage when its machine was replaced; no
  figures.
- Runs s17 to r18 are in ``route_r18.rst``. p17 is on the flow of commit
  f4c785a, p18 and c18 of 652b05f, g18 and r18 of 33facdb. p17's setup
  figure is after legalization, with 324 rebuffer cells in the netlist.
- (16) on the slow and fast extraction of the routed database, before
  any ECO, in mode func; DRC is the router's count after the main route
  and the two antenna rounds.
- (18) a trial of the rewritten ECO stage on r18's routed database; the
  figures are its report before repair, and DRC is its router's count
  after its first reroute. It stopped on a script fault before its hold
  repair (``route_r18.rst``, section 7).
- (19) the whole sign-off on r18's routed database taken through the
  final stage without an ECO (``route_r18.rst``, section 6).
- (17) the first route's figures, before repair; the stage stopped at
  the start of its setup repair with GRT-0228 (``route_r18.rst``,
  section 8). Runs s19 to g19 are of the RTL with the whitening's
  carry-select sums, on the flow of commit 33facdb.
- (20) c19's database through the global-route script of commit
  0d06dde, which repairs in one incremental session; figures after
  antenna repair (``route_r20.rst``, section 2).
- (21) the third tree on p20's placement; the first two failed the clock
  check (``route_r20.rst``, section 3). Runs p20 on are on the flow of
  commit a13545a and later, and are in ``route_r20.rst``.
- (22) the ECO stage of commit be197fa on r18's routed database, its
  one round kept, on the round's own extraction (``eco_r18.rst``).
- (23) the ECO stage on r21's routed database, three runs (two in the
  flow at 10 and 9 threads, trial e21 at 4); figures are its report
  before repair. Each stopped on an assertion inside the timer
  (``route_r20.rst``, sections 8 and 9), so there is no after figure.
- (24) ``make signoff SIGNOFF_ARGS=--record`` on r21's routed database
  copied to the ECO's output by hand; DRC is the sign-off's count, area
  the standard-cell area of the final layout.
- (25) the ECO stage of commit c6ddd47 on a copy of r21's routed
  database, 8 threads; figures are its report after the round, on the
  round's extraction; 36 slew and 7 capacitance pins are left
  (``route_r20.rst``, section 10). No sign-off run on it.
- (26) runs s22 on lay out the RTL of commit 2442f2b, whose RTLIL is
  that of d3efb88, from an empty build folder (``route_r22.rst``).
- (27) slew and capacitance repaired with margins of 20% (commit
  0cab5b4).
- (28) the ECO stage of commit fc2c680 (electrical repair on the
  extraction) on a copy of r21's routed database, 4 threads; trials e22t
  and e22t2 before it are described in ``route_r22.rst``, section 4.
- (29) the ECO stage of commit fc2c680 in ``make signoff`` on r22, 11
  threads; 1 slew pin left on its extraction.
- (30) ``make signoff SIGNOFF_ARGS=--record THREADS=11`` on e22's
  database; hold +0.00045 ns; DRC is the sign-off's count (M4.b and
  M5.b beside held trunk wires, ``route_r22.rst``, section 7).
- (31) the ECO stage run a second time on e22's result (commit 8a1e0db,
  8 threads), in a copy of r22's build folder with the first run's
  signature renewed by hand (``route_r22.rst``, section 8).
- (32) ``make signoff SIGNOFF_ARGS=--record THREADS=11`` on e22b's
  database, the closing sign-off of this layout.
- (33) the trunk wires drawn as obstructions and two nets routed again on
  a copy of e22b's database, by a script outside the flow; DRC is the
  sign-off's routing check alone (``route_r22.rst``, section 10).
- (34) ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean
  clone of commit 224d4ba with an empty build folder: synthesis to GDS on
  the flow of commit c2dac48 (``route_r23.rst``). Placement and clock
  tree are those of p22 and c22 in every reported figure and are not
  listed again.
- (35) the ECO stage with the trunk wires drawn as obstructions during
  its routes, run twice as in e22 and e22b, in the same ``make``.
- (36) the first sign-off of r23, stopped before its DRC ended; it
  failed on the committed views of r22b and on a pending row that
  matched nothing, and its routing check passed every rule item; DRC is
  that check's count.
- (37) ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` at commit
  30a006f on r23's build folder, no stage redone: SIGNOFF PASS, 30
  passed; hold +0.0003 ns; DRC is the sign-off's count.
- (38) ``signoff run --release`` at commit 30a006f on r23's build
  folder, its own output folder: SIGNOFF PASS, 31 passed, the recorded
  figures included.
- (39) ``make gds THREADS=11`` at commit 8e37af5, the release 1.0
  commit, from an empty build folder: synthesis to the final stage
  repeat r23 and its ECO runs e23 and e23b in every reported figure
  (``route_r24.rst``); the figures are the final stage's.
- (40) the grid ECO stage on a copy of r24's database before its antenna
  rounds, on that database's own extraction, 4 threads; it stopped on
  hold and antenna figures worse than before (``route_r24.rst``,
  section 5).
- (41) the grid ECO stage on r24's final database, stopped on antenna
  nets 0 to 1.
- (42) the same with ``forward_ram[1]``'s ``A_BIST_WEN`` net kept as
  released; every class as before or better, slack from the sign-off's
  slack check on it; its stacks moved along their straps left gaps over
  the pitch, and its sign-off was stopped.
- (43) the same with every full stack at its strap's centre, the
  release 1.1 layout; figures are the stage's own.
- (44) ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean clone
  of commit 51f87b5 on r24's build folder, no stage redone.
- (45) ``signoff run --release`` at commit 60aa475 on the same build
  folder, its own output folder.
- (46) release 1.2's first clock tree, one repeater on each clock net
  over 700 um; the run was stopped in detailed routing
  (``route_r25.rst``). Trial ck2 on a copy of its placement at 4 threads
  gave the figures of c25.
- (47) repeaters by load group (commit 138a19d); the stages from here
  on are run r25, ``make gds THREADS=11`` from commit 138a19d to
  bb9267a (``route_r25.rst``).
- (48) the clock route stage: six detoured clock nets routed again and
  one register moved to another leaf; trial cr on a copy of r25's
  routed database at 4 threads, without the move, stopped on a net 3 um
  longer than before.
- (49) ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean clone
  of commit bb9267a on r25's build folder, no stage redone.
- (50) trial of the trunk rule on every layer, on release 1.2's RTL
  with the flow of commit cee7cc5 at 8 threads; its clock tree passed
  ``trunk_rule`` on 469 nets with 1,732 buffers and clock gates padded,
  and its database served the crossing check of the narrowed FIFO
  pointer entry. It was stopped in global route when r26 began.
- (51) the RTL of the merge of those commits with the GMSK data-bit rule
  and the four control fixes (change history 2.7 and 2.8); the stages
  from here on are run r26, ``make gds THREADS=14`` in a clone of commit
  35f30d9 (``route_r26.rst``).
- (52) 3 port buffers, 1 gate buffer and 28 trunk repeaters, 451 trunk
  nets with the rule on Metal1 to Metal5; placement estimate of the
  clock check: insertion 2.503 ns, skew 0.558 ns.
- (53) 0 violations after 11 passes (50,994, 26,881, 24,210, 1,365, 107,
  52, 22, 9, 5, 5, 0) and two antenna rounds (70 and 4 nets, 119
  diodes); figures from the ECO stage's reading of the extraction.
- (54) two attempts to route the 8 detoured clock nets again were not
  kept (one net twice as long and a short to VSS; one net longer); the
  stage of commit 121eb7f, which routes again only nets with a pin over
  150 ps and keeps ``clknet_5_17_0_front_clk``, routed none. The clock
  route, final and GDS stages ran at 10 threads.
- (55) ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
  of commit 094bf0d on r26's build folder, no layout stage redone:
  ``SIGNOFF PASS bhaktapur_eq: 30 passed``; the project's clock check on
  the final extraction fails two rules (``route_r26.rst``, section 5).
- (56) the RTL of change history 2.9; run r27, ``make place
  THREADS=10`` in a clone of commit 740c1c5, then ``make gds
  THREADS=10`` in the same clone at commit 6ef2667, whose flow up to
  placement is the same (``route_r27.rst``).
- (57) 3 port buffers, 25 trunk repeaters, 8 buffers copied and 1 moved
  for loads behind a macro, 460 trunk nets with the rule; placement
  estimate of the clock check: insertion 2.473 ns, skew 0.516 ns, worst
  transition 111.8 ps typical. A first tree at commit 793e5de, made in
  the same clone and stopped in global route, read 269.4 ps on a leaf
  of three registers 1,061 um apart.
- (58) 0 violations after 12 passes and two antenna rounds (77 and 3
  nets, 113 diodes); slack of its extraction as the first ECO read it.
- (59) the clock route stage of commit f00385e, run in r27's clone
  after a pull to that commit (only the stage's script differs), moved
  one leaf buffer to a nearer net of its tree level and routed both nets
  again; the final stage followed (``route_r27.rst``, sections 7 and 8).
- (60) ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone
  of commit 5301cc6 on r27's build folder, no layout stage redone:
  ``SIGNOFF PASS bhaktapur_eq: 30 passed``; the project's clock check on
  the final extraction fails only its trunk-wire rule, and the zero-delay
  scan shift simulation fails on chain 4 (``route_r27.rst``, sections 9
  to 11).
- (61) the RTL of change history 2.9 with the antenna diodes at the
  SRAM pins of datasheet 12.7; run r28, ``make cts THREADS=12`` at
  commit 47ac241, then ``make gds THREADS=12`` at commit 7f9d5cd, in
  the main checkout on an empty build folder. Synthesis, placement and
  the tree repeat run r27's figures (``route_r28.rst``).
- (62) 3,914 diodes at SRAM pins after repair, then the router's antenna
  repair (527 diodes); +0.020 ns and +0.023 ns hold before the diodes.
- (63) 0 violations after 9 passes and two antenna rounds (61 and 4 nets,
  110 diodes) in 56 min; slack of its extraction as the ECO read it.
- (64) the ECO of commit 896df55 (a register driver gets a buffer, not a
  larger master), after the first ECO stopped with FLW-0045; the second
  ECO, the clock route (one leaf moved, as in r27), final and GDS
  followed in the same make (``route_r28.rst``, sections 5 to 7). Cells
  in f28: placed cells read by the floorplan check, 3,914 SRAM-pin
  diodes among them.
- (65) ``signoff run --record -j 10`` in a clean clone of commit f6641df
  on r28's build folder after ``make views`` there, no layout stage
  redone: ``SIGNOFF PASS bhaktapur_eq: 30 passed``; the project's own
  checks beside it in the main checkout: the strict antenna deck fails on
  one standard-cell input at 200.04, the clock check on its trunk-wire
  rule and the zero-delay scan simulation on chain 4 (``route_r28.rst``,
  sections 7 to 9).
- n/a: the stage does not give the figure. n/r: not recorded.

The runs that decided something have records of their own:

- ``synth_cells.rst``: cells per unit at synthesis, and the sizing of the
  outline.
- ``place_bist_compare.rst``: runs p1 to p4, the SRAM read into the BIST
  compare and the repair settings.
- ``place_outline.rst``: runs p5 and p6, the outline sized for 56% on the
  current netlist, and the register before the 512x32 BIST compare.
- ``route_congestion.rst``: runs g1 to g6, the overflow over the SRAM
  columns and the floorplan that cleared most of it. Runs g2 to g6 are
  global routes of placed databases and are listed there only.
- ``route_first_pass.rst``: runs p7 to r7, the first detailed route to
  GDS, the Metal2 load (run g8) and the sign-off of r7.
- ``route_congestion.rst`` also holds runs g9 and g10, which moved the
  forward-metric RAMs to the die edges.
- ``signoff_r7.rst``: the first whole sign-off run, on run r7.
- ``route_r12.rst`` and ``signoff_r12.rst``: run r12 from global route to
  GDS, and its sign-off runs.
- ``route_r13.rst``: run r13, stopped in its antenna rounds, and the ECO
  trial r13t.
- ``route_r14.rst``: run r14, ``make signoff`` to its end with the whole
  sign-off, and the ECO trial r14e.
- ``views_r14.rst``: the hand-off views written from run r14, and the
  faults found in the earlier views.
- ``route_r18.rst``: runs s17 to r18 on the pin-register netlist: the
  tie cells and rebuffer chains of p17, the clock tree, global route g18
  and its EST-0104 stops, detailed route r18, its sign-off so18 without
  an ECO, the ECO trial e18, and runs s19 to g19.
- ``eco_r18.rst``: the ECO trials e18 and e18b on r18's routed database,
  the stacked rebuffer chain that made e18's first round worse, and the
  stage that keeps its best state.
- ``correlation_r14.rst``: the global-route estimate of r14 against its
  extraction, and the wire RC of ``flow/wire_rc.tcl`` taken from it.
- ``route_r20.rst``: runs p20 on, the closing layout of the carry-select
  netlist, with the global-route trial g19b.
- ``route_r22.rst``: runs s22 on, the rebuilt layout with global-route
  margins of 20%, the ECO's electrical repair on the extraction and its
  trials, and the sign-off runs of r22.
- ``route_r23.rst``: run r23, the closing layout made by ``make
  signoff`` from an empty build folder, and its sign-off so23b
  (SIGNOFF PASS).
- ``route_r28.rst``: release 1.5, run r28 with the antenna diodes at the
  SRAM pins, the ECO's stop on a register's larger master, and the strict
  antenna deck on the routed and final layouts.
- ``route_r27.rst``: release 1.4, run r27 with the deadline fix at a
  zero timeout, the guarded assertions and the clock tree rebuilt so that
  no clock net runs round a macro.
- ``route_r26.rst``: release 1.3, run r26 with the GMSK data-bit rule,
  the control fixes and the trunk rule on every layer, its ECO rounds,
  the clock route attempts, the final clock tree, the single-width pin
  stubs of the trunk nets, and its sign-off so26.
- ``route_r25.rst``: release 1.2, run r25 with the spare cells, the LLR
  read register, the clock repeaters and the grid's own stacks, the clock
  route stage, and the sign-off so25.
- ``route_r24.rst``: release 1.1, run r24 rebuilding release 1.0, the
  grid ECO runs t24 to ge24c that add the rail stacks by metal only, and
  the sign-off so24.
- ``bist_final.rst``: the memory BIST simulation of ``make bist-final`` on
  r18's routed database, where a first run failed on an SDF written
  without wires, and the earlier runs on the synthesized, placed and
  clock-tree netlists of the pin-register RTL.
- Run c6 is described with its figures in the datasheet, section 10.6: an
  insertion delay of 2.467 ns and a skew of 0.466 ns on ``clk_core``, the
  largest clock fanout 8, and 452 trunk nets with the double-width rule.
