# Mulanje-TDI repair after the clock tree

source flow/load.tcl
source flow/settings.tcl
tdi_open scan

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Read the constraints again with the tree built, so that the port budgets count from
# the propagated clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# repair at both corners
repair_design -slew_margin $place_slew_margin -cap_margin $place_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffers

# legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
tdi_check_supplies
estimate_parasitics -placement

# report
set report [open [tdi_report repair_summary.txt] w]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [tdi_report repair_setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [tdi_report repair_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [tdi_report repair_electrical.txt]

tdi_save repair
