Lane, runs r30 and r31: the replay's wait and the 64-byte block sets
=====================================================================

Two RTL changes reach the lane. A replayed capability pair waits only for
its lane's pending tag write of its own granule (commit 33f78c9), and a
store's element is held in E4 only while the earlier store's set holds both
its line and its 64-byte block, which widens the line-set ports to 32 bits
out and 128 bits in (commit 65b59f7). The lane's pins went from 1,691 to
1,771 (the 80 new line-set bits) on the same outline (core to 142.722 x 142.830 um, 51% of the edge's
slots).

r30 (RTL of commit 65b59f7)
---------------------------

``make lane-views LANE_THREADS=8`` from a clean folder, 2 hours 10 minutes
to the views. Synthesis gave 59,818 cells (r29: 58,697). Global routing
read setup at -23.6 ps after its repair, and the router's rounds ended with
0 violations after 40 minutes at a peak of 22.7 GB. The ECO stage on
sign-off's extraction lightened 2 hold buffers and split one net; its router
ended with 0 violations. The threshold swap stopped after 3 rounds and 62
cells with setup still short::

    Lane swap: 62 cells swapped, setup -30.1 ps, hold 11.8 ps

Read on the swapped database with sign-off's extraction (SS), every failing
endpoint was an ``l1_req`` output, and every cell on the worst path was
already SLVT::

    u_access.replay_address[1]$_DFFE_PP_/CLK                253.7
    ... 43-bit line compare and the mask bit's selection  
    _063530_/Y (AO221x2_ASAP7_75t_SL)                        703.4
    ... the replay's offer into the port multiplexers
    l1_req_addr[26] (out)                                    939.3   required 909.2   -30.1

The replay's new wait compared its line with the pending tag write's on
the way from ``replay_address`` to the replay's offer, which drives the L1
ports directly. Commit 38608bf registers that comparison (it also holds the
replay for the cycle after a new replay is taken or a new tag write is
created, so it still covers every write pending in the current cycle). r30
was not signed off; its databases were kept outside the lane's folder.

r31 (RTL of commit 38608bf)
---------------------------

``make lane-views LANE_THREADS=12`` from a clean folder: synthesis gave
60,118 cells, global routing read setup at -29.3 ps after its repair, and
the router's rounds went 21,961, 3,385, 2,584, 53, 2 and 0 violations in 28
minutes at a peak of 23.7 GB, one hour from synthesis.

The ECO stage did not converge. On sign-off's extraction of the routed lane
it lightened 12 hold buffers on paths short of setup and split one net by 3
buffers, and destroyed the wires of 2,021 nets on its 16 changed cells and
the 1,236 cells beside them. Its detailed route stopped with DRT-1231 on
the SI pin of ``u_access.g_bank[0].u_bank.wait_line[22]``, a cell beside the
changed ones. With the retry of commit 48a6e5e the second attempt went past
that pin, but its rounds stopped falling at 1,862 violations (785 shorts
and 769 end-of-line keep-outs among them, spread over the lower half of
the lane on M2 and M3) and stayed there for over 60 rounds. The stage was
stopped and its database kept outside the flow (build/lane_eco_failed).
Why this ECO, three times the size of r30's (640 nets), left the router
stuck was not traced.

The lane of record is therefore the routed base variant with the threshold
swap alone, on sign-off's extraction of it (``make lane-views LANE_ECO=0``,
target ``lane-swap-base``)::

    Lane swap: 157 cells swapped, setup 3.0 ps, hold 10.1 ps

The swap's database went into the eco variant, with its final files and GDS
written by the flow as after the ECO. The picture (runs/lane_route.png) is
of its GDS.

Sign-off
--------

``signoff run signoff/vlsu_lane.toml -j 8 --record``
(build/signoff/vlsu_lane_r31, about 30 minutes)::

    PASS  lock, placement, size, structure, design, equiv, crossings, grid, parasitics, electrical, slack,
          corners, lvs, routing, coverage, power, bench, macros, gatesim, exceptions, clocks, constrained,
          sdc, ir, drc, mutants, rtl
    OPEN  goals        0 of 1 items passed, 0 s
    figures: ... synth_cells=60112 die_area_um2=20702 cell_area_um2=8887 power_mw=60.801
             setup_slack_ns=0.00303 hold_slack_ns=0.010141
    SIGNOFF OPEN vlsu_lane (not signed off): 27 passed; open: goals

==========================  ===============  ===============
                            r29 (1a9d12d)    r31 (38608bf)
==========================  ===============  ===============
setup at SS                 +2.8 ps          +3.0 ps
output setup at SS                           +6.7 ps
hold at FF                  +5.7 ps          +10.1 ps
clock slew at TT            21.0 ps          22.1 ps
IR drop at 1x (sign-off)    0.26%            0.249%
power (workload, TT)        60.48 mW         60.80 mW
cells routed                63,949           65,797
==========================  ===============  ===============

The worst setup path runs from slot 1's E2 operation number to tag bank 0's
memory enable, the worst output path from ``u_access.response_kind`` to
``l1_req_addr[24]``. The open goal is the index-to-tag-bit figure (14
cycles against 6, its own pending row). The run wrote the lane's figures to
runs/signoff.csv.

The project's own checks on the same lane (``make layout-lane
LAYOUT_OUT=build/layout_lane_r31 LAYOUT_THREADS=2``, ``make
reset-sim-netlist LEVEL=lane``, ``make scan-shift LEVEL=lane``, ``make
scan-inputs LEVEL=lane``)::

    PASS utilization: 57.7% of the core, target 53% within 6 points
    PASS slvt share: 5344 of 65797 cells SLVT, 8.1% (at most 25%)
    PASS hold share: 4649 hold buffers, 467.8 of 8887.0 um2 of cells, 5.26% (under 8%)
    PASS lane chains: 36 chains, 8442 flops, longest 235 (at most 250)
    PASS clock skew: func slow clk partition, 8448 pins, 33.9 ps (at most 80)
    PASS clock skew: func fast clk partition, 8448 pins, 24.9 ps (at most 80)
    PASS flat timing: func slow setup, worst slack 3.0 ps; func fast hold, worst slack 10.1 ps
    PASS flat timing: shift, setup and hold at both corners
    FAIL ir drop: lane func VDD, 0.504% of 0.70 V at 1.25 times the load (at most 0.50%), 3.53 mV at sram_clock_buffer_5
    FAIL ir drop: lane func VSS, 0.565% of 0.70 V at 1.25 times the load (at most 0.50%), 3.96 mV at sram_clock_buffer_5
    PASS ir drop: lane shift VDD 0.039%, VSS 0.039%
    PASS reset sim vlsu_lane netlist
    PASS scan shift lane: 36 of 36 chains
    PASS scan inputs vlsu_lane: 36 scan inputs reach 36 SI pins; scan_en reaches the SE pins of 8442 scan flops

The IR check reads the top's grid from a placed top; with no top in
build/top it failed for want of that database, and was run again
(``make layout-lane-ir``) on r30's placed top (build/top_r30), whose grid is
the top's floorplan's. The load is 42.37 mW, 52.96 mW at 1.25 times, and the
functional drop misses the lane's 0.5% share on both nets at an SRAM clock
buffer (signoff/pending ``ir-drop-lane``). It rests on typical-only SRAM
views and is an estimate.
