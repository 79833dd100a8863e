# Mulanje-TDI global placement

source flow/load.tcl
source flow/settings.tcl
tdi_open pdn

set block [ord::get_db_block]

# replace flops by scan flops
# Chains are stitched after the tree. Until then each scan flop takes scan_en on its
# enable and its own output on its scan input, so that no input floats and the enable
# net is buffered as it will be.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  set output [$inst findITerm Q]
  if {$scan_input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  $scan_input connect [$output getNet]
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
set plain_flops [llength [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*df*" ]]
puts "flow: $scan_flops scan flops of $plain_flops flops"

# copy each register gate for every few of its registers
# A copy of a gate drives only a few registers in the tree (flow/cts.tcl), so the
# registers of a copy must be placed together. Placed by its one large net, a gate's
# registers spread out: in the first gated placement a copy found 2.2 registers on
# average within 25 um, and the 2,524 copies loaded the taps late. Each copy made here
# clocks cts_gate_cluster_size registers in name order (the bits of one register lie
# together), and its small clock net keeps them together in placement.
set copy_master [[ord::get_db] findMaster $cts_gate_copy_cell]
set placed_copies 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  if {[string match u_clocking* [$inst getName]] || [string match *u_exchange_* [$inst getName]]} continue
  set gate_net [[$inst findITerm GCLK] getNet]
  set registers [lsort -dictionary -index 0 [lmap iterm [$gate_net getITerms] {
    expr {[$iterm isInputSignal] ? [list [[$iterm getInst] getName] $iterm] : [continue]}
  }]]
  set index 0
  for {set first $cts_gate_cluster_size} {$first < [llength $registers]} {incr first $cts_gate_cluster_size} {
    incr index
    set copy [odb::dbInst_create $block $copy_master [$inst getName]_copy$index]
    foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set copy_net [odb::dbNet_create $block [$inst getName]_copy${index}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach entry [lrange $registers $first [expr {$first + $cts_gate_cluster_size - 1}]] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr placed_copies
  }
}
puts "flow: $placed_copies copies of the register gates before placement"

# check the constraints and supplies
tdi_check_constraints global_place
global_connect
tdi_check_supplies

# Time the placement with each copy's clock pin a stage ahead of its registers' (see
# tdi_copy_lead), so that the clock-gating checks read here what they read after the tree.
tdi_copy_lead

# place
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# draw each copy's registers together
# Small clock nets alone did not keep a copy's registers together: with a copy for every
# eight registers, a copy found 4.3 of them within 60 um after placement, and the copies and
# leaves came to 1,607 loads under the taps. Each copy group (the copy and its registers)
# is drawn here to its registers' centroid as one compact block, held fixed while the
# placer moves the rest of the logic from the first placement, and then released for
# legalization. A group whose block would overlap a macro or a channel blockage is left
# where it is; the clock tree splits such a group by place and reports it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keep_out [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend keep_out [$blockage getBBox] }
proc overlaps_keep_out {x0 y0 x1 y1} {
  global keep_out place_draw_clearance dbu
  set clearance [expr {round($place_draw_clearance * $dbu)}]
  foreach box $keep_out {
    if {$x1 + $clearance > [$box xMin] && $x0 - $clearance < [$box xMax] &&
        $y1 + $clearance > [$box yMin] && $y0 - $clearance < [$box yMax]} { return 1 }
  }
  return 0
}
set dbu [$block getDbUnitsPerMicron]
set drawn {}
set groups 0
set left 0
set moved_sum 0.0
set moved_most 0.0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  if {[string match u_clocking* [$inst getName]] || [string match *u_exchange_* [$inst getName]]} continue
  incr groups
  set registers [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  set sum_x 0.0
  set sum_y 0.0
  set widest 0
  foreach register $registers {
    set box [$register getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set widest [expr {max($widest, [[$register getMaster] getWidth])}]
  }
  set count [llength $registers]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  # columns of registers with room between them for the logic, rows on the row grid
  set columns [expr {max(1, round(sqrt($count * $row_height / double($widest))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set pitch [expr {int(ceil($widest * $place_draw_spread / $site_width)) * $site_width}]
  set copy_width [[$inst getMaster] getWidth]
  set block_width [expr {$columns * $pitch + $copy_width}]
  set x0 [expr {[$core xMin] + int(round(($centre_x - $block_width / 2.0 - [$core xMin]) / $site_width)) * $site_width}]
  set y0 [expr {[$core yMin] + int(round(($centre_y - $rows * $row_height / 2.0 - [$core yMin]) / $row_height)) * $row_height}]
  set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $block_width))}]
  set y0 [expr {max([$core yMin], min($y0, [$core yMax] - $rows * $row_height))}]
  if {[overlaps_keep_out $x0 $y0 [expr {$x0 + $block_width}] [expr {$y0 + $rows * $row_height}]]} {
    incr left
    continue
  }
  set index 0
  foreach register [lsort -command {apply {{a b} {
      expr {[[$a getBBox] yMin] - [[$b getBBox] yMin] != 0 ? [[$a getBBox] yMin] - [[$b getBBox] yMin] :
            [[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $registers] {
    set box [$register getBBox]
    set x [expr {$x0 + ($index % $columns) * $pitch}]
    set y [expr {$y0 + ($index / $columns) * $row_height}]
    set moved [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    set moved_sum [expr {$moved_sum + $moved}]
    set moved_most [expr {max($moved_most, $moved)}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend drawn $register
    incr index
  }
  $inst setLocation [expr {$x0 + $columns * $pitch}] [expr {$y0 + ($rows / 2) * $row_height}]
  $inst setPlacementStatus FIRM
  lappend drawn $inst
}
puts [format "flow: %d of %d copy groups drawn together, %d left by a macro or channel; registers moved %.1f um on average, at most %.1f um" \
  [expr {$groups - $left}] $groups $left [expr {$moved_sum / max(1, [llength $drawn] - $groups + $left)}] $moved_most]
# The placer starts again from the first placement, with the groups held: the logic
# around them follows their registers, and cells on their places move aside. (Placed again
# from scratch around the held groups, the logic came out at -3.29 ns of setup.)
global_placement -skip_initial_place -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst $drawn { $inst setPlacementStatus PLACED }

# connect the placer's repair buffers
global_connect
tdi_check_supplies

tdi_save global_place
