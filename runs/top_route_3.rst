Top, run r13: the lanes' early views, a free scan enable and the first detailed route
=====================================================================================

Run r13 takes the top at commit 2aca76c's RTL (the RTL of r12) from
synthesis toward GDS, with the flow of commits 2aca76c and ba579a2, 6
threads throughout:

- synthesis and placement (``make top-place LANE_PLACED=...``) on the views
  of lane run r5's placed database (runs/lane_route_5.rst), while that lane
  was routed;
- the clock tree, routing and GDS (``make top-post-place``) on the views of
  r5's global route (``make lane-views-early``: slow and fast models, one
  corner a session, the lane's tree built and its wires estimated from
  placement). This abstract equals the placed one; the routed lane's
  abstract differs from both only in its obstruction boxes, which reach
  y = 141.224 um instead of 140.423 um.

Against r12 (runs/top_route_2.rst) the flow has: ``flow/top/flow.sdc``,
which leaves scan_en free for repair with no setup timed from it (sign-off
reads func.sdc, where scan_en is a constant in each mode); local scan-enable
leaf buffers; ten global-route rounds; and no repair after global routing.

Placement
---------

::

    Top scan stitch: 16 chains, 3 lockup latches, 16 scan outputs buffered
    Scan enable leaves: 5303 SE pins on 478 buffers of at most 16 pins within 10 um, 136 earlier buffers removed

=====================================  ==============  ==============
figure (``make top-report``)           r12             r13
=====================================  ==============  ==============
setup WNS / TNS                        -143.5 /        -79.5 /
                                       -31,155.2 ps    -10,094.3 ps
worst path                             vrf_out_valid   tc_req_ready to
                                       [15] output     u_tag_link.tc_req_line
hold WNS                               +5.9 ps         +38.4 ps
cells (flops, buffers)                 45,042          44,973 (5,318,
                                                       18,160)
SLVT / LVT                             --              7.3% / 50.8%
global-route probe overflow            921             1,595 (5 rounds)
=====================================  ==============  ==============

The two placements read different lane models: r12 the routed lane's, in
which each lane output leaves after the lane's clock tree (about 210 ps at
SS), r13 the placed lane's with an ideal clock. The lane outputs
(``vrf_out_valid``) therefore drop out of r13's worst paths, and the figures
are not a like-for-like gain. The worst path now is the request queue's
ready: ``tc_req_ready`` arrives 680 ps into the cycle (its budget outside),
crosses 70 ps of port wire, and then drives the select of the head and
spare registers' multiplexers, through an OR3 and three buffer levels (26 loads at the last)
before an AO221 at each head bit.

The top still has 16 scan chains of up to 332 flops, above the 250-flop
limit: its 5,318 flops need 23 chains, and the RTL declares 16 scan ports.

Clock tree
----------

The top's tree and its repairs ran on the lane views of r5's global route.
Setup repair reached -117.2 ps (``u_tag_link.tc_req_value[56]``, the same
queue), and hold repair inserted 2,710 hold buffers (2,743 endpoints) and
left hold at +0.8 ps, short of its 15 ps margin (RSZ-0064).

Global routing
--------------

The first global route of r13 ran 45 minutes without ending: after each ten
rounds with overflow left, the router dropped one clock net's double-spacing
rule (``GRT-0273 Disabled NDR (to reduce congestion)``) and began its ten
rounds again, with 19 such nets. ``flow/top/global_route_pre.tcl`` now
takes those rules off before global routing (``Top global route:
non-default rule taken off 19 clock nets``).

The second global route (ten rounds, 29 minutes) left 2,866 overflows, all
horizontal, on M2 (1,214), M4 (1,214) and M6 (424), against 1,595 in the
placed database's probe::

    Total         15603330       3823261           24.50%            16 /  7 / 2866

Of the 1,954 crowded gcells in ``congestion.rpt``, 1,739 lie between x =
500 and 600 um and all between y = 0 and 60 um: the spine's centre, where
every lane's tag requests meet the link. The flow then stopped on the same
overflow in its round after power recovery, whose ``global_route
-end_incremental`` carries no ``-allow_congestion`` (``GRT-0116``, 35
minutes in). ``flow/top/global_route_pre.tcl`` now adds that flag to the
flow's incremental calls in the session. The third global route passed that
point (``GRT-0115`` as a warning) and stopped at the next command::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

No database of the global route was written, so the top has no detailed
route, GDS or sign-off run in this record. The cause of EST-0005 after an
incremental round with overflow was not read.
