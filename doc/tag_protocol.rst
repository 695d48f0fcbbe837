Tag protocol models
===================

The tag caches of the lanes, the tag link and the tag controller form a small
coherence protocol. Two Murphi models check it before its RTL is written:
``model/tag_protocol.m`` follows the messages between banks, link and
controller, and ``model/lane_pipeline.m`` follows one lane cycle by cycle from
E1 to the tracking entries. Both run under ``make model`` with rumur, whose
generated C is compiled with ``cc -O2 -mcx16 -pthread``.

Each model keeps the plan's rules and adds the rules that the checks showed to
be missing. Every added rule is a constant at the top of its model. A run with
the constant set to ``false`` brings back the plan's rule, and ``make model``
expects that run to find its counterexample, so a model that stops finding a
known fault fails too.

Running the models
------------------

You run both models and all counterexample runs with::

    make model

The target is in ``mk/model.mk`` and calls ``model/run_model.sh`` for each
run. A run writes its model, verifier and log to ``build/model_check/`` and
prints one line with PASS or FAIL. It fails when a model with its fixes
reports an error or leaves a cover unreached, when a counterexample run does
not report its expected error, or when any run goes past 300 s. Both models
use two threads. The counterexample runs use one thread, so that the first
error found, and its trace, is the same on every run.

The runs and their results on the last full pass, which took 13.5 minutes:

=========================  ===================================================  ==========  =====
run                        result                                               states      time
=========================  ===================================================  ==========  =====
tag_protocol               no error, every cover reached                        12,562,228  156 s
lane_pipeline              no error, every cover reached                        5,174,884   109 s
tag_case_reserve           plain data is never tagged                           458,300     8 s
tag_case_replay_stores     plain data is never tagged                           991,726     18 s
tag_case_store_order       load sees the data of a younger store                2,677,992   48 s
tag_case_masked_store      tag lost by a store that does not write its granule  951,050     18 s
tag_case_hold_miss         plain data is never tagged                           1,422,657   24 s
tag_case_gate              deadlock                                             1,931,465   38 s
tag_case_reset_invalidate  INVALIDATE while an INV_ACK is owed                  308,074     5 s
tag_case_reset_release     deadlock                                             1,390,927   27 s
tag_case_generation        plain data is never tagged                           859,321     18 s
lane_case_mark             tag returned that memory does not hold               1,274,849   42 s
lane_case_fill_wake        deadlock                                             3,118,286   136 s
lane_case_fill_port        fill waits at most one cycle for the SRAM port       447,363     11 s
lane_case_fault            failing element waits for the fault record           34,863      0 s
=========================  ===================================================  ==========  =====

Message model
-------------

``tag_protocol.m`` holds the smallest system in which requests collide: two
lanes with one tag bank each, one tag line of two granules, the lane request
registers, ``vlsu_tag_link`` with its merging and its lists of outstanding
acknowledgements, the request register toward the controller, the ordered
response channel (three deep), and the tag controller with its queue of tag
changes (three deep). Memory holds a tag and a data kind (plain data or a
capability stored with its tag) per granule. Another agent changes tags
through its own invalidation rounds and also writes plain data over untagged
granules.

The unit runs two operation slots. Each operation is a capability load, a data
store, a capability store of a tagged capability, or a masked unit-stride
store. A single-element operation may use either lane and either granule, and
a unit-stride store places granule ``g`` in lane ``g``. The model holds a
later store at issue until every earlier store is settled, which is the
ordering of the design before the E4 hold and the tag-change token (design
review row R4-1). It leaves out a store's lookup ahead of the hold, the
hold on the lines of earlier stores, the token rounds of a capability store
whose elements meet on one granule, and operations that run without waiting
for each other because they share no granule. A core reset drops the
unit's state, toggles the generation and lowers ``tc_active``; the model
has no long reset.

Every run is bounded: two operations, two stores of the other agent and one
core reset. A state in which no rule changes anything, other than the state in
which everything has finished, is reported as a deadlock.

The model checks these properties.

==========  ==================================================================
property    check
==========  ==================================================================
ownership   A granule never holds plain data with tag 1. A tag is never
            cleared by a store of this unit that does not write that granule.
            A capability store that finds the tag already set still finds it
            set when its data reaches memory.
data        A capability load returns the tag that memory held when its L1
            read took the data, and tag 1 only with capability data.
order       A capability load never reads the data or sees the tag change of
            a younger store of the unit. Every WRITE_ACK and GRANT matches the
            oldest request of its kind in the lanes it is routed to, and an
            INV_ACK or INVALIDATE that no state expects is an error.
deadlock    Every bounded run can finish.
==========  ==================================================================

Covers make the run fail unless the model reaches the situations that the
rules are for: a capability load replayed after its L1 read, a store sent back
to its lookup, a capability load that returns tag 1, a capability store over
a tagged granule, an invalidation while a miss is out, a miss held during a
reservation, a reservation merged from both lanes, fills dropped because no
bank waits or because of their generation, and a reset that releases the
unit's reservation.

The model leaves out more than one line, so it does not cover fills of
different lines in any order or tag writes of different lines in flight
together. It treats an L1 write as taking effect when accepted, and a
capability as one access (the pair rule of the interface). Capability loads
always have PERMIT_LOAD_CAP. A capability store of an untagged capability is
taken as a data store. The other agent reads its tags and writes untagged data
in one step, so its own races are those of this unit and are not repeated. It
queues a reservation at any time, but writes untagged data only while the
controller has no round or reservation in progress, as a unit with its misses
held would.
The link is modelled as it was before its request chains were built: it
takes both lanes' requests in one step and merges them there. The RTL's
chain stages (doc/plan.rst, floorplan) add a register for each lane between
a lane and the merge and let an INV_ACK pass a MISS or WRITE still in a
chain; no model run covers them, and the top's bench is their only check.
FLUSH and the ctl_clk reset are not modelled. The generation is one bit, and
the model allows one reset per run, so it covers responses that arrive before
the end of the next reset.

Pipeline model
--------------

``lane_pipeline.m`` runs one lane clock by clock. Each of its two slots has
the registers E1 to E4. E2 holds the checked element, E3 arbitrates for the
bank and reads the SRAMs, and E4 compares and records faults. Behind E4 are
two tracking entries. The bank has one index used by two lines (A and B), with
its valid flop, address tag and tag bit, and one miss register. The response
register takes FILL and INVALIDATE messages from a two-deep link queue in
arrival order, so a fill that waits for the SRAM port holds the messages
behind it. The tag controller answers misses and changes tags after its
INVALIDATE is acknowledged.

Inputs each cycle are a new element per slot (passing on line A or B, or
failing in operation 0 or 1) and an L1 response per busy entry. Runs are
bounded by four elements and two tag changes.

==========  ==================================================================
property    check
==========  ==================================================================
ownership   A valid bank entry always holds the tag that memory holds.
data        An element completes with the tag that memory holds.
order       A failing element never waits. A fill waits at most one cycle for
            the SRAM port.
deadlock    Every bounded run can finish.
==========  ==================================================================

Covers require two slots on different lines, a fill that waited for the port,
a fill that wakes an element missing in the same cycle, both slots failing on
different operations, invalidations that mark a stalled E4 element, an E3
read and a repeated lookup in the same cycle, a replay, and a returned tag of
1.

The model leaves out the lane's second bank, which shares nothing with the
first but the response path, the granule mask (one tag bit per line), stores
(their lookup is the same path, and their replay rule is in the message
model), reset, and the L1 port's back-pressure. Elements take an entry at E4
when one is free. The plan's eight entries are two.

Counterexamples
---------------

Each trace below is the one the counterexample run prints, shortened to its
steps. G is granule 0 of the line.

tag_case_reserve (second review, case 1)
  The unit's data store to G looks up tag 0. The other agent writes a tagged
  capability to G and queues its tag write. The data store writes its plain
  data over the capability, needing no tag write. The controller's round
  invalidates the unit, which acknowledges since only capability loads
  replay. The controller sets the tag of G to 1 over plain data.

tag_case_replay_stores
  With reservations but without replaying stores, the data store looks up tag
  0, the other agent reserves the line, the unit acknowledges the
  invalidation, and the other agent writes its capability and sets the tag.
  The data store then writes plain data under tag 1.

tag_case_store_order (second review, case 4)
  A capability load of G reads the L1, after which the younger data store to G
  writes it, as the plan allows once the load's request is accepted. An
  invalidation from the other agent replays the load, which reads G again
  after the younger store's write.

tag_case_masked_store (second review, case 6)
  The other agent stores a tagged capability to granule 0. A unit-stride store
  with only granule 1 active reserves both granules of the line, as the
  sequencer's per-line write does, and the clear at its grant removes the tag
  of the capability in granule 0, which the store does not write.

tag_case_hold_miss
  A data store misses and its MISS reaches the controller after the other
  agent's round has sent its INVALIDATE. The controller answers with the old
  tag 0, and the fill arrives behind the INVALIDATE, so the bank keeps it. The
  other agent sets the tag of G, and the data store writes plain data under
  tag 1.

tag_case_gate
  A capability store younger than a capability load reserves the line before
  the load has finished. The load's miss is held during the reservation, and
  the store's L1 write waits for the load, so neither moves.

tag_case_reset_invalidate
  The controller sends an INVALIDATE and the unit is reset before taking it.
  The controller counts the unit out and finishes the round. After the reset
  the unit takes the old INVALIDATE, and the controller's next round sends
  another while the first one's INV_ACK is still owed.

tag_case_reset_release
  The unit is reset while the round for a capability store's reservation is in
  progress. The controller counts the unit out, finishes the round and grants
  the line. The GRANT arrives after the reset with the old generation and is
  dropped, and the line stays reserved for a unit that no longer wants it.

tag_case_generation (DR-1)
  A miss is answered with tag 0. The unit is reset before taking the fill, and
  the other agent sets the tag of G. After the reset a data store misses, takes
  the old fill as its own, reads tag 0 and writes plain data under tag 1.

lane_case_mark
  An entry repeats its lookup of line A in the cycle in which the INVALIDATE
  of A is applied. It reads the valid flop and the SRAM before they change, is
  not marked because it had not read before that cycle, hits in the next
  cycle and returns the old tag after the controller has changed it.

lane_case_fill_wake
  An element of line A reads the bank while the fill of A waits for the port.
  It misses at E4 in the cycle in which the fill is written. The fill wakes
  only the entries already waiting, and clears the miss register, so the new
  entry waits for a fill that never comes.

lane_case_fill_port
  Elements of line A keep the SRAM port busy in consecutive cycles, and the
  fill of A waits two cycles, as long as lookups arrive. The invalidations
  behind it wait as well.

lane_case_fault (second review, case 5)
  Both slots fail in one cycle, in operations 0 and 1. The record takes
  operation 0, and the other slot's element waits in E4, which delays every
  element behind it in that slot.

Two faults were found while the models were written and were fixed before the
runs above. In the message model, a reservation merged from both lanes was
released by the first lane's WRITE, and the second lane's WRITE then found no
reservation. In the first pipeline model, replayed elements went back through
E3 ahead of new ones, and the lane deadlocked with E4 waiting for a free entry
while both entries waited for E3.

Decisions
---------

Writing the models forced these choices, which the plan and the interface
specification left open.

* A store that changes tags reserves the line at the controller, and the
  reservation spans both its tag and data writes. A store that finds no tag to
  change sends nothing, as before, and is protected by being sent back to its
  lookup instead.
* A store does not update its own bank, because the invalidation of its own
  reservation drops the line anyway.
* The reservation is requested only once the store's L1 write may go. Earlier
  would deadlock (tag_case_gate).
* The controller answers no MISS of a line during its round or reservation.
  It holds the MISS and answers with the new tags, and it still takes every
  request at once, so an INV_ACK never waits behind a held MISS.
* The link merges tag changes of several lanes only when their granule masks
  do not overlap.
* A tracking entry holds an element that missed or must replay, and repeats
  the lookup itself through the bank's SRAM port, ahead of E3. The element
  never goes back into the slot's pipeline.
* The valid flop is read with the SRAMs in E3 and registered into E4.
* SRAM port priority is a fill that has waited one cycle, then an entry
  repeating its lookup, then E3, then a fill.
* A lane keeps one fault record per operation number in flight instead of
  stalling a slot.

Protocol rules
--------------

These rules belong in the interface specification and the RTL. Codes 3 of the
2-bit kind fields are taken for the new messages.

1. ``tc_req_kind`` RESERVE (3) carries a line, a granule mask and values. The
   controller runs an invalidation round for the line, then clears the
   granules whose value is 0, answers GRANT (``tc_rsp_kind`` 3, generation
   echoed) and holds the line for the unit. The line stays reserved until
   WRITE messages of the unit have covered every granule of the reservation.
   Each WRITE sets its granules to its values and is answered by WRITE_ACK. A
   WRITE outside a reservation is an error.
2. A store element that finds a tag to change (a data store over tag 1, a
   capability store of a tagged capability over tag 0) sends RESERVE once
   every earlier operation has had all its L1 requests accepted and every
   earlier load has completed. After GRANT it sends its L1 write, and after
   the L1 acknowledges it, its WRITE. The element completes on WRITE_ACK.
3. A store element that finds no tag to change sends its L1 write without any
   tag message.
4. On INVALIDATE the unit drops the line from every bank and marks for replay
   every capability-load element of the line that has read its tag and not
   completed, counting a read in the same cycle as the INVALIDATE. It sends
   back to its lookup every store element of the line that has read its tag,
   has sent no RESERVE and has no L1 write accepted. It then sends INV_ACK.
5. The controller answers no MISS of a line while an invalidation round or a
   reservation of that line is in progress. It takes the MISS at once and
   answers it with the new tags afterwards.
6. A capability load, and a store, looks up its tags only once every earlier
   store has looked up its own and had every WRITE_ACK it needs.
7. The link merges MISS messages of one line, and RESERVE or WRITE messages of
   one line whose granule masks do not overlap. A GRANT or WRITE_ACK sets
   ``tag_rsp_ack`` in every lane whose message it contained.
8. Lanes send tag changes only for granules with active elements. The
   sequencer sends no per-line tag write for unit-stride stores.
9. When ``tc_active`` falls, the controller counts the unit out of the round
   in progress, drops every INVALIDATE the unit has not yet accepted, drops
   the unit's queued RESERVE messages and releases a line that the unit holds.
   FILL, GRANT and WRITE_ACK messages of earlier requests may still arrive
   after the reset and are dropped by ``tc_rsp_gen``. They must arrive before
   the end of the next reset, since the generation has one bit.
10. A store's L1 requests wait until every earlier load has completed.
11. A missing or replayed element waits in its tracking entry, which repeats
    the lookup through the SRAM port and then the L1 read. A fill written in a
    cycle wakes every entry waiting for a fill, including one taken in that
    cycle.
12. The SRAM port goes first to a fill that has waited one cycle, then to an
    entry repeating its lookup, then to E3, and last to a fill that has not
    waited.
13. A lane holds the lowest failing element of each operation number in its
    own register and sends one fault record a cycle, oldest operation first.
    A failing element never waits.
