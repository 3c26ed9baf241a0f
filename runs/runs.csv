run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,cell_area_um2,cells
clock_tree_structure,2026-12-20,afa280c,6_final,0.697,0.000,0.045,0,0,815313,42248
first_routed_design,2026-12-20,c785499,6_final,0.262,0.000,0.051,0,0,831993,43757
