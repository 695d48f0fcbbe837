Lane, first placement
=====================

``make lane-place`` took the lane RTL of 17:36 through synthesis, floorplan,
scan swap, global placement with chain stitching, repair and detailed
placement. ``make lane-report`` then timed ``3_place.odb`` with the functional
constraints at both corners (ideal clocks, placement parasitics, 5% derates,
35 ps setup uncertainty).

Floorplan and placement
-----------------------

::

    Lane outline: 7049 um2 of cells with 7485 scan flops, 2623 um2 of macros
    Lane outline: core 1.080 1.080 136.188 136.350, die 0.000 0.000 137.268 137.430
    Lane pins: 1560 pins on 3284 slots of M3 and M5, 48% used
    Scan swap: 7485 flops replaced, 0 sequential cells kept
    Lane macros: six arrays on the north edge, pin channels of 20.90 um
    [WARNING FLW-0901] Scan stitch: 7485 flops in 20 chains give 375 a chain, over the limit of 250
    Design area 9887 um^2 54% utilization.

The core is sized from the synthesized area, with the scan flops' extra area
added, at 53%, and the taps bring it to 54%. The lane is 137 um square,
against the plan's 96 um, because the cell area is three times the estimate
(see the first synthesis). The chains are 375 flops long, over the limit of
250, with the 20 chain ports that the interface specification gives.

Timing at the slow corner
-------------------------

::

    lane 3_place slow: setup WNS -597.9 ps, TNS -1485306.5 ps, hold WNS -10.9 ps
    lane 3_place fast: setup WNS -368.0 ps, TNS -42267.6 ps, hold WNS -13.6 ps

=============  ========  =======================================================
path kind      worst     worst path
=============  ========  =======================================================
input to       -598 ps   ``l1_rsp_id[0]`` through 16 cells to ``l1_req_id[2]``:
output                   a freed tracking entry goes out with a new request in
                         the same cycle
input to       -417 ps   ``l1_rsp_id[0]`` through 31 cells to
register                 ``u_ctrl.pending_done[15]``
register to    -142 ps   ``u_access.write_rows[0][0]`` through 9 cells to
output                   ``tag_req_value[17]``, which the budget takes as
                         register-direct
register to    +1.5 ps   ``g_slot[0].u_slot.e2_opn[1]`` through 31 cells to
register                 ``u_access.g_bank[1].u_bank.memory_index[5]``
=============  ========  =======================================================

Every miss is at a port. The paths inside the lane meet 800 MHz at placement
with no margin. The L1 ports have 560 ps outside on each side, so a path from
``l1_rsp_*`` to ``l1_req_*`` has 95 ps inside the lane. Same-cycle reuse of a
freed entry needs either a registered response (one more entry per port for
the same rate) or a budget that the top and the L1 accept. The ``tag_req_*``
outputs and the paths from ``l1_rsp_*`` and ``rst_n`` need registers at the
ports. Hold is not judged before the clock tree.

Cells
-----

::

    lane 3_place cells: 53020 (7485 sequential), 7191 um2, LVT 13678, RVT 35081, SLVT 4261 (8.0%)

Early sign-off
--------------

``make lane-early`` ran ``signoff run signoff/vlsu_lane.toml --early`` on
this database and gave ``SIGNOFF PARTIAL`` (its best verdict): lock,
placement (taps of all 53,020 cells), sdc (20 items), constrained (19) and
exceptions (3) passed in both modes.
