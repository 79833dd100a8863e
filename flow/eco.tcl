# Mulanje-TDI timing ECO on the routed database

source flow/load.tcl
source flow/settings.tcl
tdi_open antenna

set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# read sign-off's parasitics
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_spef -corner $corner $::env(TDI_SPEF_DIR)/$name.spef
}
puts [format "flow: before the ECO, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# note every cell as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair
# The antenna stage's database has no fill yet, so new and resized cells find room.
global_route -start_incremental
repair_design -slew_margin $place_slew_margin -cap_margin $place_slew_margin
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin -skip_buffer_removal

# Let only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# unroute the nets of every new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flow: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file [tdi_report eco_congestion.rpt]

# route the changed nets
# The wide-rule clock nets are routed again from their guides, as in the antenna stage.
global_connect
tdi_check_supplies
set wide 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr wide
}
puts "flow: $wide wide-rule nets to route again"
detailed_route -output_drc [tdi_report eco_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file [tdi_report eco_antennas.txt]

tdi_save eco
