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
