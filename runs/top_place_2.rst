Top, synthesis settings and first congestion map
================================================

The first placement lost 400 ps in a fault reduction that synthesis had mapped
as a ripple of MAJ cells. This run changed only the synthesis settings of
``flow/top/config.mk`` to those that met 800 MHz on the lane: LVT first, RVT
and SLVT allowed, no adder map, and ``SYNTH_ARGS = -noabc``. The top RTL had
also gained 783 cells since the first run. Placement, report and the global
route (``make top-congestion``, ``flow/top/report.tcl`` with
``REPORT_ROUTE=1``) used the same lane views (137.7 um lane), so lane paths
are estimates.

Before and after
----------------

=========================  =============  =============
figure                     first run      this run
=========================  =============  =============
cells after synthesis      27,131         27,914
cells after placement      43,221         42,188
cell area                  4,934 um2      4,862 um2
SLVT share                 0%             9.2%
setup WNS                  -889.3 ps      -475.9 ps
setup TNS                  -645,572 ps    -52,928 ps
first-fault reduction      -405 ps        -72 ps
hold WNS (ideal clocks)    33.2 ps        34.2 ps
=========================  =============  =============

::

    top 3_place: setup WNS -475.9 ps, TNS -52928.2 ps, hold WNS 34.2 ps
    top 3_place: 42188 cells (3366 flops, 16800 buffers), 4862 um2, SLVT 9.2%, LVT 49.2%

The reduction now has a 7-cell comparator and misses by 72 ps, most of it in
the 420 ps of buffered wire from ``u_lane7/flt_elem`` at the east end. The
worst path (-476 ps) runs from the core reset synchronizer to
``u_lane7/rst_n``, through the lane to ``tag_rsp_ready`` (191 ps inside the
lane), back to the link's all-lanes-ready gate at the centre, and out to
``u_lane0/tag_rsp_valid``: it crosses the row twice in one cycle. The
broadcast's worst input, ``seq_gen``, misses by 321 ps because the lane's
model asks for it 923 ps before the edge, which the lane's own first
placement record traces to logic behind an input that the plan calls
register-direct.

Congestion at global route
--------------------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1884355        830746           44.09%            12 /  1 / 67084
    M3             2337981        804380           34.40%             2 /  8 / 32162
    M4             1793155        699231           38.99%             8 /  1 / 42549
    M5             1703002        353933           20.78%             1 /  5 / 5982
    M6             1098906        357232           32.51%             6 /  1 / 12309
    M7             1090995         32230            2.95%             1 /  6 / 391
    Total          9908394       3077752           31.06%            30 / 22 / 160477
    top 3_place global route: setup WNS -1149.7 ps, TNS -521005.6 ps

The congestion report puts the overflow in two places. In the spine, between
x = 400 and 800 um, east-west demand exceeds the tracks (10,815 overflowed
edges of 2D report), which is the centre of the spine that DR-10 of the
design review is about. Over the lanes near the centre (x = 545 to 645 um),
gcells with no east-west capacity at all carry 12,384 overflowed edges. These
belong to nets of cells that the placer put into the centre channel and the
north strip, where only the channel's 11 um of M2, M4 and M6 run back to the
spine. M7, the only layer over the lanes, is 3% used.

Fix that followed: soft placement blockages over every channel, so that
logic stays in the spine and the north strip while repair may still buffer
the tag link's buses in the centre channel (``flow/top/floorplan.tcl``). The
global route was not repeated on the same RTL, and its setup figures rest on
the detours of a congested route.
