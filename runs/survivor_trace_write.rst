Survivors in the write engine and the bank scheduler traced to the ports
========================================================================

Sign-off's mutant draw on the RTL of release 1.2 (commit 712f5a6) left two
survivors in the path from the write engine to the memory port. Each was
traced on a copy of that RTL with the one mutation made by hand, compiled
with the testbench as sign-off's bench group compiles it. The RTL itself is
unchanged. The testbench gains one phase at the end of its hti_full run.

====== ================================= ==========================================================
Draw   Place                             Change
====== ================================= ==========================================================
9      rtl/tdi_pkg.sv:52, in the write   bit 10 of subtract_modulo's result stuck at 0, in the
       engine's single_place             instance that computes single_place
4      rtl/tdi_bank_scheduler.sv:293     last_free[1] inverted in ``last_free[bank] &
                                         enqueue_here[bank]``, in the logic of queue_full
====== ================================= ==========================================================

Mutant 9: single_place bit 10
-----------------------------

**Trace.** The write engine keeps one in-place placement for the use of the
frame's unit 0. A unit of an earlier use, whose TI block was started one use
of its slot before (unit index above the frame phase, that is unit *j* of
frame *f* with *j* > *f* mod *U*), takes that placement less the use offset
modulo the slot, and only that subtraction carries the mutation. It can
differ only when the result has bit 10 set, so the PLP must be in place with
*U* of 2 or more and a slot (*N* x *M*) of more than 1,024 words. A probe in
a copy of the unmutated write engine counted the loads of every run of the
1.2 testbench:

============= ================ ===================== ==================== =============
Run           in-place loads   unit above the frame  of them with bit 10  largest slot
                               phase                 set                  (words)
============= ================ ===================== ==================== =============
hti_full      26,200           1,740                 0                    1,800
refused       520              0                     0                    40
other ten     0                0                     0                    0
============= ================ ===================== ==================== =============

Every phase with *U* of 2 or more has a slot of at most 60 words, and the
1,800-word slot (600 x 3 interleaved) has *U* = 1, so the mutated bit never
differs in the 1.2 bench.

**Port.** With *N* = 600, *M* = *F* = 2, *U* = 2 in the top 2,400 cells
(base 521,888), frame 0's unit 1 is filler of TI block -1, placed at use -1
in slot 1. Its cells of rows 424 to 599 lie 1,024 to 1,199 words into the
slot. On the mutated copy the write of filler 425 leaves on the memory port
1,024 words low, and the bench's store model flags it:

::

  352649: a78001a9 (PLP 2 epoch 15 filler 425) written to bank 2 row 130772,
          expected address 524113 (bank 3 row 131028)
  BENCH FAIL hti_full: ...

The expected address is 521,888 + 1,200 (slot 1) + 600 (column 1) + 425.

**Phase.** run_hti_full now ends with run_hti_wide_units, after the
hti_narrow phases. PLP 2 alone, with dm_ready high and the regular slot
pattern, is configured twice at the top of the store:

========================================================= ======== ========= ===========================
Settings                                                  Frames   Released  Cells of earlier-use units
                                                                             at 1,024 words or more
========================================================= ======== ========= ===========================
600 x 2 cells, 2 units, in place in the top 2,400 cells   6        6,000     440
600 x 3 cells, 2 FEC blocks real, 2 units, interleaved,   6        6,000     594
in place in the top 3,600 cells
========================================================= ======== ========= ===========================

Each part is checked as the other in-place phases are: every write against
the address that the model gives from the in-place map of the specification,
every released cell and dm_last against the model, the read-before-write
order in each slot and FEC block, the window, and a measured throughput
window. The last column is computed by the bench from the model's
twisted read-out and shear, and the bench fails if it is 0, so a later edit
cannot leave the phase short of its target. That guard was seen to fail on a
copy of the bench with 500 x 2 cells (a 1,000-word slot): ``0 cells of
earlier-use units ...``, then ``BENCH FAIL hti_full: bench: no cell of an
earlier-use unit lands 1,024 words into its slot``. On the unmutated RTL the
probe counted 1,034 loads of an earlier-use unit with bit 10 set, exactly
the bench's 440 + 594.

The log of hti_full is equal to 1.2's line for line up to line 98, the last
line of the hti_narrow phases. Line 99 is the first line of the new phase,
and every figure and window that 1.2 printed is printed again with the same
value, among them ``reads ran at most 130 cells ahead of the demapper`` at
the end. The new windows read 8.006 written and 7.990 released for the first
part, and 9.095 and 9.219 for the second. The run grows from 348,418 to
463,786 core cycles.

Mutant 4: bank 1 full flag
--------------------------

**Trace.** With last_free[1] inverted, an entry written into an empty bank 1
queue sets its full flag, because last_free is high only with one place
left. The flag clears when the entry leaves, and a full queue takes no new
entry, so the queue alternates between empty and one entry held with the
flag set. It never holds a second entry, last_free[1] is never high, and no
entry is lost or overwritten. A probe on both copies gave the largest
occupancy seen: 1 in bank 1 of the mutated copy in all twelve runs, against 8
in every bank of the unmutated copy (2 in the latency run).

Ordering and eligibility are unchanged. Entries of one PLP still leave in
order, and a read outside its window in bank 1 can hold the bank only until
its PLP's earlier reads are released. Those reads have issued already or
wait in the other three banks, since reads enter the queues in sequence
order, so the plan's liveness argument holds at a depth of one, and the
engines only stall while bank 1 is full.

**Port.** ``scripts/lockstep.sh --reference 712f5a6 --threads 2`` on a clone
with the mutation compared every output in every cycle. Every run but
latency (11,082 cycles, equal) and the four-state run differs first at the
memory port, by a slot left unused or another entry in it:

============== ====== =========================================================
Run            Cycle  First difference
============== ====== =========================================================
hti_full       173    mem_req_valid low in a bank 3 slot that 1.2 uses
backpressure   322    mem_req_valid low in a bank 2 slot
reset          385    mem_req_valid low
refused        405    mem_req_addr, another entry in the slot
cti            621    mem_req_valid low in a bank 3 slot
handover       765    mem_req_valid low in a bank 3 slot (cti and hti)
frames         781    mem_req_valid low in a bank 3 slot
workload       805    mem_req_addr, PLP 1's entry where 1.2 sends PLP 3's
queues         805    mem_req_addr, another entry in the slot
fec5           821    mem_req_addr, PLP 3's entry where 1.2 sends PLP 1's
switch         833    mem_req_valid low
sync           869    mem_req_addr, another entry in the slot
============== ====== =========================================================

The specification leaves these free. A slot with no eligible candidate is
left unused, the PLPs take turns round robin among the entries present, and
it gives no rule for when a full queue must take a new entry or for how many
entries it holds. in_ready is a consequence of the same stalls. A check on a
held request would also fail on the unmutated RTL, whose write ready is held
back whenever the read engine takes its turn at the queue.

The twelve runs, including the new phase, pass on the mutated copy. Every
cell is released correctly, every request falls in its slot, and every
figure stays within its limit, with the measured windows only slower:

================================================= =============== ================
Window (core cycles per cell, written / released) 1.2 RTL         mutant 4
================================================= =============== ================
workload (FIGURE, limit 11)                       8.165 / 8.061   8.480 / 8.346
release latency (FIGURE, limit 12)                9               9
hti_full alone (FIGURE)                           8.999 / 9.031   9.198 / 9.211
fec5 with 4 virtual FEC blocks                    8.237 / 8.256   8.781 / 8.796
hti_interleaved with 600 cells per FEC block      9.165 / 9.637   9.664 / 10.194
hti_units alone                                   8.365 / 8.365   9.122 / 9.268
new phase, 600 x 3 in 2 units                     9.095 / 9.219   9.652 / 9.588
================================================= =============== ================

The mutant stays a survivor. All that it changes at the ports is the timing
of requests and their order across banks and PLPs, which the specification
leaves free, and the throughput, which stays within its limit in every
window that the bench measures. No phase was written for it.

Results
-------

========================================================= ====================================================
Check                                                     Result
========================================================= ====================================================
hti_full, hand-mutated copy of mutant 9                   BENCH FAIL at cycle 352,649 (write 1,024 words low)
hti_full, sign-off's mutant netlist, +signoff_mutant=9    BENCH FAIL, same cell and cycle, 10.9 s
hti_full, sign-off's mutant netlist, no mutant            BENCH PASS, 12.6 s
hti_full, sign-off's mutant netlist, +signoff_mutant=4    BENCH PASS, 19.4 s
twelve runs, hand-mutated copy of mutant 4                all BENCH PASS
guard of the phase, bench copy with a 1,000-word slot     BENCH FAIL, as it must
``signoff run signoff/tdi.toml -j 2 --only design,bench`` PASS design (14 of 14), PASS bench (15 of 15)
========================================================= ====================================================

The netlist bench was compiled as sign-off's mutants/bench0/build.log.cmd
compiles it, with the release run's models.sv, rtl11.sv, nets.v and
mutated.v. Its runs used sign-off's flags (``+verilator+seed+1
+verilator+rand+reset+1``) and its 55 s CPU limit.

Walltime of the twelve runs in the bench group, against the release run of
1.2 (the machine was shared, so the figures vary from run to run):

============== ============ ============
Run            1.2 (s)      this bench (s)
============== ============ ============
workload       1.979        1.109
latency        0.202        0.143
cti            0.616        0.537
backpressure   5.171        4.781
switch         3.228        2.065
refused        1.191        1.183
fec5           3.099        2.286
reset          0.528        0.474
sync           0.407        0.638
queues         2.009        1.141
frames         0.896        0.897
hti_full       5.957        8.151
total          25.283       23.405
============== ============ ============

An earlier bench group on the same testbench took 19.3 s in all, 6.708 s of
it in hti_full. Run one after the other on the same load, hti_full took 5.05
and 5.15 s with 1.2's bench and 6.74 and 6.91 s with this one, so the phase
adds about 1.7 s, and about 27 s in all is expected at the release run's
load, under the bench's 40 s.

Not run
-------

- Sign-off's mutants and coverage groups were not run on this bench. The
  kill was shown on the release run's mutant netlist for hti_full only, so
  the new draw's verdicts and the coverage figures wait for the next release
  run.
- The netlist runs and the hand-mutated run of mutant 9 used this bench
  before its last edit, which changed a comment only. The bench group above
  ran on the committed file.
- No four-PLP configuration was searched for one that mutant 4 takes over 11
  cycles per cell. Its worst measured window is 10.194 released, in the
  single-PLP 600-cell interleaved phase.
- The lockstep comparison stops at the first difference, so the handover and
  four-state benches were not run to their end on mutant 4.
