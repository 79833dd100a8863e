# Mulanje-TDI placement repair and legalization

source flow/load.tcl
source flow/settings.tcl
tdi_open global_place

set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
tdi_copy_lead
estimate_parasitics -placement

# buffer the ports
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# give each tied pin its own tie cell
# Synthesis leaves one tie cell for all constant pins of a unit, and repair does not
# buffer a constant net. Its wire across the SRAMs' tied port-1 pins reached 2.5 ns of slew.
foreach tie_pin {LO HI} {
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/$tie_pin] 0]
}

# buffer the SRAM pins beside the macros
# The data, address and control pins sit on the macros' bottom edges on met4, up to
# 300 um into the channels. Driven from the logic, those wires broke the slew limit
# and the antenna rule at the pins. A buffer in the row under each pin keeps the pin's
# own wire short, and repair then drives the long wire into the buffer.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $place_macro_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name "[$macro getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
    } else {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
    }
    $iterm connect $pin_net

    # Start the buffer two rows outside the macro's edge next to the pin.
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {3 * $row_height}]
    if {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - $gap}]
    } elseif {[$pin yMax] >= [$box yMax]} {
      set y [expr {[$box yMax] + $gap}]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $gap}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr macro_buffers
  }
}
puts "flow: $macro_buffers buffers beside the SRAM pins"

# repair at both corners
repair_design -slew_margin $place_slew_margin -cap_margin $place_slew_margin
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

# Repair slew again, because removing buffers for setup left some nets over the limit.
repair_design -slew_margin $place_slew_margin -cap_margin $place_slew_margin

# legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
tdi_check_supplies
estimate_parasitics -placement

# report area and timing at ss
set report [open [tdi_report place_summary.txt] w]
set cell_area 0.0
set cells 0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / $dbu / $dbu}]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > [tdi_report place_setup_paths.txt]
report_checks -scenes fast -path_delay min -group_path_count 5 > [tdi_report place_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [tdi_report place_electrical.txt]
report_clock_skew > [tdi_report place_clock_skew.txt]

# estimate congestion
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -congestion_report_file [tdi_report place_congestion.rpt] \
  -verbose
tdi_save place
