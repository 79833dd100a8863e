Cell interleaver against A/322's generator
==========================================

The block's cell interleaver is the one that the interface specification
defines (Hybrid time interleaving, Cell interleaver): a maximal-length shift
register of *W* bits that starts at 1 and lists *state* - 1 below *N*, shifted
by *c* mod *N* for FEC block *c*. The specification says that it is in the
manner of A/322 but not taken from it bit for bit. The reference model
generates it (model/tdi_model.py, base_permutation and cell_positions), and
every testbench phase with the interleaver on checks the RTL against the
model cell by cell. Neither had been compared with A/322's own generator.

Source
------

A/322 itself is not in the project's library. The documentation and code
indexes were searched for the hybrid time interleaver's cell interleaver,
its pseudo-random generator, its shift P(r) and the names that ATSC 3.0
implementations give them. Three sources turned up:

* drmpeg/gr-atsc3, an open-source ATSC 3.0 transmitter written from A/322
  (GNU Radio, GPL-3.0), whose time-division frame mapper builds the
  hybrid time interleaver's addresses (tdmframemapper_cc_impl.cc,
  init_address). It is a third-party implementation, not the standard.
  Its generator has an address width *Nd* equal to the bit length of *N*,
  an (*Nd* - 1)-bit register that shifts right with the XOR of a few of
  its bits fed into its top bit, a register of 0, 0 and then 1 for the
  first three addresses, a top bit that toggles with every address, and
  addresses of *N* or more dropped. Its shift P(r) is the *Nd*-bit bit
  reversal of a counter, with values of *N* or more skipped, and restarts
  with each TI block.
* a third-party survey of ATSC 3.0 sources that quotes A/322's printed
  example of P(r) for 10,800 cells (*Nd* = 14): 0, 8192, 4096, 2048, 10240,
  6144, 1024, 9216.
* a C++ header of another project that describes the same generator in a
  comment. The survey describes that project as a scaffold without a
  verified decode, so it was not used.

Only the register taps of gr-atsc3 for *Nd* = 11 to 15 and A/322's eight
printed P(r) values were typed into model/compare_a322.py. No code was
taken from either source.

Comparison
----------

``make cell-interleaver-compare`` first checks the typed-in statement. Its
P(r) for 10,800 cells must equal A/322's printed example, and its basic
permutation must be a permutation of 0 to *N* - 1 for every ATSC cell count
that the model lists (1,350 to 32,400 cells). Both hold. Then the model's
*L_c* is compared with the statement's for FEC blocks 0, 1 and 2 of each
count. ``make cell-interleaver-compare-broken`` drops one tap of *Nd* = 14
and must fail the statement's checks, which it does (the basic permutation
of 16,200 cells then holds 293 distinct addresses).

.. list-table::
   :header-rows: 1

   * - Cells
     - FEC block
     - Positions equal
     - Model L_c(0..3)
     - Statement L_c(0..3)
   * - 32,400
     - 0
     - 5
     - 0, 1, 3, 7
     - 0, 16384, 1, 24576
   * - 10,800
     - 0
     - 3
     - 0, 2, 6, 13
     - 0, 8192, 1, 2048
   * - 10,800
     - 1
     - 1
     - 1, 3, 7, 14
     - 8192, 5584, 8193, 10240
   * - 2,025
     - 0
     - 1
     - 0, 1, 3, 7
     - 0, 1024, 1, 1536

No FEC block of any of the 11 cell counts is equal (0 of 33), and the few
equal positions are chance. Both parts differ: the basic permutation (another
register, another start and the toggled top bit) and the shift (*c* against
the bit-reversed counter).

Finding
-------

The block follows its own specification, and the RTL follows the model, but
with the cell interleaver on (L1D_plp_HTI_cell_interleaver = 1) the block
would not put the cells of an A/322 transmitter back in order, if the
third-party statement is right. The statement agrees with the one figure of
A/322 at hand, the printed P(r), and its basic permutation is a permutation
for every cell count. A/322 itself was not read, so the taps are not
confirmed against the standard.

A generator that follows A/322 is a functional change of the specification,
the model, the write and read engines and the testbench, and would be a
release of its own. It stays an open item of the README. With the cell
interleaver off, which the comparison does not touch, the block is
unaffected.
