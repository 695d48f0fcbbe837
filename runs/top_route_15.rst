Top, run r27: the tree on the routed lane's models, and far registers moved to a nearer leaf
============================================================================================

r27 keeps r26's RTL (commit c3a9287) and its routed lane, and lays out the
top again. It changes two things, each for a cause found in r26's databases
(runs/top_route_14.rst), and makes the lane's verdict of r26 whole.

Lane of r26: a whole sign-off run
---------------------------------

``signoff run signoff/vlsu_lane.toml -j 3`` on the swapped lane of r26
(eco variant, build/signoff/vlsu_lane_r26, 47 minutes), after the bench
figures had been recorded again::

    OPEN  goals        0 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    setup_slack_ns=0.003911 hold_slack_ns=0.006262 synth_cells=57410 cell_area_um2=8430.4
    SIGNOFF OPEN vlsu_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, DRC, LVS, IR, clocks, electrical, gate-level simulation,
coverage and mutants among them. The open goal is the index-to-tag-bit
figure (14 cycles against 6), a row in signoff/pending. The top of r27 uses
this lane's abstract and models.

The project's own layout checks on the same lane (``make layout-lane
LAYOUT_OUT=build/layout_lane_r26 LAYOUT_THREADS=2``)::

    PASS utilization: 57.2% of the core, target 53% within 6 points
    PASS slvt share: 7746 of 61922 cells SLVT, 12.5% (at most 25%)
    PASS hold share: 4120 hold buffers, 414.6 of 8430.4 um2 of cells, 4.92% (under 8%)
    PASS lane chains: 36 chains, 8121 flops, longest 226 (at most 250)
    PASS clock skew: func slow clk partition, 8127 pins, 32.9 ps (at most 80), ...
    PASS clock skew: func fast clk partition, 8127 pins, 23.7 ps (at most 80), ...
    PASS flat timing: func slow setup, worst slack 3.9 ps, total 0.0 ps, 0 endpoints failing
    PASS flat timing: func fast hold, worst slack 6.3 ps, total 0.0 ps, 0 endpoints failing
    PASS ir drop: lane func VDD, 0.471% of 0.70 V at 1.25 times the load (at most 0.50%), 3.30 mV at clkload16
    FAIL ir drop: lane func VSS, 0.539% of 0.70 V at 1.25 times the load (at most 0.50%), 3.78 mV at FILLER_507_1128

Shift mode's skew, flat timing and drop pass as well. The VSS drop under
functional load misses the lane's 0.5% share as on earlier lanes (0.523% on
r20b's build, signoff/pending ``ir-drop-lane``); it rests on typical-only
SRAM views and is an estimate.

What made r26's top worse than r25's
------------------------------------

Probe sessions (not part of the flow) read r26's databases at both corners
with the functional constraints, on placement's wire estimates.

Clock arrival after the tree and phase balance (4_1_balanced.odb), at SS::

    lanes' clock pins         590 to 660 ps
    u_seq registers           828 to 857 ps
    u_tag_link registers      834 to 1,028 ps (group 2)

The latest of group 2's registers hung on a leaf buffer at the spine's
centre whose branch reached it through three wire buffers. 25 registers of
the top hung 40 to 143 um from their leaf buffer, and the latest one lay 112
um from its leaf.

Hold endpoints below 0 ps at FF, by start and end, before hold repair:

==========================================  ==========
paths                                       endpoints
==========================================  ==========
lane outputs to the top's output ports      about 2,000
lane outputs to u_tag_link registers        about 600
u_tag_link to u_tag_link                    372
others                                      about 400
all                                         3,380
==========================================  ==========

The lane-to-port misses come from the ports' reference. The constraints
time every port from the clock arrival of one register, the one whose
arrival lies nearest the registers' mean at every corner (``at_mean_arrival``
in func.sdc). On r26's tree that register was ``u_tag_link.merge_mask[30]``
on the late leaf of group 2, clocked at 599.6 ps at FF; on r27's tree it is
one clocked at 524.6 ps. The same path from lane 2 to ``vrf_out_data[300]``
missed hold by 31.4 ps on r26 and meets it by 19.0 ps on r27, with the
lane's clock pin 22 ps earlier on r27. The lane's clock-to-output at FF is
not the cause: the global-route views give ``vrf_out_data[0]`` 228 ps, the
routed lane's 210 ps.

r26's tree was built on the views of the lane's global route and the routed
lane's models were swapped in after it, which cost setup (-167.7 to -232.2
ps) and a second hold repair (1,344 more buffers). r26's database after the
tree held 8,323 hold buffers, 11.71% of its cell area.

The 135 overflows of r26's global route were all on M6, 1 or 2 a gcell, at
x = 603 to 607 um between y = 80 and 163 um: the east edge of lane 3 beside
the channel to lane 4. The nets were the north-edge scan ports of lane 3
going down to the lane's south pins and two of the tag link's north
outputs. A pitch rounded up to a channel of 12.15 um was tried and stopped
at the floorplan's own check, since the requirements allow channels of at
most 12 um; no pitch that keeps the lane origins on the 0.576 um track
period and the M7 supply pairs at 26 to 30 a pitch gives a channel between
11 and 12 um for this lane. r27 keeps the channel of 10.42 um.

Changes
-------

- ``make top-build`` places the top, builds its tree and repairs hold on
  the routed lane's abstract and models from the start (the lane is routed
  before the top in that order anyway). The targets that ran r26's order
  (``lane-views-early``, ``top-lane-swap``, ``top-lane-reswap``) stay in
  mk/top.mk, outside the build.
- flow/top/leaf_reach.tcl, sourced by cts_post.tcl right after the tree:
  a register farther than 40 um from its leaf buffer moves to the nearest
  leaf buffer of the same tree when that one is at most half as far. On
  r26's tree it moved 25 registers and took group 2's latest register from
  1,028 to 996 ps at SS and setup from -167.7 to -163.4 ps; on r27's tree it
  moved 40 (the farthest from 104.4 um).

Placement and tree
------------------

Placed at 4 threads on the routed lane's views, ``make top-report``::

    top 3_place: setup WNS -24.9 ps, TNS -901.3 ps, hold WNS 9.0 ps
    top 3_place: 48150 cells (5709 flops, 16186 buffers), 6140 um2, SLVT 5.1%, LVT 45.1%

After the tree and phase balance, the probe sessions at SS and FF::

    lanes' clock pins         563 to 608 ps
    u_seq registers           787 to 828 ps
    u_tag_link registers      779 to 881 ps (group 2)
    setup WNS -104.0 ps, 422 endpoints; hold below 0 ps at FF: 1,078 endpoints

Of those 1,078, 411 are u_tag_link to u_tag_link and 521 lane outputs into
u_tag_link; no lane output to a port misses.

==================================  ===========  ===========  ===========
figure                              r25          r26          r27
==================================  ===========  ===========  ===========
setup after the tree (SS)           -73.6 ps     -167.7 ps    -104.0 ps
hold endpoints, repair of both      --           5,470        3,627
  corners (15 ps margin)
hold buffers after the tree         3,570        8,323        3,571
hold-buffer share of cell area      6.60%        11.71%       5.45%
global route overflow               0            135          0
global route setup (flow)           -20.8 ps     -260.5 ps    -49.1 ps
global route TNS (flow)             --           -46,630 ps   -1,473 ps
global route hold (flow)            -59.4 ps     -77.4 ps     -98.4 ps
==================================  ===========  ===========  ===========

The hold figures at global route are the flow's, whose constraints leave
``scan_en`` free: every one of its 20 worst is a scan hop into an SI pin
(u_seq and u_tag_link), which sign-off times only in shift mode. The flow
repairs nothing after global routing; the ECO stage does.

r26's ECO
---------

``make top-eco`` on r26's routed top, against the parasitics of its partial
sign-off, read in its own session::

    Top ECO, as routed: setup -334.5 ps, hold -100.8 ps, TNS -78903.0 ps
    Top ECO, after setup repair: setup -105.6 ps, hold -100.8 ps, TNS -2341.9 ps
    Top ECO, after hold repair: setup -105.6 ps, hold -22.3 ps, TNS -2437.9 ps
    Top ECO: 32712 nets on 2100 changed cells and 25838 cells beside them

Its detailed routing of 32,714 nets began with 37,370 violations and was
stopped in its second round, once r27's global route had shown no overflow
and -49.1 ps, to give r27's detailed routing the memory.

Routing
-------

The ECO of r26 was stopped to free memory, and r27 was routed in detail at
13 threads in 1 hour 22 minutes (peak 31.2 GB): 25,249 violations after the
first round, then 4,618, 3,410, 145 and 8 (4 shorts, 1 metal spacing and 3
end-of-line keep-outs, all on M2 and M3 in the spine between x = 514 and
548 um). r26 left 14 after 1 hour 48 minutes.

Sign-off of r27 as routed (base variant), slack and electrical only
(``signoff run signoff/vlsu.toml -D top=build/top27 -D variant=base -j 2
--only slack,electrical``, build/top27/signoff_base, beside the ECO)::

    fail setup/func/SS: -0.093941 ns (at least 0), u_lane2/tag_req_line[34] to u_tag_link.g_stage[2].value_q[0]$_DFFE_PP_/D; 136 of 18503 endpoints miss, by 3.204 ns in all
    fail output_setup/func/SS: -0.004296 ns (at least 0), u_lane6/l1_req_addr[50] to l1_req_addr[818]; 4 of 4044 endpoints miss
    fail hold/func/SS: -0.096612 ns (at least 0), scan_in[3] to u_seq.seq_turn[27]$_SDFF_PN1_/SI; 25 of 18503 endpoints miss
    fail hold/func/FF: -0.048232 ns (at least 0), scan_in[17] to u_tag_link.ack_seen[6]$_SDFF_PN0_/SI; 106 of 18503 endpoints miss
    fail hold/shift/FF: -0.086237 ns (at least 0), vrf_in_data[929] to u_lane7/vrf_in_data[33]; 1903 of 18503 endpoints miss
    fail slew/func/SS: 923 pins over; worst output6585/A 0.5872 ns (at most 0.32), wire28749/A 0.5679 ns (at most 0.32)
    fail capacitance/func/SS: 27 pins over; worst place32124/Y 102.9 fF (at most 92.16)

==========================  ==================  ==================  ==================
sign-off, as routed         r25                 r26                 r27
==========================  ==================  ==================  ==================
setup at SS                 -99.4 ps (220)      -334.5 ps (1,089)   -93.9 ps (136)
output setup at SS          met                 -132.1 ps (12)      -4.3 ps (4)
func hold at SS             -55.5 ps            -89.0 ps            -96.6 ps (25)
shift hold at FF            -104.4 ps           -135.1 ps           -86.2 ps (1,903)
slew pins over at SS        671                 1,476               923
router violations           24                  14                  8
==========================  ==================  ==================  ==================

Every func hold miss at SS is a scan input port or a scan hop into an SI
pin; sign-off's func mode times them since the port ``scan_in`` is not held.
The shift hold misses are the functional ports into the lanes' and the
top's D pins, as on every earlier top.

The ECO stage (``make top-eco``, 12 threads) read in its own session::

    Top ECO, as routed: setup -93.9 ps, hold -83.1 ps, TNS -3588.2 ps
    Top ECO, after setup repair: setup -16.9 ps, hold -83.1 ps, TNS -22.8 ps
    Top ECO, after hold repair: setup -16.9 ps, hold -37.3 ps, TNS -29.3 ps
    Top ECO: 16137 nets on 857 changed cells and 11192 cells beside them

Its detailed routing of 16,137 nets went from 38,510 violations to 2,516
in two rounds, then stopped with DRT-1231 (no access point at
``u_seq.u_decode.first_upper_unit[48]``/SE), and the stage routed 123 nets
around that pin again and started over, as it is written to. The second
attempt went 41,309, 4,978, 2,497 and 2,444 violations and stopped at its
round limit (``TOP_ECO_ROUTE_ARGS``, ``-droute_end_iter 4``). Of the 2,444
in eco_drc.rpt, 1,003 are end-of-line keep-outs, 573 shorts, 387 metal
spacings, 213 end-of-line spacings and 195 cut spacings, nearly all on M2
and M3 in the spine between x = 300 and 900 um, where the changed cells'
neighbours were routed again among the kept wires. The eco variant is
therefore not fit for sign-off as it stands; the router of the stage needs
more rounds, or fewer nets to route again, and neither was tried in this
run.

A whole sign-off run of the eco variant (``signoff run signoff/vlsu.toml -D
top=build/top27 -j 10``, build/signoff/vlsu_r27) was started after the
stage had written its GDS. Its slack and electrical checks, the last
figures taken before this record was written (the run went on with DRC,
LVS, IR and clocks)::

    fail setup/func/SS: -0.58976 ns (at least 0), tc_rsp_data[53] to u_tag_link.response_data[117]$_DFFE_PP_/D; 146 of 18503 endpoints miss
    fail output_setup/func/SS: -0.003851 ns (at least 0), u_lane6/l1_req_addr[50] to l1_req_addr[818]; 4 of 4044 endpoints miss
    fail hold/func/SS: -0.029429 ns (at least 0), scan_in[11] to u_tag_link.g_stage[4].mask_q[63]$_DFFE_PP_/SI; 5 of 18503 endpoints miss
    fail hold/shift/FF: -0.090383 ns (at least 0), vrf_in_data[929] to u_lane7/vrf_in_data[33]; 1831 of 18503 endpoints miss
    fail slew/func/SS: 434 pins over; worst u_tag_link.g_stage[4].mask_q[58]$_DFFE_PP_/SI 1.262 ns (at most 0.32)

The ECO halved the slew misses and nearly closed func hold, but setup is
worse than as routed (-589.8 against -93.9 ps); the next section finds the
cause, which is not the unfinished routing.

Further routing rounds on the ECO's result
------------------------------------------

``make top-eco-route`` (flow/top/eco_route.tcl, 10 threads) reads the eco
variant's routed database and runs the router again from its wires with
the router's full schedule of rounds. Its first round found 3 violations
(the ECO session's own count after its last round had been 2,444), and its
sixth left none (6_0_eco_route.log, 41 minutes with a peak of 31.4 GB). The
stage then wrote the final report and GDS again (50 minutes in all).

Sign-off's slack, electrical and routing checks on the result
(``signoff run signoff/vlsu.toml -D top=build/top27 -D variant=eco --only
slack,electrical,routing -j 3``, build/signoff/vlsu_r27_rounds)::

    FAIL  routing      6 of 7 items passed, 1533 s
            fail pending/*: nothing fails under the pending row vlsu:routing: remove the row
    fail setup/func/SS: -0.58976 ns (at least 0), tc_rsp_data[53] to u_tag_link.response_data[117]$_DFFE_PP_/D; 146 of 18503 endpoints miss
    fail hold/func/SS: -0.00921 ns (at least 0), scan_in[14] to u_tag_link.g_stage[4].mask_q[62]$_DFFE_PP_/SI; 4 of 18503 endpoints miss
    fail hold/shift/FF: -0.090383 ns (at least 0), vrf_in_data[929] to u_lane7/vrf_in_data[33]; 1831 of 18503 endpoints miss
    fail slew/func/SS: 436 pins over; worst u_tag_link.g_stage[4].mask_q[58]$_DFFE_PP_/SI 1.262 ns (at most 0.32), hold40709/Y 1.221 ns (at most 0.32)
    fail capacitance/func/SS: 48 pins over; worst hold40709/Y 51.25 fF (at most 23.04)

The routing check passes in every item. Setup is unchanged, and its worst
path shows why::

    tc_rsp_data[53] (in)                 1.5599
    hold40681/Y (HB4xp67_ASAP7_75t_R)    2.0688   41.3 fF, slew 0.98 ns
    wire28709/Y (BUFx12f_ASAP7_75t_R)    2.3171
    hold40682/Y (HB4xp67_ASAP7_75t_R)    2.4353
    u_tag_link.response_data[117]/D      2.4757   slack -589.8 ps

The ECO's hold repair put a hold buffer at the port, where it drives the
port's whole wire to the tag link, since its session times a new net by
wire load without the wire. The slew and capacitance misses of the eco
variant are the same buffers (hold40709 drives 51.3 fF). The ECO needs its
hold buffers kept off long nets, or a slew repair that sees their wires;
neither was tried here. r27's RTL is no longer the design's, so r27 gets no
further ECO.
