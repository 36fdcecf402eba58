.. ============================================================================
.. integration.rst  Engine on a die, and its PHY black box
.. ============================================================================

==============================
Sapajou-SGE integration notes
==============================

1. Design
=========

Sapajou-SGE (``sge_top``) is the sparse-gather request engine of one
memory-chiplet port, so a die with four chiplet ports carries four engines.
Each engine is one hardened block in ASAP7 that closes at 943 ps on
``core_clk`` at the slow corner (SS, 0.63 V, 100 C). It holds eight copies of
the hardened lane ``sge_lane``, the die-to-die PHY ``d2d_phy`` as a black box,
and the shared logic on a spine between the two columns of lanes. Each engine
has its own PHY, clocks, resets, register interface and scan chains, and the
four engines share nothing inside their outlines.

Ports, formats and registers are given in the Sapajou-SGE interface
specification. This document gives what a die needs to place, clock, reset,
test and supply the engine, the views that it is handed, and how the PHY's
views stand against the PHY team's figures.

2. Outline
==========

The outlines of the engine and of the blocks inside it are given below. The
engine's outline is the floorplan settings' 630.856 x 315.44 um, snapped down
to the kit's placement site (0.054 x 0.270 um). Coordinates are in the
engine's frame, with the origin at its south-west corner.

.. table:: Outlines

   =================  ========================  =====================================================
   Block              Size (um)                 Place in the engine
   =================  ========================  =====================================================
   ``sge_top``        630.828 x 315.360         198,938 um2, 795,752 um2 for four engines
   ``sge_lane``       186.624 x 72.360          four a column, at x = 14.784 (mirrored) and 429.504,
                                                y = 4.032, 82.368, 160.704 and 239.040
   spine              228.000 x 315.360         x = 201.414 to 429.414, the top's own logic
   ``d2d_phy``        180.000 x 60.000          origin (225.408, 0) on the south edge, centred on
                                                the spine, with a 5 um keep-out
   =================  ========================  =====================================================

The lane's outline is set so that the routed lane reaches 52% utilization.
The channels between lanes are 5.976 um high, and the spine leaves 24 um on
each side of the PHY's body for the two south lanes. The engine's abstract is
written with every layer that the engine uses, M1 to M9, obstructed over its
whole outline, so a die routes nothing over an engine.

3. Pins
=======

3.1 Sides
---------

The pins stand on the north edge above the spine and on the west edge at the
mouths of the channels between lanes, because the lanes block M1 to M6 and
the engine's only signal layer above them, M7, runs north to south. The south
and east edges have no pins. The regions below are those that the floorplan
settings give each group, and the abstract holds each pin's place within them.

.. table:: Pin regions by interface

   ==================  ===========================================  =====  ============  ===================
   Interface           Ports                                        Pins   Edge, layers  Region (um)
   ==================  ===========================================  =====  ============  ===================
   core clock          ``core_clk``                                 1      north,        x 202.414-207.098
                                                                           M5 and M7
   descriptors         ``s_axis_*``                                 259    north,        x 207.098-308.193
                                                                           M5 and M7
   vectors             ``m_axis_*``                                 308    north,        x 308.193-428.414
                                                                           M5 and M7
   registers           ``s_axil_*``, ``irq``, ``lite_clk``,         113    west,         y 155.728-159.704
                       ``sb_clk``, ``core_rst_n``, ``lite_rst_n``,         M4 and M6     (middle channel)
                       ``sb_rst_n``, ``test_mode``
   scan                ``scan_en``, ``scan_lane_in``,               71     west,         y 77.392-81.368
                       ``scan_lane_out``, ``scan_top_in``,                 M4 and M6     (south channel)
                       ``scan_top_out``
   ==================  ===========================================  =====  ============  ===================

3.2 Timing at the pins
----------------------

The engine's constraints time its pins against the mean clock arrival at its
own registers, with the figures of the next table. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. A die that drives and
captures these pins from its own registers has the rest of each period.

.. table:: Pin budgets of the engine

   ==========================  ==========  ======================  ======================  ==================
   Pins                        Clock       Input delay, min to     Output delay, min to    ``shift``
                                           max (ps)                max (ps)
   ==========================  ==========  ======================  ======================  ==================
   ``s_axis_*``, ``m_axis_*``  core_clk    0 to 425                0 to 425                0 to 5000 ps
   ``s_axil_*``, ``irq``       lite_clk    0 to 940                0 to 940                0 to 5000 ps
   ``core_rst_n``              core_clk    paths held to 943,      none                    paths held to
                                           no hold check                                   10,000 ps
   ``lite_rst_n``              lite_clk    paths held to 1886,     none                    as above
                                           no hold check
   ``sb_rst_n``                sb_clk      paths held to 10,000,   none                    as above
                                           no hold check
   ``scan_*``, ``test_mode``   chain's     held at 0               not timed               0 to 5000 ps on
                               clock                                                       the chains
   ==========================  ==========  ======================  ======================  ==================

4. Clocks
=========

The three clocks of the next table enter the engine. Each has one pin, and
the engine builds its own trees from there.

.. table:: Clocks

   ==============  ===========  ==========  ============================================================
   Clock           Period (ps)  Edge        Relation
   ==============  ===========  ==========  ============================================================
   ``core_clk``    943          north       main clock, from the die's clock grid
   ``lite_clk``    1886         west        from the same grid at half the rate, rising edges aligned
                                            with ``core_clk``, timed with it
   ``sb_clk``      10,000       west        asynchronous to both, crossed only by the PHY's
                                            configuration bridge
   ==============  ===========  ==========  ============================================================

The die balances its compute tiles to 600 ps, which is the engine's balance
point too. Every core clock sink of the engine (flops, register file clock
pins, and the PHY's internal flops at its clock pin plus 120 ps) is built to
arrive between 550 and 600 ps after ``core_clk`` at the engine's pin at SS, so
the grid must drive the engine's pin at the same point of its tree as each
tile's root. The
engine delays the root of its tree by a chain of buffers next to the pin,
sized on the routed tree until the middle of its registers' arrivals is near
575 ps, the middle of the window. ``lite_clk`` is delayed to the
same figure, because its registers pass data to and from ``core_clk``
registers. The skew across both levels of the engine is measured flat with
5% derates, against a limit of 100 ps.

The timing views of the engine state its insertion as clock tree path arcs on
each clock pin, which a die's clock tree builder balances. The arcs give the
earliest and latest arrival over every sink of the clock, with the lanes'
and the PHY's own insertion added at their clock pins, as their views state
it. A view's arcs hold for the edge at the clock pin that it was written
with. The die's grid edge is not known to the block, so the engine's views
are written with an ideal edge. Once the die gives the grid's edges, the
views are written again with them set in ``VIEW_CLOCK_EDGES_top_SS`` and
``VIEW_CLOCK_EDGES_top_FF``. The next table holds the clock figures of the
build, from ``make clock-tree`` on T34 and the views written from T34
(rising edge). The sinks and the global skew are measured at SS, where the
window is set. Flat timing drives the clock port with the sign-off's
BUFx4_ASAP7_75t_R. Its first sink, ``u_distributor/active_lane[7]``, arrives
23.4 ps after the view's earliest figure, and its last,
``g_pair[2].u_select/g_lane[0].g_port_slice[3].slice[27]``, 7.3 ps after the
view's latest. The global skew and the path skew pass their 100 ps.

.. table:: Clock figures of the build

   ============================================  ================  ================
   Figure                                        SS                FF
   ============================================  ================  ================
   core sinks, earliest and latest arrival       564.8, 596.9 ps   not measured
   global skew, nominal arrival                  32.1 ps           not measured
   path skew, with derates, worst                94.4 ps           71.2 ps
   ``core_clk`` insertion in the engine's view   541.4 to 589.6    354.3 to 401.8
                                                 ps                ps
   ``lite_clk`` insertion in the engine's view   545.7 to 560.9    356.2 to 365.8
                                                 ps                ps
   ============================================  ================  ================

5. Resets
=========

Each domain has its own asynchronous, active-low reset port, listed below.
Assertion reaches the domain's logic at once. Release passes through the
domain's two-flop synchronizer, so it reaches the logic two edges of the
domain's own clock later. The logic uses the synchronized reset synchronously,
because the kit has no scan flop with an asynchronous clear, so a reset must
stay asserted across several edges of its own clock, so that a register that
misses the first edge is reset at the next.

.. table:: Resets

   ===============  ========  ==================================================================
   Reset            Clock     Resets
   ===============  ========  ==================================================================
   ``core_rst_n``   core_clk  the lanes, the stream and PHY logic, the statistics counters and
                              interrupt status; the PHY's ``rst_n`` through the synchronizer
   ``lite_rst_n``   lite_clk  the register block and the ``lite_clk`` side of the configuration
                              bridge
   ``sb_rst_n``     sb_clk    the ``sb_clk`` side of the bridge; the PHY's ``cfg_rst_n``
   ===============  ========  ==================================================================

At power-on the three resets are asserted together with the clocks running,
and they are released in this order:

1. ``sb_rst_n`` and ``lite_rst_n``, in either order.
2. ``DRAIN_CYCLES`` and ``IRQ_ENABLE`` are written while the core is still in
   reset. ``DRAIN_CYCLES`` must exceed the chiplet's longest latency, repeats
   included, because a core reset clears the slots' generation bits.
3. ``core_rst_n``. The core domain samples ``DRAIN_CYCLES`` at the release
   and drains for that many cycles, in which returned sectors are dropped and
   no request is sent. ``IRQ_STATUS.DRAIN_DONE`` is set when the drain ends.

A reset of one domain alone is allowed at any time, with the effects that the
interface specification gives in section 2.

6. Registers after reset
========================

The registers take the values of the next table after reset. The register
block's own settings are reset by ``lite_rst_n`` and kept across a core
reset. The interrupt status and the counters live in the core domain and are
cleared by ``core_rst_n``, and the counters read 0 while the core is in
reset.

.. table:: Register values after reset

   ===========  ======================  ======  ===========  ===========================================
   Offset       Name                    Access  Reset        Reset by
   ===========  ======================  ======  ===========  ===========================================
   0x000        ``ID``                  RO      0x53474501   constant
   0x004        ``CONTROL``             RW      0            ``lite_rst_n``
   0x008        ``STATUS``              RO      state        the state of the drain, the resets, the
                                                             lanes and the bridge
   0x00C        ``IRQ_STATUS``          RW1C    0            ``core_rst_n``
   0x010        ``IRQ_ENABLE``          RW      0            ``lite_rst_n``
   0x014        ``DRAIN_CYCLES``        RW      1024         ``lite_rst_n``
   0x018        ``SLOTS``               RO      48           constant
   0x020-0x040  counters, from          RO      0            ``core_rst_n``, ``CONTROL.STATS_CLEAR``
                ``DESC_ACCEPTED`` to
                ``VECTORS_OUT``
   0x800-0xFFC  PHY window              RW      the PHY's    the PHY
   ===========  ======================  ======  ===========  ===========================================

7. Test mode and scan
=====================

In ``func`` mode ``test_mode`` and ``scan_en`` are held at 0. To shift, the
tester holds both at 1, drives all three clock pins in phase at 10 ns and
holds the resets steady. In ``test_mode`` each reset passes straight through
its synchronizer, every clock gate passes its clock, ``tx_valid`` and
``cfg_req`` are forced low at the PHY's pins, and the PHY's outputs are blocked
at the engine's interface registers, so shifting never sends the PHY a beat
or a write. The PHY and the reset synchronizers' flops are outside the
chains. The chains are listed below.

.. table:: Scan chains

   ==================  ======  ==========================  ===========================  ==========  ==============
   Chains              Count   Inputs                      Outputs                      Clock       Flops a chain
   ==================  ======  ==========================  ===========================  ==========  ==============
   lane ``k``, 0 to 7  32      ``scan_lane_in[4k+3:4k]``   ``scan_lane_out[4k+3:4k]``   core_clk    1,863
   top, core           1       ``scan_top_in[0]``          ``scan_top_out[0]``          core_clk    11,689
   top, register       1       ``scan_top_in[1]``          ``scan_top_out[1]``          lite_clk    260
   top, sideband       1       ``scan_top_in[2]``          ``scan_top_out[2]``          sb_clk      81
   ==================  ======  ==========================  ===========================  ==========  ==============

Each lane has chains of its own, so the top's lane selection and arbitration
can be tested with different data in each lane. The chain lengths are those
that ``make scan-top`` shifted through on T18 with L11 and on T22 with L12.
``scan_en`` is one pin for all 35 chains.

8. Supply
=========

8.1 Bumps and rails
-------------------

The engine has no supply pins. VDD and VSS bumps stand on a 45 um grid from
(22.5, 28.5) um, each with a 16 um pad, and each bump feeds the engine's M9
straps of its own net under its pad. The nets alternate along rows and
columns, and the east half of the grid mirrors the west half, so that each
lane sees the same bumps as its mirrored copy. The grid has 48 VDD and 46 VSS
sites outside the PHY's footprint and the four over it of section 8.3, 50
and 48 in all. The engine's mesh runs on M8 and M9, in straps 1.6 um wide, VDD
and VSS alternating at half of a 5.625 um pitch, with a VDD strap a quarter
pitch (1.406 um) before each bump column. Over the lanes, M7 straps of
0.544 um stand at a 1.28 um pitch for each pair of nets and carry the mesh
down to the lanes' own M6 supply pins. The hand-off lists every source point
that the bumps give the engine's straps.

8.2 Drop by level
-----------------

The static drop limit of 3% is shared between the levels as the next table
gives, and the PHY's pins are held to 2%. The register files count 4 mW (128
x 64) and 2 mW (64 x 64) each, and the PHY 120 mA from VDD.

The figures are the sign-off's drop analysis: the lane's in its whole run S8
on L11, the top's in its whole run S9 on T18, worst terminal of each kind.

.. table:: Static drop by level

   ============================  ==========  ===========  ===========
   Terminals                     Limit       VDD          VSS
   ============================  ==========  ===========  ===========
   lane, its own grid            1%          0.39%        0.39%
   top, to each lane's pins      2%          1.00%        0.96%
   top, to its own cells         2%          0.92%        1.04%
   top, to the PHY's pins        2%          0.35%        0.19%
   ============================  ==========  ===========  ===========

8.3 Bumps over the PHY
----------------------

The engine assumes four bump sites over the PHY's footprint: two VDD and two
VSS, on the 45 um grid in the row at y = 28.5 um, each landing on the PHY's M9
supply pins of its own net. The row north of the keep-out, at y = 73.5 um,
is kept with its four bumps over the PHY's width, because its pads start at
65.5 um and the keep-out ends at 65 um. The sites and the pins under each pad
are given below, as ``checks/phy_views.py`` reads them from the floorplan
settings and the PHY's LEF (``make phy-views``). Each pad covers the whole
width of three M9 pins of its net.

.. table:: Bump sites over the PHY

   =====  ====================  ===========================================
   Net    Site, engine (um)     PHY's M9 pins under the pad, x in the
                                PHY's frame (um)
   =====  ====================  ===========================================
   VSS    (247.5, 28.5)         17.873, 23.498, 29.123
   VDD    (292.5, 28.5)         60.061, 65.686, 71.311
   VDD    (337.5, 28.5)         105.061, 110.686, 116.311
   VSS    (382.5, 28.5)         152.873, 158.498, 164.123
   =====  ====================  ===========================================

Without these bumps the PHY is fed from its north edge and its sides alone,
through its own 1.6 um pins, which the run record Supply of the PHY at the
top, section 4, found short of the 2% for an earlier build. The next table
holds the drop at the PHY's pins in both cases on T18, as the sign-off's drop
analysis reads it: with the bumps in the whole run S9, and fed from its edges
alone in a run of the drop check with the bump list ``bumps_edge``.

.. table:: Static drop at the PHY's supply pins

   ===================================  ==========  ===========  ===========
   Feed                                 Limit       VDD          VSS
   ===================================  ==========  ===========  ===========
   four bumps over the PHY, and edges   2%          0.35%        0.19%
   edges alone                          2%          3.93%        3.32%
   ===================================  ==========  ===========  ===========

9. PHY
======

9.1 Abstract
------------

The PHY is 180 x 60 um, of class BLOCK, with its origin at its south-west
corner. Its LEF and Liberty views are generated by ``views/make_phy_views.py``
from the PHY team's figures, the kit's own Liberty and the floorplan
settings. The floorplan keeps 5 um of the engine free of cells around it.

All 1108 signal pins lie on the north edge on M5, each 0.024 um wide and
0.240 um deep, at a pitch of 0.144 um (three M5 tracks), at x = 10.284 +
0.144 k um for pin number k. They run from west to east in the groups of the
next table.

.. table:: Pin groups on the north edge, west to east

   =========  ============================================================  ===========
   Pins       Group                                                         Clock
   =========  ============================================================  ===========
   0-77       ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,          ``cfg_clk``
              ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
   78-592     ``rst_n``, ``tx_valid``, ``tx_ready``, ``tx_data``            ``clk``
   593        ``clk``
   594-1107   ``rx_valid``, ``rx_sof``, ``rx_data``                         ``clk``
   =========  ============================================================  ===========

M5 is chosen over M7 for the pins, so that every PHY connection stays on M5
and below over the keep-out to the interface registers just north of it, and
takes no M7 track or V5 and V6 via in the spine, where M7 carries the long
buses and the clock trunk.

``VDD`` and ``VSS`` are pins on M9 and M8 over the whole body, placed where the
engine's mesh lies over the PHY, so that the mesh straps and the PHY's pins of
one net coincide and those of the two nets never meet. The views must be
generated again whenever the PHY's origin or the mesh moves.

.. table:: Power pins

   =====  ===========  ==========  ==========  ========================  ========================
   Layer  Direction    Width (um)  Pitch (um)  VDD centres (um)          VSS centres (um)
   =====  ===========  ==========  ==========  ========================  ========================
   M9     north-south  1.6         5.625       x = 3.811 + 5.625 k       x = 0.998 + 5.625 k
   M8     east-west    1.6         5.625       y = 4.219 + 5.625 k       y = 1.406 + 5.625 k
   =====  ===========  ==========  ==========  ========================  ========================

A strap is drawn only where its whole width lies inside the body. The engine
carries its M9 straps down over the PHY's M9 pins from the north, draws M8
straps across each M8 pin row from the strap west of the PHY to the strap east
of it, and joins each M8 pin to each carried M9 strap of its net by a via.

9.2 Timing views
----------------

The views carry the kit's units (ps and fF) and operating conditions, as listed
below.

.. table:: Liberty views

   =====================  ======  =======  ===========  ===========
   File                   Corner  Supply   Temperature  Delay scale
   =====================  ======  =======  ===========  ===========
   ``d2d_phy_ss.lib``     SS      0.63 V   100 C        1.000
   ``d2d_phy_tt.lib``     TT      0.70 V   25 C         0.679
   ``d2d_phy_ff.lib``     FF      0.77 V   0 C          0.489
   =====================  ======  =======  ===========  ===========

The PHY team's figures are taken as slow-corner figures, because the engine
closes at SS. At TT and FF the clock to output and the clock insertion are
scaled by the kit's own ratio for a DFFHQNx2_ASAP7_75t_R (clock to output at
20 ps slew and 11.52 fF against SS). Setup and hold at the PHY's pins stay as
given at every corner, because they are the PHY's requirements.

The clock to output arcs give the time at which the outputs are valid. The
PHY team gives no time from which they may change, so the engine assumes the
earliest that a flop at the end of the PHY's own tree could give: the
insertion plus the kit's fastest flop clock to output, over every flop and Vt
at 20 ps slew and 2.88 fF (163.7 ps at SS, 113.9 ps at TT, 84.3 ps at FF).
The timer takes one arc for each pin pair, so the engine's constraints of
both modes derate the PHY's cell delays on data paths by 0.48 for early
paths, which keeps
every corner at or below that figure (163.2 ps at SS, 79.8 ps at FF), and
hold at the receive registers is repaired and checked against it. Each
Liberty view states both figures in its header.

9.3 Reconciliation
------------------

The next table holds each of the PHY team's figures against the place where
the views hold it and the value read back from the views by
``checks/phy_views.py`` (``make phy-views``, which fails on any figure that
the views do not hold). The flat slack columns hold the worst slack of the
flat timing across both levels in functional mode, which times setup at SS
and hold at FF (``make flat-timing`` on T34). Receive hold rests on the
assumed earliest change of section 9.2.

.. table:: PHY team's figures against the views

   ========================  ======================================  ===================  ==========  ==========
   PHY team's figure         Where the views hold it                 Read back, SS / FF   Flat SS     Flat FF
   ========================  ======================================  ===================  ==========  ==========
   transmit setup 300 ps     Liberty ``setup_rising`` on             300.0 / 300.0 ps     +92.1 ps    not timed
                             ``tx_valid``, ``tx_data``, related to
                             ``clk``
   transmit hold 30 ps       Liberty ``hold_rising`` on              30.0 / 30.0 ps       not timed   +69.5 ps
                             ``tx_valid``, ``tx_data``, related to
                             ``clk``
   receive valid 340 ps      Liberty ``rising_edge`` arcs from       340.0 / 166.2 ps     +120.0 ps   +25.1 ps
                             ``clk`` to ``rx_valid``, ``rx_sof``,    (valid); 163.2 /
                             ``rx_data``, derated by 0.48 for early  79.8 ps (early)
                             paths in the constraints
   insertion 120 ps          Liberty ``min_clock_tree_path`` and     120.0 / 58.7 ps      n/a         n/a
                             ``max_clock_tree_path`` on ``clk``
   120 mA from VDD           not in the views: no power groups and   none; 84.0 mW in     n/a         n/a
                             no supply pins in Liberty               the limits
   supply on M8 and M9       LEF ``PIN VDD`` (``USE POWER``) and     VDD 10 on M8, 32 on  n/a         n/a
                             ``PIN VSS`` (``USE GROUND``)            M9; VSS 11 on M8,
                                                                     32 on M9
   180 x 60 um               LEF ``SIZE``, ``CLASS BLOCK``           180 by 60, BLOCK     n/a         n/a
   5 um keep-out             not in the LEF; floorplan settings      5 um                 n/a         n/a
   M1 to M7 blocked          LEF ``OBS``                             M1 to M4 whole       n/a         n/a
                                                                     body; M5 to M7 body
                                                                     less 0.288 um at
                                                                     the north edge
   ========================  ======================================  ===================  ==========  ==========

The receive row's slack at SS is that of the paths from the PHY's clock pin to
the engine's receive registers, and at FF their hold. The obstructions on M5,
M6 and M7 leave a strip 0.288 um deep along the north edge, where the signal
pins stand on M5. The engine's floorplan adds its own obstructions on M1 to
M7 over the whole body.

9.4 What the views cannot carry
-------------------------------

Three of the figures are not in the views, or are in them only for one tool,
and the engine covers each as follows.

- **Current.** Liberty and LEF carry no current. The engine's sign-off limits
  add 120 mA at the typical 0.70 V, 84 mW, to the PHY instance for the drop
  analysis, which draws it at the middle of each of the PHY's pin shapes. The
  views carry no power of their own, so the figure is counted once.
- **Insertion.** The clock tree path arcs on ``clk`` are read by the clock tree
  builder, which treats the pin as a sink that arrives 120 ps late. The static
  timer does not add them to the clock latency, and the clock to output arcs
  already include the insertion. The engine builds the PHY's clock pin to
  arrive between 430 and 480 ps at SS, and its clock tree check counts the
  PHY's flops at the pin's arrival plus 120 ps, derated as the tree.
- **Keep-out.** LEF has no keep-out. The floorplan places a blockage 5 um
  wide around the body and obstructs M1 to M7 over it.

9.5 Assumed figures
-------------------

The PHY team gave no figures for the points in the next table, so the views
assume the values given there. These are estimates, to be confirmed by the PHY
team.

.. table:: Assumed figures

   ==============================  =========================================  ======================================
   Item                            Value (SS)                                 Reason
   ==============================  =========================================  ======================================
   configuration inputs            setup 300 ps and hold 30 ps of             as the transmit pins
                                   ``cfg_req``, ``cfg_we``, ``cfg_addr``,
                                   ``cfg_wdata`` to ``cfg_clk``
   other outputs                   ``cfg_ack``, ``cfg_rdata`` and             as the receive pins
                                   ``tx_ready`` 340 ps after their clocks
   earliest change of outputs      163.7 ps after the clock pin, carried as   insertion plus the kit's fastest
                                   an early derate of 0.48 (section 9.2)      flop clock to output
   ``cfg_clk`` insertion           120 ps                                     as ``clk``
   resets                          recovery 300 ps and removal 30 ps of       as a data input
                                   ``rst_n`` and ``cfg_rst_n``
   TT and FF clock to output       scaled as in 9.2                           faster corners change earlier
   input capacitance               1.0 fF, clocks 2.0 fF                      one gate of an input buffer
   output load limit               46.08 fF                                   the largest load of the delay table
   output transition               as a BUFx4_ASAP7_75t_R                     drivers as the kit's mid-size buffer
   ==============================  =========================================  ======================================


9.6 Budgets at the PHY's pins
-----------------------------

With the PHY's clock pin 120 ps ahead of the engine's registers, a transmit
path has 943 - 120 - 300 - 28 = 495 ps from the launch register's clock to the
PHY's pin, and a receive path has 943 + 120 - 340 - 28 = 695 ps from the pin to
the capture register's setup, at the slow corner before derates.

10. Views for each step
=======================

``make handoff`` copies each level's views as the flow wrote them to its own
folder, with a manifest that gives each file's sha256, the run and the commit
of the checkout. The top's hand-off fails unless the lane views that the
top's stages recorded are those of the lane's hand-off. One extraction serves
both corners, because the kit has one set of extraction rules, so one SPEF
file stands for SS and FF. The next table gives the views for each step of a
die's flow.

.. table:: Views for each step

   ========================  ====================================================  ===========================================
   Step                      Views                                                 Note
   ========================  ====================================================  ===========================================
   placement and routing     ``sge_top.lef``                                       every used layer obstructed, no supply pins
   block timing              ``sge_top_SS.lib``, ``sge_top_FF.lib``                one session per corner, ideal clock edge
                                                                                   (section 4)
   flat timing               ``final.v`` and ``final.spef`` of both levels, the    the lane's netlist and SPEF for each of
                             PHY's and the register files' Liberty                 the eight lanes
   constraints               ``sge_top.sdc`` (``func``), ``sge_top_shift.sdc``     they source the sign-off tool's port
                             (``shift``)                                           budget procedures (``at_mean_arrival``)
   layout, DRC and LVS       ``final.gds`` of the top, with the lanes' layouts,    the PHY and the register files are empty
                             and ``final.v`` of both levels                        cells
   drop analysis             the bump sources (``power_sources.toml``) and the     the PHY's 120 mA is not in its views
                             PHY's current
   gate simulation           ``final.v`` of both levels, with the repository's
                             models of the register files and the PHY
   the engine's own flow     ``sge_lane.lef``, ``sge_lane_SS.lib``,                the files that the top was built and timed
                             ``sge_lane_FF.lib``, ``final.gds`` of the lane        with
   ========================  ====================================================  ===========================================

The PHY's views and the register files' views are not in the hand-off. The
PHY's come from the PHY team, and the engine's stand-ins of section 9 are in
the repository. The register files' come with the kit.

11. What was not checked
========================

The following points were not checked by any run of the project:

- the hand-off of the rebuilt design, and the engine's own LEF and Liberty,
  which no run has yet written or compared with flat timing;
- four engines on one die: their spacing, the die's clock grid and its edge
  at the engine's pins, and the drop across the die;
- the PHY's own layout, timing and supply grid, for which the views stand in
  from the PHY team's figures, and the earliest change of its outputs, which
  the engine assumes (section 9.2);
- the register files at SS and FF, for which the kit gives a typical view
  only, timed with a 10% derate, and their layouts, which are empty cells;
- a die flow reading the engine's constraints without the sign-off tool's
  port budget procedures.
