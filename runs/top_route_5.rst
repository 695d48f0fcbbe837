Top, runs r15 to r17: port gates beside the lanes, a taller spine, and r14's sign-off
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
  clock pin through global placement.

All three ran on the lane of record's views (``TOP_LANE_FINAL=1``, the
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

Own checks on run r14
---------------------

``make reset-sim-netlist LEVEL=top`` passed on the routed r14 netlist with
the routed lane's netlist in each lane (1,016 output checks, no unknown
bit, 291 s). ``make scan-shift LEVEL=top`` shifted 312 of 312 chains
through the routed r14 top (899 s). The pending rows of both are removed.
