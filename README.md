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

![Routed layout](runs/closure_b10ff87.png)

The block is **not signed off**. The RTL changed after its freeze (commit e767b70),
so that an HTI TI block can fill its whole store region, and that RTL has not yet been
routed to a sign-off run. The latest layout sign-off was made on the frozen netlist of
commit b10ff87 through the reworked flow of commit d5a31e4 (runs/closure_b10ff87.rst):
it passes routing, LVS, antennas and parasitics, and misses slew at ss. The table below
gives each target against the latest measured figure, with the run that made it. Runs
are recorded in [runs/](runs/), and the open items in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells written, core cycles per cell | at most 11 | 8.165 | bench workload, f116f64 |
| Cells released, core cycles per cell | at most 11 | 8.061 | bench workload, f116f64 |
| Release latency, core cycles | at most 12 | 9 | bench latency, f116f64 |
| Throughput, one real and four virtual FEC blocks | at most 11 | 8.251 and 8.278 | bench fec5, b6f2fca |
| Throughput, TI blocks filling the whole region | at most 11 | 8.999 and 9.031 | bench hti_full, f116f64 |
| RTL line and branch coverage | at least 90% | 100% and 100% | signoff coverage, b10ff87 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, f116f64 |
| Placed cells (estimate 37,000) | estimate | 52,045 (+41%) for b10ff87, 61,619 (+67%) for the new RTL before its handover step | closure_b10ff87; runs/rtl_freeze.rst |
| Outline, 1.4:1 at 46% | 46% | 2,849.70 x 2,042.72 um die, 45.9% for b10ff87, 46.9% for the new RTL | floorplan, synthesis |
| Clock insertion, ss and ff | at most 3.0 ns | clk_core 1.321 to 1.709 ns at ss, 0.513 to 0.671 ns at ff | clock report, closure_b10ff87 (after its ECO, tree unchanged) |
| Clock skew within each clock, ss | at most 0.6 ns | clk_core 0.388, clk_eq 0.003, clk_dm 0.005 ns | clock report, closure_b10ff87 |
| Divided clocks against clk_core at exchange registers | within 0.4 ns | worst 0.195 ns at ss | clock report, closure_b10ff87 |
| Setup and hold slack, every mode and corner | not negative | pass (36 of 36), setup +0.716 ns func ss, hold +0.079 ns shift ff | signoff slack, closure_b10ff87 |
| Port registers near the mean clock arrival | sign-off clocks check | pass | signoff clocks, closure_b10ff87 |
| Netlist checks | size, structure, crossings, equiv, rtl, gatesim | all pass on b10ff87 | signoff, route_antenna_b10ff87 |
| Static IR drop per rail | at most 3% | 0.08% on VDD and VSS (1.51 and 1.52 mV), fed over the met5 pins | signoff ir, closure_b10ff87 |
| Scan shift through all 8 chains | no error | pass, 13,915 scan_out comparisons | make scan-shift, route_antenna_b10ff87 |
| Routing | no open, no marker | pass | signoff routing, closure_b10ff87 |
| LVS | clean | pass, VDD and VSS each in one piece | signoff lvs, closure_b10ff87 |
| Antenna | none | pass, 0 nets | signoff antenna, closure_b10ff87 |
| Slew at ss | 0.75 ns | 313 pins over (282 of them diodes), worst 1.009 ns (open) | signoff electrical, closure_b10ff87 |
| DRC | clean | pass, 0 markers (the deck run leaves density out) | signoff drc, closure_b10ff87 |

The slew misses sit on about 20 long nets that carry the diodes of the antenna repair
at global route, which comes after the route stage's slew repair. An ECO on sign-off's
parasitics made them worse (runs/closure_b10ff87.rst), so it is not part of the flow's
default path yet. The single-slot map covers one interleaving unit with the cell
interleaver off; other HTI configurations over half of what is left above their base
are still refused (case R7 of doc/design_review.rst).

## RTL freeze

The RTL was frozen at commit b10ff87 with QUEUE_DEPTH 8, and with it the
outline: a die of 2,849.70 by 2,042.72 um with the core from (10.12, 10.88)
to (2,839.58, 2,031.84) um, which 46% starting utilization gives at 1.4:1.
runs/rtl_freeze.rst has the cell count by unit. A later RTL change needs a
reason from a report, a review or a failing test. The single-slot HTI map of
commit e767b70 is such a change (case R2 of the design review), and
runs/rtl_freeze.rst records its reason and its cells by unit (57,010 synthesized
against 47,665). The outline stays frozen; the floorplan takes the die and core
from flow/settings.tcl.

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
| `make flow-final` | scan, repair, routing, antenna rounds, fill and the GDS, with the chain trace, floorplan rules and clock report on the result |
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
| views/ | the abstract, timing models and constraints of the latest routed run (closure_b10ff87), copied by `make views-copy`; sign-off's rebuilt check compares them with `make views` |
