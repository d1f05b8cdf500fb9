run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
01_first_synthesis,a9ce4f5,synthesis,-0.192,,,,,31966,112718,LANES=1; LANES=2 gives 140437 cells
02_first_placement,092ce30,placement,0.061,0.000,,,,33626,114375,ideal clocks; util 55%; SLVT 5.6%
03_first_full_pass,3ab23b0,whole sign-off,0.041,0.000,0.005,0,0,,119783,FAIL structure crossings ir record; IR VDD 9.08%
04_supply_drop,0e6d03a,whole sign-off,0.048,0.000,0.001,0,0,,,FAIL crossings; IR VDD 1.87% after M8 and M9 straps at 10 um
05_signoff,2243853,whole sign-off,0.029,0.000,0.008,0,0,17489,119499,SIGNOFF PASS from a clean checkout (RTL d650d6d); IR VDD 1.84%; mutants 28 of 30
06_closure,1c0d5f7,sign-off of logic layout decks timing,0.044,0.000,0.005,0,0,17596,120400,RTL 040b335 after the interval fixes; 21 checks PASS; views check misses re_ SS setup by 8.5 ps
07_release,1ff4cd3,whole sign-off,0.044,0.000,0.005,0,0,17596,120400,record run; SIGNOFF PASS from a clean checkout with --record (runs/signoff.csv); mutants 29 of 30 and 20 of 20
07_release,515e645,whole sign-off with release bars,0.044,0.000,0.005,0,0,17596,120400,release 1.0; SIGNOFF PASS with --release from a clean checkout (29 checks); same DEF and SPEF as 1ff4cd3; views check passes with the models' joint switching off
08_release_1_1,998c8b4,whole sign-off,0.065,0.000,0.013,0,0,17475,117808,first record run of release 1.1 from a clean checkout; stopped after rtl equiv and gatesim failed (four registers; scan output buffer with functional loads moved by the stitch along the tree); 2381 hold buffers
08_release_1_1,8a2ad4d,whole sign-off,0.042,0.000,0.012,0,0,17364,117863,record run of release 1.1; SIGNOFF PASS from a clean checkout with --record (28 checks; runs/signoff.csv); 2387 hold buffers (5270 in 1.0); hold goals +13.1/+12.2 ps at FF; SLVT 9.1%
08_release_1_1,8a2ad4d,whole sign-off with release bars,0.042,0.000,0.012,0,0,17364,117863,release 1.1; SIGNOFF PASS with --release in the clean clone after the record run (29 checks; record within 2%)
09_release_1_2,0d82af1,whole sign-off,0.045,0.000,0.013,0,0,17369,117844,record run of release 1.2; SIGNOFF PASS from a clean checkout with --record (28 checks; runs/signoff.csv); SLVT 1.7% (9.1% in 1.1); 2187 hold buffers; hold goals +12.6/+13.1 ps at FF; shift port skew 20 ps
09_release_1_2,0d82af1,whole sign-off with release bars,0.045,0.000,0.013,0,0,17369,117844,release 1.2; SIGNOFF PASS with --release in the clean clone after the record run (29 checks; record equal)
10_release_1_3,400c2ae,global route,0.023,0.000,0.010,,,,,bank and memory gates with release 1.2's layout scripts; 6591 hold buffers counted in a scratch copy of the same netlist (5040 on memory pins)
10_release_1_3,2625784,final with slack and clocks,0.043,0.000,0.011,0,,16245,103939,gate-subtree scan order (222 lockup latches) and memory gates on the tree; slack and power checks pass; 3067 hold buffers (1279 on memory pins)
10_release_1_3,2625784 + trial,global route,0.021,0.000,0.011,,,,,memory gate left at ICGx1 drives its macro pin; 290 ps edge, a buffer came back; 3418 hold buffers
10_release_1_3,1f18d3e,final with slack and clocks,0.044,0.000,0.011,0,,16257,103249,memory gate at ICGx8DC drives its macro pin; 2399 hold buffers (626 on memory pins); slack and clocks pass; shift port skew 22 ps
10_release_1_3,b7dbd4c,whole sign-off,0.044,0.000,0.011,0,0,16146,103249,record run of release 1.3 from a clean checkout with --record; SIGNOFF FAIL on goals power_mw (50.36 against 50) and macro_power_mw (34.25 against 20) only, both holding 26.0 mW of fixed macro power of the locked limits; 27 checks passed; 2399 hold buffers; 9.90 mW registers and clock tree
11_release_1_4,6a1b568,final with power,0.034,0.000,0.012,0,,16154,103522,release 1.3 RTL in the outline of 631 rows; layout tool's final slack; signoff --only power 50.13 mW; 2599 hold buffers; wire 801146 um
11_release_1_4,de136d9,final with power,0.025,0.000,0.010,0,,16397,105676,release 1.4 RTL (38 more bank gates); layout tool's final slack; signoff --only power 48.89 mW after the clock net names were mended; 2536 hold buffers; SLVT 1.9%
11_release_1_4,9a1deb8,whole sign-off,0.033,0.000,0.011,0,0,16290,105676,record run of release 1.4 from a clean checkout with --record; SIGNOFF PASS 28 checks; power 48.89 mW (49.996 with the views' input buses); memories by views 8.27 mW; registers and clock tree 8.71 mW; IR 1.27/1.36%; clock slew 59.3 ps
12_release_1_5,a30973a,final with power,0.041,0.000,0.010,0,,16444,106886,new tree stage (slew at TT on the extraction rules; gates sized per bank branch; twin gates) with spares; signoff --only timing clocks power ir layout; power 48.60 mW; clock slew 43.5 ps; 1985 hold buffers; routed hold repair at 10 ps gave 10.4 ps
12_release_1_5,ff11379,whole flow,,,,,,,,first record invocation from a clean checkout; stopped at the own equivalence check of the final netlist (undecided at 1800 s) before the sign-off
12_release_1_5,78a2b3f,whole sign-off,0.041,0.000,0.012,0,0,16444,106887,record run of release 1.5 from a clean checkout with --record; SIGNOFF PASS 28 checks; power 48.60 mW (49.705 with the views' input buses); clock slew 43.5 ps at TT; 1986 hold buffers; 172 spare clusters 2236 cells; own check equivalence-final undecided (twin gates)
12_release_1_5,60c1d5c + trial,sign-off of function logic layout decks timing,0.041,0.000,0.012,0,0,16444,106887,trial metal-only ECO on the record layout: spare_4_bufx4_9 in series on net16336; 3 nets rerouted; frozen 0 changes; 27 checks passed
12_release_1_5,46b5a65,whole sign-off with release bars,0.041,0.000,0.012,0,0,16444,106887,release 1.5; SIGNOFF PASS with --release in the clean clone after the record run (29 checks; record within 2%); same layout as 78a2b3f; own equivalence of the final netlist passes with the twins folded
13_release_1_6,9f6d60d,placement,0.061,,,,,,,first layout of the mended RTL; stopped in the tree stage when make check-reset-data listed eleven more elements (mended in c91b4e4)
13_release_1_6,c91b4e4,sign-off of slack electrical power clocks,0.044,0.000,0.012,0,0,16568,107084,layout in the working tree; same final DEF as the record run; power 48.54 mW; goals failed only for figures of checks not run
13_release_1_6,3188a47,whole sign-off,0.044,0.000,0.012,0,0,16568,107084,record run of release 1.6 from a clean checkout with --record; SIGNOFF PASS 28 checks; power 48.54 mW (49.646 with the views' input buses); clock slew 44.0 ps at TT; 2293 hold buffers; 175 spare clusters 2275 cells; every own check passed
13_release_1_6,95d99f2,whole sign-off with release bars,0.044,0.000,0.012,0,0,16568,107084,release 1.6; SIGNOFF PASS with --release in the clean clone after the record run (29 checks; record within 2%); same layout as 3188a47
13_release_1_6,3a4dee7 + trial,sign-off of function logic layout decks timing,0.044,0.000,0.012,0,0,16568,107084,trial metal-only ECO on release 1.6's layout: spare_45_bufx4_9 in series on _046917_; 3 nets rerouted; frozen 0 changes; 27 checks passed
14_release_1_7,e28462e,sign-off of slack electrical power clocks,0.033,0.000,0.012,0,0,16613,107761,layout in the working tree; same final DEF as the record runs; power 48.78 mW
14_release_1_7,eb3cb27,whole sign-off,0.033,0.000,0.012,0,0,16613,107761,first record run of release 1.7 from a clean checkout with --record; SIGNOFF FAIL on the design check alone (13 bench runs, at most 12)
14_release_1_7,3bbd2e9,whole sign-off,0.033,0.000,0.012,0,0,16613,107761,record run of release 1.7 from a clean checkout with --record; SIGNOFF PASS 28 checks; power 48.78 mW (49.882 with the views' input buses); clock slew 46.4 ps at TT; 2367 hold buffers; 174 spare clusters 2262 cells; every own check passed
14_release_1_7,3910e72,whole sign-off with release bars,0.033,0.000,0.012,0,0,16613,107761,release 1.7; SIGNOFF PASS with --release in the clean clone after the record run (29 checks, the record check among them); same layout as 3bbd2e9
14_release_1_7,eb3cb27 + trial,sign-off of function logic layout decks timing,0.033,0.000,0.012,0,0,16613,107761,trial metal-only ECO on release 1.7's layout: spare_29_bufx4_9 in series on _029692_; 3 nets rerouted; frozen 0 changes; 27 checks passed
15_tag_error_checks,10cc916,whole sign-off,0.033,0.000,0.012,0,0,16613,107761,record run from a clean checkout with --record; release 1.7's RTL and layout with the bench's tag-error check; SIGNOFF PASS 28 checks; runs/signoff.csv and the picture by unit unchanged
15_tag_error_checks,10cc916,whole sign-off with release bars,0.033,0.000,0.012,0,0,16613,107761,SIGNOFF PASS with --release in the clean clone after the record run (29 checks, the record check among them); same layout
