Clean rebuild: make signoff from a fresh clone, at commit a86b79c
=================================================================

What was run
------------

``make signoff``, once, for release 1.3:

- in a fresh ``git clone`` of main at commit a86b79c (the flow of
  closure_a86b79c), in an empty folder, so that ``build/`` started empty;
- fast-forwarded in that clone to commit 1d78aca at 01:21, while its route
  stage ran, and to commit 3a9537c at 02:59, while its sign-off command ran.
  The commits between a86b79c and 3a9537c change documents, run records,
  runs/signoff.csv, the two timing models in views/, the layout picture,
  the SRAM margin scripts and the text of scripts/handoff_tables.sh; none is
  an input of a flow stage. The views and runs/signoff.csv were in place
  before the sign-off command started, and the new handoff_tables.sh before
  the tables step. The commits after 3a9537c change only documents and
  records;
- with an empty HOME, and the environment cleared apart from PATH,
  PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE, with the project's lock beside
  the clone;
- on 8 threads (the Makefile's default THREADS, and ``signoff run -j 8``),
  held to CPUs 0 to 7 with ``taskset``. The record and release runs, CI,
  the views and the tables of the closing run ran on CPUs 8 to 14 beside it
  (the views for 8 minutes on CPUs 0 to 7 as well).

It started at 23:46:49 UTC on 2026-12-24 and ended at 04:15 UTC on
2026-12-25.

Verdict
-------

**PASS**, every step passed, in 268 min 12 s (to 04:15 UTC)::

  signoff: flow-final passed            (GDS at 02:22:01)
  signoff: views passed
  SIGNOFF PASS tdi: 31 passed; not applicable: frozen, levels, faults
  signoff: signoff-command passed       (02:34:32 to 03:21:55; lock and record passed)
  signoff: four-state passed
  signoff: bench-checks-test passed     (bench_checks: 10 passed, 0 failed)
  signoff: scan-shift passed            (SCAN-SHIFT PASS)
  signoff: scan-shift-test passed       (3 passed, 0 failed; 03:39:03 to 04:02:05)
  signoff: flow-clock-test passed       (3 passed, 0 failed)
  signoff: views-check passed           (VIEWS-CHECK PASS)
  signoff: views-check-test passed      (12 passed, 0 failed)
  signoff: tables passed                (04:09:54 to 04:15)
  signoff: PASS, every step passed

Its build/views/tables.rst is equal to runs/closure_a86b79c_tables.rst
below the line that names the commit.

Reproduction
------------

Against the closing run's build (closure_a86b79c, made incrementally from
closure_142bb6f's routed database): the synthesized netlist, the final DEF
and the final netlist are equal apart from date lines; the clock reports at
ss and ff (database line aside) and the flow's final summary are equal; and
``make gds-compare`` of the two GDS files printed GDS-COMPARE PASS (same
database unit, top cells, cells, layers, shapes, texts and instances). The
ECO stage made the same choices as in the closing run (clkdlybuf4s18_2 and
clkbuf_4 for the two clocking leaves, and clkbuf_1 as eco_latch_036681
before scan_lockup_0_178).

Stage times, from the databases' time stamps: synthesis and floorplan to
23:50:33, global placement 00:28:28, placement 00:32:42, tree, scan and
repair 00:37:09, global routing 00:57:37, route stage 01:52:32, antenna
rounds 02:06:15, ECO and its antenna rounds 02:20:06, GDS 02:22:01; the
views to 02:34:32, the sign-off command to 03:21:55, and the project's
steps after it as above.
