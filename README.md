# Bhaktapur-EQ

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem, built as one flat hardened block (`bhaktapur_eq`) in IHP
SG13G2 at 120 MHz. It captures both antennas' bursts, estimates and whitens
the channel against a cochannel interferer, equalizes each burst with a
16-lane sliding-window max-log-MAP trellis, and exchanges extrinsic LLRs with
the convolutional decoder for up to four passes. It holds 15 SRAM macros.

![Routed block, release 1.3](runs/route.png)

**Release 1.4 is in work and not yet laid out to its end.** Its RTL
(commit 740c1c5) drops a return whose timer is loaded with `DEC_TIMEOUT`
0 at its deadline, as for every other value, and evaluates every hazard
assertion only out of reset, so `make fourstate` passes (8,482 samples).
Its flow (commits 793e5de and 6ef2667) builds the clock tree so that no
clock net has to run round a macro and no leaf spans more than 100 um.
Run r27 (`make gds THREADS=10` in a clean clone of commit 6ef2667) is
laying it out: it is routed with no violation (global overflow 0,
setup -0.200 ns and hold +0.001 ns at global route). On the routed
extraction the clock check reads 0.517 ns of skew and one clock pin at
154.9 ps at the typical corner, on a trunk net of 579 um that runs past
`param_ram`'s east end (r26: two pins at 240.3 ps; release 1.2: one at
152.9 ps). Its ECO was begun, and its clock route, final stage,
sign-off and BIST simulation of the final netlist are not yet made
(`runs/route_r27.rst`). The figures below are release
1.3's until r27 and its sign-off are made.

**Release 1.3: not signed off.** The sign-off command gives `SIGNOFF PASS bhaktapur_eq: 30 passed` (so26), but two of the project's own
checks fail on it: the four-state
reset check (`make fourstate`), on three assertions that fire on unknown
grants during reset (mended in release 1.4's RTL), and the clock check on
the final extraction (`make check-clock-final`), on two rules: the whole-tree clock transition
(240.3 ps at two leaf buffer inputs of one trunk net against 150 ps at
the typical corner) and the trunk rule's width at the pins (single-width
Metal2 stubs on 318 of 451 trunk nets, which the installed router draws
and has no command to avoid). The core clock skew, which release 1.2
missed, is met (0.590 ns against 0.6 ns). Release 1.3 is a base-layer
revision of release 1.2 with the same ports, pins and outline:

- GMSK LLRs carry the data bit d(n), not d(n) xor d(n-1) (datasheet
  sections 7.3 and 7.5); release 1.2's GMSK LLRs are wrong in about half
  of the bits on bursts modulated as 3GPP TS 45.004 does.
- A wait for a decoder return ends in the cycle in which it ends, a
  stalled return is dropped at its deadline (one cycle late when its
  timer is loaded with `DEC_TIMEOUT` 0, mended in release 1.4's RTL) and
  its abort carries the awaited tag, an overrun framed in the cycle of a block end no longer
  cuts the next block, and transfers behind a held abort leave in the
  order their passes ended (*Ports and registers*, sections 3.2 and 3.6;
  change history 2.7 and 2.8).
- The clock trunk rule covers Metal1 to Metal5, and `check_clock`
  measures every routed trunk segment (`trunk_wires`).

Its figures come from run r26 (`make gds THREADS=14`, the RTL of commit
e934d4a with the flow of commits cee7cc5 to 121eb7f, `runs/route_r26.rst`)
and sign-off so26, `make signoff SIGNOFF_ARGS=--record THREADS=14` in a
clean clone of commit 094bf0d on r26's build folder, which redid no
layout stage: release 1.3 is built from that commit with `make gds`. The
commits after it change documents and records only. Release 1.2
(run r25, sign-off so25, commit bb9267a) stays buildable from that commit
with `make gds`; it was not signed off either (skew 0.642 ns and one pin
at 152.9 ps). No ECO script or metal patch of release 1.2 was made that
release 1.3 no longer needs: release 1.3 is a new layout, and the ECO
stages (`flow/eco.tcl`, `flow/eco2.tcl`) and the clock route stage are
part of its flow.

## Targets

The figures below come from release 1.3: run r26 and sign-off so26 (see
above), recorded in `runs/signoff.csv`. Setup is at the slow corner and
hold at the fast corner unless named otherwise, on extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 77,000 logic cells planned at synthesis, 160,000 ceiling | 77,889 logic cells at synthesis, 8,147 registers; 103,589 placed cells in the final layout, of which 2,360 are spare cells | sign-off so26 (size), run r26, `check_floorplan` in so26 |
| Spare cells | groups at most 150 um apart, a group within about 110 um, 2 to 3% of the placed cells | 118 groups of 20 cells, 2,360 cells, 2.28% of the final placed cells; an ECO reserve, not function | `check_floorplan` spares rule in so26 |
| Burst pass, 8PSK, 16 lanes | at most 10,125 cycles | 9,067 cycles, a quarter of the cycles from a return's last word to the next pass's first extrinsic word; `PASS_CYCLES` reads 9,063, the trellis's own count of one burst pass | sign-off so26, bench `workload` |
| Bench, 17 runs | all pass | 17 of 17 | sign-off so26 |
| Gate-level bench | all pass | 24 of 24 on the synthesized and final netlists, the BIST run included | sign-off so26 |
| Memory BIST, final netlist with extracted delays | clean run passes, stuck bit found | not run to its end on release 1.3 (started on r26's final netlist and stopped unfinished); release 1.2's final netlist passed at the slow and fast corners (`runs/bist_final.rst`). The bench's BIST runs pass on release 1.3's final netlist without delays (gate-level bench) | `make bist-final` on r25 |
| Equivalence, final to synthesized | proved | 6 of 6 items | sign-off so26 |
| Final netlist against RTL | proved or matched | 7 of 7 items; 2 of 27,871 compare points (`u_chest.u_whiten.training_q[15]`, `u_control.abort_tag[0][0]`) matched in random runs of 20,000 cycles, the rest proved | sign-off so26 |
| Crossings | every crossing by its scheme | 13 of 13 pass | sign-off so26 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor holds the BIST clock gate open, proved to change no output | sign-off so26, `make formal` |
| Coverage | 90% lines and branches | 99.7% lines (2,524 of 2,532), 99.0% branches (1,082 of 1,093) | sign-off so26 |
| Outline and pins | 3:2; pins as release 1.1 | 2,434.56 x 1,623.04 um, 3,951,388 um2; 251 ports, every pin shape and the die equal to release 1.1's abstract; abstract LEF and pin table rebuilt equal to the committed ones | sign-off so26 (rebuilt), `make check-interface-final` |
| Setup | 0; the block holds +0.05 ns in func and bist | met in every mode and corner: +0.136 ns at the slow corner in func and bist | sign-off so26 |
| Hold, fast corner | 0; the block holds +10 ps | met in every mode: +0.013 ns at the fast corner | sign-off so26 |
| Port budgets and SDC | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3, clocks 33 of 33 | sign-off so26 |
| Clock insertion, skew | 3.0 ns, 0.6 ns | 2.515 ns; skew 0.590 ns (release 1.2: 0.642 ns) | `check_clock` on the final extraction, run r26 |
| Clock transition, whole tree | 150 ps at the typical corner at every pin of every clock net | 240.3 ps typical, **missed** at two leaf buffer inputs on `clknet_5_17_0_front_clk` (`clkbuf_leaf_4/A`, `clkbuf_leaf_35_front_clk/A`); 313.7 ps slow (16 pins over 150 ps), 184.7 ps fast (2); within 150 ps at register and macro clock pins | `check_clock` on the final extraction, run r26; sign-off so26 (clocks) |
| Trunk rule | 2x width and spacing on every layer | 451 of 451 trunk nets carry the rule on Metal1 to Metal5; **missed** at the pins: 318 nets with single-width Metal2 stubs, 1,107.3 um in all, worst driver stub 50.0 uA against 240 uA (21%) | `check_clock` (`trunk_rule`, `trunk_wires`), run r26 |
| Routing | no overflow, no violation | global overflow 0; detailed route 0 after 11 passes and after both antenna rounds; ECO routes 0; the sign-off's routing check passes 6 of 6 | run r26; sign-off so26 |
| Antennas | none | none (1 of 1) | sign-off so26 |
| Slew, capacitance, fanout | Liberty limits | within every limit at every corner (28 of 28) | sign-off so26 |
| Power at the workload | none given | 80.6 mW (release 1.2: 80.4 mW) | sign-off so26 |
| Static IR drop | 1.6% at peak power | 1.84 mV on VDD (0.15%), 1.89 mV on VSS (0.16%) | sign-off so26, `make maps` (`runs/ir_map.png`) |
| Electromigration | 60% of the LEF limit at 1.25x; the block holds 45% | worst 17.4% of the LEF limit, a Metal1 VDD rail at (1,891.2, 1,149.1) um in the core; vias at most 2.7%, TopMetal2 8.4% | `make em`, `make maps` in so26 (`runs/em_map.png`) |
| Rail feed | every run of rail fed at both ends, stacks at most the 37.8 um core pitch apart, none explained | 489 of 489 runs fed at both ends (ends within 34.7 um of a stack), every stretch within the pitch, none explained | `make feed` (grid stage), `make em` in so26 |
| DRC | clean | clean, 3 of 3 items, no marker (density not checked by the deck; SRAMs as the kit's black boxes) | sign-off so26 |
| LVS | clean | clean, 13 of 13 items (SRAMs as the kit's black boxes) | sign-off so26 |
| Scan | 8 chains within 10% | 8 chains of 1,018 and 1,019 flops, 0.1% apart, 8,147 scan flops, spare flops on none; shift simulation through all 8 chains of the final netlist passes (8,147 flops, 2 lockup latches, 236 spare flops off the chains) | `check_floorplan`, `make scan-sim-final` in so26 |
| No control output unknown after reset | four-state RTL simulation | release 1.3 **fails**: the three grant assertions of `eq_control.sv` fire on unknown grants at the first core clock edge in reset; release 1.4's RTL passes, 8,482 samples, 7 reads, and the self-test fails as it must | `make fourstate` in so26; on commit 740c1c5 |

## Release 1.3 against release 1.2

Release 1.2's figures are those of sign-off so25 and run r25, release
1.3's those of so26 and run r26.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Logic cells at synthesis, registers | 77,057, 8,130 | 77,889, 8,147 |
| Placed cells in the final layout | 102,546, of which 2,360 spare | 103,589, of which 2,360 spare |
| GMSK LLR signs against the data bits, two clean blocks at 35 dB | 264 and 231 of 464 wrong | 0 of 928 wrong |
| Setup, slow corner, func and bist | +0.096 ns | +0.136 ns |
| Hold, fast corner | +0.019 ns | +0.013 ns |
| Clock insertion, skew (final extraction) | 2.461 ns, 0.642 ns | 2.515 ns, 0.590 ns |
| Whole-tree clock transition, typical | 152.9 ps, 1 pin over 150 ps | 240.3 ps, 2 pins over 150 ps |
| Trunk rule | Metal3 to Metal5, 469 nets | Metal1 to Metal5, 451 nets; 1,107.3 um of single-width Metal2 pin stubs on 318 |
| Worst EM element | 14.2% of the LEF limit | 17.4% of the LEF limit |
| Static IR drop, VDD and VSS | 1.91 mV, 1.81 mV | 1.84 mV, 1.89 mV |
| Power at the workload | 80.4 mW | 80.6 mW |

## Open items

Three items stand in `signoff/pending`, so release 1.3 is not signed
off. Open:

- Whole-tree clock transition, the project's rule of 150 ps at every pin
  of every clock net at the typical corner: 240.3 ps at the two leaf
  buffers above `param_ram` on the trunk net `clknet_5_17_0_front_clk`,
  whose route through the corridor at the macro's east end is 1,621 um
  for a half-perimeter of 518 um. Routing it again with the other clock
  wires held made it longer, or left a short and dropped trunk rules
  (`runs/route_r26.rst`, section 4). Release 1.4's tree builds the loads
  behind a macro on copies of their driver on the macro's far side
  (datasheet section 10.6.1). On r27's routed extraction, before its ECO,
  one pin reads 154.9 ps, still over the limit and over release 1.2's
  152.9 ps, on `clknet_6_18__leaf_clk_core_regs`, a trunk net of 579 um
  just under the 600 um at which a repeater is added; the final
  extraction has not been read.
- Trunk rule at the pins: the detailed router narrows the double-width
  trunk wire to the default width near each pin, 1,107.3 um of Metal2 on
  318 of 451 trunk nets in the final layout, the worst driver stub at
  21% of the derated current limit (`check_clock` rule `trunk_wires`,
  datasheet section 10.6.3). The installed OpenROAD (26Q2) has no command
  to keep the width; none was tried by other means.
- `make check-clock-final` fails on both, and it makes `make signoff` end
  with a failure, although the sign-off command gives `SIGNOFF PASS
  bhaktapur_eq: 30 passed`.
- `make bist-final` (the BIST simulation with extracted delays) was
  started on release 1.3's final netlist and stopped before its end; its
  last pass is release 1.2's. It stands in `signoff/pending`.
- The release run, `signoff run --release` on its own output folder, has
  not been made on release 1.2 or release 1.3.
- The bench covers the abort cases of a stalled return that ends after
  its deadline (a lone return, and one behind a held transfer), but not
  the case where an overrun cuts the block while it awaits the return;
  the overrun at a block end is tested at the offsets framed in the
  block-end cycle and one cycle before, not over the whole sweep of
  -8 to 16 cycles. Both were run in a separate directed simulation of
  the control and LLR units, which is not kept.
- The RTL simulation of the bench runs took 36.3 s in the sign-off's
  bench on release 1.4's RTL (run ci1, on a machine that was routing r27
  at the same time), against the 40 s budget; the *stalls* run's three
  blocks with `DEC_TIMEOUT` 0 added 137 us of simulated time.
- `flow/floorplan.tcl` still says that the SRAM grid keeps a 2 um halo on
  every side, which release 1.2's grid stage changed to 1.5 um above and
  below a macro, and `flow/wires.tcl` repeats the wire procedures of
  `flow/eco.tcl`; both were left so that the stages of r26 stand.
- The RTL comparison of the whole run on the first routed database of r12
  reported 593 registers differing while a second sign-off run's
  comparison ran at the same time; alone on the same files it passed, as
  in every sign-off since. The cause is unexplained.
- Port budgets for `test_*`, `clk_*` and `rst_*` and the shift-mode copies
  of the locked budgets are in `signoff/bhaktapur_eq.toml` as the project's
  own, because the locked limits give none for them.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the bench with its bound checkers, the unit benches with their bad runs, the BIST clock gate proof, then the flow through the spare cells with the early sign-off, the floorplan check, the interface check and the rail-feed rule, each with its bad case |
| `make synth` | ORFS synthesis at both corners, cells per unit |
| `make place` | floorplan, scan, power grid with every rail stack, global placement, the spare cells (`make spares`), detailed placement |
| `make cts` | the clock tree with port buffers and trunk repeaters, then timing repair; `make timing-cts` and `make check-clock` report it; `make check-clock-final` judges the final tree on its extraction, `make check-clock-bad` shows each rule failing |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan rules, spare groups and macro read registers included, and the faulty database that fails every rule |
| `make check-interface`, `make check-interface-final`, `make check-interface-bad` | ports, pin shapes, pin order and die against release 1.1's committed abstract `views/bhaktapur_eq.lef`, and the moved pin and unreadable abstract on which it must fail |
| `make feed` | the rail-feed rule on the grid stage's DEF before placement |
| `make power-share` | power of the spare cells, clock repeaters and hold cells on the final layout (an estimate at the tool's default activity) |
| `make global-route`, `make route`, `make eco`, `make eco2`, `make clock-route`, `make final` | global route with repair on its parasitics, then antenna repair and fill; detailed route with antenna rounds; extraction and the ECO (one round of setup, hold with a 20 ps target, slew and capacitance repair on each corner's extraction in every mode, with the pins over a limit read from the extraction and mended at their drivers and SRAM pins, the clock nets held, kept only if no class ends worse), run on the routed database and again on its own result; the clock nets that the router detoured and that have a pin over 150 ps on the ECO's extraction, routed again; and the final database `9_final`, its DEF, netlist and extracted timing |
| `make gds` | the GDS, streamed by KLayout from the final DEF |
| `make views` | hand-off views in `build/pnr/views`: GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, SDC of each mode, and the pin table of the integration notes; `FINAL_DIR` may name another build's layout folder |
| `make eco-check-bad` | the ECO's comparison of every class before and after, on figure files that must pass or stop it |
| `make check-views`, `make check-views-bad` | ports, directions, bus widths and supply pins of the views against each other, and the check's bad-input cases |
| `make signoff` | everything above from a clean checkout, the hand-off views, the whole sign-off run, and the project's own checks on the final layout; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make em`, `make em-bad`, `make maps` | supply electromigration check against 45% of the LEF limit, each supply tap's current and the rail-feed rule, from the sign-off run's current files; its bad-input cases; and the IR and current maps |
| `make timing` | slow- and fast-corner timing of the placed block in each mode |
| `make cases` | regenerates the bench's case files from the reference model |
| `make unit`, `make unit-bad` | the unit benches of capture, LLR bank, BIST, estimator with whitening, and trellis, and the runs on which their runner must fail |
| `make formal` | the proof that the BIST controller behind its clock gate held open changes no output, and its bad tasks |
| `make bench-checks` | every run of the top-level bench, with checkers bound into the clock gates, the whitening, the trellis and the a priori writes of decoder returns |
| `make fourstate` | four-state reset check of the RTL in Icarus, and its self-test |
| `make scan-sim`, `make scan-sim-final` | shift simulation through all eight scan chains of the placed or final netlist, and its self-test |
| `make bist-final` | memory BIST simulation of the final netlist with the kit's SRAM models and the extracted delays of each corner. The BIST is started by pin and by register and followed by a clean burst, a second run with one stuck bit in `sample_ram[5]` must raise `test_bist_fail` and set bit 5 of `BIST_RESULT`, and the bench's self-test follows. `BIST_DESIGN` names another database or netlist, and `BIST_DELAYS` its delays (`placement`, `loads` or `unit`) |
| `make picture`, `make route-picture`, `make spare-picture`, `make channel-picture` | `runs/place.png` from the placed database, `runs/route.png` from the GDS, `runs/spare_group.png` of one spare group with its cells framed (`SPARE_GROUP`), and `runs/channel.png` of the sample channel's west end (`CHANNEL_GDS` and `CHANNEL_PNG` name another GDS and picture) |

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
| `signoff/` | sign-off configuration, the locked limits, and the open items in `pending` |
| `doc/` | datasheet, interface, integration notes, design review, change history |
| `views/` | abstract LEF and Liberty of the last full layout, written by `make views` and compared with the rebuilt ones by sign-off |
| `runs/` | run table and records |
