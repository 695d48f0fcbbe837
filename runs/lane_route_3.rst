Lane, third route: scan outputs buffered, SRAM straps, repair margins
=====================================================================

The lane from synthesis to GDS at commit 1b9552c, ``make lane-final`` then
``make lane-views``, 8 threads, 87 minutes to GDS (detailed routing 46
minutes, 21 GB); ``signoff run signoff/vlsu_lane.toml`` on it, 6 threads, 33
minutes. Against the second route (runs/lane_route_2.rst) it has: a buffer
beside each ``scan_out`` port, placed at stitching; the lane's own M5 straps
over each SRAM every 1.08 um; and repair aiming 20 ps inside setup and 15%
inside the slew limit.

::

    SIGNOFF FAIL vlsu_lane (not signed off): 23 passed; failed: clocks, electrical; open: rtl, ir, slack, record

=====================  ====================  ====================
figure                 second route          third route
=====================  ====================  ====================
cells, synthesis       57,463                57,463
cells, placed          61,846                62,210
utilization            57.1%                 57.2%
global route overflow  0                     0
router / DRC           0 / 0                 0 / 0
setup WNS, func SS     -13.8 ps              -21.9 ps
hold WNS, func FF      +9.7 ps               +5.8 ps
slew over 0.32 ns      38 SS, 65 TT, 79 FF   0 SS, 0 TT, 10 FF
                                             (worst 0.3225 ns)
clock slew             within 60 ps          67.3 ps at TT, 2 pins
scan_out buffers       36 missing            all buffered
IR drop, VDD / VSS     1.23% / 1.18%         0.61% / 0.65%
worst drop at          return buffer SRAM    clock buffer
                                             clkbuf_leaf_115_clk
rtl                    4 differ              3 differ, 2,816
                                             unmatched
=====================  ====================  ====================

Setup misses by 21.9 ps at SS on ``seq_base[38]`` into
``u_ctrl.capture_base[38]``: the input buffer and four hold buffers (about
180 ps), into a register clocked 30 ps before the mean arrival from which
the budget counts. Hold on the same inputs is +5.8 ps at FF, so the buffers
stay. The budget of the ``seq_`` inputs moved from 1,000 to 960 ps outside
(doc/plan.rst, port budgets), the top's broadcast keeping 136 to 191 ps at
placement (runs/top_route_2.rst); ``signoff run --only slack,sdc`` on the same
database then gave setup +1.6 ps and hold +5.8 ps, with the setup row no
longer failing.

The ten slew pins at FF are the loads of one 78-load net driven by a
BUFx24 in SLVT (``place8661``); repair times only the slow corner, where they
pass. The two clock pins over 60 ps sit on one leaf net at TT.

The rtl check pairs registers by name. Synthesis names the bits of the
unpacked two-slot arrays of ``u_access`` as one vector under element 0, for
example ``u_access.e3_clear_rows[0][13]`` for the RTL's
``e3_clear_rows[1][5]``, so 726 registers on each side find no partner and
the next states of the registers they feed cannot be matched; of the 3 that
differ, all are such arrays' element 0. ``update_state`` of bank 0 keeps its
name on both sides but not its pairing (2 bits), and 6 netlist flops have
generated names. Equivalence from the synthesized to the final netlist
passes. The arrays are now packed (commit of this record), which changes no
logic; both benches pass.

IR drop fell to half. The worst point is now a clock buffer between SRAMs,
where the cells' M1 and M2 rails reach the M5 straps only every 5.4 um; the
M5 straps now stand every 2.7 um.
