Hand-off views and tables
=========================

The block ``tdi`` is handed to the chip as one hard macro. Every view is
written from the final routed database by the top Makefile, with one timer
session for each corner so that a view never mixes the corners. How you
place, clock, reset and power the block is described in the Integration
notes. This document describes the views themselves and the checks that
they must pass before they are handed over.

Views
-----

Run ``make views`` from the root of the repository. The views are written
to ``build/views/handoff/``, and the logs to ``build/views/logs/``. The
commands are in ``flow/views.tcl``. The SPEF files are written first,
because the SDC and Liberty sessions read them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``tdi.gds``
     - layout, with the SRAM macros streamed from the PDK's own GDS
     - a copy of the flow's final GDS
   * - ``tdi.lef``
     - abstract with every pin, and every layer from li1 to met5 blocked
       over the whole outline apart from the pins
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``tdi_ss_100C_1v60.lib``, ``tdi_ff_n40C_1v95.lib``
     - timing models of the func mode, with clk_core as the only clock
     - ``write_timing_model``, one corner per session
   * - ``tdi.v``
     - netlist with the scan chains and lockup latches, without supply
       pins
     - a copy of the flow's final netlist
   * - ``tdi_ss_100C_1v60.spef``, ``tdi_ff_n40C_1v95.spef``
     - parasitics, with maximum RC at ss and minimum RC at ff
     - ``extract_parasitics`` with the PDK's OpenRCX rules
       (``rules.openrcx.sky130A.max.calibre`` and ``min.calibre``)
   * - ``tdi_func.sdc``, ``tdi_shift.sdc``
     - constraints of each mode, with every port budget resolved to a
       number
     - ``write_sdc`` after the project's constraints are read with the
       tree built and both corners' parasitics loaded

The database, netlist and GDS are taken from ``build/flow/`` unless you
name others, for example
``make views VIEWS_BUILD=DIR VIEWS_DB=DB VIEWS_NETLIST=V VIEWS_GDS=GDS``.

Abstract
--------

The abstract has the size of the die, 2,849.70 by 2,042.72 um. Signal
pins lie on met2 at the north and south edges and on met3 at the west and
east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place
   * - west
     - in_valid, in_cfg, in_plp[1:0], in_data[31:0], in_ready (37)
     - met3
     - south end, below the staging buffers
   * - north
     - mem_* (89)
     - met2
     - centre
   * - east
     - dm_* (37)
     - met3
     - south end, below the reorder buffer
   * - south
     - clk_core, rst_n, sync, cfg_error[3:0], scan_en, scan_in[7:0],
       scan_out[7:0] (24)
     - met2
     - centre

The supply pins VDD and VSS are the block's met5 straps, which run across
the full width on the chip's 100 um grid. Every layer from li1 to met5 is
blocked over the whole outline apart from the pins. The chip therefore
routes nothing over the block, and your met5 straps meet the block's at
its west and east edges. The VDD and VSS pins also hold a few short met5
pieces in the channels between the macros, which join the macros' supply
bars. They end inside the block under the met5 obstruction, so you cannot
connect to them, and they are not on the chip's grid.

Timing models
-------------

The Liberty models describe the func mode at ss_100C_1v60 and
ff_n40C_1v95. Each was written in a session with that corner's cell
Liberty, its SPEF and ``tdi_func.sdc``. clk_core is the only clock pin.
Every input has a setup and a hold figure and every output a clock to
output table, all taken from the rising edge of clk_core at the pin.

Note these points when you time the chip with the models.

- clk_eq and clk_dm are made inside the block, and a timing model can
  only refer to a clock pin. The in_* and dm_* arcs are therefore written
  against clk_core, traced through the two divider gates. They give the
  delays but not the edges. The block samples in_* only at the clk_eq
  edges and dm_ready only at the clk_dm edges, and it launches in_ready
  and dm_* only at those edges. The Integration notes say how you set
  these edges at the top.
- The figures leave out on-chip variation, clock uncertainty and the
  port budgets, which your own constraints apply at the top. They also
  leave out a driving cell on clk_core, so your clock driver is timed at
  the top and is not counted twice.
- The input figures include a sky130_fd_sc_hd__buf_4 driving each input,
  as in the block's own constraints. Because your driver into the pin is
  also timed at the top, the load dependent part of that drive is counted
  twice. This makes the setup figures slightly pessimistic and the hold
  figures slightly optimistic.
- An output arc gives the latest clock to output, and the timer uses it
  for hold as well. The view check prints how far the earliest arrival
  lies below it.
- An output pin carries the capacitance of the block's own port net, and
  the timer adds it to your load. Each output table is indexed by that
  total (your load plus the pin), and its values hold the port net's wire
  once, so an output reads as in flat timing under your load. The views
  check compares both models with the flat block within 1 ps.
- clk_core carries the earliest and latest insertion delay to the block's
  registers (``min_clock_tree_path`` and ``max_clock_tree_path``). They
  are taken from the views' own SPEF, with maximum RC at ss. The clock
  report and the tables use the platform's nominal RC, so their figures
  differ.
- The models list VDD and VSS as inputs without arcs, because
  ``write_timing_model`` takes every terminal of the block.
- The SRAM macros have only a typical Liberty view. Every figure that
  rests on an SRAM path is an estimate (see the Integration notes).

Constraints
-----------

The source constraints compute the port budgets with a Tcl procedure of
the sign-off installation (at_mean_arrival). The SDC that is handed over
is written by the timer from the routed database instead. Each budget is a
number counted from a named register clock pin inside the block
(``-reference_pin``), so you must read it with the netlist linked. The
budgets are given in the Ports section of the Integration notes.

Checking the views
------------------

Run ``make views-check`` after ``make views``. It runs
``scripts/views_check.sh``, which prints the progress of each session and
ends with ``VIEWS-CHECK PASS`` only if every check passes. A missing view,
a line of a view that a check cannot parse, a timer error or a missing
verdict is a failure. The logs go to ``build/views/check/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Passes when
   * - abstract
     - ``scripts/views_abstract.tcl`` (OpenROAD)
     - The LEF, read into an empty session with the technology LEF and
       the sky130hd cell LEF, has a BLOCK macro of the die's size. Every
       port of the netlist has a pin of the same direction on its edge and
       layer as tabled above, in the south quarter of the side edges or
       the centre half of the north and south edges. No signal shape lies
       above met4. Every met5 supply shape that reaches an edge is 3.2 um
       high and centred on its net's grid (VDD at 25 um plus a multiple of
       100 um, VSS 50 um above), and each grid position carries a strap
       across the full width. Every layer from li1 to met5 is blocked over
       the whole outline.
   * - models
     - ``scripts/views_models.tcl`` (OpenSTA), once per corner
     - Every setup, hold and clock to output figure of the model lies
       within 1 ps of the flat block's, and every port with a path in the
       flat block has its arcs. Tables are read at the 20 fF load of the
       block's constraints, and an output table at that load plus the
       pin's own capacitance, which STA adds to the load. The clock tree
       figures of clk_core agree with the flat block's earliest and
       latest clock arrival over the registers of all three clocks, since
       the model traces clk_core through the divider gates.
   * - sdc
     - ``scripts/views_sdc.tcl`` (OpenSTA), once per mode
     - The SDC reads back on ``tdi.v`` without a warning. Its clocks,
       uncertainty, case analysis, derates, drivers and loads are those of
       the mode, and every port has the maximum budget of the Ports
       section and a minimum of 0 ns, counted from a register clock pin of
       the budget's clock.

The flat figures of the models check come from the final netlist with the
SPEF of that corner, in an OpenSTA session of its own. It reads
``tdi_func.sdc`` without the port budgets, the derates and the clock
port's driving cell, sets the clock uncertainty to 0 and gives every port
a budget of 0 ns on clk_core. Because every edge of clk_eq and clk_dm is
an edge of clk_core, the figure is then one core period less the worst
slack (setup and clock to output) or the negated worst hold slack. The
model and the flat session compute setup and hold in the same way, so
these agree exactly. An output table holds the port's own net once, and
its load axis includes the pin's capacitance, so an output also agrees
within the interpolation of the table (0.1 ps on closure_a1aee8f's
layout, and on closure_ce4ae8d's, release 1.2). The tolerance of 1 ps still catches the faults that matter, such
as a model written from another corner, an arc that is missing, a table
that counts the port's wire twice, or a model that is older than the
netlist.

``make views-check-test`` runs ``tests/cases/views/run.sh``. It copies the
views into ``build/views/check_test/`` with one file broken at a time, and
passes only if the check fails on each copy and names the fault.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken copy
     - Expected failure
   * - pin_layer
     - in_data[5] on met5
     - a pin shape above met4
   * - strap_offset
     - the lowest VDD strap moved up by 1 um
     - a strap off the chip's grid, and no strap at 25 um
   * - size
     - the abstract 2,050 um tall
     - the size differs from the die
   * - budget
     - mem_slot_valid with a 5.0 ns input budget
     - the budget differs from 6.0 ns
   * - unmatched
     - a budget of the shift mode on a port named in_config
     - a read-back warning, and in_cfg without a budget
   * - unknown_line
     - a false path added to the func SDC
     - an unparsed line
   * - model_arcs
     - the setup of mem_slot_valid 20 ps later, and in_data[7] without
       arcs (``break_model.py``)
     - both faults named
   * - wrong_corner
     - the ff model handed over as the ss model
     - clock to output figures that differ from the flat block
   * - model_syntax
     - a Liberty attribute without its colon
     - an unparsed line

Committed views
---------------

The abstract, both timing models and both SDC files are small enough to
be kept in the repository, in ``views/``. After ``make views`` on the
closing database, run ``make views-copy`` and commit ``views/``. The
``[[rebuilt]]`` entries of ``signoff/tdi.toml`` then make ``signoff run``
compare each committed file with the one in ``build/views/handoff/``. The
GDS, the netlist and the SPEF files are not committed, and you rebuild
them with ``make views``.

Timing tables
-------------

Run ``make tables`` after ``make views``. It writes ``build/views/tables.rst``,
which names the commit, the database and the parasitics that it was made
from. ``scripts/handoff_tables.sh`` runs ``scripts/handoff_tables.tcl`` once
for each mode and corner, reading that corner's SPEF, and then
``scripts/clock_report.tcl`` at ss and ff. Before the design is routed, you
can run ``scripts/handoff_tables.sh --database DB --no-spef`` on a placed
database. The wires are then estimated from the placement, and the tables
say so.

The slack table gives, for each pair of launch and capture clocks, the worst
setup and hold slack at ss_100C_1v60 and ff_n40C_1v95, in the func mode and
the shift mode. Ports count with the clock of their budget, and the slack
includes the OCV derates and clock uncertainty of the constraints. A dash
marks a pair with no path between the clocks.

The exception table is read from the constraint files. It lists every false
path, multicycle path, delay override, clock group, disabled arc and case
analysis, together with the comment above it that gives its reason. The
script stops with an error if that comment is missing or is only a short
group label. The design has no exception other than the case analysis on
scan_en, which is held low in the func mode and high in the shift mode.

The clock table gives, for clk_core, clk_eq and clk_dm at both corners, the
number of register clock pins and their earliest and latest insertion delay
from the clk_core pin, each taken at the edge that opens the register: the
rising edge at flip-flops and SRAMs, the falling edge at the lockup
latches. It compares the latest with the 3.0 ns cap, and the
spread with the 0.6 ns skew limit within each clock. A second table gives,
for each pair of clocks that exchange data, the worst difference between
the capture and the launch register's latency, which must stay within
0.4 ns.

Note that ``scripts/handoff_tables.sh`` reads the SRAM LEF for the clock
report from ``build/flow/kit``, whichever database you name.

SRAM margin
-----------

``make sram-margin`` reports the slack of every SRAM arc class on the final
database, read data and the setup of the inputs at ss and their hold at
ff, with the worst path of each class on each macro. It runs
``scripts/sram_margin.sh``, which reads sign-off's extraction from
``build/signoff/*/parasitics`` (the newest run that holds both corners) or
else the views' SPEF, says which, and fails when neither exists. Name
another build folder with ``SRAM_MARGIN_BUILD=DIR``. The script also times
each class under trial derates on the macro and confirms the derates at
which the first path reaches zero slack. It ends with ``SRAM-MARGIN PASS``
and writes ``build/sram_margin/tables.rst``. ``make sram-margin-test``
shows it failing without a SPEF and on a report with a class missing.

On release 1.2 the block tolerates, as estimates, a clock-to-output time
of 3.280 ns at ss (7.78 times the typical view), an input setup of
0.863 ns at ss and an input hold of +0.215 ns at ff
(runs/sram_margin.rst). The Integration notes compare them with the kit.

Scan shift check
----------------

``make scan-shift`` simulates the final netlist with Icarus, using the
PDK's functional cell models and the SRAM model. It holds scan_en high,
clocks clk_core at 50 ns and drives all eight scan_in ports with their own
patterns: a walking one, alternating bits, and a pseudo-random load. The
chain lengths and the order of flops and lockup latches are read from the
chain report that the scan stage writes
(``build/flow/reports/scan_chains.txt``). Before the final netlist exists,
``scripts/scan_shift.sh --database DB`` writes the netlist of a stitched
database and simulates that.

The check passes only if both of these hold.

- Every scan_out shows the bit that entered its scan_in exactly as many
  clock edges earlier as its chain has flops. A lockup latch adds no edge.
- After each load, every flop and lockup latch holds the bit that its
  position in the report calls for.

The cell models are compiled with a unit delay on every flop and latch, and
none on the clock tree. In a zero-delay run, a flop on a deeper branch of
the tree could see its neighbour's new value in the same time step.

``make scan-shift-test`` runs the same check with three broken inputs: a
chain report that leaves one flop out, a report with two flops of a chain
swapped, and a copy of the netlist with two neighbouring flops of a chain
swapped. Each must fail and name the fault.

Full sign-off
-------------

``make signoff`` builds the layout through the flow's targets up to the
final GDS, and then runs these steps in order, whatever the result of the
one before:

1. ``flow-final``, which traces the chains in the layout, checks the
   floorplan rules and runs the clock report at ss and ff.
2. The sign-off command, ``signoff run signoff/tdi.toml -j 8``, which must
   end with SIGNOFF PASS.
3. ``four-state``, ``scan-shift``, ``scan-shift-test`` and
   ``flow-clock-test``.
4. ``views``, ``views-check``, ``views-check-test`` and ``tables``.

It ends with ``signoff: PASS`` only when every step has passed, and
otherwise lists the failed steps and exits non-zero. If the flow stops
before the GDS, nothing else is run. From a fresh clone of commit e02106b
on 8 threads the whole run took 156 min 50 s: 113 min to the GDS, of which
global placement took 30, global routing 22 and detailed routing 33, and
24 min for the sign-off command (runs/clean_rebuild_e02106b.rst).
