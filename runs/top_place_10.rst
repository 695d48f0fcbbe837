Top, run r30: placement of the current RTL
==========================================

The top's own RTL changed with commit 65b59f7: the line sets that the lanes
report and the spine merges carry 32 bits per operation instead of 16, so
``seq_lines`` is 128 bits into every lane and ``seq_lane_lines_set`` 32 bits
out of each. The lane's RTL changed further with commit 38608bf, which leaves
its ports and the top's netlist as they were. The top was placed on the
views of r30's lane (RTL of commit 65b59f7, routed, through its ECO and
threshold swap; runs/lane_route_8.rst), whose abstract and ports are those
of r31's lane, and taken no further in this run.

``make top-place TOP_LANE_FINAL=1 TOP_CORES=2`` with ``TOP_WORK`` and
``LANE_VIEWS`` pointing at build/top_r30 and r30's lane views, then ``make
top-report`` (ideal clocks, SS)::

    top 3_place: setup WNS -160.1 ps, TNS -14522.7 ps, hold WNS 12.6 ps
    top 3_place: 56068 cells (6084 flops, 19082 buffers), 7197 um2, SLVT 6.3%, LVT 44.1%

Synthesis gave 40,642 cells (r29: 40,274).

==================================  ================  ================
                                    r29 (74bfa60)     r30 (65b59f7)
==================================  ================  ================
setup WNS at placement              -44.8 ps          -160.1 ps
setup TNS at placement              -2,665.5 ps       -14,522.7 ps
first-fault reduction               -44.8 ps          -40.3 ps
==================================  ================  ================

The worst endpoints are the tag link's stage 1 line registers, fed from lane
1's ``tag_req_line`` through a line comparison (XOR, then AND4 and AND5
gates) whose result drives 18 loads through a BUFx3 at 195 ps slew, then an
inverter and two buffer stages ahead of each register (-160.1 ps on
``u_tag_link.g_stage[1].line_q[8]``). Behind them come lane 7's ``rst_n``
(-137.6 ps), ``tc_rsp_ready`` and ``tc_req_valid`` outputs (-108.5 and -94.1
ps). The tag link's RTL is that of r29, where none of these paths was among
the worst twenty at placement, so the difference lies in placement, which
the wider line-set buses into the spine change; the cause was not traced
further. The trim register's path from lane 7's fault record misses by 40.3
ps: 528 ps of wire and buffers across the row, then 10 gates.

An earlier placement on the placed lane's views (build/top_early, before the
lane was routed) read -219.4 ps, worst on ``l1_req_addr`` outputs behind the
placed lane's unpropagated output timing, and -62.8 ps on the trim register.

Global routing of the placed top for its congestion map (``make
top-congestion``, the same folder) left 2 overflow on M6 and read setup at
-234.4 ps on its wires::

    Total          20636517       4456017           21.59%             2 /  0 /  2
    top 3_place global route: setup WNS -234.4 ps, TNS -47102.2 ps

Not run on this RTL: the clock tree, routing, ECO and sign-off of the top.
The last routed top is r29 (runs/top_route_18.rst).
