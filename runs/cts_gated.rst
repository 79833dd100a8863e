Clock tree with register gates (release 1.2)
============================================

The gated RTL (commit 1784c8e, 157 register gates over 5,577 flip-flops,
45.86% start) was placed with ``make flow-place`` on 6 threads: 55,138
cells and 453,552 um2 placed, setup +0.036 ns and hold +0.052 ns at ss with
ideal clocks, the clock-gating checks included (1.1 rebuilt: 60,788 cells,
521,156 um2, setup -0.148 ns). Each arrangement of the tree below was
built by ``make flow-cts`` on a placement database and judged on the
flow's clock report at ss and ff with placement parasitics, before any
routing, against 1.1's tree on its own placement (clk_core 2.375 to
2.868 ns, skew 0.493 ns at ss; exchange pairs within 0.186 ns).

In every arrangement the divider gates and the release unit's exchange
gate are fed from the root as in 1.1, and each copy of a register gate is
an sdlclkp_4 that takes its clock from a tap and drives its registers
alone (Register clock gating in the plan).

Arrangement 1: copies by place on 1.1's taps
--------------------------------------------

Each gate's registers were split after placement into clusters of at most
six registers within 25 um of the first, and the taps were formed as in
1.1 from all registers at their own places.

::

  flow: 2524 copies of 156 register gates for 5542 registers
  flow: 30 of 59 taps trimmed, reference tap mean 3.229 ns at the slow corner

The placer had spread each gate's registers, so a copy found only 2.2
registers on average (6.8 fF median load). Each tap then drove 40 to 90
loads, copies and leaves together, against about 12 in 1.1, so the tap
nets came late: the copies' clock inputs arrived at 2.314 to 2.811 ns
(median 2.614 ns), where 1.1's leaf inputs arrived at 2.318 ns median.

Arrangement 2: taps split by their loads
----------------------------------------

From that report, each tap was split to drive at most 16 loads (its copies
plus one leaf for each ten other registers), with a split part's buffer
at the part's centre, and the copies took up to six registers within
40 um. Same placement database.

::

  flow: 1709 copies of 156 register gates for 5542 registers
  flow: 111 of 153 taps trimmed, reference tap mean 3.308 ns at the slow corner

The copies were now quick (0.295 to 0.497 ns, 12 fF median), but the
branch lines drove up to 28 taps each (1.1: at most 10), so the taps came
later still, and the trim put a buffer behind 111 of the 153 taps. The
tree as a whole carries 1,709 copies and 368 leaves, three times the 709
leaves of 1.1, and the two stages above the leaves cannot drive that many
loads within the cap.

Arrangement 3: copies made before global placement
--------------------------------------------------

From that report, the copies were made before global placement
(flow/global_place.tcl): each register gate got one copy for every eight
of its registers in name order, 604 copies in all, and the placer placed
them with their registers. After placement the flow split each copy's
registers again, at most eight within 60 um, with the taps split by their
loads as in arrangement 2. A new placement (``make flow-cts`` on 8 threads
from synthesis): 56,030 cells and 470,130 um2, setup +0.088 ns and hold
+0.051 ns at ss.

::

  flow: 604 copies of the register gates before placement
  flow: 1280 copies of 760 register gates for 5542 registers
  flow: 84 of 127 taps trimmed, reference tap mean 3.154 ns at the slow corner

The small clock nets drew the registers together only in part: a copy
found 4.3 registers on average after placement (16 fF median load, 0.309
to 0.544 ns). The 1,280 copies and 327 leaves are still 2.3 times 1.1's
leaves, the branch lines drove up to 22 taps, and the copies' clock
inputs arrived at 2.203 to 2.868 ns (median 2.651 ns). The latest
registers were the input unit's settings at 3.383 ns.

Figures
-------

============================ ============= ============= ============= =============
figure (placement parasitics) 1.1 at CTS    arrangement 1 arrangement 2 arrangement 3
============================ ============= ============= ============= =============
copies / leaves               0 / 709       2,524 / 248   1,709 / 368   1,280 / 327
taps (trimmed)                58 (18)       59 (30)       153 (111)     127 (84)
clk_core at ss                2.375-2.868   2.480-3.452   2.289-3.410   2.214-3.383
clk_core skew at ss           0.493         0.972         1.121         1.170
clk_core at ff                0.956-1.163   0.972-1.364   0.930-1.344   0.903-1.336
clk_eq / clk_dm at ss         2.552 / 2.605 2.580 / 2.592 2.580 / 2.592 2.550 / 2.599
worst exchange pair at ss     0.186         0.616         0.616         0.522
worst exchange pair at ff     0.120         0.281         0.280         0.244
============================ ============= ============= ============= =============

The clk_eq and clk_dm maxima of 1.1 at CTS are 2.552 and 2.605 ns. All
three arrangements miss the 3.0 ns cap and the 0.6 ns skew at ss, and the
exchange pairs at ss, because the ungated core_word and head_valid
registers hang on the late taps while clk_eq and clk_dm stay near
2.55 ns. None was routed. At ff every figure is within its limit.

What limits them
----------------

Each copy of a gate can drive only registers that lie close together, and
the placer does not put a gate's registers together: even with a copy for
every eight registers before placement, a copy found 4.3 of them within
60 um. The tree then has 1,600 to 2,800 loads at the leaf level, where
1.1 had 709. The tree of 1.1 feeds its leaves through one stage of taps on
one branch line per row side, and those two stages cannot drive two to
four times the loads within the cap: each arrangement that spread the
loads over more taps loaded the branch lines instead, and the trim then
delayed most taps to the late reference. A further stage costs about
0.3 ns, which the 3.0 ns cap does not leave (1.1 reached 2.868 ns at CTS).
A tree that closes with these gates would need the registers of each copy
placed in one region (a placement group or fence for each copy), or a
tree with one stage more and one stage less above it, and neither was
tried here.

Release 1.1 therefore stays the release, and the start-utilization miss
stays in signoff/pending with 1.1's figure. The gated RTL and the flow of
arrangement 3 are on main. ``make flow-final`` and ``make signoff`` on
main stop at the clock report, since its tree misses the cap.

The flow's own timing of both modes on the arrangement 3 database
(flow/cts_modes.tcl, scan_en held as sign-off holds it, placement
parasitics, propagated clocks) is in the table below. check_setup found
no register without a clock in either mode, so the gated registers are
timed in shift.

============ ======== ======================= ===================== =====================
mode         corner   worst slack (ns)        total negative (ns)   worst gating check
============ ======== ======================= ===================== =====================
func         ss       setup -0.501            -16.984               setup -0.494
func         ff       hold -0.090             -0.101                hold +0.319
shift        ss       setup +22.401           0.000                 setup +37.006
shift        ff       hold -0.139             -0.201                hold +0.319
============ ======== ======================= ===================== =====================

These figures come before the repair stage, which was not run on any
arrangement. The worst setup path runs from the read engine's
freed_column[7] to the input unit's staging_level, and the worst gating
check (-0.494 ns) ends on a copy of the staging_level gate, whose clock
comes from a tap about one stage before its registers' clock. The gating
checks were counted over 1,283 gates (1,280 copies, the two divider gates
and the exchange gate).

runs/cts_gated_3_place.png is the placement of arrangement 3 before the
tree (flops yellow, other logic green, the register gates' copies and other
clock cells red, macros blue). The copies lie spread through the logic,
each among the few registers it clocks.

flow/scan.tcl and flow/check_scan.tcl now pass a register gate through to
its clock, so that a copy is not a clock branch (R5 of the Design review).
They were not run, since no arrangement went past the tree.
