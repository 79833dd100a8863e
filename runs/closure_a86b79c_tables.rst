Hand-off timing tables
======================

These tables were written by scripts/handoff_tables.sh at commit 0be0dbc0edbd,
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
     - 0.112
     - 0.456
     - 4.226
     - 0.109
   * - clk_core
     - clk_dm
     - 2.973
     - 3.927
     - 5.213
     - 1.324
   * - clk_core
     - clk_eq
     - 1.066
     - 3.750
     - 5.116
     - 1.238
   * - clk_dm
     - clk_core
     - 2.579
     - 1.970
     - 4.663
     - 0.551
   * - clk_dm
     - clk_dm
     - 4.708
     - 0.821
     - 5.564
     - 0.215
   * - clk_dm
     - clk_eq
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_core
     - 4.540
     - 1.184
     - 5.460
     - 0.264
   * - clk_eq
     - clk_dm
     - -
     - -
     - -
     - -
   * - clk_eq
     - clk_eq
     - 4.825
     - 0.634
     - 5.594
     - 0.134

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
     - 21.329
     - 0.453
     - 23.411
     - 0.108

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
register, through the divider gates for clk_eq and clk_dm, at the edge that
opens the register: rising at flip-flops and SRAMs, falling at lockup latches. The cap is 3.0 ns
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
     - 6936
     - 2.202
     - 2.769
     - 0.567
     - ok
   * - clk_core
     - ff_n40C_1v95
     - 6936
     - 0.818
     - 1.019
     - 0.201
     - ok
   * - clk_eq
     - ss_100C_1v60
     - 74
     - 2.192
     - 2.260
     - 0.068
     - ok
   * - clk_eq
     - ff_n40C_1v95
     - 74
     - 0.833
     - 0.843
     - 0.010
     - ok
   * - clk_dm
     - ss_100C_1v60
     - 38
     - 2.333
     - 2.517
     - 0.184
     - ok
   * - clk_dm
     - ff_n40C_1v95
     - 38
     - 0.844
     - 0.916
     - 0.072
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
     - -0.124
     - ok
   * - clk_eq
     - clk_core
     - ss_100C_1v60
     - 108
     - 0.115
     - ok
   * - clk_core
     - clk_dm
     - ss_100C_1v60
     - 70
     - 0.271
     - ok
   * - clk_dm
     - clk_core
     - ss_100C_1v60
     - 2
     - -0.129
     - ok
   * - clk_core
     - clk_eq
     - ff_n40C_1v95
     - 38
     - -0.071
     - ok
   * - clk_eq
     - clk_core
     - ff_n40C_1v95
     - 108
     - 0.068
     - ok
   * - clk_core
     - clk_dm
     - ff_n40C_1v95
     - 70
     - 0.088
     - ok
   * - clk_dm
     - clk_core
     - ff_n40C_1v95
     - 2
     - 0.013
     - ok
