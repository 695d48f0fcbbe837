Lane, run r29: the threshold swap taken to its end
==================================================

r28's lane (runs/lane_route_6.rst) missed setup by 11.4 ps at SS on 43
endpoints after the threshold swap stopped at its limit of ten rounds, each
round still swapping cells on those paths. The swap (flow/lane/vt_swap.tcl)
now runs until no path is within 3 ps of failing or no cell is left to
swap, bounded at 40 rounds (``SWAP_ROUNDS``). The lane's RTL is that of r28
(commit 1a9d12d); the top's later RTL changes do not touch it.

``make lane-views`` at 6 threads found the routed base variant of r28 up to
date, extracted it again with sign-off, and ran the ECO stage again on it
(0 router violations after its rounds), then the swap and the views, in 44
minutes. The swap took 324 cells to SLVT (r28:
282) and ended at its bound of 40 rounds, the last ones swapping one cell
each on paths inside the 3 ps margin::

    Lane swap: 324 cells swapped, setup 2.8 ps, hold 5.7 ps

Sign-off
--------

``signoff run signoff/vlsu_lane.toml -j 3 --record``
(build/signoff/vlsu_lane_r29, 52 minutes)::

    PASS  lock, placement, size, structure, design, grid, equiv, lvs, crossings, power, electrical, parasitics
    FAIL  slack        36 of 37 items passed, 1536 s
            fail pending/setup/func/SS: nothing fails under the pending row vlsu_lane:slack:setup/func/SS: remove the row
    PASS  corners, bench, ir, routing, macros, coverage, rtl, gatesim, drc, mutants, exceptions, clocks, constrained, sdc
    N/A   frozen, rebuilt, antenna, levels, faults
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.002765 hold_slack_ns=0.005689 synth_cells=58697 cell_area_um2=8663.3 die_area_um2=20385 power_mw=60.48
    SIGNOFF FAIL vlsu_lane (not signed off): 26 passed; failed: slack; open: goals

Setup and hold pass at every corner and mode; the only failing item was the
pending row of r28's setup miss, which had nothing left to cover, and the
row was removed. The run wrote the lane's figures to runs/signoff.csv in
place of the frozen lane's. The open goal is the index-to-tag-bit figure
(14 cycles against 6, its own pending row).

A second whole run without the row (``signoff run signoff/vlsu_lane.toml
-j 3``, build/signoff/vlsu_lane_r29b, 55 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  record       17 of 17 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN vlsu_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes, slack, DRC, LVS, IR, clocks, gate-level simulation,
coverage and mutants among them; only the index-to-tag-bit goal is open.

The project's own checks on the same lane (``make layout-lane
LAYOUT_OUT=build/layout_lane_r29 LAYOUT_THREADS=2``, ``make
reset-sim-netlist LEVEL=lane``, ``make scan-shift LEVEL=lane``)::

    PASS utilization: 57.5% of the core, target 53% within 6 points
    PASS slvt share: 7558 of 63949 cells SLVT, 11.8% (at most 25%)
    PASS hold share: 4281 hold buffers, 430.9 of 8663.3 um2 of cells, 4.97% (under 8%)
    PASS lane chains: 36 chains, 8297 flops, longest 231 (at most 250)
    PASS clock skew: func slow clk partition, 8303 pins, 27.7 ps (at most 80)
    PASS clock skew: func fast clk partition, 8303 pins, 20.8 ps (at most 80)
    PASS flat timing: func slow setup, worst slack 2.8 ps; func fast hold, worst slack 5.7 ps
    PASS flat timing: shift, setup and hold at both corners
    FAIL ir drop: lane func VDD, 0.568% of 0.70 V at 1.25 times the load (at most 0.50%), 3.97 mV at FILLER_513_1135
    PASS ir drop: lane func VSS, 0.499% of 0.70 V at 1.25 times the load (at most 0.50%)
    PASS ir drop: lane shift VDD 0.042%, VSS 0.041%
    PASS reset sim vlsu_lane netlist
    PASS scan shift lane

The functional drop at 1.25 times the workload's load, under the top's grid
as the lane's supply, misses the lane's 0.5% share on VDD (r26: VSS at
0.539%, VDD 0.471%); the load is 42.05 mW, 52.56 mW at 1.25 times. It rests
on typical-only SRAM views and is an estimate (signoff/pending
``ir-drop-lane``).
