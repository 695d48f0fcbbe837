Run r33: make signoff of the repaired RTL from a clean checkout
==============================================================

The RTL of this run holds two repairs. A whole-line unit-stride data
store's element now waits in E4 on the blocks of every row that its tag
write clears, and ``vlsu_store_apart`` releases strided data stores that
write no byte of an earlier one. The top has 32 scan chains. ``make
signoff`` was started on a clean checkout of commit ebb23ff, in an empty
build folder, at 07:05.

The checkout was moved forward while the run went on, as the spine unit
and the tests were revised: to 0fa1d8f before the lane's sign-off, and to
0bfbe92 before the top. The lane's inputs have the same content in all
three. Between ebb23ff and 0fa1d8f only ``TOP_SCAN_CHAINS`` in
rtl/vlsu_pkg.sv changed among the lane's files, and the lane does not use
it. Every file's date was set back after each checkout so that the flow's
make rebuilt no finished stage. The top was built from synthesis at
0bfbe92, whose RTL is that of 0fa1d8f.

Lane
----

``make lane-views`` (12 threads, then with the swap alone, ``LANE_ECO=0``)
took 1 hour 45 minutes. Synthesis gave 59,962 cells. Global routing read
setup at +20.9 ps after its repair (r32: -29.3 ps). The router took 41
minutes at a peak of 24.4 GB, its rounds at 22,283, 3,428, 2,601, 82, 7,
1, 1 and 0 violations. The swap on sign-off's extraction printed::

    Lane swap: 0 cells swapped, setup 7.7 ps, hold 10.7 ps

``make signoff``'s sign-off run of this lane (build/signoff/vlsu_lane)
printed SIGNOFF FAIL with 25 checks passing::

    FAIL  electrical   7 of 13 items passed, 172 s
            fail slew/func/SS: 17 pins over; worst scan_en_leaf_buffer_293/A 0.3868 ns (at most 0.32)
    FAIL  sdc          18 of 20 items passed, 953 s
            fail input_delay/func: seq_apart[0], seq_apart[1], seq_apart[2] and 4 more: no [[timing.port]] gives input_ns
    OPEN  goals        0 of 1 items passed, 0 s

The sdc check was right: signoff/vlsu_lane.toml gave the new inputs no
budget, and commit 89ee68b gives them the broadcast's 0.96 ns. The slew
pins all hang on one scan-enable net, ``net16909``, which a BUFx16f wire
buffer drives into 34 loads. Among the loads are leaf buffers and five
BUFx6f clones that global routing's timing repair had added. The ECO stage
(flow/lane/eco.tcl) exists for this case. It was run with the commands of
``make lane-eco`` at 12 threads, on sign-off's extraction of the routed
lane, in a copy of the lane folder that then took the folder's place::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    Lane ECO: 214 nets on 1 changed cells and 124 cells beside them

Its router went 733, 75, 46, 2, 2 and 0 violations. ``make lane-vt-swap``
on sign-off's extraction of the ECO's result printed::

    Lane swap: 0 cells swapped, setup 7.6 ps, hold 10.7 ps

and the three views were written again. Commit 95822a4 makes the ECO stage
and its swap the default of ``make lane-views`` (``LANE_ECO=1``).

``make signoff``'s own checks of the lane (``signoff-lane``) then ran on
this ECO result:

=====================  =====================================================
check                  result
=====================  =====================================================
utilization            57.5% of the core (53% within 6 points), pass
SLVT share             13.2%, pass
hold buffers           5.16% of cell area, pass
chains                 36, longest 236 flops, pass
skew                   34.7 ps slow, 25.0 ps fast, pass
flat timing            func setup +7.6 ps (slow), hold +10.6 ps (fast), pass
IR at 1.25 times       func **0.506% VDD, 0.567% VSS** (at most 0.50%), fail;
                       shift 0.039% and 0.040%, pass
reset simulation       netlist, 704 output checks, pass
scan shift             36 of 36 chains, pass
scan inputs            pass
=====================  =====================================================

The IR figures rest on typical-only SRAM views and are estimates; r31 read
0.504% and 0.565%.

The lane's whole sign-off of the ECO result, at commit 5bdb6cf,
``signoff run signoff/vlsu_lane.toml -j 8 --record`` (43 minutes)::

    PASS  placement, size, structure, design, crossings, grid, equiv, parasitics,
          electrical, slack, corners, lvs, routing, macros, exceptions, clocks,
          constrained, sdc, coverage, bench, drc, gatesim, mutants, rtl, power, ir
    OPEN  goals        0 of 1 items passed, 0 s
    figures: synth_cells=59956 die_area_um2=20710 cell_area_um2=8862 power_mw=61.008
             setup_slack_ns=0.00763 hold_slack_ns=0.010699 timed_endpoints=36127
    SIGNOFF OPEN vlsu_lane (not signed off): 26 passed; open: goals

==========================  ==================  ==================
figure                      r31 (38608bf)       r33 (0fa1d8f)
==========================  ==================  ==================
setup, SS                   +3.0 ps             +7.6 ps
output setup, SS            +6.7 ps             +9.2 ps
hold, FF                    +10.1 ps            +10.7 ps
clock slew, TT              22.1 ps             21.3 ps
IR at 1x                    0.249%              0.249%
coverage, lines/branches    100% / 100%         100% / 100%
mutants, all/control        30/30, 20/20        30/30, 20/20
cells routed                65,797              65,311
==========================  ==================  ==================

Top
---

``make signoff`` stopped after the lane's checks with exit 2: its target
had the two levels as prerequisites, so the lane's failure kept make from
the top. Commit 0bfbe92 runs both in turn.

Before that, ``signoff-lane`` had placed the top at 0fa1d8f on the lane's
views before its ECO stage, for the lane's IR check: 62,693 cells, 6,912
flops, setup -54.0 ps at SS, hold +6.9 ps, worst on the trim register.
The top was then started with ``make signoff-top SIGNOFF_LANE_BUILT=1``
at 0bfbe92, and since the lane's timing views were newer than its
synthesis, the flow synthesized and placed it again on the lane's final
views. ``make top-report TOP_LANE_FINAL=1`` on that placement::

    top 3_place: setup WNS -71.6 ps, TNS -3260.6 ps, hold WNS 6.4 ps
    top 3_place: 62457 cells (6912 flops, 19184 buffers), 8235 um2, SLVT 7.0%, LVT 40.0%

Synthesis gave 47,380 cells, the eight lanes among them; r32's RTL gave
40,642. The worst 14 endpoints are all the trim register's, behind the
lanes' fault records (the first-fault reduction, -71.6 to -64.4 ps). The
lanes' inputs meet with +91.9 ps or more (worst lane 7's ``rst_n``), and
the capability broadcast with +122.4 ps. The store apart unit's stages are
not among the endpoints listed. The worst path leaves lane 7's
``flt_elem[6]`` 150 ps after the clock, takes 562 ps through seven
buffers along the row to the spine, and 537 ps in the reduction logic
into ``u_seq.trim_elem[22]``. The scan stitch
gave::

    Top scan stitch: 32 chains, 0 lockup latches, 32 scan outputs buffered

with 203, 3,261, 2,978 and 434 scan flops in groups 0 to 3, one to fifteen
chains each, the longest 218 flops.

Tree and hold repair (8 threads)::

    ctl hold, both (all): before repair, hold -383.8 ps, setup -64.9 ps
    ctl hold, both (all): after repair, hold -173.9 ps, setup -74.1 ps
    ctl hold, slow (crossings): after repair, hold 17.1 ps, setup -74.1 ps
    ctl hold, fast (crossings): after repair, hold 15.0 ps, setup 180.2 ps

The session with both corners mixes their latencies (r32 read -12.4 ps
there); the crossings' hold is repaired one corner a session.

Global route (8 threads) took 33 minutes, seven of its ten extra rounds
(r32 needed four), and left no overflow (M2 to M7 at 8 to 29% usage). The
flow's report after its repair read setup -82.7 ps at SS (TNS -15,739 ps)
and hold -162.5 ps, the latter with both corners in one session, which
mixes their latencies (r32: -80.2 and -28.5 ps). The detailed route
started at 11:44 with 13 threads.

Not in this record: the top's detailed route, sign-off extraction, shift
hold repair, ECO, threshold swap, sign-off and own checks. They were
running, or not started, when this record was written.
