Top, run r23: tag requests chained under the lanes; r22's ECO
==============================================================

The build folder came back from the last session with the lane, r20b, r22
and their sign-off runs in place, so the lane was not rebuilt.

ECO on r22 with the flow's cells barred
---------------------------------------

``make top-eco TOP_WORK=build/top_r22 TOP_LANE_FINAL=1 TOP_CORES=10`` ran
the corrected ECO script (the flow's ``DONT_USE_CELLS`` barred, hold
buffers freed only for hold repair). In the session's view setup went from
-447.0 to -212.7 ps and hold to +5.2 ps. Every net was routed again on its
guides, and the router's one round left 31,109 violations (27,318 as
routed). Sign-off of the result (``-D variant=eco``, parasitics, slack and
electrical, build/signoff_top_r22eco2)::

    fail setup/func/SS: -4.6927 ns, u_seq.seq_load_cap to u_lane0/seq_load_cap; 1320 of 17703 endpoints miss
    fail slew/func/SS: 1354 pins over; worst wire48189/A 10.22 ns (at most 0.32)
    fail capacitance/func/SS: 175 pins over; worst wire48594/Y 238.6 fF

Routing every net again on a top whose router leaves tens of thousands of
violations made it far worse, so the eco variant of r22 is not used, and
the ECO stage waits for a top that routes cleanly.

Cause of the crowding
---------------------

The router's 27,318 violations on r22 lie 85% between x = 500 and 700 um,
on M2 (45%) and M3 (24%), in the spine's centre. The tag link took every
lane's request payload (kind, line, mask and value, 175 bits) to registers
there, so four request buses a side crossed the centre, against the plan's
budget of about 600 east-west wires a side, which assumes the chained tag
requests of the plan (Floorplan).

Changes in r23
--------------

- RTL: each lane's misses and writes go to a stage under that lane, which
  passes them inward lane to lane and merges equal lines; the centre merges
  the two chains' heads. INV_ACKs still go straight to the centre
  (doc/plan.rst). The lane is unchanged. The top bench and coverage pass.
  The mutant draw moved, and the bench now catches 25 of 30 (pending row
  ``vlsu:mutants:all``): the new survivor needs a write acknowledgement in
  the fourth entry of lane 7's response queue, which monitors on the RTL
  never saw filled in any run once the chains free a lane's port within
  about a cycle. The check ``tag_races.response_queue_full`` no longer
  reaches that entry either, and its comment now says so.
- The first placement cut the top's scan chains west to east. The chains'
  stages spread the tag link's flops over the whole spine, so a chain of
  its clock group ran from lane 0 to the scan ports over lane 4:
  ``scan_out[6]`` missed setup by 331.8 ps at placement. Each chain now
  takes every n-th flop of its group by place and runs out from the ports
  and back on each side (flow/top/scan_stitch.tcl).
- A second placement kept each stage's copy of its lane's request, which
  took the top to 6,700 scan flops and 280 flops a chain (250 allowed). The
  stages now read their lane's request registers through the ports, which
  sit beside them.
- After the tree: the tree builder took the ctl_clk gate's clock pin for a
  macro's and balanced it with 28 delay buffers (700 ps), and the gate's
  enable missed hold by 597.4 ps against the divider::

      781.04 ^ u_clocks.g_group[0].u_mux.u_select/Y
     1523.96 ^ delaybuf_105_clk/Y     (28 delay buffers)
     1696.25 ^ u_clocks.u_ctl_gate.u_gate/CLK
     -597.41   slack (VIOLATED)

  cts_post.tcl removes that chain. It also repairs scan_mode's net for the
  group multiplexers' clones (r22's worst slew, 2.0 ns), and frees the hold
  buffers only for hold repair.
- Hold between clk and ctl_clk is repaired in one session a corner
  (``make top-ctl-hold``): slow -333.2 to +16.0 ps (168 buffers), fast
  -52.1 to +15.0 ps.

Commands (the tree at 4 threads, global route at 8, routing at 12)::

    make top-place TOP_WORK=build/top_r23 TOP_LANE_FINAL=1 TOP_CORES=4
    make top-tree TOP_WORK=build/top_r23 TOP_LANE_FINAL=1 TOP_CORES=4
    make top-post-tree TOP_WORK=build/top_r23 TOP_LANE_FINAL=1 TOP_CORES=8 TOP_POST_PLACE_STEPS=do-5_1_grt
    make top-post-tree TOP_WORK=build/top_r23 TOP_LANE_FINAL=1 TOP_CORES=12 \
      TOP_POST_PLACE_STEPS="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"

==============================  ==================  ==================
figure                          r22                 r23
==============================  ==================  ==================
top flops, cells (placed)       --                  5,349, 44,647
placement, setup (ideal clock)  --                  +11.7 ps
clock tree, setup after repair  -32.0 ps            -45.9 ps
tree's hold buffers             1,580               3,110
global route overflow           6                   0
global route demand             4,291,985           3,473,338
global route wirelength         2,594,461 um        2,101,639 um
global route, flow's setup      -362.7 ps           -232.1 ps
==============================  ==================  ==================

The worst path at global route is now the controller's response into the
link's queue counts (``tc_rsp_*`` to ``u_tag_link.response_count``).

Detailed routing
----------------

With no overflow the router got five rounds (flow/top/config.mk). At 12
threads they took 78 minutes, with a peak of 30.4 GB::

    round   violations
    0       22,923      (r22's one round: 27,318)
    1        3,854
    2        2,610
    3          113
    4            5

The routed picture (runs/top_route.png) is of r23's GDS, drawn without the
M8 and M9 straps.

Sign-off of r23 as routed
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/vlsu.toml -D top=build/top_r23 -j 5 --only
parasitics,slack,clocks,electrical --out build/top_r23/signoff_parasitics``:

==============================  ==================  ==================
figure                          r22                 r23
==============================  ==================  ==================
setup, func SS                  -447.0 ps (1,051)   -387.9 ps (454)
setup, func TT                  -156.6 ps           -67.6 ps (47)
setup, func FF                  -36.0 ps            met
output setup, func SS           -106.3 ps           -12.7 ps (1)
hold, func SS                   -208.0 ps (113)     -16.2 ps (2)
hold, func FF                   -159.1 ps (334)     -21.0 ps (29)
hold, shift SS                  -257.3 ps (2,475)   -324.2 ps (1,861)
output hold, shift              -52.6 ps at SS      -16.8 ps at FF (121)
slew pins over, SS              1,725               877
capacitance pins over, SS       6                   91
==============================  ==================  ==================

The worst setup path is the controller's response data into the link's
response queue. The port's input delay is 680 ps after the registers' mean
clock arrival (944 ps), and the tree's hold repair put an HB4xp67 at the
port, which drives 35 fF of wire to the spine in 474 ps::

     1.6244 ^ input external delay
     1.7033 ^ tc_rsp_data[63] (in)
     2.1775 ^ hold40277/Y (HB4xp67_ASAP7_75t_R)
     2.3836 ^ u_tag_link.response_data[63]$_DFFE_PP_/D
    -0.3879   slack (VIOLATED)

Hold between clk and ctl_clk is met at every corner; the two func hold
misses at SS are a scan input and a tag controller input (-16.2 ps). In
shift, hold still fails on the functional ports into the lanes, as in r22.

``clocks`` (51 minutes) puts 3 of the 1,060 port registers over 62.5 ps
from their mean (74.5 ps at SS, a chain register under lane 4; r22: 7
registers, 108.1 ps at FF), and finds 20 clock pins over the 60 ps slew
limit at TT (177 ps at ``u_ctl.write_word[1]``, a leaf of the ctl_clk tree,
which r22 met; not traced).

The rest of the checks, drc and the function checks that CI runs left out
(``--only lock,design,gatesim,size,equiv,rtl,structure,crossings,frozen,
placement,macros,grid,routing,antenna,power,ir,lvs,corners,sdc,constrained,
exceptions,rebuilt,levels,goals,faults,record -j 6``, 58 minutes,
build/signoff_top_r23_rest):

==================  ========  ====================================================
check               verdict   r23
==================  ========  ====================================================
lock, design,       pass
crossings,
placement, grid,
corners, macros,
gatesim, power,
rtl, size, equiv,
structure, sdc,
constrained,
exceptions, levels
lvs                 open      2 shorts: VSS to tc_rsp_data[59], VDD to net40247
                              (r22: 1,612)
routing             open      no open net; 2 shorts and 4 M6 short markers on V6 at
                              the south edge of u_lane4 (620.3, 147.3 um), and 1 M3
                              spacing marker (621.9, 63.7 um)
ir                  open      VDD passes; VSS 2.323% at u_lane6 (2% allowed)
goals               error     the bench's rate figures are not in a run without
                              bench
record              error     a run without --record writes no row
==================  ========  ====================================================

The two errors come from the checks left out of this run; the function
checks passed in the CI run of commit 4332034 (10 passed, 0 failed).

Own checks on r23 (``make layout-top`` on r23's database, build/layout_r23)::

    FAIL hold share: 5187 hold buffers, 528.8 of 6460.3 um2 of cells, 8.19% (under 8%)
    PASS slvt share: 3520 of 50568 cells SLVT, 7.0% (at most 25%)
    PASS top chains: 24 chains, 5313 flops, longest 230 (at most 250)
    PASS phase shares: 8 lanes and the top's own flops, each phase 20 to 30%
    FAIL clock skew: func slow clk top, 5289 pins, 118.9 ps (at most 100)
    FAIL clock skew: func fast clk top, 5289 pins, 110.3 ps (at most 100)
    PASS clock skew: func slow ctl_clk top, 53 pins, 65.3 ps (at most 100)
    FAIL flat timing: func slow setup, worst slack -397.9 ps, 2832 endpoints failing
    FAIL flat timing: func slow hold, worst slack -6.9 ps, 2 endpoints failing
    PASS flat timing: func fast setup, worst slack 89.9 ps
    FAIL flat timing: func fast hold, worst slack -39.2 ps, 110 endpoints failing

The hold-buffer share now fails: the tree's repair inserted 3,110 hold
buffers, and the sessions of one corner each 168 at the slow corner and
603 at the fast one, where 921 endpoints missed hold that the tree's
two-corner session had not shown. Shift-mode skew through the lanes reads
271.0 to 564.9 ps (r22: 340.8 to 495.8 ps). Flat timing in shift at the
slow corner meets setup (+2888.6 ps) and misses hold by 362.0 ps on 2,297
endpoints, D pins of lane flops behind functional ports
(``u_lane0/u_tracker.g_port[0].entry[1]``), which no flop takes while
shifting. Flat
shift timing at the fast corner and the IR check at 1.25 times had not
finished when this record was written, and the scan shift and reset
simulations were not run on r23. DRC was not run on r23.

The tree's hold buffers number 3,110 (r22: 1,580), and several of them sit
at input ports and drive long wires, which also gives the worst slew pins.

IR on VSS reads 2.323% at u_lane6 (993.96, 150.09 um), the same figure and
place as r22, so the router's shorts (1,612 in r22, 2 in r23) were not its
cause. A count of the top's grid vias inside each lane's outline on r23's
database finds the same grid over every lane (VSS: 650 to 676 V6, 598 to
621 V7, 506 to 529 V8), so the top's grid over lane 6 is not the difference
either. What changed at lane 6 between r20b (0.74%) and r22 is not traced.

ECO on r23
----------

``make top-eco TOP_WORK=build/top_r23 TOP_LANE_FINAL=1 TOP_CORES=6`` with
the parasitics of the sign-off run above, routing only the changed nets
(mk/top.mk now defaults to that, with five router rounds). In its session::

    Top ECO, as routed: setup -382.7 ps, hold -20.1 ps, TNS -58833.7 ps
    Top ECO, after slew repair: setup -229.7 ps, hold -20.1 ps, TNS -34574.1 ps
    Top ECO, after setup repair: setup -18.7 ps, hold -20.1 ps, TNS -53.8 ps
    Top ECO, after hold repair: setup -18.7 ps, hold 5.1 ps, TNS -56.8 ps
    Top ECO: 15899 nets on 769 changed cells and 10930 cells beside them

The first two attempts were stopped as their router started, with 1 and 3
GB of memory left beside the sign-off runs (the first by a memory guard).
The third ran alone at 8 threads. Its router's first round passed over the
whole die, not only the changed nets, at about four minutes a tenth (905
violations at 10%), and it was stopped there for the session's time. So the
ECO has no routed result and no sign-off, and its session's -18.7 ps rests
on sign-off's extraction of r23 with the new nets estimated from their wire
loads.
