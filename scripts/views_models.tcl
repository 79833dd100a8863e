# Hand-off timing model check

set corner $::env(TDI_CHECK_CORNER)
set views $::env(TDI_CHECK_VIEWS)
set work $::env(TDI_CHECK_WORK)
set model $views/tdi_$corner.lib
set netlist $views/tdi.v
set spef $views/tdi_$corner.spef
set sdc $views/tdi_func.sdc
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

# The model may differ from the flat block by 1 ps.
set tolerance 0.001
set period 12.5
set load 0.020
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "views_models: FAIL $message"
}

proc finish {} {
  global failures corner
  if {$failures} {
    puts "views_models: [expr {$failures == 1 ? {1 fault} : "$failures faults"}] at $corner"
    puts "VIEWS-MODELS FAIL"
    exit 1
  }
  puts "VIEWS-MODELS PASS"
  exit 0
}

foreach file [list $model $netlist $spef $sdc $cell_lib $sram_lib] {
  if {![file readable $file]} {
    fail "$file is missing"
    finish
  }
}

# parse the model
# Every line must be a group, an attribute, a complex attribute or a closing brace.
set pins {}
set arcs {}
set stack {}
set handle [open $model]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq ""} continue
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group argument]} {
    lappend stack [list $group $argument]
    switch $group {
      pin {
        set pin $argument
        dict set pins $pin {}
        dict set arcs $pin {}
      }
      timing { set arc {} }
    }
  } elseif {$text eq "\}"} {
    if {![llength $stack]} {
      fail "line $line_number of [file tail $model] closes a group that was never opened"
      break
    }
    if {[lindex $stack end 0] eq "timing"} { dict lappend arcs $pin $arc }
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> name value]} {
    switch [lindex $stack end 0] {
      pin { dict set pins $pin $name $value }
      timing { dict set arc $name $value }
    }
  } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> name value]} {
    if {[lindex $stack end-1 0] eq "timing"} {
      set numbers [lmap item [split [string map {\" ""} $value] ,] { string trim $item }]
      dict set arc [lindex $stack end 0] $name $numbers
    }
  } else {
    fail "unparsed line $line_number of [file tail $model]: $text"
  }
}
close $handle
if {[llength $stack]} { fail "[file tail $model] ends inside [lindex $stack end 0]" }
if {$failures} finish
puts "views_models: parsed $line_number lines of [file tail $model], [dict size $pins] pins"

# take one figure of the model for a pin, transition and kind
# A table is read at the 20 fF load of the block's own constraints. An output table is
# read at that load plus the capacitance that write_timing_model gives the pin, because
# STA adds it to the load: OpenSTA timed scan_out[6] of the ss model at 23.0 fF under a
# 20 fF set_load.
proc model_figure {pin kind transition} {
  global arcs load pins
  set table_load $load
  if {$kind eq "output" && [dict exists $pins $pin capacitance]} {
    set table_load [expr {$load + [dict get $pins $pin capacitance]}]
  }
  set type [dict get {setup setup_rising hold hold_rising output rising_edge} $kind]
  set table [expr {$kind eq "output" ? "cell_$transition" : "${transition}_constraint"}]
  set found {}
  foreach arc [dict get $arcs $pin] {
    if {[dict get $arc timing_type] ne $type} continue
    if {![dict exists $arc related_pin] || [dict get $arc related_pin] ne "clk_core"} {
      fail "the $type arc of $pin is not related to clk_core"
      continue
    }
    if {![dict exists $arc $table values]} continue
    set values [dict get $arc $table values]
    if {![dict exists $arc $table index_1]} {
      lappend found [lindex $values 0]
      continue
    }
    set index [dict get $arc $table index_1]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $table_load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    lappend found [expr {$y0 + ($table_load - $x0) / ($x1 - $x0) * ($y1 - $y0)}]
  }
  if {[llength $found] > 1} { fail "$pin has [llength $found] $type arcs" }
  return [lindex $found 0]
}

# check the kinds of arc
foreach pin [dict keys $pins] {
  foreach arc [dict get $arcs $pin] {
    set type [expr {[dict exists $arc timing_type] ? [dict get $arc timing_type] : "combinational"}]
    if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
      fail "$pin has a $type arc, which the block cannot have"
    }
  }
}

# time the flat block
# The model leaves out the derates, the port budgets and the clock port's driving cell,
# and so does this session. Uncertainty is set to zero, so that a figure is one core
# period less the slack, whichever divided clock captures.
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $netlist
link_design tdi
read_spef $spef

# compare each port's capacitance
# write_timing_model gives a port its net's wire and cell pins. This is read before
# the constraints, whose set_load would count too. A wrong figure moves an output's
# delay by as little as 0.3 ps a femtofarad at the 20 fF load, so it is compared in its
# own right.
set capacitance_tolerance 0.0005
set capacitance_count 0
set capacitance_worst 0.0
foreach port [lmap port [get_ports *] { get_full_name $port }] {
  if {![dict exists $pins $port]} continue
  if {![dict exists $pins $port capacitance]} {
    fail "$port has no capacitance in the model"
    continue
  }
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    fail "no net $port in the flat block"
    continue
  }
  set model_value [dict get $pins $port capacitance]
  set flat_value [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  set difference [expr {abs($model_value - $flat_value)}]
  if {$difference > $capacitance_tolerance} {
    fail [format "%s capacitance is %.4f pF in the model and %.4f pF flat" $port $model_value $flat_value]
  }
  incr capacitance_count
  set capacitance_worst [expr {max($capacitance_worst, $difference)}]
}
if {!$capacitance_count} { fail "no port capacitance compared" }
puts [format "views_models: %d port capacitances, worst difference %.4f pF" $capacitance_count $capacitance_worst]

set flat_sdc $work/tdi_func_flat_$corner.sdc
set source [open $sdc]
set flat [open $flat_sdc w]
while {[gets $source line] >= 0} {
  if {[regexp {^set_(input|output)_delay |^set_timing_derate |^set_driving_cell .*\[get_ports \{clk_core\}\]$} $line]} continue
  puts $flat $line
}
close $source
close $flat
read_sdc $flat_sdc
set_clock_uncertainty 0 [all_clocks]
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk_core scan_en}} continue
  lappend inputs $name
  set_input_delay 0 -clock clk_core $port
}
set outputs [lmap port [get_ports -filter "direction == output"] { get_full_name $port }]
foreach port $outputs { set_output_delay 0 -clock clk_core [get_ports $port] }
puts "views_models: timing the flat block at $corner with [file tail $spef]"

# find the worst slack of one port and transition
proc flat_slack {port kind transition} {
  set side [expr {$kind eq "setup" || $kind eq "output" ? "max" : "min"}]
  if {$kind eq "output" || $kind eq "output_min"} {
    set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side]
  }
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

# compare one figure
set worst {}
proc compare {interface port kind transition model_value flat_value} {
  global tolerance worst
  if {$model_value eq "" && $flat_value eq ""} { return }
  if {$model_value eq ""} {
    fail [format "%s has no %s %s arc in the model, and the flat block gives %.3f ns" $port $transition $kind $flat_value]
    return
  }
  if {$flat_value eq ""} {
    fail "$port has a $transition $kind arc in the model, and no path in the flat block"
    return
  }
  set difference [expr {$model_value - $flat_value}]
  if {abs($difference) > $tolerance} {
    fail [format "%s %s %s is %.4f ns in the model and %.4f ns flat" $port $transition $kind $model_value $flat_value]
  }
  set key [list $interface $kind]
  if {![dict exists $worst $key]} { dict set worst $key [list 0 0.0 $model_value $model_value] }
  lassign [dict get $worst $key] count largest low high
  dict set worst $key [list [incr count] [expr {max($largest, abs($difference))}] \
    [expr {min($low, $model_value)}] [expr {max($high, $model_value)}]]
}

# sort the ports by interface
proc interface_of {port} {
  foreach {interface patterns} {
    "cell input" {in_*}
    "memory port" {mem_*}
    "demapper output" {dm_*}
    "sync and reset" {sync rst_n}
    "status" {cfg_error*}
    "scan" {scan_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $interface }
    }
  }
  return "other"
}

# compare setup and hold of every input
foreach port $inputs {
  if {![dict exists $pins $port]} {
    fail "input $port is missing from the model"
    continue
  }
  foreach transition {rise fall} {
    set setup_slack [flat_slack $port setup $transition]
    set hold_slack [flat_slack $port hold $transition]
    compare [interface_of $port] $port setup $transition [model_figure $port setup $transition] \
      [expr {$setup_slack eq "" ? "" : $period - $setup_slack}]
    compare [interface_of $port] $port hold $transition [model_figure $port hold $transition] \
      [expr {$hold_slack eq "" ? "" : -$hold_slack}]
  }
}

# compare clock to output of every output
# The earliest arrival is not in the model, so its spread below the latest is only printed.
set spread 0.0
foreach port $outputs {
  if {![dict exists $pins $port]} {
    fail "output $port is missing from the model"
    continue
  }
  foreach transition {rise fall} {
    set slack [flat_slack $port output $transition]
    set flat_value [expr {$slack eq "" ? "" : $period - $slack}]
    compare [interface_of $port] $port output $transition [model_figure $port output $transition] $flat_value
    set earliest [flat_slack $port output_min $transition]
    if {$earliest ne "" && $flat_value ne ""} { set spread [expr {max($spread, $flat_value - $earliest)}] }
  }
}
# accept the supply pins without arcs
# write_timing_model lists them as inputs, which is harmless while they have no arc.
foreach pin [dict keys $pins] {
  if {$pin in {VDD VSS}} {
    if {[llength [dict get $arcs $pin]]} { fail "supply pin $pin has timing arcs" }
  } elseif {$pin ni $inputs && $pin ni $outputs && $pin ni {clk_core scan_en}} {
    fail "the model has a pin $pin that the netlist lacks"
  }
}

# compare the clock tree figures
sta::redirect_string_begin
report_clock_latency -clocks clk_core -digits 5
set report [sta::redirect_string_end]
set section ""
set latency {}
foreach line [split $report \n] {
  if {[regexp {^(rise|fall) -> } $line -> transition]} { set section $transition }
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> low high]} { dict set latency $section [list $low $high] }
}

# take in the divided clocks' registers
# The model traces clk_core through the two divider gates, so its earliest and latest
# figures cover the registers of clk_eq and clk_dm too. With the gates fed from the
# root, those registers are the earliest of the block. Each arrival is taken less the
# time of its clock's edge.
sta::redirect_string_begin
report_clock_properties
set clock_report [sta::redirect_string_end]
set gated 0
foreach clock {clk_eq clk_dm} {
  if {![regexp -line "^$clock\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)" $clock_report -> rise_edge fall_edge]} {
    fail "no waveform of $clock in report_clock_properties"
    continue
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    incr gated
    foreach transition {rise fall} edge [list $rise_edge $fall_edge] {
      if {![dict exists $latency $transition]} continue
      lassign [dict get $latency $transition] low high
      set early [get_property $pin arrival_min_$transition]
      set late [get_property $pin arrival_max_$transition]
      if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
        fail "no $transition clock arrival at $clock register pin [get_full_name $pin]"
        continue
      }
      dict set latency $transition [list [expr {min($low, $early - $edge)}] [expr {max($high, $late - $edge)}]]
    }
  }
}
if {!$gated} { fail "no registers of clk_eq or clk_dm in the flat block" }

foreach transition {rise fall} {
  if {![dict exists $latency $transition]} {
    fail "no $transition latency of clk_core in the flat report"
    continue
  }
  lassign [dict get $latency $transition] low high
  foreach {kind value} [list min_clock_tree_path $low max_clock_tree_path $high] {
    set model_value ""
    foreach arc [dict get $arcs clk_core] {
      if {[dict get $arc timing_type] eq $kind} { set model_value [lindex [dict get $arc cell_$transition values] 0] }
    }
    compare "clock tree" clk_core $kind $transition $model_value $value
  }
}

# print the comparison by interface
foreach key [lsort [dict keys $worst]] {
  lassign $key interface kind
  lassign [dict get $worst $key] count largest low high
  puts [format "views_models: %-16s %-20s %3d figures, %.3f to %.3f ns, worst difference %.4f ns" \
    $interface $kind $count $low $high $largest]
}
puts [format "views_models: earliest clock to output lies up to %.3f ns below the model's figure" $spread]

finish
