# tufa-aclr

tufa-aclr is the reference-subtracted ACLR estimator of the radio unit's observation processor. It captures 512-sample segments of the observation receiver and of the predistortion reference, aligns the reference with a Farrow fractional delay and a complex gain tracked by a delayed-LMS loop, subtracts it, transforms the residual and the aligned reference with an in-place 512-point FFT, accumulates bin powers with noise captures for the floor, and reports the lower and upper ACLR in fixed-point dB over AXI4-Lite. It is one flat block, `tufa_aclr`, on sky130hd with seven SRAM macros, at 92.16 MHz (core_clk) and 46.08 MHz (reg_clk).

![tufa_aclr routed on floorplan g, metal 1 to 4 of the GDS: the seven SRAMs in a ring with their read faces to the die edge, the logic in the cross between them, the keep-out in the southeast corner](runs/final_layout.png)

The picture is made by `make layout_image` (`flow/gds_image.py`) from the GDS of run sg_48c5d13, rev A of the current RTL, which is routed but not signed off.

The design is **not signed off**. Four RTL defects were mended at `88f209d` and `e6259ef`, each with a testbench check that fails on the previous RTL (`runs/rtl_defects.rst`); three of them give wrong results or a stalled capture. The last layout routed to GDS and signed off is of the RTL of `fd343bb`, which has all four defects: route rf_c7p30e, its sign-off run signoff_rf_c7p30e2, and rev B built from it. The chip that this layout describes is therefore wrong. Every routed and sign-off figure in the table below is of it, except in the row of the current RTL's layout.

Rev A's layout of the current RTL is routed to GDS but not signed off, and rev B has not been built on it. `make signoff` at `48c5d13` (run sg_48c5d13, `runs/current_layout.rst`) ran in a build whose stages from synthesis to the detailed route had been made at `fde1407` from inputs of the same content (run dr_face2), so make's content stamps kept them; it is not a run from a clean checkout. On floorplan g, with SPEC_NOISE's south rows kept for its face cells (`runs/south_rows.rst`), the global route keeps 169 overflow units and 1,016 diodes, and the detailed route ends at 200 router violations, 214 antenna nets and no open net (runs gr_face, dr_face2). The closing ECO, now straight on the detailed route, took out 410 diodes that the routed wires do not need, put 6 delay cells at the reset synchronizers for shift-mode hold, and ended at 1 router violation, 217 antenna nets and no open net, in 7,137 s. route_fix moved 8 cells beside that violation and routed their nets to 0 violations. Its first antenna round gave 217 diodes to 185 nets, leaving 32 SRAM pins without a diode as it is written to, and the reroute reached 0 violations again; its second round gave 31 diodes to 31 nets, and route_fix ended at 0 router violations, 50 antenna nets and no open net in 12,659 s. Fill and GDS followed (check_gds passes: 107,643 cells and 387,241 vias in both the GDS and the DEF); the views were being written when this line landed, with `make signoff` still running. The views, rev A's sign-off, both stepping-B changes with their proofs, rev B's GDS, the front-end XOR and rev B's sign-off have not run on the current RTL. The chain from synthesis takes longer than a working session here on 8 threads: 4.6 hours to the detailed route, 2 hours for the closing ECO, 3.5 hours for route_fix, then GDS, views and the two sign-off runs.

route_more (one antenna repair round on the routed wires and 30 more router passes) and route_eco are in the tree but off the way to `final.odb`. route_more last ran in the chain at `4b1f0ea` (run signoff_4b1f0ea, on other machines: 7 violations and 41 antenna nets after 30 passes, then the closing ECO's placement check stopped on a diode that its round had put in a tie cell's padding). Its mend at `800ad27`, which legalizes those diodes again and checks the placement, ran once on a scratch copy with one pass (run more_pad, `runs/route_more_padding.rst`). route_fix, which also legalizes moved cells and new diodes on the routed database, sets the tie cells' padding first and checks the placement after each legalization (run pad_rf). The closing ECO, route_fix and both stepping-B scripts work on any routed database; on the current route, change 2 needs a spare range of 220 um, where it had 200 (run revb_range).

The last finished layout, on the previous RTL, is floorplan g: a ring of the seven SRAMs with their read faces turned to the die edge, their dout capture flops in rows at each face and routing channels sized from their pins. Its route took 16 detailed-route passes, one round of antenna repair on the routed wires with 28 more passes (route_more, run more_c7), the closing ECO's 30 passes after the removal of 2,447 antenna diodes that the routed wires did not need (`runs/route_attempt7.rst`), and route_fix (`runs/route_fix.rst`), with no router violation at the end. The whole sign-off run on that route (run signoff_rf_c7p30e2) ends SIGNOFF OPEN with 26 checks passed, among them LVS, setup and hold in both modes at every corner, clocks (port registers and clock-pin slew), structure, grid, placement, crossings, equiv, rtl, gatesim, macros, parasitics, corners, sdc, constrained, exceptions, power, IR and the goals. It misses electrical (314 slew pins at ss), antenna (6 nets, five of them SRAM address pins), DRC (1, a minimum-area piece of met1) and routing (the same piece). `signoff/pending` lists each miss with its figure and cause. Rev B is built from rev A's routed database by the two stepping-B scripts.

## Targets and results

Rev A's routed figures are of the previous RTL, with the flow at `e5ccf67` to the detailed route (runs gr_c7, dr_c7), the route_more stage of `b6dd043` (run more_c7), the closing ECO with its diode step at `cacf6d0` (run ce_c7p30), route_fix, fill and GDS at `637af64` (run rf_c7p30e, whose `route_fix.tcl` equals that of this line but for a placement fallback that its run never reached), and sign-off on that (run signoff_rf_c7p30e2, configuration of `177f2d6` and pending rows of `d841dc6`). Own checks marked own_rf_c7p30e ran on rf_c7p30e's final database. Runs ce_c7, signoff_c7 and own_c7 are the same route without the diode step and with 10 closing passes, and ce_c7p30, signoff_c7p30 and own_c7p30 the route before route_fix. Rev B's figures are named in its rows.

A fresh clone built that route stage by stage through detailed routing and route_more (run clean_c7), and `make signoff` in the same clone then gave a route_fix database equal byte for byte to rf_c7p30e's, with the same sign-off and own-check figures (run clean_rfe, `runs/south_band.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| RTL coverage over all bench runs | 90% of lines and branches | 98.71% lines, 98.17% branches | `signoff` coverage (run func_tb2 at `b36bab3`, mended RTL with the kit-like macro models and the checks of `runs/bench_behaviours.rst`) |
| Mutants caught | 85% of all, 70% in control | 96.7% and 80.0% (survivors 24, 91, 93, 96, 110) | `signoff` mutants (run func_tb2 at `b36bab3`), `runs/mutants.rst` |
| Pair capture, trigger to accumulated | at most 12,500 cycles | 11,355 cycles (largest 11,356); the capture with the observation sample beside the first reference sample ends 11,337 cycles after its trigger | sign-off goals (run signoff_rf_c7p30e2); bench figures of the mended RTL in run func_tb2 |
| Noise capture | at most 7,000 cycles | 6,068 cycles | bench `+test=workload` (run func_tb2) |
| Tracking loop latency | at most 28 cycles | 20 cycles (FARROW_ORDER 2), L = 10 samples | specification, Loop latency |
| Cells after synthesis | 36,000 to 40,000 (locked ceiling 76,000) | 36,627 in sign-off's size check | `signoff` size (run signoff_rf_c7p30e2) |
| Cells as placed and routed, with scan, repair and spares | 36,000 to 40,000 | 39,782 at detailed placement; 42,502 routed, of them 1,258 antenna diodes, after the closing ECO took out 2,447 that the routed wires did not need (missed) | `make check_floorplan` (run dr_c7), `make check_route` (run own_rf_c7p30e) |
| Utilization | 45% | 45.42% routed (440,949 um² over 970,903 um²; 46.04% without the diode step, run own_c7); 42.17% at detailed placement, held to 42.5% there | `make check_route` (run own_rf_c7p30e), `make check_floorplan` (run dr_c7) |
| Outline | at most 3,682,100 um² | 2,081.04 x 1,387.20 um (2,886,819 um²) for CELL_AREA 436,000 | `signoff` goals (run signoff_rf_c7p30e2) |
| Global route | no overflow | 168 after the clock tree, repair and antenna repair, kept for detailed routing (missed) | `make global_route` (run gr_c7), `runs/route_attempt7.rst` |
| Layout of the current RTL (rev A) and rev B on it, signed off | routed to GDS with views, whole sign-off of both revisions | not finished (missed): global route 169 overflow units, 1,016 diodes, setup -0.350 ns at ss on the guides; detailed route 200 router violations, 214 antenna nets, no open net; closing ECO on the detailed route 1 router violation, 217 antenna nets, no open net, 6 delay cells; route_fix 0 violations after its own reroute, 217 diodes on 185 nets and 0 again, then 31 diodes on 31 nets: 0 violations, 50 antenna nets, no open net; GDS with check_gds passing; 32 SRAM pins over the antenna rule get no diode; no views or sign-off run of either revision when this line landed | `make detail_route` at `fde1407` (runs gr_face, dr_face2), `make signoff` at `48c5d13` (run sg_48c5d13), `runs/current_layout.rst` |
| Detailed route | no violation | 0 after route_fix; 221 router violations after 16 passes, 82 after route_more's antenna repair and 28 passes, 5 after the closing ECO's diode step and 30 passes | `make detail_route` (run dr_c7), `make route_more` (run more_c7), `make closing_eco` (run ce_c7p30), `make route_fix` (run rf_c7p30e) |
| Setup and hold, extracted, func and shift at ss, tt and ff | no violation | setup +0.193 ns; hold +0.250, +0.091 and +0.030 ns at ss, tt and ff in both modes, after five delay cells at the reset synchronizers for shift | `signoff` slack (run signoff_rf_c7p30e2), `runs/route_attempt7.rst` |
| Clocks at the ports and clock slew | within 0.5 ns of the mean, 150 ps | every item passes, the status leaves included; worst clock-pin slew 142.9 ps at tt | `signoff` clocks (run signoff_rf_c7p30e2), `runs/route_attempt5.rst` |
| Slew and capacitance | within the library's and the SRAMs' limits | 314 slew and 4 capacitance pins over at ss, 13 and 1 at tt, 3 slew pins at ff (missed; 308 before route_fix, 578 at ss without the diode step); a slew step on a branch left 90 at ss by own extraction on a route that is not finished (run slew_eval3) | `signoff` electrical (runs signoff_rf_c7p30e2, signoff_c7p30, signoff_c7), `runs/route_fix.rst` |
| DRC, LVS, antennas | clean | 1 deck violation (m1.6), LVS matches, 6 antenna nets, five of them SRAM address pins (missed; 1, 4 and 15 before route_fix) | `signoff` drc, lvs, antenna (run signoff_rf_c7p30e2) |
| Static IR drop, power | at most 3% a rail | 0.40% (7.1 mV), 116.7 mW | `signoff` ir, power (run signoff_rf_c7p30e2) |
| Register pairing, netlist against RTL | all registers paired | passes on the final netlist; equiv and gatesim pass too | `signoff` rtl, equiv, gatesim (run signoff_rf_c7p30e2) |
| Scan shift through every chain, timed | all chains at ss and ff | 8 of 8 chains pass at ss and ff on the final netlist with SDF from sign-off's extraction; the broken copy fails its chain | `make scan_shift_timed SCAN_DATABASE=build/flow/final.odb` (run own_rf_c7p30e) |
| Control outputs known after reset, four-state | none unknown | none unknown on the final netlist | `make four_state FOUR_STATE_NETLIST=build/flow/final.v` (run own_rf_c7p30e) |
| Spare cells | 2.5 to 3% of cell area, every row point within 80 um of a group | 2.77%; one point 81.7 um from a group (missed) | `make check_spares` on final.odb (run own_rf_c7p30e) |
| dout capture at the SRAM faces | every dout pin's flop within 60 um | 448 of 448, farthest 31.4 um | `make check_capture` on the detailed placement (run own_c7) |
| Rev B, change 1 on rev A's route | spare cells and metal only, proved against the patched RTL | on rf_c7p30e: 25 spares, 73 pin changes, 44 nets touched, every instance as before, 0 router violations and 7 antenna nets (3 and 16 on ce_c7p30); the proof (equiv and frozen pass, the wrong-bit copy fails) was last run on ce_hold | `make eco_change1_layout` in `make signoff_revb` at `637af64` (run eco_revb_rfe); `eco_change1_proof` on ce_hold with the scripts of `4ea5b39` (run eco_change1_ce) |
| Rev B, change 2 on rev A's route | same | on change 1's output on rf_c7p30e: 56 spares, 175 pin changes, 111 nets touched, every instance as before, 10 detoured nets given straight guides, 155 router violations, 14 antenna nets (158 and 31 on ce_c7p30); its own proof on ce_hold alone: equiv and frozen 6 of 6, the clear-from-bit-3 copy fails equiv | `make eco_revb_layout` in `make signoff_revb` at `637af64` (run eco_revb_rfe); `eco_change2_proof` on ce_hold at 4 threads with the scripts of `6d510a4` (run eco_change2_ce2) |
| Rev B, both changes, GDS, front-end XOR and sign-off | SIGNOFF PASS, empty XOR | on rf_c7p30e, with change 2's spares kept out of the 60 um band along the south edge: change 2 ends at 3 router violations; XOR of the ten front-end layers empty; sign-off SIGNOFF OPEN with 27 passed (setup, hold, every clocks item, equiv, frozen, IR and now drc), open routing (3 shorts), LVS (2 shorts), antenna (20) and electrical (481 slew pins at ss) (missed); timed scan shift 8 of 8 chains at ss and ff and four-state pass on rev B's netlist | change 2 by the committed script on rf_c7p30e's change-1 database (run revb2_trial), then `make signoff_revb` in the clean clone at `4524d92` (runs signoff_revb_band, own_revb_band) and its sign-off run again at `221fca1` with the rewritten pending rows (run signoff_revb_band2); with spares from the band: 63 shorts, 24 deck violations, 6 LVS shorts (run signoff_revb_rfe); the clean run of `8193f12` on ce_c7p30 in `doc/release.rst` |

The size figures and the unit breakdown are in the specification's Size section. The synthesized count and the placed count are within the requirements' estimate; the clock tree, its repair, the antenna diodes left after the closing ECO's diode step, its five delay cells and route_fix's 12 diodes bring the routed count to 42,502.

## RTL freeze

The second RTL freeze is at commit `bd53d93`, after the shared align (`eb20765`), transform (`6e2ab86`) and multiplier (`75055e2`, `3e166f6`) changes. Its reasons are sign-off's size check (104,797 cells against the ceiling of 76,000), `runs/routability.rst` (the previous netlist does not route at 45%) and `runs/first_synthesis.rst` (the multiplier cost). One RTL change followed, at `0ca7b89`: the order-2 Farrow rows are stored at their own widths (16 and 17 bits), because synthesis removed their sign copies and sign-off's rtl check could not pair them (`runs/rtl_check.rst`). The outline is set from the routed standard-cell area: the first route (run dr_g16) held 435,166 um² of cells, and CELL_AREA 436,000 um² gives the 1.5:1 outline of 2,081.04 x 1,387.20 um with 970,903 um² of rows and a keep-out of 277.4 um. The route of that outline (run dr_c2) fills 45.68% of the rows. Later RTL changes need a reason from a report, a review or a failing test. The four defect mends at `88f209d` and `e6259ef` followed failing testbench checks (`runs/rtl_defects.rst`).

## What is closed and what is open

Closed: the specification, the interface description with the stepping-B rules of REDUCE_STATUS bit 4, the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its cases, the shared-datapath RTL with its Booth multipliers and their unit test, the testbench, constraints for both modes, floorplan g with the outline from the first route's area, the clock tree by region sized again on the global route, with status leaves (every clocks item passes), the dout capture at the SRAM faces (`make check_capture`), antenna diodes on the global route, the flow from synthesis to GDS and the hand-off views, a route with no router violation and LVS matching, the routed database's checks that pass in sign-off, the timed scan shift and the four-state run on the final netlist, both stepping-B changes' RTL, model and bench patches, both layout scripts with their proofs, rev B's GDS, views and sign-off configuration, and the front-end XOR with its self-test.

Open: rev A's layout of the current RTL and rev B on it, with both sign-off runs (the flow has run through the closing ECO on this RTL, route_fix and GDS, run sg_48c5d13; its views and sign-off were running when this line landed). Open on the previous RTL's layout, each with its figure in `signoff/pending`: 314 slew and 4 capacitance pins at ss on nets that detailed routing or the antenna repair took round congestion; 6 antenna nets, five of them SRAM address pins whose ratios lie on the met3 and met4 wires into the pin; one piece of met1 under minimum area where the closing ECO's diode step cut a stub (the DRC and routing misses); the global route's 168 overflow units; the routed cell count (42,502 against 36,000 to 40,000); the spare distance; rev B's routing (3 router violations and 3 shorts in sign-off), LVS (2 shorts), antenna (20) and electrical (481 slew pins at ss) misses, the shorts in the register block's square at the die's south edge, where change 2 now takes no spare; release 1.0 is recorded but not signed off, and rev A has moved on since (`doc/release.rst`). Four route attempts were not adopted (`runs/route_attempt3.rst`, `runs/route_attempt4.rst`, `runs/route_attempt5.rst`, and the density trial in `runs/route_attempt7.rst`); the fifth and the spares branch gave the status leaves and the face-cell placement that this route carries. Taking diodes out and routing their nets again (run thin_c7) left 562 router violations, and the diode step with 10 closing passes (run ce_c7p10) 85. The route_fix stage took rev A's last 5 router violations, its 4 LVS shorts and 9 of its 15 antenna nets away (run rf_c7p30e, `runs/route_fix.rst`). A slew step that buffers the long nets before the closing ECO, with a diode step that keeps metal above minimum area, was tried on side lines that were not kept (`runs/south_band.rst` describes them): its first closing ECO routed every net and left 90 slew pins at ss by own extraction (run slew_eval3), but 32 router violations and 43 antenna nets; none of the route_fix runs on it or on the second version's closing ECO (27 violations, 109 slew pins) reached a clean route, since the violations sit among the port cells of the band along the south edge (`runs/south_band.rst`).

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT` with its SRAM macros.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants` (goals needs a routed die area and is left to the whole run), `make farrow_orders` and `make farrow_orders_broken` (the bench at FARROW_ORDER 3 and 4, which sign-off's items do not reach), the flow to global placement with `signoff run --early`, and the floorplan check after detailed placement |
| `make cases` | rewrites `tests/cases` from the model and fails if they change |
| `make synth`, `floorplan`, `grid`, `taps`, `scan`, `global_place`, `spares`, `scan_stitch`, `detail_place`, `clock_tree`, `global_route`, `detail_route`, `closing_eco`, `route_fix`, `finish`, `gds` | the flow stages, each saving a database in `build/flow` (closing_eco starts from the detailed route by taking out the diodes that the routed wires do not need, with their wire stubs, in `10b_diodes.odb`; route_fix moves the cells beside the router's last violations, routes their nets again and gives pins over the antenna rule diodes, keeping the tie cells' padding) |
| `make route_more`, `make route_eco`, `make layout_image` | off the way to `final.odb`: one round of antenna repair on the routed wires with 30 more router passes (the new diodes legalized again with every other cell locked, and the placement checked), and antenna and timing repair on the routed database in a session of its own; the small layout picture of the GDS |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty and SPEF for each corner (a session each), netlist, SDC |
| `make signoff` | the flow from a clean checkout to GDS, the views, the project's own checks (`signoff_own`) and the whole sign-off run of rev A, then rev B from rev A's routed database with its views, own checks and sign-off run (`signoff_revb`) |
| `make check_route`, `check_spares`, `clock_report` | routed layout checks, spare share and distance, clock insertion, skew and port-register spread at each corner |
| `make eco_change1_bench`, `eco_change1_layout`, `eco_change1_proof` | stepping-B change 1: the patched bench, the spare-cell ECO on the final database and its proof |
| `make check_floorplan` | utilization, keep-out, pin sides, macro orientation, chains and routing-layer settings on the placed database |
| `make check_capture` | every dout pin captured by one flop within 60 um of it |
| `make eco_change2_bench`, `eco_change2_faults`, `eco_revb_bench` | stepping-B change 2 on its own and both changes together on the patched bench, and the wrong patches failing |
| `make eco_change2_layout`, `eco_change2_proof`, `eco_revb_layout`, `revb_xor`, `revb_xor_selftest` | the change-2 spare-cell ECO and its proof, rev B from rev A's routed database, and the front-end XOR of rev B's GDS against rev A's (the self-test fails it on a moved cell) |
| `make eco_revb_synth`, `eco_revb_gds`, `eco_revb_views`, `signoff_revb` | rev B's synthesis, GDS and hand-off views (`build/eco/revb_layout/views`), and all of rev B with its own checks and the sign-off run of `eco/tufa_aclr_revb.toml` |
| `make four_state` | four-state simulation of a netlist (the synthesized one by default): no unknown control output after reset |
| `make scan_stitch scan_shift` | stitches the eight chains and simulates a shift through every chain (`scan_shift_broken` shows it failing on a broken chain) |
| `make floorplan_trial` | the flow to global route with the check and a layout picture |
| `make probe` | floorplan probe: the flow to detailed placement, a global route with ideal clocks, overflow by layer, slow-corner slack and the congestion picture (`FLOORPLAN_CANDIDATE` a to d, `CELL_AREA`, `GLOBAL_PLACE_DENSITY`) |
| `make unit_cells` | cells by unit, split into multipliers, flops, adder cells and the rest, with each unit's RTL adders |
| `make multiplier_test` | the multiplier at every width the design uses, on the kit's cell models |
| `make farrow_orders` | the testbench at FARROW_ORDER 3 and 4: the model's cases for each order, the bench built with the top at that order and every run against those cases (`farrow_orders_broken` shows each run failing with order 3 against the order-2 cases) |
| `make scan_shift_timed` | shift simulation of the routed netlist with SDF at ss and ff (`scan_shift_timed_broken` shows it failing on a broken chain) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`). `.ci/run` installs what CI needs and runs `make ci`, which took 2,083 s at `800ad27` on 14 cores (run ci_800ad27) and 2,290 s at `48c5d13` on 7 cores beside a layout run (run ci_48c5d13), over the aim of 20 minutes (a row in `signoff/pending`).

The block is flat, so flat timing across a hierarchy does not apply. The SDC sets no separate limit on clock-path slew, so the project has no clock-slew script; sign-off's clocks check holds clock pins to its own limits.
