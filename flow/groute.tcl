# Mulanje-TDI global routing, repair and antenna diodes

source flow/load.tcl
source flow/settings.tcl
tdi_open repair

set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Leave room on the lower layers, which carry the pin access and most short nets.
# met1 gives up more than the others, because its long runs broke the antenna rule.
# With the register gates' copy groups drawn together, 1.1's derates (met1 0.55, met3
# 0.35) left an overflow of 6 (1 on met1, 5 on met3) after 100 extra iterations, in two
# gcells of a 90 x 80 um window at (1380, 750) um that holds 87 registers at 54% cell
# density: blocks of the write engine's work register and the input unit's landing
# registers, drawn to nearby centroids, where the settings buses cross. The whole design
# uses 27% of the routing. met1 and met3 give up 5 points less.
set route_adjustments {met1 0.50 met2 0.45 met3 0.30 met4 0.1}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route globally
# Without -allow_congestion the router stops on any overflow that it cannot remove,
# so a congested design never reaches the detailed router.
pin_access
if {[catch {global_route -congestion_report_file [tdi_report route_congestion.rpt] -verbose} message]} {
  write_db $tdi_build/route_congested.odb
  error "global routing left overflow ($message), see [tdi_report route_congestion.rpt]"
}
puts "flow: global routing without overflow"

# take the wide rule off the clock nets
# Each incremental reroute below can rip up a wide-rule clock net and stop with GRT-0183
# (heap underflow during 3D maze routing): on clock_branch_5_west_net after the first
# diodes of the af62f5c RTL, and on clock_branch_4_west_net in the setup repair of the
# a1aee8f RTL. The nets keep the guides of the first pass, made with the rule, and get
# the rule back after the antenna repair, before the detailed router sees them.
set wide_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  dict set wide_rules [$net getName] $rule
  $net setNonDefaultRule NULL
}
puts "flow: the wide rule off [dict size $wide_rules] nets for the repairs"

# repair with global-route parasitics
# On these parasitics repair_design routes the changed nets again after each buffer that
# it adds, so its time follows the buffers that the margin asks for: with 50% on the
# in-place RTL's 79,000 nets it had not ended after 100 minutes. The diodes that came after
# it were what the 50% covered (closure_b10ff87 lost 313 pins at 20%). The
# detailed-route stage now repairs with the diodes in, so this repair keeps 20% back.
set groute_slew_margin 20
estimate_parasitics -global_routing
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [tdi_report route_congestion_repair.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [tdi_report route_congestion_timing.rpt]

# repair slew again after the timing repair
# The setup repair can move a buffer away from its loads: in closure_e767b70 one of its
# buf_12 drove loads 383 and 707 um away, at 1.71 ns of slew at ss.
estimate_parasitics -global_routing
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [tdi_report route_congestion_electrical.rpt]

# report timing at global route
estimate_parasitics -global_routing
set report [open [tdi_report global_route_summary.txt] w]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 10 > [tdi_report global_route_setup_paths.txt]
report_checks -path_delay min -group_path_count 10 > [tdi_report global_route_hold_paths.txt]
tdi_save global_route

# remove cells that drive nothing
# Repair at global route can leave a buffer whose loads it moved away, and the detailed
# router stops on its output pin, which no guide reaches (DRT-0222). This comes ahead
# of the diodes and of any fill, so that no hole is left in a filled row.
foreach inst [$block getInsts] {
  set outputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  if {![llength $outputs] || [[$inst getMaster] isBlock]} continue
  set loads 0
  foreach net $outputs { incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
  if {$loads} continue
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  puts "flow: removed [$inst getName], which drives nothing"
  odb::dbInst_destroy $inst
  foreach net $outputs { odb::dbNet_destroy $net }

  # Drop a net that is left with its driver alone, whose guides no longer reach a load.
  foreach net $inputs {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      puts "flow: removed net [$net getName], which is left with one pin"
      odb::dbNet_destroy $net
    }
  }
}

# repair antennas
# The feed, trunk, branch and gate-feed nets were kept from repair until now, but diodes must join them.
unset_dont_touch [get_nets {clock_feed_net clock_trunk_*_net clock_branch_*_net clock_gate_*_net}]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
dict for {name rule} $wide_rules { [$block findNet $name] setNonDefaultRule $rule }
puts "flow: the wide rule back on [dict size $wide_rules] nets"
check_placement -verbose

check_antennas -report_file [tdi_report global_route_antennas.txt]
global_connect
tdi_check_supplies

# The slew repair with the diodes as loads runs in the detailed-route stage, in a session
# of its own: a second repair_design here, after repair_antennas, stopped with EST-0104
# (inconsistent parasitics state).
tdi_save groute
