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
