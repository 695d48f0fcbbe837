Lane sign-off again, a top bench check in scan mode, and r24's routing
======================================================================

The build folder came back with the lane, r24's databases up to global
routing and their logs. r24's detailed routing (runs/top_route_11.rst) had
been stopped in its second round, so it was started again from the global
route.

Lane sign-off on the rebuilt lane
---------------------------------

``signoff run signoff/vlsu_lane.toml -j 2`` on the lane rebuilt in the
earlier session (eco variant, build/signoff/vlsu_lane_eco_s16, 6,974 s)::

    SIGNOFF PASS vlsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +2.758 ps at SS and hold +4.214 ps at FF, the figures of the
round of record (runs/lane_eco_2.rst). The top's views come from this lane.

Top bench: a core reset in scan mode
------------------------------------

The top bench caught 25 of the 30 mutants drawn over all modules. Of the
five survivors, mutant 12 holds ``scan_phase3`` at 1 in ``vlsu_clocks``, so
that lanes 3 and 7 and clock group 3 get no edge while ``scan_mode`` is 1.
The control run now ends with ``control.core_reset_on_scan_phases``. Each
lane warms a tag line of its own, clk stops, ``scan_mode`` rises, and
``rst_n`` is held low for 16 ``scan_clk`` cycles and released while the
phases run. Every ready and valid output must be low during the reset, and
``tc_active`` must be high within 24 cycles of its release. Back on clk, the
same load must send exactly one MISS for each lane's line, and
``TAG_MISSES`` must equal the MISS messages seen since the reset. With
mutant 12, lanes 3 and 7 send none. ``signoff run signoff/vlsu.toml --only
bench,mutants -j 2`` then gave::

    PASS  bench (12 runs, about 5.5 s together)
    mutants all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control: 90 % (at least 70), 18 of 20 caught

and ``--only coverage`` passed with lines at 99.79% (1,934 of 1,938) and
branches at 99.64% (818 of 821). The pending row for the mutants was
removed. The remaining survivors in the draw over all modules are:

=====  ===========================  ============================================
 no.   place                        why no test at the ports shows it
=====  ===========================  ============================================
14     lane 2's port-gate reset     only a reset pulse with no rising clk edge
       synchronizer, middle stage   differs, and the lane's ready and valid
       without its clear            flops are cleared by then anyway
16     lane 6's register file,      the write registers load only on a real
       write enable stuck at 1      write, so the macro rewrites the last word
19     scan phase generator's       phases start one scan_clk cycle earlier,
       first stage on the falling   within the 16 cycles that the interface
       edge                         allows
28     lane 7's response queue      its fourth entry is not reached with the
                                    chained tag requests (runs/top_route_9.rst)
=====  ===========================  ============================================

The control-logic survivors 105 and 109 were not analysed.
