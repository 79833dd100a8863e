Release notes
=============

After release 1.3
-----------------

The RTL and the layout are release 1.3's. The testbench's reset run ends
with 24 resets sampled at consecutive offsets from the last cell of a TI
block, across the start of its reads, and the sign-off configuration
plants the read engine with load_valid left out of its reset as a fault
that the reset run must catch (runs/reset_reads.rst). CI runs the faults
check. ``signoff run signoff/tdi.toml --release`` at commit 8134ca3, on the
layout rebuilt from an empty build folder, ended in SIGNOFF PASS (32
groups passed, the record's 17 figures matched, nothing pending).

Release 1.3
-----------

Release 1.3 mends two defects of release 1.2.1 in the RTL and lays the
block out again on the frozen outline, floorplan, grid and flow of
release 1.2, with a clock ECO added to the flow's ECO stage
(runs/closure_a86b79c.rst). ``signoff run signoff/tdi.toml --record`` on
that layout ended in SIGNOFF PASS (30 groups) and wrote runs/signoff.csv,
and ``signoff run signoff/tdi.toml --release`` at commit cd719a6 ended in SIGNOFF PASS (31 groups passed, the record's 17 figures matched, nothing pending; 88 minutes on 4 jobs). ``make signoff`` from a fresh clone of commit a86b79c, fast-forwarded to 3a9537c before any step that the later commits change, with an empty build/ and HOME on 8 threads, passed every step in 268 minutes beside the other runs, rebuilt this layout (final DEF and netlist equal, GDS equal by geometry), and its sign-off command ended in SIGNOFF PASS with the lock and the record (runs/clean_rebuild_a86b79c.rst). Release 1.3 is the commit that records that run, which changes only documents and records from 3a9537c.

What changed
~~~~~~~~~~~~

- Virtual FEC blocks. A/322's twisted block interleaver places the
  virtual FEC blocks of a TI block ahead of the data FEC blocks, and 1.2.1
  placed them behind, so every HTI PLP with *F* < *M* was released in the
  wrong order (A/327's worked case of *N* = 4, *M* = 3, *F* = 2 came out as
  b c d a f g h e). The Interface specification, the reference model, both
  engines and the testbench now put the virtual columns first. The store
  still keeps FEC block *c* in column *c* of its slot, so the spare-slot
  map is unchanged, and the in-place map becomes
  ((*c* - *u* *r*) mod *M*) *N* + *r*. With *F* = *M* nothing changes.
- Reset. The stop and reset states of the reset sequence ended after 8
  core cycles, whatever the divider did, so sync pulses could keep the
  demapper port taking a cell at the edge where the clk_core registers
  were reset, and keep the clk_dm registers (dm_last, dm_plp) out of
  reset. Each state now also waits for an edge of clk_eq and of clk_dm,
  or for four cycles without sync. Without sync pulses in the way the
  sequence is the one of 1.2.1.
- Testbench. The latency run ends with A/327's case (order typed in) and a
  PLP of *N* = 30, *M* = 5, *F* = 3, *U* = 2 beside it, and the reset run
  ends with resets that sync pulses stretch. Each fails on 1.2.1's RTL.
  ``make four-state`` also runs with the opening sync as the only one, and
  ``make hold-back`` measures how long in_ready stays low at in-place frame
  starts and at markers (runs/hold_back.rst).
- Layout. The new RTL was routed with release 1.2's flow (the route
  stage's guide check now allows a wide-rule clock net's guides 35% of its
  pin box beyond it, not 25%). The tree builder gave the clocking unit's
  registers, three more of them in this RTL, two leaves near the clock
  root, and clk_core's skew at ss read 0.621 ns. The ECO stage now times
  each clock leaf that arrives more than 0.56 ns before the latest
  register and puts another buffer of the same pins in its driver's place:
  here a clock delay buffer (clkdlybuf4s18_2) and a clkbuf_4 in place of
  two clkbuf_16. A lockup latch opens at the falling edge, which reaches
  it earlier: the one on the clkbuf_4 leaf opened 0.701 ns before the
  latest register, and sign-off's clock_skew_ns read 0.668 ns. The clock
  report and the ECO now count each latch at the edge that opens it, and
  the ECO gives such a latch a clock buffer of its own (here a clkbuf_1).
  The skew at ss reads 0.567 ns with the latches counted, and sign-off's
  clock_skew_ns 0.549 ns.
- Documents. The Interface specification states the reset edges with sync
  pulses in the way, the release bound per sync pulse, the time from a
  drained marker to the next word, the window of the throughput figure,
  how long in_ready can stay low, when a PLP counts as ready at the
  release, the fields of 0 after reset, that every setting holds until
  a marker, and that a PLP that has entered CTI is drained only once the
  pointer table's clear has ended. Its interleaving units are not checked against A/322's
  convolutional delay line, which was not available, and it says so.

=================================== ==================== ====================
figure                              release 1.2          release 1.3 run
=================================== ==================== ====================
workload, write and release         8.165, 8.061         8.189, 8.049
latency, core cycles                9                    9
synthesized area, cells             342,952, 48,052      342,751, 48,182
final cells, cell area              64,444, 521,555      63,417, 514,801
clk_core at ss, skew                2.317-2.810, 0.493   2.202-2.769, 0.567
mutants, all and control            27/30, 19/20         26/30, 19/20
power on the workload, clock        80.40, 12.76 mW      79.84, 12.20 mW
setup and hold slack                +0.211, +0.099 ns    +0.112, +0.108 ns
=================================== ==================== ====================

Release 1.2.1
-------------

Release 1.2.1 is release 1.2's block, unchanged: the same RTL (commit
734ed33), constraints, flow, floorplan and layout (runs/closure_ce4ae8d.rst).
It settles the open items of 1.2's record by test, proof and analysis, and
says plainly which stay open. ``signoff run signoff/tdi.toml --record`` on the
layout with 1.2.1's testbench ended in SIGNOFF PASS (30 groups) and left
runs/signoff.csv unchanged, and ``signoff run signoff/tdi.toml --release`` at
commit 59da1b2 ended in SIGNOFF PASS (31 groups passed, the record's 17 figures
matched, nothing pending). ``make signoff`` from a fresh clone of commit
119df6b with an empty build/ and HOME passed every step in 142 min 49 s on
8 threads and rebuilt 1.2's layout (runs/clean_rebuild_119df6b.rst).
Release 1.2.1 is commit a56238e, which records that rebuild. To rebuild it, clone
the repository, check out that commit and run ``make signoff``. Release 1.2
stays commit 712f5a6, 1.1 commit 0b541cd and 1.0 commit 6325839, each
rebuilt the same way.

What changed
~~~~~~~~~~~~

- Testbench. The hti_full run ends with a new phase: PLP 2 in place at the
  top of the store in 2 units, first with 600 x 2 cells and then with
  600 x 3 cells, the cell interleaver on and one virtual FEC block, each
  checked cell by cell against the reference model over 6 frames. Every
  other log is equal to 1.2's, hti_full's is equal up to the phase's first
  line, and the bench's figures are 1.2's (8.165 and 8.061 cycles per cell
  written and released on the workload, latency 9 cycles). The twelve runs
  took 23.8 s together in the release run of 1.2.1 (1.2: 25.3 s, on
  another load of the machine).
- Proofs, outside CI. ``make mutant-proofs`` proves the bank scheduler with
  one entry's gate clock inverted equivalent to 1.2's at every output, and
  ``make handover-proof`` proves that the input unit's HTI wait never alone
  holds back a new HTI PLP. Each has a broken target that must end in a
  counterexample.
- Analyses, outside CI. ``make sram-margin`` reports the SRAM slack by arc
  class and the macro figures that the block tolerates, and ``make
  cell-interleaver-compare`` compares the model's cell interleaver with a
  third-party statement of A/322's generator.

What was found
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item of 1.2
     - Finding
     - Record
   * - bit 10 of the write engine's single_place stuck at 0
     - caught by the new phase, so sign-off's draw catches 27 of 30 (1.2: 26)
     - runs/survivor_trace_write.rst
   * - last_free inverted in bank 1's full flag
     - delays and reorders memory requests only, which the specification
       leaves free; stays a survivor
     - runs/survivor_trace_write.rst
   * - plp_start[2] inverted in freed_clear, and freed_column's clear
       stuck at 1
     - both only hold an in-place PLP's writes back longer, never early,
       with no hang and no figure over its limit at full input rate; the
       ports differ in timing, so no equivalence proof; both stay survivors
     - runs/survivor_trace_read.rst
   * - clock of one bank queue entry's gate inverted
     - proved equivalent at every output of the bank scheduler (ABC's
       dprove, induction depth 1, from a start of zeros with scan_en low)
     - runs/mutant_proofs.rst
   * - 1.0's PREPARE_STEPS mutant
     - full proof undecided; column_step proved equal wherever it is read;
       stays a survivor
     - runs/mutant_proofs.rst
   * - HTI wait of the CTI handover fix
     - no case from the specification fails without it; proved never the
       only condition holding the new PLP on the input unit (SBY, k-induction)
     - runs/handover_hti_wait.rst
   * - cell interleaver's generator
     - differs from a third-party statement of A/322's generator at every
       ATSC cell count; the block follows its own specification
     - runs/cell_interleaver_generator.rst
   * - SRAM margin
     - read data +2.816 ns at ss; inputs +0.760 ns of setup at ss and
       +0.271 ns of hold at ff; tolerated 3.280 ns clock to output, 0.863 ns
       setup and +0.215 ns hold, above the typical figures times the kit's
       ratios of like cells
     - runs/sram_margin.rst

Still open
~~~~~~~~~~

- Four mutant survivors of sign-off's draw (last_free, the gate clock that
  the project's proof settles but sign-off's does not, and the two of
  freed_clear and freed_column) and 1.0's PREPARE_STEPS mutant.
- The cell interleaver is not A/322's. Making it so is a functional change
  of the specification, the model, both engines and the testbench.
- The read data's tolerated 3.280 ns lies below the 5.56 ns that the kit's
  doubtful 100 C view of another macro of the same compiler would give.
- The other items of 1.2 below (placement timing, the route lock, case R7,
  the SRAM estimates, the Murphi queue depth and the repeated code).

Release 1.2
-----------

Release 1.2 is release 1.1's block with the clock of its clk_core register
groups gated, on the same outline, macro places, grid and constraints,
with the same function at every port. The RTL of commit 734ed33 gates
5,577 flip-flops behind 157 register gates, synthesizes to 342,952 um2 and
48,052 cells (1.1: 397,910 um2 and 53,587), and starts at 45.80%
utilization in the frozen core, which meets the specification's 46%
(1.1: 46.77%, a miss). On the workload at tt it draws 80.40 mW, 12.76 mW
of it in the clock network, against 1.1's 112.56 and 25.11 mW.

Release 1.2 is commit 712f5a6. To rebuild it, clone the repository, check
out that commit and run ``make signoff`` (about two hours on 8 threads;
runs/clean_rebuild_dc30dcb.rst).

These notes carry the figures of the closing run (runs/closure_ce4ae8d.rst)
on the RTL of commit 734ed33 with the flow of commit ce4ae8d, and the views
committed at dc30dcb. ``signoff run signoff/tdi.toml --record`` on that
layout ended in SIGNOFF PASS (30 groups) and wrote runs/signoff.csv, and
``signoff run signoff/tdi.toml --release`` at commit dc30dcb ended in
SIGNOFF PASS (31 groups passed, the record's 17 figures matched, nothing
pending). The start of 45.80% meets the specification's 46%, so
signoff/pending is empty and the block is signed off at every target.

Changes from 1.1
~~~~~~~~~~~~~~~~

- Register gates. Every clk_core register group of four or more
  flip-flops that loads under one condition runs on a tdi_register_gate
  (sdlclkp, test enable on scan_en); the input unit's core_word stays
  ungated, and the release unit's head registers hang on their own gate
  fed from the clock root (runs/rtl_freeze.rst). The bank scheduler's
  occupied, pick_chosen, pick_valid, pick_plp and leave_here registers are
  packed arrays, so that synthesis keeps their names.
- Copies and their placement. Global placement makes 604 copies of the
  register gates, so that each of 760 groups of at most eight registers
  (in name order) has a gate cell of its own, draws each group to its
  centroid after the first global placement, holds it and restarts the
  placer, with each copy's clock pin timed 0.47 ns ahead of its registers.
  The tree splits the groups that placement split, which gives 768 copies. A copy holds a
  median of 8 registers (tenth percentile 4), its farthest register is
  18.6 um away at the median and 43.5 um at most, and 8 of 760 groups were
  split by place.
- Clock tree. Each branch line drives at most eight taps, a tap's few
  ungated registers get a leaf buffer of their own, a tap takes at most 16
  loads, and the exchange gate is an sdlclkp_4 (runs/cts_by_gate.rst).
- Routing. Global routing gives up 5 points less on met1 and met3, and the
  route stage locks the cells of the wide-rule clock nets and judges their
  guides before the detailed route (runs/closure_ce4ae8d.rst).
- Views. The timing models' output tables move their load axis by the
  pin's capacitance, so the models agree with the flat block within 1 ps
  (runs/views_model_outputs.rst).
- Floorplan rules. The start must lie between 45% and 46%.
- ``make lockstep`` compares the RTL of the working tree with 1.1's at
  every port in every cycle of every bench run.

Cells and area by unit, from synthesis (``make flow-synth``; 1.1's from
its rebuild from commit 0b541cd):

==================== ============ ============ ============ ============
unit                 cells 1.1    cells 1.2    area 1.1     area 1.2
                                               (um2)        (um2)
==================== ============ ============ ============ ============
input unit                  9,712        7,457     76,702.2     63,474.2
write engine               14,108       12,327     93,425.4     80,574.4
read engine                12,867       11,931     84,851.5     76,242.5
pointer table                 494          494      2,632.5      2,484.9
bank scheduler             10,578       10,087     98,466.9     79,970.4
release unit                5,597        5,525     40,450.1     38,823.8
clocking, top                 231          231      1,381.3      1,381.3
total                      53,587       48,052    397,910.0    342,951.5
==================== ============ ============ ============ ============

======================================= ===================== =====================
figure                                  release 1.1           release 1.2
======================================= ===================== =====================
starting utilization                    46.77%                45.80%
cells, placed and routed                60,788 and 69,273     54,974 and 64,444
cell area of the final layout           588,240 um2           521,555 um2
power on the workload at tt             112.56 mW             80.40 mW
clock network's power                   25.11 mW              12.76 mW
setup and hold slack, sign-off          +0.222 and +0.111 ns  +0.211 and +0.099 ns
clk_core insertion at ss, extracted     2.136 to 2.649 ns     2.317 to 2.810 ns
clk_core skew at ss                     0.513 ns              0.493 ns
clk_core insertion at ff                0.820 to 1.010 ns     0.869 to 1.042 ns
worst exchange pair, ss and ff          0.169 and 0.093 ns    0.285 and 0.147 ns
coverage, lines and branches            99.857% and 99.636%   99.865% and 99.649%
mutants, all and control                28 of 30, 19 of 20    26 of 30, 19 of 20
======================================= ===================== =====================

Still open
~~~~~~~~~~

- Five mutants survive sign-off's draw (listed in the README); their tests
  wait until the testbench is unlocked.
- Placement reads -0.230 ns at ss on the scan_en broadcast, worse than
  1.1's -0.148 ns; the repair after the tree recovers it.
- The route stage's lock kept two of three detoured clock nets of the
  earlier layout compact; its guide check stops the flow on the third kind.
- The items of 1.1 below that are not listed as fixed.

Release 1.1
-----------

Release 1.1 is release 1.0's block with the same function in less logic,
on the same outline, macro places, grid and constraints. The RTL of
commit a1aee8f synthesizes to 397,910 um2 and 53,587 cells, against 1.0's
455,889 um2 and 66,407, and starts at 46.77% utilization in the frozen
core, against 47.78%. The specification's 46% (354,076 um2) is not met:
the release misses it by 43,834 um2, and the planned size is corrected to
these figures. Three attempts at 46% are recorded in the README. Release
1.1 is the one of them that passed everything that 1.0 passes. It draws
112.6 mW on the workload at tt, against 1.0's 116.4 mW.

Release 1.1 is commit 0b541cd. To rebuild it, clone the repository, check
out that commit and run ``make signoff`` (about 75 minutes on 8 threads).

These notes carry the figures of the closing run (runs/closure_a1aee8f.rst)
on the RTL of commit a1aee8f with the flow of commit f80ee6f, and the views
committed at a2005e8. ``signoff run signoff/tdi.toml --record`` on that
layout ended in SIGNOFF PASS (30 groups) and wrote runs/signoff.csv, and
``signoff run signoff/tdi.toml --release`` at commit f8b5e52 ended in SIGNOFF PASS (31 groups passed, the record's 17 figures matched, nothing pending).

Release 1.1 passes every check of the sign-off command, but it misses the
specification's 46% starting utilization, which the floorplan rules measure
and the command does not. It is therefore not signed off at every target,
and the miss stands in signoff/pending under the project's own key
start_utilization (46.77% against 46%, 43,834 um2 of synthesized cells over).

Changes from 1.0
~~~~~~~~~~~~~~~~

- A fault of 1.0 is fixed: when one marker moved CTI from one PLP to
  another, the new CTI PLP restarted the delay-line state while the old
  one still used it, so the input hung and cells of the old PLP left under
  the new one's number (A6 of the Design review). A PLP entering CTI now
  waits until every other running PLP has drained, and one entering HTI
  waits for a CTI PLP. ``make handover`` checks both cases.
- One copy of the settings that only a CTI PLP or only the in-place PLP
  uses, shared adders in the read engine and three shared lanes in the
  write engine's in-place sums, and bank queue entries that stay where
  they are written with a rank per PLP (runs/rtl_freeze.rst).
- The throughput windows that the testbench measures are unchanged
  (workload 8.165 cycles per cell written and 8.061 released, latency 9).
- The global-route stage takes the wide rule off the clock nets for its
  repairs, which avoids a router fault (GRT-0183).
- The models check of ``make views-check`` compares every port's
  capacitance with the flat block.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1, closure_a1aee8f
     - 1.0, closure_adbc3a4
   * - cells written, core cycles per cell
     - at most 11
     - 8.165
     - 8.165
   * - cells released, core cycles per cell
     - at most 11
     - 8.061
     - 8.061
   * - release latency, core cycles
     - at most 12
     - 9
     - 9
   * - starting utilization in the frozen core
     - 46%
     - 46.77% (missed)
     - 47.78%
   * - synthesized cells and area
     - planned 37,000 placed cells
     - 53,587, 397,910 um2
     - 66,407, 455,889 um2
   * - cells of the layout, leaving out fill, decap and taps
     -
     - 69,273
     - 84,279
   * - worst setup slack, every mode and corner
     - not negative
     - 0.222 ns (func, ss)
     - 0.271 ns
   * - worst hold slack, every mode and corner
     - not negative
     - 0.111 ns (ff)
     - 0.115 ns
   * - insertion delay at ss, every clock
     - at most 3.0 ns
     - 2.136 to 2.649 ns
     - 2.213 to 2.821 ns
   * - skew within each clock at ss
     - at most 0.6 ns
     - 0.513 ns (clk_core)
     - 0.463 ns
   * - divided clocks against clk_core at the exchange registers
     - within 0.4 ns
     - 0.169 ns at ss, 0.093 ns at ff
     - 0.306 ns, 0.149 ns
   * - power on the workload at tt
     -
     - 112.6 mW
     - 116.4 mW
   * - static drop on VDD and VSS
     - at most 3%
     - 0.0837%, 0.0845%
     - 0.0845%
   * - mutants caught, all and control
     - 85% and 70%
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

Every figure on an SRAM path is an estimate, because the SRAM macros have
only a typical Liberty view.

Rebuilding
~~~~~~~~~~

You need the tools listed in the README and the sky130A PDK. From a clean
checkout, ``make signoff`` builds the layout and runs every check, in about
2.5 hours on 8 threads. From a fresh clone of commit 857b388, with an
empty ``build/`` and HOME on 8 threads, it passed every step in 74 min
34 s. Its sign-off command ended in SIGNOFF PASS with the record's 17
figures matched, and it rebuilt the closing run's layout: the same final
DEF, netlist, views, tables and reports, and the same GDS by geometry
(runs/clean_rebuild_857b388.rst). The steps to rebuild the views alone
from a routed database are those of release 1.0 below.

What is open in 1.1
~~~~~~~~~~~~~~~~~~~

- The starting utilization of 46% is missed (46.77%), and the row
  start_utilization in signoff/pending says so. The floorplan rules keep
  their 45 to 50% window until a netlist reaches 46%.
- Two mutants survive that did not survive on 1.0: the bank scheduler's
  full flag for bank 1 with last_free inverted, and bit 10 of the write
  engine's single_place stuck at 0. Their tests wait until the testbench
  is unlocked.
- The HTI wait of the handover fix is not shown to be needed by any test.
- The Murphi scheduler model covers a QUEUE_DEPTH of 2 only.
- The timing models of commit 0b541cd read their outputs up to 9.3 ps
  later at ss, and 3.1 ps later at ff, than the flat block, because each
  output table already held the port's own wire and the timer adds the
  pin's capacitance of the same net to the load. Hold at the chip on paths
  from the block's outputs is optimistic by up to 3.1 ps with those views.
  After the release the views script moved each output table's load axis
  by the pin's capacitance, and the views rebuilt from the same layout
  agree with the flat block within 0.1 ps (runs/views_model_outputs.rst).
  Release 1.0's models agreed within 0.4 ps, for a reason that was not
  established.
- The items of 1.0 below stay open, apart from the PREPARE_STEPS mutant,
  which still survives.

Release 1.0
-----------

Release 1.0 hands the block ``tdi`` to the chip as a hard macro on
sky130hd. The block undoes the time interleaving of ATSC 3.0 for up to
four PLPs at 80 MHz, with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros,
in a die of 2,849.70 by 2,042.72 um.

These notes carry the figures of the closing run on the netlist of commit
5662e64 (the in-place HTI map), with the flow at commit adbc3a4 and the
views committed at 786e460 (runs/closure_adbc3a4.rst). A ``make signoff``
from a fresh clone of commit e02106b rebuilt that layout and passed
(runs/clean_rebuild_e02106b.rst). Every figure below names its run.

Release 1.0 is commit 6325839. To rebuild it, clone the repository, check
out that commit and run ``make signoff`` (about 2.5 hours on 8 threads).
Later commits on main change the RTL for release 1.1, which these notes
do not cover.

Contents
~~~~~~~~

The repository holds the design and everything that rebuilds it:

- the SystemVerilog RTL in ``rtl/`` and the self-checking testbench in
  ``tb/``, with the reference model and the protocol models in ``model/``;
- the constraints of the func and shift modes in ``constraints/``;
- the synthesis settings and the OpenROAD stages from floorplan to GDS in
  ``flow/``, and the project's own checks in ``scripts/``;
- the sign-off configuration and the specification's limits in
  ``signoff/``;
- the specification, the plan, the design review, the Integration notes
  and Hand-off views and tables in ``doc/``, and the run records in
  ``runs/``.

The chip team receives these views, built from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Kept in the repository
   * - layout
     - ``tdi.gds``
     - no, rebuilt by ``make views``
   * - abstract
     - ``tdi.lef``
     - ``views/``
   * - timing models
     - ``tdi_ss_100C_1v60.lib``, ``tdi_ff_n40C_1v95.lib``
     - ``views/``
   * - netlist with the scan chains
     - ``tdi.v``
     - no, rebuilt by ``make views``
   * - parasitics
     - ``tdi_ss_100C_1v60.spef``, ``tdi_ff_n40C_1v95.spef``
     - no, rebuilt by ``make views``
   * - constraints
     - ``tdi_func.sdc``, ``tdi_shift.sdc``
     - ``views/``
   * - slack, exception and clock tables
     - ``tables.rst``
     - no, rebuilt by ``make tables``

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

You need the tools listed in the README and the sky130A PDK. From a clean
checkout, ``make signoff`` builds the layout and runs every check. From a
fresh clone of commit e02106b, with an empty ``build/`` and HOME, it took
156 min 50 s on 8 threads and passed every step
(runs/clean_rebuild_e02106b.rst). To rebuild the views alone from a routed database, run these
in order.

1. ``make flow-final``, which writes ``build/flow/final.odb`` and the GDS.
2. ``make views``, which writes ``build/views/handoff/``.
3. ``make views-check`` and ``make views-check-test``, which must both
   pass.
4. ``make tables``, which writes ``build/views/tables.rst``.
5. ``make views-copy``, which copies the abstract, the timing models and
   the constraints to ``views/`` for committing.

``signoff run signoff/tdi.toml`` then compares the committed copies with
the views just built.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value, run
   * - cells written, core cycles per cell
     - at most 11
     - 8.165, signoff bench in closure_adbc3a4
   * - cells released, core cycles per cell
     - at most 11
     - 8.061, signoff bench in closure_adbc3a4
   * - release latency, core cycles
     - at most 12
     - 9, signoff bench in closure_adbc3a4
   * - worst setup slack, every mode and corner
     - not negative
     - 0.271 ns (func, ss), closure_adbc3a4
   * - worst hold slack, every mode and corner
     - not negative
     - 0.115 ns (shift, ff), closure_adbc3a4
   * - insertion delay at ss, every clock
     - at most 3.0 ns
     - 2.213 to 2.821 ns from the clk_core pin, clock report read back on
       the closure_adbc3a4 database
   * - skew within each clock at ss
     - at most 0.6 ns
     - 0.463 ns (clk_core), closure_adbc3a4
   * - divided clocks against clk_core at the exchange registers
     - within 0.4 ns
     - 0.306 ns at ss and 0.149 ns at ff, worst over the four exchange
       pairs (clk_core to clk_dm), closure_adbc3a4
   * - power on the workload, SRAMs at 5 mW each
     -
     - 116.4 mW at tt, closure_adbc3a4
   * - static drop on VDD and VSS
     - at most 3%
     - 0.0845%, closure_adbc3a4
   * - cells, leaving out fill, decap and taps
     - planned 37,000
     - 84,279 with antenna diodes and ECO cells, closure_adbc3a4

Every figure on an SRAM path is an estimate, because the SRAM macros have
only a typical Liberty view.

What is closed
~~~~~~~~~~~~~~

In closure_adbc3a4 the sign-off command passed routing, LVS, DRC with no
marker, antennas, parasitics, slew, capacitance and fanout at every corner,
setup and hold slack in both modes at every corner, the clocks check, power,
static drop, the grid, the macros, the constraint checks and the netlist
checks (size, structure, crossings, equivalence, RTL match, gate
simulation). The testbench passed every run, and 30 of 30 mutants over all
modules and 19 of 20 in control logic were caught. Scan shift passed
through all 8 chains of the final netlist. The clock tree meets the 3.0 ns
insertion cap, the 0.6 ns skew limit and the 0.4 ns alignment of the
divided clocks at ss and ff. The hand-off view checks pass on the views
of this run: the abstract, the constraints of both modes and the timing
models at ss and ff.
``signoff run signoff/tdi.toml --release`` on that layout, at commit
697146d, ended in SIGNOFF PASS with 31 groups passed and the record's
figures matched.

``make signoff`` from a fresh clone of commit e02106b, with an empty
``build/`` and an empty HOME on 8 threads, passed every step in 156 min
50 s (clean_rebuild_e02106b). Its sign-off command ended in SIGNOFF PASS,
with the rebuilt views and the record's 17 figures matched. It rebuilt
every database of closure_adbc3a4 byte for byte apart from the two of
global routing, whose difference does not reach the routed database; the
GDS differs only in its date, and ``make gds-compare`` found the same
geometry. The views, reports and tables came out unchanged.

What is open
~~~~~~~~~~~~

- A second in-place PLP is still refused by the RTL (case R7 of the Design
  review).
- The cell interleaver's pseudo-random generator has not been checked bit
  for bit against A/322.
- The timing models refer the cell input and the demapper output to
  clk_core edges, so the chip must set their divided edges with multicycle
  paths (Integration notes).
- The read engine's PREPARE_STEPS mutant survives; the testbench argues it
  cannot reach a port.
- Repeated code stands in the testbench and between the read and write
  engines' modular-arithmetic functions; the signed-off RTL was not
  refactored for it.
