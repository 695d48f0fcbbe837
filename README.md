# VLSU

The VLSU is the capability-checked vector load/store unit of one core of a
64-core server processor. It checks every element of a vector memory
operation against the base register's 128-bit CHERI capability and moves up
to 128 bytes per cycle between the vector register file and the L1. It is
built in ASAP7 at 800 MHz as a top level `vlsu` with eight copies of the
hardened lane partition `vlsu_lane`, 48 SRAM macros in all.

![Routed lane partition](runs/lane_route.png)

The design is **not signed off**. The lane partition, at the RTL freeze, is
routed with no router or DRC violation and has been through a whole
`signoff` run (runs/lane_route_4.rst): setup, hold, LVS, equivalence, the
register comparison with the RTL, coverage and mutants pass, and it fails on
slew at 23 scan-enable pins, on clock slew at 12 flop clock pins at TT and on
static IR drop (0.41% VDD and 0.73% VSS against 0.4%). The top level is
placed with its timing 82 ps short of the placement target (-143.5 ps
against -62 ps, runs/top_route_2.rst); its global routing no longer
overflows over the lanes (runs/top_route_1.rst) and leaves 921 overflows at
the spine's centre. No top level has been routed in detail, streamed or
signed off.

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
| index to check at the lane outputs | at most 6 cycles | 4 | tb/vlsu_lane_tb.sv, runs/lane_route_4.rst |
| bench runs | all pass | all pass at each level | runs/lane_route_4.rst, runs/top_route_2.rst |
| lane coverage | 90% of lines and branches | 100% and 100% | runs/lane_route_4.rst |
| lane mutants | 85% of all, 70% of control | 96.7%, 90% | runs/lane_route_4.rst |
| top coverage and mutants | as the lane | pass (sign-off's coverage and mutants checks) | runs/top_route_2.rst, commit 89c7fc7 |
| lane cells | 21,000 planned (setting 42,000) | 56,925 at synthesis, 61,706 routed | runs/lane_route_4.rst |
| top cells of its own | 17,000 planned (setting 34,000) | 29,790 at synthesis, 45,577 placed | runs/top_route_2.rst (r10) |
| lane setup at SS, routed | WNS at least 0 | +1.7 ps (sign-off) | runs/lane_route_4.rst |
| lane hold at SS and FF | at least 0 | +6.6 ps at FF (sign-off) | runs/lane_route_4.rst |
| lane shift mode | at least 0 | met at every corner | runs/lane_route_4.rst |
| lane flat timing | at least 0 | func slow setup +1.7 ps, fast hold +6.6 ps, shift met | runs/lane_route_4.rst |
| top setup at SS, placement | WNS no worse than -62 ps | -143.5 ps (lane 7's vrf_ output; r10 -177.6 ps) | runs/top_route_2.rst (r12) |
| first-fault reduction | one cycle | +450 ps at placement | runs/top_route_2.rst (r10) |
| capability broadcast | one cycle | +191 ps at placement | runs/top_route_2.rst (r10) |
| lane utilization | 53% | 57.2% of a 139.1 x 139.3 um core | runs/lane_route_4.rst |
| lane routing | no violation | 0 router and 0 DRC violations, LVS pass | runs/lane_route_4.rst |
| top global route | no overflow | 921 with the merge's registers held at the centre (placed database); 0 on run A's placement | runs/top_route_2.rst (r12), runs/top_route_1.rst |
| SLVT share | at most 25% of cells | lane 10.1%, top 7.2% at placement | runs/lane_route_4.rst, runs/top_route_2.rst |
| hold buffers | under 8% of cell area | lane 5.26% | runs/lane_route_4.rst |
| scan chains | at most 250 flops | lane 36, longest 225; top 16, longest 235 | runs/lane_route_4.rst, runs/top_place_4.rst |
| scan shift, all four phases | every chain | lane 36 of 36 on the routed lane; top 304 of 304 on placed netlists | runs/lane_route_4.rst, runs/lane_route_2.rst |
| phase shares | 20 to 30% of scan flops | 23.8, 26.0, 25.9, 24.3% (placed netlists) | scripts/layout, placed top |
| skew | 80 ps lane, 100 ps top | lane 51.9 ps | runs/lane_route_4.rst |
| static IR drop | 3% at 1.25x (0.5% lane share) | lane 1.03% VDD, 1.71% VSS at 1.25x functional, 0.14% shift; sign-off 0.41% and 0.73% at 1x (limit 0.4%) | runs/lane_route_4.rst |
| four-state reset | no unknown control output | both levels' RTL and the routed lane netlist pass | runs/lane_route_4.rst |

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
| `make lane-views` | the lane through clock tree, routing, GDS and a timing view per corner |
| `make lane-eco` | the ECO stage on the routed lane (`flow/lane/eco.tcl`), into the eco variant |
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
routed and streamed, with setup, hold, LVS, DRC, equivalence and the
register comparison passing in a whole sign-off run.

Open, each with its record in `runs/` and its row in `signoff/pending`:

- The lane fails on slew at 23 scan-enable pins (0.337 ns against 0.32 ns
  at SS), on clock slew at 12 flop clock pins at TT (81.6 ps against 60 ps)
  and on static IR drop (0.41% VDD at the return buffer's SRAM and 0.73% VSS
  at a clock leaf buffer, against 0.4%) (runs/lane_route_4.rst). The ECO
  stage (`make lane-eco`) is not used: its repairs did not see sign-off's
  parasitics and lost setup and hold (runs/lane_eco_1.rst).
- The top is not routed in detail, streamed or signed off, so the top's
  flat timing, scan shift on its final netlist, IR drop and skew are not
  measured. Its best placement (r12) is 82 ps short of the -62 ps target,
  at lane 7's `vrf_` outputs and the link's request head registers, with
  921 global-route overflows at the spine's centre; holding every register
  of the link there overflowed by 40,794, and with none held the merge
  missed by about 460 ps (runs/top_route_2.rst). The plan's chained tag
  requests, merging next to the lanes, are the next step for the merge.
- The lane is 2.7 times and the top 1.8 times their planned cell counts at
  synthesis (56,925 and 29,790), so the lane is about 141 um square and the
  top 1,232 x 208 um against a planned 870 x 140 um.
- Tag-line reservation across units (review rows R2-1, M-2, M-4, M-5) is not
  built, so a data store of this unit can still race another unit's
  capability store to the same granule. A waiting replay can be held off by
  a stream of invalidations of other lines (review row R3-3), and the replay
  path is not in the lane pipeline model (R3-5).
