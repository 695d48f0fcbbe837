Top, trial placements of the strided range
==========================================

Commits a413fbd and 1a8d4ed changed the sequencer (the granule range of
strided and wrapping operations) and the clock unit (the reset
generation's clear). Before the store-ordering work changed the lane's
ports, the top was placed three times on these RTL changes with r26's
routed lane (``make top-place TOP_LANE_FINAL=1 TOP_CORES=4``, build/top28t,
about 20 minutes each), to time the new logic before a run. These are
trials and not runs of record; ``make top-report`` gives the figures on
ideal clocks at SS.

=====================================  ================  =====================================================
RTL                                    setup WNS, TNS    worst endpoints
=====================================  ================  =====================================================
1a8d4ed: stride times vl - 1 in        -229.8 ps,        ``u_seq.third_first`` (30 endpoints), from
stage 1, added to the address and      -46,955 ps        ``second_span[75]`` through the 76-bit adder
the width in stage 2                                     and the wrap test
product and its sign split into the    -216.2 ps,        ``u_seq.second_high_offset`` and
lowest and highest offset in stage 1   -45,899 ps        ``second_low_offset`` (30), the multiplier itself
41d4458: stride times 2^k - 1, a       -105.6 ps,        ``scan_out[10]`` in functional mode (a tag-link
shift and a subtraction                -7,893 ps         flop's wire to its port), ``tc_req_ready`` into
                                                         ``u_tag_link.tc_req_mask`` (-59.8 ps, 29),
                                                         ``u_seq.trim_cause`` (-35.9 ps, 8)
=====================================  ================  =====================================================

The multiplier of a 64-bit stride by the 11-bit vl - 1 took 1.3 ns in
stage 1 alone, so the range takes the stride 2^k - 1 times instead, with
2^k the power of two at or above vl; it only grows, and is exact for the
workload's 128-element stores. With it no sequencer range path is among
the failing ones. The remaining paths are the placement's own: r27 placed
the trim register at -24.9 ps, and the scan output and tag controller
ready paths depend on where the tag link's stages land.

The merged store ordering (commit 1a9d12d) adds ports to the lane, so the
top cannot be placed on r26's lane again; its next placement waits for the
new lane's views.
