.. ============================================================================
.. top_route.rst  Top clock tree, routing and GDS, runs T6 to T17
.. ============================================================================

==========================================
Top clock tree, routing and GDS (T6-T17)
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
   T13    every output port buffered          +43.8        +14.9       +22.1        +9.3        111.3       0
          (change stage)
   T16    late lane leaves branched off the   +15.5        +14.7       +0.8         +9.3        109.3       0
          tree ahead of the root chain
   T17    T13's layout, PHY pins fed (feed    +43.8        +14.9       +22.1        +9.3        111.3       0
          stage after the change stage)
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

4. T13 to T17
=============

T13 buffers every output port in the change stage and is the layout of the
top's whole run S5. T16 (commit b3f5d30) tried the planned fix for the
skew, a branch of the top's own for the lane pins. At the tree stage each
leaf buffer that drives a pair of lanes' pins more than 4 ps after the aim
(the registers' mean less the lane view's insertion) gets a buffer of its
own beside the driver of a net one to five levels up the tree; the net and
the buffer's size (BUFx4f, x8 or x16f) are those that bring the pins nearest
the aim, judged on the placement estimate. Two trials, T14 and T15, on
uncommitted states of that script decided its form. Feeding a leaf straight from an upper net
put the leaf's long wire on that net: the top's registers' mean rose 37 ps,
and the other lane pins up to 50 ps. With the branch buffer, taking a leaf's
wire off its own net sped the registers under that net, whose mean fell
7.8 ps, and 55 of the top's registers came under 550 ps after routing, since
the root chain had been aimed before the branches; in T16 the branches come
ahead of the chain.

In T16 two of the four leaves took a branch (the other two found no net
whose arrival came nearer), and the lanes' group means came 0 to 15 ps after
the top's registers' mean, against 6 to 21 ps in T13. The skew with derates fell to 109.3 ps only:
the top's own registers spread over 28 ps (563.5 to 591.6 ps) against 20 in
T13, and the latest lane sink reached 599.0 ps. Setup fell to +15.5 ps at
SS in the flow and to +0.8 ps flat, against +43.8 and +22.1 ps in T13. This
fourth attempt stays in the history and the next commit returns to T13's
tree stage.

T17 is T13's layout with the PHY's supply pins fed by the new feed stage
(Supply of the PHY at the top): its components and nets are T13's, byte for byte in the
DEF, and only the special nets differ. Its flat figures are in the table
above. The skew across both levels stays in ``signoff/pending`` with T17's
figure; its causes stand as section 3 gives them: the top's own registers
spread 20 ps at the routed tree, early and late arrival differ by 18 to
19 ps before any derate along both levels' trees, and the lanes' sinks sit
6 to 20 ps after the top's registers.
