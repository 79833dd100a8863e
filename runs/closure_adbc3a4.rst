Closing run on the 5662e64 netlist
==================================

This run took the RTL of commit 5662e64 (the in-place HTI map, 66,407
synthesized cells) from synthesis to the GDS with ``make flow-final
THREADS=8`` and then ran ``signoff run signoff/tdi.toml -j 8 --record`` on
the result. The flow is that of commit adbc3a4. Synthesis, floorplan and
placement ran with the flow of commit 4b3041b, whose files for those stages
are the same. The clock tree was changed twice on the placed database
before the run went on (commit c9a3312), the antenna stage was fixed once
(commit 8cee370) and the slew ECO was written and fixed during the run
(commits adb8ac1 and adbc3a4). Each stage started again from the database
before it, because the stamps follow the content of each stage's inputs.

What was changed and why
------------------------

Clock tree. On the placement of closure_5662e64 the tree of that run read
clk_core 2.821 to 3.332 ns at ss on placement parasitics, over the 3.0 ns
cap. Below each tap the tree builder starts its tree with a buffer that
the tap buffer drives alone, one level for nothing, so flow/cts.tcl now
takes it out. With that alone, clk_core read 2.607 to 3.121 ns, but clk_eq
came at 3.26 ns and clk_dm at 3.44 to 3.54 ns, because the two divider
gates sit beside their registers at the south corners, about 1 mm from the
trunk, and the clk_eq gate hung on a branch with 1.4 mm of wire. The path
report at ss::

    clock_root/X            0.47 ns   0.23 pF (feed to the trunk middle)
    clock_trunk_lower/X     0.65 ns   0.25 pF
    clock_branch_1_west/X   0.76 ns   0.36 pF (with the clk_eq gate's wire)
    u_eq_gate/GCLK          0.89 ns   0.10 pF (its leaves, without a root)

Each gate is now fed from the root's own net by a clkbuf_16 beside the root
and a second one beside the gate, skipping the trunk stage, and keeps its
tree's root buffer. The bottom row's west side had 84 registers and gave
them to the row above, whose tap hung 250 um over them and came last
(3.06 ns on average); a row side now keeps its registers from 30 up. The
trials on the same placement (placement parasitics, ss)::

    tree                                clk_core        clk_eq          clk_dm          exchange worst
    closure_5662e64                     2.821 - 3.332   not measured    not measured    not measured
    tap roots out                       2.607 - 3.121   3.264 - 3.272   3.439 - 3.535   0.774
    gates fed from the trunk            2.534 - 2.912   3.035 - 3.042   3.034 - 3.123   0.386
    gates fed from the root (this run)  2.536 - 2.947   2.563 - 2.571   2.560 - 2.648   0.290

With this tree the repair after it reported hold +0.088 ns in the flow's
two-corner session, where closure_5662e64 had -0.425 ns from the divided
clocks' mixed-corner latency. The gated registers now reach their gate at
nearly the time that the clk_core registers reach their branch, so that
artefact is down to nothing.

Antenna stage. The route stage marks the wide-rule clock nets dont_touch
for its repairs, and the first post-route round stopped with::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clock_branch_6_west_net

which took the round's 214 diodes out and left 60 nets over the ratio.
flow/antenna.tcl now takes dont_touch off those nets first. Run again, the
rounds went from 60 nets to 2 and then to none.

Slew ECO. Extracted with the kit's rules and cut resistances, the antenna
stage's database had 9 nets over 0.675 ns (the 0.75 ns limit less 10%) at
ss, worst u_read_engine/fold_plp[1]/D at 1.73 ns. All of them lie near the
trunk's middle, where the trunk and the branch rows cross the logic and
global routing reported its only congestion. flow/eco.tcl replaces the
old ECO, whose repair_design placed long-wire buffers from its own
estimate of routes that did not exist (closure_b10ff87). It makes each
driver stronger, one drive size at a time, timed on the extracted wires,
and where the strongest one is not enough it moves the loads of the net's
far half to a new buf_8 at their centre. Resizing fixed 4 nets; 5 drivers
were already the strongest (0.773 to 1.433 ns) and were split. The first
try stopped in its detailed route with DRT-1010 (non-orthogonal wire),
because extract_parasitics rewrites the routed wires; the extraction now
runs in a session of its own (flow/eco_extract.tcl).

Floorplan and placement. Neither was changed for this run, and the placed
picture is that of closure_5662e64 (runs/closure_5662e64_place.png): the
logic in one cluster about 1 mm wide between the macro columns, at a
placement density of 0.60. Global routing ended without overflow, and its
congestion report listed 23 GCells one track over their capacity (11 or
12) during the search, along the lines of branch rows 2 and 3 (y = 635 and
883 um) between x = 1,200 and 1,590 um, where the wide-rule branches cross
the cluster beside the trunk. The nets that the slew ECO had to split lie
in the same area.
A lower placement density or a guide for the memory-port and macro-side
registers, which could shorten the north and macro-mouth nets, was not
tried in this run.

Figures by stage
----------------

==================================== ==============================================================
stage                                figure
==================================== ==============================================================
synthesis                            66,407 cells, 7,623 flip-flops
floorplan                            47.7% starting utilization
placement                            73,411 cells at 50.0%; setup -0.066 ns at ss, ideal clocks
clock tree                           67 taps, 21 trimmed; 2 gate feeds
repair                               setup +0.094 ns, hold +0.088 ns
global route                         no overflow; repair 583 resized, 225 buffers; setup -0.123 ns, hold +0.068 ns
route stage, before detailed route   diodes topped up (643 nets to none); repair 2,517 resized, 232 buffers; setup +0.054 ns, hold +0.112 ns
detailed route                       23 min; 27,634, 13,672, 12,854, 1,088, 40, 5 and 0 violations
antenna rounds                       60 nets, then 2, then none
slew ECO                             9 nets over 0.675 ns; 8 drivers resized, 5 nets split; 23 nets routed again
final                                84,279 cells, 659,003 um2 of cells; setup +0.108 ns, hold +0.112 ns (global-route parasitics)
==================================== ==============================================================

Clocks on the final database, extracted and read back by
scripts/clock_report.tcl::

    corner  clock     sinks   min ns   max ns   skew ns
    ss      clk_core   7536    2.358    2.821    0.463
    ss      clk_eq       74    2.233    2.244    0.011
    ss      clk_dm       38    2.213    2.303    0.090
    ff      clk_core   7536    0.899    1.063    0.164
    ff      clk_eq       74    0.822    0.826    0.005
    ff      clk_dm       38    0.814    0.855    0.041

The exchange registers of clk_eq and clk_dm are within 0.306 ns of
clk_core at ss and 0.149 ns at ff, the worst over the four exchange pairs
(clk_core to clk_dm at both corners; runs/closure_adbc3a4_tables.rst). An
earlier version of this record gave 0.290 ns, which is the clk_core to
clk_eq pair alone.

.. image:: closure_adbc3a4.png

Sign-off
--------

``signoff run signoff/tdi.toml -j 8 --record`` on the final database
(build/signoff/closure, 28 minutes) passed every layout and netlist group.
It ended in SIGNOFF FAIL on one group, rebuilt, because the views of this
run were copied to views/ and committed (commit 786e460) after the run had
started and compared the older ones. ``signoff run --only rebuilt`` then
passed 5 of 5 items. The release run that follows is recorded below.
Excerpts of the full run::

    FAIL  rebuilt      1 of 5 items passed   (views/ of closure_e767b70; passed after views-copy)
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed   (236 KLayout rules, density not checked)
    PASS  ir           2 of 2 items passed   (0.0845% on VSS, 1.52 mV)
    PASS  power        3 of 3 items passed   (116.4 mW on the workload at tt)
    PASS  mutants      2 of 2 items passed   (30 of 30, 19 of 20)
    slew/func/ss_100C_1v60              0 pins over; worst u_input/u_staging_0.u_macro/addr0[0] 0.09136 ns
    port_skew/func/ss_100C_1v60/clk_core 0.20821 ns (at most 0.5), 0 of 172 port registers over
    slew/func/tt_025C_1v80              134.15 ps (at most 150), 0 of 7640 pins over

Worst paths by scenario (sign-off's reports in build/signoff/closure/timing)::

    func ss setup  +0.271  u_write_engine/target_column[1] -> u_input/core_word[0][21] (DE)
                   +0.271  u_write_engine/target_column[1] -> u_input/core_word[0][19] (DE)
                   +0.272  u_write_engine/target_column[1] -> u_input/core_word[0][20] (DE)
    func ss hold   +0.492  mem_slot_valid -> u_bank_scheduler/pick_valid[3]
                   +0.494  mem_slot_valid -> u_bank_scheduler/pick_valid[1]
                   +0.501  mem_slot_valid -> u_bank_scheduler/pick_valid[0]
    func ff setup  +4.304  mem_slot_bank[0] -> u_bank_scheduler/mem_req_addr[9]
                   +4.325  mem_slot_bank[0] -> u_bank_scheduler/mem_req_addr[8]
                   +4.332  mem_slot_bank[0] -> u_bank_scheduler/mem_req_addr[11]
    func ff hold   +0.117  mem_slot_valid -> u_bank_scheduler/pick_valid[1]
                   +0.117  u_input/staging_level[2] -> u_input/staging_level[0]
                   +0.118  mem_slot_valid -> u_bank_scheduler/pick_valid[3]
    shift ff hold  +0.115  mem_slot_valid -> u_bank_scheduler/pick_valid[1]
                   +0.116  mem_slot_valid -> u_bank_scheduler/pick_valid[3]
                   +0.117  u_input/staging_level[2] -> u_input/staging_level[0]

The setup paths at ss run from the write engine's column state through
about 40 cells to the enables of the input unit's staging words. They are
limited by their logic depth and by two long nets across the logic
cluster (a buf_16 driving 249 fF and a clkbuf_16 driving 320 fF). They
launch at 2.67 ns (late, with the 5% derate) and capture at 2.14 ns
(early) on the bottom row's west branch, and the enable pin of the
sedfxbp_2 takes 0.86 ns of setup. The hold paths at
both corners start at the mem_slot_valid port, whose minimum input delay
the constraints set, and end at the scheduler's pick registers. At ff they
keep the 0.1 ns margin that the hold repair aims for; the register path
from staging_level[2] to staging_level[0] is a short feedback within the
input unit with the same margin.

The hand-off steps on this database: ``make views`` and ``make views-copy``
(commit 786e460), ``make tables`` (runs/closure_adbc3a4_tables.rst, a
copy of the generated build/views/tables.rst), ``make scan-shift`` (SCAN-SHIFT
PASS through the 8 chains) and ``make views-check``. The view check passed
the abstract, the constraints of both modes and the timing model at ff. At
ss it first gave scan_out[6] 10.7 ps and dm_data[10] 10.4 ps earlier than
the flat block, over the check's 10 ps (see View check below). It first also failed the model's earliest clock-tree
figure by 0.138 ns at ss, because the check took the clk_core registers
alone, while the model traces clk_core through the divider gates and the
gated registers are now the earliest; the check now takes them in and
matches to 0.0000 ns (commit e4bb1b0).

Release run
-----------

``signoff run signoff/tdi.toml -j 8 --release --out build/signoff/release``
on the same database, at commit 697146d, took 31 minutes::

    PASS  rebuilt      5 of 5 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS tdi: 31 passed; not applicable: frozen, levels, faults

View check
----------

The view check first missed by 0.7 ps at ss on two output ports
(scan_out[6] at 10.7 ps, dm_data[10] at 10.4 ps). The buf_4 that drives
each stands within 25 um of its pin, so the port net is short. The model
gives the output pin a capacitance of its own (3.0 fF on scan_out[6]),
and OpenSTA, reading the model at a top level with a 20 fF set_load,
timed that output at 23.0 fF. The check read the table at
20 fF alone. It now reads an output table at the load plus the pin's
capacitance, as STA does, and the outputs agree within 0.4 ps at both
corners. A bad-input case that zeroes the pin's capacitance fails with
the old 10.7 ps. The tolerance stays 10 ps.

Open after this run
-------------------

- ``make signoff`` from a fresh clone was not run to its end here. A run
  from a fresh clone of commit f16908f (the same flow files), with an
  empty build/ and HOME on 8 threads, was stopped after 1 h 49 min, when
  it had written the GDS and passed the chain trace, the floorplan rules
  and the clock report at ss. Its route, antenna, ECO and final databases
  were byte-identical to this run's. A later full run from a fresh clone
  of commit e02106b passed every step in 156 min 50 s and rebuilt this
  layout (runs/clean_rebuild_e02106b.rst).
- The ECO split five nets whose loads lay near the trunk's middle, where
  the trunk and branch rows cross the dense logic and global routing found
  its only congestion. Moving the logic off the trunk's line, or the
  trunk off the logic, was not tried.
