Closure trial of 2c45b5b
========================

The RTL of commit 2c45b5b (the plan's RTL items with the read-engine
timing fix, 395,604 um2 synthesized, 46.73% starting utilization) was
taken through ``make flow-final`` in a scratch checkout of that commit:
8 threads through global routing and 6 after it. ``signoff run
signoff/tdi.toml`` then ran on the layout (8 threads). The hand-off views
were not built, so the run is a trial and not a closing run.

.. image:: closure_2c45b5b.png

Flow
----

================================== ============ ============ ================
step (ss, func)                     setup WNS    setup TNS    source
================================== ============ ============ ================
placement, ideal clocks              -0.050 ns    -0.067 ns    place_summary
global route, after repair           -0.073 ns    -0.371 ns    global_route
start of detailed routing            -0.046 ns                 route_start
slew ECO                             +0.150 ns                 eco (extracted)
final database                       -0.046 ns    -0.070 ns    final_summary
================================== ============ ============ ================

Global routing had no overflow, detailed routing ended with 0 violations,
the second antenna round left no net over the ratio, and the ECO split no
net. The read-engine paths of the af62f5c trial (-0.52 ns at global route)
are gone. The worst path at global route now runs from the input unit's
stage_valid into the write engine's in-place lanes (-0.07 ns). On the
extracted layout, sign-off met setup with +0.291 ns.

The clock report on the extracted final database::

  corner slow
  clk_core    6982     2.145     2.697     0.552  ok
  clk_eq        74     2.236     2.251     0.014  ok
  clk_dm        38     2.219     2.313     0.095  ok
  worst exchange pair  clk_eq to clk_core  0.272 ns  ok
  corner fast
  clk_core    6982     0.825     1.024     0.199  ok
  worst exchange pair  clk_eq to clk_core  0.148 ns  ok

Sign-off
--------

The sign-off command ended in SIGNOFF FAIL, with 28 groups passed and
three failed::

  ERROR rebuilt      0 of 1 items passed, 0 s
          error run: rebuilt.built: there is no file build/views/handoff/tdi.lef
  FAIL  rtl          4 of 6 items passed, 462 s
          fail registers: 284 of 7040 registers' next states differ from the RTL
          fail macros: 10 of 472 macro inputs differ from the RTL
  FAIL  record       12 of 17 items passed, 0 s

rebuilt and record fail as they must on a trial: no views were built for
it, and its figures are not release 1.0's. The rtl check is a real open
item. It pairs the netlist's registers with the RTL's and compares their
next states. Here it left register names unpaired on both sides, for
example u_release.ready[0] to [3] and most bits of u_release.release_pointer,
though the release unit's RTL did not change since 1.0, whose layout
passed this check. The differing registers are in the bank scheduler
(occupied, pick_chosen, pick_plp, last_served) and the reorder buffer's
address. On the same layout, equiv (6 of 6) and the gate-level runs of
the testbench (24 of 24) passed. The cause was not found in this run. One
lead was seen after it: the final netlist of 1.0 names the bank
scheduler's last_served flops by bank and then bit (last_served[3][1]),
while this netlist names them by bit and then bank (last_served[0][3],
last_served[1][3]), so the check's pairing by name cannot hold for them,
and every register whose next state reads them then differs. Whether that
explains every failing register, the release unit's among them, was not
checked.

================================ ============== ==============
figure                            1.0            2c45b5b
================================ ============== ==============
synthesized cells                  66,407         53,283
cells of the final layout          84,279         69,181
cell area of the final layout     659,003 um2    591,283 um2
worst setup slack, every corner    +0.271 ns      +0.291 ns
worst hold slack, every corner     +0.115 ns      +0.073 ns
power on the workload, tt          116.41 mW      113.53 mW
static drop, VDD and VSS           0.0845%        0.0837%, 0.0845%
DRC and LVS                        pass           pass
================================ ============== ==============

The 1.0 figures are those of closure_adbc3a4. Power and every SRAM path
are estimates from the macro's typical-only view, as sign-off notes.
