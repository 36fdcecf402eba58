.. ============================================================================
.. verification.rst  Top-level testbench of Sapajou-SGE
.. ============================================================================

===============================
Sapajou-SGE top-level testbench
===============================

1. Structure
============

The testbench ``sge_tb`` drives ``sge_top`` (instance ``dut``) only at its ports
and checks every output vector, every request at the PHY pins and every
register that the interface specification defines. It is written from the
interface specification and the design review, and it reads nothing inside the
engine. The PHY inside the engine is the behavioural model ``d2d_phy``, which
exchanges beats with the testbench through the package ``sge_phy_link_pkg``.

One check looks inside the engine. It is bound to every instance of the kit's
clock gate cell (``ICGx1_ASAP7_75t_R``) and checks that each gated clock rises
only at a rising edge of ``core_clk``, and only when the gate's enable or the
bench's own scan enable was high while the clock was low. The scan enable is
taken from the bench, not from the cell's pin, so a gate whose scan enable pin
is wrong is seen. The sign-off rules keep the design's own
bench at the ports, so the check is in the sign-off's extra bench, which is the
same testbench with the check's file added and runs ``dense32`` (section 11).
``make bench`` builds the testbench with the check, so every run there has it.

The parts are listed below.

.. table:: Parts of the testbench

   ====================  ==============================  =====================================================
   Part                  File                            Function
   ====================  ==============================  =====================================================
   Top, drivers, checks  tb/sge_tb.sv                    clocks, resets, stream and AXI4-Lite drivers, chiplet
                                                         model, vector scoreboard, register checks, the runs
   Link package          tb/sge_phy_link_pkg.sv          transmit requests seen, receive beats to drive,
                                                         ``tx_ready`` rate, PHY register file and access log
   PHY model             views/d2d_phy_model.sv          the pins of ``d2d_phy``; takes a transmit beat when
                                                         ``tx_valid`` and ``tx_ready`` are high, drives one
                                                         receive beat a cycle, answers a configuration access
                                                         after ``cfg_ack_delay`` ``cfg_clk`` cycles with a
                                                         one-cycle ``cfg_ack``
   Reference model       model/sge_model.py              descriptor rules, addresses, vector bytes, ``tkeep``,
                                                         memory pattern, sector reads and lane retries
   Directed cases        tests/cases/coalesce.mem        coalescing cases written by model/gen_cases.py
   Clock gate check      tb/sge_gate_check.sv            bound to each clock gate cell; reports a rise of its
                                                         ``GCLK`` at any time other than the last ``core_clk``
                                                         rise, which the clock process stamps in ``core_rise``,
                                                         and a rise with ``ENA`` and the bench's ``scan_en``
                                                         low in the low phase before it
   Build and runs        mk/bench.mk                     ``make bench``, ``make bench-rate`` and ``make
                                                         bench-four-state``
   ====================  ==============================  =====================================================

The clocks are generated as the specification gives them. ``core_clk`` takes its
period from ``+period_ns`` (0.943 ns by default), ``lite_clk`` toggles on every
rising edge of ``core_clk`` in the same process, so their rising edges are
aligned, and ``sb_clk`` runs at 10 ns with its first edge at 3.137 ns. Every
reset is asserted and released a fraction of a period away from any clock edge.
At start-up all three resets are low, the sideband and register domains are
released first, ``DRAIN_CYCLES`` and ``IRQ_ENABLE`` are written while the core is
still in reset, and the run starts after the drain.

Stream inputs are driven just after the rising edge and outputs are sampled at
the falling edge, so a transfer is decided on values that are stable. Register
inputs are driven 50 ps after a ``lite_clk`` edge and sampled at the last
``core_clk`` falling edge before the next one. Each AXI4-Lite channel pair is
served by one process that takes jobs from the runs.

2. Chiplet model
================

The chiplet answers every request seen at the transmit pins once, after a
latency that the run sets (fixed, or uniform between two bounds, with a share of
the returns held for a second, longer range). It builds
return flits of four beats as the specification lays them out, queues them
behind the PHY's receive queue so that flits follow each other without a gap,
and follows the following rules.

- A flit takes up to seven sectors whose latency has passed, in request order or
  at random. A flit may be partly filled, with its sectors at random positions.
- A field whose sector-valid bit is 0 carries random data and, where the run
  asks for it, the tag of a request that is still waiting.
- Sector ``s`` of address ``A`` holds ``memory_byte(A + j)`` in byte ``j``. Each
  8-byte word is the splitmix64 hash of its word address (``A >> 3``), so a sector
  or word from the wrong place differs in every byte.
- A return that the engine must drop carries the hash of another key, so that if
  it were taken, the vector would show it.
- Options: pairs of one lane in the two halves of a beat, beats of two different
  lanes only, a repeated tag while the slot waits under the other generation,
  tags of idle slots and of slot numbers past ``SLOTS``, and directed flits with
  chosen sectors at chosen positions.
- In a retry storm each flit carries six sectors of one lane in beats 1 to 3 and
  a sector of another lane in beat 0. The lane is the next one, from a rotating
  start, that has six sectors due.
- A copy of a return already answered carries the real data. Whether the engine
  takes it depends on its slot's state, so the run that sends it counts it.
- When the core is reset, every request not yet answered is returned during the
  drain, and what the PHY still held at the reset comes out first. No return is
  placed within 12 cycles of the end of the drain, where either count would be
  right.
- Where a probe sector is due within four cycles, no other flit is started, so
  that the probe lands on its cycle.

The retry rule of the specification is followed beat by beat. Each lane takes
one sector a cycle and holds one more, and a sector that finds both taken is
expected back as a request with its own tag. The count this gives must equal both
the requests seen again with an answered tag and ``RETRIES``. Of two sectors of
one lane that find the hold register taken, the model retries the low half
unless it carries the generation and slot of the lane's last retry, and then the
high half. A core reset clears the kept tags. The model also follows the beats
of the drain, where the lanes drop every sector but the select stage still
retries and keeps tags.

A copy in a beat that has a retry for its lane may be the retried sector. If its
tag's request is out at that time, the lane may then request the tag a second
time, which the protocol allows and the request check of section 3 does not.
The chiplet model therefore fails the run when a run sends such a copy, and the
request check holds for every run that passes.

Times are kept as the edge number at which the receiver samples a beat. The
pin-to-pin latency is the sampling edge of a sector's receive beat less that of
its request's transmit beat.

3. Checks
=========

The checks that every run applies are listed below.

.. table:: Checks in every run

   ==========================  ===============================================================================
   Subject                     Check
   ==========================  ===============================================================================
   Vectors                     matched by ``tdest`` and ``tid`` to a descriptor in flight; every byte under
                               ``tkeep``, ``tkeep`` on every beat, ``tlast`` on the last beat only, ``tuser``
                               0, the beat count, no beat of another vector inside a vector
   Rejections                  one beat, ``tdata`` zero, ``tkeep`` all ones, ``tlast`` and ``tuser`` set
   Lanes                       the requests of one descriptor name one lane, and vectors of one lane leave in
                               descriptor order (the lane is read from the tags of sectors that only one
                               descriptor in flight needs)
   Requests                    only for a sector that a descriptor in flight needs; slot below ``SLOTS``;
                               never while the tag's earlier request waits; a new allocation of a slot flips
                               its generation; no request during a core reset or before the drain ends;
                               address bits 4:0 and reserved bits zero; at least one valid request a beat
   Configuration port          request, write, address and data steady until ``cfg_ack``, ``cfg_req`` low in
                               the cycle after it, no request while ``cfg_rst_n`` is low
   Ports in reset              ``s_axis_tready``, ``m_axis_tvalid`` and ``tx_valid`` low while ``core_rst_n`` is
                               low; ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` and ``irq`` low
                               while ``lite_rst_n`` is low; no ``bvalid`` or ``rvalid`` without an access
   Counters at the end         ``DESC_ACCEPTED``, ``DESC_REJECTED``, ``FRAMING_ERRORS``, ``SECTOR_REQUESTS``,
                               ``SECTOR_RETURNS``, ``RETURNS_DROPPED``, ``RETRIES`` and ``VECTORS_OUT`` equal the
                               testbench's own counts; ``SECTOR_REREADS`` at most ``SECTOR_REQUESTS``
   Counters in traffic         where a run reads them in traffic, each read lies between the testbench's count
                               a lag before its address was taken and its count 2 cycles after the data came
                               back, and never goes down (section 7)
   Interrupt at the end        ``IRQ_STATUS`` equals the events seen since it was last cleared, and ``irq`` equals
                               any bit set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``
   Idle                        ``STATUS`` shows no drain, no reset, no busy lane and no busy bridge
   Watchdog                    no progress for 3000 cycles while work is outstanding, or more than 200,000
                               cycles in a run, ends the run with ``BENCH FAIL``
   ==========================  ===============================================================================

A run prints ``BENCH PASS`` as its last line only when no check failed, and
otherwise ``BENCH FAIL`` with the run's name, the count and the first failure.
Every failure is printed with its simulation time and core cycle.

4. Runs
=======

The twelve runs are listed below with the review finding or design decision
that each covers. The times are those of one Verilator run on the full design;
all twelve take about 24 s of processor time together (``make bench`` on the
commit that added section 12, 24.1 s). The protocol and registers rows were
measured again when those runs gained the cases of sections 8 and 13, on a
machine where all twelve took 12.6 s. The protocol row was measured again when
it gained the re-requests that wait together for credits and the drop backlog
at its limit, on a machine where all twelve took 17.3 s, and the backpressure
row when it gained the case of section 14, on a machine where all twelve took
17.1 s, and the workload row when its windows grew to 20,000 cycles, on a
machine where all twelve took 29.2 s. The protocol row was measured again
when it gained the kept retry tag cases, on a machine where all twelve took
19.5 s before the workload's windows grew. The sign-off allows twelve runs at
most and asks for all of them within 40 s.

.. table:: Runs

   ============  ==========================================================  ===========  ============================  ======  =====
   Run           Covers                                                      Review       Figure                        Cycles  Time
   ============  ==========================================================  ===========  ============================  ======  =====
   workload      random 16-byte gathers, 8-index descriptors then 2 KB       R2, R3, R10  ``sectors_per_kcycle``,       46,300  7.6 s
                 ones, slot lifetime 290 x ``SLOTS`` / 64 without a                       ``slot_lifetime_cycles``,
                 backlog; the link full for 20,000 cycles with each                       ``pin_latency_cycles``
   dense32       contiguous 32-byte elements in 2 KB descriptors; then       output rate  ``beats_per_kcycle``          8,000   0.7 s
                 finished vectors of one lane held back to back, 14 pairs
                 in all lanes, 3 with a shifted follower (no idle cycle,
                 at most four behind a shifted one)
   dense4        contiguous 4-byte then 8-byte elements, odd and even        R2           ``dense4_bytes_per_kcycle``,  4,700   0.6 s
                 word starts                                                              ``dense8_bytes_per_kcycle``
   coalesce      28 directed cases from the reference model: odd starts,     R1, R4, D6,  none                          30,800  4.4 s
                 parity changes, repeated 4-, 8-, 16- and 32-byte elements,  mutant
                 the top of the address space; requests per case at the      check
                 pins, ``SECTOR_REQUESTS`` and ``SECTOR_REREADS``; then the
                 ordering sequences of section 12: bank 2's halves written
                 last in one-row vectors through every lane's ring, a row
                 reused after its last write, a flush pair over a stalled
                 pipeline, a first word read while an allocation waits
   retire        a sector's slot retiring as later pairs join it, swept      R1, R8       ``slot_overhead_cycles``,     10,000  1.4 s
                 cycle by cycle, twice; 4,000 cycles of hot sectors with                  ``retire_meet_lane_slots``
                 full tables; probes in slots 46 and 47 of every lane
                 (section 6); counters read in traffic
   reject        every rejection rule, the 2 KB and 256-index limits,        R3, R5       none                          16,800  3.0 s
                 framing errors, junk in ignored fields, a random mix
                 with gaps; 640 short descriptors with the counters read
                 in traffic; seven counters read in the cycle of a carry
                 (section 7)
   core_reset    core reset alone in traffic, a descriptor offered in the    R6, drain    none                          8,400   1.1 s
                 first cycle after it, returns during the drain, a reset
                 released while the register domain is in reset (1024-cycle
                 drain), then eight pulses of one to four cycles in
                 traffic, each a few cycles after a transmit beat, with a
                 register read in the first cycle after it and a 64-cycle
                 drain
   lite_reset    register reset alone in traffic and during accesses, an     R6 case B    none                          2,200   0.3 s
                 access in the first cycle after it, a reset shorter than
                 one ``sb_clk`` period while ``cfg_ack`` is high, and one
                 while the access waits in the sideband domain
   sb_reset      sideband reset while a PHY access waits, SLVERR at once     R6 case A    none                          2,100   0.2 s
                 while held, an access in the first cycle after it
   protocol      two sectors of one lane in a beat, a flooded lane (eight    R7, R8,      none                          44,500  5.0 s
                 retries), repeated tags after reuse, idle-slot tags,        D1, D2
                 retried tags met by copies of their returns in every lane,
                 a second retry of a waiting slot, the kept retry tag
                 across other lanes' retries and core resets,
                 re-requests of several slots waiting for credits,
                 re-requests among new requests, a lane's drop backlog
                 filled (section 8),
                 3,000 cycles of retry storm with every table full,
                 partly filled flits, junk in invalid fields
   backpressure  ``tx_ready`` at 35 to 80%, ``m_axis_tready`` at 15 to 55%,  D7           none                          19,000  2.0 s
                 gaps on ``s_axis``, random latency 5 to 200 and order,
                 random register timing, rejections in the mix, counters
                 read in traffic; then three 2 KB vectors a lane with
                 ``m_axis`` stalled and single beats one cycle in six
                 (section 14)
   registers     reset values, read-only writes, SLVERR addresses, RW1C,     R9 (part)    none                          11,900  1.0 s
                 masking, ``STATS_CLEAR``, a write and a read in one cycle,
                 the PHY window at both ends, partial strobes,
                 ``BRIDGE_BUSY``, a window read behind a window write
                 (section 13), then 300 cycles of scan shift
   ============  ==========================================================  ===========  ============================  ======  =====

Every run also prints ``FIGURE cycles``. The workload measures the engine's own
share of a slot lifetime first, by the probe of the retire run (section 5), and
sets the chiplet latency so that the lifetime without a chiplet backlog is
``290 x SLOTS / 64`` cycles: the measured share, the latency, and 3 cycles of
flit framing (the wait for the next flit and for the sector's beat). On the
present design that is 218 cycles, a share of 13 and a latency of 202 cycles
from the transmit edge, so about 205 cycles between the pins. The
specification (section 6.1) quotes a share of 10 cycles and about 207 cycles
between the pins; the run keeps its own measurement. The chiplet answers
oldest first and takes every transmit beat at once, and the output is always
ready.

With ``+chiplet_latency=N`` the rate windows use a chiplet latency of N cycles
from the transmit edge instead. The probes still run, the run notes the derived
latency beside the one it used, and ``pin_latency_cycles`` gives the one used.
A value that is not a whole number from 1 to 9999 fails the run. Without the
plusarg, as in the sign-off, the run sets the derived latency.

The probe takes one sector's smallest gap behind waiting re-requests, so it
reads more than the engine's mean share. At full rate a full table gives a slot
lifetime of 8 x 48 / 1.75 = 219.4 cycles (specification, section 6.1), and the
run's sectors spend a mean of 210 cycles between the pins, which puts the mean
share near 9.4 cycles. With that share the requirements' 217.5 cycles leave the
chiplet about 208 cycles between the pins, or about 205 from the transmit edge,
3 cycles more than the derived latency. Section 10 gives the windows at 203 to
205.

With ``+flit_fields=random`` the chiplet still answers the oldest due requests,
up to seven a flit, but puts them in fields drawn from the seed rather than
field 0 first. The interface specification (section 6.2) lets any tag take any
field, and random fields bring two sectors of one lane into one beat far more
often, so the retry rule of the select stage (specification, section 2.3) is
exercised at full rate. The probes that set the latency keep the field order.
Without the plusarg, as in the sign-off, the answers fill the fields in order.
At its end the run notes how many sectors were retried twice in a row, that is
a tag requested a third time with no new allocation of its slot in between,
and the longest run of retries of one tag.

The run then feeds 8-index descriptors and, once no 8-index vector is left,
2 KB descriptors, with a descriptor beat offered whenever one waits. For each
feed it waits until the link has carried full flits back to back for 1000
cycles, and counts the sectors in the flits that start in the next 20,000
cycles. A full link carries 35,000, seven sectors every four cycles, and any
other count fails the run with the feed, the count and the first flits that
were short or missing. The run also fails if the link is not full for 1000
cycles in a row within 10,000 cycles, or if 8-index vectors are still in flight
10,000 cycles after the feed turned to 2 KB descriptors.

The engine's timing does not depend on the gathered addresses, so a feed that
is back to back from its start gave every seed the same flits, and only the
data changed. Each feed therefore starts with 256 to 767 cycles, drawn from
the seed, in which 30% of the cycles offer no descriptor beat.

The figures ``sectors_per_kcycle_short`` and ``sectors_per_kcycle_long`` are the
two counts per 1000 cycles, and ``sectors_per_kcycle`` is the lower of them.
``window_sectors_short``, ``window_sectors_long``, ``window_retries_short`` and
``window_retries_long`` give each window's sectors and the retries of the lane
model in it. The dense rates count whole vectors between the first and last one
completed in a window of 1500 cycles, and the beat rate counts beats in a window
of 1000 cycles with the output saturated.

5. Probe of the slot lifetime
=============================

A probe is a descriptor of 64 4-byte elements, 32 pairs. Pair 0 opens sector X at
bank 0, pairs 1 to 28 each read a sector of their own, and pairs 29 to 31 join X
at banks 1 to 3 in three consecutive cycles. The return of X is swept from probe
to probe. When X's slot retires before a late pair is compared, that pair opens
a new read, so X is read once or twice and never three times, and the fillers
once each. The smallest gap between X at the receive pins and its second request
at the transmit pins is the engine's issue and return share of a slot lifetime
(13 cycles on the present design in the workload run and 12 in the retire run,
because re-requests of retried fillers leave ahead of the second request of X). The
retire run checks every probe's data and counts, and fails unless the sweep
gives both outcomes.

6. Hot sectors and the top slots
================================

A lane allocates its slots in turn, so random traffic reaches the top slot
numbers only while the table is nearly full. The retire run therefore feeds
4-byte and 8-byte descriptors of 8 to 64 indices drawn from 12 sectors, for
4,000 cycles. Half the returns come back 2 to 12 cycles after their request and
half after 300 to 600 cycles, so the long ones keep the tables nearly full and
the short ones retire slots while later elements of the same sector are
compared. A request at the transmit pins no more than the probe's smallest gap
(9 cycles) after its sector's return at the receive pins, from the same lane,
marks a compare in the retire cycle. Such requests reach 255 of the 384 lane
slots, the figure ``retire_meet_lane_slots``, and requests of any kind reach
371.

Slots 46 and 47 are reached by pinned probes. A lane keeps the free slot that
it chose during earlier traffic, which may be a high one, so every lane first
takes one single-pair descriptor and goes idle. Every lane then takes a cold
vector of 46 pairs of 4-byte elements, one sector a pair, whose requests the
chiplet holds, so slots 0 to 45 stay open with one bank taken each. A probe is
the 48-element version of the probe of section 5. Pair 0 opens X, pairs 1 to 20
join the cold slots at banks that no earlier probe used, and pairs 21 to 23 join
X at banks 1 to 3. X therefore takes slot 46 or 47, whichever the lane allocates
next, and its late pairs meet its retire there. A first batch of eight probes
sweeps X's latency 2 cycles apart and finds the longest latency that still reads
X twice. Five more batches use that latency and the two below it, with one batch
of longer latency in the middle, which moves each lane's next X to the other top
slot. The run fails unless a late pair met X's retire in both slots of every
lane, and X is read once or twice in every probe.

7. Counter reads
================

A process reads the counters that a run names, one after another, while
traffic flows. The testbench records its own count of each counter at every
cycle, and a read must lie between the count a lag before its address was taken
and the count 2 cycles after its data came back. The lag is 2 cycles for the
counts taken at the transmit pins and 10 cycles for ``SECTOR_RETURNS``,
``RETURNS_DROPPED`` and ``RETRIES``, which the lanes count up to eight cycles
after the receive pins. ``DESC_ACCEPTED`` and ``DESC_REJECTED`` count a header
when the distributor parses it, which may be hundreds of cycles after the port
took it while the lanes hold off, so their lower bound is the count of headers
followed by four more beats at the port, since the fourth needs the header's
entry of the distributor's four-beat buffer. A read never goes down, and
``SECTOR_REREADS`` never exceeds ``SECTOR_REQUESTS``. From a random start
(seed 2) ``DESC_ACCEPTED`` lagged the port by 64 cycles.

A counter that adds in 8-bit pieces with a registered carry has the carry still
on its way in the first cycle after its low byte wraps, and a read must add it
there. The reject run reads seven counters in exactly that cycle. For each one
it first finds, in an
idle engine, the latest start of a single event, relative to a read posted at a
fixed point, that the read still shows. A read that just shows an event samples
the counter in the first cycle of its new value. The counter is then brought to
255 modulo 256 and the same event and read are repeated. The read must show
exactly one more than before the event, and a read that does not show it at all
fails the run, because the carry would then go untested. The events are listed
below.

.. table:: Events of the carry probes

   ===================  ==============================================================
   Counter              Event
   ===================  ==============================================================
   ``DESC_REJECTED``    one descriptor of one beat with a size code of 4 to 7
   ``VECTORS_OUT``      the same, whose rejection beat is one vector
   ``DESC_ACCEPTED``    one descriptor of one 8-byte element
   ``FRAMING_ERRORS``   the same with ``s_axis_tlast`` on its header beat
   ``SECTOR_REQUESTS``  one descriptor of one 8-byte element
   ``SECTOR_RETURNS``   the return of a request that the chiplet held
   ``RETURNS_DROPPED``  one return whose slot number is 63, past ``SLOTS``
   ===================  ==============================================================

8. Retried tags and copies of their returns
===========================================

The protocol run places two sectors of one lane in each of beats 1 and 2 of a
flit, in every lane, so that one of the four finds the hold register taken and
is retried. It then sends copies of the first returns, with their real data, in
four ways.

- With the transmit port stopped and each lane's request queue full, so that
  the re-request waits in the table, a copy of each of the four returns comes
  one a beat. The retried slot takes its copy, which cancels the re-request, and
  the other three copies are dropped. ``SECTOR_REQUESTS`` must grow by the 320
  sectors of the eight vectors and no more, ``RETRIES`` by 8 and
  ``RETURNS_DROPPED`` by 24.
- With the transmit port running, the copy of the retried tag comes after its
  re-request has left. The slot retires on the copy, and the answer to the
  re-request must be dropped, so ``SECTOR_REQUESTS`` grows by 328, ``RETRIES`` by
  8 and ``RETURNS_DROPPED`` by 8.
- The two beat 2 sectors come again 4 to 9 cycles after the retry, every
  distance in every lane, with a request credit free. The re-request then
  leaves in its retry's own cycle (interface specification, section 6.3), so at
  every distance it must have left and its answer must be dropped. The lanes
  are copies of one partition, so the run also fails unless all eight make the
  same choice at each distance. A copy two cycles behind a retry, in beat 0 of
  the next flit, is checked the same way in every lane.
- With the transmit port stopped behind full request queues, so that each
  lane's re-request waits for a credit, the port starts again from 6 cycles
  after to 8 cycles before the beat with copies of both beat 2 sectors, every
  distance in every lane, so that at one distance the freed credit and the
  cancelling copy reach the lane in one cycle. A copy that reaches the lane
  before its re-request has left must cancel it, and otherwise the re-request
  leaves once and its answer is dropped; all eight lanes must choose alike at
  each distance, and ``SECTOR_REQUESTS`` and ``RETURNS_DROPPED`` must each grow
  by one for every re-request seen at the transmit pins.

Two cases then check the order in which a lane requests again.

A second retry of a waiting slot. Every lane takes 40 sectors whose answers the
chiplet holds, the transmit port stops, and 13 more sectors fill each table
behind it, so that no lane has a request credit left. In each lane a pair T
(low) and C (high) of held sectors meets the taken hold register, and T is
retried; where T would carry the lane's kept tag, the two change places. In the
next beat that can hold a pair, a pair Z and W meets it again and Z is retried,
so that Z and not T is the kept tag when copies of T and C, as a pair, meet the
hold register 2 to 14 beats after T and C. Single sectors fill the other beats
and keep the hold register taken. Each lane takes its own distance, and two
rounds give every distance. T is thus retried twice while its re-request waits
in the lane, and the second retry must change nothing. Once the port runs
again, the lane must request T and Z once each and C never, behind the four
requests that hold its credits. ``RETRIES`` must grow by three a lane, and the
copy of C finds its slot retired and counts in ``RETURNS_DROPPED``. The lane
model must have retried T, Z and T.

The kept retry tag. Every lane takes 21 sectors whose answers the chiplet
holds, with the transmit port running. Six steps follow, and in each step
every lane in turn takes one flit: a pair that takes the hold register in beat
1 and a pair in beat 2, one of which the lane must retry. Between two steps of
a lane, the seven other lanes, its neighbour in the pair among them, each
retry a sector. The steps are listed below.

.. table:: Steps of the kept tag case

   ====  ==========================================  =======  ==========================================
   Step  Beat 2, low and high                        Retried  Shows
   ====  ==========================================  =======  ==========================================
   1     X and P, X not the lane's kept tag          X        the low half
   2     the answer to X's re-request and Y          Y        the kept tag held, per lane
   3     V and Q                                     V        the low half
   4     Z and W                                     Z        the low half
   5     the answer to V's re-request and R          V        the kept tag follows the last retry
   6     the answer to V's second re-request and S   S        V kept again after its retry in step 5
   ====  ==========================================  =======  ==========================================

In each step the tag that each lane requests again at the transmit pins must
be the one in the table and the one that the lane model retried, with no other
re-request. ``RETRIES`` must grow by one a lane, ``SECTOR_RETURNS`` by three,
``SECTOR_REQUESTS`` by one and ``RETURNS_DROPPED`` not at all. Once the answers
are released, every vector must leave with its data, X's from its delivery in
step 2.

Nothing kept over a core reset. With nothing in flight, the core is reset, so
that the drain returns nothing, and every lane takes a descriptor of four held
sectors, which after the reset take generation 1. Each lane retries the low
half of its beat 2, the tag of which it now keeps. After a second reset the
same descriptors follow, their slots take the same tags again, and the sector
with the tag retried before the reset is placed in the low half. The lane must
retry it, with the same counts as in the steps above.

On the select stage before the kept tag, which always retries the low half,
built in place of the present one in a hand build of this testbench, the
protocol run fails in steps 2 and 6 of the kept tag case, in all eight lanes,
with 16 errors and no other failure. The after-reset case and the second retry
of a waiting slot pass there, since they expect the low half to be retried.

.. table:: Protocol run on the select stage without the kept tag

   ==============================  ===================================================================
   Check                           Result
   ==============================  ===================================================================
   second retry of a waiting slot  passes
   kept tag, step 2                each lane requests X again in place of Y, for example lane 0: "low
                                   041 and high 005 with the hold register taken, requested 041
                                   again, expected 005"
   kept tag, step 6                each lane requests V again in place of S, for example lane 0: "low
                                   049 and high 014 with the hold register taken, requested 049
                                   again, expected 014"
   kept tag, other steps           pass
   after a core reset              passes
   counters and vectors            pass
   ==============================  ===================================================================

Re-requests of several slots waiting for credits. Every lane takes 12 or 13
sectors whose answers the chiplet holds, the transmit port stops, and ten more
sectors a lane take the lane's four credits and fill its request queue. The
held sectors then come back lane by lane, as a pair that takes the hold
register and one more pair for each retry, with single sectors in the beats
between to keep the hold register taken. The case runs with two retries a lane
three beats apart and with five retries a lane in consecutive beats, and a pair
that would fall in a beat 0 moves to the next beat. Every re-request then waits
in the lane for a credit. Once the port runs again, each retried tag must be
requested once, and no new request of the lane may reach the transmit pins in a
beat after its first re-request and before its last. The interface
specification gives no order among waiting re-requests, so none is checked.
``RETRIES`` must grow by the retries of the lane model and ``RETURNS_DROPPED``
not at all. On the present design four requests of each lane, five in one lane,
leave ahead of the re-requests and the rest behind them.

Re-requests ahead of new requests. A lane holds 30 slots whose answers the
chiplet keeps, and a descriptor of 32 new 32-byte sectors enters it. When the
first new request is at the transmit pins, the held sectors come back in five
flits, two a beat and one in each beat 0, so that 12 of them are retried within
15 beats while the transmit port takes every beat. A new request of the lane
then fails the case if it reaches the transmit pins more than 6 cycles after the
beat of a retried sector whose re-request has not yet left, counted over the
lane's retries and re-requests. A retried sector stands at the lane's retry
port 3 cycles after the receive pins, and the interface lets a new request leave
the lane's pins in the next cycle, which then passes the packer's queue and the
transmit register and reaches the transmit pins 6 cycles after the retried beat.
Four lanes take the case in turn. On the present design the first re-request
leaves 7 cycles after the first retried beat, the last new request before it 6
cycles after, and one new request leaves between the re-requests, 13 cycles
after the first retried beat, when the five re-requests then due have left and
the next retry is 6 cycles old.

A lane's drop backlog at its limit. A lane passes one drop a cycle to
``RETURNS_DROPPED`` and holds the rest in a backlog of up to 127 (interface
specification, section 8.2). An idle lane takes unrequested returns back to
back. Two flits with one sector in each beat come first, then whole flits of
seven sectors, then two more flits of one sector a beat. In beats 1 to 3 of a
whole flit the lane drops a delivered sector and a retried one in the same
cycle, so its backlog grows by one in each of those beats. The testbench keeps
the backlog cycle by cycle as the specification states it, and counts a drop
that finds the backlog at 127 as lost. The specification does not give the
cycle in which a retry reaches the lane against the sector delivered beside it.
The padding flits deliver a sector to the lane in every cycle from their first
beat to their last, so a retry that comes up to eight cycles early or late
still meets a dropped sector, and the count is the same. Lane 0 takes 43 whole
flits, whose 128th retry is the first drop lost, and lane 5 takes 60 and loses
52 of 436. ``RETURNS_DROPPED`` must grow by the drops that the model passes,
reads of it in traffic must follow the model within the lag of section 7, no
other counter may move, and the DROPPED bit of ``IRQ_STATUS``, cleared before
the flood, must be set after it. In whole flits the first drop is lost with
the lane's 301st sector, well above the specification's figure of about 250.

These two cases reach the last two branches of the lane that the runs left
uncovered, both in its sector table. One is the pick stage holding a
re-request while the send stage waits for a credit, and the other is the drop
backlog held at 127. The lane sign-off's coverage step runs this testbench,
without the clock gate check, and takes the lane through its eight instances
in the engine. It gave the figures below on the commit before the cases and on
the commit that added them.

.. table:: Lane coverage in the sign-off's coverage step

   =======  ============================  ==========  ==========
   Commit   Bench                         Lines       Branches
   =======  ============================  ==========  ==========
   33738e4  without the two cases         741 of 741  272 of 274
   ab5426e  with both cases               741 of 741  274 of 274
   =======  ============================  ==========  ==========

The retry storm then runs for 3,000 cycles with 8-index descriptors of random
16-byte elements and a latency of 60 to 160 cycles, which keeps every table
full. It gives about 1,850 retries, on 382 of the 384 lane slots, and requests
on all of them.

9. Reference model and directed cases
=====================================

The reference model reads a descriptor as the specification defines it. It
gives element addresses modulo 2^40, the vector bytes and ``tkeep``, the rejection
rules, the memory pattern, the lane retry rule, and the sector reads of a
descriptor alone in its lane. For the reads, elements are taken in order. An
element joins the open slot of its sector when its staging banks are free there,
or when the other 4-byte element of its staging word joined that slot just
before it, and otherwise opens a new slot, a reread when a slot was open. A
4-byte vector whose first element has address bit 2 set is placed 4 bytes later.
The counts assume that every return arrives after the last element reached the
table, so the coalesce run holds all returns until the transmit pins have been
quiet for 150 cycles.

``python3 model/sge_model.py`` runs the model's own cases (10 pass), and
``python3 model/gen_cases.py`` writes the directed cases. The coalesce run checks
the requests of each case at the pins, and the growth of ``SECTOR_REQUESTS``
less ``RETRIES`` and of ``SECTOR_REREADS`` for each group of cases.

10. Running
===========

``make bench`` builds the testbench with Verilator under build/bench/verilator
(about a minute on four threads) and runs every run named in the design's
description, each with ``+period_ns`` last. The files and runs of the sign-off's
extra bench are added to the same build and list, so the clock gate check is
in every run. ``make bench-four-state`` runs the same runs in the four-state
simulator under build/bench/four_state. Both print a table of results and
figures and fail unless every run ends with ``BENCH PASS``.

``make bench-rate`` runs the workload with the answers in random flit fields
(``RATE_ARGS``, by default ``+flit_fields=random``) on seeds 1 to 32
(``RATE_SEEDS``) with the same build, ``BENCH_THREADS`` at a time, one log a
seed under build/bench/rate. It prints each seed's result, the sectors and
retries of both windows, the sectors retried twice in a row and the run's time,
and fails if any seed fails. A seed fails unless its log exists, ends with
``BENCH PASS``, holds no error, gives all four window figures and the count of
sectors retried twice in a row, and its run exits with 0. The target also fails
if every seed ended on the same cycle, since the seeds then did not change the
stimulus. With ``RATE_ARGS=`` the seeds run with the answers in field order.
``RATE_LATENCY=N`` gives every seed ``+chiplet_latency=N`` (section 4), the line
above the table names the latency, and a seed whose ``pin_latency_cycles`` is
not N fails. Unset, the seeds run at the derived latency. One seed takes 5 to
8 s of processor time, and the 32 take about 40 s on six threads.

The figures below were measured with ``make bench-rate``, with random and with
in-order fields, on two builds of this testbench: the present RTL, whose select
stage keeps each lane's last retried tag (specification, section 2.3), and the
RTL before that change. Short windows name the seed, the feed and the count.

.. table:: Workload windows on seeds 1 to 32

   ===================  ========  ======  ==============================  ========  ========  =============
   RTL                  Fields    Passed  Short windows                   Retries,  Retries,  Retried twice
                                                                          8-index   2 KB      in a row
   ===================  ========  ======  ==============================  ========  ========  =============
   present              random    31      seed 30, 2 KB: 34,999           8 to 23   16 to 57  once in seeds
                                                                                              30 and 32
   present              in order  31      seed 30, 2 KB: 34,995           3 to 10   0 to 6    never
   before the kept tag  random    26      seeds 1, 22, 24 and 26,         8 to 25   16 to 57  12 times in
                                          8-index: 34,988 to 34,991;                          10 seeds
                                          seeds 26 and 30, 2 KB: 34,999;
                                          seed 31, 2 KB: 34,970
   before the kept tag  in order  31      seed 30, 2 KB: 34,995           3 to 10   0 to 6    never
   ===================  ========  ======  ==============================  ========  ========  =============

With random fields, the two RTLs give the same windows in every seed but 1, 22,
24, 26 and 31, all of which retried a sector twice in a row before the change.
Seed 30 falls one sector short on both, with a flit of 6 at cycle 30,342. In
field order both RTLs give the same figures in every seed, and seed 30 falls
short with flits of 5, 5 and 6 sectors at cycles 25,062 to 25,078 and no
sector retried twice.

The present RTL was measured again at the chiplet latencies that the
requirements allow, on commit 5c86179 with ``make bench-rate``, random fields,
four seeds at a time, and ``RATE_LATENCY`` unset, 203, 204 and 205. The
unset row repeats the first row of the table above.

.. table:: Workload windows of the present RTL by chiplet latency, seeds 1 to 32

   =============  ======  ==============================  ========  ========  =============
   Latency        Passed  Short windows                   Retries,  Retries,  Retried twice
                                                          8-index   2 KB      in a row
   =============  ======  ==============================  ========  ========  =============
   202 (derived)  31      seed 30, 2 KB: 34,999           8 to 23   16 to 57  once in seeds
                                                                              30 and 32
   203            28      seed 12, 8-index: 34,986;       7 to 35   21 to 67  once in seeds
                          seeds 16, 23 and 32, 2 KB:                          3, 11 and 12
                          34,997, 34,996 and 34,999
   204            30      seed 18, 8-index: 34,986;       5 to 32   19 to 50  once in seeds
                          seed 21, 2 KB: 34,994                               4 and 18
   205            29      seeds 2, 26 and 27, 2 KB:       8 to 21   20 to 57  once in seed 26
                          34,999, 34,996 and 34,990
   =============  ======  ==============================  ========  ========  =============

No latency passes every seed, and the seeds that fall short differ from one
latency to the next. The mean pin-to-pin latency that the run notes is 210
cycles in both windows of every seed at all four latencies. A build of the same
bench on the RTL before the kept tag passes 21, 28 and 23 seeds at 203, 204 and
205, and retries a sector twice in a row in 19, 13 and 18 seeds.

``make credit-proof`` runs the proof of section 11 under build/formal, and
``make credit-proof-fault`` runs it with ``test_mode`` left free, where it must
fail. CI runs both.

11. Mutant check
================

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, in the RTL as Yosys reads it, and runs every run of the design's bench
and of the extra bench on each. On commit e895d80,
``signoff run signoff/sge_top.toml --only mutants -j 4`` catches 29 of the 30
(96.7%, one more was proved equivalent) and all 20 control mutants, against
bars of 26 and 14, in 1159 s. The design's bench alone catches 28 of the 30
(93.3%), and only that count binds at a release. The mutants that earlier
testbenches left and the run that now catches each are listed below.

.. table:: Mutants caught by the added tests

   ======  =======  =====================================================================  ===============
   Number  Draw     Change                                                                 Run
   ======  =======  =====================================================================  ===============
   7       all      the counter read takes another counter's carry in flight               reject
   10      all      the clock of the distributor's header gate inverted                    dense32 of the
                                                                                           extra bench
   23      all      lane 5 takes a retry for slot 6 when it should drop it, and the        protocol
                    reverse
   27      all      lane 7 sees a re-request pending in slot 46 at all times               protocol
   90      control  lane 4 no longer cancels a re-request whose slot retires               protocol
   105     control  lane 1 lets an element join slot 46 in the cycle that it retires       retire
   ======  =======  =====================================================================  ===============

Number 10 makes the distributor's header registers load at the falling edge of
``core_clk``. Their data and enable come from registers of the rising edge, so
in zero-delay simulation they store the same values half a cycle early, and no
test at the ports can tell the mutant apart (a stream whose ``tdata`` is random
until 0.6 of the period still passes). The clock gate check of section 1 fails
it in the second cycle of the run, on the header gate's cell alone::

   BENCH FAIL: dense32: 1 errors, first: sge_tb.dut.u_distributor.u_header_gate.u_cell.u_gate_check: gated clock rose at 1.886 ns, core_clk last rose at 1.414 ns

Number 15 survives (number 16 in the draw on the RTL whose clock gates are
split by location, the same line, signal and fault). It leaves lane 1's
register of ``req_credit`` out of reset, so the register differs from the
design's only after a reset edge at which ``req_credit`` is high. The register is read only by the lane's credit counter,
and only through the input of its reset mux that a high ``reset_n`` selects.
The packer drives ``req_credit`` from a register cleared by its own copy of the
same synchronized reset, taken at the same edges, and while ``test_mode`` is low
the synchronizer holds that reset for at least three edges. The edge before the
lane's last reset edge is therefore in the packer's reset too, and
``req_credit`` is low at the lane's last reset edge. No port sequence in
functional mode can return a credit in that cycle, so no directed test was
added. With ``test_mode`` high the raw reset bypasses the synchronizer, and a
reset of one edge in traffic would leave lane 1 a fifth credit, but the
interface specification requires ``test_mode`` low in functional mode and
defines no traffic in test mode.

``make credit-proof`` proves this with the open formal tools. It reads the RTL
as the mutant check does, checks by selection that the register reaches no
state but the credit counter and only through that mux input, leaves the
packer's ``pop`` free, and shows by induction that the register equals its
reset-less copy whenever the lane's ``reset_n`` is high, from a power-on reset
with ``test_mode`` low. It passed in 26 s on commit e895d80.
``make credit-proof-fault`` leaves ``test_mode`` free and fails at step 2, with
``test_mode`` high through a reset of one edge. The sign-off's own proof allows
any inputs, so it keeps the mutant as a survivor. The runs are recorded in the
run record, Survivors of the mutant check.

12. Word order in staging rows and descriptor contexts
======================================================

The coalesce run ends with three sequences that drive the lane where random
traffic reaches seldom or never. They were written after the lane's mutant
draw on the RTL of the clock gate split left mutants that the bench did not
catch (section 11), from the RTL's description of the staging rows, the index
expansion and the streamer. The sign-off allows twelve runs, so they join the
directed run rather than forming a run of their own.

Late bank words. A staging row is complete once all eight of its word bits are
set, and a vector leaves once all its rows are complete. Each descriptor here
is one row of eight 4-byte elements, so that the row's completion alone lets
its vector leave. Words 0 to 3, 6 and 7 come from one sector that answers 20
cycles after its request, and words 4 and 5 (the two halves of bank 2) from
sectors of their own that answer after 60 and 120 cycles. The first pass
writes the low half before the high half, 136 rows in every lane, so that the
whole ring of 128 rows is used. One row a lane then gets the opposite order,
with the low half written last, and the engine stays quiet for 200 cycles, so
that the row is freed with nothing else returned to the lane since. The second
pass, with the low half last in every row, comes round the ring to that row.
A half marked written before its data, or marked again after its row was freed,
lets a row leave with the last vector's word, and the scoreboard sees it. Each
pass checks that every lane took at least 128 rows.

Context over a stall. A shifted 4-byte vector of 64 elements ends with a flush
pair, which takes its element from the held index and its base from the
vector's context after the last index word was read. With every return held,
each lane gets such a vector and two one-word descriptors behind it, the second
on another base. The table fills and the pipeline stops; the number of the
vector's pairs that share a sector moves the stop over its last pairs, one slot
at a time, in 16 steps. A context freed too early lets the third descriptor's
base into the flush pair, which then requests a sector that no descriptor
needs.

Waiting allocation. In one lane, chosen by following the round robin from the
last descriptor's lane (lane 0), two fillers of 32-byte elements take all
staging rows but those of a 4-byte vector A, and keep them, since each waits
for its last sector. A opens 45 sectors, which with the fillers' two leave one
slot free, then runs 40 pairs split over two open sectors at staging banks
still free there (two cycles each, no slot), so that the lane falls behind the
distributor; then three quick pairs, one that takes the last slot, and three
more, the first of which waits for a slot. B, one index word, follows A at once
in the same lane, so its word is read one cycle after A's last and its
allocation waits for rows; C is read while the pipeline waits for the slot.
When the returns are released, the pipeline moves on while B's allocation still
waits, and C's first word must stay where it is until B's is taken. The count of
opened sectors is stepped from 44 to 46. The run checks that the fillers, A, B
and C all went to the chosen lane.

Built against the sign-off's mutated netlist of the lane's run S11 (Whole
sign-off runs, section 7), the coalesce run fails mutant 2 (row 84's bank 2
high half marked whenever bank 2's last write was to that row), 6 (bank 2's
low half marked after its write enable fell), 26 (a context freed a cycle after
it is taken) and 27 (a first word taken while an allocation waits), which the
twelve runs left alive before these sequences were added. Its third sequence was seen to reach the state
it aims at (B's pair in the index stage, C's first word read, B's allocation
waiting) in a copy of the bench that printed the lane's pipeline, made for that
look alone and not committed.

13. A window read behind a window write
=======================================

The registers run takes a window write, then a window read of the same PHY
register 0 to 54 lite cycles later, while the write is still in the sideband
domain, and a second window write to another PHY register as soon as the first
write's response is taken. The read starts only once the first write's
acknowledge has fallen, so the second write is taken while the read waits, and
it replaces the write data that the register block holds. All three accesses
must complete with OKAY, the read must return the first write's data, and the
PHY must see each access once. The PHY acknowledges after 8 sideband cycles
here, so the first write waits at least 83 lite cycles for its response. The
run also fails if the read was taken after the first write's response, or if
the second write was taken later than 20 ns before the read's request could
have reached the PHY, because the sequence would then not be the one above.

14. Staging allocation while a vector leaves
============================================

The backpressure run ends with a case for the staging allocation on the first
free row (specification, section 2.5). On an idle engine with
``m_axis_tready`` low, every lane takes two 2 KB descriptors of 16-byte
elements at 128 random indices, each element in a sector of its own, and the
chiplet holds one sector of the first. Once the other sectors have returned, a
third such descriptor follows in each lane. The held sectors are then released
at a latency of 40 cycles, ``m_axis_tready`` stays low for 340 more cycles and
then rises for one cycle in six. A vector takes 64 rows of the ring of 128, so
the third vector's row r is the first vector's row r, which beat r of the first
vector reads, and element k lies in row k / 2. The run checks each lane at the
transmit pins and on ``m_axis`` as follows.

.. table:: Checks of the staging case

   ==============================  ===========================================================
   Check                           Expectation
   ==============================  ===========================================================
   First vector incomplete         no sector of the third descriptor is requested before the
                                   first vector's held sector can have returned
   Rows not yet read               an element in row r of the third vector is requested only
                                   after beat r - 8 of the first vector has left, so before
                                   the first beat has left only the first eight rows are asked
   Start ahead of the whole        the third descriptor's first request comes before beat 55
   vector                          of the first vector has left
   Rows read in time               an element in row r of the third vector, for r of 8 and
                                   more, is requested at most 24 cycles after beat r - 8 of
                                   the first vector has left, while the lane has two slots
                                   free
   ==============================  ===========================================================

The merger holds up to eight beats that have not left (interface
specification, section 5), and with ``m_axis_tready`` low it takes the first
eight beats of a finished vector. A lane may therefore start its third vector
before any beat of the first has left, and a lane that waited for all 64 rows
starts it once beat 55 has left, before the last beat. The expectations allow
for those eight beats, so they hold for any merger that keeps to the interface
specification and still tell the two allocations apart. The specification
does not say whether beats pulled but still on their way to the merger count
among the eight. The case counts them.

The last check bounds the wait from the other side. An element whose row is not
yet free goes on two cycles after the streamer has read that row, and row r is
read once beat r - 8 has left and the merger has pulled beat r in its place.
Rows 0 to 7 are left out, because the beat that frees them may belong to a
vector of another lane. The bound of 24 cycles is the sum of the steps below.

.. table:: Steps from a beat leaving to the request of a waiting element

   ==========================================  ======  ===================================================
   Step                                        Cycles  Basis
   ==========================================  ======  ===================================================
   beat r - 8 leaves, beat r is pulled         13      merger of six to eight beats
   pull to the read of row r                   3       beat at the lane's pins four cycles after its pull
                                                       (interface specification, section 9)
   read to the element going on                2       specification, section 2.5
   element to the transmit pins                6       one compare cycle and the request stages
   ==========================================  ======  ===================================================

A merger that sends one beat a cycle needs as many beats in hand as its loop
has cycles. The loop is at least six cycles, four from a pull to the beat at
the lane's pins, one on to ``m_axis`` and one from a beat leaving to the next
pull. With eight beats the merger pulls beat r at most three cycles after beat
r - 8 has left. With six it pulls beat r one cycle after beat r - 6 has left,
which at one beat in six cycles is 13 cycles after beat r - 8. The request
stages take 5 of the engine's 10 cycles of a slot lifetime, since the return
stages up to the slot retire take the other 5 (specification, sections 2.2 and
6.1).

The bound holds while the lane has free slots and request credits. The
transmit pins take a beat every cycle in this case, so the lane's four credits
come back ahead of its next request. A lane asks two sectors every six cycles
at a latency of 40 cycles, and at most 12 of its 48 slots were open when a beat
of its first vector left. The bench counts the lane's unanswered requests as
each beat leaves and judges a row only with two slots free. It fails if no row
of a lane was judged.

On the present RTL each element in rows 8 to 63 was requested 12 or 13 cycles
after beat r - 8 had left, in every lane, in both simulators. A design whose
waiting elements went on only once the whole older vector had been read would
request row r about 6 x (63 - r) cycles later than that.

Each check was seen to fail once on a bad input, in four-state runs of the
backpressure run.

.. table:: Bad inputs of the staging case

   ===================================================  ================================================
   Input                                                Result
   ===================================================  ================================================
   RTL of commit 33738e4, allocation on all 64 rows     start ahead fails in all eight lanes, the first
                                                        request after 58 of 64 beats had left
   first vector taken as incomplete 400 cycles longer   first vector incomplete fails, 46 errors
   no request before the first beat has left            rows not yet read fails, 107 errors, row 0
                                                        requested 35 cycles before beat 0 left
   an allowance of four beats instead of eight          rows not yet read fails, 960 errors
   RTL with the streamer's count of open rows held      rows read in time fails in all eight lanes, 896
   while the newest vector's allocation is short        errors, elements requested 164 to 360 cycles
                                                        after beat r - 8 had left
   ===================================================  ================================================

15. Not checked
===============

The following are not checked by this testbench.

- Counter wrap at 2^32, ``STATS_CLEAR`` in the same cycle as an event, and a
  status event in the same cycle as its clearing write.
- Scan chain contents, in this bench. The registers run only checks that the
  PHY sees no transmit beat and no configuration request during 300 cycles of
  shift. The chains themselves are shifted on the netlists by ``make
  scan-lane`` and ``make scan-top``.
- ``tdata`` bytes outside ``tkeep`` on the last beat of a vector.
- ``SECTOR_REREADS`` when a slot retired before a later element of its sector
  reached the table (the retire run bounds only ``SECTOR_REQUESTS``).
- ``STATUS.DRAIN`` while ``core_rst_n`` is low, and the busy bits of the lanes
  other than their being clear when idle.
- The PHY's own timing, and anything the engine does at the PHY pins in test
  mode beyond ``tx_valid`` and ``cfg_req``.
- Bits of registers outside their stated fields.
- Items dropped by a reset inside an assertion's window. The three assertions
  that look back over several cycles (the return-path budget at the top, the
  lane's return latency and the streamer's pull latency) check an item only
  when the reset was high in every cycle they look back on, because a reset
  there drops the item at both ends of its path. ``+pulse_cycles=N`` with
  ``+test=core_reset`` makes every pulse N cycles long, and pulses of one to
  six cycles pass.
- The order in which re-requests that wait together for credits leave, which
  the interface specification leaves open.
- Whether drops that the backlog passes to ``RETURNS_DROPPED`` after the
  DROPPED bit was cleared set it again. The interface specification ties the
  bit to the drop and does not say.
- Two requests of one tag outstanding after a copy is retried once its
  re-request has left, which the protocol allows. No run sends such a copy
  (section 2).
- ``RETRIES`` and ``SECTOR_REREADS`` in the cycle of a carry. They are read
  only in traffic.
- Traffic through a core reset taken with ``test_mode`` high, which can last a
  single edge. Mutant 15 shows only there.
- Gated clocks in the sign-off's gate-level runs, which run the design's bench
  without the clock gate check.
