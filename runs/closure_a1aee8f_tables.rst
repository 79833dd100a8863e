.. This file is a copy of build/views/tables.rst, written by make tables (scripts/handoff_tables.sh) from the final database of closure_a1aee8f. Do not edit it.

Hand-off timing tables
======================

These tables were written by scripts/handoff_tables.sh at commit a2005e8b5e32,
from build/flow/final.odb. Parasitics are read from tdi_ss_100C_1v60.spef at ss_100C_1v60 and
read from tdi_ff_n40C_1v95.spef at ff_n40C_1v95. Each mode and corner was timed in its own
session with propagated clocks, 5% OCV and the uncertainty of the constraints.
The SRAM macros have only a typical Liberty view, so every figure on a path
through an SRAM is an estimate.

Worst slack by clock pair
-------------------------

Slack is in ns. A dash marks a pair of clocks with no path between them.

.. list-table:: func mode
   :header-rows: 1

   * - Launch
     - Capture
     - Setup at ss_100C_1v60
     - Hold at ss_100C_1v60
     - Setup at ff_n40C_1v95
     - Hold at ff_n40C_1v95
   * - clk_core
     - clk_core
     - 0.222
     - 0.517
     - 4.361
     - 0.111
   * - clk_core
     - clk_dm
     - 3.890
     - 3.527
     - 5.189
     - 1.166
   * - clk_core
     - clk_eq
     - 2.218
     - 3.472
     - 5.450
     - 1.211
   * - clk_dm
     - clk_core
     - 3.212
     - 1.664
     - 4.958
     - 0.463
   * - clk_dm
     - clk_dm
     - 4.826
     - 0.796
     - 5.596
     - 0.203
   * - clk_dm
     - clk_eq
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_core
     - 4.643
     - 1.311
     - 5.506
     - 0.288
   * - clk_eq
     - clk_dm
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_eq
     - 4.667
     - 0.638
     - 5.537
     - 0.135

.. list-table:: shift mode
   :header-rows: 1

   * - Launch
     - Capture
     - Setup at ss_100C_1v60
     - Hold at ss_100C_1v60
     - Setup at ff_n40C_1v95
     - Hold at ff_n40C_1v95
   * - clk_core
     - clk_core
     - 21.957
     - 0.513
     - 23.425
     - 0.111

Timing exceptions
-----------------

The list holds every false path, multicycle path, delay override, clock group,
disabled arc and case analysis in the constraints of both modes, with the
reason given beside it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Reason
   * - func
     - ``set_case_analysis 0 [tdi_ports scan_en]``
     - scan_en low selects the functional data path and leaves both divider gates to their enables
   * - shift
     - ``set_case_analysis 1 [tdi_ports scan_en]``
     - scan_en high selects the scan data input of every flop and opens both divider gates

Clock insertion delay and skew
------------------------------

Insertion delay is counted from the clk_core pin to the clock pin of every
register, through the divider gates for clk_eq and clk_dm. The cap is 3.0 ns
and the skew limit 0.6 ns in each clock. The figures were measured by
scripts/clock_report.tcl in the func mode, with parasitics read from tdi_ss_100C_1v60.spef.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Minimum (ns)
     - Maximum (ns)
     - Skew (ns)
     - Result
   * - clk_core
     - ss_100C_1v60
     - 6982
     - 2.136
     - 2.649
     - 0.513
     - ok
   * - clk_core
     - ff_n40C_1v95
     - 6982
     - 0.820
     - 1.010
     - 0.191
     - ok
   * - clk_eq
     - ss_100C_1v60
     - 74
     - 2.195
     - 2.210
     - 0.015
     - ok
   * - clk_eq
     - ff_n40C_1v95
     - 74
     - 0.812
     - 0.819
     - 0.006
     - ok
   * - clk_dm
     - ss_100C_1v60
     - 38
     - 2.225
     - 2.311
     - 0.086
     - ok
   * - clk_dm
     - ff_n40C_1v95
     - 38
     - 0.826
     - 0.866
     - 0.040
     - ok

Each divided clock must stay within 0.4 ns of clk_core at the registers
where the two exchange data. The worst difference of capture latency less
launch latency over those register pairs is given below.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Corner
     - Register pairs
     - Worst difference (ns)
     - Result
   * - clk_core
     - clk_eq
     - ss_100C_1v60
     - 38
     - -0.135
     - ok
   * - clk_eq
     - clk_core
     - ss_100C_1v60
     - 108
     - 0.129
     - ok
   * - clk_core
     - clk_dm
     - ss_100C_1v60
     - 70
     - -0.109
     - ok
   * - clk_dm
     - clk_core
     - ss_100C_1v60
     - 2
     - -0.169
     - ok
   * - clk_core
     - clk_eq
     - ff_n40C_1v95
     - 38
     - -0.090
     - ok
   * - clk_eq
     - clk_core
     - ff_n40C_1v95
     - 108
     - 0.093
     - ok
   * - clk_core
     - clk_dm
     - ff_n40C_1v95
     - 70
     - -0.072
     - ok
   * - clk_dm
     - clk_core
     - ff_n40C_1v95
     - 2
     - 0.072
     - ok
