Lane, third placement
=====================

The CI run on commit 9d5b27f took the lane through ``make lane-place`` with
the RTL after its port changes: registered outputs, round-robin entries per
L1 port, the registered tag broadcast and 36 scan chains. ``make
lane-report`` then timed ``3_place.odb`` with the functional constraints
(ideal clocks, placement parasitics, 5% derates, 35 ps setup uncertainty).

::

    Lane outline: 7670 um2 of cells with 8084 scan flops, 2623 um2 of macros
    Lane outline: core 1.080 1.080 140.454 140.670, die 0.000 0.000 141.534 141.750
    Lane pins: 1592 pins on 3387 slots of M3 and M5, 47% used
    lane 3_place slow: setup WNS -389.4 ps, TNS -116716.8 ps, hold WNS -11.4 ps
    lane 3_place fast: setup WNS -158.7 ps, TNS -317.0 ps, hold WNS -12.0 ps
    lane 3_place cells: 56793 (8084 sequential), 7688 um2, LVT 14139, RVT 36201, SLVT 6453 (11.4%)

The floorplan check passed every item, the chains included (36 chains, the
longest of 225 flops).

==============  ==============  ==============  ================================
path group      second run      this run        worst path
==============  ==============  ==============  ================================
feedthrough     -604.6 ps       -389.4 ps       ``l1_rsp_id[2]`` to
                                                ``l1_req_valid[1]``
inputs          -414.6 ps       -248.0 ps       ``l1_rsp_id[6]`` to
                                                ``u_return.g_slot[1].arrived[4]``
outputs         -164.0 ps       -44.5 ps        ``u_ctrl.flt_elem[4]`` to
                                                ``flt_elem[4]``
internal        +19.8 ps        -13.7 ps        to ``u_access.e4_hit[0]``
TNS             -1,492,237 ps   -116,717 ps
==============  ==============  ==============  ================================

The total negative slack fell by a factor of 13, and the paths that remain
are few. The feedthrough path is now the response compare and one and-or
gate, which still takes about 480 ps after the 560 ps input delay against the
95 ps that the L1 budgets leave (review row L-1). The L1 response id also
reaches the return buffer's arrival flags in one cycle. The ``flt_`` and
``seq_lane_`` outputs leave registers directly and still take about 155 ps
against 115 ps, so the partition's share of those budgets (1.10 ns outside)
is too small for a register, its buffer and the wire to the pin.
