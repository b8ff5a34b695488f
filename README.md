# Bhaktapur-EQ

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem, built as one flat hardened block (`bhaktapur_eq`) in IHP
SG13G2 at 120 MHz. It captures both antennas' bursts, estimates and whitens
the channel against a cochannel interferer, equalizes each burst with a
16-lane sliding-window max-log-MAP trellis, and exchanges extrinsic LLRs with
the convolutional decoder for up to four passes. It holds 15 SRAM macros.

![Routed block, run r23](runs/route.png)

**Release 1.0: signed off.** Run r23 is the closing layout: the RTL of
commit 2442f2b laid out by `make signoff THREADS=11
SIGNOFF_ARGS=--record` in a clean clone of commit 224d4ba with an empty
build folder (synthesis, placement, clock tree, global route, detailed
route, the ECO stage twice, final stage, GDS and views in 2 h 32 min),
on the flow whose ECO draws the clock trunk wires as obstructions while
it routes (`runs/route_r23.rst`). That run's first sign-off failed only
on the project's files: the committed views were those of the earlier
layout, and a pending row for routing matched nothing. Commit 30a006f
takes in r23's views and empties the pending list, and the sign-off run
so23b, `make signoff THREADS=11 SIGNOFF_ARGS=--record` at commit 30a006f
on the same build folder (no stage redone, since every stage's input
signature was unchanged), gives

`SIGNOFF PASS bhaktapur_eq: 30 passed; not applicable: frozen, levels, faults, record`

in modes func, shift and bist at the slow, typical and fast corners. The
project's own checks pass in the same run: floorplan, clock tree
(insertion 2.628 ns, skew 0.476 ns, 421 of 421 trunk nets at twice width
and spacing), scan shift through all eight chains of the final netlist,
the four-state reset check, supply EM (58.5% of its limit) and the views
check. `signoff run signoff/bhaktapur_eq.toml --release` on the same
build folder at commit 30a006f (its own output folder, 11 threads)
gives `SIGNOFF PASS bhaktapur_eq: 31 passed; not applicable: frozen,
levels, faults`, the recorded figures included. The release's DRC ran
590 KLayout rules and left the kit's extra rules out for a block of over
10,000 cells; so23b ran 862 rules, the extra rules included, with no
marker. The figures below are from so23b unless named; later commits
change only documents and run records.

The hand-off is in place: the abstract and timing models in `views/`
(`make views` builds the GDS, netlists, SPEF and SDC beside them), the
IR and current maps (`runs/ir_map.png`, `runs/em_map.png`), the BIST
simulation of the final netlist (`runs/bist_final.rst`) and the
integration notes (`doc/integration.rst`).

The RTL freeze at commit ab0a302 and every RTL change since are described in the *Bhaktapur-EQ change history*.

## Targets

The figures below come from run r23 (`runs/index.rst`,
`runs/route_r23.rst`) on the RTL of commit 2442f2b: `make signoff` from
an empty build folder at commit 224d4ba (synthesis s23 to the ECO runs
e23 and e23b) and "sign-off so23b", `make signoff SIGNOFF_ARGS=--record
THREADS=11` at commit 30a006f on that build folder. The figures of so23b
are recorded in `runs/signoff.csv`. Setup is at the slow corner and hold
at the fast corner unless named otherwise, on extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 77,000 logic cells planned at synthesis, 160,000 ceiling | 77,443 logic cells at synthesis, 8,258 registers; 102,186 placed cells in the final layout | sign-off so23b (size) |
| Burst pass, 8PSK, 16 lanes | at most 10,125 cycles | 9,067 cycles | sign-off so23b, bench `workload` |
| Bench, 17 runs | all pass | 17 of 17 | sign-off so23b |
| Gate-level bench | all pass | 24 of 24 on the synthesized and final netlists, the BIST run included | sign-off so23b |
| Memory BIST, final netlist | clean run passes, stuck bit found | both pass at the slow and fast corners with extracted delays on r23's final netlist (`BIST_RESULT` 0x0000 and 0x0020), and the self-test passes | `make bist-final` on r23's final database (`runs/bist_final.rst`) |
| Equivalence, final to synthesized | proved | 6 of 6 items | sign-off so23b |
| Final netlist against RTL | proved or matched | 7 of 7 items; 1 of 28,203 compare points (`u_chest.u_whiten.training_q[15]`) matched in 64 random runs of 20,000 cycles, the rest proved | sign-off so23b |
| Crossings | every crossing by its scheme | 13 of 13 pass | sign-off so23b |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved to change no output | sign-off so23b, `make formal` |
| Coverage | 90% lines and branches | 99.7% lines, 99.0% branches | sign-off so23b |
| Utilization | 56% at synthesis | 56.0% at synthesis (run s11, datasheet section 12.1); 65.8% in the final layout, fill left out | sign-off so23b, `check_floorplan` |
| Outline | 3:2 | 2,434.56 x 1,623.04 um, 3,951,388 um2 | sign-off so23b (goals) |
| Setup | 0 | met in every mode and corner: +0.074 ns at the slow corner in func and bist, +2.67 ns in shift; recovery met | sign-off so23b |
| Hold, fast corner | 0 | met in every mode: +0.0003 ns at the fast corner | sign-off so23b |
| Port budgets and SDC | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3; port registers within 0.067 ns of their clock's mean arrival | sign-off so23b |
| Clock insertion, skew | 3.0 ns, 0.6 ns | 2.628 ns, 0.476 ns at the register and SRAM clock pins | `check_clock` on the final database in so23b |
| Clock slew | 0.150 ns at the typical corner | 0.080 ns | sign-off so23b |
| Trunk rule | 2x width and spacing | 421 of 421 trunk nets | `check_clock` on the final database in so23b |
| Routing | no overflow, no violation | global overflow 0; detailed route 0 after 8 passes and after both antenna rounds; ECO routes 0; the sign-off's routing check finds none | runs g23, r23, e23, e23b; sign-off so23b |
| Antennas | none | none | sign-off so23b |
| Slew, capacitance, fanout | Liberty limits | within every limit at every corner | sign-off so23b |
| Power at the workload | none given | 80.9 mW (clock 34.5 mW, internal 59.2 mW, switching 21.7 mW) | sign-off so23b |
| Static IR drop | 1.6% at peak power | 1.81 mV on VDD (0.15%), 7.98 mV on VSS (0.67%) | sign-off so23b, `make maps` (`runs/ir_map.png`) |
| Electromigration | 60% of LEF limit at 1.25x | worst 58.5% of the limit, a Metal1 VSS rail at x 623 um, y 238 um, beside the sample_ram 0/1 channel; vias at most 18.0% | `make em`, `make maps` in so23b (`runs/em_map.png`) |
| DRC | clean | clean (density not checked by the deck; SRAMs as the kit's black boxes) | sign-off so23b |
| LVS | clean | clean (SRAMs as the kit's black boxes) | sign-off so23b |
| Scan | 8 chains within 10% | 8 chains of 1,032 and 1,033 flops, 0.1% apart; shift simulation through all 8 chains of the final netlist passes | `check_floorplan`, `make scan-sim-final` in so23b |
| No control output unknown after reset | four-state RTL simulation | passes | `make fourstate` in so23b |

## Open items

No sign-off item is open, and `signoff/pending` has been removed. What
remains to know:

- Hold at the fast corner is met by 0.0003 ns only. The ECO mends the
  endpoints that miss hold on its extraction with delay cells and keeps
  no margin beyond them.
- The supply EM check passes at 58.5% of its 60% limit, on Metal1 VSS
  rails that run 2 um from a sample macro's edge and are fed from one
  end only (`doc/spec/power.rst`). The power grid script was not
  changed.
- The RTL comparison of the whole run on the first routed database of r12
  reported 593 registers differing while a second sign-off run's
  comparison ran at the same time; alone on the same files it passed, as
  in every sign-off since (r14, so18, so21, so22, so22b, so23b). The sign-off
  command refuses a second run on an output folder in use, and r12's two
  runs had folders of their own, so a shared folder was not the cause;
  the cause is unexplained.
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
| `make global-route`, `make route`, `make eco`, `make eco2`, `make final` | global route with repair on its parasitics, then antenna repair and fill; detailed route with antenna rounds; extraction and the ECO (one round of setup, hold, slew and capacitance repair on each corner's extraction in every mode, with the pins over a limit read from the extraction and mended at their drivers and SRAM pins, the clock nets held, kept only if no class ends worse), run on the routed database and again on its own result; and the final database, DEF, netlist and extracted timing |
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
| `signoff/` | sign-off configuration and the locked limits; open items would stand in `pending`, which is empty and removed |
| `doc/` | datasheet, interface, integration notes, design review, change history |
| `views/` | abstract LEF and Liberty of the last full layout, written by `make views` and compared with the rebuilt ones by sign-off |
| `runs/` | run table and records |
