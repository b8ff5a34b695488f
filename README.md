# Bhaktapur-EQ

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem, built as one flat hardened block (`bhaktapur_eq`) in IHP
SG13G2 at 120 MHz. It captures both antennas' bursts, estimates and whitens
the channel against a cochannel interferer, equalizes each burst with a
16-lane sliding-window max-log-MAP trellis, and exchanges extrinsic LLRs with
the convolutional decoder for up to four passes. It holds 15 SRAM macros.

![Routed block, release 1.2](runs/route.png)

**Release 1.2: not signed off**, because `make check-clock-final` fails on
the core clock skew (0.642 ns against the specification's 0.6 ns) and on
one trunk buffer input (152.9 ps against 150 ps), both listed in
`signoff/pending`, although the sign-off command itself gives `SIGNOFF PASS
bhaktapur_eq: 30 passed` (so25). Release 1.2
is a base-layer revision of release 1.1 (base commit a40b11b, which stays
buildable) with 118 spare-cell groups, the LLR read register, clock trunk
repeaters, every rail stack made by the grid stage, and a hold margin.
Its figures come from run r25 and sign-off so25 at commit bb9267a; the
run record is `runs/route_r25.rst`.

**Release 1.3: in work, not laid out to the end and not signed off.** The
RTL and flow on `main` differ from release 1.2 in five fixes at the ports
and one flow rule:

- GMSK LLRs now carry the data bit d(n), not d(n) xor d(n-1) (datasheet
  sections 7.3 and 7.5). Release 1.2's GMSK LLRs are wrong in about half
  of the bits on bursts modulated as 3GPP TS 45.004 does.
- A wait for a decoder return ends in the cycle in which it ends, a
  stalled return is dropped at its deadline and its abort carries the
  awaited tag, an overrun framed in the cycle of a block end no longer
  cuts the next block, and transfers behind a held abort leave in the
  order their passes ended (*Ports and registers*, sections 3.2 and 3.6;
  change history 2.7 and 2.8).
- The clock trunk rule covers Metal1 to Metal5, and `check_clock`
  measures every routed trunk segment (`trunk_wires`).

On the RTL of commit e934d4a (with the bench of commit f65fd22) the bench
passes 17 of 17 items, coverage is 99.7% of lines and 99.0% of
branches, mutants are caught 29 of 30 and 20 of 20, `make unit` passes
13 of 13 runs, `make bench-checks` 12 of 12, and `make unit-bad` and
`make formal` pass. Synthesis gives 77,889 cells and 8,147 flip-flops.
Run r26 (`runs/route_r26.rst`) routed this design with 0 violations and
setup +0.057 ns on its extraction before the ECO. The router leaves
single-width trunk stubs at pins (1,107.3 um of Metal2 on 318 of 451
trunk nets, the worst driver stub at 17% of the derated current limit),
listed in `signoff/pending`. The ECO, the final layout, the views and
the sign-off of release 1.3 are still to run, so the figures below are
release 1.2's.

## Targets

The figures below come from release 1.2 on the RTL of commit c629ea3 and
the flow of commit bb9267a: run r25 (`make gds THREADS=11`, synthesis to
the final database, `runs/route_r25.rst`) and sign-off so25, `make
signoff SIGNOFF_ARGS=--record THREADS=11` in a clean clone of commit
bb9267a on r25's build folder, which redid no stage. The figures of so25
are recorded in `runs/signoff.csv`. Setup is at the slow corner and hold
at the fast corner unless named otherwise, on extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 77,000 logic cells planned at synthesis, 160,000 ceiling | 77,057 logic cells at synthesis, 8,130 registers; 102,546 placed cells in the final layout, of which 2,360 are spare cells (100,186 without them) | sign-off so25 (size), run r25 |
| Spare cells | groups at most 150 um apart, a group within about 110 um, 2 to 3% of the placed cells | 118 groups of 20 cells (115 on a 142.0 x 145.4 um grid, 3 beside the APB registers, pass sequencer and BIST controller), farthest row point 110.3 um from a group, 2,360 cells, 2.30% of the final placed cells; an ECO reserve, not function | `check_floorplan` spares rule in so25 |
| Burst pass, 8PSK, 16 lanes | at most 10,125 cycles | 9,067 cycles, a quarter of the cycles from a return's last word to the next pass's first extrinsic word; `PASS_CYCLES` reads 9,063, the trellis's own count of one burst pass | sign-off so25, bench `workload` |
| Bench, 17 runs | all pass | 17 of 17 | sign-off so25 |
| Gate-level bench | all pass | 24 of 24 on the synthesized and final netlists, the BIST run included | sign-off so25 |
| Memory BIST, final netlist | clean run passes, stuck bit found | both pass at the slow and fast corners with extracted delays on the final netlist of r25 (`BIST_RESULT` 0x0000 and 0x0020), and the self-test passes | `make bist-final` (`runs/bist_final.rst`) |
| Equivalence, final to synthesized | proved | 6 of 6 items | sign-off so25 |
| Final netlist against RTL | proved or matched | 7 of 7 items; 1 of 27,819 compare points (`u_chest.u_whiten.training_q[15]`) matched in random runs of 20,000 cycles, the rest proved | sign-off so25 |
| Crossings | every crossing by its scheme | 13 of 13 pass | sign-off so25 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor holds the BIST clock gate open, proved to change no output | sign-off so25, `make formal` |
| Coverage | 90% lines and branches | 99.7% lines (2,506 of 2,514), 99.0% branches (1,070 of 1,081) | sign-off so25 |
| Outline and pins | 3:2; pins as release 1.1 | 2,434.56 x 1,623.04 um, 3,951,388 um2; 251 ports, every pin shape and the die equal to release 1.1's abstract; abstract LEF and pin table rebuilt equal to the committed ones | sign-off so25 (goals, rebuilt), `make check-interface-final` |
| Setup | 0; the block holds +0.05 ns in func and bist | met in every mode and corner: +0.096 ns at the slow corner in func and bist, +2.78 ns in shift; recovery met | sign-off so25 |
| Hold, fast corner | 0; the block holds +10 ps | met in every mode: +0.019 ns at the fast corner in func, bist and shift (release 1.1: +0.0003 ns) | sign-off so25 |
| Port budgets and SDC | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3, clocks 33 of 33 | sign-off so25 |
| Clock insertion, skew | 3.0 ns, 0.6 ns | 2.461 ns; skew 0.642 ns, **missed** by 42 ps (on the final extraction) | `check_clock` on the final database in so25 |
| Clock transition, whole tree | 150 ps at the typical corner at every pin of every clock net | 152.9 ps typical, **missed** at one trunk buffer input (`clkbuf_read_12/A`); 195.5 ps slow (8 pins over 150 ps), 120.8 ps fast; within 150 ps at register and macro clock pins | `check_clock` in so25; sign-off so25 (clocks) |
| Trunk rule | 2x width and spacing | 469 of 469 trunk nets | `check_clock` in so25 |
| Routing | no overflow, no violation | global overflow 0; detailed route 0 after 8 passes and after both antenna rounds; ECO and clock routes 0; the sign-off's routing check passes 6 of 6 | run r25; sign-off so25 |
| Antennas | none | none (1 of 1) | sign-off so25 |
| Slew, capacitance, fanout | Liberty limits | within every limit at every corner (28 of 28) | sign-off so25 |
| Power at the workload | none given | 80.4 mW (release 1.1: 80.9 mW); spare cells 0.4 uW, clock port buffers and repeaters 1.24 mW, hold cells 0.6 uW, by instance | sign-off so25 |
| Static IR drop | 1.6% at peak power | 1.91 mV on VDD (0.16%), 1.81 mV on VSS (0.15%) | sign-off so25, `make maps` (`runs/ir_map.png`) |
| Electromigration | 60% of the LEF limit at 1.25x; the block holds 45% | worst 14.2% of the LEF limit, a Metal1 VSS rail at (891.0, 1,092.4) um in the core; vias at most 2.7% | `make em`, `make maps` in so25 (`runs/em_map.png`) |
| Rail feed | every run of rail fed at both ends, stacks at most the 37.8 um core pitch apart, none explained | 489 of 489 runs fed at both ends (ends within 34.7 um of a stack), every stretch within the pitch, none explained | `make feed` (grid stage), `make em` in so25 |
| DRC | clean | clean, 862 KLayout rules, 0 markers (density not checked by the deck; SRAMs as the kit's black boxes) | sign-off so25 |
| LVS | clean | clean, 13 of 13 items (SRAMs as the kit's black boxes) | sign-off so25 |
| Scan | 8 chains within 10% | 8 chains of 1,016 and 1,017 flops, 0.1% apart, spare flops on none; shift simulation through all 8 chains of the final netlist passes | `check_floorplan`, `make scan-sim-final` in so25 |
| No control output unknown after reset | four-state RTL simulation | passes | `make fourstate` in so25 |

## Release 1.2 against release 1.1

Release 1.1's figures are those of sign-off so24 and run ge24c, release
1.2's those of so25 and run r25.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Logic cells at synthesis, registers | 77,443, 8,258 | 77,057, 8,130 |
| Placed cells in the final layout | 102,186 | 102,546, of which 2,360 spare (100,186 without) |
| Spare cells | none | 118 groups, 2,360 cells |
| Setup, slow corner, func and bist | +0.072 ns | +0.096 ns |
| Hold, fast corner | +0.0003 ns | +0.019 ns |
| LLR `A_DOUT` paths, slow corner (flow's final extraction) | +0.056 ns, two loads a bit | +0.950 ns, one load a bit |
| Whole-tree clock transition, typical | 245.0 ps, 11 pins over 150 ps | 152.9 ps, 1 pin over 150 ps |
| Clock insertion, skew | 2.628 ns, 0.476 ns (placement estimate) | 2.461 ns, 0.642 ns (extraction) |
| Worst EM element | 16.1% of the LEF limit | 14.2% of the LEF limit |
| Static IR drop, VDD and VSS | 1.80 mV, 1.99 mV | 1.91 mV, 1.81 mV |
| Power at the workload | 80.9 mW | 80.4 mW |
| Rail feed | 488 of 489 runs within the pitch, one gap of 75.6 um explained | 489 of 489, none explained |

The spare cells draw leakage alone, 0.8 uW; the 3 port buffers and 45
trunk repeaters 1.32 mW and the 50 hold cells 0.025 mW at the timing
tool's default data activity (`make power-share`, run r25), which is not
the workload's. The ECO's hold target of 20 ps added 3 delay cells.

## Open items

Three items stand in `signoff/pending`, so neither release 1.2 nor the
design on `main` is signed off. Open:

- Release 1.3's layout from its first ECO round on, and its whole
  sign-off (`runs/route_r26.rst`, section 3).
- Trunk rule at the pins: the detailed router narrows the double-width
  trunk wire to the default width where it enters a pin, 755 Metal2
  stubs of at most 2.72 um on the routed database of r26 (`check_clock`
  rule `trunk_wires`, datasheet section 10.6.3).
- With `DEC_TIMEOUT` 0 the deadline of a stalled return falls one cycle
  late, and the first word after it is still written. For 1 and more it
  is exact. Found by reading the RTL; no test covers it.
- Under a BIST quiesce, the two words of a dropped return that arrive in
  the two cycles after its deadline are still taken (and discarded),
  where *Ports and registers*, section 3.5, says the rest is not taken
  before the BIST ends. Found by reading the RTL.
- The bench covers the abort cases of a stalled return that ends after
  its deadline (a lone return, and one behind a held transfer), but not
  the case where an overrun cuts the block while it awaits the return;
  the overrun at a block end is tested at the offsets framed in the
  block-end cycle and one cycle before, not over the whole sweep of
  -8 to 16 cycles. Both were run in a separate directed simulation of
  the control and LLR units, which is not kept.
- The RTL simulation of the twelve bench runs took 38.7 s in the last
  sign-off of the bench on a loaded machine, close to the 40 s budget.

Open in release 1.2:

- Core clock skew, the specification's target of 0.6 ns: 0.642 ns over
  the core sinks on the final extraction (`check_clock`). The trunk
  repeaters are added after the builder balances the tree, and the
  latest sinks are behind them. A base-layer change must build the tree
  with the repeaters inside the balancing.
- Whole-tree clock transition, the project's rule of 150 ps at every pin
  of every clock net at the typical corner (`check_clock`): one trunk
  buffer input, `clkbuf_read_12/A`, sees 152.9 ps, on a repeater net
  routed round `param_ram` (`runs/route_r25.rst`, section 3). `make
  check-clock-final` fails on both items, and so `make signoff` ends with
  `failed: check-clock-final`.
- The release run, `signoff run --release` on its own output folder, has
  not been made on release 1.2.
- `flow/floorplan.tcl` still says that the SRAM grid keeps a 2 um halo on
  every side, which release 1.2's grid stage changed to 1.5 um above and
  below a macro; the comment was left, since a change to that file
  would redo every stage of the released layout.
- `flow/wires.tcl` repeats the wire procedures of `flow/eco.tcl`, which
  was left unchanged so that the ECO stages of r25 stand; the next
  base-layer release sources the file there.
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
| `make global-route`, `make route`, `make eco`, `make eco2`, `make clock-route`, `make final` | global route with repair on its parasitics, then antenna repair and fill; detailed route with antenna rounds; extraction and the ECO (one round of setup, hold with a 20 ps target, slew and capacitance repair on each corner's extraction in every mode, with the pins over a limit read from the extraction and mended at their drivers and SRAM pins, the clock nets held, kept only if no class ends worse), run on the routed database and again on its own result; the clock nets that the router detoured, routed again; and the final database `9_final`, its DEF, netlist and extracted timing |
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
| `make bench-checks` | every run of the top-level bench, with checkers bound into the clock gates, the whitening and the trellis |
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
