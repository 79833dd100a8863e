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

![Routed layout](runs/closure_a1aee8f.png)

Release 1.1 is commit 0b541cd; to rebuild it, clone the repository, check out that commit and run `make signoff` (about 75 minutes on 8 threads). It recovers area from release 1.0 with the same function, on the
same outline, macro places, grid and constraints. Its RTL (commit a1aee8f) has been taken to a GDS by the
flow of commit f80ee6f (runs/closure_a1aee8f.rst). On that layout
`signoff run signoff/tdi.toml --record` ended in SIGNOFF PASS with 30 groups passed, and
`signoff run signoff/tdi.toml --release` at commit f8b5e52 ended in **SIGNOFF PASS** (31 groups passed, the record's 17 figures matched, nothing pending). The project's own
checks on the same layout pass too: the scan shift, the chain trace, the floorplan rules,
the clock report and the hand-off view checks. Release 1.1 therefore passes every check of the sign-off command, but it misses the specification's 46% starting utilization (46.77%, measured by the floorplan rules), so it is not signed off at every target. That miss stands in signoff/pending under the project's own key start_utilization, and with it the release run no longer has nothing pending. `make signoff` from a clean checkout was run: from a fresh clone of commit 857b388 with an empty build/ and HOME on 8 threads, `make signoff` passed every step in 74 min 34 s, its sign-off command ended in SIGNOFF PASS with the record's 17 figures matched, and it rebuilt the closing run's layout: the same final DEF, netlist, views and reports, and the GDS equal by geometry (runs/clean_rebuild_857b388.rst). The table gives each target
against release 1.1's figure, with the run that made it. Runs are recorded in
[runs/](runs/), and the open items in [signoff/pending](signoff/pending). The release notes
(doc/release_notes.rst) compare 1.1 with 1.0.

Release 1.0 is commit 6325839 (closure_adbc3a4, and a clean rebuild from commit e02106b in
runs/clean_rebuild_e02106b.rst). To rebuild it, clone the repository, check out commit
6325839 and run `make signoff` (about 2.5 hours on 8 threads).

## Register clock gating on main (not released)

The head of main is not a release. It holds the RTL of the register clock
gating planned for release 1.2 (Register clock gating in the plan): 157
register gates over 5,577 flip-flops, 346,066 um2 and 48,749 synthesized
cells, a start of 45.86% in the frozen core, the testbench's logs equal to
1.1's, and no port differing from 1.1's RTL in 1,263,560 cycles of
`make lockstep` (runs/rtl_freeze.rst, runs/lockstep_gated.rst). Its first
three clock trees missed the 3.0 ns cap and the 0.6 ns skew at ss at CTS
(runs/cts_gated.rst), because the placer spread each gate's registers.

The flow now draws each gate copy's registers together after global
placement (Register placement by gate in the plan, runs/cts_by_gate.rst).
On that placement (setup -0.055 ns at ss with the copies timed 0.47 ns
ahead; 1.1: -0.148 ns) the tree met every clock target at CTS: clk_core
2.443 to 2.915 ns with 0.472 ns of skew at ss, exchange pairs within
0.299 ns. `make signoff` on main (flow of commit 6f0b729, 95 min on 8
threads from the CTS database) routed it with no DRC, LVS or antenna
violation, and sign-off measured 79.80 mW on the workload at tt, 12.26 mW
of it in the clock network (1.1: 112.56 and 25.11 mW). Sign-off failed
all the same (runs/closure_6f0b729.rst): one clock branch net was routed
over 2.66 mm for a 400 um span, which clocks its taps' registers at up to
3.523 ns at ss extracted and fails the cap, the skew, the clock slew and
setup (-0.216 ns), and the rtl check could not pair 48 of the bank
scheduler's registers with the final netlist's. Release 1.1 therefore
stays the release, and its 46.77% start stays in signoff/pending.
`make signoff` on main fails at the final clock report and in the sign-off
command as that record shows.

| Attempt on the gated RTL | Start | Best clock figures, ss | What limits it | Record |
|---|---|---|---|---|
| copies by place after placement, three trees | 45.86% | 2.214-3.383 ns, skew 1.170 ns at CTS | a copy finds 2 to 4 of its registers, so the leaf level carries 1,607 to 2,772 loads | runs/cts_gated.rst |
| copy groups drawn together, logic placed again | 45.86% | not built | placement at -3.292 ns | runs/cts_by_gate.rst |
| copy groups drawn together, placer restarted | 45.86% | 2.443-2.915 ns, skew 0.472 ns at CTS; 2.182-3.523 ns extracted | one branch net's detailed route (2.66 mm), setup -0.216 ns, rtl check register pairing | runs/cts_by_gate.rst, runs/closure_6f0b729.rst |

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

| Target | Limit | Measured, release 1.1 | Run, commit |
|---|---|---|---|
| Cells written, core cycles per cell | at most 11 | 8.165 (1.0: 8.165) | signoff bench (workload), closure_a1aee8f |
| Cells released, core cycles per cell | at most 11 | 8.061 (1.0: 8.061) | signoff bench (workload), closure_a1aee8f |
| Release latency, core cycles | at most 12 | 9 | signoff bench (latency), closure_a1aee8f |
| Throughput, every window that the testbench measures | at most 11 | worst 9.165 written and 9.637 released (the 600-cell in-place HTI interleaved window), every window equal to 1.0's; workload 8.165 and 8.061, fec5 8.237 and 8.256, hti_full 8.999 and 9.031 | signoff bench logs, closure_a1aee8f |
| RTL line and branch coverage | at least 90% | 99.857% and 99.636% | signoff coverage, closure_a1aee8f |
| Mutants caught, all and control | 85% and 70% | 28 of 30 and 19 of 20 (survivors below) | signoff mutants, closure_a1aee8f |
| Starting utilization in the frozen core | 46% | 46.77%, missed by 43,834 um2 of synthesized cells (1.0: 47.78%) | floorplan, closure_a1aee8f |
| Placed cells (estimate 37,000) | estimate | 60,788 after placement (+64%), 69,273 routed with diodes and ECO cells (1.0: 73,411 and 84,279) | closure_a1aee8f |
| Clock insertion, ss and ff | at most 3.0 ns | clk_core 2.136 to 2.649 ns at ss, 0.820 to 1.010 ns at ff; clk_eq and clk_dm 2.195 to 2.311 ns at ss | clock report read back, closure_a1aee8f |
| Clock skew within each clock, ss | at most 0.6 ns | clk_core 0.513, clk_eq 0.015, clk_dm 0.086 ns | clock report read back, closure_a1aee8f |
| Divided clocks against clk_core at exchange registers | within 0.4 ns | worst over the four exchange pairs 0.169 ns at ss (clk_dm to clk_core) and 0.093 ns at ff (clk_eq to clk_core) | clock report read back, closure_a1aee8f |
| Setup and hold slack, every mode and corner | not negative | pass (36 of 36), setup +0.222 ns func ss, hold +0.111 ns ff | signoff slack, closure_a1aee8f |
| Port registers near the mean clock arrival | sign-off clocks check | pass, clk_core port registers within 0.323 ns of their mean at ss; clock slew 97.6 ps at tt | signoff clocks, closure_a1aee8f |
| Slew, capacitance and fanout, every corner | 0.75 ns of slew | pass, 0 pins over | signoff electrical, closure_a1aee8f |
| Netlist checks | size, structure, crossings, equiv, rtl, gatesim | all pass | signoff, closure_a1aee8f |
| Power on the workload, SRAMs as the specification sets them | reported | 112.6 mW at tt (1.0: 116.4 mW) | signoff power, closure_a1aee8f |
| Static IR drop per rail | at most 3% | 0.0837% on VDD, 0.0845% on VSS (1.52 mV), fed over the met5 pins | signoff ir, closure_a1aee8f |
| Scan shift through all 8 chains | no error | pass | make scan-shift, closure_a1aee8f |
| Routing | no open, no marker | pass (0 of 62,688 nets open) | signoff routing, closure_a1aee8f |
| LVS | clean | pass (10 of 10) | signoff lvs, closure_a1aee8f |
| Antenna | none | pass, 0 nets | signoff antenna, closure_a1aee8f |
| DRC | clean | pass, 0 markers (the deck run leaves density out) | signoff drc, closure_a1aee8f |
| Clean rebuild, `make signoff` from a fresh clone | passes | pass, every step, in 74 min 34 s on 8 threads; SIGNOFF PASS, record 17 of 17; the final DEF, netlist, views, tables and reports equal to closure_a1aee8f's (GDS by geometry) | make signoff, clean_rebuild_857b388 |
| Hand-off view checks | each passes | pass: abstract, constraints of both modes, timing models at ss and ff within 1 ps of the flat block (outputs within 0.1 ps since the output tables' fix, 9.3 ps before it; port capacitances within 0.05 fF) | make views-check, closure_a1aee8f |

Open items (one of them, the starting utilization, stands in signoff/pending; none is a check of the sign-off command):

- The starting utilization of 46% is missed (46.77%), so release 1.1 is not signed off
  at every target. The gated RTL of release 1.2 on main starts at 45.86%, and the
  floorplan rules now hold the start between 45% and 46% (the 1.1 floorplan fails
  them). The gated layout does not sign off yet (runs/closure_6f0b729.rst), so the
  row start_utilization stays in signoff/pending.
- The gated layout's open items: clock_branch_4_west_net's detailed route (2,663 um
  where 1.1's took 826 um; the loop comes from the route stage's global routing, and
  which of its reroutes makes it was not found), and
  the rtl check's register pairing in the bank scheduler (48 RTL and 59 netlist
  registers without a partner; an RTL naming change under the locked bench).
- A return to 1.1's RTL and flow, with the floorplan rules accepting 1.1's 46.77% only
  as the miss named in signoff/pending, was prepared and run on a rebuild of 1.1
  outside main (its `make signoff`, from an existing build on 4 threads, passed every
  step, and its sign-off command ended in SIGNOFF PASS with the lock check not
  applicable in that checkout), and is not on main, since the gated design has not
  used up its placement arrangements (two of three built).
- On the gated RTL of main, sign-off's draw caught 26 of 30 mutants and 19 of 20 in
  control logic (coverage 99.86% of lines and 99.65% of branches), within the bars. Its
  survivors are the two of 1.1 below that remain in its draw (last_free and
  single_place) and three new ones: plp_start[2] inverted in the read engine's
  freed_clear, the clock pin of one bank queue entry's gate inverted, and the condition
  that clears the read engine's freed_column stuck at 1. Their tests wait until the
  testbench is unlocked.
- Three mutants survive on release 1.1. Two are new in 1.1: last_free inverted in the bank scheduler's
  full flag for bank 1, which only throttles the ports, and bit 10 of the write engine's
  single_place stuck at 0 (runs/rtl_freeze.rst). Their tests wait until the testbench is
  unlocked after 1.1. The third is 1.0's mutant of the read engine's PREPARE_STEPS case
  match, which tb/tdi_tb.sv and runs/rtl_freeze.rst argue no port can observe; sign-off's
  proof did not decide it, and no test kills it.
- A second in-place PLP is still refused by the RTL (case R7 of the Design review).
- The cell interleaver's pseudo-random generator has not been checked bit for bit
  against A/322.
- Every figure on an SRAM path is an estimate from the macro's typical-only view.
- The timing models refer the cell input and the demapper output to clk_core edges, so
  the chip sets their divided edges with multicycle paths (Integration notes).
- The HTI wait of the handover fix is not shown to be needed by any test: removing it
  changes nothing at the ports of `make handover`'s hti test.
- The Murphi scheduler model covers a QUEUE_DEPTH of 2 only.
- The timing models of the release commit read their outputs up to 9.3 ps
  later at ss, and 3.1 ps at ff, than the flat block, since each output
  table already held the port's own wire and the pin's capacitance counted
  it again. The views script now moves each output table's axis by the
  pin's capacitance, and the views in views/, rebuilt from the same layout,
  agree within 0.1 ps (runs/views_model_outputs.rst). With the views of
  commit 0b541cd, keep 3.1 ps of hold margin on the block's output paths.
- Repeated code stands: a duplicate-code scan of this tree (`duplicates`) listed 78 pairs
  of places, the most in tb/tdi_tb.sv (one pair with 62 more shared runs) and between the
  read and write engines' modular-arithmetic functions (23 more runs). The RTL was not
  refactored for it.

The slew ECO (flow/eco.tcl) is part of the flow: on the extracted antenna-stage
database it resizes the drivers of nets over 0.675 ns and splits the few nets that the
strongest driver cannot carry. The clock report writes the SPEF and reads it back, and
agrees with sign-off's arrivals. The clock table in runs/closure_e767b70_tables.rst, from
before that fix, carries wrong figures; runs/closure_a1aee8f_tables.rst is current.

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
45% and 50%, and since the register clock gating of release 1.2 (45.86%)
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
| `make handover` | Icarus runs in which CTI passes from one PLP to another at one marker (cti), and an HTI PLP starts at the marker that stops a CTI PLP (hti), checked cell by cell; `make handover-broken` shows cti failing without the CTI wait and hti failing when the leaving PLP still counts as CTI |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-cts` | the clock tree and its insertion, skew and alignment report, then each mode's timing at ss and ff with scan_en held as sign-off holds it (flow/cts_modes.tcl) |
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
| views/ | the abstract, timing models and constraints of the latest routed run (closure_a1aee8f), copied by `make views-copy`; sign-off's rebuilt check compares them with `make views` |
