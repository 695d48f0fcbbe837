Top, first placement
====================

The first compiling top RTL was synthesized with ``make top-synth`` (slow
corner, RVT and LVT, the lanes as black boxes) and placed with
``make top-place``. The lanes are the abstract and slow-corner timing model
that ``make top-lane-views`` wrote from the lane's placed database
(``build/lane/placed.odb``, a 137.7 um square lane), so every figure that
involves a lane rests on a placed lane with ideal clocks and is an estimate.
Timing is from ``flow/top/report.tcl`` on ``3_place.odb`` with the functional
constraints, ideal clocks and wires estimated from the placement.

Size
----

======================  ============  ========================================
figure                  measured      target
======================  ============  ========================================
cells after synthesis   27,131        17,000 planned, 51,000 at the size check
flops                   3,365         16 chains of at most 250 (4,000)
cell area, synthesis    3,348 um2
cells after placement   43,221        of them 18,459 buffers
cell area, placement    4,934 um2
die                     1199.9 x      about 870 x 140 um with a 96 um lane
                        179.8 um
======================  ============  ========================================

Port buffers account for 4,456 of the buffers, one at each signal port, and
wire repair for most of the rest. The outline follows the lane's abstract, so
the lane's 137.7 um makes the row 1,200 um long instead of 870 um.

Timing
------

::

    top 3_place: setup WNS -889.3 ps, TNS -645571.9 ps, hold WNS 33.2 ps

============================  =======  ======================================
path                          slack    cause
============================  =======  ======================================
reset synchronizer to         -889 ps  ``u_clocks.u_core_reset`` reaches
``u_tag_link.group``                   ``u_lane0/rst_n`` over 500 ps of wire,
                                       the lane passes it on to
                                       ``tag_req_valid`` in 202 ps, and the
                                       request returns 450 ps of wire to the
                                       link at the centre
link to ``u_lane0/tag_rsp_``  -862 ps  the link's response logic drives the
                                       far lanes' inputs, whose budget leaves
                                       150 ps inside the lane
lane completion to            -555 ps  ``u_lane7/seq_lane_done_opn`` crosses
``u_seq.end_count``                    the row (510 ps of buffered wire) into
                                       20 levels of logic
first-fault reduction         -405 ps  ``u_lane7/flt_elem[9]`` crosses the row
                                       (460 ps) into a ripple comparator of
                                       11 MAJ cells (520 ps) before
                                       ``u_seq.trim_cause``
``u_tag_link`` to             -296 ps  ten levels of logic after the register
``tc_req_valid``                       against the port's 680 ps budget
============================  =======  ======================================

The capability broadcast, from the sequencer's register to every lane's
``seq_`` inputs, is not among the worst paths.

Diagnosis
---------

The worst paths cross the row in one cycle with logic at both ends. Two of
them pass a lane combinationally (``rst_n`` to ``tag_req_valid``), although
the plan budgets the ``tag_`` ports as register-direct. The fault reduction
was mapped as a ripple comparator, so synthesis settings are the flow's first
lever, and the lane's size the second, since every crossing grows with the
row.
