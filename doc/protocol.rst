.. ============================================================================
.. protocol.rst  Protocol models of the sector table
.. ============================================================================

==========================
Protocol models
==========================

The sector table's tag protocol and its pipeline are checked by two Murphi
models before the RTL is written. Both run under rumur (Debian package, version
2025.02.02). The generated verifier is compiled with ``cc -O2 -mcx16`` and runs
with 4 threads. ``make model`` builds and runs both into ``build/model`` and
fails when either reports an error or ends without the verifier's closing line.
It runs outside CI. Each model is held at the smallest size at which requests
collide, and a field that means nothing in a state is undefined there, so that
it does not multiply the states. Deadlock is checked in the stuttering sense, so
a state whose transitions all lead back to itself is an error.

1. Tag protocol model
=====================

``protocol/tag_protocol.m`` holds the slots of one lane, the elements waiting on
them and the chiplet, and exchanges whole messages between them. A slot is free,
queued (allocated, request not yet sent), sent, or retrying (re-request
pending), and holds an open bit, a sector and a generation bit. Elements enter a
ring in index order, each naming a sector, and either join the open slot of that
sector or allocate a free slot, which flips its generation. Banks are not
modelled, so an element may also allocate while its sector has an open slot,
and that slot is then closed as a bank conflict would close it. A request
carries the slot, the generation and the sector address. The chiplet holds the
requests in flight, up to three, and may at any time do one of the following
with any of them:

- return its sector, whose data is the sector address,
- hand its tag to the lane as a retry, as a select stage without room does,
- return its sector or a retry and keep the request, so that the tag comes
  back again later.

A core reset clears every slot, element and generation bit and starts the
drain, and the chiplet keeps its messages. The drain is modelled as lasting
until the chiplet is empty, that is, longer than any return still outstanding.
One reset is allowed in each run.

The model checks the properties in the following table.

.. table:: Tag protocol model properties

   ============  ===============================================================
   Property      Check
   ============  ===============================================================
   Ownership     At most one open slot per sector. A waiting element's slot is
                 allocated, holds the element's sector and the generation that
                 the element joined. No message of a queued slot's generation
                 is in flight.
   Data          An accepted return carries its slot's sector, and each element
                 is written with its own sector.
   Order         Re-requests leave ahead of new requests. Returns and retries
                 come in any order. Elements leave in index order.
   Messages      A return or retry for a queued slot is an error. Stale,
                 repeated and drained ones are dropped, and a cover point shows
                 that each drop is reached.
   Deadlock      No stuttering state, and from every state each waiting element
                 can still be answered.
   ============  ===============================================================

2. Table pipeline model
=======================

``protocol/table_pipeline.m`` steps the lane's sector table one clock cycle per
rule. It holds the following tables and registers:

- 3 slots, each with a busy bit, an open bit, a sector and a four-bit bank mask,
- the destination RAM, one word per slot with one field per bank (staging row,
  and the sector word of each 4-byte half), undefined until written for the
  slot's current allocation,
- the RAM write launched by the match, the RAM read launched by the retire
  with the sector and bank mask taken at the retire, and the extraction
  register,
- staging as a ring of 2 rows, each keeping every element's sector until its
  bytes are written,
- expansion of 4-element vectors, either 4-byte elements with an odd first index
  (pairs (pad, e0), (e1, e2), (e3, pad)) or 8-byte elements (pairs (e0, e1),
  (e2, e3)), each element in either of 2 sectors.

A return may name any busy slot in any cycle after the one that allocated it, at
most one return a cycle. The compare uses the table as it stands at the start of
the cycle, with the retiring slot left out. An element joins the open slot of
its sector when its bank is free there, else it allocates a slot that was free
at the start of the cycle and closes the sector's open slot. The second element
of a pair goes with the first when it names the same sector and its bank is free
in the first one's slot, a slot allocated in that cycle counting as all free.
Otherwise the pair is split, and the second element is compared again in the
next cycle.

The next table gives the time of each step for a match in cycle t and a return
that reaches the table in cycle r.

.. table:: Table pipeline timing

   ============================================  ==========================
   Step                                          Time
   ============================================  ==========================
   compare, join, allocate, close                cycle t
   destination write of the match                edge that ends cycle t
   retire (slot closed and freed)                cycle r
   destination read of the retire                edge that ends cycle r
   staging write                                 edge that ends cycle r + 1
   row seen complete by the streamer             cycle r + 2
   ============================================  ==========================

The model checks the properties in the following table.

.. table:: Table pipeline model properties

   ============  ===============================================================
   Property      Check
   ============  ===============================================================
   Ownership     At most one open slot per sector. No element takes a bank
                 that its slot already uses, and no destination field is
                 written twice in one allocation.
   Data          Each staging half word is written once, never a pad, with the
                 right sector and sector word. The word read at a retire holds
                 a field for each bank of its mask and no other.
   Order         The destination RAM is never read and written at one address
                 at one edge. Rows leave in ring order once complete.
   Deadlock      No stuttering state, and each row in use can still complete
                 and leave.
   ============  ===============================================================

3. Results
==========

Both models pass. The next table gives the runs of ``make model``.

.. table:: Model runs (4 threads)

   ==================  ====================================  =========  ============  ========
   Model               Size                                  States     Rules fired   Run time
   ==================  ====================================  =========  ============  ========
   tag protocol        2 slots, 2 sectors, 2 elements,       50,006     454,209       1 s
                       3 messages in the chiplet
   table pipeline      3 slots, 2 sectors, 2 rows,           523,014    3,536,670     56 s
                       4-element vectors, 2 element sizes
   ==================  ====================================  =========  ============  ========

Cover points show that the cases of interest are reached. In the pipeline model
a retire of a slot joined in the cycle before occurs 532,076 times, a request
meeting the retire of its sector 177,136 times, a slot taken in the cycle after
its retire 217,204 times, a bank conflict closing a slot 53,808 times and a
split pair 216,188 times. In the tag model a data return finds a re-request
pending 24,352 times and returns arrive during the drain 1,216 times.

Copies of the models with one rule changed were run to see what each rule
prevents. Their results are in the following table, with the length of the
trace that rumur gave.

.. table:: Models with one rule changed

   ==========================================================  ====================================  =====
   Change                                                      Reported                              Steps
   ==========================================================  ====================================  =====
   chiplet may hold a tag copy across two more allocations     invariant: message of a queued        12
                                                               slot's generation in flight
   the same, with returns to a queued slot dropped             return carries another sector         12
   drain may end with returns outstanding                      invariant: message of a queued        8
                                                               slot's generation in flight
   a retried slot is not requested again                       deadlock                              6
   compare keeps the retiring slot (deliberate fault)          destination read and written in       4
                                                               one cycle
   destination read launched one cycle before the retire       destination read and written in       3
                                                               one cycle
   a register between the match and the destination write      destination read and written in       4
                                                               one cycle
   a slot may be allocated in its own retire cycle             destination read and written in       4
                                                               one cycle
   second element joins with its partner whatever its bank     bank of a slot written twice          7
   second element joins a new slot only at its bank word       no error                              none
   ==========================================================  ====================================  =====

With a RAM that gives the old word when it is read and written at one edge, and
the model's RAM checks taken out, the join to the retiring slot ends in a
deadlock, because the join's field is lost and its row never completes. The
early read and the late write end with another sector's bytes in a vector's
row, because a retire reads a field left from the slot's previous allocation
in place of the new one.

The deliberate fault is kept as ``tests/faults/table_join_retiring.patch``.
``make model-fault`` applies it to a copy in ``build/model/fault`` and passes
only when rumur reports the violation, which it does after 4 steps.

4. Rules for the specification
==============================

The models rest on the following rules. Each must be stated in the
specification.

1. A return or retry is taken only when its slot is sent or retrying with the
   tag's generation. A return or retry for a free slot, for the other
   generation, or during the drain is dropped and counted in
   ``RETURNS_DROPPED``.
2. A data return for a slot with a re-request pending retires the slot and
   cancels the re-request. A retry for a slot already retrying changes nothing
   but the ``RETRIES`` count. A retry from a repeated tag that comes after the
   re-request has left makes the slot retrying again, so two requests for one
   tag can be outstanding, and the later answer is dropped as stale.
3. A re-request carries the slot's stored sector address and its tag
   unchanged, and leaves ahead of the lane's new requests from the second
   cycle after the retry (interface specification, section 6.3).
4. The chiplet must return every copy of a tag before its slot is allocated
   twice more. One generation bit cannot tell a later copy from the return of
   the slot's next-but-one request. The shortest slot lifetime is one round
   trip, so a copy must come within the shortest round trip after the first.
5. A core reset clears the generation bits, so the first allocation of a slot
   after the reset takes generation 1 again. ``DRAIN_CYCLES`` must exceed the
   chiplet's longest return latency, repeats included. The default of 1024
   cycles covers the latency of about 282 cycles at the PHY's pins.
6. A return or retry for a queued slot cannot occur under rules 4 and 5. The
   model treats it as an error. The RTL takes it as it takes one for a sent
   slot, because a slot is waiting from its allocation (interface
   specification, section 6.3).
7. The two elements of a pair that name one sector go to one slot in one cycle
   when the second one's bank is free in that slot at the start of the cycle,
   and a slot allocated in that cycle counts as free in every bank. Without
   this a pair of 8-byte elements that opens a sector takes two cycles, and a
   contiguous 8-byte run gets 4 elements through in 3 cycles, below the ingress
   rate of 2 indices a cycle.
8. When a pair needs two slots, the first element is matched in the first
   cycle and the second is compared again in the next, against the updated
   table.
9. The compare leaves out the slot that retires in the same cycle. That slot is
   freed at the end of the cycle and can be allocated from the next cycle on.
10. The destination RAM is never read and written at one address at one edge,
    because the macro defines no result for it. A join's field is written at
    the edge that ends its match cycle and a retire reads at the edge that ends
    its own cycle, so a retire in the cycle after a join reads the join's field.
    A register on the write side, or a read launched from the lane input
    register, needs a bypass from the write to the read.
11. The retire takes the slot's sector and bank mask in its own cycle. A field
    outside the mask is never read, because a reused slot keeps the fields of
    its last allocation.
12. Staging is written with a mask per 4-byte half, so two slots can each write
    one half of a bank word (a 4-byte pair split over two sectors).
13. A destination field is written with the macro's bit mask, one 16-bit field
    per bank, so a join does not read the word first.

5. What the models leave out
============================

The tag protocol model leaves out bank masks (joining or closing is a free
choice), the pipeline's timing, the lane number in the tag (the packer adds
it), slot numbers of ``SLOTS`` or more, the select stage's hold register (any
return may become a retry), and a second reset during the drain.

The table pipeline model leaves out the generation bit, which no rule in this
model reads. Its checks are in the tag protocol model, and with it the model
had 3,992,688 states and took 474 s, over the limit of five minutes. It also
leaves out retries (to the table a retry is a later return), the request queue
and the chiplet's latency (a return may come in any cycle after its allocation),
the index values (each element reads a fixed sector word, because the control
depends only on the sector and the bank), 16- and 32-byte elements, 4-byte
vectors with an even first index, vectors longer than one row, and the
streamer's output beats. Extraction and the staging write share one cycle in
the model, which moves the staging write one cycle earlier than in the RTL and
changes no result.

6. Bench cases
==============

Each trace above is reproduced at the ports by one of the following cases of
the top-level testbench. The chiplet model must be able to set the latency of
each tag, hold a tag back, repeat it, and place two sectors of one lane in one
beat.

- **Repeated tag after reuse.** Send lane L a vector of 8-byte elements with
  indices 0 and 1 (sector A), and let the chiplet return its tag {s, g} twice,
  holding the copy back. Keep sending one-sector vectors, in sector A and then
  in sector B, until slot s appears again in the transmit beats, first with
  generation !g and later with g. Releasing the copy while {s, !g} is in use
  must drop it, add one to ``RETURNS_DROPPED`` and give every vector its own
  data. Releasing it after {s, g} has been sent for sector B makes the engine
  take it as B's return, the violation that the interface specification
  (section 6.3) leaves undetected, so the chiplet model must refuse that
  schedule in random runs.
- **Drain after a core reset.** With requests of generation 1 outstanding,
  assert ``core_rst_n`` for a few cycles in mid-traffic. The chiplet model
  returns the old tags, the last one in the last cycle of the drain. No
  ``tx_valid`` may be seen during the drain, every old return must be counted
  in ``RETURNS_DROPPED``, DRAIN_DONE must be set, and the first requests after
  the drain, which use generation 1 again, must get their own data.
- **Retry and re-request.** Place two sectors of lane L in each of two
  consecutive beats of one flit. One sector of the second beat finds the hold
  register taken, the low-half one unless it carries the tag of the lane's last
  retry (specification, section 2.3), and its tag goes back to the lane as a
  retry. The same tag must leave again on the transmit port before any new request that
  leaves lane L from the second cycle after the retry on, ``RETRIES`` must
  count one, and the vector must leave with its data and ``tuser`` low.
  In a second run the chiplet model also repeats the first copy of that tag
  before the re-request is answered, so the slot retires on the copy, and the
  answer to the re-request must be dropped and counted.
- **Request in the retire cycle.** Send an 8-byte vector with indices 0, 1, 8
  and 9 (sectors 0 and 2), then after G idle cycles on ``s_axis`` a vector
  with indices 20, 21, 2 and 3, whose last pair needs banks 2 and 3 of the slot
  of sector 0. The chiplet answers with a fixed latency. Sweep G over about
  twelve values, so that the pair reaches the table before, in and after the
  cycle in which sector 0's return retires its slot. The number of sector 0
  reads in the transmit beats steps from one to two at the retire cycle. Both
  vectors must hold the right data at every G.
- **Join in the cycle before the retire.** In the sweep above, the last G with
  one read of sector 0 has the pair join in the cycle before the retire.
  Elements 2 and 3 of the second vector must hold bytes 16 to 31 of sector 0,
  and the vector must leave. A lost field shows as a vector that never leaves,
  or as another sector's bytes once the slot has been reused.
- **Slot reused after its retire.** Send lane L one descriptor of
  ``SLOTS`` + 1 8-byte elements with indices 0, 4, 8 and on (65 elements up to
  index 256 at 64 slots), one sector each, while the chiplet model holds every
  answer, so that every slot is taken and the last element waits. Release one
  answer. The waiting element's request must carry the freed slot with the
  other generation, and both the retired slot's element and the new one must
  get their own data.
- **Bank already taken in an open slot.** Send two 8-byte vectors back to back,
  indices 0, 4, 5, 6 and then 7, 5, 1, 2, with the chiplet holding every answer
  until both are expanded. Element 1 of the second vector needs bank 1 of
  sector 1's slot, which the first vector already uses, so it opens a new slot.
  Sector 1 must be read twice and sector 0 once, ``SECTOR_REREADS`` must count
  one, and both vectors must hold the right data.
