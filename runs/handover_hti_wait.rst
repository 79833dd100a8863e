HTI wait of the CTI handover fix
================================

At a frame marker the input unit handles the changed PLPs in the order 0 to
3. Each one first waits in PHASE_DRAIN until it is drained itself, is then
checked, and waits once more in PHASE_HANDOVER before its settings are
loaded. There, mode_held holds a PLP entering CTI while any other PLP whose
current settings are not off has not drained, and a PLP entering HTI while
a PLP whose current settings are CTI has not drained. The second term is
the HTI wait. It came with the fix of A6 of the Design review, and no test
fails without it: the hti test of ``make handover`` passes cell for cell on
a copy without it. The RTL keeps the wait, and this record shows that it is
never needed.

Search for a failing case
-------------------------

The cases were worked from the Interface specification (settings changes
and the acceptance rules), not from the RTL. An HTI PLP *P* can act on the
store and the reorder buffer only through its own cells, so a failing case
needs a cell of *P* staged while a CTI PLP *C* still has cells, reads or
releases in flight.

=============================================== ==============================================
case                                            why it cannot fail
=============================================== ==============================================
*C* switched off at one marker, *P* switched    *C* is drained at its own step of the first
on in HTI at a later one                        marker, before its settings change, so at the
                                                second marker no PLP is CTI
two markers close together                      the second marker is a word, and no word is
                                                taken until every changed PLP of the first
                                                marker has been handled
one marker starts *P* in HTI and switches *C*   this is the only case where the wait holds.
off (or to HTI or mode 3), *P* < *C*            *P* is handled first. Without the wait it
                                                starts at once, but the marker is still the
                                                head word, and *C*'s own step waits for the
                                                same drain before any word, so no cell of
                                                *P* can pass before *C* has drained
the same with *P* > *C*                         *C* is handled and drained first, and *P* sees
                                                its new settings, so the wait is never asked
*C* changed at the marker but still to CTI      *P* counts *C* with its pending settings, CTI,
                                                and is refused, so it never reaches the wait
*P* in HTI over *C*'s store region, *P* < *C*   accepted, because *C* counts as off, but *P*
                                                writes nothing before *C* has drained
core reset during the marker                    every PLP restarts off
=============================================== ==============================================

The specification says the same in one sentence: the block takes no word
until every changed PLP of the marker has been handled, so a PLP restarted
early has nothing to write while a later PLP still drains. No case was
found, and the claim was proved instead.

Proof
-----

``make handover-proof`` runs scripts/handover_proof.sh, which proves two
claims on the input unit (tdi_input with tdi_clocking in front of it, as in
tdi) with SymbiYosys, read_slang and yices, by k-induction. The harness is
tests/cases/handover/hti_wait_proof.sv.

* hti_wait_later: whenever PHASE_HANDOVER is held by the HTI wait alone (no
  refusal, no in-place wait, proposed mode not CTI), every PLP that holds
  it is still marked changed, comes later in the marker's order, and the
  marker is still the head word. So the marker's own PHASE_DRAIN step for
  that PLP holds every further word, cells of the new PLP included, until
  the same drain condition is met.
* hti_cell_after_drain: no cell is written into the staging buffer of a PLP
  whose settings are HTI while a CTI PLP owes cells. A PLP owes cells from
  each cell staged while its settings are CTI until it is next seen drained
  (plp_idle high and its staging buffer empty, which is the unit's own drain
  condition).

Both claims are proved on the RTL and on a copy without the HTI wait (the
hti edit of scripts/handover.sh). The first states that the wait is never
the only thing between the new PLP and its first cell, and the second is
what the wait would protect, shown to hold without it. Twelve lemmas make
the claims inductive and are proved with them: a marker phase other than
PHASE_IDLE has the marker at the head, PLPs below plp_index are no longer
changed, the HTI and CTI paths of the marker keep the mode and the other
PLPs' modes that their check accepted, only a CTI PLP owes cells and the
handled PLP owes none once past PHASE_DRAIN, and an HTI PLP and a CTI PLP
hold settings together only inside a marker while one of them is still
changed to a mode that ends the pair.

=================== ============================================================
input               treatment in the harness, and why
=================== ============================================================
clk_core            toggles at every solver step, so a core cycle is two steps
clk_eq, eq_edge,    from the RTL's tdi_clocking, driven by rst_n and sync, which
resets, ports_open  are free at every step
scan_en             0, functional mode. The scan chains are stitched after
                    placement, and in the RTL scan_en only opens the gates
in_valid, in_cfg,   free at every step, with no valid and ready rule, which
in_plp, in_data     covers every word sequence on the port
plp_idle            free at every step. No rule of the engines is assumed, and
                    the claims use the unit's own drain condition
stage_pop,          free at every step. No rule of the write engine is assumed
stage_pop_plp
register start      free, and the claims are checked only after the first core
                    reset, as on silicon
=================== ============================================================

The harness gives the kit's clock gate a latch open while CLK is low and an
AND, as its functional view does, and leaves out the staging macros' arrays
(read data zero), because no control term of the unit reads staging data.

The runs of ``make handover-proof`` (yosys 0.69 with read_slang, SBY with
``multiclock on``, so the latch gates are modelled by clk2fflogic):

=========================== ======================== ============ ====== ======
copy                        engine                   depth        time   result
=========================== ======================== ============ ====== ======
RTL                         smtbmc yices,            8 steps      2 s    PASS
                            k-induction              (4 cycles)
copy without the HTI wait   smtbmc yices,            8 steps      2 s    PASS
                            k-induction              (4 cycles)
=========================== ======================== ============ ====== ======

::

  handover_proof: summary: engine_0 (smtbmc yices) returned pass for basecase
  handover_proof: summary: engine_0 (smtbmc yices) returned pass for induction
  handover_proof: summary: successful proof by k-induction.
  HANDOVER PROOF PASS

The wait claim is not vacuous. The same target runs the hti test of the
handover testbench with a probe (tests/cases/handover/hti_wait_probe.sv,
``scripts/handover.sh --probe``) that counts the cycles in which the HTI
wait alone holds PHASE_HANDOVER. PLP 1 drains for 4,658 cycles under the
test's dm_ready stall while PLP 0 waits, and PLP 0's first cell is staged
in the cycle after the marker is taken:

::

  hti_wait_probe: held by the HTI wait alone in 4658 cycles, 3037 to 7694
  hti_wait_probe: marker taken at cycle 7701, first cell of an HTI PLP staged at cycle 7702

On the copy without the wait the probe counts no such cycle, PLP 0 loads
at once, and the test still passes cell for cell.

Broken runs
-----------

``make handover-proof-broken`` shows each claim failing on a copy where it
is false. On each copy the k-induction proof must not pass, and a bounded
search must end at that claim. A free search from reset did not reach the
second marker in ten minutes (about 190 frames of ABC's bmc3), so the
bounded search runs with the harness's own sequence in place of the free
inputs: a reset, a sync pulse, PLP 1 entering CTI and taking one cell,
then one marker that starts PLP 0 in HTI (and switches PLP 1 off). The
engines report PLP 1 busy once it owes a cell.

=============================================== ====================== ==================== =====================
copy                                            proof                  bounded search       failing claim
=============================================== ====================== ==================== =====================
without the HTI wait and without the drain      UNKNOWN, induction     FAIL at step 389,    hti_cell_after_drain
condition of PHASE_DRAIN                        fails at owed_drained  abc bmc3, 329 s
RTL with an HTI PLP accepted beside a PLP that  UNKNOWN, induction     FAIL at step 375,    hti_wait_later
stays in CTI (no other_cti in hti_valid)        fails at hti_alone     abc bmc3, 401 s
=============================================== ====================== ==================== =====================

The failing claim is read from ABC's failing output and the AIGER map. The
trace was not replayed in the flow: the SMT replay of the first trace ran
for over ten minutes without an answer, and Yosys's simulator replayed it
without a failure because it does not follow the latch gates as the model
and an event-driven simulator do. The same sequence run beforehand in
Icarus, with a bench that was not kept, failed hti_cell_after_drain at
core cycle 194 and hti_wait_later at cycle 182 on the two broken copies,
in line with the search's steps, and failed no claim on the RTL or on the
copy without the wait. The whole target took 12 min 17 s on one thread.

::

  handover_proof: failed claim hti_cell_after_drain at step 389
  handover-proof-broken: hti_cell_after_drain failed on the drain copy as it must
  handover_proof: failed claim hti_wait_later at step 375
  handover-proof-broken: hti_wait_later failed on the hti-alone copy as it must

``make handover`` (cti and hti PASS, 19 s, log equal to the one before
``--probe`` was added) and ``make handover-broken`` (both tests fail as they
must, 52 s) were run again on this tree. CI runs both and neither changed,
so CI's time is unchanged. The two proof targets stay outside CI.

What is not covered
-------------------

The proof is on the input unit. Without the wait the new HTI PLP still
gets its plp_start and its HTI settings while the CTI PLP drains, and what
the other units do with them is not proved. In the RTL each of them acts
only on that PLP's own state (its walk, contexts, frame and block counts,
release pointer and FEC-block count), the write engine restarts its delay
lines only for a PLP entering CTI, and the in-place registers serve only an
in-place PLP, of which there is none beside a CTI PLP. The hti test passes
cell for cell on the copy without the wait. Shift mode is not covered.
