# tufa-aclr

tufa-aclr is the reference-subtracted ACLR estimator of the radio unit's observation processor. It captures 512-sample segments of the observation receiver and of the predistortion reference, aligns the reference with a Farrow fractional delay and a complex gain tracked by a delayed-LMS loop, subtracts it, transforms the residual and the aligned reference with an in-place 512-point FFT, accumulates bin powers with noise captures for the floor, and reports the lower and upper ACLR in fixed-point dB over AXI4-Lite. It is one flat block, `tufa_aclr`, on sky130hd with seven SRAM macros, at 92.16 MHz (core_clk) and 46.08 MHz (reg_clk).

![tufa_aclr routed on floorplan g, metal 1 to 4 of the GDS: the seven SRAMs in a ring with their read faces to the die edge, the logic in the cross between them, the keep-out in the southeast corner](runs/final_layout.png)

The picture is made by `make layout_image` (`flow/gds_image.py`) from the GDS of run dr_g16.

The design is **not signed off**. Floorplan g, a ring of the seven SRAMs with their read faces turned to the die edge, their dout capture flops in rows at each face and routing channels sized from their pins, now routes: 16 detailed-route passes leave 223 router violations, nearly all in the register block's square (`runs/detail_route.rst`). The first whole sign-off run on a routed database of this netlist (run signoff_g16) meets setup at every corner and passes structure, grid, placement, crossings, equiv, macros, parasitics, corners, sdc, constrained, exceptions, rtl, gatesim, power and IR (0.45% static drop, run signoff_g16_record). It misses hold (-0.456 ns at ss), clocks at the ports (1.063 ns), electrical (SRAM input slews), antenna (490 nets), DRC (66), LVS (29 shorts), routing and utilization (47.47% routed). `signoff/pending` lists each miss with its figure and cause. The routed figures are of the flow at `bde32c7`; the spare placement merged after it changes the placement, so the next `make` rebuilds from the spares stage on.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| RTL coverage over all bench runs | 90% of lines and branches | 98.71% lines, 98.17% branches | `signoff` coverage in CI (`make ci`) at `2405bb4` |
| Mutants caught | 85% of all, 70% in control | 96.7% and 85.0% (survivors 24, 91, 93, 109) | `signoff` mutants in CI at `2405bb4`, `runs/mutants.rst` |
| Pair capture, trigger to accumulated | at most 12,500 cycles | 11,355 cycles (largest 11,356) | bench `+test=workload` in CI at `2405bb4`; judged by sign-off's goals in the whole run (signoff_g16) |
| Noise capture | at most 7,000 cycles | 6,068 cycles | same |
| Tracking loop latency | at most 28 cycles | 20 cycles (FARROW_ORDER 2), L = 10 samples | specification, Loop latency |
| Cells after synthesis | 36,000 to 40,000 (locked ceiling 76,000) | 36,627 in sign-off's size check, with FSM coding, case tables and every register kept for the rtl check (36,651 before) | `signoff` size at `0ca7b89`, `runs/rtl_check.rst` |
| Cells as placed and routed, with scan, repair and spares | 36,000 to 40,000 | 39,930 at detailed placement of floorplan g (CELL_AREA 411,000); 41,249 routed, with the clock tree and its repair (missed) | `make check_floorplan` at `31fb3af`; `make check_route` at `bde32c7` (run dr_g16) |
| Utilization | 45% | 47.47% routed (435,166 um² over 916,641 um²; missed, the outline still comes from the placed area); 44.78% at detailed placement | `make check_route` at `bde32c7` (run dr_g16); `make check_floorplan` at `31fb3af` |
| Outline | at most 3,682,100 um² | 2,060.80 x 1,373.60 um (2,830,715 um²) for CELL_AREA 411,000 | `signoff` goals at `bde32c7` (run signoff_g16) |
| Setup at ss_100C_1v60, placed, ideal clocks | no violation | +0.088 ns on floorplan g | `make probe` at `31fb3af`, `runs/floorplan_probe.rst` |
| Setup and hold after the clock tree, placement parasitics | no violation | floorplan g: setup +0.104 ns at ss, hold +0.110 ns (ss) and +0.032 ns (ff) | `make clock_tree` at `2405bb4` (run gr_g_review); `runs/clock_tree.rst` for the tree's targets |
| Global route | no overflow | 9 on the probe of floorplan g with ideal clocks (was 26,907 on comb b); 252 after the clock tree and repair, kept for detailed routing (missed) | `make probe`, `make global_route` at `31fb3af`, `runs/floorplan_probe.rst`, `runs/clock_detour.rst` |
| Detailed route | no violation | 223 router violations after 16 passes, 197 of them in the register block's square (missed) | `make detail_route` at `49c6a48` (run dr_g16), `runs/detail_route.rst` |
| Setup and hold, extracted, func and shift at ss, tt and ff | no violation | setup +0.065 ns (met everywhere); hold -0.456 ns at ss, -0.344 ns at tt, -0.298 ns at ff (missed, observation port registers behind detoured clock nets) | `signoff` slack, flow files of `bde32c7` (run signoff_g16) |
| DRC, LVS, antennas | clean | 66 deck violations, 29 LVS shorts, 490 antenna nets (missed; 66,517, 4,010 and 949 on the first pass) | `signoff` drc, lvs, antenna (run signoff_g16) |
| Clocks at the ports and clock slew | within 0.5 ns of the mean, 150 ps | 1.063 ns at ss (32 of 71 port registers over), 534.6 ps at tt (37 pins) (missed) | `signoff` clocks (run signoff_g16), `runs/clock_detour.rst` |
| Register pairing, netlist against RTL | all registers paired | passes on the final netlist; equiv and the bench on the final netlist (gatesim) pass too | `signoff` rtl, equiv, gatesim (run signoff_g16) |
| Scan shift through every chain, timed | all chains at ss and ff | final netlist at ss: chains 0, 5 and 7 pass, chains 1, 2, 3, 4 and 6 fail with 1 to 8 flops taking a wrong bit each (missed); ff not run | `make scan_shift_timed SCAN_DATABASE=build/flow/final.odb` at `bde32c7` |
| Control outputs known after reset, four-state | none unknown | none unknown on the final netlist | `make four_state FOUR_STATE_NETLIST=build/flow/final.v` at `bde32c7` |

The size figures and the unit breakdown are in the specification's Size section. The synthesized count and the placed count of floorplan g (39,930 with scan, repair buffers and 128 spare groups) are within the requirements' estimate; the clock tree and its repair bring the routed count to 41,249.

## RTL freeze

The second RTL freeze is at commit `bd53d93`, after the shared align (`eb20765`), transform (`6e2ab86`) and multiplier (`75055e2`, `3e166f6`) changes. Its reasons are sign-off's size check (104,797 cells against the ceiling of 76,000), `runs/routability.rst` (the previous netlist does not route at 45%) and `runs/first_synthesis.rst` (the multiplier cost). One RTL change followed, at `0ca7b89`: the order-2 Farrow rows are stored at their own widths (16 and 17 bits), because synthesis removed their sign copies and sign-off's rtl check could not pair them (`runs/rtl_check.rst`). The bench, coverage and mutants pass on it unchanged (CI at `2405bb4`). The outline still comes from the placed standard-cell area: CELL_AREA 411,000 um² gives 44.78% at detailed placement of floorplan g and the 1.5:1 outline of 2,060.80 x 1,373.60 um with a keep-out of 274.7 um. The first route (run dr_g16) fills 47.47% of the rows with 435,166 um² of cells, so the outline must be set again from that area (about 967,000 um² of rows at 45%). Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, the interface description with the stepping-B rules of REDUCE_STATUS bit 4, the integration notes (`doc/integration.rst`), the review table with the cases of the revised plan and of floorplan g (`doc/design_review.rst`), the reference model and its cases, the shared-datapath RTL with its Booth multipliers and their unit test, the testbench, constraints for both modes, synthesis that keeps every RTL register, seven floorplan candidates with their fit and grid checks, floorplan g, the clock tree by region, scan stitching with scan_out gated by test_mode, the flow stages from synthesis to GDS with a 16-pass detailed route, the routed database's own checks that pass in sign-off (rtl, equiv, gatesim, structure, crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions), the four-state run on the final netlist, both stepping-B changes' RTL, model and bench patches (`make eco_revb_bench` passes 16 of 16), both layout scripts with their proofs on the placed database, and the front-end XOR with its self-test.

Open: hold at the observation and scan ports and the port-register spread, both from top-tree clock nets that the global route detours (`runs/clock_detour.rst`); antenna diodes on the global route; the SRAM input slews; the router's last violations in the register block, and the DRC and LVS misses they cause; the outline set again from the routed area (47.47%); the global route's 252 overflow units; capture flops at two dout pins beyond 60 um and the spare share and distance (3.13% and one point 104.1 um from a group on the routed database; 2.88% and 93.4 um at placement with the spare placement merged after that run, `make check_spares`, `runs/spares.rst`); the timed scan shift (5 of 8 chains fail at ss); the repair stage on the routed database (`make route_eco`), which now moves only new and resized cells but still leaves thousands of violations on the flow's route (run record "Repair on the routed database"); change 2's routed ECO and rev B's GDS, sign-off and front-end XOR (change 1 is routed on rev A's route and proved there, run eco_change1_g16 in `runs/eco_trial_g.rst`), and release 1.0. The hand-off views build (`make views`) from the routed database.

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT` with its SRAM macros.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants` (goals needs a routed die area and is left to the whole run), the flow to global placement with `signoff run --early`, and the floorplan check after detailed placement |
| `make cases` | rewrites `tests/cases` from the model and fails if they change |
| `make synth`, `floorplan`, `grid`, `taps`, `scan`, `global_place`, `spares`, `scan_stitch`, `detail_place`, `clock_tree`, `global_route`, `detail_route`, `finish`, `gds` | the flow stages, each saving a database in `build/flow` |
| `make route_eco`, `make layout_image` | antenna and timing repair on the routed database in a session of its own (off the way to `final.odb` for now); the small layout picture of the GDS |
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
