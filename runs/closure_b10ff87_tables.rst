Hand-off timing tables
======================

These tables were written by scripts/handoff_tables.sh at commit 4b383a33df83,
from /var/cache/mulanje-tdi/trial/build/flow2/final.odb. Parasitics are read from tdi_ss_100C_1v60.spef at ss_100C_1v60 and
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
     - 0.716
     - 0.432
     - 4.489
     - 0.096
   * - clk_core
     - clk_dm
     - 1.808
     - 3.797
     - 5.346
     - 1.237
   * - clk_core
     - clk_eq
     - 1.351
     - 3.986
     - 5.192
     - 1.300
   * - clk_dm
     - clk_core
     - 2.641
     - 2.265
     - 4.694
     - 0.695
   * - clk_dm
     - clk_dm
     - 4.717
     - 0.803
     - 5.566
     - 0.192
   * - clk_dm
     - clk_eq
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_core
     - 4.664
     - 1.463
     - 5.463
     - 0.366
   * - clk_eq
     - clk_dm
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_eq
     - 4.769
     - 0.625
     - 5.607
     - 0.131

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
     - 21.391
     - 0.403
     - 23.417
     - 0.079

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
     - 1.321
     - 1.709
     - 0.388
     - ok
   * - clk_core
     - ff_n40C_1v95
     - 6602
     - 0.513
     - 0.671
     - 0.158
     - ok
   * - clk_eq
     - ss_100C_1v60
     - 74
     - 1.534
     - 1.537
     - 0.003
     - ok
   * - clk_eq
     - ff_n40C_1v95
     - 74
     - 0.571
     - 0.573
     - 0.002
     - ok
   * - clk_dm
     - ss_100C_1v60
     - 38
     - 1.487
     - 1.491
     - 0.005
     - ok
   * - clk_dm
     - ff_n40C_1v95
     - 38
     - 0.551
     - 0.554
     - 0.003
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
     - 0.195
     - ok
   * - clk_eq
     - clk_core
     - ss_100C_1v60
     - 108
     - -0.195
     - ok
   * - clk_core
     - clk_dm
     - ss_100C_1v60
     - 70
     - 0.166
     - ok
   * - clk_dm
     - clk_core
     - ss_100C_1v60
     - 2
     - -0.148
     - ok
   * - clk_core
     - clk_eq
     - ff_n40C_1v95
     - 38
     - 0.048
     - ok
   * - clk_eq
     - clk_core
     - ff_n40C_1v95
     - 108
     - -0.048
     - ok
   * - clk_core
     - clk_dm
     - ff_n40C_1v95
     - 70
     - 0.038
     - ok
   * - clk_dm
     - clk_core
     - ff_n40C_1v95
     - 2
     - -0.028
     - ok
