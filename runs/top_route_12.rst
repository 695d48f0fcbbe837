Lane sign-off again, a top bench check in scan mode, and r24's routing
======================================================================

The build folder came back with the lane, r24's databases up to global
routing and their logs. r24's detailed routing (runs/top_route_11.rst) had
been stopped in its second round, so it was started again from the global
route.

Lane sign-off on the rebuilt lane
---------------------------------

``signoff run signoff/vlsu_lane.toml -j 2`` on the lane rebuilt in the
earlier session (eco variant, build/signoff/vlsu_lane_eco_s16, 6,974 s)::

    SIGNOFF PASS vlsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +2.758 ps at SS and hold +4.214 ps at FF, the figures of the
round of record (runs/lane_eco_2.rst). The top's views come from this lane.

Top bench: a core reset in scan mode
------------------------------------

The top bench caught 25 of the 30 mutants drawn over all modules. Of the
five survivors, mutant 12 holds ``scan_phase3`` at 1 in ``vlsu_clocks``, so
that lanes 3 and 7 and clock group 3 get no edge while ``scan_mode`` is 1.
The control run now ends with ``control.core_reset_on_scan_phases``. Each
lane warms a tag line of its own, clk stops, ``scan_mode`` rises, and
``rst_n`` is held low for 16 ``scan_clk`` cycles and released while the
phases run. Every ready and valid output must be low during the reset, and
``tc_active`` must be high within 24 cycles of its release. Back on clk, the
same load must send exactly one MISS for each lane's line, and
``TAG_MISSES`` must equal the MISS messages seen since the reset. With
mutant 12, lanes 3 and 7 send none. ``signoff run signoff/vlsu.toml --only
bench,mutants -j 2`` then gave::

    PASS  bench (12 runs, about 5.5 s together)
    mutants all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control: 90 % (at least 70), 18 of 20 caught

and ``--only coverage`` passed with lines at 99.79% (1,934 of 1,938) and
branches at 99.64% (818 of 821). The pending row for the mutants was
removed. The remaining survivors in the draw over all modules are:

=====  ===========================  ============================================
 no.   place                        why no test at the ports shows it
=====  ===========================  ============================================
14     lane 2's port-gate reset     only a reset pulse with no rising clk edge
       synchronizer, middle stage   differs, and the lane's ready and valid
       without its clear            flops are cleared by then anyway
16     lane 6's register file,      the write registers load only on a real
       write enable stuck at 1      write, so the macro rewrites the last word
19     scan phase generator's       phases start one scan_clk cycle earlier,
       first stage on the falling   within the 16 cycles that the interface
       edge                         allows
28     lane 7's response queue      its fourth entry is not reached with the
                                    chained tag requests (runs/top_route_9.rst)
=====  ===========================  ============================================

The control-logic survivors 105 and 109 were not analysed.

Detailed routing of r24
-----------------------

``make top-post-tree TOP_WORK=build/top_r24 TOP_LANE_FINAL=1 TOP_CORES=13
TOP_POST_PLACE_STEPS="do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds"`` from r24's global route. The router took
2 hours 41 minutes at 13 threads, with a peak of 31.8 GB, beside a lane
sign-off run and a mutant run of two threads each. Its first round gave the
same count as in the stopped run, so the run repeats at a fixed thread count:

=====  ==========  =======  ==========
round  violations  minutes  r23
=====  ==========  =======  ==========
0      23,612      56       22,923
1       4,094      73        3,854
2       2,931      16        2,610
3         218       9          113
4          17       2            5
=====  ==========  =======  ==========

The 17 left are 3 shorts between signal nets (``_23741_`` and ``net35251``
on M2, ``net27695`` and ``net35251`` on M3, ``net32033`` and
``scan_en_leaf_303`` on M4), two M2 end-of-line spacings with their six
keep-out markers, and six rechecks, all in the spine between x = 550 and
640 um and y = 63 and 70 um. No supply net is among them, where r23 had
two. The final report and GDS took another 36 minutes.

pdngen's warning
~~~~~~~~~~~~~~~~

The ``PDN-0110`` warning of the floorplan (no M5 to M6 via on VSS at
1064.664, 222.44 um) was traced on the floorplan database. There a VSS M6
segment between lanes 6 and 7 is cut at lane 6's edge and overlaps the M5
VSS strap at x = 1064.58 um by 36 nm only, too little for a via. The same
M5 strap crosses the full M6 VSS straps at y = 227.7 and 233.1 um and is
joined there, so no strap is left open.

Hold buffers by what they feed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe session (not part of the flow) on r24's global route follows each hold buffer (and chains of them)
to what it drives: 2,207 of the 5,422 feed a scan flop's SI pin, 1,728 the
output buffers of the top's ports (lane outputs to ports), 67 a flop's D
pin, and the rest logic gates. A session at FF on the balanced tree before
hold repair found 4,900 endpoints under the 15 ps margin: 2,152 scan hops
between the top's flops, 1,674 lane outputs to ports, 658 lane outputs into
the top's flops and 362 paths between the top's flops. The scan hops come
from the chain order. Each chain takes every n-th flop of its clock group
by place (runs/top_route_9.rst), so neighbours in a chain hang on different
leaves of the tree. An order that follows the tree's leaves would remove
most of them, about 3.5% of cell area. That needs the top placed and routed
again, and was not done here.

Sign-off of r24 as routed
-------------------------

``signoff run signoff/vlsu.toml -D top=build/top_r24 -j 10 --record`` from
a clean worktree of commit 025cd1d, with build/ linked in. No ECO ran on r24
after routing, so these are the figures of the routed database as the flow
left it. The worktree has no copy of the locked limits beside it, so the
lock check reads N/A in this run (CI and runs from the repository compare
them).

==============================  ======================  ======================
figure                          r23                     r24
==============================  ======================  ======================
setup, func SS                  -387.9 ps (454)         -216.7 ps (559)
output setup, func SS           -12.7 ps (1)            met
hold, func SS                   -16.2 ps (2)            -115.6 ps (432)
hold, func TT                   -11 ps (4)              -100.9 ps (643)
hold, func FF                   -21.0 ps (29)           -95.2 ps (735)
hold, shift SS                  -324.2 ps (1,861)       -157.1 ps (464)
hold, shift FF                  --                      -93.0 ps (2,052)
output hold, shift              -16.8 ps at FF (121)    met
slew pins over, SS              877                     674
capacitance pins over, SS       91                      13
LVS shorts                      2 (VSS, VDD)            2 (signal nets)
==============================  ======================  ======================

Setup is 171 ps better, but four hold buffers sit on the worst path, a lane's tag request into the link's stage
registers::

     0.6909 ^ u_lane1/clk (vlsu_lane)
     1.0940 v u_lane1/tag_req_line[3] (vlsu_lane)
     1.2620 v hold35521/Y (HB4xp67_ASAP7_75t_R)
     1.4473 ^ hold35574/Y (HB4xp67_ASAP7_75t_R)
     1.5966 ^ hold35575/Y (HB4xp67_ASAP7_75t_R)
     2.1407 ^ hold39624/Y (HB4xp67_ASAP7_75t_R)
     2.2239 ^ u_tag_link.g_stage[1].value_q[30]$_DFFE_PP_/D
    -0.2167   slack (VIOLATED)

Each hold session judges setup at its own corner only. The fast one, which
inserted 4,773 of the 5,422 buffers, saw FF setup at +89 ps and could not
see that a path closes SS setup. Hold repair one corner a session costs
setup as well as area. The worst func hold miss is the scan input into
group 2 of the global route (``scan_in[21]`` to
``u_tag_link.ack_seen[6]``/SI, clock at 913.6 ps). In shift the worst is
``ctl_wdata[0]`` into ``u_ctl.write_data[0]``/D, again a functional port
into a D pin that no flop takes while shifting.

The checks that passed: size, structure, bench, equiv, design, crossings,
coverage, placement, gatesim, grid, rtl, parasitics, corners, macros,
mutants (26 of 30), power, exceptions, constrained and sdc. ``clocks``
(7,936 s) now meets the port registers' skew limit and the slew of the
ctl_clk leaves that r23 missed, and finds one clock pin over the 60 ps slew
limit at TT (70.5 ps at ``u_tag_link.ack_seen[6]``/CLK, in group 2, not
traced).

The run ended at 9,650 s::

    SIGNOFF FAIL vlsu (not signed off): 21 passed; failed: ir, drc, slack; open: routing, lvs, clocks, electrical

ir and drc read as failed only because pending rows at 025cd1d stand over
items that now pass (the VSS drop, and eleven DRC rule groups). Those rows
are removed. ``routing`` finds the router's 3 shorts and its two M2
end-of-line spacings with their keep-out markers. The DRC ran on 591 of the
die's 2,952 windows. Every judged rule is clean except M4.W.3 (r20b had
11,993 markers in 21 rules). M4.W.3 has 10,098 markers, and ``make
layout-top-drc-macros LAYOUT_TOP_DRC=build/top_r24/signoff_full/drc``
places all of them over the lanes' SRAMs::

    drc nested macros: M4.W.3: 10098 of 10098 markers over the partitions' SRAMs
    PASS drc nested macros: every marker of M4.W.3 lies over an SRAM inside a partition

So signoff 1.6d still reads the SRAMs inside the lanes as empty cells. The
'tool:' row was tried again on this run and stays. runs/signoff.csv holds
the run's figures (``--record``). The pending rows of output setup and output
hold were removed, since nothing fails under them.

IR drop
~~~~~~~

Sign-off's ir check now passes (static, 1x, 2% allowed), fed at 558 VDD
and 552 VSS points from signoff/vlsu_bumps.toml::

    VDD  Percentage drop  : 1.72 %   (worst at u_lane7, 1146.02, 150.48 um)
    VSS  Percentage drop  : 1.79 %   (worst at u_lane6, 993.96, 150.09 um)

r23 read 2.323% on VSS at the same place. The VSS/VDD M7 pair on each
lane's centre line and the third M9 strap under each VSS pad took the drop
to about what the estimate on the solver's own network gave (1.7%,
runs/top_route_10.rst). The pending row for VSS was removed. The figure rests
on the specification's SRAM power, so it is an estimate.

Own checks on r24
~~~~~~~~~~~~~~~~~

``make layout-top LAYOUT_TOP=build/top_r24/results/asap7/vlsu/base
LAYOUT_OUT=build/layout_r24 LAYOUT_THREADS=3``, beside the sign-off run::

    FAIL hold share: 5422 hold buffers, 553.3 of 6456.6 um2 of cells, 8.57% (under 8%)
    PASS slvt share: 3493 of 50679 cells SLVT, 6.9% (at most 25%)
    PASS top chains: 24 chains, 5313 flops, longest 230 (at most 250)
    PASS phase shares: 8 lanes and the top's own flops, each phase 20 to 30%
    FAIL clock skew: func slow clk top, 5289 pins, 169.9 ps (at most 100)
    FAIL clock skew: func fast clk top, 5289 pins, 136.5 ps (at most 100)
    PASS clock skew: func slow ctl_clk top, 53 pins, 92.7 ps (at most 100)

Each lane's own skew passes (38.1 ps slow, 31.0 ps fast). clk at the top
spans 797.1 ps (``u_tag_link.g_stage[5]``) to 967.0 ps
(``u_tag_link.g_stage[0]``) at SS, wider than r23 (118.9 ps). The cause was
not traced. The phase balance cells sit on the phase inputs of the scan
multiplexers, not on clk's path, and the tree trim that aims at this spread
was left out (runs/top_route_11.rst).

In shift the phases through the lanes spread 174.6, 167.3, 211.3 and 87.5 ps
at SS (phases 0 to 3; r23 271.0 to 564.9 ps), so the balance stage
narrowed them, but only phase 3 passes. Phase 2 is held back by clock
group 2's own tree (169.9 ps within the top's registers). Flat timing (the
flow's extraction of the top, each lane's SPEF by path) reads func setup
-414.9 ps at SS on 1,803 endpoints against sign-off's -216.7 ps on its own
extraction with the lanes' views. That gap is new (r23: -397.9 against
-387.9) and was not traced. Func hold reads -84.2 ps at SS and -95.2 ps at
FF, and func setup at FF passes (+58.3 ps). Flat shift timing and IR at 1.25
times were still running when this record was written.

``make scan-shift LEVEL=top TOP_FINAL=build/top_r24/results/asap7/vlsu/base``
shifted 312 of 312 chains in all four phases (1,186.6 s), and
``make reset-sim-netlist LEVEL=top`` on the same netlist passed with 1,016
output checks and no unknown bit (305.2 s).

Hold buffers the routed wires could spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe session on the routed lane, with its extraction at both corners,
judged each hold buffer for removal. A buffer qualified if the worst hold
path through it kept 20 ps at each corner without the buffer's delay. Only
5 of its 3,449 hold buffers qualified, and ``remove_buffers`` refused even
those (RSZ-0097), so they were taken out in the database instead. With so
few to gain, the step was not added to the ECO. The share has to come down
where the buffers come from, which is the chain order and the hold repair
of one corner a session.
