Hand-off timing tables
======================

These tables were written by scripts/handoff_tables.sh at commit 33b1c7c23cf6,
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
     - 0.506
     - 0.414
     - 3.736
     - 0.082
   * - clk_core
     - clk_dm
     - 3.205
     - 4.399
     - 5.351
     - 1.459
   * - clk_core
     - clk_eq
     - 2.637
     - 3.137
     - 5.610
     - 1.082
   * - clk_dm
     - clk_core
     - 3.273
     - 2.215
     - 5.020
     - 0.674
   * - clk_dm
     - clk_dm
     - 4.894
     - 0.763
     - 5.617
     - 0.189
   * - clk_dm
     - clk_eq
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_core
     - 4.334
     - 1.458
     - 5.385
     - 0.362
   * - clk_eq
     - clk_dm
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_eq
     - 4.678
     - 0.657
     - 5.541
     - 0.144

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
     - 19.256
     - 0.414
     - 22.486
     - 0.082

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
scripts/clock_report.tcl in the func mode, with extracted parasitics.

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
     - 6602
     - 1.312
     - 1.708
     - 0.396
     - ok
   * - clk_core
     - ff_n40C_1v95
     - 6602
     - 0.511
     - 0.673
     - 0.161
     - ok
   * - clk_eq
     - ss_100C_1v60
     - 74
     - 1.525
     - 1.528
     - 0.003
     - ok
   * - clk_eq
     - ff_n40C_1v95
     - 74
     - 0.567
     - 0.570
     - 0.002
     - ok
   * - clk_dm
     - ss_100C_1v60
     - 38
     - 1.478
     - 1.481
     - 0.003
     - ok
   * - clk_dm
     - ff_n40C_1v95
     - 38
     - 0.549
     - 0.551
     - 0.002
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
     - 0.212
     - ok
   * - clk_eq
     - clk_core
     - ss_100C_1v60
     - 108
     - -0.117
     - ok
   * - clk_core
     - clk_dm
     - ss_100C_1v60
     - 70
     - 0.169
     - ok
   * - clk_dm
     - clk_core
     - ss_100C_1v60
     - 2
     - -0.168
     - ok
   * - clk_core
     - clk_eq
     - ff_n40C_1v95
     - 38
     - 0.014
     - ok
   * - clk_eq
     - clk_core
     - ff_n40C_1v95
     - 108
     - -0.016
     - ok
   * - clk_core
     - clk_dm
     - ff_n40C_1v95
     - 70
     - 0.040
     - ok
   * - clk_dm
     - clk_core
     - ff_n40C_1v95
     - 2
     - -0.039
     - ok
