run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
floorplan_trial,2026-12-25,detail_place,0.065,0.000,0.043,,,994347,178677,"real netlist; CELL_AREA=970000; outline 2484.92 x 1656.48 um; utilization 46.02% (limit 45 +- 1); wns/tns at slow, hold worst of slow and fast, ideal clocks"
floorplan_trial,2026-12-25,global_route,,,,not converged,,994347,178677,"stopped after 14 of 100 congestion iterations; overflow from the first pass not cleared"
