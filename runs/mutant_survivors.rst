.. ============================================================================
.. mutant_survivors.rst  Survivors of the mutant checks of both levels
.. ============================================================================

=============================
Survivors of the mutant check
=============================

1. Runs
=======

The mutant runs below are ``signoff run signoff/sge_top.toml --only mutants
-j 4``, each with an output folder of its own. The proof runs are ``make
credit-proof`` and ``make credit-proof-fault``.

.. table:: Runs

   =====  ========  ===========================  =========  ==================================================
   Run    Commit    Command                      Time       Result
   =====  ========  ===========================  =========  ==================================================
   M1     79435e6   mutant check                 775 s      PASS: 28 of 30 and 20 of 20 caught; survivors 10
                                                            and 15
   M2     e895d80   mutant check                 1159 s     PASS: 29 of 30 and 20 of 20 caught; survivor 15
   P1     e895d80   ``make credit-proof``        26 s       proof by induction passed
   P2     e895d80   ``make credit-proof-fault``  26 s       failed at step 2, as it must
   M3     aee4186   mutant check, in CI          1248 s     PASS: 29 of 30 and 20 of 20 caught; survivor 16,
                                                            the same mutant as 15 (line, signal and fault),
                                                            numbered 16 in the draw on the RTL of the gate
                                                            split
   M4     9384ca2   mutant check, in CI          1453 s     PASS: 29 of 30 and 20 of 20 caught; survivor 16;
                                                            the bench with the ordering sequences in its
                                                            coalesce run
   =====  ========  ===========================  =========  ==================================================

The figures of both mutant runs are compared below.

.. table:: Mutant check before and after

   ==================================  =========  =========
   Figure                              M1         M2
   ==================================  =========  =========
   All modules, caught of 30           28         29
   All modules, design's bench alone   28         28
   Control logic, caught of 20         20         20
   Proved equivalent and replaced      1 (11)     1 (11)
   Survivors                           10, 15     15
   ==================================  =========  =========

M2 reads::

   PASS  mutants      2 of 2 items passed, 1159 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 15 (all): rtl/lane/sge_lane.sv:95: g_lane[1].u_lane.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of g_lane[1].u_lane.credit_in

M2 takes longer because the extra bench is built as a second simulation model
and its run is added to every mutant. An earlier run of M2's check, made while
other simulations shared the machine, took 1141 s and gave the same counts,
with mutants 13 and 21 (both in the sideband reset) hung rather than failed.
Both verdicts count as caught.

2. Mutant 10
============

The mutant inverts the clock pin of the distributor's header gate cell. The
header registers then load at the falling edge of ``core_clk``, half a cycle
early, with the values they would have loaded at the next rising edge, and
nothing reads them in between. No test at the ports can see this in
zero-delay simulation.

The extra bench adds a check bound to every clock gate cell of the engine,
which reports a rise of its gated clock at any time other than the last rising
edge of ``core_clk``. The check was first seen to fail with the inversion made
by hand in a scratch copy of the distributor, in the workload and registers
runs and in the four-state simulator's dense32 run, on that one cell. In M2 it
catches the mutant in the second cycle of dense32::

   BENCH FAIL: dense32: 1 errors, first: sge_tb.dut.u_distributor.u_header_gate.u_cell.u_gate_check: gated clock rose at 1.886 ns, core_clk last rose at 1.414 ns

``make bench`` on commit e895d80 passed all twelve runs, each with the check
(18.1 s of run time). A scratch count of gated clock edges showed that the
dense32 run opens all 466 gates of the engine.

3. Mutant 15
============

The mutant takes lane 1's ``req_credit`` register (``credit_in``) out of reset.
The packer drives ``req_credit`` from a register of its own that is cleared in
reset, and the lane and the packer take the same synchronized reset through
one register each. With ``test_mode`` low the synchronizer holds the reset for
at least three edges, so ``req_credit`` is low at the lane's last reset edge and
the stale credit never reaches the credit counter. A directed test would need
``test_mode`` high around a reset of one edge in traffic, which is outside
functional mode as the interface specification defines it, so the survivor is
answered by a proof.

P1 reads the RTL as the mutant check does and flattens it. Selections then
show that ``credit_in`` reaches one register, the credit counter, and only
through the input of its reset mux that a high ``reset_n`` selects. The
packer's ``pop`` is cut free, which leaves 8 flip-flops in the model, and
induction proves that ``credit_in`` equals a reset-less copy whenever
``reset_n`` is high, from a power-on reset with ``test_mode`` low::

   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

P2 is the same proof with ``test_mode`` free. It fails at step 2 with
``test_mode`` high and the lane in reset for one edge, in which ``req_credit``
is high::

   summary:   failed assertion credit_reset_check._witness_.check_assert_credit_reset_check_sv_48_34314 at credit_reset_check.sv:48.13-48.55 step 2
   DONE (FAIL, rc=0)

The selections were seen to fail on two changes made by hand to a scratch copy
of the lane: ``credit_in`` added to the ``stat_busy`` register (two registers
reached), and ``req_credit`` added to the counter's reset value (a register
reached outside the mux's ``reset_n`` input).

4. The lane's draw on the split RTL (S11)
=========================================

The mutant check draws its mutants from the RTL, so the lane's draw changed
with the clock gate split, and S11 caught 25 of its 30 (83.3%, against 85%;
Whole sign-off runs, section 7). Survivor 8 inverts the scan enable at the
cell of the gate of bank 1's low data in the return path, so that gate passes
every edge. The register behind it is read only through ``write_data``, in
the cycle after ``ret_accept`` when the bank writes it, and it then holds the
value taken at that accept either way, so no port shows the mutant: it costs
power only. The clock gate check now also reports a gated clock that rises
with the gate's enable and the bench's own scan enable low in the low phase
before it; the scan enable is read from the bench, not from the cell's pin.
The twelve bench runs pass with it (``make bench``). Built with a copy of the
gate model that inverts the scan enable of that one cell (a change made by
hand outside the project), ``dense32`` reads::

   BENCH FAIL: dense32: 1 errors, first: sge_tb.dut.g_lane[0].u_lane.u_return.g_extract_bank[1].u_low_gate.u_cell.u_gate_check: gated clock rose at 0.471 ns with its enable and the scan enable low

The check is in the top's extra bench, which the lane's configuration does
not run, and a release counts the design's own bench alone, so survivor 8
stays: no port of the lane shows it.

Survivors 2, 6, 26 and 27 were then read against the RTL, each for the state
that shows it at the ports:

- 2 sets bank 2's high half of row 84 (the draw's one ``$or`` cell of that
  row) whenever bank 2's last write was to row 84. It shows only if that half
  is still to come when the row's other words are complete and the row is its
  vector's last, so the bench's vectors of many rows, whose later rows end
  later, hide it.
- 6 keeps bank 2's low half marked after its write enable falls, as long as
  no other return reaches the lane. It shows only when the row that took that
  write is freed with the lane quiet and the ring then comes round to it.
- 26 frees a descriptor's context a cycle after it is taken. Only a shifted
  vector's flush pair reads the context after the last index word, so it
  shows only when the pipeline stops between that read and the flush and two
  more descriptors arrive meanwhile.
- 27 lets a descriptor's first word in while the allocation before it waits.
  The wait must come from full staging rows, the pipeline must hold the
  earlier descriptor's pair ahead of the address stage, and the first word
  must already be read, which needs the one-cycle gap that a descriptor
  start leaves behind a run of quick pairs.

The coalesce run now ends with three sequences that set up exactly these
states (Sapajou-SGE top-level testbench, section 12). A thirteenth run
was tried first and failed the sign-off's design check, which allows twelve.
The runs below used the mutated netlist and model of S11's mutant check,
built by hand with the new bench in place of the old (the build command of
its log, with the bench file and the output folder changed), and the
option that chooses a mutant.

.. table:: The coalesce run against S11's draw (commit ab637d4)

   ========  =========================================================================================
   Mutant    Result
   ========  =========================================================================================
   none      BENCH PASS
   2         BENCH FAIL: data of a one-row vector, byte 20 (word 5) is ff, expected a8
   6         BENCH FAIL: data of a one-row vector, byte 16 (word 4) is 34, expected bb
   26        BENCH FAIL: request for sector 6f899008c0, which no descriptor in flight needs
   27        BENCH FAIL: data of a filler vector, byte 0 is 2a, expected b0
   ========  =========================================================================================

Before the sequences were final, two versions missed: vectors of 16 rows did
not show mutant 2, and a version of the third sequence whose split pairs
joined sectors at staging banks already taken there opened new slots and
stopped the pipeline too early, which left 27 alive. A copy of the bench
that printed lane 0's pipeline each cycle, used for that look alone and not
committed, showed both causes and then the state that the final version
reaches: B's pair in the index stage, C's first word read, B's allocation
waiting for rows and the sector table full.

The lane's whole run S12 (commit 9384ca2) then caught 29 of the 30 (96.7%,
against 85%), with survivor 8 alone left (Whole sign-off runs, section 9).

5. The merger's order (S21)
===========================

The top's whole run S21 (commit 2ef8c30) caught 28 of 30 mutants. Besides
survivor 16, which ``make credit-proof`` covers, survivor 4 sets bit 2 of
lane 7's ``read_words`` to 1 where it feeds ``rows_due``. The lane then
announces up to four index words more than it has left, and the merger may
serve another lane's vector first. The interface specification leaves the
order of vectors free at the ports, so no check of the bench can fail on
it; only the workload's rate can move, and the bench prints that figure
without judging it. The lane's control mutant 100 in the same logic is
caught by the bound of the staging case (Whole sign-off runs, section 17).
A bound on the workload's rate in the bench is the next step and was not
written.

6. Not checked
==============

- The engine's behaviour after a core reset taken with ``test_mode`` high,
  where mutant 15 would show.
- The clock gate check in gate-level simulation, which runs the design's bench
  without it.
- Timing of the header registers' inputs under mutant 10, which only a
  simulation with delays or timing analysis would see.
