RTL freeze
==========

The RTL is frozen at commit b10ff87 (*Register staging read data beside each
macro*). Later RTL changes need a reason from a report, a review or a failing
test, and each one is recorded here.

The freeze follows the runs below. The testbench passed every run on this RTL
with 100% line and branch coverage, and sign-off caught 27 of 30 mutants over
all modules and 18 of 20 in control logic. Placement met setup at ss once the
staging read data was registered beside each macro, and the own clock trunk
met the insertion cap, the skew and the alignment at both corners
(cts_own_trunk.rst).

Size
----

QUEUE_DEPTH is 8, the legal value nearest the estimate of 37,000 placed cells.
At depth 16 the first synthesis gave 63,567 cells and placement 70,100. The
flow's synthesis settings (ABC_AREA, no adder map, -noabc), which the slow
corner needs, give more and smaller cells than the plan's estimate assumed.

==================== ======== ======= ============
unit                  cells    flops   area (um2)
==================== ======== ======= ============
tdi (top)               165       0          802
tdi_bank_scheduler   16,903   2,119      122,222
tdi_clocking             66      13          579
tdi_input             9,563   1,845       76,539
tdi_pointer_table       507      23        2,834
tdi_read_engine       6,349     771       44,061
tdi_release           5,558     835       40,185
tdi_write_engine      8,554   1,087       62,766
total                47,665   6,693      349,988
==================== ======== ======= ============

Placement of this RTL holds 52,429 cells, 15,429 (42%) more than the
estimate of 37,000. The design is neither padded nor cut to reach the
estimate.

Outline
-------

At 46% starting utilization (standard cells and macros over the core, from
the synthesized cell area) and 1.4:1, the floorplan gives:

============================ =====================================
item                          value
============================ =====================================
die                           2,849.70 x 2,042.72 um
core                          (10.12, 10.88) to (2,839.58, 2,031.84) um
core size                     2,829.46 x 2,020.96 um
starting utilization          45.93%
============================ =====================================

This outline is frozen with the RTL.

Single-slot HTI map
-------------------

The RTL was changed after the freeze for case R2 of the Design review. The
block refused an HTI configuration whose *U* + 1 TI-block slots did not fit
below the top of the store, although a TI block of up to the whole store
can be deinterleaved in place. The block must accept every configuration
that the standard allows and the store can hold, so such a region now
falls back to a single slot of *N* x *M* cells. Each cell of TI block
*k* + 1 is written into the word of TI block *k* at the same twisted index,
once the read of that word has been queued. Configurations that fit a
spare slot keep the old map and addresses, so the frozen behaviour is
unchanged for them. What is still refused is listed as R7 in the Design
review.

The input unit computes the region again from *N* x *M* when the spare
slot overruns the store. Both engines keep the sheared column offset as
sums modulo *N* x *M*, and the read engine reports how far the single-slot
PLP's reads have been queued, which gates that PLP's writes. QUEUE_DEPTH
stays 8.

Synthesis (``make flow-synth``) of the committed RTL reproduces the figures
above. The new RTL, with the handover fix below, gives these figures.

::

  unit                    cells    flops     area um2  macros
  tdi_input                9889     1874      79401.4       4
  tdi_read_engine          8998      870      58389.1       0
  tdi_write_engine        14860     1249      95066.4       0
  total                   57010     6983     399045.0       8

==================== ============ ============ ============ ============
unit                 cells before cells after  area before  area after
==================== ============ ============ ============ ============
tdi (top)                     165          165          802          802
tdi_bank_scheduler         16,903       16,970      122,222      121,794
tdi_clocking                   66           66          579          579
tdi_input                   9,563        9,889       76,539       79,401
tdi_pointer_table             507          497        2,834        2,714
tdi_read_engine             6,349        8,998       44,061       58,389
tdi_release                 5,558        5,565       40,185       40,299
tdi_write_engine            8,554       14,860       62,766       95,066
total                      47,665       57,010      349,988      399,045
==================== ============ ============ ============ ============

The engines grow by 8,955 cells and 261 flip-flops. The growth was not
broken down below the unit level. The write engine now holds seven sums
modulo *N* x *M*, each an adder with a subtractor beside it, and the read
engine four. The bank scheduler's RTL did not change, yet its cell count
moves with edits elsewhere (15,942 cells in the run without the handover
fix, 16,970 with it), so its figure should be read to within about a
thousand cells. In the frozen core of 2,829.46 x 2,020.96 um, the
synthesized area of 0.399 mm2 with 2.28 mm2 of macros gives 46.9%
starting utilization against 45.9%, so the design stays within the frozen
outline. If the growth must come down, the four sums that move on once per
TI block can share one adder over several cycles.

The testbench drives the single-slot map in its hti_full run, which fills
whole regions, and in several phases of its refused run.

The RTL without the handover fix below (55,939 synthesized cells) was taken
once through the flow of commit ca37406 on 8 threads, to see whether it
fits the frozen outline. It did, with these figures at ss. The run's
antenna stage still left the wide-rule clock nets open (see
runs/closure_b10ff87.rst), so it gives no routed sign-off figures, and the
fixed RTL has not been placed.

============================= ================================
step                          figure
============================= ================================
placed cells                  61,619 (52,045 for b10ff87)
placed utilization            48.6%
setup and hold after placing  +0.122 ns and +0.051 ns
after repair with the tree    +0.047 ns and +0.091 ns
at global route               +0.063 ns and +0.106 ns, no overflow
clk_core at the routed tree   1.327 to 1.729 ns, skew 0.402 ns
============================= ================================

Single-slot handover
--------------------

The refused run failed in its phase that hands the single-slot map from
PLP 3 to PLP 2 at one marker, in the same way with Verilator seeds 1, 2
and 3.

::

  BENCH FAIL refused: c7800036 (PLP 3 epoch 15 cell 54) written to bank 3 row 131067, expected address 524282 (bank 2 row 131070)

PLP 2 is handled first at that marker and counts PLP 3 with its pending
settings, which are off, so its settings are accepted as the Interface
specification requires. PLP 3 was still draining its staged cells then.
The write engine keeps one set of single-slot placement registers, and
PLP 2's plp_start loaded them for TI block 0 of PLP 2, so the rest of
PLP 3's cells were placed with PLP 2's shear.

The input unit now has one more step after the checks. A PLP whose new
settings take the single slot stays there until every other PLP whose
active settings hold the single slot has plp_idle high and an empty
staging buffer, and only then are its settings loaded. The acceptance rule
is unchanged, and the wait is given in the Interface specification under
settings changes. The reference model checks layouts and not the order of
a marker, so it did not change. In the table below, "before" is the RTL
without the new step. Of the 1,071 cells added in synthesis, 35 and one
flip-flop are in the input unit, and 1,028 in the bank scheduler, whose
RTL did not change.

============================================ ============ ============
check                                        before       after
============================================ ============ ============
refused run, Verilator seeds 1 to 3          BENCH FAIL   BENCH PASS
other eleven bench runs                      BENCH PASS   BENCH PASS
bench_write_cycles_per_cell (workload)       8.165        8.165
bench_release_cycles_per_cell (workload)     8.061        8.061
bench_release_latency_cycles (latency)       9            9
write and release cycles per cell (hti_full) 8.999, 9.031 8.999, 9.031
synthesized cells                            55,939       57,010
============================================ ============ ============

Sign-off caught 30 of 30 mutants over all modules (two more proved
equivalent) and 19 of 20 in control logic. The survivor keeps the bank
scheduler's prefer_read from loading (enqueue_valid stuck at 0), and no
mutant fell in the new step. Placed timing at ss has not been run on this
RTL.

In-place HTI map
----------------

The RTL was changed again for case R7 of the Design review. An HTI PLP
whose *U* + 1 TI-block slots did not fit above its base fell back to one
slot only with *U* = 1, the cell interleaver off and *N* >= *M*, and every
other such configuration was refused although the store could hold it. Such
a region now takes *U* slots written in place (the in-place map of the
Interface specification), for every *U*, *N* and *M* and with the cell
interleaver on or off. Configurations that fit a spare slot keep their
map and addresses. A second in-place PLP is still refused.

The input unit derives two more fields, *N* x *F* and the shear step of
the diagonal on which the write walk lands when *N* < *M*, with one more
pass of its shift-add multiplier. The write engine keeps the placement of
use *u* as before and derives use *u* - 1 by subtracting
((*F* - *r*) mod *M*) *N*, which it steps with the row. The read engine
keeps *k* *N* times the interleaver's row as a sum stepped with the shift
register, and a sequencer of one modular adder prepares the products of
each new shear. QUEUE_DEPTH stays 8.

A first version kept two full sets of placement sums in the write engine,
one for each use, and gave 77,414 synthesized cells, 27,598 of them in the
write engine. Deriving the second use from the first brought the write
engine to 18,104 cells, and one shared adder in the read engine's sequencer
instead of seven took the read engine from 15,941 to 14,003 cells.

A directed run found one fault on the way. The read engine took the
in-place PLP from the settings, and at a handover both PLPs hold in-place
settings until the old owner's step at the marker. When PLP 2 took the map
from PLP 3 at one marker, the sequencer prepared PLP 2's first TI block
with PLP 3's *N* and *M*.

::

  BENCH FAIL il: PLP 2 released 8180000f (PLP 2 epoch 3 cell 15) where 8180000c (PLP 2 epoch 3 cell 12) was due

The owner is now the PLP whose plp_start came last with in-place
settings. The bench's hti_interleaved phase of hti_full now runs the same
marker, and also hands the map from one interleaved PLP to another.

``make bench`` passed every run (15 of 15 items) with the new RTL and the
bench's new hti_interleaved, hti_units and hti_narrow phases of hti_full.

================================================ ============ ============
check                                            before       after
================================================ ============ ============
bench_write_cycles_per_cell (workload)           8.165        8.165
bench_release_cycles_per_cell (workload)         8.061        8.061
bench_release_latency_cycles (latency)           9            9
write and release cycles per cell (hti_full)     8.999, 9.031 8.999, 9.031
hti_interleaved, 1,000 x 3 cells, 2 real         refused      9.424, 9.703
hti_units, 12 x 4 cells in 3 units, beside three refused      7.875, 8.339
hti_narrow, 3 x 8 cells in 2 units, beside three refused      7.887, 8.242
================================================ ============ ============

==================== ============ ============ ============ ============
unit                 cells before cells after  area before  area after
==================== ============ ============ ============ ============
tdi (top)                     165          165          802          802
tdi_bank_scheduler         16,970       16,829      121,794      121,906
tdi_clocking                   66           66          579          579
tdi_input                   9,889       10,661       79,401       85,671
tdi_pointer_table             497          494        2,714        2,631
tdi_read_engine             8,998       14,070       58,389       88,139
tdi_release                 5,565        5,597       40,299       40,450
tdi_write_engine           14,860       18,128       95,066      112,720
total                      57,010       66,010      399,045      452,898
==================== ============ ============ ============ ============

The engines grow by 8,340 cells and the input unit by 772, with 516 more
flip-flops (7,499 in all), 152 of them for the two new settings fields of
the four PLPs. The bank scheduler's RTL did not change. Two syntheses of
the same logic, before and after edits to comments alone, gave 66,225 and
66,010 cells. In the frozen core of 2,829.46 x 2,020.96 um, 0.453 mm2 of
cells and 2.28 mm2 of macros give 47.7% starting utilization against
45.9% at the freeze. The write engine's load stage now passes a modular
subtraction ahead of the slot offset's adder, and the read engine's push
stage a modular addition. Placed timing at ss follows below.

Sign-off caught 29 of 30 mutants over all modules (two more proved
equivalent) and 18 of 20 in control logic. Twenty-nine mutants fell in the
four changed files, and all but one were caught. The survivors keep a
memory write address bit of the bank scheduler's eligibility table
inverted, keep its prefer_read from loading (as in the run above), and
write column_step in every phase of the read engine's sequencer at count 2.
The last one cannot show at a port, because the step is written again
before the sequencer ends and an interleaved in-place PLP reads nothing
while it runs, so no test was added for it.

Placement of this RTL (``make flow-place``) then missed setup
at ss by 0.119 ns, with a TNS of -0.940 ns. Every failing endpoint was in
the read engine, at the end of a path of about 40 cells from single_plp.
That register selected the in-place PLP's settings and shift register,
and the path went on through the feedback and carry bits and the choice of
row_step into the modular adder of row_product, or through the operand
choice and a subtraction into the sequencer's adder.

::

  Startpoint: u_read_engine/single_plp[0]$_SDFFE_PP0P_
  Endpoint: u_read_engine/row_product[10]$_SDFFE_PP0P_
                                   -0.12   slack (VIOLATED)

The read engine now keeps a registered copy of the in-place PLP's *N*,
*N* x *M* and *W*, with the tap and top-bit masks of its shift register,
loaded from the PLP that owns the map in the next cycle. The sequencer
takes *N* x *M* less the carry sum and less the shear from two registers
that settle during the 15 wrap steps. row_product adds each step one
cycle after the shift register moves, which no load can see because a PLP
is picked only when its register is in range and has not just been
consumed. The pick order and every request stay as they were. Built
against the old and the new read engine, the testbench printed the same
lines, apart from Verilator's own timing, in all twelve runs with
Verilator seeds 1 and 2, and ``make bench`` passed all 15 items.

Placed again, the read engine's worst endpoint has 0.854 ns of slack, on
the sequencer's adder. The flow's WNS of +0.053 ns is now set by the
scan_en tree to the bank scheduler's scan flops, which the flow times with
scan_en free and which had +0.023 ns before. With scan_en held low as in
sign-off, the worst path runs from freed_row through the write engine to
the input unit's staging level, at +0.343 ns. The input unit's worst
endpoint had +0.433 ns before.

=========================================== ============ ============
figure                                      before       after
=========================================== ============ ============
synthesized cells, read engine              14,070       14,561
synthesized cells, total                    66,010       66,804
flip-flops                                  7,499        7,623
placed cells                                73,985       73,891
placed utilization                          50.1%        50.0%
setup WNS at ss after placing               -0.119 ns    +0.053 ns
setup TNS at ss after placing               -0.940 ns    0.000 ns
hold WNS after placing                      +0.050 ns    +0.051 ns
worst read engine endpoint                  -0.119 ns    +0.854 ns
worst row_product endpoint                  -0.119 ns    +2.451 ns
worst path with scan_en low                 -0.119 ns    +0.343 ns
=========================================== ============ ============

Sign-off caught 29 of 30 mutants over all modules (two more proved
equivalent) and 18 of 20 in control logic, with the same three survivors
as above. Two mutants fell in the new registers, and both were caught. The
placed design has not been taken through the clock tree or routing.

The Icarus run of ``make four-state`` then refused the read engine, which
used row_product before its declaration and took enum values through a
ternary. Declaring it earlier and writing the choices out as case
statements changed no function, but synthesis then gave another netlist:
66,407 cells (read engine 14,417, input unit 10,749, write engine 18,113),
still 7,623 flip-flops. Placed by ``make flow-place`` of the closing run,
it has 73,411 cells at 50.0% utilization, and setup at ss misses by
0.066 ns (TNS -2.055 ns) on the path from the read engine's freed_row
through the write engine to the input unit's core_word enables, with
ideal clocks. The repair after the clock tree gave +0.105 ns. The closing
run on this netlist is recorded in runs/ with its own record.

Release 1.1 area recovery
-------------------------

Release 1.1 recovers area in the RTL with the function unchanged, the
testbench locked (tb/tdi_tb.sv equals the locked copy, which
``signoff lock`` compares) and the outline, macros and constraints of
1.0. runs/area_1p0.rst has the area of 1.0 by register and the plan, and
runs/area_mapping.rst the mapping trial that the plan began with. The
design review keeps the plan's review (A1 to A13).

Each change below was made on its own and kept only once the locked
testbench passed on it. Every one of the twelve throughput windows that
the testbench prints gave exactly 1.0's counts of cycles, writes and
releases after each change, and the latency run 9 cycles (make bench on
the commits named). Synthesis is ``make flow-synth`` with the 1.0
mapping, in um2 of the ss Liberty.

.. list-table::
   :header-rows: 1

   * - change (commit)
     - unit
     - area after (um2)
     - check beside the testbench
   * - 1.0 (6325839)
     - total
     - 455,889
     - closure_adbc3a4
   * - CTI handover wait (07ce8da)
     - input
     - with S1
     - make handover, which fails without the wait
   * - one copy of the CTI and in-place settings, S1 (1a8af8a)
     - input
     - 76,702
     - none beyond the testbench (the unit's ports are unchanged)
   * - shared step, fold and push adders, R1 (a3d9bb6)
     - read
     - 84,433
     - Yosys equivalence, every register in every cycle (1,659 cells proved)
   * - three in-place lanes, W1 (1572c86)
     - write
     - 93,352
     - SBY k-induction, every port in every cycle
   * - entries in place with ranks, window check at the candidates, B1
       and B2 (af62f5c)
     - bank
     - 98,641
     - lockstep run against 1.0, every port and pick in every cycle,
       QUEUE_DEPTH 8 to 32

By unit, from 1.0 to af62f5c:

==================== ============ ============ ============ ============ ======== ========
unit                 cells before cells after  area before  area after   flops    flops
                                                                         before   after
==================== ============ ============ ============ ============ ======== ========
tdi (top)                     165          165          802          802        0        0
tdi_bank_scheduler         16,815       10,868      121,882       98,641    2,119    1,987
tdi_clocking                   66           66          579          579       13       13
tdi_input                  10,749        9,712       86,064       76,702    2,065    1,666
tdi_pointer_table             494          494        2,631        2,633       23       23
tdi_read_engine            14,417       12,702       91,504       83,415    1,232    1,232
tdi_release                 5,588        5,597       40,276       40,450      835      835
tdi_write_engine           18,113       14,076      112,150       93,205    1,336    1,339
total                      66,407       53,680      455,889      396,427    7,623    7,095
==================== ============ ============ ============ ============ ======== ========

After the closure trial of af62f5c (runs/closure_af62f5c.rst) showed two
read-engine paths 0.5 ns late at global route, commit 2c45b5b registers the
step's end tests at the load and gives the fold stage its two separate
sums back. The read engine then holds 1,209 flip-flops and 83,801 um2, and
the total is 53,283 cells and 395,604 um2 (46.73%). The testbench windows
are unchanged. The Yosys proof of R1 no longer closes on this version (19
unproven cells, on the step's result), because the new registers hold a
relation to current and work that equiv_induct does not use. It was not
replaced by another proof, and the testbench is the check of this change.

The release unit and the pointer table did not change, and their figures
move by a few hundred um2 with edits elsewhere, as before.

Commit a1aee8f, the RTL of release 1.1, declares the bank scheduler's
last_served as a packed array. As an unpacked array synthesis had made it
a memory of two words of four bits, whose flip-flop names sign-off's rtl
check could not pair with the RTL (runs/closure_a1aee8f.rst). The function
is unchanged, and the testbench and the rtl check pass. Synthesis then
gives 53,587 cells and 397,910 um2 (46.77%), 2,306 um2 more than 2c45b5b:

==================== ============== ============== ============== ==============
unit                  cells 2c45b5b  cells a1aee8f   area 2c45b5b   area a1aee8f
==================== ============== ============== ============== ==============
tdi_bank_scheduler           10,402         10,578         97,041         98,467
tdi_read_engine              12,788         12,867         83,801         84,852
tdi_write_engine             14,059         14,108         93,597         93,425
other units                  16,034         16,034        121,166        121,166
total                        53,283         53,587        395,604        397,910
==================== ============== ============== ============== ==============

The read engine's RTL did not change, so its 1,051 um2 is ABC's mapping,
which varies with the rest of the netlist.

The synthesized area is 59,462 um2 (13.0%) less than 1.0 and 12,727 cells
fewer. With the macros it starts at 46.74% utilization in the frozen
core, against 47.78% for 1.0 and the specification's 46%: 42,334 um2 of
cells over the 354,076 um2 that 46% allows. The plan's RTL items came to
57,447 um2 of the 78,700 estimated (S1, which was in reserve, included):

===== ============ ==========
item   estimate     measured
===== ============ ==========
S1     12,700        9,362
R1      8,000        6,847
W1     29,000       18,400
B1+B2  29,000       22,838
===== ============ ==========

The measured figure of each item is the area of its own unit in the
synthesis before its commit less that after it. W1 fell short because the operand selects ahead of the three
lanes take much of what the nine separate sums took. B2 fell short
because each candidate's tag select and compare cost about 10,000 um2 in
all, against the plan's 7,200.

The changes in detail:

* CTI handover wait. Not an area item. The plan's review found that 1.0
  let CTI pass from one PLP to another at one marker while the old PLP
  still had cells staged (A6 of the Design review). A PLP entering CTI now
  waits in the input unit until every other PLP whose current settings are
  not off has drained, and one entering HTI waits for a CTI PLP. The
  testbench is locked, so the case is checked by tests/cases/handover
  (``make handover``, in CI), which fails on a copy without the wait.
* S1. The input unit keeps one copy of the settings that only a CTI PLP
  uses (rows, start row, FEC-block start, warm-up count and the two row
  bases) and of the two that only the in-place PLP uses, loaded with that
  PLP's settings, and every PLP's settings show the copy. 399 flip-flops
  fewer. The engines read those fields only for the PLP in that mode.
* R1. The read engine's cell step forms its sums in one modular adder and
  a second one for the cases that need two sums at once, the fold stage
  shares one adder between the sheared and the plain address, and the push
  stage takes its compare from the sign of its subtraction.
* W1. The write engine forms its in-place sums in three shared modular
  lanes, the step's case flags are registered a cycle early, and
  landing_zero takes its sum in the cycle after the frame end that closes
  a use, which no load or step shares. The load keeps its own subtractor,
  because its sum feeds cell_offset.
* B1 and B2. A bank queue entry stays where it is written and keeps its
  rank among its PLP's entries in the bank. The rank-0 entry is the PLP's
  candidate, and in the cycle when it leaves, the rank-1 entry already is.
  Each bank checks its four candidates against their windows, with the
  release pointer registered as in 1.0, and a pick keeps only its PLP, so
  the request registers read the chosen entry in place through the 4:1
  select by mem_slot_bank.

The equivalence proofs and the lockstep run were made during development
with Yosys 0.69 (equiv_simple and equiv_induct), SBY with Yices and
Verilator, each also run once on a broken copy, which failed. They are not
kept in the repository.

Sign-off's coverage and mutants ran with each change, and CI ran them on
commits 8c50462 (RTL of af62f5c with the Icarus fix) and f19ce3a (RTL of
2c45b5b) with the same result: line coverage 99.86% (1,401 of 1,403 lines
on f19ce3a) and branch coverage 99.64% (548 of 550), and 28 of 30 mutants over all modules (one more proved equivalent) and 19 of
20 in control logic caught, against 30 of 30 and 19 of 20 on 1.0. The
survivors:

* the bank scheduler's full flag for bank 1 with last_free inverted
  (``last_free[bank] & enqueue_here[bank]`` in the logic of queue_full),
  new with B1. It marks bank 1 full too early and only throttles the
  ports, so no testbench check sees it.
* bit 10 of subtract_modulo's result stuck at 0 in the write engine's
  single_place (tdi_pkg.sv), new in this sample. The load's subtraction
  is the same as in 1.0. Why the
  testbench misses it was not analysed.
* the read engine's PREPARE_STEPS case match stuck at 1, 1.0's survivor.

The first two need better tests, which wait until the testbench is
unlocked after 1.1.

Placed timing at ss, with scan flops, clock gates, 5% derate, 0.4 ns
uncertainty and ideal clocks (``make flow-place`` on 8 threads, flow of
the commit named):

============================== ========= ========= ========== ===========
RTL                             WNS (ns)  TNS (ns)  placed     placed
                                                    cells      area (um2)
============================== ========= ========= ========== ===========
1.0 (closure_adbc3a4)            -0.066    -2.055     73,411     583,357
a3d9bb6 (handover, S1, R1)       -0.006    -0.016     70,915     563,956
af62f5c (all items)              -0.251    -3.720     61,425     524,016
============================== ========= ========= ========== ===========

The worst path of af62f5c is 1.0's: from the read engine's freed_row
through the write engine's in-place write check and stage_pop to the input
unit's staging_level. The worst path that W1 added ends at the write
engine's place, at -0.10 ns. Both are within 5% of the period (0.625 ns),
and the repair with the tree and routing is left to recover them, as it
recovered 1.0's. A version of W1 that also shared the load's subtraction
placed at -0.231 ns, with -0.22 ns on its cell_offset path, and was not kept.

The throughput windows that the testbench measures are the workload, the
two fec5 windows, both phases of hti_full, hti_interleaved, hti_units and
hti_narrow, and the 600-cell hti_interleaved window. No window measures
single-PLP CTI, FEC blocks of more than 600 cells, or a PLP that restarts
at a marker while others run.

Register clock gating (release 1.2)
-----------------------------------

The RTL of release 1.2 gates the clock of every clk_core register group of
four or more flip-flops that loads under one condition (Register clock
gating in the plan). Each gate is a tdi_register_gate (sdlclkp_1, test
enable on scan_en) in the RTL. The input unit's core_word stays ungated
(R2 of the Design review), and the release unit's head registers are
gated by u_exchange_head_gate, which the flow feeds from the clock root.

==================== ======= ======== ============ ============ ==========
unit                  gates   gated    area before  area after   change
                              flops    (1.1, um2)   (um2)        (um2)
==================== ======= ======== ============ ============ ==========
input unit             59     1,459      76,702.2     63,503.2   -13,199
write engine           24     1,315      93,425.4     80,476.9   -12,949
read engine            30       938      84,851.5     76,351.8    -8,500
pointer table           1        10       2,632.5      2,723.9       +91
bank scheduler         32     1,664      98,466.9     82,804.7   -15,662
release unit           11       191      40,450.1     38,823.8    -1,626
clocking, top           0         0       1,381.3      1,381.3         0
total                 157     5,577     397,910.0    346,065.6   -51,844
==================== ======= ======== ============ ============ ==========

The areas are those of ``make flow-synth`` (build/flow/reports/synth_cells.txt)
on the integrated RTL. Synthesis gives 48,749 cells (53,587 in 1.1) and
7,072 flip-flops, of which 286 are still enable flip-flops: the clk_eq
skid words, core_word, the clk_dm stage, the write engine's current fields
that its step logic holds in some cases, and groups of fewer than four.
The floorplan then starts at 45.86% utilization in the frozen core,
against 46.77% in 1.1 and the specification's 46%, with 8,010 um2 to spare
below 354,076 um2. Gated flip-flops are those of the synthesized netlist
whose clock pin is on a gate's output.

The bank queue entries now sit in the scheduler's generate blocks
(g_bank[b].g_entry[p].entry_*), and the engines keep each per-PLP context
in a local register of its generate block, so the flip-flops of those
groups have new names in the netlist.

On this RTL, sign-off's coverage and mutants (``signoff run --only
coverage,mutants`` on 4 threads) passed: 99.86% of lines and 99.65% of
branches, 26 of 30 mutants and 19 of 20 in control logic caught. The
draw changed with the new code. Its survivors are 1.1's last_free and
single_place mutants and three new ones: plp_start[2] inverted in the read
engine's freed_clear, the clock of the gate of bank 0's entry 0 inverted at
the gate cell of bank 3's entry 2, and the condition that clears
freed_column stuck at 1. They wait for better tests until the testbench is
unlocked.

Placed at ss with scan flops, the gates, 5% derate and 0.4 ns uncertainty
(``make flow-place``, ideal clocks, gating checks included), this RTL gave
setup +0.036 ns and hold +0.052 ns, and +0.088 ns and +0.051 ns with the
copies of arrangement 3 made before placement (runs/cts_gated.rst).

Bank scheduler registers kept by name (release 1.2)
---------------------------------------------------

Sign-off's rtl check failed on the layout of closure_6f0b729: it found 48
registers of the RTL and 59 of the final netlist without a partner, and
2,291 next states then differed. The netlist showed the cause. Synthesis
had inferred the scheduler's unpacked ``occupied`` array as a memory and
merged its words two banks to a word, so its flip-flops were named
``occupied[0..1][0..15]`` where the RTL has ``occupied[0..3][0..7]``, and
``pick_chosen`` came out as two words of two bits in the same way. The
check paired ``occupied[1][0..7]`` of the netlist, which holds bank 2, with
bank 1 of the RTL. Release 1.1's netlist, which the check passed, kept the
RTL's names.

The change declares ``occupied``, ``pick_chosen``, ``pick_valid``,
``pick_plp`` and ``leave_here`` as packed arrays, as 1.1 did for
``last_served``. Icarus cannot index a packed array by two loop variables,
so the logic reads ``occupied`` through an unpacked combinational view,
and each bank's positions are written as one vector, the append first as
before. The function is unchanged. On this RTL, run on 3 threads:

=========================================== =========================================
check                                        result
=========================================== =========================================
``make lockstep`` against 1.1 (a1aee8f)      LOCKSTEP PASS, 15 runs, no mismatch, the
                                             same cycle counts as runs/lockstep_gated.rst
``make bench`` (locked bench)                PASS, 15 of 15; 8.165 and 8.061 cycles per
                                             cell, latency 9, as before
``make four-state``, ``make handover``       FOUR-STATE PASS, HANDOVER PASS
rtl check on the synthesized netlist         PASS, 7 of 7 items (``signoff run --only
                                             rtl`` on a copy of signoff/tdi.toml that
                                             reads the floorplan database)
sign-off coverage and mutants                PASS: 99.865% of lines, 99.649% of
(``--only coverage,mutants``)                branches; 26 of 30 mutants (one more
                                             proved equivalent) and 19 of 20 in
                                             control logic caught
=========================================== =========================================

The mutant survivors are the five listed above for the gated RTL:
plp_start[2] in freed_clear, last_free[1] in the full flag, the clock of
bank 0's entry 0 gate inverted at bank 3's entry 2 gate, bit 10 of
single_place stuck at 0 and the condition that clears freed_column stuck
at 1. They still wait for the testbench to be unlocked.

Synthesis by unit (``make flow-synth``, build/flow/reports/synth_cells.txt),
before on the RTL of 6f0b729:

==================== ============ ============ ============ ============
unit                 cells before cells after  area before  area after
                                               (um2)        (um2)
==================== ============ ============ ============ ============
tdi (top)                     165          165        802.0        802.0
tdi_bank_scheduler         10,750       10,087     82,804.7     79,970.4
tdi_clocking                   66           66        579.3        579.3
tdi_input                   7,447        7,457     63,503.2     63,474.2
tdi_pointer_table             505          494      2,723.9      2,484.9
tdi_read_engine            12,052       11,931     76,351.8     76,242.5
tdi_release                 5,525        5,525     38,823.8     38,823.8
tdi_write_engine           12,239       12,327     80,476.9     80,574.4
total                      48,749       48,052    346,065.6    342,951.5
==================== ============ ============ ============ ============

The flip-flops stay 7,072. Units whose RTL did not change move by up to
240 um2, as synthesis of this design does from run to run of different
RTL (see the bank scheduler's note above). The floorplan starts at 45.80%
(342,893 um2 of cells in the floorplan's count), 11,183 um2 below the
354,076 um2 that 46% allows.
