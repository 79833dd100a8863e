.. This file is a copy of build/views/tables.rst, written by make tables (scripts/handoff_tables.sh) from the final database of closure_adbc3a4. Do not edit it.

Hand-off timing tables
======================

These tables were written by scripts/handoff_tables.sh at commit 786e4608009c,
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
     - 0.271
     - 0.492
     - 4.303
     - 0.117
   * - clk_core
     - clk_dm
     - 3.726
     - 3.715
     - 5.117
     - 1.230
   * - clk_core
     - clk_eq
     - 2.150
     - 3.537
     - 5.426
     - 1.233
   * - clk_dm
     - clk_core
     - 3.497
     - 1.489
     - 5.026
     - 0.395
   * - clk_dm
     - clk_dm
     - 4.836
     - 0.775
     - 5.601
     - 0.194
   * - clk_dm
     - clk_eq
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_core
     - 4.638
     - 1.228
     - 5.494
     - 0.266
   * - clk_eq
     - clk_dm
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_eq
     - 4.678
     - 0.647
     - 5.544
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
     - 21.594
     - 0.487
     - 23.220
     - 0.115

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
     - 7536
     - 2.358
     - 2.821
     - 0.463
     - ok
   * - clk_core
     - ff_n40C_1v95
     - 7536
     - 0.899
     - 1.063
     - 0.164
     - ok
   * - clk_eq
     - ss_100C_1v60
     - 74
     - 2.233
     - 2.244
     - 0.011
     - ok
   * - clk_eq
     - ff_n40C_1v95
     - 74
     - 0.822
     - 0.826
     - 0.005
     - ok
   * - clk_dm
     - ss_100C_1v60
     - 38
     - 2.213
     - 2.303
     - 0.090
     - ok
   * - clk_dm
     - ff_n40C_1v95
     - 38
     - 0.814
     - 0.855
     - 0.041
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
     - -0.290
     - ok
   * - clk_eq
     - clk_core
     - ss_100C_1v60
     - 108
     - 0.188
     - ok
   * - clk_core
     - clk_dm
     - ss_100C_1v60
     - 70
     - -0.306
     - ok
   * - clk_dm
     - clk_core
     - ss_100C_1v60
     - 2
     - 0.300
     - ok
   * - clk_core
     - clk_eq
     - ff_n40C_1v95
     - 38
     - -0.141
     - ok
   * - clk_eq
     - clk_core
     - ff_n40C_1v95
     - 108
     - 0.106
     - ok
   * - clk_core
     - clk_dm
     - ff_n40C_1v95
     - 70
     - -0.149
     - ok
   * - clk_dm
     - clk_core
     - ff_n40C_1v95
     - 2
     - 0.147
     - ok
