# Mulanje-TDI floorplan

source flow/load.tcl
source flow/settings.tcl

# read the netlist
read_lef $tdi_platform/lef/sky130_fd_sc_hd.tlef
read_lef $tdi_platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $tdi_kit/$tdi_sram.lef
tdi_read_libs
read_verilog $tdi_build/synth.v
link_design tdi
tdi_read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib sky130_fd_sc_hd] findSite unithd]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "flow: synthesized cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# take the frozen outline
lassign $floorplan_die die_width die_height
lassign $floorplan_core core_left core_bottom core_right core_top
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $tdi_platform/make_tracks.tcl

# check the outline against the netlist
# The core was sized at RTL freeze for 46% of cells and macros at 1.4:1. A later netlist
# must still fit it with its macro columns and the side pins below them.
set estimate [expr {($cell_area + $macro_area) / $floorplan_utilization}]
puts [format "flow: %.0f um2 at %.0f%% utilization, against a core of %.0f um2" $estimate \
  [expr {100 * $floorplan_utilization}] [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]]
set macro_pitch [expr {$macro_height + $floorplan_macro_gap}]
set column_height [expr {3 * $macro_pitch + $macro_height}]

# Put the top edges 0.8 um above a GCell edge, nine GCells below the highest such place.
# The rows left above the top macros then take the tie cells and diodes of the port-1
# pins on the macros' top edges, and a VDD and a VSS strap of met5 cross them.
set column_top [expr {(floor(($core_top - $floorplan_macro_top) / $floorplan_macro_grid) - $floorplan_macro_drop) * $floorplan_macro_grid + $floorplan_macro_top}]
set column_top [expr {round($column_top / 0.005) * 0.005}]
set column_bottom [expr {$column_top - $column_height}]

# The cell input and demapper pins enter below the macro columns.
set side_pins [expr {max([llength [get_ports in_*]], [llength [get_ports dm_*]])}]
set port_room [expr {($side_pins - 1) * $floorplan_pin_spacing + $floorplan_corner_avoidance}]
if {$column_bottom < $port_room} {
  error [format "floorplan: the side pins need %.2f um below the macro columns, which leave %.2f um" \
    $port_room $column_bottom]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_left $core_bottom]

# place the SRAM columns
# The used pins lie on the macro's bottom and left edges in R0. The west column is mirrored
# so that its left edge faces the centre, and the east column stays in R0.
proc place_column {names x orient top pitch} {
  global dbu
  set block [ord::get_db_block]
  set y $top
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no macro $name" }
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($y - $height) * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "flow: macro %s %s at (%.2f, %.2f)" $name $orient $x [expr {$y - $height}]]
    set y [expr {$y - $pitch}]
  }
}

proc macro_name {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${unit}*" [$inst getName]]} { lappend found [$inst getName] }
  }
  if {[llength $found] != 1} { error "floorplan: expected one macro for $unit, found [llength $found]" }
  return [lindex $found 0]
}

set west_column [lmap unit {u_staging_0 u_staging_1 u_staging_2 u_staging_3} { macro_name $unit }]
set east_column [lmap unit {u_pointer_0 u_pointer_1 u_pointer_2 u_reorder} { macro_name $unit }]
place_column $west_column $core_left MY $column_top $macro_pitch
place_column $east_column [expr {$core_right - $macro_width}] R0 $column_top $macro_pitch

# check the macros
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "floorplan: macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { error "floorplan: macro $name is off the manufacturing grid" }
  set offset [expr {fmod([$box yMax] / double($dbu), $floorplan_macro_grid)}]
  if {abs($offset - $floorplan_macro_top) > 0.1} {
    error [format "floorplan: macro %s top edge is %.2f um above the 6.9 um grid" $name $offset]
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros $name and [$other getName] overlap"
    }
  }
  lappend placed $inst
}
puts "flow: [llength $placed] macros legal"

# block the channel mouths
# Soft blockages keep global placement out of the channels between stacked macros
# and their mouths, which the macros' bottom pins need for routing.
proc block_channels {names inner_x side} {
  global dbu floorplan_mouth_depth
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set upper [[$block findInst [lindex $names $index]] getBBox]
    set lower [[$block findInst [lindex $names $index+1]] getBBox]
    set depth [expr {round($floorplan_mouth_depth * $dbu)}]
    if {$side eq "west"} {
      set box [list [$core xMin] [$lower yMax] [expr {$inner_x + $depth}] [$upper yMin]]
    } else {
      set box [list [expr {$inner_x - $depth}] [$lower yMax] [$core xMax] [$upper yMin]]
    }
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
  }
}
block_channels $west_column [[[$block findInst [lindex $west_column 0]] getBBox] xMax] west
block_channels $east_column [[[$block findInst [lindex $east_column 0]] getBBox] xMin] east
puts "flow: [llength [$block getBlockages]] soft blockages"

# place the pins by interface
# Each group takes an edge segment that faces its unit. The clock enters at the south centre.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} { error "floorplan: no port matches $pattern" }
    foreach port $ports { lappend names [get_full_name $port] }
  }
  return $names
}

set centre [expr {$die_width / 2}]
set west_pins [port_names {in_valid in_cfg in_plp* in_data* in_ready}]
set north_pins [port_names {mem_*}]
set east_pins [port_names {dm_*}]
set south_pins [port_names {rst_n sync cfg_error* scan_*}]
set north_span [expr {[llength $north_pins] * $floorplan_pin_spacing}]
set south_span [expr {[llength $south_pins] * $floorplan_pin_spacing + $floorplan_corner_avoidance}]
set_io_pin_constraint -pin_names $west_pins -region left:0-$column_bottom
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$centre - $north_span}]-[expr {$centre + $north_span}]
set_io_pin_constraint -pin_names $east_pins -region right:0-$column_bottom
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$centre - $south_span}]-[expr {$centre + $south_span}]
place_pin -pin_name clk_core -layer met2 -location [list [expr {round($centre / 0.46) * 0.46 + 0.23}] 0.5] \
  -pin_size {0.28 1.0} -force_to_die_boundary
place_pins -hor_layers met3 -ver_layers met2 -min_distance $floorplan_pin_spacing -corner_avoidance $floorplan_corner_avoidance

# insert taps
# Rows are cut up to the GCell edge above each macro. The macro fills the lowest 0.8 um
# of that GCell row, which leaves the global router no vertical room there, and repair
# buffers that legalization put in the row overflowed it.
tapcell -distance $floorplan_tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2 -halo_width_y [expr {$floorplan_macro_grid - $floorplan_macro_top}] -row_min_width 14

# report utilization
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "flow: utilization %.1f%% (cells and macros over the core)" [expr {100 * $utilization}]]
set report [open [tdi_report floorplan.txt] w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_left $core_bottom $core_right $core_top]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $report

tdi_save floorplan
