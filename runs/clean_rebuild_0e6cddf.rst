Clean rebuild: make signoff from a fresh clone, at commit 0e6cddf
=================================================================

What was run
------------

``make signoff``, once, for release 1.3:

- in a fresh ``git clone`` of main at commit cc52a36, in an empty folder,
  so that ``build/`` started empty;
- fast-forwarded in that clone to commit fc5b493 at about 16:19, while its
  clock tree stage ran, and to commit 0e6cddf at about 16:47, as its global
  routing stage ended. The commits between cc52a36 and 0e6cddf change
  flow/eco.tcl, the two timing models in views/ and the layout picture.
  The running ``make`` had read the Makefiles at the start, and they did
  not change; each stage reads its script when it starts, and no stage
  before the ECO stage reads a changed file, so every stage ran on the
  files of 0e6cddf. The commits after 0e6cddf change only documents and
  records;
- with an empty HOME, and the environment cleared apart from PATH,
  PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE;
- on 8 threads (the Makefile's default THREADS, and ``signoff run -j 8``),
  held to CPUs 0 to 7 with ``taskset``. The record and release runs and CI
  ran on CPUs 8 to 14 beside it, and the first ECO attempt's flow and
  views for a while on all CPUs.

It started at 15:31:08 UTC on 2026-12-24 and was stopped at 20:24 in its last
step, tables, when the session landed.

Verdict
-------

Not reached. The steps that ended passed::

  signoff: flow-final passed            (GDS at 18:15:46)
  signoff: views passed
  SIGNOFF PASS tdi: 30 passed; not applicable: lock, frozen, levels, faults
  signoff: signoff-command passed       (18:29:48 to 19:39:22)
  signoff: four-state passed
  signoff: bench-checks-test passed     (bench_checks: 10 passed, 0 failed)
  signoff: scan-shift passed            (SCAN-SHIFT PASS, 8 chains, 877 to 878 flops)

  signoff: scan-shift-test passed       (19:55:45 to 20:14:22)

  signoff: flow-clock-test passed       (to 20:15:45)
  VIEWS-CHECK PASS
  signoff: views-check passed
  signoff: views-check-test passed      (20:17:20 to 20:21:56)

tables started at 20:21:56 and was stopped at 20:24, when the session
landed, so the run printed no final verdict.
The lock is not applicable in a clone without the lock beside it; the
release run in the project's checkout passed it.

Reproduction
------------

Against the closing run's build (closure_fc5b493, made incrementally from
closure_142bb6f's routed database): the synthesized netlist, the final DEF
and the final netlist are equal apart from date lines; the clock reports at
ss and ff (database line aside) and the flow's final summary are equal; and
``make gds-compare`` of the two GDS files printed GDS-COMPARE PASS (same
database unit, top cells, cells, layers, shapes, texts and instances). The
ECO stage made the same choices as in the closing run (clkdlybuf4s18_2 and
clkbuf_4 for the two clocking leaves). The .odb files differ byte-wise.

Stage times, from the databases' time stamps: synthesis and floorplan to
15:34:17, global placement 16:12:59, placement 16:17:35, tree, scan and
repair 16:21:47, global routing 16:47:06, route stage 17:51:30, antenna
rounds 18:02:05, ECO and its antenna rounds 18:13:51, GDS 18:15:46;
the views to 18:29:48, the sign-off command to 19:39:22, and the
project's steps after it as above.
