Mulanje-TDI documentation
=========================

Mulanje-TDI is the ATSC 3.0 time deinterleaver of the demodulator, taken
from SystemVerilog RTL to GDS on sky130hd at 80 MHz. These documents
describe the block.

- `Design plan <plan.rst>`_ gives the units, the data flow, the memories,
  the clocks, the timing budget, the floorplan and the power grid.
- `Interface specification <interface.rst>`_ gives what is seen at the
  ports, in enough detail to verify the block from it.
- `Unit interfaces <units.rst>`_ gives the contract at each unit
  boundary.
- `Protocol models <models.rst>`_ describes the Murphi models of the
  memory protocol and the scheduler pipeline.
- `Design review <design_review.rst>`_ lists the failing cases found in
  the plan, their fixes and the runs that cover them.
- `Integration notes <integration.rst>`_ gives what the chip needs to
  place, time and power the block.
- `Hand-off views and tables <handoff.rst>`_ explains the views and the
  two timing tables delivered to the chip team, and how they are checked.
- `Release notes for 1.0 <release_notes.rst>`_ gives what the release
  contains, how to rebuild it, and what is closed and open.

The records of the flow runs are kept in runs/.
