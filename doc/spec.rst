.. ============================================================================
.. spec.rst  Sapajou-SGE specification and implementation plan
.. ============================================================================

=========================
Sapajou-SGE specification
=========================

1. Design
=========

Sapajou-SGE is the sparse-gather request engine of one memory-chiplet port of an
AI accelerator's compute die. The die carries four engines, one per chiplet
port. Compute tiles push gather descriptors and their 32-bit index lists on a
256-bit AXI4-Stream. The engine reads every addressed element from the memory
chiplet, one 32-byte sector at a time, through a die-to-die PHY, and returns
the gathered dense vectors on a second 256-bit AXI4-Stream. Control and
statistics registers sit on AXI4-Lite.

The engine is built in ASAP7 for a 943 ps core clock (1.06 GHz) at the slow
corner (SS, 0.63 V, 100 C). It is one top level, ``sge_top``, that holds eight
copies of one hardened partition, ``sge_lane``, the PHY black box ``d2d_phy``,
and the shared logic that feeds and drains the lanes. Ports, formats and
registers are given in the interface specification. This document gives the
structure, the sizes and the implementation plan.

2. Operation
============

2.1 Descriptors and lanes
-------------------------

The distributor parses each descriptor header, checks it and hands the whole
descriptor to one lane. It keeps credits for every lane (index buffer words and
descriptor entries) and picks, round robin, a lane that can take all of the
descriptor's indices. The indices are written into that lane at 64 bits a cycle,
and the next header is parsed while the last word is written, so a descriptor of
N indices takes N/2 cycles.

In the lane, index expansion reads two indices a cycle and forms two element
addresses. The sector table compares both addresses with every open slot,
coalesces elements that fall in one sector into one read, and sends one request
per new slot. The packer gathers the requests of all lanes, up to one a lane a
cycle, into 512-bit transmit beats of ten requests each.

2.2 Returns
-----------

The chiplet answers in four-beat return flits that carry up to seven sectors,
each with its tag and a sector-valid bit. The unpacker decodes the tags and
sends each beat with its two sectors up the spine. Beside each pair of lanes a
select stage hands each lane its own sector. The lane retires the slot, reads
the slot's destinations, extracts the elements into its staging buffer, and the
streamer sends each vector once all of its rows are complete. The merger drains
finished vectors from all lanes onto the output stream, one beat a cycle. It
serves them oldest first, in the order in which the lanes announced them, and a
rejection beat from the distributor takes its place in the same order. Vectors
announced in the same cycle go in lane order, with the rejection beat last. A
lane whose staging has fewer than 64 free rows also announces how many index
words it can still expand before its next vector needs rows that its head
vector holds. The lanes that announce the fewest words are served first, with a
waiting rejection beat, in the same order among themselves. A
lane's next vector is seen three cycles after the first pull of the one before,
and joins the order then. A vector placed 4 bytes late in staging is seen only
after the last pull of the one before, because its first row is read ahead
once the streamer has read the last row of that vector.

The table below gives the register stages of the return path, counted from the
PHY's receive pins. A sector reaches its lane's ``ret_`` port three cycles after
the pins, or four when it is held.

.. table:: Return path stages

   =====  =========================================  ============
   Edge   Stage                                      Unit
   =====  =========================================  ============
   1      PHY interface register                     sge_phy_if
   2      tag decode, drain drop                     sge_unpacker
   3      spine and per-lane select                  sge_return_select
   4      lane input register                        sge_lane
   5      slot retire and destination read           lane_sector_table
   6      element extraction                         lane_return
   7      staging write                              lane_staging
   8      spare: the select stage's hold register    sge_return_select
   =====  =========================================  ============

A sector is therefore written at most eight cycles after it was at the PHY's
pins, which the requirements bound at eight.

2.3 Two sectors for one lane
----------------------------

Both sectors of a return beat may belong to one lane, and nothing in the link
protocol prevents it. A lane writes one sector a cycle, so its select stage has
one hold register. In each cycle the lane takes the held sector if there is one,
else an arriving one, and an arriving sector that the lane does not take enters
the hold register if it is free. The hold register emptied by this cycle's take
counts as free. Of two sectors for one lane in one beat, the low-half one comes
first, unless it carries the tag of the lane's last retry, which the select
stage keeps (after a reset the tag of slot 63, which no slot of the table
carries). With the hold register free, the lane takes the first and the second
is held. With a sector held, the second is held and the first is retried. The
sectors that meet in one beat are requested again within a few cycles of each
other and tend to meet again one round trip later, so without the kept tag the
same sector could be retried round after round while its vector holds the lane's
staging and vector queue. A retried sector is not dropped. Its tag goes to the
lane as a retry, the slot stays open and waiting, and the lane requests the
sector again with the same tag, in the order that the interface specification
gives (section 6.3). The retry costs one more round trip for that sector and is
counted. A held sector takes the spare stage of the return path, so the
eight-cycle bound holds for every sector that is written.

2.4 Sector table
----------------

Each lane has ``SLOTS`` slots (48). A slot holds a sector address, a waiting bit,
an open bit, a generation bit, a four-bit mask of the staging banks that it
already writes, and a retry bit. Its destinations sit in one 64-bit word of the
destination RAM, one 16-bit field per staging bank, each naming the staging row
and the sector word that each 4-byte half of the bank word takes.

An element joins the open slot of its sector when its banks are free in that
slot at the start of the cycle, or when the other element of its pair joins the
same slot in the same cycle at the same bank word. A slot allocated in a cycle
counts as free in every bank for the other element of the pair, so a pair of
8-byte elements that opens a sector takes one cycle. Otherwise the open slot is
closed to new elements, and the element allocates a new slot and a new read of
the same sector. At most one slot per sector is open, and a sector writes each
staging bank at most once, so a lane extracts one sector a cycle.

The destination RAM has one write port. A pair whose elements go to one slot is
taken in one cycle, and a pair that needs two slots in two. Random gathers need
about 0.22 sectors a lane a cycle, so this costs no throughput there.

A return and a request can meet on one slot. The slot that a return retires is
closed in the cycle of its destination read, so a request in that cycle
allocates a new slot for the sector, and a request in the next cycle joins the
new slot. The destination write of a join is made at the clock edge that ends
the match cycle, so a retire in the next cycle reads it. Compare and update form
one cycle with no bypass.

The generation bit of a slot flips at each allocation, and a return whose
generation differs from the slot's is dropped and counted.

2.5 Staging and vectors
-----------------------

Staging holds 128 rows of 32 bytes in four banks of 64-bit words. Rows are
allocated as a ring, by vector length, and up to 16 vectors a lane are in
flight, each with its own completion, ``tdest`` and ``tid``. A vector is
allocated once one row is free, provided that its rows reach no vector that is
still incomplete. Its rows beyond the free ones belong to complete vectors that
are leaving. An element whose row is not yet free waits in the expander until
the streamer has read that row, and goes on two cycles after that read. The
vector's tail padding is marked once its last row is free.
The next allocation waits until all rows of the vector before it are free. A
lane so starts the reads of its next 2 KB vector while its oldest vector is
leaving, not after it has left. The index buffer
(128 words of two indices) is a ring too, and up to four descriptors wait in a
lane for expansion. A vector of 4-byte elements whose first element has address
bit 2 set is placed 4 bytes late, and the streamer shifts it back, so that a
contiguous run of indices maps each sector onto one staging word per bank.

Each row keeps one bit per 4-byte word. Padding words (the shifted word and the
tail of the last row) are marked when the vector is allocated, and the row is
complete when all eight bits are set. The streamer advances a pointer over the
complete rows and offers the head vector to the merger once all of its rows are
complete.

3. Units
========

The top's units are listed below. Each unit is one module in its own file.

.. table:: Units of ``sge_top``

   =======================  ================================================================
   Unit                     Function
   =======================  ================================================================
   ``sge_distributor``      header check, lane choice, index words into the lanes
   ``sge_packer``           request queues of the lanes, ten requests a transmit beat
   ``sge_phy_if``           PHY interface registers and the test-mode blocking
   ``sge_unpacker``         flit decode, sector-valid bits, drain drop
   ``sge_return_select``    per pair of lanes: select, hold register, retry
   ``sge_merger``           whole vectors from the lanes onto ``m_axis``, rejection beats
   ``sge_regs``             AXI4-Lite register block (``lite_clk``)
   ``sge_stats``            statistics counters and interrupt status (``core_clk``)
   ``sge_phy_cfg_bridge``   register accesses to the PHY's configuration port (``sb_clk``)
   ``sge_reset_ctrl``       reset synchronizers, reset state across domains, drain timer
   =======================  ================================================================

The lane's units are listed below.

.. table:: Units of ``sge_lane``

   =======================  ================================================================
   Unit                     Function
   =======================  ================================================================
   ``lane_ingress``         descriptor queue and the index buffer ring
   ``lane_expand``          two element addresses a cycle, staging positions, allocation
   ``lane_sector_table``    compare, coalesce, allocate, retire, destination RAM, requests
   ``lane_return``          destination read and element extraction
   ``lane_staging``         four staging banks and the row completion bits
   ``lane_streamer``        in-order vector queue and output beats
   =======================  ================================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sge_ram_128x64``, ``sge_ram_64x64``, ``sge_clock_gate``, ``sge_sync`` and
``sge_reset_sync``.

4. Memories
===========

Every lane holds the six macros in the following table, so the engine places 48.

.. table:: Lane macros

   ==================  ======================  ============  ==========================================
   Instance            Macro                   Size (um)     Use
   ==================  ======================  ============  ==========================================
   index buffer        ``fakeregfile_128x64``  8.36 x 33.6   256 indices, one word written and one read
                                                             a cycle
   destination RAM     ``fakeregfile_64x64``   8.36 x 28.0   one 64-bit word a slot, bit-masked writes
   staging bank 0..3   ``fakeregfile_128x64``  8.36 x 33.6   128 rows of 256 bits, bit-masked writes
   ==================  ======================  ============  ==========================================

The kit ships only a typical timing view of these macros (clock to read data
218 ps, setup and hold 50 ps), so they are timed with a 10% derate, and every
figure that rests on them is an estimate. The kit's simulation models have other
ports than the LEF, so the project has its own models with the LEF's pin names.
The destination RAM is 64 deep, so ``SLOTS`` can be 48 to 64. The tag is
{lane[2:0], generation, slot[5:0]}.

5. Clocks, resets and modes
===========================

The core clock (943 ps) enters on the north edge from the die's clock grid. The
register clock ``lite_clk`` (1886 ps) is synchronous with it and edge-aligned,
and is timed with it. The sideband clock ``sb_clk`` (10 ns) is asynchronous to
both, and only the PHY configuration bridge crosses it.

Each domain has its own asynchronous reset port, asserted asynchronously and
released through a synchronizer. Logic flops use the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset. The
reset synchronizers themselves use the kit's asynchronous-reset flop and are
left out of the scan chains. Each domain's reset state reaches the others
through synchronizers.

The modes are ``func`` and ``shift``. In ``shift`` all three clocks run at
10 ns, ``scan_en`` and ``test_mode`` are 1, and every clock gate passes its
clock. Each lane has four chains with their own inputs and outputs at the top,
so the top's lane selection and arbitration can be tested with different data in
each lane. The top has one chain per clock domain. The PHY is outside the
chains. Its interface registers are in the top's chains, and in ``test_mode``
the PHY's outputs are blocked at those registers (the receive data registers
hold, ``rx_valid`` and ``rx_sof`` capture 0) and ``tx_valid`` and ``cfg_req`` are
forced low at the PHY's pins, so shifting never sends the PHY a
beat or a write.

6. Performance
==============

6.1 Slots and latency
---------------------

A lane keeps a slot from allocation to release. With 64 slots in each of eight
lanes and a return rate of 1.75 sectors a cycle, the slot lifetime that the
engine covers would be 8 x 64 / 1.75 = 292.6 cycles. This is the reading under
which the requirements' 290-cycle round trip at 64 slots holds, so the round
trip is counted as the slot lifetime, and it scales with the slot count.

``SLOTS`` is 48, the value within the accepted 48 to 80 that brings the lane
nearest its cell estimate. The engine then covers a lifetime of
8 x 48 / 1.75 = 219.4 cycles, against the requirements' 290 x 48 / 64 = 217.5.
The engine's own request and return stages take about 9 cycles of it. With the
link full every slot waits, so the lifetime is the full 219.4 cycles, and the
workload run's sectors then spend a mean of 210 cycles between the PHY's pins.
So the chiplet may take about 208 cycles between the PHY's pins, about 205 after
the transmit edge that carries a request. A released slot must be allocated
again within two cycles while the table is full, or the rate falls below 1.75
sectors a cycle.

The margin is 1.9 cycles of lifetime, about three sectors at the chiplet. Every
retry keeps its slot for one more round trip, and a lane whose next allocation
waits leaves its freed slots unused, so either can empty a few flit fields one
round trip later. Over 20,000-cycle windows with the answers in random flit
fields, 28 to 31 of 32 seeds keep the link full at 202 to 205 cycles after the
transmit edge, and the others fall 1 to 14 sectors short (Whole sign-off runs,
section 19). That rate is not met in every window.

6.2 Rates
---------

The rates that the engine is built for are listed below.

.. table:: Rates

   ===============================  ===============================================================
   Figure                           Value
   ===============================  ===============================================================
   Returned sectors                 7 every 4 cycles, at most one a lane a cycle plus one held
   Ingress                          2 indices a cycle, one descriptor at a time
   Output, 16- and 32-byte          1 beat a cycle, vectors of one lane at least 4 cycles apart
   Output, 8-byte elements          0.5 beats a cycle, bound by ingress
   Output, 4-byte elements          0.25 beats a cycle, bound by ingress
   Vectors in flight                16 a lane
   ===============================  ===============================================================

The cell counts of the first synthesis and of the synthesis at RTL freeze
stand against the estimates as follows.
The lane is 10% over its estimate with ``SLOTS`` at its lowest accepted value,
so the planned size is corrected rather than the function. The top's count is
set by its registers: the 512-bit receive and spine registers, a hold register
and an output register for each lane, the merger's FIFO and the packer's queues
give about 11,900 flops, and each flop needs an inverter because the kit's scan
flops have only an inverted output.

.. table:: Cells against the estimates

   ==========  ==========  ===========  ===========  ==========================
   Level       Estimate    First        At freeze    Planned size now
   ==========  ==========  ===========  ===========  ==========================
   Lane        25,000      27,507       27,646       27,650
   Top         17,000      31,476       31,699       31,700
   Engine      217,000     251,532      252,867      252,900
   ==========  ==========  ===========  ===========  ==========================

Short descriptors keep the slots full because up to 16 vectors a lane are in
flight. With eight 16-byte elements a descriptor, a lane receives a descriptor
every 32 cycles, so about nine vectors a lane are in flight over a 290-cycle
lifetime. Long vectors are limited by staging rows instead. A 2 KB vector takes
64 rows, so two fit in a lane's staging at once, and a vector of 4-byte elements
is at most 1 KB, 33 rows with the shift.

With every lane on 2 KB vectors of 16-byte elements, a lane finishes a vector
about every 585 cycles, and the merger is busy 7 cycles in 8. The lanes run at
one rate, so they finish their vectors within about 150 cycles of each other,
and the last vector in the merger's order waits up to 450 cycles. A lane wants
its next allocation about 250 to 370 cycles after its oldest vector is
complete. Had it waited for that vector to leave whole, it would have lost up
to 100 cycles with free slots, and the return flits of the next round trip would
carry fillers. The allocation on the first free row and the merger's service
by announced words remove most of those losses (Whole sign-off runs, section
17). A lane's allocation can still wait for the merger while it drains other
lanes' vectors of 64 beats, which in one seed of 32 left a 20,000-cycle window
5 sectors short (Whole sign-off runs, section 19).

7. Floorplan
============

The planned sizes are derived in the table below. The lane's cell area is
counted from its named structures and grown 15% for repair, clock tree and hold
buffers. The outline is set again from the first synthesis, as the second table shows,
and frozen with the RTL.

.. table:: First floorplan

   ==========================  ===============  =============================================
   Item                        Value            Derivation
   ==========================  ===============  =============================================
   Lane cell area              4,060 um2        3,530 um2 counted, plus 15%
   Lane macro area             1,639 um2        5 x 280.9 + 234.1
   Lane core                   168 x 66 um      (4,060 + 1,639) / 0.52 = 10,960 um2
   Channel between lanes       6 um             at most 12 um
   Top outline                 580 x 290 um     2 x 168 + 228 + 16 wide, 4 x 66 + 3 x 6 + 8 high
   PHY                         180 x 60 um      at x 200, y 0, 5 um keep-out, M1 to M7 blocked
   ==========================  ===============  =============================================

A 228 um spine runs north to south through the centre of the top and holds the
top's logic, with the PHY at its south end. Four lanes stack on each side, each
with its pin edge facing the spine, and the west copies are mirrored about the y
axis. The spine leaves 24 um of routing on each side of the PHY body for the two
south lanes. The stream ports and ``core_clk`` are on the north edge above the
spine. The west edge ports sit at the mouths of the channels between lanes,
because partitions block M1 to M6 and the top's only signal layer above them,
M7, runs north to south.

In the lane, the six macros stand unrotated in one row along the south edge,
mirrored in pairs so that each pair's pin sides face a shared gap of about 12 um
that opens toward the logic. The staging banks are nearest the spine edge. The
sector table sits in the middle of the lane.

The top places the unpacker, the packer and the PHY interface registers just
north of the PHY keep-out, and the return select stages beside each pair of
lanes, the south pair's north of the keep-out. The distributor and merger sit at
the north end under the stream pins. The register block and the bridge sit at
the spine's west side by the middle channel.

The first synthesis gave the sizes in the next table, from which the outline
was set and frozen with the RTL. The lane was then narrowed, at the same
height, until the routed lane reached 52%: L11 routes 6,975 um2 of cells, taps
and macros in 184.9 x 72.4 um. The staging allocation on the first free row
and the announcement of rows due (section 2.5) then brought the routed lane to
52.55% (L16), so it was widened by one step of the common grid of sites and
M4 to M7 tracks (1.728 um) to 186.6 x 72.4 um, where L17 routes 7,053 um2 at
52.2%. The top keeps its frozen outline, and the lanes stand against the
spine, so the margins at the west and east edges are 14.8 and 14.7 um. Rows
and the core's M6 straps stop 1.08 um from each side of every lane, so the
router can reach the lane pins at two-track spacing in front of the straps.

.. table:: Floorplan from the first synthesis

   ==========================  ===============  ==============================================
   Item                        Value            Derivation
   ==========================  ===============  ==============================================
   Lane cells                  27,507           synthesis at 48 slots, 4,219 um2
   Lane macro area             1,639 um2        as planned
   Lane core                   186.6 x 72.4 um  routed cells, taps and macros / 0.52
   Top outline                 630.8 x 315.4    frozen: 2 x 193.4 + 228 + 16 wide at freeze,
                                                4 x 72.4 + 26 high
   PHY                         180 x 60 um      at x 225.4, y 0, 24 um from each spine edge
   ==========================  ===============  ==============================================

Utilization is the area of standard cells (taps included, fill and decap
excluded) and macros over the core area, measured on the routed database. The
target is 52% in each partition. The lane's outline is sized to it, so the
routed lane must read 52% to the whole percent (51.5 to 52.5%). The top's
outline is frozen and set by the lanes, the spine and the channels, so its
own area (the core less the lanes and the PHY keep-out) must stay at or under
52%.

8. Clock tree
=============

The core clock runs down the spine as a trunk with taps at each pair of lanes, at
the PHY and at the top's register clusters. The compute tiles are balanced to
600 ps, so every core clock sink (flops, SRAM clock pins, and the PHY's internal
flops at its clock pin plus 120 ps) is built to arrive between 550 and 600 ps at
the slow corner. The lane's own tree is expected near 200 ps, and the top makes
up the rest ahead of each lane pin. ``lite_clk`` is balanced to the core tree at
the registers that pass data between the two.

Skew across both levels is measured flat, on the extracted parasitics of both
levels, as the two figures in the next table.

.. table:: Core clock skew across both levels

   ===========  ==============================================================  ======
   Figure       Definition                                                      Limit
   ===========  ==============================================================  ======
   Global skew  Spread of the nominal arrival at SS over every core clock       100 ps
                sink, with no derate
   Path skew    The timer's skew between the launch and capture clock pins of   100 ps
                every timing path on ``core_clk``, and between ``core_clk``
                and ``lite_clk``, at SS and FF, for setup and hold, in the
                functional mode, with the 5% derates and with common path
                pessimism removed
   ===========  ==============================================================  ======

The nominal arrival is the timer's late arrival with every derate set to 1. At
the PHY's clock pin, the internal insertion that its view gives for the corner
(120 ps at SS, 58.7 ps at FF) is added to the arrival, without a derate, before
either figure is taken. Paths into the enables of clock gates are timing paths
and count toward the path skew. The latest late arrival less the earliest early
arrival over all sinks, with the 5% derates and no pessimism removed, is
reported as well. It bounds the skew between any two sinks, but it is not the
skew and has no limit of its own.

The trees are built as follows. The lane's tree is held to 10 ps of skew and
reaches about 212 ps. At the top, the tree builder balances the lanes' and the
PHY's clock pins by the insertion that their views state, and the roots of
``core_clk`` and ``lite_clk`` are then delayed by a chain of buffers next to
each port until their registers' mean arrival is near 585 ps on the clock tree
stage's estimate, which the routed tree comes in about 20 ps under. The lane's
views are written with the 26 ps clock edge that the top's leaf buffers
deliver. On the routed top a scripted change stage sizes the leaf buffer of
each pair of lanes to bring the lanes' clock pins toward the registers' mean
less the lane's insertion. A clock gate sits above its registers, so the
paths into its enable see the most skew. The same stage sizes each buffer
that clocks gates toward the least enable path skew, as far as its other
sinks stay inside the window, and then moves each register whose enable path
skew still exceeds 85 ps from its leaf to the net that drives its leaf
buffer, one buffer earlier in the same branch, at most four onto one net,
where the register stays inside the window and the skew of its other paths
stays within 85 ps.

9. Power
========

VDD and VSS bumps stand on a 45 um grid over the whole die, and each bump is a
source on M9 at points along every M9 strap of its net under its 16 um pad.
The nets alternate along rows and columns, and the east half of the grid
mirrors the west half, so that a lane and its mirrored copy see the same
bumps. The row at 28.5 um crosses the PHY, and its four sites there (two VDD,
two VSS) land on the PHY's M9 supply pins. These sites are an assumption of
the block, not a figure of the PHY team, and the integration notes state them.

The top's mesh runs on M8 and M9, 1.6 um straps at a 5.625 um pitch for each
net, and reaches each lane's M6 power pins through M7. Over the lanes, where
the top routes no signal, M7 straps of 0.544 um stand at a 1.28 um pitch for
each pair of nets, elsewhere at 10.8 um. The PHY draws 120 mA from its M8 and
M9 pins.

The static drop limit of 3% is shared as 1% inside a lane and 2% in the top,
measured at the lanes' supply terminals and the top's own cells, and the PHY's
pins are held to 2%. Each share is a limit of its own. The sum of the top's
drop at a lane's terminals and the lane's own drop is reported per lane and
rail as a cross-check against 3%. IR analysis counts 4 mW for each 128x64
macro and 2 mW for each 64x64 macro.

10. Sign-off levels
===================

The levels are ``sge_lane`` and ``sge_top``. The lane is signed off first and
enters the top as a macro with LEF, GDS and a Liberty view for each corner. The
PHY is a black box with LEF, Liberty for each corner and a behavioural model,
written from the PHY team's figures. The top sets each lane's port budgets and
confirms them by flat timing on extracted parasitics of both levels.
