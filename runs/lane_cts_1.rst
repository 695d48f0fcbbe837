Lane, first clock tree
======================

The clock-tree step (``do-cts``) ran on the first placement, to try the
clock hooks in ``flow/lane``. It was stopped during timing repair.

::

    Lane clock tree: 8 SRAM clock pins wait for the register tree
    [INFO CTS-0010]  Clock net "clk" has 7485 sinks.
    [INFO CTS-0100]  Leaf buffers 431
    [INFO CTS-0101]  Average sink wire length 174.37 um
    [INFO CTS-0102]  Path depth 4 - 5
    Design area 10143 um^2 55% utilization.
    Lane clock tree: 8 SRAM clock pins joined to 431 leaf nets
    [INFO RSZ-0094] Found 4765 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 238 out of 4765 (5.00%) violating endpoints...

The hooks did what they are for: the SRAM clock pins stayed off the tree
and were joined to the nearest of the 431 leaf nets, and the constraints were
read again against the built tree without an error. Repair then started at
-600.6 ps on ``l1_req_id[2]`` and stood at -393.3 ps after 700 iterations
(about 25 minutes on 6 threads), still on the same path from ``l1_rsp_id``
to ``l1_req_id``. That path has 95 ps inside the lane by its budgets, so no
repair can close it, and the run was stopped.

Not reached: hold repair, clock skew and latency, the SLVT share after
repair. The clock tree waits for the RTL to register the L1, tag and reset
paths at the lane's ports.
