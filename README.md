# Mulanje-TDI

Mulanje-TDI is the ATSC 3.0 time deinterleaver of a broadcast demodulator,
implemented for sky130hd (sky130A with its SRAM macros) at 80 MHz. It undoes
the hybrid time interleaving (cell deinterleaver, twisted block deinterleaver
and inter-frame convolutional delay lines) of up to four PLPs and the
convolutional interleaver of single-PLP frames. The cells themselves live in a
shared cell memory of 2^19 cells next to the block, and the block computes
where each cell goes, schedules the memory's bank slots and stages cells on the
way in and out. Cells arrive from the equalizer at 40 MHz and leave for the
demapper at 20 MHz in FEC-block order. The design is one flat level, `tdi`,
with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed layout](runs/closure_ce4ae8d.png)

Release 1.2.1 is release 1.2's layout, RTL, constraints and flow, unchanged,
with the open items of 1.2's record settled by test, proof and analysis
(section "Release 1.2.1" below). The testbench gained one phase at the end of
its hti_full run, which kills one more of sign-off's mutants, and the project
gained equivalence proofs, a proof of the handover's HTI wait, an SRAM margin
analysis and a comparison of the cell interleaver with A/322's generator.
On 1.2's layout with the new testbench, `signoff run signoff/tdi.toml --record` ended in
SIGNOFF PASS (30 groups) and left runs/signoff.csv unchanged, and `signoff run
signoff/tdi.toml --release` at commit 59da1b2 ended in **SIGNOFF PASS** (31 groups passed,
the record's 17 figures matched, nothing pending), with 27 of 30 mutants and 19 of 20 in
control logic caught and the twelve bench runs taking 23.8 s. `make signoff` from a fresh
clone of commit 119df6b with an empty build/ and HOME on 8 threads passed every step in
142 min 49 s, its sign-off command ended in SIGNOFF PASS, and it rebuilt 1.2's layout
(final DEF and netlist equal, GDS equal by geometry; runs/clean_rebuild_119df6b.rst).
Release 1.2.1 is commit a56238e, which records that rebuild and changes only documents and
records from 119df6b. To rebuild it, clone the repository, check out that commit and run
`make signoff` (two to two and a half hours on 8 threads).

Release 1.2 is release 1.1's block with its clk_core registers clock-gated,
on the same outline, macro places, grid and constraints. Its RTL (commit
734ed33) gates 5,577 flip-flops behind 157 register gates, synthesizes to
342,952 um2 and 48,052 cells, and starts at 45.80% utilization in the frozen
core, which meets the specification's 46% (1.1: 46.77%). It behaves as 1.1's
RTL at every port in every cycle of `make lockstep`. The flow of commit
ce4ae8d places each gate copy's registers together, holds the clock tree's
cells in place through the route stage's repairs, and stops before the
detailed route if a clock branch net's global route strays from its pins. It
took that RTL to a GDS (runs/closure_ce4ae8d.rst). On that layout every group
of the sign-off command passed but rebuilt and record, which compared it with
1.1's views and record; the views that the run built were then copied to
views/, and `signoff run signoff/tdi.toml --record` ended in SIGNOFF PASS (30 groups
passed) and wrote runs/signoff.csv. `signoff run signoff/tdi.toml --release` at commit
dc30dcb then ended in **SIGNOFF PASS** (31 groups passed, the record's 17 figures
matched, nothing pending). The project's own checks on the same layout pass too: the
scan shift, the chain trace, the floorplan rules, the clock report and the hand-off view
checks. `make signoff` from a fresh clone of commit dc30dcb with an empty build/ and HOME on
8 threads passed every step in 111 min 19 s, its sign-off command ended in SIGNOFF PASS
with the README's figures, and it rebuilt the closing run's layout (runs/clean_rebuild_dc30dcb.rst).
To rebuild release 1.2, clone the repository, check out commit 712f5a6
and run `make signoff` (about two hours on 8 threads).
The block draws 80.40 mW on the workload at tt, 12.76 mW of it in the clock
network (1.1: 112.56 and 25.11 mW). The table gives each target against
release 1.2's figure, with the run that made it. Runs are recorded in
[runs/](runs/), and the open items in [signoff/pending](signoff/pending),
which is empty. The release notes (doc/release_notes.rst) compare 1.2 with
1.1.

Release 1.1 is commit 0b541cd. To rebuild it, clone the repository, check
out that commit and run `make signoff` (about 75 minutes on 8 threads). It
recovered area from release 1.0 with the same function, and passed every
check of the sign-off command (runs/closure_a1aee8f.rst, and a clean
rebuild in runs/clean_rebuild_857b388.rst), but missed the 46% start at
46.77%.

Release 1.0 is commit 6325839 (closure_adbc3a4, and a clean rebuild from commit e02106b in
runs/clean_rebuild_e02106b.rst). To rebuild it, clone the repository, check out commit
6325839 and run `make signoff` (about 2.5 hours on 8 threads).

## Release 1.2.1

Each open item of release 1.2 was traced or analysed first, and then got a
testbench phase, a proof or a record. The RTL, constraints, flow, floorplan
and layout are those of 1.2.

| Item | What was done | Result | Record |
|---|---|---|---|
| Mutant: bit 10 of the write engine's single_place stuck at 0 | traced, then a phase at the end of hti_full: PLP 2 in place in 2 units with 600 x 2 and 600 x 3 cells, checked cell by cell | caught (the mutated copy sends filler 425 to bank 2 row 130772 instead of bank 3 row 131028); sign-off's draw now catches 27 of 30 | runs/survivor_trace_write.rst |
| Mutant: last_free inverted in bank 1's full flag | traced on a mutated copy with `make lockstep`'s script against 712f5a6 | survivor: bank 1 holds one entry at a time and no entry is lost, so only the timing and order of memory requests change, which the specification leaves free; every run passes (workload 8.480 and 8.346 cycles per cell) | runs/survivor_trace_write.rst |
| Mutant: plp_start[2] inverted in the read engine's freed_clear | traced on mutated copies and sign-off's mutant netlist, 21 in-place shapes | survivor: the read count of in-place PLP 2 stays 0, so its unit-0 writes wait for the whole TI block under read; never early, no hang, and at full input rate the store's slots bound the rate either way (8.00 to 9.66 cycles per cell against 1.2's 7.92 to 9.52). The ports differ in timing, so no equivalence proof. Paced at one word in 10 cycles it falls to 11.81 cycles per cell, but the specification bounds throughput only at full rate | runs/survivor_trace_read.rst |
| Mutant: the condition that clears freed_column stuck at 1 | traced as freed_clear | survivor: freed_column stays 0, so writes into later FEC blocks wait for the whole TI block; never early, no figure over its limit (10.32 cycles per cell even paced) | runs/survivor_trace_read.rst |
| Mutant: clock of bank 3 entry 2's register gate inverted | sequential equivalence proof of the bank scheduler (`make mutant-proofs`, ABC's dprove, induction depth 1) | proved equal at every output in both clock phases, from a start of zeros with scan_en low; sign-off's own proof leaves it a survivor | runs/mutant_proofs.rst |
| Mutant of 1.0: the read engine's PREPARE_STEPS match stuck at 1 | proof of the read engine | the full proof is undecided (dprove 171 s, PDR 40 min), so it stays a survivor; column_step is proved equal wherever the engine reads it | runs/mutant_proofs.rst |
| HTI wait of the CTI handover fix | no case from the specification's settings changes fails without it; k-induction proof on the input unit (`make handover-proof`, SBY and yices) | proved: the wait only ever holds a PLP for one that the same marker still has to drain, and without it no cell reaches an HTI PLP while a CTI PLP owes cells; the other units are not in the proof | runs/handover_hti_wait.rst |
| Cell interleaver's generator | a third-party transmitter's statement of A/322's generator, checked against A/322's printed shift example, compared with the model (`make cell-interleaver-compare`) | differs: no FEC block of any ATSC cell count is placed the same, so the block's cell interleaver (as its specification defines it) is not A/322's | runs/cell_interleaver_generator.rst |
| SRAM margin at ss and ff | slack by arc class on 1.2's routed database (`make sram-margin`) | read data +2.816 ns at ss, inputs +0.760 ns at ss and +0.271 ns of hold at ff; tolerated: 3.280 ns clock to output, 0.863 ns setup, +0.215 ns hold, each above the typical figure times the kit's ratio of like cells (1.95, 2.25, 0.65) | runs/sram_margin.rst |

## Register clock gating in release 1.2

The RTL gates the clock of every clk_core register group of four or more
flip-flops that loads under one condition (Register clock gating in the
plan, runs/rtl_freeze.rst, runs/lockstep_gated.rst). The first three clock
trees on it missed the 3.0 ns cap and the 0.6 ns skew at ss at CTS
(runs/cts_gated.rst), because the placer spread each gate's registers. The
flow now draws each gate copy's registers together after global placement
(Register placement by gate in the plan, runs/cts_by_gate.rst). On that
placement the tree met every clock target at CTS, but the first routed
layout failed sign-off (runs/closure_6f0b729.rst): the route stage's diode
top-up had rerouted one clock branch net over 2.66 mm, and synthesis had
merged the bank scheduler's occupied registers into words that the rtl
check could not pair. The RTL of commit 734ed33 declares those registers as
packed arrays, and the route stage of commit ce4ae8d locks the cells of the
wide-rule clock nets and judges their guides before the detailed route.

| Attempt on the gated RTL | Start | Clock figures, ss | What limits it | Record |
|---|---|---|---|---|
| copies by place after placement, three trees | 45.86% | 2.214-3.383 ns, skew 1.170 ns at CTS | a copy finds 2 to 4 of its registers, so the leaf level carries 1,607 to 2,772 loads | runs/cts_gated.rst |
| copy groups drawn together, logic placed again | 45.86% | not built | placement at -3.292 ns | runs/cts_by_gate.rst |
| copy groups drawn together, placer restarted | 45.86% | 2.443-2.915 ns, skew 0.472 ns at CTS; 2.182-3.523 ns extracted | one branch net's route (2.66 mm), setup -0.216 ns, rtl check register pairing | runs/cts_by_gate.rst, runs/closure_6f0b729.rst |
| the same placement on the RTL of 734ed33, wide-net cells locked in routing, **release 1.2** | 45.80% | 2.472-2.975 ns, skew 0.503 ns at CTS; 2.317-2.810 ns, skew 0.493 ns extracted | signed off | runs/closure_ce4ae8d.rst |

## Targets of releases 1.2 and 1.2.1

Release 1.2.1 has 1.2's layout, so every figure but the mutants' is the same in both.

| Target | Limit | Measured, releases 1.2 and 1.2.1 | Release 1.1 | Run |
|---|---|---|---|---|
| Cells written, core cycles per cell | at most 11 | 8.165 | 8.165 | signoff bench (workload), closure_ce4ae8d |
| Cells released, core cycles per cell | at most 11 | 8.061 | 8.061 | signoff bench (workload), closure_ce4ae8d |
| Release latency, core cycles | at most 12 | 9 | 9 | signoff bench (latency), closure_ce4ae8d |
| Throughput, every window that the testbench measures | at most 11 | every bench log equal to 1.1's line for line but Verilator's path and time lines, so every window equal to 1.1's: worst 9.165 written and 9.637 released (the 600-cell in-place HTI interleaved window) | the same | signoff bench logs, closure_ce4ae8d |
| RTL line and branch coverage | at least 90% | 99.865% and 99.649% | 99.857% and 99.636% | signoff coverage, closure_ce4ae8d |
| Mutants caught, all and control | 85% and 70% | 27 of 30 and 19 of 20 with the testbench of 1.2.1 (26 of 30 with 1.2's; survivors below) | 28 of 30 and 19 of 20 | signoff mutants, release run of 1.2.1 |
| Starting utilization in the frozen core | 46% | 45.80%, 11,183 um2 of synthesized cells to spare | 46.77%, missed | floorplan rules on the floorplan database, closure_ce4ae8d |
| Cell area (reported) | | 342,952 um2 synthesized (48,052 cells), 521,555 um2 routed | 397,910 and 588,240 um2 | synthesis and signoff, closure_ce4ae8d |
| Placed cells (estimate 37,000) | estimate | 54,974 after placement (+49%), 64,444 routed with diodes and ECO cells | 60,788 and 69,273 | closure_ce4ae8d |
| Clock insertion, ss and ff | at most 3.0 ns | clk_core 2.317 to 2.810 ns at ss, 0.869 to 1.042 ns at ff; clk_eq 2.222 to 2.234 ns and clk_dm 2.407 to 2.623 ns at ss | clk_core 2.136 to 2.649 ns at ss | clock report read back, closure_ce4ae8d |
| Clock skew within each clock, ss | at most 0.6 ns | clk_core 0.493, clk_eq 0.012, clk_dm 0.216 ns | 0.513, 0.015, 0.086 ns | clock report read back, closure_ce4ae8d |
| Divided clocks against clk_core at exchange registers | within 0.4 ns | worst over the four exchange pairs 0.285 ns at ss and 0.147 ns at ff (clk_eq to clk_core) | 0.169 and 0.093 ns | clock report read back, closure_ce4ae8d |
| Setup and hold slack, every mode and corner | not negative | pass (36 of 36), setup +0.211 ns func ss, hold +0.099 ns shift ff | +0.222 and +0.111 ns | signoff slack, closure_ce4ae8d |
| Port registers near the mean clock arrival | sign-off clocks check | pass, clk_core port registers within 0.239 ns of their mean at ss; clock slew 130.2 ps at tt | 0.323 ns, 97.6 ps | signoff clocks, closure_ce4ae8d |
| Slew, capacitance and fanout, every corner | 0.75 ns of slew | pass, 0 pins over | pass | signoff electrical, closure_ce4ae8d |
| Netlist checks | size, structure, crossings, equiv, rtl, gatesim | all pass | all pass | signoff, closure_ce4ae8d |
| Power on the workload, SRAMs as the specification sets them | below 1.1's | 80.40 mW at tt, 12.76 mW of it in the clock network | 112.56 and 25.11 mW | signoff power, closure_ce4ae8d |
| Static IR drop per rail | at most 3% | 0.0837% on VDD, 0.0845% on VSS (1.52 mV), fed over the met5 pins | 0.0837% and 0.0845% | signoff ir, closure_ce4ae8d |
| Scan shift through all 8 chains | no error | pass, 8 chains of 884 flops | pass | make scan-shift, closure_ce4ae8d |
| Routing | no open, no marker | pass (0 of 56,607 nets open) | pass | signoff routing, closure_ce4ae8d |
| LVS | clean | pass (10 of 10) | pass | signoff lvs, closure_ce4ae8d |
| Antenna | none | pass, 0 nets | pass | signoff antenna, closure_ce4ae8d |
| DRC | clean | pass, 0 markers (the deck run leaves density out) | pass | signoff drc, closure_ce4ae8d |
| Clean rebuild, `make signoff` from a fresh clone | passes | pass, every step: 1.2 in 111 min 19 s (clean_rebuild_dc30dcb) and 1.2.1 in 142 min 49 s beside other runs (clean_rebuild_119df6b), on 8 threads; SIGNOFF PASS; the final DEF, netlist and reports equal to closure_ce4ae8d's (GDS by geometry) | pass | make signoff, clean_rebuild_119df6b |
| Hand-off view checks | each passes | pass: abstract, constraints of both modes, timing models at ss and ff within 0.1 ps of the flat block | pass | make views-check, closure_ce4ae8d |

Open items (signoff/pending is empty; none is a check of the sign-off command):

- Sign-off's draw on the RTL of 1.2 with the testbench of 1.2.1 catches 27 of 30 mutants
  and 19 of 20 in control logic. Its survivors: last_free inverted in bank 1's full flag,
  which only delays and reorders memory requests; the clock of bank 3 entry 2's register
  gate inverted, which `make mutant-proofs` proves equivalent at every output of the bank
  scheduler but which sign-off's own proof leaves undecided; and plp_start[2] inverted in
  the read engine's freed_clear and the condition that clears freed_column stuck at 1,
  which only hold in-place writes back longer, with no figure of the specification over
  its limit at full input rate (runs/survivor_trace_read.rst, Release 1.2.1 above).
  1.0's PREPARE_STEPS mutant is not in this draw, and its full proof is undecided.
- Placement of the gated netlist reads -0.230 ns at ss on the scan_en broadcast, with the
  copies timed 0.47 ns ahead, worse than 1.1's -0.148 ns by the same measure; the repair
  after the tree reaches +0.084 ns, and sign-off's setup is +0.211 ns.
- The route stage's lock of the wide-rule clock nets' cells kept two of the three
  detoured nets of the 6f0b729 database compact, not the third; the stage's guide check
  stops the flow before the detailed route when such a net reaches too far
  (runs/closure_ce4ae8d.rst).
- A second in-place PLP is still refused by the RTL (case R7 of the Design review).
- The cell interleaver follows the Interface specification, not A/322: against a
  third-party transmitter's statement of A/322's generator no FEC block of any ATSC cell
  count is placed the same (runs/cell_interleaver_generator.rst). A generator that
  follows A/322 changes the specification, the model, both engines and the testbench, and
  would be a release of its own.
- Every figure on an SRAM path is an estimate from the macro's typical-only view. The
  read data tolerates 3.280 ns of clock to output at ss, below the 5.56 ns that the kit's
  100 C view of another macro of the same compiler (13.2 times its typical figure) would
  give; that view looks faulty, but nothing in the kit rules it out (runs/sram_margin.rst).
- The timing models refer the cell input and the demapper output to clk_core edges, so
  the chip sets their divided edges with multicycle paths (Integration notes).
- The HTI wait of the handover fix: no case from the Interface specification's settings
  changes fails without it, and a k-induction proof on the input unit shows that the wait
  only ever holds a PLP for one that the same marker still has to drain, and that without
  it no cell reaches an HTI PLP while a CTI PLP owes cells (`make handover-proof`,
  runs/handover_hti_wait.rst). The proof covers the input unit only; what the other units
  would do without the wait is argued, not proved. The RTL keeps the wait.
- The Murphi scheduler model covers a QUEUE_DEPTH of 2 only.
- With the views of release 1.1 (commit 0b541cd), keep 3.1 ps of hold margin on the
  block's output paths: those timing models read their outputs up to 9.3 ps later at ss,
  and 3.1 ps at ff, than the flat block (runs/views_model_outputs.rst). The timing models
  of release 1.2 come from the corrected script, each written in a session with only its
  own corner loaded.
- Repeated code stands: a duplicate-code scan of this tree (`duplicates`) listed 78 pairs
  of places, the most in tb/tdi_tb.sv (one pair with 62 more shared runs) and between the
  read and write engines' modular-arithmetic functions (23 more runs). The RTL was not
  refactored for it.

## Area recovery in release 1.1

The changes are a fix of a CTI handover at one marker that 1.0 got wrong (A6 of the Design
review, checked by `make handover`), one copy of the CTI-only and in-place-only settings,
shared adders in both engines, and bank queue entries that stay where they are written
(runs/rtl_freeze.rst). The testbench is the one of release 1.0, unchanged and locked, and
every throughput window that it measures is equal to 1.0's.

The specification's 46% starting utilization in the frozen core allows 354,076 um2 of
synthesized cells. Release 1.1 starts at 46.77% and misses it by 43,834 um2. Three attempts
were made, and the one that ships is the best that passes everything that 1.0 passes and
draws no more power:

| Attempt | Synthesized area | Starting utilization | What limits it | Record |
|---|---|---|---|---|
| release 1.0 | 455,889 um2, 66,407 cells | 47.78% | | runs/area_1p0.rst |
| area mapping in ABC, 1.0 RTL | 389,928 um2, 44,767 cells | 46.6% | 3.98 ns late at placement, and only 19,580 um2 smaller once placed; withdrawn | runs/area_mapping.rst |
| RTL items of the plan, **release 1.1** (commit a1aee8f; af62f5c and 2c45b5b before it) | 397,910 um2, 53,587 cells | 46.77% | 43,834 um2 over; the bank queue's 1,664 payload and row flip-flops and the per-PLP contexts stay. Signed off: setup +0.222 ns, hold +0.111 ns, 112.6 mW on the workload (1.0: 116.4) | runs/rtl_freeze.rst, runs/closure_a1aee8f.rst |
| clock gating of 94 register groups (a trial whose RTL was not kept; release 1.2 gates the registers again on main) | 352,194 um2, 49,215 cells | 45.97% | meets the area, but the clock tree reaches 3.6 ns at ss, over the 3.0 ns cap and the 0.6 ns skew, in nine trials; not routed, power not measured | runs/area_clock_gating.rst |

The closure trials of af62f5c and 2c45b5b (runs/closure_af62f5c.rst,
runs/closure_2c45b5b.rst) came before the release. The second failed sign-off's rtl check,
because synthesis had made the bank scheduler's last_served a memory whose flip-flop names
the check could not pair; commit a1aee8f declares it as a packed array.

The slew ECO (flow/eco.tcl) is part of the flow: on the extracted antenna-stage
database it resizes the drivers of nets over 0.675 ns and splits the few nets that the
strongest driver cannot carry. The clock report writes the SPEF and reads it back, and
agrees with sign-off's arrivals. The clock table in runs/closure_e767b70_tables.rst, from
before that fix, carries wrong figures; runs/closure_ce4ae8d_tables.rst is current (release 1.2),
and runs/closure_a1aee8f_tables.rst holds release 1.1's.

## RTL freeze

The RTL was frozen at commit b10ff87 with QUEUE_DEPTH 8, and with it the
outline: a die of 2,849.70 by 2,042.72 um with the core from (10.12, 10.88)
to (2,839.58, 2,031.84) um, which 46% starting utilization gives at 1.4:1.
runs/rtl_freeze.rst has the cell count by unit. A later RTL change needs a
reason from a report, a review or a failing test. Two such changes followed
first, both to let an HTI TI block fill the whole region of its PLP: the
single-slot HTI map of commit e767b70 (case R2 of the design review, 57,010
synthesized cells against 47,665) and the in-place HTI map of commit
5662e64 for the cell interleaver, *U* > 1 and *N* < *M* (case R7, 66,407
cells). runs/rtl_freeze.rst records the reason and the cells by unit of
each, and of the later ones: 1.1's area recovery, the register clock gating
of 1.2, and the bank scheduler's packed registers of commit 734ed33. The
outline stays frozen; the floorplan takes the die and core from
flow/settings.tcl. In it the in-place RTL starts at 47.7% utilization, over
the 46% of the requirements, which sized the outline at the freeze; the
floorplan rules hold the die to the frozen outline and the start between
45% and 50%, and since the register clock gating of release 1.2 (45.80%)
between 45% and 46%.

## Using the repository

The project needs the machine's `signoff` command (the sign-off tool, see
`signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with pytest, all as
installed on the project's machines, and the sky130A PDK in `$PDK_ROOT`. The
protocol models need rumur, which `make model` installs.

The test command is `make ci`. It runs the lock, the testbench, coverage and
mutants through `signoff run --only`, the reference model's self-test, the
four-state reset check and its bad-input case, the CTI handover check and its
bad-input case, the flow from synthesis through
global placement with its constraint and supply checks, `signoff run --early`
on the placed database, the floorplan rules with their bad-input case, and the GDS
compare's bad-input cases.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs |
| `make bench` | lock, design and bench through `signoff run --only` |
| `make model` | the Murphi models of the memory protocol and the scheduler (outside CI) |
| `make four-state` | four-state Icarus run: no control output unknown after reset |
| `make lockstep` and `make lockstep-broken` | the working tree's RTL beside release 1.1's (commit a1aee8f, or LOCKSTEP_REFERENCE) under every run of the testbench (Verilator) and the handover and four-state benches (Icarus), every output compared in every core cycle; the broken case must end in a mismatch |
| `make mutant-proofs` and `make mutant-proofs-broken` | equivalence proofs (Yosys, ABC's dprove) of the bank scheduler's gate-clock mutant and of the read engine's column_step under its PREPARE_STEPS mutant, outside CI (runs/mutant_proofs.rst); the broken case runs them on two mutants that sign-off catches and must end in counterexamples |
| `make handover` | Icarus runs in which CTI passes from one PLP to another at one marker (cti), and an HTI PLP starts at the marker that stops a CTI PLP (hti), checked cell by cell; `make handover-broken` shows cti failing without the CTI wait and hti failing when the leaving PLP still counts as CTI |
| `make handover-proof` and `make handover-proof-broken` | the k-induction proof (SBY, yices) that the input unit's HTI wait never alone holds back a new HTI PLP, on the RTL and on a copy without the wait, with the hti test showing that the wait does hold a PLP; the broken case must end in a trace at each claim on a copy where it is false (outside CI) |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-cts` | the clock tree and its insertion, skew and alignment report, then each mode's timing at ss and ff with scan_en held as sign-off holds it (flow/cts_modes.tcl) |
| `make flow-final` | scan, repair, global routing with repair and diodes, detailed routing after a repair with the diodes in (the clock tree's wide-rule nets' cells locked, and their guides judged first), antenna rounds, the slew ECO on the extracted wires with antenna rounds after it, fill and the GDS, with the chain trace, floorplan rules and clock report on the result |
| `make flow-eco` | the flow up to the slew ECO and the antenna rounds after it, with the ECO's summary |
| `make flow-clock-test` | the clock report on the tree, on a copy with one late register and on a database without a tree |
| `make scan-shift` | shifts patterns through every scan chain of the final netlist |
| `make views` and `make tables` | the hand-off views and the two tables for the chip team |
| `make views-check` and `make views-check-test` | the project's checks of the abstract, timing models and constraints, and their bad-input cases |
| `make bench-checks-test` | shows that the bench's demapper-turn, marker-order and dm_last checks fail on a corrupted view |
| `make signoff` | rebuilds everything from a clean checkout and runs the full sign-off |
| `make gds-compare A=.. B=..` and `make gds-compare-test` | compares two GDS files by geometry (KLayout's LayoutDiff: database unit, cells, layers, shapes, texts and instances), since a rebuilt GDS differs byte-wise in its dates; the test shows it failing on a removed shape, a moved instance, a renamed cell, another layer, another database unit and a missing file |

## Where things are

| Folder | Contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the Murphi models |
| doc/ | the specification, plan, design review and integration notes |
| constraints/ | the SDC of the func and shift modes |
| flow/ | synthesis settings and the project's OpenROAD stages |
| scripts/ | CI and the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| runs/ | the run table and a record of each run that decided something |
| tests/cases/ | test inputs that the project writes |
| views/ | the abstract, timing models and constraints of the latest routed run (closure_ce4ae8d), copied by `make views-copy`; sign-off's rebuilt check compares them with `make views` |
