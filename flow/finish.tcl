# Mulanje-TDI final database

source flow/load.tcl
source flow/settings.tcl
tdi_open [expr {[info exists ::env(TDI_FINISH_FROM)] ? $::env(TDI_FINISH_FROM) : "antenna"}]

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# fill after the last route
# Decap and fill cells add no wire, so the routing stays as it is. Filling last keeps
# the rows open for the antenna diodes and any ECO cells before it.
check_placement -verbose
filler_placement $route_fill_cells
global_connect
tdi_check_supplies
check_placement -verbose

# report area, cells and timing with the router's wires
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set cell_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat $route_fill_cells $route_late_fill_cells] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cells
}
set report [open [tdi_report final_summary.txt] w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report

# write the views
# The database and DEF are written before any extraction, which would drop the
# router's patches.
write_db $tdi_build/final.odb
write_def $tdi_build/final.def
write_verilog -remove_cells [concat $route_fill_cells $route_late_fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] \
  $tdi_build/final.v
puts "flow: wrote $tdi_build/final.odb, final.def and final.v"
