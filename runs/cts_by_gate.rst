Register placement by gate (release 1.2, second attempt)
========================================================

The gated RTL of commit 1784c8e (156 register gates over 5,542 flip-flops
on the tap tree, the divider gates and the exchange gate fed from the
root) was placed with each copy's registers drawn together, and its tree
was built and judged at CTS (Register placement by gate in the plan).
Every run below used 8 threads. The figures come from the flow's logs and
reports and from scripts/clock_report.tcl at CTS, at ss and ff with
placement parasitics.

Copy groups
-----------

flow/global_place.tcl makes the copies before global placement: each
gate's flip-flops in name order, cut into groups of eight (the gate keeps
the first group), 604 copies and 760 groups in all. The copies' clock
pins are set 0.47 ns ahead of their registers' while the clocks are ideal
(flow/load.tcl, tdi_copy_lead), at global placement and at placement.

Placement arrangement 1: logic placed again around the held groups
------------------------------------------------------------------

After the first global placement each group was drawn to its registers'
centroid as one block (columns 1.6 register widths apart, the copy
beside them) and set FIRM, and every other standard cell was unplaced and
placed again by the placer's incremental mode around the held groups.

::

  flow: 755 of 760 copy groups drawn together, 5 left by a macro or channel; registers moved 32.9 um on average, at most 790.0 um

Placement (``make flow-place`` stage, stopped in its congestion estimate):
66,174 cells, 568,557 um2, setup -3.292 ns (total -682.668 ns) and hold
-0.278 ns at ss. The worst path ran from the write engine's
frame_count[1] through 48 cells and the placer's buffers to the input
unit's staging_level[8], 14.67 ns of arrival: placed from scratch around
fixed registers, the logic came out spread along long nets. In this run
the copies' lead was set on their clock pins only, and OpenSTA carries an
ideal latency on to the clock pins after it, so the registers had the
same -0.47 ns and the gating checks were timed without the lead; the
placement was judged on its data paths, which the lead does not change.
It missed 1.1's -0.148 ns by 3.1 ns and was not taken to CTS.

Placement arrangement 2: the placer restarts from the first placement
---------------------------------------------------------------------

From that report, the logic is not taken out: with the groups held, the
placer restarts from the first placement (``-skip_initial_place``), so
that the logic moves only as far as the drawn registers pull it. The
copies' lead is now set on their clock pins and cleared on their outputs,
so only the gating checks see it.

::

  flow: 756 of 760 copy groups drawn together, 4 left by a macro or channel; registers moved 32.7 um on average, at most 825.1 um

``make flow-global-place`` took 15 min 26 s. Placement: 55,609 cells and
467,551 um2 (48.0% of the core with the macros), setup -0.055 ns (total
-0.117 ns) and hold +0.051 ns at ss, with the lead, OCV and uncertainty
in. 1.1's placement, rebuilt from commit 0b541cd in the same session,
reads -0.148 ns; the gated arrangement 3 of the first attempt read
+0.088 ns without the lead. No enable was moved in the RTL, since
placement's repair left every gating check met (worst gating setup
+0.488 ns at CTS, below).

At the tree, after legalization:

::

  flow: registers per copy median 8, tenth percentile 4; farthest register from its copy median 17.6 um, largest 38.0 um; 1 of 760 groups split by place

The one split group is the second group of bank 3's queue entry 1 in the
bank scheduler, whose registers lay more than the 60 um reach apart.
runs/cts_by_gate_2_place.png is the placement: register blocks in yellow,
copies and the divider gates in red.

Trees on arrangement 2
----------------------

Each tree below was built by ``make flow-cts`` from the same placement
database, each from the report of the one before.

============================= ============= ============== ============== =============
figure (placement parasitics) 1.1 at CTS    tree a         tree b         tree c
============================= ============= ============== ============== =============
copies / leaf buffers         0 / 709       761 / not kept 761 / not kept 761 / 285
taps (trimmed)                58 (18)       87 (17)        87 (20)        87 (17)
clk_core at ss                2.375-2.868   2.181-2.934    2.457-3.712    2.443-2.915
clk_core skew at ss           0.493         0.753          1.255          0.472
clk_core at ff                0.956-1.163   0.893-1.169    0.997-1.431    0.989-1.165
clk_eq / clk_dm latest at ss  2.552 / 2.605 2.568 / 2.863  2.568 / 2.863  2.568 / 2.999
clk_dm skew at ss             0.083         0.173          0.173          0.331
worst exchange pair at ss     0.186         0.282 (eq)     0.373 (eq)     0.299
worst exchange pair at ff     0.120         0.165 (eq)     0.198 (eq)     0.140
============================= ============= ============== ============== =============

Tree c's 285 leaf buffers are every clock buffer that drives a register
or SRAM clock pin, those of the divider and exchange gates' trees
included; the leaves of trees a and b were not counted. For trees a and b
only the clk_eq pairs were kept from the report (marked eq); tree c's
worst pair is clk_core to clk_dm. 1.1's figures are from its rebuilt CTS
database.

- **Tree a.** Before it, the first build of this tree stopped with a
  crash in OpenSTA's path expansion, when the flow read the exchange pairs
  after editing the tree; the flow now reads them before the tree is
  built. The branch lines of the input unit's rows drove 13 and 15 taps
  (1.1: at most 8), and their taps' registers came 0.2 to 0.3 ns late, so
  each branch now drives its taps from one line for every eight. Tree a
  then met the cap with 0.753 ns of skew: 6,915 of 6,970 clk_core sinks
  lay within 2.45 to 2.90 ns. Five registers were a stage early (2.181 to
  2.301 ns) because they were the only ungated registers of their taps
  and hung on the tap net (the tree builder skips a net of one sink, and
  the flow took out a lone root), and a tap with 18 loads clocked its
  copies' registers at up to 2.934 ns.
- **Tree b.** From that report, a tap's ungated registers had to number at
  least four to get a tree, fewer being hung on the nearest leaf below no
  gate, and a copy whose tap held 16 loads went to the nearest tap with
  room. The stragglers then hung up to 830 um from their leaf, and a far
  group split off the exchange gate's tree root loaded that gate, the
  RTL's sdlclkp_1, so the head registers came at 3.712 ns.
- **Tree c.** From that report, the few ungated registers of a tap get one
  leaf buffer (clkbuf_8) of their own at their centre (16 taps), and the
  exchange gate takes sdlclkp_4, as the divider gates do. Every figure at
  CTS is within its limit at both corners, with the cap not used (2.915
  and 2.999 ns against 3.0 ns; C2 would allow 3.19 ns at CTS).

The exchange registers were read from the timed paths between the clocks
before the tree (107 clk_core registers). None of the ungated ones was
more than 0.3 ns from a partner after the trim (largest 0.284 ns in tree
c, read before legalization), so none was moved.

Timing of tree c before repair (flow/cts_modes.tcl, propagated clocks,
placement parasitics, scan_en held as sign-off holds it):

============ ======== ======================= ===================== =====================
mode         corner   worst slack (ns)        total negative (ns)   worst gating check
============ ======== ======================= ===================== =====================
func         ss       setup -0.270            -1.146                setup +0.488
func         ff       hold -0.092             -0.102                hold +0.354
shift        ss       setup +21.977           0.000                 setup +37.988
shift        ff       hold -0.089             -0.097                hold +0.354
============ ======== ======================= ===================== =====================

check_setup found no register without a clock in either mode, and the
gating checks were counted over 764 gates (761 copies, the two divider
gates and the exchange gate). Tree c is the flow on main and was taken to
closure (runs/closure_6f0b729.rst): it routed and passed DRC, LVS and the
antenna rule, but one branch line routed the long way took the extracted
tree to 3.523 ns, so sign-off failed.
