.. ============================================================================
.. signoff_runs.rst  Whole sign-off runs of the lane and the top
.. ============================================================================

=========================
Whole sign-off runs
=========================

1. Runs
=======

Each run below is ``signoff run signoff/LEVEL.toml`` with no ``--only``, at 6
or 8 cores; R1 and R2 add ``--release``. The first runs at each level found faults in the project's own
files, which the next commit mended. The lines quoted are from each run's
report; the whole list of items is in its ``report.json`` under
``build/signoff/``.

.. table:: Whole runs

   =====  =====  ===========  ========  ==================================================
   Run    Level  Layout       Time      Verdict and failed items
   =====  =====  ===========  ========  ==================================================
   S1     lane   L7           46 min    FAIL: structure, bench, coverage, gatesim, rtl,
                                        record
   S2     lane   L7           41 min    FAIL: gatesim, rtl
   S3     top    T9           151 min   ended in its routing check, its layout files
                                        replaced under it; by then FAIL: gatesim,
                                        electrical, ir, exceptions
   S4     lane   L9           43 min    FAIL: gatesim (1 of 24 runs)
   S5     top    T13          >154 min  FAIL: gatesim (1 of 24 runs), ir; routing,
                                        levels and record not reported when the
                                        session ended the run
   S7     top    T17          204 min   SIGNOFF OPEN: 28 passed; open: ir (both
                                        drops, listed in signoff/pending)
   S6     lane   L9           47 min    SIGNOFF PASS, 27 checks passed
   S8     lane   L11          43 min    SIGNOFF PASS, 28 checks passed (goals
                                        included)
   S9     top    T18          230 min   FAIL: 28 passed; ir, on two pending rows
                                        that no longer failed (its drop items
                                        passed)
   S10    top    T18          197 min   SIGNOFF PASS, 29 checks passed (goals
                                        included)
   S11    lane   L12          38 min    FAIL: 27 passed; mutants (25 of 30
                                        caught, against 85%)
   S12    lane   L12          39 min    SIGNOFF PASS, 28 checks passed (goals
                                        included); mutants 29 of 30
   S13    top    T22          189 min   SIGNOFF PASS, 29 checks passed (goals
                                        included)
   R1     lane   L12          38 min    release run: SIGNOFF PASS, 29 checks passed
                                        (record included)
   R2     top    T22          187 min   release run: SIGNOFF PASS, 30 checks passed
                                        (record included)
   S14    lane   rebuilt      18 min    SIGNOFF PASS, 28 checks passed; in ``make
                                        signoff`` from an empty build folder
   S15    top    rebuilt      92 min    SIGNOFF PASS, 29 checks passed; in the same
                                        ``make signoff``
   S16    lane   L15          20 min    SIGNOFF PASS, 28 checks passed
   S17    top    T25          101 min   SIGNOFF OPEN: 28 passed; open: goals
                                        (``bench_sectors_per_kcycle`` 1747, pending)
   S18    top    T26          102 min   SIGNOFF OPEN: 28 passed; open: goals
                                        (``bench_sectors_per_kcycle`` 1747, pending)
   =====  =====  ===========  ========  ==================================================

Partial runs (``--only``) checked fixes between the whole runs and are not
listed as whole runs: ``rtl,gatesim`` on the lane after S2, and ``gatesim`` on
each level after S4 and S5 (24 of 24 runs passed at each level).

2. Causes and fixes
===================

S1 failed the structure check on two unread base bits of the lane's index
descriptor, which an accepted descriptor always has at 0 (now listed under
``[[allow]]`` with that reason); the bench run ``core_reset``, in which three
assertions looked back into a reset (section 4 of the verification document);
coverage, which stops on a failing run; and the record, since the first run
had no row in ``runs/signoff.csv`` yet. Its gate simulation failed every run at
the first clock edge::

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
   sge_phy_cfg_bridge.sv:212: Assertion failed in sge_tb.dut.u_bridge

The bridge's acknowledge check was disabled only by the sideband reset state,
a synchronizer's output, which starts at any value; it now waits for the lite
reset too. The rtl check failed on 142 registers of the lane's expansion unit,
where synthesis moves part of the address sum across the pipeline registers
(the lane's equivalence run proves the netlist equal to the RTL); the unit is
listed under ``[[retimed]]``.

S2 failed the gate simulation again at the first edge, now in the statistics
carry check, whose disable came from a registered copy of the reset. Every
assertion of a unit that registers its reset now also waits for the unit's
reset input. The partial runs after it found two bench runs that fail from
random starts (``retire`` with seed 3, ``backpressure`` with seed 2); both
checks assumed more than the specification states and were corrected in the
bench, and all twelve runs pass from three random starts and from all ones.

S3, on the top of T9, failed its gate simulation at the first edge on the
lane's sector table assertions, which take the lane's registered reset; the
three lane units with assertions now take the lane's reset pin for them. It
also failed the port buffer check::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tready

The change stage now gives every output port driven by other than a buffer a
buffer of its own. Its slack, clock, crossing, LVS and DRC items passed with
the lanes' views.

S4, on the lane of L9, failed one gate simulation run alone, ``registers``
with the routed netlist, from every start. The run ends with a scan shift in
test mode with the resets released: the routed lane shifts its chains through
its port registers, and the merger's RTL assertions on the top side read the
chain bits as beats (the synthesized netlist has no scan and passed). The bench
now turns the design's assertions off for that last step, and the check that
the PHY sees no beat during the shift stays. S5 failed the same run at the top
for the same cause. A gate simulation run of each level after the fix passed
24 of 24.

S6 is the lane's whole run after every fix, on the same layout as S4. It
passed every check::

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sge_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures (``runs/signoff.csv``, written by the command's ``--record``)
include setup +64.5 ps and hold +8.9 ps, 216 ps clock latency and 12.8 ps skew
in the lane, 0.39% IR drop, 69.2 mW and 27,640 cells at synthesis.

S5, on the top of T13, had reported these lines when the session's end
stopped it, 2 h 34 min into the run; routing, levels and record had not
reported::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     4 of 4 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  gatesim      23 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.5 % (at most 2), 66.5 mV at u_phy (316.168, 29.888)
         fail drop/VSS: 9.3429 % (at most 2), 65.4 mV at u_phy (314.057, 29.88)

Its gate simulation miss is the scan shift of ``registers`` above, and a gate
simulation run of the top after the fix passed 24 of 24. S3, on T9 with the
same grid and without the lanes' power, read 9.14% and 8.99%.

S7, on the top of T17 (T13's layout with the feed stage), reported::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     4 of 4 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.0976 % (at most 2), 28.7 mV at u_phy (316.168, 29.888)
         fail drop/VSS: 3.589 % (at most 2), 25.1 mV at u_phy (314.057, 29.88)
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sge_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures (``runs/signoff.csv``) include setup +32.9 ps and hold
+14.8 ps with the lanes' views, 669 mW and 31,690 cells at synthesis.

The ``ir`` items are OPEN because ``signoff/pending`` lists them; each line
of the report also quotes the pending reason. The gate simulation, which
failed one run in S5, passes all 24. The mutant check passes with the two
survivors that Sapajou-SGE top-level testbench, section 11, lists (a clock
gate's clock inverted at the distributor's header register, and lane 1's
credit input register out of reset).

3. Drop at the PHY
==================

S3 and S5 drew the sources from a stale copy of the bump list, written for
the first outline; the PHY's M8 pins were joined to nothing, and the bump row
beside the PHY had been left out. Supply of the PHY at the top gives the causes, the
feed stage that T17 adds on T13's routed layout, and what the PHY's own pins
leave to the top. S7 is the whole run on T17.

4. Lane at 52% (S8)
===================

S8 is the whole run on L11, the lane at 184.896 x 72.36 um, with the die
area goal of the limits. It ended::

   PASS  slack        36 of 36 items passed, 256 s
   PASS  ir           2 of 2 items passed, 2556 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS sge_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures include setup +40.1 ps and hold +8.7 ps, a die of
13,379 um2 against the goal of 13,520 um2, 69.1 mW and 27,640 cells at
synthesis. The top's flow and flat timing of T18 read the views that L11
wrote, and the top's sign-off reads this run's report.


5. Top with bumps over the PHY (S9)
===================================

S9 is the whole run on T18, started with ``-j 8`` after S8. It ended::

   PASS  gatesim      24 of 24 items passed, 2105 s
   PASS  drc          3 of 3 items passed, 8474 s
   PASS  slack        42 of 42 items passed, 9410 s
   FAIL  ir           2 of 4 items passed, 12005 s
         fail pending/drop/VDD: nothing fails under the pending row sge_top:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row sge_top:ir:drop/VSS: remove the row
   PASS  routing      6 of 6 items passed, 13821 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL sge_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both drop items passed, and the ir check failed only on the two rows of S7's
drop, which ``signoff/pending`` still held when the run read it; they were
removed four minutes after it started. The drop check alone, run afterwards
on the same layout and the present files (``--only ir``, 57 min), reads::

   PASS  ir           2 of 2 items passed, 3422 s
   SIGNOFF PARTIAL sge_top (not signed off): 1 passed; not run: ...

S9's voltage tables give the drop by kind of terminal:

.. table:: Worst static drop by kind of terminal, S7 (T17) and S9 (T18)

   ===========================  ==============  ==============  ==============  ==============
   Terminals                    S7, VDD         S9, VDD         S7, VSS         S9, VSS
   ===========================  ==============  ==============  ==============  ==============
   PHY                          28.7 mV, 4.10%  2.43 mV, 0.35%  25.1 mV, 3.59%  1.35 mV, 0.19%
   lanes (8), worst             20.1 mV, 2.87%  6.99 mV, 1.00%  22.2 mV, 3.17%  6.69 mV, 0.96%
   top's cells, worst           17.6 mV, 2.51%  6.41 mV, 0.92%  17.8 mV, 2.55%  7.27 mV, 1.04%
   ===========================  ==============  ==============  ==============  ==============

Its recorded figures (``runs/signoff.csv``) include setup +48.4 ps and hold
+14.2 ps with the lanes' views, a die of 198,940 um2 against the goal of
199,000 um2, 669 mW and 31,535 cells at synthesis. A run of the drop check
alone (``--only ir -D bumps=bumps_edge``) on the same layout, with the PHY fed
from its edges alone, read::

   fail drop/VDD: 3.931 % (at most 2), 27.5 mV at u_phy (316.168, 29.888)
   fail drop/VSS: 3.3171 % (at most 2), 23.2 mV at u_phy (314.057, 29.88)

and 1.00% at the worst lane's terminal on VDD, 0.97% on VSS, which the bumps
over the PHY do not change. The slack check times the lanes by their views,
whose parasitics are incomplete (``signoff/pending``, handoff:lane_views);
flat timing across both levels, which does not rest on them, passes on T18.

6. Top signed off (S10)
=======================

S10 is the whole run on T18 again, started with ``-j 8`` on commit 29de33f,
with ``signoff/pending`` holding only the project's own rows. It ended::

   PASS  slack        42 of 42 items passed, 7340 s
   PASS  clocks       19 of 19 items passed, 9819 s
   PASS  ir           2 of 2 items passed, 10571 s
   PASS  routing      6 of 6 items passed, 11796 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its items read as S9's on the same layout: setup +48.4 ps (SS, from the
distributor into lane 1's ``idx_data``) and hold +14.2 ps with the lanes'
views, drop 1.00% VDD at lane 5's terminal and 1.04% VSS at a clock buffer
of the top, 669.2 mW on the workload test at TT, a die of 198,940 um2,
the core clock's port registers within 11.5 ps of their mean at SS. Its
recorded figures equal S9's, and ``runs/signoff.csv`` is unchanged.

S10 signs off T18, whose lanes were timed by views with incomplete
parasitics (section 5), and whose path skew across both levels (127.6 ps)
missed the project's own clock check, which the command does not make. The
present flow builds L12 and T22 instead (Skew across both levels, sections 8
to 12), and a whole run on those has not been made yet.

7. Lane with its clock gates split (S11)
========================================

S11 is the whole run on L12, the lane whose wide gated registers are split
over clones of their gates, with its timing views written from the netlist.
Every check but one passed: setup +62.4 ps at SS and hold +8.7 ps (the
lane's own budgets), 0.37% VDD and 0.39% VSS of drop, 69.4 mW, a die of
13,379 um2 against 13,520 um2, coverage 100% of lines and 99.6% of
branches, gate simulation 24 of 24, equivalence, DRC and LVS. It ended::

   FAIL  mutants      1 of 2 items passed, 2264 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL sge_lane (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check draws its mutants from the RTL, and the split changed the
lane's RTL, so the draw differs from S8's. Five of its 30 survive:

.. table:: Survivors of S11's draw

   ======  ==========================  =====================================================
   Number  Place                       Change
   ======  ==========================  =====================================================
   2       ``lane_staging.sv:68``      bit 1 of a bank's word set of a row stuck at 1, so
                                       the row counts a word as written before it is
   6       ``lane_return.sv:158``      ``write_enable[2]`` stuck at 1 in bank 2's written
                                       words
   8       ``sge_clock_gate.sv:12``    scan enable inverted at the cell of bank 1's low data
                                       gate, so that gate passes every edge
   26      ``lane_expand.sv:527``      a context freed in the cycle after it is taken
   27      ``lane_expand.sv:261``      a descriptor's first word taken while an allocation
                                       is pending
   ======  ==========================  =====================================================

Numbers 6 and 8 lie in logic that the split touched; 2, 26 and 27 lie in
files that it did not change, and show parts of the lane that its bench does
not drive hard enough (a row completed out of order, back-to-back
descriptors against a stalled address stage). None was analysed further in
this stop. Each wants a test of its own, or a proof where no port sequence
shows it, and the design and the draw stay as they are. The miss stands in
``signoff/pending``. L11's draw passed in S8, so the lane stays signed off
on L11. The control draw passed (three survivors, at least 70% caught).
S11's figures are recorded in ``runs/signoff.csv``.

8. Partial run on T22
=====================

After S11, the top's timing checks ran alone on T22 (``--only parasitics,
slack, corners, electrical, clocks, sdc, constrained, exceptions, levels,
goals``, 65 min). Every timing check passed: slack 42 of 42 (setup +35.1 ps
at SS, from ``s_axis_tdata[56]`` into the distributor, hold +13.1 ps, with
the lanes' views), corners 11 of 11, electrical 13 of 13, clocks 19 of 19
(the core clock's port registers within 12.1 ps of their mean at SS, clock
slew 32.0 ps at worst), sdc, constrained and exceptions. Two items did not
pass, for reasons outside the layout::

   FAIL  levels       0 of 1 items passed, 0 s
         fail sge_lane: build/signoff/sge_lane/report.json says FAIL
   ERROR goals        0 of 3 items passed, 0 s
         error bench_sectors_per_kcycle: this run measured no figure bench_sectors_per_kcycle; ...

The levels check reads the lane's last whole run, S11, whose verdict is FAIL
on its mutant check (section 7), so the top's whole run on T22 waits for the
lane's. The goals check was asked for in a run that measured no bench or
area figures, and had nothing to judge. The drop, DRC, LVS, routing, gate
simulation and the other checks of a whole run were not run on T22.

9. Lane with the ordering sequences (S12)
=========================================

S12 is the whole run on L12 again, at commit 9384ca2, after the coalesce run
of the design's bench gained the three ordering sequences (Sapajou-SGE
top-level testbench, section 12) and the lane's pending row was removed. The
layout and its views are S11's, byte for byte (``make lane-handoff`` reran no
stage). It ran in 2339 s at 8 cores while CI ran beside it, and ended::

   PASS  mutants      2 of 2 items passed, 2304 s
         note: survivor 8 (all): rtl/lib/sge_clock_gate.sv:12: u_return.g_extract_bank[0].u_high_gate.scan_enable inverted at pin SE of u_return.g_extract_bank[1].u_low_gate.u_cell
   PASS  ir           2 of 2 items passed, 2339 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS sge_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 29 of its 30 (96.7%, against 85%; S11 25), with the
same draw as S11, and 18 of 20 in control logic (90%, against 70%; survivors
106, the streamer's ``follow_shift`` stuck at 1, and 109, the reset of
``stat_busy`` inverted). The one survivor of the full draw is number 8, which
costs power only (Survivors of the mutant check, section 4). Every other
figure equals S11's: setup +62.4 ps and hold +8.7 ps, 0.37% VDD and 0.39% VSS
of drop, 69.4 mW, a die of 13,379 um2, coverage 100% of lines and 99.6% of
branches, gate simulation 24 of 24, DRC and LVS. The recorded figures in
``runs/signoff.csv`` are unchanged.

A first run of this check on commit 4b1ea20, which had made the sequences a
thirteenth bench run, stopped at its design check (``bench/runs: 13 runs (at
most 12)``, seen in CI on the same commit) and was ended; the sequences now
close the coalesce run.

10. Top signed off on T22 (S13)
===============================

S13 is the top's whole run on T22 with L12's views, at commit 9384ca2 (the
lane's S12 passed on the same commit; later commits change records,
documents and the Makefile's release target only), 189 min at 8 cores. It
ended::

   PASS  slack        42 of 42 items passed, 5089 s
   PASS  ir           2 of 2 items passed, 9561 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +35.1 ps at SS (``s_axis_tdata[56]`` into the distributor, as in the
partial run of section 8), hold +13.1 ps; drop 1.00% VDD at lane 5's terminal
and 1.07% VSS at a clock buffer, against 2%; 0 router violations, opens or
shorts over 83,779 nets; DRC on 258 rules; LVS; gate simulation of all twelve
runs from three seeds and all ones; coverage 100% of lines and 99.8% of
branches; mutants 29 of 30 (survivor 16, the proved credit register) and 20
of 20; 671.6 mW at TT; a die of 198,940 um2 against 199,000 um2. The levels
check read S12's PASS. The project's figure script on S13's drop tables
(``make figures-top``) gives 0.35% VDD and 0.19% VSS at the PHY's terminal,
the lanes' terminals at most 1.00% VDD and 0.96% VSS, and each lane's sum
with its own drop at most 1.38% against 3%. The record in
``runs/signoff.csv`` now holds S13's figures for the top.

11. Release runs of 1.0 (R1, R2)
================================

R1 and R2 are ``make release`` at commit f455c62 (tagged ``v1.0``), on the
layouts and views of S12 and S13 (L12 and T22), at 8 cores, one after the
other. A release run applies the release bars: the design's own bench counts
alone, nothing may be open, and every recorded figure is compared with
``runs/signoff.csv``. Before R2, ``make handoff LANE_RUN=L12 TOP_RUN=T22`` ran
in a clean clone of f455c62 that shares the build folder; it reran no stage
(42 s) and its manifests name f455c62 with a clean tree.

R1, the lane, 38 min, ended::

   PASS  mutants      2 of 2 items passed, 2235 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals S12's: setup +62.4 ps, hold +8.7 ps, 69.4 mW, a die of
13,379 um2, coverage 100% of lines and 99.6% of branches, mutants 29 of 30
(survivor 8) and 18 of 20 in control logic (survivors 106 and 109).

R2, the top with L12's views, 187 min, ended::

   PASS  slack        42 of 42 items passed, 6954 s
   PASS  ir           2 of 2 items passed, 8566 s
   PASS  routing      6 of 6 items passed, 11174 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +35.1 ps and hold +13.1 ps, drop 1.00% VDD and 1.07% VSS, 0 router
violations over 83,779 nets, 671.6 mW, a die of 198,940 um2: each as in S13.
Coverage from the design's own bench alone is 100% of lines and 99.8% of
branches. The mutants caught fall from 29 to 28 of 30 (93.3%, against 85%),
since the extra bench no longer counts: number 13, a lane clock gate's clock
inverted at the distributor's header gate, which S13 saw caught only by the
extra bench's clock gate check, survives with number 16 (the proved credit
register); 20 of 20 in control logic. The levels check read the lane's
record run S12 (``build/signoff/sge_lane``), not R1, whose folder is
``build/signoff/release_lane``.

The project's own checks of ``make signoff`` (the steps after the two whole
runs: scan, four-state, flat timing, clock tree, return path, figures,
hand-off and PHY views, each with its fault target) then ran in the same clean
clone of f455c62 as one ``make signoff`` loop with only those steps: 17
passed, 0 failed. A single ``make signoff`` from a clean checkout, with both
whole record runs in it, has not run on f455c62.

12. One make signoff from a clean checkout of v1.0 (S14, S15)
=============================================================

``make signoff SIGNOFF_JOBS=8`` ran once in a fresh clone checked out at
``v1.0`` (f455c62), with an empty build folder and the stages at 8 threads.
It rebuilt both levels from the sources, handed each off, ran both whole
record runs and then the project's own checks, and ended::

   21 passed, 0 failed
   real	130m27.710s

The steps and their times, read from the run's log:

- handoff-lane: the lane from synthesis to GDS and its views, about 3 min;
  the flow's final report gives +47.0 ps of setup at SS and +9.5 ps of hold
  at FF, 0 router violations and 52.0% utilization, as L12's did.
- signoff-lane (S14): ``SIGNOFF PASS sge_lane: 28 passed``, 18 min; mutants
  29 of 30 (survivor 8), control 18 of 20 (survivors 106 and 109).
- handoff-top: the top from synthesis to GDS and its views on the rebuilt
  lane's views, about 7 min.
- signoff-top (S15): ``SIGNOFF PASS sge_top: 29 passed``, 92 min; slack 42
  of 42, mutants 29 of 30 with the extra bench (survivor 16; 93.3%, 28 of
  30, by the design's own bench alone, as in R2), control 20 of 20.
- the 17 own checks: all passed, with the figures of Skew across both levels
  and of the README (flat timing +10.97 ps setup at SS and +9.49 ps hold at
  FF, global skew 31.7 ps and path skew 86.1 ps over 71,402 sinks, 6 to 8
  return stages in every lane, SLVT 4.4%, 12.6% and 6.4%, utilization 52.02%,
  channels 5.976 um, drop 0.35% VDD and 0.19% VSS at the PHY); each fault
  target caught its plants.

Both record runs rewrote their rows of ``runs/signoff.csv`` in that clone,
and the file stayed byte for byte as committed: the 23 figures of the lane
and the 24 of the top (setup +35.1 ps, hold +13.1 ps, 671.6 mW, 198,940 um2,
among others) equal S12's and S13's, so the layouts rebuilt from the
committed files are those that were signed off. The record check is not
applicable in a record run, which writes the figures and compares none; the
comparison is the unchanged file. ``make handoff`` then ran in the same
clone in 11 s, rerunning no stage; both manifests name f455c62, ``v1.0``,
with a clean tree.

The whole runs were faster than S12 and S13 (18 and 92 against 39 and 189
min) on the same settings and with the same items; the machine was a fresh
one with nothing else running.

13. Rebuilt for the re-request order, the PHY's early arcs and the views (S16, S17)
===================================================================================

Four faults of release 1.0 changed the RTL, the constraints and the view
script: a second retry of a slot whose re-request still waited sent a second
re-request, new requests left between re-requests, the PHY bridge's
held-fields assertion fired on legal register traffic, hold at the PHY's
receive pins was timed as if its outputs held still until they were valid,
and the top's view gave clock tree path arcs that ended at the lanes' clock
pins. Each fix is in the commit that carries it. Both levels were built again
from an empty build folder at 8 threads, in the order of the next table.

.. table:: Layouts after release 1.0

   =====  ==============================================  =================================================
   Run    Change                                          Result
   =====  ==============================================  =================================================
   L13    two-stage re-request picker, one a cycle        52.45%, +25.5 ps setup; the workload's probes
                                                          read 14 cycles of issue and return share
   T23    PHY early derate on every PHY arc               PHY flops at 601.5 ps (window 600); ECO sizing
                                                          of the PHY's own buffers: 594.8 ps, path skew
                                                          94.5 ps, flat timing passes
   L14    re-request sent in its retry's cycle, second    52.9% (over 52.5), +8.0 ps setup
          sector mux
   L15    one shared sector mux                           52.3%, +41.6 ps setup, +10.2 ps hold at FF
   T24    on L15's views; PHY derate on every arc         PHY flops at 600.4 ps, path skew 104.7 ps
          (first try), then on data paths only            (PHY into a receive gate); then PHY flops at
                                                          582.6 ps, path skew 106.7 ps (merger entry gate)
   T25    T24 with the clock gates' buffers sized in the  path skew 104.6 ps (merger output gate), window
          ECO stage                                       562.9 to 594.7 ps, global skew 31.8 ps
   =====  ==============================================  =================================================

The early derate first named every cell delay of the PHY, and the tree
builder then also derated the PHY's clock tree path arcs and balanced its
clock pin as if its flops sat up to 62 ps early, which put the pin late
(481.5 ps in flat timing on T23, 480.4 ps on the first T24). Naming data
paths alone (f096dc6) brought it to 457.3 ps at the ECO stage. The sizing of
the buffers that clock the gates (5fd815d) sized 28 of them and lowered
their gates' skew by 6 to 9 ps each by the stage's own timer, but flat
timing's worst path moved to a gate whose buffer also drives another leaf,
which the sizing leaves alone, so the path skew stays over its limit. A first
version that sized only buffers driving one gate read 103.6 ps on the same
database.

With re-requests ahead of new requests, the workload run's probes read 13
cycles of the engine's issue and return share instead of 10, since the
re-requests of retried fillers leave ahead of the probe's second request.
The run sets its chiplet latency from that figure, 202 cycles instead of
205, and its 2 KB window then gives 1747 sectors per kcycle. The same RTL
gives 1750 with the share held at 10 and 1746 with probes whose flits carry
no two sectors of one lane (both outside the repository, on a copy of the
bench), the release 1.0 picker gated while a retry waits gives 1746, and the
release RTL 1750. The window sits within 1% of what 48 slots can carry at
the run's round trip, and each retry in it costs a slot a second round trip.

``make signoff SIGNOFF_JOBS=8`` then ran at 762c233 on those layouts,
rerunning no stage. Its lane steps gave S16. The top's record run failed its
coverage check 18 minutes in, on an exclusion of the old picker's state that
the top's configuration still carried, and was stopped there. With the
exclusion dropped (1c321fd) the top's steps ran again as ``make handoff-top``,
``make signoff-top SIGNOFF_JOBS=8`` and each of the 17 own checks, with S16's
``runs/signoff.csv`` committed first, so the top's manifest names 1c321fd
with a clean tree.

- S16, the lane on L15: ``SIGNOFF PASS sge_lane: 28 passed``, 20 min; setup
  +43.3 ps at SS, hold +10.1 ps at FF, drop 0.39% (VSS), 69.9 mW, 13,379
  um2 against 13,520 um2; lines 741 of 741, branches 272 of 274 (the pick
  stage held while the send stage waits, lane_sector_table.sv:629, and the
  drop backlog's saturation, line 700); mutants 29 of 30 (survivor 8) and
  control 19 of 20 (survivor 107).
- S17, the top on T25 with L15's views: ``SIGNOFF OPEN sge_top (not signed
  off): 28 passed; open: goals``, 101 min; slack 42 of 42 (setup +54.5 ps at
  SS, hold +15.4 ps at FF), drop 1.01% VDD and 1.09% VSS, 676.6 mW, 198,938
  um2 against 199,000 um2, lines 1460 of 1460 and branches 554 of 556 (the
  same two points as the lane), mutants 29 of 30 (survivor 16) and control
  19 of 20. The open item is the goal on ``bench_sectors_per_kcycle``::

     fail bench_sectors_per_kcycle: 1747 (at least 1750) [open: ...]

- The control survivor was number 90, ``~retry_cancel`` stuck at 1 in lane 4,
  which sends a re-request in the cycle in which a copy retires its slot. The
  bench's protocol run then gained ``credit_meets_copy`` (e944220), which
  restarts the transmit port at every distance from 6 cycles before to 8
  after the copy and compares the lanes' choices; it fails on a copy of the
  RTL with the mutant in lane 4 alone. ``signoff run signoff/sge_top.toml
  --only mutants`` on the same layout with that bench caught 29 of 30
  (survivor 16) and 20 of 20 control mutants. S17's whole run predates it.
- The 17 own checks: 15 passed. ``make clock-tree`` fails on the path skew
  (104.6 ps at SS, from ``u_merger/reset_n`` into
  ``u_merger/g_output_slice[3].u_output_gate``), and ``make
  clock-tree-fault`` fails because its baseline fails. Flat timing passes in
  both modes (+28.7 ps setup at SS, +10.2 ps hold at FF, PHY receive +131.2 /
  +25.4 ps), the scan shift passes through all 39 chains, the four-state run
  and the return path (6 to 8 stages) pass, the figures pass (lane 52.33%,
  SLVT 2.7%, 11.9% and 4.9%, top 13.8% of its own area, channels 5.976 um,
  drop 0.35% VDD and 0.19% VSS at the PHY), and make phy-views passes with
  its new rx_early item. Each fault target other than the clock tree's
  caught its plants.

Both misses are listed in ``signoff/pending``. The lane is signed off; the
top is not.


14. Gate enable launches moved (T26, S18)
=========================================

On T25 the path skew of ``make clock-tree`` read 104.6 ps at SS, from
``u_merger/reset_n`` into three merger output gates. A look at the paths into
all 681 gate enables in flat timing (a script outside the repository) found
every path over 85 ps launched from registers on the latest leaves: the
reset register and merger slot registers on leaves that hang off another
leaf, and unpacker registers on late leaves under the trunk. The ECO stage
now moves each such register to the net that drives its leaf buffer
(baf3336), which is one buffer earlier in the same branch, and keeps the move
only where the register stays in the window and its other skews stay within
85 ps. T26 is T25's routed database with the ECO stage and the stages after
it run again at 8 threads.

A first version took the registers in the timer's order. Seven had moved onto
``clknet_leaf_69_core_clk`` before the reset register came up, and the
stage's estimate of that net then gave the reset register 121.3 ps after a
move, so the move was undone. It was stopped before routing. The version
committed takes the worst first and moves at most four registers onto one
net.

.. table:: Clock figures before and after the moves (``make clock-tree``, SS)

   ===============================  ==================  ==================
   Figure                           T25                 T26
   ===============================  ==================  ==================
   registers moved                  none                9
   path skew, worst                 104.6 ps            96.6 ps
   global skew                      31.8 ps             38.5 ps
   core sinks                       562.9 to 594.7 ps   556.3 to 594.7 ps
   flat setup (SS) / hold (FF)      +28.7 / +10.2 ps    +28.7 / +10.2 ps
   ===============================  ==================  ==================

The worst path left runs from ``u_merger/slot_lane[35]``, which the limit of
four a net kept on its leaf. Three merger registers (``write_pointer``) were
kept because their arrival would fall under the window's 550 ps.

``make handoff-top`` and ``make signoff-top SIGNOFF_JOBS=8`` then ran at
5abf1cc with a clean tree, S16 standing for the lane, whose layout did not
change:

- S18, the top on T26: ``SIGNOFF OPEN sge_top (not signed off): 28 passed;
  open: goals``, 102 min; slack 42 of 42 (setup +54.5 ps at SS, hold +15.4 ps
  at FF), drop 1.01% VDD and 1.09% VSS, 676.6 mW, 198,938 um2, lines 1460 of
  1460 and branches 554 of 556, mutants 29 of 30 (survivor 16) and control 20
  of 20, with the bench that holds ``credit_meets_copy``. The open item is
  again the goal on ``bench_sectors_per_kcycle``, 1747 against 1750.

15. Throughput of the 2 KB window
=================================

The workload run's 2 KB window counts the sectors in the return flits at the
PHY's receive pins over 3000 cycles, seven places a flit. It gives 1750 only
if every place of every flit carries a sector, so one filler costs the
figure. ``make bench-probe`` (690004a) binds counters into each lane for the
window (cycles 4600 to 7500 of the run):

.. table:: Lanes in the 2 KB window (``make bench-probe``, present RTL)

   ======  =======  ========  ======  =======  ===========  ============
   Lane    No slot  No pair   Taken   Waiting  Allocation   Of them, the
           free     (cycles)          slots    waits        merger's pull
   ======  =======  ========  ======  =======  ===========  ============
   0       2275     0         625     47.78    76           0
   1       2253     0         647     47.78    70           0
   2 to 6  2260 to  0         630 to  47.78    0            0
           2270               640
   7       2173     103       624     47.33    251          107
   ======  =======  ========  ======  =======  ===========  ============

Every lane is bound by its 48 slots. Lane 7 alone lost cycles, 103 with a
free slot and no element, because its next 2 KB vector waited for staging
rows: an allocation needs all 64 rows of its half of staging, and they free
only as the oldest vector leaves, behind the vectors of lanes 4, 0 and 1 in
the merger's order (a trace of the merger's choices on a copy of the RTL
outside the repository). A copy of the bench that printed each flit with a
filler in the window (outside the repository) gave fillers at cycles 5630 to
5638 (seven) and 7462 (two), about one round trip after lane 7's two stalls
at 5399 to 5480 and 7133 to 7250.

Two changes were tried on copies of the RTL outside the repository, to bound
what each could give before any is designed:

.. table:: Trials on the 2 KB window (same seed)

   ===============================================  ==========  ===========================
   Copy of the RTL                                  2 KB        Lane 7
   ===============================================  ==========  ===========================
   present                                          1747        103 cycles without element
   allocation taken with one free row (unsafe,      1749        37 cycles without element,
   for the bound only)                                          107 of the merger's pull
   the same, and the merger serving first a lane    1749        as above
   whose allocation waits
   the merger change alone                          1747        as present
   ===============================================  ==========  ===========================

Neither reaches 1750 at the run's own latency. The merger serves whole
vectors one beat a cycle at seven eighths of its rate here, and the lanes
finish their 2 KB vectors in a chain about 64 cycles apart, so the last
lane's vector waits for the others and its next allocation waits in turn.

The figure also moves with the chiplet latency that the run sets. A copy of
the bench that adds a given number of cycles to that latency (outside the
repository) ran the workload on each copy of the RTL. The release 1.0 RTL,
whose probe reads 10 cycles of share, sets 205 cycles, the others 202:

.. table:: 2 KB window against the chiplet latency at the pins (sectors per kcycle)

   =======  ============  ========  ====================  ==================
   Latency  Release 1.0   Present   Allocation with one   The same and the
                                    free row              merger's order
   =======  ============  ========  ====================  ==================
   198                    1750      1750                  1750
   199                    1744      1750                  1750
   200                    1747      1750                  1750
   201      1742          1746      1750                  1750
   202      1743          1747      1749                  1749
   203      1739          1739      1747                  1750
   204      1745          1750      1750                  1750
   205      1750          1750      1750                  1750
   206      1743          1750      1750                  1750
   207      1741
   208      1737
   209      1732
   =======  ============  ========  ====================  ==================

One cycle of latency moves the figure by up to 11 on every copy. The release
RTL gave 1750 at its own latency alone, and the present RTL gives it at four
of nine latencies, not at its own. The two trials together give it at eight
of nine, all but 202, the latency the run sets for them. The short window
gives 1750 on every copy and latency in the table, except the release RTL
from 207 on (1745, 1740, 1733). The goal stays in ``signoff/pending``.

16. Vectors of one lane back to back (control mutant 107)
=========================================================

S16 left control mutant 107 of the lane alive, ``u_streamer.follow_shift``
stuck at 1, which makes the streamer offer a lane's next vector later. The
dense32 run gained a case (5c6b4b6) that holds the answers of a lane's first
vector until its later vectors are finished and every other lane is idle,
and then checks the gap between them, in every lane. On the first version,
which asked for no idle cycle after every vector of at least four beats,
the present RTL failed on each shifted follower (4-byte elements whose first
element has address bit 2 set), with exactly four idle cycles:

.. table:: Shifted followers in the first version of the case

   ====  ===========================  ===================  ===================  ====
   Lane  First vector                 Its beats (cycles)   Second vector        Idle
   ====  ===========================  ===================  ===================  ====
   2     16-byte x 8, 4 beats         7123 to 7126         shifted 4-byte x 32  4
   3     shifted 4-byte x 33, 5 beats 7439 to 7443         shifted 4-byte x 7   4
   4     shifted 4-byte x 64, 8 beats 7803 to 7810         shifted 4-byte x 32  4
   ====  ===========================  ===================  ===================  ====

A shifted vector reads its first row ahead once the streamer has read the
last row of the vector before, by design, and the specification had left
that out. The interface specification now states it (751afa7), and the case
allows up to four idle cycles behind a shifted follower and none elsewhere.
A copy of the bench that allowed three fails on each of the three pairs.
Twelve of twelve runs pass in both simulators. On a copy of the RTL with
mutant 107 put in by hand, dense32 fails::

   ERROR at 4187.863 ns (cycle 4441): finished vectors waiting leave with no idle cycle between them: in lane 1, descriptor 59 (4 beats) started at cycle 4397 after 1 idle cycles, behind descriptor 58 (4 beats, cycles 4392 to 4395)

``signoff run signoff/sge_lane.toml --only mutants`` on the present bench
(9 min) then caught 29 of 30 (survivor 8, a power-only scan enable of a
clock gate, section 4 of Survivors of the mutant check) and 20 of 20 control
mutants, 107 by dense32. S16 and S18 predate the case.
