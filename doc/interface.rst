VLSU interface specification
============================

The VLSU takes decoded vector memory operations from issue, checks every
element against the capability of the base register, and moves data between
the vector register file and the L1. This document gives what is seen at the
ports and registers of the top level ``vlsu`` and of the lane partition
``vlsu_lane``. Sizes come from ``rtl/vlsu_pkg.sv``: eight lanes, sixteen L1
ports, ``REQ_ENTRIES`` tracking entries per lane, 2-bit operation numbers,
11-bit element counts and 43-bit tag-line addresses.

Unless a rule says otherwise, a transfer on a valid/ready pair takes place in a
cycle in which both are high at the rising edge of its clock. A valid request
that has not been accepted keeps its valid high and its payload unchanged,
except through a reset.

Operations
----------

Architectural parameters
~~~~~~~~~~~~~~~~~~~~~~~~

VLEN is 1024 bits. Element widths (EEW) are 8, 16, 32 and 64 bits, and a
capability element is 128 bits with a tag. With LMUL up to 8 an operation has
at most 1024 elements (``vl`` from 0 to 1024) and moves at most 1 KiB.
Addresses are 64 bits. Tags cover memory below 2^53, one tag per 16-byte
granule.

Element placement
~~~~~~~~~~~~~~~~~

The register file is lane-sliced. A register row is 128 bytes, word ``p``
(0 to 15) of a row is bytes ``8p`` to ``8p+7``, and word ``p`` belongs to slot
``p mod 2`` of lane ``p / 2``. Port number ``p`` below means that slot.

For an element width of ``w`` bytes, element ``i`` lies in row
``floor(i*w/128)``, word ``floor((i*w mod 128)/8)``, at byte ``(i*w) mod 8`` of
the word. A capability element ``i`` lies in row ``floor(i/8)`` of lane
``i mod 8``, with its low 64 bits in slot 0 and its high 64 bits in slot 1.

Kinds
~~~~~

========  ======  ===============================================================
kind      code    element addresses
========  ======  ===============================================================
unit      0       ``addr + i*w``; each slot moves its 8-byte word of each row
strided   1       ``addr + i*stride``, one element per slot per cycle
indexed   2       ``addr + index[i]``, one element per slot per cycle
reserved  3       none; completes at once with cause ILLEGAL at element 0
========  ======  ===============================================================

``addr`` is the address field of the base capability (``iss_cap[63:0]``). For
capability elements ``w`` is 16 and both slots of the element's lane serve it.
``stride`` is a signed byte stride. ``index[i]`` is an unsigned 64-bit byte
offset, zero-extended by the register file whatever the index width.

Checks
~~~~~~

Every element is checked on its own. The first failing check in the table
gives the element's cause.

=====  ================  ========================================================
code   cause             the element fails when
=====  ================  ========================================================
9      ILLEGAL           kind 3, ahead of every other cause, even with ``vl`` 0
1      TAG               the base capability's tag is 0
2      SEAL              the base capability is sealed (object type not 0x3FFFF)
3      PERM_LOAD         a load, and the capability lacks PERMIT_LOAD
4      PERM_STORE        a store, and the capability lacks PERMIT_STORE
5      PERM_STORE_CAP    a capability store of an element whose tag is 1, and the
                         capability lacks PERMIT_STORE_CAP
7      ALIGN             the element address is not a multiple of ``w``
8      RANGE             any of address bits 63:53 is set in the element's bytes
6      BOUNDS            the bytes ``[a, a+w)`` are not all in ``[base, top)``
=====  ================  ========================================================

Causes 9 and 1 to 4 fail every element of the operation. A masked-off element
is never checked and never fails. A capability load through a capability that
lacks PERMIT_LOAD_CAP returns every loaded tag as 0 and is not a fault.

A failing element never reaches the L1 or the tag controller, changes no
tag-cache state, returns nothing to the register file, and takes no tracking
entry. It delays no other element, so no other element completes later than it
would if the failing element had passed, and some can complete earlier.
Elements after a failing one still complete.

Capability decode
~~~~~~~~~~~~~~~~~

``iss_cap`` is the register form of a 128-bit compressed capability, as given
in the CHERI Instruction-Set Architecture (Version 9), section "CHERI
Concentrate": ``[127:64]`` is the metadata and ``[63:0]`` the address. The
register form is not XORed with the null-capability mask that the memory form
uses.

============  =========  ====================================================
bits          field      use here
============  =========  ====================================================
127:124       uperms     not used
123:112       perms      bit 114 PERMIT_LOAD, 115 PERMIT_STORE, 116
                         PERMIT_LOAD_CAP, 117 PERMIT_STORE_CAP
111:110       reserved   not used
109           flags      not used
108:91        otype      0x3FFFF is unsealed; any other value is sealed
90            IE         internal exponent
89:78         T[11:0]    top mantissa bits
77:64         B[13:0]    bottom mantissa
============  =========  ====================================================

Base (64 bits) and top (65 bits) follow that section's decoding with a
mantissa width of 14 and an exponent of at most 52: with IE set the exponent is
``{T[2:0], B[2:0]}`` and the low three bits of both mantissas read as 0; the
top two bits of T come from B with the carry of ``T[11:0] < B[11:0]`` plus IE;
the upper address bits take the corrections against ``R = B - 2^12``; and
where the exponent is below 51 and the top's two upper bits exceed the base's
bit 63 by more than one, top bit 64 is inverted. The reference model
(``model/cap.py``) is the executable form of this section.

Fault-only-first and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Operations complete in issue order, one report per operation on
``iss_cpl_*``. Let ``k`` be the lowest failing element.

* No failing element: ``vl`` unchanged, ``fault`` 0.
* Fault-only-first load with ``k > 0``: ``vl`` is ``k`` and ``fault`` is 0.
* Otherwise: ``fault`` 1, ``elem`` is ``k`` and ``cause`` is its cause; ``vl``
  unchanged.

A load completes after its last register-file beat, a store after every L1
write and tag write it made has been acknowledged. Beats of elements at or past
a trimmed ``vl`` may still be written; the register file treats them as tail
elements. ``vl`` of 0 completes without any beat or request.

Top level ``vlsu``
------------------

Clocks, resets and status
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================
port               dir  width  function
=================  ===  =====  ================================================
clk                in   1      core clock, 800 MHz
rst_n              in   1      core reset, active low, asynchronous assertion
ctl_rst_n          in   1      control reset, active low
clk_div_phase      out  1      high in each clk cycle that begins with a
                               rising edge of ctl_clk
tc_active          out  1      low while the clk domain is in reset
scan_clk           in   1      200 MHz shift clock, asynchronous to clk
scan_en            in   1      shift enable
scan_mode          in   1      scan mode; 0 in functional operation
scan_in            in   320    chain inputs (``SCAN_CHAINS``)
scan_out           out  320    chain outputs
=================  ===  =====  ================================================

``ctl_clk`` is clk divided by 2 inside the unit. The AXI4-Lite ports are timed
against it, and ``clk_div_phase`` marks its rising edges to the outside.

Issue (``iss_``)
~~~~~~~~~~~~~~~~

================  ===  =====  ==================================================
port              dir  width  function
================  ===  =====  ==================================================
iss_valid         in   1      an operation is offered
iss_ready         out  1      the operation is accepted
iss_kind          in   2      unit 0, strided 1, indexed 2, reserved 3
iss_store         in   1      1 for a store
iss_eew           in   2      element width 8, 16, 32, 64 bits as 0 to 3
iss_cap_elem      in   1      128-bit capability elements; ``iss_eew`` ignored
iss_masked        in   1      elements carry mask bits from the register file
iss_fof           in   1      fault-only-first; loads only, ignored for stores
iss_vl            in   11     element count, 0 to 1024
iss_stride        in   64     byte stride, two's complement, strided only
iss_cap           in   128    base register's capability (register form)
iss_cap_tag       in   1      its tag
iss_cpl_valid     out  1      an operation completes, in issue order
iss_cpl_vl        out  11     resulting vl
iss_cpl_fault     out  1      an exception is raised
iss_cpl_cause     out  4      cause of element ``iss_cpl_elem``
iss_cpl_elem      out  11     lowest failing element
================  ===  =====  ==================================================

The unit accepts one operation per cycle while its two-entry issue buffer has
room and ``CTRL.ENABLE`` is 1. Up to nine operations can be accepted and not
completed: two in the issue buffer, three in decode and set-up, and four
holding an operation number. Every accepted operation, reserved-kind and ``vl``
0 ones included, takes the next operation number (0, 1, 2, 3, 0, ...) in issue
order, starting at 0 after a core reset. Completion has no ready; the issue
side always takes it. ``iss_cpl_vl``, ``iss_cpl_cause`` and ``iss_cpl_elem``
are defined only in a cycle with ``iss_cpl_valid`` high, and may be unknown
after reset until the first completion.

Register file (``vrf_``)
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the sixteen slots has one input channel and one output channel. At the
top the ports are the slots' ports concatenated, slot ``p`` at bit
``p*width``.

=================  ===  ==========  ============================================
port               dir  width       function
=================  ===  ==========  ============================================
vrf_in_valid       in   16          a beat is offered to slot ``p``
vrf_in_ready       out  16          the beat is taken
vrf_in_index       in   16 x 64     element index, indexed operations
vrf_in_data        in   16 x 64     register word, stores
vrf_in_mask        in   16 x 8      element mask bits, masked operations
vrf_in_tag         in   16          capability tag, capability stores (slot 0)
vrf_out_valid      out  16          a load beat for slot ``p``
vrf_out_data       out  16 x 64     data at its register-word byte positions
vrf_out_be         out  16 x 8      bytes to write
vrf_out_tag        out  16          capability tag, capability loads
vrf_out_opn        out  16 x 2      operation number of the beat
vrf_out_elem       out  16 x 11     element of the beat (unit: the word's first)
=================  ===  ==========  ============================================

A slot takes input beats only for operations that are stores, indexed or
masked, and then exactly one beat for each unit of work in element order: one
for each row in which the slot holds element bytes (unit), or one for each of
its elements (strided, indexed, and each capability element on both slots of
its lane). Data is the whole register word, so a strided store of bytes takes
the same word eight times. Mask bit ``b`` is the active flag of the element
that starts at byte ``b`` of the word (unit), or bit 0 of the beat's element
(strided, indexed, capability). The tag of a capability store is on slot 0.

Output beats go to the register file in element order within each slot,
operations in issue order, and have no ready. Masked-off and failing elements
give no bytes, and a beat with no byte to write is not sent. With a
unit-stride base that is not 8-byte aligned, a register word can come in two
beats with disjoint byte enables, both with the word's first element. For a
capability load both slots of the lane send a beat with the element's tag.

L1 ports (``l1_``)
~~~~~~~~~~~~~~~~~~

================  ===  ==========  =============================================
port              dir  width       function
================  ===  ==========  =============================================
l1_req_valid      out  16          request on port ``p``
l1_req_ready      in   16          the L1 accepts it
l1_req_addr       out  16 x 64     8-byte aligned address
l1_req_we         out  16          1 for a write
l1_req_be         out  16 x 8      bytes read or written
l1_req_wdata      out  16 x 64     write data; for a read, undefined and
                                   free to change while offered
l1_req_id         out  16 x 4      tracking entry
l1_req_gen        out  16          reset generation
l1_req_pair       out  16          one half of a 16-byte capability access
l1_rsp_valid      in   16          response header on port ``p``
l1_rsp_id         in   16 x 4      entry of the request
l1_rsp_gen        in   16          generation of the request
l1_rsp_rdata      in   16 x 64     read data, one cycle after the header;
                                   ignored for writes
================  ===  ==========  =============================================

Every accepted request gets exactly one response on its own port, in any order
with respect to other entries. A response comes in two parts. Its header
(``l1_rsp_valid``, ``l1_rsp_id`` and ``l1_rsp_gen``) is at the port at least
one cycle after the request is accepted, and its data (``l1_rsp_rdata``) is at
the port in the cycle after the header. The cycle of the data is the cycle of
the response, for a write too, whose data is ignored. A port may carry a new
header in the same cycle as the previous response's data. ``l1_rsp_id`` and
``l1_rsp_gen`` are ignored while ``l1_rsp_valid`` is low, and
``l1_rsp_rdata`` outside a data cycle. Writes are answered
once they are ordered in the L1. A response whose generation differs from the
unit's current generation is dropped. The two halves of a capability element
are offered on both ports of the lane with ``l1_req_pair`` set, and the L1
accepts a pair only as a whole (both readies in one cycle) and orders it as one
16-byte access. The unit offers pairs only on the two ports of one lane, slot 0
carrying the lower address.

Slot ``s`` of a lane numbers its requests with entries ``s*REQ_ENTRIES/2`` to
``(s+1)*REQ_ENTRIES/2 - 1``, in turn, and a capability pair carries slot 0's
entry on both ports. A replayed capability pair is offered again with the
entry of its first request and does not move the turn. A port waits at an
entry that is still busy, so a long miss holds its port once the port's
entries come round to it. An entry is
freed in the cycle of its response's data, and a request offered in that
cycle can take it. The lane decides that offer from the header of the cycle
before, so ``l1_req_valid`` depends on registers only.

The unit needs these L1 rules: requests to one address are served in the order
they are accepted, whatever the port; the hit latency, from acceptance to the
response's data at the port, is at most ``REQ_ENTRIES/2`` cycles, with responses in
order, for the rate figures.

Tag controller (``tc_``)
~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ==================================================
port              dir  width  function
================  ===  =====  ==================================================
tc_req_valid      out  1      message to the controller
tc_req_ready      in   1      accepted
tc_req_kind       out  2      MISS 0, WRITE 1, INV_ACK 2
tc_req_line       out  43     line address, address bits 52:10
tc_req_mask       out  64     WRITE: granules written
tc_req_value      out  64     WRITE: their new tags
tc_req_gen        out  1      reset generation (MISS, WRITE)
tc_rsp_valid      in   1      message from the controller
tc_rsp_ready      out  1      accepted
tc_rsp_kind       in   2      FILL 0, INVALIDATE 1, WRITE_ACK 2
tc_rsp_line       in   43     line address
tc_rsp_data       in   64     FILL: the line's 64 tags
tc_rsp_gen        in   1      FILL, WRITE_ACK: generation of the request
================  ===  =====  ==================================================

A tag line holds the 64 tags of 1 KiB, bit ``g`` for the granule at byte
``16g`` of the line. Responses come on one ordered channel and the unit
applies them in arrival order.

* MISS asks for a line. The controller answers with a FILL of that line, with
  the generation echoed. Fills may come in any order among themselves. A fill
  that no bank waits for, or of an old generation, is dropped.
* WRITE sets the tags under ``mask`` to ``value``. Writes of different lines
  may be outstanding together. WRITE_ACKs return in the order of the writes.
* INVALIDATE of a line is answered by exactly one INV_ACK of that line once
  every bank has dropped it and every capability-load element that had read a
  tag of that line and whose L1 read is not yet answered is marked for replay.
  An element whose L1 read was answered before the unit took the INVALIDATE is
  not replayed. It keeps its data and the tag it read, so it can reach the
  register file after the INV_ACK with the tag from before the round. A lane
  marks its elements when the INVALIDATE reaches it, which can be some cycles
  after the unit takes it and is always before the unit's INV_ACK, so an
  element whose L1 read is answered between the two is either replayed or
  keeps the tag from before the round. INV_ACKs
  return in the order of the invalidations. The controller sends no INVALIDATE
  while ``tc_active`` is low, and applies no tag change of a line before every
  active unit has acknowledged its invalidation.

Control (``ctl_``, AXI4-Lite on ``ctl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave has the AXI4-Lite channels ``ctl_aw*`` (``awvalid``, ``awready``,
``awaddr[11:0]``), ``ctl_w*`` (``wvalid``, ``wready``, ``wdata[31:0]``,
``wstrb[3:0]``), ``ctl_b*`` (``bvalid``, ``bready``, ``bresp[1:0]``),
``ctl_ar*`` (``arvalid``, ``arready``, ``araddr[11:0]``) and ``ctl_r*``
(``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``). Every response is
OKAY. Unmapped addresses read 0 and ignore writes. A write changes only the
bytes whose strobe is set.

=======  ============  ======  =================================================
offset   register      access  fields
=======  ============  ======  =================================================
0x00     CTRL          rw      [0] ENABLE, reset 1; [1] FLUSH, write 1 to
                               invalidate every tag-cache line, reads 0
0x04     STATUS        ro      [0] BUSY, operations in flight; [1]
                               FLUSH_PENDING
0x08     FAULT         rw1c    [0] VALID, sticky, written 1 to clear together
                               with CAUSE and ELEM; [7:4] CAUSE; [26:16] ELEM;
                               kept from the first faulting completion after a
                               clear
0x0C     OPS           ro      completed operations, wrapping
0x10     FAULTS        ro      completions with ``iss_cpl_fault`` set
0x14     TAG_MISSES    ro      MISS messages sent to the controller
0x18     ID            ro      0x564C5355
=======  ============  ======  =================================================

A read returns the registers as they stood one clk cycle before the edge
that takes its address, so STATUS.BUSY does not yet show an operation
accepted at that edge. TAG_MISSES counts a MISS one clk cycle after the
controller takes it. A write acts on the unit at most two clk cycles after the
edge at which its ``bvalid`` rises. ``iss_ready`` follows ENABLE at the second
of those edges, so after a write that clears ENABLE an operation can still be
accepted at the first two clk edges after ``bvalid`` rises.

With ENABLE at 0 the unit accepts no operation and finishes those in flight.
A flush waits until no operation is in flight, holds ``iss_ready`` low, clears
every valid bit in one cycle, and then clears FLUSH_PENDING.

Lane partition ``vlsu_lane``
----------------------------

The lane has one clock port ``clk`` and every port on its south edge. Its
``vrf_`` and ``l1_`` ports are those of its two slots, as at the top with a
width of two. Its other ports connect to the spine.

===================  ===  =====  ===============================================
port                 dir  width  function
===================  ===  =====  ===============================================
clk                  in   1      core clock, or its scan phase in shift
rst_n                in   1      synchronous reset from the top's synchronizer
lane_number          in   3      position in the row, tied at the top (0 west)
scan_en              in   1      shift enable
scan_mode            in   1      scan mode
scan_in              in   36     chain inputs (``LANE_SCAN_CHAINS``)
scan_out             out  36     chain outputs
seq_valid            in   1      operation broadcast
seq_opn              in   2      its operation number
seq_kind             in   2      kind
seq_store            in   1      store
seq_eew              in   2      element width
seq_cap_elem         in   1      capability elements
seq_masked           in   1      masked
seq_vl               in   11     element count
seq_base             in   64     base address (the capability's address)
seq_stride           in   64     byte stride
seq_lo               in   64     capability base
seq_top              in   65     capability top
seq_cause            in   4      operation-wide cause (1 to 4, 9), else 0
seq_load_cap         in   1      PERMIT_LOAD_CAP
seq_store_cap        in   1      PERMIT_STORE_CAP
seq_us_first         in   11     unit: first element inside bounds and range
seq_us_end           in   11     unit: first element past them
seq_us_cause         in   4      unit: cause of elements outside that window
seq_gen              in   1      current reset generation
seq_flush            in   1      invalidate every tag-cache line
seq_req_done         in   4      operation n has all L1 requests accepted in
                                 every lane
seq_op_done          in   4      operation n is complete in every lane
seq_overlap          in   4      operation n can share a granule with the
                                 broadcast one
seq_apart_valid      in   1      a strided data store is apart from earlier
                                 ones
seq_apart_opn        in   2      its operation number
seq_apart            in   4      operation n writes no byte that it writes
seq_lines_known      in   4      every lane has reported operation n's lines
seq_lines            in   128    line set of operation n over all lanes, bits
                                 32n to 32n+31
seq_lane_req         out  1      this lane has all requests of an operation
                                 accepted
seq_lane_req_opn     out  2      its operation number
seq_lane_done        out  1      this lane has completed an operation
seq_lane_done_opn    out  2      its operation number
seq_lane_lines       out  1      this lane has every unit of an operation past
                                 E2
seq_lane_lines_opn   out  2      its operation number
seq_lane_lines_set   out  32     the line set of those units
seq_token            in   1      a round of the tag-change token is open
seq_token_opn        in   2      the round's operation
seq_token_grant      in   1      this lane holds the token
seq_lane_token       out  1      this lane asks for or holds the token
seq_lane_token_opn   out  2      for this operation
seq_lane_quiet       out  1      this lane has stopped the round's operation
                                 and has none of its requests at its ports
flt_valid            out  1      fault record
flt_opn              out  2      its operation number
flt_elem             out  11     failing element
flt_cause            out  4      its cause
tag_req_valid        out  1      tag message toward the link
tag_req_ready        in   1      taken
tag_req_kind         out  2      MISS, WRITE, INV_ACK
tag_req_line         out  43     line
tag_req_mask         out  64     WRITE mask
tag_req_value        out  64     WRITE value
tag_rsp_valid        in   1      broadcast from the link
tag_rsp_ready        out  1      this lane can take a broadcast
tag_rsp_kind         in   2      FILL, INVALIDATE, WRITE_ACK
tag_rsp_line         in   43     line
tag_rsp_data         in   64     FILL tags
tag_rsp_ack          in   1      WRITE_ACK: this lane's oldest write is done
===================  ===  =====  ===============================================

The sequencer broadcasts an operation to all eight lanes in one cycle and only
when its operation number is free in every lane, so a lane always takes it.
For unit-stride operations the sequencer checks the range once: elements in
``[seq_us_first, seq_us_end)`` pass the bounds and range checks and the others
fail with ``seq_us_cause``. Elements below and above the window can fail
for different causes (RANGE or BOUNDS); the sequencer gives the completion
the cause of the lowest failing element itself. ``seq_req_done`` and
``seq_op_done`` can still show an old operation in the cycle in which its
number is broadcast again, and a lane takes the new broadcast first.
``seq_apart_valid`` comes nine cycles after the broadcast of the operation
that ``seq_apart_opn`` names (Ordering gives the rule). Each lane reports
``seq_lane_req`` once per
operation when every L1 request of it is accepted (or none was needed), not
counting a later replay of a capability load, and
``seq_lane_done`` once its last register-file beat has been sent, or its last
store and tag write acknowledged, and after its last fault record for that
operation.

A line set has bit ``k`` set for the lines whose address bits 13:10 are
``k``, and bit ``16+m`` for the 64-byte blocks whose address bits 9:6 are
``m``, so lines 16 KiB apart share a line bit and blocks 1 KiB apart a block
bit. A word is in the set when both its line bit and its block bit are.
Each lane reports ``seq_lane_lines`` once per
operation, once every unit of it has passed E2 and before ``seq_lane_done``,
with the line and block of every unit it checked, failing and masked-off
ones included. The spine ORs the eight reports of an operation into
``seq_lines[n]`` and raises ``seq_lines_known[n]`` in the cycle after the last
lane's report. Both hold until the number is broadcast again, and
``seq_lines_known[n]`` is low from the cycle after that broadcast until every
lane has reported the new operation.

A lane sends at most one fault record per cycle. It keeps the lowest failing
element of each operation number and slot until it is sent, and sends the
oldest operation's first, so no fault is lost and no slot waits for a record. The sequencer keeps, per
operation number, the lowest failing element and its cause.

Every lane output is driven from a register, so that the spine sees it early
in the cycle. The L1 response header comes a cycle ahead of its data for this
reason. The lane registers the header's match with each port's next entry, so
an entry freed by a response still takes a new request in the same cycle, and
``l1_req_valid`` is an AND-OR of registers with no path from the lane's
inputs.

``tag_rsp_ready`` is registered at the lane and again at the link. Every
cycle in which ``tag_rsp_valid`` is high is one delivery, whatever the lane's
ready is in that cycle. The link delivers in cycle t only if every lane's
ready was high in cycle t-1 or t-2, and never while the lanes are in reset,
so a lane may still receive broadcasts in the two cycles after it lowers its
ready. A lane therefore lowers it while it has room for fewer than three
messages.
It merges MISS and WRITE messages of one line from several lanes into one
message to the controller, and a FILL is taken by every bank that waits for its
line. A bank whose MISS has not yet been sent drops it when a FILL of its line
arrives first. An element whose lookup read its bank before a FILL of the
line landed there can still send a MISS of that line once the bank holds it,
and the controller answers it like any other. The link
keeps the lines of up to eight outstanding MISS messages and drops a MISS of
one of them; with more lines outstanding a second MISS of a line can go out,
and the controller answers each. A MISS is outstanding from when the link
queues it until the line's FILL has been passed to the lanes, so one that the
controller has not taken yet counts. For a unit-stride store a lane sends one
tag write for each line whose granules it changes. A capability load may be
replayed even where it read no tag of the invalidated line, since the lane
marks by line. ``tag_rsp_ack`` is set in each lane whose write the acknowledged
message contained. A lane answers INVALIDATE with an INV_ACK of the line, and
the link sends one INV_ACK to the controller once all eight lanes have.

Ordering
--------

These are the outcomes where requests meet on one address or resource.

At set-up the sequencer finds the 16-byte granules that the passing elements
of an operation can touch. For a unit-stride operation these are the
granules of its ``vl`` elements from the address. For a strided operation
they are the granules from the address to ``addr + (2^k - 1)*stride``, with
``2^k`` the power of two at or above ``vl``, which is exact when ``vl`` is a
power of two. Only granules below 2^53 count. Elements that wrap past 2^64
can pass at the bottom of the address space, so a unit-stride operation from
an address at or above 2^53 takes every granule, and a strided operation
whose range wraps takes the granules of its capability's bounds. For an
indexed operation they are the granules of the capability's bounds below
2^53. With the
broadcast, each lane gets ``seq_overlap``, the operations still holding a
number whose granules meet these. Two operations that share no granule are
not ordered against each other. The rules below that order one operation
after another apply only to operations that can share a granule.

Two strided data stores (no capability elements) of one stride ``s`` and
one element width ``w`` that can share a granule are apart when the
remainder of ``|b' - b|`` by ``|s|``, for start addresses ``b`` and ``b'``,
lies from ``w`` to ``|s| - w``. Their elements then write no common byte,
since a byte that both write would put ``b' - b`` within ``w - 1`` of a
multiple of ``s``. The spine tests each broadcast strided
data store against the earlier ones in flight where ``|s|`` is from ``2w``
to 2048 and the starts lie less than 2^19 bytes and 256 strides apart,
and sends ``seq_apart_valid`` with the apart ones in
``seq_apart`` nine cycles after the broadcast. A lane then takes them out of the broadcast
store's shared operations, so they no longer hold its elements in E4. Other
pairs stay ordered. Stores of stride 24 placed 1 KiB apart, for example,
share lines and blocks but are apart (remainder 16 for ``w`` = 8).

An operation is complete in a lane once each of its elements there has its
fault record sent or its L1 request answered (a load's last beat returned, a
store's write acknowledged) and, for a store, the lane has no tag write
outstanding. It is complete in every lane when all eight lanes have reported so
(``seq_op_done``). That can come well before its ``iss_cpl_valid``, because
completions leave in issue order and an earlier operation on other granules
may still be running.

* Operations of one kind overlap. Within one operation, elements on one
  address complete in any order, and so do the indexed and strided elements
  of a store that write one address (the order is free).
* A load's L1 requests wait until every earlier store has had all its L1
  requests accepted in every lane, so a load returns the data of every earlier
  store.
* A store's L1 requests wait until every earlier load is complete in every
  lane.
* An element of a store waits in E4, before its tag lookup decides anything,
  while an earlier store that it is not apart from has not had all its L1
  requests accepted in every lane (an earlier capability store: is not
  complete in every lane), unless that store's ``seq_lines`` is known and
  lacks the element's line bit or every block bit that the element's tag
  write can cover. An element of an unmasked, aligned unit-stride data store
  clears in one tag write its lane's granules of every later row of the line
  that the operation writes (row ``k`` lies ``128k`` bytes on), so the block
  bits tested are those of each such row, its own among them; any other
  element's tag write covers its own block alone. Of two stores to one
  address, the later one's data remains. A data store's tag clears are
  acknowledged before its data is requested, and a capability store is
  complete only after its tag sets are acknowledged, so the invalidation
  rounds of both reach the held element, and a store sees the tags that
  every earlier store of the unit leaves, apart ones aside. The tag writes
  of one granule therefore reach the controller in program order, except that a data
  store apart from an earlier one may clear a granule of both before the
  earlier one's clear of it. Both are clears, so the controller's tags and
  every value they pass through are the same in either order.
* A capability load looks up its tags only once every earlier capability
  store is complete in every lane, and so sees the tags that every earlier
  store leaves. A MISS can reach the controller while an earlier tag write of
  the unit is
  unacknowledged, and tag writes of different granules can reach the
  controller in any order.
* A capability store whose elements can meet on one granule changes a tag
  only with the tag-change token, when its capability has PERMIT_STORE_CAP.
  These are indexed stores and strided stores whose stride is a multiple of
  2^55, 0 included. An element that would set or clear a tag asks for the
  token (``seq_lane_token``) and waits in E4. The spine opens a round for the
  lowest lane that asks. Every other lane stops that store's elements in E4
  from the second cycle in which ``seq_token`` is high, and reports
  ``seq_lane_quiet`` once none of the store's requests is left at its ports.
  The spine takes these reports from the third cycle of the round on and
  grants the token once every other lane is quiet. The holder then changes
  the tag, keeps the store's other elements in E4 until the element's data
  is accepted and its tag write acknowledged, and drops its request, which
  ends the round. Every element that decided on the old tag therefore has
  its data accepted before the changing element's, every other element sees
  the change through its invalidation round, and a granule that several
  elements write ends with one element's data and that element's tag.
  Elements that change no tag take no token and are not ordered.
* A data store that clears a tag sends its L1 write only after the tag write
  is acknowledged. A capability store that sets a tag sends the tag write only
  after the L1 acknowledges its data. A lane has at most one tag write
  outstanding, and its elements that read tags in E4 wait until it is
  acknowledged. A replayed capability pair waits only for an outstanding tag
  write of its lane that covers its own granule; it does not wait for a
  lane's tag write of another granule, which may itself wait for the
  acknowledgement of a store's data behind the L1 entry that the replay
  holds. A store that can share a granule with an earlier load waits until
  that load is complete in every lane, and a capability load until every
  earlier capability store that can share a granule with it is, so every
  tag write that a replayed pair must see is of its own granule.
* Two slots of a lane on one tag bank and different lines conflict, and the
  younger element waits one cycle. Two slots on the same line share one read.
* A fill that waits for its bank's SRAM port holds later responses behind it.

Resets
------

``rst_n`` resets the clk domain and ``ctl_rst_n`` the ctl_clk domain. Each is
asserted asynchronously and released through a two-flop synchronizer on clk.

While the clk domain is in reset, ``iss_ready``, ``vrf_in_ready``,
``tc_rsp_ready``, ``tc_active``, every ``l1_req_valid``, ``tc_req_valid``,
``vrf_out_valid`` and ``iss_cpl_valid`` are low. Operations in flight are
dropped without completion, every tag-cache line becomes invalid, and the
counters and FAULT clear. In the cycle after the clk domain's synchronizer
releases ``rst_n``, the reset generation toggles, whatever ``ctl_rst_n``
does, so L1 responses and controller messages of requests sent before the
reset are dropped when they arrive after it. If the synchronizer held the clk
domain in reset for 64 clk cycles or more, the generation is cleared instead,
which gives it a value after power-up. Hold ``rst_n`` that long at power-up,
and otherwise only when no response of an earlier request can still arrive
(Integration rules). ``iss_ready`` rises within three clk cycles of the release of
``rst_n``, and an operation offered in the first cycle in which it is high is
accepted. A core reset alone never stops ctl_clk, and AXI transfers go on
through it. FLUSH written meanwhile is dropped, unless the
write's ``bvalid`` rises no earlier than ``tc_active``, which is the case when
its address and data are both taken no earlier than one clk cycle before the
release of ``rst_n``. Such a flush follows the reset.

Each lane's ``vrf_in_ready``, ``vrf_out_valid`` and ``l1_req_valid`` are
gated by a three-flop synchronizer of that lane's own on ``rst_n``, placed
beside the lane's ports. The gates close asynchronously with ``rst_n`` and
open on the third or fourth clk edge after its release, never before the clk
domain's own two-flop synchronizer releases the lane.

While the ctl_clk domain is in reset the AXI4-Lite ready and valid outputs are
low, and CTRL returns to its reset value. FAULT, OPS, FAULTS and TAG_MISSES
keep their values. Operations go on with ENABLE at 1.
``ctl_rst_n`` also resets the ctl_clk divider, but not the reset generation.
While ``ctl_rst_n`` is asserted, ctl_clk runs at the clk rate, so that the
control registers take their synchronous reset, and ``clk_div_phase`` is high
in every cycle; the AXI4-Lite outputs are low from at most one clk cycle after
the assertion.

Scan
----

In functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are
1, and ``scan_clk`` yields four phases of 20 ns, ``scan_phase0`` to
``scan_phase3``, rising 0, 5, 10 and 15 ns after a ``scan_clk`` edge. Lanes
``p`` and ``p+4`` shift on phase ``p``, and the top's own chains are in four
groups, one per phase. The top's chains are ``scan_in[23:0]``; lane ``l``'s
are ``scan_in[24+36l+35 : 24+36l]``. Chain ``c`` shifts from ``scan_in[c]`` to
``scan_out[c]``. Each chain holds at most 250 flops.

Each scan flop drives its chain's next flop from its inverting output, so a
chain of ``n`` flops inverts the shifted data when ``n`` is odd. A chain that
crosses from one clock group to the next passes a lockup latch clocked by the
earlier group's phase, and shifts on without an extra slot. During shift the functional inputs may take any value, and
``clk``, ``rst_n`` and ``ctl_rst_n`` are held low. The phases start within
16 ``scan_clk`` cycles after ``scan_mode`` rises. With ``scan_mode`` at 1
ctl_clk follows ``scan_phase0`` through its gate's test enable, so with both
resets released ``clk_div_phase`` turns over at each rising edge of
``scan_phase0``, every fourth ``scan_clk`` cycle. In functional mode
``scan_out`` shows the last flop of each chain and carries no defined value.

Integration rules
-----------------

* The register file delivers each index to the lane of its data element,
  zero-extended to 64 bits, whatever the index width.
* The L1 serves one address in acceptance order and a capability pair as one
  16-byte access.
* The L1 sends each response's header one cycle ahead of its data and commits
  to that data in the next cycle. A header cannot be withdrawn, so an L1 that
  learns of a hit only with its data (tag and data arrays read in parallel,
  or an error correction found late) must add a cycle, and the gather rate
  then needs that cycle counted in the hit latency.
* Every L1 response to a request accepted before a core reset arrives before
  the end of the next core reset. The generation is one bit, so a response
  held over two resets would carry the current generation again.
* A core reset that holds the clk domain for 64 clk cycles or more clears the
  generation. Every L1 response and controller message of a request sent
  before such a reset must arrive before it ends, as at power-up, when
  nothing is outstanding. A shorter core reset can come in mid-traffic.
* The tag controller leaves a unit with ``tc_active`` low out of invalidation
  rounds, and changes a line's tags only after every active unit's INV_ACK.
  The unit that sent the WRITE is invalidated like any other.
* The tag controller answers no MISS of a line while an invalidation round of
  that line is in progress. It takes the MISS at once and answers it with the
  new tags afterwards, because a fill of the old tags arriving behind the
  INVALIDATE would stay in the bank.
* When ``tc_active`` falls, the tag controller counts the unit out of the
  round in progress and drops every INVALIDATE that the unit has not yet
  taken. FILL and WRITE_ACK messages of earlier requests may still arrive
  after the reset; the unit drops them by their generation, so they must
  arrive before the end of the next reset.

The tag controller protocol has no line reservation yet. A store of this unit
that finds no tag to change is therefore not protected against another unit's
capability store to the same granule between its tag lookup and its L1 write
(the tag protocol models, counterexample ``tag_case_reserve``). The rules that
close this race are given in ``doc/tag_protocol.rst`` and are not built.
