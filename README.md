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

![Routed layout](runs/route_antenna_b10ff87.png)

The block is **not signed off**. The latest full `signoff run` (both modes, every
corner) was made on the second routing of commit b10ff87 and ended in SIGNOFF FAIL.
The table below gives each target against the latest measured figure, with the run
that made it. Runs are recorded in [runs/](runs/), and the open items in
[signoff/pending](signoff/pending).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells written, core cycles per cell | at most 11 | 8.165 | bench workload, b10ff87 |
| Cells released, core cycles per cell | at most 11 | 8.061 | bench workload, b10ff87 |
| Release latency, core cycles | at most 12 | 9 | bench latency, b10ff87 |
| Throughput, one real and four virtual FEC blocks | at most 11 | 8.251 and 8.278 | bench fec5, b6f2fca |
| RTL line and branch coverage | at least 90% | 100% and 100% | signoff coverage, b10ff87 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff mutants, b10ff87 |
| Placed cells (estimate 37,000) | estimate | 52,429 (+42%), 56,873 routed | route_antenna_b10ff87 |
| Outline, 1.4:1 at 46% | 46% | 2,849.70 x 2,042.72 um die, 45.93%, 48.32% routed | route_antenna_b10ff87 |
| Clock insertion, ss and ff | at most 3.0 ns | clk_core 1.312 to 1.708 ns at ss, 0.511 to 0.673 ns at ff | clock report, route_antenna_b10ff87 (11 trunk and branch nets open, partly extracted) |
| Clock skew within each clock, ss | at most 0.6 ns | clk_core 0.396, clk_eq 0.003, clk_dm 0.003 ns | clock report, route_antenna_b10ff87 (11 trunk and branch nets open, partly extracted) |
| Divided clocks against clk_core at exchange registers | within 0.4 ns | worst 0.212 ns at ss | clock report, route_antenna_b10ff87 (11 trunk and branch nets open, partly extracted) |
| Setup and hold slack, every mode and corner | not negative | pass (36 of 36 items), on the partly extracted trunk | signoff slack, route_antenna_b10ff87 |
| Port registers near the mean clock arrival | sign-off clocks check | pass, on the partly extracted trunk | signoff clocks, route_antenna_b10ff87 |
| Netlist checks | size, structure, crossings, equiv, rtl, gatesim | all pass | signoff, route_antenna_b10ff87 |
| Power and static IR drop per rail | at most 3% | 109 mW, 0.08% on VDD and VSS, fed over the met5 pins | signoff power and ir, route_antenna_b10ff87 |
| Scan shift through all 8 chains | no error | pass, 13,915 scan_out comparisons | make scan-shift, route_antenna_b10ff87 |
| Routing | no open, no marker | 11 wide-rule clock nets open, 13 Min_Area markers (open) | signoff routing, route_antenna_b10ff87 |
| LVS | clean | 12 opens: the 11 clock nets and VDD in 8 pieces (open) | signoff lvs, route_antenna_b10ff87 |
| Antenna | none | 94 nets (open) | signoff antenna, route_antenna_b10ff87 |
| Slew at ss | 0.75 ns | 68 pins over, worst 0.968 ns at an SRAM din pin (open) | signoff electrical, route_antenna_b10ff87 |
| DRC | clean | 405 markers in 6 rules, 356 of them nwell.2a beside the macros (open) | signoff drc, route_antenna_b10ff87 |

The run's figures, the causes found and the open items are in
runs/route_antenna_b10ff87.rst, and the open items, with their figures, in
signoff/pending. The clock trunk opens and the VDD pieces were not in the first
routing, whose LVS passed and whose DRC found only five nwell.2a markers, whose cause
is now known (runs/route_antenna_b10ff87.rst). This run differs from
it mainly in the antenna stage, which fills and routes the design a second time, and
that is the first suspect: the route stage's database passes the routing check alone.
runs/signoff.csv holds the figures that `signoff run --record` wrote in this run.

An HTI TI block of more than half of its region is refused rather than
single-buffered (case R2 of doc/design_review.rst), which is also open.

## RTL freeze

The RTL is frozen at commit b10ff87 with QUEUE_DEPTH 8, and with it the
outline: a die of 2,849.70 by 2,042.72 um with the core from (10.12, 10.88)
to (2,839.58, 2,031.84) um, which 46% starting utilization gives at 1.4:1.
runs/rtl_freeze.rst has the cell count by unit. A later RTL change needs a
reason from a report, a review or a failing test.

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
| `make flow-final` | scan, repair, routing, antenna rounds and the GDS, with the chain trace, floorplan rules and clock report on the result |
| `make flow-clock-test` | the clock report on the tree, on a copy with one late register and on a database without a tree |
| `make scan-shift` | shifts patterns through every scan chain of the final netlist |
| `make views` and `make tables` | the hand-off views and the two tables for the chip team |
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
