Second routing of commit b10ff87, with antenna rounds
====================================================

This run took commit b10ff87 from synthesis to the GDS again, after the trunk,
branch and tap nets of the clock tree were given names apart from their buffers
(``flow/cts.tcl``). All stages ran through ``make`` on 8 threads, with a helper's
sign-off runs of 4 jobs beside them from the repair stage on.

Synthesis, floorplan, placement, tree, scan and repair gave the same figures as
*Routing of commit b10ff87*: 52,429 placed cells, setup +0.130 ns at placement,
clk_core skew 0.562 ns at ss with placement parasitics, 8 chains of 836 or 837
flops with 13 lockup latches, and setup +0.097 ns and hold +0.109 ns after repair.

Global and detailed routing
---------------------------

Global routing ended without overflow, at setup +0.073 ns and hold +0.112 ns. Antenna
repair at global route inserted 202 and then 7 jumpers and 2,846 diodes in five
passes, and ended with no violation. Detailed routing brought its markers down in
40 min 21 s (4 h 34 min of processor time)::

   iteration  0      1      2      3     4  5  6  7
   markers    22986  13329  12057  1017  3  2  2  0

It left 2,588,781 um of wire (37% of it on met1) and 400,836 vias.

Antennas after detailed routing
-------------------------------

``check_antennas`` on the routed wires found 94 nets and 97 pins over the ratio,
against none at global route. By layer, 29 violations are on met1, 31 on met2, 21 on
met3 and 20 on met4, and 24 of the nets end on an SRAM pin. The worst is the same net
as in the first routing::

   Net: net14476
     Pin:   u_input/_10164_/B (sky130_fd_sc_hd__nand2_1)
       Layer: met1
         Partial area ratio:  934.37
         Required ratio:  400.00 (Side area) (VIOLATED)

A round of ``repair_antennas`` and detailed routing was first written at the end of
the route stage. It stopped on ``DPL-0036``, because the rows were already full of
decap and fill. The rounds now form a stage of their own (``flow/antenna.tcl``), which
takes the fill out, inserts the diodes, fills again and routes. The route stage's
database was the one written just before the failed round, since the route stage's
commands up to that point are unchanged.

Two more faults showed in that stage. The legalizer could not place the 11 diodes of
``net14560``, the tie net of ``u_input/u_staging_0.u_macro/addr1[1]``, which it had
put at (100.56, 2,053.78) um, above the die. A diode beside the tie cell
``u_release/u_reorder.u_macro_14750`` broke the tie cells' placement padding. Both
kinds are now taken out before ``check_placement``.

With those two fixes the stage ran one round. ``repair_antennas`` again stopped in
its legalizer (``DPL-0036``, 11 of 243 diodes unplaced, all on ``net14560``), and the
round went on with the diodes that it had placed. The router mended the 187 markers
that the new cells and fill caused in about 4 min, but the wire grew by only 115 um,
and ``check_antennas`` found the same 94 nets and 97 pins.

A sign-off run on that database, stopped after 11 min, showed why. The parasitics
check failed at every corner, with 180 of 53,743 loaded nets carrying no or partial
parasitics, among them ``net14476`` and ``net6242``. In the final netlist
``net14476`` drives the round's diode ``ANTENNA_2849``, but its SPEF section lists
only the driver and its two loads. The round's diodes were connected in the database
and never routed, so their nets were open, and the antenna checker, which follows the
wires, gave them no credit. The failed legalization had most likely stopped
``repair_antennas`` before it handed the new pins to the router, which was not
checked further.

The stage now takes a round's diodes out again when ``repair_antennas`` stops (577
here), and then refills and routes as it does without a round. The router mended the
187 markers of the new fill, and the database keeps the 94 nets over the ratio from
detailed routing. Diodes cannot reach ``net14560`` because its SRAM pin lies on the
macro's top edge, 13 um under the die's edge, where no row is left, and until that is
solved no round can complete. The antenna check stays open.

Two attempts at the stage went wrong in its own code before that. A second fill with
plain fill cells after the rounds placed 378,675 cells over the existing ones
(``DPL-0005``, overlap check failed), because the filler does not count decap and fill
as occupied. A ``check_placement`` after the new fill failed on the tie cells'
padding (160 cells), which the filler ignores as it did in the route stage. Both
steps were taken out.

DRC cause from the first routing
--------------------------------

The five nwell.2a markers of *Routing of commit b10ff87* lay at (950 to 995,
801 to 803) um. The route stage removes cells that drive nothing after it places the
fill, and four of the five cells removed in both runs sat exactly there::

   u_input/_08498_ sky130_fd_sc_hd__nor2_1 x 951.28-952.66 y 802.40
   u_input/_08500_ sky130_fd_sc_hd__nor2_1 x 952.20-953.58 y 799.68
   u_input/_08502_ sky130_fd_sc_hd__nor2_1 x 994.06-995.44 y 799.68
   u_input/_14331_ sky130_fd_sc_hd__nor2_1 x 991.76-993.14 y 802.40

Each cell's nwell reaches 0.19 um past its edges, so the hole of a 1.38 um nor2_1
leaves 1.0 um between the neighbours' wells, under the 1.27 um of nwell.2a. The fifth
cell, a 1.84 um buf_2, leaves 1.46 um. The antenna stage now fills every remaining
site with plain fill cells after its last route.

Final database
--------------

``make flow-final`` then wrote ``final.odb``, ``.def``, ``.v`` and ``.gds`` and the
picture below, and ran its checks on the final database. The chain trace passed (8
chains, 836 or 837 flops, 13 lockup latches), and so did the floorplan rules, with
48.32% placed utilization. The clock report extracts the routed wires with the
platform's nominal rules:

============================== ============== ==============
figure                         ss             ff
============================== ============== ==============
clk_core insertion (ns)        1.312-1.708    0.511-0.673
clk_core skew (ns)             0.396          0.161
clk_eq, clk_dm skew (ns)       0.003, 0.003   0.002, 0.002
worst exchange (ns)            0.212          0.016
============================== ============== ==============

These figures, like every timing figure of this run, rest on the 11 wide-rule trunk
and branch nets that the sign-off run below finds open, so their extraction is only
partial. The hand-off tables of this database, written by ``make tables``, are in
``route_antenna_b10ff87_tables.rst`` with the same caveat.

The flow's own session, with both corners and global-route parasitics, gave setup
+0.081 ns and hold +0.112 ns, 56,873 cells (fill, decap and taps aside) and
486,822 um2 of cell area, as in the first routing.

.. image:: route_antenna_b10ff87.png

Sign-off run
------------

``signoff run signoff/tdi.toml -j 8 --record`` ran on this database in both modes at
every corner. The netlist and timing checks passed:

=========== ===========================================================================
check       result
=========== ===========================================================================
size        44,946 logic cells against at most 111,000 (synthesized netlist)
structure   pass, with the 13 scan lockup latches listed
crossings   pass, no crossing (clk_eq and clk_dm belong to clk_core)
equiv       pass, with scan_en held at 0 and scan_out not compared
rtl         pass, one register (``u_write_engine.limits[8]``) on 64 random runs
gatesim     pass, 22 of 22 items (both netlists, three random starts and all ones)
slack       pass, 36 of 36 items, with the open trunk nets partly extracted
clocks      pass, 17 items, with the same caveat
power       109 mW in total on the workload (SRAMs at 5 mW each)
ir          0.08% on VDD (1.52 mV) and on VSS (1.53 mV), fed over the 68 and 69 met5 pins
=========== ===========================================================================

It failed these checks:

=========== ===========================================================================
check       figure
=========== ===========================================================================
routing     11 of 53,806 signal nets open, all of them wide-rule clock nets
            (``clock_trunk_net`` and ten ``clock_branch_*_net``), and 13 Min_Area markers
            on met3 and met4 on the same nets
lvs         12 opens: the same clock nets in two or three pieces each, and VDD in 8
            pieces, the smallest with ``u_release/wire16108/VPB`` at (2,326.22, 175.44) um
parasitics  the same 11 nets with partial parasitics at every corner
antenna     94 nets, worst ``net14476`` on met1 at 934 against 400
electrical  68 pins over 0.75 ns of slew at ss in both modes, worst
            ``u_pointer_table/u_pointer_0.u_macro/din0[2]`` at 0.968 ns
drc         405 markers in 6 of 9 rule items (3,078 s): 356 nwell.2a, 12 each of
            nwell.1, hvtp.1, hvtp.2 and m3.6, and 1 m4.4a
=========== ===========================================================================

The m3.6 and m4.4a markers are the Min_Area markers of the routing check. The well
markers cluster beside the macros, for example nwell.2a at (2,245.26, 1,602.12) um
just under ``u_pointer_table/u_pointer_0``, where the first routing had none. There,
``final.odb`` has empty sites that ``route.odb`` had filled, for example row 585 from
2,236.52 to 2,239.28 um and row 584 from 2,239.28 to 2,242.04 um, beside diodes of
the global-route repair. The antenna stage's second fill left them empty, and an
isolated well of that kind would also explain the VDD pieces of LVS. That the filler
still counted the removed diodes of the failed round there is likely, but was not
checked. The run
ended in SIGNOFF FAIL, because the pending list still held the rows of the first
routing while it ran (among them ``tdi:clocks``, which now passes). It took 51.5 min
on 8 jobs and wrote ``runs/signoff.csv`` (``--record``).

The LVS of the first routing found none of these opens. In the DEF of this run the
trunk reaches ``clock_branch_5_east/A`` through an L1M1 and an M1M2 via at
(1,432.670, 1,388.390) um, so not every open that the trace reports is plain in the
DEF. The trunk's wires in ``route.odb`` and ``final.odb`` differ, so the antenna
stage's routing rewrote them. The sign-off routing check, run alone on ``route.odb``
(the database before the antenna stage) through a copy of the configuration, passed
all 6 items in 353 s, with no open and no marker. The second detailed route of the
antenna stage therefore broke the wide-rule clock nets. The VDD pieces were not
traced to a cause.

Next steps
----------

- Run no second fill or detailed route on the routed database. Remove the cells that drive
  nothing before the route stage's fill, so that no hole needs filling afterwards, and
  finish from the route stage's database.
- Protect against antennas before detailed routing, since no round after it has
  completed. The tied port-1 pins of the SRAMs on the top edge (``net14560``) need a
  tie cell and diode room in a row below the macro.
- Repair the slew of the 68 pins, most of them SRAM data pins, with sign-off's
  parasitics in an ECO stage.
