Lane floorplan
==============

The floorplan, pin, power-grid and scan scripts in ``flow/lane`` were first
run on a stand-in netlist with the lane's ports and six SRAMs, kept outside
the repository, and then on the lane RTL in the first placement. The figures
here are from that placement (``3_place.odb``).

Outline and SRAMs
-----------------

The core is square and sized from the synthesized cell area, with the scan
flops' extra area added, at 53% utilization: 135.1 um on a side, inside a die
of 137.3 um. The six SRAMs stand along the north edge in three pairs, west to
east: bank 0's tag bits (``fakeram_256x64``, MY) and address tags
(``fakeram7_256x34``, R0), the return buffer's two arrays
(``fakeregfile_64x64``, MY and R0), and bank 1's address tags (MY) and tag
bits (R0). Each pair turns its M4 pins toward the channel between its two
arrays, 20.9 um wide here. The pairs' backs stand 2.16 um apart, so no row is
left between them, and rows are cut 1.08 um around every array.

Pins
----

All 1,560 signal pins lie on the south edge, on every second M3 or M5 track
(891 on M3, 669 on M5), spread evenly over 48% of those tracks. West to
east they follow the spine:

=============================================  =====  ==================
group                                          pins   x (um)
=============================================  =====  ==================
slot 0: ``vrf_in_*``, ``vrf_out_*``            226    1.09 to 20.56
slot 0: ``l1_req_*``, ``l1_rsp_*``             215    20.65 to 39.18
``seq_*`` (broadcast in, lane status out)      326    39.28 to 67.40
``flt_*``                                      18     67.50 to 68.98
``clk``, ``rst_n``, ``lane_number``            5      69.06 to 69.42
``tag_req_*``, ``tag_rsp_*``                   287    69.52 to 94.28
``scan_en``, ``scan_mode``, ``scan_in``,       44     94.38 to 97.93
``scan_out``
slot 1: ``vrf_in_*``, ``vrf_out_*``            226    98.00 to 117.51
slot 1: ``l1_req_*``, ``l1_rsp_*``             215    117.58 to 136.09
=============================================  =====  ==================

Within a group the ports follow the interface specification's lane table and
each bus runs from bit 0 eastward. A slot takes its share of a two-slot port
(bits 0 to w-1 for slot 0).

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um) and M6 straps
(0.288 um) run at a 5.4 um pitch, and the M6 straps are the lane's supply
pins. The SRAMs' M4 supply bars join the M5 straps above them. pdngen left
110 places without an M4 to M5 via (PDN-0110) where a strap only grazes an
array's edge. The floorplan check found every supply pin connected and VDD
and VSS each in one piece on the second placement. The sign-off checks
``macros`` and ``grid`` have not run yet.
