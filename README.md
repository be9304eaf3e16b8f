# tufa-aclr

tufa-aclr is the reference-subtracted ACLR estimator of the radio unit's observation processor. It captures 512-sample segments of the observation receiver and of the predistortion reference, aligns the reference with a Farrow fractional delay and a complex gain tracked by a delayed-LMS loop, subtracts it, transforms the residual and the aligned reference with an in-place 512-point FFT, accumulates bin powers with noise captures for the floor, and reports the lower and upper ACLR in fixed-point dB over AXI4-Lite. It is one flat block, `tufa_aclr`, on sky130hd with seven SRAM macros, at 92.16 MHz (core_clk) and 46.08 MHz (reg_clk).

![tufa_aclr after global routing in the first full pass: cell density in grey, SRAMs in blue, soft blockages hatched, the keep-out in the southeast corner, overflowed global-route cells in red](runs/first_pass.png)

The design is **not signed off**. This is the first full pass: the flow runs from synthesis through spares, scan, the clock trees, routing and GDS, the hand-off views come from the Makefile, and a whole sign-off run has been made in both modes. Global routing does not converge at this cell count, so the routed database is dirty and the layout, timing and deck checks fail on it; `signoff/pending` lists each miss with its figure.

## Targets and results

Figures come from the first full pass (`runs/first_pass.rst`), made with `make gds`, `make signoff_own` and `signoff run signoff/tufa_aclr.toml`, unless a row names another run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| RTL coverage over all bench runs | 90% of lines and branches | 98.5% lines, 97.8% branches | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff` mutants, `runs/mutants.rst` |
| Pair capture, trigger to accumulated | at most 12,500 cycles | 10,838 cycles | bench `+test=workload` |
| Noise capture | at most 7,000 cycles | 6,066 cycles | same |
| Tracking loop latency | at most 28 cycles | 16 cycles (FARROW_ORDER 2) | specification |
| Bench on the synthesized and the final netlist | every run passes | all runs pass from random starts and all ones | `signoff` gatesim |
| Cells with scan, tree and spares | 36,000 to 40,000 | 112,472 standard cells, 782,454 um² (routed) | `make check_route` (missed) |
| Utilization | 45% | 47.30% on the routed database | `make check_route` (missed) |
| Spare cells | 2.5 to 3% of cell area, every point within 80 um | 2.64%, 73.5 um | `scripts/check_spares.py` on `final.odb` |
| Setup at ss_100C_1v60 with OCV, before routing | no violation | -0.048 ns, TNS -0.059 ns (clock-tree stage, placement parasitics) | `make clock_tree` |
| Hold at ss and ff, before routing | no violation | +0.214 ns (ss), +0.045 ns (ff) | same |
| Global route | no overflow | 40,683 after 30 iterations | `make global_route` (missed) |
| Detailed route | no violation | 276,077 router violations after two passes | `make detail_route` (missed) |
| Setup and hold, extracted, both modes and three corners | no violation | setup -16.6 ns, hold -2.97 ns at ss on the dirty route | `signoff` slack (missed) |
| Static IR drop | within 3% per rail | 0.35% (6.3 mV) at 125.6 mW from the workload, 88.7 mW of it the SRAMs (estimate, typical-only SRAM views) | `signoff` ir, power |
| Equivalence, netlist against synthesis | proved | proved (scan held off) | `signoff` equiv |
| Equivalence, netlist against RTL | proved | 1,242 registers unmatched, from the renumbered `bin_delay` array | `signoff` rtl (missed) |
| Clock-domain crossings | every crossing synchronized | passes | `signoff` crossings |
| LVS, DRC, antennas | clean | 4,010 shorts; 66,517 DRC violations; 949 antenna nets | `signoff` lvs, drc, antenna (missed) |
| Scan shift through every chain | all chains | stitched netlist: all eight pass; final netlist: chain 7 passes, chains 0 to 6 fail | `make scan_shift` (missed on the final netlist) |
| Control outputs known after reset, four-state | none unknown | synthesized netlist: none unknown; final netlist: scan_out unknown | `make four_state` (missed on the final netlist) |

The cell count misses the requirements by a factor of about 2.9, and it is the root of the routing failure. At 108,000 cells the wire demand is 60 to 70% of the whole routing resource on met1 to met4, so no floorplan at 45% utilization routes; a two-row floorplan only cut the overflow by a third (`runs/routability.rst`). Booth multipliers with the kit's full-adder cells brought synthesis to 65,106 cells, but the same mapping turned the accumulators into carry chains; mapping full adders inside the multipliers only is the next step. The size check of sign-off (at most 1.5 times the planned 76,000 cells of the locked limits) passes.

The locked limits plan 76,000 cells, twice the requirements' figure; that row stands in `signoff/pending` as well.

## RTL freeze

The RTL is frozen at commit `b61b629`, its last change, and the first full pass ran on it. The routed standard-cell area is 782,454 um² (logic, buffers, clock tree, scan and spares, without fill, decap or taps), measured by `make check_route` on `build/flow/final.odb` in the first full pass. At 45% utilization the 1.5:1 outline for it is 2,350.14 x 1,566.72 um (3.682 mm²), with the keep-out of 313.3 um. Later RTL changes need a reason from a report, a review or a failing test. Two already have one: the `bin_delay` array's index range (sign-off's rtl check) and the multipliers' adder trees (`runs/routability.rst`).

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register description (`doc/interface.rst`), the review table (`doc/design_review.rst`), the reference model and its cases, the full RTL, the self-checking testbench, constraints for both modes, synthesis, floorplan, grid, scan stitching, spare groups, the clock trees, the routing and finishing stages, the GDS with its via check, the hand-off views (`make views`), and the trial ECO of the first stepping-B change on spare cells with its proof (`runs/eco_trial.rst`).

Open: the cell count and with it global and detailed routing, and every layout, timing and deck check that depends on the route; sign-off's rtl check; the scan shift and four-state runs on the final netlist; the second stepping-B change. Each stands in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT` with its SRAM macros.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants,goals`, the flow to global placement with `signoff run --early`, and the floorplan check after detailed placement |
| `make cases` | rewrites `tests/cases` from the model and fails if they change |
| `make synth`, `floorplan`, `grid`, `taps`, `scan`, `global_place`, `spares`, `scan_stitch`, `detail_place`, `clock_tree`, `global_route`, `detail_route`, `finish`, `gds` | the flow stages, each saving a database in `build/flow` |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty and SPEF for each corner (a session each), netlist, SDC |
| `make signoff` | the flow from a clean checkout to GDS, the views, the project's own checks (`signoff_own`) and the whole sign-off run |
| `make check_route`, `check_spares`, `clock_report` | routed layout checks, spare share and distance, clock insertion, skew and port-register spread at each corner |
| `make eco_change1_bench`, `eco_change1_layout`, `eco_change1_proof` | stepping-B change 1: the patched bench, the spare-cell ECO on the final database and its proof |
| `make check_floorplan` | utilization, keep-out, pin sides, macro orientation, chains and routing-layer settings on the placed database |
| `make four_state` | four-state simulation of the synthesized netlist: no unknown control output after reset |
| `make scan_stitch scan_shift` | stitches the eight chains and simulates a shift through every chain (`scan_shift_broken` shows it failing on a broken chain) |
| `make floorplan_trial` | the flow to global route with the check and a layout picture |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`). `.ci/run` installs what CI needs and runs `make ci`.

The block is flat, so flat timing across a hierarchy does not apply. The SDC sets no separate limit on clock-path slew, so the project has no clock-slew script; sign-off's clocks check holds clock pins to its own limits.
