Top, runs r16 routed and r19: repair after global routing, lane clocks moved before the tree, a denser upper grid
================================================================================================================

This record covers the global and detailed route of run r16 (RTL of commit
ef13a6c, runs/top_route_5.rst), the timing of its global route, a trial of
moving the lane clock multiplexers after placement (r19try, on r16's
placement), trials of the top's power grid on the routed r14 layout, and
run r19, which takes all three fixes through global routing from a clean
build.

The r16 and r19try databases, their logs and the grid trials' outputs were
lost with the build folder when their machine was shut down; the figures
below were read from them while they ran and are not reproduced here from
logs.

Global and detailed route of r16
--------------------------------

r16 was routed from its clock-tree database at 12 threads with the
committed flow (``make top-post-place TOP_LANE_FINAL=1 TOP_CORES=12
TOP_POST_PLACE_STEPS="do-5_1_grt do-5_2_route ..."``). Global routing took
1,245 s and left 23 overflows (7 on M2, 5 on M4, 11 on M6), against 7 for
r15. The detailed router's first round had reached half of its windows
with 12,580 violations (r15: over 6,000 at a fifth, 23,790 at the end) when
the machine was shut down, so r16 has no routed database and no sign-off.

Timing of r16's global route
----------------------------

A session of its own on r16's 5_1_grt.odb (slow and fast corners, wires
from the global route) read::

    setup WNS -548.1 ps, TNS -142,916 ps; hold WNS -695.2 ps

The worst path runs from ``u_tag_link.lane_rsp_data[29]`` to
``u_lane0/tag_rsp_data[29]``. Its last wire stage is one BUFx3 driving
69 fF of route in 501 ps, and the lane's pin sees a slew of 389 ps. The
placement's estimate had that net short, since the route detours round the
lanes. The flow skips the repair rounds after global routing
(``SKIP_INCREMENTAL_REPAIR = 1``), so nothing buffered it.

The same path shows the lanes' clock: group 2's registers are clocked at
1,207 ps behind a chain of 17 delay buffers that the tree added for
balance, and lane 0's clock pin at 795 ps with a slew of 166 ps (lane 6:
205 ps), through ten repair buffers from its multiplexer at the spine's
centre.

Fix: flow/top/global_route_post.tcl repairs slew and capacitance, then
setup within 300 moves, on the global route's parasitics, and routes the
changed nets incrementally. The flow's own repair rounds stay off, since
they would repair hold without the clock tree's session exceptions and
without a bound.

Lane clock multiplexers moved before the tree (r19try)
------------------------------------------------------

Held under their lanes through global placement, the multiplexers cost
r17 139 ps of setup at placement (runs/top_route_5.rst). They now move
after placement instead: flow/top/clock_mux_place.tcl, sourced ahead of
the tree, puts each lane's two multiplexer cells two rows below that lane's
clock pin, legalizes them and repairs the scan-phase nets that now reach
them. On r16's placement (``3_place.odb``, 3 threads):

==================================  ==============  ==============
clock tree, func SS                 r16             r19try
==================================  ==============  ==============
setup at the start of repair        -160.4 ps       -114.3 ps
setup after repair                  -80.5 ps        -18.5 ps
                                    (32 endpoints)  (4 endpoints)
worst endpoint                      u_lane6/        u_lane3/
                                    l1_req_ready[0] l1_req_ready[0]
hold after repair                   +15.0 ps        +15.0 ps
hold buffers                        1,006           1,589
==================================  ==============  ==============

The extra 583 hold buffers follow from the lanes' clocks arriving earlier
at their pins.

Power grid
----------

The top's own IR check (scripts/layout/ir_drop.tcl, functional load at 1.25
times, the top's 2.5% share) was run by hand on r14's routed layout, with
r14's SPEF and activity, after the grid was rebuilt on it (VDD and VSS
wires and pins removed, the grid script run again, bumps listed again)::

==============================================  ==============  ==============
grid                                            top VDD         top VSS
==============================================  ==============  ==============
committed grid (repeats r14's own check)        4.291%          9.089%
                                                (u_lane7)       (spine)
lane halo 0.945 um in y                         4.291%          4.751%
as above, M8 and M9 2.0 um at 6.25 um           2.467%          2.649%
as above, M7 at 5.4 um (flow/top/pdn.tcl)       1.748%          1.961%
                                                (u_lane3)       (u_lane6)
==============================================  ==============  ==============

- The 9.1% VSS spot lay along y = 69.12 um from x = 180 to 270 um: the
  core's M2 rail just below a lane row ended under the lanes' macro-grid
  halo of 1.08 um, on its centre line, and got no via up to M5. It fed the
  spine's cells from its ends, 90 um away. A halo of 0.945 um in y leaves
  the M5 straps over that rail.
- M8 and M9 now take the layer's widest straps (2.0 um) every 6.25 um, and
  M7 is strapped every 5.4 um, so that its straps cross every lane's M6
  pins.

With the last grid, the lane's own drop at 1.25 times (0.931% VDD, 0.754%
VSS on its own run, runs/lane_eco_2.rst) and the top's together give
2.679% VDD and 2.715% VSS, under the 3% limit. The lane's own check with
the top's grid as its supply reads 0.464% VDD (within its 0.5% share) and
0.523% VSS (over it); with M7 at 2.7 um it read 0.449% and 0.505%, so the
lane's VSS rests on the lane's own grid. All these figures rest on
typical-only SRAM views and the specification's SRAM power, and are
estimates.

signoff/vlsu.toml had fed the top's IR over every M9 strap from end to end
(its ir stage's source list showed this). It now includes
signoff/vlsu_bumps.toml, the bumps' feed points on a 50 um grid of
alternating VDD and VSS (``make top-bumps``, written again for each grid).

DRC classes
-----------

The classes that dominated r14's stopped DRC run (V7.M8.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2, V2.M3.AUX.2, M4.S.5, LIG.S.4-5, V6.M7.AUX.2) are all among the
classes that signoff tolerates in a stock ASAP7 block, so the DRC verdict
turns on the other classes. Following the tool's advice, DRC is left out of
top sign-off runs until the rest passes.

Run r19 and the lane rebuilt
----------------------------

The build folder was rebuilt from commit dda38b3 plus this change. The lane
(``make lane-views LANE_THREADS=8``) repeated its record: a whole
``signoff run signoff/vlsu_lane.toml -j 6`` printed SIGNOFF PASS (29
passed), setup +2.8 ps at SS and hold +4.2 ps at FF, as in
runs/lane_eco_2.rst.

r19 ran on those views (``TOP_LANE_FINAL=1``, 6 threads) from synthesis
through global routing, with the new grid, the multiplexers moved before
the tree (``FLW-0009``: 16 cells) and the repair after global routing::

    Total   19931449   4280002   21.47%   3 / 0 / 6
    worst slack max -210.9
    worst slack min -114.5
    tns max -21680.5

Global routing leaves 6 overflows (r16: 23). Setup at the repaired global
route reads -210.9 ps (r16 without repair: -548.1 ps) and hold -114.5 ps
(r16: -695.2 ps); the paths were not read before the session's end, and
r19 is not routed in detail. The refactored global_route_post.tcl (the
same commands, with the incremental routing in a procedure) has not run.

Not done: r19's detailed route, GDS and sign-off; the shift-mode budgets
per scan phase and the case analysis on the lanes' constant L1 address
bits, which were written but not run, so they are not committed.
