# Hand-off abstract check

set lef $::env(TDI_CHECK_LEF)
set netlist $::env(TDI_CHECK_NETLIST)
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "views_abstract: FAIL $message"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "views_abstract: [expr {$failures == 1 ? {1 fault} : "$failures faults"}]"
    puts "VIEWS-ABSTRACT FAIL"
    exit 1
  }
  puts "VIEWS-ABSTRACT PASS"
  exit 0
}

foreach file [list $lef $netlist $platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef] {
  if {![file readable $file]} {
    fail "$file is missing"
    finish
  }
}

# read the ports of the netlist
# Only the declarations ahead of the first wire are read, so a line there that is
# not a port declaration fails.
set ports {}
set handle [open $netlist]
set header ""
while {[gets $handle line] >= 0} {
  append header " " $line
  if {[string match "*;*" $line]} break
}
if {![regexp {^\s*module\s+tdi\s*\(([^)]*)\)\s*;} $header -> port_list]} {
  fail "$netlist does not open with the module tdi"
  finish
}
set declared [lmap name [split $port_list ,] { string trim $name }]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} break
  if {[regexp {^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;\s*$} $line -> direction high low name]} {
    for {set bit $low} {$bit <= $high} {incr bit} { dict set ports "$name\[$bit\]" $direction }
  } elseif {[regexp {^\s*(input|output)\s+(\w+)\s*;\s*$} $line -> direction name]} {
    dict set ports $name $direction
  } else {
    fail "unparsed port declaration in $netlist: $line"
  }
}
close $handle
set names [lsort -unique [lmap port [dict keys $ports] { regsub {\[\d+\]$} $port {} }]]
if {$names ne [lsort $declared]} { fail "the module header and the port declarations of $netlist differ" }
puts "views_abstract: [dict size $ports] ports in [file tail $netlist], [llength $declared] names in the module header"

# read the abstract into an empty session
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master NULL
foreach library [$db getLibs] {
  set found [$library findMaster tdi]
  if {$found ne "NULL" && $found ne ""} { set master $found }
}
if {$master eq "NULL"} {
  fail "no macro tdi in $lef"
  finish
}
puts "views_abstract: read macro tdi from $lef"

# check the class and the size against the frozen die
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} { fail "class is [$master getType], not BLOCK" }
if {$width != 2849700 || $height != 2042720} {
  fail [format "size is %.3f x %.3f um, not the die's 2849.700 x 2042.720 um" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
}
puts [format "views_abstract: size %.2f x %.2f um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# sort the pins by interface
# Each group gives its edge, its layer and its pin count.
set groups {
  cell_input  {west  met3 37 {in_valid in_cfg in_plp* in_data* in_ready}}
  memory_port {north met2 89 {mem_*}}
  demapper    {east  met3 37 {dm_*}}
  south       {south met2 24 {clk_core rst_n sync cfg_error* scan_*}}
}
proc group_of {name} {
  global groups
  dict for {group rule} $groups {
    foreach pattern [lindex $rule 3] {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return ""
}

# find the edge that a shape lies on
proc edge_of {box} {
  global width height
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  return $edges
}

# check every signal pin
set counts {}
set supplies {}
set seen {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  lappend seen $name
  if {![dict exists $ports $name]} {
    fail "pin $name is not a port of the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $ports $name]} {
    fail "pin $name is $direction in the abstract and [dict get $ports $name] in the netlist"
  }
  set group [group_of $name]
  if {$group eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  lassign [dict get $groups $group] edge layer
  dict incr counts $group
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set shape_layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        fail "pin $name has a shape on $shape_layer, above met4"
      } elseif {$shape_layer ne $layer} {
        fail "pin $name is on $shape_layer, not $layer"
      }
      set edges [edge_of $box]
      if {$edges ne [list $edge]} {
        fail "pin $name lies on edge [expr {[llength $edges] ? [join $edges ,] : {none}}], not $edge"
      }

      # keep the side pins below the macro columns and the others near the centre
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$edge in {west east} && $y > $height / 4.0} {
        fail [format "pin %s is at y = %.2f um, above the south quarter of the %s edge" $name [expr {$y / $dbu}] $edge]
      }
      if {$edge in {north south} && ($x < $width / 4.0 || $x > 3.0 * $width / 4.0)} {
        fail [format "pin %s is at x = %.2f um, outside the centre half of the %s edge" $name [expr {$x / $dbu}] $edge]
      }
    }
  }
  if {$shapes == 0} { fail "pin $name has no shape" }
}
foreach name [dict keys $ports] {
  if {$name ni $seen} { fail "port $name has no pin in the abstract" }
}
dict for {group rule} $groups {
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  puts "views_abstract: $group, $count pins on the [lindex $rule 0] edge on [lindex $rule 1]"
  if {$count != [lindex $rule 2]} { fail "$group has $count pins, not [lindex $rule 2]" }
}

# check the supply pins against the chip's met5 straps
# The chip's straps are 3.2 um wide, VDD and VSS alternate every 50 um, and the first VDD
# is centred 25 um above the lower edge. Short met5 pieces that reach neither side edge
# join the macros' met4 stubs in the channels. The chip cannot reach them under the
# met5 obstruction, so they are counted but not held to the grid.
set strap_width [expr {round(3.2 * $dbu)}]
set pitch [expr {round(100.0 * $dbu)}]
foreach {name use first} {VDD POWER 25.0 VSS GROUND 75.0} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
    continue
  }
  set mterm [dict get $supplies $name]
  if {[$mterm getSigType] ne $use} { fail "$name is [$mterm getSigType], not $use" }
  set first_centre [expr {round($first * $dbu)}]
  set straps {}
  set ends 0
  set inner 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set where [format "%s shape at y = %.3f um" $name [expr {$centre / double($dbu)}]]
      if {$layer ne "met5"} {
        fail "$where is on $layer, not met5"
        continue
      }
      if {[$box getDY] != $strap_width} {
        fail [format "%s is %.3f um high, not 3.2 um" $where [expr {[$box getDY] / double($dbu)}]]
        continue
      }
      if {[$box xMin] > 0 && [$box xMax] < $width} {
        incr inner
        continue
      }
      if {($centre - $first_centre) % $pitch != 0} {
        fail "$where reaches the edge off the chip's grid"
        continue
      }
      if {[$box xMin] == 0 && [$box xMax] == $width} {
        dict set straps $centre 1
      } else {
        incr ends
      }
    }
  }

  # require a full-width strap at every grid position inside the die
  set missing {}
  for {set centre $first_centre} {$centre + $strap_width / 2 <= $height} {incr centre $pitch} {
    if {![dict exists $straps $centre]} { lappend missing [format %.1f [expr {$centre / double($dbu)}]] }
  }
  if {[llength $missing]} { fail "$name has no full-width strap at y = [join $missing {, }] um" }
  puts "views_abstract: $name, [dict size $straps] straps across the block, $ends edge pieces, $inner inner pieces"
}

# check that the whole outline is blocked on every routing layer
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
foreach layer {li1 met1 met2 met3 met4 met5} {
  if {![dict exists $blocked $layer]} { fail "$layer is not blocked over the whole outline" }
}
puts "views_abstract: blocked over the outline on [join [dict keys $blocked] {, }]"

finish
