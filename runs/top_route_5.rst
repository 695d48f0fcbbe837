Top, runs r15 to r18: port gates beside the lanes, a taller spine, and r14's sign-off
=====================================================================================

This record covers the whole sign-off run of the routed top of run r14
(runs/top_route_4.rst), the project's own checks on it, and three new
placements of the top:

- r15 (RTL of commit 67c5ca9 plus each lane's port-gate synchronizer) with a
  spine of 300 rows (81.0 um, die 1,227.6 x 234.4 um) and scan_mode
  buffered by repair;
- r16, as r15 with the tag link's head registers selected by
  ``tc_req_ready`` alone;
- r17, as r16 with each lane's clock multiplexer held under that lane's
  clock pin through global placement, and r18, r17 again at 6 threads.

All four ran on the lane of record's views (``TOP_LANE_FINAL=1``, the
lane's ECO result, run r5). Threads: 5 or 6 for placement, clock tree and
global routing.

Sign-off of run r14
-------------------

``signoff run signoff/vlsu.toml -j 6`` ran on the routed r14 top from a
checkout of commit 67c5ca9 (the RTL of its layout), without the lock
compare (the checkout had no lock beside it; ``--only lock`` passes on both
levels from the repository). Verdicts as it printed them:

===========  ======  ==========================================================
check        result  what it said
===========  ======  ==========================================================
size         PASS
design       PASS
structure    FAIL    4 constant AXI4-Lite response outputs and 52 unread
                     inputs (capability fields, AXI4-Lite address and data
                     bits) not listed under ``[[allow]]``
equiv        PASS
crossings    FAIL    224 crossings from the lanes' constant ``l1_req_addr``
                     bits, which the lane's model gives no arc, not listed
placement    PASS
bench        PASS    16 of 16
grid         PASS
coverage     PASS
parasitics   PASS
electrical   FAIL    1,661 slew pins at SS (worst the scan_mode net, 8.9 ns),
                     8 capacitance pins
gatesim      FAIL    every run's first seed stopped at a lane assertion at
                     1 ns (see below)
slack        FAIL    setup func SS -677 ps (1,470 endpoints), output setup
                     -239 ps, hold func -168 ps, hold shift -912 ps
corners      PASS
macros       PASS
power, ir    ERROR   ``power.macro_mw`` named the lanes' SRAMs, which are not
                     macros of the top's layout
rtl          PASS
mutants      PASS
lvs          FAIL    376 shorts, from the detailed route's violations
sdc,         ERROR   the constraint audit of func at SS had not finished
exceptions,          after 60 minutes (patience 3, as the run had it): it
clocks,              had passed once over the 8,022 ports and over 4,311
constrained          of them a second time
routing      OPEN    4 of 34 items; every router class at the link's merge
                     (pending row ``vlsu:routing``)
drc          --      stopped after 277 of 566 windows in 125 minutes, to free
                     six cores; those windows held 221,322 markers, most of
                     them via enclosure rules over the power mesh:
                     V7.M8.AUX.2 73,325, V4.M5.AUX.2 46,335, V5.M6.AUX.2
                     44,532, V2.M3.AUX.2 23,195, M4.S.5 8,436, LIG.S.4-5
                     6,917, V6.M7.AUX.2 6,726
===========  ======  ==========================================================

What each failure was traced to, and what changed:

- structure: the AXI4-Lite responses are always OKAY and only CTRL's two
  low bits are writable, and the unit checks four of the capability's
  permissions; signoff/vlsu.toml now lists those ports with these reasons.
- crossings: the lane ties bits 2:0 and 63:53 of each port's L1 address to
  0 (its own ``constant_output`` allowance), so its timing model has no arc
  to them; signoff/vlsu.toml lists them as a static crossing.
- power and ir: the SRAMs sit inside the lanes, whose power comes from the
  lane's own run, so the top's ``[power]`` names no macro power now.
- gatesim: the failing assertion (rtl/lane_access.sv) was guarded by the
  lane's local reset, a plain flop that holds a random value before the
  first clock edge, as every flop does in the random-start seeds. The
  assertion now waits for the lane's port reset, which is low from time 0,
  and the top bench's resets fall 0.1 ns after time 0 so that an
  edge-sensitive model of the reset synchronizers sees them. The lane's
  logic is unchanged. A gate-level run of the synthesized r16 netlist with
  both changes then passed all 24 items (``--only gatesim``).
- sdc, exceptions, clocks, constrained: not run to the end; the audit needs
  about 80 minutes at that rate, so signoff/vlsu.toml sets ``patience = 6``.
- electrical: the scan_mode net, held at 0 by the flow's constraints, was
  never buffered; flow/top/resize_pre.tcl now frees it for repair (r15 on).
- slack: see the placements below for setup; the shift-mode hold misses
  (4,701 endpoints at SS) are, by class, the functional ports into the
  lanes' functional inputs (3,328), ports into the top's own flops (1,046,
  24 of them ``scan_in`` into SI pins), ``scan_in`` into the lanes'
  ``scan_in`` (288), and 39 paths between the top's registers (22 into SI
  pins). The lane's one
  timing model keeps its inputs' hold arcs from functional mode, and the
  kit's scan flop keeps a hold check on D that no enable condition removes,
  so in shift mode the first two classes are checks on data that no flop
  takes; the scan-shift simulation floats every functional input and
  shifts all 312 chains intact. How sign-off should be told so (a
  shift-mode timing model of the lane, or disabled arcs with a written
  reason) is open, and so are the real shift paths into SI and ``scan_in``
  pins (334), for which the scan phases arrive up to 0.9 ns after the
  tester's clock.

The checks whose failures were traced to the configuration were run again
on r14 with the fixed configuration (``--only structure,crossings,power,
ir,sdc,exceptions,clocks,constrained -j 4``, from the same checkout):

===========  ======  ==========================================================
check        result  what it said
===========  ======  ==========================================================
structure    PASS    4 constant outputs and 52 unread inputs, all listed
crossings    PASS    the lanes' constant address bits taken as static
power        PASS    497.7 mW, each lane at its own run's 59.9 mW
ir           FAIL    2.438% VDD at lane 7, 3.708% VSS at ``wire46155`` in
                     the spine (x 223 um), against 2%
sdc          PASS    the audit finished in 92 minutes at patience 6
exceptions   PASS
clocks       FAIL    port registers up to 133 ps from their mean at FF (62.5
                     ps allowed; 117 of 1,041 over at SS, the earliest
                     ``clk_div_phase``'s register); 46 clock pins over 60 ps
                     of slew at TT, worst 215.7 ps at the AXI4-Lite read data
                     registers
constrained  FAIL    224 outputs unconstrained: the ``l1_req_addr`` bits that
                     each lane ties to 0 have no arc in its model, so the
                     top's ports see nothing arrive
===========  ======  ==========================================================

sdc and exceptions now pass on r14, so their pending rows are removed;
clocks and constrained keep rows with these causes. A constraint for the
constant address outputs, with its reason, is the fix for the last; it is
not written.

Own checks on run r14
---------------------

``make reset-sim-netlist LEVEL=top`` passed on the routed r14 netlist with
the routed lane's netlist in each lane (1,016 output checks, no unknown
bit, 291 s). ``make scan-shift LEVEL=top`` shifted 312 of 312 chains
through the routed r14 top (899 s). The pending rows of both are removed.

``make layout-top`` on the routed r14 (3 threads) gave:

=================================  ========================================
report                             result
=================================  ========================================
SLVT share                         pass: 3,661 of 50,825 cells, 7.2%
hold-buffer share                  pass: 2,407 buffers, 245.6 of 6,732.7
                                   um2, 3.65%
chains                             pass: top 24 chains of at most 229
                                   flops inside their groups, lane 36 of
                                   at most 225
phase shares                       pass: 23.3, 25.6, 27.3, 23.7%
skew, func                         **fail**: clk over the top's registers
                                   249.9 ps slow, 252.6 ps fast (760.6 ps
                                   at the AXI4-Lite fault registers to
                                   1,010.5 ps at the link's payload
                                   registers); each lane 38.0 / 31.0 ps;
                                   ctl_clk 86.2 / 83.9 ps
skew, shift                        **fail** through the levels (scan_phase1
                                   406.5 ps from the top's registers to
                                   lane 1's)
flat timing, func                  **fail**: setup -859.7 ps slow (3,686
                                   endpoints), -254.1 ps fast; hold -168.3
                                   ps slow, -147.3 ps fast
flat timing, shift                 setup passes; hold **fails** (-958.7 ps
                                   slow, 9,224 endpoints), as in sign-off
IR drop at 1.25 times, func        **fail**: top 4.291% VDD (at lane 7),
                                   9.089% VSS (at ``wire46155``, in the
                                   spine at x 223 um) against 2.5%; with
                                   the lane's 0.931% and 0.754%, 5.222%
                                   and 9.843% against 3%
=================================  ========================================

The IR report's first run stopped, since the workload script read the top
bench's window figures as whole numbers and the top prints quarter
nanoseconds (1653.75); scripts/layout/workload.sh now rounds the window
inward. Its second run stopped at the lane's own IR miss, on which the
top's IR depended as a make target; the top's IR now needs only the lane's
figure files. The run that gave the figures above was the third. In shift
mode the top reads 1.254% VDD (pass) and 9.998% VSS at ``wire35618``
(fail): a VSS drop of that size at a fraction of the functional load
points to the VSS grid itself near those cells rather than to the load.

Sign-off's own IR check (``--only ...,power,ir`` on r14 with the lane's
power from its own run, 59.9 mW each) agrees on the place: 2.438% VDD at
lane 7 and 3.708% VSS at ``wire46155``, against 2%. The VSS spot lies in
the spine under lane 1's clock wire; the grid there was not read.

The top's clock groups are four trees behind their multiplexers, and the
tree balances each but not the four against each other, so the top's own
registers spread over 250 ps. The flat setup miss ends at the same fill
broadcast as sign-off's worst path, inside lane 0 at its response queue
(``u_lane0/u_access.queue_data[189]``, -859.7 ps against sign-off's -677 ps
at the lane's pin); the difference was not traced.

Run r15: a synchronizer beside each lane's ports, a taller spine
---------------------------------------------------------------

The core reset's synchronizer at the spine's centre gated every lane's
``vrf_in_ready``, ``vrf_out_valid`` and ``l1_req_valid``, and reached the
die's ends 106 ps too late in r14. Each lane now has a three-flop
synchronizer of its own on ``rst_n`` (``rtl/cell_reset_sync3.sv``,
``u_clocks.g_port[l]``) for those six outputs. It closes the gates with
``rst_n`` and opens them on the third or fourth edge after its release, not
before the core's own synchronizer releases the lane. The lane keeps those
outputs low itself until it leaves reset, so the opening edge does not show
at the ports; what the gates add is the asynchronous close. The top bench's
reset runs, the four-state reset simulation of the RTL and the gate-level
runs pass on it. flow/top/resize_pre.tcl, which moved r14's port gates to a
net of their own, now only frees scan_mode for repair
(``FLW-0043``; repair found 517 slew violations and inserted 938 buffers in
495 nets).

The spine went from 260 to 300 rows (81.0 um; die 1,227.6 x 234.4 um), for
r14's 749 overflows at the merge, up to 4 a gcell on M2, M4 and M6.

==================================  ==============  ==============
figure                              r14             r15
==================================  ==============  ==============
placement setup WNS / TNS           -168.3 /        -86.6 /
                                    -1,379.1 ps     -7,398.9 ps
worst path                          core reset to   tc_req_ready
                                    vrf_out_valid   into the head
capability broadcast                +229.7 ps       +272.3 ps
first-fault reduction               +533.7 ps       +503.1 ps
hold WNS                            +11.3 ps        +12.6 ps
cells (flops, buffers)              47,781          46,546 (5,339,
                                                    19,045)
SLVT                                7.1%            7.9%
clock tree setup, after repair      -61.3 ps        -59.9 ps (112
                                                    endpoints)
hold buffers at the clock tree      2,407           1,654
global route overflow               749             7
==================================  ==============  ==============

The port gates left the worst paths; what misses now is the controller's
ready into the link's head registers, through three gates of the pop's
logic ahead of the selects' buffer tree::

    tc_req_ready (in)                               735.9
    wire45275/Y (BUFx16f_ASAP7_75t_R)                795.7
    wire34866/Y (BUFx12f_ASAP7_75t_R)                868.4
    _40772_/Y (AND3x1_ASAP7_75t_R)                   905.7
    _40773_/Y (AO21x1_ASAP7_75t_SL)                  921.8
    _40774_/Y (AO32x2_ASAP7_75t_SL)                  970.6
    place35310/Y (BUFx10_ASAP7_75t_L)  fanout 60    1026.1
    ...                                              1234.4
    u_tag_link.tc_req_line[38]$_DFFE_PP_/D          1266.3   -86.6 slack

Global routing after the clock tree left 7 overflows (M4 1, M6 6) against
749::

    M2             3634850        915679           25.19%             0 /  0 /  0
    M4             3472072        772985           22.26%             1 /  0 /  1
    M6             2138377        399581           18.69%             1 /  0 /  6
    Total         20450314       4227783           20.67%             2 /  0 /  7

That route was run with the repair rounds after global routing
(``SKIP_INCREMENTAL_REPAIR=0`` on the command line). Timed on the global
route, setup stood at -264.2 ps over 657 endpoints, worst at the link's
merge (``u_tag_link.merge_mask[33]``); repair buffered 910 nets for slew
and length, and its timing round had moved the worst path between -91 and
-235 ps after 2,270 moves in 25 minutes, with all 657 endpoints still
failing, when it was stopped. The route was then run again as committed,
without those rounds.

Run r16: the controller's ready selects the head alone
------------------------------------------------------

The link's head registers now take ``tc_req_ready ? ready_x : stay_x``,
where ``ready_x`` is chosen by the queue's valid before the ready arrives,
so the ready reaches only the last multiplexer of each of the 170 head
bits. The head takes the same values as before in every cycle (ready high:
the pop's value if valid, else the held one; ready low: the held one).

==================================  ==============
figure (``make top-report``)        r16
==================================  ==============
placement setup WNS / TNS           -18.0 / -134.1 ps
worst path                          tc_rsp_kind[1] to
                                    invalidate_count[1]
capability broadcast                +226.1 ps
first-fault reduction               +507.5 ps
hold WNS                            +12.8 ps
cells (flops, buffers)              48,202 (5,339, 19,473)
SLVT / LVT                          5.9% / 49.6%
clock tree setup, after repair      -80.5 ps (32 endpoints)
hold buffers at the clock tree      1,006 (hold +15.0 ps)
==================================  ==============

Placement now meets the -62 ps target. runs/top_place.png is r16's
placement. After the clock tree the worst path is an L1 ready into lane 6,
read from r16's clock-tree database in a session of its own::

    clock to the top's reference register (u_tag_link...same)    989.4
    input external delay                                         500.0
    l1_req_ready[12] (in)                                       1516.0
    input336/Y (BUFx2_ASAP7_75t_SL)                             1558.3
    u_lane6/l1_req_ready[0]                                     1564.3
    clock to u_lane6/clk: clk tree, u_clocks.g_lane[6].u_mux,
      six repair buffers, last wire 69.3 ps, slew 232 ps        1870.6 - 1250
    library setup time of the lane's model                      -369.9
                                                                 -98.6 slack

The port's path is 75 ps. The lane's model wants the ready 370 ps before
its clock pin, and that pin's clock arrives 620 ps into the cycle against
989 ps at the registers from which the port's budget is counted. Each
lane's clock leaves its multiplexer at the spine's centre and runs up to
600 um through repair buffers, reaching the pin with a slew of 232 ps
against the 60 ps clock-slew target.

Run r17: each lane's clock multiplexer under its clock pin
----------------------------------------------------------

flow/top/fence.tcl now also holds the two cells of each lane's clock
multiplexer (``u_clocks.g_lane[l].u_mux``) two rows below that lane's
clock pin through global placement (``FLW-0010``: 16 cells), so that the
clock tree carries clk out to the lanes and the multiplexer's output wire
is short. r17 ran at 5 threads, r16 at 6.

==================================  ==============  ==============
figure                              r16             r17
==================================  ==============  ==============
placement setup WNS / TNS           -18.0 /         -156.7 /
                                    -134.1 ps       -16,162.8 ps
worst path at placement             tc_rsp_kind[1]  tc_req_ready
                                    into the link   into the head
cells (flops, buffers)              48,202          47,732 (5,339,
                                                    19,003)
SLVT                                5.9%            5.9%
clock tree setup, after repair      -80.5 ps (32)   -52.5 ps (134)
worst path after the clock tree     u_lane6 /       u_tag_link.
                                    l1_req_ready    tc_req_line[31]
hold buffers (hold after repair)    1,006 (+15.0)   2,090 (+15.0)
==================================  ==============  ==============

The same netlist placed 139 ps worse on the controller's ready into the
head registers: in r17 that path crosses a port buffer of 82 ps and a
buffer tree of 69 loads whose last stage takes 110 ps, where r16's worst
head bit was -12.9 ps. Run r18 repeated r17's flow at 6 threads and
placed to the same figures (-156.7 ps, TNS -16,162.8 ps, 47,732 cells), so
the held multiplexers, not the thread count, moved that path. After the
clock tree's repair the head paths and the lanes' ready inputs both sit
near -53 ps, and lane 7's ``l1_req_ready[0]`` is at -53.5 ps (read as for
r16): the multiplexer now drives the lane's pin directly, and the
AO22x1's slew there is 153.7 ps, down from 232 ps, still over the 60 ps
target. A stronger multiplexer output (AO22x2 in
``rtl/cell_clock_mux.sv``, or a clock buffer after it) is the next step;
it is not made.

Since the placement target is judged at placement, the hold was taken out
of the flow again (flow/top/fence.tcl as for r16), so that the committed
flow gives r16's placement; r17 and r18 stand as the record of what the
hold does. Moving the lanes' clock multiplexers out to the lanes, with a
stronger output, and with the head path held to its r16 figure, is open.

Lane sign-off
-------------

The lane's RTL changed only in an assertion's guard (rtl/lane_access.sv),
so its layout is r5's ECO result as before. ``signoff run
signoff/vlsu_lane.toml -j 6 --record`` on commit ef13a6c printed::

    SIGNOFF PASS vlsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +2.8 ps at SS and hold +4.2 ps at FF, 0 router violations, DRC
and LVS passing, 59.9 mW. An earlier whole run on commit 67c5ca9, from a
checkout without the lock beside it, had printed SIGNOFF PASS with 27
checks and the lock not compared.

Top mutants
-----------

With a lane's port-gate synchronizer added, the draw over all modules
changed, and the top's mutants check caught 25 of 30 (85% needed) on
commit ef13a6c; control logic passes. Two tests were added for survivors:
tag writes with invalidations right behind their acknowledgement in every
lane (``tag_races.invalidations_behind_write_ack``), and a scan-mode run
that counts ``clk_div_phase`` turning over every fourth ``scan_clk`` cycle
(``control.scan_phases``). Neither caught its target, and the survivors
stand, each with its reason in signoff/pending (``vlsu:mutants:all``):

- 14: a lane's port-gate synchronizer's middle stage loses its clear. Only
  the opening edge moves, and the lane keeps its handshake outputs low
  until it leaves reset itself, so no port shows it.
- 12: ``~scan_phase[0]`` stuck at 1 stops ``scan_phase3``, which clocks
  only group 3 and lanes 3 and 7; the scan-mode run watches
  ``scan_phase0``.
- 19: the scan-reset synchronizer's first stage on the falling edge; the
  phases still start within 16 cycles.
- 16: lane 6's return-buffer RAM written in every cycle; when idle its
  address and data registers hold the last write, which is written again.
- 28: lane 7's last response-queue entry has its load condition
  inverted, so it takes the bus in the cycles it should hold and skips
  the one it should take. The bus holds that response while the lane's
  ready is low, so the entry has it a cycle later; only a pop right after
  that entry's push would show the difference, and no run made one.

Detailed route of run r15
-------------------------

r15 was routed again without the repair rounds after global routing (7
overflows, as before), and its detailed route started at 9 threads beside
the other runs (``make top-post-place ... TOP_CORES=9``, the committed
``-droute_end_iter 1``). Its first round took 87 minutes and ended with
23,790 violations, against 30,813 for r14's first round::

    [INFO DRT-0199]   Number of violations = 23790.
    [INFO DRT-0267] cpu time = 11:30:15, elapsed time = 01:26:49, memory = 22553.75 (MB), peak = 25658.46 (MB)

The count passed 6,000 a fifth of the way through the round and rose
through the rest; where the violations lie was not read. The second round
was stopped before the session's end, so r15 has no routed database, no
GDS and no sign-off run.

