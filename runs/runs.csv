run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
P0,8f4336a,place,-3.283,-96.334,-0.643,,,395305,no setup repair; cmd_ready to cmd_gen
P1,8f4336a,place,0.005,0.000,-0.643,,,406521,setup repair after legalization; hold before tree
