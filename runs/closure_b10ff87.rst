Closure run on the b10ff87 netlist
==================================

This run took the synthesized netlist of commit b10ff87 (the frozen RTL,
47,665 cells) through the reworked flow of commits 4b08fa8 to d5a31e4, to
judge each change against the misses of *Second routing of commit b10ff87,
with antenna rounds* (route_antenna_b10ff87). It ran in a checkout of
commit 4279e8e with the flow files of the working tree copied in, on 8
threads, with the stages after the route stage run by hand as described
below. The new RTL of commit e767b70 came later and has not been routed
to a sign-off run (see runs/rtl_freeze.rst).

What was changed and why
------------------------

The routed picture of route_antenna_b10ff87 and its reports gave these
causes, and each change answers one of them.

- **Finishing order.** The route stage's own database passed the sign-off
  routing check (6 of 6 items). The antenna stage's second fill and
  second detailed route opened the 11 wide-rule clock nets and left empty
  sites beside the macros. The route stage now removes the cells that
  drive nothing before any fill and routes once, the antenna stage only
  adds diodes in the open rows and routes them in, and ``flow/finish.tcl``
  fills last.
- **Tied SRAM pins.** The port-1 pins on the top macros' top edges lay
  13 um under the die's edge with no row near them, so their tie nets ran
  long on met4 and their diodes could not be placed. The macro columns now
  stand nine GCells (62.1 um) lower. Two GCells were tried first, and
  pdngen could not repair the VSS channel above the macros (PDN-0179),
  because no VSS strap of met5 crossed it. At nine GCells a VDD and a VSS
  strap both cross the rows above the macros. The side pins then go
  2.72 um apart, with 10 um of corner avoidance, to fit below the columns.
- **SRAM pins.** 24 of the 94 antenna nets and most of the 68 slew misses
  ended on an SRAM data or address pin, which sit on the macros' bottom
  edges on met4, up to 300 um into the channels. The placement stage now
  puts a buf_4 two rows outside the macro edge next to every used SRAM
  pin, so that the pin's own wire is short. In this run 537 buffers were
  placed, 63 of which drove unused read-data bits and were removed at
  the route stage; ``flow/place.tcl`` now skips such pins (474 buffers in
  the run of the new RTL).
- **met1 share.** 37% of the wire was on met1, and 29 antenna nets broke
  the rule there. The global router now keeps 55% of met1 back (45%
  before). A trial at 65% on the b10ff87 repair database left 12 overflows
  after 50 extra iterations, so 55% was taken.
- **Placement density** stayed at 0.60. The logic still sits in one
  cluster south of the memory port pins, but with the SRAM pins buffered
  the long nets into the channels no longer end on a macro pin, and a
  lower density would lengthen the scheduler's own nets, which set the
  placed slack.

Figures through routing
-----------------------

====================================== ====================== ======================
figure                                 route_antenna_b10ff87  this run
====================================== ====================== ======================
macro column top edge                  2,029.40 um            1,967.30 um
placed cells                           52,429                 52,045
setup and hold after placing           +0.130 ns, +0.115 ns   +0.009 ns, +0.051 ns
setup and hold after repair            +0.097 ns, +0.109 ns   +0.069 ns, +0.092 ns
setup and hold at global route         +0.073 ns, +0.112 ns   +0.047 ns, +0.110 ns
global route overflow                  0                      0
met1 demand at global route            129,885                113,692
detailed route                         40 min, 0 markers      35 min, 0 markers
wire on met1, met2, met3, met4 (um)    940,784 to 198,074     857,286, 905,838,
                                                              604,912, 232,644
antenna nets after detailed route      94                     67
====================================== ====================== ======================

Detailed routing went from 18,435 markers to none in seven iterations::

   iteration  0      1     2     3    4  5  6
   markers    18435  9592  8656  501  1  1  0

Of the 67 antenna nets after detailed routing, 26 broke the rule on met2,
26 on met3, 20 on met1 and 1 on met4. The worst were the read-data nets
from the new SRAM buffers to their capture flops, for example
``u_input/u_staging_1.read_data[31]`` at a ratio of 13,891.

Antenna rounds and the clock nets
---------------------------------

With the rows open, each round of ``repair_antennas`` placed its diodes
(319, 37 and 19) and the router connected them::

   flow: antenna round 1 leaves 6 nets over the ratio
   flow: antenna round 2 leaves 1 nets over the ratio
   flow: antenna round 3 leaves 0 nets over the ratio

Sign-off on that result still found 10 wide-rule clock nets open, with
Min_Area pieces on met3 and met4, and LVS found the same 10 opens. VDD
and VSS were each in one piece and the parasitics were complete on every
other net. The sign-off routing check passed all 6 items on the route
stage's database of this run, so the detailed route of the antenna rounds
breaks these nets again, even with no fill taken out. The rounds (and the
ECO stage) now destroy the wires of the nets with a non-default rule
before each detailed route, so that the router takes them from their
guides alone. The antenna stage was run again so on the route stage's
database, by hand into a folder of its own, and gave the same three
rounds down to 0 nets. Sign-off on that result::

   PASS  routing      6 of 7 items passed
   PASS  lvs          10 of 11 items passed
   PASS  parasitics   3 of 4 items passed
   PASS  antenna      1 of 2 items passed
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 313 pins over; worst u_bank_scheduler/_19196_/A2 1.009 ns (at most 0.75)

Each check's one failed item is its pending row, which is stale because
nothing fails under it. Slack (36 of 36), clocks, power, IR, grid, macros,
placement and the constraint checks passed.

Slew ECO
--------

Of the 313 pins over 0.75 ns at ss, 282 are antenna diodes and 31 are
cell pins, on about 20 long nets that carry up to 11 diodes each. The
route stage repairs slew before the antenna repair at global route, which
inserted 4,166 diodes in five passes, so those loads were never repaired.
The SRAM pins themselves no longer break the limit.

The ECO stage (``flow/eco.tcl``) read sign-off's parasitics at ss and ff,
found 126 slew misses at the 20% margin, resized 94 cells, added 38
buffers on 48 nets and 3 hold buffers, and routed the 317 touched nets
and the wide-rule nets again. That route left 11 nets over the antenna
ratio, and two antenna rounds on the ECO's database took them to none
(``make flow-eco`` now runs them). Sign-off on the result found slew
worse than before the ECO::

   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 162 pins over; worst u_input/place13805/A 4.462 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 15 pins over; worst wire15087/X 243.6 fF (at most 81.49)

The driver wire15087 is one of the ECO's new long-wire buffers, so the
buffers that repair_design placed from its estimate of the new nets ended
up driving far more wire than it expected. The cause was not found in
this run. The ECO is therefore left out of ``make signoff``, and the
database before it is the result of this run. Its LVS and DRC were not
run after the ECO.

Result
------

The database of record is the one after the antenna stage's second run,
before the ECO. Sign-off ran every layout group on it (placement, macros,
grid, routing, antenna, parasitics, slack, clocks, electrical, power, IR,
LVS, corners and the constraint checks). Its DRC was run on its own
afterwards.

================================ ======================== ==========================
figure                           route_antenna_b10ff87    this run
================================ ======================== ==========================
routing                          11 nets open, 13 markers pass (6 of 6)
LVS                              12 opens                 pass, VDD and VSS whole
parasitics                       11 nets partial          pass
antenna                          94 nets                  pass (0 nets)
slew over 0.75 ns at ss          68 pins, worst 0.968 ns  313 pins (282 of them
                                                          diodes), worst 1.009 ns
capacitance and fanout           pass                     pass
setup, func at ss                +0.505 ns                +0.716 ns
hold, func at ff                 +0.082 ns                +0.097 ns
hold, shift at ff                not recorded             +0.079 ns
static IR drop, VDD and VSS      0.08%                    0.08% (1.51 and 1.52 mV)
routed cells                     56,873                   58,147
DRC                              405 markers              pass, 0 markers
================================ ======================== ==========================

The clock report (``scripts/clock_report.tcl``) on the fully routed
database after the ECO, whose tree the ECO left unchanged, gives clk_core
from 1.321 to 1.709 ns at ss (skew 0.388 ns) and from 0.513 to 0.671 ns
at ff (skew 0.158 ns), clk_eq and clk_dm within 0.005 ns of skew, and the
exchange registers within 0.195 ns of clk_core at ss and 0.048 ns at ff.
Sign-off's clocks check passed on the database of record. The power
check passed, but the run was stopped before it wrote its report, so its
figure was not recorded.

Views, tables and scan on this database
---------------------------------------

``make views``, ``make views-check``, ``make tables`` and ``make scan-shift``
ran on the database of record, with the VIEWS_* variables pointing at it.
The tables are committed as runs/closure_b10ff87_tables.rst; they name
the commit whose scripts wrote them, and the database is this run's.

- Scan shift on the final netlist: 8 chains, 13,915 scan_out comparisons
  and 13,412 flop and latch comparisons, no error (SCAN-SHIFT PASS).
- The abstract and the constraints of both modes passed their checks.
- The timing model at ss failed by 0.6 ps beyond its tolerance::

     views_models: FAIL dm_data[11] rise output is 3.5569 ns in the model and 3.5675 ns flat

  The model's output arcs leave out the port's own net, and on this
  layout that net costs dm_data[11] 10.6 ps against the 10 ps that the
  check allows. The model at ff passed. This is a miss of the view, and the
  tolerance stays as derived in the Hand-off views and tables.

Open after this run
-------------------

- Slew at ss: 313 pins, on about 20 long nets loaded by diodes from the
  repair at global route. Next, repair slew again after that repair and
  before the detailed route, and find why the ECO's buffers drive so much
  wire.
- The timing model at ss gives dm_data[11] 10.6 ps early, over the view
  check's 10 ps.
- The new RTL of commit e767b70 has not been routed through this flow to
  a sign-off run.
