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

RESULTS_TABLE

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

STATUS
