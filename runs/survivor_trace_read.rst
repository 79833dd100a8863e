Survivors of the read engine's in-place count
=============================================

The read engine reports how far the reads of the in-place PLP's TI block
have been queued: freed_column counts the FEC blocks whose reads are all
queued, and freed_row the rows queued of the FEC block under read. The
write engine lets a write of unit 0 of frame *f* go over a real word of TI
block *f* - *U* only once that count has passed the word's read (all of
the word's FEC block with the cell interleaver on). Once the last read of
TI block *f* - *U* is queued, blocks_read moves on and the write waits for
nothing more. Sign-off's draw on release 1.2 left two mutants of this count
alive.

======== ================================ ===============================================
mutant   place                             change
======== ================================ ===============================================
2        rtl/tdi_read_engine.sv:929        plp_start[2] inverted in
                                           ``plp_start & single_plps`` (freed_clear)
97       rtl/tdi_read_engine.sv:958        ``freed_clear || queue[0].block_end`` stuck at 1
                                           as the condition of ``freed_column <= 8'd0``
======== ================================ ===============================================

Neither can be shown at a port as a fault. Both only hold in-place writes
back, never let one go early, and cannot hang the block. At the full input
rate that the Throughput section of the Interface specification states, the
block stays store-bound either way. Both stay survivors. A sequential
equivalence proof does not apply, because the ports differ from the 1.2 RTL
in the cycle of the held write (below).

How the trace was made
----------------------

Each mutation was made by hand on its own copy of rtl/ in the build folder,
and the bench was built against each copy as sign-off builds it (Verilator
5.046, the same options). The twelve runs of the testbench were run on both
copies. A trace driver, a copy of the testbench with one more run, was then
run on the 1.2 RTL and both copies. It sets PLP 2 alone in place at the top
of the store (base 2^19 - *U* *N* *M*) in a shape taken from plusargs,
with the input at full rate or paced, dm_ready and the slots either regular
or random. It prints every request at mem_req_*, and times the release of
each TI block. Every check of the testbench stays active in it, so every
cell is still checked against the reference model. The driver is not
committed.

The hand copies were checked against sign-off's mutant netlist. The
generated files that its bench build names (models.sv, rtl11.sv, nets.v,
mutated.v) were copied into the build folder and the trace driver was built
against them. With +signoff_mutant=2 and =97, the request trace of the 40 x 3
case below was identical to the hand copy's, request for request. With no
mutant it was identical to that of the 1.2 RTL. The paced and full-rate
periods of 600 x 4 and 1000 x 3 below also came out the same on the netlist.

Mutant 2
--------

With the mutation, bit 2 of the clear term is single_plps[2] & ~plp_start[2].
While PLP 2 holds the in-place map, the count is cleared in every cycle
except PLP 2's start cycle, so it stays at 0. No real word of TI block
*f* - *U* is then ever counted as read, and each unit-0 write of PLP 2 into
one waits until the last read of that TI block has been queued. The missed
clear in PLP 2's start cycle does not show. A PLP starts only once it and
every PLP that hands it the map have drained, and the count is then 0
already, because it was cleared at the last TI block's end or in every
earlier cycle. With any other PLP in place, the block behaves as the 1.2 RTL.

Mutant 97
---------

freed_column never leaves 0, while freed_row still counts the rows queued of
the FEC block under read. A write into FEC block 0 of TI block *f* - *U*
goes once the row count of the FEC block under read passes the write's
row. This is the true count while FEC block 0 is read, and later a count of
a later FEC block. A write into any later FEC block waits for the whole TI
block. With the cell interleaver on, only the FEC-block count is used, so
every real-word write waits for the whole TI block. Every in-place PLP is
affected, not only PLP 2.

Which way they err
------------------

Both mutants compare a count that is never above the true one, so a write
is allowed only where the 1.2 RTL allows it too. A write is never queued
earlier, only later. The bench's checks for an early write (a cell written
over one still to be read, and the FEC-block check of interleaved in-place
writes) never fired in any run. The held write needs only the reads of TI
block *f* - *U*. That block is complete once frame *f* - 1 is in, so its
reads need no further input, only dm_ready, and the wait always ends. No
run hung.

The trace on PLP 2 with 40 x 3 cells, interleaver off, at 2^19 - 120, full
input rate and four frames shows the first held write. Cell 120 is cell 0
of TI block 1, and goes into the word of TI block 0 read first. Cell 191 is
cell 31 of FEC block 1 of TI block 1, and goes into the word read 31st.

=============================================== ============== ============== ==============
request                                          1.2 RTL        mutant 2       mutant 97
=============================================== ============== ============== ==============
write of 81000078 (cell 120), bank 2 row 131042  cycle 649       cycle 1113     cycle 649
reads issued by then                             2              116            2
write of 810000bf (cell 191), bank 0 row 131049  cycle 913       cycle 1233     cycle 1057
reads issued by then                             39             120            72
last request of the run                          cycle 4381      cycle 4185     cycle 4253
=============================================== ============== ============== ==============

In cycle 649, the 1.2 RTL writes cell 120 and mutant 2 issues a read, so
mem_req_write and mem_req_addr differ there. Mutant 97 first differs in
cycle 913. Both mutants end the run earlier than the 1.2 RTL.

Throughput
----------

Each cell takes a write slot and a read slot, one slot comes every four
cycles, and a PLP's reads alone, like its writes alone, can fill every slot.
Whether the in-place PLP's reads and writes overlap (1.2 RTL) or alternate
TI block by TI block (mutants), the block stays near 8 core cycles per cell
at the full input rate. The table gives the mean period of release of
TI blocks 1 to 3, with the input still queued, in core cycles per cell.

==================================== ========= ========= ==========
PLP 2 alone in place, full input      1.2 RTL   mutant 2  mutant 97
==================================== ========= ========= ==========
1000 x 3                               9.52      9.66      9.66
1000 x 3, cell interleaver on          9.26      9.65      9.65
1500 x 2                               8.00      8.00      8.00
700 x 4                                7.92      8.00      8.01
700 x 4, 3 FEC blocks real             8.00      8.02      8.01
600 x 4, 2 units                       7.94      8.01      8.01
==================================== ========= ========= ==========

With PLP 2 in place at 600 x 3 beside the three spare-slot PLPs of the
workload, at full input rate with dm_ready high, a window of the bench's
kind (from the first TI block released to the last word taken) gave
8.283 cycles per cell written and 8.528 released on the 1.2 RTL and on
mutant 97, and 8.301 and 8.547 on mutant 2. Among the windows of the
twelve runs on the mutant copies, the largest change was the first window
of hti_full, 8.999 and 9.031 on the 1.2 RTL and 8.614 and 8.632 on
mutant 97. Every window stayed under 11, so no bench figure can reach its
limit.

The mutants fall behind only when the input is paced below full rate. A TI
block larger than the 512 cells of the staging buffer then fills the buffer
while the block under read is read, in_ready falls, and the input loses
that time. These are the periods with one word offered every five clk_eq
edges (10 core cycles).

==================================== ========= ========= ==========
PLP 2 alone in place, one word in 10  1.2 RTL   mutant 2  mutant 97
==================================== ========= ========= ==========
600 x 4                               10.00     11.81     10.32
1200 x 2                              10.00     11.80      9.99
800 x 3                               10.31     12.45     10.70
==================================== ========= ========= ==========

With 800 x 3, the 1.2 RTL's periods follow the shear over three TI blocks
(11.86, 11.67, 7.40, then 10.93, 11.67, 7.40 in an eight-frame run), 10.0
on average. The specification bounds throughput only at the full input
rate, so this case is no check that the testbench can make. If the
specification also bounded a paced input, a phase with 600 x 4 would catch
mutant 2 (11.8 against 10.0) but not mutant 97.

Shapes tried
------------

Every shape below passed on the 1.2 RTL and on both mutant copies, with PLP
2 alone in place (*N* x *M*, *F* FEC blocks real, *U* units).

=============== ==== ==== ================ ====================================
N x M            F    U    interleaver      input, dm_ready and slots
=============== ==== ==== ================ ====================================
40 x 3           3    1    off              full rate
40 x 3           2    1    on               dm_ready at random
36 x 4           3    2    off, on          full rate, on with slots at random
12 x 4           3    3    on               full rate
5 x 12           12   3    on               dm_ready and slots at random
3 x 8            4    2    on               full rate
4 x 9            9    1    off              dm_ready at random
20 x 10          10   1    off              slots at random
600 x 3          2    1    on               full rate
100 x 5          3    1    off              one word in 4 cycles
16 x 2           2    16   on               full rate
10 x 5           4    4    on               dm_ready at random
300 x 4          4    2    off              one word in 10 cycles
50 x 7           5    5    on               dm_ready and slots at random
600 to 1500      all  1-2  off, on          as in the two tables above
=============== ==== ==== ================ ====================================

The twelve runs of the testbench also passed on both mutant copies, and
their workload and fec5 windows were unchanged.

Sign-off bench on the 1.2 RTL
-----------------------------

No phase was added, so tb/tdi_tb.sv is 1.2's. ``signoff run signoff/tdi.toml
-j 2 --only design,bench`` passed (design 14 of 14, bench 15 of 15, 125 s),
and every run's log equals 1.2's line for line apart from Verilator's path
and time lines.

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        15 of 15 items passed, 125 s
  figures: bench_write_cycles_per_cell=8.165 bench_release_cycles_per_cell=8.061 bench_release_latency_cycles=9

============= ==============
run            walltime (s)
============= ==============
backpressure   5.150
cti            0.660
fec5           3.526
frames         0.768
hti_full       6.805
latency        0.153
queues         1.729
refused        2.417
reset          0.358
switch         2.085
sync           0.658
workload       1.359
total          25.668
============= ==============

What was not run
----------------

No sequential equivalence proof was tried, since the ports differ in the
cycles shown above. Sign-off's coverage and mutant checks were not run. No
phase was written, so no kill could be shown on a hand copy or on the
netlist. Every shape but one had PLP 2 alone in place, and the paced
periods come from three shapes only.
