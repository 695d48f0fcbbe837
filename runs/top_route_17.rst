Top, run r29: tree and global route on r29's lane
=================================================

r29's top is the last placement of runs/top_place_9.rst (RTL of commit
74bfa60), on r29's routed lane views (runs/lane_route_7.rst). The tree,
the scan phase balance and the hold sessions ran as in ``make top-build``
(``make top-tree TOP_LANE_FINAL=1 TOP_CORES=8``), then global routing
(``make top-post-tree TOP_POST_PLACE_STEPS=do-5_1_grt``).

The tree's setup repair removed buffers
---------------------------------------

The first tree (build/top29c) came out worse than its placement. The tree
step's setup repair (cts_post.tcl) began at -141.2 ps and ended at
-177.6 ps, while its total went from -26,113 to -10,345 ps on the endpoints
it repairs::

       0* |       0 |       0 |        0 | ... | -141.168 | ... |    502 | u_seq.trim_elem\[8\]$_DFF_P_/D
    final |      23 |     882 |       39 | ... | -177.586 | ... |    133 | u_seq.trim_elem\[22\]$_DFF_P_/D

Read on the tree's database with placement's wire estimates, the worst
path ran from lane 7's fault record to the sequencer's trim register. The
repair had removed the buffers that placement put along that wire, and two
remaining ones drove it::

     0.00  580.90 ^ u_lane7/clk (vlsu_lane)
   377.37  958.27 v u_lane7/flt_elem[2] (vlsu_lane)
    37.67  995.94 v place40122/Y (BUFx16f_ASAP7_75t_SL)      45.6 fF
   227.48 1223.41 v place40120/Y (BUFx16f_ASAP7_75t_SL)      64.3 fF
   392.94 1616.35 v place40117/Y (BUFx12f_ASAP7_75t_SL)
   ...
          2084.44   data arrival time, required 1934.12: -150.3 ps

The path's 468 ps of logic after the wire and the lane's 377 ps leave the
wire about 500 ps. The tree step's
repair now keeps placement's buffers (``-skip_buffer_removal``, as the
repairs after global routing and in the ECO already did). On the same
placement (build/top29d)::

       0* |      31 |       0 |        0 | ... | -141.168 | ... |    502 | u_seq.trim_elem\[8\]$_DFF_P_/D
    final |      31 |     699 |       24 | ... |  -30.643 | ... |     57 | l1_req_valid[2]

and the hold sessions put 2,649 + 29 + 19 hold buffers (first tree: 3,909
+ 29 + 19).

Global route
------------

==============================  ===============  ===============
                                first tree       tree kept
                                (top29c)         buffers (top29d)
==============================  ===============  ===============
setup after the tree's repair   -177.6 ps        -30.6 ps
setup at global route           -82.5 ps         -53.2 ps
TNS at global route             -17,378.8 ps     -17,317.7 ps
hold at global route            -29.1 ps         -29.5 ps
overflow                        0                0
==============================  ===============  ===============

On top29d the worst endpoints at global route are the sequencer's strided
range registers (``u_seq.second_high_offset``, -53.2 ps, behind a 119-load
buffer and about twenty levels from ``first_operation``), lane outputs to
``l1_req_valid`` and ``l1_req_addr`` ports (-51.1 ps), and lane 2's tag
request into the tag link's stage 2 (-42.8 ps); no trim, tag controller or
scan output path is among the worst twenty. The hold miss is a scan hop
into ``u_seq.u_decode.address[58]``'s SI pin (-29.5 ps), which hold repair
on the routed wires takes. Detailed routing and the ECO stages follow on
top29d.

Detailed routing
----------------

``make top-post-tree TOP_POST_PLACE_STEPS="do-5_2_route ..."`` at 13
threads (beside a CI trial at low priority for its first hour): the
router's rounds left 30,735, 5,739, 4,326, 144 and 13 violations in 92
minutes, at 33 GB (r27: 25,249 to 8). The 13 lie on 8 signal nets, which
``make top-eco-drc-nets`` hands to the ECO.

As routed, sign-off's slack and electrical checks on the base variant
(``signoff run signoff/vlsu.toml -D top=build/top29d -D variant=base -j 3
--only parasitics,slack,electrical,routing``, build/signoff/vlsu_r29_base;
its routing check was stopped, below)::

    fail setup/func/SS: -0.10327 ns (at least 0), u_tag_link.lane_rsp_line[5]$_DFFE_PP_/QN to u_lane7/tag_rsp_line[5]; 917 of 19670 endpoints miss, by 25.8 ns in all
    fail output_setup/func/SS: -0.0364 ns (at least 0), u_lane1/l1_req_valid[0] to l1_req_valid[2]; 30 of 4044 endpoints miss, by 0.2542 ns in all
    fail hold/func/SS: -0.015808 ns (at least 0), scan_in[23] to u_seq.u_decode.address[58]$_DFFE_PP_/SI; 1 of 19670 endpoints miss
    fail hold/func/FF: -0.0005 ns (at least 0), u_clocks.u_core_reset.u_second/QN to u_tag_link.tc_req_gen$_SDFF_PN0_/D; 1 of 19670 endpoints miss
    fail hold/shift/FF: -0.12623 ns (at least 0), l1_req_ready[1] to u_lane0/l1_req_ready[1]; 2449 of 19670 endpoints miss, by 101.6 ns in all
    fail slew/func/SS: 1136 pins over; worst output6585/A 0.599 ns (at most 0.32)
    fail capacitance/func/SS: 41 pins over; worst place35412/Y 112.9 fF (at most 92.16)

Against r27 as routed (-93.9 ps on 136 endpoints, func hold -96.6 ps on
scan inputs), setup is 9 ps worse on many more endpoints, while the func
hold misses are gone but for one scan input and one reset path of 0.5 ps.
Shift hold of the functional ports into the lanes' and the top's D pins
stays the largest miss (pending row ``vlsu:slack:hold/*``).

The ECO stage
-------------

``make top-eco`` at 12 threads on sign-off's extraction of the routed top
(its own session's figures)::

    Top ECO, as routed: setup -103.3 ps, hold -26.8 ps, TNS -24727.6 ps
    Top ECO, after slew repair: setup -99.8 ps, hold -26.8 ps, TNS -21540.3 ps
    Top ECO, after setup repair: setup -49.8 ps, hold -26.8 ps, TNS -332.9 ps
    Top ECO, on placement's estimates: setup -36.4 ps, hold -13.3 ps, TNS -1071.9 ps
    Top ECO, after hold repair: setup -36.4 ps, hold 5.8 ps, TNS -1071.9 ps
    Top ECO, after the second slew repair: setup -36.4 ps, hold 5.8 ps, TNS -1071.9 ps
    Top ECO: 24925 nets on 1303 changed cells and 18599 cells beside them

The setup repair stopped at its bound of 300 moves with -49.8 ps left. The
router then took the 24,927 nets, and the kernel killed it for memory 23
minutes in (34 GB, beside the sign-off run above, whose routing check was
stopped for it). The stage was started again alone; it, the further routing
rounds (``make top-eco-route``) and a whole sign-off run of the eco variant
are chained in the same build folder, and their results are not part of
this record. The routing check of the base variant did not finish.
