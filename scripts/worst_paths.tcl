# Mulanje-TDI worst setup paths and their clock branches

set database $::env(TDI_PATHS_DB)
set spef $::env(TDI_PATHS_SPEF)
set count [expr {[info exists ::env(TDI_PATHS_COUNT)] ? $::env(TDI_PATHS_COUNT) : 5}]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# load the slow corner with the final wires
foreach file [list $database $spef] {
  if {![file readable $file]} { error "worst_paths: $file is missing" }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(TDI_KIT)/${sram}_TT_1p8V_25C.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_case_analysis 0 [get_ports scan_en]

# Name the clock net of the tree that a register hangs from: the first net above
# its clock pin whose name says branch, trunk or root.
proc clock_source {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 12} {incr level} {
    set name [get_full_name $net]
    if {[regexp {clock_(branch|trunk|root|tap)} $name]} { return "$name (level $level)" }
    set driver ""
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    if {$driver eq ""} { return "$name (port)" }
    set instance [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[llength $inputs] == 0} { return "$name (no input)" }
    # follow a clock gate's CLK, not its enable
    set next [lindex $inputs 0]
    foreach input $inputs {
      if {[get_property $input lib_pin_name] eq "CLK"} { set next $input }
    }
    set net [get_nets -of_objects $next]
  }
  return "[get_full_name $net] (deep)"
}

# List the worst register paths first: a later arrival query frees the path objects.
set paths [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]]
if {[llength $paths] == 0} { error "worst_paths: no setup path found" }
set ends {}
foreach path $paths {
  lappend ends [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}

# Report each with its clock arrivals and branches.
foreach item $ends {
  lassign $item slack start end
  puts [format "worst_paths: slack %.3f ns  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
  foreach {role pin} [list launch $start capture $end] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
    set location [[sta::sta_to_db_inst $cell] getLocation]
    set arrival [get_property $clock_pin [expr {$role eq "launch" ? "arrival_max_rise" : "arrival_min_rise"}]]
    puts [format "  %-7s clock pin arrival %.3f ns at (%.0f, %.0f) um, fed from %s" \
      $role $arrival \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] \
      [clock_source $clock_pin]]
  }
}
# Sum up the clk_core arrivals by tap, the last named net above each register.
set taps [dict create]
foreach clock_pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock"] {
  set source [clock_source $clock_pin]
  if {![regexp {clock_tap_([0-9]+)_([a-z]+)} $source -> row side]} { continue }
  dict lappend taps "row $row $side" [get_property $clock_pin arrival_max_rise]
}
foreach tap [lsort -dictionary [dict keys $taps]] {
  set arrivals [lsort -real [dict get $taps $tap]]
  puts [format "worst_paths: %-14s %5d registers, %.3f to %.3f ns" $tap [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}

report_checks -path_delay max -format full_clock_expanded \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {capacitance slew fanout} -digits 3
puts "worst_paths: done"
