# Mulanje-TDI stage loading

set tdi_build $::env(TDI_BUILD)
set tdi_kit $::env(TDI_KIT)
set tdi_platform $::env(FLOW_HOME)/platforms/sky130hd
set tdi_cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tdi_sram sky130_sram_2kbyte_1rw1r_32x512_8

# Read both corners' Liberty. The SRAM has only its typical view, which serves both.
proc tdi_read_libs {} {
  global tdi_kit tdi_cell_libs tdi_sram
  define_corners slow fast
  read_liberty -corner slow $tdi_cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $tdi_cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach corner {slow fast} {
    read_liberty -corner $corner $tdi_kit/${tdi_sram}_TT_1p8V_25C.lib
  }
}

# Read the func constraints and the platform's wire parasitics.
proc tdi_read_constraints {} {
  global tdi_platform
  read_sdc constraints/func.sdc
  source $tdi_platform/setRC.tcl

  # Keep repair off the probe cells, which have shapes on every metal, and off the
  # low-power cells, which need supplies that the block does not have.
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
}

# Set each register gate copy's clock pin ahead of its registers' by the copy's delay,
# while the clocks are ideal. The divider gates and the exchange gate drive trees of their
# own and keep the ideal clock. After the tree the clocks are propagated and these
# latencies no longer apply.
proc tdi_copy_lead {} {
  global place_copy_lead
  set copies 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    if {[string match u_clocking* [$inst getName]] || [string match *u_exchange_* [$inst getName]]} continue
    # An ideal latency on a pin carries on to the clock pins after it, so the copy's
    # output gets the registers' latency of zero back.
    set_clock_latency -clock clk_core [expr {-$place_copy_lead}] [get_pins [$inst getName]/CLK]
    set_clock_latency -clock clk_core 0.0 [get_pins [$inst getName]/GCLK]
    incr copies
  }
  if {$copies == 0} { error "no register gate copy to set ahead" }
  puts [format "flow: %d copies' clock pins set %.2f ns ahead of their registers" $copies $place_copy_lead]
}

proc tdi_open {stage} {
  global tdi_build
  tdi_read_libs
  read_db $tdi_build/$stage.odb
  tdi_read_constraints
  puts "flow: opened $stage"
}

proc tdi_save {stage} {
  global tdi_build
  write_db $tdi_build/$stage.odb
  puts "flow: wrote $tdi_build/$stage.odb"
}

proc tdi_report {name} {
  global tdi_build
  return $tdi_build/reports/$name
}

# Stop on any port without a delay, register without a clock or endpoint without a check.
# Port 1 of every SRAM is tied off, so its clock pin is held low by a tie cell and has no
# clock. Those pins, and only those, are left out of the unclocked list.
proc tdi_check_constraints {stage} {
  global tdi_sram
  set report_file [tdi_report check_setup_$stage.txt]
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $report_file
  set problems {}
  set handle [open $report_file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s} $line]} continue
    set pin_name [string trim $line]
    if {[string match */clk1 $pin_name]} {
      set pin [get_pins $pin_name]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $tdi_sram && $driver ne ""
          && [get_property [get_cells -of_objects $driver] ref_name] eq "sky130_fd_sc_hd__conb_1"} continue
    }
    lappend problems $line
  }
  close $handle
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] "\n"]
    error "$stage: [llength $problems] ports or pins left unchecked, see $report_file"
  }
  puts "flow: check_setup clean"
}

# Stop on any supply pin that is not on VDD or VSS.
proc tdi_check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr floating
        if {$floating <= 10} { puts "flow: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$floating} { error "$floating supply pins are not on VDD or VSS" }
  puts "flow: every supply pin on VDD or VSS"
}
