.. ============================================================================
.. top_power.rst  Supply of the PHY at the top, runs S5, T17 and S7
.. ============================================================================

======================================
Supply of the PHY at the top (S5, S7)
======================================

1. What S5 read
===============

The top's whole sign-off run S5, on T13, failed its drop check at the PHY's
supply terminal (Whole sign-off runs, section 2)::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.5 % (at most 2), 66.5 mV at u_phy (316.168, 29.888)
         fail drop/VSS: 9.3429 % (at most 2), 65.4 mV at u_phy (314.057, 29.88)

Standard cells just north of the PHY read 5.2% on the same voltage table. The
limit is the specification's (Sapajou-SGE specification, section 9): 2% at
the PHY's pins, and 2% for the top's own share.

2. Causes
=========

Four causes were found, each by reading the layout or the files named.

1. **Stale bump sources.** The sign-off reads its sources from
   ``signoff/sge_top.bumps.toml``, which ``flow/floorplan.py`` generates. The
   committed copy had been written for the first outline, 580 x 290 um (34
   VDD and 34 VSS bumps), and was not written again when the outline became
   630.8 x 315.4 um, for which the floorplan places 45 and 45. S3 and S5 thus
   fed the grid from bumps placed for another outline. ``make bumps-check`` now
   compares the committed copy with the one the floorplan writes and fails
   on any difference (it failed on the old copy); ``make signoff-top`` runs
   it first, and ``make bumps`` writes the copy.
2. **No bump next to the PHY.** The grid's second row, 67.5 um from the south
   edge, had its pads reach 0.5 um into the PHY and lost all four bumps over
   the PHY's width; the nearest bumps north of it stood at 112.5 um.
3. **Where the current is drawn.** The drop analysis that the ``ir`` check
   runs (OpenROAD's static solver) ties the PHY's supply terminal by 1 mOhm to
   the middle of each of its pin shapes. The solver's own netlist, written by
   OpenROAD's ``write_pg_spice`` for a grid stage of the top in an
   exploratory run whose script was not kept, shows 42 such
   links on VDD: the 32 upright M9 pins at half the PHY's height (y = 30 um)
   and the 10 M8 pins across it at half its width (x = 315.4 um). The PHY's
   current thus runs along its own 1.6 um pins to their middle, at 0.25 Ohm
   per um of pin (M9 and M8 at 0.4 Ohm a square in the command's figures).
4. **M8 pins not joined.** The grid met the PHY only through the M9 straps
   carried down onto its M9 pins from the north: pdngen ended the top's M8
   straps 2.7 to 3.0 um short of the PHY's west and east sides, and no via
   joined the PHY's M8 pins to the M9 above them, so the M8 pins carried no
   current at all.

3. Fixes
========

- **Bump grid** (``flow/floorplan.toml``, ``bump_origin_um``): the rows start
  6 um further north, at 28.5 um, so the row at 73.5 um clears the PHY and its
  5 um keep-out and keeps its four bumps over the PHY's width (two VDD, two
  VSS, 13.5 um north of the PHY). The grid stays at 45 um with every bump
  outside the PHY's footprint; it now holds 47 VDD and 47 VSS bumps. Bumps are
  sources only and draw no shape, so the layout does not change with them.
- **Feed stage** (``flow/feed.tcl``), on the routed top between the change
  stage and the final stage: one M8 strap over each of the PHY's M8 pin rows,
  from the far end of the top's strap west of the PHY to that east of it (20
  straps), and at each crossing of a PHY M8 pin with a carried M9 strap of the
  same net the via that the mesh has at its own M8 to M9 crossings (672 vias).
  Only M8 and M9 change, which no signal uses at the top, so placement and
  routing stay as they were.
- The first try (T14, a trial on an uncommitted state of the scripts) made
  the same additions in the grid stage. The top's placement then changed
  with the grid, and the carried M8 straps, drawn to the PHY's edge plus
  1 um, stood 3 nm off the PHY's pins: the router left 40 minimum-step
  faults where the two met. The straps now span both widths over
  their whole row, as the carried M9 straps do, and the stage comes after
  routing, so that T13's placement stands.

4. Result and what remains
==========================

S7, the whole run on T17, read the drop at the PHY's terminal as 4.10% on
VDD (28.7 mV, against 66.5 mV in S5) and 3.59% on VSS (25.1 mV, against
65.4 mV); its lines are in Whole sign-off runs, section 2. Its voltage
tables (``build/signoff/sge_top/ir/NET.voltage.csv``) give the other
terminals too:

.. table:: Worst static drop by kind of terminal, S5 (T13) and S7 (T17)

   ===========================  ==============  ==============  ==============  ==============
   Terminals                    S5, VDD         S7, VDD         S5, VSS         S7, VSS
   ===========================  ==============  ==============  ==============  ==============
   PHY                          66.5 mV, 9.50%  28.7 mV, 4.10%  65.4 mV, 9.34%  25.1 mV, 3.59%
   lanes (8), worst             29.1 mV, 4.16%  20.1 mV, 2.87%  28.5 mV, 4.08%  22.2 mV, 3.17%
   lanes (8), best              12.1 mV, 1.73%  11.0 mV, 1.57%  20.1 mV, 2.88%  17.0 mV, 2.42%
   top's cells, worst           36.7 mV, 5.24%  17.6 mV, 2.51%  35.5 mV, 5.08%  17.8 mV, 2.55%
   mean over all terminals      8.16 mV         3.95 mV         7.07 mV         3.12 mV
   ===========================  ==============  ==============  ==============  ==============

The lanes' terminals are drawn in the same way, at the middle of each of
their supply pins, near the lane's centre. The bump pattern alternates, so a
west lane's centre stands 11 um from the nearest VDD bump and 36 um from the
nearest VSS one, and an east lane's the other way round: on VDD the east
lanes read 2.35 to 2.87% and the west ones 1.57 to 1.75%, on VSS the west
lanes 2.70 to 3.17% and the east ones 2.42 to 2.58%. The worst of the top's own cells lie on the south
edge, at the die's south-east corner on VDD (623.6, 11.6 um) and west of
the PHY's keep-out on VSS (216.3, 11.3 um); in S5 they stood just north of
the PHY.

What the top can still do at the PHY is bounded by the PHY itself. With the
current drawn at the middle of its pins, it runs 30 um down 32 M9 pins in
parallel (0.23 Ohm) and 90 um in from each side along 10 M8 pins (1.1 Ohm for
both sides), 0.19 Ohm together: 23 mV, 3.3%, for 120 mA before any drop in the
top's mesh (a hand calculation from the figures above, not a run). The top
has no other metal to add there: the PHY's own M8 and M9 pins fill those
layers over its body, 1.2 um apart, against 1.0 um of spacing for wide metal.
So the 2% at the PHY's pins cannot be met while the PHY stands on the die's
south edge with no bump over its footprint and draws its current through
1.6 um straps. The choice lies with the plan: bumps over the PHY's footprint,
or a PHY abstract whose supply enters where its bumps or its internal grid
deliver it.

Away from the PHY the top's share is missed too, by less: the lanes'
terminals read up to 2.87% on VDD and 3.17% on VSS, and the top's own cells
up to 2.55%, against the 2% that the top may take. Those figures follow
the distance from a lane's centre to the nearest bump of each net on the
45 um grid that the plan sets, and the mesh's straps can widen only from
1.6 to about 1.8 um before the wide-metal spacing of 1.0 um is reached.
Nothing of this was tried in a run. Both drops stay in ``signoff/pending``
with S7's figures.

5. Bumps over the PHY and dense M7 (T18)
========================================

The plan now takes the PHY's supply from bumps over its footprint as well as
from the row north of its keep-out, and lets M7 be dense over the lanes,
where the top routes no signal. Each path was worked out by hand first and
then solved on the grid stage by ``make top-grid-drop``, which loads each
lane with the 69.2 mW of its sign-off run S6 and the PHY with 84 mW, feeds
the grid from the sign-off's bump list, and leaves out the top's own cells,
which are not placed at that stage.

- **PHY.** The bump row at 28.5 um crosses the PHY 1.5 um from the middle of
  its M9 pins, where the analysis draws its current. Each of the four pads
  over the PHY lands on three of its M9 pins of its own net. Six pins of each
  net fed 1.5 and 2.5 um from their middles (0.23 Ohm each, 0.04 Ohm for the
  six) carry 120 mA for about 4.7 mV, 0.7%, before the rest of the mesh
  shares the load. The grid stage solved 0.64%.
- **Lanes.** Each lane's current is drawn at the middle and both ends of
  every M6 supply pin, 0.288 um wide (1.4 Ohm per um). With M7 at a 10.8 um
  pitch, a pin's middle stood up to 5.4 um from an M7 strap of its net, a few
  millivolts along the pin for 7 mA. M7 straps of 0.544 um now stand at a
  1.28 um pitch for each pair of nets over the lanes, the densest the M7
  rules allow, which brings every point within 0.6 um of a strap of its net.
- **Bump pattern.** The grid holds 14 columns, so a pattern that only
  alternates puts VSS where the mirrored east lanes have VDD in the west: the
  east lanes read 2.75 to 3.13% on VDD and the west ones 1.55 to 1.68%. The
  east half now mirrors the west, so every lane sees the same bumps as its
  mirrored copy.

.. table:: Drop solved on the grid stage before placement (worst terminal)

   ================================  ============  ============  ============
   Grid                              Lanes, VDD    Lanes, VSS    PHY, VDD
   ================================  ============  ============  ============
   Previous grid, trial              3.13%         2.61%         6.66%
   Sites over the PHY, M7 at 2.176   1.56%         1.32%         0.64%
   As above, M7 at 1.28              1.40%         1.14%         0.64%
   As above, mirrored pattern        0.99%         1.14%         0.64%
   T18                               1.01%         0.96%         0.64%
   ================================  ============  ============  ============

The first four rows were solved on a trial build with the 186.624 um lane of
L10 (its top synthesis, floorplan and grid stages only); the previous grid's
row has no feed stage, which S7 had (4.10% at the PHY). The same estimate
read the lanes within 0.4% of S7 on VDD and up to 0.6% under it on VSS, where
S7 also drew the top's own cells. The PHY on VSS reads as on VDD. T18 is the
grid of the committed flow on L11. The sign-off run of T18 gives the figures
that count.
