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

![Routed layout](runs/closure_e767b70.png)

The block is **not signed off**. The RTL of the repository (commit 5662e64, the
in-place HTI map, which lets an HTI TI block fill its whole region with the cell
interleaver on, with *U* > 1 and with *N* < *M*) has been simulated, synthesized and
placed, but not yet routed: its closing run did not reach the GDS (runs/closure_5662e64.rst).
The latest layout sign-off was made on the netlist of commit e767b70 (the single-slot
HTI map) through the flow of commit 186ab93 (runs/closure_e767b70.rst). It passes
routing, LVS, antennas, parasitics and slack in every mode and corner, and misses slew at
ss (40 pins) and two items of the clocks check. Its clock tree also misses the 3.0 ns
insertion cap and the 0.6 ns skew limit at ss, which the project's clock report hid
until it was corrected (see below). The flow now drives the trunk from its middle and
repairs slew with the antenna diodes in; neither change has reached a routed database
yet. The table below gives each target against the latest measured figure, with the run
that made it. Runs are recorded in [runs/](runs/), and the open items in
[signoff/pending](signoff/pending).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells written, core cycles per cell | at most 11 | 8.165 | bench workload, f116f64 and f02bc30 |
| Cells released, core cycles per cell | at most 11 | 8.061 | bench workload, f116f64 and f02bc30 |
| Release latency, core cycles | at most 12 | 9 | bench latency, f116f64 and f02bc30 |
| Throughput, one real and four virtual FEC blocks | at most 11 | 8.251 and 8.278 | bench fec5, b6f2fca |
| Throughput, TI blocks filling the whole region | at most 11 | 8.999 and 9.031 | bench hti_full, f116f64 |
| Throughput, in-place HTI map (interleaved, *U* > 1, *N* < *M*), written and released | at most 11 | worst 9.165 and 9.637 (interleaved, 600-cell FEC blocks); 7.859 to 8.648 and 8.033 to 8.618 in the other phases | bench hti_full phases hti_interleaved, hti_units, hti_narrow, f02bc30 |
| RTL line and branch coverage | at least 90% | 99.8% and 99.6% | signoff coverage in CI, f02bc30 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff mutants in CI, f02bc30 |
| Placed cells (estimate 37,000) | estimate | 73,411 (+98%) for 5662e64; 62,425 (+69%) for e767b70 | closure_5662e64 placement; closure_e767b70; runs/rtl_freeze.rst |
| Outline, 1.4:1 at 46% | 46% | 2,849.70 x 2,042.72 um die, 45.9% for b10ff87, 46.9% for e767b70, 47.7% for 5662e64 (over 46%, outline frozen) | floorplan, synthesis |
| Clock insertion, ss and ff | at most 3.0 ns | clk_core 1.912 to 3.023 ns at ss (over by 0.023 ns), 0.715 to 1.136 ns at ff | clock report read back, closure_e767b70 database, flow 3bdcb55 |
| Clock skew within each clock, ss | at most 0.6 ns | clk_core 1.111 (over), clk_eq 0.016, clk_dm 0.121 ns | clock report read back, closure_e767b70 database |
| Divided clocks against clk_core at exchange registers | within 0.4 ns | worst 0.281 ns at ss, 0.111 ns at ff | clock report read back, closure_e767b70 database |
| Setup and hold slack, every mode and corner | not negative | pass (36 of 36), setup +0.470 ns func ss, hold +0.100 ns ff | signoff slack, closure_e767b70 |
| Port registers near the mean clock arrival | sign-off clocks check | fail, clk_core port registers spread by 0.771 ns at ss (35 of 172 over 0.5 ns); clock slew 158.5 ps at tt on 2 pins | signoff clocks, closure_e767b70 |
| Netlist checks | size, structure, crossings, equiv, rtl, gatesim | all pass on e767b70 | signoff, closure_e767b70 |
| Static IR drop per rail | at most 3% | 0.0845% (1.521 mV), fed over the met5 pins | signoff ir, closure_e767b70 |
| Scan shift through all 8 chains | no error | pass, 14,489 scan_out comparisons | make scan-shift, closure_e767b70 |
| Routing | no open, no marker | pass | signoff routing, closure_e767b70 |
| LVS | clean | pass (10 of 10) | signoff lvs, closure_e767b70 |
| Antenna | none | pass, 0 nets | signoff antenna, closure_e767b70 |
| Slew at ss | 0.75 ns | 40 pins over (10 clock trunk loads, 23 diodes), worst 1.71 ns (open) | signoff electrical, closure_e767b70 |
| DRC | clean | pass, 0 markers (the deck run leaves density out) | signoff drc, closure_e767b70 |

The slew misses of closure_e767b70 are on the clock trunk, which one buffer at the
bottom edge drove over 1.6 mm, on two nets with eleven antenna diodes each, and on a few
long nets that the setup repair left after the slew repair (runs/closure_e767b70.rst).
The flow's ECO on sign-off's parasitics made slew worse in closure_b10ff87, so it is not
part of the flow's default path. The clock report of that run timed the tree straight
after extraction, which left the wires' capacitance out and gave clk_core 1.309 to
1.773 ns at ss; it now writes the SPEF and reads it back, and agrees with sign-off's
arrivals. The clock table in runs/closure_e767b70_tables.rst carries the old, wrong
figures.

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
four-state reset check and its bad-input case, the flow from synthesis through
global placement with its constraint and supply checks, `signoff run --early`
on the placed database, and the floorplan rules with their bad-input case.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs |
| `make bench` | lock, design and bench through `signoff run --only` |
| `make model` | the Murphi models of the memory protocol and the scheduler (outside CI) |
| `make four-state` | four-state Icarus run: no control output unknown after reset |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-cts` | the clock tree and its insertion, skew and alignment report |
| `make flow-final` | scan, repair, global routing with repair and diodes, detailed routing after a repair with the diodes in, antenna rounds, fill and the GDS, with the chain trace, floorplan rules and clock report on the result |
| `make flow-eco` | repair on sign-off's parasitics of the routed design, antenna rounds and the GDS again (not in `make signoff`, see runs/closure_b10ff87.rst) |
| `make flow-clock-test` | the clock report on the tree, on a copy with one late register and on a database without a tree |
| `make scan-shift` | shifts patterns through every scan chain of the final netlist |
| `make views` and `make tables` | the hand-off views and the two tables for the chip team |
| `make views-check` and `make views-check-test` | the project's checks of the abstract, timing models and constraints, and their bad-input cases |
| `make bench-checks-test` | shows that the bench's demapper-turn, marker-order and dm_last checks fail on a corrupted view |
| `make signoff` | rebuilds everything from a clean checkout and runs the full sign-off |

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
| views/ | the abstract, timing models and constraints of the latest routed run (closure_e767b70), copied by `make views-copy`; sign-off's rebuilt check compares them with `make views` |
