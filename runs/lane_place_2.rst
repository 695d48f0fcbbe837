Lane, second placement
======================

``make lane-place`` ran again on the lane RTL as committed at the end of its
first round, with the same flow, then ``make lane-report``
and ``make lane-early``. The floorplan check ``scripts/check_floorplan.tcl``
and the log check ``scripts/check_flow_logs.sh`` ran on the result.

Floorplan
---------

::

    Lane outline: core 1.080 1.080 139.158 139.320, die 0.000 0.000 140.238 140.400
    Lane pins: 1560 pins on 3356 slots of M3 and M5, 46% used
    Scan swap: 7706 flops replaced, 0 sequential cells kept
    Lane macros: six arrays on the north edge, pin channels of 21.87 um
    [WARNING FLW-0901] Scan stitch: 7706 flops in 20 chains give 386 a chain, over the limit of 250

The floorplan check passed utilization (54.0%, target 53% within 6 points),
pins, keep-outs, macro order and orientation, macro placement, supplies and
layers, and failed the chains: 20 chains of up to 386 flops against 250.
The log check found nothing. The early sign-off gave ``SIGNOFF PARTIAL``
with lock, placement (taps of all 56,451 cells), sdc, constrained and
exceptions passed in both modes.

Timing at placement
-------------------

::

    lane 3_place slow: setup WNS -604.6 ps, TNS -1492237.1 ps, hold WNS -9.5 ps
    lane 3_place fast: setup WNS -370.4 ps, TNS -34298.9 ps, hold WNS -11.3 ps

=============  ========  =====================================================
path kind      worst     worst path (cells between its ends)
=============  ========  =====================================================
input to       -604.6    ``l1_rsp_id[0]`` to ``l1_req_id[4]`` (16)
output
input to       -414.6    ``l1_rsp_id[0]`` to ``u_ctrl.pending_done[6]`` (31)
register
register to    -164.0    ``generation`` to ``l1_req_id[6]`` (18); the
output                   ``tag_req_*`` bus follows at -157
register to    +19.8     ``u_access.write_granule[0][10]`` to
register                 ``g_slot[0].u_slot.e2_data[39]`` (28)
=============  ========  =====================================================

Worst slack of each output group, in ps:

=================  ======  =================  ======
outputs            slack   outputs            slack
=================  ======  =================  ======
``l1_req_*``       -604.6  ``vrf_out_*``      -289.8
``tag_rsp_ready``  -431.9  ``seq_lane_*``     -57.6
``tag_req_*``      -423.3  ``flt_*``          -34.9
``vrf_in_ready``   -319.9  ``scan_out*``      +384.8
=================  ======  =================  ======

The inside of the lane now meets 800 MHz at placement with 20 ps to spare.
Every miss starts or ends at a port. Against the first placement, the
register-to-register slack rose from +1.5 to +19.8 ps and the worst paths
are still the same-cycle reuse of a tracking entry (``l1_rsp_id`` to
``l1_req_id``) and the tracker's update from ``l1_rsp_id``.

The ``flt_`` and ``seq_lane_`` outputs come straight from registers, and
still miss by 35 and 58 ps. With 1.10 ns outside, 115 ps remain for the
flop (about 70 ps to QN), the inverter that the QN-only flops need, the port
buffer and the wire to the south edge. Either the spine gives these ports
about 100 ps more, or the lane's output registers need a placement next to
the pins and a clock that arrives early there.

Cells
-----

::

    lane 3_place cells: 56451 (7706 sequential), 7612 um2, LVT 14792, RVT 36559, SLVT 5100 (9.0%)
