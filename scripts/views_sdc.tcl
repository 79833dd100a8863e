# Hand-off constraints check

set sdc $::env(TDI_CHECK_SDC)
set netlist $::env(TDI_CHECK_NETLIST)
set mode $::env(TDI_CHECK_MODE)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "views_sdc: FAIL $message"
}

proc finish {} {
  global failures mode
  if {$failures} {
    puts "views_sdc: [expr {$failures == 1 ? {1 fault} : "$failures faults"}] in the $mode mode"
    puts "VIEWS-SDC FAIL"
    exit 1
  }
  puts "VIEWS-SDC PASS"
  exit 0
}

foreach file [list $sdc $netlist $cell_lib $sram_lib] {
  if {![file readable $file]} {
    fail "$file is missing"
    finish
  }
}

# list the expected clocks, case analysis and budgets
# Port budgets are {direction clock max_ns}, every minimum is 0 ns. The cfg_error and
# scan budgets of the func mode and every shift budget are the block's own.
set expected {
  func {
    clocks {clk_core {12.5 port} clk_eq {25.0 {1 2 5}} clk_dm {50.0 {1 2 9}}}
    scan_en 0
    budgets {
      {in_valid in_cfg in_plp* in_data*} {input clk_eq 11.0}
      {in_ready} {output clk_eq 11.0}
      {mem_req_*} {output clk_core 5.0}
      {mem_slot_* mem_rdata*} {input clk_core 6.0}
      {dm_valid dm_last dm_plp* dm_data*} {output clk_dm 22.0}
      {dm_ready} {input clk_dm 22.0}
      {sync rst_n} {input clk_core 5.0}
      {cfg_error*} {output clk_core 6.25}
      {scan_in*} {input clk_core 5.0}
      {scan_out*} {output clk_core 5.0}
    }
  }
  shift {
    clocks {clk_core {50.0 port}}
    scan_en 1
    budgets {
      {rst_n sync in_valid in_cfg in_plp* in_data* mem_slot_* mem_rdata* dm_ready scan_in*} {input clk_core 20.0}
      {in_ready mem_req_* dm_valid dm_last dm_plp* dm_data* cfg_error* scan_out*} {output clk_core 20.0}
    }
  }
}
if {![dict exists $expected $mode]} {
  fail "TDI_CHECK_MODE must be func or shift"
  finish
}
set rules [dict get $expected $mode]

# parse every line of the written constraints
set number {-?[0-9]+(?:\.[0-9]+)?}
set clocks {}
set uncertainty {}
set propagated {}
set case {}
set derates {}
set drivers {}
set loads {}
set delays {}
set handle [open $sdc]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string match "#*" $text] || $text eq "current_design tdi"} continue
  if {[regexp "^create_clock -name (\\w+) -period ($number) \\\[get_ports \\{(\\w+)\\}\\\]$" $text -> name period port]} {
    dict set clocks $name [list $period port $port]
  } elseif {[regexp "^create_generated_clock -name (\\w+) -source \\\[get_ports \\{(\\w+)\\}\\\] -master_clock \\\[get_clocks \\{(\\w+)\\}\\\] -edges \\{(\[0-9 \]+)\\} \\\[get_pins \\{(\[^\}\]+)\\}\\\]$" $text -> name source master edges pin]} {
    dict set clocks $name [list {} $edges $master]
  } elseif {[regexp "^set_clock_uncertainty -(setup|hold) ($number) (\\w+)$" $text -> side value clock]} {
    dict set uncertainty $clock $side $value
  } elseif {[regexp "^set_propagated_clock \\\[get_clocks \\{(\\w+)\\}\\\]$" $text -> clock]} {
    lappend propagated $clock
  } elseif {[regexp "^set_case_analysis (\[01\]) \\\[get_ports \\{(\\w+)\\}\\\]$" $text -> value port]} {
    dict set case $port $value
  } elseif {[regexp "^set_timing_derate -(early|late) ($number)$" $text -> side value]} {
    dict set derates all $side $value
  } elseif {[regexp "^set_timing_derate -cell_delay -(early|late) ($number) \\\[get_lib_cells \\{\[^\}\]*/$sram\\}\\\]$" $text -> side value]} {
    dict set derates sram $side $value
  } elseif {[regexp "^set_max_transition ($number) \\\[current_design\\\]$" $text -> value]} {
    set max_transition $value
  } elseif {[regexp "^set_driving_cell -lib_cell (\\w+) -pin \\{(\\w+)\\} -input_transition_rise ($number) -input_transition_fall ($number) \\\[get_ports \\{(\[^\}\]+)\\}\\\]$" $text -> cell pin rise fall port]} {
    dict set drivers $port $cell
  } elseif {[regexp "^set_load -pin_load ($number) \\\[get_ports \\{(\[^\}\]+)\\}\\\]$" $text -> value port]} {
    dict set loads $port $value
  } elseif {[regexp "^set_(input|output)_delay ($number) -clock \\\[get_clocks \\{(\\w+)\\}\\\] -(min|max) -add_delay(?: -reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\])? \\\[get_ports \\{(\[^\}\]+)\\}\\\]$" $text -> direction value clock side reference port]} {
    dict set delays $port $direction $side [list $value $clock $reference]
  } else {
    fail "unparsed line $line_number: $text"
  }
}
close $handle
puts "views_sdc: parsed $line_number lines of [file tail $sdc], [dict size $delays] ports with budgets"

# read the constraints back on the netlist
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $netlist
link_design tdi
puts "views_sdc: linked [file tail $netlist], reading [file tail $sdc]"
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
if {$status} { fail "read_sdc stopped: $message" }
foreach line [split $output \n] {
  if {[regexp -nocase {warning|error} $line]} { fail "read back: [string trim $line]" }
}
puts "views_sdc: read back with [llength [regexp -all -inline -nocase {warning|error} $output]] warnings"

# check the clocks
set clock_rules [dict get $rules clocks]
foreach name [dict keys $clocks] {
  if {![dict exists $clock_rules $name]} { fail "clock $name is not a clock of the $mode mode" }
}
dict for {name rule} $clock_rules {
  lassign $rule period edges
  if {![dict exists $clocks $name]} {
    fail "clock $name is missing"
    continue
  }
  lassign [dict get $clocks $name] written_period written_edges
  if {$edges eq "port"} {
    if {$written_edges ne "port" || $written_period != $period} {
      fail "clock $name is not a $period ns clock on its port"
    }
  } elseif {$written_edges ne $edges || [lindex [dict get $clocks $name] 2] ne "clk_core"} {
    fail "clock $name does not have the edges {$edges} of clk_core"
  }
  foreach {side value} {setup 0.4 hold 0.05} {
    if {![dict exists $uncertainty $name $side] || [dict get $uncertainty $name $side] != $value} {
      fail "clock $name has no $side uncertainty of $value ns"
    }
  }
  if {$name ni $propagated} { fail "clock $name is not propagated" }
  puts "views_sdc: clock $name, $period ns"
}

# check case analysis, derates, drivers and loads
if {[dict size $case] != 1 || ![dict exists $case scan_en] || [dict get $case scan_en] != [dict get $rules scan_en]} {
  fail "case analysis is not scan_en = [dict get $rules scan_en] alone"
}
foreach {group side value} {all early 0.95 all late 1.05 sram early 0.90 sram late 1.10} {
  if {![dict exists $derates $group $side] || [dict get $derates $group $side] != $value} {
    fail "no $side derate of $value on $group cells"
  }
}
set inputs [lmap port [get_ports -filter "direction == input"] { get_full_name $port }]
set outputs [lmap port [get_ports -filter "direction == output"] { get_full_name $port }]
foreach port $inputs {
  if {![dict exists $drivers $port] || [dict get $drivers $port] ne "sky130_fd_sc_hd__buf_4"} {
    fail "input $port is not driven by sky130_fd_sc_hd__buf_4"
  }
}
foreach port $outputs {
  if {![dict exists $loads $port] || [dict get $loads $port] != 0.02} { fail "output $port has no 20 fF load" }
}
puts "views_sdc: case analysis, derates, [dict size $drivers] drivers and [dict size $loads] loads checked"

# check every port budget
set budgets [dict get $rules budgets]
proc rule_of {port} {
  global budgets
  dict for {patterns rule} $budgets {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $rule }
    }
  }
  return ""
}
# check that a budget counts from a register clock pin of its own clock
set references {}
proc reference_ok {clock reference} {
  global references
  if {![dict exists $references $clock $reference]} {
    set pins [lmap pin [all_registers -clock $clock -clock_pins] { get_full_name $pin }]
    dict set references $clock $reference [expr {[lsearch -exact $pins $reference] >= 0}]
  }
  return [dict get $references $clock $reference]
}

set checked {}
foreach port [concat $inputs $outputs] {
  set rule [rule_of $port]
  if {$rule eq ""} {
    if {[dict exists $delays $port]} { fail "port $port has a budget, which the $mode mode does not give it" }
    continue
  }
  lassign $rule direction clock max_ns
  if {$port ni [expr {$direction eq "input" ? $inputs : $outputs}]} {
    fail "port $port is not an $direction"
    continue
  }
  foreach {side value} [list max $max_ns min 0.0] {
    if {![dict exists $delays $port $direction $side]} {
      fail "port $port has no $side $direction delay"
      continue
    }
    lassign [dict get $delays $port $direction $side] written_value written_clock reference
    if {$written_clock ne $clock || abs($written_value - $value) > 1e-6} {
      fail "port $port has a $side $direction delay of $written_value ns on $written_clock, not $value ns on $clock"
    }
    if {$reference eq ""} {
      fail "the $side budget of $port is not counted from a register clock pin"
    } elseif {![reference_ok $clock $reference]} {
      fail "the $side budget of $port counts from $reference, which is not a register clock pin of $clock"
    }
  }
  foreach other [dict keys [dict get $delays $port]] {
    if {$other ne $direction} { fail "port $port also has an $other delay" }
  }
  dict incr checked "$direction $clock $max_ns"
}
dict for {key count} $checked {
  lassign $key direction clock max_ns
  puts "views_sdc: $count $direction budgets of $max_ns ns on $clock"
}

finish
