Lane, first global route
========================

Global routing (``do-grt``) ran on the second clock tree, with
``SKIP_INCREMENTAL_REPAIR=1`` given on the command line for this run alone,
since repair cannot close the port paths that miss by hundreds of
picoseconds. Signals were limited to M2 to M6.

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              424541        190371           44.84%             0 /  0 /  0
    M3              586777        269404           45.91%             0 /  0 /  0
    M4              452014         96884           21.43%             0 /  0 /  0
    M5              462461         92163           19.93%             0 /  0 /  0
    M6              319830         29027            9.08%             0 /  0 /  0
    Total          2245623        677849           30.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 498225 um
    [INFO ANT-0002] Found 0 net violations.
    Design area 10933 um^2 57% utilization.
    [INFO FLW-0009] Clock clk period 1250.000000 ... slack -425.987

The lane routes globally with no overflow on any layer, the pin field on the
south edge and the SRAM channels included, using 30% of the tracks. Setup stands at -426.0 ps by the flow's own report with global-route
parasitics, still on the port paths. Hold was not reported at this stage.
