run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
01_first_synthesis,a9ce4f5,synthesis,-0.192,,,,,31966,112718,LANES=1; LANES=2 gives 140437 cells
02_first_placement,092ce30,placement,0.061,0.000,,,,33626,114375,ideal clocks; util 55%; SLVT 5.6%
