run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_or_note
warp_lane-01,lane,synthesis,0.14,0,,,,181874,12530,slack by the synthesis estimate; area of standard cells without the banks
warp_lane-02,lane,floorplan,,,,,,,,power grid stopped with Metal5 straps over the logic
warp_lane-03,lane,detailed placement,0.014,0,-0.394,,,,,capture registers free; 192 read data pins over their limit (platform Liberty)
warp_lane-03,lane,detailed placement,0.217,0,-0.394,,,,,capture registers fenced in the channels; 12 read data pins over their limit
warp_lane-04,lane,detailed placement,-3.489,-118.984,-0.293,,,,,capture registers fixed at their pins; reset chained by repair
warp_lane-05,lane,global placement,0.696,0,-0.462,0.0997,,224808,14712,own reset and scan enable trees; ideal clocks
warp_lane-05,lane,detailed placement,0.867,0,-0.358,,,226083,14888,ideal clocks; hold not yet repaired
