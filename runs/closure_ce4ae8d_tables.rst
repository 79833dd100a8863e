.. This file is a copy of build/views/tables.rst, written by make tables (scripts/handoff_tables.sh) from the final database of closure_ce4ae8d. Do not edit it.

Hand-off timing tables
======================

These tables were written by scripts/handoff_tables.sh at commit ce4ae8dba781,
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
     - 0.211
     - 0.388
     - 4.205
     - 0.101
   * - clk_core
     - clk_dm
     - 2.849
     - 4.068
     - 5.223
     - 1.395
   * - clk_core
     - clk_eq
     - 2.193
     - 3.541
     - 5.457
     - 1.223
   * - clk_dm
     - clk_core
     - 2.573
     - 1.779
     - 4.668
     - 0.479
   * - clk_dm
     - clk_dm
     - 4.685
     - 0.800
     - 5.553
     - 0.205
   * - clk_dm
     - clk_eq
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_core
     - 4.823
     - 1.109
     - 5.567
     - 0.214
   * - clk_eq
     - clk_dm
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_eq
     - 4.864
     - 0.650
     - 5.610
     - 0.139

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
     - 21.323
     - 0.385
     - 23.188
     - 0.099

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
     - 6987
     - 2.317
     - 2.810
     - 0.493
     - ok
   * - clk_core
     - ff_n40C_1v95
     - 6987
     - 0.869
     - 1.042
     - 0.173
     - ok
   * - clk_eq
     - ss_100C_1v60
     - 74
     - 2.222
     - 2.234
     - 0.012
     - ok
   * - clk_eq
     - ff_n40C_1v95
     - 74
     - 0.826
     - 0.831
     - 0.005
     - ok
   * - clk_dm
     - ss_100C_1v60
     - 38
     - 2.407
     - 2.623
     - 0.216
     - ok
   * - clk_dm
     - ff_n40C_1v95
     - 38
     - 0.877
     - 0.966
     - 0.089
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
     - -0.277
     - ok
   * - clk_eq
     - clk_core
     - ss_100C_1v60
     - 108
     - 0.285
     - ok
   * - clk_core
     - clk_dm
     - ss_100C_1v60
     - 70
     - 0.196
     - ok
   * - clk_dm
     - clk_core
     - ss_100C_1v60
     - 2
     - -0.030
     - ok
   * - clk_core
     - clk_eq
     - ff_n40C_1v95
     - 38
     - -0.144
     - ok
   * - clk_eq
     - clk_core
     - ff_n40C_1v95
     - 108
     - 0.147
     - ok
   * - clk_core
     - clk_dm
     - ff_n40C_1v95
     - 70
     - -0.066
     - ok
   * - clk_dm
     - clk_core
     - ff_n40C_1v95
     - 2
     - 0.063
     - ok
