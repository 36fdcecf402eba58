.. ============================================================================
.. interface.rst  Ports, formats and registers of Sapajou-SGE
.. ============================================================================

===================================
Sapajou-SGE interface specification
===================================

1. Overview
===========

Sapajou-SGE (``sge_top``) takes gather descriptors and their index lists on a
256-bit AXI4-Stream, reads the addressed 32-byte sectors from a memory chiplet
through a die-to-die PHY, and returns the gathered dense vectors on a second
256-bit AXI4-Stream. Control and statistics registers sit on AXI4-Lite. This
document gives everything that is seen at the ports and registers. Wherever two
requests can meet on one address or resource, it gives the outcome, or states
that the order is free.

2. Clocks and resets
====================

The engine has three clock domains, each with its own asynchronous active-low
reset port. A reset is asserted asynchronously and released through a
synchronizer of its own domain.

.. table:: Clocks

   ==============  ===========  =====================================================
   Clock           Period (ps)  Relation
   ==============  ===========  =====================================================
   ``core_clk``    943          main clock
   ``lite_clk``    1886         synchronous with ``core_clk``, rising edges aligned
   ``sb_clk``      10000        asynchronous to both
   ==============  ===========  =====================================================

The following table gives what a reset of one domain alone does. No port
accepts a transfer while the logic behind it is in reset, and each domain
learns of the others' resets through synchronizers.

.. table:: Reset of one domain alone

   ===============  ==========================================================================
   Reset            Effect
   ===============  ==========================================================================
   ``core_rst_n``   Every descriptor, index, open slot and vector in the engine is discarded,
                    and the statistics counters and interrupt status are cleared.
                    ``s_axis_tready``, ``m_axis_tvalid`` and the PHY's ``tx_valid`` are low.
                    After release the drain runs for ``DRAIN_CYCLES`` core cycles. During the
                    drain descriptors are accepted and expanded, no request is sent to the
                    PHY, and every returned sector is dropped and counted in
                    ``RETURNS_DROPPED``, because the chiplet may still return tags issued
                    before the reset. The register settings of the ``lite_clk`` domain are
                    kept.
   ``lite_rst_n``   The register block returns to its reset values. ``s_axil_awready``,
                    ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
                    ``s_axil_rvalid`` and ``irq`` are low. An access in progress is
                    abandoned. If it was a PHY configuration access already passed to the
                    ``sb_clk`` side, that side completes it with the PHY and discards the
                    acknowledge, so no later access can complete on it. Stream traffic
                    goes on.
   ``sb_rst_n``     The ``sb_clk`` side of the PHY configuration bridge and the PHY's
                    configuration port are reset. While the ``lite_clk`` side sees this
                    reset, an access to the PHY window completes at once with SLVERR and
                    raises no request. An access waiting for the PHY when the reset comes
                    completes with SLVERR.
   ===============  ==========================================================================

``DRAIN_CYCLES`` is sampled by the core domain when its reset is released. At
power-on all three resets are asserted together, with the clocks running.

3. Ports
========

3.1 Top level
-------------

The ports of ``sge_top`` are listed below. Stream ports are timed on
``core_clk`` and register ports on ``lite_clk``.

.. table:: Ports of ``sge_top``

   =========================  =====  ======  ====================================================
   Port                       Dir    Width   Function
   =========================  =====  ======  ====================================================
   ``core_clk``               in     1       core clock, north edge
   ``core_rst_n``             in     1       core domain reset, active low, asynchronous
   ``lite_clk``               in     1       register clock, west edge
   ``lite_rst_n``             in     1       register domain reset
   ``sb_clk``                 in     1       PHY sideband clock
   ``sb_rst_n``               in     1       sideband domain reset
   ``s_axis_tvalid``          in     1       descriptor stream
   ``s_axis_tready``          out    1
   ``s_axis_tdata``           in     256
   ``s_axis_tlast``           in     1       last beat of a descriptor
   ``m_axis_tvalid``          out    1       vector stream
   ``m_axis_tready``          in     1
   ``m_axis_tdata``           out    256
   ``m_axis_tkeep``           out    32
   ``m_axis_tlast``           out    1       last beat of a vector
   ``m_axis_tdest``           out    8       destination of the descriptor
   ``m_axis_tid``             out    8       tag of the descriptor
   ``m_axis_tuser``           out    1       the descriptor was rejected
   ``s_axil_awvalid``         in     1       AXI4-Lite write address
   ``s_axil_awready``         out    1
   ``s_axil_awaddr``          in     12
   ``s_axil_wvalid``          in     1       AXI4-Lite write data
   ``s_axil_wready``          out    1
   ``s_axil_wdata``           in     32
   ``s_axil_wstrb``           in     4
   ``s_axil_bvalid``          out    1       AXI4-Lite write response
   ``s_axil_bready``          in     1
   ``s_axil_bresp``           out    2
   ``s_axil_arvalid``         in     1       AXI4-Lite read address
   ``s_axil_arready``         out    1
   ``s_axil_araddr``          in     12
   ``s_axil_rvalid``          out    1       AXI4-Lite read data
   ``s_axil_rready``          in     1
   ``s_axil_rdata``           out    32
   ``s_axil_rresp``           out    2
   ``irq``                    out    1       interrupt, level, active high
   ``test_mode``              in     1       scan test
   ``scan_en``                in     1       scan shift enable
   ``scan_lane_in``           in     32      chain inputs, four for each lane
   ``scan_lane_out``          out    32      chain outputs, four for each lane
   ``scan_top_in``            in     3       top chains: core, lite, sideband
   ``scan_top_out``           out    3
   =========================  =====  ======  ====================================================

Bits ``4k`` to ``4k+3`` of ``scan_lane_in`` and ``scan_lane_out`` belong to lane
``k``. Before scan insertion the scan outputs are driven low. In functional
mode ``test_mode`` and ``scan_en`` are 0.

3.2 PHY
-------

The die-to-die PHY ``d2d_phy`` is a black box inside ``sge_top``. Its pins are
listed below. All signal pins are on its north edge.

.. table:: Pins of ``d2d_phy``

   ===================  =====  ======  =====================================================
   Pin                  Dir    Width   Function
   ===================  =====  ======  =====================================================
   ``clk``              in     1       core clock, 120 ps internal insertion
   ``rst_n``            in     1       core domain reset, synchronized
   ``tx_valid``         in     1       transmit beat
   ``tx_ready``         out    1       PHY can take the beat
   ``tx_data``          in     512     ten request fields and their valid bits
   ``rx_valid``         out    1       receive beat, no back-pressure
   ``rx_sof``           out    1       first beat of a return flit
   ``rx_data``          out    512
   ``cfg_clk``          in     1       ``sb_clk``
   ``cfg_rst_n``        in     1       sideband reset, synchronized
   ``cfg_req``          in     1       configuration request, held until acknowledged
   ``cfg_we``           in     1       write
   ``cfg_addr``         in     9       PHY register number
   ``cfg_wdata``        in     32
   ``cfg_ack``          out    1       one-cycle acknowledge
   ``cfg_rdata``        out    32      read data, valid with ``cfg_ack``
   ``VDD``, ``VSS``     inout          supply, M8 and M9
   ===================  =====  ======  =====================================================

A configuration access holds ``cfg_req``, ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` steady until the PHY raises ``cfg_ack`` for one ``cfg_clk`` cycle,
and drops ``cfg_req`` in the next cycle. In ``test_mode``, ``tx_valid`` and
``cfg_req`` are forced low at the PHY pins, and the PHY's outputs are blocked
at the engine's interface registers: ``rx_valid`` and ``rx_sof`` are captured as
0, the receive data registers hold their value, and ``cfg_ack`` and
``cfg_rdata`` are taken as 0.

4. Descriptor stream
====================

4.1 Format
----------

A descriptor is one packet on ``s_axis``: a header beat followed by index beats,
with ``s_axis_tlast`` on its last beat. The header fields are given below.

.. table:: Header beat

   ============  =========  ========================================================
   Field         Bits       Meaning
   ============  =========  ========================================================
   base          39:0       base address in bytes
   size          42:40      element size: 0 is 4 bytes, 1 is 8, 2 is 16, 3 is 32
   count         63:48      number of indices, 1 to 256
   dest          71:64      returned on ``m_axis_tdest``
   id            79:72      returned on ``m_axis_tid``
   ============  =========  ========================================================

Bits 47:43 and 255:80 are ignored. Index ``k`` of the descriptor is the unsigned
32-bit value in bits ``32(k mod 8)+31`` to ``32(k mod 8)`` of index beat
``k / 8`` (rounded down), so a descriptor of ``count`` indices has
``ceil(count/8)`` index beats. Unused index fields of the last beat are
ignored.

Element ``k`` is read from address ``(base + index[k] * size) mod 2^40`` and is
placed at byte ``k * size`` of the output vector. The base is a multiple of the
element size, so each element lies in exactly one 32-byte sector.

4.2 Rejected descriptors
------------------------

A descriptor is rejected when any of the following holds:

- the size code is 4 to 7;
- the base is not a multiple of the element size;
- count is 0 or over 256;
- count times the element size is over 2048 bytes.

A rejected descriptor is consumed up to and including the beat that carries
``s_axis_tlast``, sends no request, and is answered by one beat on ``m_axis``
with ``tdata`` zero, ``tkeep`` all ones, ``tlast`` and ``tuser`` set, and
``tdest`` and ``tid`` from its header. It is counted in ``DESC_REJECTED`` and
sets interrupt status bit REJECT.

An accepted descriptor takes exactly ``1 + ceil(count/8)`` beats. If
``s_axis_tlast`` is not set on its last beat, or is set on an earlier beat, the
descriptor is still processed by its count, the event is counted in
``FRAMING_ERRORS`` and sets status bit FRAMING, and the next beat is taken as a
header.

4.3 Rate
--------

Each accepted descriptor goes whole to one lane. Its indices are written into
the lane at two indices a cycle, and the next header is parsed while the last
index word of the previous descriptor is written. The sustained rate is two
indices a cycle, so an index beat is accepted every fourth cycle.

5. Vector stream
================

A vector of ``count * size`` bytes leaves as ``ceil(count*size/32)`` beats.
Byte ``j`` of the vector is ``m_axis_tdata`` bits ``8(j mod 32)+7`` to
``8(j mod 32)`` of beat ``j / 32``. ``m_axis_tkeep`` is all ones on every beat but
the last, where it marks the low ``((count*size - 1) mod 32) + 1`` bytes.
``m_axis_tlast`` marks the last beat, ``tdest`` and ``tid`` are the descriptor's
on every beat, and ``tuser`` is 0. Every vector leaves whole, with no beat of
another vector between its first and last beat.

Descriptors are spread over eight lanes. Vectors of descriptors that went to one
lane leave in descriptor order. The lane that takes a descriptor is internal, so
at the port the order of vectors is free, and a receiver must match vectors by
``tid`` and ``tdest``. A rejection beat may leave before or after vectors of
earlier descriptors.

The engine can send one beat a cycle with no idle cycle between vectors, as long
as finished vectors are waiting, except that the merger starts two vectors of
one lane at least four cycles apart and takes at most one rejection beat every
six cycles. A vector that is placed 4 bytes late in staging (section 7) reads
its first row before its first beat, and only once the lane has read the last
row of its vector before. Behind a vector of the same lane it therefore leaves
after up to four idle cycles, which the merger fills with vectors of other
lanes when they wait. Beats that already wait in the merger's buffer, up to
eight, leave back to back.

6. Chiplet transfers at the PHY
===============================

6.1 Transmit beat
-----------------

The engine asks for sectors in transmit beats of up to ten requests. The
request fields are given below.

.. table:: Transmit beat (``tx_data``)

   ================  ==================  ===============================================
   Bits              Field               Meaning
   ================  ==================  ===============================================
   50r+39 : 50r      address ``r``       sector address in bytes, bits 4:0 zero
   50r+49 : 50r+40   tag ``r``           {lane[2:0], generation, slot[5:0]}
   500+r             valid ``r``         request ``r`` present
   511:510           reserved            zero
   ================  ==================  ===============================================

Here ``r`` is 0 to 9. A beat is sent when ``tx_valid`` and ``tx_ready`` are both
high, and ``tx_valid`` is only high with at least one valid request. A beat is
sent as soon as one request waits, and requests are placed in any order.

6.2 Return flit
---------------

The chiplet answers in return flits of four beats, one beat a cycle in four
consecutive cycles, with ``rx_sof`` high on beat 0. Flits may follow each other
with no gap. There is no back-pressure. The beats are laid out as follows.

.. table:: Return flit (``rx_data``)

   ======  ==========  ================================================
   Beat    Bits        Content
   ======  ==========  ================================================
   0       255:0       sector 0
   0       325:256     tags: tag of sector ``s`` in bits 256+10s+9 : 256+10s
   0       332:326     sector-valid bits, bit 326+s for sector ``s``
   0       511:333     reserved
   1       255:0       sector 1
   1       511:256     sector 2
   2       255:0       sector 3
   2       511:256     sector 4
   3       255:0       sector 5
   3       511:256     sector 6
   ======  ==========  ================================================

Byte ``j`` of a sector is bits ``8j+7`` to ``8j`` of its 256-bit field. A sector
whose valid bit is 0 is ignored, whatever its tag. The chiplet sends a partly
filled flit rather than hold back a read.

The chiplet returns each requested tag once per request, in any order and with
any latency. Any tags may share a flit, including several sectors of one lane in
one beat.

6.3 Tags, generations and protocol errors
-----------------------------------------

Each lane has ``SLOTS`` outstanding-sector slots (48). The tag names the lane,
the slot and the slot's generation bit, which flips at every allocation of the
slot. A slot is waiting from its allocation until a return of its generation is
accepted, whether or not its request has left. A returned sector is accepted
when its slot is waiting with that generation. Otherwise (the slot is idle, the
generation differs, the slot number is ``SLOTS`` or more, or the return comes
during the drain) the sector is dropped, counted in ``RETURNS_DROPPED`` and sets
status bit DROPPED. A repeated tag that arrives after its slot was reused with
the other generation is therefore dropped. A tag repeated while its own request
is still waiting cannot be told from the real return, and a tag repeated two
allocations later has the same generation again. These, and a return for a slot
whose request has not left, are protocol violations that the engine does not
detect.

A lane writes one sector a cycle into staging and has one hold register. When
more sectors for one lane arrive than the lane can take and hold, the sector
that finds no room is not lost. Its tag goes to the lane as a retry, and the
lane requests the sector again with the same tag. A second return for the same
tag then answers the new request.

A return or a retry is taken only when its slot is waiting with the tag's
generation, and everything else is dropped and counted, retries included. Every
retry that is taken is counted in ``RETRIES``, including one for a slot that
already waits to request again, which changes nothing else. A re-request
carries the slot's stored sector address and its tag.

For a retry at the lane's ``ret_retry_valid`` pin (section 9) in cycle ``p``, a
new request can still leave the lane's pins in cycle ``p + 1``, and from cycle
``p + 2`` on no new request leaves the lane before the re-request. When no other
re-request waits and a request credit is free, the re-request leaves in cycle
``p + 2``. Otherwise it waits behind the re-requests ahead of it and for a
credit, and re-requests leave at one a cycle while credits allow. A data return
for the slot retires it and cancels the re-request if the re-request has not
yet left.

The chiplet must return every copy of a tag before its slot has been allocated
twice more, which one generation bit needs, and ``DRAIN_CYCLES`` must exceed the
chiplet's longest latency, repeats included, because a core reset clears the
generation bits.

Every sector that is written reaches staging at most eight cycles after it was
at the PHY's receive pins.

7. Coalescing and sector reads
==============================

Each lane keeps at most one open slot per sector. An element joins the open slot
of its sector when the staging banks it needs are still free in that slot, and
otherwise opens a new slot and a new read of the same sector, counted in
``SECTOR_REREADS``. The two elements handled in one cycle join one slot together
when they name one sector and either use different banks or share one staging
bank word. A slot that one of them allocates counts as free in every bank for
the other in that cycle. A vector of 4-byte elements whose
first element has address bit 2 set is placed 4 bytes later in staging, so that
a contiguous run of indices reads each sector once.

The following cases read a sector more than once, and are counted:

- a contiguous run of 4-byte elements that changes word parity inside one
  vector (a gap of an odd number of indices);
- a 32-byte element repeated, because each copy needs every bank;
- a 16-byte element repeated more than twice while its slot is open;
- any element whose sector slot was retired (its return arrived) before the
  element reached the table.

When a return retires a slot in the same cycle as a request for its sector is
compared, the request opens a new slot and a new read. A request for that sector
in the next cycle joins the new slot. Such a read counts in ``SECTOR_REQUESTS``
only, because no slot of the sector is open. The output data is the same in
every case, and only ``SECTOR_REQUESTS`` and ``SECTOR_REREADS`` show the
difference.

While a lane has no free slot, or its request queue is full, its table takes no
element, joins included, until a slot or a queue entry frees.

8. Registers
============

8.1 Access
----------

The registers are 32 bits wide at byte addresses that are multiples of four. The
block accepts the address and data of one write, in any order, and one read at a
time, and takes a new access only after the previous response has been accepted.
When a write and a read are accepted in the same cycle, the write takes effect
first. An access to an address that is not a multiple of four, or to an address
that no register occupies, completes with SLVERR (``2'b10``), and a read then
returns zero. Writes to read-only registers are ignored and complete with OKAY.
Write strobes are honoured byte by byte: ``IRQ_ENABLE`` takes byte 0,
``DRAIN_CYCLES`` bytes 0 and 1, and ``STATS_CLEAR`` and the clearing of
``IRQ_STATUS`` need ``wstrb[0]``.

8.2 Map
-------

The register map is given below. Bits that no field names read 0 and ignore
writes. Counters are 32 bits, count core-domain events, wrap, and are cleared by
the core reset and by ``CONTROL.STATS_CLEAR``. While the core domain is in
reset, counters read as zero. ``DESC_ACCEPTED`` and ``DESC_REJECTED`` count a
descriptor when the distributor parses its header, and ``FRAMING_ERRORS`` when
it parses the descriptor's last index beat. A beat can be parsed several beats
after the port took it.

.. table:: Registers

   =======  ===================  ======  ===========  ===================================================
   Offset   Name                 Access  Reset        Content
   =======  ===================  ======  ===========  ===================================================
   0x000    ``ID``               RO      0x53474501   identity and version
   0x004    ``CONTROL``          RW      0            bit 0 STATS_CLEAR: write 1 to clear every counter;
                                                      reads 0
   0x008    ``STATUS``           RO                   bit 0 DRAIN, bit 1 CORE_RESET, bit 2 SB_RESET,
                                                      bits 15:8 lane busy, bit 16 BRIDGE_BUSY
   0x00C    ``IRQ_STATUS``       RW1C    0            bit 0 REJECT, bit 1 FRAMING, bit 2 DROPPED,
                                                      bit 3 DRAIN_DONE
   0x010    ``IRQ_ENABLE``       RW      0            same bits as ``IRQ_STATUS``
   0x014    ``DRAIN_CYCLES``     RW      1024         bits 15:0, drain length after a core reset
   0x018    ``SLOTS``            RO      48           slots per lane
   0x020    ``DESC_ACCEPTED``    RO      0            descriptors accepted
   0x024    ``DESC_REJECTED``    RO      0            descriptors rejected
   0x028    ``FRAMING_ERRORS``   RO      0            descriptors with a misplaced ``tlast``
   0x02C    ``SECTOR_REQUESTS``  RO      0            requests sent to the PHY, re-requests included
   0x030    ``SECTOR_RETURNS``   RO      0            returned sectors accepted
   0x034    ``RETURNS_DROPPED``  RO      0            returned sectors dropped
   0x038    ``SECTOR_REREADS``   RO      0            second slots opened for an open sector
   0x03C    ``RETRIES``          RO      0            retries taken
   0x040    ``VECTORS_OUT``      RO      0            vectors sent, rejections included
   0x800    PHY window           RW                   0x800 to 0xFFC: PHY register (offset - 0x800) / 4
   =======  ===================  ======  ===========  ===================================================

``irq`` is registered on ``lite_clk``. It is high when any bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``, and follows both at the next ``lite_clk``
edge. A status bit is set by its event and cleared by writing 1. When an event
and the clearing write come in the same cycle, the bit stays set. When
``STATS_CLEAR`` and an event come in the same cycle, the counter is cleared and
the event is not counted. ``IRQ_STATUS`` lives in the core domain and is cleared
by the core reset. DRAIN_DONE is set ``DRAIN_CYCLES`` + 5 core cycles after the
cycle in which ``core_rst_n`` rises at the pin (one cycle more when the rise
meets a clock edge), also with ``DRAIN_CYCLES`` at 0. During a core reset
STATUS.DRAIN reads 1 unless ``DRAIN_CYCLES`` is 0. A register write takes effect
in the first core cycle of the ``lite_clk`` cycle after it is accepted, and that
is the cycle that the same-cycle rules above refer to.

A lane can drop a return and a retry in the same cycle but passes one drop a
cycle to ``RETURNS_DROPPED``, and holds the rest in a backlog of up to 127.
The count is exact while the backlog does not fill, which holds for any
chiplet that returns only the sectors it was asked for, since a lane has at
most 48 requests open. A chiplet that sends one lane more than about 250
unrequested sectors back to back makes the counter read low by the drops
beyond the backlog.

8.3 PHY configuration window
----------------------------

An access to the window is carried to the PHY's configuration port in the
``sb_clk`` domain by a request and acknowledge handshake, and its AXI4-Lite
response is given when the PHY acknowledges. A write must have ``wstrb`` all
ones, or it completes with SLVERR and is not passed on. While the sideband
domain is in reset, an access completes at once with SLVERR. One PHY access is
in progress at a time. STATUS.BRIDGE_BUSY is set while an access is in progress,
and stays set after the response until the sideband handshake has returned to
idle, up to about four ``sb_clk`` cycles. An access abandoned by a
register-domain reset keeps it set until the PHY has acknowledged that access
and the handshake is idle. The next access waits for that. A read and a write
to the window that are accepted in the same cycle are carried write first.

9. Lane partition ports
=======================

The lane ``sge_lane`` is a hardened partition, placed eight times. Every lane
port is registered inside the lane. The ports are listed below with their
protocol.

.. table:: Ports of ``sge_lane``

   ======================  =====  ======  ==========================================================
   Port                    Dir    Width   Function
   ======================  =====  ======  ==========================================================
   ``core_clk``            in     1       core clock
   ``core_rst_n``          in     1       synchronized core reset, used synchronously
   ``scan_en``             in     1       scan shift enable
   ``scan_in``             in     4       chain inputs
   ``scan_out``            out    4       chain outputs
   ``cfg_issue_enable``    in     1       0 during the drain: no request is sent
   ``idx_desc_valid``      in     1       a descriptor for this lane
   ``idx_desc_base``       in     40
   ``idx_desc_size``       in     2       element size code 0 to 3
   ``idx_desc_count``      in     9       1 to 256
   ``idx_desc_dest``       in     8
   ``idx_desc_id``         in     8
   ``idx_valid``           in     1       one index word
   ``idx_data``            in     64      index 2j in bits 31:0, index 2j+1 in bits 63:32
   ``idx_word_credit``     out    1       one index buffer word freed
   ``idx_desc_credit``     out    1       one descriptor entry freed
   ``req_valid``           out    1       one sector request
   ``req_tag``             out    7       {generation, slot}
   ``req_sector``          out    35      sector address, byte address bits 39:5
   ``req_credit``          in     1       one entry of the lane's request queue freed
   ``ret_valid``           in     1       one returned sector
   ``ret_tag``             in     7       {generation, slot}
   ``ret_data``            in     256
   ``ret_retry_valid``     in     1       request this tag again
   ``ret_retry_tag``       in     7       {generation, slot}
   ``out_avail``           out    1       a finished vector is at the head of the lane
   ``out_beats``           out    7       beats of that vector, 1 to 64
   ``out_due``             out    8       index words left before the next vector needs the
                                          head vector's rows, 255 for none
   ``out_pull``            in     1       send one beat
   ``out_valid``           out    1       one vector beat
   ``out_data``            out    256
   ``out_keep``            out    32
   ``out_last``            out    1
   ``out_dest``            out    8
   ``out_id``              out    8
   ``stat_busy``           out    1       a descriptor or vector is in the lane
   ``stat_returned``       out    1       one return accepted
   ``stat_dropped``        out    1       one return dropped
   ``stat_reread``         out    1       a second slot opened for an open sector
   ``stat_retry``          out    1       one retry taken
   ======================  =====  ======  ==========================================================

The lane partition follows these rules at its ports:

- The distributor holds 128 word credits and 4 descriptor credits for each lane
  after reset, spends one per word or descriptor sent and gets one back for each
  ``idx_word_credit`` or ``idx_desc_credit`` pulse. It sends a descriptor's
  ``idx_desc_valid`` no later than its first index word, and then exactly
  ``ceil(count/2)`` words, two indices each, the last word's high half unused for
  an odd count.
- The lane holds 4 request credits after reset, spends one per ``req_valid``
  and gets one back for each ``req_credit`` pulse.
- ``ret_valid`` and ``ret_retry_valid`` may be high in the same cycle, for
  different tags. A lane takes one of each a cycle, with no back-pressure.
- ``out_avail`` and ``out_beats`` describe the finished vector at the head. A
  pull at the lane's pins in cycle ``t`` gives the beat at the lane's pins in
  cycle ``t + 4``. After the first pull of a vector at cycle ``t``, ``out_avail``
  and ``out_beats`` describe the next vector from cycle ``t + 2``, except for a
  next vector placed 4 bytes late in staging, for which ``out_avail`` rises only
  after the last pull of the vector before it. The merger
  pulls exactly ``out_beats`` beats for each vector, and none while it cannot
  tell a fresh ``out_avail`` from the one it has used.
- ``out_due`` is 255 while the lane has 64 or more free staging rows or reads
  no descriptor. Otherwise it is the number of index words of the descriptor
  being read that are not yet read, or 0 while a vector waits for its staging
  allocation or the descriptor being read has none yet. It only orders the merger's service and
  carries no obligation.
