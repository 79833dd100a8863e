Clean rebuild: make signoff from a fresh clone of commit 857b388
================================================================

What was run
------------

``make signoff``, once, for release 1.1:

- in a fresh ``git clone`` of main at commit 857b388, in an empty folder, so
  that ``build/`` started empty;
- with an empty HOME, and the environment cleared apart from PATH,
  PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE;
- on 8 threads (the Makefile's default THREADS, and ``signoff run -j 8``),
  held to CPUs 0 to 7 with ``taskset``. CI ran on CPUs 8 to 14 beside it for
  its first 18 minutes.

It started at 07:52:35 UTC on 2026-12-22 and ended at 09:07:09.

Verdict
-------

``make signoff`` printed ``signoff: PASS, every step passed`` and exited
with status 0 after 74 min 34 s of wall time (280 min user, 7.9 min system).

The sign-off command within it, ``signoff run signoff/tdi.toml -j 8``,
ended in **SIGNOFF PASS** (31 groups passed; frozen, levels and faults not
applicable). Its rebuilt check passed 5 of 5 on the committed views, and its
record check 17 of 17. Its figures line, as printed::

  bench_write_cycles_per_cell=8.165 bench_release_cycles_per_cell=8.061
  bench_release_latency_cycles=9 synth_cells=53587 die_area_um2=5.8211e+06
  core_area_um2=5.7182e+06 cell_area_um2=5.8824e+05 wire_length_um=3.208e+06
  power_mw=112.56 period_ns=12.5 setup_slack_ns=0.2222 hold_slack_ns=0.11061
  timed_endpoints=35638 exceptions=2 excepted_endpoints=0

These are the figures of closure_a1aee8f.

Steps and times
---------------

The layout's stage times come from the time stamps of the databases that
each stage wrote. The steps' start times are those that ``make signoff``
printed.

============================================== ========== ========
Step                                           Ended      Minutes
============================================== ========== ========
synthesis                                      07:53:26   0.9
floorplan and power grid                       07:53:35   0.2
global placement                               08:05:24   11.8
detailed placement                             08:06:30   1.1
clock tree, scan stitching and repair          08:07:47   1.3
global routing with repair and diodes          08:14:23   6.6
detailed routing (from route_start)            08:30:43   16.3
antenna rounds                                 08:37:10   6.5
slew ECO and its antenna rounds                08:40:40   3.5
fill, final database and GDS                   08:41:09   0.5
flow-final checks: chain trace, floorplan      08:42:16   1.1
rules, clock report at ss and ff
views                                          08:43:49   1.6
sign-off command                               08:59:24   15.6
four-state and bench-checks-test               09:00:40   1.3
scan-shift                                     09:01:32   0.9
scan-shift-test                                09:04:04   2.5
flow-clock-test                                09:04:27   0.4
views-check                                    09:04:55   0.5
views-check-test                               09:05:49   0.9
tables                                         09:07:09   1.3
============================================== ========== ========

Within the sign-off command, DRC ended last, at 928 s, after LVS at 534 s.
The project's checks printed their own verdicts: FOUR-STATE PASS,
bench-checks-test, SCAN-SHIFT PASS, scan-shift-test and flow-clock-test
with every bad input failing, VIEWS-CHECK PASS, and views-check-test with
11 of 11 bad inputs failing.

What it reproduced
------------------

Each file was compared with the file of the same name in the build folder
of closure_a1aee8f. Between a2005e8 (its views) and 857b388 no file under
flow/, rtl/, constraints/ or tb/ changed. The changes are the models check
and its bad-input case, the Murphi model, runs/signoff.csv and documents.

- Byte-identical: the synthesis netlist; the floorplan, power-grid,
  placement, tree, scan and repair databases; the final DEF and netlist;
  the layout picture (runs/closure_a1aee8f.png); the hand-off abstract,
  netlist, both timing models and both SDCs; and every report that both
  builds wrote, apart from the two SPEFs of the clock report.
- The databases from global routing on (global_route, groute, route_start,
  route, antenna, eco, eco_antenna and final) differ byte-wise, by 4 to 80
  bytes in size, from an offset of about 50 MB. The final DEF written from
  the final database is byte-identical, so the placement, wiring and
  netlist are the same. The difference was not traced further.
- The two SPEFs of the clock report differ only in their ``*DATE`` line.
- The GDS files differ byte-wise in their date. ``make gds-compare`` found
  the same database unit, top cells, cells, layers, shapes, texts and
  instances: GDS-COMPARE PASS.
- The hand-off tables equal runs/closure_a1aee8f_tables.rst apart from
  the commit that the header names.
- The closing run's build folder also holds route_congestion.rpt, written
  by the first pass of the global-route stage in the run that stopped on
  GRT-0183 (runs/closure_a1aee8f.rst). Neither the rerun of that stage,
  which made the closing layout, nor this rebuild wrote that file.

What it does not show
---------------------

- The run was made once, on this machine, with its installed tools, at a
  fixed thread count of 8.
- Commits after 857b388 change only records and documents, so
  ``make signoff`` at them builds the same layout. That was not run again.
