Release notes for 1.0
=====================

Release 1.0 hands the block ``tdi`` to the chip as a hard macro on
sky130hd. The block undoes the time interleaving of ATSC 3.0 for up to
four PLPs at 80 MHz, with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros,
in a die of 2,849.70 by 2,042.72 um.

This draft describes the closure run on the netlist of commit e767b70
(the single-slot HTI map), with the flow at commit 186ab93
(runs/closure_e767b70.rst), which is the latest run with a full sign-off.
Every figure below names its run. They are replaced by those of the
closing run on the RTL of the release before the release is made.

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
     - Value, run
   * - cells written, core cycles per cell
     - at most 11
     - 8.165, bench workload at f116f64
   * - cells released, core cycles per cell
     - at most 11
     - 8.061, bench workload at f116f64
   * - release latency, core cycles
     - at most 12
     - 9, bench latency at f116f64
   * - worst setup slack, every mode and corner
     - not negative
     - 0.470 ns, closure_e767b70
   * - worst hold slack, every mode and corner
     - not negative
     - 0.100 ns, closure_e767b70
   * - clk_core insertion at ss
     - at most 3.0 ns
     - 1.912 to 3.023 ns from the clk_core pin (over by 0.023 ns), clock
       report read back on the closure_e767b70 database
   * - power on the workload, SRAMs at 5 mW each
     -
     - 112.5 mW, closure_e767b70
   * - static drop on VDD and VSS
     - at most 3%
     - 0.0845%, closure_e767b70
   * - cells, leaving out fill, decap and taps
     - planned 37,000
     - 69,194 with antenna diodes, closure_e767b70

Every figure on an SRAM path is an estimate, because the SRAM macros have
only a typical Liberty view.

What is closed
--------------

In closure_e767b70 the sign-off command passed routing, LVS, DRC with no
marker, antennas, parasitics, setup and hold slack in both modes at every
corner, power, static drop, the grid, the macros, the constraint checks
and the netlist checks (size, structure, crossings, equivalence, RTL
match, gate simulation). The testbench passed every run, and 30 of 30
mutants over all modules and 19 of 20 in control logic were caught. Scan
shift passed through all 8 chains of the final netlist.

What is open
------------

The block is not signed off. These items are open.

- Slew at ss: 40 pins over 0.75 ns in closure_e767b70, on the clock
  trunk, on two nets with eleven antenna diodes each and on a few long
  nets (signoff/pending).
- Clocks: the port registers of clk_core spread by 0.77 ns at ss, over
  the 0.5 ns of the sign-off check, and two clock pins exceed 150 ps of
  clock slew at tt. Read back with the corrected clock report, the tree of
  closure_e767b70 also misses the 3.0 ns insertion cap (3.023 ns) and the
  0.6 ns skew limit (1.111 ns) at ss. The flow now drives the trunk from
  its middle, splits large taps and trims early ones; no routed tree has
  been built with it yet.
- The RTL now lets an HTI TI block fill its whole region with the cell
  interleaver on, with more than one interleaving unit and with *N* < *M*
  (case R7 of the Design review, commit 5662e64); a second in-place PLP is
  still refused. That RTL has been placed but not routed
  (runs/closure_5662e64.rst), so no figure of the table above comes from
  it.
- The cell interleaver's pseudo-random generator has not been checked bit
  for bit against A/322.
- The timing models refer the cell input and the demapper output to
  clk_core edges, so the chip must set their divided edges with multicycle
  paths (Integration notes).
- The views, tables and the small views in ``views/`` come from
  closure_e767b70, not from a database of the current RTL, and its timing
  model at ss gives mem_req_addr[12] 10.6 ps early, over the view check's
  10 ps.
