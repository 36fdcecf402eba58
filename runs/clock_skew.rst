.. ============================================================================
.. clock_skew.rst  Skew across both levels, runs T18 to T22, L11 and L12
.. ============================================================================

===============================================
Skew across both levels (T18 to T22, L11, L12)
===============================================

1. Figures
==========

The skew of the core clock is now two figures, each at most 100 ps, taken flat
on both levels' extracted parasitics (Sapajou-SGE specification, section 8).
The global skew is the spread of the nominal arrival at SS over every core
sink, and the path skew is the timer's skew between the launch and the capture
clock pins of every timing path, at SS and FF, for setup and hold, with the 5%
derates and with common path pessimism removed. The latest late less the
earliest early arrival, which earlier runs reported as the skew (111.3 ps on
T17), stays in the report as a bound. ``make clock-tree`` on T18 gives::

   FAIL  sge_top  core_clk  global 31.1  path 127.6 (SS setup)  bound 104.1 (not the skew)  outside 0  sinks 71402
         nominal    552.6 / 564.9 / 583.7 ps at SS, no derates
         SS setup     127.6  core_clk           u_merger/write_pointer[0]$_DFFE_PP_/CLK -> u_merger/g_entry[0].u_entry_gate.u_cell/CLK  (core_clk without gate enables 61.3)
         SS hold       95.1  core_clk           g_lane[7].u_lane/u_table/ret_accept$_SDFF_PP0_/CLK -> g_lane[7].u_lane/u_return/u_extract_gate.u_cell/CLK  (core_clk without gate enables -61.1)
         FF setup     101.9  core_clk>lite_clk  g_lane[2].u_lane/stat_busy$_DFF_P_/CLK -> u_regs/local_rdata[10]$_SDFFE_PP0P_/CLK  (core_clk without gate enables 50.3)
         FF hold     -104.3  lite_clk>core_clk  u_regs/stats_clear$_SDFF_PP0_/CLK -> u_stats/counter_piece[8][22]$_SDFF_PP0_/CLK  (core_clk without gate enables -51.0)

Every sink lies in the 550 to 600 ps window, and the global skew passes. The
path skew misses in three places, named below with their causes.

.. table:: Worst path skew on T18 by kind of path (ps)

   ======================================  =========  =========  =========  =========
   Paths                                   SS setup   SS hold    FF setup   FF hold
   ======================================  =========  =========  =========  =========
   ``core_clk``, clock-gate enables        127.6      95.1       92.9       56.7
   ``core_clk``, registers and memories    61.3       61.1       50.3       51.0
   PHY (its insertion added)               102.3      60.9       48.0       40.9
   ``core_clk`` to ``lite_clk``            70.1       93.6       101.9      16.6
   ``lite_clk`` to ``core_clk``            84.7       69.4       18.6       104.3
   ======================================  =========  =========  =========  =========

2. Causes
=========

**Clock-gate enables.** The path skew of an enable path runs from a register
at a leaf to the clock pin of a clock gate, which stands above its own
registers in the tree. Gates that drive 256 to 512 registers reach them
through two or three buffer levels, so their clock pins arrive 30 to 110 ps
before the registers that drive their enables, and the derates on the
unshared part come on top. The worst pair is the merger's write pointer and
the clock pin of the gate of merger entry 0 (279 registers). In the lane the
extraction gate drives 320 registers through three levels and the sector gate
256 through two; in L11 the lane's gates reach their clock pins 91.1 ps
before its registers at the earliest. The top's gates of that size are those
of the PHY interface (receive 512, transmit 344), the unpacker's spine
register (512), the merger's output (305) and entries (279 each), the
distributor's beat registers (272) and the return select stage's hold and
port registers (256 each). Every other gate drives 35 registers or fewer.
The fix is at the tree's structure: each wide gated register split over
several copies of its gate, so that each gate drives about 64 registers
through one buffer level at most. That is an RTL change to the lane and the
top, and was not made in this run.

**PHY.** The PHY's clock pin takes its view's insertion (120 ps at SS) before
the skew is taken. Its worst path is to the receive gate of the PHY
interface (102.3 ps at SS setup), a gate enable of the kind above.

**Between the core and the register clock.** ``core_clk`` and ``lite_clk``
enter at ports of their own, so no part of their trees is shared and the
derates act on both whole insertions (about 38 ps at FF). ``lite_clk`` is
balanced to the core tree at SS by a chain of 13 buffers (423.5 ps), and a
chain of that kind scales with the corner unlike the core tree's levels, so at
FF the register block's clock stands apart from the lanes' and the statistics
unit's, and the path skew reads 101.9 ps (setup) and 104.3 ps (hold). The fix
is a register clock tree balanced at both corners, with the same buffer kinds
and levels as the core tree.

**The 16 ps of T17.** The 111.3 ps bound of T17 exceeded the derated window,
1.05 x 596.0 - 0.95 x 558.5 = 95.2 ps, by 16 ps because the early and late
arrivals at the top's gated registers differed by 18 to 19 ps before any
derate (Top clock tree, routing and GDS, section 3). T18's bound reads
104.1 ps for the same reason.

3. Lane alone
=============

The same check on the lane alone (``make clock-tree FLAT_LEVEL=lane``, on L10)
gave 12.8 ps of global skew and 115.2 ps of path skew at SS setup, from
``u_table/ret_accept`` to the clock pin of ``u_return/u_extract_gate``, and
27.7 ps without gate enables.

4. Trial: wide gates split by count
===================================

A trial build, on an RTL change that was not adopted, split the lane's sector
and extraction registers and the return select stage's hold and port
registers over several copies of their gates: four gates of 64 registers for
each 256-bit register and one gate of 80 registers for each staging bank. The
twelve bench runs passed on it, and the lane and the top were built through
GDS as for L11 and T18 (0 router violations, setup +30.6 and +44.9 ps at SS,
hold +9.7 and +12.5 ps at FF). ``make clock-tree`` on it gave:

.. table:: Path skew at SS setup, T18 against the trial (ps)

   ===============================================  ===========  ==========
   Figure                                           T18          Trial
   ===============================================  ===========  ==========
   Global skew                                      31.1         25.7
   Path skew, worst                                 127.6        118.5
   Lane's extraction gate (lane alone, L10/trial)   115.2        118.5
   Sector gates, worst enable path                  84.2         55 to 62
   Return select hold and port gates                up to 123.2  65 to 89
   Path skew without gate enables                   61.3         58.7
   ===============================================  ===========  ==========

The 64-register slices need one buffer level each and meet the limit. The
extraction gates do not: each bank's 80 registers are spread over most of the
lane's width (x from 13 to 144 um), data next to the banks and the row word
copy next to the staging logic, so the tree still builds two or three levels
below each gate. A split by location (the data registers apart from the row,
word row and half-valid registers) would address that, and the top's other
wide gates (PHY interface receive and transmit, the unpacker's spine register,
the merger's output and entries, the distributor's beat registers), several
over 100 ps in the trial, need the same. Some of the differences between the
two builds are placement noise: the merger's entry gate read 127.6 ps in T18
and 103.7 ps in the trial, with no change near it.

5. Trial: register clock chain in the tree's cells
==================================================

A second trial, a flow change not adopted in T18, built the chains that
delay the roots of ``core_clk`` and ``lite_clk`` from ``BUFx4_ASAP7_75t_SL``
in place of ``BUFx4_ASAP7_75t_R``, the kind of cell that the core tree itself
uses, so that a chain scales with the corner as the tree does. It ran from
T18's placement through the clock tree, routing and the change and feed
stages at 4 threads (``lite_clk`` took 20 cells for 421.1 ps). The paths
between the two clocks came under the limit at every corner and check:

.. table:: Path skew between core_clk and lite_clk, T18 against the trial (ps)

   ======================================  ==========  ==========
   Paths                                   T18         Trial
   ======================================  ==========  ==========
   ``core_clk`` to ``lite_clk``, SS setup  70.1        69.3
   ``core_clk`` to ``lite_clk``, SS hold   93.6        87.5
   ``core_clk`` to ``lite_clk``, FF setup  101.9       69.5
   ``lite_clk`` to ``core_clk``, FF hold   104.3       71.6
   ======================================  ==========  ==========

The trial's registers came in lower than T18's, 547.6 ps at the earliest, so
237 sinks fell under the window's 550 ps. The routed tree now comes in 25 to
30 ps under the clock tree stage's estimate, against 14 ps when the target of
585 ps was set (run T7), so the target wants raising with the change. Its
setup at SS read +15.4 ps in the flow, against +46.6 ps for T18, from a
different route at another thread count.

6. Trial: wide gates split by location
======================================

A third trial, on the first trial's RTL, split the gates by where their
registers sit in the routed trial: in the lane, each bank's data over two
gates of 32, the row and half-valid registers of all four banks on one gate
(36) and the row word copies on another (28); at the top, the PHY
interface's transmit gate by field, its receive gate, the spine register,
the merger's entries and output and the distributor's beat registers in
slices of at most 64 registers, grouped by place. The twelve bench runs
passed, and an equivalence run of each changed module against its old RTL,
outside the flow, found them equal.

The lane now passes the clock check (global 13.5 ps, path skew 84.9 ps at
a sector gate of the sector table, which was not split). At the top the path
skew came to 99.7 ps, between a lane's ``stat_busy`` and the register block
(a ``core_clk`` to ``lite_clk`` path, which section 5 addresses), with every
gate enable path at or under 89.0 ps. The top still failed: 79 sinks arrived
between 548.2 and 550.0 ps, the routed tree coming in 29.5 ps under the clock
tree stage's estimate, and flat timing read -25.3 ps at SS on 17 paths from
lane 1's ``out_beats`` and ``out_id`` into the merger, paths that the top's
own timing with the lane's views put at +99 to +126 ps (section 7).

7. The lane's views
===================

The third trial's flat miss showed that the lane's timing views can be
optimistic: the view gives ``out_beats[1]`` 285 to 308 ps from the clock pin,
where the lane's netlist timed alone reaches the port at 471.6 ps. The
sessions that write the views read the routed DEF and then the lane's SPEF,
and more than 1,000 of its instances and nets were not found by name (both
messages reached their limit of 1,000 in each session of L11), so those
wires carry no parasitics in the views. Flat timing, which reads the
netlist and the SPEF by the same names, is not affected, and passes on T18
(+15.5 ps at SS). The views are to be written from the netlist that the SPEF
names, and the top built again on them.

8. Build L12 and T19: the location split, SLVT chains and netlist views
=======================================================================

L12 and T19 carry the three fixes that sections 4 to 7 pointed to, each in a
commit of its own: the gates split by location (the trial of section 6,
merged as it was), the root chains of ``BUFx4_ASAP7_75t_SL`` aimed at
597 ps, and timing views written from each level's routed netlist, one
corner a session, the abstract from the routed DEF in a session of its own.
A view session now stops if any name of the SPEF is not found; given L11's
SPEF against L12's netlist it stopped on 2,002 names (the two messages'
limits), and on L12's own SPEF it finds every name at SS, TT and FF. The
lane's ``out_beats[1]`` arc reads 449.1 to 645.2 ps over the view's load
table, against 285.1 to 481.5 ps in the views of the trial's lane.

L12 was built at 8 threads and again at 6 (in the runs of T20 to T22), and
its ``final.def`` was the same byte for byte (MD5 8c7922b9...) and the same as
the trial's at 4 threads. Routed: 52.0% utilization, setup +47.0 ps at SS,
hold +9.5 ps at FF, no router violation, 4.4% SLVT. Its picture
(``lane_final.png``) shows the north-east corner without cells over about
45 x 20 um, more than L11's 30 x 25 um: the placer packs the logic to its
density target of 0.60 toward the pins and the memories (Lane outline,
section 4); why the corner grew with the split was not looked into. The
utilization is the routed area over the core and stays at 52.0%. On T19 ``make
clock-tree`` gave::

   FAIL  sge_top  core_clk  global 29.2  path 100.2 (SS setup)  bound 100.5 (not the skew)  outside 0  sinks 71402
         nominal    568.6 / 583.4 / 597.8 ps at SS, no derates
         SS setup     100.2  core_clk           u_merger/slot_reject[4]$_DFF_P_/CLK -> u_merger/g_entry[0].g_data_slice[1].u_entry_gate.u_cell/CLK  (core_clk without gate enables 59.5)

Flat timing passed at +26.4 ps (SS setup) and +9.5 ps (FF hold), with the
lanes timed from their netlists: the 17 paths from lane 1's ``out_beats``
and ``out_id`` that missed by 25.3 ps in the trial of section 6 now meet,
as the top was built on views that give those arcs their full length. The
paths between the two clocks came to 86.7 ps at worst (101.9 and 104.3 ps
in T18).

The worst pair is 0.2 ps over the limit. A run of the timer over the
enable of every clock gate (a session of the flat check's setup with a
search of our own, its log kept with the build's records) found 42 of the
top's gates between 85 and 100 ps at SS setup: merger entries 97 to 100,
merger output 92 to 96, the return select stage's hold and port gates 86 to
92, and the packer's entry gates. The timer's report of the worst path
shows why. Its launch clock pin arrives at 611.3 ps late, and the gate's
clock pin at 476.5 ps early, after pessimism removal of 34.6 ps; the two
branches part at the second level of the tree (``clkbuf_2_0_0``, 305 ps
in), because the tree's first split runs between the launching register at
x = 304.3 um and the gate at x = 324.2 um, both in the merger at the die's
middle. Of the 100.2 ps, about 67 ps is the gate's own delay and the leaf
under it (``ICGx3`` 33 ps, ``BUFx6f`` 32 ps, with wires), which every gate
with a leaf level has, and about 25 ps is the 5% derate on the 291 and
217 ps of the two branches below the split. Levels of ``BUFx4f`` and
``BUFx6f`` on those branches took 40 to 46 ps with slews of 48 to 54 ps.

9. T20: the top's tree of the three strongest buffers
=====================================================

T20 builds the top's tree of ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` alone
(the lane keeps its sizes), from T19's placement, so that less delay lies
below the point where two branches part, and the root chain, whose derate
the pessimism removal takes back, makes up the rest. The core clock's path
skew fell to 87.6 ps (SS setup, a return select hold gate), and 67.2 ps at
FF. But the routed tree came in 28.6 ps under the clock tree stage's
estimate, against 23.5 ps for T19's tree, and ``lite_clk``'s chain did not:
its registers stood 35.8 ps after the core registers (the change stage of
T21 measured 594.7 against 558.9 ps on the same tree), and since the two
clocks share no part of their trees, the derates act on both whole
insertions. The paths between them read 103.9 ps (SS hold, lane 5's
``stat_busy`` into ``u_regs/local_rdata[13]``) and 96.2 ps (SS setup), and
the lowest sink 551.7 ps.

10. T21 and T22: root chains sized on the routed tree
=====================================================

The clock tree stage sets each root chain in whole cells of about 20 ps, on
estimated wires; the error of that estimate differs between the large core
tree and a chain, so the chains are now finished on the routed and
extracted tree, in the change stage, by sizing their cells among the SLVT
buffers with the wires kept. T21 sized ``lite_clk``'s chain until its
registers met the core registers' mean (4 of 22 cells, 559.1 against
558.9 ps). The check passed, but the core chain, aimed at 603 ps, had kept
its 8 cells (4.2 ps short of another), and the lowest sink stood at
550.3 ps, 0.3 ps inside the window. T22 also sizes the core chain first,
until the middle of the top registers' arrivals comes to 575 ps less the
8.7 ps by which flat timing put the top's registers later than the flow's
own timing on T19 to T21 (8.5 to 8.8 ps): 2 of 8 cells, moving the middle
5.2 of the 8.4 ps asked; then 3 of 22 lite cells (564.1 ps against the
core's 564.1 ps). On T22::

   PASS  sge_top  core_clk  global 31.7  path 86.1 (SS setup)  bound 103.9 (not the skew)  outside 0  sinks 71402
         nominal    555.6 / 571.1 / 587.3 ps at SS, no derates
         SS setup      86.1  core_clk           g_pair[2].u_select/hold_full[1]$_DFF_P_/CLK -> g_pair[2].u_select/g_lane[1].g_hold_slice[1].u_hold_gate.u_cell/CLK  (core_clk without gate enables 59.4)
         SS hold      -84.5  core_clk>lite_clk  g_lane[5].u_lane/stat_busy$_DFF_P_/CLK -> u_regs/local_rdata[13]$_SDFFE_PP0P_/CLK  (core_clk without gate enables -60.0)
         FF setup      83.0  core_clk>lite_clk  u_stats/irq_status[1]$_SDFF_PP0_/CLK -> u_regs/irq_level$_SDFF_PP0_/CLK  (core_clk without gate enables 44.5)
         FF hold      -82.5  lite_clk>core_clk  u_regs/stats_select[3]$_SDFFE_PP1P_/CLK -> u_stats/read_piece[28]$_DFF_P_/CLK  (core_clk without gate enables -44.3)

.. table:: Worst path skew by build and kind of path, largest of SS and FF, setup and hold (ps)

   ======================================  =======  =======  =======  =======  =======
   Paths                                   T18      T19      T20      T21      T22
   ======================================  =======  =======  =======  =======  =======
   ``core_clk``, clock-gate enables        127.6    100.2    87.6     86.1     86.1
   ``core_clk``, registers and memories    61.3     59.5     62.3     60.0     60.0
   PHY (its insertion added)               102.3    65.2     76.2     73.5     73.5
   ``core_clk`` to ``lite_clk``            101.9    85.8     103.9    84.2     84.5
   ``lite_clk`` to ``core_clk``            104.3    86.7     96.2     80.1     82.5
   Global skew                             31.1     29.2     33.5     31.7     31.7
   Lowest and highest sink                 552.6,   568.6,   551.7,   550.3,   555.6,
                                           583.7    597.8    585.2    582.0    587.3
   Flat setup at SS, hold at FF            +15.5,   +26.4,   +41.4,   +16.2,   +11.0,
                                           +8.9     +9.5     +9.5     +9.5     +9.5
   ======================================  =======  =======  =======  =======  =======

Every figure is ``make clock-tree`` and ``make flat-timing`` on the flow's
own extraction of each build. The builds ran at 6 threads, T20 to T22 from
T19's placement; T20's and T21's layouts were overwritten by the next build, and their figures kept. T22 routed with no
violation at 64.6% utilization, 12.6% SLVT among the top's cells, setup
+32.1 ps at SS and hold +13.6 ps at FF in the flow with the lanes' views.
Its flat setup margin (+11.0 ps, top to lane) is the smallest of the five:
the core chain's sizing moved the top's registers 5.2 ps later against the
lanes' pins.

11. What was not checked
========================

The checks ran with the flow's own extraction (``final.spef`` of each
level), not on the sign-off run's parasitics. On T18 the fault cases ran on
the lane (``make clock-tree-fault FLAT_LEVEL=lane CLOCK_SKEW_LIMIT=150``)
with the limit raised to 150 ps, because at 100 ps the base case already
failed and the planted cases would have shown nothing; on T22 the base case
passes at the top, and the fault target ran there at 100 ps (section 12).
The trials of sections 4 to 6 were not signed off, and their equivalence
and scan were not run; of the builds of sections 8 to 10, T19's scan,
four-state run, return path and PHY views passed as listed in section 12.
The gate enable scan of section 8 was a one-off session, not a check of the
flow.

12. The project's checks on L12 and T22
=======================================

Each of these ran on L12 and T22 as built (flow extraction, both levels'
netlists), with its fault target:

.. table:: Project checks on L12 and T22

   ======================  ===========================================================  ==========================================
   Check                   Result                                                       Fault target
   ======================  ===========================================================  ==========================================
   ``flat-timing``         func and shift pass; SS setup +11.0 ps (top to lane),        clock load and a missing SPEF caught
                           FF hold +9.5 ps; PHY transmit +96.7 / +81.6 ps, receive
                           +121.4 / +48.9 ps at SS / FF
   ``clock-tree``          pass: sinks 555.6 to 587.3 ps, global 31.7 ps, path 86.1 ps  all five cases caught at 100 ps, once the
                                                                                        cut clock case took the top's message
   ``scan-lane``,          4 lane chains of 1,863 flops; 39 chains at the top (32 lane  swapped scan inputs at both levels, a PHY
   ``scan-top``            chains, top chains of 11,689, 260 and 81 flops), PHY         output in test mode and a missing netlist
                           outputs quiet in test mode                                   caught
   ``four-state-netlist``  15 of 15 control outputs pass over 1,548 cycles              an unreset register and an open PHY input
                                                                                        caught
   ``return-path``         6 to 8 stages in every lane                                  all seven caught, once two plants named
                                                                                        the split registers
   ``phy-views``           10 of 10 figures read back                                   all seven caught
   ``handoff-fault``       both bases pass as given                                     all five caught
   ======================  ===========================================================  ==========================================

The lane's SLVT share is 4.4% and its utilization 52.02% (``figures-lane``'s
first two items); the top's SLVT share among its own cells is 12.6% (its
final stage check). ``figures-lane`` and ``figures-top`` read the sign-off
run's drop tables as well, and were not run on these builds, whose sign-off
runs had not been made.
