Closure of release 1.3 (RTL of 00314a1, flow of a86b79c)
=========================================================

On the layout of closure_fc5b493 sign-off recorded a clock_skew_ns of
0.668 ns, over the requirements' 0.6 ns of skew within each clock, while
the project's clock report read 0.567 ns (runs/closure_fc5b493.rst). The
two differ in one sink: sign-off counts a lockup latch at the edge that
opens it, and the report took the rising edge at every clock pin. This
run counts the latch the way sign-off does, in the report and in the
clock ECO, and takes the layout from the antenna rounds to the GDS again.
The RTL, constraints, floorplan and every stage up to the antenna rounds
are those of closure_142bb6f; ``make flow-final`` (8 threads, on CPUs 8
to 14) found their inputs unchanged and reran only the extraction, the ECO
stage, the antenna rounds after it, fill and the GDS.

Cause
-----

The lockup latches of the scan chains are sky130_fd_sc_hd__dlxtn cells,
open while GATE_N is low, so each opens at the clock's falling edge. On
the clock tree the falling edge reaches a pin earlier than the rising
edge. On closure_fc5b493, read back at ss:

- scan_lockup_0_178, on the clkbuf_4 leaf that the clock ECO chose for
  the clocking unit's registers, opened at 2.069 ns, while the rising edge
  reached the leaf at 2.203 ns and the latest register at 2.770 ns: 0.701
  ns apart. Sign-off, whose sink arrivals carry the 5% early derate, read
  1.970 ns for it and 0.668 ns of skew.
- The other clk_core latches open 0.06 to 0.27 ns before the rising edge
  at their own pins, but sit on later leaves; the next earliest,
  scan_lockup_0_256, opened at 2.202 ns.

The clock ECO of closure_fc5b493 could not have fixed the latch by its
leaf: every weaker driver of that leaf broke the 150 ps clock slew bound
(from 0.193 ns for clkdlybuf4s18_2 to 0.460 ns for clkbuf_1), which is
why clkbuf_4 was kept.

The fix
-------

- scripts/clock_edges.tcl gives a register clock pin's latency at the edge
  that opens it: rising at a flip-flop's CLK and an SRAM's clk0 and clk1,
  falling at a latch's GATE_N, less that edge's time in the clock's
  waveform. A pin of any other kind stops the caller.
- scripts/clock_report.tcl takes every sink so. Its report now says which
  edge it counts. On the final database of closure_fc5b493, read back from
  its own SPEF at ss, it failed as it must:

  ::

    clk_core    6936     2.069     2.770     0.701  skew over 0.6
    clock_report: FAIL 1 targets missed at the slow corner

  At ff it passed (clk_core 0.798 to 1.020 ns).
- flow/eco.tcl takes the clk_core sinks so. The leaf step times the
  flip-flops and SRAMs of a leaf only, as before. A new step then gives
  each latch that opens before the bound (the latest sink less 0.6 ns plus
  0.04 ns) a clock buffer of its own, inserted at the latch and driving its
  GATE_N alone. It times clkbuf_1, clkbuf_2 and clkdlybuf4s15_1, s18_1,
  s25_1 and s50_1 in turn and keeps the one of least delay that opens the
  latch between the bound and the latest sink, with a slew at GATE_N of at
  most 150 ps at ss. The latch then closes later by the same delay; its
  data comes from the flip-flop before it in the chain, on the same leaf.
- flow/check_scan.tcl follows a latch's GATE_N up through such a buffer
  before it compares the latch's clock net with the flip-flop before it.
  On a copy of this run's final database in which the buffer's input was
  moved to the other clocking leaf, it printed ``check_scan: FAIL lockup
  latch scan_lockup_0_178 is not clocked by the flop before it``; on the
  database itself it passed.

The ECO's log on the extracted wires before the route (arrivals at ss)::

  flow: clock ECO, clk_core sinks 2.060 to 2.769 ns, leaves below 2.209 ns are slowed
  flow: clock ECO clkbuf_1_1__f_clock_tap_0_west_0_net sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkdlybuf4s18_2, 5 registers from 2.158-2.158 ns to 2.326-2.326 ns, slew 0.125 ns
  flow: clock ECO clkbuf_1_0__f_clock_tap_0_west_0_net sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkbuf_4, 4 registers from 2.161-2.162 ns to 2.223-2.223 ns, slew 0.136 ns
  flow: clock ECO clkbuf_1 before scan_lockup_0_178/GATE_N: opens at 2.247 ns, slew 0.056 ns
  flow: clock ECO clkbuf_2 before scan_lockup_0_178/GATE_N: opens at 2.265 ns, slew 0.040 ns
  flow: clock ECO clkdlybuf4s15_1 before scan_lockup_0_178/GATE_N: opens at 2.424 ns, slew 0.049 ns
  flow: clock ECO clkdlybuf4s18_1 before scan_lockup_0_178/GATE_N: opens at 2.443 ns, slew 0.050 ns
  flow: clock ECO clkdlybuf4s25_1 before scan_lockup_0_178/GATE_N: opens at 2.553 ns, slew 0.062 ns
  flow: clock ECO clkdlybuf4s50_1 before scan_lockup_0_178/GATE_N: opens at 2.812 ns, slew 0.072 ns, out
  flow: clock ECO eco_latch_036681 (sky130_fd_sc_hd__clkbuf_1) on clknet_1_0__leaf_clock_tap_0_west_0_net drives scan_lockup_0_178/GATE_N, which opens at 2.247 ns instead of 2.085 ns, slew 0.056 ns
  flow: after the clock ECO, 2 leaves changed, 1 latches delayed, clk_core sinks 2.209 to 2.769 ns, setup -0.054 ns, hold 0.100 ns

The two leaves got the drivers of closure_fc5b493. insert_buffer appends
a number to the name that it is given (eco_latch_0 became
eco_latch_036681). The slew ECO after it was as before (3 drivers resized,
1 net split), and the ECO's detailed route ended with 0 violations.

Result
------

The flow's clock report on the final database (wires extracted with the
kit's rules and read back):

::

  corner slow, database build/flow/final.odb, parasitics extracted (max RC) and read back
  latency at the opening edge: rising at flip-flops and SRAMs, falling at lockup latches
  clock      sinks    min ns    max ns   skew ns  result
  clk_core    6936     2.202     2.769     0.567  ok
  clk_eq        74     2.192     2.260     0.068  ok
  clk_dm        38     2.333     2.517     0.184  ok

  exchange              pairs     worst ns  result
  clk_core to clk_eq       38       -0.124  ok
  clk_eq to clk_core      108        0.115  ok
  clk_core to clk_dm       70        0.271  ok
  clk_dm to clk_core        2       -0.129  ok

  corner fast: clk_core 0.818 to 1.019 ns (0.201), clk_eq 0.833 to 0.843,
  clk_dm 0.844 to 0.916; worst exchange pair 0.088 ns

The earliest clk_core sink is now scan_lockup_0_256 at 2.202 ns, which
was not below the bound in the ECO's estimate and was left alone, then
the clocking unit's clkbuf_4 leaf at 2.205 ns: 0.033 ns of the 0.6 ns
remain. The latches of clk_eq and clk_dm
(scan_lockup_0_73 and scan_lockup_0_330) are each the earliest sink of
their clock, within 0.1 ns of its registers.

Hold at the delayed latch, in the shift mode at ff on the extracted wires
(constraints/shift.sdc, one OpenROAD session): +0.178 ns at
scan_lockup_0_178/D, from u_clocking/rst_n_sampled on the same leaf, with
the buffer adding 0.056 ns to the closing edge. The path from the latch
to the next flip-flop has +25.2 ns.

================================== ============================= ==============================
figure                             closure_fc5b493               this run
================================== ============================= ==============================
clk_core at ss, latches opening    2.069-2.770 ns, skew 0.701    2.202-2.769 ns, skew 0.567
clk_core at ss, rising edges       2.203-2.770 ns, skew 0.567    2.205-2.769 ns
clk_core at ff, latches opening    0.798-1.020 ns                0.818-1.019 ns
final cells, cell area (flow)      63,416, 514,797 um2           63,417, 514,801 um2
setup and hold, flow's estimate    -0.049, +0.115 ns             -0.049, +0.115 ns
================================== ============================= ==============================

The flow's own final figures time the router's global estimate; the
sign-off figures below time the extracted layout.

Sign-off
--------

``signoff run signoff/tdi.toml --record -j 7`` on this layout, at commit
a75d482 (the views and picture of this run), from 23:53 to 00:52 UTC on
CPUs 8 to 14 beside the clean rebuild below, ended in **SIGNOFF PASS**
(30 groups passed; frozen, levels and faults not applicable) and wrote 15
figures to runs/signoff.csv (commit cd719a6). From its report:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 3523 s
  PASS  lvs          10 of 10 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS tdi: 30 passed; not applicable: frozen, levels, faults, record

  setup_slack_ns 0.111917 (func, ss)     hold_slack_ns 0.108211 (shift, ff)
  clock_slew_ps 127.677 (limit 150)      port_skew_ns 0.3247 (clk_core, ss)
  clock_skew_ns 0.5490                   clock_latency_ns 2.4244 (ss)
  power_mw 79.838 (clock 12.199)         ir_drop_pct 0.0845
  lines_percent 99.866                   branches_percent 99.468
  mutants_percent 86.67                  control_mutants_percent 95.0
  cell_area_um2 514801                   placed_cells 63417

clock_skew_ns, a figure and not a bar, fell from 0.668 to 0.549 ns. Its
sinks at ss func, with the 5% early derate, now span 2.097 ns
(scan_lockup_0_256 at its opening edge) to 2.637 ns, 0.540 ns. The
bench's workload figures are those of closure_142bb6f (8.189 and 8.049
core cycles per cell, latency 9), and the mutant survivors are the same
five (0, 2, 4, 6 and 97).

``signoff run signoff/tdi.toml -j 4 --release --out build/signoff/release``
at commit cd719a6 (the record committed; the document edits of later
commits were in the working tree or not yet made, and no check reads
them), from 01:16 to 02:44 UTC on CPUs 8 to 11, ended in **SIGNOFF
PASS**:

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS tdi: 31 passed; not applicable: frozen, levels, faults

CI (``.ci/run`` on a clean clone of cd719a6 with CI=true and an empty
HOME, on CPUs 12 to 14) passed 11 of 11 steps in 79 min 44 s.
