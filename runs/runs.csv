run,date,commit,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
recon-place-1,2026-12-22,59b0321,eaves_recon,place,0.508,0.000,-0.266,,,366628.6,first placement of the real partition (working tree over this commit); ideal clocks; scan flops in and unstitched; not routed
top-place-1,2026-12-22,59b0321,eaves_dhr,place,0.549,0.000,-0.348,,,231443.0,first placement of the real top (working tree over this commit) on the placed partition's views; utilization 33.8% misses the 54% plan
