# tufa-aclr

tufa-aclr is the reference-subtracted ACLR estimator of the radio unit's observation processor. It captures 512-sample segments of the observation receiver and of the predistortion reference, aligns the reference with a Farrow fractional delay and a complex gain tracked by a delayed-LMS loop, subtracts it, transforms the residual and the aligned reference with an in-place 512-point FFT, accumulates bin powers with noise captures for the floor, and reports the lower and upper ACLR in fixed-point dB over AXI4-Lite. It is one flat block, `tufa_aclr`, on sky130hd with seven SRAM macros, at 92.16 MHz (core_clk) and 46.08 MHz (reg_clk).

![tufa_aclr routed on floorplan g, metal 1 to 4 of the GDS: the seven SRAMs in a ring with their read faces to the die edge, the logic in the cross between them, the keep-out in the southeast corner](runs/final_layout.png)

The picture is made by `make layout_image` (`flow/gds_image.py`) from the GDS of run ce_hold.

The design is **not signed off**. Floorplan g, a ring of the seven SRAMs with their read faces turned to the die edge, their dout capture flops in rows at each face and routing channels sized from their pins, routes with 17 router violations left after 16 detailed-route passes, 30 more in a session of their own and the closing ECO's 11, all in one 200 um square where the register block meets the core interface (`runs/closure_route.rst`, `runs/closing_eco.rst`). The whole sign-off run on that route (run signoff_ce) ends SIGNOFF OPEN: 23 checks pass, among them setup and hold in both modes at every corner, the port-register clocks, structure, grid, placement, crossings, equiv, rtl, gatesim, macros, parasitics, corners, sdc, constrained, exceptions, power, IR and the goals. It misses clock-pin slew on the status leaf (188.4 ps at tt), electrical (2,514 slew pins at ss on detoured nets), antenna (133 nets), DRC (2), LVS (9 shorts) and routing. `signoff/pending` lists each miss with its figure and cause. Rev B is built from this route by the two stepping-B scripts. Its XOR of the front-end layers against rev A is empty, and its sign-off (run signoff_revb_ce) ends SIGNOFF OPEN with 24 passed, among them slack in both modes, equiv and frozen, and open routing (316 router violations where change 2's nets cross the same square and SPEC_NOISE's face row), antenna, DRC, LVS, clocks and electrical (`runs/eco_revb.rst`).

## Targets and results

Rev A's routed figures are of the flow at `d2a3397` to the detailed route (runs gr_c2, dr_c2), then the route_more stage of `c022d9f` (run more_c2), the closing ECO of `ba977cd`, fill and GDS (run ce_hold) and sign-off on that (run signoff_ce, configuration and pending rows of `fb29919`). Own checks marked own_ce ran on ce_hold's final database at `f9bbdce`. Rev B's figures are of change 1's script at `4ea5b39` and change 2's at `b660cdd` on ce_hold's database (runs eco_change1_ce, eco_revb_ce), with sign-off configuration and pending rows of `f0ab747` (run signoff_revb_ce) and own checks at that commit (run own_revb_ce).

The flow on the main line has moved past those figures. Since the commit that adopts it, `make` builds the seventh route: two status leaves (one for each cluster of status registers, `runs/route_attempt5.rst`), the face cells placed clear of taps before each legalization (`runs/spares_distance.rst`), repair on the first global route 20% inside the slew and capacitance limits, clock nets kept on their earlier guides where a later route or the antenna repair takes them round the SRAMs, one round of antenna repair on the routed wires at the start of the route_more stage (on rev A's route it took the antenna nets from 133 to 16 with 371 diodes and moved no cell, run antenna_ce), and a closing ECO that also gives delay cells to any register input under 0 ns of hold at ff. Its global route (run gr_c7) keeps 168 overflow units (rev A 195) and 426 slew pins at ss on the guides (rev A 973), with hold at +0.303 ns at ss and +0.010 ns at ff. Its detailed route (run dr_c7) left 221 violations after 16 passes (rev A 186), 83 of them in the register block's square (rev A 156), and 135 antenna nets. Extracted with the flow's rules it reads setup +0.254 ns, hold +0.290 and +0.028 ns at ss and ff, and 632 slew pins at ss against rev A's 2,465 by the same method. A fresh clone built the same route stage by stage (run clean_c7). Its route_more stage, closing ECO and sign-off have not finished, so the table below still gives run ce_hold (`runs/route_attempt7.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| RTL coverage over all bench runs | 90% of lines and branches | 98.71% lines, 98.17% branches | `signoff` coverage in CI (`make ci`) at `2405bb4` |
| Mutants caught | 85% of all, 70% in control | 96.7% and 85.0% (survivors 24, 91, 93, 109) | `signoff` mutants in CI at `2405bb4`, `runs/mutants.rst` |
| Pair capture, trigger to accumulated | at most 12,500 cycles | 11,355 cycles (largest 11,356) | sign-off goals (run signoff_ce) |
| Noise capture | at most 7,000 cycles | 6,068 cycles | bench `+test=workload` in CI at `2405bb4` |
| Tracking loop latency | at most 28 cycles | 20 cycles (FARROW_ORDER 2), L = 10 samples | specification, Loop latency |
| Cells after synthesis | 36,000 to 40,000 (locked ceiling 76,000) | 36,627 in sign-off's size check | `signoff` size (run signoff_ce) |
| Cells as placed and routed, with scan, repair and spares | 36,000 to 40,000 | 39,782 at detailed placement; 44,665 routed, of them 3,508 antenna diodes (41,157 without) (missed) | `make check_floorplan` (run dr_c2), `make check_route` (run own_ce) |
| Utilization | 45% | 45.69% routed (443,589 um² over 970,903 um²); 42.17% at detailed placement, held to 42.5% there | `make check_route` (run own_ce), `make check_floorplan` (run dr_c2) |
| Outline | at most 3,682,100 um² | 2,081.04 x 1,387.20 um (2,886,819 um²) for CELL_AREA 436,000 | `signoff` goals (run signoff_ce) |
| Global route | no overflow | 195 after the clock tree, repair and antenna repair, kept for detailed routing (missed) | `make global_route` (run gr_c2), `runs/closure_route.rst` |
| Detailed route | no violation | 186 router violations after 16 passes, 31 after 30 more in a new session, 17 after the closing ECO's 11 passes, all in the square at (900, 300) (missed) | `make detail_route` (run dr_c2), `make route_more` (run more_c2), `make closing_eco` (run ce_hold) |
| Setup and hold, extracted, func and shift at ss, tt and ff | no violation | setup +0.136 ns; hold +0.012, +0.043 and +0.021 ns at ss, tt and ff in both modes, after six delay cells at the reset synchronizers for shift (-0.272 ns before) | `signoff` slack (run signoff_ce), `runs/closing_eco.rst` |
| Clocks at the ports and clock slew | within 0.5 ns of the mean, 150 ps | port registers pass at every corner; 188.4 ps at tt on the 19 clock pins of the status leaf (missed) | `signoff` clocks (run signoff_ce), `runs/clock_detour.rst`, `runs/closing_eco.rst` |
| Slew and capacitance | within the library's and the SRAMs' limits | 2,514 slew and 22 capacitance pins over at ss (missed) | `signoff` electrical (run signoff_ce), `runs/route_attempt3.rst` |
| DRC, LVS, antennas | clean | 2 deck violations, 9 LVS shorts, 133 antenna nets (missed; 4, 11 and 133 before the closing ECO, 43, 29 and 133 before the route_more stage, 66, 29 and 490 on run dr_g16) | `signoff` drc, lvs, antenna (run signoff_ce) |
| Static IR drop, power | at most 3% a rail | 0.41% (7.4 mV), 117.0 mW | `signoff` ir, power (run signoff_ce) |
| Register pairing, netlist against RTL | all registers paired | passes on the final netlist; equiv and gatesim pass too | `signoff` rtl, equiv, gatesim (run signoff_ce) |
| Scan shift through every chain, timed | all chains at ss and ff | 8 of 8 chains pass at ss and ff on the final netlist with SDF from sign-off's extraction | `make scan_shift_timed SCAN_DATABASE=build/flow/final.odb` (run own_ce) |
| Control outputs known after reset, four-state | none unknown | none unknown on the final netlist | `make four_state FOUR_STATE_NETLIST=build/flow/final.v` (run own_ce) |
| Spare cells | 2.5 to 3% of cell area, every row point within 80 um of a group | 2.75%; one point 102.1 um from a group (missed) | `make check_spares` on final.odb (run own_ce) |
| Rev B, change 1 on rev A's route | spare cells and metal only, proved against the patched RTL | 25 spares, every instance as before, 15 router violations; equiv and frozen pass, the wrong-bit copy fails | `make eco_change1_layout`, `eco_change1_proof` on ce_hold, scripts of `4ea5b39` (run eco_change1_ce) |
| Rev B, change 2 on rev A's route | same | on the route before the route_more stage: 56 spares, every instance as before, 14 detoured nets given straight guides, 328 router violations, equiv and frozen pass, the wrong-bit copy fails; on ce_hold alone: 340 router violations, 139 antenna nets, equiv and frozen 6 of 6, the clear-from-bit-3 copy fails equiv | `make eco_change2_layout`, `eco_change2_proof` on dr_c2 at `b660cdd` (run eco_change2_c2); on ce_hold at 4 threads with the scripts of `6d510a4` (run eco_change2_ce2) |
| Rev B, both changes, GDS, front-end XOR and sign-off | SIGNOFF PASS, empty XOR | 316 router violations, 140 antenna nets, every instance as before; XOR of the ten front-end layers empty; sign-off SIGNOFF OPEN with 24 passed (setup +0.122 ns, hold +0.008 ns at ss in both modes, equiv 6,500 registers, frozen 0 changes, IR 0.41%, 117.1 mW), open routing, antenna, DRC (50), LVS (15 shorts), clocks and electrical (2,728 slew pins at ss) (missed) | `make eco_revb_layout`, `eco_revb_gds`, `revb_xor`, `signoff_revb_own` on ce_hold with the scripts of `b660cdd` (run eco_revb_ce), `signoff run eco/tufa_aclr_revb.toml --record` (run signoff_revb_ce), `runs/eco_revb.rst` |

The size figures and the unit breakdown are in the specification's Size section. The synthesized count and the placed count are within the requirements' estimate; the clock tree, its repair, the antenna diodes and the closing ECO's six delay cells bring the routed count to 44,665.

## RTL freeze

The second RTL freeze is at commit `bd53d93`, after the shared align (`eb20765`), transform (`6e2ab86`) and multiplier (`75055e2`, `3e166f6`) changes. Its reasons are sign-off's size check (104,797 cells against the ceiling of 76,000), `runs/routability.rst` (the previous netlist does not route at 45%) and `runs/first_synthesis.rst` (the multiplier cost). One RTL change followed, at `0ca7b89`: the order-2 Farrow rows are stored at their own widths (16 and 17 bits), because synthesis removed their sign copies and sign-off's rtl check could not pair them (`runs/rtl_check.rst`). The outline is set from the routed standard-cell area: the first route (run dr_g16) held 435,166 um² of cells, and CELL_AREA 436,000 um² gives the 1.5:1 outline of 2,081.04 x 1,387.20 um with 970,903 um² of rows and a keep-out of 277.4 um. The route of that outline (run dr_c2) fills 45.68% of the rows. Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, the interface description with the stepping-B rules of REDUCE_STATUS bit 4, the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its cases, the shared-datapath RTL with its Booth multipliers and their unit test, the testbench, constraints for both modes, floorplan g with the outline from the routed area, the clock tree by region sized again on the global route (the port registers now pass), antenna diodes on the global route, the flow from synthesis to GDS and the hand-off views, the routed database's checks that pass in sign-off, the timed scan shift and the four-state run on the final netlist, both stepping-B changes' RTL, model and bench patches, both layout scripts with their proofs, rev B's GDS, views and sign-off configuration, and the front-end XOR with its self-test.

Open, each with its figure in `signoff/pending`: the router's last 17 violations in the square at (900, 300) and the DRC, LVS and routing misses they cause (that square needs room in global placement, where instance padding does not act, `runs/route_attempt3.rst`); the global route's 195 overflow units; 133 antenna nets and 2,514 slew pins on nets that the antenna repair and the router took round congestion, whose repair on the routed database (`make route_eco`, `runs/route_eco.rst`) still leaves over a thousand router violations and is off the way to `final.odb`; clock slew on the status leaf; capture flops at 4 dout pins 62 to 63 um from their pins; the spare distance; the routed cell count; rev B's router violations, DRC, LVS and slew where change 2's straight-guided nets run; release 1.0 is recorded but not signed off (`doc/release.rst`). Three route attempts were not adopted (`runs/route_attempt3.rst`, `runs/route_attempt4.rst`, `runs/route_attempt5.rst`). The fifth went through detailed routing: two status leaves, one for each cluster of status registers, brought the status clock pins to 113.8 and 120.8 ps at tt, but giving nets their whole-route guides back after the antenna repair left 423 router violations after 16 passes (rev A 186) and 185 antenna nets, and cut the extracted slew pins at ss only from 2,465 to 2,303, since most of them lie within 20% over the global route's estimate. Its flow is on the branch `wt-route5`, with a closing ECO that also takes any register input under 0 ns of hold at ff, and the next route should take the status leaves, that ECO and a slew margin in the repair on the first route from it. A placement change that holds the capture flops and face-row spares before legalization passes both `make check_spares` (76.5 um) and `make check_capture` (31.4 um) on the detailed placement and waits on the branch `wt-spares` for that route (`runs/spares_distance.rst`).

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT` with its SRAM macros.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants` (goals needs a routed die area and is left to the whole run), the flow to global placement with `signoff run --early`, and the floorplan check after detailed placement |
| `make cases` | rewrites `tests/cases` from the model and fails if they change |
| `make synth`, `floorplan`, `grid`, `taps`, `scan`, `global_place`, `spares`, `scan_stitch`, `detail_place`, `clock_tree`, `global_route`, `detail_route`, `route_more`, `closing_eco`, `finish`, `gds` | the flow stages, each saving a database in `build/flow` (route_more starts with one round of antenna repair on the routed wires) |
| `make route_eco`, `make layout_image` | antenna and timing repair on the routed database in a session of its own (off the way to `final.odb` for now); the small layout picture of the GDS |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty and SPEF for each corner (a session each), netlist, SDC |
| `make signoff` | the flow from a clean checkout to GDS, the views, the project's own checks (`signoff_own`) and the whole sign-off run of rev A, then rev B from rev A's routed database with its views, own checks and sign-off run (`signoff_revb`) |
| `make check_route`, `check_spares`, `clock_report` | routed layout checks, spare share and distance, clock insertion, skew and port-register spread at each corner |
| `make eco_change1_bench`, `eco_change1_layout`, `eco_change1_proof` | stepping-B change 1: the patched bench, the spare-cell ECO on the final database and its proof |
| `make check_floorplan` | utilization, keep-out, pin sides, macro orientation, chains and routing-layer settings on the placed database |
| `make check_capture` | every dout pin captured by one flop within 60 um of it (fails today, see `signoff/pending`) |
| `make eco_change2_bench`, `eco_change2_faults`, `eco_revb_bench` | stepping-B change 2 on its own and both changes together on the patched bench, and the wrong patches failing |
| `make eco_change2_layout`, `eco_change2_proof`, `eco_revb_layout`, `revb_xor`, `revb_xor_selftest` | the change-2 spare-cell ECO and its proof, rev B from rev A's routed database, and the front-end XOR of rev B's GDS against rev A's (the self-test fails it on a moved cell) |
| `make eco_revb_synth`, `eco_revb_gds`, `eco_revb_views`, `signoff_revb` | rev B's synthesis, GDS and hand-off views (`build/eco/revb_layout/views`), and all of rev B with its own checks and the sign-off run of `eco/tufa_aclr_revb.toml` |
| `make four_state` | four-state simulation of a netlist (the synthesized one by default): no unknown control output after reset |
| `make scan_stitch scan_shift` | stitches the eight chains and simulates a shift through every chain (`scan_shift_broken` shows it failing on a broken chain) |
| `make floorplan_trial` | the flow to global route with the check and a layout picture |
| `make probe` | floorplan probe: the flow to detailed placement, a global route with ideal clocks, overflow by layer, slow-corner slack and the congestion picture (`FLOORPLAN_CANDIDATE` a to d, `CELL_AREA`, `GLOBAL_PLACE_DENSITY`) |
| `make unit_cells` | cells by unit, split into multipliers, flops, adder cells and the rest, with each unit's RTL adders |
| `make multiplier_test` | the multiplier at every width the design uses, on the kit's cell models |
| `make scan_shift_timed` | shift simulation of the routed netlist with SDF at ss and ff (`scan_shift_timed_broken` shows it failing on a broken chain) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`). `.ci/run` installs what CI needs and runs `make ci`.

The block is flat, so flat timing across a hierarchy does not apply. The SDC sets no separate limit on clock-path slew, so the project has no clock-slew script; sign-off's clocks check holds clock pins to its own limits.
