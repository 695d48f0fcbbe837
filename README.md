# VLSU

The VLSU is the capability-checked vector load/store unit of one core of a
64-core server processor. It checks every element of a vector memory
operation against the base register's 128-bit CHERI capability and moves up
to 128 bytes per cycle between the vector register file and the L1. It is
built in ASAP7 at 800 MHz as a top level `vlsu` with eight copies of the
hardened lane partition `vlsu_lane`, 48 SRAM macros in all.

![Routed lane partition](runs/lane_route.png)

The design is **not signed off**. The lane partition at the RTL freeze is routed
with no router or DRC violation and, after its ECO stage, has been through a
whole `signoff` run (run r5, runs/lane_route_5.rst): hold, slew, clock slew,
IR drop, LVS, equivalence, the register comparison, coverage and mutants
pass, and setup misses by 9.0 ps at SS on 7 `seq_` input paths. The top level is placed
and has its clock tree (run r13); its global routing leaves 2,866 overflows
at the spine's centre, and no top level has been routed in detail, streamed
or signed off (runs/top_route_3.rst).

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
| unit-stride rate | 128 B/cycle | 128 B/cycle | tb/vlsu_tb.sv test=workload, commit 89c7fc7 |
| strided rate | 16 elements/cycle | 16 | tb/vlsu_tb.sv test=workload, commit 89c7fc7 |
| indexed rate | 16 elements/cycle | 16 (capability gather 8, two slots each) | tb/vlsu_tb.sv test=workload, commit 89c7fc7 |
| index to check at the lane outputs | at most 6 cycles | 4 | tb/vlsu_lane_tb.sv, runs/lane_route_5.rst (sign-off figure bench_index_check_cycles) |
| bench runs | all pass | all pass at each level | runs/lane_route_5.rst, runs/top_route_2.rst |
| lane coverage | 90% of lines and branches | 100% and 100% | runs/lane_route_5.rst |
| lane mutants | 85% of all, 70% of control | 96.7%, 90% | runs/lane_route_5.rst |
| top coverage and mutants | as the lane | pass (sign-off's coverage and mutants checks) | runs/top_route_2.rst, commit 89c7fc7 |
| lane cells | 21,000 planned (setting 42,000) | 56,925 at synthesis, 61,828 routed | runs/lane_route_5.rst (r5) |
| top cells of its own | 17,000 planned (setting 34,000) | 29,790 at synthesis, 45,577 placed | runs/top_route_2.rst (r10) |
| lane setup at SS, routed | WNS at least 0 | **-9.0 ps (sign-off, 7 `seq_` input endpoints)**; +1.7 ps at freeze (r4) | runs/lane_route_5.rst (r5 after its ECO), runs/lane_route_4.rst |
| lane hold at SS and FF | at least 0 | +4.2 ps at FF (sign-off) | runs/lane_route_5.rst |
| lane shift mode | at least 0 | met at every corner | runs/lane_route_5.rst |
| lane flat timing | at least 0 | **func slow setup -8.9 ps (7 endpoints)**, fast hold +4.2 ps, shift met | runs/lane_route_5.rst |
| top setup at SS, placement | WNS no worse than -62 ps | -79.5 ps on the placed lane's model (ideal lane clock; `tc_req_ready` into the request queue); -143.5 ps on the routed lane's model (lane 7's vrf_ output) | runs/top_route_3.rst (r13), runs/top_route_2.rst (r12) |
| first-fault reduction | one cycle | +450 ps at placement | runs/top_route_2.rst (r10) |
| capability broadcast | one cycle | +191 ps at placement | runs/top_route_2.rst (r10) |
| lane utilization | 53% | 57.3% of a 139.1 x 139.3 um core | runs/lane_route_5.rst |
| lane routing | no violation | 0 router and 0 DRC violations, LVS pass | runs/lane_route_5.rst |
| top global route | no overflow | 2,866 after the clock tree (r13), all horizontal, 1,739 of 1,954 crowded gcells at x 500 to 600 um in the spine; 0 on run A's placement | runs/top_route_3.rst (r13), runs/top_route_1.rst |
| SLVT share | at most 25% of cells | lane 10.3% routed, top 7.3% at placement | runs/lane_route_5.rst, runs/top_route_3.rst |
| hold buffers | under 8% of cell area | lane 5.00% | runs/lane_route_5.rst |
| scan chains | at most 250 flops | lane 36, longest 225; **top 16, longest 332 (miss: 5,318 flops need 23 chains, the RTL has 16 scan ports)** | runs/lane_route_5.rst, runs/top_route_3.rst |
| scan shift, all four phases | every chain | lane 36 of 36 on the routed lane; top 304 of 304 on placed netlists | runs/lane_route_5.rst, runs/lane_route_2.rst |
| phase shares | 20 to 30% of scan flops | 23.8, 26.0, 25.9, 24.3% (placed netlists) | scripts/layout, placed top |
| skew | 80 ps lane, 100 ps top | lane 38.2 ps slow, 31.1 ps fast; top not measured (no routed top) | runs/lane_route_5.rst |
| clock slew | 60 ps | lane 22.0 ps at TT (sign-off) | runs/lane_route_5.rst |
| static IR drop | 3% at 1.25x (0.5% lane share) | lane **0.931% VDD, 0.754% VSS at 1.25x functional (miss)**, 0.088% and 0.072% shift; sign-off 0.25% and 0.26% at 1x (limit 0.4%, pass); estimates (typical-only SRAM views and the specification's SRAM power) | runs/lane_route_5.rst |
| four-state reset | no unknown control output | both levels' RTL and the routed lane netlist pass | runs/lane_route_5.rst |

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
| `make lane-views-early` | slow and fast views of the lane's global route, on which the top's tree can start |
| `make top-post-place` | the placed top through clock tree, routing and GDS, without synthesizing again (`TOP_POST_PLACE_STEPS`) |
| `make signoff` | both levels from a clean checkout, `signoff run` on each and the project's own checks (hours) |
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

Closed: the specification, the review table with every finding's test or
run (findings DR, R2, R3, M and L), both Murphi models under `make model`,
the reference model with its tests, the full-size RTL of both levels, both
benches with the rate figures, coverage and mutants at both levels, the
project's own checks with their failing cases, and the lane at freeze
routed, taken through its ECO stage and streamed, with hold, slew, clock
slew, IR drop, LVS, DRC, equivalence and the register comparison passing
in a whole sign-off run (runs/lane_route_5.rst).

Open, each with its record in `runs/` and its row in `signoff/pending`:

- The lane misses setup by 9.0 ps at SS on 7 `seq_` input endpoints (36.7 ps
  in all), each behind a hold buffer from the flow's hold repair; the ECO
  stage split the one slow net that made the other 32 misses and all slew
  misses (runs/lane_route_5.rst). The next ECO round is a faster hold cell
  where the fast corner's hold slack allows it.
- The lane's own IR check at 1.25 times the workload's load reads 0.931% VDD
  and 0.754% VSS at the return buffer's SRAMs, against the lane's 0.5%
  share; sign-off's IR at 1x passes (0.25% and 0.26% against 0.4%). Both
  rest on typical-only SRAM views and are estimates (runs/lane_route_5.rst).
- The top is not routed in detail, streamed or signed off, so the top's
  flat timing, scan shift on its final netlist, IR drop and skew are not
  measured. Run r13 went through its clock tree (setup -117.2 ps at the
  request queue behind `tc_req_ready`, 2,710 hold buffers) and its global
  route leaves 2,866 horizontal overflows at the spine's centre, x 500 to
  600 um (runs/top_route_3.rst). Its placement is 17.5 ps short of the
  -62 ps target on the placed lane's model (-79.5 ps) and was 82 ps short
  on the routed lane's model in r12 (runs/top_route_2.rst). The request
  queue's ready fans out to every head and spare register's multiplexer
  (three buffer levels), and lane 7's `vrf_out_valid` is gated by the
  core reset synchronizer across the die; both need RTL changes. Holding
  every register of the link at the centre overflowed by 40,794, and with
  none held the merge missed by about 460 ps; the plan's chained tag
  requests, merging next to the lanes, are the next step for the merge.
- The top's scan chains are 332 flops long against 250: its 5,318 flops
  need 23 chains, and the RTL declares 16 scan ports.
- The lane is 2.7 times and the top 1.8 times their planned cell counts at
  synthesis (56,925 and 29,790), so the lane is about 141 um square and the
  top 1,232 x 208 um against a planned 870 x 140 um.
- Tag-line reservation across units (review rows R2-1, M-2, M-4, M-5) is not
  built, so a data store of this unit can still race another unit's
  capability store to the same granule. A waiting replay can be held off by
  a stream of invalidations of other lines (review row R3-3), and the replay
  path is not in the lane pipeline model (R3-5).
