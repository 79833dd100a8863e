# Mulanje-TDI scan chain check

set database $::env(TDI_CHECK_DB)
set chain_file $::env(TDI_SCAN_CHAINS)
set chains 8
read_db $database
set block [ord::get_db_block]
set failures 0
puts "check_scan: $database against $chain_file"

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} { puts "check_scan: FAIL $message" }
}

proc plain {name} { return [string map {\\ {}} $name] }

# Follow a net back through buffers and delay cells to the cell that drives it.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {__(buf|dlygate|clkdlybuf|dlymetal|clkbuf)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Follow a register's clock up the tree to its branch or divider gate.
proc clock_branch {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match clock_branch_* [$source getName]]} { return [$source getName] }
    if {[regexp {^clock_gate_(.*)_local$} [$source getName]]} { return [$source getName] }
    if {[string match *sdlclkp* [[$source getMaster] getName]]} {
      if {[string match u_clocking* [$source getName]]} { return [$net getName] }
      set net [[$source findITerm CLK] getNet]
      continue
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# The net that clocks a lockup latch, above a clock buffer that drives its GATE_N alone
# (the clock ECO delays an early latch so).
proc latch_clock_net {inst} {
  set net [[$inst findITerm GATE_N] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clkbuf|clkdlybuf)} [[[$driver getInst] getMaster] getName]]} break
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# read the chain order
set listed {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line chain position name clock cell
  dict lappend listed $chain [list $position $name $clock $cell]
}
close $handle

# trace each chain back from scan_out
set lengths {}
set seen {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $listed $chain]} {
    fail "chain $chain is not in the list"
    continue
  }
  set expected [lsort -integer -index 0 [dict get $listed $chain]]
  set traced {}
  set element [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {$element ne "" && ![string match port:* $element]} {
    set master [[$element getMaster] getName]
    if {[$element findITerm SCD] ne "NULL"} {
      set traced [linsert $traced 0 $element]
      set element [source_of [[$element findITerm SCD] getNet]]
    } elseif {[string match *dlxtn* $master]} {
      set traced [linsert $traced 0 $element]
      set element [source_of [[$element findITerm D] getNet]]
    } else {
      fail "chain $chain passes through [$element getName] ($master)"
      break
    }
    if {[llength $traced] > 100000} break
  }
  if {$element ne "port:scan_in\[$chain\]"} {
    fail "chain $chain does not start at scan_in\[$chain\] but at '$element'"
  }
  if {[llength $traced] != [llength $expected]} {
    fail "chain $chain has [llength $traced] elements in the layout and [llength $expected] in the list"
  }
  set previous ""
  foreach inst $traced entry $expected {
    if {$inst eq "" || $entry eq ""} break
    lassign $entry position name clock cell
    if {[plain [$inst getName]] ne $name} {
      fail "chain $chain position $position is [plain [$inst getName]] in the layout and $name in the list"
      break
    }
    dict set seen [$inst getName] 1
    if {[$inst findITerm SCD] ne "NULL"} {
      # A flop after another on a different branch needs a lockup latch between them.
      if {$previous ne "" && [$previous findITerm SCD] ne "NULL" &&
          [clock_branch $previous CLK] ne [clock_branch $inst CLK]} {
        fail "chain $chain passes from [clock_branch $previous CLK] to [clock_branch $inst CLK] without a lockup latch at $position"
      }
    } elseif {$previous ne "" && [latch_clock_net $inst] ne [[$previous findITerm CLK] getNet]} {
      fail "lockup latch [$inst getName] is not clocked by the flop before it"
    }
    set previous $inst
  }
  set last [lindex $traced end]
  if {$last ne "" && ([$last findITerm SCD] eq "NULL" || ![string match clock_branch_* [clock_branch $last CLK]])} {
    fail "chain $chain ends on [plain [$last getName]], which is not a clk_core flop"
  } elseif {$last ne ""} {
    foreach iterm [$last getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
      if {[string match port:* [source_of [$iterm getNet]]]} {
        fail "chain $chain ends on [plain [$last getName]], whose [[$iterm getMTerm] getName] comes from a port"
      }
    }
  }
  set flops [llength [lmap inst $traced { expr {[$inst findITerm SCD] ne "NULL" ? 1 : [continue]} }]]
  lappend lengths $flops
  puts "check_scan: chain $chain, $flops flops, [expr {[llength $traced] - $flops}] lockup latches"
}

# every scan flop in exactly one chain
set missing 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $seen [$inst getName]]} { incr missing }
}
if {$missing} { fail "$missing scan flops are in no chain" }

# balance
if {[llength $lengths] == $chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} { fail "chain lengths differ by $spread flops" }
}

if {$failures} {
  puts "check_scan: FAIL $failures problems"
  exit 1
}
puts "check_scan: PASS $chains chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
