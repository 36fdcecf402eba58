.. ============================================================================
.. release_notes.rst  Release 1.0 of the engine's hand-off views
.. ============================================================================

=============================
Sapajou-SGE release 1.0 notes
=============================

1. Release
==========

Release 1.0 is the sparse-gather request engine ``sge_top``, with its eight
hardened lanes ``sge_lane`` and the PHY ``d2d_phy`` as a black box, handed off
as the views of both levels. ``make handoff`` writes them, and the manifest of
each level gives the sha256 of every file, the run that made it and the
commit of the checkout, with a note of whether the tree was clean. A release
is the pair of manifests, and a file whose hash differs from its manifest is
not part of it.

2. Contents
===========

Each level's hand-off holds the files of the next table. The lane's files are
those that the top was built and timed with.

.. table:: Hand-off files

   ========  =====================================  ======================================  ================
   Kind      Lane                                   Top                                     Corner or mode
   ========  =====================================  ======================================  ================
   layout    ``final.gds``                          ``final.gds``, with the lanes'          all
                                                    layouts
   abstract  ``sge_lane.lef``                       ``sge_top.lef``                         all
   timing    ``sge_lane_SS.lib``,                   ``sge_top_SS.lib``, ``sge_top_FF.lib``  SS and FF
             ``sge_lane_FF.lib``
   netlist   ``final.v``                            ``final.v``                             all
   wires     ``final.spef``                         ``final.spef``                          SS and FF, one
                                                                                            file
   modes     ``sge_lane.sdc``,                      ``sge_top.sdc``, ``sge_top_shift.sdc``  ``func`` and
             ``sge_lane_shift.sdc``                                                         ``shift``
   supply    none                                   ``power_sources.toml``                  all
   ========  =====================================  ======================================  ================

3. Known limits of the views
============================

The views carry the limits below.

- **Register files.** The kit gives the 48 register files a typical timing
  view only (clock to read data 218 ps, setup and hold 50 ps), so they are
  timed at SS and FF with a 10% derate, and every figure that rests on them is
  an estimate. The kit ships no layout for them, so they are empty cells in
  the GDS, and the project simulates them with models of its own that take
  the LEF's pin names.
- **PHY.** The PHY is a black box whose LEF and Liberty are written from the
  PHY team's figures, taken as slow-corner figures and scaled at TT and FF by
  a kit flop's ratio. It has no layout in the GDS. Its views carry no current,
  and its 120 mA is added at sign-off instead. The earliest change of its
  receive data is not given, and the figures of its configuration and reset
  pins are the engine's assumptions (integration notes, section 9.5). Its
  obstructions on M5 to M7 leave a 0.288 um strip open along the pin edge.
- **Clock edge of the engine's views.** A view's arcs hold for the clock edge
  that it was written with. The lane's views take the edges of the top's leaf
  buffers (26 ps at SS, 13 ps at FF), so they hold inside this engine only.
  The engine's views take an ideal edge, because the die's grid edge is not
  known to the block.
- **Scan arcs.** The views are written from the functional constraints with
  the scan enable left free, as the flow times it, so they keep the arcs of
  the scan ports.
- **One SPEF for both corners.** The kit has one set of extraction rules, so
  the SS and FF timing of each level reads the same parasitics.
- **Constraints.** The constraints source the sign-off tool's procedures for
  budgets against the mean clock arrival, which a flow without that tool must
  supply or replace.
- **Supply.** The engine's abstract has no supply pins. The bump sources give
  the points where the die's bumps feed the engine's M9 straps.

4. Sign-off and open items
==========================

Both levels are signed off on the layouts of this release: the lane (L12) by
its whole run S12 and the top (T22, with L12's views) by its whole run S13,
each SIGNOFF PASS at commit 9384ca2 (Whole sign-off runs, sections 9 and 10).
``signoff/pending`` is empty. The two misses of the earlier build T17 (the
drop at the PHY's supply pins and the skew across both levels) are met: 0.35%
VDD and 0.19% VSS at the PHY with the bumps over its footprint (3.93% and
3.32% fed from its edges alone, on T18), and a path skew of 86.1 ps and a
global skew of 31.7 ps on T22.

Release 1.0 is commit f455c62, tagged ``v1.0``. Its runs at the release
bars (``make release``) passed there: R1, the lane on L12, SIGNOFF PASS with
29 checks, and R2, the top on T22 with L12's views, SIGNOFF PASS with 30
checks, each with the record check comparing every figure with S12's and
S13's (Whole sign-off runs, section 11). No item is pending. The hand-off
manifests of ``make handoff LANE_RUN=L12 TOP_RUN=T22`` name f455c62 with a
clean tree. One ``make signoff`` in a fresh clone of ``v1.0`` with an empty build
folder rebuilt both levels, handed them off, signed them off whole (S14,
lane, SIGNOFF PASS with 28 checks; S15, top, SIGNOFF PASS with 29 checks) and
ran the 17 own checks: 21 of 21 steps passed in 131 minutes, with every
recorded figure as in S12 and S13 (Whole sign-off runs, section 12). Two mutants of
the sign-off's draws survive and are known: the lane's number 8 (a clock
gate's scan enable inverted, which costs power only; the clock gate check of
the top's extra bench sees it) and the top's number 16 (lane 1's credit
register out of reset, which a proof shows no functional port sequence can
reach). Without the extra bench, as a release run counts, the top's
number 13 (a lane clock gate's clock inverted at the distributor's header
gate) also survives: R2 caught 28 of 30.
