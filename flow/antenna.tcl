# Mulanje-TDI antenna repair on the routed wires

source flow/load.tcl
source flow/settings.tcl
tdi_open [expr {[info exists ::env(TDI_ANTENNA_FROM)] ? $::env(TDI_ANTENNA_FROM) : "route"}]

set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# let the diodes join the wide-rule clock nets
# The route stage marks them dont_touch to keep repair off them, and repair_antennas
# then stops on the first diode for one of them (ODB-0373).
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || ![$net isDoNotTouch]} continue
  $net setDoNotTouch 0
  incr released
}
puts "flow: dont_touch taken off $released wide-rule nets"

# repair in rounds
# Detailed routes differ from the global ones, so some nets break the ratio again. Each
# round puts diodes on the failing nets in the open rows and lets the router connect
# them. A round that leaves as many failing nets as before ends the repair.
set round 0
set previous Inf
set violations [check_antennas -report_file [tdi_report antenna_$round.txt]]
while {$violations && $violations < $previous && $round < $route_antenna_rounds} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} { dict set diodes [$inst getName] 1 }
  }
  puts "flow: antenna round [expr {$round + 1}] on $violations nets"

  # take back a repair that stops in its legalizer
  # The diodes that it had already connected are never routed, which leaves their
  # nets open. The diodes of a tied SRAM pin above the macros land beyond the die.
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $route_antenna_margin} message]} {
    set dropped 0
    foreach inst [$block getInsts] {
      if {[string match ANTENNA_* [$inst getName]] && ![dict exists $diodes [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr dropped
      }
    }
    puts "flow: repair_antennas stopped ($message), its $dropped diodes taken out"
    break
  }
  incr round

  # drop diodes that abut a tie cell
  # The diode legalizer ignores the tie cells' padding, which keeps npc.2 clean.
  set site [[lindex [$block getRows] 0] getSpacing]
  set dropped {}
  set new_diodes [lmap inst [$block getInsts] {
    expr {[string match ANTENNA_* [$inst getName]] && ![dict exists $diodes [$inst getName]] ? $inst : [continue]}
  }]
  foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set tie_box [$tie getBBox]
    foreach inst $new_diodes {
      if {[dict exists $dropped $inst]} continue
      set box [$inst getBBox]
      if {[$box yMin] != [$tie_box yMin]} continue
      if {[$box xMax] <= [$tie_box xMin] - $site || [$box xMin] >= [$tie_box xMax] + $site} continue
      set net [[$inst findITerm DIODE] getNet]
      puts "flow: removed [$inst getName] of net [$net getName], beside tie cell [$tie getName]"
      dict set dropped $inst 1
      odb::dbInst_destroy $inst
    }
  }
  check_placement -verbose
  global_connect
  tdi_check_supplies

  # unroute the wide-rule clock nets
  # A second detailed route that starts from their routed wires leaves gaps and
  # Min_Area pieces in them. Routed again from their guides alone, they close.
  set wide 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr wide
  }
  puts "flow: $wide wide-rule nets to route again"
  detailed_route -output_drc [tdi_report antenna_drc_$round.rpt] -droute_end_iter $route_end_iteration -verbose 1
  set previous $violations
  set violations [check_antennas -report_file [tdi_report antenna_$round.txt]]
  puts "flow: antenna round $round leaves $violations nets over the ratio"
}

check_antennas -report_file [tdi_report antenna.txt]

tdi_save [expr {[info exists ::env(TDI_ANTENNA_TO)] ? $::env(TDI_ANTENNA_TO) : "antenna"}]
