VLSU integration notes
======================

The top level ``vlsu`` is a row of eight lane partitions above a spine of
common logic. The register file and the L1 crossbar abut its south edge, and
the tag controller, the control bus and the scan tester reach its north edge.
What the ports do is given in the VLSU interface specification.

Outline
-------

The outline follows the lane's abstract. The row holds ``u_lane0`` at the
west end to ``u_lane7`` at the east end, all in orientation R0, with equal
channels between the lanes and at both ends. Lane origins lie on a 0.576 um
period, so that the lanes' M3, M5 and M7 tracks fall on the top's.

==================  =========================================================
item                size
==================  =========================================================
spine               54.00 um along the south edge
lane row            one lane height, starting at y = 54.00 um
north strip         at most 12 um, above the row
channels            at most 12 um (10.94 um now)
die width           8 lane widths and 9 channels
==================  =========================================================

With the lane at 141.70 x 141.75 um, from its latest placement, the die is
1232.06 x 207.63 um. The plan's 96 um lane and 30 um spine give about
870 x 140 um. The spine is 54 um high because about 1,200 wires a side cross
its centre east to west (the eight lanes' tag requests, the broadcast, the
fills and the fault records), and M4 and M6 give 36.5 tracks a micron. The
north strip takes no logic, only the north ports' buffers, because the lanes
block M2 to M6 and logic there would reach the spine over M7 alone.

South edge
----------

Every ``vrf_`` and ``l1_`` pin lies directly below the lane pin that it
connects to, on the same layer (M3 or M5), so you find the order under a lane
in the lane's own pin order. Under lane ``l``, from west to east:

#. the bits of slot ``2l``, in the order of the table below,
#. a gap above which the lane has its spine ports (no top pin),
#. the bits of slot ``2l + 1``, in the same order.

Within each bus the lowest bit is westmost. At the top, slot ``p``'s bits of
a bus of width ``w`` per slot are bits ``p*w`` to ``p*w + w - 1``.

==================  =====
bus                 width
==================  =====
vrf_in_valid        1
vrf_in_ready        1
vrf_in_index        64
vrf_in_data         64
vrf_in_mask         8
vrf_in_tag          1
vrf_out_valid       1
vrf_out_data        64
vrf_out_be          8
vrf_out_tag         1
vrf_out_opn         2
vrf_out_elem        11
l1_req_valid        1
l1_req_ready        1
l1_req_addr         64
l1_req_we           1
l1_req_be           8
l1_req_wdata        64
l1_req_id           4
l1_req_gen          1
l1_req_pair         1
l1_rsp_valid        1
l1_rsp_id           4
l1_rsp_gen          1
l1_rsp_rdata        64
==================  =====

With the current lane, slot ``2l``'s bits span 1.09 to 39.61 um from the
lane's west edge and slot ``2l + 1``'s 101.82 to 140.34 um.

``clk`` and ``rst_n`` lie at the middle of the south edge, below the channel
between lanes 3 and 4, with the ``iss_`` pins on both sides of them in name
order, each bus lowest bit first.

North edge
----------

==================================  ==========================================
pins                                place
==================================  ==========================================
``tc_``, ``tc_active``              spread from the middle of lane 3 to the
                                    middle of lane 4
``scan_in`` and ``scan_out`` of     spread over lane ``l``, 2 um in from its
lane ``l`` (chains 32 + 36l to      edges
32 + 36l + 35)
``ctl_``, ``ctl_rst_n``,            spread over the west half of lane 3
``clk_div_phase``
``scan_clk``, ``scan_en``,          spread over the east half of lane 4
``scan_mode``, chains 0 to 31
==================================  ==========================================

Each group is in name order from west to east, lowest bit first, at an even
spacing, each pin on the free slot nearest its place. Over a lane only M7
runs north-south, so a group bunched at one point would need more M7 tracks
there than the lane gives.

Pins
----

Every signal pin is 0.2 um long on M3 or M5, on every second track of its
layer (0.072 um apart on M3, 0.096 um on M5). Top signals route on M2 to M7.
M7 runs north-south over the lanes, which block M1 to M6, so every east-west
top wire runs in the spine or the north strip.

Scan chains
-----------

The top's 32 chains hold at most 250 flops each. The top flow gives every
clock group the chains it needs and keeps each chain within its group, so
that it shifts on that group's phase, and gives the spare chains to the
fullest groups. Where the groups need more than 32 chains, the flow cuts the
flops in group order into 32 equal chains instead, and a chain that passes
from one group to the next gets a lockup latch (DLLx1) on the clock of the
group it leaves. Within a group the flops are dealt to the chains by place,
every n-th from west to east, and each group's run in a chain goes out from
the scan ports and back. Each chain ends on its flop nearest its
``scan_out`` port, which that flop also drives in functional mode. The
top of run r32 had 24 chains for 6,045 flops, which its groups needed 25
of, so its chains held up to 252 flops; the store apart unit adds about 830
flops to group 1, and the top now has 32 chains. The run record of the
layout gives its chains.

Group 0 includes the registers on ``ctl_clk``. The ctl_clk divider, the
scan phase generator and the reset synchronizers are not scanned. Every
stage inverts, since the scan flops have only a QN output. The flow writes
each chain's flops in order to ``scan_chains.txt`` beside its placed
database. Lane ``l``'s 36 chains are the lane's own, on ``scan_in`` and
``scan_out`` bits 32 + 36l to 32 + 36l + 35.

Timing exceptions at the top
----------------------------

The top's sign-off constraints (``flow/top/func.sdc``, ``flow/top/shift.sdc``)
take two groups of paths as false, each in one mode only:

- In functional mode, ``scan_en`` is held at 0, so no register takes a scan
  input: the paths from ``scan_in`` are false. On every final netlist
  ``make scan-inputs`` shows that the scan inputs reach only SI pins and
  the lanes' ``scan_in`` pins, through buffers alone, and that every scan
  flop's SE pin hangs on ``scan_en``; the top bench drives the scan inputs
  with pseudo-random bits while ``scan_en`` is 0. An integrator need not
  time ``scan_in`` against ``clk``.
- In shift mode, ``scan_en`` is held at 1, so no register takes a
  functional input: the paths from the functional inputs (``iss_*``,
  ``vrf_*``, ``l1_*``, ``tc_*`` and the AXI4-Lite inputs) are false. The
  scan shift simulation leaves every functional input floating and needs
  each chain bit to come out known and as predicted.

The resets are bounded to one ``clk`` period with no hold check, as
asynchronous inputs released through synchronizers.

Power
-----

M8 and M9 carry only power. The mesh has M7 straps of 0.544 um every 10.8 um,
which join each lane's M6 grid pins, and M8 and M9 straps of 1.6 um every
12.5 um, VDD and VSS alternating. You feed it from VDD and VSS bumps on a
50 um grid, alternating in both directions, each landing on the M9 straps
under its pad. The top's pins are its M9 straps. ``make top-bumps`` lists
every bump's feed points on the straps for the power check.
