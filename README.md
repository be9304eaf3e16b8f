# tufa-aclr

tufa-aclr is the reference-subtracted ACLR estimator of the radio unit's observation processor. It captures 512-sample segments of the observation receiver and of the predistortion reference, aligns the reference with a Farrow fractional delay and a complex gain tracked by a delayed-LMS loop, subtracts it, transforms the residual and the aligned reference with an in-place 512-point FFT, accumulates bin powers with noise captures for the floor, and reports the lower and upper ACLR in fixed-point dB over AXI4-Lite. It is one flat block, `tufa_aclr`, on sky130hd with seven SRAM macros, at 92.16 MHz (core_clk) and 46.08 MHz (reg_clk).

![tufa_aclr, floorplan g after a global route with ideal clocks: cell density in grey, SRAMs in blue, routing channels and the keep-out hatched, overflowed global-route cells in red](runs/floorplan_probe_g3.png)

The design is **not signed off**. Floorplan g, a ring of the seven SRAMs with their read faces turned to the die edge, their dout capture flops in rows at each face and routing channels sized from their pins, brought the global route of this netlist from 26,907 overflow (comb b) to 9 on the probe with ideal clocks and to 252 after the clock tree and repair on the routed estimate (setup -0.188 ns, hold -0.726 ns at ss). A detailed-route trial on that global route, outside the flow, came down from 54,653 violations to 357 in 13 iterations before it was stopped (`runs/detail_route_trial.rst`). Detailed routing in the flow, timing with extracted parasitics and every layout and deck check are still open on this netlist. The last whole sign-off run is the first full pass on the previous netlist (`runs/first_pass.rst`). `signoff/pending` lists each miss with its figure.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| RTL coverage over all bench runs | 90% of lines and branches | 98.71% lines, 98.17% branches | `signoff` coverage in CI (`make ci`) at `2405bb4` |
| Mutants caught | 85% of all, 70% in control | 96.7% and 85.0% (survivors 24, 91, 93, 109) | `signoff` mutants in CI at `2405bb4`, `runs/mutants.rst` |
| Pair capture, trigger to accumulated | at most 12,500 cycles | 11,355 cycles (largest 11,356) | bench `+test=workload` in CI at `2405bb4` |
| Noise capture | at most 7,000 cycles | 6,068 cycles | same |
| Tracking loop latency | at most 28 cycles | 20 cycles (FARROW_ORDER 2), L = 10 samples | specification, Loop latency |
| Cells after synthesis | 36,000 to 40,000 (locked ceiling 76,000) | 36,627 in sign-off's size check, with FSM coding, case tables and every register kept for the rtl check (36,651 before) | `signoff` size at `0ca7b89`, `runs/rtl_check.rst` |
| Cells as placed, with scan, repair and spares | 36,000 to 40,000 | 39,930 at detailed placement of floorplan g (CELL_AREA 411,000); about 41,100 after the clock tree | `make check_floorplan` and `make clock_tree` in build/flow at `31fb3af` (runs probe_g_rows, gr_g_rows in `runs/table.csv`) |
| Utilization | 45% | 44.78% at detailed placement (410,486 um² over 916,641 um²); the routed figure does not exist yet | `make check_floorplan` at `31fb3af` |
| Outline | at most 3,682,100 um² | 2,060.80 x 1,373.60 um (2,830,715 um²) for CELL_AREA 411,000 | `make floorplan` at `31fb3af` |
| Setup at ss_100C_1v60, placed, ideal clocks | no violation | +0.088 ns on floorplan g | `make probe` at `31fb3af`, `runs/floorplan_probe.rst` |
| Setup and hold after the clock tree, placement parasitics | no violation | floorplan g: setup +0.104 ns at ss, hold +0.110 ns (ss) and +0.032 ns (ff) | `make clock_tree` at `2405bb4` (run gr_g_review); `runs/clock_tree.rst` for the tree's targets |
| Global route | no overflow | 9 on the probe of floorplan g with ideal clocks (was 26,907 on comb b); 252 after the clock tree and repair, setup -0.188 ns and hold -0.726 ns (ss) on the routed estimate | `make probe`, `make global_route` at `31fb3af`, `runs/floorplan_probe.rst` |
| Detailed route, timing with extracted parasitics, antennas, DRC, LVS | clean | not run in the flow on this netlist; a trial outside it reached 357 router violations after 13 iterations and was stopped | `runs/detail_route_trial.rst` on the global route of `56fcf6e` (open) |
| Register pairing, netlist against RTL | all registers paired | passes 6 of 6 on a placed netlist of the current RTL (scratch configuration); no final netlist | `signoff` rtl at `0ca7b89`, `runs/rtl_check.rst` |
| Scan shift through every chain, timed | all chains at ss and ff | first-pass final netlist: chain 7 passes, chains 0 to 6 fail at both corners (298 flops at ff, 290 at ss, each a hold miss that sign-off's STA also finds); no final netlist of this design | `make scan_shift_timed` at `83c618f`, `runs/scan.rst` (missed) |
| Control outputs known after reset, four-state | none unknown | stitched netlist with scan_out gated by test_mode: none unknown; no final netlist of this design | `make four_state` at `83c618f`, `runs/scan.rst` |

The size figures and the unit breakdown are in the specification's Size section. The synthesized count and the placed count of floorplan g (39,930 with scan, repair buffers and 128 spare groups) are within the requirements' estimate; the clock tree and its repair add about 1,200 cells.

## RTL freeze

The second RTL freeze is at commit `bd53d93`, after the shared align (`eb20765`), transform (`6e2ab86`) and multiplier (`75055e2`, `3e166f6`) changes. Its reasons are sign-off's size check (104,797 cells against the ceiling of 76,000), `runs/routability.rst` (the previous netlist does not route at 45%) and `runs/first_synthesis.rst` (the multiplier cost). One RTL change followed, at `0ca7b89`: the order-2 Farrow rows are stored at their own widths (16 and 17 bits), because synthesis removed their sign copies and sign-off's rtl check could not pair them (`runs/rtl_check.rst`). The bench, coverage and mutants pass on it unchanged (CI at `2405bb4`). The design has not been routed since the freeze, so the outline comes from the placed standard-cell area: CELL_AREA 411,000 um² gives 44.78% at detailed placement of floorplan g and the 1.5:1 outline of 2,060.80 x 1,373.60 um with a keep-out of 274.7 um. The outline must be set again from the routed area once the design routes. Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, the interface description with the stepping-B rules of REDUCE_STATUS bit 4, the integration notes (`doc/integration.rst`), the review table with the cases of the revised plan and of floorplan g (`doc/design_review.rst`), the reference model and its cases, the shared-datapath RTL with its Booth multipliers and their unit test, the testbench, constraints for both modes, synthesis that keeps every RTL register (sign-off's rtl check passes on a placed netlist), seven floorplan candidates with their fit and grid checks, floorplan g with a probe of 9 overflow units, the clock tree by region, scan stitching with scan_out gated by test_mode, the timed scan shift simulation, spare groups, the flow stages to GDS and the hand-off views, both stepping-B changes' RTL, model and bench patches (`make eco_revb_bench` passes 16 of 16), the change-2 layout script (run without routing), and the front-end XOR with its self-test.

Open: global routing after the clock tree without overflow, then detailed routing, timing closure with extracted parasitics and every layout and deck check on this netlist; capture flops at two dout pins beyond 60 um and the spare share (3.31%, `make check_spares`); the shift-mode hold misses that the timed scan simulation found on the first pass's route; the routed ECOs of both stepping-B changes, their proofs (change 2's fails on the write path's address-decode registers) and rev B's sign-off.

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
| `make check_capture` | every dout pin captured by one flop within 60 um of it (fails today, see `signoff/pending`) |
| `make eco_change2_bench`, `eco_change2_faults`, `eco_revb_bench` | stepping-B change 2 on its own and both changes together on the patched bench, and the wrong patches failing |
| `make eco_change2_layout`, `eco_revb_layout`, `revb_xor`, `revb_xor_selftest` | the change-2 spare-cell ECO, rev B from rev A's routed database, and the front-end XOR of rev B's GDS against rev A's (the self-test fails it on a moved cell) |
| `make four_state` | four-state simulation of a netlist (the synthesized one by default): no unknown control output after reset |
| `make scan_stitch scan_shift` | stitches the eight chains and simulates a shift through every chain (`scan_shift_broken` shows it failing on a broken chain) |
| `make floorplan_trial` | the flow to global route with the check and a layout picture |
| `make probe` | floorplan probe: the flow to detailed placement, a global route with ideal clocks, overflow by layer, slow-corner slack and the congestion picture (`FLOORPLAN_CANDIDATE` a to d, `CELL_AREA`, `GLOBAL_PLACE_DENSITY`) |
| `make unit_cells` | cells by unit, split into multipliers, flops, adder cells and the rest, with each unit's RTL adders |
| `make multiplier_test` | the multiplier at every width the design uses, on the kit's cell models |
| `make scan_shift_timed` | shift simulation of the routed netlist with SDF at ss and ff (`scan_shift_timed_broken` shows it failing on a broken chain) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`). `.ci/run` installs what CI needs and runs `make ci`.

The block is flat, so flat timing across a hierarchy does not apply. The SDC sets no separate limit on clock-path slew, so the project has no clock-slew script; sign-off's clocks check holds clock pins to its own limits.
