Closure trial of af62f5c
========================

The RTL of commit af62f5c (the plan's RTL items, 396,427 um2 synthesized,
46.74% starting utilization) was taken through ``make flow-final`` in a
scratch checkout, to learn what the smaller logic does to timing and the
clock tree. Synthesis through global routing ran on 8 threads and the rest
on 4, so the run does not repeat the closing flow exactly. The sign-off
command was not run on it, because the RTL changed again before the run
ended (below).

.. image:: closure_af62f5c.png

Global routing
--------------

The first attempt stopped in the antenna repair of the global-route stage::

  [INFO GRT-0015] Inserted 2968 diodes.
  [ERROR GRT-0183] Net clock_branch_5_west_net: heap underflow during 3D maze routing.

The route stage had met the same error on the in-place RTL and takes the
wide rule off the clock feed, trunk and branch nets for its antenna
repair. The global-route stage now does the same (commit e585e68), and the
second attempt routed without overflow.

Timing
------

================================== ============ ============ ================
step (ss, func)                     setup WNS    setup TNS    source
================================== ============ ============ ================
placement, ideal clocks              -0.251 ns    -3.720 ns    place_summary
global route, after repair           -0.520 ns   -17.726 ns    global_route
start of detailed routing            -0.744 ns                 route_start
slew ECO, after resizing             +0.190 ns                 eco (extracted)
final database                       -0.099 ns    -0.998 ns    final_summary
================================== ============ ============ ================

The final summary is on global-routing parasitics and the ECO figure on
extracted ones, so the two disagree. With the clock tree in, the worst
paths moved from 1.0's path into the read engine::

  u_read_engine/current[1]$_DFFE_PP_ u_read_engine/fold_block_address[18]$_DFF_P_ -0.52
  u_read_engine/current[45]$_DFFE_PP_ u_read_engine/read_position[107]$_SDFFE_PP0P_ -0.47

Both run through R1's shared adders. The fold stage formed the plain and
the sheared address through one adder three sums deep, and the step chose
its operands by end tests that were made in the same cycle. Commit 2c45b5b
registers the end tests at the load, a cycle ahead, and gives the fold
stage its two separate sums back, as 1.0 had. It synthesizes to
395,604 um2 (46.73%), and the testbench windows are unchanged.

Layout and clocks
-----------------

Detailed routing ended with 0 violations, and the second antenna round
left no net over the ratio. The final layout holds 70,945 cells and
602,752 um2 of cells (1.0: 84,279 and 659,003). The logic still forms one
cluster about 1 mm wide between the macro columns.

The clock report on the extracted final database::

  corner slow
  clk_core    7007     2.220     2.763     0.543  ok
  clk_eq        74     2.263     2.278     0.016  ok
  clk_dm        38     2.514     2.835     0.321  ok
  clk_dm to clk_core        2       -0.604  over 0.4
  corner fast
  clk_core    7007     0.850     1.051     0.201  ok

Insertion and skew meet the targets at both corners, but the two
register pairs that clk_dm launches into clk_core
are 0.604 ns apart at ss, over the 0.4 ns limit, because the latest clk_dm
sink came at 2.835 ns. On 1.0 that pair was 0.300 ns.

Not run: the sign-off command, power, DRC and LVS on this layout.
