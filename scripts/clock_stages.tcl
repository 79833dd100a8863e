# Mulanje-TDI clock stages that drive registers

set corner $::env(TDI_CORNER)
set database $::env(TDI_CLOCK_DB)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![dict exists $libraries $corner]} { error "clock_stages: TDI_CORNER must be slow or fast" }

# load one corner
puts "clock_stages: reading $database at the $corner corner"
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(TDI_KIT)/${sram}_TT_1p8V_25C.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(TDI_CLOCK_SPEF)] && $::env(TDI_CLOCK_SPEF) ne ""} {
  if {![file exists $::env(TDI_CLOCK_SPEF)]} { error "clock_stages: $::env(TDI_CLOCK_SPEF) is missing" }
  read_spef $::env(TDI_CLOCK_SPEF)
  puts "clock_stages: parasitics from [file tail $::env(TDI_CLOCK_SPEF)]"
} else {
  estimate_parasitics -placement
  puts "clock_stages: parasitics estimated from placement"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF"} { return "" }
  return $value
}

# measure every clock cell whose output reaches a register
# A stage is a clock buffer or gate with at least one register clock pin on its
# output net. Its delay runs from its input to the mean of its registers.
set block [ord::get_db_block]
set stages {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    set kind [expr {[string match u_clocking* [$inst getName]] ? "divider gate" : "register gate"}]
    set input CLK
  } elseif {[string match *clkbuf* $master]} {
    set kind "leaf buffer"
    set input A
  } else {
    continue
  }
  set sum 0.0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set value [arrival [get_pins [[$iterm getInst] getName]/CLK]]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr registers
  }
  if {!$registers} continue
  set input_arrival [arrival [get_pins [$inst getName]/$input]]
  if {$input_arrival eq ""} continue
  set mean [expr {$sum / $registers}]
  set load [expr {[[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max] * 1e15}]
  dict lappend stages "$kind [string map {sky130_fd_sc_hd__ {}} $master]" \
    [list $input_arrival [expr {$mean - $input_arrival}] $load $registers]
}

# summarize each kind of stage
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [format "%7.3f %7.3f %7.3f" [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
}
if {![dict size $stages]} {
  puts "clock_stages: FAIL no clock stage drives a register"
  exit 1
}
puts [format "%-28s %6s  %-23s  %-23s  %-23s  %s" stage count "input ns min/med/max" "delay ns min/med/max" \
  "load fF min/med/max" "registers min/med/max"]
foreach kind [lsort [dict keys $stages]] {
  set entries [dict get $stages $kind]
  puts [format "%-28s %6d  %s  %s  %s  %s" $kind [llength $entries] \
    [spread [lmap entry $entries { lindex $entry 0 }]] [spread [lmap entry $entries { lindex $entry 1 }]] \
    [spread [lmap entry $entries { lindex $entry 2 }]] [spread [lmap entry $entries { lindex $entry 3 }]]]
}
