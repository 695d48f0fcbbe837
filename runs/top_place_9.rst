Top, run r29: placements for the tag link's north ports and the scan outputs
===========================================================================

r28's placed top (runs/top_route_16.rst) missed setup by 224.2 ps at
placement. Its two worst kinds of path were read from the placed database
(``make top-report``, ideal clocks, SS) before any further stage ran:

- ``scan_out[10]`` in functional mode, -224.2 ps. The top's clock groups
  need 25 chains of at most 250 flops and the top has 24, so the stitch
  took its fallback, which cut each group sorted west to east into equal
  stretches. Chain 10 ended on ``u_tag_link.g_stage[0].line_q[29]``, 600 um
  from its port, behind 14 wire buffers (814 ps against 590). The fold
  about the ports that the chains within one group get was not applied to
  the fallback.
- ``tc_req_ready`` into ``u_tag_link.tc_req_mask``, -69.8 ps. The RTL
  meant the ready to select between two prepared values at the last
  multiplexer, but the netlist had the ready in an AND3, an AO21 and an
  AND2 ahead of the select tree, and three gates after it. Yosys's
  ``opt_dff`` had found the head register's own value behind the pop value
  (a pop that empties the queue kept the head) and made the ready part of
  the head registers' enable.

Changes, each placed with the lane's final views (``make top-place
TOP_LANE_FINAL=1 TOP_CORES=4``, about 20 minutes each; build/top29, top29b,
top29c). The first two read r28's views and the last r29's, which have the
same abstract and differ in the lane's internal timing only
(runs/lane_route_7.rst):

==========================================  ==================  ===================================================
change                                      setup WNS, TNS      worst endpoints
==========================================  ==================  ===================================================
r28 as placed                               -224.2, -6,826.1    ``scan_out[10]``, ``tc_req_mask``, ``tc_req_value``
stitch: each group dealt by place and       -134.2, -11,372.5   ``tc_req_kind[0]`` (-134.2),
folded, chain ends on the flop nearest                          ``u_tag_link.miss_sent`` (-128.6),
its port; the pop of line, mask and                             ``tc_req_mask`` (-102.2): the ready
value loads the push bus; the head's                            still entered the reset head registers'
value for no pop a kept net                                     enable, and the port wire took 195 ps
the same for kind and generation            -104.4, -3,703.4    ``tc_rsp_kind[1]`` into
(``merge_kind`` reset, so the pushed                            ``invalidate_count`` (-104.4; six gates
kind stays known)                                               after the port), ``u_seq.trim_*`` (-93.1)
the response queue's counts prepared        -44.8, -2,665.5     ``u_seq.trim_elem`` from lane 7's fault
for a taken and a refused offer, the                            record (-44.8), ``l1_req_valid`` outputs
offer selecting at the end                                      (-42.2); no tag link, ``tc_`` or scan
                                                                path among the worst twenty
==========================================  ==================  ===================================================

No ``scan_out`` port is among the worst twenty after the stitch change. Chain
lengths and lockup latches are unchanged (24 chains, 249 or 250 flops, 3
lockup latches); the chain table stands in doc/integration.rst.

The netlists were checked cone by cone before each placement: in the last
one, ``tc_req_ready`` drives an AND3 with the queue's valid, whose buffer
tree selects at an OA21 or OA211 ahead of each head register's D pin, and
``tc_rsp_kind`` reaches ``invalidate_count`` through four gates. Synthesis
gave 39,896 cells on r28's RTL and 40,141, 39,824 and 40,274 on the three
changes.

On the last RTL the top's bench, coverage and mutants pass (``signoff run
signoff/vlsu.toml --only design,bench,coverage,mutants -j 3``: lines 99.91%,
branches 99.67%, mutants 28 of 30 with survivors 18 and 21 as before, 20 of
20 in control), as does the four-state reset simulation of the RTL. The
rate figures are unchanged (indexed 16, strided 8.40, unit 128).

The top of record continues from the last placement (build/top29c): tree,
hold repair and global route on r29's routed lane views.
