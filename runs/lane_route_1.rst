Lane, first detailed route
==========================

Detailed routing (``do-5_2_route``) ran on the first global route, with
signals on M2 to M6 and 6 threads.

::

    [INFO DRT-0199]   Number of violations = 19153.
    [INFO DRT-0199]   Number of violations = 2267.
    [INFO DRT-0199]   Number of violations = 1633.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 395892 um.
    Total number of vias = 652956.
    Elapsed time: 1:05:33[h:]min:sec. CPU time: user 20534.53 sys 754.04 (541%). Peak memory: 19860360KB.

The router's own count of rule violations fell to 0 in the seventh
iteration. The run took 66 minutes and 19.4 GB at its peak, which is more
than a fair share of the machine: later routes of this size should run
when the others are idle.

Fill, the flow's final report (``do-finish``, 7.6 minutes) and the GDS merge
(``do-gds``) followed. The final report times the routed lane with extracted
parasitics and the flow's constraints, at both corners together:

::

    wns max -431.91
    tns max -1352047.50
    setup violation count 4968
    hold violation count 309
    max slew violation count 35
    Net              : VDD
    Worstcase IR drop: 6.82e-03 V
    Percentage drop  : 1.08 %
    [INFO] No orphan cells in the final layout

The worst hold path is the one seen after the clock tree, ``seq_kind[1]`` to
``u_ctrl.capture_kind[1]`` at -35.8 ps. The 35 slew misses pass the
320 ps limit by up to 28 ps (``_061759_/B``, ``hold13104/Y``). The flow's own drop
analysis, with its default activity at the slow corner's 0.63 V, gives
1.08% on VDD and 1.04% on VSS against the lane's share of 0.4%. That is not
the sign-off's figure (the workload's activity at the typical corner), but
it says the grid needs a closer look before sign-off: denser M5 straps, or
wider ones over the SRAMs.

``flow/lane/views.tcl`` then wrote the abstract (140.238 by 140.4 um) and the
slow corner's timing model from this database, into ``build/lane/views``.
The typical and fast models were not written.

Not judged on this database: the sign-off checks (timing at each corner
apart, routing, DRC and LVS, power and drop), the scan chains' length (386
against 250) and the shift mode.
