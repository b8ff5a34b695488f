# Bhaktapur-EQ

Bhaktapur-EQ is the dual-antenna iterative space-time equalizer of a GSM/EDGE
telematics modem, built as one flat hardened block (`bhaktapur_eq`) in IHP
SG13G2 at 120 MHz. It captures both antennas' bursts, estimates and whitens
the channel against a cochannel interferer, equalizes each burst with a
16-lane sliding-window max-log-MAP trellis, and exchanges extrinsic LLRs with
the convolutional decoder for up to four passes. It holds 15 SRAM macros.

![Routed block, run r7](runs/route.png)

**State: not signed off.** The RTL, reference model and bench are complete
and pass at RTL level. The flow now runs every stage to a routed database:
the floorplan was reworked for routing over the SRAM columns, the grid was
strengthened, and a first detailed route was made (run r7), which is far
from clean, and streamed to GDS. The whole sign-off run has not been made yet. Its logic and
gate-level checks were run on the clock-tree netlist and found two faults
that are still open (below).

## RTL freeze

RTL freeze is not declared. The RTL has not changed since commit d61eed9
and its coverage is 99.3% of lines and 98.7% of branches, but the
gate-level run of the bench's register-started BIST fails on the
synthesized netlist, and the sign-off's comparison with the RTL finds
registers and SRAM inputs of the trellis that differ. Both need a diagnosis
first, and may need an RTL change. `make ci` already runs the coverage
check.

## Targets

The figures below come from the flow at commit a79c632 on the RTL of
commit d61eed9: synthesis run s6, placement run p7, clock-tree run c7,
global-route run g7 and detailed-route run r7 (`runs/index.rst`), the
sign-off command's function checks, and its logic and gate-level checks on
the clock-tree netlist. A target without a figure has not been measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 32,000 planned, 64,000 ceiling; 96,000 at synthesis for sign-off | 82,652 synthesized (76,696 logic cells, trellis 52,041); 96,360 placed | run s6, `signoff --only size`; run p7 |
| Burst pass, 8PSK, 16 lanes | at most 10,125 cycles | 9,067 cycles | bench `workload`, `FIGURE pass_cycles` |
| Bench, 12 runs | all pass | all pass on RTL | `signoff --only bench` |
| Gate-level bench | all pass | 22 of 24: `registers` fails on both netlists | `signoff --only gatesim`, clock-tree netlist |
| Equivalence, final to synthesized | proved | proved | `signoff --only equiv`, clock-tree netlist |
| Final netlist against RTL | proved or matched | 255 registers and 48 SRAM inputs differ | `signoff --only rtl`, clock-tree netlist |
| Crossings | every crossing by its scheme | 13 of 13 pass | `signoff --only crossings`, clock-tree netlist |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.3% lines, 98.7% branches | `signoff --only coverage` |
| Utilization | 56% at synthesis | 56.4% at synthesis, 62.1% placed | runs s6 and p7 |
| Outline | 3:2 | 2,426.4 x 1,617.6 um | run p7 |
| Setup, slow corner, `func` | 0 | -0.179 ns after the tree (placement parasitics); not measured extracted | run c7 |
| Hold, fast corner | 0 | +0.040 ns after the tree; -0.059 ns on global-route parasitics | runs c7 and g7 |
| Setup and hold, `shift` and `bist` | 0 | not measured on the current layout | |
| Port budgets and SDC | as locked | early sign-off passes (sdc, constrained, exceptions) | `signoff --early`, run p7 |
| Clock insertion, skew | 3.0 ns, 0.6 ns | 2.204 ns, 0.319 ns (placement parasitics) | run c7, `make check-clock` |
| Trunk rule | 2x width and spacing | 432 of 432 trunk nets | run c7, `make check-clock` |
| Routing | no overflow, no violation | overflow 5,080; 33,580 violations after three passes of the detailed router | runs g7 and r7 |
| Static IR drop | 1.6% at peak power | not measured at the workload's power | |
| Electromigration | 60% of LEF limit at 1.25x | trial before the grid change: Metal1 rails up to 887% at 422 mW (an upper bound); not measured since | `make em`, `doc/spec/power.rst` section 13.7 |
| DRC, LVS | clean | not run | |
| Scan | 8 chains within 10% | 8 chains of 959 to 960 flops; every chain shifts intact | run c7, `tb/scan/run.sh` on the clock-tree database |
| No control output unknown after reset | four-state RTL simulation | passes | `make fourstate` |

## Open items

Each open sign-off item stands in `signoff/pending` with its figure.

- The register-started BIST fails at gate level (`BIST_RESULT` 0x700), and
  the final netlist differs from the RTL in `u_trellis.u_backward.running_q`
  and the forward-metric RAMs' write data. Neither is diagnosed; RTL freeze
  waits for both.
- Routing is not clean. Global routing leaves an overflow of 5,080 over
  the SRAM columns and the forward metrics, and the detailed router put
  1.6 m of wire on Metal2. The next pass reserves more of Metal2 (run g8)
  and keeps repair buffers and registers out of the channels
  (`runs/route_first_pass.rst`).
- Setup misses by 0.179 ns after the tree, on the sample bank's read
  registers, which now sit east of the column. The ECO stage on extracted
  parasitics (`flow/eco.tcl`) has not yet run on a routed database.
- Antenna repair stalled at global route and was not run after detailed
  routing.
- The whole sign-off run, DRC, LVS, power, IR drop, electromigration at
  the workload's power, the hand-off views and the final-netlist scan
  simulation wait for a clean route.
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
| `make global-route`, `make route`, `make eco`, `make final` | global route with antenna check and fill, detailed route with antenna repair, timing repair on extracted parasitics, and the final database, DEF and netlist |
| `make gds` | the GDS, streamed by KLayout from the final DEF |
| `make views` | hand-off views: GDS, abstract LEF, Liberty and SPEF for each corner, netlist and SDC, in `build/pnr/views` |
| `make signoff` | everything above from a clean checkout, the whole sign-off run, and the project's own checks on the final layout |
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
