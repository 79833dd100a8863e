Clock gating trial (third 1.1 attempt)
======================================

After the plan's RTL items the synthesized area was 396,427 um2 (46.74%
starting utilization, runs/rtl_freeze.rst). Of its 7,095 flip-flops, 3,312
were enable flops (edfxtp_1, 30.0 um2) and several hundred more plain flops
with their hold multiplexer in logic. A Yosys experiment that turned every
enable group of four or more flops into one gate and plain flops (its
``clockgate`` pass, run by hand on a copy of the flow's synthesis script)
gave 364,950 um2 with 83 gates, which showed where the rest of the area
lies.

The third attempt puts the gates in the RTL, behind a wrapper of the kit's
gate cell as the plan of record keeps kit cells, so that the RTL, the
netlist, scan and the clock checks all see the same structure. Its RTL was
made on a side branch and was not kept in the repository, because its clock
tree did not meet the specification. Release 1.2 gates the registers again
on main (rtl/tdi_register_gate.sv and the units that use it), with each gate
copy in the place of a tree stage, and its records are in runs/.

RTL
---

rtl/tdi_register_gate.sv wraps sky130_fd_sc_hd__sdlclkp_2 with its test
enable on scan_en, so every gated flop is clocked in scan shift. 94 gates
clock 4,755 flip-flops. A register with a synchronous reset keeps its reset
in the data path and opens its gate on reset or load.

==================== ======= ================ ==========================================
unit                  gates   flops gated      groups
==================== ======= ================ ==========================================
bank scheduler         32       1,664          one per queue entry
input unit             33       1,191          active settings, pending fields, captured
                                               read data, stage data, the CTI and
                                               in-place copies, word buffer
write engine           11       1,087          walk contexts, current, load group,
                                               request queue, delay-line registers
read engine             7         622          read contexts, load group, request queue
release unit           11         191          pointers, FEC-block counters, pending,
                                               landing and head registers
==================== ======= ================ ==========================================

The locked testbench passes on it with every throughput window equal to
1.0's, and so do make four-state and make handover. Sign-off caught 28 of 30
mutants (19 of 20 in control logic), with the survivors of the commit before
it. In a lockstep run beside the RTL of af62f5c under the testbench
(Verilator, 1,257,878 core cycles over the twelve runs) and under the
handover and four-state benches (Icarus), no port differed in any cycle.
That run was made during development and is not kept in the repository.
The gatesim and equiv groups of sign-off need the final netlist and did not
run.

Synthesis and placement
-----------------------

==================== ============ ============ ============
figure                af62f5c      with gates   1.0
==================== ============ ============ ============
synthesized area      396,427      352,194      455,889
synthesized cells      53,680       49,215       66,407
starting utilization   46.74%       45.97%       47.78%
placed cells           61,425       56,206       73,411
placed cell area      524,016      464,397      583,357
placed utilization     49.0%        47.9%        50.0%
setup WNS, placement   -0.251 ns    -0.090 ns    -0.066 ns
hold WNS, placement    +0.052 ns    +0.052 ns    +0.051 ns
==================== ============ ============ ============

With the gates the synthesized area meets the specification's 46% with
1,899 um2 to spare. Placement (make flow-place, 8 threads) met timing as
nearly as 1.0 did, with ideal clocks.

Clock tree
----------

The flow's tree has a trunk up the middle, a branch along each row side,
taps on the branches and the tree builder's leaves below the taps. On 1.0
the registers came 2.36 to 2.82 ns after the clk_core pin at ss, so a gate
stage of about 0.3 ns has no room under the 3.0 ns cap unless it replaces a
stage. flow/cts.tcl and flow/scan.tcl on the branch tell the two divider
gates (in tdi_clocking) from register gates. Nine arrangements were tried
on the same placement, each measured by the flow's clock report at ss with
placement parasitics:

==== ============================================================ =================
try   arrangement                                                 clk_core at ss
==== ============================================================ =================
1     each gate on its nearest tap, its own tree below it without  2.389 to 7.557 ns
      the builder's root buffer, sdlclkp_2
2     each gate moved onto its branch line as a tap of its own     2.539 to 7.036 ns
3     as 2, sdlclkp_4 and the builder's root buffer kept           2.539 to 5.298 ns
4     as 3, each gate cloned per branch and 250 um span of its     2.430 to 3.597 ns
      registers (151 copies)
5     as 4, the gates of each span fed by a buffer on the line,    2.465 to 3.932 ns
      root buffer taken out
6     a copy of each gate per leaf cluster, moved up beside the    not measured
      leaf buffers (1,102 copies)
7     as 3, a gate cloned only where its group has more than 70    2.539 to 4.226 ns
      registers or spreads over 500 um (53 copies)
8     as 4, the gates of each row side on a branch of their own    2.505 to 3.626 ns
      fed from the trunk
9     as 8, the gate branches fed from the root's own net, ahead   2.370 to 3.484 ns
      of the trunk
==== ============================================================ =================

In try 3 the bank entries' gates, 52 registers each in a compact group,
clocked their registers at 2.70 to 2.81 ns, within the taps' range. Groups
of 126 to 295 registers spread over 600 to 700 um came at 3.6 to 4.3 ns,
and the release unit's landing and head groups and one captured read data
group, whose registers lie 700 to 1,000 um apart, at 3.9 to 5.3 ns.
Cloning by place (try 4) brought the latest to 3.6 ns, but the 245 gates on
the branch lines loaded them, so that the taps too came later (reference
tap 3.33 ns, against 2.85 ns on 1.0). With fewer copies (try 7) the large
groups came late again. With the gates on branches of their own (try 8)
the taps were back at 2.36 to 2.90 ns, but half of the gated groups came
after 3.06 ns, because the gate and the tree builder's root buffer below it
are one stage more than a tap. Feeding the gate branches from the root's
own net (try 9) saved that stage for the gates (median 2.89 ns) but loaded
the net that feeds the trunk, so the taps came at 2.82 to 3.36 ns and
clk_eq and clk_dm at 3.08 and 3.14 ns. The branch keeps try 4. Try 6 stopped in the script on a gate
that had been left on no net, and its 1,102 copies would have added about
23,000 um2 of gates, which the attempt cannot afford.

The clock report of try 4 at ff gave 0.951 to 1.440 ns. clk_eq and clk_dm
stayed within the cap at both corners in every try.

What limits it
--------------

The RTL of this attempt reaches the area, and the clock tree does not yet
reach the 3.0 ns cap and the 0.6 ns skew with a gate stage in it. A gate
must take the place of an existing stage, fed and loaded like a leaf
buffer, and the registers of a gate must be placed together. Neither was
done here. Routing, sign-off and power were not run on this attempt.
