run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
lane_synth_1,lane,synthesis,-811.3,-2882741.9,-20.4,,,9305,54180,lane_synth_1.rst
lane_place_1,lane,placement,-597.9,-1485306.5,-13.6,0.0997,,9887,53020,lane_place_1.rst
top_synth_1,top,synthesis,,,,,,3348,27131,top_place_1.rst
top_place_1,top,placement,-889.3,-645571.9,33.2,,,4934,43221,top_place_1.rst
