# Mulanje-TDI clock and slew ECO on the routed database

source flow/load.tcl
source flow/settings.tcl
tdi_open antenna

set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# read the extracted wires of both corners
foreach corner {slow fast} {
  set spef $tdi_build/eco_$corner.spef
  if {![file exists $spef]} { error "eco: $spef is missing" }
  read_spef -corner $corner $spef
}
puts [format "flow: before the ECO, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [tdi_report eco_electrical_before.txt]

# note every cell as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# list the nets over the slew limit less the margin
# The report gives one pin per line. A line that names a pin and does not parse stops
# the stage, so that no miss is passed over.
set eco_slew_margin 0.10
set eco_slew_target [expr {0.75 * (1.0 - $eco_slew_margin)}]
proc over_target_nets {target} {
  set nets {}
  set report_file [tdi_report eco_slew_scan.txt]
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $report_file
  set_max_transition 0.75 [current_design]
  set handle [open $report_file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      error "eco: cannot read the slew report line '$line'"
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set bterm [[ord::get_db_block] findBTerm $pin_name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no pin or port $pin_name" }
      set net [get_nets [[$bterm getNet] getName]]
    } else {
      set net [get_nets -of_objects $pin]
    }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

# The stronger cells of the same function share the pin names, so replace_cell
# keeps every connection and the extracted wires still apply.
proc stronger_masters {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> base drive]} { return {} }
  set found {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\[0-9\]+)\$" $name -> other] && $other > $drive} { dict set found $other $name }
  }
  return [lmap other [lsort -integer [dict keys $found]] { dict get $found $other }]
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# clock ECO: slow the leaf buffers whose registers are clocked too early
# clk_core's skew is held to 0.6 ns (scripts/clock_report.tcl). The tree builder gives a
# small group of registers near the clock's root a full leaf buffer on a short wire: in
# closure_142bb6f two such leaves of tdi_clocking, five registers each on clkbuf_16,
# arrived at 2.148 and 2.162 ns at ss, against the latest register's 2.769 ns (skew
# 0.621 ns). Each leaf whose earliest register arrives before the latest less the limit
# and a margin gets another clock buffer of the same pins (A, X) in the same place:
# a weaker clkbuf or a clock delay buffer. Every candidate is timed on the extracted
# wires, and the one with the least delay is kept whose registers then all arrive
# between that bound and the latest, with a clock slew at ss within sign-off's 150 ps
# at typical (ss is the slower, so the bound holds at typical too). In closure_3a77091
# clkbuf_1 passed the skew, but its 176 ps at typical failed sign-off's clock slew.
# Moving the registers to another leaf would reroute their clock pins as well; a
# resized driver keeps its place, and only its two nets are routed again below.
set eco_skew_limit 0.6
set eco_skew_margin 0.04
set eco_clock_slew_limit 0.150
set eco_leaf_candidates {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1
  clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
source scripts/clock_edges.tcl
# Each clk_core register clock pin with its latency at the edge that opens it.
proc clk_core_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
    set latency [tdi_sink_latency $pin]
    if {$latency eq ""} continue
    dict set sinks [get_full_name $pin] $latency
  }
  if {![dict size $sinks]} { error "eco: no clk_core register clock pin has an arrival" }
  return $sinks
}

# A cell whose outputs drive no pin and no port.
proc dummy_load {cell} {
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { return 0 }
    if {[llength [get_ports -quiet -of_objects $net]]} { return 0 }
  }
  return 1
}

# The earliest and latest arrival and the worst slew at a leaf net's clk_core flip-flop
# and SRAM clock pins, or nothing when the net has any other load. Antenna diodes and
# the tree builder's dummy loads (clkload*, a buffer with its output open) drive nothing
# and are passed over. Lockup latches are passed over too: they are brought into the
# bound one by one below, after their leaf has its driver.
proc leaf_figures {net sinks} {
  set arrivals {}
  set slew 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_fd_sc_hd__diode_* [get_property $cell ref_name]]} continue
    if {[string match clkload* [get_name $cell]] && [dummy_load $cell]} continue
    if {![dict exists $sinks [get_full_name $pin]]} { return {} }
    if {[tdi_opening_edge $pin] ne "rise"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {![llength $arrivals]} { return {} }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $slew [llength $arrivals]]
}

global_route -start_incremental
set sinks [clk_core_sinks]
set latest [tcl::mathfunc::max {*}[dict values $sinks]]
set earliest_allowed [expr {$latest - $eco_skew_limit + $eco_skew_margin}]
puts [format "flow: clock ECO, clk_core sinks %.3f to %.3f ns, leaves below %.3f ns are slowed" \
  [tcl::mathfunc::min {*}[dict values $sinks]] $latest $earliest_allowed]
set early_nets {}
dict for {pin latency} $sinks {
  if {$latency >= $earliest_allowed || [tdi_opening_edge [get_pins $pin]] ne "rise"} continue
  dict set early_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
}
set clock_resized 0
foreach net_name [dict keys $early_nets] {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set figures [leaf_figures $net $sinks]
  set master [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : ""}]
  if {![llength $figures] || ![string match sky130_fd_sc_hd__clkbuf_* $master]} {
    puts "flow: clock ECO leaves $net_name as it is, driven by '$master' or with other than clk_core register loads"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set before_figures $figures
  set chosen ""
  foreach candidate $eco_leaf_candidates {
    replace_cell $inst sky130_fd_sc_hd__$candidate
    lassign [leaf_figures $net $sinks] first last slew
    set fits [expr {$first >= $earliest_allowed && $last <= $latest && $slew <= $eco_clock_slew_limit}]
    puts [format "flow: clock ECO %s on %s: %.3f to %.3f ns, slew %.3f ns%s" $candidate $net_name $first $last $slew \
      [expr {$fits ? "" : ", out"}]]
    if {$fits && ($chosen eq "" || $first < [lindex $chosen 1])} { set chosen [list $candidate $first $last $slew] }
  }
  if {$chosen eq ""} {
    replace_cell $inst $master
    puts "flow: clock ECO found no buffer for $net_name, left at $master"
    continue
  }
  replace_cell $inst sky130_fd_sc_hd__[lindex $chosen 0]
  incr clock_resized
  lassign $before_figures first last slew count
  puts [format "flow: clock ECO %s %s to %s, %d registers from %.3f-%.3f ns to %.3f-%.3f ns, slew %.3f ns" \
    [get_full_name $inst] $master sky130_fd_sc_hd__[lindex $chosen 0] $count $first $last {*}[lrange $chosen 1 3]]
}

# clock ECO: delay the enable of each lockup latch that opens too early
# A lockup latch (dlxtn) opens at the falling edge, which reaches it earlier than the
# rising edge: in closure_fc5b493 scan_lockup_0_178 opened at 2.069 ns at ss on the
# clkbuf_4 leaf whose flip-flops rise at 2.203 ns, 0.701 ns before the latest register,
# and no weaker driver of that leaf met the clock slew limit. Each latch whose opening
# edge comes before the bound gets a clock buffer of its own, placed at the latch and
# driving its GATE_N alone. The buffer is timed as each candidate in turn, and the one
# with the least delay is kept that opens the latch between the bound and the latest
# register with a slew at GATE_N within the limit. The latch then also closes later by
# the buffer's delay; its data comes from the flip-flop on the same leaf (scan.tcl), so
# hold at the latch loses that delay, which sign-off's shift mode times.
set eco_latch_candidates {clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
set latches_delayed 0
set sinks [clk_core_sinks]
set latest [tcl::mathfunc::max {*}[dict values $sinks]]
dict for {pin_name latency} $sinks {
  set pin [get_pins $pin_name]
  if {[tdi_opening_edge $pin] ne "fall" || $latency >= $earliest_allowed} continue
  set latch [get_cells -of_objects $pin]
  set leaf [get_full_name [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_inst $latch] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer appends a number to the names that it is given, and returns the buffer.
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $eco_latch_candidates 0] -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_latch_$latches_delayed -net_name eco_latch_${latches_delayed}_net]
  set name [get_full_name $buffer]
  set driven [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $driven]} { error "eco: $name does not drive $pin_name" }
  set chosen ""
  foreach candidate $eco_latch_candidates {
    replace_cell $buffer sky130_fd_sc_hd__$candidate
    set opening [tdi_sink_latency $pin]
    set slew [get_property $pin slew_max]
    set fits [expr {$opening >= $earliest_allowed && $opening <= $latest && $slew <= $eco_clock_slew_limit}]
    puts [format "flow: clock ECO %s before %s: opens at %.3f ns, slew %.3f ns%s" $candidate $pin_name $opening $slew \
      [expr {$fits ? "" : ", out"}]]
    if {$fits && ($chosen eq "" || $opening < [lindex $chosen 1])} { set chosen [list $candidate $opening $slew] }
  }
  if {$chosen eq ""} { error "eco: no buffer opens $pin_name between [format %.3f $earliest_allowed] and [format %.3f $latest] ns" }
  replace_cell $buffer sky130_fd_sc_hd__[lindex $chosen 0]
  incr latches_delayed
  puts [format "flow: clock ECO %s (%s) on %s drives %s, which opens at %.3f ns instead of %.3f ns, slew %.3f ns" \
    $name sky130_fd_sc_hd__[lindex $chosen 0] $leaf $pin_name [lindex $chosen 1] $latency [lindex $chosen 2]]
}

set sinks [clk_core_sinks]
puts [format "flow: after the clock ECO, %d leaves changed, %d latches delayed, clk_core sinks %.3f to %.3f ns, setup %.3f ns, hold %.3f ns" \
  $clock_resized $latches_delayed [tcl::mathfunc::min {*}[dict values $sinks]] [tcl::mathfunc::max {*}[dict values $sinks]] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# resize the drivers
# In closure_b10ff87 the ECO's repair_design placed long-wire buffers from its own
# estimate of the new routes, and they drove far more wire than it had planned (up
# to 4.5 ns of slew at ss). Here each driver of a net over the target is only made
# stronger, one size at a time, and timed on the extracted wires.
set resized {}
set unfixed {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set nets [over_target_nets $eco_slew_target]
  puts "flow: ECO pass $pass, [llength $nets] nets over [format %.3f $eco_slew_target] ns"
  if {![llength $nets]} break
  foreach net_name $nets {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      dict set unfixed $net_name "driven by a port or by [llength $driver] pins"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    set odb_inst [sta::sta_to_db_inst $inst]
    if {[$odb_inst isDoNotTouch] || [[$odb_inst getMaster] isBlock]} {
      dict set unfixed $net_name "driver $inst_name is fixed"
      continue
    }
    set original [get_property $inst ref_name]
    set fixed 0
    foreach master [stronger_masters $original] {
      replace_cell $inst $master
      dict set resized $inst_name $master
      if {[net_slew $net] <= $eco_slew_target} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      dict unset unfixed $net_name
    } else {
      dict set unfixed $net_name [format "driver %s at %s, %.3f ns" $inst_name [get_property $inst ref_name] [net_slew $net]]
    }
  }
}
puts "flow: ECO resized [dict size $resized] drivers"
dict for {net_name reason} $unfixed { puts "flow: ECO found $net_name over the target, $reason" }

# split the nets that the strongest driver cannot carry
# The loads in the far half of the net, by distance from the driver, move to a new
# buffer at their centre, which the net drives. Their wires are routed again below,
# so these nets are only timed again by sign-off.
set eco_split_buffer sky130_fd_sc_hd__buf_8
set split_master [[ord::get_db] findMaster $eco_split_buffer]
set dbu [$block getDbUnitsPerMicron]
set splits 0
foreach net_name [dict keys $unfixed] {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $iterm $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  set far [lmap entry $loads { expr {[lindex $entry 3] > 0.5 * $farthest ? $entry : [continue]} }]
  if {![llength $far]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set name eco_split_$splits
  set inst [odb::dbInst_create $block $split_master $name]
  $inst setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $inst setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $split_net
  foreach entry $far {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $split_net
  }
  puts [format "flow: ECO split %d of %d loads of %s onto %s, %.0f um from the driver" [llength $far] \
    [llength $loads] $net_name $name [expr {$farthest / double($dbu)}]]
  incr splits
}
puts "flow: ECO split $splits nets"
puts [format "flow: after resizing, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [tdi_report eco_electrical_resized.txt]

# repair hold where the stronger drivers broke it
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 1
  puts [format "flow: after the hold repair, setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Let only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# unroute the nets of every moved or resized cell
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
