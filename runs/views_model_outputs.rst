Timing model outputs against the flat block
===========================================

Why the outputs of release 1.1's timing models lie above the flat block

The view check of closure_a1aee8f found that the outputs of the timing models
lie 3.3 to 9.3 ps above the flat block at ss and up to 3.1 ps above it at ff.
That is inside the check's 10 ps, but closure_adbc3a4 (release 1.0) agreed
within 0.4 ps. Its cause was not found at the time. This record finds it.

What was run
------------

1. ``make flow-final THREADS=8`` on a clean checkout of commit 6c872aa, with an
   empty build/, and then ``make views``. This is the flow of release 1.1.
   - The final summary gave the closing run's figures: 69,273 cells and
     588,240 um2, setup +0.033 ns and hold +0.118 ns on the flow's own
     parasitics.
   - The rebuilt abstract, both timing models and both SDC files were equal,
     byte for byte, to the ones committed in views/.
2. The models check (scripts/views_models.tcl) on those views. It now prints two
   more readings of every output table that it already compares. They are
   printed, not judged:
   - the table read at the external load alone (20 fF), against the flat block
     under 20 fF;
   - the table read at 20 fF plus the pin's capacitance, as STA reads it,
     against the flat block under that same total external load.
3. An OpenSTA session in which a one-instance top reads the committed ss model.
   dm_data[11] drives an output port of the top with
   ``set_load -pin_load 0.020``. The session:

   ::

     read_liberty views/tdi_ss_100C_1v60.lib
     read_verilog top.v   ;# module top(clk, q): tdi u_tdi(.clk_core(clk), .dm_data(q))
     link_design top
     create_clock -name clk_core -period 12.5 [get_ports clk]
     set_propagated_clock [get_clocks clk_core]
     set_output_delay 0 -clock clk_core [get_ports q*]
     set_load -pin_load 0.020 [get_ports {q[11]}]
     report_checks -rise_to [get_ports {q[11]}] -fields {cap slew} -digits 4

What it showed
--------------

``make views-check`` passed (VIEWS-CHECK PASS). ``make views-check-test`` passed
11 of 11 cases. The readings over the 102 outputs, rise and fall:

============================================== ================ ===============
Reading                                        ss_100C_1v60     ff_n40C_1v95
============================================== ================ ===============
pin capacitance in the model                   1.3 to 2.7 fF    1.1 to 2.2 fF
table at 20 fF + pin, against flat at 20 fF     3.3 to 9.3 ps    0.8 to 3.1 ps
(the judged figure)
table at 20 fF alone, against flat at 20 fF     0.0 to 0.1 ps    0.0 ps
table at 20 fF + pin, against flat at that load 0.0 to 0.1 ps    0.0 ps
============================================== ================ ===============

In the top-level session, OpenSTA timed u_tdi/dm_data[11] at 0.0227 pF, which
is the 20 fF load plus the pin's 2.7 fF. The rise arrival was 3.5001 ns. The
flat block gives 3.4908 ns under 20 fF, and 3.5001 ns under 22.7 fF.

Cause
-----

- **The tables.** Each output table of the model equals the flat block's clock
  to output at the external load on the table's axis. The flat block's port net
  has its extracted wire from the SPEF, so the table already holds that wire.
- **The pin capacitance.** The model also gives the pin the capacitance of that
  net. At a top, STA adds the pin capacitance to the load before it reads the
  table.
- **The result.** The port's own wire is counted twice. Every output then reads
  later than it would in flat timing, by the slope of its driver times the
  net's capacitance: up to 9.3 ps at ss and 3.1 ps at ff.
- **What was read to explain it.** A public copy of OpenSTA's
  write_timing_model source (MakeTimingModel.cc, makeGateModelTable) was read,
  not the installed binary's source. It builds each table as the output's
  arrival, plus the driver's delay at the axis load, less the driver's delay at
  the load that the session gives the output port. That load is the port's
  external load, and it does not include the net's wire. This agrees with the
  readings above.

What it means at the chip
-------------------------

- **Setup.** On paths from the block's outputs, setup at the chip's receiving
  registers is pessimistic by up to 9.3 ps at ss.
- **Hold.** Hold is optimistic by up to 3.1 ps at ff. Keep that much hold margin
  on those paths, or time them flat from the netlist and the SPEF (Hand-off
  views and tables).
- **Inputs and clocks.** The setup and hold figures of the inputs and the
  clock-tree figures are not affected. They agree with the flat block to
  0.0 ps.

What was not established
------------------------

- **Why 1.0 differed.** Release 1.0's check (commit 95626d9) found the
  opposite: read at 20 fF alone, two outputs were 10.4 to 10.7 ps early, and
  read at 20 fF plus the pin they agreed within 0.4 ps. The views scripts and
  constraints are the same at 6325839 and 6c872aa. 1.0's routed database was
  not rebuilt here, so the cause of that difference is not known. It might be
  a different build of the installed tools, but that was not checked.
- **The 1.1 views were not edited by hand.** Zeroing the output pins'
  capacitance in the generated Liberty would match the flat block, but that
  would be a hand edit of a generated view, and it was not done.

Fix in the views script
-----------------------

flow/views.tcl now writes the model to a run-time file first and then moves
the load axis of every output table up by that pin's capacitance. The table
values stay as written. A top that adds the pin's capacitance to its own
load therefore reads the flat block's delay at its own load, and the pin
keeps the port net's capacitance, which the capacitance comparison still
checks. The script stops if it moved no table, or a number of tables that
is not four per output with an arc (408 tables for the 102 such outputs of
109).

The check's tolerance for every model figure went from 10 ps to 1 ps, and
the two unjudged readings were taken out, since the judged figure now
shows the double count directly. A new bad-input case of ``make
views-check-test`` (output_axis) puts dm_data[11]'s tables back on the
external load alone, and the check fails on it with::

  views_models: FAIL dm_data[11] rise output is 3.5001 ns in the model and 3.4908 ns flat

``make views`` was run on the final database of the 6c872aa rebuild (the
layout of closure_a1aee8f), then ``make views-check`` and ``make
views-check-test``:

================================= ================ ================
Output figures against flat        ss_100C_1v60     ff_n40C_1v95
================================= ================ ================
before the fix (at 0b541cd)        3.3 to 9.3 ps    0.8 to 3.1 ps
after the fix                      0.0 to 0.1 ps    0.0 ps
================================= ================ ================

Every other figure of the models (setup and hold of every input, the clock
tree's latencies) stayed within 0.0 ps, the 187 port capacitances within
0.0 fF, and the abstract and both SDC files are byte-equal to the ones
before. ``make views-check`` passed, and ``make views-check-test`` passed
12 of 12 cases. The new timing models are committed in views/.
