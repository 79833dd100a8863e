# Mulanje-TDI clock tree

source flow/load.tcl
source flow/settings.tcl
tdi_open place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Taps of more than this many sinks are split, so that every tap's tree has the same
# depth: in closure_e767b70 the taps of over 200 sinks got a level more and were the
# latest by 0.1 to 0.15 ns.
set cts_tap_max_sinks 190
# A tap whose sinks are on average this much earlier than the reference tap's gets a
# buffer after it (see the trim below).
set cts_trim_threshold 0.18
# A tap's ungated registers get a tree of their own only if there are this many (see
# the taps below).
set cts_tap_least_leaf_sinks 4
set cts_small_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set small_leaves 0
# A branch line drives at most this many taps (see the branches below).
set cts_branch_max_taps 8
# An ungated exchange register more than the margin from a partner's clock moves to a
# leaf within the reach (see the exchange registers below).
set cts_exchange_margin 0.3
set cts_exchange_reach 300.0

# The net takes its driver's name with a suffix. A net named exactly as its buffer
# makes the written Verilog declare one name twice, and a SPEF read back then loses the net.
proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Place one trunk buffer centred on (x, y) in um, between the two nets given.
proc add_clock_buffer {name x y input output} {
  global dbu cts_trunk_buffer
  set master [[ord::get_db] findMaster $cts_trunk_buffer]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# find the root pin and the sinks
set clock_port [$block findBTerm clk_core]
set root_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
# The divider gates (in tdi_clocking) and the register gates of the groups that exchange
# data with clk_eq or clk_dm (u_exchange_*) are fed from the root. The other register
# gates are copied into the tree's leaves below.
set sinks {}
set gates {}
set register_gates {}
set sram_clocks {}
foreach iterm [$root_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match *sdlclkp* [$master getName]]} {
    if {[string match u_clocking* [$inst getName]] || [string match *u_exchange_* [$inst getName]]} {
      lappend gates $iterm
    } else {
      lappend register_gates $iterm
    }
  } elseif {[$master isBlock]} {
    lappend sram_clocks $iterm
  } else {
    lappend sinks $iterm
  }
}
puts "flow: [llength $sinks] registers, [llength $sram_clocks] SRAMs, [llength $gates] gates fed from the root\
  and [llength $register_gates] register gates on the port net"

# find the clk_core registers that exchange data with clk_eq or clk_dm
# They are found as the clock report finds them, from the timed paths between the clocks,
# here before the tree is built (see the exchange registers below).
proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}
set exchange {}
foreach {from to} {clk_core clk_eq clk_eq clk_core clk_core clk_dm clk_dm clk_core} {
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch [register_clock_pin [get_property $path_end startpoint]]
    set capture [register_clock_pin [get_property $path_end endpoint]]
    if {$launch eq "" || $capture eq ""} continue
    lassign [expr {$from eq "clk_core" ? [list $launch $capture] : [list $capture $launch]}] core other
    dict lappend exchange [get_full_name $core] [get_full_name $other]
  }
}
puts "flow: [dict size $exchange] clk_core registers exchange data with clk_eq or clk_dm"

# copy each register gate into clusters of its registers
# A copy takes the place of a leaf buffer: its clock comes from the tap and it drives its
# registers alone. sdlclkp_4 is a weaker driver than the leaf buffer (0.44 ns at ss at
# 25 fF against the leaf's 0.38 ns at 45 fF), so each copy drives at most
# cts_gate_cluster_size registers within cts_gate_cluster_reach of the first.
proc gate_clusters {entries} {
  global cts_gate_cluster_size cts_gate_cluster_reach
  set clusters {}
  set remaining [lsort -real -index 1 $entries]
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] seed seed_x seed_y
    set ranked [lsort -real -index 3 [lmap entry $remaining {
      lassign $entry iterm x y
      list $iterm $x $y [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
    }]]
    set cluster {}
    set rest {}
    foreach entry $ranked {
      if {[llength $cluster] < $cts_gate_cluster_size && [lindex $entry 3] <= $cts_gate_cluster_reach} {
        lappend cluster [lrange $entry 0 2]
      } else {
        lappend rest [lrange $entry 0 2]
      }
    }
    lappend clusters $cluster
    set remaining [lsort -real -index 1 $rest]
  }
  return $clusters
}

set copy_master [[ord::get_db] findMaster $cts_gate_copy_cell]
set gated_entries {}
set copies {}
set copied_registers 0
set split_groups 0
set copy_counts {}
set copy_reaches {}
foreach gate $register_gates {
  set gate_inst [$gate getInst]
  set gate_net [[$gate_inst findITerm GCLK] getNet]
  set entries {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend entries [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {![llength $entries]} { error "cts: register gate [$gate_inst getName] drives nothing" }
  # The gate itself becomes the first copy, so that the RTL's instance stays.
  set index 0
  set clusters [gate_clusters $entries]
  if {[llength $clusters] > 1} { incr split_groups }
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate_inst
      $copy swapMaster $copy_master
      set copy_net $gate_net
      $copy_net setSigType CLOCK
    } else {
      set copy [odb::dbInst_create $block $copy_master [$gate_inst getName]_split$index]
      [$copy findITerm GATE] connect [[$gate_inst findITerm GATE] getNet]
      [$copy findITerm SCE] connect [[$gate_inst findITerm SCE] getNet]
      set copy_net [add_clock_net [$copy getName]]
      [$copy findITerm GCLK] connect $copy_net
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $cluster {
      lassign $entry iterm x y
      if {$index > 0} {
        $iterm disconnect
        $iterm connect $copy_net
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend gated_entries [list [$copy findITerm CLK] $x $y [$copy getName]]
    }
    set count [llength $cluster]
    set reach 0.0
    foreach entry $cluster {
      lassign $entry iterm x y
      set reach [expr {max($reach, abs($x - $sum_x / $count) + abs($y - $sum_y / $count))}]
    }
    lappend copy_counts $count
    lappend copy_reaches $reach
    $copy setLocation [expr {round($sum_x / $count * $dbu) - [$copy_master getWidth] / 2}] \
      [expr {round($sum_y / $count * $dbu)}]
    $copy setPlacementStatus PLACED
    lappend copies $copy
    incr copied_registers $count
    incr index
  }
}
puts "flow: [llength $copies] copies of [llength $register_gates] register gates for $copied_registers registers"
# registers per copy and the farthest register from its copy's place (Manhattan)
set ranked_counts [lsort -integer $copy_counts]
set ranked_reaches [lsort -real $copy_reaches]
puts [format "flow: registers per copy median %d, tenth percentile %d; farthest register from its copy median %.1f um, largest %.1f um; %d of %d groups split by place" \
  [lindex $ranked_counts [expr {[llength $ranked_counts] / 2}]] \
  [lindex $ranked_counts [expr {[llength $ranked_counts] / 10}]] \
  [lindex $ranked_reaches [expr {[llength $ranked_reaches] / 2}]] [lindex $ranked_reaches end] \
  $split_groups [llength $register_gates]]

# sort the sinks into rows and sides
# Each row of the floorplan gets one east and one west branch off the trunk. A sink
# belongs to the branch whose line runs nearest it.
proc row_of {y} {
  global core_bottom cts_row_pitch
  return [expr {max(0, int(($y - $core_bottom) / $cts_row_pitch))}]
}

proc row_line {row} {
  global core_bottom cts_row_pitch
  return [expr {$core_bottom + ($row + 0.5) * $cts_row_pitch}]
}

# A gated register counts at its own place, under its copy's clock pin, so that the taps
# hold as many registers as without gates.
set branch_sinks {}
set sink_entries [lmap iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ""
}]
foreach entry [concat $sink_entries $gated_entries] {
  lassign $entry iterm x y copy
  set side [expr {$x < $trunk_x ? "west" : "east"}]
  dict lappend branch_sinks [list [row_of $y] $side] $entry
}

# Move the sinks of a branch smaller than one leaf to the nearest branch on its side
# in the next row up or down. A branch of fewer sinks than a full tap keeps them: the
# 84 registers of the bottom row's west side, moved up to the next row, hung 250 um
# below their tap and came 0.2 ns after the reference tap on placement parasitics.
set cts_branch_min_sinks $cts_leaf_cluster_size
foreach key [dict keys $branch_sinks] {
  set entries [dict get $branch_sinks $key]
  if {[llength $entries] >= $cts_branch_min_sinks} continue
  lassign $key row side
  set neighbours [lmap other [list [list [expr {$row - 1}] $side] [list [expr {$row + 1}] $side]] {
    expr {[dict exists $branch_sinks $other] ? $other : [continue]}
  }]
  if {![llength $neighbours]} continue
  dict unset branch_sinks $key
  foreach entry $entries {
    set y [lindex $entry 2]
    set nearest [lindex [lsort -real -index 1 [lmap other $neighbours {
      list $other [expr {abs([row_line [lindex $other 0]] - $y)}]
    }]] 0 0]
    dict lappend branch_sinks $nearest $entry
  }
  puts "flow: [llength $entries] sinks of row $row $side moved to the next rows"
}

# group each branch's sinks into taps
# Sinks are binned by distance from the trunk, and neighbouring bins are merged outward
# while a tap has too few sinks and stays narrow, so that the trees below the taps come
# out at the same depth.
proc branch_taps {entries} {
  global trunk_x cts_tap_pitch cts_tap_min_sinks cts_tap_span
  set bins {}
  foreach entry $entries {
    dict lappend bins [expr {int(abs([lindex $entry 1] - $trunk_x) / $cts_tap_pitch)}] $entry
  }
  set taps {}
  set current {}
  set first 0
  foreach bin [lsort -integer [dict keys $bins]] {
    if {[llength $current] && ($bin - $first + 1) * $cts_tap_pitch > $cts_tap_span} {
      lappend taps $current
      set current {}
    }
    if {![llength $current]} { set first $bin }
    lappend current {*}[dict get $bins $bin]
    if {[llength $current] >= $cts_tap_min_sinks} {
      lappend taps $current
      set current {}
    }
  }
  if {[llength $taps] && [llength $current] < $cts_tap_min_sinks / 2} {
    lset taps end [concat [lindex $taps end] $current]
  } elseif {[llength $current]} {
    lappend taps $current
  }
  return $taps
}

# take every sink off the port net
foreach iterm [concat $sinks $gates $register_gates $sram_clocks] { $iterm disconnect }

# build the root, the feed and the trunk
# The root buffer stands beside the pin, because the port's own driver is weak. It feeds
# two buffers at the middle of the trunk, which drive its lower and its upper half, so
# that every branch buffer sees nearly the same arrival and slew. Driven from the bottom
# end, the 1.6 mm trunk (2.4 kohm and 0.26 pF in sign-off's extraction at ss) reached
# the lowest branch 0.07 ns and the highest 0.48 ns after the root, with 0.47 to 1.0 ns
# of slew at the branch inputs, and the bottom row's registers were clocked 0.77 ns
# before the mean of the port registers (closure_e767b70).
set branch_rows [lsort -integer -unique [lmap key [dict keys $branch_sinks] { lindex $key 0 }]]
set trunk_middle [expr {([row_line [lindex $branch_rows 0]] + [row_line [lindex $branch_rows end]]) / 2.0}]
set feed_net [add_clock_net clock_feed]
set lower_net [add_clock_net clock_trunk_lower]
set upper_net [add_clock_net clock_trunk_upper]
set root [add_clock_buffer clock_root $trunk_x [expr {$core_bottom + 2.72}] $root_net $feed_net]
set lower [add_clock_buffer clock_trunk_lower $trunk_x [expr {$trunk_middle - 2.72}] $feed_net $lower_net]
set upper [add_clock_buffer clock_trunk_upper $trunk_x [expr {$trunk_middle + 2.72}] $feed_net $upper_net]
puts [format "flow: trunk driven both ways from y = %.1f um, between the branch rows %d and %d" $trunk_middle \
  [lindex $branch_rows 0] [lindex $branch_rows end]]
set wide_nets [list $feed_net $lower_net $upper_net]
set tap_nets {}
set tree_taps {}
set copy_votes {}
set stragglers {}
set fixed [list $root $lower $upper]

# feed each divider gate from the root
# The gates sit beside their registers at the bottom corners, 0.9 to 1.1 mm from the
# trunk, and their trees take two stages more than a tap's registers (gate and root).
# Hung on a register branch, the clk_eq gate loaded it with 1.4 mm of wire and clocked
# clk_eq 0.45 ns and clk_dm up to 0.7 ns after the clk_core registers; fed from the
# trunk by a buffer of its own, clk_eq came at 3.04 ns and clk_dm at up to 3.12 ns, over
# the 3.0 ns cap (placement parasitics at ss). So each gate's feed leaves the root's own
# net beside the root, one trunk stage ahead of the branches, and one buffer beside the
# gate drives it over a short wire.
foreach gate $gates {
  set gate_inst [$gate getInst]
  lassign [$gate getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  regsub {^u_(.*)_gate$} [lindex [split [$gate_inst getName] /.] end-1] {\1} short_name
  set name clock_gate_$short_name
  set offset [expr {$x < $trunk_x ? -12.0 : 12.0}]
  set gate_net [add_clock_net $name]
  set local_net [add_clock_net ${name}_local]
  lappend fixed [add_clock_buffer $name [expr {$trunk_x + $offset}] [expr {$core_bottom + 2.72}] $feed_net $gate_net]
  lappend fixed [add_clock_buffer ${name}_local $x [expr {$y + 2.72}] $gate_net $local_net]
  $gate connect $local_net
  lappend wide_nets $gate_net
  # The exchange gate is the RTL's smallest gate (sdlclkp_1), which drives the root of
  # its group's tree. In the second gated attempt a far group split off that root loaded
  # it and clocked the head registers at 3.71 ns. It takes the copies' cell, as the
  # divider gates are (sdlclkp_4).
  if {[[$gate_inst getMaster] getName] ne $cts_gate_copy_cell} { $gate_inst swapMaster $copy_master }
  puts [format "flow: %s fed from the root by %s" [$gate_inst getName] $name]
}

# build the branches and taps
foreach key [lsort -dictionary [dict keys $branch_sinks]] {
  lassign $key row side
  set line [row_line $row]
  set offset [expr {$side eq "west" ? -12.0 : 12.0}]
  set trunk_net [expr {$line <= $trunk_middle ? $lower_net : $upper_net}]

  set index 0
  set registers 0
  # split the taps that are too large, by height
  # A tap drives its copies and the leaves that the tree builder makes for its other
  # registers (about ten each). In the first gated arrangement taps of 40 to 90 such
  # loads came 0.3 ns late and clocked the latest registers at 3.45 ns, so a tap is
  # also split to drive at most cts_tap_max_loads. A split part's buffer stands at the
  # part's centre and not on the branch line.
  set taps {}
  foreach tap [branch_taps [dict get $branch_sinks $key]] {
    set tap_copies {}
    set tap_registers 0
    foreach entry $tap {
      lassign $entry iterm x y copy
      if {$copy eq ""} { incr tap_registers } else { dict set tap_copies $copy 1 }
    }
    set loads [expr {[dict size $tap_copies] + int(ceil($tap_registers / double($cts_leaf_registers)))}]
    set parts [expr {max(int(ceil([llength $tap] / double($cts_tap_max_sinks))), \
      int(ceil($loads / double($cts_tap_max_loads))))}]
    if {$parts <= 1} {
      lappend taps [list $tap 0]
      continue
    }
    set sorted [lsort -real -index 2 $tap]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      lappend taps [list [lrange $sorted $first [expr {$first + $size - 1}]] 1]
    }
  }
  # drive the branch's taps from one line for every cts_branch_max_taps of them
  # In the first arrangement of the second gated attempt the leaf level's 1,100 loads
  # came to 87 taps, and the branch lines of the input unit's rows drove 13 and 15 taps
  # (1.1: at most 8). Their taps' registers came 0.2 to 0.3 ns after the others'. The
  # taps of such a branch are cut by distance from the trunk into lines of at most
  # cts_branch_max_taps, each with its own buffer beside the trunk, so that each line
  # carries no more taps than 1.1's did.
  set taps [lsort -real -index 2 [lmap tap_entry $taps {
    lassign $tap_entry tap split
    set far 0.0
    foreach entry $tap { set far [expr {$far + abs([lindex $entry 1] - $trunk_x)}] }
    list $tap $split [expr {$far / max(1, [llength $tap])}]
  }]]
  set lines [expr {max(1, int(ceil([llength $taps] / double($cts_branch_max_taps))))}]
  set per_line [expr {int(ceil([llength $taps] / double($lines)))}]
  set line_nets {}
  for {set part 0} {$part < $lines} {incr part} {
    set name [expr {$part == 0 ? "clock_branch_${row}_$side" : "clock_branch_${row}_${side}_$part"}]
    set net [add_clock_net $name]
    lappend fixed [add_clock_buffer $name [expr {$trunk_x + $offset}] [expr {$line + $part * 2 * 2.72}] $trunk_net $net]
    lappend wide_nets $net
    lappend line_nets $net
  }
  if {$lines > 1} { puts "flow: branch ${row} $side drives [llength $taps] taps from $lines lines" }
  set tap_number 0
  foreach tap_entry $taps {
    lassign $tap_entry tap split
    set branch_net [lindex $line_nets [expr {$tap_number / $per_line}]]
    incr tap_number
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach entry $tap {
      lassign $entry iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} continue

    # Hang a group too small to get a tree of its own on a leaf, as the SRAMs are, and
    # its copies on the nearest tap.
    if {$count < $cts_tap_least_sinks} {
      foreach entry $tap {
        lassign $entry iterm x y copy
        if {$copy eq ""} { lappend stragglers $iterm }
      }
      continue
    }
    set name clock_tap_${row}_${side}_$index
    set tap_net [add_clock_net $name]
    set tap_y [expr {$split ? $sum_y / $count : $line}]
    lappend fixed [add_clock_buffer $name [expr {$sum_x / $count}] $tap_y $branch_net $tap_net]
    # A tap's ungated registers get a tree of their own below it only if there are at
    # least cts_tap_least_leaf_sinks of them. The tree builder skips a net of one sink and
    # builds a lone root over two or three, whose removal below leaves them on the tap
    # net: in the first tree of the second gated attempt five such registers were clocked
    # a stage early (2.181 to 2.301 ns, against 2.45 ns for the next). Fewer get one leaf
    # buffer at their centre instead. (Hung on the nearest leaf below no gate, as the
    # stragglers are, they hung up to 830 um away where the taps hold mostly copies.)
    set ungated [lmap entry $tap { expr {[lindex $entry 3] eq "" ? [lindex $entry 0] : [continue]} }]
    if {[llength $ungated] && [llength $ungated] < $cts_tap_least_leaf_sinks} {
      set leaf_x 0.0
      set leaf_y 0.0
      foreach iterm $ungated {
        lassign [$iterm getAvgXY] found x y
        set leaf_x [expr {$leaf_x + $x / double($dbu) / [llength $ungated]}]
        set leaf_y [expr {$leaf_y + $y / double($dbu) / [llength $ungated]}]
      }
      set leaf_master [[ord::get_db] findMaster $cts_small_leaf_buffer]
      set leaf [odb::dbInst_create $block $leaf_master leaf_$name]
      $leaf setLocation [expr {round($leaf_x * $dbu) - [$leaf_master getWidth] / 2}] [expr {round($leaf_y * $dbu)}]
      $leaf setPlacementStatus PLACED
      set leaf_net [add_clock_net leaf_$name]
      [$leaf findITerm A] connect $tap_net
      [$leaf findITerm X] connect $leaf_net
      foreach iterm $ungated { $iterm connect $leaf_net }
      incr small_leaves
      set ungated {}
    }
    set leaf_sinks 0
    foreach entry $tap {
      lassign $entry iterm x y copy
      if {$copy ne ""} {
        dict incr copy_votes [list $copy [$tap_net getName]]
      }
    }
    foreach iterm $ungated {
      $iterm connect $tap_net
      incr leaf_sinks
    }
    lappend tap_nets [$tap_net getName]
    if {$leaf_sinks} { lappend tree_taps [$tap_net getName] }
    incr index
    incr registers $count
  }
  puts [format "flow: clock_branch_%s_%s at y = %.1f um, %d taps, %d sinks" $row $side $line $index $registers]
}
puts "flow: $small_leaves taps' few ungated registers on a leaf buffer of their own"

# build the leaves below the taps and the gates
# Only the listed nets get a tree, so the trunk and branches stay as placed here.
set gated_nets {}
foreach gate $gates {
  lappend gated_nets [[[$gate getInst] findITerm GCLK] getNet]
}
set tree_roots [concat $tree_taps [lmap net $gated_nets { $net getName }]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_roots -buf_list $cts_leaf_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_leaf_cluster_size -sink_clustering_max_diameter $cts_leaf_cluster_diameter \
  -apply_ndr none
set_propagated_clock [all_clocks]

# take out the tree builder's root buffer below each tap
# The tree builder starts every tree with a buffer of its own, which the tap buffer
# drives alone: one more level, 0.29 to 0.31 ns at ss in closure_e767b70. On the
# placement of closure_5662e64 the registers then read 2.821 to 3.332 ns at ss on
# placement parasitics, over the 3.0 ns insertion cap. The tap buffer drives the tree's
# next level directly instead. The gates keep the root, which stands beside them: a
# divider gate (sdlclkp_4, the largest) that drove its leaves itself took 0.9 to 1.0 ns.
set dropped_roots 0
foreach name $tree_taps {
  set net [$block findNet $name]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {[string match clock_* [$inst getName]]} continue
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
  set output_net [[$inst findITerm X] getNet]
  if {$output_net eq "NULL" || [llength [$output_net getBTerms]]} continue
  set moved [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  # A root that drives registers itself is their leaf, and stays.
  set leaf_root 0
  foreach iterm $moved {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} { set leaf_root 1 }
  }
  if {$leaf_root} continue
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr dropped_roots
}
puts "flow: the tree builder's root buffer taken out below $dropped_roots of [llength $tree_taps] taps"

# hang each copy on the tap that holds most of its registers
# A copy whose registers fell only into groups too small for a tap goes to the nearest tap.
set copy_tap {}
dict for {key votes} $copy_votes {
  lassign $key copy tap
  if {![dict exists $copy_tap $copy] || $votes > [lindex [dict get $copy_tap $copy] 1]} {
    dict set copy_tap $copy [list $tap $votes]
  }
}
# A tap takes at most cts_tap_max_loads loads, its tree's first level and its copies
# counted as built. The split above counts a tap's leaves before the tree builder makes
# them, and in the first tree of the second gated attempt one tap came to 18 loads and
# clocked its copies' registers latest (2.934 ns). A copy whose tap is full goes to the
# nearest tap with room.
set tap_load_count {}
foreach name $tap_nets {
  set count 0
  foreach iterm [[$block findNet $name] getITerms] { if {[$iterm isInputSignal]} { incr count } }
  dict set tap_load_count $name $count
}
proc nearest_tap_with_room {x y} {
  global tap_nets tap_load_count cts_tap_max_loads block
  set best ""
  foreach name $tap_nets {
    if {[dict get $tap_load_count $name] >= $cts_tap_max_loads} continue
    lassign [[[$block findNet $name] getFirstOutput] getAvgXY] found tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: every tap holds $cts_tap_max_loads loads" }
  return $best
}
set far_copies 0
set moved_copies 0
# copies with the most votes are hung first
set ranked_copies [lsort -integer -decreasing -index 1 [lmap copy $copies {
  list $copy [expr {[dict exists $copy_tap [$copy getName]] ? [lindex [dict get $copy_tap [$copy getName]] 1] : 0}]
}]]
foreach entry $ranked_copies {
  set copy [lindex $entry 0]
  set clock_pin [$copy findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  if {[dict exists $copy_tap [$copy getName]]} {
    set tap [lindex [dict get $copy_tap [$copy getName]] 0]
    if {[dict get $tap_load_count $tap] >= $cts_tap_max_loads} {
      set tap [nearest_tap_with_room $x $y]
      incr moved_copies
    }
  } else {
    set tap [nearest_tap_with_room $x $y]
    incr far_copies
  }
  $clock_pin connect [$block findNet $tap]
  dict incr tap_load_count $tap
}
puts "flow: [llength $copies] copies on their taps, $far_copies of them on the nearest tap,\
  $moved_copies moved from a full tap"

# hang each SRAM and each straggler on the nearest leaf
# The tree builder gives a macro its own short branch and puts the registers beside it
# one level deeper, which clocked an SRAM 1 ns before its neighbours. A tap of a single
# register gets no tree and clocked it 0.4 ns before any other. Hung on a leaf of the
# register tree after it is built, each is clocked with the registers around it.
# Leaves below a clock gate are left out, because their clock is a divided one. On the
# 1.1 RTL a trial hung a staging SRAM on a clk_eq leaf.
proc below_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *sdlclkp* $master]} { return 1 }
    if {![string match sky130_fd_sc_hd__clkbuf_* $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} continue
  if {![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
  if {[below_gate $net]} continue
  set registers [lsearch -all -inline [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] CLK]
  if {![llength $registers]} continue
  lassign [$driver getAvgXY] found x y
  lappend leaf_nets [list $net $x $y]
}
foreach clock_pin [concat $sram_clocks $stragglers] {
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  foreach entry $leaf_nets {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $clock_pin connect $best
  puts [format "flow: %s clock on %s, %.0f um away" [[$clock_pin getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# split far sinks off the tree's nets
# The tree builder clustered some sinks of the small gated trees with others 500 um
# away: the leaf that clocked dm_loaded reached 158 ps of slew at tt, over the 150 ps
# limit. Each group of sinks farther than the reach from its net's driver moves to a
# new buffer of the driver's own type, placed at the group's centre and driven by the
# driver's input net, so that the group stays at the same depth of the tree.
set split_reach 250.0
set split_group 100.0
set splits 0
set tree_nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {[string match clock_* [$driver_inst getName]]} continue
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver_inst getMaster] getName]]} continue
  set input_net [[$driver_inst findITerm A] getNet]
  if {$input_net eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $split_reach} {
      lappend far [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set group_index 0
  while {[llength $far]} {
    # gather the sinks within the group's span of the first far sink
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $split_group} { lappend group $entry } else { lappend rest $entry }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set name [$driver_inst getName]_far$group_index
    set master [$driver_inst getMaster]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set split_net [add_clock_net $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $split_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    puts [format "flow: %d sinks of %s moved to %s at (%.0f, %.0f)" [llength $group] [$net getName] $name $x $y]
    incr group_index
    incr splits
  }
}
puts "flow: $splits far groups split off the tree's nets"

# trim the early taps
# Small taps drive less and come out early. With placement parasitics, each tap whose
# sinks are on average more than the threshold earlier than the reference tap's at the
# slow corner gets one buffer of the trunk's type between it and its tree.
proc tap_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]]
    if {[regexp {__(clkbuf|sdlclkp)_} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tap_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
estimate_parasitics -placement
set tap_means {}
foreach name $tap_nets {
  set net [$block findNet $name]
  set sum 0.0
  set count 0
  foreach iterm [tap_sinks $net] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count} { dict set tap_means $name [expr {$sum / $count}] }
  if {$count} { puts [format "flow: %s has %d sinks at %.3f ns on average" $name $count [expr {$sum / $count}]] }
}
# The reference is the tap at the 90th percentile, so that one late tap does not pull
# every other tap up to it.
set ranked_means [lsort -real [dict values $tap_means]]
set latest_tap [lindex $ranked_means [expr {int(0.9 * ([llength $ranked_means] - 1))}]]
set trimmed 0
dict for {name mean} $tap_means {
  if {$latest_tap - $mean <= $cts_trim_threshold} continue
  set net [$block findNet $name]
  set tap [[$net getFirstOutput] getInst]
  lassign [$tap getLocation] x y
  set master [[ord::get_db] findMaster $cts_trunk_buffer]
  set inst [odb::dbInst_create $block $master ${name}_trim]
  $inst setLocation [expr {$x + [[$tap getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  set trim_net [add_clock_net ${name}_trim]
  [$tap findITerm X] disconnect
  [$tap findITerm X] connect $trim_net
  [$inst findITerm A] connect $trim_net
  [$inst findITerm X] connect $net
  lappend fixed $inst
  incr trimmed
  puts [format "flow: %s trimmed, %.3f ns before the reference tap" $name [expr {$latest_tap - $mean}]]
}
puts [format "flow: %d of %d taps trimmed, reference tap mean %.3f ns at the slow corner" $trimmed \
  [dict size $tap_means] $latest_tap]

# hang the ungated exchange registers on leaves that come with their divided clock
# The clk_core registers that exchange data with clk_eq or clk_dm are found as the clock
# report finds them, from the timed paths between the clocks. In the three arrangements of
# the first gated attempt the ungated ones (core_word, head_valid, loaded_copy) hung on
# late taps and missed the 0.4 ns limit by up to 0.216 ns. Each ungated one whose clock
# is more than cts_exchange_margin from a partner's moves to the leaf below no gate, within
# cts_exchange_reach, whose registers' mean arrival is nearest its partners'. The release
# unit's head group is fed from the root and is not moved.
estimate_parasitics -placement
set leaf_means {}
foreach entry $leaf_nets {
  lassign $entry net x y
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
    incr count
  }
  if {$count} { lappend leaf_means [list $net $x $y [expr {$sum / $count}]] }
}
set exchange_moved 0
set exchange_worst 0.0
dict for {name partner_pins} $exchange {
  set partners [lmap partner $partner_pins { get_property [get_pins $partner] arrival_max_rise }]
  set pin [get_pins $name]
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [below_gate [$iterm getNet]]} continue
  set own [get_property $pin arrival_max_rise]
  set gap [tcl::mathfunc::max {*}[lmap partner $partners { expr {abs($partner - $own)} }]]
  set exchange_worst [expr {max($exchange_worst, $gap)}]
  if {$gap <= $cts_exchange_margin} continue
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach entry $leaf_means {
    lassign $entry net net_x net_y mean
    if {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu) > $cts_exchange_reach} continue
    set leaf_gap [tcl::mathfunc::max {*}[lmap partner $partners { expr {abs($partner - $mean)} }]]
    if {$best eq "" || $leaf_gap < $best_gap} {
      set best $net
      set best_gap $leaf_gap
    }
  }
  if {$best eq "" || $best_gap >= $gap} {
    puts [format "flow: exchange register %s is %.3f ns from a partner, and no leaf within reach is nearer" $name $gap]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr exchange_moved
  puts [format "flow: exchange register %s moved to %s, %.3f ns from a partner instead of %.3f ns" $name \
    [$best getName] $best_gap $gap]
}
puts [format "flow: %d clk_core exchange registers, %d moved to another leaf; largest gap before %.3f ns" \
  [dict size $exchange] $exchange_moved $exchange_worst]

# put the trunk and branches on the wide rule
create_ndr -name clock_wide -width $cts_wide_width -spacing $cts_wide_spacing
foreach net $wide_nets { assign_ndr -ndr clock_wide -net [$net getName] }

# legalize
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
tdi_check_supplies

# keep repair off the trunk
# Set this after global_connect, which skips cells that are marked dont_touch.
foreach inst $fixed { set_dont_touch [get_cells [$inst getName]] }
foreach net $wide_nets { set_dont_touch [get_nets [$net getName]] }
puts "flow: [llength $fixed] trunk, branch and tap buffers, [llength $wide_nets] nets on clock_wide"
estimate_parasitics -placement

# report the tree and timing before repair
report_clock_skew > [tdi_report cts_skew.txt]
set report [open [tdi_report cts_summary.txt] w]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report

tdi_save cts
