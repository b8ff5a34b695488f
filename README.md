# Bhaktapur-EQ

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem, built as one flat hardened block (`bhaktapur_eq`) in IHP
SG13G2 at 120 MHz. It captures both antennas' bursts, estimates and whitens
the channel against a cochannel interferer, equalizes each burst with a
16-lane sliding-window max-log-MAP trellis, and exchanges extrinsic LLRs with
the convolutional decoder for up to four passes. It holds 15 SRAM macros.

![Routed block, run r12](runs/route.png)

**State: not signed off.** Run r12 is the current layout, from synthesis
to GDS, and the figures below are those of its sign-off runs (flow
commit 89e914e, RTL ab0a302), with the ECO rerun on it (run r12e, flow
commit 542eb91) where named. That rerun showed four faults of the flow,
each now changed: the ECO's detailed route left opens in 286 clock trunk
nets, its timer had no parasitics for the nets that repair made, the
flow timed both corners on the nominal extraction where sign-off scales
wires 12% up and down, and repair on global-route parasitics was missing,
so the sample bank's read nets reached the ECO with up to 280 fF on
size-1 gates. The power grid's TopVia1 clashes beside the macros and the
far clock leaf of `u_param_bank` are changed too. Run r13, `make signoff`
from a clean checkout with these changes, was stopped in the antenna
rounds of its detailed route, which had taken 2 h 29 min; the ECO and the
final stage were run by hand on its routed database (run r13t), and no
sign-off was run on it (`runs/route_r13.rst`). So `make signoff` from a
clean checkout has still not been seen to run to its end. The RTL has
one change since freeze (below); its runs s14 to g14 reached global
route, where repair left setup at -0.227 ns on global-route parasitics
with the tap rotation no longer among the worst paths, and the stage
then stopped on its closing report (open item below).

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
(`signoff --only bench,coverage,mutants`); synthesis, gate-level
simulation, equivalence and the layout of it have not been run. Runs r12
and r13 are of the RTL of ab0a302.

## Targets

The figures below come from run r12 (`runs/index.rst`): synthesis s11,
placement p12, clock tree c12, global route g12, and detailed route and
final stage r12 without the ECO. "Sign-off of r12" is the sign-off run on
its final layout, which ran every check but DRC; DRC comes from the whole
run on its first routed database (`runs/signoff_r12.rst`). Setup is at
the slow corner and hold at the fast corner unless named otherwise, on
extracted parasitics. Bench, mutants and coverage are those of CI on the
freeze RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 32,000 planned, 64,000 ceiling; 96,000 at synthesis for sign-off | 83,113 synthesized (77,203 logic cells without ABC's buffers, trellis 52,469); 96,664 placed | run s11, `signoff --only size`; run p12 |
| Burst pass, 8PSK, 16 lanes | at most 10,125 cycles | 9,067 cycles | bench `workload`, `FIGURE pass_cycles` |
| Bench, 12 runs | all pass | all pass on RTL | `signoff --only bench` |
| Gate-level bench | all pass | 24 of 24 on the synthesized and final netlists, the BIST run included | sign-off of r12 |
| Equivalence, final to synthesized | proved | proved | sign-off of r12 |
| Final netlist against RTL | proved or matched | 7,724 of 7,729 registers and all 3,210 SRAM inputs proved, the rest matched in 64 random runs | sign-off of r12 |
| Crossings | every crossing by its scheme | 13 of 13 pass | sign-off of r12 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.7% lines, 99.0% branches | `signoff --only coverage` |
| Utilization | 56% at synthesis | 56.0% at synthesis, 61.7% placed, 63.8% routed (fill left out) | runs s11, p12, `check_floorplan` on the final database |
| Outline | 3:2 | 2,434.56 x 1,623.04 um | run s11, datasheet section 12.1 |
| Setup, slow corner | 0 | func -2.446 ns, bist -2.446 ns (1,299 endpoints, sample bank read into `tr_rdata`); shift +4.025 ns. After the ECO: -1.047 ns in func and bist (587 endpoints, tap rotation into `rotated`), with 287 trunk nets open | sign-off of r12; r12e by `signoff --only timing,clocks` |
| Hold, fast corner | 0 | -0.068 ns in func, bist and shift (19 endpoints, write data of `apriori_ram[1]`); -0.0005 ns at the slow corner. After the ECO: -0.032 ns (5 endpoints, write data of `apriori_ram[0]`) | sign-off of r12; r12e |
| Port budgets and SDC | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3, port skew within its limit on every clock | sign-off of r12 |
| Clock insertion, skew | 3.0 ns, 0.6 ns | 2.328 ns, 0.378 ns | run r12, `check_clock` on the final database |
| Clock slew | 0.150 ns at the typical corner | 0.230 ns on 15 register clock pins of `u_param_bank` (0.233 ns on 14 after the ECO) | sign-off of r12; r12e |
| Trunk rule | 2x width and spacing | 433 of 433 trunk nets | `check_clock` on the final database |
| Routing | no overflow, no violation | global overflow 0; the sign-off's routing check passes; the detailed router's own count ended at 71 | runs g12 and r12 |
| Antennas | none | 1 net at ratio 224 (limit 200) | sign-off of r12 |
| Slew and capacitance | Liberty limits | 217 pins over slew and 118 over capacitance at the slow corner, sample bank nets (150 and 106 after the ECO) | sign-off of r12; r12e |
| Power at the workload | none given | 75.8 mW | sign-off of r12 |
| Static IR drop | 1.6% at peak power | 1.78 mV on VDD (0.15%), 1.70 mV on VSS | sign-off of r12, `make maps` (`runs/ir_map.png`) |
| Electromigration | 60% of LEF limit at 1.25x | worst 30.8% of the limit, on Metal1 | `make em` on the sign-off of r12 (`runs/em_map.png`) |
| DRC | clean | 103 faults on the first routed database: TopVia1 width and spacing in the grid beside the macros (79), Metal2 at pins (22), Metal5 (2); not run on the final layout | whole sign-off run of r12 |
| LVS | clean | matches: no open, no short, no port fault (SRAMs as the kit's black boxes) | sign-off of r12 |
| Scan | 8 chains within 10% | 8 chains of 959 to 960 flops, 0.1% apart; every chain shifts intact | `check_floorplan` and `tb/scan/run.sh` on the final database |
| No control output unknown after reset | four-state RTL simulation | passes | `make fourstate` |

## Open items

Each open sign-off item stands in `signoff/pending` with its figure.

- `make signoff` from a clean checkout has not been seen to run to its
  end. Run r13 is that command on the flow as it now stands; its
  detailed route took 2 h 29 min to 107 violations at 12 threads, against
  85 minutes for r12, with passes of up to 20 minutes on under two cores,
  and its first antenna round stalled at 190; it was stopped there
  (`runs/route_r13.rst`). The whole flow plus sign-off now needs more
  than five hours, most of it in the detailed router's last passes.
- The global-route stage stops on its closing timing report (EST-0005)
  when overflow is left after its 40 iterations (run g14, 4 overflow);
  repair, antenna repair and fill had run, but no database was written.
- Setup misses at the slow corner: by 2.446 ns on the sample bank's read
  into `tr_rdata` in the sign-off of r12, and by 1.047 ns on the tap
  rotation after the ECO (r12e). The ECO of r12e repaired the read path;
  the tap rotation is split in the RTL since (commit 209d05e), which has
  not been laid out yet. Hold misses by 0.032 ns to 0.068 ns on SRAM write
  data at the fast corner.
- The ECO's repair has no parasitics for the nets it makes (EST-0027), so
  buffering was moved to the global-route stage and the ECO sizes and
  swaps pins only for setup. Its repair_design and hold buffers still
  make such nets.
- Slew and capacitance limits fail on the sample bank's nets, and the
  clock slew limit at the typical corner on 15 clock pins of
  `u_param_bank` (the leaf-buffer move of `flow/cts.tcl` is meant for it
  and has not reached a sign-off yet).
- Antennas: one net at ratio 224 in r12; the ECO has no antenna round
  (on r12 a round stopped at 376 shorts to the SRAMs' supply bars) and
  left 23 nets over the ratio. The SRAMs' LEF has no antenna values, so
  nets across a macro's edge are not checked for antennas by the flow or
  the sign-off, and no diode stands beside the macro pins yet.
- DRC of a final layout has not been run. The first routed database of
  r12 gave 103 faults: 79 TopVia1 and 2 Metal5 in the grid beside the
  macros, which `flow/pdn.tcl` now avoids (no TopVia1 cut pair of two
  vias closer than 0.42 um in the grid of r13), and 22 Metal2 at pins.
  The recording run (`runs/signoff.csv`) waits for a whole run on the
  final layout.
- The RTL comparison of the whole run on the first routed database of r12
  reported 593 registers differing while a second sign-off run's
  comparison ran at the same time; alone on the same files it passed, as
  on the final layout. The cause was not established.
- Port budgets for `test_*`, `clk_*` and `rst_*` and the shift-mode copies
  of the locked budgets are in `signoff/bhaktapur_eq.toml` as the project's
  own, because the locked limits give none for them.
- The planned size of 32,000 cells is 2.4 times too small for 16 lanes,
  the least that meets the pass limit; the plan's size has to be
  corrected rather than the function cut.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, then the flow through global placement with the early sign-off and the floorplan check |
| `make synth` | ORFS synthesis at both corners, cells per unit |
| `make place` | floorplan, scan, power grid, global and detailed placement |
| `make cts` | the clock tree, then timing repair; `make timing-cts` and `make check-clock` report it |
| `make global-route`, `make route`, `make eco`, `make final` | global route with repair on its parasitics, antenna repair and fill; detailed route with antenna repair; extraction and the ECO (sizing, hold and slew repair on each corner's extraction, trunk nets rerouted); and the final database, DEF, netlist and extracted timing |
| `make gds` | the GDS, streamed by KLayout from the final DEF |
| `make views` | hand-off views: GDS, abstract LEF, Liberty and SPEF for each corner, netlist and SDC, in `build/pnr/views` |
| `make signoff` | everything above from a clean checkout, the whole sign-off run, and the project's own checks on the final layout; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make em`, `make em-bad`, `make maps` | supply electromigration check on the sign-off run's current files, its bad-input cases, and the IR and current maps |
| `make timing` | slow- and fast-corner timing of the placed block in each mode |
| `make cases` | regenerates the bench's case files from the reference model |
| `make unit` | the unit benches of capture, LLR bank, BIST, estimator with whitening, and trellis |
| `make fourstate` | four-state reset check of the RTL in Icarus, and its self-test |
| `make scan-sim`, `make scan-sim-final` | shift simulation through all eight scan chains of the placed or final netlist, and its self-test |
| `make picture`, `make route-picture` | `runs/place.png` from the placed database, `runs/route.png` from the GDS |

Tools the project needs, as installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
with NumPy, the IHP SG13G2 PDK (`$PDK_ROOT`), and the `signoff` command,
which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench; unit benches in `tb/unit/` |
| `model/` | bit-true reference model and the case generator |
| `tests/cases/` | the bench's case files, written by `model/make_cases.py`, and the checks' bad inputs |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS synthesis settings, the Tcl stages after synthesis and the own checks |
| `signoff/` | sign-off configuration, the locked limits, open items (`pending`) |
| `doc/` | datasheet, interface, design review |
| `runs/` | run table and records |
