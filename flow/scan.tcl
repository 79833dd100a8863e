# Mulanje-TDI scan chains

source flow/load.tcl
source flow/settings.tcl
tdi_open cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a register's clock up the tree to the branch, or divider gate, that it hangs on.
# A register gate is passed through to its clock. The gates of the exchange groups are
# fed from the root, so their registers count as a branch of their own at the gate's feed.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match clock_branch_* [$source getName]]} { return [list [$source getName] clk_core] }
    if {[regexp {^clock_gate_(.*)_local$} [$source getName]]} { return [list [$source getName] clk_core] }
    if {[string match *sdlclkp* [[$source getMaster] getName]]} {
      if {[string match u_clocking* [$source getName]]} { return [list [$net getName] [$net getName]] }
      set net [[$source findITerm CLK] getNet]
      continue
    }
    set net [[$source findITerm A] getNet]
  }
  error "scan: [$inst getName] hangs on no branch of the clock tree"
}

# Follow a net back through buffers and report whether an input port drives it.
proc from_port {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *__buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# collect the scan flops by branch
set branches {}
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [clock_branch $inst] branch clock
  lassign [$inst getLocation] x y
  dict lappend branches $branch [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock]
  incr flops
}
puts "flow: $flops scan flops on [dict size $branches] branches"

# order the branches
# The walk starts in the south-west corner with clk_eq, crosses the south row to clk_dm,
# and then snakes north row by row, so that each chain stays within few branches.
proc branch_rank {name} {
  global block
  if {$name eq "clk_eq"} { return [list 0 -1] }
  if {$name eq "clk_dm"} { return [list 0 2] }
  # An exchange group sits beside its port stage, at the south ends of the west and east edges.
  if {[string match clock_gate_* $name]} {
    set gate_x [lindex [[$block findInst $name] getLocation] 0]
    set root_x [lindex [[$block findInst clock_root] getLocation] 0]
    return [list 0 [expr {$gate_x < $root_x ? -0.5 : 1.5}]]
  }
  regexp {clock_branch_(\d+)_(east|west)} $name -> row side
  set eastward [expr {$row % 2 == 0}]
  return [list $row [expr {($side eq "east") == $eastward}]]
}
set walk [lsort -command {apply {{a b} {
  lassign [branch_rank $a] row_a order_a
  lassign [branch_rank $b] row_b order_b
  if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
  return [expr {$order_a < $order_b ? -1 : $order_a > $order_b}]
}}} [dict keys $branches]]

# order the flops within each branch
# Columns of scan_column_width are taken in the direction of travel, alternately
# upward and downward, so that each link is short.
set order {}
foreach branch $walk {
  set row [lindex [branch_rank $branch] 0]
  set eastward [expr {$row % 2 == 0}]
  set columns {}
  foreach entry [dict get $branches $branch] {
    set column [expr {int([lindex $entry 1] / $scan_column_width)}]
    dict lappend columns [expr {$eastward ? $column : -$column}] [concat $entry $branch]
  }
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
}

# cut the walk into balanced chains
# A chain must end on a flop of a clk_core branch that no input port feeds, so that its
# scan output leaves no synchronizer's first stage, and so its output budget counts from
# clk_core.
proc safe_end {entry} {
  lassign $entry inst x y clock branch
  if {$clock ne "clk_core" || ![string match clock_branch_* $branch]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    if {[from_port [$iterm getNet]]} { return 0 }
  }
  return 1
}
# Where the cut falls on another flop, the nearest safe flop before it moves to the end.
set ends {}
for {set chain 1} {$chain <= $scan_chains} {incr chain} {
  set end [expr {round($chain * [llength $order] / double($scan_chains)) - 1}]
  set safe $end
  while {![safe_end [lindex $order $safe]]} { incr safe -1 }
  if {$safe != $end} {
    set entry [lindex $order $safe]
    set order [linsert [lreplace $order $safe $safe] $end $entry]
  }
  lappend ends $end
}

# make a buffer beside a port
proc port_buffer {bterm name} {
  global scan_port_buffer
  set master [[ord::get_db] findMaster $scan_port_buffer]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMax] + 2720}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Write names as the timer prints them, without the netlist's escapes.
proc plain {name} { return [string map {\\ {}} $name] }

# stitch
set report [open [tdi_report scan_chains.txt] w]
puts $report "# chain position instance clock cell"
set start 0
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [lindex $ends $chain]

  # buffer scan_in, which the RTL leaves unread
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [port_buffer $scan_in scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm X] connect $previous

  set previous_entry ""
  set position 0
  foreach entry [lrange $order $start $end] {
    lassign $entry inst x y clock branch

    # Put a lockup latch between branches. It is open while the launching flop's clock is
    # low, so the next flop sees the data half a cycle late, whatever the skew between them.
    if {$previous_entry ne "" && [lindex $previous_entry 4] ne $branch} {
      set launcher [lindex $previous_entry 0]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] scan_lockup_${chain}_$position]
      $latch setLocation {*}[$launcher getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$launcher findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_${position}_q]
      [$latch findITerm Q] connect $previous
      puts $report "$chain $position [plain [$latch getName]] [lindex $previous_entry 3] $scan_lockup_cell"
      incr position
      incr latches
    }

    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block scan_q_[$inst getId]] }
    set previous [$output getNet]
    puts $report "$chain $position [plain [$inst getName]] $clock [[$inst getMaster] getName]"
    incr position
    set previous_entry $entry
  }

  # drive scan_out from the last flop in place of its tie cell
  set output_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set tied [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $previous
  if {[llength [$tied getITerms]] == 1} {
    set tie [[$tied getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "flow: chain $chain has [expr {$end - $start + 1}] flops, from [[lindex $order $start 0] getName] to [[lindex $order $end 0] getName]"
  set start [expr {$end + 1}]
}
close $report
if {$start != [llength $order]} { error "scan: [expr {[llength $order] - $start}] flops left out of the chains" }
puts "flow: $latches lockup latches, chain order in [tdi_report scan_chains.txt]"

# legalize
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
tdi_check_supplies

tdi_save scan
