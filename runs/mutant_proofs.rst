Equivalence proofs of two mutant survivors
==========================================

Two mutants of sign-off's draws survive because no port shows them. This
record proves each one equivalent to the RTL of release 1.2 in a formal
model of its unit, or says exactly what was proved instead. The proofs run
outside CI with ``make mutant-proofs`` (scripts/mutant_proofs.sh, with the
harnesses in tests/cases/mutant_proofs/). The script copies the unchanged
RTL into build/mutant_proofs/, makes the mutant by an edit that must match
exactly once, builds the model in Yosys 0.69 (read_slang) and runs ABC's
``dprove`` on it. It exits non-zero unless ABC reports the property proved.
A time-out or an undecided result fails.

=========================== =========================================== ==========================================
mutant                       change                                      unit and construct in release 1.2
=========================== =========================================== ==========================================
sign-off's mutant 6          the clock pin of bank 3's entry 2 gate       tdi_bank_scheduler, u_entry_gate of
(release 1.2 draw)           cell takes the inverted clk_core             g_bank[3].g_entry[2] (sky130_fd_sc_hd__sdlclkp_1
                                                                          in tdi_register_gate)
release 1.0's mutant 101     the PREPARE_STEPS case match stuck at 1      tdi_read_engine, the PREPARE_STEPS term of
                             in the logic of column_step                  ``column_step_load``
=========================== =========================================== ==========================================

The read engine mutant was traced on commit 6325839. There the sequencer's
registers were written in one ``case (prepare_phase)`` and column_step was
written in its PREPARE_STEPS item, under ``4'd2:`` of ``case
(prepare_count)``. With that item's match stuck at 1 in column_step's logic,
column_step loads ``prepare_result`` at count 2 in every phase, as the 1.0
RTL record describes it ("write column_step in every phase of the read
engine's sequencer at count 2"). Release 1.2 gates each sequencer register,
and the same match is the ``prepare_steps_phase`` term of
``assign column_step_load = prepare_steps_phase & prepare_count == 4'd2``.
The mutant copy replaces that term with ``1'b1``.

The model
---------

Both models run on a global clock with two steps per clk_core cycle, a high
step that follows the rising edge and a low step that follows the falling
edge. Yosys's clk2fflogic turns every flip-flop and latch into logic on that
clock, so a flip-flop clocked by a gate's output loads on whichever edge
the gate passes. The gate cell is modelled from the kit's documented
function of sdlclkp, in the project's own words (gate_cell.sv): a latch on
GATE or SCE, transparent while CLK is low, ANDed with CLK. The kit's model
files are not used.

The assumptions below hold in both models. Inputs are held structurally by
the harness, not by assume statements, so the property has no constraints.

=============================== ================================================================
assumption                       reason
=============================== ================================================================
inputs change only at the        Every input of both units comes from a clk_core register of
rising edge and hold through     tdi (tdi.sv): the write engine's and read engine's enq\_*
the low phase                    are queue_count and queue[0] registers, release_pointer is
                                 the release unit's register, window_wide and settings are
                                 decoded from the input unit's settings registers, plp_start,
                                 frames_written and core_rst (state[1] of tdi_clocking) are
                                 registers, and mem_slot\_* comes from the neighbor's clk_core
                                 register at its 6.0 ns input delay. enq_ready of the read
                                 engine is the scheduler's rd_ready, combinational from
                                 scheduler registers and the read engine's own queue
                                 registers, so it settles after the rising edge too.
scan_en held at 0                sign-off's draw holds it at 0, and scan_out is tied off
                                 until insertion
core_rst high in the first       the model starts at a reset, which tdi_clocking holds for at
cycle, free after that           least seven cycles once rst_n is asserted, and a later reset
                                 may come in any cycle
both copies start from zeros     every flip-flop of both copies, as sign-off's own proofs
                                 start; the gate latches start free, and the harness's own
                                 registers start at their stated values
outputs compared in both         stronger than comparing them where they are read: every
phases                           reader of these outputs is a rising-edge clk_core register,
                                 a register gate's enable (latched in the low phase) or a
                                 port sampled at the rising edge
=============================== ================================================================

Scheduler: clock of bank 3's entry 2 gate inverted
--------------------------------------------------

The miter (scheduler_miter.v) holds tdi_bank_scheduler at QUEUE_DEPTH 8, as
tdi sets it, beside its mutant, with every input shared and free in every
cycle, and asserts that all 72 output bits are equal in every step. This
is a sequential equivalence proof of the whole unit from a reset of the
all-zero state.

::

  miter                         : i/o =  198/   11  lat = 5031  and =  46608  lev = 91
  No output failed in 8 frames.  Time =     0.14 sec
  Latch-corr (I= 10):   Latches =  4922. Nodes =  46078. Time =     2.07 sec
  K-step (K= 1,I=  8):  Latches =     0. Nodes =      0. Time =    12.52 sec
  Networks are equivalent.  Time =    14.81 sec

``dprove`` proved it by signal correspondence with one-step induction
(K = 1), after which no latch of the miter was left. It took 15 s
on one thread (``make mutant-proofs``, 45 s for both proofs with their
model builds). The mutated entry loads at the falling edge inside its append
cycle, from enqueue values that the held inputs keep, while its occupied
flag is still clear, so every reader of that entry masks it until the next
rising edge, as the design review's finding E4 argues. Sign-off's own
proof of this mutant stays undecided, so its draw still lists it as
survived.

The held inputs are what the proof rests on. On a copy of the miter whose
inputs may change in the low phase as well (run by hand, not kept), ABC's
bmc3 found an output difference at step 9.

Read engine: PREPARE_STEPS match stuck at 1
-------------------------------------------

The full miter of tdi_read_engine against its mutant
(read_engine_miter.v, ``scripts/mutant_proofs.sh --proof
read_engine_miter``) is **undecided**. Signal correspondence leaves 2,068 of
5,290 latches, because column_step really differs between the copies in
reachable states and that difference is not an equivalence that induction
can use.

::

  K-step (K= 2,I=379):  Latches =  2068. Nodes =  21302. Time =    91.54 sec
  Networks are UNDECIDED.   Time =   171.08 sec

PDR on the reduced miter (``yosys-abc``: ``scorr; dretime; pdr``, run by
hand on the script's model) worked on 2,069 latches and had reached frame
21 without a proof or a counterexample when its 40 minute limit stopped it
(2,279 s of PDR). The read engine mutant therefore stays
a survivor for sign-off, and the claim of this record is the narrower one
below.

What was proved (column_step_check.v, ``make mutant-proofs``): a copy of
tdi_read_engine carries, beside its own column_step, the mutant's
column_step, a register on its own gate that loads ``prepare_result``
whenever ``prepare_count == 4'd2``. In every cycle where the engine reads
column_step, the two are equal. column_step has exactly two readers in
release 1.2's RTL, and the checks are their conditions:

=========================== ======================================================================
reader                       condition checked
=========================== ======================================================================
sequencer step 3             ``prepare_phase == PREPARE_STEPS && prepare_count == 4'd3``
                             (``prepare_value = column_step``, which only column_wrap_step takes)
sheared read at the end of   ``address_valid && !core_rst && !plp_start[work_plp] && sheared_work
an FEC block                 && cell_end && !block_end && !shift_end`` (``advance_right``
                             selects column_step and the context takes ``stepped.fec_offset``)
=========================== ======================================================================

At a block end ``advance_right`` is the cell count, so ``shear`` never
takes column_step, and no output reads it directly. From the checks the
equivalence of the two engines follows by induction over the cycles, which
was argued and not run: while no reader has seen a difference, every other
register of the mutant holds the original's value, so the mutant's
column_step has the same load enable and data as the shadow register in the
check. This step is where the proof is cut.

::

  miter                         : i/o = 1280/    2  lat = 2806  and =  18777  lev = 59
  No output failed in 19 frames.  Time =     0.11 sec
  K-step (K= 4,I= 50):  Latches =  1196. Nodes =  10795. Time =     8.93 sec
  Property proved using interpolation.  Time =     4.65 sec
  Networks are equivalent.  Time =    21.01 sec

The proof took 21 s on one thread, by interpolation on the 1,196
latches that signal correspondence left. Beyond the assumptions of both
models it needs two properties of the environment (read_engine_settings.sv), each
enforced by the harness on otherwise free inputs:

=================================== ==================================================================
property                             reason
=================================== ==================================================================
an in-place PLP turns interleaved    settings[p].mode, single_slot and cell_interleaver come from the
only in its plp_start cycle, and     input unit's active[p], which loads only at the edge that raises
none is interleaved after a reset    plp_start[p] and clears at core_rst (tdi_input.sv, settings load);
                                     every other field of the settings stays free in every cycle
plp_start[p] comes only after a      the input unit raises plp_start[p] in PHASE_LOAD, after
cycle in which this engine's         PHASE_DRAIN has seen plp_idle[p], which includes this engine's
idle[p] was high                     idle[p]. From the drain to the load no cell of p is staged and the
                                     write engine is idle for p, so frames_written[p] cannot rise and
                                     idle[p] stays high. This was argued from the RTL, not proved.
=================================== ==================================================================

The second property is needed. Without it (the first version of the
harness) ``dprove``'s BMC found a counterexample at step 19: a reset in the
sequencer's CARRY phase at count 1 leaves it idle at count 2, where the
mutant's column_step loads every cycle; PLP 1 is then selected as an in-place
PLP without the cell interleaver, its settings turn interleaved with a plp_start in its load
cycle, and its sheared step one cycle later reads column_step.

Broken runs
-----------

``make mutant-proofs-broken`` runs the same script on mutants that
sign-off's bench catches, and passes only when each proof ends in a
counterexample.

=========================== ==================================================== ================= ============================
proof                        mutation                                             sign-off verdict   result
=========================== ==================================================== ================= ============================
scheduler miter              mutant 93: bank 3 entry 2's load enable inverted      caught (sync)      counterexample, step 9, 0 s
                             in the logic of queue_rank
column_step check            mutant 29: shear_negated[7] stuck at 1, taken as      caught (hti_full)  counterexample, step 43
                             the mutant's column_step (loaded at step 2 from the                      (sequencer step 3), 38 s
                             sum with that bit set)
=========================== ==================================================== ================= ============================

::

  mutant_proofs: scheduler_broken: Output 3 of miter "miter" was asserted in frame 9. Time =     0.05 sec
  mutant_proofs: scheduler_broken FAIL (a counterexample, as it must)
  mutant_proofs: read_engine_broken: Output 0 of miter "miter" was asserted in frame 43.
  mutant_proofs: read_engine_broken FAIL (a counterexample, as it must)
  MUTANT PROOFS BROKEN RUNS FAILED AS THEY MUST

The full read engine miter on mutant 29 (``--proof read_engine_miter
--broken``) was also undecided after 402 s: ``dprove``'s BMC looks 20 steps
deep, and that mutant needs a whole sequencer run of about 21 cycles before
a read differs. It is not part of the broken target.

What is not proved
------------------

- The two engines' equivalence at their ports. The tool proved the
  column_step check; the step from it to the ports is the argument above.
  The full miter is undecided, so 1.0's mutant 101 stays a survivor.
- Any start other than zeros. With each copy of the scheduler started from
  its own arbitrary state (a first version of the miter, inputs held by
  assume statements), ``dprove`` was undecided after 156 s and SBY's ``abc
  pdr`` after 24 minutes, because the entries' unused contents differ
  between the copies. A power-up state is covered only where it can also be
  reached from zeros, as the read engine's ``prepare_count`` at 2 while idle
  can (by a reset in the CARRY phase).
- The two environment properties of the read engine, and the claim that
  every input settles after the rising edge, are argued from the RTL of tdi
  and its units; no model of those units was run.
- Gate-level timing. The model is zero-delay, so a load at the falling edge
  that misses its setup, or a hold race, is outside it; sign-off's timing
  covers the layout.
- QUEUE_DEPTH other than 8.
