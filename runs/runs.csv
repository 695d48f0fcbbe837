run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
lane_synth_1,lane,synthesis,-811.3,-2882741.9,-20.4,,,9305,54180,lane_synth_1.rst
