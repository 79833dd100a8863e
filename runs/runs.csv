run,date,commit or RTL state,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells
standins_flow,2026-12-20,stand-in units,placement and clock-tree trial,1.486,0.000,0.148,48,not run,73304,7092
place_first_rtl,2026-12-20,rtl/*.sv 7369e59f (no commit yet),placement,-0.197,-0.301,0.115,65,not run,588860,70100
cts_trial_first_rtl,2026-12-20,rtl/*.sv 7369e59f (no commit yet),clock-tree trial C,-0.380,-1.380,-1.715,not run,not run,603485,70732
cts_trial_first_rtl_d,2026-12-20,rtl/*.sv 7369e59f (no commit yet),clock-tree trial D,-0.380,-1.380,-1.449,not run,not run,603485,70732
place_second_rtl_enable_5ns,2026-12-20,rtl/*.sv 4bcc68e5 (no commit yet),placement,-0.434,-269.691,0.052,not run,not run,597298,68444
place_second_rtl_enable_free,2026-12-20,rtl/*.sv 4bcc68e5 (no commit yet),placement,0.044,0.000,0.050,48,not run,593897,68262
cts_trial_second_rtl_d,2026-12-20,rtl/*.sv 4bcc68e5 (no commit yet),clock-tree trial D,-0.292,-7.316,-1.442,not run,not run,611821,69070
place_second_rtl_tie_cells,2026-12-20,rtl/*.sv 4bcc68e5 (no commit yet),placement,-0.097,-0.230,0.050,47,not run,594979,68522
place_third_rtl,2026-12-20,rtl/*.sv 47a4a6f5 (QUEUE_DEPTH 8),placement,-0.249,-0.633,0.051,60,not run,450506,51562
cts_trial_third_rtl,2026-12-20,rtl/*.sv 47a4a6f5 (QUEUE_DEPTH 8),clock-tree trial D,-0.663,-46.748,-1.215,not run,not run,464088,52168
cts_own_trunk_c,2026-12-20,rtl/*.sv 47a4a6f5 (QUEUE_DEPTH 8),own clock tree C,-0.389,-25.033,-1.176,not run,not run,not measured,not measured
route_channel_overflow,2026-12-20,rtl/*.sv 47a4a6f5 (QUEUE_DEPTH 8),global route stopped on overflow,0.056,0.000,0.101,64,not run,not measured,not measured
route_rows_cut,2026-12-20,rtl/*.sv 47a4a6f5 (QUEUE_DEPTH 8),global route,0.048,0.000,0.112,0,not run,not measured,not measured
place_b10ff87,2026-12-20,commit b10ff87,placement,0.130,0.000,0.051,0,not run,450681,52429
cts_own_trunk_e,2026-12-20,commit b10ff87,own clock tree E,-0.364,-24.931,-1.126,not run,not run,475636,53737
route_b10ff87,2026-12-20,commit b10ff87,detailed route and GDS,0.081,0.000,0.112,0,0,486822,56873
route_antenna_b10ff87,2026-12-20,commit b10ff87 (flow 33b1c7c),antenna stage GDS and full sign-off,0.505,0.000,0.082,0,405,486822,56873
hti_rtl_before_handover,2026-12-20,rtl of e767b70 without its handover step (flow ca37406),antenna stage GDS (clock nets open; no sign-off),0.053,0.000,0.106,0,not run,550388,68657
closure_b10ff87,2026-12-20,commit b10ff87 netlist (flow d5a31e4),antenna stage GDS and sign-off of every layout group,0.716,0.000,0.079,0,0,487185,58147
closure_b10ff87_eco,2026-12-20,commit b10ff87 netlist (flow 4b383a3),ECO and antenna rounds (slew worse; not kept),0.755,0.000,0.076,0,not run,488118,58303
closure_e767b70,2026-12-21,commit e767b70 netlist (flow 186ab93),GDS and full sign-off (SIGNOFF FAIL: clocks; slew open),0.470,0.000,0.100,0,0,589868,69194
closure_5662e64,2026-12-21,commit 5662e64 netlist (flow f02bc30 to 6c36cb5),detailed route started (stopped in its second iteration),-0.266,not measured,0.014,0,not run,not measured,not measured
closure_adbc3a4,2026-12-21,commit 5662e64 netlist (flow adbc3a4),GDS and full sign-off (every layout and netlist group passed; rebuilt failed on the views of the run before and passed after views-copy),0.271,0.000,0.115,0,0,659003,84279
clean_rebuild_e02106b,2026-12-21,fresh clone of e02106b (netlist 5662e64; flow adbc3a4),make signoff from an empty build/: GDS and every step (SIGNOFF PASS; 156 min 50 s on 8 threads; layout equal to closure_adbc3a4),0.271,0.000,0.115,0,0,659003,84279
area_map_1p0,2026-12-22,RTL 6325839 with ABC's area map (not kept),placement (withdrawn: 3.98 ns late),-3.979,-2754.128,0.070,0,not run,563777,58146
speed_map_1p0,2026-12-22,RTL 6325839 with ORFS's speed script (not kept),placement (not kept: 2.31 ns late),-2.308,-1843.021,0.051,not read,not run,587546,55189
place_a3d9bb6,2026-12-22,commit a3d9bb6 (handover wait; S1; R1),placement,-0.006,-0.016,0.051,0,not run,563956,70915
place_w1_lanes,2026-12-22,a3d9bb6 with W1 sharing the load's subtraction (not committed),placement,-0.231,-5.522,0.052,0,not run,549133,67224
place_af62f5c,2026-12-22,commit af62f5c (plan's RTL items),placement (closure run continues),-0.251,-3.720,0.052,0,not run,524016,61425
clock_gating_trial,2026-12-22,trial RTL with 94 register gates (not kept in the repository),placement and nine clock-tree trials (insertion over 3.0 ns in every trial),-0.090,-0.532,0.052,0,not run,464397,56206
closure_af62f5c,2026-12-22,commit af62f5c netlist (flow of e585e68; 8 threads to global route then 4),GDS (flow-final: clock report failed on clk_dm to clk_core 0.604 ns at ss; sign-off not run),-0.099,-0.998,0.113,0,0,602752,70945
closure_2c45b5b,2026-12-22,commit 2c45b5b netlist (flow of 2c45b5b; 8 threads to global route then 6),GDS and sign-off without views (SIGNOFF FAIL: rtl check open; rebuilt and record fail as on any trial; 28 groups passed),0.291,0.000,0.073,0,0,591283,69181
closure_a1aee8f,2026-12-22,commit a1aee8f netlist (flow of f80ee6f; 8 threads; release 1.1),GDS and sign-off (SIGNOFF PASS with --record at a2005e8),0.222,0.000,0.111,0,0,588240,69273
clean_rebuild_857b388,2026-12-22,fresh clone of 857b388 (make signoff; 8 threads),GDS and full sign-off (SIGNOFF PASS; every step passed),0.222,0.000,0.111,0,0,588240,69273
views_model_outputs,2026-12-22,commit 6c872aa (make flow-final and make views; 8 threads),GDS and views (views equal to the committed ones; make views-check passed),0.033,0.000,0.118,0,0,588240,69273
views_output_axes,2026-12-22,closure_a1aee8f layout (6c872aa rebuild; views of the output table fix),views and view checks (make views-check passed; views-check-test 12 of 12),0.033,0.000,0.118,0,0,588240,69273
cts_gated_1,2026-12-22,commit 1784c8e netlist (gated RTL; make flow-place 6 threads then make flow-cts 8 threads; copies by place on 1.1's taps),clock tree (clock report: clk_core 2.480-3.452 ns skew 0.972 ns at ss; not routed),0.036,0.000,0.052,not routed,not run,453552,55138
cts_gated_2,2026-12-22,same placement as cts_gated_1 (make flow-cts 8 threads; taps split by loads),clock tree (clock report: clk_core 2.289-3.410 ns skew 1.121 ns at ss; not routed),0.036,0.000,0.052,not routed,not run,453552,55138
cts_gated_3,2026-12-22,commit 1784c8e netlist with copies before global placement (make flow-cts 8 threads from synthesis),clock tree (clock report: clk_core 2.214-3.383 ns skew 1.170 ns at ss; not routed),0.088,0.000,0.051,not routed,not run,470130,56030
cts_by_gate_1,2026-12-23,commit 1784c8e netlist (gated RTL; copy groups drawn and held; logic placed again from scratch; 8 threads),placement (stopped in the congestion estimate; 1.1: -0.148),-3.292,-682.668,-0.278,not run,not run,568557,66174
cts_by_gate_2,2026-12-23,commit 1784c8e netlist (copy groups drawn and held; placer restarted from the first placement; copies 0.47 ns ahead; 8 threads),placement,-0.055,-0.117,0.051,0,not run,467551,55609
closure_6f0b729,2026-12-23,commit 1784c8e RTL with the flow of 6f0b729 (tree c on cts_by_gate_2; make signoff 8 threads),routed and signed off: SIGNOFF FAIL (slack -0.216 ns; clk_core 2.182-3.523 ns at ss extracted from one detoured branch net; rtl register pairing; views and record not updated),-0.216,-0.247,0.102,0,0,529200,65170
closure_ce4ae8d,2026-12-23,commit 734ed33 RTL (occupied and the pick registers packed) with the flow of ce4ae8d (arrangement 2 and tree c; wide-rule net cells locked in the route stage; make flow-cts then make signoff 8 threads),routed and signed off: every group but rebuilt and record (views and record of 1.1) passed; clk_core 2.317-2.810 ns skew 0.493 ns at ss extracted; 80.40 mW,0.211,0.000,0.099,0,0,521555,64444
closure_142bb6f,2026-12-24,commit 00314a1 RTL with the flow of 142bb6f (route stage guide reach 35%; make flow-final 8 threads),routed; clock report misses clk_core skew 0.621 ns at ss; signoff --record: every finished group passed (drc unfinished),-0.049 (flow estimate),-0.205 (flow estimate),0.121,0,0,514830,63416
closure_3a77091,2026-12-24,commit 00314a1 RTL with the flow of 3a77091 (clock ECO by weaker clkbuf on the routed database of closure_142bb6f; make flow-final 8 threads),routed; clk_core skew 0.567 ns at ss; signoff --record: clocks failed (clock slew 175.89 ps at typical on the clkbuf_1 leaf) and the run was stopped in drc,-0.049 (flow estimate),-0.205 (flow estimate),0.121,0,0,514791,63416
closure_fc5b493,2026-12-24,commit 00314a1 RTL with the flow of fc5b493 (clock ECO of least delay within the skew and a 150 ps clock slew at ss; make flow-final 8 threads),routed and signed off: signoff --record SIGNOFF PASS (30 groups); clk_core 2.203-2.770 ns skew 0.567 ns at ss extracted; 79.84 mW,0.112,0.000,0.108,0,0,514797,63416
closure_a86b79c,2026-12-25,commit 00314a1 RTL with the flow of a86b79c (clock ECO also counts lockup latches at their opening edge and gives an early one its own clkbuf_1; make flow-final 8 threads),routed and signed off: signoff --record SIGNOFF PASS (30 groups); clk_core 2.202-2.769 ns skew 0.567 ns at ss extracted with latches at their opening edge; sign-off clock_skew_ns 0.549; 79.84 mW,0.112,0.000,0.108,0,0,514801,63417
