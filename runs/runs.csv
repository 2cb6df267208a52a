run,stage,std_cells,std_area_um2,core_um,core_mm2,utilization_pct,placement_overflow,wns_ns,tns_ns,record
synth_full_core,synthesis,110007,1423364,,,,,,,synth_full_core.rst
place_first,global placement,66552,,2475.36 x 2079.00,5.146,54.2,0.10,-16.960,-870.913,floorplan_sizing.rst
place_sized,global placement,66713,1198421,2502.24 x 2101.68,5.259,53.05,0.10,-16.842,-849.584,placed_timing.rst
