Run r32: make signoff's stages from a clean folder (RTL of commit 38608bf)
==========================================================================

``make signoff`` from a clean checkout of commit 323ce05 stopped in
``lane-swap-base``: ``do-6_final.sdc`` copies the eco variant's
``5_route.sdc``, which only the ECO stage's ``eco::finish`` writes, so the
threshold swap on the routed base variant left the eco variant without
constraints. r31 had gone through because its folder still held the eco
variant of its abandoned ECO stage. Commit 8c8cadd copies the routed lane's
constraints and scan description into the eco variant before the swap and
sets the lane's default thread count to r31's 12; commit 7a42f1c names the
top's placed grid, which the lane's IR check reads, without the eco
variant's folder, which a top has only after its ECO; commit 40eabde has
``make signoff`` run the DRC-marker check that stands in for sign-off's
M4.W.3 at the top.

r32 ran the stages of ``make signoff`` one after another in a new
``build/`` (the lane's sign-off beside the top's placement and tree),
under the commits above.

Lane
----

``make lane-views`` (12 threads) from an empty folder: 1 hour 58 minutes
to the three views. Global routing read setup at -29.333 ps after its
repair, the router's rounds went 21,961, 3,385, 2,584, 53, 2 and 0
violations, and the swap on sign-off's extraction of the routed lane
printed::

    Lane swap: 157 cells swapped, setup 3.0 ps, hold 10.1 ps

each figure that of r31 (runs/lane_route_8.rst).

``signoff run signoff/vlsu_lane.toml -j 6 --record``
(build/signoff/vlsu_lane, 43 minutes)::

    PASS  lock, placement, size, structure, design, equiv, parasitics, electrical, slack, corners,
          lvs, crossings, grid, exceptions, clocks, constrained, sdc, power, bench, routing, macros,
          coverage, gatesim, drc, ir, mutants, rtl
    OPEN  goals        0 of 1 items passed
          fail bench_index_check_cycles: 14 (at most 6)
    SIGNOFF OPEN vlsu_lane (not signed off): 27 passed; open: goals

The run recorded its 15 figures into runs/signoff.csv, which did not
change: each equals r31's.

The lane's own checks (``make layout-lane``, ``make reset-sim-netlist
LEVEL=lane``, ``make scan-shift LEVEL=lane``, ``make scan-inputs
LEVEL=lane``) gave r31's figures: utilization 57.7%, SLVT 8.1%, hold
buffers 5.26%, 36 chains of at most 235 flops, skew 33.9 ps at SS and
24.9 ps at FF, flat timing setup +3.0 ps and hold +10.1 ps, reset
simulation, shift and scan inputs passing, and IR drop at 1.25 times
failing in func as on r31::

    FAIL ir drop: lane func VDD, 0.504% of 0.70 V at 1.25 times the load (at most 0.50%), 3.53 mV at sram_clock_buffer_5
    FAIL ir drop: lane func VSS, 0.565% of 0.70 V at 1.25 times the load (at most 0.50%), 3.96 mV at sram_clock_buffer_5
    PASS ir drop: lane shift VDD, 0.039% ... VSS, 0.039%

The first IR run failed for want of the top's grid at
``build/top/results/asap7/vlsu/eco/../base/3_place.odb`` although the top
was placed; after commit 7a42f1c it read the database above.

Top
---

``make top-build`` on r32's lane views, from an empty folder, with the
flow's pinned thread counts (placement 4, tree 8, routing 13).

Placement (``make top-report TOP_LANE_FINAL=1 TOP_CORES=2``, ideal clocks,
SS)::

    top 3_place: setup WNS -127.0 ps, TNS -5533.1 ps, hold WNS 9.7 ps
    top 3_place: 55767 cells (6084 flops, 18781 buffers), 7077 um2, SLVT 6.3%, LVT 44.2%

worst on the tag link's response registers behind ``tc_rsp_ready``
(-127.0 ps on ``u_tag_link.response_write``), then its stage 5 value
registers (-71.8 ps) and the trim register (-67.5 ps on
``u_seq.trim_elem[4]``; r30's placement: -40.3 ps).

Tree and hold repair::

    ctl hold, both (all): before repair, hold -138.3 ps, setup -79.0 ps
    ctl hold, both (all): after repair, hold -12.4 ps, setup -79.0 ps
    ctl hold, slow (crossings): after repair, hold 15.8 ps, setup -79.0 ps
    ctl hold, fast (crossings): after repair, hold 15.5 ps, setup 139.0 ps

Global route: no overflow, setup -80.2 ps at SS (hold -28.5 ps with both
corners in one session, which mixes their latencies).

Detailed route (13 threads): 1 hour 51 minutes at a peak of 33.9 GB, its
five rounds at 31,732, 5,648, 4,397, 182 and 18 violations (r29: 45,370
to 7 in 72 minutes); the 18 are left to the ECO, which routes their nets
again (``top-eco-drc-nets``).

Not in this record: the top's final report, sign-off's extraction of the
routed top, the shift hold repair, the ECO, its further routing, the
threshold swap, and the top's sign-off and own checks. They were still
running, or not started, when this record was written, so the top of the
current RTL has no sign-off yet, and ``make signoff`` has not been seen to
finish from a clean folder.

The ECO stage was started again in the next session from the shift hold
stage's database, all earlier stages being in place. It printed::

    Top ECO, as routed: setup -127.4 ps, hold -20.1 ps, TNS -22606.1 ps
    Top ECO, after slew repair: setup -118.1 ps, hold -20.1 ps, TNS -21112.8 ps
    Top ECO, after setup repair: setup -77.3 ps, hold -20.1 ps, TNS -3590.9 ps
    Top ECO, after hold repair: setup -57.2 ps, hold 5.1 ps, TNS -5253.0 ps
    Top ECO: 21825 nets on 1486 changed cells and 15227 cells beside them

Its detailed route of those 21,825 nets stood at 35,808 violations at 80%
of its first round after 46 minutes and 34 GB, and was stopped there, to
give the memory to the lane of the repaired RTL (run r33). The stage
routes again the nets of its 1,486 changed cells and of the 15,227
unchanged cells within its margin of them (flow/eco_common.tcl), as r29's
ECO did for 25,281 nets (runs/top_route_18.rst). Nothing
after the ECO stage (further routing, threshold swap, sign-off, own checks)
was run on r32's top.
