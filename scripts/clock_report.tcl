# Mulanje-TDI clock insertion delay and skew

set insertion_limit 3.0
set skew_limit 0.6
set exchange_limit 0.4

set corner $::env(TDI_CORNER)
set database $::env(TDI_CLOCK_DB)
set report_file [expr {[info exists ::env(TDI_CLOCK_REPORT)] ? $::env(TDI_CLOCK_REPORT) : ""}]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![dict exists $libraries $corner]} { error "clock_report: TDI_CORNER must be slow or fast" }

# load one corner
# A generated clock's latency mixes the corners in a session that holds both.
puts "clock_report: reading $database at the $corner corner"
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(TDI_KIT)/${sram}_TT_1p8V_25C.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# Read the given SPEF, extract a routed database with the kit's rules for the corner
# (maximum RC at slow, minimum at fast, as sign-off does), or estimate from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(TDI_CLOCK_SPEF)] ? $::env(TDI_CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} { error "clock_report: $spef is missing" }
  puts "clock_report: reading $spef"
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  set rc [dict get {slow max fast min} $corner]
  puts "clock_report: extracting the routed wires with the $rc rules"
  # The technology LEF gives the cuts no resistance: take each cut's from the kit's
  # typical parasitic model, as sign-off does.
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  # Timing straight after extract_parasitics left the wires' capacitance out: the trunk
  # read 0.095 pF, its pins alone, against 0.354 pF from the written SPEF. Write the
  # SPEF and read it back, as sign-off does.
  set spef_file [expr {$report_file ne "" ? "$report_file.spef" : "/tmp/clock_report_[pid].spef"}]
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted ($rc RC) and read back"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# refuse a database without a tree
# Before the tree, the clock port's own net reaches every register.
set port_loads [llength [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms]]
if {$port_loads > 16} {
  puts "clock_report: FAIL the clk_core port drives $port_loads pins directly, the database has no tree"
  exit 1
}

# collect sink latencies by clock, each at the edge that opens the register
source [file join [file dirname [info script]] clock_edges.tcl]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set latency [tdi_sink_latency $pin]
  if {$latency eq ""} continue
  dict lappend sinks [get_name [lindex $clocks 0]] [list [get_full_name $pin] $latency]
}

set failures 0
set lines {}
set extremes {}
lappend lines [format "%-9s %6s %9s %9s %9s  %s" clock sinks "min ns" "max ns" "skew ns" result]
foreach clock {clk_core clk_eq clk_dm} {
  if {![dict exists $sinks $clock]} {
    lappend lines [format "%-9s no sinks" $clock]
    incr failures
    continue
  }
  set values [lmap sink [dict get $sinks $clock] { lindex $sink 1 }]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set skew [expr {$latest - $earliest}]
  set missed {}
  if {$latest > $insertion_limit} { lappend missed "insertion over $insertion_limit" }
  if {$skew > $skew_limit} { lappend missed "skew over $skew_limit" }
  set result [expr {[llength $missed] ? [join $missed ", "] : "ok"}]
  if {[llength $missed]} { incr failures }
  lappend lines [format "%-9s %6d %9.3f %9.3f %9.3f  %s" $clock [llength $values] $earliest $latest $skew $result]
  dict set latency_of $clock [dict create {*}[concat {*}[dict get $sinks $clock]]]
  set ranked [lsort -real -index 1 [dict get $sinks $clock]]
  foreach sink [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    lappend extremes [format "  %-9s %9.3f  %s" $clock [lindex $sink 1] [lindex $sink 0]]
  }
}

# compare latencies at the registers where the clocks exchange data
proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} { return [get_full_name $candidate] }
  }
  return ""
}

lappend lines ""
lappend lines [format "%-20s %6s %12s  %s" exchange pairs "worst ns" result]
foreach {from to} {clk_core clk_eq clk_eq clk_core clk_core clk_dm clk_dm clk_core} {
  set worst 0.0
  set pairs 0
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch [clock_pin_of [get_property $path_end startpoint]]
    set capture [clock_pin_of [get_property $path_end endpoint]]
    if {![dict exists $latency_of $from $launch] || ![dict exists $latency_of $to $capture]} continue
    set difference [expr {[dict get $latency_of $to $capture] - [dict get $latency_of $from $launch]}]
    if {abs($difference) > abs($worst)} { set worst $difference }
    incr pairs
  }
  set result ok
  if {$pairs == 0} {
    set result "no exchange registers found"
    incr failures
  } elseif {abs($worst) > $exchange_limit} {
    set result "over $exchange_limit"
    incr failures
  }
  lappend lines [format "%-20s %6d %12.3f  %s" "$from to $to" $pairs $worst $result]
}

# report
set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
  set handle [open $report_file w]
  puts $handle "corner $corner, database $database, parasitics $parasitics"
  puts $handle "latency at the opening edge: rising at flip-flops and SRAMs, falling at lockup latches"
  puts $handle $text
  puts $handle "\nearliest and latest sinks"
  puts $handle [join $extremes "\n"]
  close $handle
}
if {$failures} {
  puts "clock_report: FAIL $failures targets missed at the $corner corner"
  exit 1
}
puts "clock_report: PASS at the $corner corner"
