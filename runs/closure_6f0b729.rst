Closure attempt of the register-gated design (flow of commit 6f0b729)
=====================================================================

The gated RTL of commit 1784c8e, placed as arrangement 2 and clocked by
tree c of runs/cts_by_gate.rst, was taken through repair, routing, the
antenna stage, the ECO and the GDS by ``make signoff`` on 8 threads, with
the flow of commit 6f0b729 (f77e1f9 and the global-route derates below).
The run did not sign off. Release 1.1 stays the release.

What ran
--------

- ``make signoff`` started at 01:04 from the CTS database. Global routing
  stopped with an overflow of 6 (1 on met1, 5 on met3) after 100 extra
  iterations, in two gcells of a 90 x 80 um window at (1380, 750) um that
  holds 87 registers at 54% cell density: blocks of the write engine's work
  register and of the input unit's landing registers, drawn to nearby
  centroids, where the settings buses cross. The design as a whole used
  27% of the routing resources.
- From that report, met1 and met3 give up 5 points less in global routing
  (0.50 and 0.30, commit 6f0b729), and ``make signoff`` started again at
  01:33 from the scan database. Global routing then ended with no overflow
  after 19 extra iterations.
- The layout took 56 min (to the GDS at 02:29); the whole ``make signoff``
  ended at 03:09.

Figures
-------

================================== =============== ================================
figure                             release 1.1     this run
================================== =============== ================================
synthesized cells, area            53,587, 397,910 48,749, 346,066 um2
starting utilization               46.77%          45.86%
cells of the final layout          69,273          65,170
cell area of the final layout      588,240 um2     529,200 um2
wire length                        3,208,029 um    3,220,677 um
setup slack after global routing   -0.236 ns       -0.217 ns (flow's estimate)
setup slack before detailed route  +0.033 ns       -0.286 ns (flow's estimate)
worst setup slack, sign-off        +0.222 ns       -0.216 ns, func ss (2 endpoints)
worst hold slack, sign-off         +0.111 ns       +0.102 ns, ff
power on the workload, tt          112.56 mW       79.80 mW
clock power, tt                    25.11 mW        12.26 mW
clk_core at ss, extracted          2.136-2.649 ns  2.182-3.523 ns
clk_core skew at ss, extracted     0.513 ns        1.342 ns
clk_core at ff, extracted          0.820-1.010 ns  0.835-1.285 ns (0.450 ns skew)
worst exchange pair, ss and ff     0.169, 0.093 ns 0.356, 0.152 ns
static drop                        0.0845%         0.0845% (1.52 mV)
DRC, LVS, antennas, routing        pass            pass (0 router violations)
================================== =============== ================================

1.1's figures are those of closure_a1aee8f; its two flow estimates come
from its rebuild from commit 0b541cd in the same session. The extracted
clock figures are from the flow's clock report (scripts/clock_report.tcl
on the final database, routed wires extracted and read back). The power
figures are sign-off's, on a layout that misses setup; the SRAMs' part
(57.82 mW) is the estimate that sign-off notes.

Sign-off
--------

``signoff run signoff/tdi.toml`` (the make signoff step, not --record)
ended in SIGNOFF FAIL: 25 groups passed, and rtl, slack, clocks,
electrical, rebuilt and record failed::

  FAIL  electrical   15 of 19 items passed, 151 s
        fail slew/func/ss_100C_1v60: 9 pins over; worst clock_tap_4_west_2/A 1.149 ns (at most 0.75), clock_tap_4_west_3/A 1.149 ns (at most 0.75)
  FAIL  slack        35 of 36 items passed, 155 s
        fail setup/func/ss_100C_1v60: -0.21598 ns (at least 0), u_read_engine/work_plp[0]$_SDFFE_PP0P_/Q to u_read_engine/cell_end$_DFF_P_/D; 2 of 15493 endpoints miss, by 0.2472 ns in all
  FAIL  clocks       15 of 16 items passed, 266 s
        fail port_skew/func/ss_100C_1v60/clk_core: 0.83198 ns (at most 0.5), u_read_engine/g_lfsr[2].plp_state[4]$_SDFF_PP0_/CLK at 3.326, mean 2.494; 2 of 140 port registers over
  FAIL  rtl          4 of 6 items passed, 673 s
        fail registers: 2291 of 7016 registers' next states differ from the RTL: u_bank_scheduler.occupied[1][0], ...
        fail macros: 10 of 472 macro inputs differ from the RTL: u_release.u_reorder.u_macro/addr0[0], ...
  FAIL  rebuilt      1 of 5 items passed, 0 s
  FAIL  record       12 of 17 items passed, 0 s

Bench, coverage (99.865% of lines, 99.650% of branches), mutants (26 of
30 and 19 of 20), equiv, gatesim (24 of 24), structure, crossings, power,
IR drop, routing, antenna, LVS and DRC passed. The project's own steps:
the chain trace (8 chains of 884 flops) and the floorplan rules passed,
and the clock report failed at ss as above (at ff it passed). The
four-state run, scan shift and its bad-input case, the clock report's
bad-input case, the view checks and their bad-input cases and the tables
passed on this layout. rebuilt and record fail because views/ and
runs/signoff.csv hold release 1.1's figures; they were not updated, since
this layout is not a release.

Causes
------

- **One clock branch routed the long way.** The electrical, slack and
  clocks failures come from one net. clock_branch_4_west_net (the near
  line of row 4's west branch, eight taps within 400 by 150 um of its
  buffer at (1409, 1130) um) was routed by the detailed router over
  2,663 um: 382 um of met1, 472 um of met2, 868 um of met3 and 941 um of
  met4, in a loop north to y = 1,725 um and back, with 0.479 pF of wire
  and 2.18 kohm in sign-off's extraction. 1.1's net of the same name took
  826 um. Its taps 2 to 6 see 1.135 to 1.149 ns of slew and 2.27 ns of arrival at
  ss, against 1.81 ns at taps 0 and 1 of the same net; the registers below
  them are the latest of the tree (3.523 ns), and the failing setup path
  is launched there (its clock reaches tap 4_west_2's output at 3.019 ns).
  The route was already so in the route stage's database, before the
  antenna stage and the ECO; the ECO reported the net over its slew target
  with a fixed driver. Two global routes were repeated afterwards outside
  the flow, with their guides written out: one of the groute database with
  the route stage's derates gave the net a compact guide (x 1,111 to
  1,414 um, y 1,076 to 1,221 um), and the route stage's own script run up
  to the detailed route gave it the loop (x 994 to 1,635 um, y 1,063 to
  1,732 um). The loop therefore comes from the route stage's global
  routing (its diode top-up and incremental reroutes), not from the
  detailed router. Which reroute makes it was not found.
- **Register pairing in the rtl check.** The check left 48 registers of
  the RTL and 59 of the final netlist without a partner (in the bank
  scheduler: occupied, pick_plp, pick_valid and others), and the next
  states of the 2,291 registers and 10 SRAM inputs that read them then
  differ. The final netlist passes gatesim on every bench run, and equiv
  against the synthesized netlist. As with 1.1's last_served before commit
  a1aee8f, the likely cause is register names that the check cannot pair
  after synthesis; this was not examined further in this run.

What is next
------------

The branch needs a route near its Steiner length (for example its own
line buffer placed at the taps' end, or routing the tree's wide nets
before the signal nets), and the bank scheduler's registers need names
that the rtl check can pair, which is an RTL change under the locked
bench and so needs lockstep, the bench, four-state, handover, coverage
and mutants again. Neither was tried in this run.

runs/closure_6f0b729.png is the routed layout.
