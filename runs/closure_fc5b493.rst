Closure of release 1.3 (RTL of 00314a1, flow of fc5b493)
=========================================================

The layout of closure_142bb6f missed one target: clk_core's skew at ss
read 0.621 ns against 0.6 ns on the clock report read back
(runs/closure_142bb6f.rst). This run adds a clock ECO to the flow's ECO
stage, on the routed and extracted database, and takes the layout from
there to the GDS again. The RTL, constraints, floorplan and every stage
up to the antenna rounds are those of closure_142bb6f; ``make
flow-final`` found their inputs unchanged and reran only the extraction,
the ECO stage, the antenna rounds after it, fill and the GDS, on 8
threads.

Cause
-----

scripts/clock_report.tcl on the final database of closure_142bb6f, read
back at ss, gave the earliest clk_core sinks as nine registers of
tdi_clocking and one lockup latch. The tree builder hung them on two leaves of the west tap nearest the clock
root, each a clkbuf_16 with five sinks on a short wire:

- clknet_1_1__leaf_clock_tap_0_west_0_net: count[0], state[2], eq_passed,
  quiet[0] and quiet[1], at 2.148 ns;
- clknet_1_0__leaf_clock_tap_0_west_0_net: rst_n_sampled, elapsed[0],
  elapsed[1], quiet[2] and a lockup latch, with a dummy load of the tree
  builder, at 2.162 ns.

The next earliest sink read 2.215 ns and the latest 2.769 ns, so these two
leaves alone made the skew. The three registers that the reset sequence
of release 1.3 added (eq_passed, quiet[0] and quiet[1]) joined this group.

The fix
-------

flow/eco.tcl now opens with a clock ECO. From the extracted wires of both
corners it takes the latest clk_core sink and bounds the earliest at the
latest less 0.6 ns plus a 0.04 ns margin (2.209 ns here). For each leaf
net with a register below that bound, whose loads are clk_core register
pins (antenna diodes and the tree builder's dummy loads passed over) and
whose driver is a clkbuf, it tries each candidate cell with the same pins
in the driver's place and times the leaf again. It keeps the candidate of
least delay whose registers all arrive between the bound and the latest,
with a clock slew at ss of at most 150 ps. The driver keeps its place, and
its two nets are routed again with the slew ECO's nets.

First attempt, commit 3a77091
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version tried only weaker clkbufs, took the first that reached
the bound, and had no slew bound. Its first run skipped the second leaf,
whose dummy load (clkload23, a clkbuf_4 whose output drives nothing) it
counted as a foreign load; it was stopped in the ECO's detailed route and
the dummy load was passed over. The second run put the state[2] leaf on
clkbuf_1 and the rst_n_sampled leaf on clkbuf_4. The clock report read
clk_core at 2.203 to 2.770 ns at ss, skew 0.567 ns. ``signoff run
signoff/tdi.toml --record -j 7`` on that layout then failed one group:

::

  FAIL  clocks       14 of 16 items passed, 1540 s
          fail slew/func/tt_025C_1v80: 175.89 ps (at most 150), u_clocking/state[2]$_SDFFCE_PN0P_/CLK; 5 of 7040 pins over
          fail slew/shift/tt_025C_1v80: 175.89 ps (at most 150), u_clocking/state[2]$_SDFFCE_PN0P_/CLK; 5 of 7040 pins over

Its other 27 groups that finished passed (slack 36 of 36, lvs 10 of 10,
gatesim 24 of 24, mutants, power, ir, routing, antenna among them). The run
was stopped while its drc group ran, since the layout had to change.

Second attempt, commit fc5b493
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidates are now clkbuf_8, clkbuf_4, clkbuf_2, clkbuf_1 and the
clock delay buffers clkdlybuf4s15_2, s18_2, s25_2 and s50_2, each timed, and
a leaf's clock slew at ss must stay within 150 ps. Slew at ss is above
slew at typical for the same cell and load, so the bound holds at
sign-off's typical corner as well. The ECO's log, on the extracted wires
before the route (arrivals at ss; "out" marks a candidate that breaks a
bound)::

  flow: clock ECO, clk_core sinks 2.158 to 2.769 ns, leaves below 2.209 ns are slowed
  flow: clock ECO clkbuf_8 on clknet_1_1__leaf_clock_tap_0_west_0_net: 2.161 to 2.161 ns, slew 0.072 ns, out
  flow: clock ECO clkbuf_4 on clknet_1_1__leaf_clock_tap_0_west_0_net: 2.195 to 2.196 ns, slew 0.098 ns, out
  flow: clock ECO clkbuf_2 on clknet_1_1__leaf_clock_tap_0_west_0_net: 2.176 to 2.176 ns, slew 0.138 ns, out
  flow: clock ECO clkbuf_1 on clknet_1_1__leaf_clock_tap_0_west_0_net: 2.242 to 2.243 ns, slew 0.288 ns, out
  flow: clock ECO clkdlybuf4s15_2 on clknet_1_1__leaf_clock_tap_0_west_0_net: 2.359 to 2.359 ns, slew 0.140 ns
  flow: clock ECO clkdlybuf4s18_2 on clknet_1_1__leaf_clock_tap_0_west_0_net: 2.326 to 2.326 ns, slew 0.125 ns
  flow: clock ECO clkdlybuf4s25_2 on clknet_1_1__leaf_clock_tap_0_west_0_net: 2.489 to 2.490 ns, slew 0.138 ns
  flow: clock ECO clkdlybuf4s50_2 on clknet_1_1__leaf_clock_tap_0_west_0_net: 2.916 to 2.916 ns, slew 0.162 ns, out
  flow: clock ECO clkbuf_1_1__f_clock_tap_0_west_0_net sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkdlybuf4s18_2, 5 registers from 2.158-2.158 ns to 2.326-2.326 ns, slew 0.125 ns
  flow: clock ECO clkbuf_4 on clknet_1_0__leaf_clock_tap_0_west_0_net: 2.223 to 2.223 ns, slew 0.136 ns
  flow: clock ECO clkbuf_1_0__f_clock_tap_0_west_0_net sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkbuf_4, 5 registers from 2.161-2.162 ns to 2.223-2.223 ns, slew 0.136 ns
  flow: after the clock ECO, 2 leaves changed, clk_core sinks 2.223 to 2.769 ns, setup -0.054 ns, hold 0.100 ns

(the other candidates of the second leaf broke the slew bound, from
0.193 ns for clkdlybuf4s18_2 to 0.460 ns for clkbuf_1, or the arrival
bound.) Two clkbuf_1 stages in series, or moving the registers to a later
leaf, were not tried: each adds a cell or reroutes ten clock pins, where a
delay buffer in the driver's place reaches the bound with one cell swap.

The slew ECO after it was the same as in closure_142bb6f (3 drivers
resized, 1 net split), and the ECO's detailed route of the 14 changed
nets and 23 wide-rule nets ended with 0 violations.

Result
------

The flow's clock report on the final database (wires extracted with the
kit's rules and read back):

::

  corner slow, database build/flow/final.odb, parasitics extracted (max RC) and read back
  clock      sinks    min ns    max ns   skew ns  result
  clk_core    6936     2.203     2.770     0.567  ok
  clk_eq        74     2.244     2.260     0.016  ok
  clk_dm        38     2.344     2.517     0.173  ok

  exchange              pairs     worst ns  result
  clk_core to clk_eq       38       -0.124  ok
  clk_eq to clk_core      108        0.115  ok
  clk_core to clk_dm       70        0.271  ok
  clk_dm to clk_core        2       -0.129  ok

  corner fast: clk_core 0.818 to 1.020 ns (0.202), clk_eq 0.833 to 0.840,
  clk_dm 0.844 to 0.916; worst exchange pair 0.088 ns

The earliest sinks are now those of the clkbuf_4 leaf at 2.203 ns, 0.020
ns earlier than the ECO's estimate before the route; the margin of 0.04 ns
covered that. The state[2] leaf reads about 2.33 ns.

================================== ============================= ==============================
figure                             closure_142bb6f               this run
================================== ============================= ==============================
clk_core at ss, extracted          2.148-2.769 ns, skew 0.621    2.203-2.770 ns, skew 0.567
clk_core at ff, extracted          0.818-1.020 ns                0.818-1.020 ns
final cells, cell area (flow)      63,416, 514,830 um2           63,416, 514,797 um2
setup and hold, flow's estimate    -0.049, +0.121 ns             -0.049, +0.115 ns
================================== ============================= ==============================

The flow's own final figures time the router's global estimate; the
sign-off figures below time the extracted layout.

Sign-off
--------

``signoff run signoff/tdi.toml --record -j 7`` on this layout, at commit
0e6cddf (the views and picture of this run), from 16:47 to 17:56 on CPUs
8 to 14 beside the clean rebuild below, ended in **SIGNOFF PASS** (30
groups passed; frozen, levels and faults not applicable) and wrote 15
figures to runs/signoff.csv (commit b13f0d1). From its report:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 4122 s
  PASS  lvs          10 of 10 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS tdi: 30 passed; not applicable: frozen, levels, faults, record

  setup_slack_ns 0.111917 (func, ss)     hold_slack_ns 0.108226 (shift, ff)
  clock_slew_ps 127.677 (limit 150)      port_skew_ns 0.3268 (clk_core, ss)
  power_mw 79.836 (clock 12.198)         ir_drop_pct 0.0845
  lines_percent 99.866                   branches_percent 99.468
  mutants_percent 86.67                  control_mutants_percent 95.0
  cell_area_um2 514797                   placed_cells 63416

The bench's workload figures are those of closure_142bb6f (8.189 and 8.049
core cycles per cell, latency 9), as the RTL and testbench are. The
mutant survivors are the five of closure_142bb6f (0, 2, 4, 6 and 97).

Sign-off also records clock_skew_ns = 0.668 ns, which is not a bar. Its
sink arrivals carry the 5% early derate, and it takes the lockup latch
scan_lockup_0_178 (on the clkbuf_4 leaf) at the falling edge that opens
it: 1.970 ns derated, 2.069 ns without derate, against 2.203 ns for its
rising edge. The project's clock report takes the rising edge at every
clock pin. Against the latest register's rising edge (2.770 ns) the
latch's opening edge is 0.701 ns early. The latch only passes scan data
in shift mode; whether the requirements' 0.6 ns counts its opening edge
is left open, and a clock ECO that also bounds the falling edge of latch
sinks was not written.

``signoff run signoff/tdi.toml -j 4 --release --out build/signoff/release``
at commit b13f0d1 (the record committed; the document edits of the next
commit were in the working tree, and no check reads them), from 18:02 to
19:31 on CPUs 8 to 11, ended in **SIGNOFF PASS**:

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 4484 s
  PASS  record       17 of 17 items passed
  SIGNOFF PASS tdi: 31 passed; not applicable: frozen, levels, faults

CI (``.ci/run`` on a clean clone of 0e6cddf with CI=true and an empty
HOME, on CPUs 9 to 14) passed 11 of 11 steps in 69 min 5 s.
