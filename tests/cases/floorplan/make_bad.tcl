# Broken floorplan for the floorplan rules

read_db $::env(TDI_GOOD_DB)
set block [ord::get_db_block]

# turn a west macro back to R0, so that its pins face the west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set turned $inst
    break
  }
}
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation {*}$location
$turned setPlacementStatus FIRM
puts "make_bad: [$turned getName] turned to R0"

# lower an east macro by 3 um, off the 6.9 um grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0" && $inst ne $turned} {
    set lowered $inst
    break
  }
}
lassign [$lowered getLocation] x y
$lowered setPlacementStatus PLACED
$lowered setLocation $x [expr {$y - 3000}]
$lowered setPlacementStatus FIRM
puts "make_bad: [$lowered getName] lowered by 3 um"

# move in_valid to the north edge
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set die [$block getDieArea]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm in_valid]]
odb::dbBox_create $pin $layer [expr {$x - 140}] [expr {[$die yMax] - 1000}] [expr {$x + 140}] [$die yMax]
$pin setPlacementStatus PLACED
puts "make_bad: in_valid moved to the north edge"

# widen the die by 10 um, off the frozen outline
set die [$block getDieArea]
set wider [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10000}] [$die yMax]]
$block setDieArea $wider
puts "make_bad: die widened by 10 um"

write_db $::env(TDI_BAD_DB)
