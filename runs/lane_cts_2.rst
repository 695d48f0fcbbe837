Lane, second clock tree
=======================

The clock-tree step (``do-cts``) ran on the second placement, with setup
repair after the tree bounded to 300 iterations and hold repair after it
(``flow/lane/cts_post.tcl``). ``make lane-report LANE_STAGE=4_cts`` then
timed the result with propagated clocks and placement parasitics.

::

    Lane clock tree: 8 SRAM clock pins joined to 443 leaf nets
    [INFO RSZ-0094] Found 4970 endpoints with setup violations.
        final |       6 |    1046 |       29 |     14 |    43 |    +0.1% | -420.625 |   -11182.3 | -1250887.5 |   4967 | l1_req_id[1]
    [INFO RSZ-0046] Found 4034 endpoints with hold violations.
        final |       0 |    3480 |            0 |    +3.4% | -35.203 | -7526.766 | generation$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Elapsed time: 10:36.31[h:]min:sec.

=====================  ==============  ==============
figure                 placement       clock tree
=====================  ==============  ==============
setup WNS, slow        -604.6 ps       -420.2 ps
setup TNS, slow        -1,492,237 ps   -1,281,255 ps
hold WNS, fast         -11.3 ps        -39.8 ps
cells                  56,451          60,871
cell area              7,612 um2       8,235 um2
area with SRAMs, taps  9,779 um2       10,570 um2
SLVT share             9.0%            10.0%
=====================  ==============  ==============

The hold figure before the tree is with ideal clocks and means little. After
it, 3,480 hold buffers (all ``HB4xp67``, 355 um2, 4.3% of the cell area
against the limit of 8%) went in, and the worst hold miss is -39.8 ps at the
fast corner, on the ``seq_`` capture registers in ``u_ctrl`` (for example
``seq_kind[1]`` to ``u_ctrl.capture_kind[1]``): the port delay counts from
the register nearest the mean arrival, at 162 ps, and the capture register's
clock arrives at 198 ps, with only an input buffer between. Hold repair with
its 15 ps margin left these, so the next round of repair needs to reach
paths from input ports.

The tree reaches the registers between 224 and 321 ps at the slow corner.
The latest pins are the SRAM clock pins, hung on leaf nets after the tree,
so the 97 ps of skew that ``report_clock_skew`` gives includes them. The
specification's 80 ps counts registers only and was not measured separately
here.

Setup still misses at the ports, as after placement, and repair within 300
iterations moved the worst path from -600.6 to -420.6 ps, with 887 cells
swapped to a faster flavour.
