.. ============================================================================
.. lane_route.rst  Lane clock tree, routing and GDS, run L6
.. ============================================================================

========================================
Lane clock tree, routing and GDS (L6)
========================================

1. Result
=========

L6 takes the lane from synthesis to a routed database, a merged GDS and routed
timing views, at the RTL of ee2d1fd and the flow of 56b3494. A sign-off run
of the timing and layout groups on it (``signoff run signoff/sge_lane.toml
--only timing,layout``) failed no item, and a run of the decks passed DRC and
LVS. These lines are from its report::

   PASS  slack        setup +0.0773 ns, hold +0.0088 ns
   PASS  clocks       clock_latency_ns 0.169, clock_skew_ns 0.0215, port_skew_ns 0.0126
   PASS  ir           ir_drop_pct 0.391 (lane share 1.0)
   PASS  routing      router_violations 0
   PASS  drc          3 of 3 items
   PASS  lvs          7 of 7 items

The register-file macros have a typical timing view only, so slack and IR drop
figures are estimates. The whole sign-off of the lane (function, logic and
project groups) has not been run on this layout.

2. Causes and fixes
===================

Five sign-off runs were made on the way. The first failed on ports that met
logic without a buffer and on IR drop at the centre of the destination RAM
(VDD 1.79%). Each input port now gets a buffer and the M5 straps over the
register files are denser. A later run failed on IR drop again (VSS 1.11%) at a
short rail in the mouth of the second macro gap, which the lane's M5 strap pitch
of 2.7 um mended. The router missed 44 pins that had been placed on M6 straps
before the grid existed, so pins are now placed after the grid. About 450
violations at one register file's pin edge came from abutted macro pairs and an
M5 track crossing its pins; the macros now stand a site apart and clear of the
tracks. The tree builder chose its buffer flavour differently from run to run
(insertion near 170 or 250 ps), so the tree is pinned to SLVT buffers.

.. table:: Lane before and after the clock tree and routing

   ==========================  ===============  ===============
   Figure                      L5 (placed)      L6 (routed)
   ==========================  ===============  ===============
   Setup WNS at SS (ps)        +29.3 (ideal)    +68.3
   Hold WNS at FF (ps)         n/a              +8.8
   Mean insertion at SS (ps)   n/a              169
   Skew at SS (ps)             n/a              21.5
   Utilization                 47.5%            49.8%
   Cells                       29,042 placed    32,069
   SLVT share                  1.7%             2.8%
   IR drop, worst rail         n/a              0.39%
   Router violations           n/a              0
   ==========================  ===============  ===============

For every lane sink to land between 550 and 600 ps, the top must deliver the
clock to the lane's pin between about 391 and 420 ps at SS. The lane's own
tree is 169 ps against the plan's 200 ps.
