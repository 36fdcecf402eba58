.. ============================================================================
.. README.rst  Run table of the Sapajou-SGE flow
.. ============================================================================

==========
Run record
==========

1. Runs
=======

Each run below was made with the flow at the commit named, at 8 threads (the
tops from T18 on at 6). Slacks are at the slow corner (SS) with ideal clocks,
5% derates and the locked uncertainty, as the flow's placement report gives
them. Hold is the worst hold slack before the clock tree. DRC is not counted
before routing. Utilization is cells, taps and macros over the core.

.. table:: Runs

   =====  ======  ========  ==================  =========  ========  ==========  =========  =====  ===========================
   Run    Level   Commit    Stage reached       WNS (ps)   TNS (ps)  Hold (ps)   Overflow   DRC    Area
   =====  ======  ========  ==================  =========  ========  ==========  =========  =====  ===========================
   L1     lane    487d5ca   detailed placement  -97.3      -317      -6.9        0.0985     n/a    168.0 x 66.0 um, 60.6%
   L2     lane    e6a4c60   detailed placement  +14.5      0         -6.9        0.0982     n/a    181.6 x 69.4 um, 52.9%
   L3     lane    e6a4c60   detailed placement  -6.0       -225      -6.9        0.0996     n/a    193.4 x 72.4 um, 47.6%
   L4     lane    22b27b7   detailed placement  +58.9      0         -6.9        0.0998     n/a    193.4 x 72.4 um, 47.4%
   L5     lane    0ec6e24*  detailed placement  +29.3      0         -6.9        0.0993     n/a    193.4 x 72.4 um, 47.5%
   L6     lane    56b3494   GDS, routed views   +68.3      0         +8.8 (FF)   0          0      193.4 x 72.4 um, 49.8%
   T1     top     487d5ca   global placement    -1038      -375000   n/a         n/a        n/a    580.0 x 290.0 um, failed
   T2     top     22b27b7   global placement    n/a        n/a       n/a         n/a        n/a    630.9 x 315.4 um, failed
   T3     top     22b27b7   scan stitching      n/a        n/a       n/a         0.0997     n/a    630.9 x 315.4 um, failed
   T4     top     22b27b7   detailed placement  -233.2     -1230     -5.5        0.0992     n/a    630.9 x 315.4 um, 66.2%
   T5     top     0ec6e24*  detailed placement  +18.2      0         -5.6        0.0989     n/a    630.9 x 315.4 um, 66.2%
   L7     lane    50eaa1e   GDS, routed views   +68.3      0         +8.8 (FF)   0          0      193.4 x 72.4 um, 49.8%
   T6     top     8e9f0fb   global route        -163.2     n/a       n/a         18 edges   n/a    630.8 x 315.4 um, failed
   T7     top     8e9f0fb*  detailed route      -77.0 GR   -157      +10.9       29 edges   182    630.8 x 315.4 um, failed
   T8     top     e883248   GDS                 +9.0       0         +9.8 (FF)   n/a        0      630.8 x 315.4 um, 67.0%
   T9     top     5ebe642*  GDS                 +4.2       0         +10.4 (FF)  n/a        0      630.8 x 315.4 um, 67.0%
   T10    top     5ebe642*  change stage, GDS   +21.0      0         +15.0 (FF)  n/a        0      630.8 x 315.4 um, 67.0%
   L8     lane    d3b353b   GDS, routed views   +57.7      0         +9.3 (FF)   322 edges  0      193.4 x 72.4 um, 50.2%
   T11    top     d3b353b*  change stage, GDS   +36.7      0         +13.6 (FF)  n/a        0      630.8 x 315.4 um, 67.0%
   L9     lane    d3b353b   routed views        as L8      0         as L8       as L8      0      193.4 x 72.4 um, 50.2%
   T12    top     d3b353b   change stage, GDS   +43.8      0         +14.9 (FF)  37 edges   0      630.8 x 315.4 um, 67.2%
   T13    top     8dbaaa4   change stage, GDS   +43.8      0         +14.9 (FF)  37 edges   0      630.8 x 315.4 um, 67.2%
   T16    top     b3f5d30   change stage, GDS   +15.5      0         +14.7 (FF)  35 edges   0      630.8 x 315.4 um, 67.2%
   T17    top     9073b11   feed stage, GDS     +43.8      0         +14.9 (FF)  37 edges   0      630.8 x 315.4 um, 67.2%
   L10    lane    f8b0e7d*  GDS, routed views   +56.5      0         +9.4 (FF)   0          0      186.6 x 72.4 um, 51.6%
   L11    lane    040c663   GDS, routed views   +35.1      0         +8.9 (FF)   0          0      184.9 x 72.4 um, 52.1%
   T18    top     2488220   feed stage, GDS     +46.6      0         +14.7 (FF)  8 edges    0      630.8 x 315.4 um, 64.8%
   L12    lane    8a6e5df   GDS, routed views   +47.0      0         +9.5 (FF)   n/r        0      184.9 x 72.4 um, 52.0%
   T19    top     eaa073f   feed stage, GDS     +46.6      0         +13.8 (FF)  7 edges    0      630.8 x 315.4 um, 64.6%
   T20    top     eaa073f*  feed stage, GDS     +38.2      0         +13.5 (FF)  n/r        0      630.8 x 315.4 um, 64.6%
   T21    top     6b5ffbd*  feed stage, GDS     +32.6      0         +13.6 (FF)  10 edges   0      630.8 x 315.4 um, 64.6%
   T22    top     efc939f*  feed stage, GDS     +32.1      0         +13.6 (FF)  10 edges   0      630.8 x 315.4 um, 64.6%
   L13    lane    2ca907e*  GDS, routed views   +25.5      0         +10.1 (FF)  624 edges  0      184.9 x 72.4 um, 52.5%
   T23    top     f7dd036   feed stage, GDS     +46.3      0         +13.8 (FF)  4 edges    0      630.8 x 315.4 um, 64.8%
   L14    lane    f66375b   GDS, routed views   +8.0       0         +10.0 (FF)  n/r        0      184.9 x 72.4 um, 52.9%
   L15    lane    b3cb0ea   GDS, routed views   +41.6      0         +10.2 (FF)  n/r        0      184.9 x 72.4 um, 52.3%
   T24    top     f096dc6*  feed stage, GDS     +45.5      0         +15.9 (FF)  n/r        0      630.8 x 315.4 um, 64.8%
   T25    top     5fd815d   feed stage, GDS     +45.6      0         +15.9 (FF)  n/r        0      630.8 x 315.4 um, 64.8%
   T26    top     baf3336   change stage, GDS   +52.2      0         +16.0 (FF)  n/r        0      630.8 x 315.4 um, 64.8%
   L16    lane    f0101b0   GDS, routed views   +40.6      0         +10.5 (FF)  n/r        0      184.9 x 72.4 um, 52.5%
   T27    top     f0101b0*  change stage, GDS   +45.1      0         +14.9 (FF)  n/r        0      630.8 x 315.4 um, 64.8%
   T28    top     8289a46   change stage, GDS   +45.5      0         +14.9 (FF)  n/r        0      630.8 x 315.4 um, 64.8%
   L17    lane    93a39a6   GDS, routed views   +58.0      0         +10.8 (FF)  n/r        0      186.6 x 72.4 um, 52.2%
   T29    top     93a39a6*  detailed route      n/r        n/r       n/r         n/r        204    630.8 x 315.4 um, failed
   T30    top     01d518c   change stage, GDS   +51.0      0         +13.9 (FF)  n/r        0      630.8 x 315.4 um, 65.4%
   T31    top     43378f3   change stage, GDS   -6.9       -6.9      +13.4 (FF)  n/r        0      630.8 x 315.4 um, 65.6%
   T32    top     71af5a2   change stage, GDS   +18.5      0         +13.4 (FF)  n/r        0      630.8 x 315.4 um, 65.6%
   T33    top     6d64c7b   change stage, GDS   +47.5      0         +12.2 (FF)  n/r        0      630.8 x 315.4 um, 65.5%
   T34    top     e077511   change stage, GDS   +44.9      0         +15.2 (FF)  n/r        0      630.8 x 315.4 um, 65.5%
   =====  ======  ========  ==================  =========  ========  ==========  =========  =====  ===========================

L6 to L11 and T8 to T18 give setup at SS and hold at FF after route on
extracted parasitics, the top's with the lanes' timing views; GR marks a slack
at global route, and an overflow given in edges counts those over the 75%
capacity that global routing plans with, none being over full capacity. A
commit marked with an asterisk had the flow change that the next commit
carries. L7 is L6's layout with the timing views written by OpenROAD, and L9
is L8's layout with views that take the top's 26 ps clock edge. T13 buffers
every output port, T16 tried a branch of the top's tree for the lane pins
(undone by 561e8a0), and T17 is T13's layout, component for component and
wire for wire, with the PHY's supply pins fed by the feed stage; its flow
is that of 561e8a0 too. L10 ran with a lane width of 186.624 um set in the
floorplan settings and never committed, and L11 with the 184.896 um of
040c663; L11 was built again at 2488220, byte for byte the same. T18 is the
top on L11's views with the bumps over the PHY, the mirrored bump pattern
and dense M7 over the lanes (Supply of the PHY at the top, section 5); its
global route read -101.3 ps on a reset path to ``m_axis_tvalid`` before the
change stage. The flat figures of T8 to T18, which link both levels, are in
``top_route.rst`` and ``clock_skew.rst``. L12 is the lane with its clock
gates split by location, its views written from the routed netlist; it was
built again at 6 threads in the runs of T20 to T22, byte for byte the same,
and n/r marks a figure not recorded. T19 is the top on L12's views with the
same split at the top and root chains of SLVT buffers; T20 builds the top's
tree of the three strongest buffer sizes, T21 sizes ``lite_clk``'s chain on
the routed tree and T22 the core chain too, each from T19's placement at 6
threads (Skew across both levels, sections 8 to 10). From L13 on the runs
are at 8 threads from an empty build folder (Whole sign-off runs, section
13): L13 is the lane with the two-stage re-request picker, built with the
view script of bc5e09b before it was committed, and T23 the top on its views
with the PHY's early arcs and, from f7dd036, the PHY's clock buffers sized in
the ECO stage; L14 sends a re-request in its retry's cycle through a second
sector mux, and L15 shares one mux; T24 is the top on L15's views with the
PHY's early derate on data paths only, and T25 is T24 with the clock gates'
buffers sized in the ECO stage. T26 is T25's routed database with the ECO
stage run again, which now also moves the registers that launch into gate
enables one buffer up the tree; its slacks are those of its final report.
L16 is the lane with the staging allocation on the first free row and the
rows due at its port, and T27 the top on its views with the merger's service
by rows due; T27 failed the clock tree window (Whole sign-off runs, section
17). T28 is T27's routed database with the ECO stage of 8289a46. L17 is the
lane widened to 186.624 um for its 52%. T29, the top on L17's views, left 204
router violations at the west lanes' pin edge, and 202 with a placement strip
in front of the pins that was never committed. T30 keeps the rows and the
core's straps 1.08 um off the lanes' sides. T31 to T34 are the top on L17's
views with the select stage's kept retry tag (Whole sign-off runs, section
19). T31 missed setup from the core reset's release register into the PHY,
and T32 is its routed database with the ECO stage of 71af5a2. T33 drops the
kept tag's valid bit, and T34 takes the kept tag out of the hold register's
data select; T34 is the present layout.
L6's
global route had 341 edges over the 75% capacity it plans with (0.6% of the
die) and none over full capacity. T4 ran with the chain-input change that
e66239f commits, and L5 and T5 (commit marked with an asterisk) with all of
that commit's constraints on the RTL of 0ec6e24. The top's utilization counts
the lanes and the PHY as placed area over the die.

The records that follow give the cause and the fix of each run that decided
something: ``lane_outline.rst`` (L1 to L4), ``lane_route.rst`` (L6),
``top_constraints.rst`` (T1 to T5), ``top_route.rst`` (T6 to T17, L8, L9),
Supply of the PHY at the top (T17), ``signoff_runs.rst`` (the whole
sign-off runs of both levels) and Survivors of the mutant check (the top's
mutant runs M1 and M2 and the credit proof). The figures
in ``signoff.csv`` are written by the sign-off command's ``--record`` (run
S16 for the lane, S18 for the top).
