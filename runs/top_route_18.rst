Top, run r29: shift hold, ECO, threshold swap and sign-off
==========================================================

This record follows runs/top_route_17.rst on the same build (build/top29d:
the RTL of commit 74bfa60 on r29's lane). The constraints changed at commit
61d4147 before these stages ran: the functional inputs are false in shift
mode and the scan inputs false in functional mode, each with its reason and
proof in the SDC (doc/integration.rst, Timing exceptions at the top).

Exceptions on the base variant
------------------------------

``signoff run signoff/vlsu.toml -D top=build/top29d -D variant=base -j 1
--only sdc,exceptions,constrained`` (build/signoff/vlsu_r29_exc, 88
minutes, most of it in the audits of the two modes)::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=43824 exceptions=12 excepted_endpoints=4718 max_delays_ns=1.25

``make scan-inputs`` on r29's base netlist: 312 scan inputs reach 24 SI
pins and 288 lane scan_in pins through buffers alone, and scan_en reaches
the SE pins of all 5,981 scan flops and the 8 lanes; on the lane's netlist
36 scan inputs reach 36 SI pins, and scan_en the SE pins of 8,297 flops.

Shift hold
----------

With the functional inputs false in shift, the shift hold misses left on
the routed base variant are scan inputs into lane pins: -91.8 ps at FF
into lane 0's ``scan_in[35]``, lanes 0 and 1 worst (their phases reach
them about 250 ps after the phase's mean arrival, from which the ports'
budgets count), then lanes 3 and 7. ``make top-shift-hold`` (one session
at the fast corner on sign-off's extraction, flow/top/shift_hold.tcl, 15 ps
margin, HB4xp67_ASAP7_75t_R chains of a size from each pin's slack at 35 ps
a cell)::

    Shift hold, as routed: hold -91.8 ps, setup 3340.1 ps
    Shift hold, pass 1, 113 pins short of the margin, 193 cells so far: hold -2.5 ps
    Shift hold, pass 2, 3 pins short of the margin, 196 cells so far: hold 2.7 ps
    Shift hold, pass 3, 0 pins short of the margin, 196 cells so far: hold 2.7 ps

The first version of the stage called ``repair_timing -hold``, which
legalized the whole top after each buffer (two minutes a time at 266
endpoints); it was stopped and replaced by the chains.

The ECO stage
-------------

``make top-eco`` at 12 threads on sign-off's extraction of the base
variant, reading the shift hold stage's database and counting its 196
cells as changed (its own session's figures)::

    Top ECO, as routed: setup -103.3 ps, hold -26.8 ps, TNS -24468.6 ps
    Top ECO, after slew repair: setup -99.8 ps, hold -26.8 ps, TNS -21315.7 ps
    Top ECO, after setup repair: setup -24.6 ps, hold -26.8 ps, TNS -222.5 ps
    Top ECO, on placement's estimates: setup -36.0 ps, hold -13.3 ps, TNS -863.4 ps
    Top ECO, after hold repair: setup -36.0 ps, hold 5.8 ps, TNS -863.4 ps
    Top ECO: 25281 nets on 1500 changed cells and 18853 cells beside them

With the scan inputs' setup false in the flow's constraints, the setup
repair went on past lane 4's ``scan_in[22]``, where r29's first ECO had
stopped at -49.8 ps, to -24.6 ps. The router took the 25,283 nets in 72
minutes at a peak of 35.1 GB: 45,370, 3,600, 1,783, 113 and 7 violations
after its five rounds. The 7 are two long shorts on M7 over lanes, each
143 um between two wire-buffer nets of the slew repair (``net42037`` and
``net42025``, ``net35127`` and ``scan_out[143]``), two spacing and
end-of-line marks on M2 (``_29490_`` and ``tag_req_mask[305]``) and one on
M3 beside a VSS rail.

``make top-eco-route`` started from those wires; its first two rounds
passed over the whole die in about 27 and 25 minutes each and left the 7
as they were, and it was stopped.

The threshold swap
------------------

On sign-off's extraction of the ECO's result (``signoff run ... -D
variant=eco --only parasitics``, build/top29d/signoff_eco_parasitics), the
swap (flow/vt_swap.tcl with SWAP_LEVEL=top and SWAP_HOLD_BACK=1, both
corners in one session) took 441 cells to SLVT in 9 rounds (120, 144, 87,
59, 22, 5, 2, 1 and 1 a round) and stopped with no swappable cell on the
paths still short; one cell went back to its old master::

    Top swap: 441 cells swapped, setup -37.1 ps, hold -356.8 ps
    Top swap: 1 cells swapped back, setup -37.1 ps, hold -356.8 ps

The session's hold figure mixes the corners (ctl_clk, a generated clock,
takes the slow corner's latency at the fast one). The swap ran with
SWAP_OUTPUT set to a file of its own while the routing rounds ran; that
database, which is what ``make top-vt-swap`` computes from the same
inputs, was then taken as the eco variant's 6_1_fill.odb and written to
its final database and GDS (``do-6_final.sdc do-6_report do-gds``).

One corner a session on the swapped database (sign-off's extraction):

- SS, functional: setup -54.4 ps, TNS -8.0 ns. The worst forty endpoints
  are all lane outputs to ``l1_req_*`` ports: lane 3's
  ``l1_req_addr[79]`` leaves its pin 902.0 ps after the lane's clock pin
  (615.1 ps), with 164.6 ps of slew into 25.2 fF of wire, and the port's
  buffer adds 60.1 ps, against a required time of 1,523.1 ps (the 500 ps
  outside budget from the registers' mean arrival of 808.1 ps).
- FF, functional: hold -35.7 ps at ``u_tag_link.response_count[1]``'s D
  pin, -22.1 ps at lane 0's ``l1_req_ready[1]``, and eight more endpoints
  between -8.1 and -1.4 ps (tag link counts and request registers, lane
  ``l1_req_ready`` and ``vrf_in_index`` pins). The same figures with the
  441 swaps taken back: the misses come from the ECO, whose hold repair
  timed the new buffers on placement's estimates (+5.8 ps there).

Sign-off
--------

``signoff run signoff/vlsu.toml -D top=build/top29d -D variant=eco -j 10
--record`` (build/signoff/vlsu_r29, 64 minutes) prints SIGNOFF FAIL::

    PASS  lock, size, design, bench, placement, coverage, equiv, grid, gatesim, parasitics,
          corners, macros, rtl, mutants, power, ir, exceptions, constrained, sdc
    FAIL  structure    fail latch: 3 latches not listed under [[allow]] what = "latch" (the chains' *_lockup)
    FAIL  crossings    fail unlisted/func: 288 crossings with no [[crossing]] entry: scan_in[311] (asynchronous) to u_lane7.scan_in[35] (clk)
    FAIL  routing      the router's 7 violations: M7 shorts net35127 to scan_out[143] and net42025 to net42037,
                       M2 spacing and end-of-line between _29490_ and tag_req_mask[305], M3 spacing beside VSS
    OPEN  slack        fail setup/func/SS: -0.042693 ns, tc_req_ready to u_tag_link.tc_req_value[49]$_DFF_P_/D; 151 of 19358 endpoints miss
                       fail output_setup/func/SS: -0.01336 ns, u_lane3/l1_req_addr[79] to l1_req_addr[463]; 10 of 4044 endpoints miss
                       fail hold/func/FF: -0.002366 ns, u_clocks.u_core_reset.u_second/QN to u_tag_link.tc_req_gen$_SDFF_PN0_/D; 4 endpoints miss
    OPEN  electrical   slew over on 384 pins at SS (worst place35608/A 0.5887 ns), 170 at TT, 161 at FF, in both modes
    OPEN  clocks       slew at TT 248.76 ps at u_ctl.ctl_rdata[16]$_SDFFCE_PN0P_/CLK; 17 of 6019 pins over, in both modes
    OPEN  lvs          2 shorts: net35127 to scan_out[143], net42025 to net42037
    OPEN  drc          M4.W.3: 5538 markers (the deck ran on 600 of the die's 3000 windows)
    OPEN  levels       the lane's run r29b says OPEN
    OPEN  goals        bench_strided_elements_per_cycle 8.4 (at least 16)
    figures: synth_cells=40266 die_area_um2=2.9256e+05 cell_area_um2=7841.7 wire_length_um=2.3099e+06
             power_mw=505.48 setup_slack_ns=-0.042693 hold_slack_ns=-0.002366 ir_drop_pct=1.841
             clock_latency_ns=0.962 clock_skew_ns=0.208 port_skew_ns=0.173 clock_slew_ps=248.76

Shift hold passes at every corner, as do SS hold and every mode's hold
but func at FF. The record wrote 18 of the top's figures to
runs/signoff.csv. With the lockup latches allowed by name pattern and the
scan inputs' functional-mode crossing listed as static
(``signoff/vlsu.toml``), a run of those two checks passes
(``--only structure,crossings``, build/signoff/vlsu_r29_sc)::

    PASS  structure
    PASS  crossings    4 of 4 items passed
            note: listed with a reason, and not verified: static/scan_in

The 151 setup misses are all tag link registers (52 ``tc_req_mask``, 45
``tc_req_value``, 39 ``tc_req_line``, then the invalidate and response
lines): ``tc_req_ready`` arrives at 1,586 ps (680 ps outside from the
reference register's 849 ps), crosses to the link in 44 ps, and an AND3
and a 69-load buffer take 114 ps more before the head's next-value gates.
The trim register's paths meet by 6.4 ps. ``make layout-top-drc-macros`` on
this run's DRC: every one of the 5,538 M4.W.3 markers lies over an SRAM
inside a lane (pass).

Own checks
----------

On the eco variant's database and netlist (``LAYOUT_TOP=build/top29d/
results/asap7/vlsu/eco``, build/layout_r29):

==============================  =============================================
check                           result
==============================  =============================================
scan inputs                     pass: 312 reach 24 SI and 288 lane scan_in pins
scan shift                      pass: 312 of 312 chains
reset simulation, netlist       pass
hold-buffer share               pass: 3,967 buffers, 5.14% of cell area
SLVT share                      pass: 4,969 of 60,088 cells, 8.3%
chains                          pass: 24, longest 250, a lockup at each of
                                the three crossings; phase shares pass
skew, func                      clk through the lanes 96.6 ps SS (pass),
                                100.8 ps FF (fail); ctl_clk 114.8 ps SS,
                                101.2 ps FF (fail)
skew, shift                     the top's own groups 15.1 to 88.2 ps SS and
                                each lane 27.7 ps (pass); through the lanes
                                194.1 to 215.4 ps SS, 121.6 to 168.3 ps FF
                                (fail), the lanes clocked later
flat timing, func               fast setup +20.1 ps (pass), fast hold -13.4 ps
                                on 7 endpoints (fail); slow setup -462.1 ps
                                on 1,949 endpoints (fail), slow hold +2.8 ps
flat timing, shift              setup met at both corners (+2,823.1 ps SS);
                                hold -1.3 ps at SS on 1 endpoint and -14.0
                                ps at FF on 10 (fail)
IR drop at 1.25 times           not finished at this record's commit: its
                                workload simulation of both netlists was
                                still being built after 20 minutes
==============================  =============================================

Flat timing disagrees with sign-off's timing through the lanes' models by
about 420 ps at SS. Its worst path runs from the tag link's
``lane_rsp_line[4]`` to lane 0's ``u_access.queue_line[133]``, where the
lane's input hold buffer ``u_lane0/hold13376`` takes 1,177 ps with its
wire, after a 98 fF net on the top. Which of the two is right (the lane's
model of its input or the stitched parasitics) has not been traced.
