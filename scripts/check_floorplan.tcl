# Mulanje-TDI floorplan and scan rules

# The outline was sized at RTL freeze for a start of 46% and is frozen since: the
# die must stay 2,849.70 x 2,042.72 um. The RTL reaches the specification's 46% with
# register clock gating, so the start may no longer rise above it. A start under 45%
# means that the die is too large for the logic. The routed design must stay under 68%,
# the most that routed clean on met1 to met4.
set start_utilization 46.0
set utilization_tolerance 1.0
set start_utilization_ceiling 46.0
set frozen_die {2849.70 2042.72}
set placed_utilization_limit 68.0
set aspect_target 1.4
set aspect_tolerance 0.1
set macro_grid 6.9
set macro_top 0.8
set macro_top_tolerance 0.1
set macro_gap 59.0
set macro_halo 2.0
set top_signal_layer met4
set chains 8

set database $::env(TDI_CHECK_DB)
source flow/settings.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check_floorplan: $database"

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# flow settings
if {abs($floorplan_utilization * 100 - $start_utilization) > 0.01} {
  fail "flow settings start at [expr {$floorplan_utilization * 100}]% utilization, not $start_utilization%"
} else {
  pass "flow settings start at $start_utilization% utilization"
}
if {abs($floorplan_aspect - $aspect_target) > 0.01} {
  fail "flow settings ask for an aspect of $floorplan_aspect, not $aspect_target"
}
foreach setting {route_signal_layers route_clock_layers} {
  if {[lindex [split [set $setting] -] end] ne $top_signal_layer} {
    fail "$setting is [set $setting], which does not end on $top_signal_layer"
  }
}

# outline
set die [$block getDieArea]
lassign $frozen_die frozen_width frozen_height
if {abs([um [$die dx]] - $frozen_width) > 0.005 || abs([um [$die dy]] - $frozen_height) > 0.005} {
  fail [format "die %.2f x %.2f um is not the frozen outline of %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    $frozen_width $frozen_height]
} else {
  pass [format "die %.2f x %.2f um, the frozen outline" [um [$die dx]] [um [$die dy]]]
}
set core [$block getCoreArea]
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  fail [format "core aspect %.3f is not within %.1f of %.1f" $aspect $aspect_tolerance $aspect_target]
} else {
  pass [format "core %.1f x %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set placed 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  # Decap cells are fill that the router's last stage adds, not logic.
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
  if {[string match "sky130_fd_sc_hd__decap_*" [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[$inst isPlaced]} { incr placed }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$placed == 0} {
  if {$utilization < $start_utilization - $utilization_tolerance || $utilization > $start_utilization_ceiling} {
    fail [format "starting utilization %.2f%% is outside %.1f%% to %.1f%% in the frozen outline" $utilization \
      [expr {$start_utilization - $utilization_tolerance}] $start_utilization_ceiling]
  } else {
    pass [format "starting utilization %.2f%% in the frozen outline (%+.2f points from the %.1f%% of the freeze)" \
      $utilization [expr {$utilization - $start_utilization}] $start_utilization]
  }
} elseif {$utilization < $start_utilization - $utilization_tolerance || $utilization > $placed_utilization_limit} {
  fail [format "placed utilization %.2f%% is outside %.1f%% to %.1f%%" $utilization \
    [expr {$start_utilization - $utilization_tolerance}] $placed_utilization_limit]
} else {
  pass [format "placed utilization %.2f%% (%d of %d cells placed)" $utilization $placed $cells]
}

# macros
# Each macro stands flush with the west or east core edge, with its top edge on the
# 6.9 um grid, and its port-0 pins (all that are connected) on the sides facing the centre.
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
if {[llength $macros] != 8} { fail "[llength $macros] macros, not 8" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
    fail "$name is not flush with the west or east core edge"
  }
  set offset [expr {fmod([um [$box yMax]], $macro_grid)}]
  if {abs($offset - $macro_top) > $macro_top_tolerance} {
    fail [format "%s top edge is %.2f um above the %.1f um grid" $name $offset $macro_grid]
  }
  set sum_x 0.0
  set sum_y 0.0
  set used 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr used
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set toward_centre [expr {($sum_x / $used - $centre_x) * ($die_centre_x - $centre_x) > 0}]
  if {!$used || !$toward_centre} {
    fail "$name ([$inst getOrient]) does not face its pins toward the centre"
  } else {
    pass "$name [$inst getOrient], $used pins facing the centre"
  }
}

# keep-outs
# Macros in one column stand at least the channel width apart, each channel has its
# blockage, and no cell comes within the halo of a macro.
foreach inst $macros {
  foreach other $macros {
    if {$inst eq $other} continue
    set upper [$inst getBBox]
    set lower [$other getBBox]
    if {[$upper xMin] != [$lower xMin] || [$upper yMin] < [$lower yMin]} continue
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {$gap < $macro_gap && $gap > -[um [$upper getDY]]} {
      fail [format "%s and %s are %.2f um apart" [$inst getName] [$other getName] $gap]
    }
  }
}
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr channel_blockages }
}
if {$channel_blockages < 6} {
  fail "$channel_blockages soft blockages, not one at each of the 6 channel mouths"
} else {
  pass "$channel_blockages soft blockages at the channel mouths"
}
# Global placement may leave cells over a halo until they are legalized.
set legal [expr {![info exists ::env(TDI_CHECK_LEGAL)] || $::env(TDI_CHECK_LEGAL)}]
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { puts "check_floorplan: [$inst getName] is within the halo of [$macro getName]" }
    }
  }
}
if {!$legal} {
  puts "check_floorplan: note macro halos are checked after legalization"
} elseif {$intruders} {
  fail "$intruders cells within $macro_halo um of a macro"
} else {
  pass "macro halos clear"
}

set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]

# pin sides
# in_* at the south end of the west edge, dm_* at the south end of the east edge, mem_*
# on the north edge between the macro columns, and the rest in the south centre.
set column_bottom [um [$core yMax]]
foreach inst $macros { set column_bottom [expr {min($column_bottom, [um [[$inst getBBox] yMin]])}] }
set west_inner [um [$core xMin]]
set east_inner [um [$core xMax]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} { set west_inner [expr {max($west_inner, [um [$box xMax]])}] }
  if {[$box xMax] == [$core xMax]} { set east_inner [expr {min($east_inner, [um [$box xMin]])}] }
}
set width [um [$die dx]]
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$x <= [um [$die xMin]] + 1 ? "west" : $x >= [um [$die xMax]] - 1 ? "east" :
                  $y <= [um [$die yMin]] + 1 ? "south" : $y >= [um [$die yMax]] - 1 ? "north" : "inside"}]
  if {[string match in_* $name]} {
    set good [expr {$edge eq "west" && $y < $column_bottom}]
  } elseif {[string match mem_* $name]} {
    set good [expr {$edge eq "north" && $x > $west_inner && $x < $east_inner}]
  } elseif {[string match dm_* $name]} {
    set good [expr {$edge eq "east" && $y < $column_bottom}]
  } else {
    set good [expr {$edge eq "south" && abs($x - $width / 2) < $width / 6}]
  }
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    fail "port $name is on [$layer getName], above $top_signal_layer"
  }
  if {!$good} {
    incr wrong_side
    fail [format "port %s is on the %s edge at (%.1f, %.1f)" $name $edge $x $y]
  }
}
if {!$wrong_side} { pass "every port on its interface's edge" }

# routing layers
# Signal nets may use met1 to met4 only, in the flow's setting and in the global routes.
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr over
      break
    }
  }
}
if {$over} { fail "$over signal nets are routed above $top_signal_layer" } else { pass "signal routes within $top_signal_layer" }

# scan
# Every flop is a scan flop whose enable comes from scan_en through buffers only. Once
# chains are stitched, every scan_out bit is driven by a flop and not by a tie cell.

# Follow a net back through buffers to the port, tie cell or other cell that drives it.
proc net_origin {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [$master getName]]} { return "cell:[$master getName]" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(s?e?df[a-z]*)_} $master -> kind]} continue
  if {[string index $kind 0] ne "s"} {
    incr plain
    continue
  }
  incr scan
  if {[net_origin [[$inst findITerm SCE] getNet]] ne "port:scan_en"} { incr loose }
}
if {!$scan && !$placed} {
  puts "check_floorplan: note no scan flops before placement"
} elseif {$plain} {
  fail "$plain flops are not scan flops"
}
if {$loose} { fail "$loose scan flops do not take their enable from scan_en" }
if {$scan && !$plain && !$loose} { pass "$scan scan flops, all enabled by scan_en" }

set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set origin [net_origin [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {[string match "cell:*df*" $origin]} { incr stitched }
}
if {$stitched == 0} {
  puts "check_floorplan: note chains are not stitched yet"
} elseif {$stitched != $chains} {
  fail "$stitched of $chains scan outputs are driven by a chain"
} else {
  pass "$chains scan outputs driven by chains"
}

if {$failures} {
  puts "check_floorplan: FAIL $failures rules broken"
  exit 1
}
puts "check_floorplan: PASS"
