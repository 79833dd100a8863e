Design plan
===========

Mulanje-TDI is the ATSC 3.0 time deinterleaver of the demodulator. For up
to four PLPs it undoes the hybrid time interleaving (the cell interleaver,
the twisted block interleaver and the inter-frame convolutional delay
lines), and for single-PLP frames it undoes the convolutional interleaver.
The cells then leave in FEC-block order for the non-uniform-constellation
demapper. The cells themselves are held in the shared cell memory next
door, a store of 2^19 cells in four banks. This block computes where each
cell goes, schedules the store's bank slots and stages cells on the way in
and out. The background is A/322, Physical Layer Protocol, the time
interleaving section. What is seen at the ports is given in the Interface
specification, and the unit boundaries in Unit interfaces.

The design is one flat level, ``tdi``, on sky130hd (sky130A PDK). It runs
at 80 MHz at ss_100C_1v60 and holds about 37,000 placed cells and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. A flat level keeps the three
clocks on one tree, which is the simplest way to hold them to one
insertion cap.

Units and data flow
-------------------

A cell enters on the west edge at 40 MHz and is parked in its PLP's
staging buffer. The write engine takes it from there, computes its store
address and queues a write with the bank scheduler. The read engine queues
reads in FEC-block order. Read data returns on the north edge, the release
unit puts it back in sequence, and the cell leaves on the east edge at
20 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Macros
     - Function
   * - Input unit
     - tdi_input
     - clk_eq port stage, clk_core behind it
     - four staging buffers
     - port stage, configuration decode, per-PLP settings, staging
       writes
   * - Write engine
     - tdi_write_engine
     - clk_core
     - none
     - per-PLP write context, staging reads, write requests, and in CTI
       the read of the displaced cell
   * - Pointer table
     - tdi_pointer_table
     - clk_core
     - three
     - CTI delay-line pointers, used by the write engine only
   * - Read engine
     - tdi_read_engine
     - clk_core
     - none
     - HTI read context and read requests in FEC-block order
   * - Bank scheduler
     - tdi_bank_scheduler
     - clk_core
     - none
     - four bank queues, slot response, request port
   * - Release unit
     - tdi_release
     - clk_core, clk_dm port stage
     - reorder buffer
     - read-data capture, reorder, per-PLP release, demapper port
   * - Clocking
     - tdi_clocking
     - clk_core
     - none
     - divider enables, sync alignment, reset sequence

Two wrappers keep PDK cells out of the units. tdi_sram_512x32 holds one
SRAM macro, and tdi_clock_gate holds one sky130_fd_sc_hd__sdlclkp_4 with
its test enable on scan_en. The block has no synchronizer, because every
clock is made from clk_core.

Store layout and bank map
-------------------------

A store address *A* is a 19-bit cell index. The bank is the XOR of
*A*\ [1:0] with every other bit pair of *A* (*A*\ [3:2], *A*\ [5:4] and so on,
with *A*\ [18] padded by a zero), and the row sent on mem_req_addr is
*A*\ [18:2]. Given the row and the bank, *A*\ [1:0] is the bank XOR the fold
of the row bits, so the map is one to one. Each bank holds 2^17 rows.

Each PLP owns one contiguous region from its base *B*.

- HTI with a spare slot. The region holds *U* + 1 TI-block slots of
  *N* x *M* cells, so that *U* TI blocks can be filling while one is read
  out. A TI block is stored column-major, one FEC block after another.
  The read in FEC-block order then has unit stride, and the twisted write
  has a stride of *N* + 1. With the XOR fold, neither walk puts much more
  than a quarter of its accesses on one bank. This map is kept wherever
  its region fits below the top of the store, so every configuration
  that was accepted before is stored as before.
- HTI in place. A TI block may fill its whole region, up to the whole
  store for one PLP, so a region of *U* + 1 slots that would end above
  2^19 falls back to *U* slots of *N* x *M* cells. Each slot is then
  written over in place, cell for cell, and cell *r* of FEC block *c* of
  the *u*-th TI block in a slot lies at ((*c* + *u* (*F* - *r*)) mod *M*)
  *N* + *r* from the slot's start. The in-place map takes any *U*, *N*
  and *M*, with the cell interleaver on or off, and only one PLP can use
  it at a time. The map passes to another PLP only at a drained point of
  its old owner, also when both change at one marker.
  Other configurations that do not fit are still refused, as given in the
  Interface specification.
- CTI. A row of delay *d* takes *d* words and the zero-delay row takes
  one, so *R* rows take *R* (*R* - 1) / 2 + 1 words. At *R* = 1,024 that
  is 523,777 of the 524,288 cells. The extended row counts of 1,254 and
  1,448 would need 785,632 and 1,047,629 cells, so their configuration is
  refused. The pointer table still has 1,448 rows.

Two requests can meet on one address. In CTI the read of the displaced
cell and the write of the new cell share a word, and the read is queued
first (the zero-delay row is the exception, where the write goes first).
In HTI with a spare slot, a slot is written again only after every read
of its previous TI block has been queued. In HTI in place, a write
of unit 0 of a frame is queued only after the read of the word that it
reuses, and with the cell interleaver on only after every read of the FEC
block that holds that word. Two requests that meet on an address belong to one PLP and
fall in one bank, so the strict order within a PLP keeps them apart, also
while a read waits for its window.

The in-place map is the one that a word-for-word reuse gives. The cell
at twisted index *p* of a TI block goes to the word of the TI block *U*
before it, in the same slot, at position *p* of its read order, with the
(*M* - *F*) *N* virtual words taken as read first. That word is read
*p* - (*M* - *F*) *N* reads into the older TI block, and at most
(*M* - *F*) *N* virtual positions come before *p*, so the write is never
waiting for a read beyond its own count. The write and read rates stay
those of the spare-slot map. Because the virtual FEC blocks lead the
twisted order, composing this reuse *u* times shears the column of FEC
block *c* at row *r* to (*c* - *u* *r*) mod *M*. A single multiplier of
the flat index describes the reuse only when *M* divides *N*, so it does
not fit the twisted write. Both engines keep the shear as sums modulo
*M* *N* that move on by *N* at each use of a slot, so no cell needs a
full product.

Only unit 0 of a frame meets a TI block that is still being read, because
the older TI block in its slot is read during that frame. The other units
write into words that were read in an earlier frame. The write engine
therefore keeps the placement of one use of a slot and derives the one
before it by subtracting ((*F* - *r*) mod *M*) *N*, stepped with the row.

With the cell interleaver on, the rows of an FEC block are read in a
pseudo-random order, and the shear needs the product of the use count and
the row for every read. The read engine keeps that product as a sum
stepped with the interleaver's shift register, and a sequencer with one
modular adder prepares the products of each new shear. Because the rows
come in a random order, a write waits until every read of the FEC block
that holds its word has been queued.

The shear changes the bank pattern from one TI block to the next. Over
several successive TI blocks, for every ATSC 3.0 cell count and every
legal *F* with *M* as large as the store allows, the reference model
(``tdi_model.py in-place``) gives a worst share of 30.2% of a whole walk
for any one TI block, below the 34.4% that a bank can serve. Within 64
accesses a bank can take up to 68.8% of the writes and 73.4% of the
interleaved reads (*N* = 32,400, *F* = 15), against 60.9% for interleaved
reads of the spare-slot map. The bank queues take such runs only in part,
so an in-place PLP can run below the throughput of the spare-slot map.

Both engines keep one in-place context, so a second PLP with the in-place
map is refused, as listed in the Design review.

Memory port and scheduling
--------------------------

The neighbour announces a slot for a bank in cycle *t*. The request for
that bank leaves in cycle *t* + 1, and read data returns in cycle *t* + 5.
Each bank gets one slot in sixteen cycles, and the four banks are
staggered by four.

Each bank has one queue of QUEUE_DEPTH entries, shared by the four PLPs.
An entry is 53 bits: valid, direction, PLP (2), row (17), and the write
data (32) or the 10-bit release tag of a read. In each bank the candidate
of a PLP is its oldest entry. A read is eligible only inside its PLP's
window of the reorder buffer (128 cells in HTI, 512 in CTI), and an
ineligible read holds back the rest of its PLP in that bank. Each bank
keeps a registered pick among its eligible candidates, chosen round
robin. The release pointer only moves forward, so a pick stays valid
until its slot comes. The slot announcement then only selects one of four
registered picks and loads the request registers.

Reads of a PLP enter the queues in sequence order. The oldest unreleased
read of a PLP therefore has only writes of that PLP ahead of it in its
bank.
Those writes always issue, the read reaches the head inside its window
and issues, and the scheduler cannot deadlock. The Murphi models check
this, together with ownership of a region and the data that each read
returns.

Throughput
----------

Every cell costs one write slot and one read slot. Four banks at one slot
in sixteen cycles give one slot every four cycles, which is 2.75 slots in
11 cycles against the 2 needed. The store then runs at 73% of its slots,
and the best the block could reach is one cell in 8 cycles.

A single bank serves 11/16 of a slot in 11 cycles, so it can carry at
most 34.4% of all accesses. The column-major layout keeps HTI well below
that. In CTI the worst bank share comes close to the limit (see the
Design review), which leaves little margin.

The bench drives four HTI PLPs at the full input rate with dm_ready high
and prints the core cycles per cell written and per cell released in the
steady state, as the figures write_cycles_per_cell and
release_cycles_per_cell. Sign-off reads them with the prefix ``bench_``,
and both must be at most 11. A separate light-load run prints
release_latency_cycles, which must be at most 12. The workload run must
not print that figure, because sign-off takes a figure from the workload
run first. The measured figures are recorded in runs/.

Memories
--------

All eight macros are sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 by 416.54 um
(0.285 mm2 each, 2.28 mm2 in total), clocked by clk_core.

.. list-table::
   :header-rows: 1

   * - Macros
     - Instances
     - Use
     - Accesses at most
   * - 4
     - u_staging_0 to u_staging_3
     - staging buffer of one PLP, 512 cells
     - one write in 2 cycles, one read in 4
   * - 3
     - u_pointer_0 to u_pointer_2
     - pointer table, row *r* in macro *r* mod 3 at word *r* div 3
       (483 words each)
     - one read and one write per CTI cell
   * - 1
     - u_reorder
     - release reorder buffer, 512 cells
     - one write in 4 cycles, one read in 4

One access per core cycle on port 0 covers every use. Port 1 is tied off
(clk1 low, csb1 high). This leaves one clock pin per macro and puts every
active pin on the left edge (met3) and the bottom edge (met4) of the
macro in R0. Read data appears after the falling edge and is registered
at the next rising edge before any arithmetic. Every macro is deselected
while scan_en is high.

Pipeline and timing budget
--------------------------

Every register is clocked on a rising edge. A core stage at ss_100C_1v60
has this budget.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - clk_core period
     - 12.50
   * - setup uncertainty
     - -0.40
   * - sdfxtp_1 clock-to-output at ss (about 20 fF)
     - -0.79
   * - sdfxtp_1 setup at ss
     - -0.47
   * - 5% derate on the data path and the unshared clock paths
     - -0.60
   * - left for logic and wire
     - 10.2

A full adder or a 4:1 mux takes about 1.2 ns at ss, so a stage holds
eight such levels (9.6 ns) and 0.6 ns of wire. At one cell in 11 cycles
the engines have several cycles for each cell, so their address
arithmetic is spread over as many stages as it needs.

The paths at the ports and the macros are shorter. The figures below are
before the 5% derate on the path's own delay, with the register at the
mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Path
     - Calculation
     - Left (ns)
     - Design
   * - mem_slot_* to request registers
     - 12.5 - 6.0 - 0.4 - 0.47
     - 5.6
     - 4:1 select of registered picks, registers beside the north pins
   * - mem_rdata* to capture registers
     - 12.5 - 6.0 - 0.4 - 0.47
     - 5.6
     - no logic, registers at the pins
   * - request registers to mem_req_*
     - 12.5 - 5.0 - 0.4 - 0.79
     - 6.3
     - registers at the pins
   * - sync and rst_n to their registers
     - 12.5 - 5.0 - 0.4 - 0.47
     - 6.6
     - registered once in tdi_clocking
   * - in_* to clk_eq registers
     - 25 - 11 - 0.4 - 0.47
     - 13.1
     - skid buffer at the west pins
   * - clk_eq register to in_ready
     - 25 - 11 - 0.4 - 0.79
     - 12.8
     - in_ready is a register output
   * - dm_ready to clk_dm registers
     - 50 - 22 - 0.4 - 0.47
     - 27.1
     - port registers at the east pins
   * - clk_dm registers to dm_*
     - 50 - 22 - 0.4 - 0.79
     - 26.8
     - port registers at the east pins
   * - SRAM read data to its register
     - 6.25 - 0.4 - 0.47, from the falling edge
     - 5.4
     - registered at once
   * - transfer between clk_core and a divided clock
     - 12.5 - 0.4 - 0.4 - 1.26
     - 10.4
     - at most a select, load or clear gate

The SRAM row is an estimate, because the macro has only a typical
Liberty view (0.38 to 0.53 ns from the falling edge, taken with 10%
derate). The functional model returns data 3 ns after the falling edge,
which also fits. The transfer row allows 0.4 ns between the latencies of
clk_core and the divided clock at the exchange registers. Note that at
ff_n40C_1v95 a flip-flop's clock-to-output is about 0.25 ns, so hold
repair will add delay on exchange paths wherever the capturing clock
arrives more than about 0.2 ns after the launching clock.

A read takes these cycles through the block, counted from the slot
announcement in cycle *t*.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *t*
     - slot announced on mem_slot_valid and mem_slot_bank
   * - *t* + 1
     - request on mem_req_*, issue tag registered with it
   * - *t* + 5
     - read data on mem_rdata
   * - *t* + 6
     - data captured at the port, its tag at the end of the five-register
       tag pipeline, reorder buffer written
   * - *t* + 7
     - the release reads the slot if the cell is next in order
   * - *t* + 9
     - reorder read data registered
   * - *t* + 10 or *t* + 11
     - cell at the head of the output buffer
   * - next clk_dm edge
     - cell on dm_data

With no further register in the release path, a cell takes 6 to 9 core
cycles from mem_rdata to dm_data, depending on the phase of clk_dm,
against the bound of 12. The latency run measures it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - port clk_core
     - 12.5 ns (50 ns in shift)
     - everything but the two port stages, every SRAM
   * - clk_eq
     - clock gate u_eq_gate, open every second cycle
     - 25 ns, high for 6.25 ns
     - input port stage
   * - clk_dm
     - clock gate u_dm_gate, open every fourth cycle
     - 50 ns, high for 6.25 ns
     - release output stage

The divided clocks are made by clock gates, not by divider flops
(finding D7 of the Design review). A
divider at the root would start clk_eq and clk_dm about 1.3 ns after the
pin at ss (buffer, flop and mux), clk_dm would then reach a port stage
3.07 mm away at about 3.6 ns, over the 3.0 ns cap, and the divider flops
would sit 2 ns ahead of the clk_core sinks that they exchange data with.
Each gate therefore sits at its port stage on a branch of the clk_core
tree. Its own delay (0.35 to 0.45 ns at ss for sdlclkp_4 at its load) is
all that separates clk_core's latency there from the divided clock, and
the tree balances the rest. The divided domains hold only the port
stages, so their trees are small and sit in the south-west and south-east
corners.

A two-bit counter in tdi_clocking opens the clk_eq gate every second
cycle and the clk_dm gate every fourth. The counter has no reset and is
aligned only by sync, so a reset never moves the divided clocks against
the neighbours. A realignment only lengthens the divided cycle in
progress, so no path in a divided domain sees less than its period. The
edges that follow a sync are given in the Clocks and sync section of the
Interface specification.

Every transfer between clocks goes from a register to a register through
at most a select, load or clear gate of the capturing register, and is
timed at its real edges in one core period. There are no multicycle or
false paths.

rst_n is synchronous to clk_core and registered once. Reset entry first
closes both ports and waits at least 8 core cycles and until a clk_eq
edge and a clk_dm edge have passed, so that each port stage has gone idle
before any register is reset. It then holds every domain in reset for at
least 8 core cycles and until a clk_eq edge and a clk_dm edge have passed
in reset, so that each port stage takes its reset values. Counting
divided edges as well as core cycles keeps both rules when sync pulses
lengthen the divided cycles. After reset both ports stay closed until the
next sync. The exact sequence is in the Reset section of the Interface
specification.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - scan_en = 0
     - clk_core 12.5 ns, clk_eq 25 ns, clk_dm 50 ns
   * - shift
     - scan_en = 1
     - clk_core 50 ns at every register, both gates held open

Scan uses muxed flip-flops in eight chains, scan_in[7:0] to scan_out[7:0],
stitched after placement. A lockup latch is added wherever a chain passes
from one clock branch to another. Until the chains are stitched, scan_out
is tied low in the RTL.

Register clock gating
---------------------

Release 1.1 clocks every one of its 7,072 flip-flops on every core edge,
although about 3,300 of them are enable flip-flops (edfxtp_1, 30.0 um2)
and several hundred more hold their value through a multiplexer. Release
1.2 gates the clock of each clk_core register group that loads under one
condition. Every port behaves as in 1.1 in every cycle.

What is gated
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Gated
     - Reason
   * - clk_core group of four or more flip-flops with one load condition
     - yes, one tdi_register_gate in the RTL
     - its enable multiplexer goes, and its clock pins toggle only on a load
   * - clk_core registers that load every cycle, and groups of fewer than four
     - no
     - nothing to save, or less than the gate costs
   * - clk_eq and clk_dm port stages, the divider gates and their counter
     - no
     - the divided clocks keep their tree and their margin to the cap
   * - the release unit's head registers, read by the clk_dm stage
     - yes, gate u_exchange_head_gate
     - fed from the root as the divider gates are (see below)
   * - the input unit's core_word, taken from the clk_eq stage
     - no
     - a gate fed from the root would miss its enable's setup (see below)

tdi_register_gate holds the kit's latch-based gate with a test enable
(sdlclkp). Its enable is the group's load condition, and its test enable
is scan_en. The latch is open while the clock is low, so an enable must
settle before the rising edge at the gate, as it had to at the enable pin
of each flip-flop.

A register with a synchronous reset keeps the reset in its data path, and
core_rst opens its gate. A group that loads under several conditions gets
their OR as its enable and keeps their priority in its data. Registers
without a reset still have none, so they hold an unknown value until
their first load, as in 1.1. In the first cycle after core_rst falls every
gate is controlled by its load condition alone, and a group that was reset
holds its reset value until then.

In shift mode scan_en opens every gate, so every gated register shifts on
clk_core at 50 ns, and in capture (scan_en low) each gate follows its
enable. OpenSTA can leave registers behind a gate that case analysis holds
open without a clock, so the flow checks that the shift mode times every
gated register.

Clock tree with gates
~~~~~~~~~~~~~~~~~~~~~

A gate must not add a stage to the tree. Each gate takes the place of a
leaf buffer. The figures below come from the tree of release 1.1
(closure_a1aee8f) read with scripts/clock_stages.tcl, and from the kit's
Liberty tables read with scripts/gate_budget.py at 0.35 ns of input slew,
the middle of the 0.30 to 0.42 ns that 1.1's leaf inputs see at ss.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss, placement parasitics at CTS
     - ss, extracted final
     - ff, extracted final
   * - leaf buffers (clkbuf_16)
     - 709
     - 709
     - 709
   * - registers per leaf, median
     - 10
     - 10
     - 10
   * - leaf load, median and largest
     - 44.9 and 90.2 fF
     - 45.5 and 93.7 fF
     - 43.9 and 87.5 fF
   * - arrival at the leaf inputs, median and latest
     - 2.318 and 2.453 ns
     - 2.113 and 2.263 ns
     - 0.820 and 0.866 ns
   * - leaf stage delay, median and largest
     - 0.380 and 0.447 ns
     - 0.378 and 0.457 ns
     - 0.134 and 0.153 ns
   * - clk_core at the registers
     - 2.375 to 2.868 ns
     - 2.136 to 2.649 ns
     - 0.820 to 1.010 ns

.. list-table:: Rise delay and output slew of one stage from the kit's tables
   :header-rows: 1

   * - Cell
     - ss at 25 fF
     - ss at 30 fF
     - ss at 45 fF
     - tt at 30 fF (slew only)
   * - clkbuf_16
     - 0.351 ns, 0.079 ns
     - 0.358 ns, 0.086 ns
     - 0.378 ns, 0.106 ns
     - 0.058 ns
   * - sdlclkp_4
     - 0.472 ns, 0.157 ns
     - 0.489 ns, 0.178 ns
     - 0.538 ns, 0.240 ns
     - 0.108 ns
   * - sdlclkp_2
     - 0.509 ns, 0.229 ns
     - 0.538 ns, 0.266 ns
     - 0.622 ns, 0.378 ns
     - 0.165 ns

The gate is the weaker driver, so a copy's load is set by its drive. A
copy of 1.1's leaves is not enough: swapped into the 315 leaves of 1.1's
CTS database that hold at most ten registers, sdlclkp_4 took 0.463 to
0.632 ns at ss (0.114 to 0.207 ns more than the leaf buffer), clk_core
reached 3.009 ns with 0.635 ns of skew, and 38 copies gave more than
150 ps of slew at tt (R1 of the Design review). Those leaves load 31.6 to
53.5 fF, most of it wire.

After placement the flow therefore splits each gated group by place into
clusters of at most six registers within 25 um of the first, about 25 to
30 fF of clock pins and wire. Each cluster gets its own sdlclkp_4 copy of
the group's gate at its centre, with the same enable and test enable. The
copy takes its clock from the tap net that feeds the leaf buffers around
it, and drives its registers with no buffer after it. The registers that
are not gated, and the SRAM clock pins, keep the tree builder's leaves. A
copy is not a clock branch for scan, so a chain passes from one copy's
registers to another's without a lockup latch, as between two leaves.

Budgets at ss on placement parasitics, where the tree is judged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Limit
   * - gated register, latest: latest leaf input plus the copy
       (2.453 + 0.49 ns + wire)
     - about 2.96 ns
     - 3.0 ns
   * - gated register against an ungated one on the same tap
     - about 0.10 ns later (0.47 to 0.49 against 0.38 ns)
     -
   * - clk_core skew: 1.1's 0.493 ns plus that difference
     - about 0.59 ns
     - 0.6 ns
   * - clock slew at a gated register at tt
     - about 0.11 ns
     - 0.15 ns (sign-off)
   * - copies
     - about 900 to 1,100 for about 4,700 gated registers
     -

Both the cap and the skew are nearly used up, so the arrangement is judged
on the clock report at CTS before any routing, and the tree is changed
from that report where it misses (at the latest taps, or in the leaves'
sizes). The extracted final tree of 1.1 came 0.22 to 0.24 ns earlier at ss
than the same tree on placement parasitics, so the figures at CTS are the
pessimistic ones. At ff a copy adds 0.02 to 0.06 ns to a leaf's delay,
which hold repair absorbs.

The exchange groups must keep the stages of their divided partners (B2 of
the Design review): a copy would take clk_eq to clk_core from 0.167 ns
(1.1 at CTS) to 0.28 to 0.37 ns, and on another layout past 0.4 ns. The
release unit's head group is fed as the divider gates are, from the
root's own net through a buffer beside the root and one beside the gate,
with the tree builder's tree below the gate. Its enables have at least
5.27 ns of slack. The input unit's core_word is left ungated: fed the same
way, its gate's clock arrives 1.1 ns before its registers', and on 1.1's
worst path (freed_row to the head's load condition) the gate's setup check
gives -0.328 ns (R2). Its 70 flip-flops keep their enable, at about
700 um2.

Each copy's clock arrives at the tap, one stage (about 0.38 ns at ss)
before its registers' clock. The gate's setup time (0.41 ns at ss) is
shorter than the enable flip-flop's (0.89 ns), so an ordinary enable path
gains slack: 1.1's worst enable path reads +0.436 ns at a copy against
+0.222 ns at the flip-flop. Placement runs with the gates in, and the
clock-gating setup and hold checks at every copy are part of placed and
routed timing.

Outcome of the tree
~~~~~~~~~~~~~~~~~~~

Three arrangements of this tree were built and judged at CTS
(runs/cts_gated.rst): copies by place on 1.1's taps, taps split by their
loads, and copies made before global placement for every eight registers
with the taps split by their loads. The flow on main is the third. All
three missed the 3.0 ns cap and the 0.6 ns skew at ss (at best 2.214 to
3.383 ns with 1.170 ns of skew), because a gate's registers are not placed
together, so the copies and leaves number two to four times 1.1's 709
leaves, and the taps and branch lines above them come late. Release 1.1
stays the release. A tree that closes with these gates needs each copy's
registers placed in one region, or a tree with one stage more above the
leaves and one stage less elsewhere.

Register placement by gate (second attempt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second attempt keeps the tree's stages (root, trunk, branch line, tap,
leaf) and removes the cause recorded for the three arrangements: each
copy's registers are placed together before the tree is built.

Copy groups. The groups are formed before global placement from the RTL's
structure: each register gate's flip-flops are taken in name order, so
that the bits of one register and the entries of one register file or
queue lie next to each other, and cut into groups of at most eight
(cts_gate_cluster_size). The gate keeps the first group and a copy of it
(sdlclkp_4, same enable and test enable) takes each further one. Counted
on the synthesized netlist of the gated RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - register gates (divider and exchange gates not counted)
     - 156, of 4 to 266 flip-flops each
   * - gated flip-flops
     - 5,542
   * - copy groups at eight (at six, ten, twelve)
     - 760 (999, 622, 540)
   * - clk_core flip-flops under no gate and on the taps
     - 1,385, about 140 leaves at ten each; the tree builder made
       248 to 368 in the three arrangements
   * - leaf level: copies and leaves
     - 1,010 to 1,130 (1.1: 709 leaves)

Stage budget. The tap and branch-line stages are loaded by pins and wire.
A copy's clock pin is 4.0 fF (sdlclkp_4 CLK) and a leaf's is 7.45 fF
(clkbuf_16 A), so the leaf level's pins load the taps with
760 x 4.0 + 248 to 368 x 7.45 = 4.9 to 5.8 pF, against 1.1's
709 x 7.45 = 5.28 pF. What grows is the number of points, and with it the
wire. The estimate below takes a tap's wire as a Steiner tree over its
loads in a region of 300 by 250 um (the tap span by the row pitch),
0.7 x sqrt(loads x area), at 0.18 fF/um (the platform's met3 and met4
figures), and the clkbuf_16 rise delay at 0.30 ns of input slew from the
kit's ss tables (scripts/gate_budget.py), which grows by 1.05 ps per fF
between 100 and 400 fF.

1.1's own stages were measured on its CTS database, rebuilt from commit
0b541cd with ``make flow-cts`` (clk_core 2.375 to 2.868 ns and 0.493 ns of
skew at ss, as recorded), from each stage buffer's input to its loads'
inputs at ss on placement parasitics:

.. list-table:: Stages of 1.1's tree at CTS, ss
   :header-rows: 1

   * - Stage
     - Loads
     - Delay to the loads' inputs
   * - branch line (13 lines)
     - 1 to 8 taps
     - 0.393 ns at one tap, 0.584 to 0.673 ns at five to eight
   * - tap, untrimmed (41 of 58)
     - 8 leaves
     - 0.335 to 0.514 ns
   * - tap, untrimmed
     - 16 or 17 leaves
     - 0.432 to 0.644 ns
   * - leaf inputs
     - 709 leaves
     - 2.066 to 2.453 ns

So a tap of 16 loads costs about 0.1 ns more than one of 8, and a branch
line of eight taps about 0.25 ns more than one of one. A leaf level of
1,010 to 1,130 loads in taps of at most 16 needs about 70 to 80 taps (1.1:
58), which adds one or two taps to the busiest branch lines, at about
0.04 ns a tap (0.393 ns at one tap to 0.673 ns at eight).

.. list-table:: Estimated stage loads and delays at ss, placement parasitics
   :header-rows: 1

   * - Stage
     - 1.1 (709 leaves on 58 taps)
     - Gated, taps split at 16 loads (about 75 taps)
   * - tap load, typical
     - 12 leaves: 91 fF pins and 121 fF wire, 212 fF, 0.538 ns
     - 14 loads, seven in ten copies: 70 fF pins and 129 fF wire,
       199 fF, 0.524 ns
   * - tap load, largest
     -
     - 16 leaves: 119 fF pins and 138 fF wire, 257 fF, 0.585 ns
   * - branch line, most taps
     - 8 taps
     - 9 or 10 taps: 0.04 to 0.08 ns later
   * - latest leaf input (1.1 measured)
     - 2.453 ns
     - 2.45 to 2.53 ns
   * - copy stage at eight registers drawn together (13 fF pins, about
       8 fF wire)
     -
     - 0.45 to 0.47 ns (leaf buffer 0.38 ns)
   * - latest gated register
     - 2.868 ns (latest register)
     - 2.93 to 3.01 ns

So at eight registers a copy the leaf level's pins load the taps as 1.1's
leaves did, and the latest leaf input stays at 2.45 to 2.53 ns if the
taps are split at 16 loads. The count is not cut further. The skew then
runs from 1.1's earliest register (2.375 ns) to 2.93 to 3.01 ns, 0.55 to
0.63 ns, so the early taps' trim decides whether the skew meets, and the
arrangement is judged on the clock report at CTS.

Placement. After the first global placement each copy group is drawn to
its registers' centroid as one block (its registers in columns 1.6
register widths apart on consecutive rows, the copy beside them), held
fixed while an incremental global placement moves the rest of the logic,
and released for legalization (flow/global_place.tcl). A block that would
come within 5 um of a macro or a channel blockage is left where it is.
After placement the tree splits each group by place (at most eight
registers within 60 um of the first) and reports the registers per copy,
the farthest register from its copy and the groups split.

Placed timing. At global placement and placement each copy's clock pin is
set 0.47 ns ahead of the ideal clock (flow/load.tcl, tdi_copy_lead), the
copy's delay at about 25 fF at ss, so that the clock-gating checks read
what they read after the tree, with OCV and uncertainty in. A placement
is accepted at no worse than 1.1's -0.148 ns at ss. An enable that misses
by more than placement's repair recovers is moved a cycle earlier in the
RTL before the tree is built.

Exchange registers. The clk_core registers that exchange data with clk_eq
and clk_dm are taken from the clock report's exchange pairs, not from a
list. The release unit's head group stays fed from the root as the
divider gates are. Each ungated exchange register (core_word, head_valid,
loaded_copy) must sit on a tap whose registers come within 0.4 ns of its
divided clock's, and the clock report's pairs show it at CTS.

Judgement. The clock report at CTS on placement parasitics decides, at ss
and ff: the skew within each clock and the exchange pairs meet their
limits there, and the insertion may exceed the 3.0 ns cap by at most
0.19 ns, the amount by which 1.1's leaf inputs came earlier extracted
than at CTS (the offset lies above the leaves and barely moves the skew).
Such a tree is routed and judged on sign-off's extraction. At most three
placement arrangements are built, each from the report of the one before.

Outcome of the second attempt. Two placement arrangements were built
(runs/cts_by_gate.rst). With the logic placed again from scratch around
the held groups, placement read -3.292 ns. With the placer restarted from
the first placement, it read -0.055 ns with the copies' lead, a copy held
a median of eight registers (tenth percentile four) with its farthest
register at most 38 um away, and one group of 760 was split. On that
placement the third tree met every clock target at CTS: clk_core 2.443 to
2.915 ns with 0.472 ns of skew at ss, exchange pairs within 0.299 ns, from
761 copies and 285 leaf buffers. Routed (runs/closure_6f0b729.rst), the
layout passed DRC, LVS and the antenna rule and drew 79.80 mW on the
workload at tt (12.26 mW of it in the clock network, against 1.1's 112.56
and 25.11 mW), but sign-off failed: one branch line's route took 2.66 mm
for a 400 um span and clocked its taps' registers at up to 3.523 ns, which
fails the cap, the skew, the clock slew and 0.216 ns of setup, and sign-off's
rtl check could not pair 48 of the bank scheduler's registers. Release 1.1
stays the release until those two are fixed.

Closure. Both causes were then removed (runs/closure_ce4ae8d.rst). The
bank scheduler declares occupied and its pick registers as packed arrays,
so that synthesis no longer merges them into two-bank words whose
flip-flops the rtl check paired with the wrong bank (commit 734ed33,
lockstep-equal to 1.1, 342,952 um2 and a 45.80% start). The route stage
locks the cells of the wide-rule clock nets before its diode top-up, whose
legalization and incremental reroutes had sent the branch net round the
congestion, and stops before the detailed route when a wide net's guides
reach more than a quarter of its pins' box beyond it (commit ce4ae8d). On
arrangement 2's placement of the new netlist, tree c met the targets at
CTS again (clk_core 2.472 to 2.975 ns, skew 0.503 ns at ss), and on the
final database clk_core arrives at 2.317 to 2.810 ns at ss (skew
0.493 ns) and 0.869 to 1.042 ns at ff, with every exchange pair within
0.285 ns. Sign-off passed with setup at +0.211 ns and 80.40 mW on the
workload at tt, 12.76 mW of it in the clock network. No third placement
arrangement was needed.

Size and power
~~~~~~~~~~~~~~

The 46% starting utilization allows 354,076 um2 of synthesized cells in
the frozen core (46% of 2,829.46 by 2,020.96 um, less the eight macros'
2,276,308 um2). A trial of this gating on an earlier RTL saved 44,233 um2
with 94 gates over 4,755 flip-flops, which on 1.1's 397,910 um2 gives
about 353,700 um2. Each register gate in the RTL uses the smallest
sdlclkp (18.8 um2), since the flow replaces it by its copies. The copies
are tree cells and, like every buffer of the tree, are not part of the
starting utilization. About 1,000 copies of 22.5 um2 take the place of
about 500 leaf buffers of 25.0 um2, so the placed area grows by about
10,000 um2.

On the workload 1.1 draws 112.56 mW at tt, 25.11 mW of it in the clock
network. The gated registers are about two thirds of the clock pins. Every copy
still toggles on every core edge, as a leaf buffer does. How much of the
clock power goes depends on how often each group loads on the workload,
which only the power run on the routed layout measures.

Ports
-----

Budgets count from the mean clock arrival at the registers, and every
minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Ports
     - Pins
     - Budget in func
   * - cell input
     - west, south end
     - clk_eq
     - in_valid, in_cfg, in_plp[1:0], in_data[31:0] in, in_ready out
     - 37
     - input 11.0 ns, output 11.0 ns
   * - memory port
     - north, centre
     - clk_core
     - mem_req_valid, mem_req_write, mem_req_bank[1:0],
       mem_req_addr[16:0], mem_req_wdata[31:0] out
     - 53
     - output 5.0 ns
   * -
     -
     -
     - mem_slot_valid, mem_slot_bank[1:0], mem_rdata_valid,
       mem_rdata[31:0] in
     - 36
     - input 6.0 ns
   * - demapper output
     - east, south end
     - clk_dm
     - dm_valid, dm_last, dm_plp[1:0], dm_data[31:0] out, dm_ready in
     - 37
     - output 22.0 ns, input 22.0 ns
   * - control
     - south, centre
     - clk_core
     - clk_core, rst_n, sync in, cfg_error[3:0] out
     - 7
     - rst_n and sync input 5.0 ns, cfg_error output 6.25 ns
   * - test
     - south, centre
     - clk_core
     - scan_en, scan_in[7:0] in, scan_out[7:0] out
     - 17
     - 20.0 ns each way in shift

cfg_error comes straight from registers, and its budget leaves half a
core cycle to the chip's status logic.

Size estimate
-------------

The estimate is per unit at QUEUE_DEPTH 16. The first synthesis replaces
it, and QUEUE_DEPTH is then set within 8 to 32 to come nearest to 37,000
placed cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Basis
   * - bank scheduler
     - 16,000
     - 4 x 16 x 53 = 3,392 flip-flops, with head selection, window
       compare and round robin for each bank
   * - write and read engines
     - 10,000
     - per-PLP contexts and pipelined address arithmetic
   * - input unit
     - 3,000
     - port stage, configuration decode, settings arithmetic
   * - release unit
     - 2,500
     - capture, tag pipeline, valid bits, output buffer
   * - pointer table
     - 1,000
     - clear counter, row decode and macro select
   * - clocking
     - 500
     - counter, reset state machine
   * - total before repair and the tree
     - 33,000
     -

Each step of QUEUE_DEPTH costs about 1,000 cells (4 x 53 flip-flops and
their selection), so the allowed range spans about 25,000 to 49,000 cells
before repair.

The first synthesis gave 63,567 cells at depth 16, so QUEUE_DEPTH is 8,
the smallest legal depth. The in-place HTI map then took release 1.0 to
66,407 synthesized cells (455,889 um2) and 73,411 placed, which start at
47.8% in the frozen core. Release 1.1 recovers area with the same function,
toward the 46% that the outline was sized for (354,076 um2 of synthesized
cells). Its RTL (commit a1aee8f) synthesizes to 53,587 cells and 397,910
um2 and starts at 46.77%, which misses 46% by 43,834 um2, and its layout
holds 69,273 cells (runs/closure_a1aee8f.rst). The planned size is
corrected to these figures. runs/rtl_freeze.rst gives them by unit, and
the README lists the three attempts at 46%.

Floorplan
---------

Utilization counts the standard cells and the macros over the core area,
as the flow's CORE_UTILIZATION does. At 37,000 cells of about 12 um2 each
there are 0.44 mm2 of cells, and with 2.28 mm2 of macros a start of 46%
gives a core of 5.9 mm2. At 1.4:1, wider than tall, the core is about
2,870 by 2,050 um. The first synthesis sets the cell area, and the
outline is frozen at RTL freeze.

The macros stand in two columns against the outline, so that the centre
of the core is free for the logic and the routing.

- West column. The four staging buffers are stacked from the north end
  of the west core edge, mirrored (MY) so that their pins face east.
- East column. The three pointer-table macros are stacked from the north
  end of the east core edge in R0, with the reorder buffer lowest.
- Centre. The bank scheduler lies along the north edge under the mem_*
  pins, the write engine on the west side, the read engine and the
  pointer-table logic on the east side, and the release unit in the
  south-east beside the reorder buffer.
- South corners. The clk_eq port stage sits below the west column with
  the in_* pins, and the clk_dm port stage below the east column with the
  dm_* pins.
- South centre. The clk_core pin enters here with tdi_clocking beside
  it, and the rst_n, sync, cfg_error and scan pins lie on either side.

These sizes and margins follow.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result
   * - column height
     - 4 x 416.54 + 3 x 60
     - 1,846 um
   * - room below each column
     - 2,050 - 1,846
     - 204 um, 37 pins at 5.5 um pitch
   * - centre width
     - 2,870 - 2 x 683.1
     - 1,504 um, 89 north pins at about 17 um pitch
   * - channel between macros
     - 70 bottom pins of the macro above on met3 at 0.68 um
     - 48 um of the 60 um
   * - cell density outside the macros
     - 0.44 / (5.9 - 2.28)
     - 12%

The room below each column is the tightest margin. If the first synthesis
gives a smaller core, you should narrow the channels before you move pins
off the south end of the side edges. Soft blockages keep logic out of the
mouths of the channels. Port 1's csb1 and five of its addr1 pins lie on
the macro's outer side edge, which faces the outline, so the floorplan
must leave a narrow routing gap there for their tie-off wires.

The clock root enters at the south centre. A trunk runs north up the
centre on met4 with branches east and west, built from large clock
buffers on a double-width, double-spacing rule. The clk0 pin lies on the
centre-facing edge of each macro, 42 um above its bottom. The farthest
sinks, the top macros' clock pins and the scheduler's flops, are about
2.4 mm from the clock pin, and the two port stages about 1.5 mm. The
clock-tree trial in runs/ gives the insertion delay that this reaches
against the 3.0 ns cap at ss and ff.

As built (flow/cts.tcl), a clkbuf_16 root beside the clk_core pin feeds
two clkbuf_16 at the middle of the trunk, one driving its lower half and
one its upper half, so that every branch buffer sees nearly the same
arrival and slew. Driven from its bottom end, the 1.6 mm trunk reached the
lowest branch 0.41 ns before the highest at ss in sign-off's extraction
(closure_e767b70). A clkbuf_16 on the trunk drives a branch east and one
west for each 250 um row of the core, and each branch feeds taps placed at
the centroids of groups of 100 to 190 registers; a larger group is split
by height, so that no tap's tree gets an extra level. A row side with
fewer than 30 registers gives them to the next row; a larger one keeps
its own branch, even with a single small tap. The tree builder then adds
the leaves below each tap and below each divider gate, and the buffer
that it puts at the root of each tap's tree is taken out again, because
the tap buffer drove it alone and it only added a level.

The two divider gates sit beside their registers near the south-west and
south-east corners, about 1 mm from the trunk. Each gate is fed from the
root's own net by a clkbuf_16 beside the root and a second one beside
the gate, and keeps the root buffer of its tree. The feed skips the trunk
stage, so the gated registers come through as many stages after the root
as the clk_core registers (two feed buffers, gate, root and leaf against
trunk, branch, tap and leaf). The SRAM clock pins are hung on the nearest
leaf after the leaves are built, and any sinks more than 250 um from
their leaf's buffer move to a sibling buffer placed among them. Last,
with placement parasitics, each tap whose registers are on average more
than 0.18 ns earlier than those of the tap at the 90th percentile gets one
more clkbuf_16 after it. The feed, trunk, branches and the gates' long
feeds use a double-width, double-spacing rule.

Scan chains are stitched by location after the tree (flow/scan.tcl), in
eight chains of 836 or 837 flip-flops. A lockup latch (dlxtn) stands
wherever a chain passes from one clock branch to another.
build/flow/reports/scan_chains.txt lists each chain position with its
instance, clock and cell, and the scan shift simulation reads it.

Power grid
----------

The grid uses met1 rails, vertical met4 straps and horizontal met5
straps. Signals use met1 to met4 only.

The met5 straps are 3.2 um wide. VDD and VSS alternate every 50 um, so
each net repeats every 100 um, with the first VDD strap centred 25 um
above the block's lower edge (VDD at 25, 125, 225 um and so on, VSS at
75, 175, 275 um). The chip places the block on a 100 um grid, so the
block's met5 straps lie exactly on the chip's, and they are the block's
supply pins. The met4 straps stop at the macros, whose obstructions cover
met1 to met4. The SRAM supplies vccd1 and vssd1 join VDD and VSS.

Each macro has its supply on met4 bars at both side edges and met3 bars
along the top and bottom. The met4 bars span about 407 um, so at least
four met5 straps of each net cross them, and each strap meets the two
bars of its net. Every macro is therefore fed at eight points or more
per net.

Static drop must stay within 3% per rail, which is 54 mV at the 1.80 V of
tt_025C_1v80, the corner at which the drop is computed. Each SRAM is taken
at 5 mW (2.8 mA), 40 mW for the eight. The logic power comes from the
workload's activity and is recorded in runs/ with the drop. The 3% is
measured from the block's met5 straps, and the chip's own drop up to them
adds to it.

Verification
------------

The specification and a Python reference model (model/) come before the
RTL. The self-checking testbench is written from the specification by
someone other than the RTL's author. Its store model keeps the slot
schedule and the fixed latency and flags any request outside its slot.
Each run is selected by its plusarg (+test=NAME), and all of them together
take less than 40 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - workload
     - four HTI PLPs at the full input rate, throughput figures, activity
       for power
   * - latency
     - light load, release_latency_cycles, then A/327's worked example of
       virtual FEC blocks (typed-in order) beside a PLP of *N* = 30,
       *M* = 5, *F* = 3, *U* = 2
   * - cti
     - single-PLP CTI over several commutator laps with a non-zero start
       row
   * - backpressure
     - long demapper back-pressure in CTI and HTI
   * - switch
     - a PLP switched on and off mid-traffic, and a change between CTI
       and HTI
   * - refused
     - a refused configuration followed by a valid one, mid-traffic
   * - fec5
     - five FEC blocks per TI block, with virtual FEC blocks
   * - reset
     - reset mid-traffic, with an access in the first cycle after it,
       then resets with sync pulses that stretch clk_dm and clk_eq, then
       24 resets sampled at consecutive offsets from the last cell of a
       TI block, across the start of its reads, none of which may reach
       dm_data
   * - sync
     - sync realignment mid-traffic
   * - queues
     - full bank queues
   * - frames
     - settings changes at frame markers with cells of the previous frame
       still in the block
   * - hti_full
     - HTI PLPs that fill their regions, in place and with a spare slot,
       with several *U*, the cell interleaver on and off, and *N* < *M*

Two Murphi models cover the request, slot and release protocol and the
scheduler pipeline, and ``make model`` runs them. Project scripts cover
the scan shift through every chain, a four-state Icarus run, insertion
delay and skew, utilization and the floorplan rules.
