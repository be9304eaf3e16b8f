run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
floorplan_trial,2026-12-25,detail_place,0.065,0.000,0.043,,,994347,178677,"real netlist; CELL_AREA=970000; outline 2484.92 x 1656.48 um; utilization 46.02% (limit 45 +- 1); wns/tns at slow, hold worst of slow and fast, ideal clocks"
floorplan_trial,2026-12-25,global_route,,,,not converged,,994347,178677,"stopped after 14 of 100 congestion iterations; overflow from the first pass not cleared"
floorplan_trial,2026-12-25,global_route,,,,81750,,,,"previous placement (density 0.55, five soft blockages); first pass alone; iterations stopped at 3 with GRT-0229 (usage 65535 at gcell 42 20, west face of u_cap_obs)"
floorplan_trial,2026-12-25,detail_place,-0.114,-0.299,0.045,,,689332,108350,"resynthesized netlist (104797 cells); soft blockages over the middle column's channels and end gaps; density 0.65; utilization 45.30%; wns/tns at slow, hold worst of slow and fast, ideal clocks"
floorplan_trial,2026-12-25,global_route,,,,55389,,689332,108350,"first pass alone; congestion iterations past the third without GRT-0229 but not converged in the time set"
floorplan_trial,2026-12-25,global_route,-3.346,-641.448,0.054,44071,,689332,108350,"same placement; 40 congestion iterations with -allow_congestion, ended with overflow (met1 19678, met2 18380, met3 4457, met4 1556); wns/tns at slow after global route, hold worst of slow and fast"
first_synthesis,2026-12-25,detail_place,0.033,0.000,0.038,,,683434,107781,"FARROW_ORDER 2, mapping with Yosys ABC pass and Kogge-Stone adders (build/flow_c); runs/first_synthesis.rst"
floorplan_trial,2026-12-25,global_route,,,,58970,,689332,108350,"same placement; layer adjustments 0.2 0.2 0.05 0.05 on met1 to met4; 20 congestion iterations with -allow_congestion (met1 25593, met2 26171, met3 4613, met4 2593); timing after global route not read"
floorplan_trial,2026-12-25,global_route,,,,24110,,689332,108350,"same placement; layer adjustments 0.2 0.2 0.05 0.05; 30 congestion iterations with -allow_congestion (met1 10533, met2 11514, met3 1477, met4 586); timing after global route not read"
floorplan_trial,2026-12-25,global_route,,,,23404,,689332,108350,"same placement; layer adjustments 0.2 0.2 0.05 0.05; 60 congestion iterations with -allow_congestion (met1 9913, met2 11398, met3 1554, met4 539); most of the overflow over the SRAMs; timing after global route not read"
floorplan_trial,2026-12-25,global_route,,,,16372,,689332,108350,"same placement; layer adjustments 0.1 0.1 0 0 as a probe, not adopted; 30 congestion iterations with -allow_congestion (met1 6837, met2 8334, met3 875, met4 326); timing after global route not read"
main_scan_outline,2026-12-25,detail_place,-0.047,-0.081,0.041,,,730576,108289,"scan flops in (chains not stitched in this build); CELL_AREA 741000, die 2321.62 x 1547.68 um; utilization 44.16%; wns/tns at slow, hold worst of slow and fast, ideal clocks"
routability,2026-12-25,global_route,,,,37274,,,,"three columns as committed; detail-placed with spares and stitched chains; 30 iterations with -allow_congestion; runs/routability.rst"
routability,2026-12-25,global_route,,,,24916,,,,"two rows along the north and south edges (probe, not adopted); same netlist and stages; 30 iterations; slow WNS -0.218 ns after detailed placement; runs/routability.rst"
routability,2026-12-25,global_route,,,,127427,,,,"three columns with fences for align, transform and capture in the west; global placement only; 30 iterations; runs/routability.rst"
routability,2026-12-25,synth,-10.872,-6300.383,,,,559000,65106,"Booth with the full-adder map (probe, not adopted); slow wns/tns after repair_design on the placed netlist; accumulators became carry chains; runs/routability.rst"
first_pass,2026-12-25,detail_place,-0.026,-0.030,0.032,,,780992,,"spares (197 groups, 2.74%) and stitched chains in the main flow; wns/tns at slow, hold worst of slow and fast, ideal clocks; cell area from the design area less the SRAMs"
first_pass,2026-12-25,clock_tree,-0.048,-0.059,0.045,,,809931,,"both trees built and balanced, propagated clocks, placement parasitics; 444 hold buffers; core_clk skew 737 ps at ss; cell area from the design area less the SRAMs, taps included"
first_pass,2026-12-25,global_route,-9.827,-2695.307,-1.171,40683,,,,"30 iterations with -allow_congestion; wns/tns at slow and hold worst of slow and fast on global-route parasitics; runs/first_pass.rst"
first_pass,2026-12-25,detail_route,,,,,276077,,,"router passes 0 and 1 (292,666 violations after pass 0), 6 threads, no antenna round; runs/first_pass.rst"
first_pass,2026-12-25,signoff,-16.603,,-2.971,,,782454,112472,"whole sign-off run in both modes and three corners on the dirty route; slack, electrical, clocks, antenna, routing, rtl and lvs fail; cells and area from check_route; runs/first_pass.rst"
probe_a,2026-12-25,detail_place,0.055,0.000,,,,,,"floorplan candidate a, CELL_AREA=415000, global placement density 0.65, wirelength-driven; slow corner, ideal clocks; runs/floorplan_probe.rst"
probe_a,2026-12-25,global_route,-1.915,-123.461,,29490,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 3985377 um; runs/floorplan_probe.rst"
probe_b,2026-12-25,detail_place,0.069,0.000,,,,,,"floorplan candidate b, CELL_AREA=415000, global placement density 0.65, wirelength-driven; slow corner, ideal clocks; runs/floorplan_probe.rst"
probe_b,2026-12-25,global_route,-1.340,-111.212,,28384,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 3907587 um; runs/floorplan_probe.rst"
probe_c,2026-12-25,detail_place,0.103,0.000,,,,,,"floorplan candidate c, CELL_AREA=415000, global placement density 0.65, wirelength-driven; slow corner, ideal clocks; runs/floorplan_probe.rst"
probe_c,2026-12-25,global_route,-4.263,-116.141,,39135,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 3960358 um; runs/floorplan_probe.rst"
probe_b_d50r,2026-12-25,detail_place,0.057,0.000,,,,,,"floorplan candidate b, CELL_AREA=415000, global placement density 0.50, routability-driven; slow corner, ideal clocks; runs/floorplan_probe.rst"
probe_b_d50r,2026-12-25,global_route,-1.379,-133.243,,45125,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 4564867 um; runs/floorplan_probe.rst"
probe_b_d45rt,2026-12-25,detail_place,0.097,0.000,,,,,,"floorplan candidate b, CELL_AREA=415000, global placement density 0.45, routability- and timing-driven; slow corner, ideal clocks; runs/floorplan_probe.rst"
probe_b_d45rt,2026-12-25,global_route,-3.028,-193.468,,42045,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 4457082 um; runs/floorplan_probe.rst"
probe_a_d50r,2026-12-25,detail_place,0.103,0.000,,,,,,"floorplan candidate a, CELL_AREA=415000, global placement density 0.50, routability-driven; slow corner, ideal clocks; runs/floorplan_probe.rst"
probe_a_d50r,2026-12-25,global_route,-1.973,-153.952,,50461,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 4800343 um; runs/floorplan_probe.rst"
probe_d,2026-12-25,detail_place,0.071,0.000,,,,,,"floorplan candidate d (ring), CELL_AREA=415000, density 0.50, routability-driven; slow corner, ideal clocks; runs/floorplan_probe.rst"
probe_d,2026-12-25,global_route,-3.130,-209.230,,51030,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 4113076 um; runs/floorplan_probe.rst"
probe_d2,2026-12-25,detail_place,0.075,0.000,,,,,,"floorplan candidate d (ring, CAP_REF 6.9 um lower), density 0.65, wirelength-driven; runs/floorplan_probe.rst"
probe_d2,2026-12-25,global_route,-2.303,-128.591,,27686,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 3661650 um; runs/floorplan_probe.rst"
router_d,2026-12-25,global_route,,,,39201,,,,"probe_d placement, layer adjustments 0 on met1 to met4 (0.2, 0.2, 0.05, 0.05 in the flow), 30 iterations; runs/floorplan_probe.rst"
probe_b_d75,2026-12-25,detail_place,-0.120,-0.123,,,,,,"floorplan b, CELL_AREA=415000, density 0.75; runs/floorplan_probe.rst"
probe_b_d75,2026-12-25,global_route,-2.133,-128.886,,32637,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 3824752 um; runs/floorplan_probe.rst"
flow_b,2026-12-25,detail_place,0.090,0.000,,,,428420,41624,"floorplan b, CELL_AREA=430000, density 0.65, 8 threads; utilization 44.63% (check_floorplan passes); outline 2076.90 x 1384.48 um"
flow_b,2026-12-25,global_route,-1.819,-111.419,,26907,,,,"make probe on the same settings before scan_out gating at stitching; wirelength 3921759 um; runs/floorplan_probe.rst"
probe_e,2026-12-25,detail_place,0.155,0.000,,,,,,"floorplan candidate e (ring with channels at every face, all pins south), CELL_AREA=430000, density 0.65; runs/floorplan_probe.rst"
probe_e,2026-12-25,global_route,-1.048,,,8386,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 3.21 m; runs/floorplan_probe.rst"
probe_e2,2026-12-25,detail_place,0.174,0.000,,,,418334,,"candidate e with a 7.4 um channel along the west edge; utilization 43.58%; runs/floorplan_probe.rst"
probe_e2,2026-12-25,global_route,-1.189,,,4911,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 3.19 m; pins all on the south edge, against the requirements; runs/floorplan_probe.rst"
flow_b,2026-12-25,clock_tree,0.071,0.000,0.042,,,,42655,"clock tree by region on floorplan b, 8 threads; core_clk insertion 3.25 ns mean, 889 ps skew at ss; 270 hold buffers; hold +0.133 ns ss, +0.042 ns ff (both corners loaded); runs/clock_tree.rst"
probe_f,2026-12-25,detail_place,0.154,0.000,,,,,,"floorplan candidate f (e with the sample pins on their required edges), CELL_AREA=430000, density 0.65; utilization 43.59%; runs/floorplan_probe.rst"
probe_f,2026-12-25,global_route,-1.580,-92.6,,6553,,,,"30 iterations with -allow_congestion, ideal clocks; wirelength 3.27 m; pin check passes; runs/floorplan_probe.rst"
clock_firstpass_db,2026-12-25,clock_tree,-0.245,,0.050,,,,,"clock tree by region on the first pass's detailed placement, 4 threads; insertion 3.48 ns, 317 hold buffers; runs/clock_tree.rst"
scan_timed_firstpass,2026-12-25,final,,,-1.097,,,,,"timed scan shift with SDF at ss and ff on the first pass's final netlist: chains 0 to 6 fail (298 flops ff, 290 ss), chain 7 passes; runs/scan.rst"
mutants_3e166f6,2026-12-25,rtl,,,,,,,,"signoff coverage and mutants: 98.58% lines, 98.02% branches, mutants 93.3% and 85.0%; runs/mutants.rst"
rtl_placed_bd53d93,2026-12-25,detail_place,,,,,,,,"signoff rtl, equiv, structure, crossings on the placed netlist (scratch configuration): rtl fails (201 RTL, 138 netlist registers without partner; 301 and 172 before the packed arrays), the others pass"
signoff_whole_bd53d93,2026-12-25,signoff,,,,,,,,"whole signoff run with no routed database: size, design, bench, coverage, mutants pass (36,651 synthesized cells); every check that needs final.odb fails and stands in signoff/pending"
eco_change1_bench,2026-12-25,rtl,,,,,,,,"make eco_change1_bench on the patched shared-datapath RTL: 16 of 16 bench runs pass, clip_hold included"
ci_ab399f8,2026-12-25,detail_place,,,,,,427286,41491,".ci/run in a fresh clone with an empty HOME: 9 min 51 s, make ci passes; coverage 98.71% / 98.17%, mutants 96.7% / 85.0%, utilization 44.51%"
rtl_placed_synthfix,2026-12-25,detail_place,0.014,0.000,0.050,,,,41486,"signoff rtl on the placed netlist (scratch configuration) passes 6 of 6 with FSM coding, registers and case tables kept in synthesis and the Farrow rows narrowed; size (36,627 cells), structure, equiv, crossings, design and bench pass; wns/tns at slow, hold at fast; runs/rtl_check.rst"
probe_g_noface,2026-12-25,global_route,-4.359,-125.714,0.399,1741,,,,"floorplan g first form: channels at 1.3 of their pins, no face rows, CELL_AREA 430000; read paths miss because dout pins have no rows for buffers; ideal clocks"
probe_g_oldturns,2026-12-25,global_route,-1.858,-115.280,0.403,4194,,,,"g with one face row a face for dout buffers, f's turns, margin 1.2; TWIDDLE's write face at the die edge overflows"
probe_g_aprons,2026-12-25,global_route,-2.109,-117.048,0.403,4058,,,,"as probe_g_oldturns with soft blockages in front of each channel mouth; dropped"
probe_g_turned,2026-12-25,global_route,-1.740,-106.178,0.577,1277,,,,"g with read faces to the die edge, margin 1.15, 30 iterations"
probe_g_turned_iter,2026-12-25,global_route,-1.740,-105.772,0.577,1017,,,,"same placement, 100 congestion iterations"
probe_g_turned_region,2026-12-25,global_route,-5.604,-260.139,0.577,,,,,"same placement, adjustments 0 with 0.2 kept over rows by region adjustments: capacities wrapped (GRT-0114), result void"
probe_g_turned_low,2026-12-25,global_route,-1.738,-105.353,0.577,680,,,,"same placement, 0.1 on met1 and met2, 100 iterations"
probe_g,2026-12-25,global_route,-1.341,-99.313,0.575,187,,,,"g as adopted: dout capture flops held in face rows, two rows at read faces on the die edge, margin 1.05, CELL_AREA 425000, 0.1 on met1 and met2, 100 iterations; 166 of 187 on met2 at face rows; previous netlist (before the rtl-check synthesis change)"
probe_g_review,2026-12-25,global_route,-1.482,-121.082,0.397,442,,410100,39915,"g after its review: reference pins over the first gap, column macros on rows, CELL_AREA 411000, margin 1.1; utilization 44.74%; 112 of 448 dout pins captured over 60 um away"
gr_g_review,2026-12-25,global_route,-3.892,-136.848,-0.248,1042,,,,"same after the clock tree, global route before repair; repair stopped in legalization on one spare flop in a full face row"
gr_g_eastlane,2026-12-25,global_route,-3.716,-119.396,-3.367,1631,,,,"with a soft blockage down the block's east edge; overflow moved over SPEC_RES and SPEC_NOISE; dropped"
probe_g_rows,2026-12-25,global_route,-1.434,-129.302,0.577,9,,410486,39930,"g with every face row at 35% flop fill (two rows), east faces two gcells from the die edge, margin 0.93; utilization 44.78%; 2 of 448 dout pins over 60 um (76.3 um)"
gr_g_rows,2026-12-25,global_route,-0.188,-3.094,-0.726,252,,,41249,"floorplan g at 31fb3af after the clock tree: 183 overflow and -2.868 ns setup before repair; repair on the routed estimate gave -0.130 ns setup and +0.107 / +0.011 ns hold (ss / ff), and the whole second route 252 overflow (224 in the congestion report), setup -0.188 ns, hold -0.726 ns (ss) and -0.284 ns (ff); 711 s at 8 threads"
dr_trial_g,2026-12-25,detail_route,,,,252,357,,41249,"detailed-route trial outside the flow on gr_g_rows' global route, 12 threads: 54,653 violations after iteration 0, 1,772 after 8, 357 after 13 (met1 shorts 171, met1 spacing 90), stopped at 2 h 23 min to land; runs/detail_route_trial.rst"
ci_2bf1c1e,2026-12-25,detail_place,,,,,,410486,39930,".ci/run in a fresh clone with an empty HOME: 525 s, make ci passes on floorplan g (check_floorplan passed); coverage 98.71% / 98.17%, mutants 96.7% / 85.0%; also passed at ed77ce5 (600 s) and 2405bb4 (515 s)"
eco_change2_bench,2026-12-25,rtl,,,,,,,,"make eco_change2_bench: design 14 of 14, bench 15 of 15 on the change-2 copy; runs/eco_change2.rst"
eco_change2_faults,2026-12-25,rtl,,,,,,,,"make eco_change2_faults: the limits run fails on REDUCE_STATUS with rev A's RTL (bench 13 of 15) and with start_clears, write_zero_clears and not_sticky (14 of 15 each)"
eco_change2_same_edge,2026-12-25,rtl,,,,,,,,"make eco_change2_same_edge: unit bench of u_core_interface, set and clear on every edge from -4 to +4 cycles; passes on the patch, fails on clear_wins"
eco_revb_bench,2026-12-25,rtl,,,,,,,,"make eco_revb_bench: both changes on one copy, design 14 of 14, bench 16 of 16"
eco_change2_trial,2026-12-25,clock_tree,,,,,,,,"eco/change2/layout.tcl with ECO_ROUTE=0 on a placed database with a clock tree (floorplan b): 4 flops and 43 gates from spares, 2 free flops on the status leaf; proof against the patched synthesis fails on 7 write-path registers"
revb_xor_selftest,2026-12-25,gds,,,,,,,,"eco/xor_front_end.py on the first pass's GDS: against itself passes (23 s), against a copy with one nand2_1 moved fails on 8 of 10 layers (31 s), a missing file fails"
eco_change1_trial_g,2026-12-25,clock_tree,,,,,,,,"make eco_change1_trial_proof on floorplan g's placed database with the clock tree, ECO_ROUTE=0: 25 spares (farthest 176.6 um from its register), equiv 6 of 6 and frozen 6 of 6 against the patched synthesis; the bit-8 copy fails equiv on product_update_enable[2]; runs/eco_trial_g.rst"
eco_change2_trial_g,2026-12-25,clock_tree,,,,,,,,"make eco_change2_trial_proof on the same database: 4 flops and 52 gates from spares (farthest 127.9 um), 3 free flops on the status leaf, equiv 6 of 6 and frozen 6 of 6; a second run stops with FLW-0101; the clear-bit-3 copy fails equiv; runs/eco_trial_g.rst"
gr_clock_layers,2026-12-26,global_route,-1.433,-154.641,-0.145,112,,,,"first global route of 8_clock_tree.odb with clocks on met1 to met4 (flow: met3 and met4, 183 overflow, -2.868 ns); clock guides 178.9 mm over half perimeter against 188.1 mm; CUGR 42,941 overflow; runs/clock_detour.rst"
route_a,2026-12-26,detail_route,,,,252,119,,,"detail_route.tcl at 846a455 on gr_g_rows' global route, 8 threads, outside the flow's folder; 223 violations after pass 16, 119 after pass 21, stopped 2 h 13 min in; runs/detail_route.rst"
route_eco_trial,2026-12-26,detail_route,0.157,0.000,0.099,,20923,,,"route_eco.tcl on a one-pass copy of the route (39,033 violations): extraction in its own session, 1,816 cells added, no misread net, 4 passes; hold +0.099 ns (ss) and +0.018 ns (ff), antenna nets 479 to 148; runs/detail_route.rst"
dr_g16,2026-12-26,detail_route,0.066,0.000,-0.806,252,223,,,"make detail_route at 49c6a48, 8 threads, 16 passes in 7,230 s: 223 violations (197 in the register block's square), 490 antenna nets, no unrouted net; slack from the kit's extraction rules; runs/detail_route.rst"
signoff_g16,2026-12-26,signoff,0.065,0.000,-0.456,252,66,435166,41249,"make signoff_run on final.odb of dr_g16 (flow files of bde32c7), 9 min 17 s: setup met everywhere, hold -0.456 ns ss; 66 DRC, 29 LVS shorts, 490 antenna nets, 2,142 slew pins at ss, port registers 1.063 ns off the mean; 14 checks that waited for a routed database pass; runs/detail_route.rst"
route_eco_g16,2026-12-26,detail_route,0.066,0.000,-0.806,,17510,,,"make route_eco on dr_g16's route: 490 antenna nets, 1,836 cells added, 3,845 nets released, no misread net; 39,841 and 17,510 violations after passes 0 and 1 against 223 before; stopped, kept off the way to final.odb"
scan_timed_g16,2026-12-26,final,,,,,,,,"make scan_shift_timed SCAN_DATABASE=build/flow/final.odb at ss: chains 0, 5, 7 pass, 1, 2, 3, 4, 6 fail (1 to 8 flops each); ff not run; four_state on final.v passes"
signoff_g16_record,2026-12-26,signoff,0.065,0.000,-0.456,,66,435166,41249,"signoff run --record on the same final.odb with the feed points regenerated for floorplan g's outline: IR passes (VDD 0.41%, 7.46 mV; VSS 0.45%, 8.05 mV, static, 117.1 mW); figures written to runs/signoff.csv"
spares,2026-12-26,detail_place,0.084,0.000,0.046,,,408657,39727,"make check_spares on floorplan g: 121 groups, 11,753 um2, share 2.88% (was 3.31%), largest distance 93.4 um at (1500.3, 20.4) (was 95.3 um), fails on distance; with FIRM face-row spares 77.4 um and passes, but 20 of 448 dout pins captured over 60 um; runs/spares.rst"
eco_change1_g16,2026-12-26,detail_route,,,,,180,,,"make eco_change1_layout on dr_g16's final.odb, 4 threads, 3,606 s: 25 spares, 45 nets released, every instance as before, 180 violations, 490 antenna nets, no touched net open; make eco_change1_proof: equiv 6 of 6 and frozen 6 of 6, the bit-8 copy fails equiv; runs/eco_trial_g.rst"
views_g16,2026-12-26,final,,,,,,,,"make views on dr_g16's final.odb, 4 threads: GDS, LEF (abstract 4 s), Liberty and SPEF at slow, typical and fast (30 to 35 s each, one session a corner), netlist and SDC; worst hold in the models -0.51, -0.34 and -0.23 ns"
ci_24414c6,2026-12-26,detail_place,,,,,,,,".ci/run in a fresh clone with an empty HOME: 680 s, make ci passes with the merged spare placement (check_floorplan passed); also passed at f195947 in 603 s"
route_insession_trial,2026-12-26,detail_route,0.134,0.000,-0.817,,101295,,,"repair in the routing session on a one-pass copy of the route: the router's second call ripped up every net, 39,033 violations before and 101,295 after its first pass; stopped; runs/detail_route.rst"
eco_change2_g16,2026-12-26,detail_route,-36.69,-235.06,-0.53,,192,,,"make eco_change2_layout on dr_g16's final.odb, 4 threads, 6,031 s: 52 gates and 4 flops from spares (3 free flops on the status leaf), 107 nets touched, every instance as before, 192 violations, 502 antenna nets; nine register-block nets routed around the die by the incremental global route (up to 1.2 pF), slack from our own extraction at ss; make eco_change2_proof: equiv 6 of 6, frozen 6 of 6, the clear-bit-3 copy fails equiv; runs/eco_revb.rst"
eco_revb_g16,2026-12-26,detail_route,-25.04,-182.77,-0.51,,256,,,"make eco_revb_layout: change 2 on eco_change1_g16's output, 4 threads, 5,671 s, the same spares, 256 violations (114 at SPEC_NOISE's face row), 499 antenna nets; GDS check passed (101,386 cells, 394,389 vias); make revb_xor passes on 10 layers in 18 s; make eco_revb_views: setup in the slow model -25.04 ns; four_state passes on final.v"
signoff_revb_g16,2026-12-26,signoff,-25.066,-183,-0.454,,49,435166,41249,"signoff run eco/tufa_aclr_revb.toml on eco_revb_g16, 1,166 s at -j 4: 23 passed, fails routing, antenna, drc, lvs, slack, clocks, electrical; equiv, rtl, frozen (0 cells added, moved or resized, 1,187 nets rerouted), bench 16 of 16 and gatesim 24 of 24 pass; setup -25.07 ns at ss on the detoured nets, hold as rev A; 2,393 slew and 38 capacitance pins at ss; drc m1.2 38, m2.2 9, m4.2 2; lvs 26 shorts and 5 wires at SPEC_NOISE's edge; runs/eco_revb.rst"
eco_detour_check,2026-12-26,global_route,,,,,,,,"both stepping-B scripts stop before the detailed route when a touched net's guides reach over 200 um beyond its pins: change 2 on dr_g16's final.odb stops with FLW-0105 on 9 nets in about 3 minutes, change 1 passes; with the ECO's layer adjustments at 0 change 2 still has 9 such nets"
scan_revb_g16,2026-12-26,final,,,,,,,,"make scan_shift_timed on eco_revb_g16's final.odb: ss chains 0, 5, 7 pass, 1, 2, 3, 4, 6 fail on the same flops as rev A; ff the same five chains with 2, 7, 9, 5, 2 flops (rev A 2, 7, 10, 5, 2, first run of rev A at ff, our own extraction); runs/eco_revb.rst"
route_eco_lock_g16,2026-12-26,detail_route,0.060,0.000,-0.683,,3254,,,"route_eco.tcl on dr_g16's route by hand, 4 threads, 7 passes, 2,762 s: old cells locked in legalization (none moved), 505 diodes placed by script for 596 pins (91 without a site), 13 + 144 buffers, 296 resized (73 resizes undone), 7 buffers removed, 1,515 nets released; 28,829 to 3,254 violations; 167 antenna nets; slew 936, cap 29; runs/route_eco.rst"
route_eco_nodiode_g16,2026-12-26,detail_route,-7.648,-13.211,-0.776,,1367,,,"as route_eco_lock_g16 with ROUTE_ECO_DIODES=0: 147 cells added, 294 resized, 1,151 nets released; 16,759 to 1,367 violations; 513 antenna nets; setup miss from load_slew1885 (clkbuf_1, 0.71 pF after the route); slack from a session of its own on the saved database; runs/route_eco.rst"
route_eco_wired_g16,2026-12-26,detail_route,0.082,0.000,-0.754,,2178,,,"diodes in the pin's row wired by hand (378 of 505), 21 of 294 resized cells keep their wiring, 1,189 nets released (the incremental global route destroyed about 1,100 more); 26,451 to 2,178 violations, 3,985 s; 173 antenna nets; slew 783, cap 16; slack after its own extraction; runs/route_eco.rst"
route_eco_wired_noresize_g16,2026-12-26,detail_route,,,,,10894,,,"as route_eco_wired_g16 with ROUTE_ECO_RESIZE=0: 411 nets released; 27,961, 13,020 and 10,894 violations after passes 0 to 2, then stopped; runs/route_eco.rst"
route_eco_hold_g16,2026-12-26,detail_route,0.063,0.000,-0.741,,1274,,,"as route_eco_wired_g16 with ROUTE_ECO_DIODES=0 and ROUTE_ECO_RESIZE=0: 147 cells added (138 hold buffers after 6 removed), 294 nets released, 1,388 without wiring after the incremental global route; 14,656 to 1,274 violations, 2,617 s; 500 antenna nets; slew 1,973, cap 24; runs/route_eco.rst"
route_eco_kept_g16,2026-12-26,detail_route,0.068,0.000,-0.715,,2764,,,"as route_eco_wired_g16 with every untouched net's wiring detached around the incremental global route: 1,189 nets released and 1,189 without wiring; 18,247 to 2,764 violations, 2,171 s, exit 0; 166 antenna nets; slew 820, cap 19; runs/route_eco.rst"
gr_c2,2026-12-26,global_route,-0.186,-5.407,0.049,195,,443529,44659,"make global_route at d2a3397, 8 threads, 828 s: CELL_AREA 436,000 (outline 2,081.04 x 1,387.20 um), tree sized again on the global route, register-block padding, repair_antennas -allow_congestion (3,508 diodes, 498 jumpers, 24 violations left); a first try without -allow_congestion rerouted for 15 min without an end and was stopped; runs/closure_route.rst"
dr_c2,2026-12-26,detail_route,,,,,186,443529,44659,"make detail_route at d2a3397, 8 threads, 6,942 s: 186 violations after 16 passes (156 in the 200 um square at (900, 300)), 133 antenna nets, 0 unrouted; make check_route 45.68%; runs/closure_route.rst"
signoff_c2,2026-12-26,final,0.136,0.000,-0.275,,43,443529,44659,"make signoff_run on dr_c2 at 8541bfb, 11 min: SIGNOFF OPEN, 23 passed; func hold met (+0.012 ss, +0.043 tt, +0.021 ff), shift hold -0.275 ns at core_rst_n to the reset synchronizer only; port registers pass; clock slew 188.4 ps at tt (19 pins); antenna 133; 2,537 slew pins at ss; DRC 43; LVS 29 shorts; IR 0.41%; 117.0 mW"
own_c2,2026-12-26,final,,,,,,,,"make signoff_own on dr_c2: check_route passes (45.68%), check_spares fails on distance (102.1 um, share 2.75%), timed scan shift passes 8 of 8 chains at ss, four-state passes, views build (30 to 31 s a corner); write_sdf.tcl first stopped at antenna diodes on clock nets (fixed)"
route_more_test,2026-12-26,detail_route,,,,,33,,,"outside the flow on dr_g16's route, 6 threads beside other runs, 98 min: fresh session, global route for guides (every wire kept), then 30 more detailed-route passes; 223 to 33 violations (161 after pass 12, 62 after 21); became the route_more stage; runs/closure_route.rst"
eco_change1_c2,2026-12-26,detail_route,,,,,145,,,"make eco_change1_layout on dr_c2's final.odb, 5 threads, 4,087 s: 25 spares, 73 pin changes, 44 nets, every instance as before, 145 violations, 133 antenna nets, no touched net open (first try stopped with FLW-0082: clkdlybuf4s25 not counted as a clock buffer, fixed); make eco_change1_proof: equiv 6 of 6, frozen 6 of 6, the bit-8 copy fails equiv"
eco_change2_c2,2026-12-26,detail_route,,,,,328,,,"make eco_change2_layout on dr_c2's final.odb, 4 threads, 6,424 s: 56 spares, 175 pin changes, 111 nets, 14 detoured nets given straight guides (the first try stopped at FLW-0105), 328 violations (240 at SPEC_NOISE's face row), 136 antenna nets, no touched net open; make eco_change2_proof: equiv 6 of 6, frozen 6 of 6, the bit-3 copy fails equiv"
more_c2,2026-12-26,detail_route,,,,,31,443529,44659,"make route_more at c022d9f on dr_c2's route, 8 threads, 5,305 s: 30 more passes in a new session, 186 to 31 violations (29 in the square at (900, 300)), 133 antenna nets, 0 unrouted; then make finish gds; runs/closure_route.rst"
signoff_c2m,2026-12-26,final,0.136,0.000,-0.272,,4,443529,44659,"make signoff_run on more_c2, 13 min: SIGNOFF OPEN, 23 passed; DRC 4, LVS 11 shorts, routing 14 shorts and 29 rule violations; func hold met; shift hold -0.272 ns at the core reset synchronizer; clock slew 188.4 ps at tt; antenna 133; 2,539 slew pins at ss; signoff run --release on the dr_c2 database before it ended SIGNOFF FAIL (nothing may be open)"
eco_revb_c2,2026-12-26,detail_route,,,,,394,,,"make eco_revb_layout (change 2 on eco_change1_c2's output), 5 threads, 7,321 s: 56 spares, 14 straight-guided nets, 394 violations, 137 antenna nets, no touched net open, every instance as before; GDS, XOR, views and sign-off not run (rev A's final.odb had moved on to run more_c2)"
signoff_c2m_record,2026-12-26,final,0.136,0.000,-0.272,,4,443529,44659,"signoff run --record on more_c2: SIGNOFF OPEN, 22 passed, runs/signoff.csv rewritten; make scan_shift_timed (8 of 8 chains at ss and ff) and make four_state pass on more_c2's final netlist; make check_route 45.68%"
extract_more_c2,2026-12-26,detail_route,0.136,0.000,,,,,,"extract.tcl on more_c2's routed database at ss and ff, 4 threads, and a pin-by-pin slew comparison with gr_c2's global route: 2,465 pins over 1 ns after extraction, 983 of them over 1 ns on the global route, 859 from 0.9 ns, 488 from 0.8 ns, 135 below; extracted slews 5% higher at the median, 20% at the 90th percentile; 20 capacitance pins, 17 of them among the global route's 400 worst, all at 83% of their limit or more there; record ""Third route of floorplan g, judged at global route"""
gr_c3,2026-12-26,global_route,-0.304,-11.263,-0.252,289,,447973,44983,"make global_route at c87e445, 8 threads, from global placement (1,046 s for the stage): core-interface padding beside the register block's, both set again in the clock tree and global route stages; global placement ignores instance padding (log as gr_c2's); repair_design with 20% slew and cap margins on the second route, 172 buffers and 599 resized, ss slew pins 482 to 39, then an incremental route; overflow 203 first, 319 by layer second (gr_c2 246), 313 after the incremental route; antenna repair (3,747 diodes) brought slew back to 480 pins (179 over 1.5 ns) and detoured a reg_clk net, hold -0.252 ns ss and -0.224 ns ff; square at (900, 300) 71.9% with 366 diodes; utilization 46.14%; detailed route not run; record ""Third route of floorplan g, judged at global route"""
gr_c3_scratch,2026-12-26,global_route,-0.283,-8.746,-0.008,289,,,,"gr_c3's global route stage again in a scratch folder, saved before the antenna repair, 8 threads: same figures as gr_c3 up to there; 39 slew and 10 capacitance pins at ss; 16 nets with guides over three times their half perimeter plus 500 um (34 after the diodes, gr_c2 27); window_write_data[27] 297 um of guides and 0.505 ns slew before the diodes, 3,146 um and 4.662 ns after"
gr_c3_check,2026-12-26,global_route,-0.304,-11.263,-0.252,289,,447973,44983,"global route stage at edc1dbc on gr_c3's clock-tree database in a scratch folder, 8 threads: every figure as gr_c3; the overflow line now reads 289 and 313 by layer after the incremental route; a test session without -verbose stopped with FLW-0073"
ce_split,2026-12-26,detail_route,,,,,20,,,"make closing_eco at 4705dcb on more_c2, 8 threads, 2,872 s: status leaf split (a second clkbuf_16 on the old buffer's site, the old buffer moved 134 um east and 101 um north for want of a site within 40 um) and 6 dlygate4sd3_1 at the reset synchronizers; 11 nets routed again, 328 to 20 violations in 11 passes, 134 antenna nets; the status leaf's net came out at 1,763 um, 287.4 ps at ff, and its registers 0.19 ns under shift hold in the stage's session; net313 detoured to 0.70 pF; not kept; runs/closing_eco.rst"
ce_hold,2026-12-26,detail_route,,,,,17,,,"make closing_eco at ba977cd on more_c2, 8 threads, 2,497 s: 6 dlygate4sd3_1 at the four reset synchronizers' first stages (hold at ff +0.30 to +0.49 ns in the stage's session), 8 nets routed again (net313 with straight guides), 50 to 17 violations in 11 passes, 133 antenna nets, 0 unrouted; then make finish gds; runs/closing_eco.rst"
signoff_ce,2026-12-26,final,0.136,0.000,0.012,,2,443590,,"signoff run --record on ce_hold (4 cores): SIGNOFF OPEN, 23 passed; setup and hold met in both modes at every corner (shift hold -0.272 ns before); routing 10 shorts and 16 rule violations, DRC 2 (m1.2), LVS 9 shorts, antenna 133, 2,514 slew and 22 capacitance pins at ss, clock slew 188.4 ps at tt on the status leaf; IR 0.41%, 117 mW; a run before it without --record ended SIGNOFF FAIL on the stale slack row and runs/signoff.csv"
own_ce,2026-12-26,final,,,,,,443589,44665,"make signoff_own on ce_hold's final database: check_route 45.69% passes; check_spares 2.75% share, distance 102.1 um at (1677.1, 1372.2) fails; scan_shift_timed 8 of 8 chains at ss and ff with SDF from signoff_ce's extraction, the broken copy fails chain 3; four_state passes; make views built every view (a session per corner)"
eco_change1_ce,2026-12-26,detail_route,,,,,15,,,"make eco_change1_layout on ce_hold's final database, 8 threads, 3,146 s: 15 router violations (rev A 17), 133 antenna nets, no touched net open; make eco_change1_proof: equiv and frozen 6 of 6, the copy comparing bit 8 fails equiv at u_align.product_update_enable[2]"
gr_c2_figures,2026-12-26,global_route,-0.186,-5.407,0.049,,,443529,44659,"route_figures.tcl at 4b43662 on gr_c2's global-route database, 4 threads: same slack and slew counts as gr_c2's log (973 and 10 pins at ss, 56 and 1 at ff); square at (900, 300) 3,592 cells by centre, 73.4% of its rows, 369 diodes; 25 nets with guides over three times their half perimeter plus 500 um; status leaf 178.8 ps at tt (input 278.8 ps) on global-route parasitics; a scratch session on the same database reproduced EST-0104 at repair_design after one antenna round and passed with a placement estimate first; record ""Fourth route of floorplan g, judged at global route"""
gr_c4_try1,2026-12-26,global_route,-0.166,-2.533,0.040,477,,,,"make global_route at 4b43662, 4 threads, on gr_c4's clock-tree database: stopped with EST-0104 at repair_design after the antenna repair; second route 503 by layer; 887 slew pins at ss after the diodes; record ""Fourth route of floorplan g, judged at global route"""
gr_c4,2026-12-26,global_route,-0.166,-2.563,-0.005,477,,445722,44806,"make global_route at 7eb4edd, 4 threads, from global placement (global route stage 1,060 s): partial blockage at 75% over 875-1,100 x 275-525 um in global placement, status leaf's own driver, repair_design -slew_margin 10 -cap_margin 20 after the diodes with an incremental route, straight guides for 7 rerouted nets that detour; overflow 615 first, 503 by layer second (gr_c2 246), 647 after the incremental route; square 55.1% with 316 diodes (gr_c2 73.4%, 369); ss slew pins 887 after the diodes, 97 after the repair, 12 cap pins; ff 8 and 9; status leaf 155.4 ps at tt; utilization 45.91%; detailed route not run; record ""Fourth route of floorplan g, judged at global route"""
gr_c4b,2026-12-26,global_route,-0.276,-8.583,-0.534,189,,446830,44928,"make global_route at f4fc68a, 4 threads, from global placement (global route stage 821 s): as gr_c4 without the blockage, global placement as gr_c2's; overflow 236 first, 226 by layer second, 325 after the incremental route; square 74.4% with 465 diodes; ss slew pins 986 after the diodes, 18 after the repair (117 buffers, 276 resized), 5 cap pins; ff 5 and 4; hold -0.534 ns ss and -0.210 ns ff at u_twiddle's clk1 behind core_clk_region_22_head_net (767 um of guides, clkdlybuf4s25_2); status leaf 173.7 ps at tt (input 62.8 ps); utilization 46.02%, over the routed limit; detailed route not run; record ""Fourth route of floorplan g, judged at global route"""
eco_revb_ce,2026-12-26,detail_route,,,,,316,,,"make eco_revb_layout on ce_hold (change 1, then change 2 on its output), 8 threads, 3,146 s and 5,909 s: 56 spares for change 2, 13 straight-guided nets, 2,948 to 316 violations in 17 passes, 140 antenna nets, no touched net open, every instance as before; make eco_revb_gds (check_gds passes), make revb_xor: 10 front-end layers equal; make revb_xor_selftest passes; runs/eco_revb.rst"
eco_change2_ce,2026-12-26,detail_route,,,,,522,,,"make eco_change2_layout on ce_hold at 4 threads, stopped for the session's time after 13 passes at 522 violations (a first start was stopped earlier to free cores for rev B); no proof on this route"
signoff_revb_ce,2026-12-26,final,0.122,0.000,0.008,,50,,,"signoff run eco/tufa_aclr_revb.toml --record on eco_revb_ce (8 cores): SIGNOFF OPEN, 24 passed; slack met in both modes at every corner, equiv 6,500 of 6,500 registers, frozen 0 changes; routing 97 shorts and 311 rule violations, DRC 50, LVS 15 shorts, antenna 140, 2,728 slew and 45 capacitance pins at ss, clock slew 188.5 ps at tt; IR 0.41%, 117.1 mW; a run before it ended SIGNOFF FAIL without rev B's pending rows and its runs/signoff.csv row"
own_revb_ce,2026-12-26,final,,,,,,,,"make signoff_revb_own on eco_revb_ce: revb_xor 10 front-end layers equal; scan_shift_timed 8 of 8 chains at ss and ff with SDF from signoff_revb_ce's extraction, the broken copy fails chain 3; four_state passes on rev B's final netlist; eco_revb_views built"
release_a_ce,2026-12-26,final,0.136,0.000,0.012,,2,,,"signoff run signoff/tufa_aclr.toml --release on ce_hold (6 cores): SIGNOFF FAIL, 24 passed, failed routing, antenna, drc, lvs, clocks and electrical, the open rows of signoff/pending"
release_revb_ce,2026-12-26,final,0.122,0.000,0.008,,50,,,"signoff run eco/tufa_aclr_revb.toml --release on eco_revb_ce (6 cores): SIGNOFF FAIL, 25 passed, failed routing, antenna, drc, lvs, clocks and electrical, the open rows of signoff/pending"
eco_revb_fb,2026-12-26,detail_route,,,,,19,,,"make eco_revb_layout ECO_BUILD=build/eco_fb on a copy of more_c2's final database, 5 threads, started as a fallback while the closing ECO ran: change 1 reached 19 violations, change 2 on its output was stopped once ce_hold replaced more_c2 as rev A; not used"
ci_f0ab747,2026-12-26,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME at f0ab747: passed in 537 s (also at b90b4f1, 537 s)"
eco_change2_ce2,2026-12-26,detail_route,,,,,340,,,"make eco_change2_proof ECO_THREADS=4 on ce_hold at 6d510a4, 5,514 s for the layout: 30 passes, 340 router violations, 139 antenna nets, 0 touched nets open; equiv and frozen 6 of 6; the clear-from-bit-3 copy fails equiv at u_registers.s_axil_rdata[4]; runs/eco_revb.rst"
ci_be1ed2b,2026-12-26,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME at be1ed2b: passed in 588 s"
gr_c5_try1,2026-12-26,global_route,-4.297,-11.973,-0.184,1082,,,,"make global_route on branch wt-route5 (dda7b79 with a hold repair after the diodes), 8 threads, 1,106 s for the stage: CELL_AREA 441,000 (placed 41.69%, check_floorplan passes), two status leaves, repair_design and repair_timing -hold after the antenna diodes (170 + 60 buffers, 293 resized) with an incremental route; second route 148 overflow, incremental route 1,082 by layer, setup -4.297 ns at ss on repair cells' detoured nets; not used; runs/route_attempt5.rst"
gr_c5_third,2026-12-26,global_route,-5.972,-17.180,0.276,819,,,,"scratch session on gr_c5_try1's database, 8 threads: a third whole global route after the diodes and repairs, 278 s, 819 overflow by layer (demand 347,183 against 322,427), 405 slew pins at ss; no flow change"
gr_c5_try2,2026-12-26,global_route,-0.866,,-1.447,148,,,,"make global_route at dda7b79, 8 threads, 770 s: whole-route guides back after the antenna repair for 2,445 of 3,465 rerouted nets; from the guides in a new session (route_figures.tcl) setup -0.866 ns, hold -1.447 ns at ss (-0.696 ns ff), 1,095 slew pins; clock nets of region 3 detoured round SRAMs on the whole route (10 clock nets over 1.5 times their half perimeter plus 150 um, gr_c2 3); detailed route stopped after two minutes; runs/route_attempt5.rst"
gr_c5_try3,2026-12-26,global_route,,,-1.447,148,,,,"make global_route at 7d8ab86, 8 threads, about 800 s: clock nets keep the shorter of their first and second routes (4 went back), 20 detoured nets straightened; hold at ss from the guides unchanged at -1.447 ns; CELL_AREA went back to 436,000; runs/route_attempt5.rst"
gr_c5_try4,2026-12-26,global_route,-0.179,-3.349,-0.020,195,,,,"make global_route at b93f714, 8 threads, 602 s, CELL_AREA 436,000 (rev A's placement and tree): 3 clock nets back on their first route, 2,620 of 3,614 rerouted nets given their whole-route guides back, 12 straightened; from the guides: hold +0.137 ns ss, -0.020 ns ff, 692 slew pins at ss (gr_c2 973), reduce status leaf 116.7 ps at tt; the detailed route stopped 25 min in with DRT-0218 on a straightened clock net; runs/route_attempt5.rst"
gr_c5,2026-12-26,global_route,-0.179,-3.349,-0.020,195,,,,"make gds at afb06a4 (branch wt-route5), global route 675 s at 8 threads: as gr_c5_try4 with guides_connected on every changed net and FLW-0076 over all nets, 11 nets straightened; same figures from the guides, 28 detoured nets; runs/route_attempt5.rst"
dr_c5,2026-12-26,detail_route,0.151,0.000,0.015,,423,,,"detailed route of gr_c5 at 8 threads, 7,854 s: 423 violations after 16 passes (dr_c2 186), 185 antenna nets (133); extracted in a session of its own at 4 threads: 2,303 slew pins at ss (more_c2 2,465 by the same method), 16 capacitance pins, setup +0.151 ns, hold +0.035 ns ss and +0.015 ns ff; status leaves 113.8 and 120.8 ps at tt, no clock pin over 150 ps; not adopted; route_more stopped after 8 passes at 404 violations; runs/route_attempt5.rst"
eco_change2_gr_c5,2026-12-26,global_route,,,,,,,,"eco/change2/layout.tcl of branch wt-route5 with ECO_ROUTE=0 on gr_c5_try4's global route, 3 threads, scratch folder: found the two status spare flops (spare_g030_flop2, spare_g053_flop2) on the reduce status leaf, ended without error"
spares_face,2026-12-26,detail_place,0.078,0.000,0.052,,,,,"make detail_place FLOW_THREADS=4 on branch wt-spares (a9f000a): capture flops and face-row spares placed by the stage before each legalization; check_spares 2.98% share, largest distance 100.6 to 76.5 um (passes); check_capture farthest flop 63.1 to 31.4 um, none over 60 um (passes); check_floorplan passes; about 100 repair buffers moved up to 604 um; clock tree and later stages not run; runs/spares_distance.rst"
gr_c6,2026-12-27,global_route,-0.251,-5.283,-0.446,168,,,,"make gds at 231fa99 (branch wt-route6), 8 threads: status leaves, face cells held in detailed placement (check_spares 76.5 um and check_capture pass), repair_design -slew_margin 20 -cap_margin 20 on the first route (350 buffers, 828 resized), no guides given back after the antenna repair (3,423 diodes), 17 nets straightened; 310 slew pins at ss after the diodes (gr_c2 973), hold -0.446 ns ss and -0.286 ns ff; detailed route running at the session's end; runs/route_attempt5.rst"
ci_2425445,2026-12-27,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME at 2425445: passed in 672 s"
ce_select_test,2026-12-26,detail_route,,,,,,,,"test session of the closing ECO's hold selection (branch wt-route5) on ce_hold's final database with its output extraction at ff and the shift SDC, 3 threads, no routing: reset first stages +0.303 to +0.494 ns; 8 register inputs under 0.05 ns, u_capture/obs_i_port[0] at -0.044 ns; the first form stopped with ODB-0440 on taken delay-cell names; runs/route_attempt5.rst"
guide_check_test,2026-12-26,global_route,,,,,,,,"test sessions of guides_connected (branch wt-route5), 1 thread: 2 of 42,909 nets fail on gr_c5_try4's database (core_clk_region_2_driver_0_net, net257), none on gr_c2's; a first form that asked for pin centres inside guides flagged 1,510 nets on gr_c2's database; runs/route_attempt5.rst"
dr_c6,2026-12-27,detail_route,,,,,,,,"make detail_route at 231fa99 (branch wt-route6) from gr_c6, 8 threads: stopped by the session's end in its third pass (36,795 violations), restarted and stopped again in the next session after 35 minutes once gr_c6's hold miss was traced to a clock net that the antenna repair had detoured; no result"
gr_c7a,2026-12-27,global_route,-0.251,-5.283,-0.446,168,,,,"make global_route at wt-route7 with clock-net diagnostics only, 8 threads: same route as gr_c6; core_clk_group_0_0_net went from 552 to 2,284 um of met3 and met4 in the antenna repair, its diode one gcell beside the earlier guides (slew 1.197 ns at ss at core_clk_group_0_0/X, hold -0.446 ns at u_memory_ports/port1_address[46]); 5 clock nets longer on the whole route than on the first, whose first guides missed a moved pin"
gr_c7,2026-12-27,global_route,-0.264,-5.574,0.010,168,,,,"make global_route at e5ccf67 (branch wt-route7), 8 threads, 1,040 s: clock nets keep their earlier guides with missing pins joined (4 back on the first route, 1 back from the antenna repair, none left longer), 3,425 diodes, 16 nets straightened; hold +0.303 ns ss and +0.010 ns ff; 426 slew pins at ss (28 over 1.5 ns) and 17 at ff on the guides"
ci_f99829e,2026-12-27,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME at f99829e (the seventh route's flow adopted): passed in 733 s"
clean_c7,2026-12-27,global_route,-0.264,-5.574,0.010,168,221,,,"make signoff in a fresh clone of f99829e, 8 threads pinned to 7 cores, from synthesis: the slack and insertion lines of its detail_place and clock_tree logs equal those of the worktree build of gr_c6, and its global route gives gr_c7's figures (168 overflow, 426 slew pins at ss, hold +0.303/+0.010 ns); stopped at the start of its detailed route to free the cores for the eighth route; restarted after a pull of 5466f00 (route_more's antenna repair), its detailed route repeated dr_c7 exactly (221 violations, 135 antenna nets, 10,585 s on 7 cores), and it was stopped before route_more"
gp_density_test,2026-12-27,global_place,,,,,,,,"global_place.tcl by hand on gr_c7's scan database, 1 thread, pins and cell area in 100 um bins: density 0.65 puts 6,072 pins in the bin at (800, 200), the register block; a max-density 45 blockage over x 700-1100 um, y 100-400 um moves the cluster north (6,496 pins at (700, 400)), and one at 55 does too (6,233); density 0.55 everywhere gives a densest bin of 5,595 pins and 4,993 to 5,161 in the square"
antenna_ce,2026-12-27,detail_route,,,,,218,,,"test session on a copy of ce_hold's routed database before fill (10c_closing_eco.odb), 4 threads, about 15 minutes: guide route as in route_more, then repair_antennas -iterations 1 -ratio_margin 10 on the routed wires (161 violations in its count, 371 diodes, no cell moved, 195 nets released) and 9 router passes (4,174, 1,062, 795, 438, 312, 289, 237, 221, 218 violations; 161 of the 218 at x 1,000 to 1,200 um, y 0 to 100 um, 3 in the register block's square); antenna nets 133 to 16, 0 unrouted"
flw67_test,2026-12-27,detail_route,,,,,,,,"test session of route_more's moved-cell check on ce_hold's routed database, 1 thread: a copy that shifts ANTENNA_1 by one site in place of the repair stops with FLW-0067 (the antenna repair moved 1 cells: ANTENNA_1)"
gp_padding_test,2026-12-27,global_place,,,,,,,,"global_place.tcl by hand on gr_c7's scan database, 1 thread: set_placement_padding -instances on u_registers and u_core_interface cells, 2 sites each side, leaves every 100 um bin's pins and cell area exactly as without it (6,072 pins at (800, 200)); global placement does not read instance padding"
gr_c8,2026-12-27,global_route,-7.993,-89.309,-0.241,5488,,,,"make detail_route at 612dd3d (branch wt-route8, GLOBAL_PLACE_DENSITY 0.55), 8 threads pinned to 7 cores: detailed placement passes its checks (setup +0.066 ns); the first route grew from 2.89 to 3.19 m of wire with 3,351 overflow units by layer, the whole route after repair from 2.97 to 3.42 m with 5,488 in the report (gr_c7 168), setup -7.993 ns at ss on the guides; the stage stopped with DPL-0036 when legalizing the antenna diodes; density 0.55 not adopted"
dr_c7,2026-12-27,detail_route,0.254,0.000,0.028,,221,,,"make detail_route at e5ccf67 (branch wt-route7) from gr_c7, 8 threads pinned to 8 cores, 8,547 s: 221 violations after 16 passes (dr_c2 186), 83 in the square at (900, 300) (dr_c2 156), 64 at the south edge by SPEC_NOISE's face row, 64 in the square at (400, 400); 135 antenna nets, 0 unrouted; extracted in a session of its own (1 thread, flow's rules): setup +0.254 ns, hold +0.290 ns ss and +0.028 ns ff, 632 slew pins at ss (46 over 1.5 ns; more_c2 2,465 by the same method), 7 capacitance pins, 9 slew pins at ff; runs/route_attempt7.rst"
more_c7,2026-12-27,detail_route,,,,,93,,,"make route_more at b6dd043 (branch wt-route7) on dr_c7, 8 threads pinned to 8 cores: antenna repair on the routed wires (135 nets, 268 diodes, no cell moved, 154 nets released), then 3,385, 875, 856, 497, 426, 401, 397, 393, 377, 370, 268, 222, 219, 180, 180, 178, 178, 196, 116, 113, 97, 93, 93, 89, 89, 133 violations in passes 0 to 25, 6 to 12 minutes a pass; still running when the session was landed"
more_plain_c7,2026-12-27,detail_route,,,,,,,,"route_more.tcl of f99829e (no antenna repair) by hand on a copy of dr_c7's database, 8 threads pinned to 7 cores, started at landing to compare the passes with more_c7; no result in this session"
ci_11da9ba,2026-12-27,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME at 11da9ba, pinned to 7 cores with more_plain_c7 paused: passed in 1,084 s"
join_test,2026-12-27,global_route,,,,,,,,"test session of join_missing_pins on gr_c7a's database, 1 thread: with the guides at ANTENNA_1364's pin cut from core_clk_group_0_0_net, guides_connected fails; the join adds 7 guides (a stack at the pin's gcell, a met3 run and a met4 stack to the nearest guide) and guides_connected passes; runs/route_attempt7.rst"
hold_c6,2026-12-27,global_route,,,,,,,,"report_checks on gr_c6's database with global-route parasitics, 3 threads: worst hold at ss -0.446 ns at u_memory_ports/port1_address[46] from u_align/window_sample[2], capture clock through core_clk_group_0_0 (0.464 pF, 1.197 ns slew) 1.37 ns after the launch clock; led to run gr_c7a"
ci_9ea46c4,2026-12-27,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME at 9ea46c4, pinned to 7 cores with more_plain_c7 paused: passed in 1,067 s"
