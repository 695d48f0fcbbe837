# VLSU

The VLSU is the capability-checked vector load/store unit of one core of a
64-core server processor. It checks every element of a vector memory
operation against the base register's 128-bit CHERI capability and moves up
to 128 bytes per cycle between the vector register file and the L1. It is
built in ASAP7 at 800 MHz as a top level `vlsu` with eight copies of the
hardened lane partition `vlsu_lane`, 48 SRAM macros in all.

![Routed lane partition, run r29 (current RTL) after its ECO and threshold swap](runs/lane_route.png)

![Top, run r29 as routed before its ECO (current RTL), M8 and M9 straps not drawn](runs/top_route.png)

The design is **not signed off**. The lane of the current RTL, run r29
(runs/lane_route_7.rst), prints SIGNOFF OPEN in a whole sign-off run: 28
checks pass, slack, DRC, LVS, IR, clocks, gate-level
simulation, coverage and mutants among them, and the index-to-tag-bit goal
is open (14 cycles against 6). The top of the current RTL, run r29, is
placed on that lane, its tree built and its hold repaired, globally
routed with no overflow at -53.2 ps of setup and routed in detail, where
sign-off reads -103.3 ps (runs/top_place_9.rst, runs/top_route_17.rst). Its
ECO stage had not finished at this commit, so the top has no whole sign-off
run on this RTL.

Since the last routed top (r27, RTL of commit c3a9287) the RTL changed for
failing bench checks and for the top's timing (Status below): the reset
generation is cleared by a core reset of 64 cycles or more and toggled by a
shorter one, a unit-stride operation that wraps past 2^64 and a strided
operation get the granules they can really touch, stores wait element by
element in E4 on the lines of earlier stores instead of at issue, a
capability store orders only its tag-changing elements, through a spine
token, and the tag link's queues take the tag controller's late inputs at
their last gates. The benches of both levels, the four-state reset
simulation with traffic and the rate figures are measured on this RTL;
layout figures below name the run they come from.

The last routed top is r27 (runs/top_route_15.rst). As routed it missed
setup by 93.9 ps at SS and hold on scan inputs, and its ECO stage missed
setup by 589.8 ps through hold buffers that it put at the tag
controller's data ports; further router rounds on the ECO's result left no
violation and pass sign-off's routing check. The top has had no whole
sign-off run since r24.

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the tag protocol models in
`doc/tag_protocol.rst`, the integration notes in `doc/integration.rst`, and
the run records in `runs/`.

## Targets and results

Each figure names the run that gave it (`runs/` records its RTL and
settings). Figures that involve SRAM timing or power rest on the kit's
typical-only SRAM views and the specification's SRAM power, and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| unit-stride rate | 128 B/cycle | 128 B/cycle, the lower of loads and stores (48 back-to-back 1 KiB stores also at 128) | tb/vlsu_tb.sv test=workload (RTL of commit 1a9d12d) |
| strided rate | 16 elements/cycle | **8.40**, missed: the lower of loads (16) and stores of the loads' shape (stride 24, 1 KiB apart), which span three lines and wait in E4 on the line set of the store before; stores of one line each 16.00 at L1 latencies 2 to 4 | tb/vlsu_tb.sv test=workload (RTL of commit 1a9d12d) |
| indexed rate | 16 elements/cycle | 16, the lower of loads (16; capability gather 8, two slots each) and stores (16.00 at L1 latencies 2 to 4); untagged capability scatter of one line each 8.00, over 16 lines 4.60, with random tags 0.05 | tb/vlsu_tb.sv test=workload (RTL of commit 1a9d12d) |
| index to check and tag bit at the lane outputs | at most 6 cycles | **14**, missed: a capability element's tag bit leaves only with its data beat at an L1 hit latency of 4; the check leaves in 4 (fault record) or 6 (L1 request) | tb/vlsu_lane_tb.sv gather workload (sign-off figure bench_index_check_cycles) |
| bench runs | all pass | all pass at each level (lane in r29's sign-off, top on the RTL of commit 74bfa60) | runs/lane_route_7.rst, runs/top_place_9.rst |
| lane coverage | 90% of lines and branches | 100% and 100% | `signoff run --only design,bench,coverage,mutants`, RTL of commit 1a9d12d |
| lane mutants | 85% of all, 70% of control | 96.7% (29 of 30), 100% (20 of 20) in control logic; the survivor 33 changes no port (slot 1's failing bit of a unit-stride capability element, whose request takes slot 0's values) | `signoff run --only design,bench,coverage,mutants` on the lane with the checks of commit 45012b7 |
| top coverage and mutants | as the lane | lines 99.91%, branches 99.67%; mutants 28 of 30 (93.3%) over all modules and 20 of 20 in control logic; the survivors change no port that the specification defines: 18 holds a return buffer's write enable at 1, which writes the last write's word again each cycle, since the write's address and data registers keep it, and 21 clocks the scan reset synchronizer's first stage on the falling edge, which starts the phases one scan_clk cycle earlier, within the 16 cycles after `scan_mode` rises that doc/interface.rst leaves free | `signoff run --only design,bench,coverage,mutants` on the top, RTL of commit 74bfa60 |
| lane cells | 21,000 planned (setting 42,000) | 58,697 at synthesis, 63,949 routed (r29) | runs/lane_route_7.rst |
| top cells of its own | 17,000 planned (setting 34,000) | 29,790 at synthesis, 45,577 placed | runs/top_route_2.rst (r10) |
| lane setup at SS, routed | WNS at least 0 | +2.8 ps (r29 lane of the current RTL after its ECO and threshold swap, sign-off); r28 -11.4 ps after ten swap rounds | runs/lane_route_7.rst, runs/lane_route_6.rst |
| lane hold at SS and FF | at least 0 | +5.7 ps (r29 lane, sign-off) | runs/lane_route_7.rst |
| lane shift mode | at least 0 | met at every corner (r29 lane, sign-off) | runs/lane_route_7.rst |
| lane flat timing | at least 0 | func slow setup +2.8 ps, fast hold +5.7 ps, shift met (r29 lane) | runs/lane_route_7.rst |
| top setup at SS, placement | WNS no worse than -62 ps | -44.8 ps (r29, current RTL; r28 -224.2 ps); after the tree -30.6 ps, at global route -53.2 ps (r29) | runs/top_place_9.rst, runs/top_route_17.rst |
| first-fault reduction | one cycle | one cycle from the lanes' records to the trim register; **-44.8 ps** at placement, the placed top's worst path (r29); not among the worst twenty at global route | runs/top_place_9.rst, runs/top_route_17.rst |
| capability broadcast | one cycle | +191 ps at placement | runs/top_route_2.rst (r10) |
| lane utilization | 53% | 57.5% of the core, 142.722 x 142.830 um die (r29) | runs/lane_route_7.rst |
| lane routing | no violation | 0 router and 0 DRC violations, LVS pass (r29 lane, sign-off) | runs/lane_route_7.rst |
| top global route | no overflow | 0 (r29, r27, r24 and r23); 135 in r26, 6 in r22, 749 in r14 | runs/top_route_17.rst, runs/top_route_15.rst, runs/top_route_11.rst |
| top setup at SS, routed | WNS at least 0 | **-103.3 ps** (r29, sign-off, 917 endpoints, as routed before its ECO; r27 -93.9 ps, r26 -334.5 ps) | runs/top_route_17.rst, runs/top_route_15.rst |
| SLVT share | at most 25% of cells | lane 11.8% (r29, routed); top 6.9% routed (r24), 5.9% placed (r29) | runs/lane_route_7.rst, runs/top_route_12.rst, runs/top_place_9.rst |
| hold buffers | under 8% of cell area | lane 4.97% (r29 lane, own check); top 5.45% after the tree (r27), 11.71% (r26), 8.57% routed (r24) | runs/lane_route_7.rst, runs/top_route_15.rst, runs/top_route_12.rst |
| scan chains | at most 250 flops | lane 36, longest 231 (r29); top 24, longest 250, three of them crossing from one clock group to the next through a lockup latch (r29, placed) | runs/lane_route_7.rst, doc/integration.rst |
| scan shift, all four phases | every chain | lane 36 of 36 on the routed lane after its second ECO round; top 312 of 312 on the routed r24 (and r23) | runs/lane_eco_2.rst, runs/top_route_12.rst, runs/top_route_10.rst |
| phase shares | 20 to 30% of scan flops | 23.2, 26.2, 27.1, 23.5%, from the group sizes of the placed r29 top (203, 2,366, 2,978, 434) and the r29 lane's 8,297 flops | doc/integration.rst, runs/lane_route_7.rst |
| skew | 80 ps lane, 100 ps top | lane 27.7 ps slow, 20.8 ps fast (r29 lane); top **169.9 ps** slow, 136.5 ps fast for clk across the top's four groups, ctl_clk 92.7 ps slow (r24; r23 118.9 ps) | runs/lane_route_7.rst, runs/top_route_9.rst |
| clock slew | 60 ps | lane 21.0 ps at TT (r29, sign-off) | runs/lane_route_7.rst |
| static IR drop | 3% at 1.25x (0.5% lane share) | lane **0.568% VDD, 0.499% VSS at 1.25x functional under the top's grid (VDD misses its 0.5% share)**, 0.042% and 0.041% shift (r29 lane; r26 0.471% and 0.539%); top (r20b) 1.618% VDD and 1.881% VSS at 1.25x functional, with the lane 2.083% and 2.404% over both levels, shift 0.728% and 0.784% (pass), where r14 read 4.291% and 9.089%; sign-off at 1x: lane 0.26% (pass), top 0.70% VDD and 0.74% VSS from the bumps (r20b, pass), 2.32% VSS at lane 6 on r22 and r23 (failed 2%), 1.72% VDD and 1.79% VSS on r24, whose grid straddles each lane's centre line with an M7 pair (pass); estimates (typical-only SRAM views and the specification's SRAM power) | runs/lane_route_7.rst, runs/lane_eco_2.rst, runs/top_route_5.rst, runs/top_route_7.rst, runs/top_route_10.rst, runs/top_route_12.rst |
| four-state reset | no unknown control output | both levels' RTL pass (the top's with loads, stores, L1 and tag-controller answers, and core, control and double resets in mid-traffic; RTL of commit 74bfa60); the r29 lane netlist passes; the routed r24 and r23 top netlists passed the earlier bench without traffic | scripts/reset_sim, runs/lane_eco_2.rst, runs/top_route_12.rst |

## Using the repository

You need the machine's tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian
package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane's flow through global placement with its log checks,
`signoff run --early` on the placed lane and the synthesized top, the
floorplan and scan check with its failing case, the reference model's
tests, the four-state reset simulation of both levels' RTL and the own
checks' failing cases. It ends with a line `N passed, N failed`.

Other targets:

| target | result |
|---|---|
| `make lane-place`, `make top-place` | each level through placement under `build/` |
| `make lane-views` | the lane through clock tree, routing, its ECO stage, GDS and a timing view per corner |
| `make lane-eco` | the ECO stage on the routed lane (`flow/lane/eco.tcl`) against sign-off's extraction of it, into the eco variant, the lane of record |
| `make lane-views-early` | slow and fast views of the lane's global route, on which the top's tree can start; with `make top-lane-swap` and `make top-lane-reswap` below, the order of r26 (commit 7aa602c), no longer part of `make top-build` |
| `make top-lane-swap TOP_LANE_FINAL=1` | the routed lane's abstract put in place of the placed lane's in a top placed on the latter, after a check that outline and pins agree |
| `make top-lane-reswap TOP_LANE_FINAL=1` | the routed lane's final abstract put in place of the early one in a later stage of the top (`TOP_SWAP_STAGE`, 4_cts by default) |
| `make top-post-place` | the placed top through clock tree, hold repair with both corners and then the clk to ctl_clk crossings one corner a session (`make top-tree`), routing and GDS (`make top-post-tree`, `TOP_POST_PLACE_STEPS`), without synthesizing again |
| `make top-eco-drc-nets` | the signal nets of the router's last violations, for the ECO to route again (`TOP_ECO_EXTRA_NETS`) |
| `make top-base-parasitics`, `make top-eco` | sign-off's extraction of the routed top, and the ECO stage on it (`flow/top/eco.tcl`) into the eco variant |
| `make layout-top-drc-macros` | the top's DRC markers of M4.W.3 placed against the lanes' SRAMs (`LAYOUT_TOP_DRC`: a sign-off run's drc folder) |
| `make top-eco-route` | further rounds of the router on the ECO's result, from its own wires (`flow/top/eco_route.tcl`); on r27 they took the ECO's routing to no violation |
| `make top-build` | the top from a clean folder to its eco variant: placed, its tree built and hold repaired on the routed lane's abstract and models, routing, sign-off's extraction, the ECO stage and its further routing rounds |
| `make signoff` | both levels from a clean checkout to their eco variants, `signoff run` on each and the project's own checks (hours) |
| `make layout-lane`, `make layout-top` | utilization, SLVT and hold-buffer shares, chains, skew, flat timing and IR drop at 1.25 times |
| `make reset-sim`, `make scan-shift LEVEL=lane` | four-state reset simulation; shift through every chain of a netlist |
| `make lane-report`, `make top-report` | timing and cell figures of the placed levels |
| `make model` | both Murphi models and their counterexample runs (about 14 minutes) |

`build/` is a plain folder or a link you make yourself; nothing in it is
committed.

## Status

RTL freeze: commit b9e9c0f. The lane's RTL at that commit synthesizes to
56,925 cells with 8,097 flops; with scan flops in place its cells take
7,628 um2 and its six macros 2,623 um2, so 53% utilization gives a
139.10 x 139.32 um core and a 141.264 x 141.480 um die (doc/plan.rst,
Lane partition; runs/lane_route_4.rst). After freeze an RTL change needs a
reason from a report, a review or a failing test.

After freeze the RTL changed at commit 096330b, each change for a run's
report (runs/top_route_3.rst): the top has 24 scan chains instead of 16
(312 scan ports), since its 5,318 flops need 23 chains within their clock
groups, and the tag link's request queue prepares its head's next value
before the controller's ready. At commit ef13a6c (runs/top_route_5.rst)
each lane's handshake outputs are gated by a synchronizer of its own
beside the lane instead of the core reset from the spine's centre, which
reached the die's ends 106 ps late, and the link's head registers are
selected by the controller's ready alone; a lane assertion waits for the
lane's port reset, which gate-level runs from random flop values needed.
At commit 4cf9fbb (runs/top_route_9.rst) the tag link chains the lanes'
misses and writes through a stage under each lane, as the plan's floorplan
budget assumes, since every lane's payload running to the spine's centre
left the router 27,318 violations there (r22).
The lane's logic is unchanged.

At commit c3a9287 (runs/top_route_14.rst) the RTL changed for failing
bench checks of both levels: the reset generation toggles at every release
of `rst_n` and has no reset value, the lanes' fault records and done
reports go straight to the sequencer, so the first-fault reduction writes
the trim register in one cycle, operations are ordered only against earlier
ones whose granules they can share (lane input `seq_overlap`), so
unit-stride stores run at 128 B/cycle, and indexed and same-address strided
capability stores run in lane order (lane input `seq_turn`), so one store
can no longer leave a granule with one element's data and another's tag.

After r26 and r27 the RTL changed again for failing bench checks. At
commit a413fbd a core reset of 64 cycles or more clears the reset
generation and a shorter one toggles it, so a four-state simulation gives
it a value after power-up, and two one-hot writes in the tag banks and the
return buffer no longer turn unknown on an unused index. At commits 1a8d4ed
and 41d4458 a unit-stride operation from an address at or above 2^53 takes
every granule, since its wrapped elements can pass, and a strided operation
takes the granules from its address to 2^k - 1 strides on (2^k at or above
vl) instead of its capability's bounds. At commit 1a9d12d stores wait in E4
only on the lines of earlier unfinished stores (lane ports `seq_lines*`,
`seq_lane_lines*`), and a capability store's tag-changing elements take a
spine token (`seq_token*`, `seq_lane_token*`, `seq_lane_quiet`) in place of
lane order (`seq_turn` is gone). The lane gains 87 south-edge pins and
about 3% of cells (Yosys, flat). At commit 74bfa60 the tag link's request
queue loads the push bus into its head when a pop empties it and keeps the
head's value for no pop as a kept net, its pushed kind is reset, and the
response queue's counts are prepared for a taken and a refused offer, so
that the tag controller's late ready, valid and kind reach only the last
gates (runs/top_place_9.rst); the lane is unchanged.

Closed: the specification, the review table with every finding's test or
run (findings DR, R2, R3, M and L), both Murphi models under `make model`,
the reference model with its tests, the full-size RTL of both levels, both
benches with the rate figures, lane coverage and mutants, top coverage,
the project's own checks with their failing cases, and the lane partition
of the current RTL, routed, taken through its ECO and threshold swap and
streamed, with every sign-off check passing and the index-to-tag-bit goal
open (SIGNOFF OPEN, run r29, runs/lane_route_7.rst; the frozen lane printed
SIGNOFF PASS on commit ef13a6c, runs/top_route_5.rst). The top's placement
meets its -62 ps target in run r29 (-44.8 ps).

Open, each with its record in `runs/` and its row in `signoff/pending`:

- The current RTL's top (r29) is placed at -44.8 ps, its tree built at
  -30.6 ps and its global route at -53.2 ps with no overflow
  (runs/top_route_17.rst). Routed (13 router violations), sign-off's slack
  and electrical checks read setup -103.3 ps at SS on 917 endpoints, output
  setup -36.4 ps, func hold -15.8 ps on one scan input, shift hold -126.2
  ps on 2,449 functional ports into D pins, and 1,136 slew and 41
  capacitance pins over. The ECO stage reached -36.4 ps of setup and +5.8
  ps of hold in its own session; its routing, further routing rounds and a
  whole sign-off run of the result were running at this commit. The ECO's hold repair now times its
  buffers on placement's estimates and repairs slew again after them; that
  change has not yet been through routing and sign-off. Run r27
  (runs/top_route_15.rst) laid out the top of commit c3a9287 on r26's lane.
  As routed it misses setup by 93.9 ps at SS (136 endpoints, worst lane 2's
  tag request into the tag link's stage 2), output setup by 4.3 ps, func
  hold by 96.6 ps on scan inputs into SI pins, shift hold by 86.2 ps on
  functional ports into D pins, and has 923 slew and 27 capacitance pins
  over and 8 router violations. Its ECO stage reached setup -16.9 ps in its
  own session, but its hold repair put hold buffers at the tag controller's
  data ports, driving their whole wires, and sign-off reads setup -589.8 ps
  and 436 slew pins through them. Further router rounds on the ECO's result
  (`make top-eco-route`) left no violation, and sign-off's routing check
  passes on it.
- Strided stores of the loads' shape (stride 24, 1 KiB apart) run at 8.40
  elements per cycle against 16: each spans three lines and waits in E4 on
  the line set of the store before, although no two of their elements meet
  on a byte. Stores of one line each run at 16. Capability scatter with
  random tags runs at 0.05 elements per cycle, since every tag-changing
  element takes its own token round. A capability element's tag bit leaves
  the lane 14 cycles after its index, against 6.
- The line sets, the tag-change token and the new reset rule were reviewed
  (design review rows R4-1 to R4-7), with no RTL fault found and new bench
  checks for aliased lines, a reset in a token round and the long reset.
  Neither Murphi model holds the E4 hold or the token yet (row R4-1, open);
  the tag protocol models document says what the message model leaves out.
- The lane's ECO stage has no setup repair: `repair_timing -setup` in its
  session stopped with RSZ-0074 on a scan-enable net, so
  `make lane-vt-swap` swaps cells to SLVT instead.

- The lane's own IR check at 1.25 times the workload's load, under the top's
  grid, reads 0.568% VDD and 0.499% VSS on r29's lane against the lane's
  0.5% share (runs/lane_route_7.rst; r20b's build 0.464% and 0.523%);
  sign-off's IR at 1x passes (r29: 0.26% VSS and 0.26% VDD against 0.4%).
  Both rest on typical-only SRAM views and are estimates
  (runs/lane_route_7.rst, runs/top_route_7.rst).
- The last routed top, r24 (runs/top_route_12.rst, runs/top_route_11.rst),
  has an M7 supply pair straddling every lane's centre line and three M9
  straps under every bump pad, which took sign-off's IR on VSS from 2.32%
  (r23) to 1.79%. Its router left 17 violations after five rounds, 3 of
  them shorts between signal nets, and no ECO has run on it since routing.
  It fails sign-off on setup, -217 ps at SS (r23 -388 ps), where four hold
  buffers of the single-corner hold sessions sit on the worst path, on
  hold, -116 ps in func (a scan input into the late clock group 2) and
  -157 ps in shift (functional ports into D pins), on 674 slew and 13
  capacitance pins, and on 2 LVS shorts. The own checks read a hold-buffer
  share of 8.57% (41% of the buffers on scan hops between the top's flops,
  whose chain order ignores the clock tree's leaves) and a skew of 169.9 ps
  (r23 118.9 ps). Hold repair one corner a session, against r23's repair in
  the tree's own two-corner session, cost both area and setup. The ECO for
  the routed top reached -18.7 ps of setup and +5.1 ps of hold in its own
  session on r23 and has not yet finished on any routed top.
- Run r25 (runs/top_route_13.rst) keeps r24's placement and builds the
  top's tree with the leaf buffers' load derated to half, which gives the
  tree of clock group 2 one more level and narrows its spread from 168 to
  83 ps on placement's estimates. Hold is repaired with both corners in one
  session. At global route r25 reads -20.8 ps of setup and -59.4 ps of hold
  on the flow's extraction (r24: -195.4 and -106.8 ps), and the hold-buffer
  share after the tree is 6.60% (r24: 8.57%). Routed, with no ECO after
  routing, a sign-off run of parasitics, slack, electrical, routing and LVS
  reads setup -99.4 ps at SS (r24 -216.7 ps), func hold -55.5 ps, shift
  hold -182.1 ps (functional ports into D pins), 671 slew and 19
  capacitance pins over, and 3 shorts, one of them to VDD over lane 3. The
  clock skew over the top's registers passes (80.5 ps at SS, r24 169.9 ps),
  and through the lanes it misses (110.8 ps). The ECO on r25 reached -0.1 ps
  of setup and -12.6 ps of hold in its own session, but was stopped for
  memory in its detailed routing, beside other runs, and had not finished
  again at this commit. r25 has had no whole sign-off run, so its DRC,
  IR and clock checks are r24's.
- DRC of r24 ran on the tool's fifth of the die's windows. Every judged rule
  is clean but M4.W.3, whose 10,098 markers all lie over the lanes' SRAMs
  (r20b: 11,993 markers in 21 rules). Sign-off reads those SRAMs at the top
  as the empty cells of the lane's GDS rather than as the black boxes with
  LEF pins it uses at the lane's own sign-off. That item is a 'tool:' row in
  signoff/pending, tried again on r24 with signoff 1.6d, and
  `make layout-top-drc-macros` stands in for it.
- The ECO stage for the routed top (`make top-eco`, flow/top/eco.tcl) made
  r22's timing worse twice: without a cell bar (setup -5.16 ns), and with
  it but every net routed again over r22's crowded spine (setup -4.69 ns,
  31,109 router violations). It now routes only the changed nets. The
  lane's ECO also sets no cell bar; its database of record holds no barred
  cell.
- Run r19 (runs/top_route_6.rst), with repair after global routing, reads
  -210.9 ps of setup and -114.5 ps of hold there and is not routed in
  detail; r21 repeats its global route exactly.
- In shift mode sign-off times the functional ports into the lanes and the
  top's D pins, which no flop takes while shifting; how to tell it so is
  open, and so are 334 real paths into SI and scan_in pins.
- The lane is 2.7 times and the top 1.8 times their planned cell counts at
  synthesis (56,925 and 29,790), so the lane is about 141 um square and the
  top 1,227.6 x 234.4 um against a planned 870 x 140 um.
- Tag-line reservation across units (review rows R2-1, M-2, M-4, M-5) is not
  built, so a data store of this unit can still race another unit's
  capability store to the same granule. A waiting replay can be held off by
  a stream of invalidations of other lines (review row R3-3), and the replay
  path is not in the lane pipeline model (R3-5).
