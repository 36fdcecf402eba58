.. ============================================================================
.. lane_outline.rst  Lane outline and placed timing, runs L1 to L4
.. ============================================================================

===========================================
Lane outline and placed timing (L1 to L4)
===========================================

1. Outline from the plan (L1)
=============================

The first lane run placed the full lane (28,119 cells at 48 slots) in the
plan's 168 x 66 um core. Utilization came out at 60.6%, against a target of 52%
on the routed lane, because the plan counted 3,530 um2 of cells and synthesis
gave 4,276 um2. Setup missed by 97 ps on a path inside the streamer::

   worst slack max -97.3
   Startpoint: u_streamer/queue_announce ...  Endpoint: ... emit_row ...

The streamer read its head vector through a 16-way multiplexer ahead of the
pull logic, and the element address add in expansion was one 40-bit carry
chain.

2. RTL and outline (L2, L3)
===========================

The streamer now keeps flop copies of its head and next queue entries, the
address add is spread over the three existing expansion stages, the table holds
its allocated slot one-hot, and 88 constant register bits were removed. The
core was set to 181.6 x 69.4 um (L2), which gave +14.5 ps at 52.9%. That
utilization leaves no room for the clock tree and hold buffers, so the core was
set to 193.4 x 72.4 um (L3), which places at 47.6%.

L3 then missed by 6 ps on the scan enable tree, which the flow timed with the
60% port budget although the enable only changes at the 10 ns shift clock::

   565.8  565.8 v input external delay
     9.5  575.3 v scan_en (in)
    ...
          -6.0   slack (VIOLATED)

3. Scan enable from the edge (L4)
=================================

With the flow timing the free scan enable from the clock edge, the lane placed
at +58.9 ps with no failing endpoint.

.. table:: Lane placement, before and after

   ==================  ========  ========  ========  ========
   Figure              L1        L2        L3        L4
   ==================  ========  ========  ========  ========
   Core (um)           168x66    182x69    193x72    193x72
   Cells (synthesis)   28,119    27,507    27,507    27,507
   Utilization         60.6%     52.9%     47.6%     47.4%
   WNS (ps)            -97.3     +14.5     -6.0      +58.9
   TNS (ps)            -317      0         -225      0
   Overflow            0.0985    0.0982    0.0996    0.0998
   SLVT share          6.4%      5.0%      4.9%      3.5%
   ==================  ========  ========  ========  ========

Not checked in these runs: clock tree, routing, hold after the tree, IR drop
and DRC. The worst hold slack, -6.9 ps with ideal clocks, is left to hold
repair after the tree.

4. Outline at 52% routed (L10, L11)
===================================

L9 routed at 50.2% in 193.428 x 72.36 um, and its picture showed the east
fifth of the lane with no cells. The limits now hold the lane's die to
13,520 um2, 52% over the 7,026 um2 of cells, taps and macros that L9 routed.
The height stays, so that the top's stack of four lanes and its 6 um channels
stay as they are, and the width shrinks in steps of 1.728 um, the common
multiple of the site and the M4 to M7 track grid. The macro row, the pin edge
and the mirrored placement are unchanged.

L10 (186.624 um) routed at 51.6%, with 6,968 um2 of cells, taps and macros,
so L11 takes one step more, to 184.896 um (13,379 um2). Hold and the tree were
read after the clock tree stage, before routing, and again on the routed lane.

.. table:: Lane outline, before and after

   ==============================  ==============  ==============  ==============
   Figure                          L9              L10             L11
   ==============================  ==============  ==============  ==============
   Die (um)                        193.4 x 72.4    186.6 x 72.4    184.9 x 72.4
   Die area (um2)                  13,996          13,504          13,379
   Utilization, routed             50.2%           51.6%           52.1%
   Setup at SS after the tree      n/a             +38.4 ps        +28.0 ps
   Hold at FF after the tree       n/a             +9.4 ps         +10.0 ps
   Setup at SS, routed             +64.5 ps        +56.5 ps        +35.1 ps
   Hold at FF, routed              +8.9 ps         +9.4 ps         +8.9 ps
   Register clock at SS, routed    n/a             193.2 to 202.3  188.3 to 200.9
   SLVT share                      3.1%            3.8%            3.7%
   Router violations               0               0               0
   ==============================  ==============  ==============  ==============

L9's setup and hold are those of its sign-off run S6; the other figures are
the flow's own reports. The lane's registers reach their clock 8.3 ps apart
after the tree stage and 12.5 ps apart routed, against 10 ps that the tree is
built to. Two clock gates of the return unit drive 256 and 320 registers
through two and three buffer levels, so their own clock pins arrive about
100 ps ahead of the registers (91.1 ps at the earliest in L11).

L11's picture (``lane_final.png``) still shows a corner without cells, now
about 30 um wide and 20 to 30 um tall in the north-east, away from the pin
edge: the placer packs
the logic to its density target of 0.60 toward the pins and the memories, and
the outline is set by the routed area, not by that corner.
