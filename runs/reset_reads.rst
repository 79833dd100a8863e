Resets during reads
===================

The Reset section of the Interface specification says that after reset
every queue and buffer is empty. A read that the block picked before the
reset was asserted must therefore never reach dm_data after it. This
record covers the part of the testbench's reset run that tests this, the
fault that sign-off plants to show it, and what was measured.

The fault
---------

In rtl/tdi_read_engine.sv the register that follows the scheduler's pick,
load_valid, is cleared when core_rst is high:

.. code-block:: systemverilog

   if (core_rst) begin
     load_valid    <= 1'b0;
     address_valid <= 1'b0;
     work_plp      <= 2'd0;

With the first of these lines replaced by an empty statement, load_valid
keeps its value through the reset. If the reset is asserted at an edge
where load_valid is 1, it stays 1, and at the first edge after the reset
address_valid takes it. The engine then steps PLP 0 (work_plp's reset
value) and queues a read that is released on dm_data once the ports open.
The stop state before the reset does not prevent this: the engine goes on
picking while the release has room.

In the twelve sign-off runs this never showed. A copy of the faulty RTL
outside the repository, with a print of load_valid at each edge at which
core_rst rose, ran the reset run with the sign-off seed: load_valid was 0
at all eight resets of that run. The other eleven runs reset only once,
at the start, with load_valid also 0.

The test
--------

The reset run of tb/tdi_tb.sv ends with run_reset_reads (also
``+test=reset_reads`` on its own, outside the twelve runs). It makes 24
passes. Each pass:

1. configures one PLP for HTI, 20 cells per FEC block, 2 FEC blocks, one
   unit, the cell interleaver on, taking the PLPs in turn;
2. writes 39 cells of its TI block and waits until the store has taken
   them all;
3. offers the 40th cell, which completes the block, and samples rst_n low
   *k* cycles after it is taken, *k* = 0 to 23 over the passes;
4. counts the read requests on the store port before the reset is
   asserted.

The bench's usual checks judge every cell released after each reset
against its model, which is empty after reset. A cell released from a read
that began before the reset fails the run with "released ... with nothing
due". After the passes the bench fails unless at least one pass saw no
read request before the reset and at least one saw two or more. This
shows that the 24 offsets place the reset both before and after the first
reads of the block reach the port. A last pass configures all four PLPs
and reads one TI block of each to the end.

The test does not reach inside the block. It does not check that the
reset falls on a cycle in which the engine picks; the read requests on the
store port are the closest it can observe.

Results
-------

All runs below are on commit 55aca77's testbench. The
threads are those of the sign-off command (one per run).

``signoff run signoff/tdi.toml --only design,bench -j 3`` on the
unmodified RTL: bench PASS, 15 of 15 items, the reset run included. The
read requests before the reset in the 24 passes of the reset run were 0
for *k* = 0 to 14, 1 for 15 to 18, 2 for 19 to 22 and 3 for 23. The reset
run took 0.621 s of simulation and the twelve runs together 38.49 s
(rtl_simulation_s), with a flow running on eight other cores.

``make bench-checks-test`` (THREADS=4): 13 passed, 0 failed. Its two new
cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Ends with
   * - reset_reads
     - ``+test=reset_reads``
     - BENCH PASS
   * - reset_span
     - ``+test=reset_reads +bench_fault=reset_span``, every reset 100
       cycles later
     - BENCH FAIL reset_reads: bench: the resets do not span the start of
       the reads (21 to 27 reads before them)

signoff/tdi.toml plants the fault as [[fault]] load_valid_reset
(tests/faults/load_valid_reset.patch), which must fail
bench:run/test=reset. ``signoff run signoff/tdi.toml --only faults -j 6``
passed it: "caught by bench:run/test=reset: BENCH FAIL reset: PLP 0
released 06000000 (PLP 0 epoch 12 cell 0) with nothing due" (419 s). CI
runs the faults check with the function checks.

A copy of the unmodified RTL outside the repository, with a print of
load_valid at each edge at which core_rst rose, ran the reset run with
seed 1 and passed. In the 24 passes load_valid was 1 at that edge for
*k* = 1, 4, 7, 10, 13, 16, 19 and 22, and 0 for the other 16: the reset
falls on a pick in every third pass.

Sign-off at release
-------------------

``signoff run signoff/tdi.toml --release -j 8`` at commit 8134ca3, on the
layout that ``make flow-final`` rebuilt from an empty build folder (clock
report and views equal to closure_a86b79c's), ended in SIGNOFF PASS: 32
groups passed, frozen and levels not applicable, nothing pending, in
about 55 minutes. Excerpt:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 862 s
   PASS  coverage     3 of 3 items passed, 883 s
   PASS  gatesim      24 of 24 items passed, 1105 s
   PASS  mutants      2 of 2 items passed, 1302 s
   PASS  faults       1 of 1 items passed, 279 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdi: 32 passed; not applicable: frozen, levels

Gatesim ran the longer reset run on the synthesized and the final netlists
from three random starts and from all ones. Coverage (99.866% of lines,
99.468% of branches) and the mutant draw (26 of 30 and 19 of 20, survivors
0, 2, 4, 6 and 97) are as in the record run of closure_a86b79c, so
runs/signoff.csv was not written again. The draw does not hold the lost
load_valid reset; the faults check carries it.

``.ci/run`` on a clean clone of commit 8134ca3, with CI=true and an empty
HOME: 11 passed, 0 failed, in 35 min 9 s.

Not covered
-----------

* The passes read one PLP at a time, with one block shape and dm_ready
  high. Resets while several PLPs are read at once, in CTI, or with the
  demapper holding back are covered only by the earlier parts of the reset
  run, which do not sweep the reset's cycle.
* That some pass puts the reset on a pick after a change to the read
  engine's timing is checked by the bench only through the port read
  counts above; the picks were seen only in the instrumented copy.
