# Bhaktapur-EQ

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem, built as one flat hardened block (`bhaktapur_eq`) in IHP
SG13G2 at 120 MHz. It captures both antennas' bursts, estimates and whitens
the channel against a cochannel interferer, equalizes each burst with a
16-lane sliding-window max-log-MAP trellis, and exchanges extrinsic LLRs with
the convolutional decoder for up to four passes. It holds 15 SRAM macros.

![Routed block, release 1.5](runs/route.png)

**Release 1.5: not signed off.** The sign-off command gives `SIGNOFF PASS bhaktapur_eq: 30 passed`
(so28), and three of the project's own checks stand in `signoff/pending`:
the strict antenna deck on the GDS (one standard-cell input at a ratio of
200.04 against 200; none at the SRAMs), the trunk rule's width at the
pins (single-width Metal2 stubs on 307 of 460 trunk nets, which the
installed router draws and has no command to avoid), and the zero-delay
scan shift simulation of the final netlist, in which chain 4 comes out
one shift edge early. Release 1.5 is a new layout of release 1.4's RTL
with the same ports, pins and outline:

- Every input of the 15 SRAMs (clock, BIST and tied pins included) and
  every gate that an SRAM drives has an antenna diode within 40 um on
  its net, 3,914 pins in all, put in by the global route stage after its
  repair and by the ECO wherever a repair moved such a pin to a new net
  (datasheet section 12.7). The SRAMs' abstracts leave out the macros'
  own wiring, so the router's and the sign-off's antenna checks pass
  nets that can break the kit's ratio in the GDS.
- `make check-macro-diodes` holds that rule on the final database, and
  `make check-antenna-strict` reads the GDS, with the SRAMs' metal and
  gates, through a copy of the kit's antenna deck that counts a diode or
  driver only from the metal that joins it. On release 1.5 it marks no
  gate inside, at or driven by an SRAM.
- The ECO gives a register that drives a net over an electrical limit a
  buffer, not a larger master, whose moved clock pin would have routed a
  clock net again.

Its figures come from run r28 (`make cts THREADS=12` at commit 47ac241
and `make gds THREADS=12` at commits 7f9d5cd and 896df55, whose flow
differs from 7f9d5cd only in the ECO's register rule, continued in one
build folder; `runs/route_r28.rst`) and sign-off so28, `signoff run
--record -j 10` in a clean clone of commit f6641df on r28's build folder,
which redid no layout stage, with `make views` before it and the
project's own checks beside it (the steps of `make signoff`, run side by
side; `runs/route_r28.rst`, section 9). Release 1.5 is built from commit f6641df with `make gds
THREADS=12`; the commits after it change documents, records, the
pending list, a Makefile comment and the strict check's print format
only. Release 1.4 (run r27, sign-off so27,
commit 5301cc6), 1.3 (run r26, commit 094bf0d) and 1.2 (run r25, commit
bb9267a) stay buildable from their commits with `make gds`; none of them
was signed off, and release 1.4's GDS was not read with the strict deck
here (its build folder is not on this machine).

## Targets

The figures below come from release 1.5: run r28 and sign-off so28 (see
above), recorded in `runs/signoff.csv`. Setup is at the slow corner and
hold at the fast corner unless named otherwise, on extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 77,000 logic cells planned at synthesis, 160,000 ceiling | 77,598 logic cells at synthesis, 8,147 registers; 109,400 placed cells in the final layout, of which 2,360 are spare cells and 3,914 antenna diodes at SRAM pins | sign-off so28 (size), run r28, `check_floorplan` on r28 |
| Spare cells | groups at most 150 um apart, a group within about 110 um, 2 to 3% of the placed cells | 118 groups of 20 cells, 2,360 cells, 2.16% of the final placed cells; an ECO reserve, not function | `check_floorplan` spares rule on r28 |
| Burst pass, 8PSK, 16 lanes | at most 10,125 cycles | 9,067 cycles, a quarter of the cycles from a return's last word to the next pass's first extrinsic word; `PASS_CYCLES` reads 9,063, the trellis's own count of one burst pass | sign-off so28, bench `workload` |
| Bench, 17 runs | all pass | 17 of 17 | sign-off so28 |
| Gate-level bench | all pass | 24 of 24 on the synthesized and final netlists, the BIST run included | sign-off so28 |
| Memory BIST, final netlist with extracted delays | clean run passes, stuck bit found | passes at the slow and fast corners, clean and with the stuck bit in `sample_ram[5]` (`BIST_RESULT` 0x20); self-test fails as it must | `make bist-final` on r28 (`runs/bist_final.rst`) |
| Equivalence, final to synthesized | proved | 6 of 6 items | sign-off so28 |
| Final netlist against RTL | proved or matched | 7 of 7 items; 2 of 27,871 compare points matched in random runs of 20,000 cycles, the rest proved | sign-off so28 |
| Crossings | every crossing by its scheme | 13 of 13 pass | sign-off so28 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor holds the BIST clock gate open, proved to change no output | sign-off so28, `make formal` |
| Coverage | 90% lines and branches | 99.7% lines, 98.7% branches | sign-off so28 |
| Outline and pins | 3:2; pins as release 1.1 | 2,434.56 x 1,623.04 um, 3,951,388 um2; 251 ports, every pin shape and the die equal to release 1.1's abstract; abstract LEF and pin table rebuilt equal to the committed ones | sign-off so28 (rebuilt), `make check-interface-final` |
| Setup | 0; the block holds +0.05 ns in func and bist | met in every mode and corner: +0.254 ns at the slow corner in func and bist | sign-off so28 |
| Hold, fast corner | 0; the block holds +10 ps | met in every mode: +0.025 ns at the fast corner | sign-off so28 |
| Port budgets and SDC | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3, clocks 33 of 33 | sign-off so28 |
| Clock insertion, skew | 3.0 ns, 0.6 ns | 2.435 ns; skew 0.516 ns | `check_clock` on the final extraction, run r28 |
| Clock transition, whole tree | 150 ps at the typical corner at every pin of every clock net | 93.7 ps typical (`u_mbist/check_q[0]` clock pin), 138.8 ps slow, 72.0 ps fast; no pin over 150 ps at any corner | `check_clock` on the final extraction, run r28; sign-off so28 (clocks) |
| Trunk rule | 2x width and spacing on every layer | 460 of 460 trunk nets carry the rule on Metal1 to Metal5; **missed** at the pins: 307 nets with single-width Metal2 stubs, 991.4 um in all, worst driver stub 31.7 uA against 240 uA (13%) | `check_clock` (`trunk_rule`, `trunk_wires`), run r28 |
| Routing | no overflow, no violation | global overflow 0; detailed route 0 after 9 passes and after both antenna rounds; ECO and clock routes 0; the sign-off's routing check passes 6 of 6 | run r28; sign-off so28 |
| Antennas | none | the sign-off's check: none (1 of 1); every SRAM input and SRAM-driven gate has its diode within 40 um (3,914 of 3,914); the strict deck on the GDS, with the SRAMs' metal and gates: no gate at the SRAMs, and **missed** on one standard-cell input at 200.04 against 200 | sign-off so28, `make check-macro-diodes` and `make check-antenna-strict` on r28 |
| Slew, capacitance, fanout | Liberty limits | within every limit at every corner (28 of 28) | sign-off so28 |
| Power at the workload | none given | 81.5 mW (release 1.4: 81.4 mW) | sign-off so28 |
| Static IR drop | 1.6% at peak power | 1.84 mV on VDD (0.15%), 1.78 mV on VSS (0.15%) | sign-off so28, `make maps` (`runs/ir_map.png`) |
| Electromigration | 60% of the LEF limit at 1.25x; the block holds 45% | worst 17.0% of the LEF limit, a Metal1 VDD rail at (1,266.4, 423.4) um in the core; vias at most 2.7%, TopMetal2 8.6% | `make em`, `make maps` on so28's analysis (`runs/em_map.png`) |
| Rail feed | every run of rail fed at both ends, stacks at most the 37.8 um core pitch apart, none explained | 489 of 489 runs fed at both ends (ends within 34.7 um of a stack), every stretch within the pitch, none explained | `make feed` (grid stage), `make em` on so28's analysis |
| DRC | clean | clean, 3 of 3 items, no marker (density not checked by the deck; SRAMs as the kit's black boxes) | sign-off so28 |
| LVS | clean | clean, 13 of 13 items (SRAMs as the kit's black boxes) | sign-off so28 |
| Scan | 8 chains within 10% | 8 chains of 1,018 and 1,019 flops, 0.1% apart, 8,147 scan flops, spare flops on none; the zero-delay shift simulation of the final netlist **fails** on chain 4 (one edge early), and passes all 8 chains with the extracted delays of either corner | `check_floorplan` on r28, `make scan-sim-final` and `tb/scan/run.sh` on bist-final's delayed netlists of r28 (`runs/route_r28.rst`, section 9) |
| No control output unknown after reset | four-state RTL simulation | passes: 8,482 samples, 7 reads, and its self-test fails as it must | `make fourstate` at release 1.5 |

## Release 1.5 against release 1.4

Release 1.4's figures are those of sign-off so27 and run r27, release
1.5's those of so28 and run r28.

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Logic cells at synthesis, registers | 77,598, 8,147 | 77,598, 8,147 (same netlist) |
| Placed cells in the final layout | 105,452, of which 2,360 spare | 109,400, of which 2,360 spare and 3,914 diodes at SRAM pins |
| SRAM inputs and SRAM-driven gates with a diode within 40 um | not required | 3,914 of 3,914 |
| Strict antenna deck on the GDS | not run here | one standard-cell input at 200.04 against 200; none at the SRAMs |
| Setup, slow corner, func and bist | +0.329 ns | +0.254 ns |
| Hold, fast corner | +0.021 ns | +0.025 ns |
| Clock insertion, skew (final extraction) | 2.436 ns, 0.517 ns | 2.435 ns, 0.516 ns |
| Whole-tree clock transition, typical | 93.8 ps, none over 150 ps | 93.7 ps, none over 150 ps |
| Trunk rule pin stubs | 1,055.1 um on 307 of 460 nets, 13% | 991.4 um on 307 of 460 nets, 13% |
| Worst EM element | 17.1% of the LEF limit | 17.0% of the LEF limit |
| Static IR drop, VDD and VSS | 1.84 mV, 1.78 mV | 1.84 mV, 1.78 mV |
| Power at the workload | 81.4 mW | 81.5 mW |
| Memory BIST with extracted delays | passes at both corners | passes at both corners |
| Zero-delay scan shift simulation, final netlist | fails on chain 4 | fails on chain 4 (the same 138 of 272 bits) |
| Scan shift simulation with the extracted delays, final netlist | passes at both corners | passes at both corners |

## Open items

Three items stand in `signoff/pending`, so release 1.5 is not
signed off. Open:

- Strict antenna deck (`make check-antenna-strict`): on release 1.5's
  GDS it marks the two gates of one standard-cell input,
  `u_trellis/_27057_/A` on `u_trellis/net36589`, at a cumulative Metal4
  ratio of 200.04 against the kit's 200, which the deck fails at 200 and
  above. `check_antennas` counts 199.46 on that pin, and the flow's
  antenna repairs act only on pins over its own count; a repair with a
  margin below the limit was not made. No gate inside, at or driven by
  an SRAM is marked. The check makes `make signoff` end with a failure.
- Trunk rule at the pins: the detailed router narrows the double-width
  trunk wire to the default width near each pin, 991.4 um of Metal2 on
  307 of 460 trunk nets in the final layout, the worst driver stub at
  13% of the derated current limit (`check_clock` rule `trunk_wires`,
  datasheet section 10.6.3). The installed OpenROAD (26Q2) has no command
  to keep the width; none was tried by other means. `make
  check-clock-final` fails on it, and it makes `make signoff` end with a
  failure.
- Scan shift simulation of the final netlist (`make scan-sim-final`): in
  its zero-delay simulation chain 4's first bit comes out one shift edge
  early (138 of 272 bits wrong), on release 1.5's netlist as on release
  1.4's, as if one flip-flop took its predecessor's new value in the same
  edge; the flop was not located. Release 1.5's netlist with the
  extracted delays of either corner written in shifts all eight chains
  correctly (`runs/route_r28.rst`, section 9), and the sign-off times
  hold in the shift mode. The check is left as it is, and it makes `make signoff`
  end with a failure too.
- The release run, `signoff run --release` on its own output folder, has
  not been made on release 1.2, 1.3, 1.4 or 1.5.
- The bench covers the abort cases of a stalled return that ends after
  its deadline (a lone return, and one behind a held transfer), but not
  the case where an overrun cuts the block while it awaits the return;
  the overrun at a block end is tested at the offsets framed in the
  block-end cycle and one cycle before, not over the whole sweep of
  -8 to 16 cycles. Both were run in a separate directed simulation of
  the control and LLR units, which is not kept.
- The RTL simulation of the bench runs took 10.2 s in the sign-off's
  bench of so28 and 34.4 s in so27's, on machines with other runs
  beside them, against the 40 s budget; the *stalls* run's three
  blocks with `DEC_TIMEOUT` 0 added 137 us of simulated time.
- `flow/floorplan.tcl` still says that the SRAM grid keeps a 2 um halo on
  every side, which release 1.2's grid stage changed to 1.5 um above and
  below a macro, and `flow/wires.tcl` repeats the wire procedures of
  `flow/eco.tcl`; both were left so that the stages of r28 stand.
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
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the bench with its bound checkers, the unit benches with their bad runs, the BIST clock gate proof, then the flow through the spare cells with the early sign-off, the floorplan check, the interface check and the rail-feed rule, each with its bad case, and the bad cases of the SRAM diode rule and the strict antenna deck |
| `make synth` | ORFS synthesis at both corners, cells per unit |
| `make place` | floorplan, scan, power grid with every rail stack, global placement, the spare cells (`make spares`), detailed placement |
| `make cts` | the clock tree with port buffers and trunk repeaters, then timing repair; `make timing-cts` and `make check-clock` report it; `make check-clock-final` judges the final tree on its extraction, `make check-clock-bad` shows each rule failing |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan rules, spare groups and macro read registers included, and the faulty database that fails every rule |
| `make check-interface`, `make check-interface-final`, `make check-interface-bad` | ports, pin shapes, pin order and die against release 1.1's committed abstract `views/bhaktapur_eq.lef`, and the moved pin and unreadable abstract on which it must fail |
| `make feed` | the rail-feed rule on the grid stage's DEF before placement |
| `make check-macro-diodes`, `make check-macro-diodes-bad` | the rule that every SRAM input and every gate an SRAM drives has an antenna diode within 40 um (datasheet 12.7) on the final database, and the spare-cell stage's database (globally placed, no diodes yet), on which it must fail |
| `make check-antenna-strict`, `make check-antenna-strict-bad` | the final GDS, with the SRAMs' own metal and gates, through a copy of the kit's antenna deck, written at run time, that counts a diode or driver only from the metal joining it (over half an hour); and four drawn gates, two of which it must mark while the kit's deck marks one |
| `make power-share` | power of the spare cells, clock repeaters and hold cells on the final layout (an estimate at the tool's default activity) |
| `make global-route`, `make route`, `make eco`, `make eco2`, `make clock-route`, `make final` | global route with repair on its parasitics, the antenna diodes at the SRAM pins, then antenna repair and fill; detailed route with antenna rounds; extraction and the ECO (one round of setup, hold with a 20 ps target, slew and capacitance repair on each corner's extraction in every mode, with the pins over a limit read from the extraction and mended at their drivers and SRAM pins, diodes beside the SRAM pins it moved, the clock nets held, kept only if no class ends worse), run on the routed database and again on its own result; the clock nets that the router detoured and that have a pin over 150 ps on the ECO's extraction, routed again; and the final database `9_final`, its DEF, netlist and extracted timing |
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
