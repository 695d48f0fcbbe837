Design review
=============

The plan was reviewed against the requirements (findings DR), and reviewed
again once the interface specification stood (R2) and once the L1 response
header and the replay path changed (R3). A fourth review (R4) took the
store line sets, the tag-change token, the strided granule ranges and the
reset generation, and a fifth (R5) the E4 hold of whole-line clears and the
release of strided data stores that write no common byte. The tag protocol models
then added the findings marked M, and synthesis, placement and the benches
the findings marked L. Each row gives the case that fails, its
severity, the fix now in the plan or the specification (or why there is none),
and the test or run that covers it. The model runs are described in the tag
protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-1
     - A miss for line A is out at a core reset. After the reset the bank
       misses on B and takes A's late fill as B's, so a capability load
       returns a tag that memory does not hold. Late L1 responses and write
       acknowledgements land the same way, and a unit held in reset never
       answers an invalidation.
     - high
     - Reset generation on every L1 request and tag-link message, checked on
       return. Fills carry their line and are dropped when no bank waits.
       Ready and acknowledgement outputs low in reset, ``tc_active`` low, banks
       empty after reset.
     - tb/vlsu_tb.sv run test=reset_core, checks
       reset_core.dr1_stale_fill_and_ack, reset_core.mid_traffic and
       reset_core.first_cycle_access. make model, tag_protocol.m, run
       tag_case_generation.
   * - DR-2
     - Entries allocated in E3 and freed after the registered response are
       held H+2 cycles, so 8 entries at H = 4 give 10.7 to 12.8 elements per
       cycle instead of 16.
     - high
     - Allocate on L1 acceptance, free in the cycle the response arrives with
       reuse in that cycle. H counts from acceptance to response.
     - tb/vlsu_tb.sv run test=workload, check workload.indexed_rate at
       H = REQ_ENTRIES/2, FIGURE indexed_elements_per_cycle of 16.
       tb/vlsu_lane_tb.sv run test=workload.
   * - DR-3
     - A failing element arbitrated for the tag bank before its check, so it
       delayed a passing element on the same bank and drove the SRAM with an
       unchecked address.
     - high
     - Only passing elements arbitrate and read, in E3 after the check. The
       compare is in E4 and the outputs in E5.
     - tb/vlsu_tb.sv run test=faults, check
       faults.dr3_failing_element_timing. tb/vlsu_lane_tb.sv run test=timing.
       make model, lane_pipeline.m (a failing element never waits).
   * - DR-4
     - The scanned phase generator stops the shift clocks when scan_en rises,
       and a core reset stopped ctl_clk in the middle of an AXI transfer.
     - high
     - Phase generator and divider not scanned. The ctl_clk gate's test enable
       is on scan_mode. The divider is reset by ctl_rst_n alone.
     - make scan-shift: the routed lane's 36 chains pass; the top's 304 chains
       passed in all four phases on placed netlists of both levels with 16
       top chains, and the 24-chain top has not been shifted yet. tb/vlsu_tb.sv run
       test=reset_core, check reset_core.mid_traffic with AXI transfers
       through the reset.
   * - DR-5
     - A long miss lets a later element overwrite the return-buffer entry of an
       earlier one, and a failing or masked element leaves the in-order reader
       waiting for ever.
     - high
     - Only elements that return data take a sequence number, so failing and
       masked elements hold no entry and the reader never waits for them. A
       slot stops issuing while the entry at its next sequence number is
       unread.
     - tb/vlsu_tb.sv run test=long_miss, checks long_miss.return_buffer_wrap
       and long_miss.masked_and_failing. tb/vlsu_lane_tb.sv run
       test=longmiss.
   * - DR-6
     - With an index width different from the data width, an element's index
       sits in another lane than its data.
     - high
     - The register file delivers each index to its data element's lane,
       zero-extended to 64 bits (integration rule).
     - tb/vlsu_tb.sv run test=loads, check loads.dr6_index_width against the
       reference model.
   * - DR-7
     - A store held back by a tag miss in one lane is overtaken by a later
       load of the same address in another lane, which returns old data.
     - high
     - Loads wait until every earlier store that can share a granule with
       them has all L1 requests accepted in every lane, and stores likewise.
       The L1 serves one address in acceptance order.
     - tb/vlsu_tb.sv run test=ordering, checks ordering.dr7_store_then_load
       and ordering.dr7_load_then_store, one lane held by a tag miss.
   * - DR-8
     - A unit-stride store over tagged memory sent a tag write per lane per
       row, and eight missing lanes sent eight misses, on a link of one
       message per cycle.
     - high
     - Tag messages carry a line and a granule mask. The link merges misses
       and tag changes of one line. A fill is written into every waiting bank.
       Tag changes of different lines are pipelined. The sequencer's per-line
       write is withdrawn by R2-6.
     - tb/vlsu_tb.sv run test=stores, checks
       stores.dr8_unit_over_tagged_masked and stores.unit_over_tagged_lines.
       make model, tag_protocol.m (merged misses and reservations).
   * - DR-9
     - A fault-only-first load fails at element 5 in a slow lane while another
       lane reports element 3 of the next operation, and one trim register
       trims the first operation to 3.
     - high
     - Operation number in every fault record, one trim register per operation
       in flight, lanes at most four operations apart.
     - tb/vlsu_tb.sv run test=faults, check faults.dr9_held_lane_fault.
   * - DR-10
     - The row of partitions did not fit the 840 um outline, and the east-west
       top wiring exceeded the spine and north strip.
     - high
     - Merged lane requests, tag link at the spine center with its buses
       through the center channel, outline about 870 x 140 um, spine about
       30 um.
     - runs/top_place_3.rst (315,552 overflows at a 30 um spine),
       runs/top_place_5.rst and runs/top_place_7.rst: a 54 um spine removes
       the east-west overflow. The 81,288 north-south overflows over the
       lanes came from the global router closing M7 over them; with M8 in
       its range at no capacity, the same placement routes globally with
       none (runs/top_route_1.rst). The spine's centre then carries about
       700 overflows with the link's registers free, 40,794 with all of
       them held at the centre and 921 with only the merge's registers held
       (runs/top_route_2.rst). After the clock tree, a 54 um spine left
       2,866 (runs/top_route_3.rst), and a 70.2 um spine with each lane's
       payload registers on its own side of the centre 749, all at the
       link's merge between x = 550 and 700 um (runs/top_route_4.rst).
       With the lanes' tag requests chained under the lanes, as the plan
       assumed, r23's global route after the tree has no overflow and 19%
       less demand than r22's, and the router finishes in five rounds with
       5 violations (runs/top_route_9.rst). The die stays wider than the
       plan's (1,227.6 um against about 870 um), so the finding stays
       open. Floorplan
       check in CI holds the lane's pin sides; the top's channel widths are
       set in flow/top/floorplan.tcl.
   * - DR-11
     - Hold repair at 520 SRAM inputs per partition, plus scan, reaches about
       10% of cell area against 8%.
     - high
     - SRAM clock pins joined to the register tree after CTS, hold cells freed
       for repair, SRAM input registers at the macro pins, about 1,500 hold
       buffers per partition budgeted.
     - make layout-lane-hold: 5.00% of cell area (4,197 buffers) on the
       fifth route, runs/lane_route_5.rst (5.26% at freeze,
       runs/lane_route_4.rst; 5.09% on the second route,
       runs/lane_route_2.rst).
   * - DR-12
     - A comparator tree over 16 fault records needed about 2.1 ns at SS, and
       the partition ports had no budgets to time the levels apart.
     - medium
     - Lanes pre-reduce their slots, a flat all-pairs minimum over eight
       records, register-direct ``seq_`` and ``flt_`` with 1.10 ns outside,
       ``tag_`` with 0.90 ns.
     - runs/top_place_7.rst: placed top timing at SS, the reduction path at
       -75 ps. runs/top_route_2.rst: with the lanes' records registered at
       the spine before the reduction, +450 ps at placement (r10). make
       layout-top-timing (flat timing over both netlists) waits for a
       routed top of that RTL. The partition keeps 255 ps of ``seq_``
       inputs, 215 ps of ``flt_`` and 415 ps of ``tag_`` (plan, Port
       budgets).
   * - DR-13
     - The IR-drop split left the top no margin for the SRAM power density.
     - medium (estimate)
     - 0.4% in the partition and 2.0% in the top, bumps modelled as pad
       footprints, straps sized for the measured density.
     - make layout-lane-ir on the routed lane: 2.43% functional and 0.23%
       shift at 1.25 times on the second route (runs/lane_route_2.rst);
       with straps over the SRAMs every 1.08 um and cell straps every
       2.7 um, 1.03% VDD and 1.71% VSS functional and 0.14% shift on the
       route at freeze, against the lane's 0.5% share; sign-off reads 0.41%
       and 0.73% at the workload's load (runs/lane_route_4.rst). On the
       fifth route, with rows ending where the core straps' vias reach
       and 0.216 um straps over the SRAMs, 0.931% VDD and 0.754% VSS
       functional and 0.09% shift at 1.25 times; sign-off 0.25% and 0.26%
       (runs/lane_route_5.rst). Still open; the top is not routed.
   * - DR-14
     - Sign-off allows 1.5 times the cells setting, so a partition far over the
       21,000 estimate would still pass.
     - medium
     - Not adopted. The setting is the specification's ceiling at twice the
       estimate, and the estimate is held by REQ_ENTRIES and by reporting the
       count against it.
     - runs/ cell counts against 21,000 and 17,000 at each synthesis.
   * - R2-1
     - A data store that read tag 0 writes its plain data between another
       agent's capability write and that agent's tag write, and the tag is
       then set over plain data. Only capability loads were replayed.
     - high
     - A store that changes tags reserves the line across its tag and data
       writes. On an invalidation, stores that read the old tag, have no
       reservation and no accepted L1 write repeat their lookup.
     - make model, tag_protocol.m, runs tag_case_reserve and
       tag_case_replay_stores. Open: the reservation is not built, so the race
       between two units stands. The same race inside one unit is closed by
       the rule that a store looks up its tags only after every earlier
       capability store that can share a granule with it has completed:
       tb/vlsu_tb.sv run test=ordering, check
       ordering.data_store_and_tag_set.
   * - R2-2
     - The two halves of a capability, sent as separate L1 requests, can mix
       with another writer's halves into a third valid capability.
     - high
     - A capability is one 16-byte L1 access (``l1_req_pair``, both ports
       accepted together), already in the interface specification.
     - tb/vlsu_tb.sv run test=capability, check
       capability.pairs_accepted_whole. The models treat a capability as one
       access.
   * - R2-3
     - With independent lanes, an older store to an address can land after a
       younger one.
     - high
     - A store's element waits in E4 while an earlier unfinished store's
       line set is unknown or holds both its line and its 64-byte block
       (interface specification, Ordering; row R4-2).
     - tb/vlsu_tb.sv run test=ordering, checks
       ordering.older_store_after_younger, ordering.indexed_stores_meeting and
       ordering.mixed_stores_on_aliased_lines.
   * - R2-4
     - A capability load replayed by an invalidation reads again after a
       younger store has written the same address.
     - high
     - A store waits until every earlier load that can share a granule with
       it has completed.
     - make model, tag_protocol.m, run tag_case_store_order. tb/vlsu_tb.sv run
       test=tag_races, check tag_races.replay_before_younger_store.
   * - R2-5
     - A lane with both slots failing on different operations keeps one record
       and loses the other.
     - high
     - The specification's fix, in which the other slot waits, makes a failing
       element delay the elements behind it (lane_case_fault) if the slot
       itself waits. The lane instead keeps one record per operation number
       and slot, and sends one a cycle, oldest operation first, so only the
       record waits and the slot goes on.
     - make model, lane_pipeline.m, run lane_case_fault. tb/vlsu_tb.sv run
       test=faults, check faults.two_slots_on_two_operations.
       tb/vlsu_lane_tb.sv run test=twofaults.
   * - R2-6
     - A masked unit-stride store clears the tags of granules it does not
       write, because the sequencer's per-line tag write ignores the mask.
     - high
     - Lanes send tag changes only for granules with active elements, merged
       per line by the link. The sequencer sends none.
     - make model, tag_protocol.m, run tag_case_masked_store. tb/vlsu_tb.sv
       run test=stores, check stores.dr8_unit_over_tagged_masked.
   * - M-1
     - A MISS answered during another agent's invalidation round delivers the
       old tags behind the INVALIDATE, and the bank keeps them.
     - high
     - The controller holds a MISS of a line during its round or reservation
       and answers with the new tags (controller rule).
     - make model, tag_protocol.m, run tag_case_hold_miss. An integration
       rule of the interface specification; the top bench's controller
       follows it.
   * - M-2
     - A store that reserves the line before its L1 write may go waits for an
       earlier capability load whose miss the reservation holds.
     - high
     - A store sends RESERVE only once its L1 write may go.
     - make model, tag_protocol.m, run tag_case_gate. Not built, with the
       reservation.
   * - M-3
     - An INVALIDATE left queued at a core reset is answered after it, when the
       controller has counted the unit out, and the late INV_ACK meets the
       next round.
     - high
     - The controller drops the INVALIDATEs that the unit has not accepted
       when ``tc_active`` falls.
     - make model, tag_protocol.m, run tag_case_reset_invalidate. An
       integration rule of the interface specification.
   * - M-4
     - A reservation granted to a unit that was reset meanwhile is never
       released.
     - high
     - The controller drops a reset unit's queued reservations and releases
       the line it holds.
     - make model, tag_protocol.m, run tag_case_reset_release. Not built,
       with the reservation.
   * - M-5
     - A reservation merged from two lanes is released by the first lane's
       WRITE, and the second lane's WRITE finds none.
     - high
     - The line stays reserved until WRITEs have covered every reserved
       granule.
     - make model, tag_protocol.m (no WRITE outside a reservation). Not
       built, with the reservation.
   * - M-6
     - A lookup in the cycle in which an INVALIDATE is applied reads the old
       valid flop and tag, is not marked, and returns the old tag.
     - high
     - The invalidation also marks elements that read the bank in that cycle.
     - make model, lane_pipeline.m, run lane_case_mark. Not yet compared with
       the RTL, and no bench check aims at this cycle.
   * - M-7
     - An element that misses at E4 in the cycle its line's fill is written
       waits for a fill that never comes.
     - high
     - The fill wakes every entry waiting for a fill, including one taken in
       that cycle.
     - make model, lane_pipeline.m, run lane_case_fill_wake. Not yet compared
       with the RTL, and no bench check aims at this cycle.
   * - M-8
     - Lookups keep the SRAM port from a waiting fill for as long as they
       arrive, and the invalidations behind the fill wait with it.
     - medium
     - A fill that has waited one cycle takes the port, and E3 waits.
     - make model, lane_pipeline.m, run lane_case_fill_port. Not yet compared
       with the RTL.
   * - M-9
     - Replayed elements that re-enter at E3 deadlock the lane, with E4
       waiting for a free entry while the entries wait for E3.
     - high
     - The tracking entry repeats the lookup itself through the SRAM port.
     - make model, lane_pipeline.m (deadlock check). Not yet compared with the
       RTL; the lane benches' watchdogs have not seen a deadlock.
   * - L-1
     - Same-cycle reuse of a freed tracking entry (DR-2) put a path from
       ``l1_rsp_valid``, ``l1_rsp_gen`` and ``l1_rsp_id`` to ``l1_req_valid``.
       With 500 ps outside on each side at the top and about 60 ps of spine
       each way, about 95 ps remain inside the lane, and the shortest form of
       the path (8 cells: compare, and-or) took about 480 ps at SS after
       placement.
     - high
     - Fixed by an interface change. The L1 sends each response's header
       (valid, entry, generation) a cycle ahead of its data. The lane
       registers each header's match with its port's next entry, so
       ``l1_req_valid`` depends on registers only, and the data's consumers
       work from the registered header. Registering the response instead
       would hold each entry H+1 cycles, which the rate rule at H =
       REQ_ENTRIES/2 does not allow. Reviewed as rows R3-1 to R3-7.
     - runs/lane_place_4.rst (no path from a lane input to a lane output;
       worst input path -98 ps). tb/vlsu_lane_tb.sv run test=workload and
       tb/vlsu_tb.sv run test=workload (rate at a hit latency of 4 counted to
       the data).
   * - L-2
     - A replayed capability pair waited behind queued requests for a port
       entry that the replay itself held, and the lane stopped (lane bench,
       test=invalidate, watchdog), once entries became round-robin per port.
     - high
     - A replayed pair goes to the L1 from the replay registers with its own
       entry once neither port's head holds one, and new heads take no entry
       while a replay waits. This changes the plan's replay path. Reviewed as
       rows R3-3 to R3-6, which found no deadlock or ordering fault.
     - tb/vlsu_lane_tb.sv run test=invalidate; tb/vlsu_tb.sv run
       test=tag_races.
   * - R3-1
     - An L1 that learns of a hit only with its data (tag and data arrays
       read in parallel) cannot send the header a cycle early, so its data
       comes a cycle later and each port gets 4 requests in 5 cycles: 12.8
       elements per cycle instead of 16.
     - medium
     - An integration rule in the interface specification: the L1 sends the
       header a cycle ahead and commits to its data. An L1 without an early
       hit must count that cycle in its hit latency.
     - A rule on the L1, with no test of the unit. The benches' L1 models
       follow it.
   * - R3-2
     - A long miss outlives two core resets. The one-bit generation is current
       again, so its late header and data are taken for a newer request of the
       same entry (an older hole, made worse because the header now also frees
       the entry early).
     - medium
     - An integration rule: every L1 response to a request accepted before a
       core reset arrives before the end of the next core reset, as for the
       tag controller.
     - A rule on the L1, with no test: the benches' L1 models keep it, so a
       bench cannot show the fault.
   * - R3-3
     - A stream of invalidations of other lines, each arriving when the
       previous acknowledgement allows, keeps a waiting replay from being
       offered, because the first offer waits for a cycle with no
       invalidation of any line. The load and every later store wait as long
       as the stream lasts.
     - low
     - None yet. The fix is to block the first offer only on an invalidation
       of the replay's own line and to keep new heads held meanwhile.
     - Not covered. Listed as open.
   * - R3-4
     - While a replay is offered and not accepted, the next load in port 0's
       head changes ``l1_req_wdata`` under a valid request.
     - low
     - The specification now says that ``l1_req_wdata`` is undefined for a
       read and may change while a read is offered.
     - doc/interface.rst, section L1 ports.
   * - R3-5
     - The replay path of the RTL (replay registers, a MISS and a new fill,
       entry claims held) differs from the one the lane pipeline model checks
       (the entry repeats its lookup through the SRAM port), so row M-9's
       deadlock check does not cover the RTL.
     - low
     - None yet. The lane pipeline model should take the replay registers
       and the held claims.
     - Not covered by a model. The lane bench's watchdogs have seen no
       deadlock (test=invalidate).
   * - R3-6
     - ``seq_lane_req`` is reported when every L1 request of an operation is
       accepted, but a replay sends one more read after that. Only the rule
       that a store waits for every earlier load to complete keeps a younger
       store's write behind the replayed read.
     - low
     - The specification now says that ``seq_lane_req`` does not count a
       later replay.
     - tb/vlsu_tb.sv run test=ordering checks a store after a load on one
       address, though not with a replay between them.
   * - R3-7
     - Text left from before L-1: the specification called ``l1_req_valid``
       a register, and comments in the lane still named the response path.
     - low
     - Reworded.
     - doc/interface.rst, rtl/lane_access.sv, rtl/lane_tracker.sv.
   * - R4-1
     - The store ordering rests on rules that neither tag protocol model
       holds. The message model lets a store look up its tags only
       once every older store is settled and write the L1 only once every
       older operation has issued, and it has no tag-change token. The RTL
       looks a store's tags up in E3, holds only its decision in E4 on
       older stores of its line, and orders the tag changes of one
       capability store between lanes by token rounds. The pipeline model
       has no stores and no E4 hold. The tag protocol models document
       (section Message model) still says that the message model keeps the
       ordering gates of the interface specification. No run of make model
       checks a held lookup reached by an invalidation round, two elements
       of one store on one granule, or a round against E4 holds for
       deadlock.
     - medium
     - Open. The message model should take the early lookup with the held
       decision, the hold per line (a data store until its requests are
       accepted, a capability store until it completes), and a capability
       store with an element in each lane on one granule that takes the
       token (stop, quiet, grant, hold until its data is accepted and its
       tag write acknowledged). The pipeline model should take the E4 hold,
       which stops both slots. Until then the tag protocol models document
       says what the message model leaves out.
     - Not covered by a model. The top bench's checks
       ordering.capability_stores_sharing_granules and
       ordering.mixed_stores_on_aliased_lines are the only checks.
   * - R4-2
     - Row R2-3 gives as its fix that a store waits until every earlier
       operation that can share a granule has all its L1 requests accepted
       in every lane. The lanes hold a store at issue only for earlier
       loads, and the interface specification (section Ordering) gives the
       E4 hold on earlier stores instead.
     - low
     - Row R2-3's fix now names the E4 hold on the lines of earlier
       unfinished stores.
     - tb/vlsu_tb.sv run test=ordering, check
       ordering.older_store_after_younger, still covers R2-3's case.
   * - R4-3
     - Line sets that cannot order stores. Lines 16 KiB apart share a bit.
       An operation of ``vl`` 0 or of the reserved kind takes a number
       without a broadcast, so ``seq_lines_known`` of that number keeps
       its previous value. A store whose elements all fail or are all
       masked off reports lines that it never writes. A later store could
       then wait for a set that is never known, or pass an earlier store on
       a line that the set misses.
     - none
     - No fault. A number taken without a broadcast is never live in a
       lane, so no hold refers to it. Failing and masked-off units pass E2
       and are reported like others, and every store that holds an element
       is earlier than it and finishes without it, so a shared bit only
       delays.
     - tb/vlsu_tb.sv run test=ordering, check
       ordering.mixed_stores_on_aliased_lines: ten rounds of 16
       operations on six lines, two pairs of them 16 KiB apart, with these
       operations, capability stores that meet on kept granules and loads
       between them, one lane at a time held back. Run alone, it fails on
       copies of the RTL without the E4 hold or with tag changes taken
       without the token.
   * - R4-4
     - A token round against E4 holds. The holder keeps its element in E4
       until its data is accepted and its tag write acknowledged, every
       other lane stops the store's elements in E4, and a lane's element of
       the same store can at the same time be held on an earlier store's
       line, each stopping its lane's pipeline.
     - none
     - No fault. The grant needs only that the other lanes' requests of the
       store already at their ports are accepted, which no pipeline stall
       delays, and every E4 hold waits for an earlier operation, so the
       oldest operation always moves.
     - tb/vlsu_tb.sv run test=ordering, checks
       ordering.capability_stores_sharing_granules and
       ordering.mixed_stores_on_aliased_lines.
   * - R4-5
     - A core reset while a token round is open, with the holder's
       capability data accepted and its acknowledgement still out. A round
       or a grant left over would let the next store change a tag without
       stopping the other lanes, and the late acknowledgement could send
       the old element's tag write.
     - none
     - No fault. The token, the line sets and each lane's token state take
       the core reset, and the acknowledgement arrives with the old
       generation and is dropped.
     - tb/vlsu_tb.sv run test=reset_core, check
       reset_core.reset_in_tag_round: the next such store on the
       granule takes the token again and ends with one element's data and
       tag.
   * - R4-6
     - The reset generation is cleared by a core reset of 64 cycles or more
       instead of toggling, so two long resets leave it at 0 both times. A
       response of a request sent before such a reset that arrives after it
       would be taken when the generation was already 0.
     - none
     - No fault of the RTL. The integration rules allow a long core reset
       only when no response can still arrive, and the bench's generation
       model follows it.
     - tb/vlsu_tb.sv run test=reset_core, check
       reset_core.long_reset_clears_generation: generations 0, 0 and
       1 after resets of 100, 100 and 20 cycles.
   * - R4-7
     - A strided operation's granule range that misses an element. The
       range runs from the address to ``addr + (2^k - 1)*stride``, with a
       negative stride below the address, and elements can wrap past 2^64.
     - none
     - No fault. Every element below ``vl`` lies between the address and
       ``addr + (2^k - 1)*stride`` in exact arithmetic, which the 76-bit
       sum holds for any 64-bit stride and ``2^k`` up to 2^11, and a sum
       outside 0 to 2^64 - 1 takes the capability's bounds instead.
     - tb/vlsu_tb.sv run test=ordering, checks
       ordering.strided_negative_stride, ordering.strided_positive_stride,
       ordering.wrap_strided_store_then_load and
       ordering.wrap_strided_load_then_store.
   * - R5-1
     - A capability store sets granule 15 of line 0x48d159e20 and its pair
       write is answered 10 cycles late. A whole-line unit-stride data store
       over the line follows. Lane 7's row-0 element (block 1) is not held,
       since the capability store's line set has only block 3, yet its tag
       write clears granules 7, 15, 23 to 63, so the clear of granule 15
       reaches the controller before the set.
     - medium
     - The E4 hold tests the block of every row that the element's tag
       write covers (row ``k`` two blocks on), not only its own
       (interface specification, Ordering).
     - tb/vlsu_lane_tb.sv run test=order, cases of a capability store in
       another lane on rows 1 and 6 (the row-6 case also catches a spacing
       of one block a row); tb/vlsu_tb.sv run test=ordering, check
       ordering.line_clear_after_tag_set.
   * - R5-2
     - 32 strided stores of stride 24, store i 1 KiB times (i mod 8) on,
       run at 8.40 elements per cycle: each element finds its line and
       block in the store before and waits for all of it, although no byte
       is written by both.
     - medium
     - ``vlsu_store_apart`` finds strided data stores of one stride and
       width that write no common byte and releases the later one's hold
       (interface specification, Ordering). Other pairs stay ordered.
     - tb/vlsu_tb.sv run test=workload, check workload.store_rates (fails
       below 16); tb/vlsu_tb.sv run test=ordering, checks ordering.apart_*
       (36 cases, a lane's L1 ports held so that an early release would
       lose data); tb/vlsu_lane_tb.sv run test=order, apart and
       non-releasing messages.
   * - R5-3
     - The first version of the unit took four compare-and-subtract steps
       a cycle. A standalone synthesis at SS left 1,494 to 1,523 ps per
       stage against the 1,250 ps cycle, on a spine already short of setup.
     - high
     - One step a cycle, nine cycles from broadcast to message: 588 ps in
       the same synthesis of commit 473b9ba's unit. The stride-24 stores
       still run at 16.
     - Top placement of the repaired RTL (run r33).
   * - R5-4
     - The top of run r32 held 6,045 scan flops in 24 chains, which its
       clock groups needed 25 of, so its longest chain had 252 flops
       against 250. The unit adds about 830 flops to group 1.
     - medium
     - 32 top chains (320 scan ports), so every group keeps its chains
       within itself.
     - The top's chain check on run r33.
   * - R5-5
     - A stride of +2048 failed the unit's short-stride test while -2048
       passed, so +2048 stores stayed ordered against the specification's
       rule.
     - low
     - The test reads bits 63:12 of the stride.
     - tb/vlsu_tb.sv run test=ordering, checks ordering.apart_stride_2048
       and ordering.apart_stride_minus_2048.
   * - R5-6
     - A message that named a wrong operation, or an apart pair that shares
       a byte (wrap past 2^64, negative strides, distances near 2^19 or 256
       strides, every pair of operation numbers), would let a store's data
       be overwritten by an earlier one.
     - none
     - No fault. Issue, E1 to E4, the done report and completion take at
       least 13 cycles, so a number is not broadcast again before its
       message, 9 cycles on. The remainder argument holds modulo 2^64 for
       these limits. A harness of the unit alone over 6,000 pairs, run
       once outside the project, found no apart pair sharing a byte.
     - tb/vlsu_tb.sv run test=ordering, checks ordering.apart_* (wrap,
       negative strides and distances, 255 to 257 strides, 2^19 bytes).
