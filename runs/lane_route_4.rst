Lane, fourth route: the RTL at freeze, packed slot arrays and denser M5
========================================================================

The lane from synthesis to GDS at commit b9e9c0f, the RTL freeze, with
``make lane-final`` and ``make lane-views`` (LANE_WORK under build/, 8
threads, 80 minutes to GDS), then ``signoff run signoff/vlsu_lane.toml`` (6
threads, 34 minutes) in a clean clone of that commit, and ``make
layout-lane``, ``make scan-shift LEVEL=lane`` and ``make reset-sim-netlist
LEVEL=lane`` on its final database. Against the third route
(runs/lane_route_3.rst) it has: ``u_access``'s slot arrays packed, the
cells' M5 straps every 2.7 um, repair aiming 25% inside the slew limit, the
clock tree's repair aiming at 50 ps, and the ``seq_`` inputs' budget at 960
ps. The clone has no lock folder beside it, so the lock check read N/A there;
the lock is unchanged and CI compares it.

::

    SIGNOFF FAIL vlsu_lane (not signed off): 23 passed; failed: rtl, electrical; open: ir, clocks, record

The rtl failure is the pending row of the third route, which no longer
fails: the registers now pair and match. The electrical failure is new slew
at SS and TT, which had no pending row.

=======================  ====================  ====================
figure                   third route           fourth route
=======================  ====================  ====================
cells, synthesis         57,463                56,925
cells, placed            62,210                61,706
die                      141.696 x 141.750 um  141.264 x 141.480 um
utilization              57.2%                 57.2%
router / DRC             0 / 0                 0 / 0
setup WNS, func SS       -21.9 ps (+1.6 ps     +1.7 ps
                         at the new budget)
hold WNS, func FF        +5.8 ps               +6.6 ps
slew over 0.32 ns        10 pins FF            23 SS, 20 TT, 35 FF,
                                              all SE pins (scan_en)
clock slew over 60 ps    2 pins TT (67.3 ps)   12 pins TT (81.6 ps)
IR drop VDD / VSS        0.61% / 0.65%         0.41% / 0.73%
rtl                      2,816 unmatched       pass
coverage                 100% / 100%           100% / 100%
mutants, all / control   100% / 90%            96.7% / 90%
=======================  ====================  ====================

The project's own checks on the fourth route:

=========================  ==========================================  =========
check                      measured                                    limit
=========================  ==========================================  =========
utilization                57.2% of the core                           53% +- 6
SLVT share                 10.1% (6,226 of 61,706 cells)               25%
hold-buffer share          5.26% (4,416 buffers, 441 um2)              8%
chains                     36, every flop on one                       250 a chain
skew                       51.9 ps slow, 46.6 ps fast                  80 ps
flat timing                func slow setup +1.7, hold +37.0 ps;        0
                           func fast setup +120.3, hold +6.6 ps;
                           shift met
IR at 1.25 times, func     1.03% VDD at the return buffer's SRAM,      0.5%
                           1.71% VSS at clkbuf_leaf_178_clk
=========================  ==========================================  =========

Timing and the register comparison now pass at the lane. What is left is
electrical. The scan enable's tree leaves 23 SE pins over the slew limit at
SS: repair aims 25% inside the limit, so its tree was left short after the
scan flops moved in placement; the previous route had none over. Twelve
clock pins reach 81.6 ps at TT; the tree's repair target for the clock
(flow/lane/flow.sdc) did not hold them. IR drop on VDD is at the limit, and
on VSS the worst point is a clock leaf buffer beside the SRAM row; the
sign-off figure and the project's 1.25-times figure put the same two places
worst. Each is a row in signoff/pending.
