VLSU design plan
================

The VLSU is the capability-checked vector load/store unit of one core of a
64-core server processor. It takes decoded vector memory operations from
issue, checks every element against the 128-bit capability of the base
register, and moves data between the vector register file and the L1 at up to
128 bytes per cycle. It is built in ASAP7 at 800 MHz as two levels: the top
``vlsu`` with its spine of shared logic along the south edge, and eight copies
of the hardened lane partition ``vlsu_lane`` (``u_lane0`` to ``u_lane7``, lane
0 at the west end) in one row above it.

What is seen at the ports and registers is specified in the interface
specification (``doc/interface.rst``). This document gives the structure, the
pipeline, the clocking and the floorplan, and derives the main sizes and
margins.

Units
-----

==================  =====  ====================================================
unit                level  function
==================  =====  ====================================================
vlsu_seq            top    skid buffer, capability decode, unit-stride range
                           check, broadcast, trim registers, completion
vlsu_cap_decode     top    bounds and permissions of the base capability
vlsu_fault_reduce   top    lowest failing element per operation over the eight
                           lane records, into the trim registers
vlsu_line_merge     top    each operation's lines over the eight lanes
vlsu_store_apart    top    strided data stores that write no byte of an
                           earlier one
vlsu_tag_token      top    tag-change token of capability stores whose
                           elements can meet on one granule
vlsu_tag_link       top    merges lane tag messages by line, ordered returns
vlsu_ctl            top    AXI4-Lite slave and registers
vlsu_clocks         top    ctl_clk divider, scan phases, clock muxes, reset
                           synchronizers
lane_slot (x2)      lane   element address, bound, alignment, permission and
                           range checks
lane_tracker        lane   tracking entries, L1 request and response matching,
                           replay, reset generation
tag_bank (x2)       lane   256 lines of 64 tags: address tags, tag bits, valid
                           flops, misses and fills
return_buffer       lane   two 64x64 register files and an entry state per
                           word, restoring element order
lane_ctrl           lane   operation queue, element counters, store data,
                           fault records
==================  =====  ====================================================

SRAMs, clock gates, clock muxes, synchronizers and lockup latches each sit
behind a wrapper module (``sram_256x34``, ``sram_256x64``, ``rf_64x64``,
``cell_clock_gate``, ``cell_clock_mux``, ``cell_sync``, ``cell_reset_sync``,
``cell_lockup``).

The sizing parameter is ``REQ_ENTRIES``, the tracking entries of a lane. Each
L1 port owns half of them and takes them in turn. An entry is held from the
request until the cycle its response's data arrives, when the port's next
request can take it, so it is held the hit latency H. Two requests per cycle
then need 2H entries, and the gather rate holds while responses return in
order with H at most ``REQ_ENTRIES/2``. The L1 sends each response's header a
cycle ahead of its data, so the lane decides the reuse from a register. With
the header in the same cycle as the data, the response would reach
``l1_req_valid`` through the lane within one cycle, and the L1 budgets leave
about 95 ps for that. A long miss holds its port once the port's entries
come round to it. The value is 8, chosen within the accepted 4 to 12.

Pipeline
--------

The sequencer accepts one operation per cycle into a two-entry skid buffer,
decodes the capability over S1 and S2, sets the operation up in S3 (including
the unit-stride range check), and broadcasts it from the S4 register to all
lanes. Decode of the next operation overlaps the current one. Each operation
gets a 2-bit number, and at most four operations hold a number at once.

Each lane generates its own element addresses and runs on its own, with its
own stalls, but never more than four operations ahead of the slowest lane,
since an operation number is reused only after every lane has completed it.

The slot pipeline is counted from E0, the cycle in which an index or store
word is registered at the partition input.

=====  =========================================================================
stage  work
=====  =========================================================================
E1     address add (base + index, or the stride accumulator)
E2     bound, alignment, permission and range checks
E3     passing elements only: tag-bank arbitration and SRAM read; L1 request of
       a data load
E4     tag compare, fault record; L1 request of a capability load or a store
E5     fault record registered at the partition outputs
=====  =========================================================================

A failing element's check thus leaves the partition at E5 as its fault
record, and a passing element's as its L1 request. A capability element's tag
bit leaves only with its data beat on ``vrf_out_tag``, after the L1's answer
and the return buffer, so it misses the six cycles required: the lane
testbench's gather measures 14 cycles from the index to the beat at an L1 hit
latency of 4, and 4 cycles to a fault record. A failing element takes its slot's cycle and goes no
further: it never reaches a tag bank, allocates no entry and sends nothing, so
nothing after it is delayed.

Each lane registers one fault record per cycle at its outputs.
``vlsu_fault_reduce`` takes the minimum per operation over the eight records
and that operation's trim register as a flat all-pairs comparison, straight
from the lanes' output registers, and writes the trim register in the cycle
after the lanes register their records. This path and the broadcast register
each cross the row in one cycle, about 430 um from the centre of the spine. A
lane reports an operation done only after its last record, and the done
reports also go straight to the sequencer, so the trim register is final
when the last report arrives. The operation's ``iss_cpl_valid`` is high two
cycles after the last lane's done report.

A store's element waits in E4 only for earlier stores on its lines and
64-byte blocks, so each lane reports the lines and blocks of an operation's
units once the last of them is in E2, and ``vlsu_line_merge`` ORs the eight reports straight from the lanes'
output registers into ``seq_lines``, a third path across the row in one
cycle. A store whose last unit issues in cycle i is in E2 in i+2, its
report leaves the lane's register in i+3, the merged set leaves the spine's
register in i+4 and is in the lanes' input registers in i+5. The next
store's first element, issued in i+1, reaches E4 in i+5, so back-to-back
stores on other lines run at 16 elements per cycle.

Strided stores that share lines and blocks, such as stores of stride 24
placed 1 KiB apart, would still wait for the whole of the store before. For
strided data stores of one stride and width, ``vlsu_store_apart`` finds
from the distance of the starts whether they write a common byte, taking
the remainder by the stride in eight compare-and-subtract steps, one a
cycle, and tells the lanes nine cycles after the broadcast. A step is a
19-bit subtraction and a select, which leaves room in the cycle on the
crowded spine. The workload's stride-24 stores still run at 16 elements per
cycle with that delay.

Within a capability store whose elements can meet on one granule, only an
element that sets or clears a tag is ordered. ``vlsu_tag_token`` grants one
lane at a time the right to change a tag, once every other lane has stopped
that store's elements in E4 and drained its ports of them, and the lanes'
quiet reports reach the grant register straight from the lanes' registers,
a fourth path across the row in one cycle. A round takes at least six cycles
from the request to the grant and lasts until the element's tag write is
acknowledged, so stores that change many tags run far below the rate, while
untagged stores over untagged lines take no round and run at 8 capability
elements per cycle. On an idle unit, an indexed load of
one element has ``iss_cpl_valid`` in E10 if the element fails, and five
cycles after its register-file beat if it passes.

Clocks and modes
----------------

==============  ==========================================  ========  =======
clock           source                                      period    mode
==============  ==========================================  ========  =======
clk             port ``clk``                                1.25 ns   func
ctl_clk         clk divided by 2, on the clock gate output  2.5 ns    func
scan_clk        port ``scan_clk``, asynchronous to clk      5 ns      shift
scan_phase0-3   scan_clk divided by 4, 0/5/10/15 ns         20 ns     shift
==============  ==========================================  ========  =======

Mode ``func`` has ``scan_mode`` and ``scan_en`` at 0, mode ``shift`` both at 1.
A partition has one clock port, ``clk``, at 1.25 ns in func and 20 ns in shift.
Clock muxes in the spine give lanes ``p`` and ``p+4`` the phase
``scan_phase<p>`` in shift, so each phase spreads over both halves of the row.
The top's own registers form four clock groups, one per phase, and the
ctl_clk registers belong to group 0. The ctl_clk gate has its test enable on
``scan_mode``, so in shift it passes ``scan_phase0``. The phase generator and
the ctl_clk divider are not scanned, because scanning them would stop the
clocks that shift depends on. After the top's clock tree is built, the delay
buffers that the tree builder puts ahead of the ctl_clk gate are removed, so
that the gate is clocked about as early as the divider. Hold is then
repaired in a session with both corners, so that every hold buffer is
weighed against setup at the slow corner, but with hold between clk and
ctl_clk left out. That crossing is repaired in one session for each corner
(flow/top/ctl_hold.tcl), since a session with both corners gives ctl_clk the
slow corner's latency at the fast corner too.

In shift each phase reaches its multiplexers as a buffered signal net from
the phase generator at the spine's centre, up to 590 um long. On r23 lane 0's
registers were therefore clocked 553 ps after lane 4's at SS, and the
functional ports missed hold into the late lanes by 324 ps, since their
budgets count from the top's own registers of the phase. After the tree,
delay cells (HB4xp67, SLVT) go ahead of each early multiplexer's phase input
(flow/top/phase_balance.tcl). The long nets are mostly wire, whose delay is
the same at every corner, while a delay cell is about twice as fast at FF.
No count of cells can therefore balance both corners, so the fast corner is
measured in a session of its own, and each count keeps the larger of its two
misses least, against 150 ps at SS and 60 ps at FF. Those are about the
shortest port paths into the lanes at each corner. The functional tree is
then trimmed (flow/top/skew_trim.tcl). Any leaf whose far registers come
15 ps after its near ones is split, and one to four buffers go ahead of each
leaf that comes before a 90 ps window ending at the latest register, the
lanes' among them. Both stages run on placement's wire estimates, before the
hold repair of each corner, so that hold is repaired against the balanced
clocks and the new cells are routed once. Their estimates rest on the lanes'
clock latency behind their pins, taken from r23's flat timing
(runs/top_route_10.rst).

Floorplan
---------

Lane partition
~~~~~~~~~~~~~~

===========================  ==========  ===========
item                         area (um2)  source
===========================  ==========  ===========
2 x fakeram7_256x34          750         8.93 x 42 um each
2 x fakeram_256x64           1,404       16.72 x 42 um each
2 x fakeregfile_64x64        468         8.36 x 28 um each
standard cells (estimate)    2,300       21,000 cells
total                        4,923
core at 53 % utilization     9,289       96.4 um square
===========================  ==========  ===========

The RTL is far larger than this estimate. At RTL freeze (commit b9e9c0f) the
lane synthesizes to 56,931 cells with 8,097 flops (9,603 um2 as Yosys maps
them, with the buffers that the floorplan then removes). Counted on the
floorplan with the scan flops that replace the plain ones, the cells take
7,628 um2 and the six macros 2,623 um2, so 53 % utilization gives a core of
139.10 x 139.32 um (on the 0.054 um site and 0.27 um row grid) and, with the
1.08 um margin, a die of 141.264 x 141.480 um (runs/lane_route_4.rst). Before
freeze the lane was 141.696 x 141.750 um.

The six SRAMs stand in a row along the north edge, mirrored
in pairs so that their west-edge pins face narrow channels of logic. The
registers that drive SRAM inputs are placed beside those pins. The logic fills
the southern half, next to the pin edge. Signals use M2 to M6. The grid has M1
and M2 rails and M5 and M6 straps, with its pins on M6.

Every port is on the south edge, in the spine's bit order. With about 1,690
signal pins on M3 (36 nm pitch) and M5 (48 nm pitch), the 96 um edge offers
1,333 slots on M3 and 1,000 on M5 at two-track spacing, so about 72% of them
are used.

Top level
~~~~~~~~~

The row is eight partitions of 96.4 um with nine channels of at most 12 um,
about 870 um. With the measured lane of about 142 um the row is about
1,232 um. The planned outline was about 870 x 140 um: a north strip of at
most 12 um, the row of partitions, and a spine of about 30 um on the south
edge. Global routing of a 30 um spine overflowed at its centre
(runs/top_place_3.rst). About 1,200 wires a side cross the centre east to
west, since each lane's merged tag request (175 bits) runs to the link, and
M4 and M6 give 36.5 tracks a micron, so the spine was widened to 54 um
(runs/top_place_5.rst). That spine still left 2,866 horizontal overflows at
its centre after the clock tree (runs/top_route_3.rst), so it went to 70.2 um
(260 rows), and each lane's registered tag request sits on that lane's side
of the centre (flow/top/fence.tcl). That spine left 749 overflows, all at the
tag link's merge (run r14, runs/top_route_4.rst), so it is now 81.0 um (300
rows) and the die 1,227.6 x 234.4 um (runs/top_route_5.rst). The strip holds only the north port
buffers, and the spine holds the sequencer, fault reduction, tag link and
AXI4-Lite registers at its centre and the port buffers of each lane's buses
under that lane. M7 is vertical and the
partitions block M2 to M6, so every east-west top wire runs in the spine or
the strip. Top signals use up to M7; M8 and M9 form the power mesh, fed from
VDD and VSS bumps alternating on a 50 um grid. The global router closes the
top routing layer over a macro that obstructs the layer below it, so it is
given M8 as well, with no capacity, which keeps M7 open over the lanes for
the wires between the north edge and the spine (runs/top_route_1.rst).

Each lane's misses and writes reach the tag link through a chain of stages,
one under each lane: lanes 0 to 3 pass their messages east and lanes 7 to 4
west, and the stages under lanes 3 and 4 are the chains' heads at the centre.
A stage takes its lane's request from the lane's ports, merges it into the
outer lane's message when their kind and line are equal, and otherwise
alternates between the two. It loads only while its own register is empty, so
every ready stays within one stage, and a chain passes a message every second
cycle. The centre still takes one message a cycle while both chains have one
waiting. Invalidation acknowledgements leave the chains out: each lane's valid
and kind run to the centre, which grants them there, since the controller
waits on them before it changes a tag. One request bus a side (175 bits) then
crosses the centre instead of four, as the floorplan's budget of about 600
east-west wires a side assumes. Until run r23 every lane's payload ran to
registers at the centre, and the router left 27,318 violations at the link's
merge (runs/top_route_8.rst, runs/top_route_9.rst). The link's merge registers
are held on a grid 200 um wide at the spine's centre through global placement
(flow/top/fence.tcl), since the placer otherwise drew them toward the lanes.
Holding the link's other registers there too overflowed global routing at the
centre (runs/top_route_2.rst).

Two paths that cross the row in one cycle were split or shortened
(runs/top_route_2.rst). The link's request queue keeps its oldest request in
head registers that drive the ``tc_`` outputs directly, with a spare entry
behind them, so the controller sees the same requests in the same cycles.
The head's next value is prepared both for a pop and for no pop, and the
controller's late ready only selects between the two, which took the
queue's paths from -79.5 ps to out of the worst twenty at placement
(runs/top_route_4.rst). A pop that empties the queue loads the push bus into
the head, and the value for no pop is a kept net: where the pop could hold
the head, synthesis made the ready the head registers' enable again, three
gates ahead of their select tree (r28: -69.8 ps at placement). The link's
response ready counts an offer as taken whenever ready is high, so the
controller's late valid reaches only the queue's pointers and counts; an
idle offer can hold ready low for a cycle. Each count's next value is
prepared for both outcomes of the offer, which selects between them
(runs/top_place_9.rst).

Budgets
-------

Port budgets
~~~~~~~~~~~~

A partition's ``vrf_`` and ``l1_`` ports pass through the spine to the top's
ports. Their budgets at the partition are the top's external delays plus about
60 ps of spine feedthrough. The ``seq_`` inputs and ``tag_`` ports go
straight to or from registers in both levels. The ``flt_`` outputs leave the
partition from registers and reach the trim registers at the top through the
first-fault reduction.

=========  ===============  ===================  =====================
ports      top external     partition outside    partition inside
=========  ===============  ===================  =====================
``vrf_``   560 ps           620 ps               595 ps
``l1_``    500 ps           560 ps               655 ps
``seq_``   n/a              960 ps               255 ps
``flt_``   n/a              1,000 ps             215 ps
``tag_``   n/a              800 ps               415 ps
=========  ===============  ===================  =====================

The inside figure is the 1.25 ns period less the outside delay and the 35 ps
setup uncertainty. A lane output register, its output buffer and the wire to
the pin took about 155 ps at the slow corner (runs/lane_place_3.rst), so the
partition keeps 215 ps of the ``seq_`` and ``flt_`` paths rather than the
115 ps that 1,100 ps outside would leave. The spine's broadcast had 276 ps to
spare at the top's placement (runs/top_place_4.rst), and flat timing judges
the fault reduction across both levels. The routed lane then missed setup
by 22 ps at SS on ``seq_`` inputs that go through only the input buffer and
the hold buffers that the fast corner needs (hold there +5.8 ps), into
capture registers clocked 30 ps before the mean (runs/lane_route_3.rst),
while the top's broadcast kept 136 ps at placement (runs/top_route_2.rst).
The ``seq_`` inputs therefore keep 255 ps inside and the spine 960 ps; flat
timing judges the broadcast across both levels. The link's ready enables the 175 flops
of a lane's tag request, which took 340 ps inside the lane
(runs/lane_place_4.rst), so the ``tag_`` ports keep 415 ps inside. The link
drives that ready from a register at most about 560 um away.

IR drop
~~~~~~~

The limit is 3 % per rail at 1.25 times the heaviest load, which is 2.4 % at
the workload's load. The drops of the two levels add, so the limit is shared
out as 0.4 % in the partition and 2.0 % in the top. A partition's SRAMs draw
19 mW at full rate (2 x 4, 2 x 2.5 and 2 x 3 mW) and 1.8 mW in shift; these
are estimates from the specification, since the macros' views carry no power.

Cells, Vt and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is planned at 21,000 cells and the top at 17,000 of its own,
185,000 in all. Sign-off's size setting is twice each estimate (42,000 and
34,000), since synthesis settings alone move the count by half; the runs
report the count against the estimate. SLVT cells may make up at most 25 % of
the cells. Hold buffers stay under 8 % of cell area, about 184 um2 or 1,500
buffers a partition. They are held down by clocking the SRAMs from the
register tree, by freeing the kit's hold-buffer cells for hold repair, and by
placing SRAM input registers at the macro pins.

Scan
----

Every flop but the synchronizers, the phase generator and the ctl_clk divider
is replaced by SDFHx1 after floorplan, and chains are stitched by location
after global placement. A chain holds at most 250 flops. A lockup latch (DLLx1) goes wherever a chain crosses between phases.
Each partition's chains run between its own scan ports. The top's 32
chains stay in their clock group where they suffice, and pass from one
group to the next through a lockup latch where they do not
(doc/integration.rst, Scan chains). Each phase holds two partitions
and one of the top's groups, within the 20 to 30 % of scan flops that the
layout check holds each phase to. Shift hold buffers go on SI pins only,
so that they do not load flops that close 800 MHz setup.
