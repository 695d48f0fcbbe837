Lane, first synthesis
=====================

The first compiling lane RTL was synthesized with ``make lane-synth`` at the
slow corner (LVT, RVT and SLVT, no adder map, ``-noabc``), with the SRAMs as
black boxes. Timing below is from ``flow/lane/report.tcl`` on
``1_synth.odb`` with the functional constraints, ideal clocks and no wires.

Size
----

=====================  ===========  ==========================================
figure                 measured     target
=====================  ===========  ==========================================
standard cells         54,174       21,000 planned, 63,000 at the size check
logic cells            49,495       buffers (4,677) and ties (2) left out
flops                  7,861        at most 5,000 in 20 chains of 250
cell area              6,735 um2    2,300 um2 planned
SLVT share             15.9%        at most 25%
=====================  ===========  ==========================================

The count is 2.4 times the plan's estimate. Most flops hold per-operation
state in ``u_ctrl`` (2,578, among them four copies of 64-bit base, stride,
bound and jump values), ``u_access`` (1,556, with 512 tag-line valid bits)
and the two slots (1,162). At 53% utilization this gives a core of 137 um
square against the plan's 96 um, so the top's row of eight lanes no longer
fits its outline of 870 um.

The 7,861 flops do not fit the lane's 20 scan chains of at most 250. Either
the flop count comes down to 5,000 or the lane needs 32 chains
(``LANE_SCAN_CHAINS``).

Timing
------

::

    lane 1_synth slow: setup WNS -811.3 ps, TNS -2882741.9 ps, hold WNS 1.7 ps
    lane 1_synth fast: setup WNS -465.8 ps, TNS -1364860.1 ps, hold WNS -20.4 ps

==========================  =========  ========================================
path group                  worst      worst path
==========================  =========  ========================================
inputs                      -811 ps    ``seq_gen`` through 33 stages to
                                       ``u_ctrl.pending_done[15]``
outputs                     -506 ps    ``rst_n`` through 5 stages to
                                       ``tag_req_valid``
register to register        +87 ps     address-tag SRAM ``rd_out[17]`` through
                                       28 stages to ``u_ctrl.pending_done[15]``
==========================  =========  ========================================

The ``seq_`` inputs are budgeted as register-direct, with 1.10 ns of the
period outside, but ``seq_gen`` reaches the tracking logic unregistered.
``rst_n`` gates ``tag_req_valid``, ``tag_rsp_ready``, ``vrf_in_ready``,
``vrf_out_valid``, ``l1_req_valid`` and ``l1_req_gen`` combinationally, so
the reset's own budget and the output's add up to more than one period.
These need registers in the RTL. The register-to-register margin of 87 ps
comes before any wire, so the 28-stage path from the tag SRAM will miss after
placement.

The port ``lane_number`` (3 bits) is not in the interface specification. The
constraints treat it as a strap that the spine ties off.
