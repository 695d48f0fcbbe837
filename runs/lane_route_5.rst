Lane, fifth route: local scan-enable buffers, own SRAM clock buffers, the feed under the SRAM row, and the first ECO that holds
=============================================================================================================================

Run r5 takes the lane at the RTL freeze (commit b9e9c0f's RTL, unchanged)
from synthesis to GDS with the flow of commit 2aca76c: ``make lane-final``
and ``make lane-views`` (LANE_WORK under build/, 8 threads), then ``signoff
run signoff/vlsu_lane.toml`` (6 threads, 52 minutes), ``make layout-lane``,
``make reset-sim-netlist LEVEL=lane`` and ``make scan-shift LEVEL=lane``.
Against the fourth route (runs/lane_route_4.rst) it has:

- a leaf buffer (BUFx4) for each group of at most 16 SE pins within 10 um,
  placed at the group's middle after the stitch (``flow/scan_enable.tcl``):
  ``Scan enable leaves: 8097 SE pins on 583 buffers of at most 16 pins
  within 10 um, 244 earlier buffers removed``;
- a clock buffer of its own for each SRAM, a copy of the nearest leaf's
  driver fed from the same net: ``Lane clock tree: 8 SRAM clock pins on 6
  buffers of their own, beside 461 leaf nets``;
- rows ending 1.62 um below an array, so that the core's M5 straps reach
  every rail there, and the SRAM grid's M5 straps 0.216 um wide.

The die is unchanged (141.264 x 141.480 um). Detailed routing took 96
minutes, against 45 in the fourth route: for most of it the top's placement
(6 threads) and its congestion probe (4 threads) ran beside it, 18 threads
on 15 cores.

Sign-off of the routed lane
---------------------------

::

    SIGNOFF FAIL vlsu_lane (not signed off): 24 passed; failed: ir, slack, clocks; open: electrical, record

The ir and clocks failures are the pending rows of the fourth route, which
no longer fail; they are removed.

=======================  ====================  ====================
figure                   fourth route          fifth route
=======================  ====================  ====================
cells, placed            61,706                61,828
utilization              57.2%                 57.3%
router / DRC             0 / 0                 0 / 0 (deck on 45 of
                                              225 windows)
setup WNS, func SS       +1.7 ps               -31.1 ps (39 endpoints)
hold WNS, func FF        +6.6 ps               +4.2 ps
slew over 0.32 ns, SS    23 (SE pins)          30, one data net
clock slew at TT         81.6 ps (12 over)     22.0 ps
IR drop VDD / VSS        0.41% / 0.73%         0.25% / 0.26%
=======================  ====================  ====================

The scan enable, the clock pins and the grid now pass. All 30 slew misses
and all 39 setup misses are one net: a repair buffer (BUFx24, ``place8204``)
drives 115 loads, 99.5 fF, in ``u_access``'s write-data path; its far loads
see 0.334 ns at SS, and one NAND2 behind it takes 169 ps of the worst path
(``u_access.create_granule[7]`` to ``u_access.e4_write_data[2]``). Global
routing's estimate had the net inside the limit.

The project's own checks on this database: utilization 57.3%, SLVT 10.3%,
hold buffers 5.00% of cell area, 36 chains of at most 225, skew 38.2 ps
slow and 31.1 ps fast, flat timing as sign-off (func slow setup -31.1 ps),
reset simulation and the shift through all 36 chains pass. IR at 1.25 times
the workload's load, against the lane's 0.5% share: 0.931% VDD and 0.754%
VSS in func mode, at the return buffer's SRAMs, 0.088% and 0.072% in shift
mode (fourth route: 1.03% and 1.71%).

The ECO stage
-------------

``flow/lane/eco.tcl`` (commit 5b7a707) now reads sign-off's own extraction (the
``parasitics`` folder of the sign-off run), since repairs on the flow's SPEF
lost setup and hold at sign-off (runs/lane_eco_1.rst), and runs slew repair
alone. Its first try left the database unchanged::

    [INFO RSZ-0034] Found 1 slew violations.
    worst slack max -31.1
    worst slack min 4.2
    Lane ECO: 0 nets on changed instances

Its slack equalled sign-off's, but repair could not mend a net whose driver
is already the largest buffer. The stage therefore splits each net whose
loads see more than 288 ps (90% of the limit) into groups of at most 32 by
place, each behind a BUFx6f at the group's middle::

    Lane ECO: net net8202, 115 loads at up to 374.9 ps, split into 4
    Lane ECO: 1 nets split by 4 buffers
    worst slack max 4.6
    worst slack min -1.8
    Lane ECO: 370 nets on 4 changed cells and 282 cells beside them

The placement estimate of the new nets reads hold at -1.8 ps; the routed
figure is sign-off's below.

The stage's detailed route (10 threads) ended with no violation after 27
minutes. A first run of it was lost after routing: its script was edited
while the session ran, and OpenSTA reads a sourced file as it goes
(``STA-0341 incomplete command at end of file``).

Sign-off of the ECO's database
------------------------------

``signoff run signoff/vlsu_lane.toml --record`` on the eco variant (12
threads):

::

    SIGNOFF FAIL vlsu_lane (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The electrical and record failures are pending rows that no longer fail
(the slew rows, and the record row, which this run's ``--record`` settled
with runs/signoff.csv); they are removed. The slack failure is the one
left, now a pending row.

=======================  ====================  ====================
figure                   routed lane           after the ECO
=======================  ====================  ====================
setup WNS, func SS       -31.1 ps (39)         -9.0 ps (7)
hold WNS, func FF        +4.2 ps               +4.2 ps
slew over 0.32 ns        30 (SS), 56 (FF)      0
router / DRC             0 / 0                 0 / 0
IR drop VDD / VSS        0.25% / 0.26%         0.25% / 0.26%
=======================  ====================  ====================

The 32 write-data endpoints behind the split net now pass. The 7 left are
``seq_`` inputs into ``u_ctrl``'s capture registers (``seq_top[4]`` to
``u_ctrl.capture_top[4]`` worst), which failed in the routed lane as well,
behind the write-data paths: each input runs through a hold buffer from the
flow's hold repair (HB4xp67, 134 ps at SS) and misses by up to 9.0 ps,
36.7 ps in all. They are the next ECO round's work: a faster hold cell
where the fast corner's hold slack allows it.

Clock slew (22.0 ps at TT), LVS, equivalence, the register comparison,
coverage (100% of lines and branches), mutants (96.7%, control 90%), the
bench on the netlist and the DRC deck (on 45 of 225 windows) pass. The
project's own checks on the ECO's database (``make layout-lane``, ``make
reset-sim-netlist LEVEL=lane``, ``make scan-shift LEVEL=lane``) read as on
the routed lane: utilization 57.3%, SLVT 10.3% of 61,832 cells, hold
buffers 5.00%, skew 38.1 ps slow and 31.0 ps fast, IR at 1.25 times 0.931%
VDD and 0.754% VSS (func, against 0.5%) and 0.088% and 0.072% (shift),
reset simulation and the shift through all 36 chains pass; flat timing
reads func slow setup -8.9 ps on the same 7 endpoints (35.8 ps in all),
fast hold +4.2 ps, shift met. runs/lane_route.png is drawn from this
database's GDS (``make lane-route-picture``).
