.. ============================================================================
.. top_route.rst  Top clock tree, routing and GDS, runs T6 to T12
.. ============================================================================

==========================================
Top clock tree, routing and GDS (T6-T12)
==========================================

1. Result
=========

T12 takes the top from synthesis to a routed database and one GDS that holds
the eight routed lanes (L9) and the PHY as an empty black box. The flow's own
extraction gives setup and hold with the lanes' timing views; the project's
flat check links the top's netlist with each lane's netlist and SPEF by
instance path. The figures of each run are in the table below, from
``make top-final`` and ``make flat-timing clock-tree``.

.. table:: Top runs from clock tree to GDS

   =====  ==================================  ===========  ==========  ===========  ==========  ==========  ============
   Run    Change                              Flow setup   Flow hold   Flat setup   Flat hold   Flat skew   Sinks out of
                                              SS (ps)      FF (ps)     SS (ps)      FF (ps)     (ps)        550-600 ps
   =====  ==================================  ===========  ==========  ===========  ==========  ==========  ============
   T6     lane views from the router          -163.2 (GR)  n/a         n/a          n/a         n/a         n/a
   T7     lane views from OpenROAD            -77.0 (GR)   n/a         n/a          n/a         n/a         n/a
   T8     PHY pin strip open, M5 straps cut   +9.0         +9.8        -3.8         -102.4      113.5       22,844
   T9     root chain aimed at 585 ps          +4.2         +10.4       -11.1        +9.2        107.5       0
   T10    lane leaf buffers sized (change)    +21.0        +15.0       -10.9        +9.2        103.2       0
   T11    lane tree held to 10 ps (L8),       +36.7        +13.6       -8.3         -7.5        139.3       59,704
          CTS aligns lane pins
   T12    views take the 26 ps clock edge     +43.8        +14.9       +22.1        +9.3        111.3       0
          (L9), no alignment at CTS, change
          stage aims lanes at the registers
   =====  ==================================  ===========  ==========  ===========  ==========  ==========  ============

GR marks a slack at global route; those runs did not reach detailed routing.
Flat hold is the worse of the functional and shift modes.

2. Causes and fixes
===================

T6 missed setup by 163 ps at global route on the paths out of the lanes. The
router's ``write_timing_model`` had given each lane output two clock-to-output
arcs (254 ps and 654 ps at the smallest load for ``out_keep[31]``), where its
own timer found 388 ps in the same session. OpenROAD's model gave 289 ps, in
line with the timer, and it writes the lane's views since (tool notes).

T7 left 182 router violations, all along the PHY's north edge: M5 straps of
the grid ended 0.13 um above the PHY's pins, vias landed on the PHY's M6 and M7
blockage, and the M9 VSS straps met the PHY's own 4 nm off. The PHY's view now
leaves its pin strip open on M5 to M7, the M5 straps end 2 um above it, and a
carried M9 strap spans both widths. T8 routed with no violation.

T8's flat run found three faults that the lane's views hide or that no earlier
stage timed. The sideband-to-lite synchronizers missed hold by 102 ps in shift
mode, where the three clocks run in phase from the tester: the shift
constraints now group the clocks as asynchronous, since every chain stays in
one domain and the scan enable bypasses the data inputs. 22,844 sinks lay under
550 ps, because the routed tree came in 23 ps under the clock tree stage's M5
estimate: the root chain now aims at 585 ps and ends with small buffers to
come within 6 ps. The skew with derates was 113.5 ps.

T9 had every sink between 552.8 and 584.4 ps, but the lanes' clock pins lay
12 ps apart, so the skew with derates was still 107.5 ps. T10 adds a scripted
change stage on the routed design (``flow/eco.tcl``): each pair of lanes has
one leaf buffer, which takes the size that brings its pins nearest the latest
lane pin (388.7-398.7 ps before, 397.7-399.8 ps after), and setup is
repaired with a margin. The skew fell to 103.2 ps. What remains is the lane's
own tree: its 22 ps spread, with 5% derates over the whole 575 ps path, gave
99 ps within one lane. L8 holds the lane's tree to 10 ps.

Flat setup stayed 11 ps short on two lane-to-top paths of lane 1 (the south
lane of the east column, farthest from the merger) in T9 and T10, while the
top's own timing with the lanes' views had 21 ps in hand. The views take no
clock slew at the lane's pin, and the lane's insertion grows with it, so the
change stage now repairs setup to 45 ps in hand.

3. T11 and T12
==============

L8 held the lane's own tree to 10 ps (12.2 ps routed, against 21.5 ps in L6),
but its insertion grew from 169 to 212 ps. In T11 an alignment step at the
clock tree stage, judged on the M5 estimate, put buffers ahead of some lane
pins and overshot by up to 25 ps, and the change stage then raised every lane
to the latest pin: the lanes' sinks came out 40 ps after the top's registers,
59,704 sinks lay over 600 ps and the skew was 139.3 ps. T12 drops the
alignment at the clock tree stage, writes the lane's views with the 26 ps
clock edge that the top's leaf buffers deliver (its view's insertion rose from
201.5 to 207.7 ps), and aims the lane pins at the registers' mean less the
view's insertion and the 15 ps that flat timing adds to it.

T12 meets flat timing in both modes (setup +22.1 ps at SS, hold +9.3 ps at
FF) and puts every core sink between 558.5 and 596.0 ps at SS. The skew with
derates is 111.3 ps, over the 100 ps limit: the earliest early arrival is a
distributor register of the top (514.5 ps) and the latest late one a lane's
return register (625.8 ps). Two causes remain. The lane pins could not be
brought as early as aimed (362 to 376 ps against 338 ps), because no size of
the shared leaf buffer reaches that far, so the lanes' sinks stand 6 to 20 ps
after the top's registers. And before any derate the early and late arrivals
at the top's gated registers differ by 18.6 ps (541.6 against 560.2 ps at the
distributor register above), which the skew counts in full. The best skew of
these runs is T10's 103.2 ps, on L6's lane.

The planned fix is a tree of the top's own for the lane pins, from the root
chain, with its delay set from the flat figures, so that the lanes' sinks meet
the registers' mean, and a look at the clock gates' early arcs. The skew stands
in the sign-off pending list with T12's figure.

.. table:: T12 clock sinks at SS, flat, by group (ps)

   ===================  =======  =======  =======  =======  =======
   Group                Sinks    Least    Mean     Most     Outside
   ===================  =======  =======  =======  =======  =======
   top registers        11,689   558.5    569.6    578.6    0
   lanes 0 to 3         29,808   579.2    588.0    596.0    0
   lanes 4 to 7         29,808   569.3    578.5    587.3    0
   register files       96       571.0    581.3    590.9    0
   PHY (pin + 120 ps)   1        572.2    572.2    572.2    0
   ===================  =======  =======  =======  =======  =======

``lite_clk`` registers that exchange data with ``core_clk`` stand 11.3 to 15.7
ps before the core registers' mean (T12).
