# Mulanje-TDI: the wide-rule clock nets' global routes against their pins
#
# tdi_check_wide_guides GUIDES NETS SHARE FLOOR
#   GUIDES  a guide file written by write_guides
#   NETS    names of the nets to judge
#   SHARE   how far a net's guides may reach beyond the box of its pins, as a
#           share of the box's longer side
#   FLOOR   the reach in um that is always allowed
# Prints one line a net and returns the names of the nets whose guides reach
# further. A net of NETS that has no pins or no guides in the file counts as a
# failure too, so that a missing or unread file never passes.
#
# A clock branch is a short net between a few large buffers. Routed incrementally
# into a full grid, one such net went round the congestion to 500 um beyond its
# pins and took 2.66 mm of wire, which no timing estimate before the detailed
# route showed. This check stops the stage ahead of the detailed route instead.

proc tdi_read_guide_boxes {guides nets} {
  set wanted [dict create]
  foreach name $nets { dict set wanted $name 1 }
  set boxes [dict create]
  set file [open $guides]
  set net ""
  set inside 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq "("} { set inside 1; continue }
    if {$line eq ")"} { set inside 0; set net ""; continue }
    if {!$inside} {
      set net [expr {[dict exists $wanted $line] ? $line : ""}]
      continue
    }
    if {$net eq ""} continue
    set fields [split $line]
    if {[llength $fields] < 5} { error "check_wide_guides: unreadable guide line '$line' of net $net in $guides" }
    lassign $fields x0 y0 x1 y1
    if {[dict exists $boxes $net]} {
      lassign [dict get $boxes $net] bx0 by0 bx1 by1
      dict set boxes $net [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    } else {
      dict set boxes $net [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

proc tdi_check_wide_guides {guides nets share floor} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set guide_boxes [tdi_read_guide_boxes $guides $nets]
  set failed {}
  foreach name $nets {
    set net [$block findNet $name]
    set pins {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $pins] || ![dict exists $guide_boxes $name]} {
      puts "flow: wide guide $name has [llength $pins] pins and [expr {[dict exists $guide_boxes $name] ? {guides} : {no guides}}]"
      lappend failed $name
      continue
    }
    set px0 Inf; set py0 Inf; set px1 -Inf; set py1 -Inf
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      set px0 [expr {min($px0, $x0)}]; set py0 [expr {min($py0, $y0)}]
      set px1 [expr {max($px1, $x1)}]; set py1 [expr {max($py1, $y1)}]
    }
    lassign [dict get $guide_boxes $name] gx0 gy0 gx1 gy1
    set beyond [expr {max($px0 - $gx0, $py0 - $gy0, $gx1 - $px1, $gy1 - $py1, 0) / double($dbu)}]
    set reach [expr {max($floor, $share * max($px1 - $px0, $py1 - $py0) / double($dbu))}]
    set verdict [expr {$beyond > $reach ? "over" : "within"}]
    puts [format "flow: wide guide %s pins (%.1f %.1f %.1f %.1f) guides (%.1f %.1f %.1f %.1f) beyond by %.1f um, %s %.1f um" \
      $name {*}[lmap v [list $px0 $py0 $px1 $py1 $gx0 $gy0 $gx1 $gy1] {expr {$v / double($dbu)}}] $beyond $verdict $reach]
    if {$beyond > $reach} { lappend failed $name }
  }
  return $failed
}
