Top, placement with 36 lane chains
==================================

The lane's scan ports grew from 20 to 36 chains, and the top RTL of 20:42
grew to 3,746 scan flops. The lane views came from a lane placed by the lane
flow on that RTL (141.53 x 141.75 um). With these, the top's clock groups
needed 17 chains of at most 250 flops, one more than the top's 16, and the
stitch stopped the flow::

    Error: global_place.tcl, 78 top scan stitch: the clock groups need 17 chains of at most 250, and the top has 16

The stitch now cuts the flops in group order into 16 equal chains when the
groups need more than there are, with a lockup latch (DLLx1, on the clock of
the group that the chain leaves) wherever a chain passes into the next group.

Results
-------

::

    [WARNING FLW-0031] top scan stitch: the clock groups need 17 chains of at most 250, and the top has 16, so chains cross groups through lockup latches
    Top scan stitch: 16 chains, 3 lockup latches
    top 3_place: setup WNS -379.0 ps, TNS -29063.8 ps, hold WNS 9.5 ps
    top 3_place: 46884 cells (3761 flops, 19794 buffers), 5758 um2, SLVT 6.9%, LVT 50.1%
    floorplan check: 7 passed, 0 failed

======================================  ==========  =========================
figure                                  measured    target
======================================  ==========  =========================
cells after synthesis (top's own)       30,288      17,000 planned, 51,000 at
                                                    the size check
cell area after synthesis               3,747 um2
cells after placement                   46,884
cell area after placement               5,758 um2
die                                     1231.9 x
                                        183.9 um
setup WNS, all paths                    -379.0 ps   -62 ps
setup WNS at the top's own registers    -90.9 ps    -62 ps
capability broadcast                    +276 ps
first-fault reduction                   -24 ps
scan chains                             16, 234 to  at most 250
                                        235 flops
======================================  ==========  =========================

The worst path overall, -379 ps, goes from ``l1_rsp_id[58]`` through
``u_lane7`` (499 ps inside the lane) to ``l1_req_valid[15]``. The lanes'
``l1_rsp_id`` inputs miss by 187 ps against the 380 ps the model leaves
after the port's 500 ps. The worst path between the top's own registers,
-91 ps, is the sequencer's unit-stride window count, from
``u_seq.second_operation`` through 22 cells to ``u_seq.first_count``. The
fault reduction misses by 24 ps, with 520 ps of buffered wire from
``u_lane7/flt_elem``.

Not checked
-----------

Congestion was not routed again for this run. Hold is at ideal clocks.
