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
