Lane, run r28: the RTL of the store line sets and the tag-change token
======================================================================

r28 lays the lane out again from a clean folder with the RTL of commit
1a9d12d (the stores' E4 hold on line sets, the tag-change token, the tag
banks' and return buffer's one-hot writes) and the checks of commit 60aac3f:
``make lane-views`` at 6 threads, 2 hours 15 minutes from synthesis to the
views, then ``signoff run signoff/vlsu_lane.toml -j 3``
(build/signoff/vlsu_lane_r28).

Synthesis gives 58,703 cells (r26: 57,410). With the 87 new south-edge pins
and the larger netlist at 53% utilization the lane is 142.722 x 142.830 um
(r26: 141.642 x 141.750 um). The router's rounds went 21,194, 3,202, 2,362,
51, 3, 3 and 0 violations in 56 minutes. The ECO stage on sign-off's
extraction of the routed lane lightened 3 hold buffers on paths short of
setup and routed 1,079 nets again, 3,430, 148, 66 and 0 violations. The
threshold swap then took 282 cells to SLVT in its ten rounds and stopped at
setup -11.4 ps in its own session (base variant -58.1 ps in the flow's final
report).

Sign-off of the swapped lane
----------------------------

::

    PASS  lvs          7 of 7 items passed, 224 s
    PASS  electrical   13 of 13 items passed, 1105 s
    FAIL  slack        35 of 36 items passed, 1106 s
            fail setup/func/SS: -0.011384 ns (at least 0), u_access.g_bank[1].u_bank.read_index[1]$_DFF_P_/QN to g_slot[0].u_slot.e1_tag$_DFFE_PP_/D; 43 of 16986 endpoints miss, by 0.1774 ns in all
    PASS  corners      11 of 11 items passed, 1106 s
    PASS  equiv        6 of 6 items passed, 1409 s

The failing path runs from the tag bank's read index through a 64-load
buffer and about twenty levels of logic to slot 0's E1 tag register; 25 of
its cells are SLVT after the swap's ten rounds, and the swap stopped at its
round limit with the path still 11.4 ps short. More rounds, a setup repair
or a shorter hit path were not tried in this run.

The rest of the whole run::

    PASS  grid, power, routing, bench, exceptions, constrained, clocks, sdc, coverage, ir, macros, gatesim, rtl, drc, mutants
    OPEN  goals        0 of 1 items passed, 0 s
    FAIL  record       12 of 17 items passed, 0 s
            fail cell_area_um2: 8663.3, recorded as 8408.4 (within 168)
            fail synth_cells: 58697, recorded as 56925 (within 1.14e+03)
    SIGNOFF FAIL vlsu_lane (not signed off): 26 passed; failed: slack, record; open: goals

The open goal is the index-to-tag-bit figure (14 cycles against 6). The
record check compares the run's figures with runs/signoff.csv, which still
holds the figures of the frozen lane; the new logic moved five of them
(cells, areas, endpoints, wire length) past 2%, and the file was not
renewed in this run, since the lane still misses setup.
