run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
l2_slice_first_placement (first RTL),l2_slice,place,-152.9,-374853.4,,,,22479.5
l2_slice_first_placement (second RTL),l2_slice,floorplan,-248.0,-503711.0,,,,21659.4
l2_slice_first_placement (second RTL),l2_slice,place,-177.3,-387665.7,,0.0996,,22522.5
l2_slice_first_placement (third RTL),l2_slice,floorplan,-203.1,-92967.3,,,,21723.8
l2_slice_first_placement (third RTL),l2_slice,place,-137.4,-104087.7,,,,22538.7
l2_slice_first_placement (fourth RTL),l2_slice,floorplan,-196.5,-84035.6,,,,21681.5
l2_slice_first_placement (fourth RTL),l2_slice,place,-176.1,-163369.4,,0.0991,,22459.2
l2_slice_first_placement (fifth RTL),l2_slice,floorplan,-260.3,-55128.1,,,,21933.2
l2_slice_first_placement (fifth RTL),l2_slice,place,-101.7,-84816.1,,0.0987,,22659.3
l2_slice_first_placement (sixth RTL),l2_slice,floorplan,-282.3,-124033.4,,,,21793.5
l2_slice_first_placement (sixth RTL),l2_slice,place,-129.5,-112801.9,,0.0997,,22651.7
l2_slice_first_placement (seventh RTL),l2_slice,floorplan,-386.6,-128384.4,,,,21719.9
l2_slice_first_placement (seventh RTL),l2_slice,place,-138.7,-107647.7,,0.1000,,22519.3
l2_top_first_placement (first),l2_top,floorplan,-848.7,-314225.4,,,,323971.9
l2_top_first_placement (first),l2_top,place,-317.8,-25148.2,,0.0998,,325654.4
l2_top_first_placement (second),l2_top,floorplan,-932.6,-287693.7,,,,324306.9
l2_top_first_placement (second),l2_top,place,-374.6,-23447.6,,0.0989,,325897.3
l2_top_first_placement (long wires),l2_top,place,-695.9,-30917.6,,0.0994,,329002.3
l2_top_first_placement (second slew repair),l2_top,place,-561.7,-24341.2,,,,329013.0
l2_top_first_placement (32 chains),l2_top,place,-284.0,-27519.3,,0.0986,,327845.7
l2_top_first_placement (port buffers),l2_top,place,-200.9,-20214.7,,,,328180.2
l2_top_first_placement (channel rows),l2_top,floorplan,-912.0,-1217496.1,,,,324664.5
l2_top_first_placement (channel rows),l2_top,place,-211.6,-17092.8,,0.0988,,327597.8
l2_top_first_placement (final scripts),l2_top,floorplan,-422.2,-30182.0,,,,323962.2
l2_top_first_placement (final scripts),l2_top,place,-223.6,-16515.2,,0.0983,,326842.4
l2_slice_second_placement (07:55 RTL with clock gates),l2_slice,floorplan,-367.2,-83742.4,,,,21124.8
l2_slice_second_placement (07:55 RTL with clock gates),l2_slice,place,-125.8,-83154.6,,0.0985,,21881.9
l2_slice_second_placement (07:59 RTL two buffers),l2_slice,floorplan,-187.5,-13381.1,,,,20006.3
l2_slice_second_placement (07:59 RTL two buffers),l2_slice,place,-76.4,-27630.5,,,,20601.5
l2_slice_second_placement (08:03 RTL),l2_slice,floorplan,-152.7,-9075.2,,,,20186.6
l2_slice_second_placement (08:03 RTL),l2_slice,place,-57.0,-23749.4,,,,20869.0
l2_slice_second_placement (08:05 RTL),l2_slice,floorplan,-182.8,-25020.7,,,,20369.3
l2_slice_second_placement (08:05 RTL),l2_slice,place,-44.7,-12252.0,,,,21132.4
l2_slice_second_placement (08:13 RTL),l2_slice,floorplan,-34.5,-513.4,,,,20316.1
l2_slice_second_placement (08:13 RTL),l2_slice,place,26.6,0.0,,0.0992,,20857.4
l2_slice_second_placement (08:17 RTL),l2_slice,floorplan,-87.2,-901.2,,,,20418.3
l2_slice_second_placement (08:17 RTL),l2_slice,place,22.6,0.0,,0.0993,,20968.0
l2_top_second_placement (quarter regions),l2_top,floorplan,-363.7,-40579.4,,,,305716.0
l2_top_second_placement (quarter regions),l2_top,place,-346.2,-30468.1,,,,309741.8
l2_top_second_placement (more mem spine rules),l2_top,floorplan,-1277.4,-1671493.7,,,,305719.2
l2_top_second_placement (more mem spine rules),l2_top,place,-390.7,-51433.4,,0.0938,,309514.1
l2_top_second_placement (no regions),l2_top,place,-273.0,-15319.8,,0.0993,,308974.8
l2_top_second_placement (slice of 08:17),l2_top,floorplan,-94.5,-3535.4,,,,305719.1
l2_top_second_placement (slice of 08:17),l2_top,place,-444.2,-78098.0,,,,309516.3
l2_slice_second_placement (08:20 RTL),l2_slice,floorplan,-80.9,-1319.6,,,,20405.2
l2_slice_second_placement (08:20 RTL),l2_slice,place,28.6,0.0,,,,21035.6
l2_top_second_placement (pins on 30%),l2_top,floorplan,-135.1,-4201.2,,,,305715.7
l2_top_second_placement (pins on 30%),l2_top,place,-404.7,-47787.1,,0.0953,,309471.7
l2_top_second_placement (repeaters from BUFx4),l2_top,place,-294.1,-30327.7,,0.0936,,310325.1
l2_top_second_placement (repeaters from BUFx4 and no regions),l2_top,place,-59.9,-1194.5,,0.0986,,309776.4
l2_slice_second_placement (08:23 RTL),l2_slice,floorplan,-37.1,-37.1,,,,20421.6
l2_slice_second_placement (08:23 RTL),l2_slice,place,35.3,0.0,,0.0989,,21034.4
l2_top_second_placement (final scripts),l2_top,floorplan,-931.0,-1168628.0,,,,305716.8
l2_top_second_placement (final scripts),l2_top,place,-237.3,-9392.6,,0.0945,,310146.9
l2_top_second_placement (final scripts, no regions),l2_top,place,-119.9,-3263.0,,0.0984,,309738.6
l2_top_third_placement (d4d180c),l2_top,place,-20.8,-119.4,,,,310599.3
l2_slice_first_route (first pass),l2_slice,place,33.1,0.0,,,,21050.6
l2_slice_first_route (first pass),l2_slice,cts,25.1,0.0,10.0,,,21364.7
l2_slice_first_route (first pass),l2_slice,groute,-10.5,-94.5,10.1,0,,21553.6
l2_slice_first_route (first pass),l2_slice,route,8.2,0.0,12.3,0,0,35909.3
l2_slice_first_route (port buffers),l2_slice,place,35.4,0.0,,,,21116.0
l2_slice_first_route (port buffers),l2_slice,cts,20.9,0.0,10.0,,,21330.3
l2_slice_first_route (port buffers),l2_slice,groute,11.3,0.0,10.7,0,,21567.1
l2_slice_first_route (port buffers),l2_slice,route,26.9,0.0,10.3,0,0,35909.3
l2_slice_first_route (limit margins),l2_slice,cts,27.3,0.0,10.0,,,21348.4
l2_slice_first_route (limit margins),l2_slice,groute,15.1,0.0,10.6,0,,21580.5
l2_slice_first_route (limit margins),l2_slice,route,27.1,0.0,10.5,0,0,35909.3
l2_top_first_route (bands 50 and 40),l2_top,place,-14.9,-46.5,,,,310151.4
l2_top_first_route (bands 50 and 40),l2_top,cts,-13.0,-44.3,10.0,,,309639.1
l2_top_first_route (bands 50 and 40),l2_top,groute,,,,8% of die,,
l2_top_first_route (bands 80 and 80),l2_top,cts,-33.5,-268.7,9.7,,,309868.3
l2_top_first_route (bands 80 and 80),l2_top,groute,,,,1% of die,,
l2_top_first_route (bands 80 and 120),l2_top,place,23.5,0.0,,,,311080.5
l2_top_first_route (bands 80 and 120),l2_top,cts,35.3,0.0,7.4,,,310225.6
l2_top_first_route (bands 80 and 120),l2_top,groute,32.7,0.0,2.9,0,,311167.3
l2_top_first_route (bands 80 and 120),l2_top,route,,,,0,156,
l2_top_first_route (write-backs chained),l2_top,place,18.4,0.0,,,,310865.5
l2_top_first_route (write-backs chained),l2_top,cts,6.8,0.0,10.0,,,310164.9
l2_top_first_route (write-backs chained),l2_top,groute,25.7,0.0,11.4,0,,310602.4
l2_top_first_route (write-backs chained),l2_top,route,8.3,0.0,10.0,0,0,453991.0
signoff_second (both modes timed from the tree; port buffers kept),l2_slice,place,29.8,0.0,15.4,,,21233.2
signoff_second (both modes timed from the tree; port buffers kept),l2_slice,cts,30.8,0.0,10.0,,,21501.9
signoff_second (both modes timed from the tree; port buffers kept),l2_slice,groute,7.9,0.0,10.6,0,,21676.3
signoff_second (both modes timed from the tree; port buffers kept),l2_slice,route,25.7,0.0,13.1,0,0,35909.3
signoff_second (slice views with wires; denser grid; decap fill),l2_top,place,-9.0,-9.0,8.7,,,310786.7
signoff_second (slice views with wires; denser grid; decap fill),l2_top,cts,2.6,0.0,10.0,,,309966.7
signoff_second (slice views with wires; denser grid; decap fill),l2_top,groute,5.5,0.0,9.8,0,,310514.0
signoff_second (slice views with wires; denser grid; decap fill),l2_top,route,6.4,0.0,10.1,0,0,453991.0
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_slice,floorplan,-115.4,-423.9,-7.9,,,20439.7
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_slice,place,31.7,0.0,18.6,,,21233.0
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_slice,cts,33.6,0.0,10.0,,,21463.3
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_slice,groute,7.8,0.0,10.0,,,21697.2
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_slice,route,5.8,0.0,8.4,,0,35909.3
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_slice,eco,5.7,0.0,12.5,,0,35909.3
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_top,floorplan,-198.3,-1262.1,-7.1,,,307793.7
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_top,place,-52.1,-422.7,8.4,,,312195.3
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_top,cts,-7.5,-30.6,9.9,,,311365.2
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_top,groute,3.0,0.0,10.1,,,311720.3
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_top,route,-28.1,-171.3,5.8,,0,453991.0
signoff_third (milestone 3 RTL; designed slice tree; ECO stage),l2_top,eco,5.0,0.0,10.2,,0,453991.0
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_slice,floorplan,-115.4,-423.9,-7.9,,,20439.7
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_slice,place,31.7,0.0,18.6,,,21233.0
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_slice,cts,33.6,0.0,10.0,,,21463.3
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_slice,groute,7.8,0.0,10.0,,,21697.2
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_slice,route,5.8,0.0,8.4,,0,35909.3
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_slice,eco,5.7,0.0,12.5,,0,35909.3
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_top,floorplan,-198.3,-1262.1,-7.1,,,307793.7
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_top,place,-52.1,-422.7,8.4,,,312195.3
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_top,cts,-5.1,-11.6,9.5,,,311169.2
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_top,groute,-0.7,-0.7,10.2,,,312116.0
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_top,route,-23.2,-288.0,3.3,,0,453991.0
signoff_fourth (clock gates evened out at the top; ECO aims 10 ps there),l2_top,eco,9.6,0.0,10.0,,0,453991.0
release_1.0 (commit ef0a37a; clean clone),l2_slice,route,5.8,0.0,8.4,,0,35909.3
release_1.0 (commit ef0a37a; clean clone),l2_slice,eco,5.7,0.0,12.5,,0,35909.3
release_1.0 (commit ef0a37a; clean clone),l2_top,groute,-0.7,-0.7,10.2,,,312116.0
release_1.0 (commit ef0a37a; clean clone),l2_top,route,-23.2,-288.0,3.3,,0,453991.0
release_1.0 (commit ef0a37a; clean clone),l2_top,eco,9.6,0.0,10.0,,0,453991.0
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_slice,floorplan,-110.5,-338.3,-7.1,,,20471.9
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_slice,place,28.8,0.0,14.5,,,21227.3
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_slice,cts,17.7,0.0,10.0,,,21546.2
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_slice,groute,12.8,0.0,10.5,,,21768.0
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_slice,route,25.3,0.0,9.9,,0,35909.3
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_slice,eco,21.2,0.0,12.4,,0,35909.3
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_top,floorplan,-15.3,-64.8,-7.1,,,307797.0
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_top,place,-91.2,-391.9,8.5,,,312231.9
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_top,cts,17.5,0.0,10.0,,,311264.3
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_top,groute,-0.4,-0.4,10.2,,,312118.3
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_top,route,38.7,0.0,-1.2,,0,453991.0
signoff_fifth (RTL repairs: posted-write merge, snoop order, AHB crossing, ERR_EVENT pop; ECO round rule; clock gates per clock),l2_top,eco,24.8,0.0,10.0,,0,453991.0
