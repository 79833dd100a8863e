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

![Routed layout](runs/closure_a86b79c.png)

Release 1.3 places the virtual FEC blocks of a TI block ahead of its data FEC blocks,
as A/322's twisted block interleaver does, and makes the reset sequence wait for an
edge of each divided clock, so that sync pulses can no longer let a port transfer at
reset or keep the clk_dm registers out of it. The RTL of commit 00314a1 was laid out
again on the outline, floorplan, grid and flow of release 1.2, with a clock ECO in the
flow's ECO stage that slows the two clock leaves of the clocking unit and gives the one
lockup latch that opened too early a clock buffer of its own (runs/closure_a86b79c.rst).
On that layout `signoff run signoff/tdi.toml --record` ended in SIGNOFF PASS (30 groups)
and wrote runs/signoff.csv, and `signoff run signoff/tdi.toml --release` at commit cd719a6 ended in **SIGNOFF PASS** (31 groups passed, the record's 17 figures matched, nothing pending; 88 minutes on 4 jobs). `make signoff` from a fresh clone of commit a86b79c, fast-forwarded to 3a9537c before any step that the later commits change, with an empty build/ and HOME on 8 threads, passed every step in 268 minutes beside the other runs, rebuilt this layout (final DEF and netlist equal, GDS equal by geometry), and its sign-off command ended in SIGNOFF PASS with the lock and the record (runs/clean_rebuild_a86b79c.rst). Release 1.3 is the commit that records that run, which changes only documents and records from 3a9537c. To rebuild it, clone the
repository, check out that commit and run `make signoff` (268 minutes on 8 threads
here, beside other runs). The project's clock report counts each register at the edge that opens it
(a lockup latch at its falling edge) and reads clk_core's skew at ss as 0.567 ns;
sign-off's recorded clock_skew_ns reads 0.549 ns.

| Release | Commit | What it is | To rebuild |
|---|---|---|---|
| 1.3 | the commit that records its clean rebuild (see above) | virtual FEC blocks first, reset by divided edges; clock ECO on the routed database | `make signoff` |
| 1.2.1 | a56238e | 1.2's layout with its open items settled by test, proof and analysis | `make signoff` |
| 1.2 | 712f5a6 | clk_core registers clock-gated, 80.40 mW on the workload | `make signoff` |
| 1.1 | 0b541cd | area recovered from 1.0 with the same function (started at 46.77%, over the 46%) | `make signoff` |
| 1.0 | 6325839 | first signed-off release | `make signoff` |

To rebuild a release, clone the repository, check out its commit and run `make signoff`.
The release notes (doc/release_notes.rst) say what each release changed and how it
was signed off, and runs/ holds the record of every run behind them.

## Targets of release 1.3

| Target | Limit | Release 1.3 | Release 1.2 and 1.2.1 | Run |
|---|---|---|---|---|
| Cells written, core cycles per cell | at most 11 | 8.189 | 8.165 | sign-off bench (workload), record run of closure_a86b79c |
| Cells released, core cycles per cell | at most 11 | 8.049 | 8.061 | sign-off bench (workload), record run of closure_a86b79c |
| Release latency, core cycles | at most 12 | 9 | 9 | sign-off bench (latency), record run of closure_a86b79c |
| Throughput, every window that the testbench measures | at most 11 | pass in every window; the in-place interleaved window of 600 cells at 8.842 written and 9.272 released | pass | bench logs, closure_142bb6f (same RTL and testbench) |
| RTL line and branch coverage | at least 90% | 99.866% and 99.468% | 99.865% and 99.649% | sign-off coverage, record run of closure_a86b79c |
| Mutants caught, all and control | 85% and 70% | 26 of 30 and 19 of 20 (86.7% and 95.0%) | 27 of 30 and 19 of 20 | sign-off mutants, record run of closure_a86b79c |
| Starting utilization in the frozen core | 46% | 45.8% (342,751 um2 of synthesized cells) | 45.80% | floorplan rules, closure_142bb6f (the synthesis and placement of closure_a86b79c) |
| Cell area (reported) | | 342,751 um2 synthesized (48,182 cells), 514,801 um2 routed | 342,952 and 521,555 um2 | synthesis, closure_142bb6f; sign-off, record run of closure_a86b79c |
| Placed cells (estimate 37,000) | estimate | 55,207 after placement (+49%), 63,417 routed with diodes and ECO cells | 54,974 and 64,444 | closure_142bb6f and record run of closure_a86b79c |
| Clock insertion, ss and ff | at most 3.0 ns | pass: clk_core 2.202 to 2.769 ns at ss and 0.818 to 1.019 ns at ff; clk_eq 2.192 to 2.260 ns and clk_dm 2.333 to 2.517 ns at ss | clk_core 2.317 to 2.810 ns at ss | clock report read back, closure_a86b79c |
| Clock skew within each clock, ss | at most 0.6 ns | pass: clk_core 0.567 ns, clk_eq 0.068, clk_dm 0.184 ns (each register at the edge that opens it, a lockup latch at its falling edge; no derate); sign-off's recorded clock_skew_ns, not a bar, reads 0.549 ns | 0.493, 0.012, 0.216 ns (rising edges only) | clock report read back, closure_a86b79c |
| Divided clocks against clk_core at exchange registers | within 0.4 ns | pass: 0.271 ns at ss (clk_core to clk_dm) and 0.088 ns at ff | 0.285 and 0.147 ns | clock report read back, closure_a86b79c |
| Setup and hold slack, every mode and corner | not negative | +0.112 and +0.108 ns (36 of 36 mode and corner items) | +0.211 and +0.099 ns | sign-off slack, record run of closure_a86b79c |
| Port registers near the mean clock arrival | sign-off clocks check | pass, 0.325 ns at ss (clk_core, limit 0.5 ns); clock slew at typical 127.7 ps (limit 150) | pass, 0.239 ns | sign-off clocks, record run of closure_a86b79c |
| Slew, capacitance and fanout, every corner | 0.75 ns of slew | pass, 19 of 19 | pass | sign-off electrical, record run of closure_a86b79c |
| Netlist checks | size, structure, crossings, equiv, rtl, gatesim | all pass | all pass | sign-off, record run of closure_a86b79c; gatesim with the reset run's resets during reads, release run at commit 8134ca3 (runs/reset_reads.rst) |
| Power on the workload, SRAMs as the specification sets them | below 1.1's 112.56 mW | 79.84 mW (clock network 12.20 mW) | 80.40 mW | sign-off power, record run of closure_a86b79c |
| Static IR drop per rail | at most 3% | 0.0845% at worst | 0.0837% and 0.0845% | sign-off ir, record run of closure_a86b79c |
| Scan shift through all 8 chains | no error | pass, SCAN-SHIFT PASS (8 chains, 877 to 878 flops) | pass | make scan-shift, clean rebuild of a86b79c |
| Routing | no open, no marker | pass | pass | sign-off routing, record run of closure_a86b79c |
| LVS | clean | pass (10 of 10) | pass | sign-off lvs, record run of closure_a86b79c |
| Antenna | none | pass | pass | sign-off antenna, record run of closure_a86b79c |
| DRC | clean | pass (3 of 3) | pass | sign-off drc, record run of closure_a86b79c |
| Hand-off view checks | each passes | pass, VIEWS-CHECK PASS; views-check-test passed | pass | make views-check, clean rebuild of a86b79c |

Open items (signoff/pending is empty; none is a check of the sign-off command):

- The interleaving units follow the Interface specification, which cuts a TI block's
  stream into *U* contiguous units. A/322's text on the convolutional delay line
  (sections 7.1.5.5 to 7.1.5.7) was not available, so they are not checked against it.
  The only implementation found, a third-party ATSC 3.0 test-signal generator whose own
  documentation calls its reading unverified, instead cuts the twisted block
  interleaver's output into *N* groups of *F* cells and sends group *g* through branch
  *g* mod *U*, with no divisibility condition. A third-party receiver's documentation
  takes A/322's unit as a row of *N_FEC_TI* consecutive cells of the twisted block
  read-out, which is not checked against a signal either. With *U* greater than 1 the
  block may not restore such a stream.
- The cell interleaver follows the Interface specification, not A/322: against a
  third-party transmitter's statement of A/322's generator no FEC block of any ATSC cell
  count is placed the same (runs/cell_interleaver_generator.rst).
- Sign-off's draw catches 26 of 30 mutants and 19 of 20 in control logic. Its survivors: '!reseed' stuck at 0 in the write
  engine's crossing_offset, new in this RTL, whose different values never reached a port
  in any run or in 24 in-place configurations searched for it, and whose equivalence
  proof is undecided (runs/survivor_trace_reseed.rst); last_free inverted in bank 1's
  full flag, which only delays and reorders memory requests; the clock of bank 3 entry
  2's register gate inverted, which `make mutant-proofs` proves equivalent but sign-off's
  own proof leaves undecided; and plp_start[2] inverted in the read engine's freed_clear
  and the condition that clears freed_column stuck at 1, which only hold in-place writes
  back longer (runs/survivor_trace_read.rst). 1.0's PREPARE_STEPS mutant is not in this
  draw, and its full proof is undecided.
- The clock ECO bounds each slowed leaf and each delayed lockup latch 0.04 ns inside the
  skew limit on the extracted wires before its reroute. After the reroute the earliest
  clk_core sink is scan_lockup_0_256, which was not below the bound in the ECO's estimate
  and was left alone; it opens at 2.202 ns, and the clkbuf_4 leaf arrives at 2.205 ns:
  0.033 ns of the 0.6 ns remain.
- The route stage's guide check allows a wide-rule clock net's global route 35% of its
  pin box beyond it (25% until release 1.2), because the diode top-up on this RTL takes
  one branch net 167 um beyond its 520 um box; a diode on a wide net makes the top-up
  reroute it, and repair_antennas cannot leave dont_touch nets out (runs/closure_142bb6f.rst).
- Placement of the gated netlist reads -0.196 ns at ss with the copies timed 0.47 ns
  ahead, worse than 1.1's -0.148 ns by the same measure; the repair after the tree
  reaches +0.121 ns.
- A second in-place PLP is still refused by the RTL (case R7 of the Design review).
- Every figure on an SRAM path is an estimate from the macro's typical-only view.
  On release 1.3's layout the read data tolerate 3.679 ns of clock to output at ss,
  below the 5.373 ns that the kit's doubtful 100 C view of another macro of the same
  compiler would give (`make sram-margin`, runs/sram_margin.rst).
- The timing models refer the cell input and the demapper output to clk_core edges, so
  the chip sets their divided edges with multicycle paths (Integration notes).
- The proof that the HTI wait of the handover fix never alone holds back a new HTI PLP
  covers the input unit only (`make handover-proof`, runs/handover_hti_wait.rst); the
  other units are argued, not proved. The RTL keeps the wait.
- `make hold-back` measures one PLP at full input rate with dm_ready high; the bounds in
  the Interface specification for several PLPs are derived, not measured.
- The reset run's resets during reads (runs/reset_reads.rst) read one PLP at a time,
  with one block shape and dm_ready high. The bench sees the reads only on the store
  port; that the reset falls on a read engine pick (in 8 of the 24 passes) was seen only
  in an instrumented copy of the RTL outside the repository.
- The Murphi scheduler model covers a QUEUE_DEPTH of 2 only.
- Repeated code stands: a duplicate-code scan of this tree (`duplicates`) listed 78 pairs
  of places in release 1.2.1, the most in tb/tdi_tb.sv and between the read and write
  engines' modular-arithmetic functions. The RTL was not refactored for it.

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

The test command is `make ci`. It runs the lock, the testbench, coverage,
mutants and the planted faults through `signoff run --only`, the reference model's self-test, the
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
| `make four-state` | four-state Icarus runs, one with a sync in reset and one whose only sync opens the ports: no control output unknown after reset |
| `make lockstep` and `make lockstep-broken` | the working tree's RTL beside release 1.1's (commit a1aee8f, or LOCKSTEP_REFERENCE) under every run of the testbench (Verilator) and the handover and four-state benches (Icarus), every output compared in every core cycle; the broken case must end in a mismatch |
| `make mutant-proofs` and `make mutant-proofs-broken` | equivalence proofs (Yosys, ABC's dprove) of the bank scheduler's gate-clock mutant and of the read engine's column_step under its PREPARE_STEPS mutant, outside CI (runs/mutant_proofs.rst); the broken case runs them on two mutants that sign-off catches and must end in counterexamples |
| `make hold-back` | a directed testbench run, outside the bench's twelve, that measures the longest stretch of in_ready low at in-place frame starts and at markers that change settings (runs/hold_back.rst) |
| `make handover` | Icarus runs in which CTI passes from one PLP to another at one marker (cti), and an HTI PLP starts at the marker that stops a CTI PLP (hti), checked cell by cell; `make handover-broken` shows cti failing without the CTI wait and hti failing when the leaving PLP still counts as CTI |
| `make handover-proof` and `make handover-proof-broken` | the k-induction proof (SBY, yices) that the input unit's HTI wait never alone holds back a new HTI PLP, on the RTL and on a copy without the wait, with the hti test showing that the wait does hold a PLP; the broken case must end in a trace at each claim on a copy where it is false (outside CI) |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-cts` | the clock tree and its insertion, skew and alignment report, then each mode's timing at ss and ff with scan_en held as sign-off holds it (flow/cts_modes.tcl) |
| `make flow-final` | scan, repair, global routing with repair and diodes, detailed routing after a repair with the diodes in (the clock tree's wide-rule nets' cells locked, and their guides judged first), antenna rounds, the clock and slew ECO on the extracted wires with antenna rounds after it, fill and the GDS, with the chain trace, floorplan rules and clock report on the result |
| `make flow-eco` | the flow up to the clock and slew ECO and the antenna rounds after it, with the ECO's summary |
| `make flow-clock-test` | the clock report on the tree, on a copy with one late register and on a database without a tree |
| `make scan-shift` | shifts patterns through every scan chain of the final netlist |
| `make views` and `make tables` | the hand-off views and the two tables for the chip team |
| `make views-check` and `make views-check-test` | the project's checks of the abstract, timing models and constraints, and their bad-input cases |
| `make bench-checks-test` | shows that the bench's demapper-turn, marker-order and dm_last checks fail on a corrupted view, and that the reset run's span check fails when its resets come too late |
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
| tests/faults/ | faults that sign-off's faults check plants in a copy of the project; each must fail the check that signoff/tdi.toml names |
| views/ | the abstract, timing models and constraints of the latest routed run (closure_a86b79c), copied by `make views-copy`; sign-off's rebuilt check compares them with `make views` |
