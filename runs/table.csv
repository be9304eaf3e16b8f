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
