Top, runs r20 and r21, and the top bench's response-queue check
===============================================================

The build folder was empty at the start, so the lane was built again from
the committed flow (``make lane-views LANE_THREADS=8``). It took 1 h 29 min
from synthesis to its third view; detailed routing ended with 0
violations. A whole ``signoff run signoff/vlsu_lane.toml -j 5`` on this
build printed SIGNOFF PASS (29 passed) with the same figures as before,
setup +2.758 ps and hold +4.214 ps.

Top placed while the lane is routed (r20)
-----------------------------------------

r20 placed the top on the views of the lane's placed database (``make
top-place``, 6 threads, 14 minutes from synthesis), while the lane was
routed. ``make top-lane-swap TOP_LANE_FINAL=1`` then put the routed lane's
abstract in place. The two abstracts agree in outline and in all 1,644 pin
shapes, and differ only in their obstructions, which reach y = 140.423 um
on the placed lane and 141.224 um on the routed one::

    lane swap: 1644 pin shapes agree
    lane swap: vlsu_lane obstructions reach y 140423
    lane swap: vlsu_lane_routed obstructions reach y 141224
    lane swap: 8 lanes on vlsu_lane_routed

The tree and every later step read the routed lane's models. A trial tree
on the placed lane's own model (r20p) read -4,749.6 ps of setup and added
7,611 hold buffers, so that model serves placement only.

r21 placed the same netlist on the routed lane's views, as r19 did. Its
global route repeated r19's exactly (``Total 19931449 4280002 21.47% 3 / 0
/ 6``), so the flow repeats at a fixed thread count.

=====================================  ==============  ==============
clock tree, func SS, 7 threads         r20             r21
=====================================  ==============  ==============
placed on                              placed lane     routed lane
setup at the start of repair           -172.6 ps       -160.0 ps
setup after repair                     -32.6 ps        -28.8 ps
                                       (5 endpoints)   (6 endpoints)
worst endpoint                         u_lane4/        u_lane3/
                                       l1_req_ready[0] l1_req_ready[0]
hold after repair                      +14.9 ps        +11.7 ps
hold buffers                           1,582           1,700
global route overflow                  4 (2 M2, 2 M6)  6 (r19's)
=====================================  ==============  ==============

Placing on the placed lane's views cost 3.8 ps at the tree, and r20's
global route has two overflows fewer. Its four overflows lie at the
spine's centre (x = 606 to 628 um), where the link merges the lanes' tag
requests.

Repair after global routing (r20)
---------------------------------

flow/top/global_route_post.tcl ran on r20's global route. Slew repair
took 2,743 s (883 slew violations, 1,033 buffers in 772 nets). Setup repair
then started at -319.0 ps on 1,517 endpoints and stood at -488.2 ps
(``u_lane1/tag_rsp_data[48]``) after 1,324 moves in 12 minutes, having
removed 250 buffers. ``-max_iterations 300`` did not bound it. It was
stopped, and r21 was stopped in the same step, since it repeats r19.

Run r20b: routed and signed off without repair after global routing
--------------------------------------------------------------------

r20b starts from r20's clock-tree database and routes it with the repair
hook switched off on the command line::

    make top-post-place TOP_WORK=build/top_r20b TOP_LANE_FINAL=1 TOP_CORES=14 POST_GLOBAL_ROUTE_TCL= \
      TOP_POST_PLACE_STEPS="do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"

Global routing repeats r20's four overflows. The detailed router's first
round took 25 minutes at 14 threads (r14: 52) and left 26,944 violations
(r14: 30,813), most of them between x = 500 and 700 um, at the link's
merge in the spine's centre::

    9059 Lef58EolKeepOut   6137 Recheck   5608 Short   3010 Metal Spacing
    2055 Lef58SpacingEndOfLine   793 Lef58CutSpacingTable   282 Cut Short

The run then streamed its GDS (runs/top_route.png, drawn without the M8 and
M9 straps, which cover most of the die).

Sign-off of r20b
~~~~~~~~~~~~~~~~

``signoff run signoff/vlsu.toml`` ran on r20b in parts, each with its own
output folder: the constraint checks (sdc, constrained, exceptions; 32
minutes at 4 threads), every layout check but drc (7 threads), and later
macros, crossings, gatesim and bench again after the fixes below. DRC was
not run, as ``signoff help closing`` advises for a top whose other checks
still fail; its last run is r14's, stopped after half its windows.

==================  ========  ====================================================
check               verdict   r20b
==================  ========  ====================================================
lock, size, equiv,  pass
rtl, structure,
placement, grid,
power, parasitics,
corners
sdc, exceptions     pass      21 of 21 and 3 of 3 (shift-mode budgets per phase)
constrained         pass      the lanes' constant address bits under case analysis
ir                  pass      0.70% VDD, 0.74% VSS, fed at the 50 um bumps
crossings           pass      after the stale static entry was removed
macros              pass      after the placed lane's master was removed
gatesim, bench      pass      24 of 24 and 16 of 16, with the bench change below
slack               fail      setup -527.8 ps at SS (1,439 endpoints), -109.3 ps
                              at FF; output setup -147.4 ps; output hold -81.4 ps
                              at FF; hold -324.4 ps func, -355.8 ps shift
electrical          open      1,707 slew pins at SS, 10 capacitance pins
clocks              open      port-register skew 216 ps at FF (62.5 allowed),
                              44 clock pins over 60 ps of slew at TT
lvs                 open      1,605 shorts
routing             open      3,687 shorts; the rules tile was killed (-9)
levels, goals       pass      run again with bench once the lane's run had passed
drc                 not run
==================  ========  ====================================================

The worst setup path runs from ``u_tag_link.lane_rsp_data[40]`` in clock
group 2, clocked at 1,092 ps, through six placement buffers to
``u_lane1/tag_rsp_data[40]``. One BUFx5 there drives 20 fF of route in
392 ps. These wire stages are what the repair after global routing buffers
again, and r20b left it out. The worst slew is on the scan_mode net
(``wire45936`` from the port) at lane 0's clock multiplexer, 3.0 ns. The
multiplexers move under their lanes before the tree, after the placement's
repair had buffered that net, and only the repair after global routing
buffers it again. The func hold misses are the scan paths from the clk
domain into the AXI4-Lite registers that the flow leaves to sign-off
(``u_ctl.u_faults.low[13]`` to ``u_ctl.ctl_rdata[16]/SI``), and the
shift-mode ones are functional ports into the lanes' inputs.

The routing-rules tile was killed by the kernel for memory (``Out of
memory: Killed process ... openroad.bin``, 11.8 GB) while the own checks'
flat timing and workload builds ran beside it, so sign-off gives no rules
verdict for r20b. The run was not repeated.

Two faults of the flow and bench showed and were fixed on r20b's results:

- The lane swap left the placed lane's master in the database, and sign-off's
  macro check read it (12 obstruction differences). lane_swap.tcl now
  removes it, and the same commands were run on r20b's 6_final.odb (kept
  beside it as routed) before ``--only macros`` passed.
- clk_div_phase's register is a scan flop in the final netlist, so the
  control run's check of the scan phases, which held scan_en at 1, read its
  chain's data and failed at gate level (turns every 4 to 12 scan_clk
  cycles). The check now holds scan_en at 0; scan_mode alone selects the
  phases and opens the ctl_clk gate.

Own checks on r20b
~~~~~~~~~~~~~~~~~~

=========================================  ==============================================
check                                      r20b
=========================================  ==============================================
scan shift (``make scan-shift LEVEL=top``) 312 of 312 chains, pass
reset simulation of the netlist            pass
SLVT share                                 6.3% (3,173 of 50,269 cells), pass
hold-buffer share                          2.85% of cell area (1,867 buffers), pass
chains, lockups, phase shares              pass (24 top chains, longest 229)
skew, clk over the top's groups            302.0 ps slow, 306.9 ps fast (100 allowed)
skew, ctl_clk                              200.5 ps slow, 173.8 ps fast
skew, each lane                            31.0 to 38.1 ps, pass
flat timing, func slow                     setup -659.0 ps (4,605 endpoints),
                                           hold -324.4 ps
flat timing, func fast                     setup -99.8 ps, hold -262.7 ps
flat timing, shift slow                    setup met (+2,840.9 ps), hold -267.4 ps
flat timing, shift fast                    setup met (+3,481.0 ps), hold -224.5 ps
IR at 1.25 times, func, top                1.618% VDD (u_lane3), 1.881% VSS (u_lane6),
                                           2.5% allowed, pass
IR at 1.25 times, func, both levels        2.083% VDD, 2.404% VSS, 3% allowed, pass
IR at 1.25 times, func, lane               0.464% VDD, 0.523% VSS (0.5% share, VSS fails)
IR at 1.25 times, shift, both levels       0.728% VDD, 0.784% VSS (top 0.690/0.737%), pass
=========================================  ==============================================

The lane's figures come from its own workload on its routed netlist, with
the top's M7 straps over the lane as its supply. The top's IR check first
stopped with ``basic_ios::clear: iostream error`` because the grid
database it reads (``LAYOUT_TOP_GRID``, build/top/placed.odb by default)
was not in r20b's folder. The script gives no clearer message for a
missing file, which is a weakness of it. It was run again with
``LAYOUT_TOP_GRID`` set to r20b's 3_place.odb. All IR figures rest on
typical-only SRAM views and the specification's SRAM power, and are
estimates.

With the bench change below, ``--only coverage,mutants`` on the top passed
again (coverage 3 of 3, mutants 2 of 2).

Top mutants
-----------

The top bench caught 25 of 30 mutants in the draw over all modules, one
short of the 85% bar. Survivor 28 reloads a response queue's last entry
from the bus, and no run had filled a lane's queue past two entries. The
tag_races run now has a check of its own,
``tag_races.response_queue_full``. For each lane, a capability store sets
tags in that lane and two others while the bench holds their write
acknowledgements and the lane's L1 acknowledgement. Five responses then
arrive back to back (INVALIDATE, INVALIDATE, WRITE_ACK, WRITE_ACK,
INVALIDATE), with the L1 acknowledgement that frees the lane's link port
swept over nine cycles. Every response must be answered, memory and tags
must match, and the five responses must be taken on consecutive cycles.

``signoff run signoff/vlsu.toml --only mutants -j 3`` on the changed bench::

    PASS  mutants      2 of 2 items passed, 567 s
            note: survivor 12 (all): rtl/vlsu_clocks.sv:44: '~scan_phase[0]' stuck at 1, in the logic of u_clocks.scan_phase
            note: survivor 14 (all): rtl/cell_reset_sync3.sv:28: ... stuck at 1 at pin RESETN of u_clocks.g_port[2].u_port_reset.u_middle
            note: survivor 16 (all): rtl/rf_64x64.sv:14: u_lane6.u_return.g_slot[1].write_enable stuck at 1 ...
            note: survivor 19 (all): rtl/cell_reset_sync.sv:12: u_clocks.u_scan_reset.clk inverted at pin CLK of u_clocks.u_scan_reset.u_first

That is 26 of 30 (86.7%) over all modules and 20 of 20 in control logic
(the new check also catches lane 3's ``queue_valid[0]`` stuck at 1). The
bench's twelve runs pass together in 2.3 s of simulation (``--only
bench``). With mutant 28 the unit hangs and the bench's 4,000-cycle
progress watchdog fails it. The check reaches the queue's last entry at
step 4 of its 0 to 8 sweep, so a change of more than four cycles in the
lane's tag-write timing would stop it reaching that entry without a
failure. Only the port-level order of the five responses is checked
directly.

The four survivors left were compared cycle by cycle at every output
against the unmutated design, and none showed a difference:

- 14 differs only for a reset pulse with no clock edge in it, and the
  lane's handshake registers stay in reset through the core synchronizer
  for that cycle, so the gated outputs stay low.
- 16 rewrites a return-buffer word with the data already held, except
  when a core reset lands in the cycle of a response, and that word is
  written again before any read.
- 12 and 19 act in scan mode only. The RTL ties scan_out to 0, since the
  chains exist only after scan insertion, and 19 starts the phases after
  two scan_clk edges instead of three, both within the 16 that the
  specification allows.
