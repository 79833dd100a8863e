Hand-off timing tables
======================

These tables were written by scripts/handoff_tables.sh at commit 186ab939ee2a,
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
     - 0.470
     - 0.483
     - 4.550
     - 0.100
   * - clk_core
     - clk_dm
     - 3.052
     - 3.899
     - 5.297
     - 1.278
   * - clk_core
     - clk_eq
     - 1.150
     - 4.268
     - 5.118
     - 1.383
   * - clk_dm
     - clk_core
     - 2.936
     - 2.319
     - 4.787
     - 0.709
   * - clk_dm
     - clk_dm
     - 4.785
     - 0.760
     - 5.599
     - 0.184
   * - clk_dm
     - clk_eq
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_core
     - 4.591
     - 1.343
     - 5.452
     - 0.330
   * - clk_eq
     - clk_dm
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_eq
     - 4.789
     - 0.629
     - 5.602
     - 0.133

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
     - 21.686
     - 0.476
     - 23.300
     - 0.100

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
     - 6892
     - 1.309
     - 1.773
     - 0.463
     - ok
   * - clk_core
     - ff_n40C_1v95
     - 6892
     - 0.510
     - 0.699
     - 0.189
     - ok
   * - clk_eq
     - ss_100C_1v60
     - 74
     - 1.525
     - 1.527
     - 0.003
     - ok
   * - clk_eq
     - ff_n40C_1v95
     - 74
     - 0.567
     - 0.569
     - 0.002
     - ok
   * - clk_dm
     - ss_100C_1v60
     - 38
     - 1.485
     - 1.488
     - 0.004
     - ok
   * - clk_dm
     - ff_n40C_1v95
     - 38
     - 0.551
     - 0.553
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
     - 0.185
     - ok
   * - clk_eq
     - clk_core
     - ss_100C_1v60
     - 108
     - -0.216
     - ok
   * - clk_core
     - clk_dm
     - ss_100C_1v60
     - 70
     - 0.135
     - ok
   * - clk_dm
     - clk_core
     - ss_100C_1v60
     - 2
     - -0.132
     - ok
   * - clk_core
     - clk_eq
     - ff_n40C_1v95
     - 38
     - 0.042
     - ok
   * - clk_eq
     - clk_core
     - ff_n40C_1v95
     - 108
     - -0.057
     - ok
   * - clk_core
     - clk_dm
     - ff_n40C_1v95
     - 70
     - 0.023
     - ok
   * - clk_dm
     - clk_core
     - ff_n40C_1v95
     - 2
     - -0.021
     - ok
