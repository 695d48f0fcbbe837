Top, run r28: placement and tree on r28's lane
==============================================

r28 lays the top of the RTL of commit 1a9d12d out on r28's lane
(runs/lane_route_6.rst), in the order of ``make top-build`` (build/top28):
placed at 4 threads, its tree built and hold repaired at 8 threads, then
global routing.

Placement, ``make top-report`` on ideal clocks at SS::

    top 3_place: setup WNS -224.2 ps, TNS -6826.1 ps, hold WNS 5.2 ps

The worst endpoint is ``scan_out[10]`` in functional mode (-224.2 ps), where
the last flop of chain 10 lies far from its port; then the tag
controller's ready into ``u_tag_link.tc_req_mask`` (-69.8 ps, 19
endpoints), ``scan_out[21]`` (-67.2 ps), ``tc_req_value`` and the trim
registers. No path of the sequencer's ranges, the line merge or the
tag-change token is among the failing ones.

The tree's hold repair inserted 3,528 hold buffers with both corners, then
25 and 22 in the slow and fast sessions (r27: 3,571 in all), and the leaf
reach moved registers up to 49.5 um from their leaf to a nearer one. Global
routing was running its extra rounds to remove overflow when this record
was written; its result, the detailed routing, the ECO and sign-off of the
top are not part of it.
