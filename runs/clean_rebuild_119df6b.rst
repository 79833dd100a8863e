Clean rebuild: make signoff from a fresh clone of commit 119df6b
================================================================

What was run
------------

``make signoff``, once, for release 1.2.1:

- in a fresh ``git clone`` of main at commit 119df6b, in an empty folder, so
  that ``build/`` started empty. Commit 119df6b holds the RTL, constraints,
  flow and views of release 1.2 and the testbench of 1.2.1; the later
  commits up to the release change only documents and records;
- with an empty HOME, and the environment cleared apart from PATH,
  PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE;
- on 8 threads (the Makefile's default THREADS, and ``signoff run -j 8``),
  held to CPUs 0 to 7 with ``taskset``. The record and release runs and CI
  ran on CPUs 8 to 14 beside it.

It started at 18:05:50 UTC on 2026-12-23 and ended at 20:28:38.

Verdict
-------

``make signoff`` printed ``signoff: PASS, every step passed`` and exited
with status 0 after 142 min 49 s of wall time (538 min user, 12.2 min
system).

The sign-off command within it ended in **SIGNOFF PASS** (30 groups passed;
lock, frozen, levels and faults not applicable: the clone's folder has no
lock beside it, and the release run at commit 59da1b2 in the project's own
checkout passed the lock). Its figures line is that of closure_ce4ae8d and
of the README::

  bench_write_cycles_per_cell=8.165 bench_release_cycles_per_cell=8.061
  bench_release_latency_cycles=9 synth_cells=48052 die_area_um2=5.8211e+06
  core_area_um2=5.7182e+06 cell_area_um2=5.2156e+05 wire_length_um=3.1339e+06
  power_mw=80.398 period_ns=12.5 setup_slack_ns=0.21056 hold_slack_ns=0.099137
  timed_endpoints=31132 exceptions=2 excepted_endpoints=0

Reproduction
------------

Against the closing run's build (closure_ce4ae8d): the synthesized netlist
(comments and source attributes aside), the final DEF and netlist (date
lines aside) are equal. Each of the 41 reports that the clone's build holds
is equal to the closing build's, the two clock-report SPEFs apart from their
date lines. The closing build holds 17 more, from the separate ``make
flow-cts`` of the closing run and earlier runs in the same folder, which
``make signoff`` does not write. ``make gds-compare`` of the two GDS files
printed GDS-COMPARE PASS (same database unit, top cells, cells, layers,
shapes, texts and instances).

Stage times, from the databases' time stamps: synthesis and floorplan to
18:07:35, global placement 18:28:09, placement 18:30:50, tree, scan and
repair 18:33:26, global routing 18:45:43, route stage 19:13:26, antenna
rounds 19:23:29, ECO and its antenna rounds 19:34:09, GDS 19:35:18; the
views, the sign-off command and the project's steps after it to 20:28:38.
The run took about a quarter longer than the clean rebuild of dc30dcb
(111 min), with the record and release runs and CI sharing the machine.
