Closure run on the e767b70 netlist
==================================

This run took the RTL of commit e767b70 (the single-slot HTI map, 57,010
synthesized cells) through the flow of commit 186ab93, on 8 threads, with
``make flow-final`` from synthesis to the GDS in one go (2 h 49 min). The
views were written by ``make views`` from its final database, and
``signoff run signoff/tdi.toml --record`` judged it (runs/signoff.csv).
This is the current RTL of the repository.

What was changed and why
------------------------

The floorplan and placement are those of *Closure run on the b10ff87
netlist* (closure_b10ff87). Its routed picture and congestion map showed
no overflow and no hot spot near the macro mouths, the met1 share had
fallen from 37% to 33%, and detailed routing closed in seven iterations,
so the outline, the macro columns, the soft blockages and the placement
density of 0.60 were kept. The logic still sits in one cluster between
the macro columns (see the picture below), and its long nets into the
channels now end on the buffers beside the SRAM pins.

The one change is at the route stage. In closure_b10ff87, 282 of the
313 pins over 0.75 ns of slew at ss were antenna diodes, on long nets that
the repair at global route had left with about 60% of the limit. The
diodes are inserted after that repair, so their load was never repaired.
The repair at global route now keeps 50% of the slew and capacitance
limits back (it was 20%), and the route stage reports slew, capacitance
and fanout once the diodes are in::

   [INFO RSZ-0034] Found 9183 slew violations.
   [INFO RSZ-0039] Resized 8913 instances.
   [INFO RSZ-0038] Inserted 635 buffers in 594 nets.

That repair cost setup slack, which repair_timing then won back to
+0.009 ns on global-route parasitics (from -0.777 ns, 151 endpoints).

A second repair_design after the diodes was tried first and stopped::

   [ERROR EST-0104] inconsistent parasitics state

It stopped in the same way when the removal of cells that drive nothing
came after it. A separate session that read the global-route database,
routed it again and inserted diodes (one pass) did reach repair_design
without the error, so the state comes from the earlier repairs and
incremental routes of the same session. The second repair is therefore
not part of this flow.

Figures through routing
-----------------------

====================================== ======================= ======================
figure                                 closure_b10ff87         this run
====================================== ======================= ======================
synthesized cells                      47,665                  57,010
placed cells                           52,045                  62,425
setup and hold after placing           +0.009 ns, +0.051 ns    +0.003 ns, +0.051 ns
setup and hold after repair            +0.069 ns, +0.092 ns    +0.107 ns, +0.099 ns
setup and hold at global route         +0.047 ns, +0.110 ns    +0.004 ns, +0.100 ns
global route overflow                  0                       0
diodes at global route                 4,166                   4,154
slew misses at global route, diodes in not reported            74
detailed route                         35 min, 0 markers       39 min, 0 markers
wire on met1 (share)                   857,286 um (33%)        987,047 um (32%)
antenna nets after detailed route      67                      56
antenna rounds                         67, 6, 1, 0             56, 3, 0
routed cells                           58,147                  69,194
====================================== ======================= ======================

Detailed routing went from 22,223 markers to none in eight iterations::

   iteration  0      1      2     3    4   5  6  7
   markers    22223  10661  9594  787  18  1  1  0

.. image:: closure_e767b70.png

The picture (``flow/layout_picture.py`` on the final GDS) shows the
eight macros in two columns, the logic between them and the channels to
the memory port on the top edge.

Sign-off
--------

``signoff run signoff/tdi.toml --record`` on the final database, with the
views of this run copied into views/ by ``make views-copy``::

   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 40 pins over; worst u_input/place16766/A 1.71 ns (at most 0.75),
              clock_branch_6_west/A 0.9993 ns (at most 0.75)
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_core: 0.77139 ns (at most 0.5),
              u_release/capture_data[24]$_DFF_P_/CLK at 1.821, mean 2.592; 35 of 172 port registers over
         fail slew/func/tt_025C_1v80: 158.5 ps (at most 150), u_release/dm_loaded$_SDFF_PP0_/CLK; 2 of 6996 pins over

LVS passed (10 of 10 items) and DRC passed with no marker (3 of 3 items,
55 minutes). Every other group passed, and the verdict was::

   SIGNOFF FAIL tdi (not signed off): 28 passed; failed: clocks; open: electrical

Slack passed at every corner of both modes: setup +0.470 ns in func at
ss (+0.716 ns in closure_b10ff87) and hold +0.100 ns at ff in both modes.

Slew
----

The miss at ss fell from 313 pins to 40, and at tt and ff only one pin is
over. The 40 pins fall in three groups.

- **Clock trunk.** clock_root, a clkbuf_16 at the bottom edge next to the
  clk_core pin, drives the 1.6 mm trunk net to the twelve branch buffers
  (y = 136 to 1,635 um). The ten upper branch inputs see 0.77 to 1.00 ns.
  repair_design leaves clock nets alone, so the trunk needs a buffer
  halfway up, or its root in the middle, in ``flow/cts.tcl``.
- **Diode clusters.** Two nets carry eleven diodes each (ANTENNA_1725 to
  1735 at 0.806 ns, ANTENNA_725 to 735 at 0.786 ns), with a few cell pins
  on the same nets.
- **Cell pins.** The worst, u_input/place16766/A at 1.71 ns, is on
  u_input/net17667, which load_slew17725 (a buf_12 at x = 817 um) drives to
  a buf_6 707 um away and a flop 383 um away. The slew repair inserted that
  buffer; the setup repair after it removed one buffer and cloned three
  cells, and the net was not checked again.

These misses are on the pending list. A repair after the diodes would
take the last two groups, once it runs in a session of its own.

Clocks
------

The clock report (``scripts/clock_report.tcl``, part of ``make
flow-final``) on the final database gives clk_core 1.309 to 1.773 ns at ss
(skew 0.463 ns) and 0.510 to 0.699 ns at ff (skew 0.189 ns), clk_eq and
clk_dm within 0.004 ns of skew, and the exchange registers within 0.216 ns
of clk_core at ss and 0.057 ns at ff. All of these meet their limits.

Sign-off's clocks check failed in two items that closure_b10ff87 passed.
The port registers of clk_core spread by 0.77 ns at ss around a mean of
2.592 ns, with 35 of 172 over 0.5 ns. The earliest are the capture_data
registers of the release unit beside its macro, which capture mem_rdata
(capture_data[24] at 1.821 ns). At tt the spread is 0.450 ns and at ff
0.288 ns, both within the limit. Two clock pins of the release unit
(u_release/dm_loaded among them) exceed 150 ps of clock slew at tt.

Sign-off's arrivals are later than the clock report's at both corners
(mean 2.592 ns against 1.309 to 1.773 ns at ss, 0.969 ns against 0.510 to
0.699 ns at ff). The clock report measures from the clk_core pin, while
sign-off times the port with the SDC's driving cell, which most likely
accounts for the difference. That was not checked in this run. Neither
clocks item is on the pending list, because the reason why the capture
registers are clocked early has not been found, so the verdict of this
run is SIGNOFF FAIL.

Clocks, found after this run
----------------------------

The clock figures above, and the clock table of
runs/closure_e767b70_tables.rst, are wrong. The clock report timed the
tree straight after extract_parasitics, and that left the wires'
capacitance out: the trunk read 0.095 pF, its pins alone, where the SPEF
written from the same extraction holds 0.26 pF of wire. The driving cell
was not the cause. The report now writes the SPEF, reads it back and
gives the cuts the kit's resistances, as sign-off does. Run again on this
run's final database (flow of commit 3bdcb55), it gives::

    corner slow, parasitics extracted (max RC) and read back
    clock      sinks    min ns    max ns   skew ns  result
    clk_core    6892     1.912     3.023     1.111  insertion over 3.0, skew over 0.6
    clk_eq        74     2.207     2.223     0.016  ok
    clk_dm        38     2.140     2.261     0.121  ok

    corner fast, parasitics extracted (min RC) and read back
    clk_core    6892     0.715     1.136     0.421  ok

At ss the same figures come from sign-off's own SPEF. So this run missed
the 3.0 ns insertion cap by 0.023 ns and the 0.6 ns skew limit by
0.511 ns at ss. Sign-off's extraction gives the trunk 2.4 kohm: driven from
its bottom end, it reached the lowest branch buffer 0.07 ns and the highest
0.48 ns after the root, with 0.47 to 1.0 ns of slew at their inputs. By
tap, the registers of the bottom row came at 1.91 to 2.12 ns, those of the
rows above at 2.31 to 3.02 ns, and the taps of over 200 registers, whose
trees have one level more, were the latest. The capture_data registers
hang on the bottom row's east branch, which is why they were the earliest
port registers.

Open after this run
-------------------

- Slew at ss: 40 pins (clock trunk, two diode clusters, about seven cell
  pins); at tt and ff one pin.
- Clocks: port skew of clk_core at ss (0.77 ns) and clock slew at tt
  (158.5 ps on two pins); insertion 3.023 ns and skew 1.111 ns at ss (see
  the section above).
- The timing model at ss gives mem_req_addr[12] 10.6 ps early, over the
  view check's 10 ps (``make views-check``). The abstract, the model at ff
  and the constraints of both modes passed.
- The second slew repair after the diodes stops with EST-0104 in the route
  session.
- Case R7 of the design review (HTI TI blocks over half of what is left
  above their base with the cell interleaver on or *U* > 1) is still open
  in the RTL.
