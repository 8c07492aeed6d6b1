run,commit,stage,clock,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2
synthesis_size,c19798e,synthesis CORDIC_STAGES=10,clk_core,0.30,0,,,,45649,630571
synthesis_size,c19798e,synthesis CORDIC_STAGES=11,clk_core,0.33,0,,,,46490,643635
synthesis_size,c19798e,synthesis CORDIC_STAGES=12,clk_core,0.26,0,,,,47199,652650
synthesis_size,c19798e,synthesis CORDIC_STAGES=13,clk_core,0.25,0,,,,48040,666201
synthesis_size,c19798e,synthesis CORDIC_STAGES=14,clk_core,,,,,,49083,
placement,e0f85d4,detailed placement (ideal clocks),clk_core,1.49,0,,0.0998 (placer density overflow),,45649 + placement buffers,700926
macro_read_capacitance,38b7456,placement repair (kit's SRAM Liberty; 320 read pins over their limit),clk_core,,,,,,,
macro_read_capacitance,38b7456,detailed placement (corrected SRAM Liberty),clk_core,1.12,0,,,,,
routed_layout,38b7456,global route,clk_core,0.97,0,,0,,,
routed_layout,38b7456,sign-off (extracted),clk_core,0.93,0,0.042,0,0,52871,771614
routed_layout,3cd58f1,clock trees and repair,clk_core,,0,0.100,,,,
routed_layout,3cd58f1,global route,clk_core,1.54,0,,0,,,
routed_layout,3cd58f1,detailed route and fill,clk_core,,,,0,0,,772613
routed_layout,3cd58f1,sign-off (extracted),clk_core,1.54,0,0.045,0,0,53022,772613
signoff,3edd8dc,sign-off (extracted; RTL frozen at 3cd58f1),clk_core,1.607,0,0.032,0,0,52870,773279
clock_tree,837622a,clock trees and repair (stock tree),clk_core,1.620,0,0.095,,,,
clock_tree,837622a,clock trees and repair (trunk; not kept),clk_core,1.480,0,0.100,,,,
clock_tree,837622a,global route (stock tree),clk_core,1.482,0,0.101,0,,,
clock_tree,837622a,global route (trunk; not kept),clk_core,1.485,0,0.100,0,,,
chip_signoff,9aa66b7,sign-off (extracted; decap 1 nF; chip feed points),clk_core,1.610,0,0.041,0,0,52870,773219
release,01fcd9d,make signoff from a clean checkout (layout of 9aa66b7 rebuilt),clk_core,1.610,0,0.041,0,0,52870,773219
eco_try,8147d99,ECO layout 1: loads on the APB port nets (working copy; not kept),clk_core,1.610,0,-0.596,0,0,52915,
eco_try,8147d99,ECO layout 2: loads behind the input buffers (working copy; not kept),clk_core,1.610,0,-0.408,0,0,52915,
eco_try,8147d99,ECO layout 3: two delays on the transfer decode (working copy; not kept),clk_core,1.610,0,-0.256,0,0,52918,
eco_try,8147d99,ECO layout 4: one delay on CORE_RESET (working copy; not kept),clk_core,1.610,0,-0.004,0,0,52920,
eco,e1011c2,functional ECO on release 1.0's routed database (sign-off --release),clk_core,1.610,0,0.041,0,0,52923,773785
release_1_1,72f785d,make signoff from a clean checkout (both releases rebuilt),clk_core,1.610,0,0.041,0,0,52923,773785
clock_distribution,working copy,tree 4 (leaf groups of six under inv_8) on release 1.2's netlist: sign-off refused the fanout of one trunk net and the power goals,clk_core,1.612,0,0.042,0,0,54030,795349
release_1_2,11836b5,tree 5 released: sign-off --release (faults: stale placed DEF; record: setup moved),clk_core,1.905,0,0.024,0,0,52863,773798
release_1_2,11836b5,sign-off --record (SIGNOFF PASS),clk_core,1.905,0,0.024,0,0,52863,773798
release_1_2,2e9c82a,sign-off --release on the working copy (SIGNOFF PASS 32),clk_core,1.905,0,0.024,0,0,52863,773798
release_1_2,2e9c82a,make signoff from a clean checkout (byte-identical DEF and views),clk_core,1.905,0,0.024,0,0,52863,773798
extra_drc,11836b5,kit's extra DRC rules on release 1.2's GDS (862 rules; --only drc),clk_core,,,,,0,52863,
pin_plan,working copy,first plan with pclk in the middle of the APB ports: routed; pclk mean insertion 0.796 ns against 0.78,pclk,,,,,,,
clock_distribution,working copy,first plan: tree 5 from the new clk_core pin: routed; skew 0.201 / 0.158 ns,clk_core,,,,,,,
clock_distribution,working copy,first plan: tree 6 from the hub with inv_2 branches: routed; mean 1.611 ns over 1.6,clk_core,,,,,,,
clock_distribution,working copy,first plan: tree 6 from the hub with inv_8 branches: routed; skew 0.221 / 0.135 ns,clk_core,,,,,,,
clock_distribution,working copy,first plan: tree 6 from the hub with inv_4 branches: routed; skew 0.189 / 0.109 ns,clk_core,,,,,,,
pin_plan,5c6a15d,first plan with the scan ports on the south edge: sign-off --record stopped after slack failed (hold scan_in[0]),clk_core,,,-0.040,,,,
pin_plan,bc0ea76,released plan: sign-off --only slack,clk_core,1.663,0,0.046,,,,
clock_distribution,bc0ea76 with tree 5,released plan: tree 5 in a scratch layout: routed; skew 0.199 / 0.160 ns,clk_core,,,,,,,
release_1_3,bc0ea76,tree 6 released: sign-off --record (SIGNOFF PASS 31),clk_core,1.663,0,0.046,0,0,53662,778557
release_1_3,11fed85,sign-off --release on the working copy (SIGNOFF PASS 32),clk_core,1.663,0,0.046,0,0,53662,778557
release_1_3,83b37ac,make signoff from a clean checkout (byte-identical DEF and views),clk_core,1.663,0,0.046,0,0,53662,778557
extra_drc,bc0ea76,kit's extra DRC rules on release 1.3's GDS (862 rules; --only drc),clk_core,,,,,0,53662,
release_1_4,76165c8,make signoff of the working copy (sign-off FAIL on the new fault dropped_reset_est_valid; every project check and simulation passed),clk_core,1.663,0,0.046,0,0,53662,778557
release_1_4,3e055c8,sign-off --release on the working copy (SIGNOFF PASS 32),clk_core,1.663,0,0.046,0,0,53662,778557
release_1_4,8b91ebc,make signoff from a clean checkout (byte-identical DEF and views; every simulation and proof passed),clk_core,1.663,0,0.046,0,0,53662,778557
clock_tree_1_5,uncommitted,tree 7 run 1 routed scratch (clk_core skew 0.143 / 0.072 ns; no sign-off run),clk_core,,,,1,,,
clock_tree_1_5,uncommitted,tree 7 run 2 routed scratch (skew 0.125 / 0.070 ns; no sign-off run),clk_core,,,,1,,,
clock_tree_1_5,cf9852d,tree 7 run 3 signoff --record (FAIL on the power goals 66.78 / 8.93 mW; skew 0.128 / 0.059 ns),clk_core,1.835,0,0.023,1,0,52956,777958
clock_tree_1_5,uncommitted,tree 7 run 4 routed scratch (skew 0.171 / 0.079 ns; no sign-off run),clk_core,,,,2,,,
clock_tree_1_5,uncommitted,tree 7 run 5 routed scratch (skew 0.154 / 0.070 ns; no sign-off run),clk_core,,,,8,,,
clock_tree_1_5,96f22a1,tree 7 run 6 released; signoff --record (SIGNOFF PASS 31; skew 0.138 / 0.066 ns),clk_core,1.569,0,0.021,8,0,53895,781023
release_1_5,12ed578,sign-off --release on the working copy (SIGNOFF PASS 32; nothing pending),clk_core,1.569,0,0.021,8,0,53895,781023
release_1_5,5b157ac,make signoff from a clean checkout (byte-identical DEF and views; every simulation and proof passed),clk_core,1.569,0,0.021,8,0,53895,781023
extra_drc,12ed578,kit's extra DRC rules on release 1.5's GDS (862 rules; --only drc),clk_core,,,,,0,53895,
power_1_6,uncommitted,run 5: bank gates driving their banks; --only power slack clocks electrical (slew and fanout fail),clk_core,1.538,0,-0.001,,,,
power_1_6,uncommitted,run 6: a buffer behind each bank gate (64.31 mW),clk_core,1.674,0,0.012,,,,
power_1_6,uncommitted,run 11: status snapshot gated (63.64 mW; hold fails),clk_core,0.796,0,-0.016,,,,
power_1_6,uncommitted,run 16: latest taps sized at effort 3 (63.65 mW),clk_core,0.753,0,0.031,,,,
power_1_6,uncommitted,run 18: power recovery margin 0.1 ns (63.71 mW; every check but the power goal),clk_core,0.689,0,0.075,,0,51312,762846
release_1_6,5717f8b,signoff --record on the working copy (SIGNOFF OPEN 30; power goal 63.71 mW listed),clk_core,0.689,0,0.075,,0,51312,762846
release_1_6,3c6bcb5,make signoff from a clean checkout (byte-identical DEF and views; every simulation and proof passed; SIGNOFF OPEN),clk_core,0.689,0,0.075,,0,51312,762846
release_1_5,3c564dd,make signoff from a clean checkout again (SIGNOFF PASS 31),clk_core,1.569,0,0.021,,0,53895,781023
release_1_5,12ed578,sign-off --release again in a working tree (SIGNOFF PASS 32),clk_core,1.569,0,0.021,,0,53895,781023
extra_drc,5717f8b,kit's extra DRC rules on release 1.6's GDS (862 rules; --only drc),clk_core,,,,,0,51312,
drop_in_trial,afb5b57,first trial route of the working copy before this commit with release 1.6's abstract (TopMetal1 open; 15.6 mm of chip wire on TopMetal1 over the block),clk_core,,,,0,0,,
drop_in_trial,593c66e,trial route with the covered abstract and the monitor's VSS pin moved (no overflow; layer check passes),clk_core,3.969,0,0.126,0,0,,
release_1_7,cbff23a,make signoff from a clean checkout (SIGNOFF OPEN 31; power goal listed; every simulation and proof passed),clk_core,0.689,0,0.075,,0,51312,762846
release_1_8,37019d7,make final from the RTL of ce2eb5b and sign-off's recording run on the working tree (29 passed; power goal open; rebuilt without feed points in that direct run),clk_core,0.519,0,0.045,1,0,51417,765931
release_1_8,1032f82,make signoff from a clean checkout (SIGNOFF OPEN 31; power goal listed; every simulation and proof passed; layout byte-identical),clk_core,0.519,0,0.045,1,0,51417,765931
drop_in_trial,37019d7,trial on release 1.8's views (route no overflow and 0 router DRC; DRC main rules 0 markers; LVS match; models within 6 ps of flat),clk_core,3.827,0,0.117,0,0,,
release_1_9,069df35,make final from the RTL of 5e56ab4 and sign-off's recording run on the working tree (30 passed; power goal open),clk_core,0.621,0,0.052,2,0,51391,766237
drop_in_trial,069df35,trial on release 1.9's views (route no overflow and 0 router DRC; DRC main rules 0 markers; LVS match; models within 2 ps of flat),clk_core,3.458,0,0.127,0,0,,
release_1_9,405b926,make signoff from a clean checkout (SIGNOFF OPEN 30; power goal listed; every simulation and proof passed; layout byte-identical),clk_core,0.621,0,0.052,2,0,51391,766237
exponent_bounds,ee3e2c1,make signoff from a clean checkout with the bound cells in dr_recursion (SIGNOFF OPEN 30; power goal listed; every simulation and proof passed; views as committed),clk_core,0.621,0,0.052,2,0,51391,766237
