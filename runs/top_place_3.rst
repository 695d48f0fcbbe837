Top, channels cleared and scan stitched
=======================================

The second run's congestion map showed cells in the channels beside the
lanes, whose nets could reach the spine only through gcells with no
east-west track. A first try with soft placement blockages over every channel
let repair put its buffers there all the same, and hard blockages stopped
detailed placement (``DPL-0036`` and ``DPL-0033``, on endcaps and wire
buffers in blocked rows). This run keeps the rows of the lane band only in
the centre channel, under a soft blockage, so that the channels beside the
other lanes hold no cell at all (``flow/top/floorplan.tcl``).

The run also swaps the top's flops to scan flops after the floorplan and
stitches them after global placement (``flow/top/scan_swap.tcl`` and
``flow/top/scan_stitch.tcl``). It took the RTL of 19:05, which had grown to
29,408 cells of the top's own, and the lane views from the lane's latest
placement (140.24 x 140.40 um). Lane paths rest on that placed lane with
ideal clocks and are estimates.

Results
-------

::

    [INFO FLW-0002] die 1223.694 x 182.520 um, lane 140.238 x 140.400 um, channel 11.250 um, spine 30.24 um, north strip 11.880 um
    [INFO FLW-0004] kept 520 rows of the lane band in the centre channel only
    Top scan swap: 3627 flops replaced, kept u_clocks.divide$_SDFF_PN0_
    top 3_place: setup WNS -579.5 ps, TNS -83479.8 ps, hold WNS 5.1 ps
    top 3_place: 43817 cells (3639 flops, 17442 buffers), 5351 um2, SLVT 7.2%, LVT 48.4%

==========================  ===========  ===========  ==========================
figure                      second run   this run     target
==========================  ===========  ===========  ==========================
cells after synthesis       27,914       29,408       17,000 planned, 51,000 at
                                                      the size check
cells after placement       42,188       43,817
cell area                   4,862 um2    5,351 um2
SLVT share                  9.2%         7.2%         at most 25%
setup WNS                   -475.9 ps    -579.5 ps    -62 ps
setup TNS                   -52,928 ps   -83,480 ps
capability broadcast        -321 ps      +159 ps
first-fault reduction       -72 ps       +19 ps
scan chains                 none         16, longest  at most 250
                                         248
==========================  ===========  ===========  ==========================

Both paths that cross the row in one cycle now meet at placement: the
broadcast's worst ``seq_`` input has 159 ps and the fault reduction 19 ps.
The lane's new model asks for its ``seq_`` inputs later than the first one
did, and the reduction keeps the short comparator of the second run. The runs differ in RTL and lane as well as in
the floorplan, so the table compares states and not a single change.

Worst paths
-----------

=========================================  =======  ============================
path                                       slack    cause
=========================================  =======  ============================
``l1_rsp_id[40]`` through ``u_lane5`` to   -579 ps  inside the lane: 709 ps from
``l1_req_id[44]``                                   the response id to the next
                                                    request's id
core reset synchronizer through            -488 ps  the lane passes ``rst_n`` to
``u_lane7/tag_rsp_ready`` to the link's             ``tag_rsp_ready`` in 133 ps,
ready gate and out to                               and the path crosses the
``u_lane7/tag_rsp_valid``                           row twice
lanes' ``tag_`` outputs to                 -376 ps  the same crossing into the
``u_tag_link.ack_count``                            link's counters
``l1_rsp_id[0]`` into each lane            -339 ps  the lane's model asks for
                                                    the id 1.05 ns before the
                                                    edge
=========================================  =======  ============================

Every path that misses by more than 100 ps either passes a lane
combinationally or ends at a lane input that the lane's model needs early.
The top's own register-to-register paths that stay in the spine meet.

Congestion
----------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1977329        844545           42.71%             9 /  2 / 93245
    M3             2419116        907960           37.53%             2 /  9 / 136019
    M4             1851728        717950           38.77%             8 /  1 / 55111
    M5             1757215        383646           21.83%             1 /  5 / 14133
    M6             1132354        373619           32.99%             6 /  1 / 15577
    M7             1124169         48666            4.33%             1 /  6 / 1467
    Total         10261911       3276386           31.93%            27 / 24 / 315552
    top 3_place global route: setup WNS -1252.6 ps, TNS -170145.5 ps

The route ran five rip-up rounds against the second run's ten, so the totals
do not compare. Where the overflow lies does: 10,946 overflowed edges in the
spine between x = 500 and 800 um, and 30,713 in gcells over lanes 3 and 4
that have no track in their direction. The nets there (``seq_stride`` bits
to lanes 3 and 4, ``tag_rsp_`` bits, ``scan_mode``, the lane clocks) have
every pin in the spine, so their detours over the lanes come from a spine
centre that has run out of east-west tracks. M7 stays nearly empty.

Spine height
------------

A copy of this run with a spine of 40.50 um instead of 30.24 um, on the same
synthesized netlist and lane views, tested whether more rows relieve the
centre. The placed timing stayed the same and the overflow over the lanes
fell, but the spine's own east-west overflow did not, since the placer fills
the extra rows at the same density around the centre.

================================  ============  ============
figure                            30.24 um      40.50 um
================================  ============  ============
die height                        182.52 um     192.78 um
setup WNS at placement            -579.5 ps     -594.1 ps
total overflow (3D)               315,552       192,685
overflowed edges in the spine     10,946        10,088
overflowed edges over the lanes   30,753        21,375
================================  ============  ============

The spine stays at 30.24 um. What the centre needs is less logic per area
there, which neither the spine height nor the global density gives. A
partial blockage of 25% over the 600 um of spine around the centre spread
global placement (wire length 1.99e6 um against 1.43e6 um), but detailed
placement had not finished after 20 minutes and was stopped, so that
attempt gave no route.

Not done
--------

The global route's setup figures include those detours and are not a timing
result. Hold is at ideal clocks. The top's clock tree, routing and the shift
mode were not run.
