# Bhaktapur-EQ

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem, built as one flat hardened block (`bhaktapur_eq`) in IHP
SG13G2 at 120 MHz. It captures both antennas' bursts, estimates and whitens
the channel against a cochannel interferer, equalizes each burst with a
16-lane sliding-window max-log-MAP trellis, and exchanges extrinsic LLRs with
the convolutional decoder for up to four passes. It holds 15 SRAM macros.

![Routed block, run r18](runs/route.png)

**State: not signed off.** Run r18 is the current layout, on the RTL of
commit 3c00045 (pin registers on the sample, parameter and forward
SRAMs) and the flow of commit 33facdb (`runs/route_r18.rst`). Its
stages ran from synthesis through global route and detailed route by
`make route`. The ECO was left out: the routed database went through
the final stage and the GDS as it was, and the whole sign-off run
(`signoff run`, called by hand, run so18) was made on it. The
figures below are from that run unless named. Against the previous
layout (run r14, `make signoff` with its ECO), the detailed router now
ends clean (0 violations after 8 passes, then 0 after both antenna
rounds), and the sign-off's routing, antenna and LVS checks pass
where r14 had 65 routing violations, 49 antenna nets and 9 shorts.
Setup misses by 0.449 ns on 15 endpoints (r14: 5.611 ns on 358), the
sample macros' data inputs behind the capture buffer and the whitening
determinant. Hold misses by 0.002 ns on 2 data inputs of
`apriori_ram[1]`, recovery and shift timing are met, 33 pins of one
trellis net are over the slew limit, 3 over the capacitance limit,
and 4 clock pins of the parameter bank's pin registers are over the
clock slew limit at the typical corner. The kit's DRC deck finds no
fault (it does not check density), so the routed layout is clean in
routing, antennas, DRC and LVS. The views
committed in `views/` are still those of r14, so the sign-off's rebuilt
check fails on this layout until `make views` is run and its output
committed.

Two runs follow r18. The ECO stage ran to its end on r18's routed
database as trial e18b (`runs/eco_r18.rst`): setup at the slow corner
went from -0.481 ns to -0.145 ns (TNS -3.33 to -0.71 ns) and slew pins
from 36 to 30, with hold, capacitance and fanout unchanged; the sign-off
was not run on its result. Runs
s19 to g19 lay out the RTL with the whitening's carry-select sums
(commit d3efb88), which takes the determinant off the list of misses
(placement -0.004 ns, clock tree -0.174 ns), but global route g19
stopped in its setup repair with a router fault (GRT-0228) that r18 did
not meet. The next step is a `make signoff` from a clean checkout of
this commit.

## RTL freeze

RTL freeze is declared at commit ab0a302. Its last two changes were
called for by failing runs: the BIST compare registers of the two SRAM
wrappers on gated clocks get a reset (the register-started BIST failed
at gate level), and two trellis assertions wait for reset (they fired
before reset in a simulation with random start values). The
synthesis script keeps register arrays word by word, so that the
comparison with the RTL pairs the right registers. `make ci` runs the
coverage check. Later RTL changes need a reason from a report, a review or
a failing test.

One change has been made since, at commit 209d05e: the trellis's tap
rotation registers the sum before the multiply by 181. The sign-off of
run r12e missed setup by 1.047 ns at the slow corner on that path (36
cells and 7.63 ns of logic in the 8.33 ns period; 86 of the 109 endpoints
that missed in the flow's report). The pass length is unchanged (the lane
table first reads the rotated taps four cycles after the last is
written). On the new RTL the bench passes 17 of 17, coverage is 99.7% of
lines and 99.0% of branches, and mutants are caught 29 of 30 and 17 of 20
(`signoff --only bench,coverage,mutants`). Run r14 laid it out: 76,868
logic cells at synthesis (trellis 52,170), and in its sign-off the bench
passed on the synthesized and final netlists (24 of 24), the final
netlist was proved equal to the synthesized one, and the comparison with
the RTL passed. Runs r12 and r13 are of the RTL of ab0a302.

A second change follows run r14, at commits e5e6f0c and 290f5bb: each
sample SRAM's output is held in a pin register (`dout_q`) in its wrapper,
and the sample bank selects among the eight registered words in the next
cycle. The sign-off of r14 missed setup by 5.611 ns at the slow corner from
`sample_ram[4]` into `fr_rdata[45]`, where the access, the eight-way select
and up to 1.2 mm of wire along the sample column shared one cycle. Sample
read data is now valid three cycles after the read (datasheet, section
2.3), and the trellis, whitening and estimator are retimed to it. The BIST
compare reads the pin register. The pass length is unchanged. On this RTL
the bench passes 17 of 17 at 9,067 cycles a pass (`signoff --only bench`),
and `make synth` gives 76,861 cells, with 613 flip-flops in the sample bank
(416 of them new). Coverage, mutants and the layout were not run on that
RTL.

A third change, at commit 4c93481, gives the parameter and forward SRAMs
pin registers too. The timing of r14 before its ECO, at the slow corner,
missed setup by 3.342 ns from `u_param_bank/param_ram/u_macro/A_DOUT` into
the BIST byte compare (`param_ram/bist_mismatch`), which read the raw macro
output, and by 0.457 ns on 26 endpoints (0.90 ns on 192 after the ECO)
from `forward_ram[1]` on the south edge into `u_trellis/alpha_buffer`
beside `forward_ram[0]`, 1.3 to 1.4 mm away, through the select between
the two macros in the access cycle. The 64x64 wrapper's pin register is now
the parameter bank's read register, so parameter reads still take two
cycles. The row buffer selects between the forward pin registers a cycle
later, and the second word of each 8PSK pair is read one slot earlier, so
the pass length is unchanged (datasheet, sections 2.3 and 7.6). Every BIST
compare reads a pin register, and its fault bit arrives five cycles after
the check. The floorplan places and fixes all 576 pin registers, and the
floorplan check's rule `macro_read` holds every `A_DOUT` net of the
sample, parameter and forward macros to one register load within 50 um.
On this RTL the bench passes 17 of 17 at 9,067 cycles a pass, also when
built with assertions, and `make synth` gives 76,922 cells and 8,258
flip-flops (trellis 4,708, parameter bank 88). `make place` passes every
floorplan rule, with the worst of the 576 nets at 17.9 um. On the placed
design (`make timing`: slow corner, estimated parasitics, ideal clocks)
setup is met in every mode (WNS +0.015 ns), the new `A_DOUT` paths into
their pin registers have +2.33 ns and the paths into `alpha_buffer`
+3.54 ns. The LLR macros' `A_DOUT` nets still drive two registers each
(+0.31 ns) and stay outside the rule (design review, finding 28). Clock
tree, routing and sign-off have not been run on this RTL.

The sign-off's checks of bench, coverage and mutants ran on this RTL as run
v16, at commit bf3335d (datasheet, section 14.10). The bench passes 17 of 17
at 9,067 cycles a pass, coverage is 99.7% of lines and 99.0% of branches,
and mutants are caught 29 of 30 and 20 of 20. The survivor, the BIST
controller's clock gate held open, changes no output of the block by the
proof of `make formal`. Two of the three that survived before now fail the
bench through new checks: the macro models check the enable rule around
`A_BIST_EN`, and the workload run checks the cycles of estimation and
whitening against the model (design review, findings 29 and 30). The unit
benches are retimed to the pin registers and pass 12 of 12 (`make unit`).

A fourth change, at commit d3efb88, shortens the carry chains of the
whitening's sums. Global-route run g18 (calibrated wire RC, slow corner)
missed setup by up to 0.815 ns at `det[52]` to `det[57]` (TNS -9.58 ns),
from `product[1]` through the 28-bit low half of the determinant sum and
the select of its upper half, with 7.7 ns of logic. `r22[27]` missed by
0.15 ns on placement parasitics through a chain of the same kind. The
determinant sum is now six carry-select segments of 8 to 12 bits, and the
r11, r22, x and y sums have two halves each. The segment sums are declared
keep, because ABC's area script otherwise folds the selects back into one
ripple chain. Function, cycles and register names are unchanged, and
Yosys proves the new whitening unit equal to the old one. The table below
gives the arrival at the worst endpoint of the synthesized netlist at the
slow corner, with ideal clocks and no wires.

| endpoints          | before   | after    |
|--------------------|----------|----------|
| `det`              | 5.93 ns  | 4.49 ns  |
| `r22`              | 5.29 ns  | 3.81 ns  |
| `acc_x`, `acc_y`   | 5.44 ns  | 4.18 ns  |

`make synth` gives 77,443 cells, 429 more in the estimator and whitening.
On this RTL the bench passes 17 of 17 at 9,067 cycles a pass, coverage is
99.7% of lines and 99.0% of branches, mutants are caught 29 of 30 and 20 of
20, and the unit benches pass 12 of 12. The `skid_data` and `weight_flat`
endpoints near zero in g18 have no long carry chain and are unchanged.
Placement, routing and sign-off timing have not been run on this RTL.

## Targets

The figures below come from run r18 (`runs/index.rst`,
`runs/route_r18.rst`) at commit 3c00045 of the RTL: synthesis s17,
placement p18, clock tree c18, global route g18 and detailed route r18,
and "sign-off so18", the whole sign-off run on r18's routed database
with no ECO. The figures of the previous layout, run r14, which went
through `make signoff` with its ECO, are in `runs/route_r14.rst`. Setup
is at the slow corner and hold at the fast corner unless named
otherwise, on extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 77,000 logic cells planned at synthesis, 160,000 ceiling | 76,922 logic cells at synthesis (trellis 51,843), 99,843 placed; 77,443 on the RTL of d3efb88 | runs s17, p18, s19; sign-off so18 (size) |
| Burst pass, 8PSK, 16 lanes | at most 10,125 cycles | 9,067 cycles | sign-off so18, bench `workload` |
| Bench, 17 runs | all pass | 17 of 17 | sign-off so18; run v16 and the checks of d3efb88 |
| Gate-level bench | all pass | 24 of 24 on the synthesized and routed netlists, the BIST run included | sign-off so18 |
| Memory BIST, final netlist | clean run passes, stuck bit found | both at the slow and fast corners with extracted delays | `make bist-final` on r18 |
| Equivalence, final to synthesized | proved | 6 of 6 items | sign-off so18 |
| Final netlist against RTL | proved or matched | 7 of 7 items; 1 of 28,203 compare points rests on 20,000 random cycles | sign-off so18 |
| Crossings | every crossing by its scheme | 13 of 13 pass | sign-off so18 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved to change no output | run v16, `make formal`, sign-off so18 |
| Coverage | 90% lines and branches | 99.7% lines, 99.0% branches | run v16, sign-off so18 |
| Utilization | 56% at synthesis | 56.0% at synthesis (run s11, datasheet section 12.1); 65.9% in the routed layout, fill left out | `check_floorplan` on r18's final database |
| Outline | 3:2 | 2,434.56 x 1,623.04 um | datasheet section 12.1 |
| Setup, slow corner | 0 | func and bist -0.449 ns (15 endpoints, TNS -3.04 ns: sample macro data inputs behind the capture buffer, the whitening determinant); shift, recovery and the typical corner met | sign-off so18 |
| Hold, fast corner | 0 | -0.002 ns in func, bist and shift (2 data inputs of `apriori_ram[1]`) | sign-off so18 |
| Port budgets and SDC | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | sign-off so18 |
| Clock insertion, skew | 3.0 ns, 0.6 ns | 2.737 ns, 0.555 ns at the register and SRAM clock pins | `check_clock` on r18's final database |
| Clock slew | 0.150 ns at the typical corner | 0.255 ns on 4 pin-register clock pins of `u_param_bank/param_ram` | sign-off so18 |
| Trunk rule | 2x width and spacing | 436 of 436 trunk nets | `check_clock` on r18's final database |
| Routing | no overflow, no violation | global overflow 0 after 8 iterations; detailed route 0 after 8 passes and after both antenna rounds; the sign-off's routing check passes | runs g18, r18; sign-off so18 |
| Antennas | none | none | sign-off so18 |
| Slew and capacitance | Liberty limits | 33 pins over slew (one net in `u_trellis/u_forward`) and 3 over capacitance at the slow corner, 6 `param_ram` data inputs over slew at the typical and fast corners | sign-off so18 |
| Power at the workload | none given | 81.5 mW from the supply taps' currents (67.9 mA a rail at 1.2 V); 76.4 mW (clock 33.0 mW) on r14 | `make em` on sign-off so18; sign-off of r14 |
| Static IR drop | 1.6% at peak power | 2.08 mV on VDD (0.17%), 7.44 mV on VSS (0.62%) | sign-off so18, `make maps` (`runs/ir_map.png`) |
| Electromigration | 60% of LEF limit at 1.25x | worst 58.4% of the limit, a Metal1 VSS rail at x 619 um, y 238 um, beside the sample_ram 0/1 channel; vias at most 18.5% (r14: 36.2%) | `make em`, `make maps` on sign-off so18 (`runs/em_map.png`) |
| DRC | clean | clean (density not checked by the deck; SRAMs as the kit's black boxes) | sign-off so18 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | sign-off so18 |
| Scan | 8 chains within 10% | 8 chains of 1,032 to 1,033 flops, 0.1% apart; shift simulation not run on r18 | `check_floorplan` on r18's final database |
| No control output unknown after reset | four-state RTL simulation | passes | `make fourstate` |

## Open items

Each open sign-off item stands in `signoff/pending` with its figure.

- The ECO stage times every mode at the slow and fast corners on
  extracted parasitics, repairs setup, hold and the electrical classes in
  one round, routes only the nets whose pins moved, holds the clock nets
  and their wires, adds antenna diodes where the route needs them, and
  keeps the round only if no class ends worse. Otherwise it ends on the
  routed input, and it never writes its database when a class is worse
  than it began (`make eco-check-bad` shows that stop on bad figure
  files). On r18 (trial e18b) it took 51 minutes at 4 threads and left
  setup at -0.145 ns, hold at -0.004 ns, 30 slew pins, 3 capacitance
  pins and 2 fanout nets. Its hold repair changed nothing, because it
  timed every net on estimates that hid the two misses.
- Setup at the slow corner (sign-off so18): -0.449 ns on 15 endpoints,
  11 of them the sample macros' `A_DIN` behind `u_capture/cap_buffer`
  and the rest the whitening determinant, which the RTL of d3efb88
  shortens (not yet routed). Hold misses by 0.002 ns at two
  `apriori_ram[1]` data inputs. Both wait for the ECO.
- Slew and capacitance: 33 slew pins on one net of `u_trellis/u_forward`,
  3 capacitance pins (a read register of `sample_ram[5]` and an input
  buffer) and 6 `param_ram` data inputs at the typical and fast corners.
  Repair on true parasitics is the ECO's.
- Clock slew at the typical corner: 4 clock pins of the parameter bank's
  pin registers at up to 255 ps against 150 ps. The worst hangs on a leaf
  net of `param_clk` whose 5 loads spread over 200 x 446 um: the tree
  stage builds channel trees only for the sample macros' pin registers,
  not yet for the parameter and forward ones.
- Clock skew is 0.555 ns against 0.6 ns on the tree of c18; the sample
  read registers' trees in the channels are the late end.
- Global route g19 (the RTL of d3efb88) stopped in its setup repair with
  GRT-0228, an edge usage of -4 in the incremental router; g18 ran the
  same script through. Not diagnosed.
- The hand-off views in `views/` and the pin table of the integration
  notes (`doc/integration_pins.rst`) were written by `make views` from the
  layout of run r14. On any other layout the sign-off's rebuilt check
  fails until the views that `make views` writes into `build/pnr/views`
  are copied over them and committed. The scan shift simulation and the
  four-state check were not run on r18.
- The supply EM check passes on r18 at 58.4% of its 60% limit, on a
  Metal1 rail beside the sample_ram 0/1 channel (r14: 36.2%). The rise
  was not examined; the pin registers and ties now sit in the channels.
- The memory BIST simulation on the final netlist (`make bist-final`)
  passes on r18's routed database with its extracted delays at the slow
  and fast corners. Its first run there failed on four macros because
  the SDF had been written without wires, which the runner now refuses
  (`runs/bist_final.rst`). The simulation covers hold only at the SRAM
  inputs, and it is to be repeated on the closing layout.
- The RTL comparison of the whole run on the first routed database of r12
  reported 593 registers differing while a second sign-off run's
  comparison ran at the same time; alone on the same files it passed, as
  in the sign-offs of r14 and so18. The sign-off command refuses a second
  run on an output folder in use, and r12's two runs had folders of their
  own, so a shared folder was not the cause; the cause is unexplained.
- Port budgets for `test_*`, `clk_*` and `rst_*` and the shift-mode copies
  of the locked budgets are in `signoff/bhaktapur_eq.toml` as the project's
  own, because the locked limits give none for them.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the bench with its bound checkers, the unit benches with their bad runs, the BIST clock gate proof, then the flow through global placement with the early sign-off and the floorplan check |
| `make synth` | ORFS synthesis at both corners, cells per unit |
| `make place` | floorplan, scan, power grid, global and detailed placement |
| `make cts` | the clock tree, then timing repair; `make timing-cts` and `make check-clock` report it |
| `make global-route`, `make route`, `make eco`, `make final` | global route with repair on its parasitics, then antenna repair and fill; detailed route with antenna rounds; extraction and the ECO (sizing, hold and slew repair on each corner's extraction, trunk nets rerouted); and the final database, DEF, netlist and extracted timing |
| `make gds` | the GDS, streamed by KLayout from the final DEF |
| `make views` | hand-off views in `build/pnr/views`: GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, SDC of each mode, and the pin table of the integration notes; `FINAL_DIR` may name another build's layout folder |
| `make eco-check-bad` | the ECO's comparison of every class before and after, on figure files that must pass or stop it |
| `make check-views`, `make check-views-bad` | ports, directions, bus widths and supply pins of the views against each other, and the check's bad-input cases |
| `make signoff` | everything above from a clean checkout, the hand-off views, the whole sign-off run, and the project's own checks on the final layout; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make em`, `make em-bad`, `make maps` | supply electromigration check and each supply tap's current from the sign-off run's current files, its bad-input cases, and the IR and current maps |
| `make timing` | slow- and fast-corner timing of the placed block in each mode |
| `make cases` | regenerates the bench's case files from the reference model |
| `make unit`, `make unit-bad` | the unit benches of capture, LLR bank, BIST, estimator with whitening, and trellis, and the runs on which their runner must fail |
| `make formal` | the proof that the BIST controller behind its clock gate held open changes no output, and its bad tasks |
| `make bench-checks` | every run of the top-level bench, with checkers bound into the clock gates, the whitening and the trellis |
| `make fourstate` | four-state reset check of the RTL in Icarus, and its self-test |
| `make scan-sim`, `make scan-sim-final` | shift simulation through all eight scan chains of the placed or final netlist, and its self-test |
| `make bist-final` | memory BIST simulation of the final netlist with the kit's SRAM models and the extracted delays of each corner. The BIST is started by pin and by register and followed by a clean burst, a second run with one stuck bit in `sample_ram[5]` must raise `test_bist_fail` and set bit 5 of `BIST_RESULT`, and the bench's self-test follows. `BIST_DESIGN` names another database or netlist, and `BIST_DELAYS` its delays (`placement`, `loads` or `unit`) |
| `make picture`, `make route-picture` | `runs/place.png` from the placed database, `runs/route.png` from the GDS |

Tools the project needs, as installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys, KLayout with its Python module (`$PYTHON_EXE`), Python 3
with NumPy, the IHP SG13G2 PDK (`$PDK_ROOT`), and the `signoff` command,
which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench; its bound checkers in `tb/checks/`, unit benches in `tb/unit/` |
| `model/` | bit-true reference model and the case generator |
| `tests/cases/` | the bench's case files, written by `model/make_cases.py`, and the checks' bad inputs |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS synthesis settings, the Tcl stages after synthesis and the own checks |
| `signoff/` | sign-off configuration, the locked limits, open items (`pending`) |
| `doc/` | datasheet, interface, integration notes, design review |
| `views/` | abstract LEF and Liberty of the last full layout, written by `make views` and compared with the rebuilt ones by sign-off |
| `runs/` | run table and records |
