# Mulanje-TDI hand-off views

set database [expr {[info exists ::env(TDI_VIEWS_DB)] ? $::env(TDI_VIEWS_DB) : "build/flow/final.odb"}]
set views $::env(TDI_VIEWS_DIR)
set work [file dirname $views]
set view $::env(TDI_VIEW)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corners {ss_100C_1v60 ff_n40C_1v95}

# Read one corner's Liberty. The SRAM has only its typical view, which serves both.
proc read_corner_libs {corner args} {
  global sram
  read_liberty {*}$args $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty {*}$args $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

puts "views: $view from $database"
switch $view {
  spef {
    # extract one corner with the PDK's rules, maximum RC at ss and minimum RC at ff
    set corner $::env(TDI_CORNER)
    set rc [dict get {ss_100C_1v60 max ff_n40C_1v95 min} $corner]
    read_db $database
    # The technology LEF gives the cuts no resistance: take each cut's from the kit's
    # typical parasitic model, as sign-off does.
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

    # write_spef only warns when nothing was extracted
    file delete -force $views/tdi_$corner.spef
    write_spef $views/tdi_$corner.spef
    if {![file exists $views/tdi_$corner.spef]} { error "views: nothing extracted from $database" }
    puts "views: wrote $views/tdi_$corner.spef"
  }

  sdc {
    # load both corners with their parasitics
    # The port budgets are resolved against the register nearest the mean clock
    # arrival at both corners, so both must be loaded here.
    set mode $::env(TDI_MODE)
    define_corners {*}$corners
    foreach corner $corners { read_corner_libs $corner -corner $corner }
    read_db $database
    foreach corner $corners { read_spef -corner $corner $views/tdi_$corner.spef }

    # resolve the budgets with the tree built
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views/tdi_$mode.sdc
    puts "views: wrote $views/tdi_$mode.sdc"
  }

  liberty {
    set corner $::env(TDI_CORNER)
    read_corner_libs $corner
    read_db $database
    read_spef $views/tdi_$corner.spef

    # Leave out the clock port's driving cell, which write_timing_model would add
    # to every arc. The chip's own clock driver is timed at the top.
    # Leave out clk_eq and clk_dm too. write_timing_model makes arcs only to a clock
    # that is defined on a port, so the in_* and dm_* pins would get none. clk_core is
    # then traced through the two divider gates, and those arcs refer to its edges.
    set source [open $views/tdi_func.sdc]
    set constraints [open $work/tdi_func_$corner.sdc w]
    set dropped 0
    set divided 0
    while {[gets $source line] >= 0} {
      if {[regexp {^set_driving_cell .*\[get_ports \{clk_core\}\]$} $line]} {
        incr dropped
        continue
      }
      if {[regexp {\m(clk_eq|clk_dm)\M} $line]} {
        if {[string match "create_generated_clock *" $line]} { incr divided }
        continue
      }
      puts $constraints $line
    }
    close $source
    close $constraints
    if {$dropped != 1} { error "views: expected one driving cell on clk_core in tdi_func.sdc, found $dropped" }
    if {$divided != 2} { error "views: expected clk_eq and clk_dm in tdi_func.sdc, found $divided divided clocks" }

    read_sdc $work/tdi_func_$corner.sdc
    write_timing_model -library_name tdi_$corner -cell_name tdi $work/tdi_${corner}_raw.lib

    # Move each output table's load axis up by the pin's capacitance.
    # write_timing_model indexes an output table by the external load alone, and its
    # values already hold the port net's extracted wire. The pin also carries that net's
    # capacitance, which STA at a top adds to the load before it reads the table, so the
    # wire was counted twice (up to 9.3 ps late at ss). With the axis moved, a table read
    # at the external load plus the pin gives the flat block's delay at the external load.
    set source [open $work/tdi_${corner}_raw.lib]
    set model [open $views/tdi_$corner.lib w]
    set direction ""
    set pin_capacitance ""
    set shifted 0
    set outputs 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*pin\(} $line]} {
        set direction ""
        set pin_capacitance ""
      } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        if {$direction eq "output"} { incr outputs }
      } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> pin_capacitance]} {
      } elseif {$direction eq "output" && [regexp {^(\s*index_1\(")([^"]*)("\);.*)$} $line -> head axis tail]} {
        if {$pin_capacitance eq ""} { error "views: an output table comes before its pin's capacitance" }
        set moved [lmap value [split [string map {" " ""} $axis] ,] {
          format %.5f [expr {$value + $pin_capacitance}]
        }]
        set line "$head[join $moved {,  }]$tail"
        incr shifted
      }
      puts $model $line
    }
    close $source
    close $model
    if {!$shifted || $shifted % 4} {
      error "views: $shifted output tables moved, expected four for each output with an arc"
    }
    puts "views: output table axes moved by the pin capacitance, $shifted tables, $outputs outputs"
    puts "views: wrote $views/tdi_$corner.lib"
  }

  lef {
    # Block every layer whole apart from the pins. The chip then routes nothing over the
    # block, and its met5 straps meet the block's own at the edges.
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/tdi.lef
    puts "views: wrote $views/tdi.lef"
  }

  default {
    error "views: TDI_VIEW must be spef, sdc, liberty or lef"
  }
}
