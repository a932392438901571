run,commit,level,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,note
synth-chan-o2,708aa59,hma_chan,placement,0.634,0.000,-0.270,,,1476824,22226,order 2; ideal clocks; hold before repair
synth-chan-o1,1e0dc91,hma_chan,placement,0.619,0.000,-0.238,,,1428982,18733,order 1; ideal clocks; hold before repair
place-top-1,650b802,hma_top,global route,0.445,0.000,-0.355,16,,,18534,after one setup repair; global-route estimate -0.233
