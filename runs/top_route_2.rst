Top, toward a routed top: the link's registers, three row-crossing paths and the first routes
==========================================================================================

These runs follow runs/top_route_1.rst, with the global router given M8 at
no capacity, on the lane views of the routed lane (runs/lane_route_2.rst,
then runs/lane_route_3.rst from the clock tree on). 4 threads unless said.

Run r8: the link's payloads registered (commit 677f0eb)
-------------------------------------------------------

The link registers each lane's request payload and merges the chosen group
from those registers. Placement (``make top-place``, ``make top-report``):

=====================================  ==================
figure                                 r8
=====================================  ==================
setup WNS / TNS                        -458.7 / -64,111.5 ps
worst path                             u_tag_link.merge_value
capability broadcast                   +185.9 ps
first-fault reduction                  -110.5 ps
cells (flops, buffers)                 47,254 (5,152, 19,164)
=====================================  ==================

The merge got worse, not better. The placer drew each payload register
toward its own lane: the worst path starts at ``seen_valid[1]`` with 300 ps
of buffered wire, then 420 ps of round-robin choice, a 400 ps select tree and
an OR whose inputs are spread along the spine.

The clock-tree stage's hold repair then chased a 349 ps miss on the scan path
into the AXI4-Lite registers (``u_ctl.ctl_rdata[6]/SI``) through more than
4,000 buffers without moving it. With slow and fast corners in one session,
ctl_clk takes the slow corner's latency up to its clock gate at the fast
corner too; sign-off times each corner alone. The stage was stopped, and
``flow/top/cts_post.tcl`` now leaves clk to ctl_clk hold to sign-off in the
flow's session only. Rerun: setup -302 ps, hold -0.6 ps, 3,961 hold buffers.
Global routing then left 676, 654 and 998 overflows after 5, 10 and 15
rounds, all at the spine's centre (x 500 to 700 um, every height of the
spine), and was stopped.

Run r9: the link's registers held at the centre
-----------------------------------------------

A placement region of 200 x 51 um at the spine's centre for the link's
registers made the global placer diverge (GPL-0305): it counted 15,520 um2
of fixed cells into the 10,260 um2 region. ``flow/top/fence.tcl`` instead
sets the link's 2,970 registers out on a grid in that area, fixed through
global placement and freed after it. One repair buffer then stayed over a
lane and failed legalization at the default reach of 100 rows
(DPL-0036); the top's legalizer now may move a cell 300 um.

=====================================  ==================
figure                                 r9 placement
=====================================  ==================
setup WNS / TNS                        -372.1 / -45,113.0 ps
worst paths                            tc_req outputs -372, response ready
                                       -264, fault reduction -174, lane 7's
                                       tag_rsp_data -130 ps
merge                                  no longer among the worst
capability broadcast                   +136.5 ps
cells (flops, buffers)                 49,084 (5,152, 20,994)
after clock tree                       setup -165 ps, hold +7.6 ps, 35
                                       resizes and no hold buffer
=====================================  ==================

Global routing of r9 was tried with M4 and M6 derated by 0.10 instead of 0.25
in the spine (a region adjustment before global routing). It left 44,475
overflows after 5 rounds, most of them over lanes 3 and 4 where the router
has no horizontal track, against about 700 without it on r8. The setting was
dropped and r9 was stopped.

Run r10: three paths split or shortened (commit 89c7fc7)
--------------------------------------------------------

The worst r9 paths were changed in the RTL: the request queue's head
registers drive the ``tc_`` outputs; the response ready counts an offer as
taken whenever ready is high; the spine registers the lanes' fault records
and done reports; and the fence holds those registers as well (3,136).

=====================================  ==================
figure                                 r10 placement
=====================================  ==================
setup WNS / TNS                        -177.6 / -5,182.5 ps
worst paths                            tc_req_value[16] -178 ps (416 ps of
                                       unbuffered wire over lane 4 to the
                                       north pin, placement estimate),
                                       invalidate count -144 ps (from
                                       tc_rsp_valid), vrf_ outputs -101 ps,
                                       l1_req_valid -86 ps
first-fault reduction                  +450.0 ps
capability broadcast                   +191.1 ps
hold WNS                               +6.0 ps
cells (flops, buffers)                 45,577 (5,318, 18,764)
SLVT / LVT                             7.2% / 51.1%
=====================================  ==================

The top still misses the -62 ps target at placement by 116 ps. The worst
output path is a wire of about 150 um over a lane with no row for a buffer,
which the placement estimate prices with the average layer's resistance.

Global routing of the placed r10, and a wider grid (r11)
--------------------------------------------------------

After r10's clock tree, global routing (``-allow_congestion``) left 21,794
and 20,531 overflows after 5 and 10 rounds: horizontal, in the spine
between x = 500 and 700 um and in the lane band just above it, where the
router has no horizontal track. It was stopped before detailed routing. A
global route of r10's placed database alone (10 rounds, 2 threads) read
40,794. Run r11 placed the same netlist with the grid 400 um wide instead of
200 um:

=====================================  ==============  ==============
figure                                 r10 (200 um)    r11 (400 um)
=====================================  ==============  ==============
setup WNS / TNS, placement             -177.6 /        -261.6 /
                                       -5,182.5 ps     -88,401.5 ps
worst path                             tc_req_value    invalidate count,
                                       output          merge, spare entry
global route overflow, placed          40,794          29,510
=====================================  ==============  ==============

Spreading the grid costs the merge its timing and leaves most of the
overflow. Every lane's payload and the link's logic meet at the centre; r8,
whose payload registers lay toward their lanes, left only about 700
overflows there. The plan's chained tag requests, which merge next to the
lanes, or a taller spine at the centre are the next steps; the grid stays at
200 um.

Run r12: only the merge's registers held
----------------------------------------

The same netlist as r10, with the grid holding only the link's payload
(``seen_``) and merge (``merge_``) registers and the spine's fault-record
and done registers, 1,742 in all, and the request and response queues free:

=====================================  ==============  ==============
figure                                 r10             r12
=====================================  ==============  ==============
registers held                         3,136           1,742
setup WNS / TNS, placement             -177.6 /        -143.5 /
                                       -5,182.5 ps     -31,155.2 ps
worst paths                            tc_req_value    vrf_out_valid[15]
                                       output          output -144, the
                                                       tc_req head
                                                       registers -120 ps
global route overflow, placed          40,794          921
cells (flops, buffers)                 45,577          45,042 (5,318,
                                                       18,229)
=====================================  ==============  ==============

Holding only the merge keeps its gain and clears most of the centre's
overflow, so the grid now holds these registers only. runs/top_place.png
shows r12 placed (``make top-picture``), the held grid's columns at the
spine's centre. The head registers of
the request queue, now free, sit away from the merge that feeds them, and
the worst output is lane 7's ``vrf_out_valid[15]``; both are the next
paths to read. After the clock tree (8 threads), r12 reads setup -139.6 ps
at ``u_tag_link.spare_mask[52]``, the request queue's spare entry, and hold
+8.3 ps, with 2,600 hold buffers. Its global and detailed routing were
started at the end of this session; their results are not part of this
record.
