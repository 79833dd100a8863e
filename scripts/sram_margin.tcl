# SRAM timing margin by arc class

set database $::env(TDI_MARGIN_DB)
set spef $::env(TDI_MARGIN_SPEF)
set corner $::env(TDI_CORNER)
set rows_file $::env(TDI_MARGIN_ROWS)
set report_file $::env(TDI_MARGIN_REPORT)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![dict exists $libraries $corner]} { error "sram_margin: TDI_CORNER must be slow or fast" }
foreach file [list $database $spef] {
  if {![file readable $file]} { error "sram_margin: $file is missing" }
}
set rows [open $rows_file w]
set report [open $report_file w]

proc row {args} {
  puts $::rows [join $args \t]
  flush $::rows
}

# load one corner
puts "sram_margin: reading $database at the $corner corner"
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_db $database
set block [ord::get_db_block]

# count the layout's cells
# Physical-only cells (tap, fill, decap) have no signal pin and are left out, as in the flow's summary.
set cells 0
set macros 0
set area 0.0
set micron [$block getDbUnitsPerMicron]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signals 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals} {
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
row layout $corner $cells $macros [format %.0f $area]
puts "sram_margin: $cells cells ([format %.0f $area] um2) and $macros macros"

# unescape hierarchical names
# The tree builder escaped the slash in a few names under a kept module. Sign-off's
# extraction writes them plain and the views' keep the escape, so rename them in
# this session only when the SPEF has no escaped slash.
set renamed 0
if {[catch { exec grep -q -m1 -F {\/} $spef }]} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
}
row renamed $corner $renamed

# read the parasitics and the func mode
# The port budgets ask for clock arrivals inside the SDC, and the timer then keeps
# each net's reduced model, so the SPEF is read again after it.
proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}
puts "sram_margin: reading $spef"
read_parasitics $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1
read_parasitics $spef

# Return the number of other pins on a pin's net.
proc pin_loads {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return 0 }
  return [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
}

# check the annotation
# Only drivers without a net (the tree builder's dummy loads) may stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "sram_margin: cannot read report_parasitic_annotation"
}
set bare 0
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  if {[pin_loads $pin] == 0} {
    incr bare
  } else {
    lappend missing $name
  }
}
row annotation $corner $unannotated $bare [llength $missing]
if {[llength $missing]} {
  error "sram_margin: [llength $missing] drivers with loads have no parasitics, first [lindex $missing 0]"
}
puts "sram_margin: $unannotated unannotated drivers, all without loads"

# whole-design slack for comparison with sign-off
set side [dict get {slow max fast min} $corner]
row worst $corner $side [format %.4f [worst_slack -$side]]

# find the macros and their pins by class
set macro_cells [get_cells -hierarchical -filter "ref_name == $sram"]
if {[llength $macro_cells] != 8} { error "sram_margin: expected 8 macros, found [llength $macro_cells]" }
set sram_lib_cell [get_lib_cells */$sram]
set classes {
  read0    dout0
  read1    dout1
  address0 addr0
  data0    din0
  mask0    wmask0
  select0  csb0
  write0   web0
  address1 addr1
  select1  csb1
}
set class_pins [dict create]
foreach macro $macro_cells {
  foreach pin [get_pins -of_objects $macro] {
    set port [get_property $pin lib_pin_name]
    regsub {\[\d+\]$} $port {} bus
    dict for {class name} $classes {
      if {$bus eq $name} { dict lappend class_pins $class $pin }
    }
  }
}

# Return the worst path of a class: through read data, or to an input.
proc worst_path {class pins side} {
  set direction [expr {[string match read* $class] ? "-through" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side $direction $pins -group_path_count 1 \
                      -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
  }
  return $worst
}

# Return the macro's own part of a path: clock to output, or the check's margin.
# A read path starts at the dout pin, so its clock pin's falling arrival is taken off.
proc macro_arc {class path_end} {
  if {![string match read* $class]} { return [sta::time_sta_ui [$path_end margin]] }
  set start [get_property $path_end startpoint]
  regexp {^dout([01])} [get_property $start lib_pin_name] -> port
  set clock_pin ""
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin lib_pin_name] eq "clk$port"} { set clock_pin $pin }
  }
  set first [lindex [get_property $path_end points] 0]
  if {$clock_pin eq "" || [get_property $first pin] ne $start} {
    error "sram_margin: the worst $class path does not start at a macro output"
  }
  return [expr {[get_property $first arrival] - [get_property $clock_pin arrival_${::side}_fall]}]
}

# measure each class on every macro
# A pin with no path must be tied or unconnected, or the class is not fully timed.
set pin_slack [dict get {max slack_max min slack_min} $side]
set class_names [dict keys $classes]
dict for {class name} $classes {
  if {![dict exists $class_pins $class]} { error "sram_margin: no $name pin on the macros" }
  set timed {}
  set tied 0
  set open 0
  set untimed {}
  foreach pin [dict get $class_pins $class] {
    if {[pin_loads $pin] == 0} {
      incr open
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
    } else {
      set slack [get_property $pin $pin_slack]
      if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e6} {
        lappend untimed [get_full_name $pin]
      } else {
        lappend timed $pin
      }
    }
  }
  if {[llength $untimed]} {
    error "sram_margin: [llength $untimed] $name pins are neither timed, tied nor open, first [lindex $untimed 0]"
  }
  if {![llength $timed]} {
    row class $corner $class $side none - - [llength $timed] $tied $open -
    puts "sram_margin: $class has no timed pin ($tied tied, $open open)"
    continue
  }

  # worst path of the class, with its report
  set path_end [worst_path $class $timed $side]
  if {$path_end eq ""} { error "sram_margin: no $side path found for $class" }
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set arc [macro_arc $class $path_end]
  row class $corner $class $side [format %.4f $slack] $start $end [llength $timed] $tied $open [format %.4f $arc]
  puts [format "sram_margin: %-8s %s slack %.3f ns, %s -> %s" $class $side $slack $start $end]
  dict set base $class [list $slack $arc]
  puts $report "==== $class $corner $side"
  sta::redirect_string_begin
  if {[string match read* $class]} {
    report_checks -path_delay $side -through $timed -format full_clock_expanded -fields {capacitance slew} -digits 3
  } else {
    report_checks -path_delay $side -to $timed -format full_clock_expanded -fields {capacitance slew} -digits 3
  }
  puts $report [sta::redirect_string_end]
  flush $report

  # worst on each macro
  foreach macro $macro_cells {
    set own {}
    foreach pin $timed {
      if {[get_cells -of_objects $pin] eq $macro} { lappend own $pin }
    }
    if {![llength $own]} continue
    set macro_end [worst_path $class $own $side]
    row macro $corner $class [get_full_name $macro] [format %.4f [get_property $macro_end slack]]
  }
  dict set timed_pins $class $timed
}

# Time every class again under trial derates on the macro's cell, then put back the constraints' own.
# Returns each class's worst slack, or nothing when the derate is refused.
proc trial {step kind sense value} {
  global sram_lib_cell timed_pins side corner
  if {[catch { set_timing_derate -$sense -$kind $value $sram_lib_cell } message]} {
    row step $corner $step $kind $sense $value refused [string map {\t { } \n { }} $message]
    puts "sram_margin: $step: $kind $sense derate $value refused: $message"
    return {}
  }
  set slacks {}
  dict for {class pins} $timed_pins {
    set path_end [worst_path $class $pins $side]
    dict set slacks $class [get_property $path_end slack]
    row step $corner $step $kind $sense $value $class [format %.4f [get_property $path_end slack]]
    puts [format "sram_margin: %-12s %s %s %.4f, %-8s slack %.4f ns" $step $kind $sense $value $class \
            [get_property $path_end slack]]
  }
  set restore [dict get {cell_delay {late 1.10 early 0.90} cell_check {late 1.0 early 1.0}} $kind $sense]
  set_timing_derate -$sense -$kind $restore $sram_lib_cell
  return $slacks
}

# split the classes
set inputs {}
dict for {class values} $base {
  if {![string match read* $class]} { lappend inputs $class }
}
if {![dict exists $base read0] || ![llength $inputs]} { error "sram_margin: read data or inputs not timed" }
set input_worst [lindex [lsort -real -index 1 [lmap class $inputs { list $class [lindex [dict get $base $class] 0] }]] 0]
lassign [dict get $base [lindex $input_worst 0]] input_slack input_margin
lassign [dict get $base read0] read_slack read_arc

if {$corner eq "slow"} {
  # show which derate moves which class
  trial delay_trial cell_delay late 2.0
  trial check_trial cell_check late 2.0

  # find the derates at which the first path of each kind reaches zero slack
  # Every input has the same flat setup table, so the input with the least slack stays the first.
  set read_derate [expr {1.10 * ($read_arc + $read_slack) / $read_arc}]
  set setup_derate [expr {($input_margin + $input_slack) / $input_margin}]
  # At a large delay derate another read path can become the worst: on release 1.3's
  # layout the first estimate, 9.0551, left -0.0112 ns. Step on by the secant through
  # the last two trials until the class's worst slack is within 1 ps of zero; the last
  # read_zero row is the one that the tables take.
  set previous_derate 1.10
  set previous_slack $read_slack
  for {set round 0} {$round < 6} {incr round} {
    set read_derate [format %.4f $read_derate]
    set slacks [trial read_zero cell_delay late $read_derate]
    if {![dict exists $slacks read0]} break
    set slack [dict get $slacks read0]
    if {abs($slack) <= 0.001 || $slack == $previous_slack} break
    set next [expr {$read_derate - $slack * ($read_derate - $previous_derate) / ($slack - $previous_slack)}]
    set previous_derate $read_derate
    set previous_slack $slack
    set read_derate $next
  }
  trial setup_zero cell_check late [format %.4f $setup_derate]
} else {
  trial delay_trial cell_delay early 0.5
  trial check_trial cell_check early 2.0

  # A negative hold figure grows more negative under a larger derate, so zero slack
  # needs a negative derate. Try it, and record a refusal as such.
  set hold_derate [expr {($input_slack + $input_margin) / $input_margin}]
  trial hold_zero cell_check early [format %.4f $hold_derate]
}

row end $corner
close $rows
close $report
puts "sram_margin: done"
