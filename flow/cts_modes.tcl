# Mulanje-TDI timing of one mode and corner on the clock tree database

source flow/load.tcl
set mode $::env(TDI_MODE)
set corner $::env(TDI_CORNER)
set libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $tdi_cell_libs/[dict get $libraries $corner]
read_liberty $tdi_kit/${tdi_sram}_TT_1p8V_25C.lib
read_db $tdi_build/cts.odb

# Hold scan_en as sign-off does, so that a gate held open by case analysis shows here.
unset -nocomplain ::env(TDI_SCAN_FREE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $tdi_platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "flow: $mode mode at the $corner corner on the clock tree database"

# stop on a register without a clock
tdi_check_constraints cts_${mode}_$corner

# report the worst paths and the gating checks
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set report [open [tdi_report cts_${mode}_$corner.txt] w]
puts $report [format "%s_wns_ns %.3f" [expr {$kind eq "max" ? "setup" : "hold"}] \
  [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
puts $report [format "%s_tns_ns %.3f" [expr {$kind eq "max" ? "setup" : "hold"}] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]]
# The gating checks end on the GATE pin of each register gate and its copies.
set gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  lappend gate_pins [get_pins [get_full_name $cell]/GATE]
}
set gating [find_timing_paths -to $gate_pins -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
if {![llength $gating]} { error "cts_modes: no gating check found on [llength $gate_pins] gate pins" }
puts $report [format "gating_%s_wns_ns %.3f over %d gates" [expr {$kind eq "max" ? "setup" : "hold"}] \
  [get_property [lindex $gating 0] slack] [llength $gate_pins]]
close $report
puts [exec cat [tdi_report cts_${mode}_$corner.txt]]
report_checks -path_delay $kind -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > [tdi_report cts_${mode}_${corner}_paths.txt]
