# Bhaktapur-EQ

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem, built as one flat hardened block (`bhaktapur_eq`) in IHP
SG13G2 at 120 MHz. It captures both antennas' bursts, estimates and whitens
the channel against a cochannel interferer, equalizes each burst with a
16-lane sliding-window max-log-MAP trellis, and exchanges extrinsic LLRs with
the convolutional decoder for up to four passes. It holds 15 SRAM macros.

![Routed block, release 1.1](runs/route.png)

**Release 1.1: signed off.** Release 1.1 feeds the Metal1 rails beside
the SRAMs from stacks at both ends and at the core's stack pitch, all but
one stretch that waits for a base-layer change, by a metal-only change of
release 1.0's layout. Its base is release 1.0, commit 8e37af5 (layout
r23, signed off at 30a006f), which stays buildable from that commit.

Run r24 rebuilt release 1.0's final database (`build/pnr/9_final.odb`)
from an empty build folder with `make gds THREADS=11` at commit 8e37af5,
the same as r23 figure for figure. The flow of release 1.1 keeps every
input of those stages unchanged and adds the grid ECO stage
(`flow/grid_eco.tcl`, `make grid-eco`), which run ge24c made on that
database at 11 threads: 103 rail stacks and the 86 signal nets they block
routed again. `make signoff THREADS=11 SIGNOFF_ARGS=--record` in a clean
clone of commit 51f87b5 on that build folder redid no stage and gives
(run so24, `runs/route_r24.rst`)

`SIGNOFF PASS bhaktapur_eq: 31 passed; not applicable: levels, faults, record`

in modes func, shift and bist at the slow, typical and fast corners. Its
`frozen` check proves the change metal only against release 1.0's final
database: netlist, ports, placement, clock tree, base layers, pins, pin
order, outline, TopVia2 and TopMetal2 unchanged. The project's own checks
pass in the same run: floorplan, clock tree (insertion 2.628 ns, skew
0.476 ns, 421 of 421 trunk nets at twice width and spacing), scan shift
through all eight chains of the final netlist, the four-state reset
check, supply EM with the rail-feed rule, and the views check.
`signoff run signoff/bhaktapur_eq.toml --release` in a clean clone of
commit 60aa475 (which adds so24's record) on the same build folder, with
its own output folder and 8 threads, gives `SIGNOFF PASS bhaktapur_eq: 32
passed; not applicable: levels, faults`, the recorded figures and the
frozen check included. The release's DRC ran 590 KLayout rules and left
the kit's extra rules out for a block of over 10,000 cells; so24 ran 862
rules, the extra rules included, with no marker. The figures below are
from so24 unless named; later commits change only documents and run
records.

The grid ECO changes the supply figures as below. EM use is the share of
the technology LEF's DC limit at 1.25 times peak power, against the
specification's 60% and the block's own 45%.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Worst EM element | 35.1%, Metal1 VSS rail at (623.2, 238.1) um beside the sample column | 16.1%, Metal1 VSS rail at (928.8, 517.9) um in the core |
| Worst rail stack (Via1 to Via4) | 10.8% at (624.9, 132.3) um | 2.4% |
| Worst static drop, VDD | 1.81 mV (0.15%) | 1.80 mV (0.15%) |
| Worst static drop, VSS | 7.98 mV (0.67%), at `sample_ram[0]`'s pin register | 1.99 mV (0.17%) |
| Runs of rail fed at both ends, every stretch within the 37.8 um pitch | 463 of 489 | 488 of 489; the last has one gap of 75.6 um, explained |

Release 1.0's EM figure was stated as 58.5% of the specification's 60%
limit, which is 35.1% of the LEF limit. The 45% target was met before
the change; what release 1.1 mends is the feed of the rails beside the
SRAMs and the drop at their ends (datasheet, section 13.1.1).

The hand-off is in place: the abstract and timing models in `views/`
(`make views` builds the GDS, netlists, SPEF and SDC beside them), the
IR and current maps (`runs/ir_map.png`, `runs/em_map.png`), the pictures
of one sample channel before and after the change
(`runs/channel_release_1.0.png`, `runs/channel.png`), the BIST
simulation of the final netlist (`runs/bist_final.rst`) and the
integration notes (`doc/integration.rst`).

The RTL freeze at commit ab0a302 and every RTL change since are described in the *Bhaktapur-EQ change history*.

## Targets

The figures below come from release 1.1 on the RTL of commit 2442f2b:
run r24, which rebuilds release 1.0 (synthesis to the final stage, the
same as r23), the grid ECO run ge24c, and "sign-off so24", `make signoff
SIGNOFF_ARGS=--record THREADS=11` at commit 51f87b5 on that build folder
(`runs/index.rst`, `runs/route_r24.rst`). The figures of so24 are
recorded in `runs/signoff.csv`. Setup is at the slow corner and hold at
the fast corner unless named otherwise, on extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 77,000 logic cells planned at synthesis, 160,000 ceiling | 77,443 logic cells at synthesis, 8,258 registers; 102,186 placed cells in the final layout | sign-off so24 (size) |
| Burst pass, 8PSK, 16 lanes | at most 10,125 cycles | 9,067 cycles | sign-off so24, bench `workload` |
| Bench, 17 runs | all pass | 17 of 17 | sign-off so24 |
| Gate-level bench | all pass | 24 of 24 on the synthesized and final netlists, the BIST run included | sign-off so24 |
| Memory BIST, final netlist | clean run passes, stuck bit found | both pass at the slow and fast corners with extracted delays on the final netlist of ge24c (`BIST_RESULT` 0x0000 and 0x0020), and the self-test passes | `make bist-final` (`runs/bist_final.rst`) |
| Equivalence, final to synthesized | proved | 6 of 6 items | sign-off so24 |
| Final netlist against RTL | proved or matched | 7 of 7 items; 1 of 28,203 compare points (`u_chest.u_whiten.training_q[15]`) matched in 64 random runs of 20,000 cycles, the rest proved | sign-off so24 |
| Crossings | every crossing by its scheme | 13 of 13 pass | sign-off so24 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved to change no output | sign-off so24, `make formal` |
| Coverage | 90% lines and branches | 99.7% lines, 99.0% branches | sign-off so24 |
| Utilization | 56% at synthesis | 56.0% at synthesis (run s11, datasheet section 12.1); 65.8% in the final layout, fill left out | sign-off so24, `check_floorplan` |
| Outline | 3:2 | 2,434.56 x 1,623.04 um, 3,951,388 um2 | sign-off so24 (goals) |
| Setup | 0 | met in every mode and corner: +0.072 ns at the slow corner in func and bist, +2.67 ns in shift (release 1.0: +0.074 ns); recovery met | sign-off so24 |
| Hold, fast corner | 0 | met in every mode: +0.0003 ns at the fast corner | sign-off so24 |
| Port budgets and SDC | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3; port registers within 0.067 ns of their clock's mean arrival | sign-off so24 |
| Clock insertion, skew | 3.0 ns, 0.6 ns | 2.628 ns, 0.476 ns at the register and SRAM clock pins | `check_clock` on the final database in so24 |
| Clock slew | 0.150 ns at the typical corner, register and macro clock pins | 0.080 ns; over the whole tree, trunk buffer inputs and clock port nets included, 335.4 ps slow, 245.0 ps typical, 189.4 ps fast (11 pins over 150 ps at typical, none a register or macro pin) | sign-off so24; the grid ECO stage's report on ge24c |
| Trunk rule | 2x width and spacing | 421 of 421 trunk nets | `check_clock` on the final database in so24 |
| Routing | no overflow, no violation | global overflow 0; detailed route 0 after 8 passes and after both antenna rounds; ECO and grid ECO routes 0; the sign-off's routing check finds none | runs r24, ge24c; sign-off so24 |
| Antennas | none | none | sign-off so24 |
| Slew, capacitance, fanout | Liberty limits | within every limit at every corner | sign-off so24 |
| Power at the workload | none given | 80.9 mW (clock 34.5 mW, internal 59.2 mW, switching 21.7 mW) | sign-off so24 |
| Static IR drop | 1.6% at peak power | 1.80 mV on VDD (0.15%), 1.99 mV on VSS (0.17%) (release 1.0: 1.81 mV and 7.98 mV) | sign-off so24, `make maps` (`runs/ir_map.png`) |
| Electromigration | 60% of the LEF limit at 1.25x; the block holds 45% | worst 16.1% of the LEF limit, a Metal1 VSS rail at (928.8, 517.9) um in the core; vias at most 2.7% (release 1.0: 35.1%, a VSS rail beside the sample column) | `make em`, `make maps` in so24 (`runs/em_map.png`) |
| Rail feed | every run of rail fed at both ends, stacks at most the 37.8 um core pitch apart | 489 of 489 runs fed at both ends (ends within 34.7 um of a stack); one gap of 75.6 um along `forward_ram[1]` explained, every other stretch within the pitch | `make em` in so24 |
| Metal only | netlist, placement, clock tree, pins, pin order, outline and base layers as released | frozen 10 of 10 against release 1.0's final database: 0 cells added, removed, resized or moved; 95 nets routed again by the sign-off's count | sign-off so24 (frozen) |
| DRC | clean | clean, 862 rules (density not checked by the deck; SRAMs as the kit's black boxes) | sign-off so24 |
| LVS | clean | clean, 223,475 instances and 102,433 nets compared (SRAMs as the kit's black boxes) | sign-off so24 |
| Scan | 8 chains within 10% | 8 chains of 1,032 and 1,033 flops, 0.1% apart; shift simulation through all 8 chains of the final netlist passes | `check_floorplan`, `make scan-sim-final` in so24 |
| No control output unknown after reset | four-state RTL simulation | passes | `make fourstate` in so24 |

## Open items

No sign-off item is open, and there is no `signoff/pending`. What remains to know:

- One stretch of the VSS rail at y 132.30 um along `forward_ram[1]`, from
  x 1,154.08 to 1,229.68 um, is 75.6 um between stacks, twice the pitch.
  Every candidate for its stack blocks the `A_BIST_WEN` net of
  `forward_ram[1]`, whose new route broke the antenna rule (Metal4
  cumulative ratio 246 against 200) in run ge24a, and a metal-only change
  can't add the diode it would need. A base-layer release can put a diode
  on that net and add the stack. `make em` names the stretch with this
  reason (datasheet, section 13.1.2).
- Hold at the fast corner is met by 0.0003 ns. The ECO mends the
  endpoints that miss hold on its extraction with delay cells and keeps no
  margin beyond them, and the grid ECO routes no net again that lies within
  20 ps of a timing limit or within 1 um of such a net.
- Trunk buffer inputs and the clock ports' nets see transitions up to
  335.4 ps at the slow corner and 245.0 ps at the typical corner
  (`clknet_split_1`, `param_clk`, `clk_core`, `clk_fe`; 11 pins over
  150 ps at the typical corner). The sign-off's 150 ps limit, at register
  and macro clock pins, is met. More trunk repeaters need a base-layer
  release.
- Each `A_DOUT` bit of the four LLR macros drives two registers up to 1 mm
  apart (design review, finding 28). These paths are the block's worst in
  the flow's timing: +0.056 ns at the slow corner into `ext_ram[1]`'s
  `dout_q[23]` in release 1.1. The fix changes the RTL and waits for a
  base-layer release.
- The abstract LEF is release 1.0's, since it obstructs Metal1 to
  TopMetal1 over the whole outline, and the new stacks change nothing in
  it.
- The RTL comparison of the whole run on the first routed database of r12
  reported 593 registers differing while a second sign-off run's
  comparison ran at the same time; alone on the same files it passed, as
  in every sign-off since. The sign-off command refuses a second run on an
  output folder in use, and r12's two runs had folders of their own, so a
  shared folder was not the cause; the cause is unexplained.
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
| `make global-route`, `make route`, `make eco`, `make eco2`, `make final` | global route with repair on its parasitics, then antenna repair and fill; detailed route with antenna rounds; extraction and the ECO (one round of setup, hold, slew and capacitance repair on each corner's extraction in every mode, with the pins over a limit read from the extraction and mended at their drivers and SRAM pins, the clock nets held, kept only if no class ends worse), run on the routed database and again on its own result; and the final database of release 1.0 (`9_final`), its DEF, netlist and extracted timing |
| `make grid-eco` | the metal-only grid ECO of release 1.1 on release 1.0's final database `9_final`: rail stacks beside the SRAMs, the signal nets they block routed again with the clock wires held, extraction, and the stop if any class ends worse; writes the final database `10_final` with its DEF, netlist and parasitics |
| `make gds` | the GDS, streamed by KLayout from the final DEF; `FINAL_STAGE=9_final` gives release 1.0's |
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
| `make picture`, `make route-picture`, `make channel-picture` | `runs/place.png` from the placed database, `runs/route.png` from the GDS, and `runs/channel.png` of the sample channel's west end (`CHANNEL_GDS` and `CHANNEL_PNG` name another GDS and picture) |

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
