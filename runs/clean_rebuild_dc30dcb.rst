Clean rebuild: make signoff from a fresh clone of commit dc30dcb
================================================================

What was run
------------

``make signoff``, once, for release 1.2:

- in a fresh ``git clone`` of main at commit dc30dcb, in an empty folder, so
  that ``build/`` started empty;
- with an empty HOME, and the environment cleared apart from PATH,
  PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE;
- on 8 threads (the Makefile's default THREADS, and ``signoff run -j 8``),
  held to CPUs 0 to 7 with ``taskset``. The release run and CI ran on CPUs
  8 to 14 beside it.

It started at 07:54:24 UTC on 2026-12-23 and ended at 09:45:42.

Verdict
-------

``make signoff`` printed ``signoff: PASS, every step passed`` and exited
with status 0 after 111 min 19 s of wall time (404 min user, 9.9 min system).

The sign-off command within it ended in **SIGNOFF PASS** (30 groups passed;
lock, frozen, levels and faults not applicable: the clone's folder has no
lock beside it, and the release run of the same commit in the project's own
checkout passed the lock, 3 of 3). Its figures line, as printed::

  bench_write_cycles_per_cell=8.165 bench_release_cycles_per_cell=8.061
  bench_release_latency_cycles=9 synth_cells=48052 die_area_um2=5.8211e+06
  core_area_um2=5.7182e+06 cell_area_um2=5.2156e+05 wire_length_um=3.1339e+06
  power_mw=80.398 period_ns=12.5 setup_slack_ns=0.21056 hold_slack_ns=0.099137
  timed_endpoints=31132 exceptions=2 excepted_endpoints=0

These are the figures of closure_ce4ae8d and of the README.

Reproduction
------------

Against the closing run's build: the synthesized netlist (comments and
source attributes aside), the final DEF and netlist (date lines aside), the
synthesis, route-start, final and clock reports at ss and ff are equal, and
``make gds-compare`` of the two GDS files printed GDS-COMPARE PASS (same
database unit, top cells, cells, layers, shapes, texts and instances).

Stage times, from the databases' time stamps: synthesis and floorplan to
07:55:48, global placement 08:12:29, placement 08:14:40, tree, scan and
repair 08:16:22, global routing 08:25:08, route stage 08:46:33, antenna
rounds 08:53:54, ECO and its antenna rounds 09:02:16, GDS 09:03:06; the
views, the sign-off command and the project's steps after it to 09:45:42.
