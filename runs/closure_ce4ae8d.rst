Closure of the register-gated design (RTL of 734ed33, flow of ce4ae8d)
======================================================================

The gated RTL with the bank scheduler's registers declared as packed arrays
(commit 734ed33, runs/rtl_freeze.rst) was taken from synthesis to the GDS
on 8 threads with the flow of commit ce4ae8d: arrangement 2's placement by
gate (runs/cts_by_gate.rst) and tree c, unchanged, and a route stage that
locks the cells of the wide-rule clock nets and judges those nets' guides
before the detailed route. Both causes of closure_6f0b729's failure are
gone, and sign-off passed every group but rebuilt and record, which only
compare with the committed views and runs/signoff.csv of release 1.1.

What ran
--------

- ``make flow-cts`` from synthesis (04:37 to 05:01), ``make flow-groute``
  (to 05:17) and ``make flow-route``. A first route stage, which routed
  globally from scratch after the diode top-up and after the repairs, read
  -0.925 ns of setup before the detailed route, and was stopped in its
  detailed route; the stage of ce4ae8d replaced it (06:11 to 06:35).
- ``make signoff`` then ran the antenna rounds, the slew ECO, the GDS and
  every step after it (06:35 to 07:41, 66 min).
- Beside it, five experiments repeated the route stage up to the detailed
  route outside the flow, on 2 to 4 threads, with the guides of the
  wide-rule nets judged by flow/check_wide_guides.tcl. They are listed
  below with what each showed.

The route stage's global routes
-------------------------------

The loop of closure_6f0b729 was traced to the route stage's diode top-up:
on the 6f0b729 groute database the stage's first (full) global route left
every wide-rule net within 7 um of its pins' box but four (27 to 101 um,
at most 17% of the box's longer side), and after the top-up three branch
nets reached 168, 246 and 510 um beyond (clock_branch_5_west_net,
clock_branch_3_west_1_net and clock_branch_4_west_net). The tree's buffers
and the diodes on its nets were PLACED, so the top-up's legalization could
move them and its incremental reroutes took their nets again.

=================================================== ========= ================ ==========
route stage up to the detailed route                 database  wide nets over   setup, ns
                                                               their reach
=================================================== ========= ================ ==========
as in 6f0b729                                        6f0b729   3                -0.286
as in 6f0b729, then a global route from scratch      6f0b729   1 (branch 2 W)   -0.158
diodes only, then a global route from scratch        6f0b729   0                -0.535
global routes from scratch after the top-up and      6f0b729   0                -0.578
after the repairs
the same with diodes only (this run's first stage)   734ed33   0                -0.925
as in 6f0b729                                        734ed33   0                -0.264
wide-net cells locked (ce4ae8d)                      6f0b729   1 (308 um)       -0.176
wide-net cells locked (ce4ae8d, this run)            734ed33   0                -0.002
=================================================== ========= ================ ==========

The setup figures are the flow's estimates on global-route parasitics at
ss. A global route from scratch after the repairs undoes them: on the
6f0b729 database it left a buffer driving 0.33 pF at 1.43 ns of slew on
the worst path, and a second global route of this run's first route-start
database read -0.39 ns where the first had read -0.925 ns. Locking kept two of the three nets compact on the
6f0b729 database but not the third, so the stage also writes its guides
and stops when a wide net reaches beyond its pins' box by more than a
quarter of the box's longer side (30 um at least). That check fails on the
6f0b729 stage's guides (three nets) and passes on a full global route of
the same database. On this run it passed: the farthest was
clock_branch_2_west_1_net, 116 um beyond a 516 um box (129 um allowed),
as in each of the three global routes of this database that were judged.

clock_branch_4_west_net, 2,663 um in closure_6f0b729, was routed over
619 um in the route stage's database (met3 306, met4 257, met2 50, met1
6 um).

Placement and tree
------------------

================================== ============================= ==============================
figure                             arrangement 2 on 1784c8e      this run (734ed33)
================================== ============================= ==============================
synthesized cells, area            48,749, 346,066 um2           48,052, 342,952 um2
starting utilization               45.86%                        45.80%
copy groups drawn together         756 of 760                    754 of 760 (6 left by a
                                                                 macro or channel)
registers a copy, median and p10   8 and 4                       8 and 4
farthest register, median and max  17.6 and 38.0 um              18.6 and 43.5 um
groups split by place              1                             8
placement setup at ss, copies      -0.055 ns                     -0.230 ns
0.47 ns ahead
clk_core at CTS, ss                2.443-2.915 ns, skew 0.472    2.472-2.975 ns, skew 0.503
clk_core at CTS, ff                0.989-1.165 ns                0.987-1.180 ns
worst exchange pair at CTS, ss     0.299 ns                      0.363 ns
func setup and gating setup at     -0.270 and +0.488 ns          -0.082 and +0.284 ns
ss after CTS, before repair
================================== ============================= ==============================

The placement's worst path in both columns is the scan_en broadcast, which
the flow leaves free and sign-off holds low in func mode; with scan_en
held, the tree database reads -0.082 ns before repair. The placement
figure is worse than 1.1's -0.148 ns by the same measure, and it was not
improved, since the repair after the tree brought setup to +0.084 ns.
runs/closure_ce4ae8d_place.png is the placement, with the clock cells
(copies, taps and buffers) in their own colour.

Figures
-------

=================================== ================= ================= ==========================
figure                              release 1.1       closure_6f0b729   this run
=================================== ================= ================= ==========================
cells of the final layout           69,273            65,170            64,444
cell area of the final layout       588,240 um2       529,200 um2       521,555 um2
wire length                         3,208,029 um      3,220,677 um      3,133,874 um
setup before the detailed route     +0.033 ns         -0.286 ns         -0.002 ns (flow's estimate)
worst setup slack, sign-off         +0.222 ns         -0.216 ns         +0.211 ns, func ss
worst hold slack, sign-off          +0.111 ns         +0.102 ns         +0.099 ns, shift ff
power on the workload, tt           112.56 mW         79.80 mW          80.40 mW
clock power, tt                     25.11 mW          12.26 mW          12.76 mW
clk_core at ss, extracted           2.136-2.649 ns    2.182-3.523 ns    2.317-2.810 ns
clk_core skew at ss, extracted      0.513 ns          1.342 ns          0.493 ns
clk_core at ff, extracted           0.820-1.010 ns    0.835-1.285 ns    0.869-1.042 ns (0.173)
clk_eq, clk_dm at ss, extracted     2.195-2.311 ns    not recorded      2.222-2.234, 2.407-2.623 ns
worst exchange pair, ss and ff      0.169, 0.093 ns   0.356, 0.152 ns   0.285, 0.147 ns
port registers from their mean, ss  0.323 ns          0.832 ns          0.239 ns
clock slew at tt                    97.6 ps           not recorded      130.2 ps
static drop                         0.0845%           0.0845%           0.0845% (1.52 mV)
DRC, LVS, antennas, routing         pass              pass              pass (0 router violations)
=================================== ================= ================= ==========================

The extracted clock figures are the flow's clock report
(scripts/clock_report.tcl on the final database, routed wires extracted
and read back; build/flow/reports/clock_final_slow.txt and _fast.txt).
The power and slack figures are sign-off's. The SRAMs' part of the power
(57.82 mW) is the estimate that sign-off notes. The ECO found 11 nets over
its 0.675 ns target, resized 10 drivers and split 3 nets; its timing on
its own extraction read -0.011 ns before and after, and sign-off's
+0.211 ns.

Sign-off
--------

``signoff run signoff/tdi.toml -j 8`` (the make signoff step) ended in
SIGNOFF FAIL with 30 groups passed, rebuilt and record failed, and levels,
frozen and faults not applicable::

  PASS  rtl          7 of 7 items passed, 691 s
  PASS  slack        36 of 36 items passed, 425 s
  PASS  clocks       16 of 16 items passed, 527 s
  PASS  electrical   19 of 19 items passed, 424 s
  PASS  drc          3 of 3 items passed, 1512 s
  FAIL  rebuilt      1 of 5 items passed, 0 s
  FAIL  record       12 of 17 items passed, 0 s

rebuilt failed on the two timing models and both SDC views, which still
held release 1.1's; record on cell area, power, synthesized cells, timed
endpoints and wire length, against 1.1's runs/signoff.csv. Bench, coverage
(99.865% of lines, 99.649% of branches), mutants (26 of 30 and 19 of 20,
the five survivors of runs/rtl_freeze.rst), equiv, gatesim (24 of 24),
structure, crossings, power, IR drop, routing, antenna, LVS and DRC
passed. The project's steps of make signoff: the chain trace (8 chains of
884 flops, 19 lockup latches), the floorplan rules and the clock report at
ss and ff passed on the final database, and so did the four-state run,
the bench checks' bad-input cases, the scan shift and its bad-input case,
the clock report's bad-input case, the view checks (every model figure
within 0.1 ps of the flat block, port capacitances equal) and their
bad-input cases, and the tables (runs/closure_ce4ae8d_tables.rst).
``make signoff`` ended in FAIL in signoff-command alone.

runs/closure_ce4ae8d.png is the routed layout.

Record
------

The views that make signoff built were copied to views/ by ``make
views-copy`` (both timing models and both SDC views changed; the abstract
did not), and ``signoff run signoff/tdi.toml -j 8 --record`` on the same
layout ended in **SIGNOFF PASS** (30 groups passed, rebuilt 5 of 5; frozen,
levels and faults not applicable) and wrote runs/signoff.csv::

  bench_write_cycles_per_cell=8.165 bench_release_cycles_per_cell=8.061
  bench_release_latency_cycles=9 synth_cells=48052 die_area_um2=5.8211e+06
  core_area_um2=5.7182e+06 cell_area_um2=5.2156e+05 wire_length_um=3.1339e+06
  power_mw=80.398 period_ns=12.5 setup_slack_ns=0.21056 hold_slack_ns=0.099137
  timed_endpoints=31132 exceptions=2 excepted_endpoints=0

The start_utilization row left signoff/pending with it, since the floorplan
rules measure a start of 45.80% on this run's floorplan database, within
the specification's 46%.

``signoff run signoff/tdi.toml -j 6 --release`` at commit dc30dcb, on the
same layout, ended in **SIGNOFF PASS**: 31 groups passed, the record's 17
figures matched, nothing pending; frozen, levels and faults not applicable.

