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

![Routed layout](runs/closure_adbc3a4.png)

Release 1.0 is commit 6325839. Its RTL (commit 5662e64, the in-place HTI map, which lets an HTI TI
block fill its whole region with the cell interleaver on, with *U* > 1 and with
*N* < *M*) has been taken to a GDS by the flow of commit adbc3a4
(runs/closure_adbc3a4.rst). On that layout `signoff run signoff/tdi.toml` passed every
layout and netlist group: routing, LVS, DRC, antennas, parasitics, slew, capacitance and
fanout, setup and hold in both modes at every corner, the clocks check, power, static
drop, and the netlist checks. That run ended in SIGNOFF FAIL on the rebuilt check alone,
because the views of the run were committed after it had started; the check passed
when run again. `signoff run signoff/tdi.toml --release` on the same layout and commit 697146d then
ended in **SIGNOFF PASS** (31 groups passed, the record's figures matched, nothing
pending). The project's own checks on the same layout pass too: the scan shift, the
chain trace, the floorplan rules, the clock report and the hand-off view checks. The
block counts as signed off only when `make signoff` from a clean checkout passes. It
did: run from a fresh clone of commit e02106b with an empty build/ and HOME on 8
threads, `make signoff` passed every step in 2 h 37 min, its sign-off command ended in
SIGNOFF PASS with the record's 17 figures matched, and it rebuilt the closing run's
layout: every database but the two of global routing byte for byte, the GDS equal by
geometry, and the reports, views and tables unchanged (runs/clean_rebuild_e02106b.rst). The
table gives each target against release 1.0's figure, with the run that made it. Runs are
recorded in [runs/](runs/), and the open items in [signoff/pending](signoff/pending).
To rebuild release 1.0, clone the repository, check out commit 6325839 and run `make signoff`
(about 2.5 hours on 8 threads).

## Release 1.1, in progress

The RTL on main has changed since release 1.0 to recover area with the same function, and it
has not yet been taken through the flow to a GDS, so it is not signed off. The testbench is the
one of release 1.0, unchanged and locked, and it passes on the new RTL with every throughput
window equal to 1.0's. The changes are a fix of a CTI handover at one marker that 1.0 got
wrong (A6 of the Design review, checked by `make handover`), one copy of the CTI-only and
in-place-only settings, shared adders in both engines, and bank queue entries that stay where
they are written (runs/rtl_freeze.rst). views/ still holds release 1.0's views, so sign-off's
rebuilt check fails on a build of main until 1.1's views are committed.

The specification's 46% starting utilization in the frozen core allows 354,093 um2 of
synthesized cells. Two attempts have missed it, and a third meets it in synthesis but not yet in
its clock tree:

| Attempt | Synthesized area | Starting utilization | What limits it | Record |
|---|---|---|---|---|
| release 1.0 | 455,889 um2, 66,407 cells | 47.78% | | runs/area_1p0.rst |
| area mapping in ABC, 1.0 RTL | 389,928 um2, 44,767 cells | 46.6% | 3.98 ns late at placement, and only 19,580 um2 smaller once placed; withdrawn | runs/area_mapping.rst |
| RTL items of the plan (commit af62f5c; 2c45b5b with a read-engine timing fix) | 396,427 um2, 53,680 cells; 395,604 um2, 53,283 cells | 46.74%; 46.73% | 41,511 um2 over; the bank queue's 1,664 payload and row flip-flops and the per-PLP contexts stay; a closure trial of 2c45b5b reached the GDS with sign-off setup +0.291 ns, hold +0.073 ns, 113.53 mW on the workload (1.0: 116.41), DRC, LVS, clocks and IR passing, but its rtl check failing (not yet diagnosed) | runs/rtl_freeze.rst, runs/closure_af62f5c.rst, runs/closure_2c45b5b.rst |
| clock gating of 94 register groups (branch area-attempt-3, commit add8718) | 352,194 um2, 49,215 cells | 45.97% | meets the area, but the clock tree reaches 3.6 ns at ss, over the 3.0 ns cap and the 0.6 ns skew, in nine trials; not routed | runs/area_clock_gating.rst |

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells written, core cycles per cell | at most 11 | 8.165 | signoff bench (workload), closure_adbc3a4 |
| Cells released, core cycles per cell | at most 11 | 8.061 | signoff bench (workload), closure_adbc3a4 |
| Release latency, core cycles | at most 12 | 9 | signoff bench (latency), closure_adbc3a4 |
| Throughput, one real and four virtual FEC blocks | at most 11 | 8.237 and 8.256 | bench fec5, 316f0f4 |
| Throughput, TI blocks filling the whole region | at most 11 | 8.999 and 9.031 | bench hti_full, 316f0f4 |
| Throughput, in-place HTI map (interleaved, *U* > 1, *N* < *M*), written and released | at most 11 | worst 9.165 and 9.637 (interleaved, 600-cell FEC blocks); 7.859 to 8.648 and 8.033 to 8.618 in the other phases | bench hti_full phases hti_interleaved, hti_units, hti_narrow, f02bc30 and 316f0f4 |
| RTL line and branch coverage | at least 90% | 99.84% and 99.60% | signoff coverage, closure_adbc3a4 |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 19 of 20 (survivor: read-engine PREPARE_STEPS, argued unobservable) | signoff mutants, closure_adbc3a4 |
| Placed cells (estimate 37,000) | estimate | 73,411 after placement (+98%), 84,279 routed with diodes and ECO cells | closure_adbc3a4; runs/rtl_freeze.rst |
| Outline, 1.4:1 at 46% | 46% | 2,849.70 x 2,042.72 um die, 47.7% starting utilization for 5662e64 (over 46%, outline frozen) | floorplan, closure_adbc3a4 |
| Clock insertion, ss and ff | at most 3.0 ns | clk_core 2.358 to 2.821 ns at ss, 0.899 to 1.063 ns at ff; clk_eq and clk_dm 2.213 to 2.303 ns at ss | clock report read back, closure_adbc3a4 |
| Clock skew within each clock, ss | at most 0.6 ns | clk_core 0.463, clk_eq 0.011, clk_dm 0.090 ns | clock report read back, closure_adbc3a4 |
| Divided clocks against clk_core at exchange registers | within 0.4 ns | worst over the four exchange pairs 0.306 ns at ss (clk_core to clk_dm, 70 register pairs) and 0.149 ns at ff | clock report read back, closure_adbc3a4 |
| Setup and hold slack, every mode and corner | not negative | pass (36 of 36), setup +0.271 ns func ss, hold +0.115 ns shift ff | signoff slack, closure_adbc3a4 |
| Port registers near the mean clock arrival | sign-off clocks check | pass, clk_core port registers within 0.208 ns of their mean at ss; clock slew 134 ps at tt | signoff clocks, closure_adbc3a4 |
| Slew, capacitance and fanout, every corner | 0.75 ns of slew | pass, 0 pins over | signoff electrical, closure_adbc3a4 |
| Netlist checks | size, structure, crossings, equiv, rtl, gatesim | all pass | signoff, closure_adbc3a4 |
| Power on the workload, SRAMs at 5 mW each | reported | 116.4 mW at tt | signoff power, closure_adbc3a4 |
| Static IR drop per rail | at most 3% | 0.0845% (1.52 mV), fed over the met5 pins | signoff ir, closure_adbc3a4 |
| Scan shift through all 8 chains | no error | pass | make scan-shift, closure_adbc3a4 |
| Routing | no open, no marker | pass (0 of 75,372 nets open) | signoff routing, closure_adbc3a4 |
| LVS | clean | pass (10 of 10) | signoff lvs, closure_adbc3a4 |
| Antenna | none | pass, 0 nets | signoff antenna, closure_adbc3a4 |
| DRC | clean | pass, 0 markers (the deck run leaves density out) | signoff drc, closure_adbc3a4 |
| Clean rebuild, `make signoff` from a fresh clone | passes | pass, every step, in 156 min 50 s on 8 threads; SIGNOFF PASS, record 17 of 17; every database but the two of global routing, the reports, views and tables equal to closure_adbc3a4's (GDS by geometry) | make signoff, clean_rebuild_e02106b |
| Hand-off view checks | each passes | pass: abstract, constraints of both modes, timing models at ss and ff (outputs within 0.4 ps of the flat block) | make views-check, closure_adbc3a4 |

Open items (none of them a sign-off check; signoff/pending is empty):

- Mutant 101 (the read engine's PREPARE_STEPS case match stuck at 1 for column_step)
  survives. tb/tdi_tb.sv and runs/rtl_freeze.rst argue that no port can observe it;
  sign-off's proof did not decide it, and no test kills it.
- A second in-place PLP is still refused by the RTL (case R7 of the Design review).
- The cell interleaver's pseudo-random generator has not been checked bit for bit
  against A/322.
- Every figure on an SRAM path is an estimate from the macro's typical-only view.
- The timing models refer the cell input and the demapper output to clk_core edges, so
  the chip sets their divided edges with multicycle paths (Integration notes).
- Repeated code stands: a duplicate-code scan of this tree (`duplicates`) listed 78 pairs
  of places, the most in tb/tdi_tb.sv (one pair with 62 more shared runs) and between the
  read and write engines' modular-arithmetic functions (23 more runs). The signed-off RTL
  was not refactored for it.
- On the RTL of main, not in release 1.0: sign-off catches 28 of 30 mutants (19 of 20 in
  control logic). Two survivors are new: last_free inverted in the bank scheduler's full
  flag for bank 1, which only throttles the ports, and bit 10 of the write engine's
  single_place stuck at 0 (runs/rtl_freeze.rst). Their tests wait until the testbench is
  unlocked after 1.1.
- On the RTL of main: sign-off's rtl check fails on the 2c45b5b trial layout (284 of 7,040
  registers' next states differ, names left unpaired), while equiv and the gate-level runs
  pass; the cause is not yet found (runs/closure_2c45b5b.rst). It must pass before 1.1. The Murphi scheduler model still describes
  1.0's collapsing queue. The HTI wait of the handover fix is not shown to be needed by any
  test: removing it changes nothing at the ports of `make handover`'s hti test.

The slew ECO (flow/eco.tcl) is part of the flow: on the extracted antenna-stage
database it resizes the drivers of nets over 0.675 ns and splits the few nets that the
strongest driver cannot carry. The clock report writes the SPEF and reads it back, and
agrees with sign-off's arrivals. The clock table in runs/closure_e767b70_tables.rst, from
before that fix, carries wrong figures; runs/closure_adbc3a4_tables.rst is current.

## RTL freeze

The RTL was frozen at commit b10ff87 with QUEUE_DEPTH 8, and with it the
outline: a die of 2,849.70 by 2,042.72 um with the core from (10.12, 10.88)
to (2,839.58, 2,031.84) um, which 46% starting utilization gives at 1.4:1.
runs/rtl_freeze.rst has the cell count by unit. A later RTL change needs a
reason from a report, a review or a failing test. Two such changes followed,
both to let an HTI TI block fill the whole region of its PLP: the
single-slot HTI map of commit e767b70 (case R2 of the design review, 57,010
synthesized cells against 47,665) and the in-place HTI map of commit
5662e64 for the cell interleaver, *U* > 1 and *N* < *M* (case R7, 66,407
cells). runs/rtl_freeze.rst records the reason and the cells by unit of
each. The outline stays frozen; the floorplan takes the die and core from
flow/settings.tcl. In it the in-place RTL starts at 47.7% utilization, over
the 46% of the requirements, which sized the outline at the freeze; the
floorplan rules hold the die to the frozen outline and the start between
45% and 50%.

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
| `make handover` | Icarus runs in which CTI passes from one PLP to another at one marker (cti), and an HTI PLP starts at the marker that stops a CTI PLP (hti), checked cell by cell; `make handover-broken` shows cti failing without the CTI wait and hti failing when the leaving PLP still counts as CTI |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-cts` | the clock tree and its insertion, skew and alignment report |
| `make flow-final` | scan, repair, global routing with repair and diodes, detailed routing after a repair with the diodes in, antenna rounds, the slew ECO on the extracted wires with antenna rounds after it, fill and the GDS, with the chain trace, floorplan rules and clock report on the result |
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
| views/ | the abstract, timing models and constraints of the latest routed run (closure_adbc3a4), copied by `make views-copy`; sign-off's rebuilt check compares them with `make views` |
