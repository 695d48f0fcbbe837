# VLSU

The VLSU is the capability-checked vector load/store unit of one core of a
64-core server processor. It checks every element of a vector memory
operation against the base register's 128-bit CHERI capability and moves up
to 128 bytes per cycle between the vector register file and the L1. It is
built in ASAP7 at 800 MHz as a top level `vlsu` with eight copies of the
hardened lane partition `vlsu_lane`, 48 SRAM macros in all.

![Placed lane partition](runs/lane_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size, the benches pass, and timing at placement still misses 800 MHz
(see the table). The specification is in `doc/plan.rst` and
`doc/interface.rst`, the review table in `doc/design_review.rst`, the tag
protocol models in `doc/tag_protocol.rst`, and the run records in `runs/`.

## Targets and results

Bench figures come from `signoff run --only design,bench` on commit
9d5b27f. Layout figures come from the runs named (`runs/` gives the RTL of
each; runs/lane_place_3.rst is on 9d5b27f and runs/top_place_4.rst on the
same RTL); figures that involve SRAM timing or power
rest on the kit's typical-only SRAM views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| unit-stride rate | 128 B/cycle | 128 B/cycle | tb/vlsu_tb.sv test=workload |
| strided rate | 16 elements/cycle | 16 | tb/vlsu_tb.sv test=workload |
| indexed rate | 16 elements/cycle | 16 (capability gather 8, two slots each) | tb/vlsu_tb.sv test=workload |
| index to check at the lane outputs | at most 6 cycles | 4 | tb/vlsu_lane_tb.sv test=workload |
| bench runs | all pass | 12 of 12 at each level | both benches |
| mutants, lane | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | signoff mutants, lane |
| mutants, top | 85% of 30, 70% of 20 | 23 of 30 (miss), 17 of 20 | signoff mutants, top |
| lane cells | 21,000 planned (setting 42,000) | 56,793 at placement | runs/lane_place_3.rst |
| top cells of its own | 17,000 planned (setting 34,000) | 30,288 at synthesis | runs/top_place_4.rst |
| setup at SS, lane | WNS no worse than -62 ps at placement | -389 ps (L1 response to request) | runs/lane_place_3.rst |
| setup at SS, top | WNS no worse than -62 ps at placement | -379 ps through a lane, -91 ps between the top's own registers | runs/top_place_4.rst |
| first-fault reduction | one cycle | -24 ps at placement | runs/top_place_4.rst |
| capability broadcast | one cycle | +276 ps at placement | runs/top_place_4.rst |
| lane utilization | 53% | 53.4% (141.5 um square) | runs/lane_place_3.rst |
| lane global route | no overflow | 0 | runs/lane_grt_1.rst |
| lane detailed route | no violation | 0, WNS -432 ps routed | runs/lane_route_1.rst |
| top global route | no overflow | 192,685 in the spine centre (earlier RTL) | runs/top_place_3.rst |
| SLVT share | at most 25% of cells | lane 11.4%, top 6.9% at placement | runs/lane_place_3.rst, runs/top_place_4.rst |
| hold buffers | under 8% of cell area | lane 4.3% after the clock tree | runs/lane_cts_2.rst |
| scan chains | at most 250 flops | lane 36 chains, longest 225; top 16 chains, longest 235, 3 lockup latches | runs/lane_place_3.rst, runs/top_place_4.rst |
| static IR drop | 3% at 1.25x, 0.4% lane share | not measured by sign-off; the flow's own estimate 1.08% on the routed lane | runs/lane_route_1.rst |
| skew | 80 ps lane, 100 ps top | not measured by the project's script yet | |
| phase shares | 20 to 30% of scan flops | not measured yet | |

## Using the repository

You need the machine's tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian
package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
lane's flow through global placement with its log checks, `signoff run
--early` on the placed lane and the synthesized top, the floorplan and scan
check with its failing case, and the reference model's tests. It ends with a
line `N passed, N failed`.

Other targets:

| target | result |
|---|---|
| `make lane-place`, `make top-place` | each level through placement under `build/` |
| `make lane-report`, `make top-report` | timing and cell figures of the placed levels |
| `make model` | both Murphi models and their counterexample runs (about 14 minutes) |

`build/` is a plain folder or a link you make yourself; nothing in it is
committed.

## Status

Closed: the specification, the review table with every finding's test or
run, both Murphi models under `make model` (each model under five minutes, 13
counterexample runs), the reference model with its tests, the full-size RTL of
both levels, and both benches passing with the rate figures.

Open, each with its record in `runs/` or its row in `signoff/pending` and
`doc/design_review.rst`:

- Timing at placement misses by 389 ps in the lane and 379 ps at the top. The lane's worst
  path is the L1 response-to-request path that same-cycle entry reuse needs
  (review row L-1): the locked L1 budgets leave about 95 ps for it inside the
  lane. The top's worst paths pass through the lanes; between its own
  registers it misses by 91 ps.
- The lane is 2.7 times and the top 1.7 times their planned cell counts, so
  the lane is about 141.5 um square and the top about 1,232 x 184 um.
- The top's spine overflows at global route.
- Tag-line reservation across units (review rows R2-1, M-2, M-4, M-5) is not
  built, so a data store of this unit can still race another unit's
  capability store to the same granule.
- The top's mutants are at 23 of 30.
- No level has been through a whole sign-off run, so clock trees at the top,
  shift-mode timing, IR drop, the scan shift simulation, the four-state reset
  simulation and flat timing are not yet measured. RTL freeze is not declared.
