Area of release 1.0 and the plan for 1.1
========================================

Release 1.0 (RTL 5662e64, flow adbc3a4) synthesizes to 66,407 cells and
455,889 um2 of cells. With the 2,276,308 um2 of the eight macros it starts at
47.78% utilization in the frozen core of 2,829.46 x 2,020.96 um
(5,718,225 um2). The specification's 46% leaves 354,076 um2 for the cells,
101,813 um2 (22.3%) less than 1.0.
(Corrected after release 1.1: this record first gave the core as
5,718,264 um2 and the allowance as 354,093 um2, an arithmetic slip: the
core's sides in flow/settings.tcl multiply to 5,718,225 um2, and 46% of
that less the macros is 354,076 um2.)

The figures below come from the 1.0 synthesized netlist (build/flow/synth.v
of closure_adbc3a4, byte-identical in clean_rebuild_e02106b) with the ss
Liberty areas. They were produced by::

  python3 scripts/area_by_register.py build/flow/synth.v \
    $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --structures scripts/area_structures.txt

The script charges each flip-flop to its register, named in the netlist
after the RTL signal, and each logic cell to the registers and ports that it
feeds, shared equally where it feeds several. A shared adder is therefore
split over the registers that it loads. The structure of each register
group is given by scripts/area_structures.txt. The operator counts come from
a coarse Yosys synthesis of each unit (read_slang, synth -run :fine, stat
-width), which was run by hand and is not part of the flow.

By unit
-------

==================== ======== ======= ============ ============ ============
unit                  cells    flops   area um2     flops um2    logic um2
==================== ======== ======= ============ ============ ============
tdi_bank_scheduler   16,815   2,119      121,882       60,078       61,774
tdi_write_engine     18,113   1,336      112,150       31,931       80,183
tdi_read_engine      14,417   1,232       91,504       28,607       62,935
tdi_input            10,749   2,065       86,064       46,445       39,669
tdi_release           5,588     835       40,276       18,548       21,680
tdi_pointer_table       494      23        2,631          460        2,171
tdi_clocking             66      13          579          335          244
tdi (top)               165       0          802            0          802
total                66,407   7,623      455,889      186,404      269,458
==================== ======== ======= ============ ============ ============

Flip-flops are 41% of the area. The mapping gives 19,641 nand2_1, 7,994
nor2_1, 6,918 inv_1 and 5,087 o21ai_0 cells, no mux2 and no full adder, and
3,300 buffers (1,796 clkbuf_1, 609 buf_2, 448 buf_1, 308 buf_4, 148 buf_6)
from ABC's own buffering, about 15,400 um2.

By structure
------------

============== =============================== ===== ========= =========
unit           structure                       flops flops um2 total um2
============== =============================== ===== ========= =========
bank scheduler queue entries (4 x 8 x 52 bits) 1,696    50,929    71,984
bank scheduler pick registers and their select   320     6,807    25,286
bank scheduler window check, one per entry        32       921    21,120
bank scheduler memory port and enqueue            71     1,421     3,463
write engine   in-place placement sums           205     4,384    44,914
write engine   cell pipeline and request queue   511    14,724    39,011
write engine   walk contexts, per PLP            540    10,810    20,604
write engine   delay-line commutator              80     2,012     7,585
read engine    in-place sums and sequencer       403     9,779    32,924
read engine    read contexts, per PLP            432     8,648    31,680
read engine    cell pipeline and request queue   397    10,180    26,938
input unit     active settings, per PLP        1,012    20,259    32,889
input unit     configuration arithmetic          230     6,706    22,447
input unit     port buffers and staging          435    11,711    17,651
input unit     pending settings, per PLP         388     7,767    13,127
release unit   reorder valid bits and lookup     526    10,620    25,528
release unit   release positions, per PLP        100     2,602     8,391
release unit   data path and port                209     5,325     6,308
============== =============================== ===== ========= =========

The largest register groups:

* Bank queue payload (1,024 flops, 42,837 um2) and row (544 flops,
  22,841 um2). Each entry bit has a three-way input (append, collapse from
  the entry above, hold), about 18,600 um2 of logic over the two.
* Bank window check (21,120 um2). Every one of the 32 entries selects its
  PLP's 10-bit release pointer and compares it with its tag in every cycle.
* Bank picks (pick_payload and pick_row, 17,886 um2), mostly the 8:1
  one-hot select of the chosen entry in each bank.
* Write engine in-place sums. Twelve 19-bit registers (place,
  place_zero_next, use_offset, place_step, crossing_offset, landing_zero,
  shear_first, shear, place_diagonal, place_zero and the target column)
  hold 44,914 um2. Nine modular sums (each two 19-bit adders and a select)
  feed them, and no two of those that serve different branches share an
  adder.
* Read engine contexts (read_position, 304 flops and 22,432 um2 with the
  step logic) and cell interleaver registers (lfsr_state, 6,621 um2, four
  registers that each step two states a cycle).
* Input unit settings (1,012 flops of four 253-bit settings, 32,889 um2).
  Of each PLP's settings, 95 bits serve only CTI (rows, start row, FEC-block
  start, warm-up count, first-row and start-row bases) and 38 only the
  in-place map (landing words, block cells). Only one PLP can be in CTI,
  and only one can use the in-place map.
* Release slot valid bits (512 flops, 18,714 um2).

Operators in the coarse netlist (adders and comparators are $alu cells):

==================== ============ ============== ======= =======
unit                  $alu          of 15+ bits    $eq     $mux
==================== ============ ============== ======= =======
bank scheduler          106             0          201    1,652
write engine             82            41           32      165
read engine              64            36           26       70
input unit               36             7           41      118
release unit             15             8           19       43
==================== ============ ============== ======= =======

There is no multiplier. The input unit forms its products and quotient in
one 20-bit shift-add and shift-subtract datapath.

Questions answered from these figures
-------------------------------------

Per-PLP copies or per use
  Both engines already work on one PLP at a time: a context is loaded,
  stepped and stored back, so their address arithmetic exists once per use.
  What remains per PLP is state (walk and read contexts, 540 and 432 flops)
  and small per-PLP checks (frame interlocks, four cell interleaver
  registers stepping in the background, four release FEC-block counters
  with one restart adder each). A context is needed for each PLP because
  the four PLPs interleave cell by cell. The write engine takes four
  cycles per cell (load, wait for the staged data, step, store back), so it
  issues a request every 4 core cycles at best, as the 1.0 review requires.
  The workload is store-bound at 8.165 cycles per cell, so neither engine
  has a cycle to spare for a CTI cell, which makes two requests.
Figures kept in registers that could be derived
  The write engine's limits (64 flops) and the read engine's negated carry
  and shear (38 flops) and copies of the in-place PLP's settings (66 flops)
  are derivable. They are registers to keep subtractors and a 4:1 select
  off paths that already use most of a cycle, and together hold about
  5,000 um2. The settings' derived products (block words, slot bases, unit
  cells, warm-up count, row bases) need the configuration datapath's
  multiplier and divider and are not derivable in an engine.
A computation over two cycles
  A second cycle in the write engine's step lengthens every cell of that
  PLP from four cycles to five. In the 600-cell hti_interleaved window,
  which 1.0 measures at 9.165 written and 9.637 released, the in-place
  FEC-block wait and not the arithmetic sets the figure, but a five-cycle
  cell would cost up to one cycle per cell wherever the engine is the
  bottleneck (single-PLP HTI with the cell interleaver). The plan below
  therefore keeps every sum in the cycle where 1.0 forms it, except where a
  result is not read until the next step.
Modular arithmetic repeated between the engines
  The write engine's shear and shear_first and the read engine's shear and
  shear_first follow the same sequence of TI blocks, U frames apart, so
  they cannot be one register. add_modulo and subtract_modulo are shared
  functions in tdi_pkg, but each call is its own adder pair. Within each
  engine, sums on mutually exclusive branches (row end, frame end, ordinary
  cell, and the skip cases) are separate adders today and can share.

Plan
----

Estimates are against the 1.0 mapping. The mapping item (M1) was measured;
the others are estimates from the groups above.

.. list-table::
   :header-rows: 1

   * - id
     - change
     - saves um2
   * - M1
     - ABC maps for area (strash, dch, amap) and adds no buffers; placement repair buffers against the real wires. Measured on the 1.0 RTL: 389,928 um2 and 44,767 cells. Holds only if placed timing at ss stays within 5% of the period.
     - 65,961 (measured)
   * - B1
     - Bank queue entries stay where they were written. Each entry keeps its rank among its PLP's entries in the bank (3 bits); a new entry takes the count of its PLP's entries, and when a PLP's head issues its other entries' ranks drop by one. The head of a PLP is the entry of rank 0, so the collapse, the prefix search and the moving pick position go away.
     - 16,000
   * - B2
     - The window check moves from every entry to the four heads of each bank: the head's tag is selected from its entry and compared with its PLP's own pointer, with no pointer select.
     - 13,000
   * - W1
     - The write engine's in-place sums share three modular adders, with operands chosen by case. Frame end, the only case with four sums, moves landing_zero's sum to the skip cycle that follows, where no other sum is formed and nothing reads it before the next frame.
     - 29,000
   * - R1
     - The read engine's cell step (column_next, block_first, the sheared column step, the shear subtraction and the plain FEC-block sums) becomes one modular adder with operands by case.
     - 8,000


M1 to R1 add up to 131,961 um2 at the 1.0 mapping. The RTL items (66,000)
shrink with the area mapping, which gave 14.5% less area overall; counted at
85% they give about 56,100 um2 on top of M1, 122,000 um2 in all, against
the 101,813 um2 needed. The reserve, if the measured savings fall short:

.. list-table::
   :header-rows: 1

   * - id
     - change
     - saves um2
   * - S1
     - One copy of the CTI-only settings (95 bits) and of the in-place-only settings (38 bits), loaded with the PLP that owns CTI or the in-place map, instead of four.
     - 12,700
   * - L1
     - One FEC-block restart adder in the release unit for the PLP being released, instead of four.
     - 3,000


Nothing in the plan changes the cycle in which a request is made, a cell
is released or a configuration is refused, except B2, which lets a head
read become eligible one cycle earlier than 1.0 (its window is checked
against the pointer of this cycle, not the last). That can only bring an
eligible read forward, because the release pointer never moves back.
QUEUE_DEPTH stays 8.

Result
------

The plan was carried out as the first RTL attempt at 46%. M1 was
withdrawn after placement (runs/area_mapping.rst), and the RTL items with
S1 took the synthesized area to 396,427 um2, 46.74% starting utilization
(runs/rtl_freeze.rst, section Release 1.1 area recovery). L1 was not
carried out (A12 of the Design review).
