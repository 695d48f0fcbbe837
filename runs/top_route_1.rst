Top, why the global router kept M7 closed over the lanes
========================================================

Run A of runs/top_place_7.rst left 81,288 of global-route overflow, nearly
all of it north-south where the wires from the north edge cross the lane row
to the spine. Those runs showed the crossings on M3 and M5, which the lanes
obstruct, and M7 used at 2%. These probes read the cause on run A's placed
database (lane views from the lane's fourth placement), with one net or with
all of them, 4 threads.

One net, ``scan_in[300]``, from a north pin above lane 7 to the spine, routed
alone:

=========================================  =====================================
router setting                             route of the north-south stretch
=========================================  =====================================
M2 to M7 (the flow's setting)              M3 in the 1.08 um strip at lane 7's
                                           west edge, x = 1079.6 um
M2 to M7, top straps on M6 to M9 removed   the same
M2 to M7, M3 and M5 with no capacity       M7, still in the same edge strip
M2 to M8, M3, M5 and M8 with no capacity   M7 straight down over lane 7,
                                           x = 1143.4 um
=========================================  =====================================

The global router treats a routing layer as blocked over a macro when the
layer below it is obstructed and no routing layer lies above it. With M7 as
the top routing layer, the lanes' M2 to M6 obstructions therefore closed M7
over the whole lane, and only the edge strips, where the lane's abstract has
no obstruction, and the channels stayed open. Giving the router M8 as well,
with its capacity set to zero so that no signal is put there, leaves M7 open.

All nets, the same placement, ``flow/top/fastroute.tcl`` (M2 to M8, M8 with
no capacity, 0.25 adjustment below):

=====================  ==============  ==============
figure                 M2 to M7        M2 to M8, M8 0
=====================  ==============  ==============
M7 resources           1,603,375       2,809,476
total overflow         81,288          0
M7 usage               2%              5.8%
segments over 100 um   n/a             531 M7, 217 M3,
                                       137 M5
wire length            n/a             2,303,321 um
run time               n/a             9 min 4 s
=====================  ==============  ==============

The remaining M3 and M5 crossings run in the channels. The detailed router
is held to M7 by its own arguments (``DETAILED_ROUTE_ARGS`` in
flow/top/config.mk), so M8 and M9 keep only the power mesh.
