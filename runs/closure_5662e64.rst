Closing run on the 5662e64 netlist (not finished)
=================================================

This run took the RTL of commit 5662e64 (the in-place HTI map, 66,407
synthesized cells) through the flow with ``make flow-final``: synthesis,
floorplan, power grid, placement, clock tree, scan and repair on 8 threads
with the flow of commit f02bc30, then the global-route and detailed-route
stages on 6 threads, with the changes that this record describes (commits
5c15c68, 8a3093d and 6c36cb5 of the flow). The detailed route was in its
second iteration when the session had to land, so nothing of this RTL has
been routed in detail or judged by ``signoff run`` on a layout. The flow
at the head of the repository (commit af5a542) changes the order of the
detailed-route stage once more, and has not been run.

What was changed and why
------------------------

Clock trunk. Sign-off's extraction of closure_e767b70 gave its 1.6 mm
trunk 2.4 kohm and 0.26 pF. Driven by one clkbuf_16 at the bottom edge,
the trunk reached the lowest branch buffer 0.07 ns and the highest 0.48 ns
after the root at ss, with 0.47 to 1.0 ns of slew at their inputs (the ten
upper branch inputs were over the 0.75 ns limit). By tap, the bottom row's
registers came at 1.91 to 2.12 ns and the rows above at 2.31 to 3.02 ns;
the release unit's capture_data registers, on the bottom row's east
branch, were the earliest port registers, which failed the clocks check.
flow/cts.tcl now feeds two clkbuf_16 at the trunk's middle from the root,
each driving one half. The same run showed that taps of over 200 registers
got one level more from the tree builder and came last, so taps are now
split at 190 registers, and that small taps came early, so each tap more
than 0.18 ns earlier than the tap at the 90th percentile, on placement
parasitics at ss, gets one clkbuf_16 after it. Sinks more than 250 um from
their leaf's buffer move to a sibling buffer among them (the clk_dm leaf
that reached 158.5 ps of clock slew at tt drove two registers 500 um
away).

On the e767b70 placement, routed globally and timed on global-route
parasitics at ss (a trial, not a flow stage), the clk_core registers
spread as follows::

    tree                          p1     p50    p99    min    max    spread
    bottom-driven trunk (e767b70) 2.265  2.549  2.782  2.246  2.806  0.560
    middle-driven, no split/trim  2.390  2.689  2.918  2.367  2.942  0.575
    middle-driven, split, trim    2.557  2.718  2.795  2.470  2.800  0.330

A fourth trial, not in the flow, also took out the tree builder's own
root buffer below each tap, which the tap buffer drives alone (0.29 to
0.31 ns of delay at ss in closure_e767b70). clk_core then read 2.259 to
2.579 ns (median 2.499 ns, spread 0.321 ns), 0.22 ns earlier throughout,
but clk_eq (2.743 to 2.758 ns) and clk_dm (2.795 to 2.887 ns) keep that
level below their gates and came 0.25 to 0.39 ns after the clk_core
median, against the 0.4 ns allowed at the exchange registers. Both would
have to lose it together.

Global-route parasitics do not show the trunk's resistance as sign-off's
extraction does (they gave the bottom-driven trunk 0.56 ns of spread where
sign-off found 1.11 ns), so the first two lines differ less than the
routed trees would. On this run's placement the tree builder made 68 taps
and the trim buffered 25 of them; on placement parasitics clk_core spread
from 2.821 to 3.332 ns at ss (0.512 ns), where the e767b70 tree had read
2.333 to 2.895 ns on the same kind of parasitics.

Clock report. It timed the routed tree straight after extract_parasitics,
which left the wires' capacitance out (runs/closure_e767b70.rst). It now
writes the SPEF, reads it back and gives the cuts the kit's resistances.

Routing in two sessions. A second repair_design after repair_antennas
stopped with EST-0104 in one session, so the diodes' load was never
repaired. flow/groute.tcl now ends with the diodes, and flow/route.tcl
opens that database in a new session, routes globally again, repairs slew
and capacitance with the diodes as loads and hold after it, tops up the
diodes on the new routes and routes in detail. Tried on the e767b70
database ahead of its detailed route, the new session found 81 pins over
the limit on global-route parasitics (1,147 with its 50% margin), resized
1,022 cells and added 114 buffers, then 3 hold buffers (hold -0.193 to
+0.102 ns on its two-corner timing), and left no pin over the limit. The
new global routes broke the antenna ratio on 394 nets before the top-up;
after it none did. Setup on global-route parasitics was -0.005 ns.

Floorplan rule. The in-place RTL starts at 47.7% in the frozen outline.
scripts/check_floorplan.tcl now holds the die to the frozen 2,849.70 x
2,042.72 um and the start between 45% and 50%.

Figures through repair
----------------------

.. image:: closure_5662e64_place.png

The placed picture (written by ``make flow-place`` with flow/picture.py)
shows the same arrangement as closure_e767b70: the logic in one cluster
between the two macro columns, about 1 mm wide, with a few registers along
the bottom edge beside the demapper and clock pins. The floorplan and the
placement settings were not changed for this run.


==================================== =============================
stage                                figure
==================================== =============================
synthesis                            66,407 cells, 7,623 flip-flops
floorplan                            47.7% starting utilization
placement                            73,411 cells at 50.0%; setup -0.066 ns (TNS -2.055), hold +0.051 ns at ss, ideal clocks
clock tree                           7,521 clock_core sinks; 110 trunk, branch, tap and trim buffers; 7 far groups split
repair                               setup +0.105 ns; hold -0.425 ns (see below)
==================================== =============================

The hold figure after repair is the flow's two-corner timing. Its worst
paths run from clk_core registers to the clk_dm and clk_eq registers, and
at the fast corner the divided clock carries the slow corner's latency up
to its divider gate (0.47, 0.64, 0.69 and 0.49 ns where the launch path
has 0.18, 0.24, 0.26 and 0.14 ns). Sign-off times one corner at a time and
does not see these misses; the flow adds hold buffers for them.

Global-route repair
-------------------

The global-route stage of flow f02bc30 repaired slew on global-route
parasitics with the 50% margin of closure_e767b70. On these parasitics
repair_design routes the changed nets again after each buffer and each
resize (a stack taken during the run showed it in
est::EstimateParasitics::ensureWireParasitic, under
grt::GlobalRouter::updateDirtyRoutes), so its time follows the changes
that the margin asks for. On 79,440 drivers it had not ended after 125
minutes, and the run was stopped. (In closure_e767b70, on 68,060 drivers,
the same repair resized 8,913 cells and added 635 buffers.)

A run of the stage from the same repair database with placement
parasitics for that repair stopped with no message after global routing.

The 50% margin was there for the diodes that came after the repair; the
detailed-route stage now repairs with the diodes in. So the global-route
stage keeps 20% back (commit 5c15c68), and the detailed-route stage 35%.
From the same repair database, on 6 threads, the stage then ran as
follows::

    repair_design (20%)   610 slew and 3 capacitance violations; 574 resized, 197 buffers; 19 min
    repair_timing         setup +0.042 ns (215 resized, 23 buffers, 6 clones), hold +0.110 ns (29 buffers)
    repair_design (20%)   176 slew violations; 159 resized, 57 buffers
    at global route       setup -0.356 ns (TNS -15.639), hold +0.110 ns, no overflow
    diodes                1,222 nets over the ratio before jumpers and diodes, none after

The second slew repair took the worst path, from the read engine's
freed_row through the write engine to the input unit's core_word enables
(about 40 cells), from +0.042 to -0.356 ns, and nothing repaired setup
after it. The detailed-route stage now repairs setup after its slew repair
(commit 8a3093d), and was started again from the global-route database.
Detailed-route stage
--------------------

The stage of commit 8a3093d routed globally again with the diodes in
(4 min 32 s, no overflow), found 598 pins over 0.75 ns on global-route
parasitics, and its repair (35%) resized 2,470 cells and added 231
buffers. Setup repair then reached +0.004 ns and hold repair +0.014 ns.
The top-up of diodes on the new routes stopped with::

    [ERROR GRT-0183] Net clock_branch_4_west_net: heap underflow during 3D maze routing.

Commit 6c36cb5 takes the wide rule off the feed, trunk and branch nets
for the top-up and puts it back after it. Run again, the stage passed
the top-up: it added 1,464 diodes and 186 jumpers, and check_antennas then
named one net (u_read_engine/net21456). With those diodes as loads,
global-route parasitics gave::

    pins over 0.75 ns of slew   112 (598 before the repair), worst u_read_engine/place16636/A at 1.33 ns
    setup                       -0.266 ns, freed_row to the input unit's core_word enables
    hold                        +0.014 ns

So the top-up undid much of the repair, and its diodes on the critical
path cost 0.27 ns. Commit af5a542 puts the top-up first and the repairs
after it, in the order that ran without EST-0104 in a fresh session on the
e767b70 database. The detailed route of this run started from route_start.odb,
ended its first iteration with 13,461 violations (22,223 in
closure_e767b70), and was in its second when the run was stopped.

Open after this run
-------------------

- The in-place RTL has not been routed. Its closing run, with sign-off on
  the GDS, is next, from the floorplan (the settings changed in commit
  9bb148b), with the detailed-route stage of commit af5a542.
- Whether the middle-driven trunk, the tap split and the trim bring the
  clk_core port registers within 0.5 ns of their mean at ss, and the
  insertion under 3.0 ns, is known only on a routed tree.
- The flow's two-corner sessions time divided clocks with mixed corners
  and repair hold misses that do not exist at either corner alone.
