run,level,stage,rotation_multipliers,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,slvt_pct,record
001,urc_part,placement,2,93621,47.5,-204.3,-171843,,,,13458,7.9,001_part_placement.rst
002,urc_part,global placement (stopped),2,,,,,,,,,,001_part_placement.rst
003,urc_part,placement,2,88408,46.5,-2.7,-16.3,,,,13064,1.8,001_part_placement.rst
004,urc_top,power grid (failed),2,,,,,,,,,,004_top_grid_edge_rails.rst
005,urc_top,placement,2,33478,83.3,-447.2,-22432,,,,5411,,005_top_placement.rst
006,urc_top,placement,2,30268,84.1,-577.7,-40469,,,,5344,,005_top_placement.rst
007,urc_top,placement,2,30981,,-494.6,-62587,,,,5482,,005_top_placement.rst
008,urc_top,global placement (stopped),2,,,,,,,,,,005_top_placement.rst
009,urc_top,placement,2,33506,,-736.5,-39074,,,,5970,,005_top_placement.rst
010,urc_top,placement,2,33400,84.3,-574.5,-39689,,,,5965,4.2,005_top_placement.rst
011,urc_top,placement,2,33262,84.3,-773.5,-63202,,,,5919,0.0,005_top_placement.rst
012,urc_part,global placement (stopped),2,,,,,,,,,,002_part_macro_pairs.rst
013,urc_part,placement,2,87783,46.5,-3.7,-23.8,,,,13005,1.3,002_part_macro_pairs.rst
014,urc_part,placement,1,72876,46.2,-1.3,-4.6,,,,10890,0.9,003_part_one_multiplier.rst
015,urc_part,placement,1,72889,46.2,17.7,0.0,,,,10894,1.8,003_part_one_multiplier.rst
016,urc_top,placement,2,33735,84.3,-516.4,-24197,,,,6018,0.0,016_top_feed_stages.rst
017,urc_top,placement,1,27229,83.9,-877.3,-134766,,,,4886,0.0,016_top_feed_stages.rst
018,urc_top,placement,1,27229,83.9,-877.3,-134766,,,,4886,0.0,016_top_feed_stages.rst
019,urc_top,detailed placement (failed),1,,,,,,,,,,016_top_feed_stages.rst
020,urc_top,placement,1,27786,83.9,-495.0,-68603,,,,5009,0.0,016_top_feed_stages.rst
021,urc_top,detailed placement (failed),1,,,,,,,,,,016_top_feed_stages.rst
022,urc_top,placement,1,21097,83.5,-523.7,-46925,,,,3420,0.0,016_top_feed_stages.rst
023,urc_top,detailed placement (failed),1,,,,,,,,,,023_top_pipelining.rst
024,urc_top,detailed placement (failed),1,,,,,,,,,,023_top_pipelining.rst
025,urc_top,placement,1,29006,,-903.0,-141242,,,,,,023_top_pipelining.rst
026,urc_top,detailed placement (failed),1,,,,,,,,,,023_top_pipelining.rst
027,urc_top,placement,1,18967,,-186.8,-5419,,,,,,023_top_pipelining.rst
028,urc_top,detailed placement (failed),1,,,,,,,,,,023_top_pipelining.rst
029,urc_part,clock tree and hold repair,1,89421,,8.2,0,-8.2,,,,,029_part_clock_tree.rst
030,urc_part,clock tree and hold repair,1,85731,,-47.1,-1192,-6.0,,,,,029_part_clock_tree.rst
031,urc_part,clock tree and hold repair,1,80463,,0.0,0,-7.3,,,,,029_part_clock_tree.rst
032,urc_part,clock tree and hold repair,1,,,0.0,0,-32.3,,,,,029_part_clock_tree.rst
033,urc_part,clock tree and hold repair,1,78389,,-1.1,-1,-1.6,,,,,029_part_clock_tree.rst
034,urc_part,placement,1,73268,46.5,15.0,0,,,,,1.9,034_part_route.rst
035,urc_part,clock tree and hold repair,1,,,3.0,0,0.4,,,,,034_part_route.rst
036,urc_part,global route,1,,,-7.8,-25,0.3,0,,,,034_part_route.rst
036,urc_part,detailed route (stopped after one iteration),1,,,,,,,23685,,,034_part_route.rst
037,urc_part,placement,1,72924,46.4,16.5,0,,,,10971,1.7,034_part_route.rst
038,urc_part,clock tree and hold repair,1,78377,,0.0,0,-30.3,,,,,034_part_route.rst
039,urc_part,global route,1,78500,,-12.4,-38,7.7,0,,,,034_part_route.rst
040,urc_top,placement,1,18967,83.3,-186.8,-5419,,,,3022,0.0,040_top_placed_timing.rst
041,urc_top,placement,1,20673,83.5,7.8,0,,,,3523,0.5,040_top_placed_timing.rst
042,urc_top,placement,1,21469,83.4,19.6,0,,,,3486,0.1,040_top_placed_timing.rst
043,urc_top,placement check (failed),1,,,,,,,,,,040_top_placed_timing.rst
044,urc_top,placement,1,21469,83.4,6.7,0,,,,3486,0.3,040_top_placed_timing.rst
045,urc_top,placement,1,21900,83.6,-509.1,-5040,,,,4014,2.0,045_top_scan.rst
046,urc_top,placement,1,20552,83.6,-117.2,-867,,,,4009,1.9,045_top_scan.rst
047,urc_top,placement,1,21357,83.5,-10.3,-19,,,,3775,0.2,045_top_scan.rst
048,urc_top,placement,1,21343,83.5,23.9,0,,,,3753,0.3,045_top_scan.rst
049,urc_top,placement,1,21381,83.5,23.9,0,,,,3770,0.3,045_top_scan.rst
060,urc_part,routed and signed off (SIGNOFF FAIL),1,78492,48.6,4.7,0,1.0,0,0,11708,3.1,060_part_signoff.rst
062,urc_part,detailed route (database lost before sign-off),1,,,-12.5,,1.3,0,0,,,063_part_route_repair.rst
063,urc_part,routed and signed off (SIGNOFF OPEN),1,79624,48.7,5.1,0,1.3,0,0,11778,5.2,063_part_route_repair.rst
070,urc_top,placement (stand-in partition views),1,21424,83.5,22.5,0,,,,3804,,070_top_back_end_trial.rst
070,urc_top,clock tree and hold repair (stand-in partition views),1,,,-197.8,-21890,-169.8,,,,,070_top_back_end_trial.rst
071,urc_top,clock tree and hold repair (stand-in partition views),1,,,-185.0,-13484,-26.7,,,,,070_top_back_end_trial.rst
072,urc_top,clock tree and hold repair (stand-in partition views),1,,,-358.1,-27044,-46.7,,,,,070_top_back_end_trial.rst
073,urc_top,clock tree and hold repair (stand-in partition views),1,,,-91.6,-3781,-3.3,,,,,070_top_back_end_trial.rst
073,urc_top,global route trial (stand-in partition views),1,,,,,,4900,,,,070_top_back_end_trial.rst
077,urc_top,placement (stand-in partition views),1,21454,83.5,21.4,0,,,,3805,0.1,077_top_tree_and_corner.rst
077,urc_top,clock tree and hold repair (stand-in partition views),1,,,-145.4,-7267,-5.8,,,,,077_top_tree_and_corner.rst
077,urc_top,global route trial (stand-in partition views),1,,,,,,391,,,,077_top_tree_and_corner.rst
078,urc_top,placement (stand-in partition views),1,21519,83.5,-12.7,-29,,,,3794,0.1,077_top_tree_and_corner.rst
078,urc_top,clock tree and hold repair (stand-in partition views),1,,,-86.0,-96,3.3,,,,,077_top_tree_and_corner.rst
079,urc_top,global route trial (stand-in partition views),1,,,,,,351,,,,077_top_tree_and_corner.rst
080,urc_top,placement,1,21472,83.5,25.3,0,,,,3790,0.1,080_top_routed.rst
080,urc_top,clock tree and hold repair,1,,,-53.0,-439,3.6,,,,,080_top_routed.rst
080,urc_top,global route (overflow allowed),1,,,-18.0,-24,-5.4,347,,,,080_top_routed.rst
064,urc_part,clock leaves split after routing (stopped on DRT-1231),1,,,,,,,,,,064_part_clock_split.rst
081,urc_top,placement (functional constraints alone),1,21472,83.5,-186.6,-187,,,,3790,0.1,081_top_signoff.rst
081,urc_top,clock tree and hold repair,1,,,-53.0,-439,3.6,,,,,081_top_signoff.rst
081,urc_top,global route (overflow allowed),1,,,-18.0,-24,-5.4,347,,,,081_top_signoff.rst
081,urc_top,sign-off (extracted; func setup at SS; hold at SS),1,26113,62.6,-117.7,-1027,-551.3,,0,4428,,081_top_signoff.rst
082,urc_top,placement (functional constraints alone),1,21472,,25.3,0,,,,,,082_top_rebuild.rst
082,urc_top,clock tree and hold repair,1,,,-53.0,-439,3.6,,,,,082_top_rebuild.rst
082,urc_top,global route (two repair rounds),1,26912,,-11.8,-12,8.8,0,,,,082_top_rebuild.rst
082,urc_top,detailed route,1,26912,,,,,,3,,,082_top_rebuild.rst
082,urc_top,sign-off (extracted; func setup at SS; hold at FF),1,26912,,-135.6,-730,-14.6,,3,4524,,082_top_rebuild.rst
083,urc_part,placement,1,74279,,15.1,0,,,,,,083_part_rebuild.rst
083,urc_part,global route,1,,,-11.9,-49,9.7,0,,,,083_part_rebuild.rst
083,urc_part,detailed route and route repair,1,,,6.4,0,5.1,,0,,,083_part_rebuild.rst
083,urc_part,sign-off (extracted; setup at SS; hold at FF),1,79567,,6.2,0,5.1,,0,11790,4.8,083_part_rebuild.rst
084,urc_top,placement (functional constraints alone),1,21661,62,-21.7,-34,,,,3828,0.5,084_top_rebuild.rst
084,urc_top,clock tree and hold repair,1,,,14.7,0,0.9,,,,,084_top_rebuild.rst
084,urc_top,global route (two repair rounds),1,,,20.8,0,10.3,0,,,,084_top_rebuild.rst
084,urc_top,detailed route and route repair,1,,,15.8,0,-5.5,,3,,,084_top_rebuild.rst
084,urc_top,sign-off (extracted; func setup at SS; worst hold),1,,,15.8,0,-4.3,,3,4587,,084_top_rebuild.rst
085,urc_part,make signoff: sign-off on run 083's layout (extracted; setup at SS; hold at FF),1,79567,,6.2,0,5.1,,0,11790,4.8,085_make_signoff.rst
085,urc_top,make signoff: sign-off on run 084's layout (extracted; func setup at SS; worst hold),1,,,15.8,0,-4.3,,3,4587,,085_make_signoff.rst
086,urc_part,sign-off (extracted; setup at SS; hold at FF; SIGNOFF PASS),1,79632,48.8,5.3,0,4.5,0,0,11790,4.8,086_part_rebuild.rst
087,urc_top,route repair (extracted; flow's own timing; stopped in the hold ECO stage),1,,,43.2,0,-1.3,3014,1,,,087_top_rebuild.rst
088,urc_top,sign-off on run 087's route repair (extracted; func setup at SS; worst hold at FF),1,27997,,43.2,0,-1.3,,1,,2.0,088_top_route_eco.rst
089,urc_top,sign-off of the top rebuilt from its tree (extracted; func setup at SS; worst hold at FF; SIGNOFF OPEN on electrical),1,,,20.3,0,2.1,,0,,,089_top_tree_rebuild.rst
091,urc_part_eco_a,sign-off of revision A (extracted; func setup at SS; worst hold at FF; SIGNOFF PASS),1,79720,48.8,5.5,0,4.5,,0,,,091_part_eco_a.rst
090,urc_top,sign-off of the top rebuilt from its global route with the slew plan stage (extracted; func setup at SS; worst hold at FF; routing FAIL on one corner spacing),1,28856,,33.4,0,2.3,,1,,1.6,090_top_slew_plan.rst
092,urc_top,route ECO with the M7 spacing rule on 33 nets near the slew limit (flow's own timing on extracted wires; 2 slew pins),1,,,33.4,0,2.2,,0,,,093_top_slew_eco.rst
093,urc_top,route ECO with a double-width M7 rule on the nets over the slew limit (flow's own timing on extracted wires; 2 slew pins; sign-off lost),1,,,33.4,0,2.2,,0,,,093_top_slew_eco.rst
095,urc_part,rebuild on an empty build folder and sign-off (extracted; setup at SS; hold at FF; SIGNOFF PASS),1,79632,48.8,5.3,0,4.5,0,0,11790,4.8,095_part_rebuild.rst
096,urc_part_eco_b,sign-off of revision B rebuilt on run 095 (extracted; func setup at SS; hold at FF; SIGNOFF FAIL on slack electrical routing lvs drc parasitics clocks),1,,,-151.4,-2830,5.5,,1,11809,,096_part_eco_rebuild.rst
097,urc_top,rebuild on an empty build folder through the route ECO's placement (not finished; figures equal to run 090 up to the route repair),1,,,,,,,0,,,097_top_rebuild.rst
098,urc_part_eco_a,sign-off of revision A on the reworked eco (eco database equal to run 096's; extracted; func setup at SS; hold at FF; SIGNOFF PASS),1,79720,,5.3,0,4.5,,0,11800,,098_part_eco_rework.rst
098,urc_part_eco_b,sign-off of revision B on the reworked eco and patch (extracted; func setup at SS; hold at FF; SIGNOFF PASS),1,79788,,5.1,0,4.4,,0,11810,,098_part_eco_rework.rst
099,urc_top,route ECO with buffer moves on run 097's route repair and sign-off (extracted; func setup at SS; hold at FF; SIGNOFF PASS; flat hold -5.5 ps at FF),1,28939,,33.4,0,2.3,,0,5369,1.5,099_top_signoff.rst
100,urc_part,rebuild from synthesis on the RTL of aa346be and sign-off (extracted; func setup at SS; shift hold at FF; SIGNOFF FAIL on slack clocks electrical goals),1,,,4.9,0,-7.6,,0,11881,,100_part_rtl_mends.rst
101,urc_part,rebuild from the floorplan on the frozen outline with the route ECO stage (extracted; sign-off run not ended at landing: slack passes; electrical fails on one net at 324.6 ps SS and 339.8 ps FF; clocks fail on one leaf at 60.449 ps TT),1,,46.0,,,,,0,,,101_part_frozen_outline.rst
102,urc_part,route ECO with net and leaf splits on run 101's route repair and sign-off (extracted; func setup at SS; hold at FF; SIGNOFF PASS),1,80505,46.0,5.6,0,6.4,,0,11887,5.2,102_part_route_eco_split.rst
103,urc_part_eco_a,revision A derived again on run 102's partition and sign-off (extracted; func setup at SS; hold at FF; SIGNOFF PASS),1,,,5.5,0,6.5,,0,11897,,103_part_eco_on_102.rst
103,urc_part_eco_b,revision B derived again on run 102's partition and sign-off (extracted; func setup at SS; hold at FF; SIGNOFF FAIL on electrical: one new net at 331 ps SS),1,,,5.7,0,6.4,,0,11913,,103_part_eco_on_102.rst
104,urc_top,rebuild on the mended RTL and run 102's partition views and sign-off (extracted; func setup at SS; hold at FF; SIGNOFF FAIL on slack crossings routing electrical; flat hold -3.6 ps at FF inside the top),1,28639,,21.6,0,-3.6,,0,5226,1.1,104_top_on_102.rst
105,urc_top,route ECO with fresh global route of changed nets on run 104 and sign-off (extracted; func setup at SS; hold at FF; SIGNOFF PASS; flat timing passes),1,28655,,15.4,0,4.1,,0,5226.8,1.1,105_top_route_eco_fresh.rst
105,urc_top_eco_a,revision A top on run 105 with run 103 partition views and sign-off (SIGNOFF FAIL on goals; frozen open; tool rows),1,,,15.4,0,4.1,,0,5226.8,,105_top_route_eco_fresh.rst
105,urc_top_eco_b,revision B top on run 105 with run 106 partition views and sign-off (SIGNOFF FAIL on goals; frozen open; tool rows),1,,,15.4,0,4.1,,0,5226.8,,105_top_route_eco_fresh.rst
106,urc_part_eco_b,revision B derived again on run 102 with the eco resizer mend and sign-off (extracted; func setup at SS; hold at FF; SIGNOFF PASS),1,,,6.5,0,6.4,,0,11913,,106_part_eco_b_rebuilt.rst
107,urc_top_eco_a,sign-off again with signoff 1.6d on run 105's top with run 103's partition views and revision checks (SIGNOFF OPEN: frozen and goals on tool rows; flat timing; scan shift; IR split and SLVT pass),1,,,15.4,0,4.1,,0,5226.8,,107_top_revisions_open.rst
107,urc_top_eco_b,sign-off again with signoff 1.6d on run 105's top with run 106's partition views and revision checks (SIGNOFF OPEN: frozen and goals on tool rows; flat timing; scan shift; IR split and SLVT pass),1,,,15.4,0,4.1,,0,5226.8,,107_top_revisions_open.rst
108,urc_part,fresh clone of ee33995 rebuilt to detailed route and stopped (equal to run 102 up to the tree sinks; the tree repair mirrors 3 cells another way),1,,,,,,,,,,108_part_clone_repeat.rst
109,urc_top,clock arrival of the register groups on run 105 read (make clock-groups); frozen tried again on both revisions' tops (still refused by signoff 1.6d),1,,,,,,,,,,109_top_clock_groups.rst
