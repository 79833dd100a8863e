Interface specification
=======================

Mulanje-TDI takes interleaved cells of up to four PLPs from the equalizer,
stores them in the shared cell memory next door and releases them to the
non-uniform-constellation demapper in FEC-block order. This document gives
what is seen at the ports and at the unit boundaries that matter to
verification. The timing background is in A/322, Physical Layer Protocol,
the time interleaving section. Where this document and A/322 differ, this
document describes the block.

Conventions
-----------

Edge *k* is the *k*-th rising edge of clk_core, and cycle *k* is the time
from edge *k* to edge *k* + 1. A signal driven in cycle *k* is sampled at
edge *k* + 1. Every register in the block is clocked on a rising edge.
A PLP is numbered 0 to 3. Sizes are in cells, and one cell is one 32-bit
word.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     - root
     - 80 MHz root clock
   * - rst_n
     - in
     - 1
     - clk_core
     - reset, active low
   * - sync
     - in
     - 1
     - clk_core
     - one-cycle pulse that aligns clk_eq and clk_dm
   * - in_valid
     - in
     - 1
     - clk_eq
     - input word valid
   * - in_cfg
     - in
     - 1
     - clk_eq
     - the word is a configuration word
   * - in_plp
     - in
     - 2
     - clk_eq
     - PLP of the word
   * - in_data
     - in
     - 32
     - clk_eq
     - cell (I [31:20], Q [19:8], CSI [7:0]) or configuration word
   * - in_ready
     - out
     - 1
     - clk_eq
     - the block accepts a word at this clk_eq edge
   * - mem_slot_valid
     - in
     - 1
     - clk_core
     - the neighbour announces a bank slot
   * - mem_slot_bank
     - in
     - 2
     - clk_core
     - bank of the announced slot
   * - mem_req_valid
     - out
     - 1
     - clk_core
     - request in this cycle
   * - mem_req_write
     - out
     - 1
     - clk_core
     - 1 for a write, 0 for a read
   * - mem_req_bank
     - out
     - 2
     - clk_core
     - bank of the request
   * - mem_req_addr
     - out
     - 17
     - clk_core
     - row within the bank (store address bits 18 to 2)
   * - mem_req_wdata
     - out
     - 32
     - clk_core
     - write data, zero for a read
   * - mem_rdata_valid
     - in
     - 1
     - clk_core
     - read data returned
   * - mem_rdata
     - in
     - 32
     - clk_core
     - read data
   * - dm_valid
     - out
     - 1
     - clk_dm
     - output cell valid
   * - dm_last
     - out
     - 1
     - clk_dm
     - last cell of an FEC block
   * - dm_plp
     - out
     - 2
     - clk_dm
     - PLP of the cell
   * - dm_data
     - out
     - 32
     - clk_dm
     - cell, as it was received
   * - dm_ready
     - in
     - 1
     - clk_dm
     - the demapper takes the cell at this clk_dm edge
   * - cfg_error
     - out
     - 4
     - clk_core
     - one bit for each PLP whose last configuration was refused
   * - scan_en
     - in
     - 1
     - clk_core
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 8
     - clk_core
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_core
     - scan chain outputs, 0 until the chains are stitched

Clocks and sync
---------------

clk_eq and clk_dm are made inside the block from clk_core by two clock
gates. A two-bit counter on clk_core opens the clk_eq gate every second
cycle and the clk_dm gate every fourth. The counter has no reset and is
aligned only by sync.

When sync is sampled high at edge *s*, the counter restarts there. clk_eq
then rises at edges *s* + 2, *s* + 4 and so on, and clk_dm at edges *s* + 4,
*s* + 8 and so on, so both rise together at edge *s* + 4. A realignment
only lengthens the divided cycle in progress and never shortens it. The
edge that samples sync is itself a clk_eq or clk_dm edge exactly when it
would have been one without the pulse. The neighbours are aligned by the
same pulse. sync may arrive at any time,
also in mid-traffic, and transfers continue across it.

The block's clk_eq edges are the edges at which the equalizer's port is
sampled, and the clk_dm edges those at which the demapper's port is
sampled. Both sides derive these edges from clk_core and sync, so the
ports carry no clock of their own.

Cell input
----------

A word is transferred at a clk_eq edge at which in_valid and in_ready are
both high. in_ready is a register output. Words are processed in the order
in which they arrive, whatever their PLP. A word with in_cfg low is a cell
of PLP in_plp. A word with in_cfg high is a configuration word.

The block never looks inside a cell. dm_data later carries exactly the
32 bits that in_data carried.

Cells of a PLP whose mode is off, or whose last configuration was refused,
are accepted and discarded, so such a PLP never holds in_ready low for the
others. Each other PLP has a staging buffer of 512 cells. When the buffer
of the PLP of the next word is full, the block takes no further word until
it has room, so in_ready falls.

Configuration words
-------------------

A configuration word carries a field code in in_data[31:28] and a value in
in_data[27:0]. It writes one field of the pending settings of PLP in_plp
and marks that PLP as changed. Bits of the value that the table does not
list are ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Field
     - Value bits
   * - 1
     - mode
     - [1:0]: 0 off, 1 CTI, 2 HTI, 3 reserved
   * - 2
     - cells per FEC block, *N*
     - [14:0]
   * - 3
     - FEC blocks per TI block
     - [7:0] the maximum *M*, [15:8] the actual number *F*
   * - 4
     - interleaving units
     - [4:0] the number of units *U*, [8] cell interleaver on
   * - 5
     - store region
     - [18:0] the region base *B*
   * - 6
     - CTI rows
     - [10:0] the number of rows *R*, [21:11] the start row *s*
   * - 7
     - CTI FEC-block start
     - [14:0] the position *p* of the first released cell in its FEC block
   * - 15
     - frame marker
     - none; in_plp is ignored

Any other code marks the PLP's pending settings as bad and the PLP as
changed. The mark is cleared when the PLP is handled at a frame marker.

Pending settings take effect only at a frame marker. At a marker, the
block handles every changed PLP in the order 0 to 3. It first waits until
the PLP is drained (see `Settings changes`_). It then checks the pending
settings against the rules below. Settings that pass become active and
clear the PLP's bit of cfg_error. Settings that fail set that bit, and the
PLP is then off. The pending settings stay as they were written, so a
later word can correct a single field. A marker with no changed PLP has no
effect, and a PLP that is not changed keeps its settings and its traffic.

When a PLP is checked, another PLP counts with its new settings if it was
handled earlier at this marker, with its pending settings if it is changed
and handled later, and with its active settings otherwise. A PLP that is
switched off at a marker therefore frees its region for a PLP handled
before it at the same marker.

Settings of an HTI PLP (mode 2) are refused unless all of these hold:

- *N* is 1 to 32,767.
- *M* is at least 1, and *F* is 1 to *M*.
- *U* is 1 to 16, and *U* divides *N* x *F*.
- The region from *B* ends at or below 2^19. The region is (*U* + 1) x
  *N* x *M* cells (spare-slot map) when that ends at or below 2^19.
  Otherwise it is *U* x *N* x *M* cells (in-place map).
- No other PLP is in CTI mode, and no other PLP uses the in-place map if
  this one does.

Settings of a CTI PLP (mode 1) are refused unless all of these hold:

- *R* is 2 to 1,024. The A/322 row counts of 1,254 and 1,448 need more
  than the 2^19 cells of the store and are refused.
- *s* is less than *R*.
- *N* is at least 1, and *p* is less than *N*.
- The region of *R* (*R* - 1) / 2 + 1 cells from *B* ends at or below
  2^19.
- Every other PLP is off.

Mode 3 and settings marked bad are refused, also with mode 0. Mode 0 is
otherwise always accepted. In the checks of other PLPs, a PLP whose
settings have mode 3 counts as not off and has no region. In both modes
the region must not overlap the region of any other PLP that is
not off.

Settings changes
----------------

A PLP is drained when its staging buffer is empty, no cell is partly
handled, every complete TI block has been read, every request of the PLP
has left the bank queues, every cell that was read has been released, and,
after the PLP has entered CTI, the clear of the pointer table that its
start begins (483 core cycles) has ended.
While the block waits at a marker it takes no further word, so in_ready
falls once its input buffer is full. Draining needs no further input,
only dm_ready. Cells of an incomplete TI block, and cells still in CTI
delay lines, are dropped by the change. With *U* greater than 1 this
drops the last *U* - 1 TI blocks, as at acquisition.

The block takes no word until every changed PLP of the marker has been
handled, so a PLP restarted early at a marker has nothing to write while a
later PLP still drains. Once a changed PLP is drained, its checks take at
most 175 core cycles. The block therefore takes the marker off its input
within about 700 core cycles after the last changed PLP is drained (four
changed PLPs), and in_ready is high again from the next clk_eq edge at
which its input buffer has room.

The in-place map can pass from one PLP to another at a marker. When the
PLP that takes it is handled before the PLP that gives it up, its new
settings take effect only once both PLPs are drained. Its check is made
as above, with the other PLP counted with its pending settings.

CTI can pass from one PLP to another at a marker in the same way, and an
HTI PLP can start at the marker where the CTI PLP stops. A PLP that enters
CTI is checked with every other PLP counted as above, and
its new settings take effect only once every other PLP whose current
settings are not off is drained. A PLP that enters HTI while another PLP's
current settings are CTI waits in the same way for that PLP. Until then
the CTI PLP still uses the delay-line state and the whole reorder buffer.

A PLP restarts at the marker: its first cell afterwards is the first cell
of frame 0 (HTI) or of commutator step 0 (CTI), and its release sequence
starts at 0.

Every setting, *F* among them, holds for every TI block until a marker
changes it. A/322 divides the FEC blocks of a frame among its TI blocks,
so the TI blocks of one PLP can hold different numbers of FEC blocks.
Such a stream needs a marker with a change before each TI block whose *F*
differs, and each such marker holds the input while the PLP drains and,
with *U* greater than 1, drops the last *U* - 1 TI blocks.

HTI deinterleaving
------------------

In HTI mode a TI block holds *F* FEC blocks of *N* cells. The transmitter
side is defined as follows, with FEC block *c* holding cells
*x_c(q)*, *q* = 0 to *N* - 1.

Cell interleaver
  With the cell interleaver on, cell *q* of FEC block *c* moves to
  position *L_c(q)* = (*L_0(q)* + (*c* mod *N*)) mod *N*. With it off,
  *L_c(q)* = *q*. *L_0* is a pseudo-random permutation from a maximal
  length shift register of *W* bits, where *W* is the smallest number of
  at least 2 with 2^W - 1 >= *N*. The register starts at 1 and steps as
  *state* = ((*state* << 1) | parity(*state* & *mask*)) mod 2^W, with the
  mask from the table below. *L_0* lists the values *state* - 1 that are
  below *N*, in the order of the states, starting with the first state.
  The generator is in the manner of A/322 but not taken bit for bit from
  it.

  .. list-table::
     :header-rows: 1

     * - *W*
       - mask
       - *W*
       - mask
     * - 2
       - 0x3
       - 9
       - 0x110
     * - 3
       - 0x6
       - 10
       - 0x240
     * - 4
       - 0xC
       - 11
       - 0x500
     * - 5
       - 0x14
       - 12
       - 0x829
     * - 6
       - 0x30
       - 13
       - 0x100D
     * - 7
       - 0x60
       - 14
       - 0x2015
     * - 8
       - 0xB8
       - 15
       - 0x6000

Twisted block interleaver
  The TI block is a matrix of *N* rows and *M* columns. The *M* - *F*
  virtual FEC blocks come first, as in A/322, section 7.1.5.4: columns 0
  to *M* - *F* - 1 are virtual, and column *M* - *F* + *c* holds the
  interleaved FEC block *c*. The matrix is read out for *i* = 0 to
  *N* x *M* - 1 at row *r* = *i* mod *N* and column
  (*r* + *i* div *N*) mod *M*. A virtual position is skipped. This gives
  the TI block's stream of *N* x *F* cells. For example, with *N* = 4,
  *M* = 3 and *F* = 2, FEC blocks a b c d and e f g h are sent as
  b g a f d e c h, the case that A/327, Guidelines for the Physical Layer
  Protocol, section 6.3.2.2.2 works through.

Interleaving units
  The stream of TI block *t* is cut into *U* units of *S* = *N* x *F* / *U*
  cells. Frame *f* carries unit 0 of TI block *f*, then unit 1 of TI block
  *f* - 1, and so on to unit *U* - 1 of TI block *f* - *U* + 1, which is
  *N* x *F* cells. With *U* = 1 a frame is one TI block. These units have
  not been checked against A/322's convolutional delay line (sections
  7.1.5.5 to 7.1.5.7), so with *U* greater than 1 a transmitter that
  follows A/322 may cut its units in another way.

Frames are counted from 0 at the marker that started the PLP. Units of TI
blocks below 0 are written but never read. The block releases TI blocks 0,
1, 2 and so on, each as FEC block 0 to *F* - 1, each as cells *x_c(0)* to
*x_c(N - 1)*. TI block *t* is released after frame *t* + *U* - 1 has
arrived. dm_last is high with cell *N* - 1 of every FEC block.

CTI deinterleaving
------------------

In CTI mode the commutator moves one row for each cell. Input cell *n*,
counted from 0 at the marker, enters row *r* = (*s* + *n*) mod *R*. Row
*r* is a delay line of *d* = *R* - 1 - *r* cells. The cell read from the
delay line is the output for step *n*, and the input cell takes its place.
Row *R* - 1 has no delay: its input is its output.

The first *R* (*R* - 1) steps release nothing, because the delay lines
are not yet filled. From step *R* (*R* - 1) on, each step releases one
cell, and the cell released at step *n* is the cell that entered the
transmitter's interleaver at its step *n* - *R* (*R* - 1), provided that
interleaver delays row *r* by *r* laps of *R* cells and started at row *s*
together with this block. The released cell number *k*, counted from 0,
has dm_last high when (*p* + *k*) mod *N* = *N* - 1.

Store addressing
----------------

A store address *A* is a 19-bit cell index. The bank is
*A*\ [1:0] XOR *A*\ [3:2] XOR *A*\ [5:4] and so on to *A*\ [17:16], XOR {0,
*A*\ [18]}. The row sent on mem_req_addr is *A*\ [18:2]. The map is one to one.

A TI block is stored by FEC block. Column *c* of a slot holds FEC block *c*
for *c* < *F*, and columns *F* to *M* - 1 are virtual words that hold no
cell. Matrix column *a* of the twisted block interleaver is column
(*a* + *F*) mod *M* of the slot.

An HTI PLP with the spare-slot map owns *U* + 1 TI-block slots of *N* x *M*
cells from its base *B*. Cell *r* of column *c* of TI block *t* lies at
*B* + (*t* mod (*U* + 1)) x *N* x *M* + *c* x *N* + *r*. Unit *j* of frame
*f* is written into slot (*f* - *j*) mod (*U* + 1). TI block *t* is read
from slot *t* mod (*U* + 1) in FEC-block order, cell *q* of FEC block *c*
from row *L_c(q)*.

An HTI PLP with the in-place map owns *U* slots of *N* x *M* cells from
*B*, and each slot is written over in place. TI block *t* lies in slot
*t* mod *U*, and it is the *u*-th TI block in that slot, where
*u* = floor(*t* / *U*). Cell *r* of column *c* of TI block *t* lies at

  *B* + (*t* mod *U*) x *N* x *M* + ((*c* - *u* x *r*) mod *M*) x *N* + *r*.

Filler units of TI blocks below 0 count *u* = -1 and are never read. TI
blocks 0 to *U* - 1 are column-major, as in the spare-slot map. The
map follows from writing the cell at twisted index *i* of TI block *t* +
*U* (virtual positions counted) into the word of TI block *t* at column
(*i* div *N* + *F*) mod *M* and row *i* mod *N*, that is, into the word
read *i* - (*M* - *F*) x *N* cells into the FEC-block order of TI block
*t*, or into a virtual word of TI block *t* when that is negative. Unit *j*
of frame *f* is written into slot (*f* - *j*) mod *U*. Only unit 0 meets a
TI block that is still being read, because TI block *f* - *U* is read
during frame *f*. The cells of TI block *t* are read in FEC-block order,
cell *q* of FEC block *c* from row *L_c(q)*, that is, from

  *B* + (*t* mod *U*) x *N* x *M* + ((*c* - *u* x *L_c(q)*) mod *M*) x *N* + *L_c(q)*.

With the cell interleaver off this is row *q*. With *U* = 1 the map has a
single slot.

A CTI PLP owns *R* (*R* - 1) / 2 + 1 cells from *B*. The row with delay
*d* starts at *B* + *d* (*d* - 1) / 2 + 1 and holds *d* cells, and the row
with no delay is the single cell at *B*. Each row has a pointer that starts
at 0 and steps by one, modulo *d*, at each visit.

Memory port
-----------

The neighbour announces a slot for bank *b* in cycle *t* with
mem_slot_valid high and mem_slot_bank = *b*. If bank *b* has an eligible
request, it is presented in cycle *t* + 1 with mem_req_valid high. For a
read, the neighbour returns the data in cycle *t* + 5 with mem_rdata_valid
high. Slots for one bank must be at least two cycles apart. The neighbour
gives each bank one slot in sixteen cycles, the banks staggered by four.

When mem_req_valid is low, every other mem_req_* output is 0. For a read,
mem_req_wdata is 0.

Requests wait in one queue for each bank, shared by the four PLPs, of
QUEUE_DEPTH entries. An entry becomes a candidate in the cycle after it
is written. The requests of one PLP leave a bank queue in the order in
which they entered it. In each bank the candidate of a PLP is its oldest
entry. A write candidate is always eligible. A read carries the PLP's
10-bit release sequence number, its tag, and is eligible while
(*tag* - *rp*) mod 1,024 is less than the PLP's window, where *rp* is the
sequence number of the PLP's next cell to be released. The window is 128
cells in HTI and 512 in CTI. An ineligible read holds back every later
entry of its PLP in that bank. At most the window plus 4 x QUEUE_DEPTH
reads of a PLP (640 at the largest depth) lie between their queueing and
their release, so a 10-bit tag never meets an older one. Among the eligible candidates of a bank the
block chooses round robin over the PLPs, starting after the PLP served last
in that bank.

Requests that meet on one address are ordered as follows.

- CTI: the read of the displaced cell is queued ahead of the write of the
  new cell, so the read returns the old cell. For the row with no delay the
  write is queued first, so the read returns the new cell. Before the
  first *R* (*R* - 1) steps are done only the write is queued.
- HTI with a spare slot: a slot is written again only after every read of
  its previous TI block has been queued. The reads of TI block *t* are
  queued only after every write of frame *t* + *U* - 1 has been queued.
- HTI in place: a write of unit 0 of frame *f* into a word of TI block
  *f* - *U* is queued only after the read of that word has been queued.
  With the cell interleaver on, the rows of an FEC block are read in a
  pseudo-random order, so the write is queued only after every read of
  the FEC block that holds the word has been queued. A write into a
  virtual word of TI block *f* - *U*, into a word of a TI block below 0,
  or of another unit, waits for nothing more, because frame *f* starts only
  after every read of TI block *f* - *U* - 1 has been queued. The reads of
  TI block *t* are queued only after every write of frame *t* + *U* - 1
  has been queued, as above.
- Two requests that meet on an address come from one PLP and fall in one bank, so
  the order within the PLP keeps them apart, also while a read waits for
  its window.

A slot announced while the bank has no eligible candidate is left unused.
Read data with mem_rdata_valid high in a cycle for which no read is due is
ignored. The neighbour must return every read. A read that is not returned
leaves its cell missing, and its PLP's release stops there until rst_n.

Release
-------

Each PLP's cells are released in sequence order. When more than one PLP
has its next cell ready, the PLPs take turns cell by cell, starting after
the PLP released last. A PLP is ready when its next cell has returned from
the store at the moment the block chooses, and the block chooses a cell
whenever its two-cell output buffer has room. A cell that becomes ready
later waits behind the cells already chosen. A released cell reaches dm_data at a clk_dm edge.
dm_valid then stays high, with dm_data, dm_last and dm_plp unchanged, until
a clk_dm edge at which dm_ready is high. The only exception is reset entry
(see `Reset`_).

Without contention a cell takes at most 12 core cycles from the cycle in
which its read data is on mem_rdata to the first cycle in which it is on
dm_data with dm_valid high, while no sync realigns clk_dm. The block takes
up to 9 of them, and the rest is the wait for the next clk_dm edge. Each
sync pulse in the way adds the cycles by which it lengthens the clk_dm
cycle in progress, up to 3, so with *k* pulses in the way the trip takes
up to 12 + 3 *k* core cycles. Pulses that come every 3 cycles or less
leave no clk_dm edge, and no cell leaves while they last.

Reset
-----

rst_n resets all three clock domains together. No domain can be reset
alone. rst_n is sampled on clk_core, and the block reacts when it is low
at one edge or more. The reset sequence waits for edges of clk_eq and
clk_dm, and sync pulses can hold those back (see `Clocks and sync`_), so
its edges are given in terms of the divided edges that fall in it.

Let edge *e* be the first edge at which rst_n is sampled low.

1. From edge *e* + 1 the ports are closed. in_ready is low from the first
   clk_eq edge after edge *e* + 1, and dm_valid from the first clk_dm edge
   after it. A transfer at that edge or an earlier one still takes
   place. A cell on dm_data that the demapper has not yet taken is
   dropped.
2. The reset of every domain is asserted from edge *x*, the first edge
   from *e* + 9 on that comes after both of those divided edges, so both
   ports are idle before the reset is asserted and no port takes a
   transfer while the logic behind it is in reset. The clk_core registers
   take their reset values at edge *x* + 1, and the registers of clk_eq
   and clk_dm at their first own edges after edge *x*.
3. The reset stays asserted for at least 8 core cycles, until those
   first clk_eq and clk_dm edges have passed, and while rst_n is sampled
   low. The clk_core registers leave reset at edge *r*, the first edge
   from *x* + 8 on that comes after both of those divided edges and after
   an edge at which rst_n is sampled high. The clk_eq and clk_dm registers
   leave reset at their next own edges.
4. The ports stay closed until sync is sampled high at an edge after *r*.
   From that edge the ports are open and the divided clocks are aligned to
   that sync. A sync sampled at edge *r* or earlier opens nothing, but it
   still aligns the divided clocks. If rst_n is sampled low again before
   the ports open, the reset is asserted again from the next edge, and a
   sync sampled at that edge opens nothing.

Without sync pulses in the way, edge *x* is *e* + 9, and edge *r* is the
later of edge *e* + 17 and the edge after the first edge at which rst_n
is sampled high again (if it stays high). Each sync pulse that
lengthens a divided cycle in progress can move *x* and *r* later by as
many cycles. For example, with sync sampled high at edges *e* + 3 and
*e* + 6 and no clk_dm edge between *e* + 1 and *e* + 10, the demapper
can still take a cell at edge *e* + 10, and the reset is asserted from
edge *e* + 11.

The clock counter is not reset, so a reset never moves clk_eq or clk_dm
against the neighbours. After reset every PLP is off with no pending
change, every pending field is 0, cfg_error is 0, dm_valid, dm_last and
dm_plp are 0 and every queue and buffer is empty. A mode written alone
after reset is therefore checked against fields of 0, so mode 1 or mode 2
alone is refused. While the ports are closed, in_ready and dm_valid are
low, mem_req_valid is low from cycle *x* + 1 on, and mem_rdata_valid is
ignored once the registers are in reset.

A word offered on in_valid in the first cycle after reset is not taken,
because in_ready is low until the ports open. A slot in that cycle is
left unused, and read data in that cycle is ignored.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Users
     - Outcome
   * - staging buffer of a PLP (one port)
     - input writes, write-engine reads
     - the read goes first, and the write waits one cycle
   * - reorder buffer (one port)
     - returned read data, release
     - returned data goes first, and the release waits one cycle
   * - pointer table (three macros)
     - the write engine's CTI path
     - the read engine never uses it, so there is no conflict. A row is
       read and written back before the next row is read
   * - bank queue
     - write engine, read engine
     - at most one new entry in a cycle, the engines taking turns
   * - bank slot
     - the four PLPs' candidates
     - round robin among eligible candidates, as above
   * - demapper port
     - the four PLPs
     - turns cell by cell among PLPs with a cell ready

Scan
----

With scan_en high both clock gates are open, so every register runs on
clk_core, and every SRAM is deselected. The block has eight scan chains
from scan_in[7:0] to scan_out[7:0], stitched after placement. scan_en
must be low in functional operation.

Throughput
----------

With four HTI PLPs at full input rate and dm_ready high, the block writes
one cell into the store and releases one cell at the demapper port at
least every 11 core cycles, summed over the PLPs. These are averages over
whole frames, from the first release of every PLP to the last word
offered, with no marker that changes settings.

Within such a stretch in_ready can stay low much longer than 11 cycles.
At a frame start of an in-place PLP with the cell interleaver on, the
first write waits until the reads of one FEC block of the TI block under
read have been queued, and the reads go no faster than the releases, so
in_ready can stay low for up to about 5 *N* core cycles (less when the
first diagonals of the TI block end in virtual words). A marker with a
change holds the input while the changed PLP drains its last TI block,
for up to about 5 (*N* x *F* + 512) core cycles for each changed PLP, plus
the checks of `Settings changes`_.
