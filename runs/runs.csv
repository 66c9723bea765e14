run,rtl,stage,cells,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization,record
place-1,working tree with top adapter,3_place,51441,-0.208,-881.9,0.011,,,10958,0.547,place_buffering.rst
place-2,working tree with top adapter,3_place,51441,-0.009,-0.229,0.011,,,12045,0.602,place_buffering.rst
place-3,as written,repair stopped (EST-0104),52042,-0.031,-0.460,,,,,,place_legalization.rst
place-4,as written,3_place,52298,-0.020,-0.325,0.011,,,12130,0.603,place_legalization.rst
place-5,as written,3_place,51632,-0.003,-0.035,0.011,,,12061,0.602,
cts-1,as written,4_cts,68830,-0.114,-7.936,0.002,,,13411,0.669,cts_macros_and_hold.rst
cts-2,as written,4_2_cts_repair,68888,-0.001,-0.004,0.002,,,13414,0.670,cts_macros_and_hold.rst
route-1,as written,global route stopped,68888,,,,not cleared,,13414,0.670,route_congestion.rst
ci-1,as written (f9d6fcb),3_place,53820,-0.070,-9.594,0.011,,,12050,0.602,README (worst path core_rst_n to res_data)
place-6,9d5e5d8 (floorplan moved back from the notch),3_place,53939,-0.007,-0.038,0.011,,,12165,0.607,route_congestion.rst
cts-3,9d5e5d8,4_2_cts_repair,65414,-0.00001,-0.00002,0.004,,,12976,0.648,route_congestion.rst
route-2,9d5e5d8,global route stopped,65414,,,,not cleared (16 trunk nets dropped),,12976,0.648,route_congestion.rst
place-7,e7af702,3_place,53947,-0.007,-0.053,0.011,,,12164,0.607,
cts-4,e7af702,4_2_cts_repair,63063,-0.015,-0.047,0.003,,,13094,0.654,
route-3,e7af702,5_1_global_route,64998,-0.159,-17.70,-0.022,0,,13271,0.662,route_congestion.rst
route-4,7bd31b1,detailed route (stopped in fill),65082,,,,0,0,13278,0.663,route_congestion.rst
route-5,50a9fa3,5_route (final views without ECO),65082,-0.274,-81.39,-0.029,0,0,13278,0.663,signoff_first_full.rst
eco-1,50a9fa3,5_3_eco detailed route stopped,65501,-0.128,-6.15,0.002,,474,,,signoff_first_full.rst
place-8,e7af702 (flow of this round: region trees),3_place,55163,-0.005,-0.066,0.011,,,12290,0.613,cts_balance.rst
cts-5,e7af702 (ICGx4 and leaf clusters; balance stage; hold at the tree),4_cts,63148,-0.002,-0.005,0.008,,,13146,0.656,cts_balance.rst
route-6,e7af702,global route stopped in repair (GRT-0228),63148,-0.075,-38.98,-0.013,0,,13146,0.656,cts_balance.rst
route-7,e7af702 (repair on route-6's routes; every net routed again in a session of its own),5_1_reroute,,-0.096,-43.36,-0.012,0,,13172,0.657,cts_balance.rst
place-9,ede9de8 RTL with the comparison fixes (-nofsm; new grid; wire estimate x1.15 R and x1.2 C),3_place,55387,-0.007,-0.154,0.011,,,12404,0.622,cts_balance.rst
cts-6,7cce9a7 (wire estimate x1.15 R and x1.2 C; new grid),4_cts,62114,-0.006,-0.097,0.009,,,13168,0.660,cts_balance.rst
place-10,d3c5d03 (registered reset; failure marks),3_place,56285,-0.022,-0.443,0.011,,,12507,0.622,cts_balance.rst
cts-7,d3c5d03 (flow of 843648c),4_cts,,-0.010,-0.033,0.010,,,13298,0.667,route_closure.rst
route-8,d3c5d03 (flow of 843648c; fresh route after the repair),5_1_reroute,,-0.049,-2.85,-0.015,0,,13329,0.668,route_closure.rst
cts-8,d3c5d03 (setup repaired with scan_en low),4_cts,,-0.028,-0.090,0.010,,,,,route_closure.rst
place-11,d3c5d03 (setup margin 20 ps),3_place,56388,0.007,0.0,0.011,,,12518,0.627,route_closure.rst
cts-9,d3c5d03 (setup margin 30 ps after the tree),4_cts,,-0.027,-0.080,0.010,,,13327,0.668,route_closure.rst
route-9,d3c5d03 (repair on the first route +10.0 ps; fresh route after it),5_1_reroute,,-0.089,-2.22,-0.016,0,,13360,0.670,route_closure.rst
cts-10,d3c5d03 (setup again after hold),4_cts,,0.020,0.0,0.010,,,13328,0.668,route_closure.rst
route-10,d3c5d03 (repair between incremental routes; no fresh route),5_1_global_route,,0.0105,0.0,-0.018,0,,13353,0.669,route_closure.rst
route-10 routed,d3c5d03 (flow of 3adde93; extracted),5_route,,-0.0045,-0.0069,-0.0145,0,0,,,route_closure.rst
eco-2,d3c5d03 (flow of 3adde93; 47 cells; 95 nets rerouted),final,63871,0.00216,0.0,0.00201,0,0,13356,0.669,route_closure.rst
place-12,d3c5d03 (flow and SDC of 5c11b8b: scan_en low in func.sdc; clean checkout; make ci),3_place,55719,0.00045,0.0,0.0116,,,12235,0.613,route_closure.rst
place-13,d3c5d03 (flow of 16375e9; clean checkout),3_place,55718,0.01104,0.0,0.0112,,,,,route_closure.rst
cts-11,d3c5d03 (flow of 16375e9),4_cts,,0.0272,0.0,0.0100,,,,,route_closure.rst
route-11,d3c5d03 (flow of 16375e9),5_1_global_route,,0.0093,0.0,-0.0308,0,,,,route_closure.rst
route-11 routed,d3c5d03 (flow of 16375e9; extracted),5_route,,-0.0137,,-0.0331,0,0,,,route_closure.rst
eco-3,d3c5d03 (flow of 4b7d97a),final,,-0.0408,,-0.0322,0,0,,,route_closure.rst
place-14,d3c5d03 (flow of fa34133: M5 pairs outside the keep-outs and M8 every 5.4 um),3_place,55675,0.00086,0.0,0.0111,,,12231,0.52,ir_grid_channel.rst
cts-12,d3c5d03 (flow of fa34133),4_cts,,0.0215,0.0,0.0100,,,,,ir_grid_channel.rst
route-12,d3c5d03 (flow of fa34133),global route stopped (not converged after 216 extra iterations),,,,,not cleared,,,,ir_grid_channel.rst
place-15,d3c5d03 (flow of 9a2e232; four threads),3_place,55718,0.01104,0.0,0.0112,,,,,route_closure.rst
cts-13,d3c5d03 (flow of 9a2e232),4_cts,,0.0272,0.0,0.0100,,,,,route_closure.rst
route-13,d3c5d03 (flow of 9a2e232),5_1_global_route,,0.0104,0.0,-0.0224,0,,,,route_closure.rst
route-13 routed,d3c5d03 (flow of 9a2e232; extracted),5_route,,-0.0100,-0.0289,-0.0106,0,0,,,route_closure.rst
eco-6 first pass,d3c5d03 (flow of 9a2e232; extracted),5_3_eco,,-0.0036,-0.0147,0.0010,0,63,,,route_closure.rst
eco-6,d3c5d03 (flow of cb188e1),final,63050,0.00618,0.0,0.00401,0,0 router; 24 sign-off,13058,0.649,route_closure.rst
eco-7 first pass,d3c5d03 (flow of c43cf2e),5_3_eco,,,,,0,"11,825 router, stopped",,,trunk_spacing.rst
eco-8 first pass,d3c5d03 (flow of e25c8f4; extracted),5_3_eco,,-0.00296,-0.01147,-0.00682,0,228,,,route_closure.rst
eco-8,d3c5d03 (flow of e25c8f4),final,,0.004987,0.0,0.003247,0,"2 router; 81 sign-off, 1 open, 1 short",13089,0.56,route_closure.rst
eco-9,d3c5d03 (flow of 13b58bb),final,,0.006533,0.0,0.003665,0,"2 router; 54 sign-off, 2 open",,,route_closure.rst
rel-1 global route,d3c5d03 (flow of a7022e2: minimum-width trunk rule),5_1_global_route,,0.01032,0.0,-0.03929,0,,,,route_closure.rst
rel-1 routed,d3c5d03 (flow of a7022e2; extracted),5_route,,-0.02201,-0.04676,-0.03774,0,0,,,route_closure.rst
rel-1 first pass,d3c5d03 (flow of a7022e2; extracted),5_3_eco,,0.0051,0.0,0.00054,0,835,,,route_closure.rst
rel-1,d3c5d03 (flow of a7022e2),final,63806,0.005099,0.0,0.003948,0,0,10563,0.652,route_closure.rst
place-rb1,rebuild branch 9033f1f,3_place,,-0.30326,-673.976,0.01134,,,13461,0.53,rebuild_place.rst
eco-10 first pass,d3c5d03 (flow of aa8ee40 on rel-1's routed database; extracted),5_3_eco,,0.00513,0.0,0.00043,0,801,,,route_closure.rst
eco-10,d3c5d03 (flow of aa8ee40 on rel-1's routed database),final,63799,0.005027,0.0,0.00388,0,0,10562,0.652,route_closure.rst
cltrial,d3c5d03 (eco-10's database; 184 trunk nets rerouted with the router's layers at M6 and M7),5_4_eco,,,,,,,,,route_closure.rst
rel-2,d3c5d03 (flow of aa8ee40),final,63799,0.005027,0.0,0.00388,0,0,10562,0.652,route_closure.rst
place-rb2,rebuild branch c9d25d6 (first cuts),3_place,61980,-0.1236,-217.0,0.0115,,,13642,0.53,rebuild_timing.rst
place-rb3,rebuild branch 7ce92a3,3_place,63009,-0.00202,-0.02747,0.0116,,,13882,0.53,rebuild_timing.rst
place-rb4,rebuild branch (side copy in the flop levels' read),3_place,63564,-0.0268,,,,,,0.53,rebuild_timing.rst
place-rb5,rebuild branch (side copy alone; repair stopped by RSZ-0062),3_place,63549,-0.2877,,,,,,,rebuild_timing.rst
cts-rb3,rebuild 7ce92a3 (main's flow; tree and balance; repair stopped after 64 min),4_2_balance,,-0.19865,-90.88,,,,,,rebuild_timing.rst
place-rb6,cef8e3a (one setup repair call; stopped after 1200 moves with RSZ-0062),3_place,63024,-0.21839,-400.03,0.01153,,,13758,0.52,rebuild_timing.rst
place-rb7,cef8e3a with side copies that follow the start side while idle (not kept),3_place,62659,-0.17362,-225.17,0.01129,,,13781,0.53,rebuild_timing.rst
place-rb8,cef8e3a (flow of 5b2ea92: setup repair in rounds),3_place,63024,-0.09375,-19.16,0.01153,,,13896,0.53,rebuild_timing.rst
cts-rb8,cef8e3a (flow of 5b2ea92; tree and balance; tree repair stopped after its first round),4_2_balance,,-0.17157,-105.18,,,,,,rebuild_timing.rst
place-rb9,5b2ea92,3_place,63144,-0.1216,-44.71,0.01135,,,13972,0.53,rebuild_timing.rst
cts-rb9,5b2ea92 (tree and balance),4_2_balance,,-0.19207,-164.76,,,,,,rebuild_timing.rst
place-rb10,trial on 25aed27 (level counts read through a copy one cycle late; not kept),3_place,,-0.12537,-163.86,0.01152,,,,0.53,rebuild_timing.rst
rel-3,5b2ea92 (make signoff from a clean clone; stopped in the tree stage's repair after 49 min),4_2_balance,63144,-0.19207,-164.76,,,,,,rebuild_timing.rst
place-rb9-phases,5b2ea92 (one repair call with the endpoint-fanin and startpoint-fanout phases; stopped after 6290 moves),3_place,63144,-0.16212,-68.09,,,,,,rebuild_timing.rst
place-rb9-held,5b2ea92 (six repair rounds with the worst endpoints held aside inside the session; then a full round),3_place,63144,-0.15833,-35.97,0.01135,,,,,rebuild_timing.rst
place-rb9-region,5b2ea92 (inclusive region for resolve's level counts before global placement; legalization did not finish),3_place,63144,-0.3061,,,,,,,rebuild_timing.rst
place-rb11,level counts kept in the register port from events (FLOW_THREADS=8),3_place,63689,0.00698,0.0,0.0113,,,13942,0.53,rebuild_timing.rst
rel-4,bba408e (make signoff from a clean clone; stopped in the tree stage's repair after 81 min),4_2_balance,63689,-0.09474,-76.12,,,,,,rebuild_timing.rst
cts-rb11,bba408e (tree and balance of place-rb11),4_2_balance,,-0.09474,-76.12,-0.05899,,,,,rebuild_timing.rst
place-rb12,trial on bba408e (registered issue flag for the level-0 token gate; not kept),3_place,,-0.0251,,0.01152,,,,0.53,rebuild_timing.rst
cts-rb12,trial on bba408e (tree and balance of place-rb12 at four threads; not kept),4_2_balance,,-0.10229,,-0.05902,,,,,rebuild_timing.rst
place-rb13,bba408e with a placement setup margin of 70 ps,3_place,63689,-0.00148,-0.0018,0.0113,,,13971,0.53,rebuild_timing.rst
cts-rb13,bba408e (tree and balance of place-rb13 without leaf sizes),4_2_balance,,-0.07121,-71.58,-0.05864,,,,,rebuild_timing.rst
cts-rb13-sizes,888ba8d flow on place-rb13 (balance with leaf sizes),4_2_balance,,-0.06993,-61.30,-0.04834,,,,,rebuild_timing.rst
cts-rb15-tree,gate copies with their own trees (probe on place-rb13; not kept),4_2_balance,,-0.0874,-53.95,-0.05255,,,,,rebuild_timing.rst
cts-rb15,gate copies of at most 16 sinks on the one tree (probe on place-rb13; after repair_design),4_2_balance,,-0.04745,-27.61,,,,,,rebuild_timing.rst
cts-rb15-8,gate copies of at most 8 sinks (probe on place-rb13; after repair_design; not kept),4_2_balance,,-0.05818,-40.30,,,,,,rebuild_timing.rst
cts-rb15-32,gate copies of at most 32 sinks (probe on place-rb13; after repair_design; not kept),4_2_balance,,-0.06101,-44.07,,,,,,rebuild_timing.rst
cts-rb15-20um,gate copies of at most 16 sinks within 20 um (probe on place-rb13; after repair_design; not kept),4_2_balance,,-0.05227,-40.80,,,,,,rebuild_timing.rst
cts-rb15-split,gate copies of 16 with the 54 slow copies split after the tree (probe on place-rb13; after repair_design; not kept),4_2_balance,,-0.05775,-41.58,,,,,,rebuild_timing.rst
cts-rb15-icgx5,gate copies of 16 with ICGx5 SLVT gates (probe on place-rb13; after repair_design; not kept),4_2_balance,,-0.06052,-38.87,,,,,,rebuild_timing.rst
rb15,81d6ad1 (make signoff in the trial folder of place-rb11; tree stage setup repair with the slow corner alone; three rounds),4_3_setup,63689,-0.03231,-9.53,,,,,,rebuild_timing.rst
rb15-cts,81d6ad1 (rb15 after the tree stage's hold repair and setup after hold),4_cts,63689,-0.03331,-9.42,0.0100,,,14903,0.56,rebuild_timing.rst
rb15-gr,81d6ad1 (rb15 at global route before repair; the repair made no progress report in 72 min and was stopped),5_1_global_route,63689,-0.03452,-7.26,-0.00097,,,,,rebuild_timing.rst
rel-7-place,8e1e9f4 (make signoff from a clean clone),3_place,63364,0.00925,0.0,0.01166,,,13975,0.53,rebuild_timing.rst
rel-7-tree,8e1e9f4 (tree and balance; after repair_design),4_2_balance,63364,-0.09261,-12.15,,,,,,rebuild_timing.rst
rel-7-cts,8e1e9f4 (tree stage setup repair in two rounds; hold; setup after hold),4_cts,63364,-0.03791,-8.82,0.0100,,,14923,0.56,rebuild_timing.rst
rel-7-gr0,401aa42 (global route before repair),5_1_global_route,63364,-0.03338,-6.21,-0.00692,,,,,rebuild_timing.rst
rel-7-gr,401aa42 (global route after one bounded repair round and the incremental route),5_1_global_route,63364,-0.01593,-0.607,-0.00692,,,14927,0.56,rebuild_timing.rst
rel-7-route,401aa42 (detailed route; extracted at the ECO's start),5_route,63364,-0.00194,-0.00961,-0.00437,0,0,,,rebuild_timing.rst
rel-7-eco1,401aa42 (ECO first pass: 9 leaves split; 49 gate copies; 123 markers left),5_3_eco,63364,-0.00194,-0.00451,-0.00604,,123,,,rebuild_timing.rst
rel-7,401aa42 (RTL of 8e1e9f4; make signoff from a clean clone; SIGNOFF FAIL on the record only; open slack and goals),final,63355,-0.001715,-0.003388,0.003589,0,0,12395,0.566,rebuild_timing.rst
eco3,401aa42 (trial: a third ECO pass with leaf splits on rel-7's second-pass database; not in the flow),5_5_eco,63364,-0.00170,-0.00324,-0.00008,,0,,,rebuild_timing.rst
s20-eco2,4323134 (trial on rel-7's first-pass ECO database: leaf split keeping buffer loads; 97 cells to SLVT; not in the flow),5_4_eco,63364,0.00086,0,-0.00564,,0,,,rebuild_timing.rst
s20-eco2g,57b3c8c's leaf split with 4323134's setup repair (trial on rel-7's first-pass ECO database; 8 macro clock pins over 80 ps; not in the flow),5_4_eco,63364,0.00109,0,0.00126,,0,,,rebuild_timing.rst
s20-eco3g,57b3c8c (trial: third pass on s20-eco2g; not in the flow),5_5_eco,63364,0.00107,0,0.00407,,0,,,rebuild_timing.rst
rel-8-gr,57b3c8c's flow (global route after one bounded repair round; no overflow),5_1_global_route,63355,-0.01820,-0.597,-0.01002,0,,,,rebuild_timing.rst
rel-8-route,57b3c8c's flow (detailed route; extracted at the ECO's start),5_route,63355,-0.01111,-0.16851,-0.00604,0,0,,,rebuild_timing.rst
rel-8-eco1,57b3c8c's flow (ECO first pass: 9 leaves over 19 buffers; 47 gate copies; 119 cells to SLVT; 1929 markers left),5_3_eco,63355,-0.00720,-0.03115,0.00069,,1929,,,rebuild_timing.rst
rel-8,4323134 with 57b3c8c pulled in before the ECO (RTL of 8e1e9f4; make signoff from a clean clone; SIGNOFF OPEN: slack and goals open; own clock slew passes),final,63355,-0.007374,-0.03058,0.004007,0,0,12387,0.57,rebuild_timing.rst
pwr18,401aa42 (signoff run --only power;ir on rel-7's database; stops on macro_mw 0.0 as before),final,63355,,,,,,,,rebuild_timing.rst
sk2,b614594 (trial: second and third ECO passes on rel-8's first-pass database; launch clock step; not a release run),5_5_eco,63355,-0.00464,-0.00771,0.00401,,0,,,rebuild_timing.rst
gr8,06de112 (trial: rel-8's stages to the tree; balance with the delay sizing to global route; not routed),5_1_global_route,63355,-0.01698,-0.18965,-0.01569,0,,,,rebuild_timing.rst
bal-6056721,6056721 (trial: the balance on rel-8's tree database with the early-macro delay buffers; macro groups 295.7 to 302.4 ps),4_2_balance,63355,-0.06999,,-0.06486,,,,,rebuild_timing.rst
area-1,62d5937 on branch area (trial: area cuts that keep the behavior; make place at four threads; cells 8922.1 um2 at the floorplan and outline 26013 um2),3_place,,-0.0672,-17.7,,,,,,area_study.rst
rel-9-gr,4d87ec1 (global route after one bounded repair round; no overflow),5_1_global_route,63355,-0.01301,-0.7438,-0.01661,0,,,,rebuild_timing.rst
rel-9-route,4d87ec1 (detailed route; extracted at the ECO's start),5_route,63355,-0.01213,-0.22459,-0.01352,0,0,,,rebuild_timing.rst
rel-9-eco2,4d87ec1 (ECO second pass opening on the first pass's extraction; launch clock step takes one delay buffer out),5_4_eco,63355,-0.00387,-0.00921,-0.00068,,0,,,rebuild_timing.rst
rel-9,4d87ec1 (make signoff from a clean clone; SIGNOFF FAIL on the stale slack pending row only: setup met; goals open; own clock slew fails on 7 pins at 83.2 ps),final,63355,0.005404,0,0.004088,0,0,12385,0.566,rebuild_timing.rst
tr9,5c644b3 (trial: trunk driver copy as a fourth ECO pass on rel-9's last ECO database at 8 threads; own clock slew passes at 65.9 ps; flow extraction),5_6_eco,63355,0.00075,0,0.00275,,0,,,rebuild_timing.rst
rel-10,5459db3 (make signoff in a copy of rel-9's build folder; stages to the detailed route taken from rel-9; SIGNOFF OPEN: power and IR tool rows and goals; own clock slew passes at 65.9 ps),final,63355,0.005187,0,0.004197,0,0,12384,0.566,rebuild_timing.rst
rel-11-place,dc768a8 (make signoff from a clean clone; stopped after placement: the early sign-off of commit 717c466 failed its sdc check on the request field ports; level-8 read-modify-write from the macros' read data to their write data),3_place,,-0.04435,-3.63782,0.01121,,,,,rebuild_timing.rst
keep-1,3b91ac3 (trial: level units kept as modules in synthesis; make place at four threads),3_place,78995,-0.0408,-0.5855,,,,16052,,keep_hierarchy.rst
keep-3,3b91ac3 (trial: keep-1 with SYNTH_OPT_HIER; make place at four threads),3_place,72041,-0.0138,-0.0369,,,,14464,,keep_hierarchy.rst
keep-4-place,e886832 (trial: keep-3's settings; each stage as its own make target at six threads),3_place,72041,-0.01378,-0.0369,0.01116,,,14464,0.52,keep_hierarchy.rst
keep-4-cts,e886832 (trial: keep-3's settings; each stage as its own make target at six threads),4_cts,80051,-0.0498,-2.897,0.0100,,,15379,0.55,keep_hierarchy.rst
keep-4-gr,e886832 (trial: keep-3's settings; each stage as its own make target at six threads),5_1_global_route,80101,-0.02291,-0.370,-0.02881,0,,15383,0.55,keep_hierarchy.rst
bank-1-balance,e886832 with the banks of levels 7 and 8 on one level buffer each (trial on rel-13's placement; four threads),4_2_balance,,-0.06006,,-0.05046,,,,,bank_clock.rst
bank-1-setup,e886832 with the banks of levels 7 and 8 on one level buffer each (tree-stage setup repair; four threads),4_3_setup,,-0.05504,-21.254,,,,,,bank_clock.rst
bank-1-cts,e886832 with the banks of levels 7 and 8 on one level buffer each (after the tree; four threads),4_cts,,-0.05586,-22.075,0.01001,,,,,bank_clock.rst
rel-13-place,e886832 (make signoff from a clean clone; same placement as rel-11 and rel-12),3_place,,-0.04435,-3.63782,0.01121,,,,,rebuild_timing.rst
rel-13-cts,e886832 (after the tree stage; 4929 hold buffers),4_cts,77884,-0.07706,-22.82651,0.01001,,,,,rebuild_timing.rst
rel-13-gr,e886832 (global route after its repair; no overflow),5_1_global_route,77975,-0.07227,-10.39454,-0.00904,0,,,,rebuild_timing.rst
rel-13-route,e886832 (detailed route; extracted at the ECO's start),5_route,,-0.07078,-10.61659,-0.00254,0,0,,,rebuild_timing.rst
rel-13-eco2,e886832 (ECO third pass opening on the second pass's extraction),5_4_eco,,-0.07138,-8.29826,0.00393,,,,,rebuild_timing.rst
rel-13-final,e886832 (final stage's report; own checks and sign-off not ended at writing),final,,-0.07135,-8.2919,0.00401,0,0,,,rebuild_timing.rst
bank-1-gr,e886832 with the banks of levels 7 and 8 on one level buffer each (global route after its repair; four threads),5_1_global_route,,-0.04681,-4.9615,-0.01281,0,,,,bank_clock.rst
rel-13,e886832 (make signoff from a clean clone; SIGNOFF FAIL on slack and record; goals open; own clock slew fails on 16 pins at 100.4 ps; own IR check could not run),final,78130,-0.071354,-8.2919,0.00401,0,0,12562,0.570,rebuild_timing.rst
keep-8-rtl,e886832 with the level-8 unit kept in synthesis (signoff equiv and rtl on the floorplan database: both pass),1_synth,,,,,,,,,keep_hierarchy.rst
rel-14-place,ef555fc (make signoff from a clean clone; stopped in 4_cts),3_place,69505,-0.02585,-6.86516,0.01113,,,14057,0.53,rebuild_timing.rst
rel-14-tree,ef555fc (tree stage's setup repair),4_3_setup,,-0.0572,-23.48869,,,,,,rebuild_timing.rst
rdsel-place,c8001ed (trial: read select copies on rel-14's flow; four threads),3_place,69729,-0.00473,-0.0091,0.01127,,,14116,0.53,rebuild_timing.rst
eco-mid2,e886832 routed (rel-13's first ECO pass) with the second pass of d06b0cd (four threads),5_4_eco,,-0.0713,-8.27108,0.00247,,0,,,clock_slew_eco.rst
eco-mid3,e886832 routed (eco-mid's second pass) with the third pass of d06b0cd (four threads),5_5_eco,,-0.07138,-8.28334,0.00314,,0,,,clock_slew_eco.rst
rel-15-place,c8001ed (make signoff from a clean clone; read while running),3_place,69860,0.00781,0,0.01109,,,14142,0.53,rebuild_timing.rst
rel-15-tree1,c8001ed (tree stage's first setup round; read while running),4_3_setup,,-0.0339,-1.7639,,,,,,rebuild_timing.rst
rel-15-tree,c8001ed (tree-stage setup step; two rounds),4_3_setup,,-0.0332,-1.31238,,,,,,rebuild_timing.rst
skewtrial,c8001ed (rel-15's balance database with the capture step of aec30ac; four threads),4_2_balance,,-0.07219,-8.75366,,,,,,rebuild_timing.rst
skewtrial-gr,c8001ed (rel-15's tree-stage database with the two steps of 55b748e; four threads),4_3_setup,,-0.01621,-0.22426,,,,,,rebuild_timing.rst
rel-16-cts,aec30ac (tree repair on rel-15's build folder),4_cts,,-0.01776,-0.48074,0.00897,,,,,rebuild_timing.rst
rel-18-place,81be1b3 (make signoff SIGNOFF_RECORD=--record from a clean clone; read while running),3_place,71625,0.00436,0,0.0112,,,14332,0.53,rebuild_timing.rst
gr-skew,c8001ed (rel-16's tree repair with the routing stage of 55b748e; six threads; before the stage's repair),5_1_global_route,,-0.03933,-0.13669,-0.00781,0,,,,rebuild_timing.rst
gr-skew-repaired,c8001ed (trial gr-skew after the routing stage's repair; six threads),5_1_global_route,,-0.00117,-0.00117,-0.00781,0,,,,rebuild_timing.rst
rel-18-cts,81be1b3 and 3ba2084 (tree repair; read while running),4_cts,,-0.00558,-0.05296,0.01,,,,,rebuild_timing.rst
rel-18-gr,81be1b3 and 3ba2084 (global route after repair; read while running),5_1_global_route,79944,0.00995,0,-0.00738,0,,15293,0.56,rebuild_timing.rst
rel-18-route,81be1b3 and 3ba2084 (routed and extracted; read while running),5_route,,0.00694,0,-0.0063,0,0,,,rebuild_timing.rst
rel-18-eco2,81be1b3 and 3ba2084 (after the ECO's second pass; read while running),5_4_eco,,0.00815,0,0.00394,,0,,,rebuild_timing.rst
rel-18-final,81be1b3 and 3ba2084 (final stage's report; before sign-off),final,,0.00815,0,0.00401,,0,,,rebuild_timing.rst
rel-20-place,c92fcf8 (make signoff SIGNOFF_RECORD=--record from a clean clone; read while running),3_place,71625,0.00436,0,0.0112,,,14332,0.53,rebuild_timing.rst
rel-20-cts,c92fcf8 (tree repair; read while running),4_cts,,-0.00558,-0.05296,0.01,,,15289,0.56,rebuild_timing.rst
rel-20-gr,c92fcf8 (global route after repair; read while running),5_1_global_route,79944,0.00995,0,-0.00738,0,,15293,0.56,rebuild_timing.rst
rel-20-route,c92fcf8 (routed and extracted; read while running),5_route,,0.00694,0,-0.0063,0,0,,,rebuild_timing.rst
rel-20-eco2,1a06ca6 (after the ECO's second pass; read while running),5_4_eco,,0.00815,0,0.00394,,0,,,rebuild_timing.rst
rel-20-final,1a06ca6 (final stage's report; before sign-off),final,,0.00815,0,0.00401,,0,15336,0.57,rebuild_timing.rst
rel-20-signoff,a3e9a21 (sign-off run of make signoff; SIGNOFF OPEN 27 passed; open goals),signoff,80309,0.00815,0,0.004012,0,0,27794,0.567,rebuild_timing.rst
