Release notes for 1.0
=====================

Release 1.0 hands the block ``tdi`` to the chip as a hard macro on
sky130hd. The block undoes the time interleaving of ATSC 3.0 for up to
four PLPs at 80 MHz, with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros,
in a die of 2,849.70 by 2,042.72 um.

This draft describes the second routing of commit b10ff87, with the flow
at commit 33b1c7c (runs/route_antenna_b10ff87.rst), which is the latest
run with a full sign-off. The commit and every figure below come from
that run and its ``runs/signoff.csv``. They are replaced by those of the
closing run before the release is made.

Contents
--------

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
----------------------

You need the tools listed in the README and the sky130A PDK. From a clean
checkout, ``make signoff`` builds the layout and runs every check in a
few hours. To rebuild the views alone from a routed database, run these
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
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value in route_antenna_b10ff87
   * - cells written, core cycles per cell
     - at most 11
     - 8.165
   * - cells released, core cycles per cell
     - at most 11
     - 8.061
   * - release latency, core cycles
     - at most 12
     - 9
   * - worst setup slack, every mode and corner
     - not negative
     - 0.505 ns
   * - worst hold slack, every mode and corner
     - not negative
     - 0.082 ns
   * - clk_core insertion at ss
     - at most 3.0 ns
     - 1.312 to 1.708 ns
   * - power on the workload, SRAMs at 5 mW each
     -
     - 109 mW
   * - static drop on VDD and VSS
     - at most 3%
     - 0.08%
   * - cells, leaving out fill, decap and taps
     - planned 37,000
     - 56,873
   * - cell area
     -
     - 486,822 um2

The timing and clock figures of this run rest on 11 clock nets that were
only partly extracted, and every figure on an SRAM path is an estimate,
because the SRAM macros have only a typical Liberty view.

What is closed
--------------

In route_antenna_b10ff87 the sign-off command passed these checks: size,
structure, crossings, equivalence, RTL match, gate simulation, setup and
hold slack in both modes at every corner, the clocks check, power and
static drop. The testbench passed every run with 100% line and branch
coverage, and 27 of 30 mutants over all modules and 18 of 20 in control
logic were caught (runs/rtl_freeze.rst). The chain trace found 8 chains
of 836 or 837 flops with 13 lockup latches, and the floorplan rules passed.

What is open
------------

The block is not signed off. The sign-off run of route_antenna_b10ff87
ended in SIGNOFF FAIL, and these checks are listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check
     - State
   * - routing
     - 11 wide-rule clock trunk and branch nets open, 13 Min_Area markers
   * - lvs
     - 12 opens, the same clock nets and VDD in 8 pieces
   * - parasitics
     - the same 11 nets partly extracted
   * - antenna
     - 94 nets over the ratio
   * - electrical
     - 68 pins over 0.75 ns of slew at ss
   * - drc
     - 405 markers in 6 rules

These also remain open in 1.0.

- An HTI configuration whose TI block takes more than half of its region
  is refused (case R2 of the Design review).
- The cell interleaver's pseudo-random generator has not been checked bit
  for bit against A/322.
- The timing models refer the cell input and the demapper output to
  clk_core edges, so the chip must set their divided edges with multicycle
  paths (Integration notes).
- The views and tables of the closing run have not been built, so no view
  has yet passed ``make views-check`` on the database that is released.
