.. ============================================================================
.. design_review.rst  Plan review findings and their cover
.. ============================================================================

=====================
Plan review findings
=====================

1. Findings
===========

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each worked concrete cases
through the plan and reported only faults they could show. A second reading of
the plan and the requirements found cases S1 to S4. Each row gives the failing
case, its severity, the fix, and the test or run that covers it. After the
first full pass missed the drop at the PHY's supply pins and the skew across
both levels, the clock and power section of the plan was changed, and a reader
who had no part in the plan checked the change against the requirements.
Rows R15 to R20 are the result.

.. table:: Review findings

   ====  ========  ===============================================================  ===============================================================  ==========================================
   ID    Severity  Failing case                                                     Fix                                                              Cover
   ====  ========  ===============================================================  ===============================================================  ==========================================
   R1    high      4-byte run 7, 8, 9: an element joined a slot through its         An element joins only if its banks are free at the start of the  bench run ``coalesce``; table pipeline
                   partner although the bank was taken, so a row never completed.   cycle, or its partner joins at the same bank word.               model
   R2    high      One descriptor at 64 bits a cycle and a header cycle per         Next header parsed while the last word is written: N indices in  bench ``workload`` (8-index descriptors),
                   descriptor cut short descriptors to 1.6 sectors a cycle.         N/2 cycles. Output rate stated per element size.                 ``dense4`` rate
   R3    high      A 4 KB descriptor filled staging and idled its lane for a slot   At most 2 KB of output a descriptor.                             bench ``workload`` (2 KB descriptors),
                   lifetime.                                                                                                                         ``reject``
   R4    medium    Odd-start 4-byte runs and repeated 32-byte elements read every   4-byte vectors with address bit 2 set are placed 4 bytes late;   bench run ``coalesce`` (read counts)
                   sector twice.                                                    the remaining cases are stated and counted.
   R5    high      Misaligned base accepted, one of two sectors read, wrong data.   Misaligned base rejected.                                        bench run ``reject``
   R6    high      Sideband held in reset left a write unanswered; a short lite     Reset states cross through synchronizers, SLVERR during a        bench ``core_reset``, ``lite_reset``, ``sb_reset``
                   reset let the next access complete on a stale acknowledge.       sideband reset, handshake returns to idle on either reset.
   R7    medium    A dropped return left its slot waiting for ever.                 Superseded by S1: the sector is requested again.                 bench run ``protocol``
   R8    medium    A repeated tag after slot reuse wrote old data into new          Generation bit per slot; wrong-generation returns dropped and    bench run ``protocol``; tag protocol
                   elements.                                                        counted.                                                         model
   R9    medium    ``tx_valid`` and the configuration request toggled in scan       Both forced low at the PHY pins in ``test_mode``.                scan shift simulation
                   shift.
   R10   high      A 290-cycle round trip plus 10 engine cycles gave 1.71 sectors   Round trip counted as slot lifetime; about 282 cycles remain at  bench ``workload`` prints lifetime,
                   a cycle.                                                         the PHY pins.                                                    latency and rate
   R11   high      The lane's cell area was too low for its named structures.       Lane sized from counted structures plus 15%: 168 x 66 um.        first synthesis, placed utilization
   R12   high      A 500 to 600 ps clock window used the whole skew limit before    Every sink built between 550 and 600 ps, skew measured flat      flat clock report after the tree
                   derates.                                                         with derates.
   R13   medium    South lanes' pins faced the PHY with 16 um of tracks for 700     Spine 228 um wide, 24 um each side of the PHY, south select      top global route congestion
                   nets.                                                            stage north of the keep-out.
   R14   medium    The macro row could not face its pins toward the logic.          Unrotated macros mirrored in pairs around shared 12 um gaps.     floorplan check in CI
   S1    high      Seven sectors of one lane in one flit: the select stage dropped  A hold register per lane; a sector that finds no room is         bench run ``protocol``; tag protocol
                   three good reads and the vector left with ``tuser`` set.         requested again with the same tag.                               model
   S2    high      The return header had no valid bits, so filler tags matched      Seven sector-valid bits in the return header; the chiplet sends  bench runs ``workload``, ``protocol``
                   live slots or the last reads of a burst never returned.          partly filled flits.
   S3    high      Two descriptors a lane with short vectors kept 128 reads in      Staging as a ring by vector length, 16 vectors a lane in flight  bench ``workload`` (8-index descriptors)
                   flight, 0.44 sectors a cycle.                                    with their own completion, ``tdest`` and ``tid``.
   S4    medium    Broadcast lane scan inputs made the top's lane selection and     Four scan inputs a lane, 32 in all.                              ``make scan-top``: 32 lane chains and 3
                   arbitration untestable.                                                                                                           top chains shift their own data
   R15   high      Fed from its edges alone, the PHY draws 120 mA over 180 x 60 um  Four bump sites over the PHY in the row at 28.5 um land on its   top's ir check at 2% on the PHY's
                   carried 60 um in along M9 straps of one net at 28% density:      M9 supply pins, and the row north of its keep-out stays.         terminal; make top-grid-drop
                   about 28 mV (4%), as the first full pass measured (4.10%).                                                                        (S9 on T18: 0.35% VDD, 0.19% VSS)
   R16   high      Latest late less earliest early arrival over 71,402 sinks read   Two figures: global skew (spread of nominal arrival at SS) and   make clock-tree and its fault cases
                   111.3 ps although nominal arrivals spread 37.5 ps, because it    path skew (the timer's, with derates and pessimism removed).     (T22: global 31.7 ps, path 86.1 ps; fault
                   charged the shared trunk's derate to every pair.                 The old figure stays in the report as a bound.                   cases at 100 ps)
   R17   high      Two sinks at 600 and 550 ps that split at the root read 1.05 x   Sinks that exchange data share most of the trunk or sit close    path skew of make clock-tree at SS and FF,
                   600 - 0.95 x 550 = 107.5 ps of path skew inside the window.      in the window. The check names the two clock pins behind the     setup and hold
                                                                                    worst figure.                                                    (T22: worst 86.1 ps at SS setup, 83.0
                                                                                                                                                     ps at FF)
   R18   high      The PHY's clock pin is built 120 ps early for its internal       The insertion that the PHY's view gives is added at its clock    make clock-tree lists the PHY's paths
                   flops, so a skew taken at the pin reads at least 126 ps on       pin before either figure is taken. No PHY path is left out.      (T22: 73.5 ps, its insertion added)
                   every transmit path.
   R19   medium    The requirements give no supply sites over the PHY.              The integration notes state the assumed sites, and the drop      integration notes; the top's drop with and
                                                                                    with the PHY fed from its edges alone is reported beside the     without the sites
                                                                                    signed-off figure.                                               (S9 and its ir run with -D
                                                                                                                                                     bumps=bumps_edge: 0.35% and 3.93% VDD)
   R20   medium    A per-lane sum of the top's and the lane's drop against 3%       Each share stays a limit of its own and the sum is only a        top's ir check at every lane's terminal;
                   would pass a broken 2% share at the top.                         cross-check. The bump pattern is chosen by the drop it gives at  per-lane sum of make figures-top
                                                                                    each lane (the east half mirrors the west).                      (S9: worst lane 1.00% VDD, 0.96% VSS)
   ====  ========  ===============================================================  ===============================================================  ==========================================
