Closing run of a1aee8f (release 1.1)
====================================

The RTL of commit a1aee8f is the plan's RTL items of 2c45b5b with one
declaration changed in the bank scheduler (below). It synthesizes to
397,910 um2, 53,587 cells and 7,072 flip-flops, and starts at 46.77%
utilization in the frozen core. ``make flow-final`` took it to the GDS on
8 threads with the flow of commit f80ee6f, ``make views`` and
``make views-copy`` wrote the views committed at a2005e8, and
``signoff run signoff/tdi.toml --record`` on 8 threads ended in SIGNOFF
PASS with 30 groups passed. The outline, macro places, grid and
constraints are those of release 1.0.

.. image:: closure_a1aee8f.png

The rtl check
-------------

The rtl check of the 2c45b5b trial failed on 284 registers. Synthesis had
inferred the bank scheduler's ``logic [1:0] last_served [BANKS]`` as a
memory, merged its four read ports into one port of two words, and
memory_map then named the eight flip-flops as two words of four bits
(``last_served[0][0]`` to ``[1][3]``), where the RTL has four words of two
bits. The check pairs registers by name, so ``last_served[0][1]`` and
``[1][0]`` were paired with RTL bits of other meaning, the RTL's banks 2
and 3 had no partner, and every register whose next state reads
last_served differed in turn. Release 1.0's RTL had the same
declaration, but its read ports were not merged. As a packed array
(``logic [BANKS-1:0][1:0] last_served``) the flip-flops stay registers
named ``last_served[0]`` to ``[7]``. ``signoff run --only rtl`` on a scratch
configuration that pointed at the synthesized database then passed 7 of 7
items in 166 s, and the closing run's rtl check passed on the layout.
The change cost 2,306 um2 of synthesized area against 2c45b5b, most of it
in ABC's mapping of the bank scheduler and the read engine.

Flow
----

================================== ============ ============ ================
step (ss, func)                     setup WNS    setup TNS    source
================================== ============ ============ ================
placement, ideal clocks              -0.148 ns    -1.868 ns    place_summary
repair after the tree                +0.096 ns     0.000 ns    repair_summary
global route, after repair           -0.236 ns    -1.661 ns    global_route
start of detailed routing            +0.033 ns                 route_start
slew ECO, extracted                  +0.201 ns                 eco log
final database                       +0.033 ns     0.000 ns    final_summary
sign-off                             +0.222 ns     0.000 ns    signoff slack
================================== ============ ============ ================

Global routing stopped once in the setup repair with::

  [ERROR GRT-0183] Net clock_branch_4_west_net: heap underflow during 3D maze routing.

This is the fault that commit e585e68 avoided around the antenna repair.
flow/groute.tcl now takes the wide rule off the clock nets after the first
pass, whose guides were made with it, keeps it off for every repair, and
puts it back after the antenna repair (commit f80ee6f). The stage then ran
through with no overflow. Detailed routing ended with 0 violations, two
antenna rounds left no net over the ratio, and the slew ECO resized 2
drivers and split 2 nets (``u_write_engine/load_settings[206]``, 1.104 ns at
a nand3_4, and a clkbuf_16 net of the read engine at 0.773 ns).

The worst paths at global route ran from the write engine's ``current``
through about 40 cells into its in-place lanes (``place``), launched at
2.52 ns and captured at 2.00 ns. The route stage's repair with the diodes
in and the extracted wires took them to +0.033 ns.

Placement and congestion
------------------------

.. image:: closure_a1aee8f_place.png

The placed logic forms one cluster between the macro columns, 90% of its
cells between x = 788 and 1,905 um and y = 529 and 1,598 um, at the
placement density of 0.60. Release 1.0's cluster was about 1 mm wide, so
the smaller logic did not spread out. The placer's congestion estimate
had no overflow (met1 25.9%, met2 23.9%, met3 20.0%, met4 9.6% of the
derated tracks), and global routing none (28.7%, 25.9%, 25.6% and 13.8%).
The run that stopped on GRT-0183 had written a congestion report from
the stage's first pass (route_congestion.rpt), listing 19 GCells one track
over their capacity during the search, along branch rows 4 and 5 (y =
1,117 to 1,145 um and 1,366 to 1,393 um) between x = 1,110 and 1,518 um.
18 of them name a wide-rule branch or tap net (clock_branch_4_west_net in
11). That is where 1.0's congestion lay too, where the wide-rule branches
cross the cluster beside the trunk. Neither the rerun of the stage, which
made this layout, nor the clean rebuild (runs/clean_rebuild_857b388.rst)
wrote that file, so their first passes were not read for congested GCells.

No other density and no guides were tried. Routing ended clean with no
overflow, and the worst paths at every stage are set by logic depth in
the write engine and by the distance from the read engine to the input
unit's staging words, which sit by the in_* pins in the south-west
corner. A lower density would lengthen those nets.

Clocks
------

The clock report on the extracted final database::

  corner slow
  clk_core    6982     2.136     2.649     0.513  ok
  clk_eq        74     2.195     2.210     0.015  ok
  clk_dm        38     2.225     2.311     0.086  ok
  clk_core to clk_eq       38       -0.135  ok
  clk_eq to clk_core      108        0.129  ok
  clk_core to clk_dm       70       -0.109  ok
  clk_dm to clk_core        2       -0.169  ok
  corner fast
  clk_core    6982     0.820     1.010     0.191  ok
  clk_eq        74     0.812     0.819     0.006  ok
  clk_dm        38     0.826     0.866     0.040  ok
  clk_dm to clk_core        2        0.072  ok
  clk_eq to clk_core      108        0.093  ok

The worst exchange over the four pairs is 0.169 ns at ss (clk_dm to
clk_core) and 0.093 ns at ff (clk_eq to clk_core).

The worst setup path of 1.0 launched 0.53 ns later than it was captured
on the bottom row's west branch. ``scripts/worst_paths.tcl`` on the final
database with the clock report's ss SPEF shows the same shape here, with
less spread. The worst register path (+0.222 ns, as in sign-off) runs from
``u_read_engine/freed_row[9]`` to the enable of the input unit's
``core_word[0][30]``::

  launch  clock pin arrival 2.464 ns at (1167, 748) um, fed from clknet_4_15_0_clock_tap_2_west_2_net
  capture clock pin arrival 2.092 ns at (393, 103) um, fed from clknet_3_3_0_clock_tap_0_west_1_net

The bottom row's west side now clocks 84 registers at 2.282 to 2.327 ns,
the earliest of the tree but for row 1's east side (2.136 to 2.154 ns), so
a path that ends there is captured 0.37 ns before it is launched from
row 2. By row and side at ss::

  row 0 east       110 registers, 2.291 to 2.374 ns
  row 0 west        84 registers, 2.282 to 2.327 ns
  row 2 west       621 registers, 2.294 to 2.487 ns
  row 3 west      1050 registers, 2.398 to 2.649 ns
  row 6 west      1037 registers, 2.469 to 2.573 ns

Useful skew there was not tried, since the path meets setup.

Sign-off
--------

``signoff run signoff/tdi.toml --record`` at a2005e8 passed 30 groups and
wrote the 15 figures of runs/signoff.csv::

  PASS  slack        36 of 36 items passed, 205 s
  PASS  clocks       16 of 16 items passed, 268 s
  PASS  power        3 of 3 items passed, 318 s
  PASS  rtl          7 of 7 items passed, 440 s
  PASS  mutants      2 of 2 items passed, 467 s
  PASS  lvs          10 of 10 items passed, 602 s
  PASS  drc          3 of 3 items passed, 1003 s
  SIGNOFF PASS tdi: 30 passed; not applicable: frozen, levels, faults, record

The rtl check rests 1 of 21,726 compare points on random cycles
(``u_write_engine.limits[8]``). Mutants: 28 of 30 caught over all modules
and 19 of 20 in control logic, with the two new survivors of
runs/rtl_freeze.rst and 1.0's PREPARE_STEPS survivor. Coverage 99.857% of
lines and 99.636% of branches.

================================ ============== ==============
figure                            1.0            1.1 (a1aee8f)
================================ ============== ==============
synthesized cells                  66,407         53,587
synthesized area                  455,889 um2    397,910 um2
starting utilization               47.78%         46.77%
cells of the final layout          84,279         69,273
cell area of the final layout     659,003 um2    588,240 um2
wire length                       3,762,080 um   3,208,029 um
worst setup slack, every corner    +0.271 ns      +0.222 ns
worst hold slack, every corner     +0.115 ns      +0.111 ns
power on the workload, tt          116.41 mW      112.56 mW
clock power, tt                                   25.11 mW
clk_core insertion at ss           2.358-2.821    2.136-2.649 ns
clk_core skew at ss                0.463 ns       0.513 ns
worst exchange, ss and ff          0.306, 0.149   0.169, 0.093 ns
static drop, VDD and VSS           0.0845%        0.0837%, 0.0845%
DRC, LVS, antennas                 pass           pass
================================ ============== ==============

The 1.0 figures are those of closure_adbc3a4. Power and every SRAM path
are estimates from the macro's typical-only view, as sign-off notes.
The power figures were measured on this run's layout only; 1.0's is the
figure recorded by its own run.

The project's own steps on the same database: ``make views-check`` passed
(abstract, constraints, models at ss and ff, 187 port capacitances within
0.05 fF). The models' clock-to-output figures lie 3.3 to 9.3 ps above the
flat block's at ss (dm_data[11] rise the most) and up to 3.1 ps at ff,
inside the 10 ps tolerance, where 1.0's agreed within 0.4 ps. The cause
was not found in this run. It was found later, on a rebuild of this layout
(runs/views_model_outputs.rst): each output table already holds the port's
own wire, which the pin's capacitance adds a second time. ``make tables`` (runs/closure_a1aee8f_tables.rst), ``make
scan-shift`` and ``make scan-shift-test``, ``make flow-clock-test``,
``make bench-checks-test`` and ``make four-state`` passed.
``make views-check-test`` first failed its pin_capacitance case: the
models check let a zeroed 2.1 fF on scan_out[6] through, as it moved the
output delay by 7.2 ps against a 10 ps tolerance. The check now compares
every port's capacitance with the flat block (commit a2a6dbf), and all 11
cases fail as they must.

Release run
-----------

``signoff run signoff/tdi.toml -j 8 --release`` on the same database, at
commit f8b5e52, which holds the recorded figures::

  PASS  rebuilt      5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS tdi: 31 passed; not applicable: frozen, levels, faults

Not done in this run: another placement density or guides, useful skew
at the bottom row, and a power figure for the clock-gated attempt.
