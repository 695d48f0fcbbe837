run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
lane_synth_1,lane,synthesis,-811.3,-2882741.9,-20.4,,,9305,54180,lane_synth_1.rst
lane_place_1,lane,placement,-597.9,-1485306.5,-13.6,0.0997,,9887,53020,lane_place_1.rst
top_synth_1,top,synthesis,,,,,,3348,27131,top_place_1.rst
top_place_1,top,placement,-889.3,-645571.9,33.2,0.0999,,4934,43221,top_place_1.rst
lane_cts_1,lane,clock tree (stopped in repair),-393.3,,,,,10143,,lane_cts_1.rst
top_place_2,top,placement,-475.9,-52928.2,34.2,0.0987,,4862,42188,top_place_2.rst
top_place_2,top,global route,-1149.7,-521005.6,,160477,,4862,42188,top_place_2.rst
lane_place_2,lane,placement,-604.6,-1492237.1,-11.3,0.0999,,9779,56451,lane_place_2.rst
lane_cts_2,lane,clock tree,-420.2,-1281255.3,-39.8,,,10570,60871,lane_cts_2.rst
lane_grt_1,lane,global route,-426.0,,,0,,10933,,lane_grt_1.rst
top_place_3,top,synthesis,,,,,,3653,29408,top_place_3.rst
top_place_3,top,placement,-579.5,-83479.8,5.1,0.0991,,5351,43817,top_place_3.rst
top_place_3,top,global route,-1252.6,-170145.5,,315552,,5351,43817,top_place_3.rst
top_spine_40,top,global route,-1289.0,-166419.5,,192685,,5399,44126,top_place_3.rst
lane_route_1,lane,detailed route and final report,-431.9,-1352047.5,-35.8,0,0,10933,,lane_route_1.rst
lane_place_3,lane,placement,-389.4,-116716.8,-11.4,,,10388,56793,lane_place_3.rst
top_place_4,top,synthesis,,,,,,3747,30288,top_place_4.rst
top_place_4,top,placement,-379.0,-29063.8,9.5,0.0998,,5758,46884,top_place_4.rst
lane_place_4,lane,placement,-97.9,-14272.5,-11.0,,,10330,56611,lane_place_4.rst
top_place_5,top,placement,-451.9,-61296.5,-1.7,,,5981,48224,top_place_5.rst
top_place_5,top,global route,-899.9,,,190594,,5981,48224,top_place_5.rst
top_place_6,top,placement,-553.6,-210524.8,38.7,,,5842,47096,top_place_5.rst
top_place_6,top,global route,-910.0,-624598.3,,119465,,5842,47096,top_place_5.rst
top_place_7a,top,placement,-366.2,-45079.2,38.9,,,5423,43015,top_place_7.rst
top_place_7a,top,global route,-657.5,-167732.2,,81288,,5423,43015,top_place_7.rst
top_place_7b,top,placement,-368.0,-35599.0,38.6,,,5380,42658,top_place_7.rst
top_place_7b,top,global route,-644.1,-137019.7,,108502,,5380,42658,top_place_7.rst
lane_route_2,lane,detailed route and sign-off,-13.8,-230.9,9.7,0,0,11048,61846,lane_route_2.rst
top_link_1,top,placement (trial),-274.8,-29752,,,,,44632,top_link_1.rst
lane_eco_1,lane,ECO full reroute,-81.9,,-14.9,0,0,,,lane_eco_1.rst
lane_eco_2,lane,ECO incremental,-64.7,,-16.1,0,0,,,lane_eco_1.rst
top_route_1,top,global route (probe on top_place_7a),,,,0,,,,top_route_1.rst
top_place_8,top,placement,-458.7,-64111.5,,,,,47254,top_route_2.rst
top_place_8,top,clock tree,-302.1,,-0.6,,,,,top_route_2.rst
top_place_9,top,placement,-372.1,-45113.0,10.6,,,6595,49084,top_route_2.rst
top_place_9,top,clock tree,-165.1,,7.6,,,,,top_route_2.rst
top_place_10,top,placement,-177.6,-5182.5,6.0,,,6098,45577,top_route_2.rst
lane_route_3,lane,detailed route and sign-off,-21.9,,5.8,0,0,11073,62210,lane_route_3.rst
lane_route_3b,lane,sign-off slack with seq_ at 960 ps,1.6,,5.8,0,0,11073,62210,lane_route_3.rst
top_place_11,top,placement (grid 400 um),-261.6,-88401.5,7.9,29510,,6277,46570,top_route_2.rst
top_place_10,top,global route (placed db probe),,,,40794,,,,top_route_2.rst
lane_route_4,lane,detailed route and sign-off (RTL freeze),1.7,0,6.6,0,0,11016,61706,lane_route_4.rst
top_place_12,top,placement (merge registers held),-143.5,-31155.2,5.9,921,,6086,45042,top_route_2.rst
top_place_12,top,clock tree,-139.6,-104287.7,8.3,,,,,top_route_2.rst
lane_route_5,lane,detailed route and sign-off,-31.1,-662.5,4.2,0,0,11106,61828,lane_route_5.rst
top_place_13,top,placement (placed lane's model),-79.5,-10094.3,38.4,1595,,6020,44973,top_route_3.rst
top_place_13,top,clock tree (lane's global-route model),-117.2,-101016.9,0.8,,,,,top_route_3.rst
top_place_13,top,global route after the clock tree,,,,2866,,,,top_route_3.rst
lane_route_5_eco,lane,ECO (one net split) and sign-off,-9.0,-36.7,4.2,0,0,11107,61832,lane_route_5.rst
lane_eco_2,lane,ECO (hold buffers lightened) and sign-off,2.8,0,4.2,0,0,11107,61832,lane_eco_2.rst
top_place_14,top,placement (routed lane's model),-168.3,-1379.1,11.3,,,6287,47781,top_route_4.rst
top_place_14,top,placement after the reset's port gates split,-245.9,-3211.4,11.3,,,6290,47790,top_route_4.rst
top_place_14,top,clock tree (routed lane's model),-61.3,,15.0,,,,,top_route_4.rst
top_place_14,top,global route after the clock tree,,,,749,,,,top_route_4.rst
top_place_14,top,detailed route (first round),,,,,30813,,,top_route_4.rst
top_place_14,top,detailed route (two rounds) and GDS,,,,,5104,,,top_route_4.rst
top_route_14,top,whole sign-off run (func SS),-677.4,,-168.3,,,,,top_route_5.rst
top_place_15,top,placement (port gates beside the lanes; spine 300 rows),-86.6,-7398.9,12.6,,,6150,46546,top_route_5.rst
top_place_15,top,clock tree,-59.9,,13.5,,,,,top_route_5.rst
top_place_15,top,global route after the clock tree,-264.2,,,7,,,,top_route_5.rst
top_place_16,top,placement (head selected by the ready alone),-18.0,-134.1,12.8,,,6347,48202,top_route_5.rst
top_place_16,top,clock tree,-80.5,,15.0,,,,,top_route_5.rst
top_place_17,top,placement (lane clock multiplexers held under the lanes),-156.7,-16162.8,12.6,,,6266,47732,top_route_5.rst
top_place_17,top,clock tree,-52.5,,15.0,,,,,top_route_5.rst
top_place_18,top,placement (r17's flow at 6 threads),-156.7,-16162.8,12.6,,,6266,47732,top_route_5.rst
top_place_16,top,global route (no repair after it),-548.1,-142916.0,-695.2,23,,,,top_route_6.rst
top_place_19try,top,clock tree (multiplexers moved before the tree; r16's placement),-18.5,,15.0,,,,,top_route_6.rst
lane_route_6,lane,rebuilt from a clean build and sign-off,2.8,0,4.2,0,0,,,top_route_6.rst
top_place_19,top,global route with repair after it,-210.9,-21680.5,-114.5,6,,,,top_route_6.rst
top_place_20,top,clock tree (placed on the placed lane's views; routed lane's abstract swapped in),-32.6,,14.9,,,,,top_route_7.rst
top_place_21,top,clock tree (placed on the routed lane's views; repeats r19),-28.8,,11.7,,,,,top_route_7.rst
top_place_21,top,global route (the same congestion table as r19),,,,6,,,,top_route_7.rst
top_place_20,top,global route with repair after it (stopped in setup repair),-488.2,,,4,,,,top_route_7.rst
top_route_20b,top,routed in one detailed-route round without repair after global routing (sign-off SS),-527.8,-161100,-324.4,4,26944,,,top_route_7.rst
top_place_22,top,clock tree (r20's placement; clock routed on M5 to M7),-32.0,,14.9,,,,,top_route_8.rst
top_place_22,top,global route (resistance-aware; no repair after it),-362.7,-48104.7,-28.5,6,,,,top_route_8.rst
top_route_22,top,routed in one detailed-route round (sign-off SS),-447.0,-96990,-208.0,6,27318,,,top_route_8.rst
top_eco_22,top,ECO on r22 as routed with the flow's cells barred (every net routed again; sign-off SS),-4692.7,-1167000,-189.8,,31109,,,top_route_9.rst
top_place_23,top,placement (tag requests chained under the lanes; scan chains folded about their ports),11.7,0.0,12.8,,,5687,44647,top_route_9.rst
top_place_23,top,clock tree (gate's delay chain removed; ctl_clk hold one corner a session),-45.9,,15.0,,,,,top_route_9.rst
top_place_23,top,global route (no repair after it),-232.1,-35756.5,-18.0,0,,,,top_route_9.rst
top_route_23,top,routed in five detailed-route rounds (sign-off SS),-387.9,-60370,-16.2,0,5,,,top_route_9.rst
lane_route_7,lane,rebuilt from a clean build to its views (the ECO repeats the round of record; sign-off not run),,,,,,,,top_route_11.rst
top_place_24,top,placement (grid centred on the lanes; placed on the placed lane's views),8.4,0.0,33.6,,,5667,44476,top_route_11.rst
top_place_24,top,clock tree (scan phases balanced; hold repaired one corner a session only),-42.6,,14.8,,,,,top_route_11.rst
top_place_24,top,global route (no repair after it),-195.4,-34371.5,-106.8,0,,,,top_route_11.rst
lane_route_7,lane,sign-off of the rebuilt lane (SIGNOFF PASS),2.8,,4.2,,0,,,top_route_12.rst
top_route_24,top,routed in five detailed-route rounds (sign-off SS; no ECO after routing),-216.7,-50380,-115.6,0,17,6457,50679,top_route_12.rst
lane_route_8,lane,rebuilt from a clean build to its views (the ECO repeats the round of record),,,,,,,,top_route_13.rst
top_place_25,top,clock tree (leaf load derate 0.5; hold with both corners; routed lane's views swapped in),-91.7,,15.0,,,,,top_route_13.rst
top_place_25,top,global route (no repair after it),-20.8,-337.9,-59.4,0,,,,top_route_13.rst
lane_route_8,lane,sign-off of the rebuilt lane (SIGNOFF PASS),2.8,,4.2,,0,,,top_route_13.rst
top_route_25,top,routed in five detailed-route rounds (sign-off SS; no ECO after routing),-99.4,-4983,-55.5,0,24,6252,49299,top_route_13.rst
lane_route_9,lane,rebuilt with the RTL of c3a9287 (sign-off before the threshold swap),-3.1,-6.1,,,,,,top_route_14.rst
lane_route_9,lane,threshold swap of 3 cells (own session on sign-off's extraction),3.9,,6.3,,,,,top_route_14.rst
top_place_26,top,placement (RTL of c3a9287),-24.2,-1192.2,34.0,,,6124,47965,top_route_14.rst
top_place_26,top,global route (routed lane's views; no repair after it),-260.5,-46630.0,-77.4,135,,,,top_route_14.rst
top_route_26,top,routed (flow's router; no ECO and no sign-off yet),,,,,14,,,top_route_14.rst
top_place_27,top,placement on the routed lane's views (RTL of c3a9287),-24.9,-901.3,9.0,,,6140,48150,top_route_15.rst
top_place_27,top,global route (tree and hold on the routed lane's views; no repair after it),-49.1,-1473.2,-98.4,0,,,,top_route_15.rst
top_route_27,top,routed (sign-off as routed: slack and electrical only),-93.9,-3204.0,-96.6,,8,,,top_route_15.rst
top_place_28t,top,trial placement on r26's lane (RTL of 1a8d4ed; stride times vl - 1),-229.8,-46955.3,12.3,,,,,top_place_8.rst
top_place_28t,top,trial placement on r26's lane (RTL of 41d4458; stride times 2^k - 1),-105.6,-7892.9,11.1,,,,,top_place_8.rst
top_route_27,top,ECO's result routed further (sign-off: routing passes; setup through ECO hold buffers at ports),-589.8,,-90.4,,0,,,top_route_15.rst
lane_route_10,lane,rebuilt with the RTL of 1a9d12d (sign-off after the ECO and a 282-cell threshold swap),-11.4,-177.4,5.7,,0,8663,,lane_route_6.rst
top_place_28,top,placement on r28's lane (RTL of 1a9d12d),-224.2,-6826.1,5.2,,,,,top_route_16.rst
lane_route_11,lane,ECO again and threshold swap to its end (324 cells; RTL of 1a9d12d; sign-off),2.8,0.0,5.7,,0,8663,,lane_route_7.rst
top_place_29t,top,trial placement: scan stitch and request queue's line/mask/value (on r28's lane views),-134.2,-11372.5,7.2,,,7149,54420,top_place_9.rst
top_place_29t,top,trial placement: request queue's kind and generation as well,-104.4,-3703.4,7.3,,,6975,54174,top_place_9.rst
top_place_29,top,placement on r29's lane (RTL of 74bfa60),-44.8,-2665.5,6.8,,,7166,54515,top_place_9.rst
top_route_29,top,global route after a tree whose setup repair removed placement's buffers (top29c),-82.5,-17378.8,-29.1,0,,,,top_route_17.rst
top_route_29,top,global route after a tree that keeps placement's buffers (top29d),-53.2,-17317.7,-29.5,0,,,,top_route_17.rst
top_route_29,top,routed (top29d; sign-off of the base variant: slack and electrical),-103.3,-25800,-15.8,,13,,,top_route_17.rst
top_route_29,top,shift hold stage on the routed base variant (one FF session; hold in shift),,,2.7,,,,,top_route_18.rst
top_route_29,top,ECO on sign-off's extraction (own session after its setup repair),-24.6,-222.5,-26.8,,7,,,top_route_18.rst
top_route_29,top,eco variant after the threshold swap (sign-off: slack and electrical; router violations),-42.7,-2214,-2.4,,7,7841.7,60088,top_route_18.rst
lane_route_30,lane,after its ECO and threshold swap (62 cells; RTL of 65b59f7; own session on sign-off's extraction),-30.1,,11.8,,0,,,lane_route_8.rst
top_place_30,top,placement on r30's lane views (RTL of 65b59f7),-160.1,-14522.7,12.6,,,7197,56068,top_place_10.rst
top_place_30,top,global route of the placement for its congestion map,-234.4,-47102.2,,2,,,,top_place_10.rst
lane_route_31,lane,routed (RTL of 38608bf; global route after its repair),-29.3,,,0,0,,,lane_route_8.rst
lane_route_31,lane,threshold swap on the routed lane without ECO (157 cells; sign-off: SIGNOFF OPEN),3.0,0.0,10.1,,0,8887,65797,lane_route_8.rst
lane_route_32,lane,routed from a clean folder (RTL of 38608bf; global route after its repair),-29.3,,,0,0,,,flow_clean_1.rst
lane_route_32,lane,threshold swap on the routed lane without ECO (157 cells; sign-off: SIGNOFF OPEN),3.0,0.0,10.1,,0,8887,65797,flow_clean_1.rst
top_place_32,top,placement on r32's lane views (RTL of 38608bf),-127.0,-5533.1,9.7,,,7077,55767,flow_clean_1.rst
top_route_32,top,global route after tree and hold repair (SS; hold with both corners in one session),-80.2,,-28.5,0,,,,flow_clean_1.rst
top_route_32,top,detailed route (5 rounds),,,,,18,,,flow_clean_1.rst
lane_route_33,lane,global route after repair (RTL of 0fa1d8f's lane files),20.9,,,0,,,,flow_clean_2.rst
lane_route_33,lane,detailed route (8 rounds) and threshold swap on it (0 cells; sign-off: SIGNOFF FAIL on 17 slew pins and the seq_apart input budgets),7.7,0.0,10.7,,0,,,flow_clean_2.rst
lane_eco_33,lane,ECO stage (1 buffer on a scan-enable net; 214 nets routed again) and threshold swap (0 cells; sign-off: SIGNOFF OPEN),7.6,0.0,10.7,,0,8862,65311,flow_clean_2.rst
top_place_33,top,placement before the lane's ECO stage (RTL of 0fa1d8f),-54.0,-3094.1,6.9,,,,62693,flow_clean_2.rst
top_place_33,top,placement on the lane's final views (RTL of 0fa1d8f),-71.6,-3260.6,6.4,,,8235,62457,flow_clean_2.rst
top_route_33,top,global route after tree and hold repair (SS; hold with both corners in one session),-82.7,-15739.2,-162.5,0,,,,flow_clean_2.rst
