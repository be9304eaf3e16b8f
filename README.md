# tufa-aclr

tufa-aclr is the reference-subtracted ACLR estimator of the radio unit's observation processor. It captures 512-sample segments of the observation receiver and of the predistortion reference, aligns the reference with a Farrow fractional delay and a complex gain tracked by a delayed-LMS loop, subtracts it, transforms the residual and the aligned reference with an in-place 512-point FFT, accumulates bin powers with noise captures for the floor, and reports the lower and upper ACLR in fixed-point dB over AXI4-Lite. It is one flat block, `tufa_aclr`, on sky130hd with seven SRAM macros, at 92.16 MHz (core_clk) and 46.08 MHz (reg_clk).

![Placed tufa_aclr: cell density in grey, SRAMs in blue, soft blockages hatched, the keep-out in the southeast corner, overflowed global-route cells in red](runs/floorplan_trial.png)

The design is **not signed off**. The RTL, the testbench, scan chains with their shift test, and the flow through detailed placement are in. Global routing does not converge yet, and the clock tree, detailed routing, GDS and the first whole sign-off run are the next pass.

## Targets and results

Figures come from commit `0e29353` and the run records it holds; each row names its run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| RTL coverage over all bench runs | 90% of lines and branches | 98.5% lines, 97.8% branches | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff --only mutants`, `runs/mutants.rst` |
| Pair capture, trigger to accumulated | at most 12,500 cycles | 10,838 cycles | bench `+test=workload`, `signoff --only design,bench` |
| Noise capture | at most 7,000 cycles | 6,066 cycles | same |
| Tracking loop latency | at most 28 cycles | 16 cycles (FARROW_ORDER 2) | specification, align unit test |
| Cells with scan and spares | 36,000 to 40,000 | 104,787 after synthesis, 108,289 placed with scan flops (no tree or spares yet) | `runs/first_synthesis.rst` (missed, see below) |
| Setup at ss_100C_1v60, placed with scan flops, ideal clocks | within 5% of 10.85 ns (WNS no worse than -0.54 ns) | WNS -0.047 ns, TNS -0.081 ns (chains not stitched in this build; stitched: -0.162 ns) | `make detail_place`, build/flow; `runs/scan.rst` |
| Hold at ss and ff, placed | no violation | +0.570 ns (ss), +0.041 ns (ff) | same |
| Utilization | 45% | 44.16% (with scan flops) | `make check_floorplan` |
| Outline | 1.5:1 at 45% | 2,321.6 x 1,547.7 um from CELL_AREA 741,000 um², keep-out 309.5 um square | same |
| Global route | no overflow | 23,404 overflow after 60 iterations, almost all over the SRAMs | `runs/floorplan_trial.rst` |
| Bench on the synthesized netlist, random starts | every run passes | all eleven runs pass (final netlist not built yet) | `signoff --only gatesim` |
| Control outputs known after reset, four-state | none unknown | none unknown | `make four_state`, `runs/four_state.rst` |
| Setup and hold with OCV, routed; IR drop; DRC; LVS | sign-off | not run yet | |

The cell count misses the requirements by a factor of about 2.8. The 30 two-stage multipliers take 2,000 to 3,200 cells each on sky130hd, where the plan allowed about 600, and FARROW_ORDER is already at 2, the setting nearest the target. `runs/first_synthesis.rst` has the figures by unit and the mappings that were tried. The size check of sign-off (at most 1.5 times the planned 76,000 cells of the locked limits) passes.

## What is closed and what is open

Closed: the specification with bit-exact number formats (`doc/specification.rst`), the port and register description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model and its cases, the full RTL, the self-checking testbench (ten runs, all passing bit-exact against the model), constraints for both modes, and the flow through detailed placement with timing repair at both corners.

Open: global routing without overflow (DR-7), the main flow's detailed placement on the stitched scan database (the scan build misses setup by 0.16 ns), spare cells, the clock tree, routing, GDS, the whole sign-off run, and stepping B. Open sign-off items stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT` with its SRAM macros.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants,goals`, the flow to global placement with `signoff run --early`, and the floorplan check after detailed placement |
| `make cases` | rewrites `tests/cases` from the model and fails if they change |
| `make synth`, `floorplan`, `grid`, `taps`, `scan`, `global_place`, `detail_place`, `global_route` | the flow stages, each saving a database in `build/flow` |
| `make check_floorplan` | utilization, keep-out, pin sides, macro orientation and routing-layer settings on the placed database |
| `make four_state` | four-state simulation of the synthesized netlist: no unknown control output after reset |
| `make scan_stitch scan_shift` | stitches the eight chains and simulates a shift through every chain (`scan_shift_broken` shows it failing on a broken chain) |
| `make floorplan_trial` | the flow to global route with the check and a layout picture |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`). `.ci/run` installs what CI needs and runs `make ci`.

The block is flat, so flat timing across a hierarchy does not apply.
