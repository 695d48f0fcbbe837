# VLSU

The VLSU is the capability-checked vector load/store unit of one core of a
64-core server processor. It checks every element of a vector memory
operation against the base register's 128-bit CHERI capability and moves up
to 128 bytes per cycle between the vector register file and the L1. It is
built in ASAP7 at 800 MHz as a top level `vlsu` with eight copies of the
hardened lane partition `vlsu_lane`, 48 SRAM macros in all.

![Routed lane partition, run r33 (current RTL) after its ECO stage and threshold swap](runs/lane_route.png)

![Top, run r29 (RTL of commit 74bfa60) after its ECO and threshold swap, M8 and M9 straps not drawn](runs/top_route.png)

The design is **not signed off**. The lane of the current RTL (commit
0fa1d8f), run r33 (runs/flow_clean_2.rst), prints SIGNOFF OPEN in a whole
sign-off run: 26 checks pass, slack, DRC, LVS, IR, clocks, gate-level
simulation, coverage and mutants among them, and the index-to-tag-bit goal
is open (14 cycles against 6). Its own IR check at 1.25 times the load
misses the lane's 0.5% share (0.567% VSS). The top of the current RTL was
placed on that lane (r33, setup -71.6 ps at placement against the -62 ps
allowed there, -82.7 ps at global route with no overflow) and was being
routed when this was written; it has no detailed route, ECO or sign-off
yet, so `make signoff` has not been seen to finish
from a clean checkout. The last top taken through sign-off is run r29, of
the RTL of commit 74bfa60, which lacks the repairs of the replayed
capability pair, the store holds and the strided store rate; its whole
sign-off run (runs/top_route_18.rst) prints SIGNOFF FAIL. It misses setup
by 42.7 ps at SS (151 endpoints, all in the tag link behind the tag
controller's ready), output setup by 13.4 ps (10 `l1_req_*` ports) and
func hold by 2.4 ps at FF (4 endpoints); its router left 7 violations, two
of them shorts on M7 that LVS finds too; 384 pins break the slew limit and
17 clock pins the clock slew limit. Shift hold, IR drop, gate-level
simulation, equivalence, coverage, mutants, power, the grid and the
exceptions pass there.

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
| unit-stride rate | 128 B/cycle | 128 B/cycle, the lower of loads and stores (48 back-to-back 1 KiB stores also at 128) | tb/vlsu_tb.sv test=workload (RTL of commit 0fa1d8f) |
| strided rate | 16 elements/cycle | 16, the lower of loads (16) and stores of the loads' shape (stride 24, 1 KiB apart: 16.00 at L1 latency 4 and at latencies 2 to 4); stores of one line each 16.00 at L1 latencies 2 to 4 | tb/vlsu_tb.sv test=workload (RTL of commit 0fa1d8f) |
| indexed rate | 16 elements/cycle | 16, the lower of loads (16; capability gather 8, two slots each) and stores (16.00 at L1 latencies 2 to 4); untagged capability scatter 8.00 of one line each and 8.00 over 16 lines with no granule written by two stores in a row (L1 latencies 2 to 4); over 16 lines on random granules, where stores in a row share granules, 4.60; with random tags **0.06**, missed | tb/vlsu_tb.sv test=workload (RTL of commit 0fa1d8f) |
| index to check and tag bit at the lane outputs | at most 6 cycles | **14**, missed: a capability element's tag bit leaves only with its data beat at an L1 hit latency of 4; the check leaves in 4 (fault record) or 6 (L1 request) | tb/vlsu_lane_tb.sv gather workload (sign-off figure bench_index_check_cycles) |
| bench runs | all pass | all pass at each level and on the lane's netlist (the r33 lane in its sign-off run); the top's netlist was last simulated on r29 (RTL of commit 74bfa60) | runs/flow_clean_2.rst, runs/top_route_18.rst |
| lane coverage | 90% of lines and branches | 100% and 100% (1,455 lines, 586 branches) | r33 lane's sign-off run (RTL of commit 0fa1d8f), runs/flow_clean_2.rst |
| lane mutants | 85% of all, 70% of control | 100% (30 of 30), 100% (20 of 20) in control logic | r33 lane's sign-off run (RTL of commit 0fa1d8f), runs/flow_clean_2.rst |
| top coverage and mutants | as the lane | lines 99.82%, branches 99.57%; mutants 28 of 30 (93.3%) over all modules and 20 of 20 in control logic; the survivors change no port that the specification defines: 19 holds a return buffer's write enable at 1, which writes the last write's word again each cycle, since the write's address and data registers keep it, and 22 clocks the scan reset synchronizer's first stage on the falling edge, which starts the phases one scan_clk cycle earlier, within the 16 cycles after `scan_mode` rises that doc/interface.rst leaves free; a draw at commit 5bdb6cf also left survivor 7 in `vlsu_store_apart`, which ordering.apart_fourth_meets_first now catches | `signoff run --only lock,design,bench,coverage,mutants` on the top, commit 8961fb5 |
| lane cells | 21,000 planned (setting 42,000) | 59,956 at synthesis, 65,311 routed (r33) | runs/flow_clean_2.rst |
| top cells of its own | 17,000 planned (setting 34,000) | 47,380 at synthesis of the current RTL (r33; r32's RTL, before `vlsu_store_apart`, 40,642), 62,457 placed; r29 (RTL of commit 74bfa60) 40,266 in sign-off's synth_cells and 60,088 standard cells routed | runs/flow_clean_2.rst, runs/flow_clean_1.rst, runs/top_route_18.rst |
| lane setup at SS, routed | WNS at least 0 | +7.6 ps, output setup +9.2 ps (r33 lane after its ECO stage and threshold swap, sign-off) | runs/flow_clean_2.rst |
| lane hold at SS and FF | at least 0 | +10.7 ps at FF, +37.6 ps at SS (r33 lane, sign-off) | runs/flow_clean_2.rst |
| lane shift mode | at least 0 | met at every corner (r33 lane, sign-off) | runs/flow_clean_2.rst |
| lane flat timing | at least 0 | func slow setup +7.6 ps, fast hold +10.6 ps, shift met (r33 lane, own check) | runs/flow_clean_2.rst |
| top setup at SS, placement | WNS no worse than -62 ps | **-71.6 ps** on the current RTL (r33, on r33's final lane views), worst on the trim register behind the lanes' fault records; -54.0 ps in r33's first placement on the lane's views before its ECO stage; r32 -127.0 ps (RTL before `vlsu_store_apart`), worst behind `tc_rsp_ready`; r29 (RTL of commit 74bfa60) -44.8 ps, after its tree -30.6 ps, at global route -53.2 ps | runs/flow_clean_2.rst, runs/flow_clean_1.rst, runs/top_route_17.rst |
| first-fault reduction | one cycle | one cycle from the lanes' records to the trim register in the RTL; **not shown met on a signed-off top**: -71.6 ps at placement on the current RTL (r33; r32 -67.5 ps); r29 (RTL of commit 74bfa60) meets it by 6.4 ps in its whole sign-off run on the lanes' models, a run that fails, and its flat timing was not read for it | runs/flow_clean_2.rst, runs/flow_clean_1.rst, runs/top_route_18.rst, signoff/pending |
| capability broadcast | one cycle | +191 ps at placement | runs/top_route_2.rst (r10) |
| lane utilization | 53% | 57.5% of the core, die area 20,710 um2 (r33) | runs/flow_clean_2.rst |
| lane routing | no violation | 0 router and 0 DRC violations, LVS pass (r33 lane, sign-off) | runs/flow_clean_2.rst |
| top global route | no overflow | 0 on the current RTL after the tree (r33, seven extra rounds); 0 on r32's RTL (commit 38608bf) after the tree, 2 on M6 in a global route of r30's placement; 0 in r29, r27, r24 and r23 after the tree; 135 in r26, 6 in r22, 749 in r14 | runs/flow_clean_1.rst, runs/top_place_10.rst, runs/top_route_17.rst, runs/top_route_15.rst, runs/top_route_11.rst |
| top setup at SS, routed | WNS at least 0 | the current RTL's top (r33) -82.7 ps at global route, its detailed route, ECO and sign-off not finished; r32's RTL (commit 38608bf) routed but not through its ECO or sign-off, -80.2 ps at its global route; r29 (RTL of commit 74bfa60): **-42.7 ps** on 151 endpoints, worst the tag controller's ready into the tag link (r29 after its shift hold stage, ECO and threshold swap, sign-off); output setup **-13.4 ps** on 10 `l1_req_*` ports; as routed before the ECO -103.3 ps on 917 | runs/top_route_18.rst, runs/top_route_17.rst |
| SLVT share | at most 25% of cells | lane 13.2% (r33, routed); top 8.3% (r29 routed, after its swap) | runs/flow_clean_2.rst, runs/top_route_18.rst |
| hold buffers | under 8% of cell area | lane 5.16% (r33 lane, own check); top 5.14% (r29 routed, own check) | runs/flow_clean_2.rst, runs/top_route_18.rst |
| scan chains | at most 250 flops | lane 36, longest 236 (r33); top of the current RTL 32, longest 218, each within one clock group (r33 placed); r32's top had 24 chains of up to 252 flops; r29's 24, longest 250, three of them crossing from one clock group to the next through a lockup latch (routed, own check) | runs/flow_clean_2.rst, runs/top_route_18.rst, doc/integration.rst |
| scan shift, all four phases | every chain | lane 36 of 36 on the routed r33 lane; top 312 of 312 on the routed r29 top (24 top chains) | runs/flow_clean_2.rst, runs/top_route_18.rst |
| phase shares | 20 to 30% of scan flops | 23.0, 27.1, 26.7, 23.3%, from the group sizes of the placed r33 top (203, 3,261, 2,978, 434 scan flops) and the r33 lane's 8,481 | runs/flow_clean_2.rst, doc/integration.rst |
| skew | 80 ps lane, 100 ps top | lane 34.7 ps slow, 25.0 ps fast (r33 lane); top (r29 routed, own check) clk through the lanes 96.6 ps slow, **100.8 ps** fast, ctl_clk **114.8 ps** slow and **101.2 ps** fast, the shift phases through the lanes **194.1 to 215.4 ps** slow (over the top's own registers 15.1 to 88.2 ps, inside each of r29's lanes 27.7 ps) | runs/flow_clean_2.rst, runs/top_route_18.rst |
| clock slew | 60 ps | lane 21.3 ps at TT (r33, sign-off); top **248.8 ps** at TT on a ctl_clk register, 17 pins over (r29, sign-off) | runs/flow_clean_2.rst, runs/top_route_18.rst |
| static IR drop | 3% at 1.25x (0.5% lane share) | lane **0.506% VDD and 0.567% VSS at 1.25x functional under the top's grid, both over the 0.5% share**, 0.040% shift (r33 lane); sign-off at 1x: lane 0.249% (r33), top 1.841% from the bumps (r29, pass); estimates (typical-only SRAM views and the specification's SRAM power) | runs/flow_clean_2.rst, runs/top_route_18.rst |
| four-state reset | no unknown control output | both levels' RTL pass (the top's with loads, stores, L1 and tag-controller answers, and core, control and double resets in mid-traffic); the r33 lane and the routed r29 top netlists pass | scripts/reset_sim, runs/flow_clean_2.rst, runs/top_route_18.rst |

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
| `make lane-views` | the lane through clock tree, routing, the ECO stage (`make lane-eco`) and the threshold swap on sign-off's extraction of its result, GDS and a timing view per corner, at the lane of record's 12 threads (`LANE_THREADS`); with `LANE_ECO=0` the swap alone on the routed lane (`lane-swap-base`, which gives the eco variant the routed lane's constraints and scan description), as for r31's lane at commit 38608bf |
| `make lane-eco` | the ECO stage on the routed lane (`flow/lane/eco.tcl`) against sign-off's extraction of it, into the eco variant, and the swap on that (the lane of record since r33, as for r29; r31's ECO route did not converge) |
| `make lane-views-early` | slow and fast views of the lane's global route, on which the top's tree can start; with `make top-lane-swap` and `make top-lane-reswap` below, the order of r26 (commit 7aa602c), no longer part of `make top-build` |
| `make top-lane-swap TOP_LANE_FINAL=1` | the routed lane's abstract put in place of the placed lane's in a top placed on the latter, after a check that outline and pins agree |
| `make top-lane-reswap TOP_LANE_FINAL=1` | the routed lane's final abstract put in place of the early one in a later stage of the top (`TOP_SWAP_STAGE`, 4_cts by default) |
| `make top-post-place` | the placed top through clock tree, hold repair with both corners and then the clk to ctl_clk crossings one corner a session (`make top-tree`), routing and GDS (`make top-post-tree`, `TOP_POST_PLACE_STEPS`), without synthesizing again |
| `make top-eco-drc-nets` | the signal nets of the router's last violations, for the ECO to route again (`TOP_ECO_EXTRA_NETS`) |
| `make top-base-parasitics`, `make top-eco` | sign-off's extraction of the routed top, and the ECO stage on it (`flow/top/eco.tcl`) into the eco variant |
| `make layout-top-drc-macros` | the top's DRC markers of M4.W.3 placed against the lanes' SRAMs (`LAYOUT_TOP_DRC`: a sign-off run's drc folder) |
| `make top-shift-hold` | shift-mode hold repair on the routed top ahead of its ECO: delay cells at the lanes' scan inputs that miss hold at FF, timed one corner a session on sign-off's extraction (`flow/top/shift_hold.tcl`) |
| `make top-vt-swap`, `make lane-vt-swap` | the slowest cell of each path short of setup swapped to its SLVT twin on the routed eco variant, timed on sign-off's extraction of it (`flow/vt_swap.tcl`) |
| `make top-eco-route` | further rounds of the router on the ECO's result, from its own wires (`flow/top/eco_route.tcl`); on r27 they took the ECO's routing to no violation |
| `make top-build` | the top from a clean folder to its eco variant: placed, its tree built and hold repaired on the routed lane's abstract and models, routing, sign-off's extraction, the shift hold repair, the ECO stage, its further routing rounds and the threshold swap |
| `make signoff` | both levels from a clean checkout to their eco variants, `signoff run` on each and the project's own checks (hours): the lane's views, the lane's sign-off and checks (the top placed first if its grid, which the lane's IR check reads, is missing), then, whatever the lane gave, `make top-build` and the top's sign-off and checks |
| `make layout-lane`, `make layout-top` | utilization, SLVT and hold-buffer shares, chains, skew, flat timing and IR drop at 1.25 times |
| `make reset-sim`, `make scan-shift LEVEL=lane` | four-state reset simulation; shift through every chain of a netlist |
| `make scan-inputs LEVEL=top` | the proof on a netlist behind the functional mode's false path from the scan inputs: they reach only SI and lane `scan_in` pins through buffers, and every scan flop's SE hangs on `scan_en` |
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
reason from a report, a review or a failing test; each change, its reason
and its runs are in the commit messages and in `runs/`.

The current RTL (commit 0fa1d8f) differs from the frozen one as follows,
each part described in doc/plan.rst and doc/interface.rst:

- The top has 32 scan chains (320 scan ports), and each lane's handshake
  outputs are gated by a reset synchronizer of its own beside the lane.
- The tag link chains the lanes' misses and writes through a stage under
  each lane; its request queue loads the push bus into its head when a pop
  empties it, and its response queue's counts are prepared for a taken and
  a refused offer, so that the tag controller's late inputs reach only the
  last gates.
- The lanes' fault records and done reports go straight to the sequencer,
  so the first-fault reduction writes the trim register in one cycle.
- The reset generation is cleared by a core reset of 64 cycles or more and
  toggled by a shorter one, so it has a value after power-up and differs
  after every release of `rst_n` from that of every request sent before it.
- Operations are ordered only against earlier ones whose granules they can
  share (lane input `seq_overlap`): a unit-stride operation that wraps past
  2^64 or starts at or above 2^53 takes every granule, and a strided one the
  granules from its address to 2^k - 1 strides on. Stores wait in E4 only on
  the lines and 64-byte blocks of earlier unfinished stores (`seq_lines*`,
  `seq_lane_lines*`), and a capability store's tag-changing elements take a
  spine token (`seq_token*`, `seq_lane_token*`, `seq_lane_quiet`).
- A replayed capability pair waits only for its lane's tag write of its own
  granule, not for a tag write that may itself wait behind the L1 entry
  that the replay holds.
- A whole-line unit-stride data store's element waits in E4 on the blocks of
  every row that its tag write clears, not only its own.
- Strided data stores of one stride and width that write no common byte do
  not wait for each other in E4: the spine's `vlsu_store_apart` tests each
  pair and tells the lanes (lane inputs `seq_apart*`).

Closed: the specification, the review table with every finding's test or
run (findings DR, R2 to R5, M and L), both Murphi models under `make model`,
the reference model with its tests, the full-size RTL of both levels, both
benches with the rate figures, coverage and mutants of both levels, the
project's own checks with their failing cases, and the lane partition of
the current RTL, routed, taken through its ECO stage and threshold swap and
streamed, with every sign-off check passing and the index-to-tag-bit goal
open (SIGNOFF OPEN, run r33, runs/flow_clean_2.rst).

The last routed top, run r29 (RTL of commit 74bfa60), passes these sign-off
checks in its whole run (runs/top_route_18.rst): bench, gate-level
simulation, coverage and mutants, equivalence, design, placement, macros,
grid, power, IR drop (1.841% from the bumps), parasitics, corners, the SDC,
its exceptions and constraints, and the scan shift through all 312 chains,
the four-state reset simulation of its netlist, and the hold-buffer, SLVT
and chain checks of its own. The two timing exceptions, each in one mode,
are described in doc/integration.rst with their proofs.

Open, each with its record in `runs/` and, where sign-off judges it, its
row in `signoff/pending`:

- The top of the current RTL is placed and globally routed but not
  through its detailed route (run r33, on r33's final lane,
  runs/flow_clean_2.rst): setup -71.6 ps at placement against the -62 ps
  allowed there, worst on the trim register behind the lanes' fault
  records, and -82.7 ps at global route with no overflow. Its detailed
  route, ECO, threshold swap, sign-off and own checks were running or not
  started when this was written, so `make signoff` has not been seen to finish from a clean
  checkout; its lane half has (r33), with the lane's ECO stage run by the
  flow's commands after the lane's first sign-off had shown the slew
  pins. The top of r32's RTL (commit 38608bf) was routed (18 violations
  after five rounds); its ECO stage was stopped in its route
  (runs/flow_clean_1.rst).
- The one-cycle first-fault reduction is not shown met on a signed-off top:
  r29's whole sign-off run meets the trim register's paths by 6.4 ps on the
  lanes' timing models, but that run fails and its flat timing was not read
  for them; the current RTL's placed top misses them by 71.6 ps (r33; r32's
  placement: 67.5 ps) (signoff/pending `first-fault-reduction`).
- The last routed top, run r29 (runs/top_route_18.rst), whole sign-off:
  setup -42.7 ps at SS on 151 endpoints, all tag link registers loaded on
  the tag controller's ready (`tc_req_ready` crosses the die from its port
  and fans out through a 69-load buffer to the head registers), output
  setup -13.4 ps on 10 `l1_req_*` ports (the lane's own output path takes
  902 ps of the 1,250 from its clock pin), func hold -2.4 ps at FF on 4
  endpoints, 384 slew pins over at SS, and 17 clock pins over the 60 ps
  clock slew limit, worst 248.8 ps on a ctl_clk register. The ECO's router
  left 7 violations: two shorts on M7 over lanes between wire-buffer nets
  of the ECO's slew repair, which LVS also reports, and five spacing marks;
  two further router rounds from its wires left them as they were. The
  structure and crossings checks failed on the three lockup latches and on
  the scan inputs into the lanes, which `signoff/vlsu.toml` now lists (a
  run of those two checks with the listing passes). The top's own skew
  check misses: clk through the lanes 100.8 ps at FF, ctl_clk 114.8 ps at
  SS, and the shift phases through the lanes 194 to 215 ps at SS (the top's
  registers are clocked about 200 ps before the lanes' in shift). Flat
  timing of both netlists reads setup -462.1 ps at SS on 1,949 endpoints,
  against sign-off's -42.7 ps on the lanes' models: its worst path enters
  lane 0 through an input hold buffer that takes 1,177 ps with its wire,
  and which of the two is right has not been traced. Flat hold misses by up
  to 13.4 ps in func and 14.0 ps in shift at FF.
- Capability scatter with random tags runs at 0.06 elements per cycle,
  since every tag-changing element takes its own token round. A capability
  element's tag bit leaves the lane 14 cycles after its index, against 6.
- The store apart test is narrower than the byte rule allows: it takes
  only strides of magnitude 2w to 2048, starts less than 2^19 bytes and 256
  strides apart, and remainders from w to |s| - w, so other strided data
  stores that write no common byte still wait for each other in E4.
- The top bench's random test fails on 2 of 1,000 seeds (71 and 642, not
  the seed that sign-off runs) on its check that every MISS belongs to an
  operation in flight: a lane's MISS that is still in the tag link's chain
  when the FILL of its line is broadcast is forwarded and reaches the
  controller after its operation completes. The interface specification
  does not forbid that, so the check is stricter than the specification;
  it is left as it is.
- The lane bench's stores run fails on seed 87, not the seed that sign-off
  runs, on the RTL of commit 110a509 as on the current one: 'unit-stride
  store over tagged line 00000000048d1701 sent 2 tag writes from this lane,
  expected one'. Whether the RTL or the bench's expectation is wrong has
  not been traced.
- Neither Murphi model holds the E4 hold or the tag-change token (review row
  R4-1, open); the tag protocol models document says what the message model
  leaves out. The line sets, the token and the reset rule were reviewed
  (rows R4-1 to R4-7) with no RTL fault found.
- The lane's ECO stage did not converge on r31, where it rerouted 2,021
  nets and its router stopped falling at 1,862 violations; why was not
  traced (runs/lane_route_8.rst). On r33 it routed 214 nets again to no
  violation. Global routing's timing repair on r33 hung five cloned
  buffers on one scan-enable net, which left 17 pins over the slew limit
  until the ECO stage's slew repair; the flow does not stop that repair
  from cloning onto such nets. The stage has no setup repair either:
  `repair_timing -setup` in its session stopped with RSZ-0074 on a
  scan-enable net.
- The lane's own IR check at 1.25 times the workload's load, under the top's
  grid, reads 0.506% VDD and 0.567% VSS on r33's lane against the lane's
  0.5% share; sign-off's IR at 1x passes (0.249%). Both rest on
  typical-only SRAM views and are estimates (runs/flow_clean_2.rst).
- At the top, sign-off's DRC reads the lanes' SRAMs as the empty cells of
  the lane's GDS rather than as the black boxes with LEF pins it uses at the
  lane's own sign-off, so M4.W.3 marks the lane grid's landing pads over
  them. That item is a 'tool:' row in signoff/pending, and
  `make layout-top-drc-macros`, which fails on any marker outside the lanes'
  SRAMs, stands in for it.
- The lane is 2.7 times and the top 1.8 times their planned cell counts at
  synthesis of the frozen RTL (56,925 and 29,790; the top of the current
  RTL 40,266 in sign-off's count), so the lane is about 143 um square and the
  top 1,241.2 x 235.7 um against a planned 870 x 140 um.
- Tag-line reservation across units (review rows R2-1, M-2, M-4, M-5) is not
  built, so a data store of this unit can still race another unit's
  capability store to the same granule. A waiting replay can be held off by
  a stream of invalidations of other lines (review row R3-3), and the replay
  path is not in the lane pipeline model (R3-5).
