run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_speed_flat,0e57dda,synth,-258.1,-439829.4,,,,11208.5,77355,ORFS ABC speed script; flat; LANES 4; SS ideal clocks
synth_map_hier,0e57dda,synth,-184.9,-229085.5,,,,11193.5,79829,ABC map -D 600; kept hierarchy; LANES 4; SS ideal clocks
synth_lanes4,0e57dda,synth,0.0,0.0,,,,11135.6,79397,ABC map -D 600; flat; LANES 4 (chosen); worst slack +21.0 ps
synth_lanes2,0e57dda,synth,0.0,0.0,,,,8015.5,52554,as synth_lanes4 at LANES 2; worst slack +0.4 ps
place_first,7f1d6d0,place,-31.6,-21455.2,,,,12171.3,81000,netlist of 0e57dda; scan_en on a buffer chain 23 deep; area with banks
place_held,df3394f,place,-2.2,-14.2,,,,11979.5,78305,scan_en held by case analysis in the flow; 9162 loads unbuffered; check_floorplan fails
place_free_a,df3394f,place,-29.2,-8031.7,,,,12123.5,78720,scan_en free without a bound; no fanout limit
place_free_b,df3394f,place,-43.4,-5085.4,,,,12072.8,79685,scan_en free without a bound; fanout limit 20
place_bound_c,df3394f,place,-27.3,-5498.9,,,,12110.9,78731,scan_en free with a 909 ps bound; no fanout limit; tree 18 levels
place_bound_d,df3394f,place,-5.1,-44.1,,,,12061.3,79575,scan_en free with a 909 ps bound; fanout limit 20 (kept); tree 9 levels
place_main,be45242,place,-3.6,-24.6,,,,12064.4,79882,flow and RTL of be45242; stall +348.1 ps; broadcast +514.4 ps; utilization 56.6%; SLVT 0.3%; 10 min from synthesis
route_cts_scenes,b3a6d98,cts,-293.4,-70815.1,-217.0,,,,,func and shift as scenes of one session; port delays lost their reference pin; stopped before repair
route_cts,b3a6d98,cts,-12.0,-446.5,4.1,,,11625.1,89676,func alone; placement estimate; 2017 hold buffers; shift setup +715.9 hold +8.9
route_global,b3a6d98,global_route,-8.4,-353.1,9.6,0,,11683.8,90218,M2 held back 45%; shift hold +15.5
route_detail,b3a6d98,detail_route,-10.6,-29.7,3.3,0,0,11683.8,90218,extracted; 95 min and 22.6 GB on 6 threads; 7 endpoints in lane 0 update to VRF
route_eco,a198c03,eco,0.2,0.0,1.7,0,0,11683.8,90218,4 cells LVT to SLVT by swapMaster; no net routed again
route_final,a198c03,final,0.2,0.0,1.7,0,0,11683.8,90218,filled; GDS streamed; stall +119 ps and broadcast +446 ps at SS; shift hold +15.0
signoff_first_layout,a198c03,signoff,0.2,,1.7,0,0,11683.8,90218,layout decks timing groups of signoff on route_final; VDD drop 3.61%; 38 SE slew misses; rest passed
pass2_cts,0aa5149,cts,-4.9,-140.4,12.3,,,11703.8,91083,scan_en free and a false path in repair; hold margin 15 ps; 8660 hold buffers (SI paths now timed); shift hold +16.0
pass2_global,0aa5149,global_route,-2.3,-14.8,14.6,0,,11754.5,91634,no overflow (M2 50.4%); 138 more hold buffers; shift hold +16.1; stopped in detailed route for the 10.8 um mesh
pass3_cts,1e6bc17,cts,-4.9,-140.4,12.3,,,11703.8,91083,10.8 um mesh; same figures as pass2_cts
pass3_global,1e6bc17,global_route,-1.7,-21.0,14.9,0,,11755.8,91651,no overflow; 115 more hold buffers; shift hold +16.1
pass3_detail,1e6bc17,detail_route,3.2,0.0,7.1,0,0,11755.8,91651,extracted; 68 min and 27.7 GB peak on 10 threads; shift hold +15.2
pass3_final,1e6bc17,final,3.2,0.0,7.1,0,0,11755.8,91651,ECO found nothing to fix; filled; GDS and views written
signoff_pass3,b80bf57,signoff,3.2,,7.1,0,0,11755.8,91651,whole signoff run: FAIL; open clocks (4 pins 87-95 ps at TT) and rtl (167 registers); IR 1.19%; power 58.3 mW
eco_clock_slew,3b4c3e3,eco,,,,,,,,4 clock buffers for 10 pins; detailed route stopped with DRT-1231 after 35 min; not kept
synth_nofsm,3b4c3e3,synth,,,,,,,,rtl check on a synthesis with -nofsm: 92 registers unproved against 167; all in the reciprocal
pass4_cts,5d701d2,cts,-4.9,-140.4,12.3,,,11705.0,91098,far registers buffered: 3 BUFx4 for 4 registers at 90-95 ps estimated; 8672 hold buffers
pass4_global,5d701d2,global_route,-2.2,-28.8,14.9,0,,11757.4,91670,no overflow (M2 50.4%); shift hold +16.1
pass4_detail,5d701d2,detail_route,4.9,0.0,9.0,0,0,11757.4,91670,58 min and 27.6 GB peak on 12 threads; ECO found nothing; shift hold +15.4
signoff_pass4,5d701d2,signoff,4.9,,9.0,0,0,11757.4,91670,whole signoff run: 26 passed; clocks passes (57.7 ps); rtl open (167 registers); FAIL only on the stale clocks pending row
p5_synth,1b6d766,synth,,,,,,11189.0,78848,RTL without constant reciprocal registers; -nofsm; rtl 7/7 and equiv 6/6 on the synthesized netlist
p5_place,1b6d766,place,-13.2,-614.7,-14.1,,,10652.1,79626,fixed outline 171.504 x 131.760; utilization 55.7% at floorplan; worst paths lane multiply and VRF x update
p5_cts_base,1b6d766,cts,-7.7,-183.8,12.9,,,11687.0,90721,old tree and stitched chains on the p5 placement; 8595 hold cells
p5_global_base,1b6d766,global_route,-2.1,-37.9,14.6,0,,,,old tree; 536 more hold buffers
cts_dev5,1b6d766,cts,-11.4,-264.3,13.8,,,12052.0,92126,tree built to 40 ps slew; skew 72.4 ps SS (was 115.4); worst register clock slew 47.5 SS; 8972 hold cells
hold_dev5,1b6d766,cts,-9.1,-256.0,12.9,,,12774.0,,old tree with chains reordered after it; 2805 hold cells
p6_cts,f7fec96,cts,-11.5,-353.0,14.0,,,11597.8,85888,new tree and reordered chains; 2716 hold cells; shift setup +650.9
p6_global,f7fec96,global_route,-3.4,-31.8,15.0,0,,,,new tree and reordered chains; 135 more hold buffers; M2 52.2%
release_cts,f7fec96,cts,-11.5,-353.0,14.0,,,11597.8,85888,clean make signoff on 12 threads; same as p6
release_global,f7fec96,global_route,-3.4,-31.8,15.0,0,,,,same as p6; 135 more hold buffers
release_detail,f7fec96,detail_route,12.0,0.0,8.2,0,0,11641.8,86324,51 min detailed route; ECO found nothing; 2851 hold cells; shift setup +647.4 hold +12.8
signoff_release_record,a9dbd75,signoff,12.0,,8.2,0,0,11641.8,86324,signoff run --record on the release build: SIGNOFF PASS 28 checks; rtl closed; clock slew 34.8 ps; skew 66.3 ps; power 61.1 mW
tree_base,e7b1e43,cts,-8.1,-314.2,11.8,,,11610.0,86044,bank gates as ICGx2 (operands as 1.0); 1.0 tree; 3403 tree cells 8.85 mW estimate; skew 89.2 ps SS; bank clock slew 120 ps SS
tree_f10,e7b1e43,cts,-8.3,-218.3,13.9,,,11321.0,84721,as tree_base with leaf fanout 10; 2141 tree cells 7.49 mW; skew 100.6 ps SS
tree_f12,e7b1e43,cts,-8.6,-201.5,13.9,,,11219.8,84132,leaf fanout 12; 1845 tree cells 6.07 mW; skew 70.6 ps SS; worst register clock slew 44.0 ps TT
tree_f12x12,e7b1e43,cts,-7.6,-238.5,14.0,,,11174.0,83979,fanout 12 without BUFx16f; 5.28 mW; skew 89.9 ps SS
tree_p12,e7b1e43,cts,-7.1,-198.7,13.9,,,11222.9,84171,fanout 12 and a BUFx8 behind each ICGx2 bank gate; 6.12 mW; skew 74.8 ps SS; bank clock slew 37 ps SS
tree_p12_global,e7b1e43,global_route,-3.5,-21.5,15.0,0,,11263.0,84586,global route of tree_p12
tree_p12r8,e7b1e43,cts,-7.3,-108.3,10.0,,,11095.9,83946,tree_p12 with BUFx8 root and delay buffers; 5.22 mW; skew 98.4 ps SS
tree_p12r8_global,e7b1e43,global_route,-2.3,-19.2,14.8,0,,11155.8,84568,global route of tree_p12r8
tree_p12x12r4,e7b1e43,cts,-13.1,-205.6,11.2,,,11013.4,84444,fanout 12 without BUFx16f and BUFx4 root; 3.98 mW; skew 138.9 ps SS
v12_global,e7b1e43,global_route,-3.1,-23.9,14.9,0,,,86549,RTL of e7b1e43 with ICGx2 bank gates and the 1.0 tree; stopped in detailed route to free memory for the release build
v13_cts,e7b1e43,cts,-8.5,-201.6,11.7,,,11576.5,86005,bank gates ICGx8DC (35 ps clock slew SS); 1.0 tree; 2785 hold buffers
v13x_cts,e7b1e43,cts,-5.8,-200.8,13.7,,,,84318,v13 placement; fanout 12 without BUFx16f and BUFx8 root; skew 93.9 ps SS; 2685 hold buffers
v13x_global,e7b1e43,global_route,-2.1,-28.8,14.2,0,,,84850,global route of v13x_cts
v13f_cts,41ac47d,cts,-8.3,-151.6,11.6,,,11203.7,84307,release 1.1 flow on the v13 placement; 1826 tree cells 6.15 mW estimate; 2668 hold buffers; u_bank0 20 ps after its port registers
release_1_1_cts,013fdb0,cts,-8.3,-151.6,11.6,,,11203.7,84307,clean make signoff on 12 threads; same as v13f_cts; u_bank0 20 ps after its port registers
release_1_1_global,013fdb0,global_route,-1.9,-10.7,14.8,0,,,84894,343 more hold buffers; M2 51.0%
release_1_1_detail,013fdb0,detail_route,10.8,0.0,2.8,0,0,11255.1,84894,65 min detailed route; ECO found nothing; 3011 hold cells; shift setup +669.7 hold +13.2 (flow's final report)
signoff_release_1_1_record,ff18b3e,signoff,10.8,,2.8,0,0,11255.1,84894,signoff run --record on the release 1.1 build: SIGNOFF PASS 28 checks; power 53.31 mW; clock slew 42.7 ps; skew 68.7 ps; IR 1.02%
rebuild_1_0,a9dbd75,detail_route,12.0,0.0,8.2,0,0,11641.8,86324,clean clone of a9dbd75 on this machine: make final views 111 min; equal to release; bank inputs 18 of the worst 100 hold endpoints at FF
release_1_2_tree,b4cc11e,cts,-7.5,-231.2,13.6,,,11319.2,85384,spares in the base; bank taps at SS and FF; 2574 hold buffers; banks 0.7 to 15.3 ps early against their port registers
release_1_2_global,b4cc11e,global_route,-2.6,,15.0,0,,,84755,180 more hold buffers
release_1_2_detail,b4cc11e,detail_route,8.5,0.0,9.8,0,0,11361.7,85811,59 min detailed route; ECO found nothing; 2754 hold buffers; shift setup +654.7 hold +13.0 (flow's final report)
signoff_release_1_2_record,b8853fe,signoff,8.5,,9.8,0,0,11361.7,85811,signoff run --record on the release 1.2 build: SIGNOFF PASS 28 checks; power 53.37 mW; clock slew 45.3 ps; port skew 43.2 ps; IR 1.02%; bank inputs at least 14.2 ps at FF
eco_1_2_1_first,0edf5c5,eco,,,,,,,,metal-only change on a copy of release 1.2: 20 spares mapped; detailed route stopped (signal 11 twice; out of memory once); no database
eco_1_2_1_eco11,d8b036a,eco,8.5,,9.8,0,0,11361.7,85811,21 spares (18 gates 3 flops); 0 violations; 94 nets changed; base-layer digest equal; 15 min at 3 threads
signoff_eco11_trial,33b26f5,signoff,8.5,,9.8,0,0,11361.7,85811,whole signoff run on eco11 with the release 1.2 base as start: 29 passed; record failed on exceptions 10 against 8 (the change's own SDC)
rebuild_1_2,bf63c7a,detail_route,8.5,0.0,9.8,0,0,11361.7,85811,make base: release 1.2 from 4c3fb00 in 112 min; same detailed-route violation counts; base-layer digest equal
release_1_2_1_eco,e218160,eco,8.5,,9.8,0,0,11361.7,85811,make metal_eco on the rebuilt base: 21 spares; 64 nets routed; 0 violations; 1010 s at 3 threads; DEF equal to eco11
release_1_2_1,e218160,signoff,8.5,,9.8,0,0,11361.7,85811,make signoff on the rebuilt base: 61.5 min; signoff run --record SIGNOFF PASS 29 checks; frozen 0 changes; 94 nets rerouted; own checks 9 of 10 (final_floorplan looked in the wrong folder; passed at f022953)
signoff_release_1_2_1_release,ec9e3c2,signoff,8.5,,9.8,0,0,11361.7,85811,signoff run --release on the release_1_2_1 build from a clean clone: SIGNOFF PASS 30 checks; 22 min
g1_place,9a1c113,place,-11.1,-979.6,-13.7,,,11374.7,88531,1.2 GHz grade first trial: release 1.2 flow at 833 ps with the 1.2.1 function in RTL; SLVT 3.6%; 441 endpoints below 0 and 1239 within 10 ps; worst groups lane right to low/high -11.1 and product to VRF -5.6; stall +178.2 broadcast +381.2; floorplan 55.6% (56.1% with spares)
g1_cts,3ac236a,cts,-17.3,-3653.5,12.2,,,,,g1 after the tree and the 1.2 repair (no setup margin); -79.8 ps before repair; stopped before its database was written (its script was replaced under it)
g2_place,82b96a9,place,4.1,0.0,-13.7,,,11360.2,88434,g1 placement with Vt by slack first (7949 cells to SLVT under 25 ps) and setup repair with 10 ps in hand; SLVT 9.6%; resize +10.0 before legalisation
g2_cts,82b96a9,cts,2.7,0.0,12.2,,,,,port registers to the mean (11 moved); Vt by slack under 20 ps (4357 more cells) and 15 ps setup margin; -69.7 ps before repair; SLVT 14.3%
signoff_1_2_1_head,9a1c113,signoff,8.5,,9.8,0,0,11361.7,85811,release 1.2.1 built by the make of ec9e3c2 from the head (make signoff_1_2_1): ECO DEF equal to the signed-off one (869 s); signoff run signoff/mmse_slot.toml at the head SIGNOFF PASS 30 checks
g2_global,82b96a9,global_route,-3.2,-11.7,15.0,0,,,,g2 at global route after repair (-26.9 before); no overflow; SLVT 19.9% before the repair's own 713 Vt swaps; a Vt pass by script ahead of this repair stopped with EST-0104 and was taken out
release_1_3_cts,3d48170,cts,2.4,0.0,10.5,,,,,release 1.3 build in a clean clone at 12 threads: placement +10.0 before legalisation (7845 cells to SLVT); tree -61.2 before repair; 5 port registers moved; 4985 more cells to SLVT (14.9%)
release_1_3_global,3d48170,global_route,-9.4,-43.0,14.6,0,,,,-40.9 before repair; no overflow
release_1_3_detail,3d48170,detail_route,10.6,0.0,10.2,0,0,12010.6,93994,50 min detailed route; -0.3 ps before the ECO stage; one cell to SLVT; 3430 hold buffers; shift setup +619.6 hold +15.9 (flow's final report)
release_1_3,8bd88f2,signoff,10.6,,10.2,0,0,12010.6,93994,make signoff on the release build: 46.4 min; signoff run --record SIGNOFF PASS 29 checks; frozen 0 changes against the rebuilt 1.2; power 59.96 mW; port skew 21.0 ps; clock slew 44.4 ps; IR 1.12%; SLVT 17.86%; own checks 9 of 9
signoff_release_1_3_release,f648889,signoff,10.6,,10.2,0,0,12010.6,93994,signoff run --release on the release_1_3 build from a clean clone: SIGNOFF PASS 30 checks; 19 min
g3_place,dd7ffd2,place,-41.0,-30297.0,-13.8,,,10734.7,79824,release 1.3 floorplan with global placement not keeping its resizer's buffering (-keep_resize_below_overflow 0): 10130 cells to SLVT under 25 ps and repair leave -36.5 ps before legalisation and -41.0 after; stall +28.1; 626 um2 less area; the buffering is needed for closure
c1_place,794405d,place,13.4,0.0,-14.1,,,10735.9,80846,compact level at 8 threads: core 157.680 x 120.960 um; 62.1% at the floorplan (62.7% with 1062 spares); global placement density 0.69 (raised by the placer to 0.745 and 0.712 in its timing-driven passes); its second pass removed 10862 and put back 3910 buffers (1.3: 11995 at 833 ps; 1.2: 4227 at 909 ps); SLVT 5.3% (4266 cells under 25 ps); placed 63.7%; stall +294.1; broadcast +440.6; worst group lane operand to partial products +13.4 ps
c1_cts,794405d,cts,11.7,0.0,11.0,,,11315.9,85591,tree without the gate branch step: core_clk registers 319.9 to 386.6 ps at the placement estimate after the ungated moves (1.3: 317.7 to 389.3); setup -28.8 ps and hold -61.9 ps before repair (1.3: -61.2 and -52.5); worst path before repair lane operand to partial products with the launch branch 21 ps after the capture branch; 2903 hold buffers; SLVT 8.8%
c1_global_route,794405d,global_route,-4.5,-9.2,15.0,0,,11341.2,85896,no overflow after 10 extra iterations (1.3: 12); usage M2 54.5% M3 39.6% M4 26.4% total 24.3%; estimated congestion (RUDY) highest in the four lane regions and the reduction tree at the centre, bins up to 105%, tiles of 16 x 12.5 um at 41 to 68% (doc/images/congestion_compact.png); no density change asked for
c1b_cts,794405d,cts,,,,,,,,c1's placement with a clock gate step to the median (12 ps, 60 um, 4 threads): registers 319.9 to 412.9 ps before the step; 86 gates moved; 332.4 to 388.4 ps after the ungated moves (56.0 ps against c1's 66.7); setup -29.3 ps and hold -49.3 ps before repair; the step also moved gates that sit below another gate, off their upper gate's clock, and a buffer-removal pass left the repair to crash (segmentation fault); step rewritten
c1c_cts,794405d,cts,,,,,,,,c1's placement with the gate step aimed at the upper quartile (late gates within 30 um only): 104 gates moved; registers 336.8 to 408.8 ps after the ungated moves (72.0 ps), worse than c1b since the ungated step could not follow the raised median; dropped
c1d_cts,45ed57b,cts,11.9,0.0,12.8,,,,,c1's placement with the gate step to the median as committed (6 threads): 58 gates moved, none below another gate and none the only load of its net; registers 332.4 to 388.4 ps after the ungated moves (56.0 ps against c1's 66.7); setup -28.8 ps and hold -47.3 ps before repair (c1: -28.8 and -61.9); after repair setup +11.9 ps, hold +12.8 ps; 2926 hold buffers (c1: 2903); SLVT 8.7%
rebuild_1_3,f648889,final,10.6,0.0,10.2,0,,12010.6,93994,release 1.3 built by the make of its commit f648889 (make release_1_3 at 45ed57b) at 12 threads on the rebuilt base in a folder of its own: 105 min beside other runs; final netlist and DEF equal byte for byte to those of run release_1_3; shift +619.6 hold +15.9
signoff_1_3_head,45ed57b,signoff,10.6,,10.2,0,0,12010.6,93994,make signoff_1_3 on the build of run rebuild_1_3: signoff run signoff/mmse_slot_1g2.toml at the head with the head's constraints at 833 ps: SIGNOFF PASS 30 checks with lock and record; frozen 0 changes against the rebuilt 1.2; power 59.96 mW; then the 8 own checks of f648889 passed (9 of 9 in all); 50 min beside other runs
signoff_1_2_1_head14,0b0eb00,signoff,8.5,,9.8,0,0,11361.7,85811,make signoff_1_2_1 from a clean clone of 0b0eb00 on the base and change builds of the release clone (nothing rebuilt): signoff run signoff/mmse_slot.toml SIGNOFF PASS 30 checks with lock and record; power 53.376 mW; base_digest_fault and the 8 own checks of ec9e3c2 passed (10 of 10); 41 min beside other runs
release_1_4_place,45ed57b,place,3.8,0.0,,,,,80846,release build of the compact at 12 threads from an empty build folder: global placement as in c1 (density 0.69 raised to 0.745 and 0.712; 3910 buffers kept); 4266 cells to SLVT under 25 ps (5.3%)
release_1_4_cts,45ed57b,cts,11.9,0.0,12.8,,,,,as c1d: 58 gates moved; registers 332.4 to 388.4 ps at the placement estimate; -28.8 ps setup and -47.3 ps hold before repair; 2896 more cells to SLVT; 2926 hold buffers
release_1_4_global_route,45ed57b,global_route,-1.5,-3.2,15.0,0,,,,no overflow; repair added 120 buffers and 185 hold buffers
release_1_4_detail,45ed57b,detail_route,17.7,0.0,11.0,0,0,11342.8,85912,68 min detailed route, 0 violations after the sixth pass; the ECO stage found nothing to fix; shift setup +629.5 hold +15.2 (flow's final report)
release_1_4,45ed57b,signoff,17.7,,11.0,0,0,11342.8,85912,make signoff on the release build: signoff run --record SIGNOFF PASS 29 checks; frozen 0 changes to ports and pin order against the rebuilt 1.2; power 53.39 mW; IR 1.16%; clock skew 54.1 ps; port skew 17.0 ps; clock slew 46.7 ps; SLVT 8.61%; gating 98.93%; utilization 62.1% / 66.7%; own checks 8 of 8 (9 of 9 with the sign-off run); make signoff 149 min
signoff_release_1_4_release,3a46451,signoff,17.7,,11.0,0,0,11342.8,85912,signoff run signoff/mmse_slot_compact.toml --release on the release_1_4 build from a clean clone of 3a46451: SIGNOFF PASS 30 checks with the record; 18.5 min beside other runs
rebuild_1_2_s15,b01eb97,detail_route,8.5,0.0,9.8,0,0,11361.7,85811,make base on a new machine with an empty build folder: release 1.2 from 4c3fb00 at 12 threads in 102 min beside other runs; base-layer digest equal to the record
func_d4f2949,d4f2949,signoff,,,,,,,,signoff run signoff/mmse_slot_compact.toml --only lock,design,bench,coverage,mutants on the repaired RTL with the backlog and reset_order tests: PASS; 12 runs in 24.9 s; coverage 890 of 890 lines and 376 of 376 branches; mutants 29 of 30 and 20 of 20 (survivor 5 as since 1.0); both new tests fail on 14175d4's RTL
signoff_1_3_config_b01eb97,b01eb97,signoff,,,,,,,,signoff run signoff/mmse_slot_1g2.toml -D design=build/mmse_slot_1_3/design_1g2.json --only lock,design,bench: PASS 3 of 3 on f648889's RTL and bench (16 of 16 bench items); release 1.3 not rebuilt at this head
release_1_5_place,d4f2949,place,8.9,0.0,,,,10785.0,81245,compact at 12 threads from an empty build folder on the repaired RTL: density 0.69 raised to 0.745 and 0.713; 4065 buffers removed by the second pass; 4516 cells to SLVT under 25 ps (5.6%); utilization 63.9% placed
release_1_5_cts_hold18,d4f2949,cts,6.2,0.0,10.5,,,,,tree stage with setup margin 10 and hold margin 18 (working tree): -54.0 ps setup and -48.3 ps hold before repair; 5484 hold endpoints; 6621 hold buffers (+3.8% area); stopped before global route and run again at hold margin 15
release_1_5_cts,a1665db,cts,6.2,0.0,8.9,,,11364.0,85883,setup margin 10 and hold margin 15: 45 gates moved to the median; -54.0 ps setup and -48.3 ps hold before repair (22 setup endpoints after the Vt swap); 2716 more cells to SLVT (8.7%); 2794 hold buffers
release_1_5_global_route,a1665db,global_route,0.0,0.0,15.0,0,,,,-30.8 ps setup before repair; no overflow (M2 54.6%); repair added 102 buffers and 230 hold buffers
ci_a1665db,a1665db,check,,,,,,,,.ci/run from a clean clone with an empty HOME: make check 9 of 9 in 1174 s beside a detailed route
release_1_5_detail,a1665db,detail_route,13.0,0.0,11.1,0,0,11392.3,86218,56 min detailed route at 12 threads, 0 violations after the seventh pass; the ECO stage found nothing to fix; shift setup +425.3 hold +15.7 (flow's final report)
release_1_5_signoff_first,a1665db,signoff,13.0,,11.1,0,0,11392.3,86218,make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record on the release build: signoff run FAIL on crossings alone (28 passed): the request register named u_count_clear.request_reg where sign-off names it u_count_clear.request; own checks 8 of 8; 38 min
release_1_5,9fea721,signoff,13.0,,11.1,0,0,11392.3,86218,make check-signoff_run SIGNOFF_FLAGS=--record on the same build with the name corrected: SIGNOFF PASS 29 checks; frozen 0 changes to ports and pin order against the rebuilt 1.2; power 53.258 mW; IR 1.16%; clock skew 58.7 ps; port skew 33.2 ps; clock slew 46.4 ps; SLVT 8.61%; gating 98.84%; utilization 62.3% / 67.0%; 3024 hold buffers; 1842 clock tree cells
signoff_release_1_5_release,4f5cca0,signoff,13.0,,11.1,0,0,11392.3,86218,signoff run signoff/mmse_slot_compact.toml --release on the release_1_5 build from a clean clone of 4f5cca0 with an empty HOME: SIGNOFF PASS 30 checks with the lock and the record; 18 min
slack_correlation_1_5,63f6ea4,signoff,13.0,,11.1,,,,,scripts/correlate_slack.py on the release_1_5 build and its record run: final slack equal to sign-off's at all 80 endpoints; after the tree the placement estimate at most +17.1 ps optimistic in setup (mean +3.4 func) and +9.7 ps in hold
ci_63f6ea4,63f6ea4,check,,,,,,,,.ci/run from a clean clone with an empty HOME: make check 9 of 9 in 1009 s
signoff_1_2_1_head15,c1e5ed1,signoff,8.5,,9.8,0,0,11361.7,85811,make signoff_1_2_1 on this machine: the change made by ec9e3c2's make on the rebuilt base (eco_spares 927 s); signoff run signoff/mmse_slot.toml SIGNOFF PASS 30 checks with lock and record; power 53.376 mW; base_digest_fault and the 8 own checks of ec9e3c2 passed (10 of 10); 53 min
